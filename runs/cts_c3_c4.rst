.. ============================================================================
.. cts_c3_c4.rst : clock trees and the first global routes
.. ============================================================================

============================================
Runs c3, c4, g3, g4: clock trees and routing
============================================

The register trees were built by the tree builder with clusters of eight and
100 um between buffers. The twelve A_CLK pins were taken off that tree and
hung on a branch of their own: a trunk from the root to a hub in the spine,
then a leaf buffer in each pin channel. Delay buffers at the branch root
were added until the macros led the registers by about 0.5 ns. On the p4
database (run c4) the project's clock report gave::

    core_registers slow    9926 sinks  3.497 .. 4.176 ns, mean 3.770, skew 0.678
    core_registers fast    9926 sinks  1.740 .. 2.245 ns, skew 0.504
    fabric_registers slow   174 sinks  1.032 .. 1.166 ns, skew 0.135
    macro tree slow        3.136 .. 3.340 ns (10 delay buffers at the root)
    macro lead slow        0.330 .. 0.621 ns, mean 0.451

After the SDC was read again with the built tree, repair took setup from
277 failing endpoints (TNS -158.6 ns) to 9 (TNS -3.07 ns, all on the
src_sof path that run p3 removed from the RTL) and hold at the fast corner
from -0.159 ns to +0.050 ns, with 418 hold cells (0.57% of cell area). 205
slew misses on clock-gate enable nets remained, from north-band drivers to
word gates that the placer put in the spine.

A first global route of the c3 database (g3) had not cleared its overflow
after 33 minutes. On the c4 database (g4), 20 rip-up iterations left 33,131
overflowed gcells at a quarter of the capacity in use, so the overflow was
local: over 95% lay over the SRAMs, where only Metal5 is free and it runs
across. 901 nets had a driver and a load on opposite sides of a macro:

.. table:: Nets across a macro

   ====================================================  ====
   Driver and load                                       Nets
   ====================================================  ====
   tie cell to SRAM pin, tie on the far side of a macro  646
   tie cell to flop pin                                  120
   repair buffers chained over a macro column            113
   other                                                 22
   ====================================================  ====

With the ties moved beside their pins and the other cells of such nets
moved to the spine edge of their column, three iterations left 3,274
overflowed gcells (from 33,131), mostly at the mouths of the ring pair B
channels, where the capture outputs, write data and addresses of two banks
leave a 100 um channel for the spine. The placement now fixes the SRAM ties
in the channels and moves cells out of the macro columns before
legalization (run p8), so the fix is made where the cells are placed.

Detailed routing, fill, the GDS and the full sign-off run have not been run.
