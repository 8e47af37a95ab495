# ============================================================================
# finish.tcl : fill, final views, extracted timing and picture
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing_report.tcl
source $flow_dir/clock_report.tcl

set ::clock_tree_built 1
load_stage 5_8_eco.odb

# ============================================================================
# Fill
# ============================================================================
# Plain fill cells only: the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# ============================================================================
# Final views
# ============================================================================
# Written ahead of extraction, which drops the router's patches.
save_stage 6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $results_dir/6_final.v

# ============================================================================
# Extracted timing at both corners
# ============================================================================
# Extracted as sign-off extracts (extract_corners, common.tcl).
read_corners [extract_corners $results_dir/6_final.spef]

timing_summary $reports_dir/6_timing.txt "final, extracted"
clock_report $reports_dir/6_clock_tree.txt

set paths $reports_dir/6_timing_paths.txt
set path_options {-format full_clock_expanded -fields {slew capacitance fanout} -digits 3 -group_path_count 3}
foreach {corner side} {slow max fast min slow min fast max} {
    set heading [open $paths [expr {$corner eq "slow" && $side eq "max" ? "w" : "a"}]]
    puts $heading "\n==== [dict get {max setup min hold} $side], $corner corner ====\n"
    close $heading
    report_checks -corner $corner -path_delay $side {*}$path_options >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_electrical.txt
report_design_area

# ============================================================================
# Layout picture
# ============================================================================
# Needs a Qt platform; the make target runs this stage offscreen.
gui::show "" false
gui::fit
gui::set_display_controls "Nets/Power"                 visible false
gui::set_display_controls "Nets/Ground"                visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
save_image -width 1200 $reports_dir/6_final.png
