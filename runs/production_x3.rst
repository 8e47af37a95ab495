.. ============================================================================
.. production_x3.rst : production ECO with a full route in its first round
.. ============================================================================

=====================================================
Runs x3 and x4: the production ECO with a full route
=====================================================

Run x3 makes the production revision from run r9's signed-off final
database in run r9's build folder, at twelve threads. Its first round ran
at commit 7f238ec (``make production``). Its second round stopped with
EST-0104, and the rounds were restarted from the first round's database at
commit 1935c3d (``PXM_FIRST_ROUND=2``). For lack of time the last round
only measured (``PXM_FIRST_ROUND=3 PXM_MAX_ROUNDS=2`` at commit b1871ae),
fill went in, and ``make signoff-production`` ran on the result. Run x4
takes run x3's second-round database in a folder of its own and runs one
more repair round at four threads, at commit 0ecdbdf (``PXM_FIRST_ROUND=3``).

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

SIGNOFF_X3

5 Run x4
========

RUN_X4
