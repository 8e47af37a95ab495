# ============================================================================
# detail_route.tcl : detailed route, antenna repair and DRC count
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 5_1_grt.odb
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
}

# Violations in the router's report, one 'violation type' line each
proc drc_count {path} {
    set count 0
    set report [open $path]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $report
    return $count
}

# ============================================================================
# Detailed route
# ============================================================================
# The thread count comes from the command line (openroad -threads), and the
# layers, Metal2 to Metal5, from set_layers in common.tcl. The router's
# default of 64 iterations would run for hours on a few markers it cannot
# clear: in run r1 the count fell to 13 by iteration 17 and stayed there
# (signal vias against the Metal5 straps and Metal4 supply pins at the top
# edges of the two lower table macros). The repair stage routes again.
set route_args [list \
    -output_drc           $reports_dir/5_2_route_drc.rpt \
    -output_maze          $results_dir/5_2_maze.log \
    -drc_report_iter_step 5 \
    -droute_end_iter      17 \
    -verbose              1]
detailed_route {*}$route_args

# ============================================================================
# Antennas
# ============================================================================
# Each repair needs another routing pass over the nets it touched. After
# detailed routing the repair takes one iteration (GRT-0121). In run r1 the
# three passes (140, 8 and 4 nets) each cost a bounded route of 25 to 42
# minutes whose count held from about the fifth iteration on, so a pass
# routes for at most 10 iterations.
set antenna_route_args [dict replace $route_args -droute_end_iter 10]
set antenna_passes 0
while {[check_antennas] > 0 && $antenna_passes < 3} {
    incr antenna_passes
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route {*}$antenna_route_args
}
set antenna_nets [check_antennas -report_file $reports_dir/5_2_antennas.txt]
global_connect

set drc_markers [drc_count $reports_dir/5_2_route_drc.rpt]
set summary [open $reports_dir/5_2_route_summary.txt w]
puts $summary [format "%-26s %8d" "antenna repair passes" $antenna_passes]
puts $summary [format "%-26s %8d" "nets with antenna faults" $antenna_nets]
puts $summary [format "%-26s %8d" "router DRC markers" $drc_markers]
close $summary
puts "antenna passes $antenna_passes, antenna nets $antenna_nets, DRC markers $drc_markers"

if {![design_is_routed]} {
    error "nets left unrouted"
}
save_stage 5_2_route.odb
