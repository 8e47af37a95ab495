.. ============================================================================
.. production_x3.rst : production ECO with a full route in its first round
.. ============================================================================

==========================================================
Runs x3 to x5: the production ECO with a full first route
==========================================================

Run x3 makes the production revision from run r9's signed-off final
database in run r9's build folder, at twelve threads. Its first round ran
at commit 7f238ec (``make production``). Its second round stopped with
EST-0104, and the rounds were restarted from the first round's database at
commit 1935c3d (``PXM_FIRST_ROUND=2``). For lack of time its third round
only measured (``PXM_FIRST_ROUND=3 PXM_MAX_ROUNDS=2`` at commit b1871ae),
fill went in, and ``make signoff-production`` ran on the result. Runs x4
and x5 each take run x3's second-round database into a folder of their
own and run one more repair round and a measuring round: run x4 at commit
0ecdbdf with four threads, run x5 at commit dbab4ca with eight. Run x5's
final database then went into run r9's build folder for
``make signoff-production`` at commit ec98e65, whose ECO scripts equal
commit dbab4ca's. Runs x3 and x5 shared the machine's fifteen cores with
other runs.

1 First round: full route
=========================

The round strengthened the same 1,252 nets as run x1 (770 resized, 482
buffered), added 80 hold cells and moved 324 resized cells. It then took
the wires of all 63,331 signal nets out and routed the block again.

.. table:: Routing of run x3's first round

   =============================================  ==========================
   Step                                           Result
   =============================================  ==========================
   Global route, 100 congestion iterations        0 overflowed gcells
   Diodes at global route (ratio margin 50)       186
   Detailed route, 12 iterations, 41 min          32,247 markers to 0
   Antenna pass 1: nets, diodes, markers          128, 221, 0 after 10
   Antenna pass 2                                 3, 17, 0
   Antenna pass 3                                 1, 4, 0
   Whole round                                    1 h 54 min
   =============================================  ==========================

Where run x1 held at 5 markers after two hours, the full route converged
like the base revision's own route (run r8: 0 markers). The first antenna
pass again sat for several iterations on markers at the two channel mouths
before it cleared them.

2 Second round
==============

On the first round's extraction 185 pins were over their limits and 1,045
over the repair targets. Setup was +0.225 ns, and hold at the fast corner
-0.020 ns at four endpoints. Many of the pins are diodes and repeaters on
nets that the round's diodes had loaded. The round strengthened 238 nets
(117 resized, 121 buffered), added 3 hold cells and moved 62 resized cells.
Its 604 changed nets were routed incrementally.

The first attempt of the round stopped at its first inserted buffer:

::

   [ERROR EST-0104] inconsistent parasitics state
   Error: production_round.tcl, 110 EST-0104

A resize ahead of it had left stale parasitics. The round now makes a new
placement estimate when insert_buffer stops so, and strengthens the net
again (commit 1935c3d).

Detailed routing ran its twenty iterations, from 6,709 markers to 1 in
46 minutes. Two antenna passes (12 nets and 26 diodes, then 1 and 8) left
no antenna fault, but three Metal5 shorts between
u_bank_ring3.read_issued_q and net14917 at the east mouth of ring pair A
held through the last twenty iterations.

3 Result of run x3
==================

The last round measured the second round's database.

.. table:: Production rounds of run x3, flow extraction, slow corner

   =====  =====================  =====================
   Round  Pins over limits       Pins over targets
   =====  =====================  =====================
   1      3,565                  6,263
   2      185                    1,045
   3      28                     97
   =====  =====================  =====================

All 28 pins lie on one repeater net (net19082, slew 1.25 ns) whose driver
the second round had made an sg13g2_buf_4 and on which its first antenna
pass then placed 21 diodes. Setup is +0.075 ns at the slow corner and hold
-0.015 ns at four endpoints at the fast corner, with the production
constraints as the flow reads them.

.. table:: Allowance of run x3

   ==========================================  ===========  ===========
   Figure                                      Run x3       Allowance
   ==========================================  ===========  ===========
   Base standard cells                         64,112
   Cells added (buffers, hold cells, diodes)   1,148
   Base cells moved                            386 (0.60%)  2%
   Cell area added                             1.46%        3%
   ==========================================  ===========  ===========

4 Sign-off of run x3
====================

``signoff run signoff/pxm_production.toml`` gave SIGNOFF FAIL with 25
checks passed:

::

   FAIL  frozen       8 of 9 items passed, 762 s
           fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  electrical   15 of 19 items passed, 941 s
           fail slew/func/slow_1p08V_125C: 28 pins over; worst fanout19002/A 1.249 ns (at most 0.8)
   FAIL  slack        40 of 42 items passed, 947 s
           fail hold/func/fast_1p32V_m40C: -0.015468 ns (at least 0), u_queue.slot[9].word[7].word_q[57]$_DFF_P_/Q
           to u_xbar.bank[3].return_q[56]$_DFF_P_/SCD; 4 of 21521 endpoints miss, by 0.04845 ns in all
   FAIL  routing      4 of 6 items passed, 1683 s
           fail shorts: 1 shorts: net14917 to u_bank_ring3.read_issued_q on Metal5 at 1814.060 2249.940 um
   FAIL  lvs          9 of 10 items passed, 2288 s
   PASS  drc          3 of 3 items passed, 2886 s
   PASS  goals        3 of 3 items passed, 0 s

Setup was +0.076 ns, workload power 60.15 mW, and the goals passed (0.60%
of the cells moved, 1.46% of area added). The own checks passed: scan
shift, four-state reset, utilization 48.37%, hold cells 1.70% of cell
area against 8%, and TopMetal2.

Each failure has its cause and fix:

- The frozen check leaves fill out by itself, and an except entry that
  matches nothing fails it. The entry was removed from
  signoff/pxm_production.toml (commit ec98e65).
- The slew misses are the repeater net of Section 3. A further round
  strengthens its driver.
- The hold misses are scan-data paths between neighbouring flops, which
  the round's placement estimate read above the 0.05 ns repair margin. A
  round now repairs hold on the extracted parasitics before it repairs
  slew, and repeats while hold fails (commit dbab4ca).
- The short is the one that the router kept. A round now takes out the
  wires of every net named in the previous round's router report, so that
  both nets are routed afresh (commit 0ecdbdf).

5 Runs x4 and x5
================

Run x4 had the marker fix but not the hold fix. Its round found no hold
violation on the placement estimate, and it was stopped in detailed
routing at 93 markers once run x3's sign-off showed the hold miss.

Run x5's third round read hold at -0.015 ns on the extraction and inserted
94 hold cells, one at each endpoint under +0.05 ns. It strengthened 18
nets (12 resized, the repeater net's driver from sg13g2_buf_4 to
sg13g2_buf_16 among them, and 6 buffered), moved 6 resized cells, and took
the wires of 240 nets out, the two shorted nets among them. Detailed
routing reached no marker after 7 iterations in 12 minutes. One antenna
pass (1 net, 2 diodes) routed clean, and the round took 23 minutes.

.. table:: Run x5 against run x3, flow extraction

   =====================================  ===========  ===========
   Figure                                 Run x3       Run x5
   =====================================  ===========  ===========
   Pins over their limits, slow           28           0
   Pins over the repair targets           97           3
   Setup WNS, slow (ns)                   +0.075       +0.204
   Hold WNS, fast, 60 ps (ns)             -0.015       +0.050
   Router markers                         3            0
   Cells added                            1,148        1,250
   Base cells moved                       386 (0.60%)  391 (0.61%)
   Cell area added                        1.46%        1.60%
   Hold cells, of cell area               1.70%        1.82%
   =====================================  ===========  ===========

``make signoff-production`` on run x5 gave SIGNOFF PASS with 30 checks
passed, and the own checks passed (``runs/signoff_x5.txt``):

::

   PASS  frozen       8 of 8 items passed, 586 s
   PASS  electrical   19 of 19 items passed, 881 s
   PASS  slack        42 of 42 items passed, 888 s
   PASS  routing      6 of 6 items passed, 1041 s
   PASS  lvs          10 of 10 items passed, 2158 s
   PASS  drc          3 of 3 items passed, 2524 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pxm_production: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: Sign-off of run x5 at the production limits

   =======================================  ==========================================
   Figure                                   Run x5
   =======================================  ==========================================
   Setup, slow, func                        +0.204 ns, u_queue.head_q[1] to u_blend.s1_a_q[1]
   Setup, slow, shift                       +1.897 ns
   Hold, fast, 60 ps, func and shift        +0.050 ns, a scan-data path into u_blend.s1_b_q[15]
   Worst slew, slow                         0.74 ns at _32993_/A (limit 0.8)
   Worst SRAM input slew, fast              0.232 ns (limit 0.38)
   Base cells moved                         0.61% (at most 2)
   Cell area added                          1.60% (at most 3)
   Hold cells, of cell area                 1.82% (under 8)
   Utilization                              48.39%
   Workload power, typical                  60.16 mW
   =======================================  ==========================================

The stricter antenna deck of the tool notes, run by hand on run x5's GDS
at three threads, marks 14 gate areas, the highest at a ratio of 202.5,
none over the 220 that may stand. On run r9's GDS it had marked four gates
inside SRAM macros at 228 to 249. On run x5's GDS it marks none of them,
after the full route of the first round. Their nets were not traced. The picture of the production revision is
``runs/pxm_production_x5.png``.

``make handoff-production`` then wrote the production revision's GDS, LEF,
netlist, SPEF, SDC and one Liberty view a corner from run x5's database.
The views differ by corner as they should: the clock-to-output of
ahb_hrdata at the smallest load reads 1.773 ns slow, 1.116 ns typical and
0.748 ns fast.

6 What was not run
==================

``make production`` at the final commit, from run r9's database in one
go, was not run: run x5's first two rounds are run x3's, made at commits
whose first round equals the final one, but whose second round repaired
hold on the placement estimate only. A full rerun would differ from run x5
in its second round and may need a third. Run x6 later made the revision
in one run at commit 404de0d (``runs/production_x6.rst``).
