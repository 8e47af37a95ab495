# ============================================================================
# global_route.tcl : global route, repair at both corners, antennas
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing_report.tcl
source $flow_dir/clock_report.tcl

set ::clock_tree_built 1
load_stage 4_cts.odb

# Shift paths stay in hold repair (cts.tcl).
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_placement_padding -global -left 1 -right 1

# Route within the remaining capacity, or stop with the congestion map
proc route_or_stop {args} {
    global reports_dir
    if {[catch {global_route {*}$args} message]} {
        save_stage 5_1_grt_failed.odb
        error "global route left overflow ($message), see $reports_dir/5_1_congestion.rpt"
    }
}

# ============================================================================
# Global route
# ============================================================================
# Signals stay on Metal2 to Metal5 (set_layers in common.tcl). The
# adjustments hold back capacity where the cell pins and rails crowd the
# lower layers, which keeps detailed routing short. Metal3 keeps 0.3 rather
# than 0.5: it carries the channel buses to the spine, and at 0.5 the same
# database left 58,000 gcell overflows after 20 iterations against 33,000.
# Metal5 has no cell pins, and its straps are blockages already, so it keeps
# its whole capacity: the last overflow sat at the mouths of the ring pair B
# channels, where only Metal3 and Metal5 run across.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

pin_access
route_or_stop -congestion_iterations 100 -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
timing_summary $reports_dir/5_1_timing_routed.txt "global route"

# ============================================================================
# Macro clock lead with routed parasitics
# ============================================================================
# cts.tcl sets the lead with placement parasitics. With global-route
# parasitics the register tree came out 0.2 ns faster and the macro branch
# 0.2 ns slower, so the lead fell from 0.45 ns to about 0. Taking delay
# buffers out here crashed remove_buffers inside incremental routing
# (GlobalRouter::removeNet), so the stage reports the lead and leaves it.
set lead [macro_lead slow]
puts [format "macro clock lead with global-route parasitics: %.3f ns" $lead]
if {$lead < 0.35} {
    puts [format "WARNING macro clock lead %.3f ns is short of 0.5 ns at the slow corner" $lead]
}

# ============================================================================
# Repair with global-route parasitics
# ============================================================================
repair_design -verbose
global_route -start_incremental
detailed_placement
route_or_stop -end_incremental -congestion_report_file $reports_dir/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
repair_timing -hold  -hold_margin  0.05 -verbose
global_route -start_incremental
detailed_placement
route_or_stop -end_incremental -congestion_report_file $reports_dir/5_1_congestion_timing.rpt

# ============================================================================
# Antennas
# ============================================================================
# A diode costs another detailed route later, so the margin is taken here.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports_dir/5_1_antennas.txt
global_connect

estimate_parasitics -global_routing
timing_summary $reports_dir/5_1_timing.txt "global route repaired"
clock_report $reports_dir/5_1_clock_tree.txt

save_stage 5_1_grt.odb
