.. ============================================================================
.. production_x6.rst : production ECO and sign-off in one make run
.. ============================================================================

=================================================
Run x6: the production revision in one make run
=================================================

Run x6 is ``make signoff-production SIGNOFF_FLAGS=--record`` at twelve
threads, at commit 404de0d, in run r9's build folder. It made the
production revision from run r9's signed-off final database in one go,
signed it off and ran the own checks. The ECO scripts at the final commit
are those of 404de0d. Runs x3 to x5 (``runs/production_x3.rst``) had made
the same revision in pieces at four commits; run x6 replaces them as the
source of the production figures.

1 Rounds
========

The rounds are those of ``eco/production.tcl``: a full signal route in the
first, incremental routes after, and a last session that only measures.
Each round repairs hold on its own extraction first when the fast corner
fails there, which run x3's second round did not.

.. table:: Rounds of run x6

   =====  ========  ===========  ============  ==========  ============  ==========  =======  =======
   Round  Start     Over limits  Over targets  Hold (ns)   Strengthened  Hold cells  Routed   Markers
   =====  ========  ===========  ============  ==========  ============  ==========  =======  =======
   1      06:21     3,565        6,263         +0.030      1,252         80          all      0
   2      08:34     185          1,045         -0.020      238           91          780      0
   3      09:11     26           93            +0.048      16            0           46       0
   4      09:27     0            12            +0.048      measured      n/a         n/a      n/a
   =====  ========  ===========  ============  ==========  ============  ==========  =======  =======

The counts are pins over their limits and over the repair targets on the
round's extraction at the slow corner, before its repair, and hold is the
fast corner's worst slack there at the production uncertainty. The first
round's global route read no overflow from the router's table. Its
detailed route cleared 32,247 markers in 52 minutes, and three antenna
passes followed (128 nets and 221 diodes, then 3 and 17, then 1 and 4),
each ending with no marker. The first pass sat for about 40 minutes on 58
markers before it cleared them, and the round took
2 h 13 min. The second round took 37 minutes and the third 16, each with
one antenna pass. Its first two rounds read the same counts as run x3's,
and its second round repaired the four failing hold endpoints that run x3
carried into sign-off.

.. table:: Run x6 against run x5

   =====================================  ===========  ===========
   Figure                                 Run x5       Run x6
   =====================================  ===========  ===========
   Pins over their limits, slow, last     0            0
   Pins over the repair targets, last     3            12
   Setup WNS, slow, flow (ns)             +0.204       +0.210
   Hold WNS, fast, 60 ps, flow (ns)       +0.050       +0.048
   Router markers                         0            0
   Cells added                            1,250        1,218
   Base cells moved                       391 (0.61%)  390 (0.61%)
   Cell area added                        1.60%        1.58%
   =====================================  ===========  ===========

2 Sign-off
==========

``make signoff-production`` gave SIGNOFF PASS with 30 checks passed, and
the own checks passed at the production limits (``runs/signoff_x6.txt``):

::

   PASS  frozen       8 of 8 items passed, 609 s
   PASS  routing      6 of 6 items passed, 1534 s
   PASS  lvs          10 of 10 items passed, 2244 s
   PASS  drc          3 of 3 items passed, 2580 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pxm_production: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: Sign-off of run x6 at the production limits

   =======================================  ==========================================
   Figure                                   Run x6
   =======================================  ==========================================
   Setup, slow, func                        +0.210 ns, u_queue.head_q[1] to u_blend.s1_a_q[1]
   Setup, slow, shift                       +1.897 ns
   Hold, fast, 60 ps, func and shift        +0.048 ns, a scan-data path into
                                            u_queue.slot[11].control_q[13]
   Slew, every corner                       no pin over; nearest its limit an SRAM
                                            data input at 0.522 ns (limit 0.5952)
   SRAM input slew, fast                    0.231 ns (limit 0.38)
   Base cells moved                         0.60% (at most 2)
   Cell area added                          1.58% (at most 3)
   Hold cells, of cell area                 1.81% (under 8)
   Utilization                              48.39%
   Register clock skew, core_clk, slow      1.474 ns
   Static IR drop                           0.05%
   Workload power, typical                  60.17 mW
   =======================================  ==========================================

The stricter antenna deck of the tool notes, run by hand on run x6's GDS
at three threads, marks 14 gate areas, the highest at a ratio of 202.5,
none over the 220 that may stand, as on run x5's GDS. The picture of the
production revision is ``runs/pxm_production_x6.png``.

3 Hand-off views
================

``make handoff-production`` at commit 6625d17, in a copy of run r9's build
folder holding run x6's production folder (its content stamp checked and
rewritten in the relative form), wrote the views from run x6's database
with the recipes that leave out the input drivers. The clock-to-output of
ahb_hrdata[0] at the smallest load reads 1.719 ns slow, 1.087 ns typical
and 0.733 ns fast. The hand-off SDC files stand alone, with the base file
inlined.

4 What was not run
==================

The stricter antenna deck ran by hand, outside make. Run x6 used the
commit before the relative content stamps, so its build folder keeps the
absolute ones.
