# ============================================================================
# global_route.tcl : global route, repair at both corners, antennas
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing_report.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/route_checks.tcl

set ::clock_tree_built 1
load_stage 4_cts.odb

# Shift paths stay in hold repair (cts.tcl).
repair_view
set_placement_padding -global -left 1 -right 1

# Route, and stop with the congestion map unless the overflow is a few
# gcells. After 100 iterations the p10 tree kept 3 gcells over by one track
# at the mouth of the east table channel, which the detailed router takes up,
# so up to ten such gcells are let through and counted. The router prints
# its final congestion table only with -verbose on an incremental route,
# and writes the report file only when overflow is left, so the count comes
# from the table (route_checks.tcl).
set overflow_limit 10

proc route_or_stop {report args} {
    global overflow_limit
    file delete $report
    tee -variable output [list global_route -allow_congestion -congestion_report_file $report -verbose {*}$args]
    set overflow [route_overflow $output $report]
    puts "global route overflow: $overflow gcells ($report)"
    if {$overflow > $overflow_limit} {
        save_stage 5_1_grt_failed.odb
        error "global route left $overflow overflowed gcells, see $report"
    }
    return $overflow
}

# ============================================================================
# Global route
# ============================================================================
# Signals stay on Metal2 to Metal5 (set_layers in common.tcl). The
# adjustments hold back capacity where the cell pins and rails crowd the
# lower layers, which keeps detailed routing short. Every pin channel carries
# about 250 nets along it to the spine (capture outputs, test-port data,
# addresses and enables of two macros), on Metal3 and Metal5. With 0.65 on
# Metal2 and 0.3 on Metal3 the channel mouths still overflowed by one or two
# tracks a gcell after 8 iterations (855 gcells, run r1 of the p10 tree);
# 0.5 and 0.2 left 121, and 3 after 100 iterations. Metal3 carries those,
# so it keeps 0.15. Metal5 has no cell pins, and its straps are blockages
# already, so it keeps its whole capacity.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

pin_access
set overflow [route_or_stop $reports_dir/5_1_congestion.rpt -congestion_iterations 100]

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
# Slew and capacitance are left to the repair on extracted parasitics
# (eco.tcl). With global-route parasitics repair_design took about a minute
# for every thousand nets here, over an hour for the block, against two
# minutes with placement parasitics. The router tracks every net that the repairs
# change from -start_incremental on.
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
repair_timing -hold  -hold_margin  0.05 -verbose
detailed_placement
set overflow [route_or_stop $reports_dir/5_1_congestion_timing.rpt -end_incremental]

# ============================================================================
# Antennas
# ============================================================================
# A diode costs another detailed route later, so the margin is taken here.
# With 30% the detailed route still left 140 nets over the ratio (run r1).
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
check_placement -verbose
check_antennas -report_file $reports_dir/5_1_antennas.txt
global_connect

estimate_parasitics -global_routing
timing_summary $reports_dir/5_1_timing.txt "global route repaired"
clock_report $reports_dir/5_1_clock_tree.txt

set summary [open $reports_dir/5_1_route_summary.txt w]
puts $summary [format "%-26s %8d" "overflowed gcells" $overflow]
close $summary
save_stage 5_1_grt.odb
