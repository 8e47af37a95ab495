.. ============================================================================
.. full_r13.rst : base revision from an empty build folder, replacement machine
.. ============================================================================

=======================================================
Run r13: the base revision again from an empty folder
=======================================================

Run r13 is ``make finish NUM_CORES=12`` of commit 286726f in a fresh clone
with an empty build folder, on a replacement machine that held none of run
r12's results, followed by ``make signoff-base NUM_CORES=14`` of commit
4134242 in the same clone and build folder. The commits between the two
change the bench, the production ECO, the production configuration and
documents, and no input of a base stage, so no base stage's content stamp
changed.

1 Stages
========

.. table:: Stages of run r13 at twelve threads, from the times of their logs

   ===================  =======  ==============================================
   Stage                Minutes  Result
   ===================  =======  ==============================================
   synthesis to scan    6
   detailed placement   16
   clock trees          5
   global route         13       +0.011 ns setup, +0.038 ns hold, 0.35% hold
                                 buffers
   detailed route       92       0 markers, 3 antenna passes, 0 antenna nets
   ECO round 1          61       -0.261 ns setup before the later rounds
   ECO rounds 2 and 3   23       +0.125 ns setup, +0.048 ns hold
   slew stage           43
   gate drivers, hold   4        nothing to drive, hold met
   fill and GDS         3        +0.126 ns setup, +0.048 ns hold (flow)
   ===================  =======  ==============================================

Every figure above that run r12 also reports (``runs/full_r12.rst``) is
the same to the picosecond, and the sign-off below reads run r12's
figures, so the flow repeats run r12 at twelve threads. The two runs' final
databases were not compared byte for byte.

``make signoff-base`` ran the clock-gate and hold stages again, at
fourteen threads, before the sign-off: both copy their database when they
change nothing, and the copy keeps the older file time, so a new make finds
the copy older than its stamp. Both found nothing to do ("done, nothing to
drive", "done, hold met"), and the final database was not rebuilt. The
make was then stopped by hand; the sign-off command and the stricter
antenna deck, already started, ran to their end, and the own checks that
follow the sign-off were not run.

2 Sign-off
==========

The sign-off command at commit 4134242 gave **SIGNOFF PASS** with 30
checks passed (lock, frozen, levels and faults not applicable;
``runs/signoff_r13.txt``): setup +0.126 ns (shift +1.451 ns), hold
+0.018 ns, register skew 0.582 ns, 57.91 mW, 50.33% utilization and
1,243,567.9872 um2 of standard cells, the figures of run r12, with the
record check passing on all 18 of run r12's recorded figures. The bench
of this commit, with the checks of the test plan's Section 4.3, passed 16
of 16 items, and coverage (99.3% lines, 98.3% branches) and mutants (96.7%
and 90.0%) read as in run r12. The stricter antenna deck beside it marked
2 gate areas, highest ratio 200.3, and passed.
