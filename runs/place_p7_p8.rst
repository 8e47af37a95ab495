.. ============================================================================
.. place_p7_p8.rst : channels kept for captures and ties
.. ============================================================================

===================================================
Runs p7 and p8: channels kept for captures and ties
===================================================

Run p7 made the pin channels hard keep-outs and lowered the target density
to 0.40. Legalization then failed::

    [INFO DPL-0034] Detailed placement failed on the following 914 instances:
    [ERROR DPL-0036] Detailed placement failed.

The failing cells were wire buffers that repair_design had put on straight
lines over the macro columns, up to 400 um from a legal row once the
channels were closed. A hard keep-out also removed the channel rows from the
capture registers and SRAM ties fixed there::

    [WARNING DPL-0004] Placed in rows check failed (3264).

3,264 is exactly the 736 capture registers and the 2,528 ties. Run p8 keeps
the channels as soft keep-outs, so their rows stay legal for the fixed
cells, and moves every other cell that lies in a macro column, channels
included, to the spine edge of the column before legalization. The ties are
fixed with two free sites between them for the placement padding.

Run p8 placed legally, and the floorplan check, the placed-design check and
the early sign-off run passed. Timing at the target density of 0.40 was
worse than at 0.60::

    setup WNS, slow                              -1.451
    setup TNS, slow                            -103.883
    failing setup endpoints, slow                   223
    hold WNS, fast                                0.114
    grant loop slack, slow                        1.173

The worst path runs from u_mbist.bist_active, through a buffer tree to the
test-port selects in front of every macro input, and along a chain of wire
buffers to u_bank_ring7 A_DIN[57] (10.95 ns of arrival). With the cells
spread over the north band, the selects and their data sources lie farther
from the macros. The congestion that the lower density was meant to relieve
came from nets across the macros, which the fixed ties and the moves out of
the macro columns now remove, so run p9 returns to a density of 0.60.

Run p9 (density 0.60, ties fixed, cells moved out of the macro columns)
passes the floorplan check and reads::

    setup WNS, slow                              -0.782
    setup TNS, slow                             -36.078
    failing setup endpoints, slow                   149
    hold WNS, fast                                0.114
    grant loop slack, slow                        1.311
    SRAM read slack, slow                         1.172

The worst path is still u_mbist.bist_active to the test-port selects in
front of the macro inputs (u_table_desc1 A_DIN). bist_active lives in the
south band and fans out to about 1,800 select inputs spread over both
columns. This is outside 5% of the period (-0.47 ns) and is the next fix:
a registered copy of the select in each bank wrapper, beside its macro,
with the memory test's first access delayed to match.
