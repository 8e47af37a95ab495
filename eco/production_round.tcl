# ============================================================================
# production_round.tcl : one round of the production ECO
# ============================================================================

# Run by production.tcl, one session a round, with the variables of
# flow/slew_round.tcl and PXM_MARKERS (the router report of the round
# before). A round extracts the database, strengthens the driver of every
# net over its repair target, repairs setup and hold, legalizes only the
# changed cells and routes only the changed nets.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/timing_report.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/slew_repair.tcl
source $flow_dir/route_checks.tcl

foreach name {PXM_IN PXM_OUT PXM_SDC PXM_SLEW_LIMIT PXM_PREFIX PXM_REPAIR} {
    if {![info exists ::env($name)]} { error "production_round.tcl needs $name" }
}
set prefix $::env(PXM_PREFIX)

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
set hold_slack [worst_slack -corner fast -min]
set markers_in 0
if {[info exists ::env(PXM_MARKERS)] && [file exists $::env(PXM_MARKERS)]} {
    set markers_in [violation_count $::env(PXM_MARKERS)]
}
set counts [open $prefix.counts w]
puts $counts "over_limit [expr {[llength $over_limit] / 3}]"
puts $counts "over_target [expr {[llength $over_target] / 3}]"
puts $counts "hold_slack $hold_slack"
puts $counts "markers_in $markers_in"
close $counts
puts "[expr {[llength $over_limit] / 3}] pins over their limits, [expr {[llength $over_target] / 3}] over the repair targets, $markers_in router markers"
timing_summary ${prefix}_timing.txt "extracted, [file tail $::env(PXM_IN)]"

if {!$::env(PXM_REPAIR) && $markers_in > 0} {
    error "the database has $markers_in router markers and no round is left to route them"
}
if {!$::env(PXM_REPAIR) || ([llength $over_target] == 0 && $hold_slack >= 0 && $markers_in == 0)} {
    stamp_time "done, no repair"
    exit
}

set net_before  [net_signatures $block]
set cell_before [cell_signatures $block]

# The global route of the changed nets keeps the base routing stage's layer
# adjustments. Without them the incremental router took Metal2 at full
# capacity, and the changed nets at the channel mouths came out as guides
# that the detailed router could not realize: run r11's first production
# attempts read 1,526 and 2,148 markers after five iterations, most of them
# Metal2 shorts in the channels' first rows, while run x6's full route
# with the adjustments converged.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0
global_route -start_incremental

# ============================================================================
# Hold on the extraction
# ============================================================================
# The placement estimate of the later repair read four scan-data paths at
# over +0.05 ns that the extraction, like sign-off, read at -0.015 ns
# (run x3), so hold is repaired first on the extracted parasitics.
if {$hold_slack < 0} {
    repair_timing -hold -hold_margin 0.05 -verbose
}

# ============================================================================
# Stronger drivers
# ============================================================================
# A register gets a buffer beside it instead of a larger size. A resized
# register changes the pin shapes of its clock, scan, reset and data nets
# as well, so that in run x1 the 225 resized registers alone sent about
# 1,300 nets back to the router, clock leaf nets among them. A buffer
# changes only the output net.
proc strengthen_driver {net sta_net ratio families} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [regexp {^sg13g2_(s?df|dl)} [[[$driver getInst] getMaster] getName]]} {
        set inst [$driver getInst]
        set location [$inst getLocation]
        insert_buffer -net $sta_net -buffer_cell sg13g2_buf_4 \
            -location [list [dbu [lindex $location 0]] [dbu [lindex $location 1]]] \
            -buffer_name slew_buffer -net_name slew_net
        return "buffered after [[$inst getMaster] getName]"
    }
    return [strengthen $net $sta_net $ratio $families sg13g2_buf_4]
}

set families [family_sizes]
set worst_of [violating_nets $over_target]
set log [open ${prefix}_fixes.txt w]
dict for {name entry} $worst_of {
    lassign $entry ratio sta_net
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        set action "clock net, left to the tree"
    } elseif {[catch {strengthen_driver $net $sta_net $ratio $families} action]} {
        # A resize leaves its nets' parasitics stale, and the next
        # insert_buffer then stopped with EST-0104 (run x3, second round).
        # The estimate is made again and the net strengthened once more.
        if {![string match "*EST-0104*" $action]} { error $action $::errorInfo }
        estimate_parasitics -placement
        set action [strengthen_driver $net $sta_net $ratio $families]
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

# ============================================================================
# Legalization outside the channel mouths
# ============================================================================
# Every signal of a macro pair leaves its pin channel through the mouth at
# the spine, and the spine is densest there. In run x1 the markers that
# twenty routing iterations did not clear sat at two mouths among new
# buffers, and in run r11's first ECO round 270 of 365 markers after five
# iterations lay in one 50 um square at the east mouth of ring pair A,
# mostly Metal2 shorts between capture-register outputs and new nets. New
# and resized cells are therefore legalized with a hard keep-out over each
# mouth, 100 um into the spine and 40 um beyond the channel at both ends.
set mouth_depth  100.0
set mouth_margin 40.0
proc mouth_windows {block depth margin} {
    set core [$block getCoreArea]
    set middle [expr {([dbu [$core xMin]] + [dbu [$core xMax]]) / 2.0}]
    set columns [dict create west {} east {}]
    foreach inst [sram_instances] {
        set box [$inst getBBox]
        set column [expr {[dbu [$box xMin]] < $middle ? "west" : "east"}]
        dict lappend columns $column [list [dbu [$box yMin]] [dbu [$box yMax]] [dbu [$box xMin]] [dbu [$box xMax]]]
    }
    set windows {}
    dict for {column macros} $columns {
        set macros [lsort -real -index 0 $macros]
        foreach lower [lrange $macros 0 end-1] upper [lrange $macros 1 end] {
            set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
            if {$gap < 100.0} continue
            set y0 [expr {[lindex $lower 1] - $margin}]
            set y1 [expr {[lindex $upper 0] + $margin}]
            if {$column eq "west"} {
                set x0 [lindex $lower 3]
                set x1 [expr {$x0 + $depth}]
            } else {
                set x1 [lindex $lower 2]
                set x0 [expr {$x1 - $depth}]
            }
            lappend windows [list $x0 $y0 $x1 $y1]
        }
    }
    if {[llength $windows] != 6} { error "found [llength $windows] channel mouths, not 6" }
    return $windows
}

# Unchanged cells are locked as in legalize_changed. The placement check
# runs once the keep-outs are gone, since it counts the locked cells under
# them as overlaps (DPL-0033).
set windows [mouth_windows $block $mouth_depth $mouth_margin]
set keepouts {}
foreach window $windows {
    lassign $window x0 y0 x1 y1
    puts [format "mouth keep-out (%.2f %.2f) (%.2f %.2f)" $x0 $y0 $x1 $y1]
    lappend keepouts [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
}
set locked {}
set released {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set kept [expr {[dict exists $cell_before $name] && [dict get $cell_before $name] eq [cell_signature $inst]}]
    if {!$kept && [dict exists $cell_before $name]} { lappend changed $inst [$inst getLocation] }
    if {$status eq "FIRM" && !$kept} {
        $inst setPlacementStatus PLACED
        lappend released $inst
    } elseif {$status eq "PLACED" && $kept} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach keepout $keepouts {
    odb::dbBlockage_destroy $keepout
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $released {
    $inst setPlacementStatus FIRM
}
check_placement -verbose
set moved 0
foreach {inst location} $changed {
    if {[$inst getLocation] ne $location} { incr moved }
}
puts "resized cells moved: $moved"

# Changed cells left in a mouth, which the legalizer should have moved out
set inside 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cell_before $name] && [dict get $cell_before $name] eq [cell_signature $inst]} continue
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[dbu [$box xMax]] > $x0 && [dbu [$box xMin]] < $x1 && [dbu [$box yMax]] > $y0 && [dbu [$box yMin]] < $y1} {
            incr inside
        }
    }
}
puts "changed cells in the channel mouths: $inside"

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

# Markers that the route left
set passes 0
while {[violation_count ${prefix}_drc.rpt] > 0 && $passes < 2} {
    incr passes
    stamp_time "marker pass $passes"
    global_route -start_incremental
    foreach name [marker_nets ${prefix}_drc.rpt] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_iterations 10
    detailed_route -output_drc ${prefix}_drc.rpt -output_maze ${prefix}_maze.log \
        -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
}
puts "router DRC markers: [violation_count ${prefix}_drc.rpt]"
write_db $::env(PXM_OUT)
stamp_time "done"
