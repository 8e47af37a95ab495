# ============================================================================
# extract_db.tcl : parasitics of a routed database named by path
# ============================================================================

# As extract.tcl, for a database anywhere (PXM_ODB), in a session of its own.
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_views
read_db $::env(PXM_ODB)
foreach {corner path} [extract_corners $::env(PXM_SPEF)] {
    puts "wrote $path for the $corner corner"
}
