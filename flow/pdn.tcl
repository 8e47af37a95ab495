# ============================================================================
# pdn.tcl : Metal1 rails, Metal5 straps and TopMetal1 supply pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_4_scan.odb

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Rails, TopMetal1 straps and SRAM grid
# ============================================================================
# TopMetal2 stays free for the chip, so there is no ring. The TopMetal1
# straps run the full core height and are the block's supply pins.
set row_height   3.78
set rail_width   0.44
set strap_width  2.2
set strap_pitch  [expr {8 * $row_height}]
set strap_offset [expr {$row_height - $strap_width / 2.0}]
set strap_space  [expr {$row_height - $strap_width}]
set top_width    6.0
set top_pitch    60.0

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_width -pitch $top_pitch -offset 15.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

pdngen

# ============================================================================
# Metal5 straps over the rows and across the SRAMs
# ============================================================================
# pdngen takes a strap layer that runs parallel to the rails for a missing
# connection and stops in channel repair, so the Metal5 straps are drawn here
# and joined by a second pass over the existing shapes. Each strap lies over
# a rail of its own net (VDD on odd row edges, VSS on even ones), and a pitch
# of eight rows keeps that parity. Rails and straps are not joined directly:
# a via stack along a whole rail would close Metal2 to Metal4 at that row.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set half   [expr {[um $strap_width] / 2}]

# A strap that straddles a macro's top or bottom edge puts its vias to the
# Metal4 supply pins right where the channel's signals enter the pins. At
# the top edges of the two lower table macros (y = 541.4 um) such a strap
# left 76 router markers that no iteration cleared (run r1), so a strap
# within 2 um of a macro edge is left out; the next one is 30 um away.
set edge_clearance [um 2.0]
proc near_macro_edge {low high} {
    global edge_clearance
    foreach macro [sram_instances] {
        set box [$macro getBBox]
        foreach edge [list [$box yMin] [$box yMax]] {
            if {$low < $edge + $edge_clearance && $high > $edge - $edge_clearance} { return 1 }
        }
    }
    return 0
}

# Every net between a pin channel and the spine leaves the channel through
# its mouth on Metal3 and Metal5. In run r4 about 320 nets crossed each
# mouth, and global route sent another 23 to 59 a channel around the macro
# column through the core margin, about 2 mm each, clock nets among them.
# The rows in a channel take their supply from the TopMetal1 straps through
# their rail vias, so a strap that would run along a channel is drawn only
# across the spine, which gives each mouth about 36 more Metal5 tracks.
proc channel_spans {low high} {
    set spans {}
    set macros [sram_instances]
    foreach lower $macros {
        if {[$lower getOrient] ne "MX"} continue
        set box [$lower getBBox]
        foreach upper $macros {
            set top [$upper getBBox]
            if {[$upper getOrient] ne "R0" || [$top xMin] != [$box xMin] || [$top yMin] <= [$box yMax]} continue
            if {[$top yMin] - [$box yMax] > [um [expr {$::channel_height + 1.0}]]} continue
            if {$low < [$top yMin] && $high > [$box yMax]} {
                lappend spans [list [$box xMin] [$box xMax]]
            }
        }
    }
    return [lsort -integer -index 0 $spans]
}

set skipped_straps 0
set channel_cuts 0
foreach {net_name first_edge} {VDD 1 VSS 2} {
    set net   [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    for {set edge $first_edge} {1} {incr edge 8} {
        set y [expr {[$core yMin] + [um [expr {$edge * $row_height}]]}]
        if {$y + $half > [$core yMax]} break
        if {[near_macro_edge [expr {$y - $half}] [expr {$y + $half}]]} {
            incr skipped_straps
            continue
        }
        set x [$core xMin]
        foreach span [channel_spans [expr {$y - $half}] [expr {$y + $half}]] {
            lassign $span span_left span_right
            if {$span_left > $x} {
                odb::dbSBox_create $swire $metal5 $x [expr {$y - $half}] $span_left [expr {$y + $half}] STRIPE
            }
            set x [expr {max($x, $span_right)}]
            incr channel_cuts
        }
        if {$x < [$core xMax]} {
            odb::dbSBox_create $swire $metal5 $x [expr {$y - $half}] [$core xMax] [expr {$y + $half}] STRIPE
        }
    }
}

puts "Metal5 straps left out at macro edges: $skipped_straps"
puts "Metal5 strap spans left out along pin channels: $channel_cuts"
if {$channel_cuts == 0} {
    error "no Metal5 strap crosses a pin channel: the channel search found no macro pair"
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name strap_grid -existing
add_pdn_connect -grid strap_grid -layers {Metal4 Metal5}
add_pdn_connect -grid strap_grid -layers {Metal5 TopMetal1}
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_5_pdn.odb
