.. ============================================================================
.. model.rst : reference model, rate model and Murphi models
.. ============================================================================

=============================================
PXM Subpixel Mapper: Models
=============================================

1 Reference model
=================

model/pxm_model.py computes one panel frame from the row table, the
descriptors, the registers ROW_GROUPS, PANEL_ROWS and FRAME_LINES, and the
complete lines of the source frame. It gives every group's pnl_data and the
pnl_sof and pnl_eol flags, following the interface specification, Sections 4
to 6 and 11: field decoding (phase 3 taken as 0), descriptor indices of 3,072
and above, rows padded or cut to ROW_GROUPS, register values of 0 taken as 1,
the frame base and the seven-line window, lines at or above FRAME_LINES,
lines that never arrive after an early source restart, the clamp at a line's
last pixel, and the blend with its rounding. A line that the table needs and
that never arrives without an early restart raises an error, because the
mapper would wait for it.

The model does not cover timing, resets, the register interface, table
writes during a frame or the memory test.

The reference layout of Section 11 is built by the model and checked before
any file is written. The check requires 992 descriptors, the runs of every
row in the order of Section 11, and for every visible subpixel s of a row
the source pixel s / 3 (rounded down) and component s mod 3. Even rows
(weight 0) are also compared group by group with the source picture at 1:1.
Visible runs reproduce the 1:1 mapping for steps of 21,844 to 21,847, and a
step of 21,843 or 21,848 fails the check.

The case files are written with the following command, from the
repository root.

.. code-block:: sh

   make cases      # python3 model/pxm_model.py cases --out tests/cases/reference_layout

The following files are written.

.. table:: Case files

   ======================  =====  ======  ================================================
   File                    Lines  Digits  Contents
   ======================  =====  ======  ================================================
   rowtable.hex            1024   16      row-table entries, unused entries 0
   descriptors.hex         3072   16      descriptors, unused entries 0
   row_signature.hex       720    12      signature of each row of the test pattern
   ======================  =====  ======  ================================================

The signature of a row starts at 0 and takes each group in turn as
(signature x 1000003 + pnl_data) mod 2^48. Component c of pixel x of source
line y of the test pattern is (7x + 13y + 101c + ((x XOR y) AND 63)) mod
1024, on 1,920-pixel lines.

2 Rate model
============

2.1 Scope
---------

model/pxm_rate.py steps the read path of the microarchitecture one core_clk
cycle at a time on the reference layout, with the source always valid and
the panel always ready. Two frames are run. The units are modelled as
follows.

.. table:: Modelled units

   ==================  ==========================================================================
   Unit                Behaviour in the model
   ==================  ==========================================================================
   Line writer         one beat a cycle while line n - 8 is released, written in the next cycle
                       to bank (w + L) mod 8, always granted; a line is complete two cycles after
                       its src_eol beat is accepted; src_sof held until the frame's last group
                       is granted
   Descriptor fetch    row-table read, then one descriptor read a cycle, three cycles of
                       latency, a four-entry FIFO by credits
   Expander            one group a cycle, no bubble between runs or rows, waits until its line
                       is complete, release_below set to the frame base of each group handed on
   Gather arbiter      one group in the request registers; per bank the write first, then the
                       lowest port, equal (bank, row) requests merged; the next group is loaded
                       only when every request is granted
   Read pipeline       grant in cycle t, word in its slot at the end of t+4
   Reorder queue       REORDER_DEPTH slots allocated in order, space counted at the start of
                       the cycle, only the head retires
   Blend               takes a complete head in cycle t+5, group on the panel in t+6
   ==================  ==========================================================================

The model leaves out panel stalls, table writes, resets and the memory test.
It assumes no bubble when the expander moves to the next run, which holds
only if the expander computes a run's first positions while the previous
run ends.

2.2 Results
-----------

The rate of a row is 5,760 subpixels over the cycles from the previous
row's last group to its own last group on the panel. Row 0 of each frame is
counted as the interface specification (Section 10.1) counts it, from group
48, its first group that reads a source line, which gives 1,392 groups. The
table below covers rows 1 to 719 of both frames (1,438 rows), and gives row 0
and the frame turnaround (Section 2.4) separately.

.. table:: Sustained rate against REORDER_DEPTH

   =============  =======  ===========  ======  =====  =============  ==========  ==========
   REORDER_DEPTH  Minimum  1st centile  Median  Max    Margin on 3.0  Row 0       Turnaround
   =============  =======  ===========  ======  =====  =============  ==========  ==========
   12             3.671    3.681        3.750   4.000  +22.4 %        3.678       962
   16             3.671    3.681        3.750   4.000  +22.4 %        3.678       962
   24             3.671    3.681        3.750   4.000  +22.4 %        3.678       962
   =============  =======  ===========  ======  =====  =============  ==========  ==========

The distribution is the same at all three depths, as shown below. It counts
the 1,438 rows above and row 0 of both frames.

.. table:: Rows by rate

   ===========  ====
   Rate         Rows
   ===========  ====
   3.65-3.70    18
   3.70-3.75    2
   3.75-3.80    1346
   3.80-3.90    60
   3.90-4.00    14
   ===========  ====

A typical row takes 1,536 cycles against 1,440 at peak. The 96 extra cycles
are reads that lose their bank to the writer, which writes one 960-word line
during each row. Rows 1 to 8 of each frame are the slowest (up to 1,569 cycles),
because the writer is still filling the ring after the frame start and is
active for the whole row. Rows 10 to 39 skip the 240 blank groups of the
cut-out and run at 3.8 to 3.9, and rows 713 to 719, with no line left to
write, run at 4.0.

The queue depth does not set the rate at 12 to 24 slots. A slot is
allocated in cycle a, its reads are granted from a+1, land at the end of
a+5, the head retires in a+6 and the space is seen in a+7, so seven slots
sustain one group a cycle. Because the grant loop holds one group, a read
that loses to the writer stalls the expander whatever the depth. With six
slots the minimum falls to 3.260. The choice of REORDER_DEPTH between 12 and
24 can therefore rest on the cell count and on panel stalls.

2.3 Choice of depth
-------------------

Every allowed depth sustains the rate with the same 22.4% margin, so
REORDER_DEPTH is the allowed depth whose cell count comes nearest the
plan's estimate of 31,000. The counts below come from the flow's synthesis
of the frozen RTL with only the parameter changed, without ABC buffers
(scripts/count_cells.sh).

.. table:: Cell count against REORDER_DEPTH (frozen RTL)

   =============  ==============  ===================
   REORDER_DEPTH  Standard cells  Over 31,000
   =============  ==============  ===================
   12             36,093          +5,093 (+16.4%)
   16             40,971          +9,971
   24             50,262          +19,262
   =============  ==============  ===================

REORDER_DEPTH is 12. Each slot costs about 1,200 cells (eight 60-bit words
with their landed bits and clock gates, and the head-select multiplexer),
so no allowed depth comes near the estimate, and even at 12 the count is
16% over it. The design was neither padded nor cut to meet the estimate. At the
first synthesis (binary head pointer, before RTL freeze) the counts were
39,638 at depth 16 and 34,826 at depth 12.

The model and this study were committed about half an hour after the first
full RTL, which carried the depth as a parameter (then 16). The study set
its value, and no unit's structure followed from the RTL ahead of it.

The table was produced by the following command (about 20 seconds).

.. code-block:: sh

   make model-rate    # python3 model/pxm_rate.py --depth 12 16 24

2.4 Frame turnaround
--------------------

The frame turnaround runs from the last group of one frame on the panel to
the next frame's first group that reads a source line. In the reference
layout the first 48 groups of row 0 are the blank corner, which reads
nothing, so in the RTL it reaches the panel 15 cycles after the frame's last
group. The first visible group waits for line 0, which the writer can start
only when the held src_sof beat is released.

The model gives 962 cycles. Its writer, blend and expander are simpler than
the RTL's, so the model also prints the frame turnaround bound of the
interface specification (Section 10.2) for the reference layout and fails
when its own turnaround exceeds it. The specification gives the bound, the
meaning of its terms and the stages of its first term. In the reference
layout the first term, of 976 cycles, is the larger, so the model computes
only that one: its source holds one constant for each fixed row of the
specification's stage table (WRITER_START, LINE_COUNT, EXPANDER_STAGES,
FIRST_GRANT, GRANT_WAIT, PANEL_STAGES and LAST_GROUP, the last subtracted)
and prints their sum for the reference layout's 960-beat lines.

.. code-block:: text

   frame turnaround bound for 960-beat lines: 2 + 959 + 1 + 5 + 1 + 2 + 9 - 3 = 976 cycles (41.4% of a 2356-cycle line period)

The model's blend puts a group on the panel in cycle t+6 after its grant,
against t+9 in the RTL, and its expander adds no register stage. These
shortcuts move every group of a frame by about the same few cycles and
hardly affect the rates, but they shorten the turnaround by 7 cycles against
the RTL's 969 (test plan, Section 2.3).

3 Murphi models
===============

3.1 Gather arbiter and reorder queue
------------------------------------

murphi/pxm_gather.m steps the arbiter, the read pipeline and the reorder
queue one cycle per rule, with two banks of two rows, two lanes of two
samples (four ports), REORDER_DEPTH 2 and the full pipeline (grant, address,
macro, capture, return, slot write). In every cycle the environment chooses
the writer's bank or no write, pnl_ready, and the expander's offer: none, a
blank group, or a group whose lanes name one word or two neighbouring words,
with lane 1 not to the left of lane 0. Every word carries its own bank and
row, so a word routed from the wrong bank or row is seen.

.. table:: Properties of the gather model

   ===================================================  ==================================
   Property                                             Form
   ===================================================  ==================================
   A word lands only in an allocated slot, once, from   assertions at the crossbar
   a full return register, with its own bank and row
   One row granted per bank and cycle, never the        assertion at the address register
   writer's bank
   Every word of a slot is requested, in flight or      invariant
   landed (a merged read fills every merged port)
   Groups retire in allocation order                    assertion at retire
   No slot is allocated before it retires               assertion at allocation
   Queue count equals the occupied slots                invariant
   A group leaves the request registers within four     assertion
   cycles
   A group can always retire                            liveness, and deadlock check
   ===================================================  ==================================

The following decisions were made for the model. The writer never takes the
same bank in two consecutive cycles, because successive beats go to
successive banks. The four-cycle bound depends on it. The write data path is
not modelled, since ordering between writes and reads is covered by the ring
model. Queue depth 3 was started but did not finish within seven minutes, so
only depth 2 is checked.

3.2 Line handshake
------------------

murphi/pxm_ring.m steps the line writer and the expander one cycle per rule,
with a ring of three lines (two readable at once, the analogue of seven of
eight), lines of two words in two banks, FRAME_LINES 4, PANEL_ROWS 3 and
ROW_GROUPS 2. The environment chooses the source beat, an early src_sof, the
grant of the pending read (a write to its bank always wins, and any further
delay stands for other ports of the group), queue space, and the table as
it is used: each row's base (0 to 3) and each group's offset (0 to 2, or
blank) and word. There are two start states, a source that may restart early
and one that never does, so that progress is checked for a compositor that
always completes its frames.

.. table:: Properties of the ring model

   ===================================================  ==================================
   Property                                             Form
   ===================================================  ==================================
   A read sees the line and frame that it names         assertion at grant
   A read names only a complete line                    assertion at grant
   The writer never waits while no panel frame runs     invariant
   The expander always issues again                     liveness, and deadlock check
   ===================================================  ==================================

The model follows the specification's frame base, window and availability
rules, with the three changes given in Section 4.1 to 4.3.

3.3 Results
-----------

Both models pass. The figures below were measured with four threads.

.. table:: Murphi results

   ================  =========  ============  ========  =========
   Model             States     Rules fired   Time (s)  Result
   ================  =========  ============  ========  =========
   pxm_gather.m      648,852    5,152,056     108       no error
   pxm_ring.m        767,272    66,563,160    174       no error
   ================  =========  ============  ========  =========

Every property was seen to fail on a faulty copy of its model: a merged read
with one tag, a merge across rows, the oldest complete group retired ahead
of the head, allocation into a full queue, a read granted on the writer's
bank, a macro returning the wrong row, release only at group hand-off, no
release at frame end, frame end at hand-off, a writer window one line too
wide, and a read offered before its line is complete. The liveness
properties were not seen to fail alone, because the deadlock check reports
the same faults first.

The models are run outside CI with the following command (about five
minutes).

.. code-block:: sh

   make model

4 Findings
==========

4.1 Release waits for a group that waits for its line
-----------------------------------------------------

If release_below is set only when a group is handed to the arbiter, a row
whose base jumps ahead hangs. Row 0 has base 0. Row 1 has base 8 and a
visible run with offset 0, so its frame base is 8 and line 8 lies in its
window. Its first group waits for line 8. The writer may write line 8 only
once line 0 is released, which happens only when that group is handed on.
The ring model shows the same deadlock with a base step of 2 and an offset
of 1.

The model releases the frame base of the next group as soon as every
earlier group has been granted, whether or not that group waits for its
line. Every earlier read has then been granted and the waiting group names no
line below its frame base, so no pending read can see an overwritten word.

Bench case: PANEL_ROWS 2, FRAME_LINES 720, row-table entry 0 = (first 0,
count 1, base 0), entry 1 = (first 1, count 1, base 8), descriptors 0 and 1
= (start 10922, step 21845, length 1440, offset 0, phase 0, weight 0), the
test pattern as source. Row 1 must show line 8 at 1:1 and the frame must end.
A second case uses base 2 and offset 6 in row 1, which names line 8 as well.

4.2 The rest of a source frame is never released
------------------------------------------------

Lines are released only below the frame base. When the panel frame ends
before the source frame, the writer stops at line frame base + 8, the source
never reaches its next src_sof, and the next panel frame never starts. The
model releases every line when the last group of the panel frame has been
issued, so the writer finishes the source frame and the next src_sof starts
both frames.

Bench case: the reference layout with PANEL_ROWS 16 and two frames of 720
source lines. The second panel frame must start and match the first.

4.3 Frame end must wait for the last group's grants
---------------------------------------------------

The held src_sof beat is released when the last group of the panel frame has
been issued. If that means handed to the arbiter, a read of that group can
still be pending when the new frame's first words are written. The ring
model shows it: the source restarts early after one line, the last group
reads line 0, the new frame's line 0 is written, and the old read is granted
one cycle later. The model therefore counts a group as issued once every
read of it has been granted. At full size a group's lowest word is granted
first and the writer needs w + 2 cycles to reach word w, so the RTL is not
expected to fail this case, but no stated rule protects it otherwise.

Bench case: a source that sends 9 lines and then src_sof, with the reference
layout, so that the panel frame completes with blank groups. Its last rows
and the first row of the next frame must match the reference model.

4.4 Row 0 of each later frame
-----------------------------

The src_sof beat of the next frame is held until the current panel frame
has issued its last group, so line 0 of the next frame is written only then.
Row 0 of the next frame therefore waits about 960 cycles for its line and
ran at 2.327 when counted from the previous row's last group, as the
performance statement of the interface specification counted it at first.
Counting row 0 from the frame's first group would not help, because the
blank corner groups are sent before line 0 is complete and the wait would
stay inside the row (2.33 in the RTL).

The specification now counts row 0 from its first group that reads a source
line (Section 10.1) and bounds the wait separately, as the frame turnaround
of Section 10.2. Row 0 then runs at 3.678 in the model, and the turnaround of
962 cycles lies within the bound of 976. The bench run test=turnaround
applies both rules to the RTL (test plan, Section 2.3).
