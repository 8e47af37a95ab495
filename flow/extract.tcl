# ============================================================================
# extract.tcl : parasitics of a routed stage, in a session of its own
# ============================================================================

# extract_parasitics drops the router's patches from the database in memory,
# so a stage that goes on to save its database extracts here instead.
# PXM_STAGE names the database, PXM_SPEF the nominal file to write; the
# corner copies are written beside it (extract_corners, common.tcl).

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage $::env(PXM_STAGE)
foreach {corner path} [extract_corners $::env(PXM_SPEF)] {
    puts "wrote $path for the $corner corner"
}
