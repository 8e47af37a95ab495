.. ============================================================================
.. full_r8.rst : make signoff from an empty folder, 160 um channels
.. ============================================================================

=========================================================
Run r8: the whole level with 160 um pin channels
=========================================================

Run r8 is ``make signoff`` at twelve threads in an empty build folder, in a
checkout of commit 0b7cb55. Its changes over run r7's flow address the open
slew, capacitance and NW.b1 items (``doc/plan.rst``, Sections 1.2, 2.1 and
3): 160 um pin channels, the macro-stage cut of the rows whose NWell faced
an SRAM's pin-edge strip, Metal5 straps kept off the channels, repeaters on
the clock trunk and on clock nets over 300 um, and a buffer tree on
test_mode. Timing is at the slow corner (1.08 V, 125 C) for setup and at
the fast corner for hold unless a corner is named.

1 Attempts
==========

Two attempts were stopped before the one recorded here. The first, of
commit 5f27996, was stopped in global placement to add the test_mode
buffering. The second, of commit 91b8e45, let test_mode switch in the
repair view of every stage. That timed core_rst_n through the reset
synchronizer's test leg at the functional clock, which no sign-off mode
does: after the tree, 942 setup endpoints failed, down to -5.49 ns, all of
them recovery and SRAM-enable paths from core_rst_n. It was stopped at
global route. Commit 0b7cb55 holds test_mode constant in the repair view
and lifts it only for the tree stage's electrical repair. The synthesized
netlist of all three is the same (36,093 cells without ABC buffers).

2 Stages
========

The table below gives each stage's time and figures up to detailed routing.

.. table:: Stage times and figures of run r8

   ==================  =======  =================================================================
   Stage               Minutes  Result
   ==================  =======  =================================================================
   synthesis           1        43,469 cells; 36,093 without ABC buffers; 12 macros
   floorplan to scan   1        four channel rows cut along the pin edges of ring banks 0 and 2
                                and descriptor macros 0 and 2 (NWell 0.665 and 0.785 um from
                                the strip)
   grid                3        62 Metal5 strap spans left out along the pin channels
   global placement    3.5
   detailed placement  18.5     placed setup -0.299 ns (57 endpoints), hold -0.028 ns (3)
   clock trees         6.5      66 clock repeaters; after repair setup -0.015 ns (2 endpoints),
                                hold +0.048 ns, 1.44% hold cells
   global route        8        no overflow; before repair -1.346 ns (223), 298 slew pins,
                                0 capacitance pins; after repair -0.147 ns (17), hold +0.049 ns
   ==================  =======  =================================================================

3 Placement
===========

The placed design meets the trial bound of -0.47 ns. Its worst path and the
worst paths of the two loops that cannot be pipelined are listed below, from
the placement report (``make place-timing``).

.. table:: Worst placed paths, slow corner

   =========================================  ===================================  ========
   Path                                       Endpoint                             Slack
   =========================================  ===================================  ========
   u_arbiter.row_q[76] (worst of all)         u_queue.slot[11].landed_q[2]         -0.299
   grant loop, u_arbiter.tag_bank[0]          u_arbiter.valid_q[6]                 +0.890
   SRAM read, u_table_desc0 A_DOUT[11]        u_table_desc0.dout[11]               +1.170
   =========================================  ===================================  ========

The grant loop runs through 24 cells in 7.89 ns, about a third of it in
fanout and wire buffers.

On the placed database the placed-design checks (``make check-placed``, both
modes), the floorplan check (``make check-floorplan``: six 160 um channels,
eight chains, pins, keep-outs) and ``signoff run --early`` pass; the early
run timed 43,802 endpoints with 22 exceptions. The SRAM read stage is the macro's
7.65 ns clock-to-output into a capture register beside the pin.

4 Clock trees
=============

The register trees and the macro branch are reported by
``flow/clock_report.tcl`` on the tree stage's database, with placement
estimates. The repeaters were placed after the tree builder balanced the
tree, and the skew on placement estimates is 1.37 ns at the slow corner
(run r4: 0.48 ns without them; run h2: 1.32 ns with them).

.. table:: Clock trees after the tree stage

   ================  ======  =====  =============  ==========  =====
   Tree              Corner  Sinks  Insertion, ns  Mean, ns    Skew
   ================  ======  =====  =============  ==========  =====
   core_clk regs     slow    10068  4.074 - 5.441  4.585       1.368
   core_clk regs     fast    10068  1.847 - 2.439  2.072       0.593
   fabric_clk regs   slow    174    1.192 - 1.336  1.278       0.144
   fabric_clk regs   fast    174    0.524 - 0.585  0.561       0.061
   core_clk macros   slow    12     4.002 - 4.248  n/a         0.246
   core_clk macros   fast    12     1.786 - 1.932  n/a         0.146
   ================  ======  =====  =============  ==========  =====

The macro branch leads the capture registers by 0.196 to 0.916 ns at the
slow corner (mean 0.498 ns) and 0.094 to 0.489 ns at the fast one (mean
0.237 ns). On global-route parasitics the flow reads a lead of 0.925 ns.

5 Global route
==============

The global route found no overflow. Against run r4, the wider channels took
the slew pins before repair from 738 to 298 and the capacitance pins from
47 to none, and the stage took 8 minutes in place of 71. Its antenna
repair left one net over the ratio after five iterations (414 at the
first), which the antenna passes of detailed routing cleared. Detailed
routing began with setup at -0.147 ns on 17 endpoints.

.. table:: Global route of runs r4 and r8

   ==============================  ===========  ===========
   Figure                          r4           r8
   ==============================  ===========  ===========
   overflow                        0            0
   setup WNS before repair         -1.726       -1.346
   failing setup endpoints         246          223
   hold WNS before repair          -0.820       -0.068
   slew pins before repair         738          298
   capacitance pins before repair  47           0
   setup WNS after repair          -0.662       -0.147
   hold WNS after repair           -0.587       +0.049
   slew pins after repair          973          342
   hold cells, share of area       2.15%        1.55%
   stage minutes                   71           8
   ==============================  ===========  ===========

6 Detailed route
================

Detailed routing took 80 minutes at twelve threads (run r4: 110 at eight).
The first route went from 31,305 markers to none in 13 iterations. Three
antenna passes followed, of 121, 19 and 3 nets, each ending with no marker,
and the stage ended with no marker and no antenna fault.

7 First ECO round
=================

Extracted as sign-off extracts, the routed database read -0.324 ns setup at
12 endpoints and -0.135 ns hold at the fast corner, with 1,150 slew pins and
no capacitance pin, against -0.629 ns, -0.108 ns, 1,723 and 45 in run r4.
The repair found 620 slew misses (314 buffers in 475 nets, 393 resized
cells), repaired setup to +0.108 ns with 55 resized cells and 23 pin swaps,
and hold to +0.050 ns with 50 hold cells; 211 capture registers were
resized. 2,022 nets were rerouted, with no overflow in the incremental
global route.

.. table:: Routed database before the first ECO round, runs r4 and r8

   ==============================  ===========  ===========
   Figure                          r4           r8
   ==============================  ===========  ===========
   setup WNS, slow (endpoints)     -0.629 (9)   -0.324 (12)
   setup TNS, slow                 -1.564       -1.919
   hold WNS, fast (endpoints)      -0.108 (19)  -0.135 (2)
   slew pins                       1,723        1,150
   capacitance pins                45           0
   hold cells, share of area       2.15%        1.55%
   ==============================  ===========  ===========

The 1,150 slew pins before the repair lie on 414 nets, whose routes run a
median 1.1 times their pin span and at most 2.8 times (run r7's final
database: 2.4 times on average for the capture-register outputs, up to 7.3).
The router no longer takes them around the macro columns. They are long
nets from weak drivers: 124 wire repeaters, 104 capture-register outputs,
64 fanout buffers and 122 logic cells, 65 of them sg13g2_o21ai_1 (a
diagnostic script on the routed database and the round's extraction, not
committed).

The reroute of the 2,022 nets converged more slowly than run r4's: 16,788
markers after its first iteration, 392 after its ninth (about eight minutes
an iteration at twelve threads), 7 shorts from the 14th to the 19th, and
none after the 20th and last iteration that the round allows. Its first
antenna pass found 83 nets. Their reroute stood at 70 markers from the 10th
to the 12th iteration, 48 of them Metal2 to Metal5 shorts and spacing faults
at the east mouth of ring pair A's channel (x 1,650 to 1,700 um, y 2,250 to
2,300 um, beside ring bank 3's pin edge) and 20 at the west mouth of the
table channel beside descriptor macro 0's pin edge, and the stubborn-tile
passes of the 12th to 14th iterations cleared them. The second antenna pass
found 9 nets and ended clean, and the round ended after 171 minutes with no
marker and no antenna fault.

.. table:: First ECO round of runs r4 and r8, final extraction

   ==============================  ===========  ===========
   Figure                          r4           r8
   ==============================  ===========  ===========
   setup WNS, slow (endpoints)     -0.403 (17)  -0.128 (5)
   setup TNS, slow                 -2.516       -0.410
   hold WNS, fast                  +0.048       +0.049
   slew pins                       573          45
   capacitance pins                5            0
   hold cells, share of area       2.22%        1.61%
   utilization                     48.5%        48.2%
   round minutes                   123          171
   ==============================  ===========  ===========

8 Second and third ECO rounds
=============================

The second round found no hold cell on a failing setup path, repaired setup
from -0.128 ns (5 endpoints) to -0.043 ns (1), rerouted 31 nets in 9
minutes, and ended with no marker. The third round repaired the last
endpoint and rerouted 67 nets in 7 minutes. Its own extraction reads
+0.222 ns setup at the slow corner, +0.050 ns hold at the fast one, 47 slew
pins and no capacitance pin, with hold cells at 1.61% of cell area.

9 Sign-off
==========

Fill, views and GDS took 3 minutes, and ``signoff run signoff/pxm.toml -j 12``
on the final database took 38 minutes, most of it in DRC. The excerpt of
this first sign-off is ``runs/signoff_r8.txt`` as of commit a33fca7, and
the file now holds the second run. The verdict was SIGNOFF FAIL with 28 checks
passed, and every failure but one slew item was a row of the pending list or
of the record that run r8 had made stale:

- drc: the kit's deck found no marker. The check failed only on the NW.b1
  row of the pending list, which named run r7's four markers.
- electrical: no capacitance miss at any corner, so the capacitance row
  failed as stale. Slew passes at the typical and fast corners (run r7: 108
  pins, and 48 SRAM inputs at the fast corner) and misses at 47 pins at the
  slow corner, worst 1.438 ns, in both modes.
- record: runs/signoff.csv holds run r7's figures, and run r8's cell area
  (1.2305 mm2) and wire length (6.197 m) lie outside their tolerance.

The bench of that checkout is the one before commit e4ce4d8, so its rate
figure is 3.745 over rows 24 to 71. The pending list was then brought to run
r8's misses (the two slow slew items alone), and ``make signoff
SIGNOFF_FLAGS=--record`` of commit a33fca7, whose flow files equal those of
0b7cb55, ran sign-off again on the same final database without rebuilding a
stage (``runs/signoff_r8.txt``). It returned SIGNOFF OPEN with 29 checks
passed and electrical open, wrote ``runs/signoff.csv``, and gave the same
timing, slew and power figures, with the bench at 3.664 over rows 0 to 71.
The own checks passed again.

.. table:: Sign-off of runs r7 and r8

   ==============================  ===========  ===========
   Figure                          r7           r8
   ==============================  ===========  ===========
   verdict                         OPEN         OPEN (second run)
   checks passed                   28           29
   setup WNS, slow (ns)            +0.171       +0.222
   hold WNS, fast (ns)             +0.050       +0.050
   slew pins, slow / typ / fast    573/108/48   47/0/0
   capacitance pins                5            0
   DRC markers (NW.b1)             4            0
   cell area (mm2)                 1.2599       1.2305
   utilization                     48.48%       48.16%
   hold cells, share of area       2.23%        1.61%
   power, workload (mW)            59.76        59.75
   static IR drop                  0.06%        0.05%
   register clock skew, slow (ns)  0.974        1.438
   ==============================  ===========  ===========

.. table:: Run r8 sign-off timing by mode and corner (ns)

   =====  ======  =========  =========  =========  =========  =========
   Mode   Corner  Setup WNS  Setup TNS  Hold WNS   Hold TNS   Endpoints
   =====  ======  =========  =========  =========  =========  =========
   func   slow    +0.222     0          +0.175     0          22,715
   func   typ     +2.218     0          +0.101     0          22,715
   func   fast    +3.000     0          +0.050     0          22,715
   shift  slow    +1.139     0          +0.175     0          21,819
   shift  typ     +4.526     0          +0.101     0          21,819
   shift  fast    +6.426     0          +0.050     0          21,819
   =====  ======  =========  =========  =========  =========  =========

The worst setup path runs from u_queue.head_q[8] to u_blend.s1_b_q[4]
(+0.222 ns, func, slow), and the worst hold paths run between reorder slot
words, such as u_queue.slot[1].word[2].word_q[18] to
u_queue.slot[2].word[2].word_q[58] (+0.050 ns, fast). The 47 slew pins lie
on about 22 nets driven by weak cells: sg13g2_buf_1 fanout buffers with
eight loads, sg13g2_o21ai_1 cells at SRAM data inputs, sg13g2_buf_2
repeaters and capture registers driving about 700 um, routed 1.0 to 2.5
times their pin span. The own checks (scan shift through all eight chains,
four-state simulation, utilization 48.16%, hold cells 1.61%, TopMetal2)
pass. The stricter antenna deck was not run on this GDS.

.. figure:: pxm_routed_r8.png
   :width: 300

   Run r8's routed layout: SRAM columns at the west and east edges with
   160 um pin channels, logic in the spine and the north band.
