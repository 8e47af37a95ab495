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
depends on the seed, holds test_mode, scan_en and scan_in at 0, and starts
every run with both resets asserted from time 0 for their minimum lengths.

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
withdrawn or changed while pnl_ready is low fails.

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
produced.

.. table:: Runs

   ==========================  ==================================================  ==========================================
   Run                         Covers                                              Passes when
   ==========================  ==================================================  ==========================================
   test=workload               reference layout (Section 11), rows 0 to 71,        every group matches, the tables equal
                               source always valid, panel always ready; rows       rowtable.hex and descriptors.hex, every
                               24 to 71 are measured (cut-out rows to 39,          row signature equals row_signature.hex,
                               corner rows to 47, full rows from 48); merged       and the sustained rate is at least 3.0
                               reads at 1:1 scale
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
   test=random +seed=4, 5      random tables and geometry, source gaps, random     every group matches
                               pnl_ready, back-to-back frames
   test=core_reset +seed=6     core reset in mid-traffic at minimum length, a      rules of Section 1.3, reset values, tables
                               staging write during reset, an access 1 to 8        kept, OKAY writes performed, ERROR writes
                               fabric cycles after release, both resets together,  without effect, the source realigns
                               realignment on the next src_sof
   test=fabric_reset +seed=7   fabric resets at minimum length during frames and   the mapper runs on, the access in the
                               bus traffic, an access in the first cycle after     first cycle is sampled there and
                               release, the staging register, irq                  performed, irq returns, staging is 0
   test=crossing +seed=8       fabric, core and both resets asserted in each       every entry is whole old or whole new, and
                               cycle of one table write crossing                   new when the write was answered OKAY
   test=regs +seed=9           ID, reset values, reserved bits, RO and W1C         every read as specified; memory test of
                               registers, ERROR responses, pipelined order,        10,000 to 10,600 cycles with bist_fail 0;
                               staging, irq, STATUS, memory test, bist_start       src_ready and pnl_valid low during it
                               ignored, core reset during the memory test
   ==========================  ==================================================  ==========================================

3 Limits of the plan
====================

The following cases are not checked:

* bist_fail = 1, since no fault can be placed in a macro from the ports;
* a status event and its clear in the same cycle, since the bench cannot
  place a bus write on a given core cycle;
* a run line more than 6 above the frame base, which no table can produce
  (interface specification, Section 6.5);
* scan shift, which has its own simulation.

Whether a read was merged, lost to the writer or granted a cycle late cannot
be seen at the ports. The runs test=workload and test=order make these cases
frequent, and the scoreboard checks every subpixel of every group.
