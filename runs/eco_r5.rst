.. ============================================================================
.. eco_r5.rst : second and third ECO rounds, runs e9, r5, r6, e10 and p11
.. ============================================================================

=====================================================
Runs e9, r5, r6, e10 and p11: ECO rounds on run r4
=====================================================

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
cells, and reroutes only the nets whose pins changed. Runs e9, r5 and r6 ran
it in copies of run r4's build folder, whose stages up to the first ECO
round were taken over by their content stamps.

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

Run r5 ran the round of commit 4cec073 at six threads. Its repair found 297
slew misses (50 buffers, 57 resized cells), repaired setup to +0.085 ns on
estimated wires and inserted 2 hold cells. 326 nets were rerouted, and the
incremental global route ended in 8 seconds with no overflow.

The detailed route of those nets took 115 minutes and ended with 5 markers
(from 6,978 after its first iteration), all Metal2 to Metal4 shorts and
spacing against VSS and VDD just above descriptor macro 0, at the east
mouth of the channel between it and the row-table macro (x 817 to 848 um,
y 548 to 556 um). The first round had put 13 buffers in front of the
row-table macro's A_DIN pins there. The first antenna pass (13 nets, 28
diodes) still had 15 markers after 70 minutes, and the run was stopped.

3 Run r6: second round for setup and hold
=========================================

Run r6 is ``make signoff`` of commit c0d79b1 at eight threads,
whose second round repairs setup and hold only. Its figures below are the
stage's own, on its extraction.

.. table:: Second round of run r6

   ==============================  ==================================
   Figure                          Value
   ==============================  ==================================
   hold cells replaced             1 (hold24192)
   setup before repair             -0.403 ns, 17 endpoints
   setup after repair (estimate)   +0.011 ns (2 cells resized)
   hold cells inserted             2
   nets rerouted                   12 (global route under 1 s)
   detailed route                  11 minutes, 80 markers to 0
   antenna faults                  0
   setup after reroute             -0.093 ns, 1 endpoint
   hold after reroute, fast        +0.050 ns
   slew, capacitance pins          573, 6 (as before)
   ==============================  ==================================

The endpoint left is u_blend.s1_b_q[18], now from u_queue.head_q[11]
through the head select's buffer tree, an a21oi_2 driving 137 fF (0.94 ns)
and an and2_2 (0.58 ns). Its estimate was 0.10 ns better than its route.

4 Run e10: a third round
========================

Run e10 repaired setup and hold once more on run r6's extraction, with
the same 0.1 ns margin (``flow/eco_round3.tcl``). Three pin swaps read
+0.131 ns on the estimates of their nets; after the reroute of 8 nets (11
minutes, no marker) the endpoint read -0.077 ns. The swing came from the
estimates of the changed nets, not from the repair.

5 Run r7: third round to a 0.3 ns margin
========================================

Run r7 is ``make signoff`` of commit e79842c at six threads, in a copy of
run r6's build folder: make reran the third round, fill, the views, the GDS
and sign-off. The third round repairs setup to a 0.3 ns margin.

.. table:: Third round of run r7

   ==============================  ==================================
   Figure                          Value
   ==============================  ==================================
   setup before repair             -0.093 ns, 1 endpoint
   setup after repair (estimate)   +0.299 ns (4 cells resized,
                                   1 buffer, 11 pin swaps)
   hold cells inserted             1
   nets rerouted                   32 (global route under 1 s)
   detailed route                  12 minutes, 0 markers
   antenna faults                  0
   setup after reroute             +0.171 ns, slow corner
   hold after reroute, fast        +0.050 ns
   slew, capacitance pins          573, 5 (as before)
   ==============================  ==================================

Sign-off (``runs/signoff_r7.txt``) returned SIGNOFF OPEN: 28 checks pass,
and drc (4 NW.b1) and electrical (slew and capacitance, as in run r4) are
open on the pending list. Setup passes in every mode and corner, +0.171 ns
worst (func, slow, u_queue.head_q[11] to u_blend.s1_b_q[18]), equal to the
round's own figure; hold is +0.050 ns worst (fast). Run r6's sign-off had
read -0.093 ns at one endpoint, also equal to its round's figure.

.. table:: Sign-off of runs r4, r6 and r7

   ==============================  ===========  ===========  ===========
   Figure                          r4           r6           r7
   ==============================  ===========  ===========  ===========
   verdict                         FAIL         OPEN         OPEN
   checks passed                   26           27           28
   setup WNS, slow (ns)            -0.403       -0.093       +0.171
   failing setup endpoints         17           1            0
   hold WNS, fast (ns)             +0.048       +0.050       +0.050
   slew pins, slow                 573          573          573
   capacitance pins, slow          5            5            5
   NW.b1 markers                   4            4            4
   cell area (mm2)                 1.2598       1.2598       1.2599
   power, workload (mW)            59.76        59.75        59.76
   ==============================  ===========  ===========  ===========

Sign-off's timing of run r7 by mode and corner is below (its sta.tsv files,
every setup, recovery and output check under setup, and every hold, removal
and output check under hold). No endpoint fails, so every TNS is zero.

.. table:: Run r7 sign-off timing by mode and corner (ns)

   =====  ======  =========  =========  =========  =========  =========
   Mode   Corner  Setup WNS  Setup TNS  Hold WNS   Hold TNS   Endpoints
   =====  ======  =========  =========  =========  =========  =========
   func   slow    +0.171     0          +0.135     0          22,715
   func   typ     +2.458     0          +0.100     0          22,715
   func   fast    +3.111     0          +0.050     0          22,715
   shift  slow    +0.595     0          +0.135     0          21,819
   shift  typ     +4.195     0          +0.100     0          21,819
   shift  fast    +6.200     0          +0.050     0          21,819
   =====  ======  =========  =========  =========  =========  =========

The worst setup path (func, slow) starts at u_queue.head_q[11], whose clock
arrives at 4.146 ns, and ends at u_blend.s1_b_q[18] after 27 cells, ten of
them fanout and wire buffers of the head select. The worst hold paths (func,
fast, +0.050 ns) run between words of two reorder slots, such as
u_queue.slot[4].word[0].word_q[30] to u_queue.slot[8].word[0].word_q[30],
and sit at the repair's margin.

The slew and capacitance misses were traced on the final database (a
diagnostic script, not committed). The 573 slow-corner pins lie on 163
nets. 74 are capture-register outputs whose pins span 430 to 900 um and
whose routes run 1.0 to 7.3 times that (2.4 on average), 63 are driven by
wire repeaters, 2 by fanout buffers and 23 by logic cells (9 of them SRAM
data inputs), and one is the test_mode port, which fans out to 181 pins. The 48 fast-corner SRAM inputs
lie on 45 nets, mostly sg13g2_buf_4 repeaters at the spine that drive one
address or data pin about 500 um away over routes 3.6 times their span on
average. The router takes these nets around the macro column because each
100 um channel mouth has fewer horizontal tracks than nets. This is the cause
that the 160 um channels of commit 5f27996 address.

The kit's antenna deck, made stricter as ``signoff help closing`` gives it
(a driver joined only by a higher metal no longer counts as a diode), was run
by hand on the GDS of runs r4 and r7 at four threads, in about 27 minutes
each; it is not part of ``make signoff``. Both show the same three gates
over the ratio of 200: 200.2 at (1,276, 2,620) um, 204.7 at (660, 2,238) um
and 209.0 at (683, 1,330) um, each reported on Metal3 to TopMetal2 as a
cumulative ratio. All three are under the 220 that may stand.

6 Run p11: pin-edge row cut in the macro stage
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
