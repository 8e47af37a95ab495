# ============================================================================
# production.tcl : production revision by ECO on the base database
# ============================================================================

# The production limits (hold uncertainty 60 ps, transition 0.8 ns on core
# nets, hold cells under 8% of cell area) came after netlist freeze. This ECO
# takes the signed-off base database and only resizes drivers and adds
# buffers: function, macros, pins, clock trees and grid stay as they are.
# Its allowance is 2% of the standard cells moved and 3% of cell area added,
# with setup slack kept non-negative.
#
# Each round (production_round.tcl, one session a round) extracts the
# database, repairs setup and hold on the extraction where either misses,
# strengthens the driver of every net with a pin over its limit less 12%,
# repairs setup and hold to small margins on the production constraints
# and legalizes only the changed cells. The first round routes every
# signal net again, later rounds only the changed nets. The rounds stop
# when no pin is over its target and setup and hold are met on the
# extraction, and a last round only measures. Fill then goes back in.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source $flow_dir/timing_report.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/slew_repair.tcl

set eco_dir     $project_dir/eco
set start_odb   $results_dir/6_final.odb
set eco_results $build_dir/production/results
set eco_reports $build_dir/production/reports
file mkdir $eco_results $eco_reports

# ============================================================================
# Rounds
# ============================================================================
# PXM_FIRST_ROUND restarts the rounds from the database that the round
# before it wrote, and PXM_MAX_ROUNDS changes the number of repair rounds.
# Up to five repair with the default: a round whose own repairs leave
# setup or hold missing on the next extraction gets another round after
# it, and the rounds stop at the first one that finds nothing to repair.
set max_rounds  [expr {[info exists ::env(PXM_MAX_ROUNDS)] ? $::env(PXM_MAX_ROUNDS) : 5}]
set first_round [expr {[info exists ::env(PXM_FIRST_ROUND)] ? $::env(PXM_FIRST_ROUND) : 1}]
set input       $start_odb
set history     {}

proc round_entry {round counts} {
    foreach name {over_limit over_target setup_slack hold_slack} {
        if {![dict exists $counts $name]} { error "round $round: no $name in its counts" }
    }
    return [list $round [dict get $counts over_limit] [dict get $counts over_target] \
                [dict get $counts setup_slack] [dict get $counts hold_slack]]
}

for {set round 1} {$round < $first_round} {incr round} {
    set in [open $eco_reports/round$round.counts]
    set counts [dict create {*}[read $in]]
    close $in
    lappend history [round_entry $round $counts]
    set input $eco_results/round$round.odb
}

for {set round $first_round} {$round <= $max_rounds + 1} {incr round} {
    set repair [expr {$round <= $max_rounds}]
    set prefix $eco_reports/round$round
    set output $eco_results/round$round.odb
    stamp_time "round $round"
    exec env PXM_IN=$input PXM_OUT=$output PXM_SDC=$eco_dir/pxm_func.sdc \
        PXM_SLEW_LIMIT=0.8 PXM_PREFIX=$prefix PXM_REPAIR=$repair \
        PXM_FULL_ROUTE=[expr {$round == 1}] \
        PXM_MARKERS=$eco_reports/round[expr {$round - 1}]_drc.rpt \
        openroad -exit -no_init -threads [thread_count] $eco_dir/production_round.tcl >@ stdout 2>@ stderr

    set in [open $prefix.counts]
    set counts [dict create {*}[read $in]]
    close $in
    lappend history [round_entry $round $counts]
    if {!$repair || ([dict get $counts over_target] == 0 && [dict get $counts hold_slack] >= 0
                     && [dict get $counts setup_slack] >= 0)} break
    set input $output
}

# ============================================================================
# Fill and final views
# ============================================================================
set ::clock_tree_built 1
read_views
read_db $input
set block [ord::get_db_block]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_db $eco_results/6_final.odb
write_def $eco_results/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $eco_results/6_final.v
file copy -force ${prefix}_timing.txt $eco_reports/6_timing.txt

# Layout picture, offscreen as in the base revision's last stage
gui::show "" false
gui::fit
gui::set_display_controls "Nets/Power"                 visible false
gui::set_display_controls "Nets/Ground"                visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
save_image -width 1200 $eco_reports/6_final.png

# ============================================================================
# Allowance
# ============================================================================
# The start database's cells come from the first round's session, which
# wrote them before any change.
set start_cells [dict create]
set in [open $eco_reports/round1_cells.txt]
while {[gets $in line] >= 0} {
    lassign $line name x y area
    dict set start_cells $name [list $x $y $area]
}
close $in
if {[dict size $start_cells] == 0} { error "no start cells in $eco_reports/round1_cells.txt" }

set moved 0
set added 0
set start_area 0.0
set final_area 0.0
set final_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    incr final_count
    set final_area [expr {$final_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[lrange [dict get $start_cells $name] 0 1] ne [$inst getLocation]} {
        incr moved
    }
}
dict for {name entry} $start_cells {
    set start_area [expr {$start_area + [lindex $entry 2]}]
}
set removed [expr {[dict size $start_cells] + $added - $final_count}]
set moved_pct [expr {100.0 * $moved / [dict size $start_cells]}]
set area_pct  [expr {100.0 * ($final_area - $start_area) / $start_area}]

set summary [open $eco_reports/eco_summary.txt w]
puts $summary [format "%-8s %16s %16s %12s %12s" round "over limits" "over targets" "setup (ns)" "hold (ns)"]
foreach entry $history {
    puts $summary [format "%-8d %16d %16d %12.3f %12.3f" {*}$entry]
}
puts $summary ""
puts $summary [format "%-34s %12d" "standard cells, base" [dict size $start_cells]]
puts $summary [format "%-34s %12d" "cells added" $added]
puts $summary [format "%-34s %12d" "cells removed" $removed]
puts $summary [format "%-34s %12d" "base cells moved" $moved]
puts $summary [format "%-34s %12.2f %s" "base cells moved (%)" $moved_pct "(allowance 2)"]
puts $summary [format "%-34s %12.1f" "cell area, base (um2)" $start_area]
puts $summary [format "%-34s %12.1f" "cell area, production (um2)" $final_area]
puts $summary [format "%-34s %12.2f %s" "cell area added (%)" $area_pct "(allowance 3)"]
close $summary
puts [exec cat $eco_reports/eco_summary.txt]
stamp_time "done"
