# ============================================================================
# macros.tcl : SRAM columns, pin channels and keep-outs
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_floorplan.odb
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [dbu [$core xMin]]
set core_right  [dbu [$core xMax]]
set core_bottom [dbu [$core yMin]]

set master [[ord::get_db] findMaster $sram]
set macro_width  [dbu [$master getWidth]]
set macro_height [dbu [$master getHeight]]

# ============================================================================
# Macro placement
# ============================================================================
# The lower macro of a pair is mirrored about x so that its pin edge faces up.
# Both pin edges then face the channel between the two.
set unplaced [lmap inst [sram_instances] {$inst getName}]
foreach slot $macro_slots {
    lassign $slot pair column level pattern
    set matches [lsearch -all -inline -glob $unplaced $pattern]
    if {[llength $matches] != 1} {
        error "macro slot $pair $column $level: pattern $pattern matches [llength $matches] instances"
    }
    set name [lindex $matches 0]
    set unplaced [lsearch -all -inline -not -exact $unplaced $name]

    set pair_bottom [expr {$core_bottom + [lindex [set $pair] 0]}]
    if {$level eq "lower"} {
        set y $pair_bottom
        set orient MX
    } else {
        set y [expr {$pair_bottom + $macro_height + $channel_height}]
        set orient R0
    }
    set x [expr {$column eq "west" ? $core_left : $core_right - $macro_width}]

    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    puts [format "%-40s %-11s %-4s %-5s (%9.3f, %9.3f) %s" $name $pair $column $level $x $y $orient]
}
if {[llength $unplaced]} {
    error "macros without a slot: $unplaced"
}

# ============================================================================
# Keep-outs
# ============================================================================
proc add_blockage {x0 y0 x1 y1 soft} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [um $x0] [um $y0] [um $x1] [um $y1]]
    if {$soft} { $blockage setSoft }
}

# Pin channels are soft keep-outs, so their rows stay legal for the capture
# registers and the SRAM tie cells, which are fixed there by script before
# placement. Other cells that repair puts into a channel are moved out before
# legalization (detail_place.tcl). The backs of neighbouring pairs get a hard
# keep-out across their gap.
foreach pair {table_pair ring_pair_b ring_pair_a} {
    set pair_bottom [expr {$core_bottom + [lindex [set $pair] 0]}]
    set channel_bottom [expr {$pair_bottom + $macro_height}]
    set channel_top    [expr {$channel_bottom + $channel_height}]
    set pair_top       [expr {$channel_top + $macro_height}]
    foreach x0 [list $core_left [expr {$core_right - $macro_width}]] {
        set x1 [expr {$x0 + $macro_width}]
        add_blockage $x0 $channel_bottom $x1 $channel_top 1
        if {$pair ne "ring_pair_a"} {
            set next_bottom [expr {$core_bottom + [lindex [set [dict get {table_pair ring_pair_b ring_pair_b ring_pair_a} $pair]] 0]}]
            add_blockage $x0 $pair_top $x1 $next_bottom 0
        }
    }
}

# Halo on the spine side of each macro
set halo 5.0
foreach inst [sram_instances] {
    set box [$inst getBBox]
    set y0 [dbu [$box yMin]]
    set y1 [dbu [$box yMax]]
    if {[dbu [$box xMin]] <= $core_left} {
        add_blockage [dbu [$box xMax]] $y0 [expr {[dbu [$box xMax]] + $halo}] $y1 0
    } else {
        add_blockage [expr {[dbu [$box xMin]] - $halo}] $y0 [dbu [$box xMin]] $y1 0
    }
    $inst setPlacementStatus FIRM
}

# A row that ends within a micron of a macro edge loses its rail to the
# macro's Metal1 obstruction, so it is cut as well.
cut_rows -halo_width_x $halo -halo_width_y 1.0

# ============================================================================
# NWell clearance at the macros' NWell edges
# ============================================================================
# The SRAM draws NWell along the top edge of its unmirrored view, which is
# the top edge of an R0 macro and the bottom edge of an MX one. A row whose
# facing edge lies 1.0 um above the two north ring macros brought its NWell
# 0.63 um from theirs: 132 NW.b1 markers in runs r3, e2 and e3. The south
# band's top row, 2.3 um below the lower table macros, was clean. So a row
# whose edge lies within 2 um of a macro's NWell edge loses its span over
# the macro, and the next row, one row height further, takes its place.
set nwell_gap 2.0

# Split a row around the x range from x0 to x1 (dbu)
proc cut_row_span {row x0 x1} {
    set block   [ord::get_db_block]
    set site    [$row getSite]
    set name    [$row getName]
    set orient  [$row getOrient]
    set dir     [$row getDirection]
    set spacing [$row getSpacing]
    set right   [[$row getBBox] xMax]
    lassign [$row getOrigin] origin_x origin_y
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $origin_x) / $spacing}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient $dir $left_sites $spacing
    }
    set start [expr {$origin_x + (($x1 - $origin_x + $spacing - 1) / $spacing) * $spacing}]
    set right_sites [expr {($right - $start) / $spacing}]
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_e $site $start $origin_y $orient $dir $right_sites $spacing
    }
}

set nwell_cuts 0
foreach inst [sram_instances] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [um $halo]}]
    set x1 [expr {[$box xMax] + [um $halo]}]
    if {[$inst getOrient] eq "R0"} {
        set low  [$box yMax]
        set high [expr {[$box yMax] + [um $nwell_gap]}]
        set edge yMin
    } else {
        set low  [expr {[$box yMin] - [um $nwell_gap]}]
        set high [$box yMin]
        set edge yMax
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set y [$row_box $edge]
        if {$y < $low || $y > $high} continue
        if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
        puts [format "row %s cut over %s: edge %.2f um from the macro's NWell edge" \
                  [$row getName] [$inst getName] [dbu [expr {abs($y - ($edge eq "yMin" ? $low : $high))}]]]
        cut_row_span $row $x0 $x1
        incr nwell_cuts
    }
}

# The pin edge carries a continuous NWell strip that reaches 0.225 um past
# the boundary, below an R0 macro and above an MX one. A row's NWell reaches
# 0.39 um past its VDD edge, the top of an R0 row and the bottom of an MX
# row. Four channel rows faced the strip 0.785 and 0.905 um away (NW.b1,
# run r4); a row facing it closer than 2 um loses its span along the macro,
# and the capture registers go to the next row.
set strip_reach 0.225
set row_nwell_reach 0.39
foreach inst [sram_instances] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [um $nwell_gap]}]
    set x1 [expr {[$box xMax] + [um $nwell_gap]}]
    set pins_down [expr {[$inst getOrient] eq "R0"}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
        set row_up [expr {[$row getOrient] eq "R0"}]
        if {$pins_down} {
            if {!$row_up || [$row_box yMax] > [$box yMin]} continue
            set gap [expr {([$box yMin] - [um $strip_reach]) - ([$row_box yMax] + [um $row_nwell_reach])}]
        } else {
            if {$row_up || [$row_box yMin] < [$box yMax]} continue
            set gap [expr {([$row_box yMin] - [um $row_nwell_reach]) - ([$box yMax] + [um $strip_reach])}]
        }
        if {$gap >= [um $nwell_gap]} continue
        puts [format "row %s cut along %s's pin edge: NWell %.3f um from the macro's strip" \
                  [$row getName] [$inst getName] [dbu $gap]]
        cut_row_span $row $x0 $x1
        incr nwell_cuts
    }
}
puts "rows cut at macro NWell edges: $nwell_cuts"

save_stage 2_2_macros.odb
