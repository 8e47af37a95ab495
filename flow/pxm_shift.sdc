# ============================================================================
# pxm_shift.sdc : scan-shift constraints of pxm
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================
# Both clocks shift at 25 MHz.
create_clock -name core_clk   -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.40 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold  0.04 [get_clocks {core_clk fabric_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================
# Shift holds both scan controls high: every scan flop takes its scan input,
# every clock gate is open and core_rst_n bypasses its synchronizer.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port electrical environment
# ============================================================================
set clock_ports [get_ports {core_clk fabric_clk}]
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]

# SRAM read data: 64 fF on each A_DOUT pin of the twelve macros, the
# memory's own limit. Its Liberty writes that limit as 6.4e-14 in a library
# whose unit is the pF, so sign-off holds these pins to this figure instead
# ([[timing.macro_pin]]).
set_max_capacitance 0.064 [get_pins {u_bank_*.u_sram.u_macro/A_DOUT* u_table_*.u_sram.u_macro/A_DOUT*}]

# ============================================================================
# core_clk interfaces
# ============================================================================
# Every port is budgeted a quarter of the shift period each way.
set core_arrival [at_mean_arrival core_clk]
set quarter      [expr {40.0 / 4.0}]

set core_inputs  [get_ports {src_valid src_data[*] src_sof src_eol pnl_ready bist_start core_rst_n
                             test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                             scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {src_ready pnl_valid pnl_data[*] pnl_sof pnl_eol bist_done bist_fail
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_arrival -max $quarter $core_inputs
set_input_delay  {*}$core_arrival -min 0.0      $core_inputs
set_output_delay {*}$core_arrival -max $quarter $core_outputs
set_output_delay {*}$core_arrival -min 0.0      $core_outputs

# ============================================================================
# fabric_clk interfaces
# ============================================================================
set fabric_arrival [at_mean_arrival fabric_clk]

set fabric_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                               ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]
                               fabric_rst_n scan_in[7]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq scan_out[7]}]
set_input_delay  {*}$fabric_arrival -max $quarter $fabric_inputs
set_input_delay  {*}$fabric_arrival -min 0.0      $fabric_inputs
set_output_delay {*}$fabric_arrival -max $quarter $fabric_outputs
set_output_delay {*}$fabric_arrival -min 0.0      $fabric_outputs

# scan_en feeds both domains.
set_input_delay {*}$fabric_arrival -max $quarter -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_arrival -min 0.0      -add_delay [get_ports scan_en]

# ============================================================================
# Clock-domain crossings
# ============================================================================
set core_sync_inputs   [get_pins {u_regs.u_crossing.u_request_sync.stage1_q*/D}]
set fabric_sync_inputs [get_pins {u_regs.u_crossing.u_acknowledge_sync.stage1_q*/D
                                  u_regs.u_crossing.u_core_reset_sync.stage1_q*/D
                                  u_regs.u_irq_sync.stage1_q*/D}]
set request_payload    [get_cells {u_regs.u_crossing.core_command* u_regs.u_crossing.core_address*
                                   u_regs.u_crossing.core_wdata*}]
set response_payload   [get_cells {u_regs.u_crossing.rdata*}]

# The access request is a level held until acknowledged and is sampled by a
# two-stage synchronizer. One core period bounds its skew to the payload.
set_max_delay 9.434 -ignore_clock_latency -from [get_clocks fabric_clk] -to $core_sync_inputs
# The synchronizer resolves the hold relation of the request.
set_false_path -hold -from [get_clocks fabric_clk] -to $core_sync_inputs

# Command, address and write data are loaded with the request and held until
# the acknowledge. The core reads them two edges after the request arrives,
# so one core period is the most they may take.
set_max_delay 9.434 -ignore_clock_latency -from $request_payload -to [get_clocks core_clk]
# The held payload is stable whenever the core samples it.
set_false_path -hold -from $request_payload -to [get_clocks core_clk]

# Acknowledge, core-running status and interrupt are levels sampled by
# two-stage synchronizers in the fabric domain, bounded to one fabric period.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_sync_inputs
# The synchronizers resolve the hold relation of these levels.
set_false_path -hold -from [get_clocks core_clk] -to $fabric_sync_inputs

# Read data is held while the acknowledge is high, and the fabric side reads
# it two edges after the acknowledge arrives: one fabric period at most.
set_max_delay 13.333 -ignore_clock_latency -from $response_payload -to [get_clocks fabric_clk]
# The held read data is stable whenever the fabric side samples it.
set_false_path -hold -from $response_payload -to [get_clocks fabric_clk]
