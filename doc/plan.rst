.. ============================================================================
.. plan.rst : floorplan, clocking, power and test structure of pxm
.. ============================================================================

=============================================
PXM Subpixel Mapper: Implementation Plan
=============================================

1 Floorplan
===========

1.1 Outline
-----------

The block is one flat level in IHP SG13G2. The die is 2,460 um wide and
3,690 um tall (9.077 mm2, 1.5 times as tall as wide), and the core is inset
by 24.96 um on every side. Its rows start on the row grid, 26.46 um above
the die's south edge, and 962 rows of 3.78 um end 27.18 um below its north
edge, so the core that holds cells is 2,410.08 by 3,636.36 um (8.764 mm2).
Utilization is taken over that core. The
specification's outline goals hold the die to at most 9,078,000 um2 and its
height to 1.49 to 1.51 times its width.

The first outline, 2,510 x 3,765 um, was sized from the plan's estimate of
1.41 mm2 of routed standard cells and the twelve macros
(12 x 784.48 x 336.46 um = 3.167 mm2) at 50% utilization. The measured
areas below replaced it at RTL freeze.

.. table:: Areas

   ==============================  ============  ==========================
   Item                            Area (mm2)    Source
   ==============================  ============  ==========================
   SRAM macros                     3.167         LEF size
   standard cells, synthesized     0.96          synthesis, depth 12
   standard cells, placed          1.052         run p10
   standard cells, global route    1.225         run r1, after repair
   standard cells, routed          1.235         run r3, ECO run e2
   standard cells, routed          1.2305        run r8, final database
   core (rows)                     8.764         floorplan
   ==============================  ============  ==========================

1.1.1 Outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the die 1.5 times as tall as wide and the core inset by 24.96 um, the
die width W at 50% utilization solves
(W - 49.92)(1.5 W - 49.92) = 2 (A_cells + A_macros). Rounded down to 10 um,
the outline is the same for each measured cell area.

.. table:: Outline at 50% from the measured areas

   ================  ==============  ==============  ================  ================
   Cell area         Core at 50%     W (um)          Outline (um)      Utilization
   ================  ==============  ==============  ================  ================
   1.225 (run r1)    8.785 mm2       2,461.6         2,460 x 3,690     50.12%
   1.235 (run r3)    8.805 mm2       2,464.4         2,460 x 3,690     50.23%
   1.2305 (run r8)   8.795 mm2       2,463.0         2,460 x 3,690     50.18%
   ================  ==============  ==============  ================  ================

The macro stack keeps its 2,538.8 um of core height, so the 75 um of height
come out of the north band and the 50 um of width out of the spine. On the
final cell area of run r9 (1.235 mm2 with the post-route repair) the new
core reads 50.23%. The first placed database of the new outline (commit
373770d, before the clock tree) reads 48.20%.

Utilization is held to 50% within one point either side. The outline goals
fix the die, so after the floorplan only the cell area moves the figure:
one point is 0.0876 mm2, about 7% of the routed standard-cell area, which
covers the spread between runs of the tree, hold and slew repair (1.212 to
1.260 mm2 in runs r1 to r9). A placed database is held below 50%, since the
tree and the route-stage repair still add to it.

1.2 Regions
-----------

The floorplan follows the data flow from the north edge into the macro field
and back. Macros stand in two columns flush with the west and east core
edges. Each pair is an R0 macro over an MX macro, so both pin edges face a
160 um channel. A pair is 2 x 336.46 + 160 = 832.92 um tall, and each pair
region is 835 um. The backs of neighbouring pairs abut across a 20 um hard
keep-out. The spine between the columns is 2,410.08 - 2 x 784.48 = 841.12 um
wide, from x = 809.44 to 1,650.56 um on the die.

.. table:: Regions (core coordinates)

   ============  ================  ========================================================
   Region        y (um)            Contents
   ============  ================  ========================================================
   North band    2,725 to 3,636    line writer, reorder queue, blend, arbiter, crossbar
   Ring pair A   1,890 to 2,725    ring banks 0 and 1 (west), 2 and 3 (east)
   Ring pair B   1,035 to 1,870    ring banks 4 and 5 (west), 6 and 7 (east)
   Table pair    180 to 1,015      row table and descriptor 0 (west), descriptors 1 and 2
   South band    0 to 180          AHB slave, registers, crossing, MBIST
   ============  ================  ========================================================

Every signal of a pair's two macros leaves its channel through the mouth at
the spine, about 320 nets a mouth for a ring pair: 128 A_DIN, 26 address
and enable nets, the 120 capture outputs of the macros' A_DOUT, their clock,
scan-enable and reset nets, and the macro clock. Each macro also has 208
static pins tied to a constant (A_BM, the A_BIST inputs, A_DLY). The clock
stage merges up to eight neighbouring tied pins of one edge onto one tie in
the channel row at their middle, so those nets stay in the channel. With 100 um channels (runs r1 to
r7) the mouths had too few horizontal tracks, and the router took the rest
around the macro column. In run r7, 163 nets were over the slew limit at the
slow corner, routed 1.0 to 7.3 times their pin span (74 of them
capture-register outputs, at 2.4 times on average), and 45 nets over the SRAM inputs' 0.38 ns fast-corner limit were
routed 3.6 times their span on average. The channels are 160 um from commit
5f27996 on, which gives each mouth 60% more tracks, and the north band gave
up the 180 um. The placer spreads the north band's logic over the band's
full width and down the spine; the map expander and descriptor fetch sit in
the spine beside the table pair.

The pin channels are soft placement keep-outs. The A_DOUT capture registers
are fixed in the channel rows nearest their pins before global placement, so
the read stage loses only a short stub. Other cells that repair puts into a
channel are moved out before legalization, except those wired to an SRAM
pin or a capture register (ties, clock gates and leaf buffers of the
capture registers, the macro clock's leaf buffer, hold cells at the macro
inputs). The floorplan check lets other cells take at most 10% of a
channel's cells. Rows that end within 1 um of a macro edge are cut, because the
macro's Metal1 obstruction removes their rail. The SRAM draws NWell along
the top edge of its unmirrored view (the top of an R0 macro, the bottom of
an MX one), so a row whose edge lies within 2 um of that edge also loses its
span over the macro. Only the row 1.02 um above the two north ring macros
is cut so; it had put its NWell 0.63 um from theirs (132 NW.b1 markers in
runs r3, e2 and e3), while the south band's top row, 2.3 um below the lower
table macros, was clean.

The SRAM also draws a continuous NWell strip along its pin edge, 0.225 um
outside its boundary. Below ring banks 4 and 6 and above descriptor macros 0
and 2 the channel row nearest the pins is an N row whose NWell faces that
strip 0.905 um (ring) or 0.785 um (descriptor) away, under the 1.8 um of
NW.b1 (four markers, run r4). Cut on the routed database, the four spans
moved 1,115 cells, and the incremental global route of their nets did not
end (run e9). In the macro stage, a cut of every row span that faces the
strip closer than 2 um sends the capture registers to the next row; placed
so, the level read -0.247 ns at the slow corner against -0.353 ns without it
(run p11, commit 3fe183f). The cut is in the flow again from commit 5f27996
on, the first full pass with it being run r8. Since then the macro stage
cuts four spans, below ring banks 0 and 2 (0.665 um) and above descriptor
macros 0 and 2 (0.785 um), on both outlines.

1.3 Pins
--------

The pixel streams are on the north edge in the order of the interface
specification, Section 3.2, on Metal2 at a 4.8 um pitch (ten tracks of the
floorplan's 0.48 um grid): the source group
from x = 680 um above the writer, the panel group from x = 1,517 um above the
blend. The source group keeps its place from the west core edge and the
panel group its place from the east macro column, which moved 50 um west
with the outline. The core-clock group (clock, reset, memory test, test controls, scan
chains 0 to 6) is on the west edge 200 um into the north band. The AHB-Lite
group with fabric_clk, fabric_rst_n, irq and scan chain 7 is on the west
edge within the south band, 103 pins at a 1.68 um pitch on Metal3 (four
tracks of the 0.42 um grid), 171.4 um centred on the band. The floorplan
makes its own tracks, 0.48 um across and 0.42 um up on Metal1 to Metal5, in
place of the platform's.

2 Clocking
==========

2.1 Trees
---------

core_clk has two trees. The register tree is planned before it is balanced.
The clock stage finds the clock port and the clock pins of the registers
and clock gates in the database, and places a trunk of its own: a root
buffer beside the port, then a repeater about every 300 um along the port's
row and down to a hub at the centre of the bounding box of those pins. On
the 2,460 x 3,690 um outline the hub stands at (876, 1767) um, and the
trunk is 2,034 um long with seven repeaters (run k2). Every trunk net has
one load, so the tree builder passes through the trunk and builds below the
hub. Its latency balancer then delays the free registers and the gated
branches until they meet (116 delay buffers in run k2). With -clk_nets that
balancer does not run, because each listed net becomes a root of its own,
so the tree builder is left to find the clock itself.

The tree builder clusters at most eight registers within 60 um under a leaf
buffer, because IHP's Liberty limits fanout to 8 on clock nets too, and at
most eight clock gates within 100 um. Buffers stand about 100 um apart. No
repeater is added to the tree afterwards. A register that the builder hangs
straight on a branch net gets a leaf buffer of its own if its clock pin is
slower than 0.15 ns at the slow corner (13 in run k2).

Clock nets between buffers are routed on Metal4 and Metal5, whose
resistance (0.63 and 0.68 ohm/um) is about a third of that of Metal2 and
Metal3, and leaf nets stay on the signal layers. The placement estimate of
clock wires is the mean of the two layers' figures with the corner scales
of Section 5, in place of the platform's 2.49 ohm/um, so the tree is
balanced on the wires that the router draws.

The twelve macros' A_CLK pins are taken off that tree and hung on a branch
of their own: a trunk from a root beside the clock port to a hub in the
spine, then one leaf buffer in each pin channel driving the two facing
macros. The branch is delayed at its root until the macros lead the
register tree by about 0.5 ns at the slow corner. fabric_clk has its own
tree over the south band.

The figures of the earlier tree (run k1) and of the planned tree (run k2)
on the same placed database are given below. After the tree they are on
placement estimates, and at global route on global-route parasitics before
the stage's repair.

.. table:: Register tree of core_clk, runs k1 and k2

   ===========================================  ===================  ===================
   Figure                                       k1                   k2
   ===========================================  ===================  ===================
   skew after the tree, slow / fast (ns)        1.301 / 0.560        0.422 / 0.268
   skew at global route, slow / fast (ns)       1.330 / 0.597        0.523 / 0.323
   insertion at global route, slow (ns)         4.48 to 5.81         4.34 to 4.86
   mean insertion at global route, slow (ns)    4.97                 4.53
   macro lead at global route, slow (ns)        0.93 (0.67 to 1.40)  0.59 (0.39 to 0.76)
   macro lead at global route, fast (ns)        0.53 (0.40 to 0.76)  0.23 (0.17 to 0.29)
   clock buffers and delay cells                4,356                4,240
   their area (um2)                             139,266              136,958
   hold endpoints at global route, slow / fast  8 / 67               0 / 152
   worst hold at global route, fast (ns)        -0.151               -0.058
   hold cells after the tree (% of cell area)   1.93                 0.41
   clock stage (minutes, four threads)          5.4                  5.7
   ===========================================  ===================  ===================

The skew at global route is 0.02 ns over the 0.5 ns aim. It comes from two
kinds of branch. Registers far from the hub, such as the write-data
registers in the south-west corner, are reached through the longest
branches of the tree, and every stage there reads a few percent slower at
global route than on the estimate. The late arrival of
u_fetch.mem_write_data[54] grows from 4.81 to 5.10 ns over the 35 buffers
of its path, while the mean grows by 0.22 ns. Each gated branch is
driven by its sg13g2_slgcp_1, the only gate cell and a weak one, and the
tree builder roots the gated tree at the middle of its registers, up to
400 um away. How much slower that wire reads at global route depends on
the route. In run k3 the ring bank 3 capture gate's output took 0.84 ns at
global route against 0.42 ns on the estimate, and the skew at global route
was 0.845 ns. The clock stage therefore moves each gate to the centre of
its registers' clock pins before the tree is built (151 gates, 294 um on
average), so that the gate drives a short wire to the root of its tree and
a tree buffer drives the long wire to the gate. On run r11's placed
database this read 0.441 ns of skew at global route, against 0.647 ns, with
a quarter of the hold cells (run k6). It has not yet been routed in a full
run.

The 151 clock gates of the netlist are all instantiated in the RTL, through
the pxm_clock_gate wrapper, on the wide registers (capture registers, crossbar
returns, queue words, blend stages, arbiter requests and the crossing
payloads). Synthesis infers none. The other 1,709 of the 10,242 flops have a
load enable and are fed back through a multiplexer (synthesis of run r8).
Gating them too would change the netlist, the tree and the equivalence proof,
so it is left for a later netlist and is not part of the frozen design.

2.1.1 Earlier trees
^^^^^^^^^^^^^^^^^^^

Up to run k1 the tree builder started at the clock port and balanced on
the platform's clock estimate. The clock stage then put repeaters on its
2 mm trunk (repair_clock_nets) and on every clock net whose pins spanned
more than 300 um (65 in run k1). They took the skew at global route from
1.85 to 1.41 ns in run h2, since they made the estimate agree with the
routed wires, but they were not balanced, and some nets took three of them
in a row. On placement estimates the skew was 1.30 ns after the tree in
run k1, and sign-off read 1.435 ns in run r9.

2.2 Macro clock lead
--------------------

The lead serves both the read stage and the macro input hold. The read stage
launches at the macro clock and captures at the register clock, so a lead L
adds L to its budget. The macro inputs launch at the register clock and are
held against the macro clock, so the lead also adds L to their hold margin.

.. table:: Read stage at the slow corner

   ==============================================  ===========
   Item                                            ns
   ==============================================  ===========
   period                                          9.434
   setup uncertainty                               -0.280
   clock to A_DOUT, with 5% late derate            -7.65
   capture register setup and stub                 -0.33
   slack with no lead (placement, ideal clocks)    +1.17
   ==============================================  ===========

After 5% OCV on both trees only part of the lead can be counted. The
measured lead after the tree is 0.20 to 0.92 ns at the slow corner (mean
0.50 ns) and 0.09 to 0.49 ns at the fast one (mean 0.24 ns) in run r8. At the
fast corner the SRAM's view is at -55 C and the cells' at -40 C, and the
figures mix the two, as sign-off does. The A_DIN pins need up to 1.05 ns of
hold at the slow corner, so a few delay cells remain at the macro inputs;
the plan budgets them at about 1.5% of cell area inside the 6% ceiling.

2.3 Grant loop
--------------

The grant loop (request registers, bank decode, write-first and
lowest-port priority, merge compare, grant, hold or advance) is one cycle
and is not pipelined. With the request registers beside the arbiter it
closes with +0.89 ns at placement in run r8.

3 Power grid
============

The grid has Metal1 rails on every row, horizontal Metal5 straps 2.2 um wide
every eight rows (30.24 um) across the standard cells and across the
macros' vertical Metal4 supply pins (VDD!, VDDARRAY!, VSS!), and vertical
TopMetal1 straps 6 um wide, alternating VSS and VDD every 30 um (a 60 um
pitch for each net). A Metal5 strap that would run along a pin channel
inside a macro column is drawn across the spine only, since the channel's
rows take their supply through their rail vias under the TopMetal1 straps
and the mouth needs the tracks. The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip
and the block draws nothing on it. Rails join the grid under the TopMetal1
straps. The chip feeds the grid where its TopMetal2 straps cross the block's
TopMetal1 straps (integration notes, Section 3). Static IR drop is limited to
3% on each rail.

The grid is drawn from the core outline, so the outline sets its positions.
On the 2,460 um die each net has 40 TopMetal1 straps, the VSS straps with
their left edges from x = 36.96 um and the VDD straps from x = 66.96 um to
2,406.96 um (41 of each on the first outline). The Metal5 straps stand on
every eighth row edge, VDD from the first and VSS from the second. Four of
them lie within 2 um of a macro edge and are left out. Each 160 um channel
is crossed by five or six straps of each net, so 62 strap spans along the
channels are drawn across the spine only (pdn stage log). Most of a macro's
VDD! pins reach only 38.8 um in from its pin edge, which the 30.24 um
pitch of each net's straps always crosses; the floorplan check fails if a
Metal4 supply shape of a macro is crossed by no strap of its net.

4 Test structure
================

Full scan covers both domains in eight chains. Chains 0 to 6 hold the
core_clk flops, 1,438 or 1,439 each in run p10, and chain 7 the 174
fabric_clk flops. No chain mixes domains, and no chain ends on the first stage of a
synchronizer. Flops are replaced by scan flops before the grid is built and
stitched by location after global placement. Clock gates are sg13g2_slgcp_1
cells with SCE on scan_en, so gated clocks run during shift, and the SRAM
enables are held low during shift. Shift runs at 25 MHz in both domains.
Each chain drives its scan_out port through an AND gate opened by
test_mode, so the ports stay at 0 in functional mode.

No lockup latch is inserted. Every chain stays within one clock and one
tree, and every gate is open during shift, so a chain crosses only from one
branch of a tree to another. Those crossings are hold paths of the shift
mode, which the flow repairs with the functional ones, and sign-off meets
them at every corner (+0.050 ns worst in shift mode, run r7).

5 Parasitics in the flow
========================

Sign-off extracts with the kit's pattern rules and cut resistances (20 ohm a
cut on Via1 to Via4, 4 on TopVia1, 2.2 on TopVia2) and scales the
capacitance by 1.12 at the slow corner and 0.88 at the fast one. The flow's
estimates from placement and global route take the same scales and cut
resistances, and its extraction of the routed database writes one nominal
SPEF and a copy for each corner with the corner's capacitance unit
(flow/common.tcl). On the final database of ECO run e3 those copies equal
sign-off's SPEFs below the date line, so the repair on the routed database
sees the parasitics that sign-off times. Before, the stage repaired on the
nominal extraction to -0.459 ns, and sign-off read -0.884 ns.

The routed database is repaired in three ECO rounds, each on its own
extraction, and each legalizes only new, resized and moved cells and
reroutes only the nets whose pins changed. The first repairs slew,
capacitance, setup and hold. Its rerouted nets come back with detours of
their own, and the later rounds repair setup and hold only: in run r5 a
second slew repair rerouted 326 nets, and the router did not converge at
the mouth of the descriptor channel. Before its repair, the second round
turns each hold cell on a failing setup path into a plain buffer. In run r4
all 17 failing endpoints ran through one 0.65 ns hold cell that hold repair
at global route had placed at the reorder queue's head register, ahead of
its whole fan-out, while the worst hold slack through it on the extracted
database was +0.73 ns at the fast corner. Hold repair then puts delay back
only where a hold check needs it. The estimates of the nets that a round
changes read up to 0.2 ns better than their routes (runs r6 and e10), so
the third round repairs setup to a 0.3 ns margin; run r7 closed at
+0.171 ns.

A fourth stage repairs slew from the extraction (flow/eco_slew.tcl). On
run r8's final database sign-off read 47 pins over their limits at the slow
corner: 34 over the 1.2 ns design limit, on nets whose drivers repair_design
had sized against estimates, and 13 SRAM inputs over their Liberty limit of
0.5952 ns. The stage lists every pin over its limit less 12% on the
extraction, and gives the net's driver four times its drive if it is a
buffer or inverter, its largest size if that doubles the drive and the slew
is under 1.5 times the bound, and otherwise a sg13g2_buf_4 beside it that
takes every load. Setup and hold are then repaired to 0.05 ns, the changed
cells are legalized and the changed nets rerouted. Each round runs in a
session of its own (flow/slew_round.tcl), because insert_buffer stopped
with EST-0104 in a session that had already routed. The rounds stop when
no pin is over its bound, after three repairs at most, and a last session
measures the result. The production revision runs rounds of the same kind
from a script of its own (Section 7).

The slew rounds leave clock nets to the tree. A last stage
(flow/eco_gates.tcl) puts an sg13g2_buf_8 beside each clock gate whose
output net reads over 0.704 ns at the slow corner on the extraction. The
tree builder roots each gated subtree at the middle of its registers, and
the gate, the kit's only sg13g2_slgcp_1 size, drives the wire to that root.
After run r11's slew stage 24 gate outputs read 0.80 to 1.36 ns, one of them
over the base limit of 1.2 ns. The bound is the production limit of 0.8 ns
less the repair margin, because the production ECO may not change the
clock tree (Section 7). The stage then repairs setup and hold to 0.05 ns
and routes the changed nets as a slew round does. In run r11 the drivers
delayed the 24 gated branches enough that hold repair added 395 hold
cells, most of them on scan-data inputs of reorder-queue words.

The global-route stage and the production ECO's full route allow
congestion and judge it themselves, up to ten overflowed gcells. The
router writes its congestion report file only when overflow is left, and
prints its final congestion table on an incremental route only with
-verbose, so both routes run with -verbose and take the count from that
table (flow/route_checks.tcl). A route without the table, or whose table
and report file disagree, stops the stage. Before, the stage read a missing
file as no overflow, and run cg1 had one Metal2 track over that it counted
as none. The ECO rounds, the slew rounds and the later production rounds
route incrementally without -allow_congestion. A probe on run r9's clock-tree
database saw the router stop a full route without that option with
GRT-0116. An incremental route
without it was not probed.

6 RTL freeze
============

The RTL is frozen at commit 2794177, the registered memory-test select in
each bank. The full pass of run r1 called for no further RTL change: its
findings were in the flow (scan-out gating, routing adjustments, router
bounds). Later RTL changes need a reason from a report, a review finding or
a failing test, named in the commit.

7 Production revision
=====================

The production limits came after netlist freeze, and the production
revision is an ECO on the signed-off base database (eco/production.tcl,
``make signoff-production``). The frozen RTL and the base scripts stay as
they are, so that ``make`` rebuilds the base database first.

.. table:: Limits of the two revisions

   ==============================  ============  ===============
   Limit                           Base          Production
   ==============================  ============  ===============
   Hold uncertainty                40 ps         60 ps
   Transition on core nets         1.2 ns        0.8 ns
   Hold cells, of cell area        under 6%      under 8%
   Standard cells moved            n/a           at most 2%
   Cell area added                 n/a           under 3%
   Setup slack                     >= 0          >= 0
   ==============================  ============  ===============

The production constraints (eco/pxm_func.sdc and eco/pxm_shift.sdc) read
the base ones and set the hold uncertainty of both clocks to 60 ps and the
design's transition limit to 0.8 ns. The ECO runs rounds like those of
Section 5 on the base final database with these constraints and a 0.8 ns limit,
puts the fill back, and writes the production database, DEF, netlist and
GDS (eco/production_round.tcl holds one round).

On run r9's database 3,565 pins were over their limits at the start, and
the first round strengthened about 1,250 nets; on run r11's, 1,970 pins
and 857 nets. Routed incrementally around the kept wires, the changed
nets of the first round end with router markers at the channel mouths
that the router does not clear in time (runs x1 and x2 on run r9's base,
x7 to x10 on run r11's, ``runs/production_x7.rst``). Keep-outs over the
spine end of each mouth and a buffer after each register in place of a
larger size (run x7) halved the changed nets, 1,807 against run x1's
3,125, but left 1,526 markers after five iterations, 1,498 of them in the
first rows of three channels. Freeing every net of the channel windows as
well (run x9) and the base stage's layer adjustments in the incremental
global route (run x10, the same markers as run x7 iteration by iteration)
did not help. The first round therefore takes every signal wire out and
routes the block again as the base routing stages do, with the same layer
adjustments, diodes at global route and three antenna passes (run x6).
Cells that the round left in place are locked while the diodes are placed.
The new cells change every mask from the base layers up, so the full
route changes no mask that the ECO had left alone. Later rounds change a
few hundred nets and route only those, together with the nets of any
router marker that the round before left. Each round repairs hold on its
extraction before it repairs slew, because with 60 ps of uncertainty the
placement estimate read four scan-data paths above the 0.05 ns margin
that sign-off read at -0.015 ns (run x3). The rounds go on while a pin
is over its bound or hold fails, for three repairs at most.

The ECO only resizes drivers and adds buffers and hold cells: ports, logic,
clock trees, pins, outline and the TopMetal1 grid are frozen in
signoff/pxm_production.toml, which also bounds the moved cells as a goal.
eco/production.tcl counts the moved cells and the added area against the
start database in its summary.
