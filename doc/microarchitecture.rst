.. ============================================================================
.. microarchitecture.rst : units, pipeline and internal interfaces of pxm
.. ============================================================================

======================================
PXM Subpixel Mapper: Microarchitecture
======================================

1 Units
=======

The block is one flat level, top module pxm. Each unit below is one module
in its own file under rtl/.

.. table:: Units

   ======================  =======================================================================
   Module                  Contents
   ======================  =======================================================================
   pxm                     top: ports, unit instances, reset and clock-gate wiring
   pxm_line_writer         source beats to ring words, line counts, line lengths, frame start
   pxm_desc_fetch          row-table and descriptor reads ahead of the expander, table writes
   pxm_map_expander        steps runs, one group a cycle, eight word requests and lane controls
   pxm_gather_arbiter      request registers, grant loop, bank address registers, write data
   pxm_bank                SRAM wrapper instance, MBIST input select, A_DOUT capture register
   pxm_return_xbar         tag pipeline, return registers, 8-to-8 crossbar
   pxm_reorder_queue       REORDER_DEPTH slots of eight words, landed bits, head retire
   pxm_blend               component select, blend, panel output register
   pxm_ahb_regs            AHB-Lite slave, staging register, core-side control registers, irq
   pxm_cdc_handshake       four-phase request and acknowledge with held payload
   pxm_mbist               March C- sequencer and compare for the twelve macros
   pxm_sram_1024x64        RM_IHPSG13_1P_1024x64_c2_bm_bist with its static pins tied
   pxm_clock_gate          sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK)
   pxm_sync                two-stage synchronizer
   pxm_reset_sync          core reset synchronizer with SRAM quiesce and test bypass
   ======================  =======================================================================

2 Read pipeline
===============

.. table:: Read stages

   =====  ==========================================================================
   Cycle  Action
   =====  ==========================================================================
   t      request registers, bank decode, write-first priority, lowest-port priority,
          merge compare, grant, hold or advance; bank address registers load
   t+1    address travels to the macro, sampled at the end of the cycle
   t+2    macro read, A_DOUT into the capture register in pxm_bank
   t+3    capture register to the return register of that bank
   t+4    crossbar: port p selects the return register of its granted bank and
          writes word p of its slot
   =====  ==========================================================================

Every requester port carries its own tag (valid, granted bank, slot) from t
to t+4, so a merged read fills every port that merged on it. Each word of
each slot has its own clock gate, enabled by that port's tag at t+4.

3 Internal interfaces
=====================

Word data inside the block is 60 bits (two pixels); bits 63:60 of a ring
word are written zero and are not carried past the macro.

3.1 Expander to arbiter and queue
---------------------------------

The expander offers one group a cycle. Port p = 2k is lane k's left sample
and p = 2k+1 its right sample.

.. table:: Group interface

   ==========================  =====  ===================================================
   Signal                      Width  Meaning
   ==========================  =====  ===================================================
   group_valid                 1      a group is offered
   group_ready                 1      arbiter takes it (all ports free or granted now)
   group_blank                 1      blank group: no requests, complete at allocation
   request_valid[8]            8      port p requests a word (all 8 for a non-blank group)
   request_bank[8]             8x3    bank of port p
   request_row[8]              8x10   bank row of port p
   lane_control                24     per lane k: pixel select of A (1), of B (1),
                                      component (2); group: weight (4), blank (1),
                                      sof (1), eol (1), frame end (1); stored in the slot
   queue_slot                  -      tail slot given by the queue
   queue_space                 1      fewer than REORDER_DEPTH groups unretired
   ==========================  =====  ===================================================

A group is transferred when group_valid, group_ready and queue_space are all
high. The queue then writes lane_control into its tail slot, clears the
slot's landed bits (sets them all for a blank group) and advances the tail.
The arbiter loads the request registers of a non-blank group in the same
edge. group_ready is high when every request register is empty or is granted
in this cycle, which closes the one-cycle grant loop.

3.2 Writer to arbiter
---------------------

write_valid, write_bank[3], write_row[10], write_data[60]. A write is always
granted in its cycle, and no read is granted at that bank in that cycle.

3.3 Writer and expander
-----------------------

.. table:: Line handshake

   ======================  =====  ===============================================
   Signal                  Width  Meaning
   ======================  =====  ===============================================
   lines_complete          12     complete lines of the current source frame
   line_last[8]            8x11   last pixel index (length - 1) of ring line L
   source_frame_started    1      a frame is in progress on the source side
   source_ended_early      1      the source restarted early; no further lines
   release_below           12     lines below this may be overwritten
   panel_frame_end         1      the last group of the panel frame was issued
   ======================  =====  ===============================================

The expander sets release_below to the frame base of the group that it hands
to the arbiter. At that moment every earlier group has been granted and the
group itself names no line below its frame base, so no pending read can see
an overwritten word. A row whose base jumps ahead would otherwise wait for a
line outside the writer's window, so while the expander waits for a line
with its pipeline empty and every earlier group granted, it also raises
release_below to the row's frame base.

panel_frame_end is raised once every read of the frame's last group has
been granted, not when the group is handed over, so the next frame's writes
cannot reach a bank ahead of one of those reads.

3.4 Fetch to expander
---------------------

A FIFO of run entries: descriptor (64), row base (11), first of row, last of
row, and a flag for a row with no descriptors. The fetch unit reads the row
table entry of the next row, then its descriptors, one read a cycle, into
the FIFO by credits. Table writes from the crossing go first on the table
macros.

3.5 Queue to blend
------------------

head_valid (head slot complete), head_words (8 x 60), head_control, and
head_take from the blend, which retires the head.

3.6 Return path and bank control (addition)
-------------------------------------------

This section was added with the RTL. It names the signals between the
arbiter, the banks, the crossbar, the queue and the blend, which the tables
above leave implicit. SLOT_BITS is the width of a slot number,
clog2(REORDER_DEPTH).

.. table:: Return path signals

   ==========================  ==============  ==================================================
   Signal                      Width           Meaning
   ==========================  ==============  ==================================================
   tag_valid[8]                8               port p is granted in this cycle (cycle t)
   tag_bank[8]                 8x3             bank of port p
   tag_slot[8]                 8xSLOT_BITS     slot of port p
   bank_men, bank_wen,         8 each          enables of the ring banks, registered at the end
   bank_ren                                    of cycle t
   bank_addr[8]                8x10            row of each ring bank, registered with the enables
   bank_din                    60              write data register shared by the ring banks
   land_valid[8]               8               port p writes its slot word in this cycle (t+4)
   land_slot[8]                8xSLOT_BITS     slot written by port p
   land_data[8]                8x60            word written by port p
   frame_done                  1               one-cycle pulse after the frame-end group was
                                               taken by the panel; sets IRQ_STATUS.FRAME_DONE
   ==========================  ==============  ==================================================

Each bank gates A_MEN and A_WEN at the macro pins with hold_n, the second
stage of the core reset synchronizer, after the select between the
functional and the memory-test inputs. This gives the quiesce at edge 2 of
Section 2.2 of the interface specification for all twelve macros and both
sources. A bank registers A_MEN and A_REN at the edge at which the macro
samples them, and its capture register loads A_DOUT one edge later. A read
whose inputs are registered at edge k is therefore held in the capture
register from edge k+2.

Each bank registers its own copy of the memory-test select beside its
macro, loaded from the sequencer's select of the next cycle. A single select
register drove about 1,800 select inputs across both macro columns and
missed setup at placement by 0.78 ns. The copies turn to the test port one
cycle after a test starts, so the sequencer issues its first access one
cycle after the start, and they fall with the sequencer's own state at the
end of the test. The copies carry the keep attribute, since synthesis would
otherwise merge the twelve equal registers.
