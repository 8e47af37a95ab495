.. ============================================================================
.. grt_r2.rst : second pass through global route
.. ============================================================================

=========================================
Run r2: second pass through global route
=========================================

Run r2 is the committed flow of commit 4042d08 from the grid stage through
global route, at eight threads, with the three changes that run r1 called
for: no Metal5 strap within 2 um of a macro edge, an antenna margin of 50%
at global route, and shorter antenna passes after detailed routing (not
reached here). Detailed routing was not run.

.. table:: Run r2 against run r1

   ===============================  ================  ================
   Figure                           r1                r2
   ===============================  ================  ================
   Metal5 straps left out           0                 3
   placed setup WNS / TNS (ns)      -0.095 / -0.668   -0.084 / -0.304
   placed hold WNS, fast (ns)       -0.011            +0.023
   tree setup WNS (ns)              -0.053            +0.003
   tree hold WNS slow / fast (ns)   +0.053 / +0.050   +0.072 / +0.050
   global-route overflow            0                 0
   routed setup WNS / TNS (ns)      -0.337 / -0.587   -0.144 / -0.483
   routed hold slow / fast (ns)     +0.071 / +0.049   +0.084 / +0.047
   slew / capacitance misses        1,112 / 72        892 / 54
   antenna diodes at global route   98                902
   register skew, slow (ns)         1.055             1.504
   hold cells (% of cell area)      1.21              1.19
   utilization                      48.1%             48.1%
   ===============================  ================  ================

The placed and tree figures moved only because the grid changed the
placement's starting point; the clock tree closes setup and hold with no
failing endpoint. The 50% antenna margin put in nine times as many diodes,
and the register tree's spread with route parasitics grew to 3.84 to 5.35 ns
(skew 1.504 ns). Whether diodes on clock nets cause the spread, and whether
the larger margin saves the antenna passes after detailed routing, is not
yet known; the next pass reads both from the detailed route.
