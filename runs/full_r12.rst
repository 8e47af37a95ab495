.. ============================================================================
.. full_r12.rst : base revision from an empty build folder, new machine
.. ============================================================================

==================================================================
Run r12: the base revision from an empty folder with the k6 tree
==================================================================

Run r12 is ``make signoff-base NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a
fresh clone with an empty build folder, on a replacement machine that held
none of run r11's results. It started at commit b02d761, which adds the
64 fF limit on the SRAM A_DOUT pins to both modes' constraints, and is the
first run whose clock tree moves each clock gate to the centre of its
registers (run k6, ``runs/cts_k.rst``). The slew stage stopped with
EST-0104 (Section 2), and the run was continued from that stage at commit
a0dc6e7. Before the clock-gate stage the checkout moved to commit 3156e9b,
whose constraints name the four table macros' A_DOUT pins as well; the
limit changes no cell, and the stages from the clock-gate stage on read it.

1 Stages
========

The table below gives each stage's time at twelve threads, from the times
of its log files, with the figures of the flow's own reports (extraction
from the detailed route on). CI run ci14 shared the machine during the
detailed route.

.. table:: Stages of run r12

   ===================  =======  ==============================================
   Stage                Minutes  Result
   ===================  =======  ==============================================
   synthesis            1        36,093 cells without ABC buffers
   floorplan to scan    0.1      die 2,460 x 3,690 um
   grid                 2
   global placement     3
   scan stitching       0.1      eight chains
   detailed placement   15
   clock trees          7        register skew 0.394 ns slow, 0.200 ns fast
   global route         13       +0.011 ns setup, +0.038 ns hold, 36 slew pins
   detailed route       89       0 markers, 3 antenna passes, 0 antenna nets
   ECO round 1          70       31 slew pins in, 381 nets rerouted
   ECO round 2          14       +0.056 ns setup, +0.048 ns hold, 43 nets
   ECO round 3          10       +0.125 ns setup, +0.048 ns hold, 42 slew pins
   slew stage           stopped  EST-0104, see Section 2
   slew stage, again    47       40 nets strengthened, 104 rerouted, 0 pins left
   gate drivers         2        no clock-gate output over 0.704 ns
   hold stage           2        hold met on the extraction, no change
   fill and GDS         4        1.2436 mm2 of standard cells, 50.3%
   ===================  =======  ==============================================

Global route and detailed route read the same figures as run k6 on run
r11's placed database, to the picosecond, so synthesis and placement at
this commit appear to give run r11's placed database (the two were not
compared byte for byte). Against run r11 the detailed
route took 20 minutes longer and the first ECO round 8 minutes longer,
while hold cells fell from 1.41% to 0.35% of cell area at global route.

.. table:: Entering and leaving the first ECO round

   ==========================  ==========  ==========
   Figure                      r11         r12
   ==========================  ==========  ==========
   setup WNS before (ns)       -0.139      -0.052
   hold WNS before, fast (ns)  -0.046      -0.001
   slew pins before            33          31
   nets rerouted               360         381
   round time (minutes)        62          70
   setup WNS after (ns)        -0.320      -0.261
   slew pins after             26          42
   ==========================  ==========  ==========

2 Slew stage
============

The slew stage's first round found 42 pins over their limits and 89 over
the repair bounds, resized the drivers of four nets and then stopped at
the first buffer insertion::

   [ERROR EST-0104] inconsistent parasitics state
   Error: slew_round.tcl, 108 EST-0104

On the ECO round's database with the round's extracted parasitics read,
insert_buffer on the failing net (u_table_desc0.macro_din[49], driven by an
sg13g2_o21ai_1, which has no larger size) succeeds alone and fails after
one resize, by swapMaster or by replace_cell alike. Run r11's slew stage
had inserted no buffer after a resize. The production ECO's rounds met the
same error in run x3 and make the estimate again and strengthen the net
once more; commit a0dc6e7 does the same in the slew rounds, and the run
was continued from the slew stage.

In the continued stage the round caught EST-0104 once, made the estimate
again and went on: it resized the drivers of 27 nets, buffered 13 nets
driven by sg13g2_o21ai_1 cells (SRAM input nets among them) and rerouted
104 nets to no marker in about 40 minutes, most of it single-threaded
router iterations. Its second round found no pin over a limit or a repair
bound and ended the stage. No clock-gate output read over 0.704 ns, so the
gate-driver stage added nothing (run r11: 24 drivers and 395 hold cells),
and the hold stage found hold met on its extraction.

3 Final database
================

The table below compares the final databases of runs r11 and r12 on the
flow's own extraction (``6_timing.txt``, ``6_clock_tree.txt``).

.. table:: Final databases, flow extraction

   ==================================  ===============  ===============
   Figure                              r11              r12
   ==================================  ===============  ===============
   setup WNS, slow (ns)                +0.196           +0.126
   hold WNS, slow / fast (ns)          +0.069 / +0.050  +0.180 / +0.048
   pins over their slew limits         0                0
   register skew, slow / fast (ns)     0.780 / n/a      0.582 / 0.248
   macro lead, slow, mean (ns)         0.518            0.681
   standard cells (mm2)                1.2647           1.2436
   hold cells, of cell area            2.05%            0.37%
   utilization                         50.6%            50.3%
   ==================================  ===============  ===============

The register skew of 0.582 ns is under run r11's 0.780 ns but still over
the aim of 0.5 ns; it grew from 0.441 ns at global route through the
routing and ECO stages, and which branches set its two ends was not traced.
The SRAM clocks lead the registers by 0.505 to 0.819 ns at the slow
corner (mean 0.681 ns), more than the plan's 0.5 ns. The flow's electrical
report lists no capacitance violator, with the 64 fF limit on every A_DOUT
pin read from the constraints, and three fanout violators (fanout12821 at
14, fanout24010 and fanout24021 at 9), which OpenSTA counts with the
antenna diodes on their nets: without them the three drive 7, 4 and 8
loads.

4 Base sign-off
===============

The make's base sign-off ran on the final database from 21:45 to 22:24
with the constraints of commit 3156e9b, at eleven threads with the
stricter antenna deck beside it, and gave SIGNOFF PASS with 29 checks
(``runs/signoff_r12.txt``; runs/signoff.csv rewritten by ``--record``).
The lock check read not applicable, since the run's clone lies outside the
folder that holds the locked limits; ``signoff lock`` passes in the
project's checkout::

   PASS  electrical   19 of 19 items passed, 615 s
   PASS  slack        42 of 42 items passed, 619 s
   PASS  ir           2 of 2 items passed, 1577 s
   SIGNOFF PASS pxm: 29 passed; not applicable: lock, frozen, levels, faults, record

.. table:: Sign-off of runs r11 and r12, base revision

   ====================================  ==================  ==================
   Figure                                r11                 r12
   ====================================  ==================  ==================
   setup WNS, slow, func (ns)            +0.196              +0.126
   setup WNS, slow, shift (ns)           +0.821              +1.451
   hold WNS, every mode and corner (ns)  +0.050              +0.018
   register clock skew, slow (ns)        0.780               0.582
   clock latency, slow (ns)              4.43                4.25
   clock slew, typical (ps)              103                 102
   port skew, slow (ns)                  0.313               0.280
   workload power, typical (mW)          59.03               57.91
   clock power, typical (mW)             20.0                18.8
   utilization                           50.57%              50.33%
   standard cells                        65,876              64,800
   stricter antenna deck, highest ratio  202.1 (12 areas)    200.3 (2 areas)
   SRAM A_DOUT capacitance               not checked         7.36 fF of 64
   ====================================  ==================  ==================

The own checks antenna-strict, scan shift, X-propagation, utilization,
hold share (0.37%), TopMetal2 and the 13 internal-check runs passed, and
clock-slew read 0.308 ns at worst on a clock pin at the slow corner; the
make ended with status 0 at 22:30. The base hand-off folder was not
written.

Its capacitance report names an A_DOUT pin as the pin with the least
capacitance slack in every mode and corner, so every A_DOUT load lies
under 64 fF by at least that slack:

.. table:: Least capacitance slack, sign-off report of run r12

   ==========  ==========  ======================================  ==========  =========
   Mode        Corner      Pin                                     Load (fF)   Limit (fF)
   ==========  ==========  ======================================  ==========  =========
   func        slow        u_bank_ring4.u_sram.u_macro/A_DOUT[49]  7.358       64
   func        typical     u_bank_ring4.u_sram.u_macro/A_DOUT[49]  7.027       64
   func        fast        u_bank_ring4.u_sram.u_macro/A_DOUT[49]  6.732       64
   shift       each        the same pin and loads                  as func     64
   ==========  ==========  ======================================  ==========  =========
