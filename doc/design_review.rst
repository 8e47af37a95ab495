.. ============================================================================
.. design_review.rst : faults found in the plan and their cover
.. ============================================================================

=====================================
PXM Subpixel Mapper: Design Review
=====================================

1 Scope
=======

The first set of findings below comes from the design review of the plan
(Design Review, Sections R1 to R10), which worked concrete cases through it.
A second set was found later by reading the plan against the requirements.
Each finding has a failing case, a severity, the fix that the specification
now carries, and the run or check that covers it. Where a cover has not run
yet, the row says so.

2 Findings of the first review
==============================

The table below lists the faults found in the first review.

.. table:: First review

   ====  =========================================  ========  ===========================================  ==========================================
   Id    Failing case                               Severity  Fix                                          Cover
   ====  =========================================  ========  ===========================================  ==========================================
   R1    At 1:1 scale seven of a group's eight      serious   Every requester port carries its own tag     Murphi merge model; bench run
         requests name one word. A merged read                (valid, bank, slot) through the five read    ``test=workload`` checked against the
         returned with one tag, six ports never               stages; each crossbar output selects the     model's row signatures
         filled and the queue stopped.                        return register of its own granted bank.
   R2    A blank group completed ahead of an        serious   The queue is a FIFO in allocation order;     Murphi merge model; ``test=order`` (blank
         older group that lost a read, and with               only the head retires, and a slot is         runs behind lost reads, pnl_ready low
         the panel stalled the head slot was                  allocated only while fewer than              for 40 cycles); the R2 fault fails seven
         reallocated before it was read.                      REORDER_DEPTH groups are unretired.          runs (test plan, Section 4.1)
   R3    Depth chosen by cell count alone could     serious   REORDER_DEPTH is the depth nearest 31,000    Model rate at depths 12, 16 and 24
         give 12, where the rate may fall below               cells among those that sustain 3.0 with a    (``make model-rate``); FIGURE
         3.0.                                                 stated margin.                               sustained_rate of ``test=workload``
   R4    One clock gate a slot reloaded words       serious   Each word of each slot has its own clock     Open in part: late landings occur in
         that had landed a cycle earlier.                     gate, opened by that port's tag at t+4.      every run and every word is checked, but
                                                                                                           the R4 fault changes no port of this
                                                                                                           design, so every run passes with it
                                                                                                           (test plan, Section 4.2)
   R5    An AHB transfer in the first cycle after   serious   fabric_rst_n is HRESETn, released            Bench runs ``test=fabric_reset`` (access
         fabric reset was answered by a slave                 synchronously, and used without a            in the first cycle after release) and
         still held in reset.                                 synchronizer.                                ``test=core_reset`` (1 to 8 cycles after)
   R6    The right neighbour of a line's last       serious   The writer records each line's length and    Bench run ``test=badtable`` (line end
         pixel lies in a word that is never                   the expander clamps the right sample to      with weight 8); gate simulation from
         written.                                             the last pixel.                              random starts (sign-off gatesim)
   R7    A descriptor rewritten in two 32-bit       serious   The low word waits in a staging register;    Bench run ``test=rewrite``: every fetched
         writes could be fetched half old, half               the entry commits in one crossing and one    entry whole old or whole new, pnl_eol on
         new, and a bad table could move pnl_eol.             SRAM write; every row is ROW_GROUPS long.    the row length; ``test=crossing``
   R8    Ring pair B was 2.92 um shorter than two   minor     Each pair region holds two macros and the    Floorplan check in CI
         macros and the channel.                              channel (now 1,035 to 1,870 um and 1,890     (scripts/check_floorplan.tcl)
                                                              to 2,725 um for pairs B and A).
   R9    Only the address pins' SRAM figures were   minor     Every pin group quoted; A_BM tied high;      Routed hold at slow and fast; hold-buffer
         quoted; A_DIN needs 1.05 ns of hold.                 delay cells budgeted at 1.5% of cell area.   share script
   R10   The stage at which utilization is held     minor     Held at 50% on the routed base database;     Utilization script on the routed
         was not stated.                                      outline fixed from the measured area.        database
   ====  =========================================  ========  ===========================================  ==========================================

3 Findings of the second review
===============================

The cases below were found by reading the plan. Each held for the plan and
is fixed in the specification.

.. table:: Second review

   ====  =========================================  ========  ===========================================  ==========================================
   Id    Failing case                               Severity  Fix                                          Cover
   ====  =========================================  ========  ===========================================  ==========================================
   S1    An asynchronous core reset that falls      serious   core_rst_n is synchronized; SRAM enables     Bench core reset swept over the cycles of
         just before a macro clock edge can let               drop at the second edge and the logic is     a table write
         the macro sample a half-cleared address              reset at the third. Macro input registers
         with A_MEN and A_WEN high, overwriting               have no asynchronous reset.
         another table entry.
   S2    A row naming an unavailable source line    serious   Lines below the frame base are released.     Bench bad-table run; Murphi line
         (a line the ring can never hold, or one              A run naming a released line, a line more    handshake model
         beyond the frame) waits forever.                     than six above the frame base, or a line
                                                              outside the frame is blank.
   S3    After a core reset or an early src_sof     serious   After reset the writer discards beats        Bench reset and early src_sof runs
         the source and panel frames stay                     until src_sof; an early src_sof is held,
         misaligned, or the ring fills and                    the rest of the panel frame is blank, and
         src_ready stays low forever.                         both line counts restart.
   S4    A fabric reset during a table write        serious   The crossing's address, data and command     Bench fabric reset swept over the cycles
         clears the crossing payload while the                are held without reset; a request is         of a table write
         core samples it, committing a mixed or               performed whole or not at all.
         zeroed entry.
   ====  =========================================  ========  ===========================================  ==========================================
