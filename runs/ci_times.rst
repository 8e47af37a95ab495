.. ============================================================================
.. ci_times.rst : time of the CI checks on this machine
.. ============================================================================

==================================================
Runs ciF, ciF8 and ciT6: the time of the CI checks
==================================================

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
