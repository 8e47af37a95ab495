.. ============================================================================
.. place_p3_src_ready.rst : a port-to-port path through the line writer
.. ============================================================================

==============================================
Run p3: a port-to-port path through the writer
==============================================

With repair at placement and REORDER_DEPTH 12, all but 22 endpoints met
timing. The worst path ran from one port to another::

    3.800  3.800 v input external delay
           3.811 v src_sof (in)
    ...    5.707 ^ _58905_/Y (sg13g2_inv_4)
           6.533 ^ wire12256/X (sg13g2_buf_16)
           7.127 ^ src_ready (out)
    required 5.354 (9.434 - 0.280 uncertainty - 3.800 output delay)
    slack   -1.773

src_ready depended on src_sof in the same cycle, because a frame-start beat
is held while the panel frame is still out. The 3.8 ns input and output
budgets leave 1.55 ns for such a path, so no placement can close it. The
line writer now takes beats into a two-beat input buffer and drives
src_ready from a register; the frame rules act on the buffer's head. The
specification states that up to two beats are accepted after the first one
that waits. The bench passed unchanged.

.. table:: Before and after

   ================================  ==========  ==========
   Figure                            p3          p6
   ================================  ==========  ==========
   setup WNS, slow (ns)              -1.773      -0.143
   worst endpoint                    src_ready   u_expander.run_remaining[4]
   grant loop slack (ns)             +1.774      +1.332
   SRAM read slack (ns)              +1.172      +1.172
   ================================  ==========  ==========
