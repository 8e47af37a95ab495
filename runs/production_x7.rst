.. ============================================================================
.. production_x7.rst : incremental production reroute on run r11's base
.. ============================================================================

======================================================
Runs x7 to x10: the production reroute, incremental
======================================================

Runs x7 to x10 are first rounds of the production ECO on run r11's signed-off
final database, each in run r11's build folder at eight threads. Run x6
had made the production revision on run r9's database by routing every
signal net again in its first round (2 h 13 min at twelve threads), since
the incremental reroute of runs x1 and x2 did not converge at two channel
mouths. These runs try to make the reroute incremental, so that only the
changed nets go back to the router.

1 Start
=======

On run r11's database the production constraints read 1,970 pins over
their limits (0.8 ns on core nets, the Liberty limit at SRAM inputs) and
4,123 over the repair bounds, with -0.064 ns hold at the fast corner and
60 ps of uncertainty: about half of run r9's 3,565 and 6,263. The round
strengthened 857 nets and added 62 hold cells in each run.

.. table:: Actions of the first round, runs x7 to x10

   ==========================================  ======
   Action                                      Nets
   ==========================================  ======
   sg13g2_buf_1 resized to sg13g2_buf_4        240
   buffer after an sg13g2_a22oi_1              166
   buffer after an sg13g2_o21ai_1              143
   buffer after an sg13g2_sdfrbpq_1            138
   sg13g2_buf_2 resized to sg13g2_buf_8        33
   sg13g2_inv_1 resized to sg13g2_inv_4        28
   buffer after an sg13g2_sdfrbpq_2            26
   other resizes and buffers                   83
   ==========================================  ======

2 Changes and results
=====================

Run x7 (commit de6f895) legalized the new and resized cells with a hard
keep-out over the spine end of each of the six channel mouths, and gave a
register over its bound a buffer in place of a larger size, so that its
clock, scan, reset and data nets kept their wires. No changed cell was
left in a mouth, and 1,807 nets went back to the router (run x1: 3,125).
The first attempt of this run had stopped with DPL-0033, since the
placement check counted the locked cells under the keep-outs; the check
now runs after they are removed.

Run x8 (commit a7e9030) freed in addition every signal net with a pin in
a channel or its mouth window, 8,191 nets, before the incremental global
route. The global router then maze-routed all of them again, and was
stopped after 30 minutes in that step.

Run x9 (commit 1096001) freed the 7,341 window nets after the global
route, so that they kept its guides.

.. table:: Router markers after each iteration of the first round

   =========  ==============  ==============  ==============
   Iteration  x1 (r9 base)    x7              x9
   =========  ==============  ==============  ==============
   0          21,491          16,076          17,165
   1          3,945           3,907           5,576
   2          3,340           3,206           4,519
   3          n/a             1,770           2,358
   4          n/a             1,559           2,148
   5          619             1,526           not run
   =========  ==============  ==============  ==============

Iterations 3 to 5 of run x7 took 8 to 10 minutes each. After iteration 5,
1,498 of its 1,527 markers lay in 50 um squares at three mouths: the west
mouth of ring pair A (x 800 to 850 um, y 2,200 to 2,450 um, 658), the
east mouth of ring pair A (x 1,600 to 1,700 um, 465) and the west mouth of
the table pair (x 800 um, y 500 to 600 um, 375). Most were Metal2 (855),
then Metal3 (298) and Metal4 (256), and many lay just inside the channel,
among the capture registers and their new buffers, where the keep-outs did
not reach. Runs x7 and x9 were stopped in iterations 6 and 5, since
neither would have finished the round in time for its sign-off.

3 Layer adjustments, run x10
============================

The incremental sessions global-route with no layer adjustment, while the
base routing stage and run x6's full route reserve half of Metal2 and 15%
of Metal3 and Metal4, so the guides of the changed nets might fill Metal2
at the mouths. Run x10 (commit cf295a0) kept run x7's changes, dropped the
window rip-up and set the base stage's adjustments before the incremental
global route. Its detailed route read 16,076 markers after iteration 0 and
3,907 after iteration 1, the same counts as run x7, so the adjustments did
not change the guides that reach the detailed router, and the run was
stopped. The cause was not found further.

4 Outcome
=========

Four different changes on run r11's base (runs x7 to x10), after runs x1
and x2 on run r9's, left the incremental reroute of the first round far
from converging. The production ECO goes back to run x6's method at
commit fa36af4: its first round routes every signal net again, and later
rounds route only the changed nets, with setup repair now skipping
rebuffering as in the base rounds. The incremental reroute stays open with
run x7's figure as its best: 1,526 markers after five iterations of the
1,807 changed nets.

5 Full route on run r11's base, run x11
=======================================

Run x11 is eco/production.tcl of commit e0d7a84, run x6's method, on a copy
of run r11's final database at eleven threads. Its first round strengthened
the same 857 nets, added 62 hold cells, moved 190 resized cells and took
the wires of all 64,302 signal nets out. The global route read no
overflow, and the detailed route went from 21,186 markers after iteration 0
to none in 44 minutes (run x6: 52 minutes at twelve threads on run r9's
base). The run was stopped in its first antenna pass (100 nets), since
the later rounds and the production sign-off would not have finished in
the time left for this landing.

6 Not run or not checked
========================

No run of this record finished a round, so the production revision on run
r11's base has no sign-off, and the allowance figures (cells moved, area
added) of these rounds are not known. Run x11 stopped in its first
antenna pass.
