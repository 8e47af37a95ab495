# ============================================================================
# hold_share.tcl : hold-repair cell area against the revision limit
# ============================================================================

# Usage: PXM_ODB=db.odb PXM_REVISION=base|production openroad -exit hold_share.tcl
source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {PXM_ODB PXM_REVISION} {
    if {![info exists ::env($name)]} { error "set $name" }
}
if {![file readable $::env(PXM_ODB)]} { error "cannot read $::env(PXM_ODB)" }
set limits {base 6.0 production 8.0}
if {![dict exists $limits $::env(PXM_REVISION)]} {
    error "PXM_REVISION is '$::env(PXM_REVISION)', not one of [dict keys $limits]"
}
set limit [dict get $limits $::env(PXM_REVISION)]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(PXM_ODB)
set block [ord::get_db_block]

# ============================================================================
# Hold cells
# ============================================================================
# A cell counts as hold repair if repair_timing -hold named it (hold and a
# number) or if it is a delay cell, which nothing but hold repair places.
# A hold-named cell that is not a buffer means the rule no longer holds.
set delay_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set cell_area 0.0
set hold_area 0.0
set by_name   0
set by_master 0
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]

    set named   [regexp {^hold[0-9]+$} [$inst getName]]
    set delayed [expr {[$master getName] in $delay_masters}]
    if {!$named && !$delayed} continue
    if {$named} {
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell eq "" || ![get_property $cell is_buffer]} {
            error "[$inst getName] is a [$master getName], not a buffer or delay cell"
        }
        incr by_name
    } else {
        incr by_master
    }
    set hold_area [expr {$hold_area + $area}]
    dict incr masters [$master getName]
}
if {$cell_area <= 0} { error "no standard cells in $::env(PXM_ODB)" }
set share [expr {100.0 * $hold_area / $cell_area}]

puts [format "%-36s %12s" figure value]
puts [format "%-36s %12d"   "hold cells named hold<n>"          $by_name]
puts [format "%-36s %12d"   "other delay cells"                 $by_master]
dict for {name count} $masters {
    puts [format "%-36s %12d" "  $name" $count]
}
puts [format "%-36s %12.1f" "hold cell area (um2)"              $hold_area]
puts [format "%-36s %12.1f" "standard-cell area (um2)"          $cell_area]
puts [format "%-36s %12.2f" "hold share (%)"                    $share]
puts [format "%-36s %12.1f" "limit, $::env(PXM_REVISION) (%)"   $limit]

if {$share >= $limit} {
    error [format "hold cells take %.2f%% of the cell area, limit %.1f%%" $share $limit]
}
puts [format "hold_share: PASS, %.2f%% under %.1f%%" $share $limit]
