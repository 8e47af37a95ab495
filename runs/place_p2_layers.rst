.. ============================================================================
.. place_p2_layers.rst : routing layers and unit regions at placement
.. ============================================================================

============================================
Run p2: routing layers and unit regions
============================================

Run p2 limited signals to Metal2 to Metal5 and set the detailed-route layer
adjustments (0.65, 0.5, 0.15) in every stage. The placer's routability
estimate then counted 32.8% of tiles over capacity, against 1.0% in p1 with
the default layer set. The adjustments were moved out of the placement
stages; with Metal2 to Metal5 alone the estimate stayed at 32.4% (p3).

A second attempt (p2t) put each unit in an inclusive region of the plan's
bands (writer, expander, arbiter, crossbar, queue and blend in the north
band, descriptor fetch in the table spine, registers and MBIST in the south
band). Global placement diverged with GPL-0307 at densities 0.6 and 0.5, and
overflow rose to 48% of tiles. The regions were dropped, and the units now
follow their pins and macros.

The detail stage of p2 was lost because its script was edited while
openroad was reading it, and make deleted the half-written database.
