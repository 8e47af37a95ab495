.. ============================================================================
.. production_x12.rst : production ECO on run r13's base and its sign-off
.. ============================================================================

=====================================================================
Run x12: the production revision on the second outline, signed off
=====================================================================

Run x12 is ``make production NUM_CORES=12`` (the ECO at eight threads,
``PRODUCTION_CORES`` by default) and then ``make signoff-production
NUM_CORES=14 SIGNOFF_FLAGS=--record``, at commit 3a4c63e, in run r13's
build folder. The ECO scripts are those of commit 45157b6, which repair
setup on each round's extraction and stop only when setup and hold are
met there. The base is run r13's signed-off final database (the same
figures as run r12, 2,460 x 3,690 um). Both makes first reran the
clock-gate and hold stages of the base, which copied their database
unchanged (the flow quirk of run r13), and did not rebuild the base's
final database.

1 Rounds
========

.. table:: Rounds of run x12 (``eco_summary.txt``)

   =====  ========  ===========  ============  ==========  ==========  ===============  ==========  ========
   Round  Start     Over limits  Over targets  Setup (ns)  Hold (ns)   Strengthened     Hold cells  Routed
   =====  ========  ===========  ============  ==========  ==========  ===============  ==========  ========
   1      21:07     1,970        4,303         +0.126      +0.028      889 nets         2           all
   2      23:13     119          834           -0.074      -0.031      190 nets         114         changed
   3      00:05     0            41            +0.169      +0.038      8 nets           0           changed
   4      00:27     0            0             +0.172      +0.038      measured         n/a         n/a
   =====  ========  ===========  ============  ==========  ==========  ===============  ==========  ========

The counts are pins over their limits and over the repair targets on the
round's extraction at the slow corner, before its repair; setup is the
slow corner's and hold the fast corner's worst slack there, hold at the
production uncertainty.

- Round 1 began on the base's final database, where setup was met. After
  strengthening 889 nets, the setup repair on the placement estimate
  resized 2 cells for the 5 endpoints that missed by up to 0.210 ns, and
  hold took 2 cells. The full signal route reached no router marker in 62
  minutes (32,388 markers at the first iteration), and three antenna
  passes followed (152, 11 and 1 diodes, after 169 at global route), each
  ending with no marker. The round took 2 h 05 min.
- Round 2's extraction read setup -0.074 ns at two endpoints
  (u_blend.s1_b_q[5] and u_blend.s1_a_q[39]), the miss that commit
  286726f carried into sign-off, and hold -0.031 ns at 10 endpoints. The
  setup repair on the extraction resized 3 cells and swapped the pins of
  one, to +0.094 ns on its own estimate with the 0.05 ns margin; hold took
  114 cells; after the slew repair of 190 nets a second setup repair
  resized 4 cells for 8 endpoints. The route of the changed nets and one
  antenna pass (9 diodes) ended with no marker; the round took 52 minutes.
- Round 3's extraction read setup +0.169 ns and hold +0.038 ns, with no
  pin over its limit; 8 nets over their targets were strengthened and
  routed in 22 minutes. Round 4 only measured: no pin over a target,
  setup +0.172 ns, hold +0.038 ns, and the ECO stopped there at 00:29,
  3 h 22 min after it began.

.. table:: ECO figures of run x12

   =====================================  ===============================
   Figure                                 Run x12
   =====================================  ===============================
   Standard cells, base                   64,800
   Cells added, ECO count                 940 (hold cells, buffers, diodes)
   Base cells moved                       250 (0.39%, allowance 2%)
   Cell area, base / production (um2)     1,243,568.0 / 1,258,290.0
   Cell area added                        1.18% (allowance 3%)
   Hold-buffer area                       6,646 um2, 0.53% of cell area
   Utilization                            50.5%
   =====================================  ===============================

2 Sign-off
==========

``make signoff-production`` gave **SIGNOFF PASS** with 29 checks passed,
and the project's own checks after it passed (``runs/signoff_x12.txt``).
The lock check was not applicable there, since the build's checkout was
outside the project's working folder and found no lock to compare; the
same ``signoff`` version run with ``--only lock`` in the working checkout
of commit 3a4c63e, whose limit files are the same, passed the lock for
both configurations (1 of 1 and 2 of 2 items). The record check was not
applicable, since ``--record`` wrote the 18 production figures to
``runs/signoff.csv`` in its place.

Run x12b is ``make signoff-production NUM_CORES=14`` without ``--record``
at commit 04c1630, in the project's working checkout with its build
folder linked to run x12's: it reran the base's no-op clock-gate and hold
stages and the power sources, not the ECO, and gave **SIGNOFF PASS** with
31 checks passed, the lock check (1 of 1) and the record check (20 of 20)
among them, every figure of the excerpt the same as run x12's, and the
own checks passed again (``runs/signoff_x12b.txt``).

.. table:: Sign-off of run x12 at the production limits

   =======================================  ==========================================
   Figure                                   Run x12
   =======================================  ==========================================
   Setup, slow, func                        +0.172 ns, u_queue.head_q[0] to
                                            u_blend.s1_b_q[32]
   Setup, slow, shift                       +1.589 ns
   Hold, fast, 60 ps, func and shift        +0.014 ns, src_data[9] to
                                            u_writer.buffer_beat[9]
   Slew, every corner                       no pin over; nearest its limit an SRAM
                                            data input at 0.522 ns (limit 0.5952)
   SRAM input slew, fast                    0.284 ns, A_WEN (limit 0.38)
   Base cells moved                         0.38% (at most 2)
   Cell area added                          1.18% (at most 3)
   Hold cells, of cell area                 0.53% (under 8)
   Utilization                              50.50%
   Register clock skew, core_clk            0.608 ns
   Static IR drop                           0.05%
   Workload power, typical                  58.19 mW
   Die area, aspect                         9,077,400 um2, 1.500
   =======================================  ==========================================

Sign-off counts 598 cells added and 618 resized against the base,
where the ECO summary counts 940 new instances; the difference is the
342 antenna diodes that the ECO's routes inserted (169 at global route,
152, 11 and 1 in round 1's antenna passes, 9 in round 2's), which the
ECO counts and sign-off's figure does not.

The stricter antenna deck, run as an own check after the sign-off, marks
12 gate areas, the highest at a ratio of 202.7, none over the 220 that
may stand. The scan-shift and reset-X simulations, utilization, hold
share, TopMetal2 and frozen macro and grid checks passed. The picture of
the production revision is ``runs/pxm_production_x12.png``.

3 What was not run
==================

- ``make handoff-production`` was not run, so the production hand-off
  views of this revision have not been written.
- Release 1.0, one ``make signoff`` from an empty folder, has not been
  run: run r13's base took about 4 h 25 min and run x12's ECO 3 h 22 min,
  with 42 minutes of sign-off after it.

The logs are ``production.log`` and ``production_gds.log`` of the build
folder's logs, and ``signoff/pxm_production`` of the build folder; they
are not committed.
