.. ============================================================================
.. grt_h.rst : channel mouths and clock wires, judged at global route
.. ============================================================================

=====================================================
Runs h1 and h2: channel straps and clock repeaters
=====================================================

Both runs start from run r4's netlist and floorplan and stop at global
route, where the two ideas below were judged. Timing is at the slow corner
(1.08 V, 125 C) for setup and at the fast corner for hold, on global-route
parasitics with sign-off's corner scales (``doc/plan.rst``, Section 5).

1 What run r4 showed at global route
====================================

Run r4's global route ended with no overflow, yet its timing on
global-route parasitics was far from the placement estimates of the tree
stage, and the repair at global route took 71 minutes, most of it for hold.

.. table:: Run r4 before and after the tree, same database

   ==============================  ===============  =================
   Figure                          tree, placement  global route
   ==============================  ===============  =================
   register-tree skew, slow        0.480 ns         1.730 ns
   register-tree mean, slow        4.09 ns          4.72 ns
   macro lead, slow (mean)         0.485 ns         1.093 ns
   hold endpoints, fast            0                803
   setup WNS, slow                 -0.423 ns        -1.726 ns
   ==============================  ===============  =================

Two causes were found in the global route's guides and in the clock
arrivals of every clock pin on both estimates (a diagnostic session on the
tree database, not committed):

- Every pin channel carries 306 to 339 nets through its mouth at the spine,
  and global route sent 23 to 59 more a channel around the macro column
  through the 25 um core margin, about 2 mm each. One was a core-clock net
  to a capture clock gate: 0.44 ns later on global-route parasitics.
- The tree builder left a 2 mm wire from the clock port to its root buffer
  in the spine, and 0.5 to 1 mm wires between levels of the gate tree. The
  root buffer's input arrived 0.40 ns later on global-route parasitics than
  on the placement estimate the builder balanced on. The macro branch does
  not pass that trunk, so the lead grew with it.

2 Run h1: no Metal5 strap along the channels
============================================

Commit 144be29 draws the Metal5 straps across the spine only where they
would run along a pin channel (38 spans left out, about 36 more tracks at
each mouth). Run h1 reran the grid, placement, tree and global route at six
threads, in a copy of the tree equal to commit 144be29 in every file those
stages read, with run r4's stages up to the scan flops taken over by their
content stamps, and was stopped in the hold repair at global route, since its
clock figures were no better.

3 Run h2: clock repeaters
=========================

Commit 08cba9e adds repeaters on the port-to-root trunk
(``repair_clock_nets -max_wire_length 300``) and a midpoint buffer on every
clock net whose pins span more than 300 um (114 buffers), on top of the
channel straps. Run h2 reran the tree and global route from run h1's
placement, in a copy of the tree that is equal to commit 08cba9e in every
file those stages read.

.. table:: Global route, before and after its repair

   =========================  ==============  ==============  ==============
   Figure                     r4              h1              h2
   =========================  ==============  ==============  ==============
   after tree: setup WNS      -0.423          -0.031          -0.105
   before repair: setup WNS   -1.726 (246)    -2.293 (256)    -2.045 (315)
   before repair: hold WNS    -0.820 (803)    -0.727 (750)    -0.172 (11)
   before repair: slew pins   738             494             504
   before repair: cap pins    47              15              17
   lead, global route         1.353           1.632           1.036
   after repair: setup WNS    -0.662 (64)     stopped         -0.136 (15)
   after repair: hold WNS     -0.587 (2)      stopped         +0.014
   after repair: slew pins    973             stopped         586
   skew slow / fast           1.846 / 1.197   n/a             1.405 / 0.572
   hold buffers, % of cells   2.15            n/a             2.08
   stage minutes              71              stopped         10
   overflow                   0               0               0
   =========================  ==============  ==============  ==============

Endpoint counts are in brackets. The straps halved the slew and capacitance
misses at global route. The repeaters made the two estimates agree (skew
1.315 ns on placement estimates after the tree, 1.405 ns at global route)
and took the hold misses at global route from 750 endpoints to 11; the
stage's repair then took 10 minutes in place of 71. The skew that remains
comes from the repeaters, which the tree builder did not balance; the tree
stage's own repair covered it with hold cells (2.08% of cell area).

4 Run h2 routed
===============

Run h2 went on with ``make signoff`` in a copy of commit 03bd12b, whose
files up to global route equal those of 08cba9e, at six threads beside
run r4. Detailed routing took 125 minutes: the first route ended its 17
iterations with 1 marker, and two antenna passes (125 and 7 nets) each
ended with 2 and 3; no antenna fault is left. The three markers are one
Metal2 short between table_capture[125] and VSS at (820.0, 570.6) um, at
the spine side of the west table channel's mouth, which the ECO stage's
reroute may clear.

Extracted as sign-off extracts, the routed database read -0.435 ns setup,
-0.050 ns hold at the fast corner, 1,580 slew pins and 15 capacitance pins
before the ECO stage, against -0.629 ns, -0.108 ns, 1,723 and 45 for run
r4. The stage's repair found 739 slew misses (349 buffers, 454 resized
cells), reached +0.025 ns setup and +0.050 ns hold (52 hold cells) by the
same parasitics, and left 2,162 nets to reroute, with no overflow in the
incremental global route. Its reroute was stopped in its second iteration
(1,774 markers) to leave the cores to run r4's sign-off, so run h2 has no
final database.

Run r4's final database, extracted as sign-off extracts, read a
register-tree skew of 0.974 ns at the slow corner and a mean macro lead of
0.64 ns (0.37 to 0.94 ns): global-route parasitics overstated both, and the
hold repair at global route worked against that overstatement. The
repeaters still take the trunk and the long gate-tree wires out of the
estimate's error, and the routed setup before the ECO stage improved from
-0.629 ns (r4) to -0.435 ns (h2).

5 Next
======

The next full pass takes commit 03bd12b or later from an empty build
folder. The repeaters are to be placed before the tree builder balances, or
balanced after it, so that the skew falls below the 0.48 ns that placement
estimates showed.
