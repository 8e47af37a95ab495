# ============================================================================
# extract.tcl : parasitics of a routed stage, in a session of its own
# ============================================================================

# extract_parasitics drops the router's patches from the database in memory,
# so a stage that goes on to save its database extracts here instead.
# PXM_STAGE names the database, PXM_SPEF the file to write.

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $::env(PXM_STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(PXM_SPEF)
puts "wrote $::env(PXM_SPEF)"
