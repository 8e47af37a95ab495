.. ============================================================================
.. place_p6_channels.rst : repair buffers in the pin channels
.. ============================================================================

======================================
Run p6: repair buffers in the channels
======================================

Run p6 is the current RTL through `make place` (13 min 53 s). Timing is
within 5% of the period::

    figure (ns)                                   value
    setup WNS, slow                              -0.143
    setup TNS, slow                              -2.607
    failing setup endpoints, slow                    27
    hold WNS, fast                                0.014
    grant loop slack, slow                        1.332
    SRAM read slack, slow                         1.172

The 27 endpoints are u_expander.run_remaining and run_position, reached from
u_expander.frame_start through 8.9 ns of logic and fanout buffers. The
placed-design check and the early sign-off run pass. The floorplan check
fails::

    FAIL: channel 0 holds 140 other cells of 766
    FAIL: channel 1 holds 76 other cells of 756
    FAIL: channel 4 holds 133 other cells of 793
    FAIL: channel 5 holds 114 other cells of 793

The pin channels were soft keep-outs, so repair_design and legalization put
buffers into them. The layout picture also showed the standard cells packed
into the spine at the target density of 0.60 while the north band stayed
nearly empty, and the placer estimated a third of the spine's routing tiles
over capacity. A first global route of the clock-tree database of p3 had not
cleared its overflow after 33 minutes.

The next run (p7) makes the channels hard keep-outs, with the capture
registers fixed in them before placement, and lowers the target density to
0.40. The standard cells fill about 18% of the area that the macros leave,
so 0.40 spreads them over the spine and the north band.
