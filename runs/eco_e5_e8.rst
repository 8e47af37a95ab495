.. ============================================================================
.. eco_e5_e8.rst : the ECO stage on sign-off's parasitics, four attempts
.. ============================================================================

=============================================
Runs e5 to e8: the ECO stage rebuilt
=============================================

Each attempt ran the ECO stage alone (``flow/eco.tcl``, four or six
threads) on run r3's routed database, the same input as runs e2 to e4, to
try the stage before run r4 reached it. From commit 54a70da the stage
extracts as sign-off does, so its view before the repair equals sign-off's:
setup -2.491 ns at the slow corner, sign-off's own figure for run r3.

.. table:: Attempts

   =====  =======  ===============================  ==========================================================
   Run    Commit   Change under trial               Outcome
   =====  =======  ===============================  ==========================================================
   e5a    54a70da  sign-off parasitics, margins     repair found 1,018 slew misses, 530 buffers; the setup
                   15% / 10% / 0.1 ns               repair stopped with GRT-0703 after 40 iterations (-0.746 ns),
                                                    when a buffer removal merged two nets that had no global route
   e5b    3a9e3e9  setup repair keeps buffers       repair ran through; 3,235 nets to reroute; stopped by hand
                                                    after 35 minutes in the incremental route's maze routing,
                                                    one thread (run e4 had run over an hour there)
   e6     0dea054  incremental route bounded at     repair to +0.007 ns setup and +0.050 ns hold (9 hold
                   ten iterations, congestion       buffers); incremental route in minutes, no overflow; reroute
                   allowed                          27,924 markers to 0; first antenna pass (129 nets, 217 diodes)
                                                    stopped with DRT-0352, congested guides
   e7     9a7e7f1  antenna passes with 50           same repair and reroute; the antenna pass stopped with
                   iterations, no congestion        DRT-0352 again
   e8     74d962a  no congestion allowed in the     repair as before; the incremental route was still in its maze
                   incremental route                routing after 23 minutes, and the run was stopped
   =====  =======  ===============================  ==========================================================

What was learned:

- With sign-off's parasitics the repair reaches sign-off's view: +0.007 ns
  by its own timing in run e6, where the nominal extraction of run e3 had
  left -0.884 ns at sign-off.
- Buffer removal cannot run in the stage: the incremental router has no
  global routes for a database loaded from disk.
- On run r3's database, whose channel mouths were full, the incremental
  route converges only when congestion is allowed, and then leaves guides
  that the antenna passes cannot route. Run r4's ECO stage (commit 74d962a,
  2,284 nets, no congestion allowed) ended its incremental route with no
  overflow in minutes, since its repair changed fewer nets in the channels.
  Whether a database with full mouths can take the stage stays open: the
  channel straps of run h1 are the fix that removes the cause.
