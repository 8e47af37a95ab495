.. ============================================================================
.. integration.rst : notes for chip integration of pxm
.. ============================================================================

=============================================
PXM Subpixel Mapper: Integration Notes
=============================================

1 Views
=======

The block is delivered as a hard macro with the views below, for each
revision. ``make handoff`` writes the base revision's views to
build/pxm/handoff/base from the signed-off database, and
``make handoff-production`` the production revision's to
build/pxm/handoff/production (flow/handoff_views.tcl and
flow/handoff_liberty.tcl). The timing views are written one corner to a
session, because with several corners loaded the fast view takes the slow
corner's clock-to-output and hides hold misses at the chip. They are
written without the constraints' driving cells, because the model would
count a port's driver into every arc from that port and the chip counts
its own driver again. With the driver of core_clk counted, the
clock-to-output arcs of the base revision's views were 69, 39 and 22 ps
longer at the slow, typical and fast corners (ahb_hrdata[0], run r9's
database), which reads hold at the chip as better than it is. The SDC
copies stand alone, with the base revision's file inlined where the
production revision's file sources it, and need only the sign-off tool's
procedure for port budgets (Section 4).

.. table:: Views

   =============  =================================================
   View           Contents
   =============  =================================================
   ODB, DEF       routed database of the revision
   GDS            full layout, no TopMetal2
   LEF            abstract with pins on the die edge and TopMetal1
   Liberty        slow, typical and fast timing models
   Verilog        routed netlist with scan
   SPEF           extracted parasitics, nominal and at each corner
   SDC            func and shift modes of the revision
   signoff/       sign-off report of the run that signed it off
   checks/        logs of the own checks of that run
   eco/           ECO scripts and constraints (production only)
   SHA256SUMS     checksum of every file of the folder
   =============  =================================================

2 Outline and pins
==================

The block is 2,460 um wide and 3,690 um tall, with its origin at the south
west corner. Signal pins lie on the die edge (positions are pin centres), and the supply pins are the
TopMetal1 straps (Section 3). The table below gives the pin groups.

.. table:: Pin groups

   ==========================================  =====  =======  =====  =======================================
   Group                                       Edge   Layer    Pitch  Position
   ==========================================  =====  =======  =====  =======================================
   src_valid, src_ready, src_sof, src_eol,     north  Metal2   4.8    x = 680.16 to 982.56 um, in that order
   src_data[0] to [59]
   pnl_valid, pnl_ready, pnl_sof, pnl_eol,     north  Metal2   4.8    x = 1,516.80 to 1,723.20 um, in that order
   pnl_data[0] to [39]
   core_rst_n, core_clk, test_mode, scan_en,   west   Metal3   4.2    y = 2,951.34 to 3,035.34 um, in that order
   bist_start, bist_done, bist_fail,
   scan_in[0] to [6], scan_out[0] to [6]
   fabric_rst_n, fabric_clk, irq, scan_in[7],  west   Metal3   1.68   y = 30.66 to 202.02 um, 103 pins
   scan_out[7], the AHB-Lite ports
   ==========================================  =====  =======  =====  =======================================

3 Power
=======

The block's supply pins are its vertical TopMetal1 straps, 6 um wide and
alternating VSS and VDD every 30 um, so each net has a strap every 60 um.
The block draws nothing on TopMetal2. The chip is expected to run horizontal
TopMetal2 straps of each net at a pitch of 200 um or less and to drop vias
wherever they cross the block's straps of the same net. The block's static
IR-drop limit of 3% on each rail is analysed with the feed points at those
crossings. The chip's own drop down to the TopMetal2 straps comes on top of
the block's, so the two must share the 3%. The block's own static drop was
0.05% in run r11, which leaves the rest of the 3% to the chip's grid. The analysis
takes the chip's VDD straps at y = 100 um + k x 200 um and its VSS straps
100 um above them (scripts/power_sources.tcl), which gives 720 feed
points a net.

4 Clocks and resets
===================

core_clk and fabric_clk are asynchronous and enter on the west edge. Each
has its own tree inside the block. The table below gives the mean clock
arrival at the registers from the port, with the spread of the core-clock
register arrivals, on sign-off extraction of the base revision (run r11).

.. table:: Clock insertion delay, base revision

   ===============================  ========  ========  ========
   Figure                           Slow      Typical   Fast
   ===============================  ========  ========  ========
   core_clk, mean arrival (ns)      4.428     2.768     1.858
   core_clk, register skew (ns)     0.780     n/a       0.340
   fabric_clk, mean arrival (ns)    1.138     0.728     0.498
   ===============================  ========  ========  ========

The SRAMs are clocked ahead of the register tree inside the block, by
0.52 ns on average at the slow corner (0.24 to 0.81 ns over the twelve
macros), and the chip needs to do nothing for that. The fast-corner skew
and the SRAM lead come from the flow's clock report of the final database,
which reads the same slow-corner skew as sign-off.

core_rst_n may be asserted and released asynchronously. It must be held low
for at least 16 core_clk cycles and 8 fabric_clk cycles with both clocks
running. fabric_rst_n is the bus's HRESETn and must be released
synchronously to fabric_clk; its minimum length is 2 fabric_clk cycles.

5 Port timing
=============

Port budgets count from the mean clock arrival at the block's registers.

.. table:: Budgets

   ==================  ====================  ====================
   Ports               Input delay           Output delay
   ==================  ====================  ====================
   src_*, pnl_*        3.8 ns of 9.434 ns    3.8 ns of 9.434 ns
   ahb_*               6.7 ns of 13.333 ns   6.7 ns of 13.333 ns
   other, functional   half period           half period
   all, scan shift     quarter of 40 ns      quarter of 40 ns
   ==================  ====================  ====================

Drivers are taken as sg13g2_buf_4 (sg13g2_buf_8 on clocks) and loads as
20 fF.

Seen at the block's pins, the ports are timed against the clock edge at
the clock port, so the insertion delay of Section 4 appears in every
figure: an input may change after the edge and must then be held for up
to about 3.3 ns at the slow corner, and an output follows the edge by
the insertion delay plus the path. The table gives the ranges over each
group from the base revision's timing views (run r11's hand-off folder).
The chip either balances its own tree against the block's insertion delay
or times its paths with these views.

.. table:: Port timing at the block's pins, base revision

   =====================================  ==========  ================  ======================  ===========================
   Ports                                  Clock       Setup, slow (ns)  Hold, slow / fast (ns)  Output, slow / fast (ns)
   =====================================  ==========  ================  ======================  ===========================
   src_valid, src_sof, src_eol, src_data  core_clk    -1.084            3.260 / 1.412           n/a
   src_ready                              core_clk    n/a               n/a                     5.59 to 6.95 / 2.34 to 2.89
   pnl_ready                              core_clk    -2.035            3.233 / 1.421           n/a
   pnl_valid, pnl_sof, pnl_eol, pnl_data  core_clk    n/a               n/a                     4.89 to 6.75 / 2.06 to 2.83
   AHB-Lite inputs                        fabric_clk  1.560             0.521 / 0.270           n/a
   AHB-Lite outputs, irq                  fabric_clk  n/a               n/a                     1.54 to 3.30 / 0.67 to 1.35
   fabric_rst_n                           fabric_clk  0.653             -0.123 / 0.077          n/a
   =====================================  ==========  ================  ======================  ===========================

Setup and hold are the worst over each group's pins and edges, and outputs
are given for loads of 1 to 300 fF.

core_rst_n enters a synchronizer and is asynchronous in functional
mode; its path to the synchronizer is bounded at one period after the mean
clock arrival, as the other half-period ports are, and its hold is timed in
scan shift, where it is a clocked input. Every AHB output comes from a register, and src_ready and pnl_valid
come from registers.

6 Test
======

test_mode is 1 in every test mode and bypasses the core reset synchronizer.
scan_en selects shift; the SRAM enables are held low while it is 1, so
shifting never writes the tables. Chains 0 to 6 are clocked by core_clk and
chain 7 by fabric_clk. The memory test is started by bist_start with
CTRL.ENABLE at 0 and reports on bist_done and bist_fail; it overwrites the
tables, which software writes again afterwards.
