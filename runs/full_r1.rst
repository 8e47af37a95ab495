.. ============================================================================
.. full_r1.rst : first pass from RTL to GDS and sign-off
.. ============================================================================

==========================================
Run r1: first pass from RTL to GDS
==========================================

Run r1 takes the RTL of commit 2794177 (36,093 cells) through every stage of
the committed flow at eight threads, with the changes that its own stages
called for, which are listed below. Placement gives the same figures as run
p10. Timing is at the slow corner for setup and the fast corner for hold,
with 5% OCV and the SDC's uncertainty.

Stages
======

The table gives each stage's time and figures from the stage's own report.
Placement uses ideal clocks; the later stages use propagated clocks.

.. table:: Stages of run r1

   ========================  =======  ==========  =========  ===============  ========  ==========  =============
   Stage                     Minutes  WNS (ns)    TNS (ns)   Hold slow/fast   Overflow  Slew miss   Cells (mm2)
   ========================  =======  ==========  =========  ===============  ========  ==========  =============
   placement (p10)           10       -0.095      -0.668     n/a / -0.011     n/a       n/a         1.052
   clock trees, built        5        -0.709      -27.28     -0.226 / -0.178  n/a       7           1.212
   clock trees, repaired              -0.053      -0.155     +0.053 / +0.050  n/a       n/a         1.212
   global route              12       -0.998      -69.00     -0.324 / -0.463  0         756         1.212
   global route, repaired             -0.337      -0.587     +0.071 / +0.049  0         1,112       1.225
   ========================  =======  ==========  =========  ===============  ========  ==========  =============

Clock trees
===========

The register tree of core_clk has 10,068 sinks. Its insertion delay is 3.58
to 4.13 ns at the slow corner (skew 0.555 ns) and 1.79 to 2.13 ns at the
fast corner (skew 0.344 ns) with placement parasitics. The fabric_clk tree
has 174 sinks and 0.065 ns of skew. The macro branch was delayed by 11
buffers at its root until the macros led their capture registers by 0.33 to
0.66 ns at the slow corner. With global-route parasitics the register tree
spreads to 3.45 to 4.50 ns (skew 1.055 ns), and the lead to 0.33 to 1.11 ns,
the longest at the ring pair A west banks, whose capture registers sit at
the end of the longest leaves.

Global route
============

The first global route of this database used the adjustments of the
earlier route stage (0.65 on Metal2, 0.3 on Metal3). After 8 iterations 855
gcells overflowed, all at the mouths of the six pin channels, where about
250 nets of two macros leave a 100 um channel for the spine::

    comment: capacity:26 usage:28 overflow:2
    bbox = (756.0000, 1375.2000) - (763.2000, 1382.4000) on Layer -

With 0.5 on Metal2 and 0.2 on Metal3, 121 gcells were left after 8
iterations and 3 after 100 (25 minutes, all at the mouth of the east table
channel). With Metal3 at 0.15 the route converged to no overflow. A region
adjustment over the channels alone raised the reported capacity 35-fold
and was not used.

repair_design with global-route parasitics took about a minute for every
thousand nets (over an hour for the block), so the route stage repairs setup
and hold only, and slew and capacitance are repaired on extracted parasitics
in the ECO stage. 488 hold buffers were added (1.21% of cell area). 98
antenna diodes and 16 jumpers cleared the antenna faults.

Detailed route
==============

The router reached 33,597 markers after its first pass (11.6 minutes) and
then fell slowly::

    iteration    0      1      3     5    7    9   10   11   12-14   15-20
    markers   33597  10501   1042   243  221  117   92   50     47      13

The last 13 stayed from iteration 15 to 20: signal vias against the Metal5
straps and the Metal4 supply pins at the top edges of the two lower table
macros (u_table_desc0 and u_table_desc2, y = 542.9 um), and two shorts at
the mouth of the west table channel::

    violation type: Short
        srcs: net:table_capture\[99\] net:VSS
        bbox = (605.6700, 542.9150) - (605.8600, 542.9200) on Layer Metal4

The router's default of 64 iterations would have run for hours more, so
the route stage now stops after 17 and the first run was stopped. The
bounded route of the same database (seven threads) repeated the same counts
and ended its 17 iterations with 16 markers after 84 minutes.

check_antennas then found 140 nets over the ratio, on nets that global
route had left clean after its own repair (98 diodes there). The route
stage inserted 275 diodes and routed again: 4,635 markers after the first
iteration, 25 from the twelfth on, and 37 at the seventeenth (42 minutes).
A second antenna pass found 8 nets and inserted 16 diodes, and its route
ended with 57 markers (46 from the fourth iteration on). The third and last
pass found 4 nets and inserted 10 diodes, and its route ended with 70::

    antenna passes 3, antenna nets 0, DRC markers 76

The route stage took 200 minutes in all, 84 for the first route and 116 for
the three antenna passes. All 76 markers (41 shorts, 35 spacing) lie
between y = 500 and 600 um, at the top edges of the two lower table macros
and at the mouths of the table channels, mostly on Metal4 and Metal5. The
Metal5 strap on the row edge at y = 542.8 um straddles those macros' top
edge (541.4 um), so its vias to the macros' Metal4 supply pins sit where the
channel's signals enter the pins.

The routed database was then lost. The stage script had been replaced on
disk while the route ran (the same commands, with a longer comment), and
OpenROAD, which reads its script as it goes, stopped on the changed text
after saving the database::

    saved .../5_2_route.odb
    Error: detail_route.tcl, 63 extra characters after close-quote
    make: *** Deleting file '.../5_2_route.odb'

The stage failed, and make deleted its target. A stage script must not
change on disk while that stage runs.

Changes for the next pass
=========================

These changes follow from run r1 and are committed, but have not yet run
through detailed routing:

* The grid leaves out a Metal5 strap within 2 um of a macro's top or
  bottom edge (three straps; the grid check passes on the r1 scan database).
* Global route repairs antennas with a ratio margin of 50% rather than 30%.
* Each antenna pass after detailed routing routes for at most 10
  iterations rather than 17.

Not run
=======

The repair stage on extracted parasitics (flow/eco.tcl), fill, the GDS,
the full sign-off run, the power and IR-drop analysis and the own checks on
the final layout have not run. The ECO stage was tried only in part, on the
tree database with placement parasitics, to test its net and cell
bookkeeping (542 nets marked for reroute).

Largest classes of violations
=============================

* Router markers at the top edges of the lower table macros and the table
  channel mouths (76 after the route stage).
* Antenna ratio on long channel nets after detailed routing (140 nets
  after the first route, despite the route stage's repair).
* Slew at global-route estimates (1,112 misses, clock-gate enables and long
  channel nets), which the route stage leaves to the ECO stage.
* Register-tree skew with routed parasitics (1.055 ns at the slow corner
  against 0.555 ns with placement parasitics).
