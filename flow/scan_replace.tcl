# ============================================================================
# scan_replace.tcl : flops to scan flops, ahead of the grid
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_3_pins.odb
set block [ord::get_db_block]

# Replacement must come before the power grid: scan_replace stops on an IHP
# database that already holds one.
scan_replace

# Every scan enable joins scan_en now. The scan inputs stay open until the
# chains are stitched by location after global placement.
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    $enable connect $scan_enable
    incr scan_flops
}
puts "scan flops: $scan_flops"

save_stage 2_4_scan.odb
