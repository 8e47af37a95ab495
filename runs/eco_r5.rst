.. ============================================================================
.. eco_r5.rst : second ECO round, runs e9, r5 and p11
.. ============================================================================

==========================================
Runs e9, r5 and p11: the second ECO round
==========================================

Run r4 left setup at -0.403 ns (17 endpoints), 573 slew pins at the slow
corner and four NW.b1 markers. Its final database, timed on its own
extraction, showed the cause of the setup miss. Every failing path ran
through one hold cell, hold24192 (sg13g2_dlygate4sd3_1, 0.65 ns at the slow
corner), which hold repair at global route had put at the output of the
reorder queue's head register u_queue.head_q[10], ahead of its whole
fan-out. Through that cell the closest hold check was +0.726 ns at the fast
corner (u_blend.s2_a_q[19], scan data), so the cell no longer served any
hold check. The global-route parasitics that it was placed on had put the
register tree's skew at 1.85 ns, against 0.97 ns on the routed design.

The flow gained a second ECO round (``flow/eco_round2.tcl``) on the first
round's database. It extracts as sign-off does, turns each hold cell on a
path with less than 0.1 ns of setup slack into an sg13g2_buf_2, repairs
slew, capacitance, setup and hold, legalizes only new, resized and moved
cells, and reroutes only the nets whose pins changed. Runs e9 and r5 ran it
at eight and six threads in copies of run r4's build folder, whose stages up
to the first ECO round were taken over by their content stamps.

1 Run e9: row cut on the routed database
========================================

Run e9 also cut the four row spans whose NWell faced the SRAM's pin-edge
strip and legalized their cells into the neighbouring rows.

.. table:: Run e9 before its reroute

   ==============================  ==========
   Figure                          Value
   ==============================  ==========
   row spans cut                   4
   cells on the cut spans          300
   cells let move                  1,115
   hold cells replaced             1
   setup after repair (estimate)   +0.085 ns
   nets to reroute                 1,716
   ==============================  ==========

The incremental global route of those nets ran on one thread for 67
minutes without an end and was stopped. The cells moved off the cut spans
sit in the channel rows at the macros' pin edges, where the first round's
reroute had already filled the channel mouths. The cut went to the macro
stage instead (run p11).

2 Run r5: second round without the cut
======================================

Run r5 is ``make signoff`` of commit 4cec073 at six threads, in a copy of
run r4's build folder: make reran only the second ECO round, fill, the
views, the GDS and sign-off. Its repair found 297 slew misses (50 buffers,
57 resized cells), repaired setup to +0.085 ns on estimated wires and
inserted 2 hold cells. 326 nets were rerouted; the incremental global route
ended in 8 seconds with no overflow.

The detailed route of those nets started at 6,978 markers and came down
slowly (433 after eight iterations), nearly all of them Metal2 shorts and
spacing at the east mouth of the channel between descriptor macro 0 and the
row table macro (x 800 to 830 um, y 560 to 600 um). There the first round
had placed 13 buffers in front of the row table macro's A_DIN pins and 5
sg13g2_buf_8 beside them.

3 Run p11: pin-edge row cut in the macro stage
==============================================

Run p11 is ``make ci-flow early`` of commit 3fe183f from an empty build
folder at four threads: the macro stage cuts the two north rows of run r4
and the four pin-edge row spans. check_placed (func and shift),
check_floorplan and ``signoff run --early`` pass.

.. table:: Placed timing, slow corner, placement parasitics

   ==============================  ==========  ==========
   Figure                          r4          p11
   ==============================  ==========  ==========
   setup WNS                       -0.353 ns   -0.247 ns
   setup TNS                       -3.706 ns   -2.204 ns
   failing setup endpoints         34          40
   hold WNS, fast                  -0.004 ns   -0.052 ns
   grant loop slack                1.651 ns    1.376 ns
   SRAM read slack                 1.170 ns    1.169 ns
   utilization                     46.3%       46.3%
   ==============================  ==========  ==========

Run p11 was not routed.
