# ============================================================================
# production_round.tcl : one round of the production ECO
# ============================================================================

# Run by production.tcl, one session a round, with the variables of
# flow/slew_round.tcl, PXM_FULL_ROUTE and PXM_MARKERS (the router report of
# the round before). A round extracts the database, repairs setup and hold
# on the extraction where either misses, strengthens the driver of every
# net over its repair target, repairs setup and hold again, and legalizes
# only the changed cells.
#
# With PXM_FULL_ROUTE 1 every signal net is then routed again from a new
# global route, as in the base revision's routing stages. The first round
# changes about 2,000 to 3,000 nets, most of them at the channel mouths, and
# routed incrementally around the kept wires it ended with markers that the
# router could not clear (runs x1, x2, x7, x9 and x10). New cells change
# every mask from the base layers up, so a full signal route costs no mask
# that the ECO did not already change. Later rounds change a few nets and
# route only those. Setup repair skips rebuffering, which stopped a base
# ECO round with RSZ-0074 on guides of an earlier route.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/timing_report.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/slew_repair.tcl
source $flow_dir/route_checks.tcl

foreach name {PXM_IN PXM_OUT PXM_SDC PXM_SLEW_LIMIT PXM_PREFIX PXM_REPAIR PXM_FULL_ROUTE} {
    if {![info exists ::env($name)]} { error "production_round.tcl needs $name" }
}
set prefix     $::env(PXM_PREFIX)
set full_route $::env(PXM_FULL_ROUTE)

set ::clock_tree_built 1
read_views
read_db $::env(PXM_IN)
set_cell_limits
read_sdc $::env(PXM_SDC)
source $platform_dir/setRC.tcl
set_estimates
set_layers
repair_view
set block [ord::get_db_block]

# Fill comes out before the parasitics are read: removed after, it stopped
# insert_buffer with EST-0104.
remove_fillers

# Standard cells as the round found them, for the ECO's allowance
set cells [open ${prefix}_cells.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    puts $cells [list [$inst getName] {*}[$inst getLocation] \
        [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]]
}
close $cells

# ============================================================================
# Limits
# ============================================================================
# The margin covers the new wires, which are estimated until routed.
set slew_limit   $::env(PXM_SLEW_LIMIT)
set slew_margin  0.12
set slew_target  [expr {$slew_limit * (1.0 - $slew_margin)}]
set macro_limit  [liberty_slew_floor [sram_liberty slow_1p08V_125C]]
set macro_target [expr {$macro_limit * (1.0 - $slew_margin)}]
puts "repair below $slew_target ns on core nets and $macro_target ns at SRAM inputs"

# ============================================================================
# Extracted parasitics
# ============================================================================
stamp_time "extraction"
exec env PXM_ODB=$::env(PXM_IN) PXM_SPEF=$prefix.spef \
    openroad -exit -no_init -threads [thread_count] $flow_dir/extract_db.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
read_corners [list slow ${prefix}_slow.spef fast ${prefix}_fast.spef]

set over_limit  [slew_violations $slew_limit $slew_limit ${prefix}_slew_limit.rpt]
set over_target [concat [slew_violations $slew_target $slew_limit ${prefix}_slew_target.rpt] \
                     [macro_violations $macro_target]]
set hold_slack  [worst_slack -corner fast -min]
set setup_slack [worst_slack -corner slow -max]
set counts [open $prefix.counts w]
puts $counts "over_limit [expr {[llength $over_limit] / 3}]"
puts $counts "over_target [expr {[llength $over_target] / 3}]"
puts $counts "hold_slack $hold_slack"
puts $counts "setup_slack $setup_slack"
close $counts
puts "[expr {[llength $over_limit] / 3}] pins over their limits, [expr {[llength $over_target] / 3}] over the repair targets"
timing_summary ${prefix}_timing.txt "extracted, [file tail $::env(PXM_IN)]"

# A round that finds no pin over its target still repairs when setup or
# hold misses on the extraction.
if {!$::env(PXM_REPAIR) || ([llength $over_target] == 0 && $hold_slack >= 0 && $setup_slack >= 0)} {
    stamp_time "done, no repair"
    exit
}

set net_before  [net_signatures $block]
set cell_before [cell_signatures $block]
if {!$full_route} {
    global_route -start_incremental
}

# ============================================================================
# Setup and hold on the extraction
# ============================================================================
# The placement estimate of the later repair read four scan-data paths at
# over +0.05 ns that the extraction, like sign-off, read at -0.015 ns
# (run x3), so hold is repaired first on the extracted parasitics. Setup is
# too: the full signal route of the first round changes every wire, and a
# path that the estimate read as met can miss on the routed wires. As in
# the base revision's later ECO rounds, only sizes change here.
if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_buffering -verbose
}
if {$hold_slack < 0} {
    repair_timing -hold -hold_margin 0.05 -verbose
}

# ============================================================================
# Stronger drivers
# ============================================================================
set families [family_sizes]
set worst_of [violating_nets $over_target]
set log [open ${prefix}_fixes.txt w]
dict for {name entry} $worst_of {
    lassign $entry ratio sta_net
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        set action "clock net, left to the tree"
    } elseif {[catch {strengthen $net $sta_net $ratio $families sg13g2_buf_4} action]} {
        # A resize leaves its nets' parasitics stale, and the next
        # insert_buffer then stopped with EST-0104 (run x3, second round).
        # The estimate is made again and the net strengthened once more.
        if {![string match "*EST-0104*" $action]} { error $action $::errorInfo }
        estimate_parasitics -placement
        set action [strengthen $net $sta_net $ratio $families sg13g2_buf_4]
    }
    puts $log [format "%-60s %6.3f  %s" $name $ratio $action]
}
close $log
puts "[dict size $worst_of] nets strengthened"

# The new drivers load their own inputs more, and the inserted buffers
# lengthen their paths: setup and hold are repaired to small margins.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -skip_buffering -verbose
repair_timing -hold  -hold_margin  0.05 -verbose
puts "resized cells moved: [legalize_changed $block $cell_before]"

# Router markers left by the round before
proc marker_nets {path} {
    set names {}
    set in [open $path]
    while {[gets $in line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                lappend names $name
            }
        }
    }
    close $in
    return [lsort -unique $names]
}

if {!$full_route} {
    # The nets of those markers lose their wires as well. In run x3 three
    # Metal5 shorts at the east mouth of ring pair A held through twenty
    # iterations with both nets' wires kept.
    if {[info exists ::env(PXM_MARKERS)] && [file exists $::env(PXM_MARKERS)]} {
        foreach name [marker_nets $::env(PXM_MARKERS)] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "net $name of $::env(PXM_MARKERS) is not in the design" }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "net of a router marker unrouted: $name"
        }
    }
    reroute_changed $block $net_before ${prefix}_drc.rpt ${prefix}_maze.log ${prefix}_antennas.txt
    write_db $::env(PXM_OUT)
    stamp_time "done"
    exit
}

# ============================================================================
# Full signal route
# ============================================================================
# Cells that the repairs left in place are locked while diodes go in, so
# that only new cells move.
proc lock_cells {block} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "signal nets unrouted: $rerouted"

# Global route as in the base revision's routing stage: the same layer
# adjustments, and at most ten overflowed gcells.
stamp_time "global route"
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
pin_access
file delete ${prefix}_congestion.rpt
tee -variable grt_output [list global_route -allow_congestion \
    -congestion_report_file ${prefix}_congestion.rpt -congestion_iterations 100 -verbose]
set overflow [route_overflow $grt_output ${prefix}_congestion.rpt]
puts "global route overflow: $overflow gcells"
if {$overflow > 10} {
    write_db ${prefix}_grt_failed.odb
    error "global route left $overflow overflowed gcells, see ${prefix}_congestion.rpt"
}

set locked [lock_cells $block]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
unlock_cells $locked
global_connect

# Detailed route and antenna passes as in the base revision's stage
stamp_time "detailed route"
set route_args [list \
    -output_drc           ${prefix}_drc.rpt \
    -output_maze          ${prefix}_maze.log \
    -drc_report_iter_step 5 \
    -droute_end_iter      20 \
    -verbose              1]
detailed_route {*}$route_args

set antenna_route_args [dict replace $route_args -droute_end_iter 10]
set antenna_passes 0
while {[check_antennas] > 0 && $antenna_passes < 3} {
    incr antenna_passes
    stamp_time "antenna pass $antenna_passes"
    set locked [lock_cells $block]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    unlock_cells $locked
    detailed_route {*}$antenna_route_args
}
check_antennas -report_file ${prefix}_antennas.txt
global_connect
puts "router DRC markers: [violation_count ${prefix}_drc.rpt]"
if {![design_is_routed]} {
    error "nets left unrouted after the full route"
}
write_db $::env(PXM_OUT)
stamp_time "done"
