.. ============================================================================
.. ci_times.rst : time of the CI checks on this machine
.. ============================================================================

==================================================================
Runs ciF, ciF8, ciT6, s1, ciS4 and ci12: the time of the CI checks
==================================================================

CI runs ``make -j2 test``: the route-count test, sign-off's RTL groups with
mutants, and the flow through placement with its checks and the early
constraint run. The three runs timed its two long parts separately on this
machine at commit 188a242, in a clean checkout with an empty build folder.
The landing CI runs elsewhere, and its machine and load are not known here.

.. table:: Times of the CI parts

   ====  =================================================  =======  ========
   Run   Part                                               Threads  Minutes
   ====  =================================================  =======  ========
   ciF   flow through placement, checks and early run       4        28.6
   ciF8  flow through placement, checks and early run       8        22.4
   ciT6  sign-off's lock, design, bench, coverage, mutants  6        5.0
   ====  =================================================  =======  ========

Run ciF shared the machine with another run. The stages of the flow took
the times below, read from the log files' times.

.. table:: Flow stage times of runs ciF and ciF8

   ==============================  ===========  ===========
   Stage                           ciF, min     ciF8, min
   ==============================  ===========  ===========
   synthesis                       0.9          1.0
   floorplan, macros, pins, scan   0.2          0.2
   power grid                      2.6          2.3
   global placement                3.9          2.0
   detailed placement and repair   16.3         12.9
   placed checks, func and shift   3.5          4.0
   ==============================  ===========  ===========

Detailed placement, most of it the repair of that stage, sets CI's time
and gains little from threads. The placed database is the same file at
four and at eight threads, and the same as run r9's (SHA-256 fc91778a...
of ``3_4_placed.odb`` in all three folders), so the thread count of CI does
not change what it checks.

The landing CI of commit dd693ac took 1,445 s with the mutants at ten
threads beside the flow at four. The landing CI of commit 4d6b05c, with
the flow at eight threads and the mutants at six, took 1,710 s. Both miss
the aim of 20 minutes.

CI without the repair (runs s1 and ciS4)
========================================

The requirements ask CI for the flow through global placement. The scan
chains are now stitched in a stage of their own, which writes
``3_3_scan.odb``, and detailed placement starts from that database. CI
builds the stitched database and runs the placed-design checks (func and
shift), the floorplan and scan check and the early constraint run on it.
On the stitched database the cells still lie where global placement left
them, off the rows, so two parts of the placed-design checks cannot apply:
``check_placement`` (legal placement) and the rail contacts of the cells,
which ``check_power_grid`` then checks on the grid alone
(``-floorplanning``). Every floorplan check applies. The capture registers
are fixed before global placement, so their reach is final. The channel
contents are those of global placement and do not yet include the
repair's buffers, which ``make check-floorplan`` judges on the placed
database. The scan chains are traced and signoff matches the exceptions
against stitched paths.

Run s1 ran the two new stages by hand on a copy of run r9's
``3_2_global.odb`` (commit 734a5b9's scripts). The stitching stage took 6 s
at one thread, and detailed placement 14.5 minutes at two threads. Both
databases are the files of run r9, so the split changes nothing that
``make signoff`` builds.

.. table:: Databases of run s1 against run r9

   ==================  ==================  =========
   Database            SHA-256             Same
   ==================  ==================  =========
   ``3_3_scan.odb``    1d2bd57e8193...     yes
   ``3_4_placed.odb``  fc91778a3ab8...     yes
   ==================  ==================  =========

Run ciS4 is the flow part of ``make test`` at commit 734a5b9 (``make
route-checks-test antenna-strict-test ci-flow ci-early NUM_CORES=4``) in an
empty build folder, with other runs on the machine. After the stop,
``make ci-early`` ran alone with the ``-j 4`` of commit 20da077. The RTL
groups were not run.

.. table:: Stage times of run ciS4 (four threads)

   ==============================  ========
   Stage                           Minutes
   ==============================  ========
   route-count and antenna tests   0.0
   synthesis                       0.7
   floorplan, macros, pins, scan   0.2
   power grid                      1.7
   global placement                1.9
   scan stitching                  0.1
   placed checks, func and shift   0.8
   floorplan and scan check        0.1
   early constraint run            1.0
   total                           6.5
   ==============================  ========

The placed-design checks in their stitched form were also run once on a
copy of run ciS4's stitched database with one macro set PLACED, and failed
(``u_bank_ring0.u_sram.u_macro is PLACED, not fixed``, log
``stitched_bad/check_placed_func.log`` in the build folder).

In run ciS4 the placed-design checks passed in both modes, and the early run gave
SIGNOFF PARTIAL with lock, constrained, exceptions and sdc passed (3 of 3
exceptions matched). The floorplan and scan check failed, so make stopped
before the early run, which was then started alone::

   die 2460.00 x 3690.00 um, aspect 1.5000
   FAIL: core inset at yMin is 26.46 um, planned 24.96 um
   FAIL: core inset at yMax is 27.18 um, planned 24.96 um
   FAIL: north band reaches above the core
   check_floorplan: 3 failures

Every other part of that check passed (utilization 47.2%, six channels,
eight chains of 1,438, 1,438, 1,438, 1,439, 1,438, 1,438, 1,439 and 174
flops, pins, layers). The failures come from the outline of commit
373770d, not from the split. The core is 962 rows of 3.78 um high
(3,636.36 um), less than the die less two insets of 24.96 um, and the
north band's top at 3,640 um in core coordinates lies above it. The same
inset check fails on run r9's stitched database too (26.46 and 26.58 um).
At commit b9fc892 the check allows each y inset up to the next row edge and
ends the north band at the top row edge (3,636.36 um). Run again on run
ciS4's stitched database, it passed (utilization 47.2%, no other cells in
any channel, every Metal4 supply shape of each macro crossed by a strap).

The logs are ``ci4.log`` and ``ci4_early.log`` in the build folder, with
the stage logs in ``pxm/logs``.


Whole CI at two threads (run ci12)
==================================

Run ci12 is ``make -j2 test NUM_CORES=2 RTL_CORES=2`` of commit 5720635 in
a fresh clone with an empty build folder and an empty HOME, beside run r11
at twelve threads, so on a loaded machine and at a sixth of the threads
that ``.ci/run`` gives. It passed in 813 s (13.6 minutes). The mutants took
745 s of it at two threads, and the flow part, from synthesis to the
floorplan check on the stitched database, ran from 0 to 6.5 minutes beside
them; the early run followed in 2.5 minutes. Every check passed: the
route-count and antenna-report tests, the internal assertions (12 runs),
sign-off's lock, design, bench, coverage and mutants groups, the placed
checks in both modes, the floorplan and scan check, and the early run
(lock, constrained, exceptions and sdc).


Whole CI at six threads (run ci13)
==================================

Run ci13 is ``make -j2 test NUM_CORES=6 RTL_CORES=5`` of commit 522ecc9 in
a fresh clone with an empty build folder and an empty HOME, beside a
detailed route at three threads. It passed in 634 s (10.6 minutes), the
first CI run with a temporary stamp file for each make. Every check of run
ci12 passed again, with the mutants group in 295 s and the early run's
four groups in 77 s.


Whole CI beside a layout run (runs ci14 and ci15)
=================================================

Run ci14 is ``make -j2 test NUM_CORES=3 RTL_CORES=3`` of commit 5462a00 in
a fresh clone with an empty build folder and an empty HOME, beside the
detailed route of run r12 at twelve threads. It passed in 766 s, with the
thirteen internal-check runs of run ic1, the mutants group in 576 s and the
early run's groups in about 129 s. Run ci15, the same command of commit
3156e9b (the A_DOUT limit on all twelve macros) beside run r12's slew
stage, passed in 820 s, its sdc group included.

Whole CI alone (run ci16)
=========================

Run ci16 is ``make -j2 test NUM_CORES=8 RTL_CORES=6``, the command of
.ci/run, of commit 86aa9f9 (documents and the rate model's constants) in a
fresh clone with an empty build folder and an empty HOME, with no layout
run beside it. It passed in 663 s: the thirteen internal-check runs, the
bench (16 of 16 items), coverage, the mutants group in 310 s and the early
run's constrained, exceptions and sdc groups in 71 s.

Whole CI beside a layout run (run ci17)
=======================================

Run ci17 is the same command of commit 45157b6 (the test=regs checks of
CTRL and of the memory test after a core reset, and the production ECO's
setup repair, which CI does not run) in a fresh clone with an empty build
folder and HOME, while the base revision's detailed placement and route ran
at twelve threads. It passed in 749 s: the thirteen internal-check runs,
the bench (16 of 16 items, 12.96 s of simulation in its twelve runs),
coverage (99.3% lines, 98.3% branches), the mutants group in 351 s (96.7%
and 90.0%, the same three survivors) and the early run's constrained,
exceptions and sdc groups in 62 s.

Internal checks with a scan shift (run ic1)
===========================================

Run ic1 is ``CHECKS_THREADS=2 tb/internal_checks.sh`` at commit 18340b2,
beside a layout run at twelve threads, about 3 minutes each time. With the
checker file of commit b02d761, test=scan_shift +seed=12 failed 45 ns after
scan_en rose ("response register loaded 48 times against 47 cycles of
core_request with core_done") and the other twelve runs passed. As committed,
all thirteen passed, with the same FIGURE lines in the twelve runs of
design.json, and sign-off's design and bench groups passed (16 of 16 bench
items).
