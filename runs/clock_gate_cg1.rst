.. ============================================================================
.. clock_gate_cg1.rst : trial of clock-gate inference in synthesis
.. ============================================================================

===============================================
Run cg1: clock-gate inference, to global route
===============================================

Run cg1 is a trial of Yosys clock-gate inference on the frozen RTL, run at
four threads from an empty folder through global route on the flow of
commit 0c34ac6 with two changes. Its reference is run r8 at twelve threads,
whose netlist has only the 151 gates of the RTL. The trial's changes are
not part of the flow. They are kept in ``runs/clock_gate_cg3.patch``
(Section 5).

1 Changes
=========

ORFS has no hook between coarse synthesis and flop mapping, so the trial
gave SYNTH_SCRIPT an own script that defines a dfflibmap procedure and then
sources ORFS's synthesis script unchanged. The procedure runs
``clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8``
and then the real dfflibmap. The scan stage joins each inferred gate's SCE,
tied low by synthesis, to scan_en. A minimum of eight flops a gate matches
the tree builder's leaf size of eight. This netlist's enable groups have
either one to five flops or ten and more, so any minimum from six to ten
gives the same 47 gates.

2 Result
========

.. table:: Run cg1 against run r8

   ==========================================  ==================  ==================
   Figure                                      r8                  cg1
   ==========================================  ==================  ==================
   Inferred gates, flops behind them           0                   47, 1,686
   Cells without ABC buffers                   36,093              32,715
   Synthesized cell area (um2)                 793,826             755,582
   Placed setup WNS / TNS, slow (ns)           -0.299 / -6.227     -0.144 / -0.604
   core_clk skew after the tree, slow (ns)     1.368               1.920
   fabric_clk skew after the tree, slow (ns)   0.144               0.423
   Setup WNS / TNS after global route (ns)     -0.147 / -0.938     -1.815 / -34.81
   Failing setup endpoints, global route       17                  41
   Hold WNS after global route, fast (ns)      +0.049              +0.011
   Hold-cell area after global route (um2)     18,942              29,197
   Workload power, typical, global route (mW)  60.7                54.8
   ==========================================  ==================  ==================

Inference removed 4.8% of the synthesized area and about 10% of workload
power: the 1,686 gated flops fell from 7.40 to 3.05 mW, and they are
clocked in 33% of cycles on average. The power figures come from each
run's own global-routed netlist simulated on the workload bench, with
global-route parasitics and zero delays, at the typical corner only.

The tree builder balanced the 47 new gated branches coarsely, and skew rose
by 0.55 ns on core_clk. After global route 28 of the 41 failing endpoints
start at flops behind an inferred gate, most of them u_queue.head_q into
the blend stage, the path that is worst in every run. The other 13 run from
the reset synchronizer to the SRAMs and do not fail in run r8.

3 Decision
==========

Inference is not part of the signed-off netlist. Adopting it needs the
gated branches balanced in the tree and the head-select path given back
its margin, and a new base revision with its own sign-off. The trial did
not route in detail, run the ECO rounds or sign-off, or run the placed
checks, the scan simulation or equivalence. It also found that the
global-route stage read a missing congestion report as no overflow (one
Metal2 track over after repair, in the router's log). The stage now reads
the router's own table (run g1).

4 Run cg2
=========

Run cg2 repeated the trial at commit 73344a7 at three threads, with
-balance_levels added to the tree builder's flags to balance the gated
branches against the free ones. The tree builder reports the flag as
obsolete (CTS-0132) and ignores it. The trees, the skew (1.920 ns on
core_clk) and the timing after the tree (setup +0.001 ns, hold +0.049 ns
after the stage's repair) were the same as run cg1's, so the run was
stopped in global route. Balancing the gated branches needs the
treatment that the SRAMs get (``doc/plan.rst``, Sections 2.1 and 2.2): the inferred
gates' clock pins held off the register tree and hung on an earlier branch
after it, sized from the subtrees' insertion delay. Run cg3 tried that.

5 Runs cg3 and cg4
==================

A probe on run cg2's tree measured, for each inferred gate, the mean clock
arrival of its registers against the mean of every core_clk register at
the slow corner. Nineteen gates were 0.75 to 1.07 ns late, seven 0.27 to
0.41 ns, and the rest within 0.15 ns or early. Run cg3 adds one step to
the tree stage, once the macro branch is built and before the trees are
saved: each gate whose registers are over 0.15 ns late is fed from the
ancestor net of its leaf that takes back about its lateness, through a
sg13g2_buf_8 halfway along the new wire, and the step runs twice (27 gates
moved, then 17). The trial's change, with run cg1's, is kept against
commit 73344a7 in ``runs/clock_gate_cg3.patch``. Run cg3 reran the tree
and global-route stages from run cg2's placed database at twelve threads.

.. table:: Run cg3 against runs r8 and cg1 at global route

   ==========================================  ==================  ==================  ==================
   Figure                                      r8                  cg1                 cg3
   ==========================================  ==================  ==================  ==================
   Cells without ABC buffers                   36,093              32,715              32,715
   core_clk skew after the tree, slow (ns)     1.368               1.920               1.913
   core_clk mean insertion, slow (ns)          4.585               4.819               4.771
   Setup WNS / TNS after repair (ns)           -0.147 / -0.938     -1.815 / -34.81     -0.098 / -0.230
   Failing setup endpoints                     17                  41                  4
   Hold WNS, fast (ns)                         +0.049              +0.011              +0.024
   Hold-cell area (um2)                        18,942              29,197              26,225
   Standard-cell area (um2)                    1,221,057           n/a                 1,208,528
   Nets over the fanout limit of 8             0                   0                   3
   ==========================================  ==================  ==================  ==================

With the gates advanced, setup at global route is better than run r8's,
on 9% fewer cells, and the repair's worst endpoint is again in the blend
stage (u_blend.s1_b_q[30]). The skew figure hardly moved, and which
registers set its extremes was not examined. Three tree nets came to
drive nine loads, which the fanout limit forbids.

Run cg4 is run cg3 with one rule added: a gate is fed from the highest
ancestor within its lateness that still drives fewer than eight loads.
The step moved 27 gates, then 15. No net is over the fanout limit after
the tree, and at global route setup is -0.080 ns (TNS -0.136 ns, two
endpoints) and hold +0.029 ns, with 25,752 um2 of hold cells (2.13%) and
no overflow. ``runs/clock_gate_cg3.patch`` holds run cg4's change.

Runs cg3 and cg4 did not route in detail or reach sign-off, and their
power was not measured; hold repair left less than its 0.05 ns margin.
Adopting inference needs a new base revision through sign-off, with the
scan simulation and equivalence, and the production ECO made again on it.
