.. ============================================================================
.. full_r4.rst : make signoff from an empty build folder
.. ============================================================================

=====================================================
Run r4: the whole level from an empty build folder
=====================================================

Run r4 is the first ``make signoff`` that built every stage, from synthesis
on, in an empty build folder, at eight threads. Synthesis to placement ran
as ``make place`` and the rest as ``make signoff`` in a copy of commit
54a70da. When the ECO stage began, make was stopped and ``make signoff``
went on in a copy of commit 74d962a, whose files differ from 54a70da's only
in the ECO stage (``flow/eco.tcl``, runs e5 to e8): every earlier stage was
taken over by its content stamp, so the run equals ``make signoff`` of
commit 74d962a. New in this pass: estimates and extraction on sign-off's
parasitics, the row cut at the north macros' NWell edge, the core_rst_n
bound from the mean clock arrival with its shift-mode hold repaired, and
leaf buffers for slow clock pins. Timing is at the slow corner (1.08 V,
125 C) for setup and at the fast corner for hold unless a corner is named.

1 Stages
========

.. table:: Stage times and figures of run r4

   ==================  =======  =================================================================
   Stage               Minutes  Result
   ==================  =======  =================================================================
   synthesis           1        43,469 cells; 36,105 without ABC buffers; 12 macros
   floorplan to scan   1        rows ROW_673 cut over both north ring macros (NWell edge 1.02 um)
   grid                1        Metal5 straps across the whole core, as in run r3
   global placement    2.5
   detailed placement  17       HPWL +5% in legalization
   clock trees         6.5      19 leaf buffers for slow clock pins; 12 macro delay buffers;
                                setup -0.423 ns (2 endpoints), hold +0.050 ns; skew 0.480 ns
   global route        71       no overflow; before repair -1.726 ns, 803 hold endpoints;
                                after repair -0.662 ns (64), hold -0.587 ns (2); 973 slew pins
   detailed route      110      first route 59 min, 32,990 markers to 0; antenna passes of 133,
                                11 and 4 nets (222, 25, 5 diodes); 0 markers, 0 antenna nets
   ECO stage           123      see Section 2; six threads of run h2 ran beside it
   fill, views, GDS    2
   ==================  =======  =================================================================

The synthesis figure of 36,105 counts the 12 SRAM macros as well.
``scripts/count_cells.sh`` leaves them out and gives 36,093, as in run r8,
whose synthesis of the same RTL and settings also totals 43,469 cells.

The global-route stage took 71 minutes, most of it in hold repair: on
global-route parasitics the register tree's skew was 1.85 ns against 0.48
ns on placement estimates, and the macro lead 1.35 ns against 0.49 ns. Run
h1 and h2 (``runs/grt_h.rst``) found the causes (full channel mouths, long
clock wires) and their fixes.

2 ECO stage
===========

The routed database, extracted as sign-off extracts, read -0.629 ns setup
at 9 endpoints, -0.108 ns hold at the fast corner, 1,723 slew pins and 45
capacitance pins before the repair. Run r3's routed database had read
-2.491 ns at sign-off, with nominal estimates before routing. The repair
found 794 slew misses (323 buffers, 487 resized cells), repaired setup to
+0.102 ns with 53 resized cells and 12 buffers, and hold to +0.050 ns with
68 hold cells; 206 capture registers were resized. 2,284 nets were
rerouted; the incremental global route ended with no overflow in minutes.

The reroute took the 2,284 nets from 24,237 markers to none in 15
iterations. Three antenna passes followed (92, 10 and 1 nets; 204, 20 and
1 diodes), each ending with no marker: the first needed 13 iterations, the
antenna pass of runs e6 and e7 having stopped on congested guides before
it began. The stage ends with no marker and no antenna fault.

.. table:: Run r4 on sign-off's parasitics, flow timing

   ===========================  ===============  ===============
   Figure                       before the ECO   final database
   ===========================  ===============  ===============
   setup WNS, slow (endpoints)  -0.629 (9)       -0.403 (17)
   setup TNS, slow              -1.564           -2.516
   hold WNS, fast (endpoints)   -0.108 (19)      +0.048 (0)
   slew pins over 1.2 ns        1,723            573
   capacitance pins             45               5
   hold cells, share of area    2.15%            2.22%
   utilization                  48.4%            48.5%
   ===========================  ===============  ===============

The repair's own figure, +0.102 ns, was reached with estimated wires for
the new buffers and rerouted nets; the final extraction, with their routed
wires and 225 antenna diodes, reads -0.403 ns. Which paths lost the
difference was not analysed in this run.


3 Sign-off
==========

``signoff run signoff/pxm.toml -j 8`` on the final database took 63
minutes, with the kit's main DRC rules (as for every run since e3).

.. code-block:: text

   SIGNOFF FAIL pxm (not signed off): 26 passed; failed: clocks, electrical;
   open: drc, slack, record; not applicable: frozen, levels, faults

- slack: setup -0.40253 ns at the slow corner in functional mode, 17 of
  21,526 endpoints, TNS -2.516 ns, all from u_queue.head_q[10] to blend
  stage 1 (u_blend.s1_a_q and s1_b_q); the flow's final extraction read the
  same -0.403 ns. Hold passes in both modes at every corner; the worst is
  +0.048 ns. The shift-mode hold of core_rst_n, -0.146 ns in run r3, passes.
- clocks: the clock-pin slew passes at every corner (run e3: 246 ps on 3
  pins); the check failed only on its pending row, which named a miss that
  is gone.
- electrical: 573 slew pins at the slow corner (worst 3.83 ns), 108 at the
  typical one, 48 SRAM inputs over 0.38 ns at the fast one (worst 0.87 ns),
  5 capture-register outputs at up to 570 fF. The scan_out ports now have
  their buffers; that pending row named a miss that is gone.
- drc: 4 NW.b1 markers at the channel edges of three macros; the 132 along
  the north ring macros' top edges are gone. Each of the four is a logic
  cell in the channel row next to the macro's pin edge, about 393 um from
  the macro's origin: wire20607 and wire20635 under ring4 and ring6, the
  clock leaf buffer clock_leaf_fix_1322807 and u_table_desc0's capture clock
  gate above desc0. The SRAM draws NWell at that edge there; the fill cells
  beside them are clean.
- record: runs/signoff.csv is written once timing closes.

LVS, routing (no marker), antenna, static IR drop, power (59.8 mW), grid,
equivalence, crossings, gate-level simulation, bench (sustained rate
3.745), coverage and mutants pass.

The project's own checks ran after it (``make signoff``, 5 minutes): scan shift
simulation through all eight chains, the four-state reset simulation,
utilization 48.48%, hold-cell share 2.22% and the TopMetal2 check pass.
The clock-slew script reports its figures (worst 0.560 ns at the slow
corner, on clkbuf_leaf_5_core_clk/A, 20,526 clock-tree pins) and applies no
bar, since no SDC sets a clock-path transition limit. ``make signoff``
exited with status 1, from the sign-off verdict alone.
