.. ============================================================================
.. interface.rst : ports, registers, tables and behaviour of pxm
.. ============================================================================

=================================================
PXM Subpixel Mapper: Interface Specification
=================================================

1 Function
==========

The subpixel mapper takes the compositor's rectangular frame, two pixels a
beat, and sends the panel four subpixels a beat in the panel's own order.
Every source line is written into a ring of the last eight lines. For each
panel row a row-table entry names a list of run descriptors, and each run
describes how its subpixels sample the ring. Each subpixel is a blend of two
horizontally neighbouring samples of one colour component.

This document is the reference for the RTL, the reference model and the
testbench. Every rule that a check depends on is stated here once.

2 Clocks and resets
===================

2.1 Clocks
----------

The two clocks are asynchronous to each other.

.. table:: Clocks

   ============  ==========  ===========  ==========================================
   Port          Frequency   Period       Domain contents
   ============  ==========  ===========  ==========================================
   core_clk      106 MHz     9.434 ns     datapath, SRAMs, MBIST, control registers
   fabric_clk    75 MHz      13.333 ns    AHB-Lite slave, table staging, irq
   ============  ==========  ===========  ==========================================

The block is specified at these frequencies. Either clock may run slower
only while the core_clk period stays below 0.8 fabric_clk periods. In scan
shift both clocks run at 25 MHz. Both clocks must run whenever either reset
is asserted. Outside reset either clock may stop while no AHB access is in
progress.

2.2 Core reset
--------------

core_rst_n is asynchronous. It is sampled by a two-stage synchronizer in the
core domain, so its assertion and its release both take effect on core_clk
edges. Counting the first rising edge of core_clk after core_rst_n falls as
edge 1:

* at edge 2 the SRAM enables (A_MEN, A_WEN) are forced low, so a write that
  was already decided completes whole and no later write is started;
* at edge 3 every other core-domain register is reset.

The fabric side sees the core enter reset two fabric_clk edges after edge 3.

A beat or group transferred at edges 1 to 3 belongs to the frame that the
reset abandons. From edge 3, src_ready and pnl_valid are low, bist_done and
bist_fail are low, and the control registers hold their reset values. The
SRAM contents are kept, so the row table and descriptors survive a core reset.

Release is counted the same way: the core domain leaves reset at the third
core_clk edge after core_rst_n rises. The fabric side sees the core leave
reset two fabric_clk edges later.

core_rst_n must be held low for at least 16 core_clk cycles and at least 8
fabric_clk cycles (151 ns at the nominal frequencies). This covers the
synchronizer, the SRAM quiesce cycle, and the fabric side's view of the
reset, which must drop any request to the core before the core leaves reset.

A core reset alone does the following. The fabric domain keeps running. An
AHB access that needs the core and is in progress, or starts, while the
fabric side sees the core in reset completes with an ERROR response. A table
or register write that was in flight when the reset began has been performed
whole or not at all. An access whose address phase is 6 or more fabric_clk
cycles after core_rst_n rises completes normally. irq falls within three
fabric_clk cycles of the core entering reset, because every interrupt status
bit is cleared.

After core reset CTRL.ENABLE is 0. The line writer accepts and discards
source beats until ENABLE is set and a beat with src_sof arrives (Section 4).

In test mode (test_mode = 1) the synchronizer is bypassed and core_rst_n
resets the core domain directly.

2.3 Fabric reset
----------------

fabric_rst_n is the bus's HRESETn. It is asserted asynchronously and released
synchronously to fabric_clk by the system, so the fabric domain uses it
without a synchronizer. The slave leaves reset on the same edge as the bus
master, and an AHB transfer in the first cycle after release is accepted.

A fabric reset alone does the following. The AHB slave, the table staging
register and irq return to their reset values. The request to the core is
dropped. The address, data and command that travel with a request to the
core are held in registers without reset, which change only when a new
request starts, so a write in flight when fabric reset falls is performed
whole by the core or not at all. The mapper keeps running.

The first access after a fabric reset that needs the core may wait (HREADYOUT
low) until the core has finished the request that the reset dropped. It is
then performed normally.

fabric_rst_n must be held low for at least 2 fabric_clk cycles.

3 Ports
=======

3.1 Port list
-------------

All inputs are sampled and all outputs driven on the rising edge of the
clock given. Every AHB output comes from a register.

.. table:: Ports

   ======================  =====  ==========  ============  ========================================
   Port                    Dir    Width       Clock         Function
   ======================  =====  ==========  ============  ========================================
   core_clk                in     1                         core clock
   core_rst_n              in     1           async         core reset, active low
   fabric_clk              in     1                         fabric clock
   fabric_rst_n            in     1           fabric_clk    HRESETn, active low
   src_valid               in     1           core_clk      source beat valid
   src_ready               out    1           core_clk      source beat accepted when both high
   src_data                in     60          core_clk      two pixels (Section 4)
   src_sof                 in     1           core_clk      beat is the first of a frame
   src_eol                 in     1           core_clk      beat is the last of a line
   pnl_valid               out    1           core_clk      panel group valid
   pnl_ready               in     1           core_clk      panel group taken when both high
   pnl_data                out    40          core_clk      four subpixels (Section 5)
   pnl_sof                 out    1           core_clk      group is the first of a frame
   pnl_eol                 out    1           core_clk      group is the last of a row
   ahb_hsel                in     1           fabric_clk    AHB-Lite slave select
   ahb_haddr               in     16          fabric_clk    byte address
   ahb_htrans              in     2           fabric_clk    transfer type
   ahb_hwrite              in     1           fabric_clk    write
   ahb_hsize               in     3           fabric_clk    transfer size
   ahb_hburst              in     3           fabric_clk    burst type (not used)
   ahb_hprot               in     4           fabric_clk    protection (not used)
   ahb_hmastlock           in     1           fabric_clk    locked transfer (not used)
   ahb_hready              in     1           fabric_clk    bus ready
   ahb_hwdata              in     32          fabric_clk    write data
   ahb_hrdata              out    32          fabric_clk    read data
   ahb_hreadyout           out    1           fabric_clk    slave ready
   ahb_hresp               out    1           fabric_clk    0 OKAY, 1 ERROR
   irq                     out    1           fabric_clk    interrupt, active high level
   test_mode               in     1           static        1 in every test mode
   scan_en                 in     1           both          scan shift enable
   scan_in                 in     8           both          scan chain inputs
   scan_out                out    8           both          scan chain outputs
   bist_start              in     1           core_clk      start the memory test
   bist_done               out    1           core_clk      memory test finished
   bist_fail               out    1           core_clk      memory test found a fault
   ======================  =====  ==========  ============  ========================================

ahb_hburst, ahb_hprot and ahb_hmastlock are accepted and ignored, since
every transfer is treated as a single access. Scan chains 0 to 6 are clocked
by core_clk and chain 7 by fabric_clk. In functional mode test_mode and
scan_en are 0 and scan_out is 0.

3.2 Pin order on the north edge
-------------------------------

Both pixel streams share the north edge, in the display pipeline's order,
left to right (west to east):

.. table:: North-edge order

   =====  ================================================================
   Order  Pins
   =====  ================================================================
   1      src_valid, src_ready, src_sof, src_eol
   2      src_data[0] to src_data[59], ascending
   3      pnl_valid, pnl_ready, pnl_sof, pnl_eol
   4      pnl_data[0] to pnl_data[39], ascending
   =====  ================================================================

All other pins are on the west edge. core_clk, core_rst_n, bist_*,
test_mode, scan_en and scan chains 0 to 6 are beside the north band. The
AHB-Lite pins, fabric_clk, fabric_rst_n, irq and scan chain 7 are beside the
south band.

4 Source stream
===============

A beat carries two pixels. Pixel p (0 on the left) of a beat is
src_data[30p+29:30p], and colour component c of that pixel is bits
[30p+10c+9:30p+10c], with c = 0 red, 1 green, 2 blue. A line of N beats
holds 2N pixels; its last beat has src_eol. A line holds at most 1,024 beats
(2,048 pixels). Beats beyond the 1,024th of a line are accepted and
discarded, and the line length stays 2,048.

The beat with src_sof is the first beat of line 0 of a frame. Source lines
are numbered from 0 in each frame. src_ready is driven from a register, so it
never depends on src_valid, src_sof or src_eol in the same cycle. src_valid
may fall before its beat is accepted. Accepted beats enter a two-beat input
buffer, and the rules below apply to the beat at the head of that buffer. A
beat that cannot be used yet waits there, and src_ready falls when the
buffer is full, so up to two beats are accepted after the first one that
waits. The line writer handles beats as follows.

* While the mapper is not in a frame and CTRL.ENABLE is 0, every beat is
  accepted and discarded.
* While ENABLE is 1 and no source frame has started, beats are accepted and
  discarded until a beat with src_sof, which starts the frame. This applies
  after every core reset, so the source realigns on its next frame.
* Source line n is written into ring line n mod 8. A beat of line n is
  written only once line n - 8 has been released (Section 6.5), and waits
  otherwise.
* Lines numbered FRAME_LINES and above are accepted and discarded.
* A beat with src_sof that arrives while the current panel frame is still
  being produced waits until the last group of that frame has been issued. If the source frame had fewer than FRAME_LINES complete
  lines, the source restarted early: IRQ_STATUS.SOURCE_EARLY is set, and the
  lines that will now never arrive are treated as outside the frame, so the
  remaining rows of the panel frame are completed with blank groups. Both
  line counts then restart at 0 with the held beat. SOURCE_EARLY is set only
  for a src_sof that waits.

Ring word w of ring line L (two pixels, pixel 2w in bits 29:0 and 2w+1 in
bits 59:30, bits 63:60 zero) is stored in bank (w + L) mod 8 at row
{L, w[9:3]}. The writer records the length of each ring line, in pixels, at
its src_eol beat. A line is complete, and may be read, once its src_eol beat
has been written.

5 Panel stream
==============

A group is four consecutive subpixels of a panel row. Subpixel k of a group
(k = 0 to 3, leftmost first) is pnl_data[10k+9:10k]. A panel row is exactly
ROW_GROUPS groups. pnl_eol is set on the last group of every row, and pnl_sof
on the first group of row 0. A panel frame is PANEL_ROWS rows. pnl_valid,
once high, stays high with stable data and flags until pnl_ready is high.
Peak rate is one group a cycle.

6 Mapping
=========

6.1 Row table
-------------

The row table has 1,024 entries of 64 bits, one for each panel row.

.. table:: Row-table entry

   ========  ================  ===========================================
   Bits      Field             Meaning
   ========  ================  ===========================================
   11:0      first             index of the row's first descriptor
   23:12     count             number of descriptors of the row
   34:24     base              base source line of the row
   63:35     reserved          written as 0, ignored
   ========  ================  ===========================================

6.2 Run descriptor
------------------

There are 3,072 descriptors of 64 bits. Descriptor d lies in descriptor
macro d / 1024 at row d mod 1024. Positions are in source pixels with 16
fraction bits.

.. table:: Descriptor

   ========  ================  ===========================================
   Bits      Field             Meaning
   ========  ================  ===========================================
   26:0      start             position of the run's first subpixel, 11.16
   43:27     step              position step a subpixel, 1.16
   54:44     length            run length in groups
   57:55     offset            source line offset from the row's base; 7 = blank run
   59:58     phase             colour component of the run's first subpixel
   63:60     weight            blend weight w, 0 to 15
   ========  ================  ===========================================

A phase of 3 is taken as 0.

6.3 Rows and runs
-----------------

Row r takes descriptors first to first + count - 1 in order. A descriptor
whose index is 3,072 or more is a blank run of length 0. A run of length 0
adds no groups. Runs follow each other with no gap. When the runs of a row
add up to fewer than ROW_GROUPS groups, the row is completed with blank
groups. When they add up to more, the row is cut after ROW_GROUPS groups.
So whatever the table holds, every row is ROW_GROUPS groups long and pnl_eol
never moves.

6.4 Subpixels
-------------

Subpixel i of a run (i = 0 for the first subpixel of the run's first group)
is formed from source line s = base + offset as follows, with all positions
exact in 16 fraction bits:

* p = start + i x step
* a = min(floor(p), len - 1), where len is the line's length in pixels
* b = min(a + 1, len - 1)
* c = (phase + i) mod 3
* A and B are component c of pixels a and b of line s
* the subpixel is (A x (16 - w) + B x w + 8) / 16, rounded down

So the right neighbour of a line's last pixel is that pixel itself. A blank
run (offset 7), and any run whose line is unavailable (Section 6.5), gives
subpixels of value 0 and reads nothing.

6.5 Line availability
---------------------

The mapper keeps the frame base, the highest row base reached so far in the
current frame (0 at frame start). When a row starts, the frame base becomes
the larger of itself and the row's base. Lines below the frame base are
released, so the writer may overwrite them. A run's line s is unavailable,
and the run is blank, when any of these holds:

* s is below the frame base (already released);
* s is more than 6 above the frame base (outside the seven-line window;
  with offsets of 0 to 6 this cannot occur, since the frame base is at least
  the row's base);
* s is FRAME_LINES or more, or the source frame ended early before line s
  was complete.

Otherwise the mapper waits until line s is complete and then reads it. No
table contents can hang the mapper: every line that it waits for lies in the
window that the writer is allowed to fill.

A group is issued when every read that it makes has been granted. When the
last group of a panel frame has been issued, every line of the frame is
released. The writer then accepts the rest of the source frame,
which no row reads, until the next src_sof.

6.6 Frames
----------

A panel frame starts when ENABLE is 1 and the writer has started a source
frame (accepted its src_sof beat). FRAME_LINES, PANEL_ROWS and ROW_GROUPS
are taken at the start of each panel frame, so writing them during a frame
changes the next frame. IRQ_STATUS.FRAME_DONE is set when the last group of
a panel frame is transferred. Clearing ENABLE takes effect at the end of the
current frame.

7 Registers
===========

7.1 Address map
---------------

Only aligned 32-bit transfers (ahb_hsize = 2, ahb_haddr[1:0] = 0) are
supported. Any other size, an unaligned address, or an address outside the
map below completes with a two-cycle ERROR response and has no effect.
IDLE and BUSY transfers complete with OKAY and no wait state.

.. table:: Address map

   ===============  ========================================================
   Address          Contents
   ===============  ========================================================
   0x0000-0x001F    control and status registers       (Section 7.2)
   0x2000-0x3FFF    row table, entry e at 0x2000       + 8e
   0x8000-0xDFFF    descriptors, descriptord           at 0x8000 + 8d
   ===============  ========================================================

7.2 Registers
-------------

The registers are in the core domain. Every register access passes through
the crossing and takes wait states.

.. table:: Registers

   ======  ===========  ======  ==========  ======================================================
   Offset  Name         Access  Reset       Fields
   ======  ===========  ======  ==========  ======================================================
   0x00    ID           RO      0x50584D01  identification
   0x04    CTRL         RW      0           bit 0 ENABLE
   0x08    STATUS       RO      0           bit 0 FRAME_ACTIVE, bit 1 BIST_ACTIVE, bits 25:16 row
   0x0C    ROW_GROUPS   RW      1440        bits 10:0, groups a row
   0x10    PANEL_ROWS   RW      720         bits 9:0, rows a frame
   0x14    FRAME_LINES  RW      720         bits 10:0, source lines a frame
   0x18    IRQ_STATUS   RW1C    0           bit 0 FRAME_DONE, bit 1 SOURCE_EARLY
   0x1C    IRQ_ENABLE   RW      0           bits 1:0, enables of IRQ_STATUS
   ======  ===========  ======  ==========  ======================================================

STATUS.FRAME_ACTIVE is 1 while a panel frame has started and its last group
has not yet been issued (Section 6.5). STATUS bits 25:16 hold the row being
generated, ahead of the panel output, and read PANEL_ROWS from the end of the
last row until the next frame starts.

Writes to RO registers and to reserved bits have no effect; reserved bits
read 0. When a status event and a write of 1 to clear it fall in the same
cycle, the event wins and the bit stays set. irq is the OR of IRQ_STATUS
AND IRQ_ENABLE, passed through a synchronizer and a register in the fabric
domain, so it follows the core state within three fabric_clk cycles.
A PANEL_ROWS value of 0 is taken as 1, and a ROW_GROUPS value of 0 as 1.

7.3 Table window
----------------

Entries are 64 bits and AHB writes 32. A write to the low word of an entry
(haddr[2] = 0) goes to a staging register in the fabric domain, with no wait
state. A write to the high word commits {high word, staging register} to the
entry in one crossing and one SRAM write, so a fetch sees either the whole
old entry or the whole new one. A high-word write commits whatever the
staging register holds and leaves it unchanged. The staging register is
cleared by fabric reset.

A read of either word reads the whole entry through the crossing and returns
the addressed half.

8 Memory test
=============

A core_clk cycle with bist_start high, while ENABLE is 0, no panel frame is
active (STATUS.FRAME_ACTIVE is 0) and no test is running, starts a March C- test of all twelve SRAMs in parallel through
their functional ports, with all-zero and all-one words: up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0), down(r0). bist_done falls when the test
starts and rises when it ends, about 10,250 core_clk cycles later. bist_fail
is valid while bist_done is high and is 1 if any read differed. Both stay
until the next test or core reset. bist_start is ignored while ENABLE is 1
or a frame is active.
During the test src_ready is low, and so is pnl_valid once the groups of
the frame that ended before the test have been sent. Register accesses
during the test complete normally. Software must not access the tables
during the test, because a table write may then be lost and a table read
returns undefined data. The test overwrites the ring and both tables, which
must be written again before the next frame.

9 Where requests meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. table:: Contention outcomes

   ===========================================  ==============================================================
   Requests                                     Outcome
   ===========================================  ==============================================================
   Table write and descriptor or row read,      The write goes first. The read follows in a later cycle and
   same macro, same cycle                       returns the new entry if it names the written one.
   Table write during a frame                   The order against the fetch of that entry is free. Every
                                                fetched entry is the whole old or the whole new one, and the
                                                row length is unchanged.
   Ring write and ring read, same bank          The write goes first. The read retries in the next cycle. A
                                                read never names a line that is being written.
   Reads of one group, same bank and row        Merged: granted together, and every one gets the same word.
   Reads of one group, same bank, other rows    The lowest-numbered port wins; the others retry.
   Two AHB accesses                             Completed in bus order. The second's address phase is held
                                                (HREADYOUT low) until the first has completed.
   Register write of ROW_GROUPS, PANEL_ROWS or  Takes effect at the next panel frame.
   FRAME_LINES during a frame
   Status event and its clear, same cycle       The event wins.
   bist_start while ENABLE is 1 or a frame is   Ignored.
   active
   src_sof before the panel frame ends          Waits in the input buffer until the frame's last group is
                                                issued (Section 4).
   ===========================================  ==============================================================

10 Performance
==============

10.1 Sustained rate
-------------------

With the source always valid and the panel always ready, the mapper sustains
at least 3.0 subpixels a cycle over every row of the reference layout
(Section 11). A row is counted over the cycles from the previous row's last
group to its own last group. Row 0 of a frame is counted instead from its
first group that reads a source line to its last group, both included, and
over the subpixels of those groups. Blank groups ahead of that group read
nothing and may be sent before line 0 of the frame is complete, so they are
not counted. The wait for line 0 is bounded separately by the frame
turnaround (Section 10.2).

An uncontended read lands in its reorder slot within five core_clk cycles
counted from its grant.

10.2 Frame turnaround
---------------------

The frame turnaround is counted from the transfer of the last group of a
panel frame to the transfer of the next frame's first group that reads a
source line. It applies when the next frame's src_sof beat is presented
before the last group is issued, so that the beat waits (Section 4), when
the source stays valid and the panel stays ready, and when no table is
accessed over AHB. Let s be the source line that this first reading group
reads, M the number of beats of source lines 0 to s, G the number of groups
of the frame ahead of it, D the number of descriptor indices that the rows
take ahead of its own, whatever their length, including indices of 3,072 or
more and those beyond the end of a row, and R the number of rows ahead of its
row. The turnaround is then at most
max(M + 16, G + 2D + 4R + 27 + V) core_clk cycles, where V is 0 when s is
below 8 and otherwise 8 more than the number of beats of lines 8 to s.

The first term is the wait for lines 0 to s, the sum of the stages below.
Cycle E is the cycle in which panel_frame_end is high.

.. table:: Stages of the wait for the lines

   ===========================  ==========  ================================================================
   Stage                        Cycles      Reason
   ===========================  ==========  ================================================================
   held src_sof beat            2           the writer starts the frame in E+1 and writes the beat in E+2
   rest of lines 0 to s         M - 1       one beat a cycle, since lines 0 to 7 are always inside the
                                            writer's window and a ring write is always granted
   line count                   1           lines_complete counts the line in the cycle after its src_eol
                                            write
   expander                     5           line_ready, lane, clamp, address and group registers
   first grant                  1           the request registers load at the hand-over and grant in the
                                            next cycle
   writer conflicts             2           the words of one group lie in different banks, and the writer
                                            never takes one bank in three consecutive cycles
   grant to panel               9           four read stages (microarchitecture, Section 2), the head take
                                            and the four registers of the blend
   last group of the frame      -3          a blank last group is handed over in E-2 and is on the panel
                                            in E+3 at the earliest, a reading one in E+8
   total                        M + 16
   ===========================  ==========  ================================================================

The second term is the fetch of the table. The row-0 entry is read in E+4
and the first descriptor enters the expander in E+12, so with nothing ahead
the group is handed over in E+18 and, with the last four stages above, is
on the panel at most 27 cycles after the last group. Each group ahead takes
one expander cycle. Each descriptor index ahead adds at most two cycles,
because the fetch unit's four credits return five cycles after issue, so it
issues at most four indices in five cycles. An index of 3,072 or more takes
a credit and a fetch slot like any other, although it reads no entry and
gives a blank run of length 0 (Section 6.3). Each row ahead adds at most four
cycles for its entry read and the row change in the expander.

V covers a first reading line of 8 or more, which the writer may write only
once the frame base of its row has been released (Section 6.5). The release
reaches the writer at most six cycles after the cycle in which the second
term would generate the group, and the line count and line_ready add two.
V is these eight cycles and the beats of lines 8 to s, all of which may be
written after the release.

For the reference layout the first reading group is group 48 of row 0
(G = 48, R = 0), on line 0 of 960 beats (M = 960, V = 0), behind one
descriptor index of its row (D = 1), so the bound is max(976, 77) = 976
cycles. At 60 Hz with 750 line periods a frame (720 rows
and 30 line periods of vertical blank) a line period is 2,356 core_clk
cycles, and the turnaround takes at most 41% of one line period.

11 Reference layout
===================

The reference layout is the panel's own mapping, 720 rows of 1,440 groups
from a 1,920 by 720 source frame. FRAME_LINES, PANEL_ROWS and ROW_GROUPS
keep their reset values.

Row r has base r. Its visible runs are at 1:1 scale and its blank runs cover
the rounded corners and the cut-out. With d = min(r, 719 - r), the corner
inset is 48 - isqrt(2304 - (48 - d)^2) groups for d < 48 and 0 otherwise.
Rows 0 to 39 also have the cut-out, groups 600 to 839. A visible run that
starts at group g0 of the row has start = floor((8 g0 + 1) x 65536 / 6),
step = 21845, offset 0, phase = (4 g0) mod 3, and weight 0 for even rows and
8 for odd rows. Blank runs have offset 7 and every other field 0.

The runs of a row are, in order: the left corner (if any), visible, the
cut-out (if any) and visible, and the right corner (if any). The descriptors
are stored row after row from descriptor 0, 992 in all.
