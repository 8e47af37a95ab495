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
A second set was found later by reading the plan against the requirements,
and a third by the review of the outline fixed at RTL freeze (Section 4).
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
   R4    One clock gate a slot reloaded words       serious   Each word of each slot has its own clock     Assertion pxm_queue_word_check, a word
         that had landed a cycle earlier.                     gate, opened by that port's tag at t+4.      loads once between allocation and
                                                                                                           retirement; the R4 fault fails
                                                                                                           every run of the internal checks
                                                                                                           (test plan, Sections 4.2 and 5)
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

4 Findings of the outline review
================================

The outline of 2,460 x 3,690 um, its floorplan, grid and clock plan were
reviewed against the requirements before the runs on it, by working cases
through plan Sections 1 to 3 with the kit's LEF and Liberty figures. The
review also found the die, core, spine width, macro stack, spine routing
capacity (at most 42% of the Metal2 and Metal4 tracks), north edge pin
groups, TopMetal1 strap positions, read-stage budget and macro input hold
figures sound. Three findings did not hold for the flow as built, and the
table gives the reason in place of a fix.

.. table:: Outline review

   ====  =========================================  ========  ===========================================  ==========================================
   Id    Failing case                               Severity  Fix                                          Cover
   ====  =========================================  ========  ===========================================  ==========================================
   O1    The mouth count of about 300 nets leaves   serious   The clock-tree stage merges up to eight      Floorplan check (channel contents, every
         out 208 tied static pins a macro. With               neighbouring tied pins of one macro edge     tie beside an SRAM pin); global-route
         one tie a pin, placed outside the                    onto one tie in the channel row at their     overflow at the mouths (0 in runs r8
         channel, a mouth carries 738 nets against            middle. The plan now counts the tied pins.   and r9; the run of record on the new
         666 tracks on Metal3 and Metal5.                                                                  outline)
   O2    Most VDD! pins reach only 38.8 um from     serious   None needed: the VDD straps repeat every     Floorplan check: every Metal4 supply
         the pin edge. With same-net Metal5 straps            30.24 um, and every Metal4 supply shape of   shape of every macro is crossed by a
         60.48 um apart, eight macros would have              every macro is crossed by a strap of its     strap of its net; seen failing on a
         no strap over them.                                  net (0 of 200 bare a macro, commit 373770d)  database with two straps removed
   O3    At REORDER_DEPTH 16 the outline reads      serious   None needed: depth 12 sustains 3.671 in      ``make model-rate``; FIGURE
         52.3%, and no larger die meets the area              the model and 3.664 in the bench (finding    sustained_rate of ``test=workload``
         goal.                                                R3), so depth 16 is not built.
   O4    The north band's units need about          minor     The plan says that the placer spreads the    Placement picture and density of the
         0.75 mm2 routed, 97% of the band's                   band's logic over its full width and down    run of record
         spine-wide part, so the logic cannot                 the spine, with the expander and fetch
         stay in the spine.                                   beside the table pair.
   O5    A placed database at 48.2% lies outside    minor     The plan gives two bounds: a placed          Floorplan check (placed, 48.20% at
         the one-point band.                                  database below 50%, a routed one within      commit 373770d); utilization check on
                                                              49% to 51%.                                  the final database
   O6    The plan puts clock buffers in the pin     minor     The channel keep-out is soft. Cells wired    Floorplan check (5 to 14 other cells a
         channels, where only capture registers               to an SRAM pin or a capture register stay,   channel of about 600, commit 373770d);
         may stand.                                           and other cells may take up to 10% of a      clock-slew check
                                                              channel's cells.
   O7    With 5% OCV on both trees and about 3 ns   minor     The plan gives the insertion delay and the   Sign-off hold at the macro inputs, both
         of unshared insertion, the smallest                  lead after derating, and budgets the hold    corners; hold-cell share
         leads (0.20 ns slow, 0.09 ns fast) turn              cells at the macro inputs for the full
         into about -0.08 and -0.04 ns.                       requirement.
   O8    The block takes the whole 3% static IR     minor     The integration notes give the block's own   Sign-off static IR drop
         drop, which the chip's drop adds to.                 drop and leave the rest of the 3% to the
                                                              chip.
   O9    Pin pitches of 4.8 and 1.68 um are off     minor     None needed: the floorplan makes tracks at   Floorplan check (pin sides and order);
         the kit's tracks, and 119 AHB-group pins             0.48 um across and 0.42 um up on Metal1 to   pins stage
         need 198 um of the 180 um south band.                Metal5, so the pitches are 10 and 4 tracks;
                                                              the fabric group has 103 pins (171.4 um).
                                                              The plan states both.
   O10   The pdn stage's 62 strap spans along the   minor     The count is of both nets: each 160 um       pdn stage log; the stage fails when no
         channels disagree with five straps a                 channel is crossed by five or six straps of  strap crosses a channel
         channel.                                             each net. The plan says so.
   O11   The SRAM's fast view is at -55 C, the      minor     The plan notes the mix at its fast-corner    None beyond sign-off, which reads the
         cells' at -40 C, so fast-corner lead and             figures.                                     same views
         hold figures mix two temperatures.
   ====  =========================================  ========  ===========================================  ==========================================
