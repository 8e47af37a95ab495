# ============================================================================
# eco_hold.tcl : last hold repair on the extracted routed database
# ============================================================================

# The gate-driver stage repairs hold on placement estimates of its new nets.
# Once they were routed, run r11 read -0.038 ns at the slow corner and
# -0.044 ns at the fast one on six endpoints. This stage repairs hold on
# the extraction of the routed database, legalizes the new cells and routes
# their nets. With no failing endpoint it keeps the database as it is.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing_report.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/slew_repair.tcl

set ::clock_tree_built 1
load_stage 5_7_eco.odb
repair_view
set block [ord::get_db_block]
remove_fillers

# ============================================================================
# Extracted parasitics
# ============================================================================
set prefix $reports_dir/5_8_hold
stamp_time "extraction"
exec env PXM_ODB=$results_dir/5_7_eco.odb PXM_SPEF=$prefix.spef \
    openroad -exit -no_init -threads [thread_count] $flow_dir/extract_db.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
read_corners [list slow ${prefix}_slow.spef fast ${prefix}_fast.spef]
timing_summary ${prefix}_timing_before.txt "extracted, 5_7_eco.odb"

set hold_slack [expr {min([worst_slack -corner slow -min], [worst_slack -corner fast -min])}]
puts "worst hold slack on the extraction: $hold_slack ns"
if {$hold_slack >= 0} {
    file copy -force $results_dir/5_7_eco.odb $results_dir/5_8_eco.odb
    stamp_time "done, hold met"
    exit
}

# ============================================================================
# Repair, legalization and routing
# ============================================================================
set net_before  [net_signatures $block]
set cell_before [cell_signatures $block]
global_route -start_incremental
repair_timing -hold -hold_margin 0.05 -verbose
puts "resized cells moved: [legalize_changed $block $cell_before]"
reroute_changed $block $net_before ${prefix}_drc.rpt ${prefix}_maze.log ${prefix}_antennas.txt
save_stage 5_8_eco.odb
stamp_time "done"
