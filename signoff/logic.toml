# ============================================================================
# logic.toml : crossings, allowances and scan of the pxm level
# ============================================================================

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "The slave treats every transfer as a single access (interface specification, Section 3.1), so burst type, protection and lock are accepted and ignored, and only HTRANS[1] is decoded to tell an active transfer from IDLE or BUSY."

# ============================================================================
# Core reset
# ============================================================================
# In test mode core_rst_n bypasses the synchronizer and resets the core
# directly, so the entry covers the functional mode only.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset_sync.u_sync.stage1_q"]
modes  = ["func"]
reason = "core_rst_n is asynchronous (interface specification, Section 2.2). Its assertion and release both pass the two-stage pxm_sync in pxm_reset_sync, whose second stage gives hold_n for the SRAM quiesce and whose third register gives the core reset_n."

# ============================================================================
# Register and table access handshake
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_crossing.request_q"]
to     = ["u_regs.u_crossing.u_request_sync.stage1_q"]
reason = "The access request of the four-phase handshake in pxm_cdc_handshake is a fabric_clk level, held until the acknowledge is seen, and enters the core through the two-stage pxm_sync u_request_sync."

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_crossing.acknowledge_q"]
to     = ["u_regs.u_crossing.u_acknowledge_sync.stage1_q"]
reason = "The acknowledge is a core_clk level that stays high until the synchronized request falls, and enters the fabric domain through the two-stage pxm_sync u_acknowledge_sync."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_crossing.core_command", "u_regs.u_crossing.core_address", "u_regs.u_crossing.core_wdata"]
reason = "Command, address and write data are loaded through u_payload_gate at the fabric_clk edge that raises the request, and have no reset, so they change only when a new request starts after the acknowledge has fallen. Every core-side use is enabled by core_request, the output of u_request_sync with the acknowledge low."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_crossing.rdata"]
to     = ["u_regs.ahb_hrdata"]
reason = "The read response is loaded through u_response_gate at the core_clk edge that raises the acknowledge and is held while the acknowledge is high. HRDATA loads it through u_read_gate only when crossing_done, which takes the output of u_acknowledge_sync, is high."

# ============================================================================
# Core status and interrupt
# ============================================================================
# Synthesis merges core_running_q with the line writer's equal running flag
# and names the flop after the writer. The entry takes the output net, which
# keeps the handshake's name.
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_crossing.core_running_q"]
to     = ["u_regs.u_crossing.u_core_reset_sync.stage1_q"]
reason = "core_running_q is a core_clk register that the core reset clears and that is set otherwise. The fabric side sees the core in reset through the two-stage pxm_sync u_core_reset_sync, not through the reset net (interface specification, Section 2.2)."

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.irq_pending_q"]
to     = ["u_regs.u_irq_sync.stage1_q"]
reason = "irq_pending_q is the registered OR of IRQ_STATUS and IRQ_ENABLE in the core domain, a level that is passed through the two-stage pxm_sync u_irq_sync and a register in the fabric domain (interface specification, Section 7.2)."

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "The flops are swapped for scan flops in flow/scan_replace.tcl and stitched into eight chains in flow/scan_stitch.tcl, after synthesis. The RTL reads scan_in nowhere and ties scan_out low, and functional mode holds scan_en at 0."
