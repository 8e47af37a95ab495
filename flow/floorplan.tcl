# ============================================================================
# floorplan.tcl : netlist to die, core, rows and tracks
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $results_dir/1_2_yosys.v
link_design pxm
set_cell_limits
read_sdc $flow_dir/pxm_func.sdc
source $platform_dir/setRC.tcl

# ============================================================================
# Netlist clean-up
# ============================================================================
set synth_cells [llength [get_cells *]]

# ABC leaves a buffer on most multi-fanout nets. They are removed here and the
# resizer buffers the placed design on its own terms.
remove_buffers
set logic_cells [llength [get_cells *]]

# One tie cell for each tied pin, placed beside its load later
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]

set macros [llength [sram_instances]]
set report [open $reports_dir/2_1_cell_count.txt w]
puts $report [format "%-34s %8d" "cells from synthesis"            $synth_cells]
puts $report [format "%-34s %8d" "cells without ABC buffers"       $logic_cells]
puts $report [format "%-34s %8d" "  of which SRAM macros"          $macros]
puts $report [format "%-34s %8d" "cells with one tie for each pin" [llength [get_cells *]]]
close $report

# ============================================================================
# Die and core
# ============================================================================
set core_right [expr {$die_width - $core_margin}]
set core_top   [expr {$die_height - $core_margin}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]

# Tracks on the cell grid (0.48 um across, 0.42 um up) on every signal layer
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

save_stage 2_1_floorplan.odb
