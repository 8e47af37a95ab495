.. ============================================================================
.. grt_g1.rst : overflow from the router's table, global-route stage rerun
.. ============================================================================

========================================================
Run g1: overflow read from the router's congestion table
========================================================

The global-route stage allows congestion and stops when more than ten
gcells are left over capacity. It counted them in the congestion report
file, and read a missing file as none. Run cg1 showed the gap: after the
repair its incremental route left one Metal2 track over, which the router
printed in its log but wrote to no file, and the stage counted 0.

1 Probe
=======

A probe session on run r9's clock-tree database (three threads, nothing
saved) routed the design and then twice inserted 40 buffers and routed
incrementally, to see what the router reports.

.. table:: What the router printed

   ===============================================  ==========================================
   Route                                            Output
   ===============================================  ==========================================
   full, -allow_congestion -verbose                 final congestion table (GRT-0096)
   incremental, -allow_congestion                   no table, no file (no overflow)
   incremental, -allow_congestion -verbose          final congestion table, Total 0 / 0 / 0
   full, adjustments of 0.97, no -allow_congestion  stops with GRT-0116, no table
   ===============================================  ==========================================

So the table is the router's own statement of overflow on every route run
with -verbose, and the full route without -allow_congestion stopped rather
than end with overflow. The ECO and slew rounds route incrementally without
that option and keep their scripts. An incremental route without it was not
probed.

2 Change
========

``flow/route_checks.tcl`` reads the Total row of the last final congestion
table in the output that the route leaves (captured with tee), and takes
the overflowed gcells from the report file, which must then exist and list
some. A missing table or Total row, a table with overflow and no file, or a
clean table beside a file that lists gcells stops the stage. The
global-route stage (both routes) and the production ECO's full route use
it. ``tests/route_checks_test.tcl`` runs it in ``make test`` on five good
inputs and seven bad ones, each of which must stop it. Run by hand on the
logs of runs r9, cg1 and x3 (first round) it read 0, 1 and 0.

3 Run g1
========

Run g1 is the global-route stage of commit d148c7d at twelve threads, in a
copy of run r9's build folder. The copy's content stamps were first checked
against their inputs (sha256sum -c, every stamp of the base revision
matching) and then rewritten in the relative form of commit 9e2832f. Only
the global-route stamp differed from the inputs at d148c7d, so make reran
only that stage, in 6 minutes.

Both routes read no overflow from the router's table. The stage's database
is the same file as run r9's.

::

   5_1_grt.odb, run g1   8fb699a825f575fb4f99340e8b777d018ca0c23a542157e0968410e25abfc565
   5_1_grt.odb, run r9   8fb699a825f575fb4f99340e8b777d018ca0c23a542157e0968410e25abfc565

Every later stage's stamp names that file by content, so the flow at this
commit rebuilds run r9's databases from the clock-tree stage on without
rerunning them. The earlier stages' scripts did not change.
