.. ============================================================================
.. full_r11.rst : make signoff of the new outline from an empty build folder
.. ============================================================================

=================================================================
Run r11: the base revision on the 2,460 x 3,690 um outline
=================================================================

Run r11 is the run of record of the 2,460 x 3,690 um outline: ``make
signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a fresh clone with an
empty build folder. It was started as ``make place`` at commit 2cb45b2,
continued as ``make signoff`` at commit 5720635, whose changes after
2cb45b2 touch the global-route stage and the records only, so no stage
through placement changed its inputs, and continued again at commit
1e421c0 from the second ECO round (Section 3). After the slew stage it was
stopped and continued at commits bd043cd to de6f895, which add the
clock-gate driver and hold stages and change the production ECO
(Section 4). Every stage ran once from its content stamp, except the
second ECO round, which ran again, and fill and the production ECO, each
stopped once (Section 4). It carries the planned register trunk
(runs k0 to k4), the slew repair before routing and the SRAM input diodes
(runs q1 to q3) and the bound on hold repair at global route (run g2).

1 Stages
========

The table below gives each stage's time at twelve threads, from the times
of its log files, with the machine shared by CI run ci12 (four threads)
from 21:10 to 21:24.

.. table:: Stages of run r11

   ===================  =======  ==============================================
   Stage                Minutes  Result
   ===================  =======  ==============================================
   synthesis            1        36,093 cells without ABC buffers
   floorplan to scan    0.1      die 2,460 x 3,690 um
   grid                 2        40 TopMetal1 straps a net
   global placement     2
   scan stitching       0.1      eight chains
   detailed placement   14
   clock trees          6        register skew 0.422 ns slow, 0.268 ns fast
   global route         15       +0.003 ns setup, -0.017 ns hold, 25 slew pins
   detailed route       69       0 markers, 3 antenna passes, 1 net left
   ECO round 1          62       33 slew pins in, 360 nets rerouted
   ECO round 2          stopped  RSZ-0074, see Section 3
   ECO round 2, again   16       +0.021 ns setup, +0.050 ns hold, 17 slew pins
   ECO round 3          11       +0.206 ns setup, +0.050 ns hold, 17 slew pins
   slew stage           45       2 slew pins left, both on a clock-gate output
   gate drivers         10       24 gate drivers, 395 hold cells, 838 nets
   hold stage           7        40 hold cells, 80 nets, +0.050 ns hold
   fill and GDS         3        1.2647 mm2 of standard cells, 50.6%
   ===================  =======  ==============================================

The clock-tree database is the same file as run g2's. At global route the
register skew reads 0.647 ns at the slow corner and the macro lead 0.39 to
0.69 ns (mean 0.57), with 904 SRAM input diodes, no overflow, 1.2528 mm2 of
standard cells (50.4%) and 1.41% hold cells. Hold repair stopped at its
bound of 300 iterations with RSZ-0064, one endpoint 17 ps short at the fast
corner.

2 First ECO round
=================

The routed database entered the first ECO round with far less to repair
than run r9's, on the extraction of the routed database.

.. table:: Entering and leaving the first ECO round

   ==========================  ==========  ==========
   Figure                      r9          r11
   ==========================  ==========  ==========
   setup WNS before (ns)       -0.324      -0.139
   hold WNS before, fast (ns)  -0.111      -0.046
   slew pins before            1,150       33
   nets rerouted               2,022       360
   round time (minutes)        171 (r8)    62
   setup WNS after (ns)        -0.128      -0.320
   slew pins after             45          26
   ==========================  ==========  ==========

The aim of 30 minutes is missed. The reroute of 360 nets began with 5,314
markers and needed ten iterations to clear them, and the later iterations
ran on one thread for four to five minutes each. After iteration 5, 324 of
its 365 markers lay in one 100 um square at the mouth of the east channel
of ring pair A (x 1,600 to 1,700 um, y 2,200 to 2,300 um), Metal2 shorts
and spacing between capture outputs (ring_capture) and repair buffers'
nets, the mouth where the production ECO's reroute did not converge in
runs x1 and x2. Two antenna passes (20 and 3 nets) followed. Setup came out
worse than it went in, at the head-select to blend paths
(u_blend.s1_b_q), which the second round repairs.

3 Second ECO round
==================

The second round's setup repair took the worst slack from -0.320 to
-0.009 ns in three iterations by resizing and pin swaps, and then stopped::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout12617/X' and net 'net12617' at grid (1494000, 1731600): found route to 1 pins, expected 2

The net's driver fanout12617 and its load fanout12613 stand in one gcell,
and its global guides from the first round reach both that gcell and the
far load. The rebuffering move builds its tree from those routes. The
second and third rounds and the slew rounds now repair setup without
rebuffering (commit 1e421c0); in runs r8 and r9 those rounds had only
resized and swapped pins. Run r11 was continued from the second round at
that commit, with every earlier stage kept by its content stamp. The round
then resized 3 cells, swapped pins on 5 and added 9 hold cells, rerouted 33
nets and ended at +0.021 ns setup and +0.050 ns hold on its extraction,
with 17 slew pins left for the slew stage. The third round resized 8
cells, swapped pins on 8 and rerouted 32 nets, and ended at +0.206 ns
setup, +0.050 ns hold, 17 slew pins and 1.2564 mm2 of standard cells
(50.5%).

4 Slew stage and the stages after it
====================================

The slew stage met 17 pins over their limits and 71 over the repair
bounds on its first extraction, strengthened 43 nets and rerouted 84 in
round 1 (about 30 minutes, most of it in single-threaded router iterations
at the east mouth of ring pair A, as in the first ECO round). Rounds 2 and
3 each found the same two pins and changed nothing, since both lie on a
clock net, which the rounds leave to the tree::

   clkbuf_0_u_queue.slot[4].word[7].u_word_gate.gated_clock/A    1.20    1.36   -0.16 (VIOLATED)
   u_queue.slot[4].word[7].u_word_gate.u_cell/GCLK    1.20    1.33   -0.13 (VIOLATED)

The stage took 45 minutes against the aim of 20, about 8 of them in the two
rounds that routed no net. The gate is an sg13g2_slgcp_1, the kit's only
clock-gate size, and drives the wire to the root of its gated tree, which
the tree builder put at the middle of the gate's registers. On the same
extraction 24 gate outputs read 0.80 to 1.36 ns, all over the production
limit of 0.8 ns, which the production ECO may not repair, since it keeps
the clock tree. The run was stopped there and continued at commit bd043cd
with a stage that puts an sg13g2_buf_8 beside each gate output over
0.704 ns (flow/eco_gates.tcl). Its hold repair on placement estimates then
added 395 hold cells, mostly on scan-data inputs of the reorder-queue words
behind the 24 gates, and it rerouted 838 nets with no marker left. On the
extraction of the result hold read -0.038 ns at the slow corner and
-0.044 ns at the fast one on six endpoints, so a last stage repairs hold on
the extraction (flow/eco_hold.tcl, commit be7e726): 40 hold cells and 80
rerouted nets, with no marker left.

.. table:: Final database of run r11, flow extraction

   ==========================  ===============
   Figure                      Run r11
   ==========================  ===============
   setup WNS, slow (ns)        +0.196
   hold WNS, slow / fast (ns)  +0.069 / +0.050
   pins over their limits      0
   standard cells (mm2)        1.2647
   hold cells, of cell area    2.05%
   utilization                 50.6%
   ==========================  ===============

A change of the flow files that the running make had read would have been
unsafe, so each continuation started make again. The first start of the
base sign-off beside the production ECO stopped at once, because both
makes rewrote the same temporary stamp file (commit 3527449 gives each make
its own). The production ECO's first attempt stopped with DPL-0033, since
the placement check counted locked cells under the new mouth keep-outs as
overlaps (commit 595b97d checks after they are removed).

5 Base sign-off
===============

The first base sign-off beside the production ECO failed 'rebuilt' and
'ir': signoff/power.toml still held the first outline's feed points, one
of them above the new die and one on no VSS strap, while the flow had
generated the new outline's file. Commit 867642a commits the generated
file, and ``make signoff-base NUM_CORES=4 SIGNOFF_FLAGS=--record`` then
gave SIGNOFF PASS with 30 checks passed in 60 minutes at three threads,
with the own checks passing beside and after it (``runs/signoff_r11.txt``)::

   PASS  slack        42 of 42 items passed, 2082 s
   PASS  drc          3 of 3 items passed, 2969 s
   PASS  lvs          10 of 10 items passed, 3388 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pxm: 30 passed; not applicable: frozen, levels, faults, record

.. table:: Sign-off of runs r9 and r11, base revision

   ====================================  ==================  ==================
   Figure                                r9 (first outline)  r11
   ====================================  ==================  ==================
   die (um2), height / width             9,450,150, 1.500    9,077,400, 1.500
   utilization                           48.17%              50.57%
   setup WNS, slow, func (ns)            +0.241              +0.196
   setup WNS, slow, shift (ns)           +1.157              +0.821
   hold WNS, every mode and corner (ns)  +0.050              +0.050
   register clock skew, slow (ns)        1.435               0.780
   clock latency, slow (ns)              4.62                4.43
   clock slew, typical (ps)              84                  103
   port skew, slow (ns)                  0.454               0.313
   workload power, typical (mW)          59.76               59.03
   clock power, typical (mW)             20.8                20.0
   static IR drop                        0.05%               0.05%
   hold cells, of cell area              1.61%               2.05%
   standard cells                        64,112              65,876
   stricter antenna deck, highest ratio  248.9 (fails)       202.1 (passes)
   ====================================  ==================  ==================

The register skew on sign-off extraction is 0.780 ns, over the aim of
0.5 ns; the flow's own clock report of the final database reads the same
(arrivals 3.961 to 4.741 ns, mean 4.428 ns). It grew from 0.647 ns at
global route through the routing and ECO stages, and which branches set
the two ends on the final database was not traced. Run k6
(``runs/cts_k.rst``) moves the clock gates to their registers and reads
0.441 ns at global route, but has not been routed. The stricter antenna deck marks 12 gate areas,
the highest at 202.1, and none inside an SRAM macro: the diodes at the SRAM
inputs cleared the four gates at 228 to 249 of run r9.

6 Production revision and hand-off
==================================

The production ECO ran four times on run r11's final database in this
build folder (runs x7 to x10, ``runs/production_x7.rst``), each time with
an incremental reroute of its first round that did not converge in time,
and each was stopped in its detailed route. The production revision of run
r11's base is therefore not made, and its sign-off has not run. ``make
handoff`` wrote the base revision's hand-off folder from the signed-off
database (build/pxm/handoff/base: ODB, DEF, GDS, LEF, netlist, SPEF of
each corner, Liberty of each corner from a session of its own, SDC of each
mode, sign-off report, own-check logs and SHA256SUMS); its timing views
give the port timing in ``doc/integration.rst``, Section 5.

7 Times
=======

The base stages to GDS took about 4 h 20 min at twelve threads, counted
from the stage logs without the stops: synthesis to detailed placement
20 minutes, clock trees and global route 21, detailed route 69, the three
ECO rounds 89, the slew stage 45, the gate-driver and hold stages 17, and
fill and GDS 3. The base sign-off took 60 minutes at three threads with
the stricter antenna deck beside it on one. The aim of about six hours for
both revisions needs the production ECO, which with run x6's full route
took about 3 h 15 min at twelve threads on run r9's base.
