# ============================================================================
# slew_round.tcl : one round of slew repair on a routed database
# ============================================================================

# Run by eco_slew.tcl and by the production ECO, one session a round: in a
# session that had already routed, insert_buffer of the next round stopped
# with EST-0104 (inconsistent parasitics state).
#
#   PXM_IN          database to repair
#   PXM_OUT         repaired database, written only when the round repairs
#   PXM_SDC         functional constraints
#   PXM_SLEW_LIMIT  design limit (ns)
#   PXM_PREFIX      path prefix of the round's reports and parasitics
#   PXM_REPAIR      0 to measure only
#
# PXM_PREFIX.counts gets the pins over the limits and over the repair targets,
# and PXM_PREFIX_cells.txt each standard cell with its place and area.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing_report.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/slew_repair.tcl

foreach name {PXM_IN PXM_OUT PXM_SDC PXM_SLEW_LIMIT PXM_PREFIX PXM_REPAIR} {
    if {![info exists ::env($name)]} { error "slew_round.tcl needs $name" }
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
# insert_buffer with EST-0104 as well.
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
# The margin covers the new wires, which are estimated until rerouted.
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
set counts [open $prefix.counts w]
puts $counts "over_limit [expr {[llength $over_limit] / 3}]"
puts $counts "over_target [expr {[llength $over_target] / 3}]"
close $counts
puts "[expr {[llength $over_limit] / 3}] pins over their limits, [expr {[llength $over_target] / 3}] over the repair targets"
timing_summary ${prefix}_timing.txt "extracted, [file tail $::env(PXM_IN)]"

if {!$::env(PXM_REPAIR) || [llength $over_target] == 0} {
    stamp_time "done, no repair"
    exit
}

# ============================================================================
# Stronger drivers
# ============================================================================
set net_before  [net_signatures $block]
set cell_before [cell_signatures $block]
global_route -start_incremental

set families [family_sizes]
set worst_of [violating_nets $over_target]
set log [open ${prefix}_fixes.txt w]
dict for {name entry} $worst_of {
    lassign $entry ratio sta_net
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        set action "clock net, left to the tree"
    } elseif {[catch {strengthen $net $sta_net $ratio $families sg13g2_buf_4} action]} {
        # With the extracted parasitics read, an insert_buffer after a
        # resize stops with EST-0104 (run r12). The estimate is made again
        # and the net strengthened once more, as in the production ECO.
        if {![string match "*EST-0104*" $action]} { error $action $::errorInfo }
        estimate_parasitics -placement
        set action [strengthen $net $sta_net $ratio $families sg13g2_buf_4]
    }
    puts $log [format "%-60s %6.3f  %s" $name $ratio $action]
}
close $log
puts "[dict size $worst_of] nets strengthened"

# A round whose every net was a clock net changes nothing, and the rounds
# stop. In run r11 two such rounds each spent four minutes routing no net.
if {[net_signatures $block] eq $net_before} {
    set counts [open $prefix.counts a]
    puts $counts "unchanged 1"
    close $counts
    stamp_time "done, nothing changed"
    exit
}

# The new drivers load their own inputs more, and the inserted buffers
# lengthen their paths: setup and hold are repaired to small margins.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -skip_buffering -verbose
repair_timing -hold  -hold_margin  0.05 -verbose

# ============================================================================
# Legalization and routing
# ============================================================================
puts "resized cells moved: [legalize_changed $block $cell_before]"
reroute_changed $block $net_before ${prefix}_drc.rpt ${prefix}_maze.log ${prefix}_antennas.txt
write_db $::env(PXM_OUT)
stamp_time "done"
