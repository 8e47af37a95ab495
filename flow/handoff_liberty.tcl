# ============================================================================
# handoff_liberty.tcl : timing view of the block at one corner
# ============================================================================

# One corner a session: with several corners loaded, the fast view gets the
# slow corner's clock-to-output and hides hold misses at the top.
# PXM_ODB, PXM_OUT, PXM_SDC and PXM_CORNER (slow, typ or fast) are given.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(PXM_CORNER)
set out    $::env(PXM_OUT)
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} { error "PXM_CORNER is '$corner', not slow, typ or fast" }

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty [sram_liberty [dict get $sram_corners $corner]]
read_db $::env(PXM_ODB)
read_spef [expr {$corner eq "typ" ? "$out/pxm.spef" : "$out/pxm_$corner.spef"}]

# The views carry no input drivers. write_timing_model counts a port's
# driving cell into every arc from that port (about 25 ps on the clock
# input), and the top counts its own driver again, which reads hold at the
# top better than flat timing does.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $::env(PXM_SDC)
write_timing_model -library_name pxm_$corner -cell_name pxm $out/pxm_$corner.lib
