# ============================================================================
# eco_gates.tcl : drivers beside clock gates with long output nets
# ============================================================================

# The planned tree puts the root buffer of each gated subtree at the centre
# of its registers, and the clock gate, an sg13g2_slgcp_1 in its only size,
# drives the wire to it. After the slew stage of run r11, 24 gate outputs
# read 0.80 to 1.36 ns at the slow corner. The production ECO may not
# change the clock tree, and its transition limit is 0.8 ns, so every gate
# output over that limit less the repair margin gets a buffer beside the
# gate here, in the base revision.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing_report.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/slew_repair.tcl

set ::clock_tree_built 1
load_stage 5_6_eco.odb
repair_view
set block [ord::get_db_block]
remove_fillers

# ============================================================================
# Extracted parasitics
# ============================================================================
set prefix $reports_dir/5_7_gates
stamp_time "extraction"
exec env PXM_ODB=$results_dir/5_6_eco.odb PXM_SPEF=$prefix.spef \
    openroad -exit -no_init -threads [thread_count] $flow_dir/extract_db.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
read_corners [list slow ${prefix}_slow.spef fast ${prefix}_fast.spef]
timing_summary ${prefix}_timing_before.txt "extracted, 5_6_eco.odb"

# ============================================================================
# Gate outputs over the bound
# ============================================================================
set gate_cell   sg13g2_slgcp_1
set gate_bound  [expr {0.8 * (1.0 - 0.12)}]
set driver_cell sg13g2_buf_8

set long_outputs {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property [get_lib_cells -of_objects $cell] name] ne $gate_cell} continue
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst > $gate_bound} {
        lappend long_outputs [list [sta::sta_to_db_inst $cell] $net $worst]
    }
}
puts "clock-gate outputs over $gate_bound ns: [llength $long_outputs]"
if {[llength $long_outputs] == 0} {
    file copy -force $results_dir/5_6_eco.odb $results_dir/5_7_eco.odb
    stamp_time "done, nothing to drive"
    exit
}

set net_before  [net_signatures $block]
set cell_before [cell_signatures $block]
global_route -start_incremental

set log [open ${prefix}_fixes.txt w]
foreach entry $long_outputs {
    lassign $entry inst net worst
    set location [$inst getLocation]
    insert_buffer -net $net -buffer_cell $driver_cell \
        -location [list [dbu [lindex $location 0]] [dbu [lindex $location 1]]] \
        -buffer_name gate_driver -net_name gate_drive
    puts $log [format "%-60s %6.3f  %s beside the gate" [get_full_name $net] $worst $driver_cell]
}
close $log

# ============================================================================
# Timing, legalization and routing
# ============================================================================
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -skip_buffering -verbose
repair_timing -hold  -hold_margin  0.05 -verbose
puts "resized cells moved: [legalize_changed $block $cell_before]"
reroute_changed $block $net_before ${prefix}_drc.rpt ${prefix}_maze.log ${prefix}_antennas.txt
save_stage 5_7_eco.odb
stamp_time "done"
