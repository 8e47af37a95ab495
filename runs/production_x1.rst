.. ============================================================================
.. production_x1.rst : first runs of the production ECO
.. ============================================================================

==========================================
Runs x1 and x2: the production ECO, begun
==========================================

Both runs take run r9's signed-off final database and make the production
revision (``doc/plan.rst``, Section 7) at eight threads. Run x1 is
``make production`` of commit 49aa4c5 in run r9's build folder, started
beside run r9's sign-off. Run x2 is eco/production.tcl of commit 0cd61a1,
run by hand in a folder of its own with a copy of run r9's final database.
Neither had finished when this record was written, and the production
revision had no sign-off then. Runs x3 to x6 followed
(``runs/production_x3.rst``, ``runs/production_x6.rst``).

1 Start
=======

With the production constraints, run r9's database reads 3,565 pins over
their slew limits at the slow corner (0.8 ns on core nets, the Liberty
0.5952 ns at SRAM inputs) and 6,263 over the repair bounds (0.704 and
0.524 ns). Setup is +0.241 ns and hold +0.030 ns at the fast corner with
60 ps of hold uncertainty, on the flow's extraction.

2 First round of run x1
=======================

The round strengthened 1,252 nets: 770 drivers were resized and 482 got a
buffer beside them. Hold repair then added 80 hold cells; setup needed no
repair. 324 resized cells moved in legalization (0.51% of run r9's 64,112
standard cells), and 3,125 nets lost their wires.

.. table:: Actions of run x1's first round

   ==========================================  ======
   Action                                      Nets
   ==========================================  ======
   sg13g2_buf_1 resized to sg13g2_buf_4        367
   sg13g2_sdfrbpq_1 resized to _2              225
   buffer after an sg13g2_a22oi_1              200
   buffer after an sg13g2_o21ai_1              167
   sg13g2_inv_1 resized to sg13g2_inv_4        78
   sg13g2_buf_2 resized to sg13g2_buf_8        48
   buffer after an sg13g2_sdfrbpq_2            48
   other resizes and buffers                   119
   ==========================================  ======

Detailed routing of the 3,125 nets ran all 20 iterations in 121 minutes,
from 21,491 markers after the first to 5 after the last. The iterations
after the eighth were slow: the markers sat in two areas at the mouths of
the east channel of ring pair A (x 1,600 to 1,800 um, y 2,150 to 2,350 um)
and of the west channel of the table pair (x 750 to 900 um, y 450 to
650 um). After iteration 5 (the router counts from 0) those two areas held
585 of the 619 markers (425 and 160). Of
the 1,252 nets, 53 have their drivers there, most of them with a buffer
beside a single-load sg13g2_a22oi_1 (20, west) or beside an sg13g2_o21ai_1
that drives a repeater (20), and 7 resized capture registers. The first antenna pass then found 57 nets and
added 96 diodes, and its routing started again from 2,402 markers.

3 Change in run x2
==================

Run x2 places each new buffer halfway between its driver and the centre of
its loads (eco/production_round.tcl of commit 0cd61a1), so that the buffers might leave the
channel mouths and split the long single-load nets. Its first round
strengthened the same 1,252 nets, added 77 hold cells, moved 324 resized
cells and rerouted 3,119 nets.

.. table:: Detailed-routing markers of the first round

   =========  =======  =======
   Iteration  Run x1   Run x2
   =========  =======  =======
   0          21,491   22,743
   1          3,945    4,106
   2          3,340    3,502
   5          619      946
   6          556      833
   =========  =======  =======

Halfway did not help. After iteration 5 run x2 held 370 markers at
the east mouth (run x1: 425) and 502 at the west mouth (run x1: 160): the
halfway point of a driver in the spine and a load in the table channel
lies in the west mouth itself. The ECO script is back to run x1's method
at this commit, and the next attempt has to keep new cells out of both
mouths, for example by a placement blockage over them during
legalization.

4 Status at this record
=======================

Run x1's first antenna pass had held at 82 markers for several
iterations, and run x2 was in its first routing. The production revision
is not signed off. The rounds, the allowance figures, the production
sign-off and the own checks at the production limits are still to come.
