.. ============================================================================
.. place_p1_head_select.rst : first placement of the full RTL
.. ============================================================================

=======================================
Run p1: first placement of the full RTL
=======================================

The first full RTL (REORDER_DEPTH 16) was synthesized with ABC_AREA = 1 and
placed without timing repair. Synthesis gave 46,771 cells, 39,638 without
ABC buffers, against the estimate of 31,000.

The worst setup path ran from the reorder queue's head pointer into the
blend's first stage, 15.4 ns of arrival, most of it in buffer trees that
repair_design built on the head-select nets::

    u_queue.head_q[4] -> u_blend.s1_b_q[5]          slack -6.819 ns (slow)
    u_arbiter.row_q[16] -> u_arbiter.valid_q[2]     slack +0.822 ns (grant loop)
    u_bank_ring1 A_DOUT[11] -> capture register     slack +1.172 ns (SRAM read)
    u_arbiter.bank_din[45] -> u_bank_ring0 A_DIN    hold  -0.008 ns (fast)

Two changes followed. repair_timing now runs at placement (a trial on this
database took WNS to -1.79 ns in 63 s). The queue's head pointer became
one-hot in the RTL, which removed about 1,550 cells at depth 16 and shortened
the head select.

.. table:: Before and after

   ================================  ==========  ==========
   Figure                            p1          p3
   ================================  ==========  ==========
   setup WNS, slow (ns)              -6.819      -1.773
   setup TNS, slow (ns)              -830.5      -2.742
   cells without ABC buffers         39,638      34,826
   ================================  ==========  ==========

Run p3 also carries REORDER_DEPTH 12 (see the commit that set it).
