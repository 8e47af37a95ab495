# ============================================================================
# eco_slew.tcl : slow-corner slew repair on the routed database
# ============================================================================

# After the third round, 47 pins read over their slew limits at the slow
# corner in sign-off of run r8: 34 on about 22 nets over the 1.2 ns design
# limit, and 13 SRAM inputs over their Liberty limit of 0.5952 ns.
# repair_design sized those drivers against estimates, and the rerouted
# wires came out 1.0 to 2.5 times their pin span. This stage works from the
# extraction instead: every net with a pin over its limit less 12% gets a
# stronger driver, only those nets are rerouted, and the round repeats on
# the new extraction (slew_round.tcl, one session a round). A last round
# only measures.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/slew_repair.tcl

set max_rounds 3
set input      $results_dir/5_5_eco.odb
set history    {}

for {set round 1} {$round <= $max_rounds + 1} {incr round} {
    set repair [expr {$round <= $max_rounds}]
    set prefix $reports_dir/5_6_round$round
    set output $results_dir/5_6_round$round.odb
    stamp_time "round $round"
    exec env PXM_IN=$input PXM_OUT=$output PXM_SDC=$flow_dir/pxm_func.sdc \
        PXM_SLEW_LIMIT=1.2 PXM_PREFIX=$prefix PXM_REPAIR=$repair \
        openroad -exit -no_init -threads [thread_count] $flow_dir/slew_round.tcl >@ stdout 2>@ stderr

    set in [open $prefix.counts]
    set counts [dict create {*}[read $in]]
    close $in
    lappend history [list $round [dict get $counts over_limit] [dict get $counts over_target]]
    if {!$repair || [dict get $counts over_target] == 0 || [dict exists $counts unchanged]} break
    set input $output
}

# The database of the last repair, and its extracted timing
file copy -force $input $results_dir/5_6_eco.odb
file copy -force ${prefix}_timing.txt $reports_dir/5_6_timing_after.txt
set summary [open $reports_dir/5_6_slew_summary.txt w]
puts $summary [format "%-8s %16s %16s" round "over limits" "over targets"]
foreach entry $history {
    puts $summary [format "%-8d %16d %16d" {*}$entry]
}
close $summary
stamp_time "saved $results_dir/5_6_eco.odb"
