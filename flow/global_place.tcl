# ============================================================================
# global_place.tcl : capture registers and global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_5_pdn.odb
set block [ord::get_db_block]
set core  [$block getCoreArea]
set site_width [dbu [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [dbu [[[lindex [$block getRows] 0] getSite] getHeight]]

# ============================================================================
# A_DOUT capture registers
# ============================================================================
# Each capture flop is fixed in the channel row nearest the A_DOUT pin that
# feeds it, so the macro read has the whole cycle less only a short stub.
proc sram_pin_of {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[string match A_DOUT* [[$iterm getMTerm] getName]]} { return $iterm }
        }
    }
    # A flop behind a select takes its bit from its name.
    if {![regexp {^(.*)\.[^.]*capture[^.]*\[(\d+)\]} [$inst getName] -> bank bit]} {
        error "capture register [$inst getName] has no A_DOUT pin"
    }
    foreach macro [sram_instances] {
        if {[string match "$bank.*" [$macro getName]]} {
            return [$macro findITerm "A_DOUT\[$bit\]"]
        }
    }
    error "capture register [$inst getName] has no macro"
}

proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y == [$box yMin]} { return $row }
    }
    return NULL
}

# Capture flops are found by their data input on A_DOUT, and by name where a
# select stands between. Synthesis may name a flop after the port it drives.
set captures {}
foreach inst [$block getInsts] {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set on_sram 0
    if {[$data getNet] ne "NULL"} {
        foreach iterm [[$data getNet] getITerms] {
            if {[string match A_DOUT* [[$iterm getMTerm] getName]]} { set on_sram 1 }
        }
    }
    if {$on_sram || [string match *capture*_q* [$inst getName]]} {
        set pin [sram_pin_of $inst]
        set pin_box [$pin getBBox]
        lappend captures [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $inst $pin]
    }
}
if {![llength $captures]} { error "no capture registers found" }

set rows_tried 6
set occupied [dict create]
foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture pin_x inst pin
    set macro     [$pin getInst]
    set macro_box [$macro getBBox]
    set pin_box   [$pin getBBox]
    set pins_down [expr {[$pin_box yMin] == [$macro_box yMin]}]
    set width     [[$inst getMaster] getWidth]

    set first_row [expr {int(floor(([$macro_box yMin] - [$core yMin]) / double([um $row_height])))}]
    if {!$pins_down} {
        set first_row [expr {int(ceil(([$macro_box yMax] - [$core yMin]) / double([um $row_height])))}]
    }
    set wanted [expr {$pin_x - $width / 2}]
    set wanted [expr {[$core xMin] + round(($wanted - [$core xMin]) / double([um $site_width])) * [um $site_width]}]
    set wanted [expr {max($wanted, [$macro_box xMin])}]
    set wanted [expr {min($wanted, [$macro_box xMax] - $width)}]

    set best {}
    for {set step 1} {$step <= $rows_tried} {incr step} {
        set row_index [expr {$pins_down ? $first_row - $step : $first_row + $step - 1}]
        set y [expr {[$core yMin] + $row_index * [um $row_height]}]
        set x [expr {max($wanted, [dict exists $occupied $y] ? [dict get $occupied $y] : $wanted)}]
        set shift [expr {$x - $wanted}]
        if {$x + $width > [$macro_box xMax] || [row_at $x $y] eq "NULL"} continue
        if {![llength $best] || $shift < [lindex $best 0]} { set best [list $shift $x $y] }
        if {$shift == 0} break
    }
    if {![llength $best]} { error "no channel row free for [$inst getName]" }
    lassign $best shift x y
    $inst setOrient [[row_at $x $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set occupied $y [expr {$x + $width}]
}
puts "capture registers fixed: [llength $captures]"

# ============================================================================
# Tie cells of the SRAM pins
# ============================================================================
# Every tied macro input (test port, A_BM, A_DLY) has a tie cell of its own.
# Each tie is fixed in a channel row beside its pin, beyond the capture
# registers' rows; placed elsewhere its net would cross the macro, where
# only Metal5 is free.
set ties {}
foreach macro [sram_instances] {
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            set tie [$iterm getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]] && ![$tie isFixed]} {
                set pin_box [$pin getBBox]
                lappend ties [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $tie $pin]
            }
        }
    }
}

set tie_rows_first 7
set tie_rows_last  14
set placed_ties 0
foreach entry [lsort -integer -index 0 $ties] {
    lassign $entry pin_x inst pin
    if {[$inst isFixed]} continue
    set macro     [$pin getInst]
    set macro_box [$macro getBBox]
    set pin_box   [$pin getBBox]
    set pins_down [expr {[$pin_box yMin] == [$macro_box yMin]}]
    set width     [[$inst getMaster] getWidth]

    set first_row [expr {int(floor(([$macro_box yMin] - [$core yMin]) / double([um $row_height])))}]
    if {!$pins_down} {
        set first_row [expr {int(ceil(([$macro_box yMax] - [$core yMin]) / double([um $row_height])))}]
    }
    set wanted [expr {$pin_x - $width / 2}]
    set wanted [expr {[$core xMin] + round(($wanted - [$core xMin]) / double([um $site_width])) * [um $site_width]}]
    # One site clear of the column ends, for the padding against the core edge
    set wanted [expr {max($wanted, [$macro_box xMin] + [um $site_width])}]
    set wanted [expr {min($wanted, [$macro_box xMax] - $width - [um $site_width])}]

    set best {}
    for {set step $tie_rows_first} {$step <= $tie_rows_last} {incr step} {
        set row_index [expr {$pins_down ? $first_row - $step : $first_row + $step - 1}]
        set y [expr {[$core yMin] + $row_index * [um $row_height]}]
        set x [expr {max($wanted, [dict exists $occupied $y] ? [dict get $occupied $y] : $wanted)}]
        set shift [expr {$x - $wanted}]
        if {$x + $width + [um $site_width] > [$macro_box xMax] || [row_at $x $y] eq "NULL"} continue
        if {![llength $best] || $shift < [lindex $best 0]} { set best [list $shift $x $y] }
        if {$shift == 0} break
    }
    if {![llength $best]} { error "no channel row free for tie [$inst getName]" }
    lassign $best shift x y
    $inst setOrient [[row_at $x $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    # Two free sites between ties, for the placement padding of one site a side
    dict set occupied $y [expr {$x + $width + 2 * [um $site_width]}]
    incr placed_ties
}
puts "SRAM tie cells fixed: $placed_ties"

save_stage 3_1_captures.odb

# ============================================================================
# Global placement
# ============================================================================
# Timing-driven placement stops on IHP once scan flops are in the netlist, so
# it is used only where PXM_TIMING_DRIVEN asks for it.
# A target density of 0.40 spread the cells over the north band but took the
# SRAM input paths to -1.45 ns (run p8); the global-route overflow came from
# nets across the macros, not from density, so 0.60 stays.
set placement_args {-density 0.60 -routability_driven -pad_left 1 -pad_right 1}
if {[info exists ::env(PXM_TIMING_DRIVEN)] && $::env(PXM_TIMING_DRIVEN)} {
    lappend placement_args -timing_driven
}
global_placement {*}$placement_args

save_stage 3_2_global.odb

