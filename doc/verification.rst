.. ============================================================================
.. verification.rst : top-level test plan of pxm
.. ============================================================================

====================================
PXM Subpixel Mapper: Test Plan
====================================

1 Testbench
===========

The top-level testbench ``tb/pxm_tb.sv`` is written from the interface
specification alone and checks the design only at its ports. It drives
core_clk from ``+period_ns`` and fabric_clk at 13.333 ns with a phase that
depends on the seed, holds test_mode, scan_en and scan_in at 0 (test=scan_shift
of Section 5.1 aside), and starts every run with both resets asserted from
time 0 for their minimum lengths.
Assertions on internal signals are kept apart from it and run in a build of
their own (Section 5).

The bench consists of four parts:

* a source driver that sends frames of the test pattern, with optional gaps
  in src_valid, partial lines and early src_sof beats;
* a panel sink that drives pnl_ready always high, at random, or low for a
  stated number of cycles;
* an AHB-Lite master that pipelines accesses, so that a second address phase
  overlaps the first data phase, and records each response with the time of
  its address phase;
* a scoreboard that computes every expected group from the formulas of the
  interface specification, Section 6, the tables the bench has written and
  the source lines it has sent.

1.1 Source pattern and row signature
------------------------------------

Component c of pixel x of source line y is

   (x x 7 + y x 13 + c x 101 + ((x XOR y) AND 63)) mod 1024

in every frame. The signature of a panel row starts at 0 at its first group
and, for each group, becomes (signature x 1000003 + pnl_data[39:0]) mod 2^48.

1.2 Scoreboard
--------------

An expected panel frame is opened when a src_sof beat is accepted while
CTRL.ENABLE is 1. It takes ROW_GROUPS, PANEL_ROWS and FRAME_LINES as last
written, a copy of both tables, and the length of each source line at its
src_eol beat. A source frame is marked early when a src_sof beat is presented
before FRAME_LINES of its lines are complete.

Each row is checked against two candidates: the tables as they stood when the
frame opened, and the tables as they stand when the row's first group
arrives. A row passes when all of its groups equal one candidate, so an entry
rewritten during a frame must be seen whole old or whole new. A group that
reads a source line which is neither complete nor given up by an early
src_sof fails. pnl_sof and pnl_eol are checked on every group, and a group
withdrawn or changed while pnl_ready is low fails. In frames of the reference
layout every row signature is also compared with row_signature.hex.

1.3 Reset and bus rules
-----------------------

The rules below are applied to every core reset and every AHB response. Core
edge n counts from the first core_clk edge after core_rst_n falls.

.. table:: Rules checked in every run

   ========================================  =====================================================
   Condition                                 Check
   ========================================  =====================================================
   core edge 4 of a reset until the third    src_ready, pnl_valid, bist_done, bist_fail are 0
   edge after release
   groups at core edges 1 to 3               checked against the abandoned frame
   core edge 3 plus three fabric cycles      irq is 0
   access 8 or more fabric cycles after      ERROR, unless it is a low-word table write
   core_rst_n falls, before the fabric side
   sees the core leave reset
   access 6 or more fabric cycles after      OKAY
   core_rst_n rises
   low-word table write                      OKAY with no wait state
   bad size, alignment or address            two-cycle ERROR
   IDLE, BUSY or unselected transfer         OKAY with no wait state
   no transfer in its data phase             HREADYOUT 1, OKAY
   fabric reset                              HREADYOUT 1, OKAY from its second edge
   functional mode                           scan_out is 0
   ========================================  =====================================================

2 Runs
======

The bench runs once for each entry below. Every run ends with a watchdog,
and passes when no check has failed and every expected frame has been
produced. In two runs of sign-off's bench check the twelve runs took 7.6
and 8.7 seconds of simulation together, against a budget of 40 seconds,
and 12.96 seconds at commit 45157b6 beside a layout run (run ci17).

.. table:: Runs

   ==========================  ==================================================  ==========================================
   Run                         Covers                                              Passes when
   ==========================  ==================================================  ==========================================
   test=workload               reference layout (Section 11), rows 0 to 71,        every group matches, the tables equal
                               source always valid, panel always ready, every      rowtable.hex and descriptors.hex, every
                               row measured (ring filling to row 8, cut-out        row signature equals row_signature.hex,
                               rows to 39, corner rows to 47, full rows from       and every row runs at 3.0 or more
                               48), merged reads at 1:1 scale
   test=order +seed=1          1:1 runs alternating with blank runs while the      every group matches, in order
                               writer is busy, pnl_ready low for 40 cycles,
                               offsets to 6, a src_sof held behind a frame
   test=rewrite +seed=2        descriptors and row entries rewritten during two    every row is whole old or whole new,
                               frames in two halves, ROW_GROUPS written during a   pnl_eol stays on the row length, the new
                               frame                                               row length starts with the next frame
   test=badtable +seed=3       line end with weight 8, bases below the frame       every group matches, SOURCE_EARLY and
                               base, offset 6, lines at and beyond FRAME_LINES,    its irq are set and cleared, a frame with
                               runs shorter and longer than the row, zero          ENABLE 0 is discarded
                               lengths, indices past 3,071 and 4,095, reserved
                               bits, an early src_sof and realignment, a line of
                               1,030 beats, ROW_GROUPS and PANEL_ROWS of 0,
                               ENABLE cleared during a frame, bist_start during
                               a frame
   test=random +seed=4, 5      random tables and geometry, source gaps, random     every group matches, and every table and
                               pnl_ready, back-to-back frames; then a frame of     register read during the frame returns
                               16 rows of runs of 1 to 4 groups anywhere on        what was written
                               lines of 1,400 to 2,048 pixels, from descriptors
                               2,040 to 2,200 (macros 1 and 2), with table and
                               register reads during the frame
   test=core_reset +seed=6     core reset in mid-traffic at minimum length, a      rules of Section 1.3, reset values, tables
                               staging write during reset, an access 1 to 8        kept, OKAY writes performed, ERROR writes
                               fabric cycles after release, both resets together,  without effect, the source realigns
                               realignment on the next src_sof
   test=fabric_reset +seed=7   fabric resets at minimum length during frames and   the mapper runs on, the access in the
                               bus traffic, an access in the first cycle after     first cycle is sampled there and
                               release, the staging register, irq                  performed, irq returns, staging is 0
   test=crossing +seed=8       fabric, core and both resets asserted in each       every entry is whole old or whole new, and
                               cycle of one table write crossing; fabric resets    new when the write was answered OKAY; the
                               in each quarter cycle and core resets in each       read after each reset is answered OKAY
                               half cycle of a table read crossing, each followed  with its own entry, and an interrupted
                               by a read of another table macro (in the first      read answered OKAY returns its own entry
                               cycle after a fabric reset's release)
   test=regs +seed=9           ID, reset values, reserved bits, RO and W1C         every read as specified; CTRL reads back
                               registers, ERROR responses, pipelined order,        1 and 0 while IRQ_ENABLE holds the other
                               staging, irq, STATUS, CTRL read back, memory test,  value; memory test of 10,000 to 10,600
                               bist_start ignored, core reset during the memory    cycles with bist_fail 0; src_ready and
                               test and 10,600 cycles without bist_start after it  pnl_valid low during it; after the reset
                                                                                   that interrupts a test, bist_done and
                                                                                   bist_fail stay 0 and BIST_ACTIVE is clear
   test=release +seed=10       line release and frame end, the cases of the        row 1 shows the named line at 1:1 and
                               Murphi models (Section 2.1)                         every frame ends; the writer takes the
                                                                                   rest of each source frame; the tables and
                                                                                   row signatures equal the reference model;
                                                                                   every row of the reference layout runs at
                                                                                   3.0 or more; every group matches and
                                                                                   SOURCE_EARLY is set
   test=turnaround +seed=11    three frames of rows 0 to 9 of the reference        every src_sof waits for the frame end, the
                               layout, FRAME_LINES and PANEL_ROWS 10, sent back    turnaround is at most 976 cycles, row 0
                               to back with the source always valid (Section       runs at 3.0 or more, and every row
                               2.3)                                                signature equals row_signature.hex
   ==========================  ==================================================  ==========================================

2.1 Cases from the Murphi models
--------------------------------

Each counterexample of the Murphi models (models document, Section 4) is a
case of test=release, as listed below. Source lines that no row reads are
sent two beats long, which keeps the run short, and the writer must still
accept every one of them before the next src_sof.

.. table:: Cases of test=release

   =======  ====================================================================================
   Finding  Case
   =======  ====================================================================================
   4.1      PANEL_ROWS 2, FRAME_LINES 720, rows (first 0, count 1, base 0) and (first 1, count
            1, base 8), both descriptors 1:1 over the row (start 10,922, step 21,845, length
            1,440, offset 0, phase 0, weight 0). Row 1 must equal source line 8 at 1:1 and the
            frame must end within 60,000 cycles. The same with base 2 and offset 6 (line 8), and
            with base 20, a jump larger than the ring (line 20). In the base 2 case ENABLE is
            cleared after row 0, so the frame must still end, and the rest of the source frame
            and the whole next one must be taken with no panel group.
   4.2      The reference layout with PANEL_ROWS 16 and FRAME_LINES 720 over two frames of 720
            lines, the first 32 lines at 960 beats. After each panel frame the writer must take
            the rest of the source frame, and the second frame must start and give the same
            row signatures as row_signature.hex.
   4.3      ROW_GROUPS 64, PANEL_ROWS 12, FRAME_LINES 16, lines of 32 beats. Each of 22 frames
            sends 9 lines and then the next src_sof, which is held. The last row (base 8) ends
            with 12 groups on word 0 of ring line 0, which is bank 0, row 0, where the next
            frame's first beat is written. In frame k (k = 0 to 19) pnl_ready is held low for
            24 cycles from group 63 - k of the last row, so its last reads wait with the
            src_sof beat. The last two early frames and a closing frame of 16 lines run with
            pnl_ready at 50 %. The last row must show old line 8 whole, and the next frame its
            own lines.
   4.4      Row 0 of both frames of the 4.2 case is measured from the core_clk edge that
            transfers the src_eol beat of line 0. The line is complete no earlier than that
            edge and row 0's first visible group comes later still, so the count is never
            shorter than the one of the interface specification, Section 10.1.
   =======  ====================================================================================

2.2 Sustained rate
------------------

test=workload measures every row of its single frame and prints the lowest
rate as FIGURE sustained_rate. Row 0 is counted from group 48, its first
group that reads a source line, as the interface specification counts it
(Section 10.1). Its 1,392 groups take 1,516 cycles (3.6728 subpixels a
cycle), and the row ends 1,533 cycles after the completion of line 0. The
slowest row lies among rows 1 to 8, in which the writer fills the ring
during the whole row. On the design the run gives 3.6641, for row 7 at
1,572 cycles, against 3.671 (1,569 cycles) in the rate model (models
document, Section 2.2). Rows 24 to 71 alone give 3.7451. In a copy of the
RTL with four reorder slots the run fails at 2.2562, which shows that the
check can fail.

2.3 Frame turnaround
--------------------

test=turnaround sends three frames of 10 lines of 960 beats with the source
always valid. The tables hold rows 0 to 9 of the reference layout, and
FRAME_LINES and PANEL_ROWS are 10, so every line is read by its own row and
each src_sof beat after the first is presented while the last row of the
frame before is still in progress. The run fails if a src_sof beat comes
after that frame's last group, since the turnaround bound does not apply
then.

At each of the two frame boundaries the run measures the cycles from the
last group of the frame to the first group of row 0 that reads a source line
and fails the run if they exceed 976, the bound of the interface
specification (Section 10.2) for 960-beat lines. It also checks row 0 against
the rate of Section 10.1. The results were the same at both boundaries, as
given below.

.. table:: Frame turnaround of test=turnaround

   ====================================================  ======
   Interval                                              Cycles
   ====================================================  ======
   last group to the next frame's first group (corner)   15
   last group to the first group reading line 0          969
   bound of the interface specification                  976
   row 0, first group reading line 0 to its last group   1,516
   ====================================================  ======

Row 0 thus gives 1,392 groups in 1,516 cycles, or 3.6728 subpixels a cycle.

With the pipeline's 16 cycles of the bound cut to 8 (a limit of 968) the run
failed at both boundaries with "frame turnaround of 969 cycles from frame 0
to 1 exceeds 968", which shows that the check can fail.

3 Limits of the plan
====================

The following cases are not checked:

* bist_fail = 1, since no fault can be placed in a macro from the ports;
* a status event and its clear in the same cycle, since the bench cannot
  place a bus write on a given core cycle;
* a run line more than 6 above the frame base, which no table can produce
  (interface specification, Section 6.5);
* the scan chains, which the RTL does not hold (scan_out is tied to 0) and
  which have their own simulation on the netlist; the RTL run test=scan_shift
  (Section 5.1) checks only that the design works again after a shift;
* a whole 720-line frame of 1,920-pixel lines, since the lines that no row
  reads take the same path as short lines, and each such frame would add
  about 15 seconds of simulation against the bench's budget of 40 seconds;
* the cycle in which a group is issued, so a held src_sof beat taken too
  early is seen only through the data that its line overwrites.

Whether a read was merged, lost to the writer or granted a cycle late cannot
be seen at the ports. The runs test=workload and test=order make these cases
frequent, and the scoreboard checks every subpixel of every group. The fault
of finding R4 changes no port (Section 4.2), so the bench passes with it, and
only the internal assertions of Section 5 catch it.

3.1 Mutants that no port shows
------------------------------

Three mutants of the sign-off draw survive every run of the bench. Within
the clock periods and reset rules of the interface specification (Sections
2.1 to 2.3) none of them changes a port, so no test at the ports can catch
them. A
side-by-side simulation of the design and each mutant over all eleven runs
gave equal values on every output at every edge of both clocks after the
first reset. This is an argument, not a proof. Sign-off's own analysis, in a
model that leaves the clock ratio and the reset lengths free, finds a
difference for the mutant of pxm_cdc_handshake.sv:122 and does not decide
the other two.

The table below gives the reason for each mutant.

.. table:: Mutants without an observable effect

   ==================================  ====================================================================
   Mutant                              Reason
   ==================================  ====================================================================
   pxm_desc_fetch.sv:79, access_macro  The macro number is loaded in every cycle instead of at the start
   loaded in every cycle               of an access. It is used only where the read data is selected, three
                                       cycles after the start, so it differs only when the crossing's
                                       payload changes during a table read. That takes a fabric reset that
                                       drops the read, and a new access. The new payload arrives at least
                                       53.3 ns after the reset falls (two fabric cycles of reset, the
                                       address phase in the first cycle after release and the start cycle).
                                       The dropped read selects its data at the fifth core_clk edge after
                                       the reset at the latest, which is 47.2 ns.
   pxm_gather_arbiter.sv:153, read of  Bank 0 reads in every cycle without a write. The extra reads are
   bank 0 in every cycle               never tagged, so no return register takes their words. The return
                                       register of a granted read samples the capture register one edge
                                       after the read's data arrives, before a later read's data can. A
                                       write still wins the bank, and no read changes a macro. The memory
                                       test selects its own port before its first compare and releases it
                                       after its last one.
   pxm_cdc_handshake.sv:122, response  The response register also loads in the request cycles before the
   register loaded while the request   core completes a table access. The last load is still the one that
   is high                             raises the acknowledge, and the request stays low after it until the
                                       acknowledge falls. Only a core reset clears the acknowledge while
                                       the request is still high. The register then loads table_rdata,
                                       which keeps the completed read's data because the access pipeline
                                       is held in reset, and the fabric side sees the acknowledge and the
                                       core's running flag fall on the same edge. A register access
                                       completes in its first request cycle, where the mutant changes
                                       nothing.
   ==================================  ====================================================================

In test=crossing the latest data selection of a dropped read came 46.9 ns
after a fabric reset and the earliest new payload 53.5 ns after one. The
closest such pair was 10.9 ns apart, against 6.1 ns at the limits above.

The argument for pxm_desc_fetch.sv:79 relies on the clock periods. With a
core_clk period above 10.67 ns the new payload can reach the fetch unit
before a dropped read selects its data. That data is then returned only if
the dropped read completes while the core already sees the new request, and
this is a failure of the design itself. With fabric_clk at 13.333 ns the read
sweep of test=crossing passes at core_clk periods of 11 to 15 ns, where the
mutant gives the same outputs as the design. At 16 ns it fails on the design,
because a read dropped by a fabric reset answers the next access after the
release. The argument for pxm_cdc_handshake.sv:122 relies on the minimum
core reset length, which lets the fabric side see every core reset and drop
its request before the core leaves reset.

Each mutant breaks an internal property, which the testbench cannot check
because it sees only the ports. Each property is an assertion of Section 5,
which catches its mutant in every run. The table below gives the property,
its checker and the number of core_clk edges of test=crossing at which the
mutant's register or enable differs from the design's.

.. table:: Internal properties broken by the mutants

   =========================  ===============================================================  =======================  ======
   Mutant                     Property                                                         Checker                  Edges
   =========================  ===============================================================  =======================  ======
   pxm_desc_fetch.sv:79       u_fetch.access_macro changes only at reset or at the edge that   pxm_access_macro_check   1,395
                              ends a cycle with access_start
   pxm_gather_arbiter.sv:153  u_arbiter.bank_men[b] is high only after a cycle with a write    pxm_bank_strobe_check    10,966
                              or a grant on bank b, and bank_ren[b] only after a grant
                              without a write
   pxm_cdc_handshake.sv:122   the response register of u_regs.u_crossing loads only at the     pxm_response_load_check  117
                              edge that ends a cycle with core_request and core_done
   =========================  ===============================================================  =======================  ======

Sign-off's mutants check still counts the three as survivors. It simulates
each mutant in a flattened netlist of the whole design, in which no RTL
module is instantiated, so the checkers bind to nothing there and only the
bench at the ports can catch a mutant (Section 5.1). No proof of equivalence
was attempted, since each mutant breaks a property of its own unit. The
cover of each is summarised below.

.. table:: Cover of the surviving mutants

   =========================  ===========  ====================================  ===============================
   Mutant                     Bench runs   Internal checks (Section 5)           Sign-off mutants check
   =========================  ===========  ====================================  ===============================
   pxm_desc_fetch.sv:79       pass         13 of 13 runs fail                    survivor 98 (control draw)
   pxm_gather_arbiter.sv:153  pass         13 of 13 runs fail                    survivor 110 (control draw)
   pxm_cdc_handshake.sv:122   pass         13 of 13 runs fail                    survivor 11 (draw over all)
   =========================  ===========  ====================================  ===============================

4 Planted faults
================

The faults of findings R2 and R4 (design review, Section 2), and the two
one-line faults of Section 4.3, were each placed in a copy of the RTL
outside the repository. Each copy was built with the bench as sign-off
builds it, with Verilator in --binary --timing mode, and all runs of the
bench at the time were made (eleven for R2 and R4, twelve for Section 4.3).

4.1 Groups retired out of order (R2)
------------------------------------

The fault lets the oldest complete slot of the reorder queue retire, instead
of the head alone. A blank group is complete as soon as it is allocated, so
it reaches the panel ahead of an older group whose read lost its bank to the
writer. The edit replaces the head select of pxm_reorder_queue.sv with a
search from the head for the first complete slot, and moves the head past
the slots retired out of turn.

Seven runs fail, as listed below. A count of 25 errors is the bench's error
limit, which stops the run.

.. table:: Runs that fail with the R2 fault

   ========================  ======  ================================================================
   Run                       Errors  First message
   ========================  ======  ================================================================
   test=workload             12      frame 0 row 1 group 596: pnl_data 0000000000, expected
                                     ace4e7a6ab
   test=order +seed=1        25      frame 0 row 0 group 13: pnl_data 0000000000, expected
                                     d9c2df2363
   test=rewrite +seed=2      17      frame 0 row 0 group 18: pnl_data 0000000000, expected
                                     3118e4a4bc
   test=badtable +seed=3     3       frame 1 row 3 group 5: pnl_data 0000000000, expected 69d3e3659c
   test=random +seed=4       25      frame 0 row 0 group 0: pnl_sof/pnl_eol 00, expected 10 (row
                                     length 5)
   test=random +seed=5       13      frame 1 row 15 group 0: pnl_data 0000000000, expected
                                     dac2ff1354
   test=release +seed=10     24      frame 3 row 1 group 596: pnl_data 0000000000, expected
                                     ace4e7a6ab
   ========================  ======  ================================================================

In test=workload every error lies in rows 1 to 7, a few groups before the
cut-out at group 600, where the writer is still filling the ring. The runs
test=core_reset, test=fabric_reset, test=crossing and test=regs pass, since
their tables hold no blank run.

4.2 One clock gate a slot (R4)
------------------------------

The fault gives the eight words of a slot one clock gate, opened when any of
them lands, so a word granted late reloads the words that landed before it.
The edit is one line of pxm_reorder_queue.sv, where the enable of each word
gate, word_write[p], becomes the OR of the slot's word_write. Every run of the
bench passes.

A monitor inside that copy, which the bench itself may not hold, counted
the landings into a slot that already held some of its words, the words
that they reloaded, and the reloads that changed a word. The counts are
given below.

.. table:: Late landings with the R4 fault

   ==========================  ========  ========  =======
   Run                         Landings  Reloads   Changed
   ==========================  ========  ========  =======
   test=workload               6,451     35,458    0
   test=order +seed=1          759       3,634     0
   test=rewrite +seed=2        290       1,466     0
   test=badtable +seed=3       141       768       0
   test=random +seed=4         194       1,046     0
   test=random +seed=5         185       972       0
   test=core_reset +seed=6     511       2,502     0
   test=fabric_reset +seed=7   485       2,519     0
   test=crossing +seed=8       48        265       0
   test=regs +seed=9           119       619       0
   test=release +seed=10       4,243     22,986    0
   ==========================  ========  ========  =======

So the case that the design review asks for, one port of a group granted
late with every word checked, occurs in every run, and yet no reload changes
a word. The samples of one group span at most eight neighbouring pixels,
which lie in different banks or in one word, so every bank is read once for
a group and the ports on one bank are granted together. The group holds the
request registers until its last grant, and the next group's words reach the
return registers only after the last landing of this one. Until then the
tag stages and the return registers hold this group's banks and words for
every port, and a reload writes the word that is already there. No test at
the ports can therefore see this fault in the present design.

The fault shows as soon as a reload carries another word. With the crossbar
of the same copy also changed so that an idle port carries the word of the
lowest landing port, the monitor counts 7,365 changed words in
test=workload, and all eleven runs fail. test=workload fails first at frame 0
row 0 group 49, with pnl_data 895c0a4a2d against 8d5d0a4a2d.

The assertion pxm_queue_word_check (Section 5) catches the fault itself,
with the crossbar unchanged. It counts the edges of each word's gated clock
and fails when a word of an allocated slot loads a second time before the
slot retires. With the one-line edit above, every one of the thirteen runs of
the internal checks fails, test=workload first with "reorder slot 1 word 0
loaded 2 times since its allocation, before it retired".

4.3 CTRL read and the memory test after a core reset
----------------------------------------------------

Each of the two faults below changes one line and shows at the ports only
in test=regs. That run reads CTRL back after writes of 1 and of 0 while
IRQ_ENABLE holds the other value, and after the core reset that interrupts
a memory test it watches bist_done and bist_fail for 10,600 core_clk
cycles, longer than a whole test, before it starts the next test. The
other eleven runs pass with each fault.

.. table:: Runs that fail with the one-line faults

   ==================================  ==============  ========================================================
   Fault                               Failing run     First message
   ==================================  ==============  ========================================================
   pxm_ahb_regs.sv, register read:     test=regs       CTRL after a write of 1: register 0004 reads 00000000,
   the case item of offset 1 (CTRL)    +seed=9         expected 00000001
   becomes offset 0, so that CTRL
   reads as IRQ_ENABLE
   pxm_mbist.sv, sequencer: issuing_q  test=regs       bist_done 0, bist_fail 1 2049 core cycles after a core
   keeps its value through a core      +seed=9         reset that interrupted a memory test
   reset, so an interrupted test
   runs on after the reset
   ==================================  ==============  ========================================================

With the second fault the sequencer goes on issuing after the reset,
without a bist_start, and bist_fail rises 2,049 core cycles after it. The
specification gives both outputs low from the third edge of a core reset,
and changed only by a test that starts later (interface specification,
Sections 2.2 and 8).

5 Internal assertions
=====================

The assertions below watch signals inside RTL modules. Each checker is bound
into its module and samples on the edges of the module's free-running clock.
The queue and crossing checkers also count the edges of gated clocks in a
process of their own and compare the counts with the enables at the next
edge, so the result does not depend on the order of the processes within one
time step.

Each checker is off from the first edge with test_mode 1, where scan_en
opens every clock gate and a shift can load any register, until an edge in
core reset with test_mode 0, where its counts restart. It starts the same
way, at the first core reset of a run. test_mode comes from the top level
through an upward reference, pxm.test_mode.

.. table:: Checkers

   =======================  ==================  ==========================================================
   Checker                  Bound into          Fails when
   =======================  ==================  ==========================================================
   pxm_queue_word_check     pxm_reorder_queue   a word of a slot loads twice between the slot's allocation
                                                and its retirement (finding R4)
   pxm_bank_strobe_check    pxm_gather_arbiter  bank_men[b] is high without a write or a grant on bank b
                                                in the cycle before, or bank_ren[b] without such a grant
   pxm_access_macro_check   pxm_desc_fetch      access_macro changes at an edge that ends no cycle with
                                                access_start, reset aside
   pxm_response_load_check  pxm_cdc_handshake   the response register's clock edges differ from the cycles
                                                of core_request with core_done
   =======================  ==================  ==========================================================

5.1 Where they run
------------------

The checkers run only in their own build of the bench on the RTL, made by
``tb/internal_checks.sh``. It builds the bench with Verilator in --binary
--timing mode, with the defines, warning and X options of sign-off's bench
check, the kit's SRAM model and the clock gate cell model of the scan
simulation, and makes every run of design.json and test=scan_shift +seed=12.
Sign-off allows a bench twelve runs, and its design check fails on a
thirteenth in design.json, so the script adds that run itself. It maps a
frame with table writes and register reads, sets test_mode and then scan_en
with both clocks at 40 ns, shifts random scan_in for 300 core_clk cycles
with AHB writes and bist_start at random, asserts both resets while scan_en
is 1, clears scan_en and then test_mode, returns the clocks to 9.434 and
13.333 ns, releases the resets, and checks the reset values, new tables
and two frames. From test_mode rising to the core's return from reset the
bench judges only the ports held in core reset. A run passes there with BENCH PASS
as its last verdict, no failed assertion and exit status 0. A missing file,
a build error, a time-out or a crash fails the script. An RTL folder given
as its argument replaces the RTL, which is how the faults below were run.

They are not part of the bench that sign-off runs. Sign-off's design check
refuses a bind statement in the bench's files (bench/inside), and with
``tb/pxm_internal_checks.sv`` added to the bench list it failed on all four
binds. Gate simulation builds the bench with a flattened netlist in place of
the top level, and the mutants check with a flattened netlist of each
mutant, so no RTL module is instantiated in either, and a bound checker would
have nothing to watch.

5.2 Results
-----------

The checkers were run on the RTL and on four copies of it outside the
repository, each with one change. The R4 copy holds the edit of Section 4.2.
Each mutant copy holds its mutant as sign-off describes it, written by hand
in the RTL. For pxm_gather_arbiter.sv:153 the description names bank 0 but
not the port, and bank 0's read flag was set in every cycle. The table below gives
the outcome. On the committed RTL the runs give the same FIGURE lines as
sign-off's bench check.

.. table:: Runs of the internal checks

   ==========================================  ==================  ===========================================
   RTL                                         Runs failed         First message of test=workload
   ==========================================  ==================  ===========================================
   as committed                                0 of 13             none
   R4 fault (one clock gate a slot)            13 of 13            reorder slot 1 word 0 loaded 2 times
   pxm_desc_fetch.sv:79 mutant                 13 of 13            access_macro changed from 0 to 1
   pxm_gather_arbiter.sv:153 mutant (bank 0)   13 of 13            bank 0 read strobe without a grant
   pxm_cdc_handshake.sv:122 mutant             13 of 13            response register loaded 4 times against 3
   ==========================================  ==================  ===========================================

