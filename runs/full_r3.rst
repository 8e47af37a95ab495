.. ============================================================================
.. full_r3.rst : first full sign-off pass of the routed design
.. ============================================================================

=================================================
Run r3: detailed route, ECO stage and sign-off
=================================================

Run r3 takes run r2's global-route database (commit 4042d08, 36,093 cells)
through detailed routing, the repair stage on extracted parasitics (ECO
stage), fill, GDS, the whole ``signoff`` run and the project's own checks.
Each step ran as ``make signoff`` at eight threads in a copy of the
committed tree named below. The stages up to global route were taken over
from run r2 by their content stamps (their scripts and inputs are unchanged
since commit 4042d08), so make started at detailed routing. Timing is at
the slow corner (1.08 V, 125 C) for setup and at the fast corner for hold
unless a corner is named.

1 Detailed route
================

The route stage of commit 66cbece needed no more than its first nine
iterations, which ended clean, and two antenna passes. The Metal5 strap
clearance at the macro edges (run r2) removed the markers that had stayed
at the top edges of the lower table macros in run r1.

.. table:: Detailed route of run r3

   ============================  =======  ==========================================
   Step                          Minutes  Result
   ============================  =======  ==========================================
   first route, 9 iterations     63       33,693, 10,651, 832, 149, 29, then 0 markers
   antenna pass 1                32       131 nets, 226 diodes, route ends with 0
   antenna pass 2                16       10 nets, 32 diodes, route ends with 0
   stage in all                  117      0 markers, 0 antenna nets
   ============================  =======  ==========================================

The router's summary::

    antenna passes 2, antenna nets 0, DRC markers 0
    Total wire length on LAYER Metal3 = 2529203 um.
    Total number of vias = 494058.

2 Sign-off of the routed database
=================================

The routed database was first signed off as it came from the router, with
the ECO stage bypassed (its output set to its input), through the committed
finish stage and ``make signoff`` of commit 66cbece. The run took 133
minutes with six jobs, and the DRC deck with the kit's extra rules set that
time (commit 7fedd36 now runs the main rules only, as a release does).

.. code-block:: text

   SIGNOFF FAIL pxm (not signed off): 25 passed; failed: drc, slack, clocks,
   electrical, record; not applicable: lock, frozen, levels, faults

The lock check printed N/A only because that copy of the tree had no
locked limits beside it. Later runs have them.

.. table:: Checks that failed on the routed database

   ===========  ============================================================================
   Check        Figure
   ===========  ============================================================================
   slack        setup func slow -2.491 ns (106 endpoints, TNS -26.72 ns); hold func -0.025,
                -0.035, -0.060 ns (slow, typical, fast); hold shift -0.146, -0.086, -0.078 ns
   electrical   2,416 pins over 1.2 ns slew and 63 over capacitance at the slow corner;
                eight scan_out ports driven straight from logic
   clocks       clock slew 232 ps against 150 ps at the typical corner, 3 of 10,242 pins
   drc          132 markers of NW.b1 (PWell under 1.8 um between NWells of different nets)
   record       no runs/signoff.csv yet
   ===========  ============================================================================

Everything else passed: bench and gate-level simulation on the final
netlist, equivalence, RTL match, structure, crossings, coverage, mutants,
placement, macros, grid, routing (0 router violations), antenna, LVS,
parasitics, corners, SDC, constraints, exceptions and the sustained-rate
goal. Power on the workload is 59.35 mW at the typical corner (clock tree
20.4 mW, macros 7.8 mW), and the static drop is 0.049% on VDD and 0.058%
(0.70 mV) on VSS, fed at the TopMetal2 crossing points.

The worst setup path runs from a bank's memory-test select to an SRAM data
input through a string of sg13g2_buf_1 fanout buffers and a long-wire
buffer that drives 524 fF::

    1  524.2130  3.3019  2.3496  10.9960 ^ wire15133/X (sg13g2_buf_1)
    ...                                  ^ u_bank_ring6.u_sram.u_macro/A_DIN[19]

The 3.3 ns slew at the SRAM pin raises its setup time to 2.9 ns. The same
slew and capacitance misses fill the electrical check. The route stage
repairs against global-route estimates and the diodes came later, so this
is what the ECO stage is for (Section 3).

The hold misses in functional mode are shift paths between word registers
of the reorder queue (Q to SCD). The shift-mode miss on core_rst_n to the
synchronizer's first stage is a path that the functional SDC leaves out of
hold, so no repair stage sees it. The same port misses its functional bound
(set_max_delay of one period) by 0.039 ns, because the bound counts the 50%
input budget and the reference register's clock arrival (4.26 ns), which
leaves 0.46 ns for the port, its buffer and the flop's setup time. A delay
cell would mend the shift hold and break that bound, so both wait for the
SDC to be reworked.

The project's clock report on the routed database (flow extraction) gives
the trees below. The register tree spreads by 1.015 ns at the slow corner,
mostly from the clock-gated branches of the reorder queue, and the macro
clock leads the capture registers by 0.41 to 1.14 ns.

.. table:: Clock trees of the routed database

   ==================  ======  =====================  ==========
   Tree                Corner  Insertion (ns)         Skew (ns)
   ==================  ======  =====================  ==========
   core_clk registers  slow    3.549 to 4.564         1.015
   core_clk registers  fast    1.672 to 2.312         0.640
   fabric_clk          slow    1.106 to 1.203         0.097
   fabric_clk          fast    0.487 to 0.536         0.049
   core_clk macros     slow    3.188 to 3.385         0.197
   core_clk macros     fast    1.388 to 1.483         0.095
   ==================  ======  =====================  ==========

The 132 NW.b1 markers lie along the top edges of the two north ring
macros (y = 2,569.4 um), with four more elsewhere. The row above those
macros puts its NWell against the macros' edge, 0.63 um from the macros'
own NWell, which the deck takes as a different net. A row or a placement
blockage of one row height above those edges would clear it, which changes
the floorplan and so waits for the next full pass.

3 ECO stage
===========

The ECO stage repairs slew, capacitance, setup and hold on the routed
database's extracted parasitics, legalizes only new and resized cells, and
reroutes the nets whose pins changed. Its attempts are listed in order.

.. table:: ECO attempts

   =====  ========  =================================================  ==========================================
   Run    Commit    Change                                             Outcome
   =====  ========  =================================================  ==========================================
   e0     66cbece   first run of the stage                             stopped: an upsized FIRM capture register
                                                                       overlapped a diode (DPL-0033)
   e1     a1ba5c1   resized FIRM cells are legalized                   1,992 nets rerouted; 75 markers after 10
                                                                       iterations, then 149 and 264 after the
                                                                       antenna passes; stopped for e3
   e2     1bcd5c2   delay cell ahead of the reset synchronizer; STA    100 markers after each of its reroutes;
                    dont_touch on the FIRM cells                       signed off, Section 3.1
   e3     7fedd36   reroutes bounded at 20 iterations, DRC main        every reroute ends with 0 markers;
                    rules only                                         signed off, Section 3.1
   e4     7b75986   no delay cell, scan_out buffers, margins 0.5 ns,   1,076 slew misses, 517 buffers, 3,337
                    25% slew and 15% capacitance                       nets to reroute; stopped after 64 minutes
                                                                       in the incremental global route
   =====  ========  =================================================  ==========================================

The repair itself was the same in e1, e2 and e3: 571 slew, 65 fanout and
one capacitance miss repaired by resizing 341 cells and adding 278 buffers,
88 setup endpoints by 46 resizes and one buffer, and 163 hold endpoints by
162 hold buffers. Before it, the database read -1.460 ns setup and -0.055
ns hold on the flow's own extraction (1,600 slew misses).

3.1 Results
-----------

Runs e2 and e3 were signed off whole by ``make signoff``: e2 in a copy of
commit 1bcd5c2 with the DRC setting of commit 7fedd36 (78 minutes, six
jobs), e3 in a copy of commit 7fedd36 (52 minutes for the sign-off run,
eight jobs). Both end the same way:

.. code-block:: text

   SIGNOFF FAIL pxm (not signed off): 26 passed; failed: drc, slack, clocks,
   electrical, record; not applicable: frozen, levels, faults

Each miss of e3, the run of record, stands in signoff/pending with its figure.

.. table:: Routed database (r3) against the ECO runs, sign-off figures

   ===================================  ==================  ==================  ================
   Figure                               r3, no ECO          e2                  e3
   ===================================  ==================  ==================  ================
   setup WNS / TNS, func slow (ns)      -2.491 / -26.72     -0.883 / -25.66     -0.884 / -25.56
   failing setup endpoints              106                 126                 124
   hold WNS slow / typ / fast (ns)      -0.146 / -0.086 /   +0.123 / +0.097 /   +0.123 / +0.097 /
                                        -0.078              +0.044              +0.044
   pins over 1.2 ns slew, slow          2,416               789                 799
   pins over capacitance, slow          63                  3                   3
   clock slew, typical (ps)             232                 246                 246
   router markers, last route           0                   100                 0
   sign-off routing, LVS                pass, pass          pass, pass          pass, pass
   DRC markers (kit deck)               132 (NW.b1)         132 (NW.b1)         132 (NW.b1)
   static drop, worst rail              0.058%              0.059%              0.059%
   power, workload (mW)                 59.35               59.51               59.51
   cell area (mm2) / utilization        1.226 / 48.1%       1.235 / 48.2%       1.235 / 48.2%
   ===================================  ==================  ==================  ================

The stage's own figures after the repair, on nominal extraction, were
-0.459 ns (four endpoints), hold +0.151 / +0.040 ns, and 394 slew misses in
both e2 and e3. Sign-off reads 1.12 times the capacitance at the slow
corner and finds -0.883 ns and 789 pins over the slew limit, so the repair
margins were raised for run e4.

The worst setup path of e2 runs from the reorder queue's head pointer to
the blend stage's first register, 8.6 ns of select logic and long north-band
nets with two sg13g2_buf_2 fanout buffers at 0.66 and 0.77 ns::

    5  278.2077  0.8871  0.6618   7.2200 ^ fanout23582/X (sg13g2_buf_2)
    8  125.0657  0.4046  0.7745   7.9945 ^ fanout23581/X (sg13g2_buf_2)
    ...
                                 13.5900 ^ u_blend.s1_b_q[17]$_SDFF_PP0_/D
                                 -0.8827   slack (VIOLATED)

The delay cell of e2 closed the shift-mode hold on core_rst_n and broke the
port's functional bound by its own delay (-0.690 ns), as expected, so
commit c2ed5b3 removed it again. The STA dont_touch of e2 did not stop the
repair from resizing 160 capture registers, kept their output nets from
repair (the three capacitance misses), and was removed (ae0731d). The
100 markers that e2's last reroute left were not found by sign-off's own
routing check (0 shorts, 0 rule violations) or by LVS. Run e3's 20-iteration
reroutes reached the router's guide and stubborn-tile passes and ended
clean each time (100, 8, 1, 0 markers in the first reroute). Its sign-off
figures equal e2's within a few picoseconds, so the markers of e2 changed
nothing that sign-off measures.

Run e4 put the margins that e2 called for into the repair, which found
1,076 slew misses against 571 and inserted 517 buffers against 278. The
incremental global route of its 3,337 changed nets had not ended after 64
minutes on one thread, against a few minutes in e3, and the run was
stopped. A repair of that breadth needs either the whole database routed
again from global route or a narrower repair (slew margins on the long
channel nets only), and the next pass chooses between them.

4 Own checks
============

The project's checks ran on the routed database of r3 from the current
scripts (commit afb541d), after two faults of their own came to light: the
scan trace stopped at the scan_out test-mode gates, and the clock-slew
check looked for SPEF files under names that sign-off does not write. Both
were fixed, and the failing first run of the scan trace is the bad input
that the gate case was seen to fail on.

.. table:: Own checks on run r3's routed database

   ================  ======  ====================================================
   Check             Result  Figure
   ================  ======  ====================================================
   scan-shift-sim    pass    8 chains (7 x 1,438-1,439 core_clk, 174 fabric_clk),
                             0 mismatches in all three passes
   xprop-sim         pass    884 samples of 17 control outputs, none unknown
   utilization       pass    48.12% (50% +/- 2 points)
   hold-share        pass    1.19% of cell area (under 6%)
   topmetal2-check   pass    no TopMetal2 shape in the layout
   clock-slew        report  no SDC sets a clock-path slew limit, so no bar
                             applies; worst 0.644 ns slow, 0.385 ns fast
   ================  ======  ====================================================

On the final databases of ECO runs e2 and e3 the same six checks gave the
same results, with utilization at 48.21% and hold cells at 1.40% of cell
area.

5 Largest classes of violations
===============================

* Setup at the slow corner on sign-off extraction: -0.883 ns at 126
  endpoints after the ECO (reorder-queue head select to the blend stage),
  with the ECO repairing against nominal extraction.
* Slew on long nets: 789 pins over 1.2 ns at the slow corner after the ECO,
  and SRAM inputs over their 0.38 ns fast-corner limit.
* NW.b1 along the top edges of the two north ring macros (132 markers), a
  floorplan fault.
* The core_rst_n port: its functional bound (-0.039 ns without a delay
  cell) and its shift-mode hold (-0.146 ns) pull opposite ways under the
  present SDC.
* Clock slew on registers hung on a mid-tree net in the north band (3 pins,
  246 ps against 150 ps at the typical corner).

6 Not run
=========

No single ``make signoff`` has yet run from an empty build folder: the
stages up to global route came from run r2 by their content stamps. The
ECO stage of the current commit (scan_out buffers, no delay cell, the
larger margins) has not completed a run (e4 was stopped). The kit's extra
DRC rules ran only on the routed database without ECO (they passed, with
two tiles over 100 minutes). The strict antenna deck of the flow notes was
not run on the GDS. runs/signoff.csv has not been recorded.
