.. ============================================================================
.. place_p10.rst : memory-test select registered in each bank
.. ============================================================================

=====================================================
Run p10: memory-test select registered in each bank
=====================================================

Runs p8 and p9 were limited by one path class. The memory-test select
u_mbist.bist_active stood in the south band and drove about 1,800 select
inputs in front of the macro pins of all twelve banks, through a buffer tree
and wire buffers up to 2 mm long.

The RTL now keeps a registered copy of the select in each bank wrapper
(pxm_bank bist_select_q), loaded from the sequencer's select of the next
cycle, so that each copy equals the sequencer's own state from the cycle
after the start and falls with it at the end. The copy rises one cycle after
the test starts, so the sequencer's first access now comes one cycle later.
The memory test takes one cycle more, and the bench's memory-test run
passes unchanged (signoff --only lock,design,bench, build/benchB). The keep
attribute on the copies stops synthesis from merging the twelve equal
registers back into one.

The cell count rose from 35,246 to 36,093. The eight ring banks share one
write-data bus, and synthesis had merged their eight equal 60-bit test-port
data selects into one. With a select of its own, each bank now has its own
data select beside its macro.

Run p10 is the committed flow on this RTL, with the same scripts and
settings as p9::

    setup WNS, slow                              -0.095
    setup TNS, slow                              -0.668
    failing setup endpoints, slow                    13
    hold WNS, fast                               -0.011
    grant loop slack, slow                        1.319
    SRAM read slack, slow                         1.172

The setup figure is within 5% of the period (-0.47 ns). The worst path now
runs from u_arbiter.row_q[15] to u_queue.slot[0].landed_q[2] (8.88 ns of
arrival). A sg13g2_buf_4 drives 0.47 pF of wire into a buf_1 that takes
1.14 ns, so this is a buffering fault of placement repair, which the clock-tree
stage's repair takes up. The floorplan check, the placed-design checks in
both modes and the early sign-off run (sdc 23, constrained 19, exceptions 3
items) pass on this database.
