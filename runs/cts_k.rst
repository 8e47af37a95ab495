.. ============================================================================
.. cts_k.rst : planned core_clk trunk, clock layers, judged at global route
.. ============================================================================

===============================================================
Runs k0 to k4: a planned register trunk on the clock layers
===============================================================

Runs k1 to k4 start from the placed database of the 2,460 x 3,690 um
outline (commit 373770d) and stop at global route. Each ran the clock stage
at four threads in its own copy of the flow. Clock figures come from the
stage's clock report, and at global route from a measuring session that
routes the tree database as the global-route stage does, with the flow
files of the run's own revision, and reports before any repair. For run k1
that session's figures equal the stage's own report before its repair. Skew is the spread of the register clock arrivals at the slow
corner unless marked.

1 Cause
=======

Sign-off of run r9 read a register skew of 1.435 ns at the slow corner. The
tree stage's own report read 1.368 ns on placement estimates, so most of it
was there before routing. A dump of every register's clock path in run r9's
tree database showed where it came from:

.. table:: Register arrivals in run r9's tree, slow corner, placement estimates

   ===================================  =====  ===============
   Repeaters on the register's path     Sinks  Late arrival (ns)
   ===================================  =====  ===============
   none                                 7,323  4.28 to 5.19
   1                                    122    4.49 to 5.03
   2                                    143    4.93 to 5.44
   3 (three rounds on one net)          2,314  4.60 to 5.28
   4                                    2      5.02 to 5.03
   6                                    88     5.36 to 5.40
   9                                    76     5.68 to 5.71
   ===================================  =====  ===============

The repeater loop put a buffer at the midpoint of a long net's driver and
loads, and the net kept its span, so the next round put another beside it.
Those stacks, and the trunk buffers from repair_clock_nets, came after the
tree builder had balanced.

2 Change
========

The clock stage now places its own trunk from the port to a hub at the
centre of the register and clock-gate clock pins, and lets the tree builder
find the clock from the SDC, so that its latency balancer still balances
the gated branches. The log of run k2 shows the builder passing through the
trunk::

    register trunk: 2266 sinks, hub at (876.2, 1767.0) um, 2034 um, 7 repeaters
    [WARNING CTS-0041] Net "core_clock_trunk_6_clock" has 1 sinks. Skipping...
    [INFO CTS-0011]  Clock net "core_clock_trunk_7_clock" for macros has 148 sinks.
    [INFO CTS-0011]  Clock net "core_clock_trunk_7_clock_regs" for registers has 2118 sinks.
    [INFO CTS-0036]  inserted 116 delay buffers

The clock gates count as macros to the tree builder, which had clustered
them four at a time up to 1.57 mm across (CTS-0029 in run k1). They are now
clustered eight within 100 um. The repeaters after the tree are gone, and
the stage prints the clock nets that still span over 300 um (123 in run
k2, up to 933 um, all built and balanced by the tree builder). Clock nets
between buffers route on Metal4 and Metal5 (set_layers), and the clock wire
estimate is the mean of those layers' scaled figures (set_estimates) in
place of the platform's 2.49 ohm/um.

3 Result
========

The table below compares the current flow (run k1) with the planned tree
(run k2) on the same placed database.

.. table:: Runs k1 and k2

   ===========================================  ===================  ===================
   Figure                                       k1                   k2
   ===========================================  ===================  ===================
   skew after the tree, slow / fast (ns)        1.301 / 0.560        0.422 / 0.268
   skew at global route, slow / fast (ns)       1.330 / 0.597        0.523 / 0.323
   insertion at global route, slow (ns)         4.48 to 5.81         4.34 to 4.86
   macro lead after the tree, slow (ns)         0.48 (0.19 to 0.97)  0.48 (0.33 to 0.55)
   macro lead after the tree, fast (ns)         0.22 (0.07 to 0.51)  0.17 (0.13 to 0.21)
   macro lead at global route, slow (ns)        0.93 (0.67 to 1.40)  0.59 (0.39 to 0.76)
   macro lead at global route, fast (ns)        0.53 (0.40 to 0.76)  0.23 (0.17 to 0.29)
   clock buffers and delay cells                4,356                4,240
   their area (um2)                             139,266              136,958
   setup WNS at global route (ns)               -1.039 (239)         -0.695 (251)
   hold at global route, slow / fast (ns)       -0.064 / -0.151      +0.016 / -0.058
   hold endpoints at global route, slow / fast  8 / 67               0 / 152
   hold cells after the tree (% of cell area)   1.93                 0.41
   setup WNS after the tree's repair (ns)       +0.041               -0.006 (3)
   clock stage (minutes, four threads)          5.4                  5.7
   ===========================================  ===================  ===================

Endpoint counts are in brackets. Hold endpoints count those below zero. The
aim of 0.5 ns at global route is missed by 0.023 ns. The latest registers
at global route are the write-data registers of the fetch unit in the
south-west corner, at the end of the tree's longest branch. On
u_fetch.mem_write_data[54] the late arrival grows from 4.81 ns on the
estimate to 5.10 ns at global route, a few picoseconds on each of the 35
buffers of its path, while the mean grows by 0.22 ns. The same tree on run
r9's placed database (run k0) read 0.420 ns after the tree and 0.782 ns at
global route. The layers alone do not do it: run k1's tree measured with
the new clock layers and estimate read 1.319 ns on placement estimates and
1.455 ns at global route.

Two further changes were tried and are not in the flow. Run k3 added one
buffer ahead of each gate whose registers were more than 0.05 ns ahead of
the register median (38 gates): the skew after the tree fell to 0.368 ns,
but at global route it was 0.845 ns, because the output of the ring bank 3
capture gate, an sg13g2_slgcp_1 driving 390 um to the root of its tree,
took 0.84 ns against 0.42 ns on the estimate. Run k4 put an sg13g2_buf_16
beside every gate more than 100 um from its registers (138 gates) before
the tree builder ran. The builder then added 540 delay buffers in place of
126 and left 1.913 ns of skew after the tree, 0.836 ns on fabric_clk, and
the run was stopped there. A driver beside each gate that the tree builder
accepts as part of the gated tree is the next item.

3.1 Run k6: clock gates at their registers
------------------------------------------

Run r11 showed the cost of the weak gate drive after routing: 24 gate
outputs read 0.80 to 1.36 ns at the slow corner after its slew stage, and
the buffers that stage 5_7 then put beside those gates delayed their
branches enough that hold repair added 395 hold cells (``runs/full_r11.rst``).
Run k6 moves each clock gate to the centre of its registers' clock pins
before the tree is built and legalizes the gates alone (flow/cts.tcl of
commit eeb3a2b, which joined the flow after run r11). The tree
builder still roots the gated tree there, so the gate now drives a short
wire, and the wire from the tree to the gate's clock pin is driven by a tree
buffer. The stage log reads::

    clock gates moved to their registers: 151, mean 294 um, longest 623 um

Run k6 ran the clock stage and the whole global-route stage, repair
included, at three threads on run r11's placed database, with the same
flow otherwise. Run r11's figures are of the same placed database at the
same commit of every other stage.

.. table:: Runs r11 and k6, same placed database

   ===============================================  ===================  ===================
   Figure                                           r11                  k6
   ===============================================  ===================  ===================
   register skew after the tree, slow / fast (ns)   0.422 / 0.268        0.394 / 0.200
   mean register insertion after the tree (ns)      4.307                4.086
   hold cells after the tree (% of cell area)       0.41                 0.14
   setup at global route before repair (ns)         -0.729 (240)         -0.848 (267)
   hold before repair, slow / fast (ns)             -0.196 / -0.105      +0.125 / -0.019
   hold endpoints before repair, slow / fast        84 / 102             0 / 1
   setup after the stage's repair (ns)              +0.003               +0.011
   hold after the repair, slow / fast (ns)          +0.177 / -0.017      +0.211 / +0.038
   slew pins after the repair                       25                   36
   register skew after the stage, slow / fast (ns)  0.647 / 0.317        0.441 / 0.226
   macro lead after the stage, slow (ns)            0.57 (0.39 to 0.69)  0.59 (0.44 to 0.74)
   hold cells after the stage (% of cell area)      1.41                 0.35
   standard-cell area after the stage (mm2)         1.2528               1.2396
   overflowed gcells                                0                    0
   ===============================================  ===================  ===================

With the gates at their registers the register skew meets the 0.5 ns aim
at global route, and most of run r11's hold repair is not needed. The
setup misses before repair rise a little, since the enable nets to the gates
are longer, and the repair closes them.

Run k6 then ran the detailed-route stage at three threads (2 h 25 min, no
marker, three antenna passes, no antenna net left), and a measuring session
read its routed database on the flow's extraction, which run r11's sign-off
matched on its final database. The table compares it with run r11's routed
database as its first ECO round read it.

.. table:: Routed databases of runs r11 and k6, flow extraction

   ================================================  ===============  ===============
   Figure                                            r11              k6
   ================================================  ===============  ===============
   setup WNS, slow (ns)                              -0.139 (1)       -0.052 (1)
   hold WNS, slow / fast (ns)                        -0.009 / -0.046  +0.074 / -0.001
   failing hold endpoints, slow / fast               2 / 11           0 / 1
   slew pins over their limits                       33               31
   clock-gate outputs over 0.704 ns                  24 (slew stage)  0 (worst 0.170)
   register skew, slow / fast (ns)                   n/a              0.590 / 0.252
   macro lead, slow (ns)                             n/a              0.67 (0.50
                                                                      to 0.81)
   hold cells, of cell area                          1.41%            0.35%
   ================================================  ===============  ===============

After routing the register skew reads 0.590 ns, still over the 0.5 ns aim
but well under run r11's 0.780 ns at sign-off, and no gate output needs the
driver stage. The macro lead grew to 0.67 ns on average, more than the
0.5 ns the plan asks for. The ECO rounds and sign-off have not run on this
tree.

4 Not run or not checked
========================

The global-route stage itself (routing, repair, antennas) was run for
run k1 only, and its hold repair did not converge: 80 iterations on
u_xbar.bank[3].return_q[10] SCD at -0.151 ns, and the run was stopped after
12 minutes in the stage. Run k0 (this tree on run r9's placed database)
stalled the same way on u_bank_ring3.dout[59] SCD. So the hold-cell share
after the repair at global route is known for neither tree, and the figures
above stop before that repair. Detailed routing, extraction, sign-off and
the clock-slew check were not run. The clock-slew limit of 0.15 ns at the
slow corner was applied by the stage's own leaf-buffer pass only.
