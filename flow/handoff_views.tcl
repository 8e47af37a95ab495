# ============================================================================
# handoff_views.tcl : abstract, netlist and parasitics for integration
# ============================================================================

# PXM_ODB names the final database and PXM_OUT the hand-off folder. The
# parasitics are extracted as sign-off extracts (extract_corners): pxm.spef
# is nominal, for the typical corner, and pxm_slow.spef and pxm_fast.spef
# carry the corners' capacitance scales.
source [file join [file dirname [info script]] common.tcl]

set out $::env(PXM_OUT)
file mkdir $out

set ::clock_tree_built 1
read_views
read_db $::env(PXM_ODB)

write_abstract_lef -bloat_occupied_layers $out/pxm.lef
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/pxm.v
foreach {corner path} [extract_corners $out/pxm.spef] {
    puts "wrote $path for the $corner corner"
}
