# ============================================================================
# detail_place.tcl : scan stitching, electrical repair, legal placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_global.odb

# ============================================================================
# Scan chains
# ============================================================================
source $flow_dir/scan_stitch.tcl

set report [open $reports_dir/3_3_scan_chains.txt w]
puts $report [format "%-6s %-11s %6s  %s" chain clock flops "first .. last"]
puts $report [join $chain_report \n]
close $report

save_stage 3_3_scan.odb

# ============================================================================
# Electrical repair and legal placement
# ============================================================================
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Sizing and rebuffering here take the placed setup slack from about -7 ns
# to about -2 ns in a minute, so the tree starts from a near-closed design.
repair_timing -setup -skip_last_gasp

# repair_design puts wire buffers on straight lines, some over a macro pair,
# where the nearest free row can lie 400 um away: the channels are keep-outs.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1000 500}
check_placement -verbose
global_connect

save_stage 3_4_placed.odb
