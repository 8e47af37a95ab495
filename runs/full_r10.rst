.. ============================================================================
.. full_r10.rst : make signoff of commit 4d6b05c from an empty build folder
.. ============================================================================

==========================================================
Run r10: the base revision rebuilt from an empty folder
==========================================================

Run r10 is ``make signoff NUM_CORES=12`` of commit 4d6b05c in a fresh clone
with an empty build folder. Its aim is to show that the committed files
alone rebuild the signed-off base revision of run r9, which was made in run
r8's build folder across three commits (``runs/full_r8.rst``,
``runs/slew_r9.rst``). Every result file that the run wrote is compared with
run r9's by SHA-256 (``scripts/compare_builds.sh``, run against a copy of run r9's build folder in the current stamp form). SPEF files are compared without their
``*DATE`` line, and GDS files with the dates of their library and structure
records set to zero.

1 Stages
========

The table below gives each stage's time at twelve threads, read from the
times of its log files, and whether its result is the same file as run r9's.

.. table:: Stages of run r10

   ===================  =======  ==========================================
   Stage                Minutes  Result against run r9
   ===================  =======  ==========================================
   synthesis            1        netlist and SDC the same
   floorplan to scan    1        four databases the same
   grid                 3        the same
   global placement     3        the same
   detailed placement   14       the same
   clock trees          6        the same
   global route         5        the same
   detailed route       77       the same
   ECO round 1          210      database and SPEF files the same
   ECO rounds 2 and 3   9, 11    databases and SPEF files the same
   slew stage           running  not yet compared
   ===================  =======  ==========================================

Detailed routing and the first ECO round printed the same marker counts as
run r8's, iteration by iteration. The first ECO round took 210 minutes
against run r8's 171 with the same log. Up to the third ECO round the
comparison reads 55 files the same and none new or different. Against the
clock-gate trial's folder (run cg4) the same script reads 53 files new or
different and fails, as it should.

2 Not yet run
=============

When this record was written the slew stage was running, and fill, the
final views, GDS, the base sign-off, the own checks and the production
revision had not run. They follow in the same build folder.
