# ============================================================================
# cts.tcl : register and macro clock trees, post-tree repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_report.tcl
source $flow_dir/timing_report.tcl

load_stage 3_4_placed.odb
set block  [ord::get_db_block]

# ============================================================================
# Cells across the macros
# ============================================================================
# Over an SRAM only Metal5 is free, and it runs across, so a net whose cells
# sit on opposite sides of a macro must detour through a channel and the
# spine. The placed database has about 900 such nets: tie cells put on the
# far side of the macro whose pin they hold, and repair buffers put on a
# straight line over a macro column and legalized into the channels. The
# global router did not clear them in 20 iterations. Ties move beside their
# pin, and the other cells of such nets move to the spine edge of their
# column, at the same height.
set macro_boxes [lmap macro [sram_instances] {$macro getBBox}]

# A straight segment that runs over a macro for more than 20 um
proc over_macro {x0 y0 x1 y1} {
    global macro_boxes
    set reach [um 20]
    foreach box $macro_boxes {
        if {$x0 == $x1} {
            if {$x0 > [$box xMin] && $x0 < [$box xMax] &&
                min(max($y0, $y1), [$box yMax]) - max(min($y0, $y1), [$box yMin]) > $reach} { return 1 }
        } elseif {$y0 > [$box yMin] && $y0 < [$box yMax] &&
                  min(max($x0, $x1), [$box xMax]) - max(min($x0, $x1), [$box xMin]) > $reach} { return 1 }
    }
    return 0
}

# Both L-shaped routes between two points run over a macro
proc blocked {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set first  [expr {[over_macro $x0 $y0 $x0 $y1] || [over_macro $x0 $y1 $x1 $y1]}]
    set second [expr {[over_macro $x0 $y0 $x1 $y0] || [over_macro $x1 $y0 $x1 $y1]}]
    return [expr {$first && $second}]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

set row_height_dbu [um 3.78]

# SRAM tie pins: up to eight neighbouring pins on one edge share one tie,
# which stands in the channel at their middle. With one tie a pin, about 200
# ties a macro did not fit the channel rows, were legalized into the spine,
# and their nets filled the channel mouths of ring pair B.
proc macro_edge {macro point} {
    set box [$macro getBBox]
    lassign $point x y
    set distances [list [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top \
                        [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right]
    return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}

set merged_ties 0
foreach macro [sram_instances] {
    set tied [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {$other ne $iterm && [string match sg13g2_tie* [$master getName]]} {
                set point [pin_point $iterm]
                dict lappend tied "[$master getName] [macro_edge $macro $point]" \
                    [list {*}$point $iterm [$other getInst]]
            }
        }
    }
    dict for {key pins} $tied {
        set edge [lindex $key 1]
        set along [expr {$edge in {bottom top} ? 0 : 1}]
        set pins [lsort -integer -index $along $pins]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set group [lrange $pins $first [expr {$first + 7}]]
            set keeper [lindex $group 0 3]
            foreach keeper_pin [$keeper getITerms] {
                if {[$keeper_pin isOutputSignal]} break
            }
            set keeper_net [$keeper_pin getNet]
            foreach member [lrange $group 1 end] {
                lassign $member x y iterm tie
                set old_net [$iterm getNet]
                $iterm disconnect
                $iterm connect $keeper_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_net
                incr merged_ties
            }
            # A tie that placement fixed in the channel is legalized again
            # at its new place.
            $keeper setPlacementStatus PLACED
            set middle [expr {([lindex $group 0 $along] + [lindex $group end $along]) / 2}]
            set box [$macro getBBox]
            switch $edge {
                bottom { $keeper setLocation $middle [expr {[$box yMin] - $row_height_dbu - [um 1]}] }
                top    { $keeper setLocation $middle [expr {[$box yMax] + [um 1]}] }
                left   { $keeper setLocation [expr {[$box xMin] - [um 5]}] $middle }
                right  { $keeper setLocation [expr {[$box xMax] + [um 1]}] $middle }
            }
        }
    }
}
puts "SRAM ties merged away: $merged_ties"

set moved_ties 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    lassign [pin_point $load] x y
    set target_y $y
    if {[[[$load getInst] getMaster] isBlock]} {
        # Into the channel that the pin faces
        set box [[$load getInst] getBBox]
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set target_y [expr {[$box yMin] - $row_height_dbu - [um 1]}]
        } else {
            set target_y [expr {[$box yMax] + [um 1]}]
        }
    }
    set box [$inst getBBox]
    if {![blocked [list [$box xMin] [$box yMin]] [list $x $target_y]]} continue
    $inst setLocation $x $target_y
    incr moved_ties
}

set core [$block getCoreArea]
set moved_cells 0
for {set pass 0} {$pass < 3} {incr pass} {
    set moved_now 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [string match sg13g2_tie* [$master getName]]} continue
        set box [$inst getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set column ""
        foreach macro_box $macro_boxes {
            if {[lindex $point 0] > [$macro_box xMin] && [lindex $point 0] < [$macro_box xMax]} {
                set column $macro_box
            }
        }
        if {$column eq ""} continue
        set crossing 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                if {[blocked $point [pin_point $other]]} { set crossing 1; break }
            }
            if {$crossing} break
        }
        if {!$crossing} continue
        if {[$column xMin] == [$core xMin]} {
            set x [expr {[$column xMax] + [um 10]}]
        } else {
            set x [expr {[$column xMin] - [um 10] - [$master getWidth]}]
        }
        $inst setLocation $x [$box yMin]
        incr moved_now
    }
    incr moved_cells $moved_now
    if {!$moved_now} break
}
puts "moved beside their pins: $moved_ties ties; moved to the spine: $moved_cells cells"

# ============================================================================
# Scan enable
# ============================================================================
# The functional SDC holds scan_en at 0, which leaves its net of some 12,000
# SCE pins unbuffered and the shift paths out of hold repair. From here on
# repair_view (common.tcl) lets it switch, so it gets a buffer tree and the
# chains get hold cells.
repair_view

# test_mode stays constant for timing, since its switching would time
# core_rst_n through the synchronizer's test leg at the functional clock.
# Held constant, its 3.7 mm net got no buffer, and the antenna repair hung
# 171 diodes on it (181 slow-corner slew misses in run r7), so it switches
# for this one electrical repair.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]
set_placement_padding -global -left 1 -right 1
detailed_placement

# ============================================================================
# Clock gates at their registers
# ============================================================================
# The tree builder roots each gated tree at the middle of the gate's
# registers, and the gate, the kit's only sg13g2_slgcp_1 size, drives the
# wire to that root. Placed near its enable logic, a gate stood up to 400 um
# away, and after routing that wire read 0.80 to 1.36 ns at the slow corner
# on 24 gates (run r11). Each gate moves to the centre of its registers'
# clock pins, so that a tree buffer drives the long wire to the gate instead.
set gate_moves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} continue
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$inst getLocation] x0 y0
    lappend gate_moves [expr {abs($x - $x0) + abs($y - $y0)}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved_total [::tcl::mathop::+ 0 {*}$gate_moves]
puts [format "clock gates moved to their registers: %d, mean %.0f um, longest %.0f um" \
          [llength $gate_moves] [dbu [expr {$moved_total / max(1, [llength $gate_moves])}]] \
          [dbu [tcl::mathfunc::max 0 {*}$gate_moves]]]

# ============================================================================
# Macro clock pins off the register tree
# ============================================================================
# The tree builder would balance the SRAMs with the registers. Their clock
# pins are held apart while the register tree is built, and get an early
# branch of their own below. A second tree builder run in one session stops
# with CTS-0065, so that branch is built by hand.
set clock_net [$block findNet core_clk]
set macro_clock_pins {}
foreach macro [sram_instances] {
    set pin [$macro findITerm A_CLK]
    if {[$pin getNet] ne $clock_net} {
        error "[$macro getName]/A_CLK is not on core_clk"
    }
    $pin disconnect
    lappend macro_clock_pins $pin
}

# ============================================================================
# Clock buffers
# ============================================================================
proc clock_buffer {name master x y input} {
    set block  [ord::get_db_block]
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $output
}

# Buffers spread evenly along a path of corner points; the last one stands at
# the path's end. Returns the net of the last buffer.
proc repeater_chain {prefix input path stages last_master} {
    set length 0.0
    set segments {}
    for {set i 0} {$i + 3 < [llength $path]} {incr i 2} {
        lassign [lrange $path $i [expr {$i + 3}]] x0 y0 x1 y1
        set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend segments [list $x0 $y0 $x1 $y1 $length $span]
        set length [expr {$length + $span}]
    }
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set distance [expr {$length * $stage / $stages}]
        foreach segment $segments {
            lassign $segment x0 y0 x1 y1 start span
            if {$distance <= $start + $span + 1e-6} break
        }
        set fraction [expr {$span > 0 ? ($distance - $start) / $span : 0.0}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        set master [expr {$stage == $stages ? $last_master : "sg13g2_buf_8"}]
        set net [clock_buffer ${prefix}_$stage $master $x $y $net]
    }
    return $net
}

set core        [$block getCoreArea]
set port_box    [[$block findBTerm core_clk] getBBox]
set port_y      [dbu [$port_box yMin]]
set core_left   [dbu [$core xMin]]
set spine_x     [expr {([dbu [$core xMin]] + [dbu [$core xMax]]) / 2.0}]

# ============================================================================
# Register trunk
# ============================================================================
# The tree builder would start at the port on the west edge and leave a
# 2 mm wire to its root. This trunk runs from a root beside the port along
# the port's row and down to a hub at the centre of the clock pins, with a
# repeater about every 300 um. Each trunk net has one load, so the tree
# builder passes through the trunk and builds below the hub, and its latency
# balancer still balances the gated branches against the free registers.
# With -clk_nets it would not, since each listed net becomes a root of its
# own.
set sinks   {}
set sink_xs {}
set sink_ys {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_point $iterm] x y
    lappend sinks $iterm
    lappend sink_xs [dbu $x]
    lappend sink_ys [dbu $y]
}
set register_hub_x [expr {([tcl::mathfunc::min {*}$sink_xs] + [tcl::mathfunc::max {*}$sink_xs]) / 2.0}]
set register_hub_y [expr {([tcl::mathfunc::min {*}$sink_ys] + [tcl::mathfunc::max {*}$sink_ys]) / 2.0}]

# The root stands one row below the macro branch's root.
set trunk_pitch  300.0
set root_x       [expr {$core_left + 2.0}]
set root_y       [expr {$port_y - 4.0}]
set trunk_length [expr {abs($register_hub_x - $root_x) + abs($root_y - $register_hub_y)}]
set trunk_stages [expr {int(ceil($trunk_length / $trunk_pitch))}]
set trunk_root   [clock_buffer core_clock_root sg13g2_buf_16 $root_x $root_y $clock_net]
set register_hub_net [repeater_chain core_clock_trunk $trunk_root \
                          [list $root_x $root_y $register_hub_x $root_y $register_hub_x $register_hub_y] $trunk_stages sg13g2_buf_16]
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $register_hub_net
}
puts [format "register trunk: %d sinks, hub at (%.1f, %.1f) um, %.0f um, %d repeaters" \
          [llength $sinks] $register_hub_x $register_hub_y $trunk_length $trunk_stages]

# ============================================================================
# Register trees
# ============================================================================
# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most 8 sinks. The flags are given in full: a partial list would drop the rest.
# The clock gates count as macros to the tree builder. By default it took
# them four to a cluster up to 1.57 mm across, which left 0.5 to 1 mm leaf
# wires to the gates.
set cts_args {
    -buf_list                      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    -root_buf                      sg13g2_buf_16
    -sink_clustering_enable
    -sink_clustering_size          8
    -sink_clustering_max_diameter  60
    -macro_clustering_size         8
    -macro_clustering_max_diameter 100
    -distance_between_buffers      100
    -repair_clock_nets
    -apply_ndr                     none
}
clock_tree_synthesis {*}$cts_args

# The tree builder leaves the root of a small gated subtree above the fanout
# limit (one drove 16 sinks). Such loads are split into groups of eight by
# position, each behind a buffer of its own, so every sink keeps the same
# number of stages.
set split_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list [$box xMin] [$box yMin] [$iterm getInst] [$iterm getMTerm]]
        }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set pins [lmap member $members {get_pins "[[lindex $member 2] getName]/[[lindex $member 3] getName]"}]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
        set name clock_split_${split_nets}_$group
        insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 \
            -buffer_name $name -net_name ${name}_net -location [list [dbu $x] [dbu $y]]
    }
    incr split_nets
}
puts "clock nets split for fanout: $split_nets"

# ============================================================================
# Long clock wires
# ============================================================================
# Repeaters put on long clock nets after the tree are not balanced (run r9:
# 1.37 ns of skew on placement estimates), so none are added here. The count
# shows what the tree builder left.
set long_clock_nets 0
set longest 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set span [dbu [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set longest [expr {max($longest, $span)}]
    if {$span > 300.0} { incr long_clock_nets }
}
puts [format "clock nets whose pins span over 300 um: %d (longest %.0f um)" $long_clock_nets $longest]


# ============================================================================
# Macro clock branch
# ============================================================================
# A buffered branch of its own runs from a root buffer beside the clock port
# along the north band to a hub in the spine at the ring pair B channel, then
# along the spine and each pin channel, where only rows are, to a leaf buffer
# that drives the two A_CLK pins on either side. Every branch has the same
# number of stages, so the banks see about the same insertion delay.
# Repeaters stand about 400 um apart.
set repeater_pitch 400.0

# Pin channels: the A_CLK pins of each column and pair, facing each other
set channels [dict create]
foreach macro [sram_instances] {
    set box [[$macro findITerm A_CLK] getBBox]
    set x [dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]
    set column [expr {$x < $spine_x ? "west" : "east"}]
    set core_y [expr {$y - [dbu [$core yMin]]}]
    foreach pair {table_pair ring_pair_b ring_pair_a} {
        lassign [set $pair] bottom top
        if {$core_y >= $bottom && $core_y <= $top} break
    }
    dict lappend channels "$pair $column" [list $x $y [$macro findITerm A_CLK]]
}
if {[dict size $channels] != 6} { error "expected six macro pin channels, found [dict size $channels]" }
set hub_y [expr {[tcl::mathop::+ {*}[lmap pin [dict get $channels "ring_pair_b west"] {lindex $pin 1}]] / 2.0}]

set root_net [clock_buffer macro_clock_root sg13g2_buf_16 [expr {$core_left + 2.0}] $port_y $clock_net]
set trunk_path [list [expr {$core_left + 2.0}] $port_y $spine_x $port_y $spine_x $hub_y]
set trunk_length [expr {$spine_x - $core_left + abs($port_y - $hub_y)}]
set hub_net [repeater_chain macro_clock_trunk $root_net $trunk_path \
                 [expr {int(ceil($trunk_length / $repeater_pitch))}] sg13g2_buf_16]

set branch_stages 0
dict for {channel pins} $channels {
    lassign [lindex $pins 0] x
    set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
    set length [expr {abs($x - $spine_x) + abs($y - $hub_y)}]
    set branch_stages [expr {max($branch_stages, int(ceil($length / $repeater_pitch)))}]
}
dict for {channel pins} $channels {
    lassign [lindex $pins 0] x
    set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
    set leaf_net [repeater_chain macro_clock_[join $channel _] $hub_net \
                      [list $spine_x $hub_y $spine_x $y $x $y] $branch_stages sg13g2_buf_8]
    foreach pin $pins {
        [lindex $pin 2] connect $leaf_net
    }
}
detailed_placement
save_stage 4_0_trees.odb

# ============================================================================
# Macro clock lead
# ============================================================================
# The macros are clocked about 0.5 ns ahead of their capture registers at the
# slow corner. A branch that comes out faster than that is slowed by buffers
# at its root, each about 0.1 ns.
set ::clock_tree_built 1
read_sdc $flow_dir/pxm_func.sdc
repair_view
estimate_parasitics -placement

# ============================================================================
# Clock pins with slow edges
# ============================================================================
# The tree builder hangs a few sinks straight on a long branch net among the
# buffers of the next level. One such net spanned 1.1 mm of the north band,
# and two registers on it saw 246 ps of clock slew at the typical corner
# against sign-off's 150 ps (run r3); with these estimates they read 0.56 ns
# at the slow corner. Each sink whose clock pin is slower than 0.15 ns at the
# slow corner, about 0.12 ns at the typical one, gets a leaf buffer of its own
# beside it.
set slow_clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 0.15} {
        lappend slow_clock_pins [list $pin $slew]
    }
}
set leaf_index 0
foreach entry $slow_clock_pins {
    lassign $entry pin slew
    set name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box  [$inst getBBox]
    set net  [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    set buffer clock_leaf_fix_$leaf_index
    insert_buffer -net $net -load_pins $pin -buffer_cell sg13g2_buf_8 \
        -buffer_name $buffer -net_name ${buffer}_net \
        -location [list [dbu [$box xMin]] [dbu [$box yMin]]]
    puts [format "leaf buffer %s for %s (%.3f ns on %s)" $buffer $name $slew $net]
    incr leaf_index
}
puts "clock pins given a leaf buffer for slew: $leaf_index"
if {$leaf_index} {
    detailed_placement
    estimate_parasitics -placement
}

set lead_target 0.5
set lead [macro_lead slow]
puts [format "macro clock lead at the slow corner: %.3f ns" $lead]

proc add_macro_delay {count} {
    global core_left port_y
    set block [ord::get_db_block]
    for {set i 0} {$i < $count} {incr i} {
        set index 1
        while {[$block findInst macro_clock_delay_$index] ne "NULL"} { incr index }
        set first_pin [[$block findInst macro_clock_trunk_1] findITerm A]
        set input [$first_pin getNet]
        $first_pin disconnect
        $first_pin connect [clock_buffer macro_clock_delay_$index sg13g2_buf_8 [expr {$core_left + 10.0}] $port_y $input]
    }
    detailed_placement
    estimate_parasitics -placement
}

# One buffer first, to measure its share, then the rest in a few steps
set step 0.0
set rounds 0
while {$lead > $lead_target + 0.05 && $rounds < 4} {
    set count [expr {$step > 0.01 ? max(1, int(round(($lead - $lead_target) / $step))) : 1}]
    add_macro_delay $count
    set before $lead
    set lead [macro_lead slow]
    set step [expr {($before - $lead) / $count}]
    incr rounds
    puts [format "macro clock lead after %d more delay buffers: %.3f ns" $count $lead]
}
if {$lead < $lead_target - 0.15} {
    puts [format "WARNING macro clock lead %.3f ns is short of %.3f ns" $lead $lead_target]
}

clock_report $reports_dir/4_1_clock_tree.txt
timing_summary $reports_dir/4_1_timing_tree.txt "tree built"

# ============================================================================
# Timing repair at both corners
# ============================================================================
# Port budgets follow the built tree, so the SDC is read again before repair.
# About 200 pins, mostly clock-gate enables that run far to their gates,
# still broke the slew limit after the tree, so the electrical repair is
# repeated here.
repair_design -verbose
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
repair_timing -hold  -hold_margin  0.05 -verbose

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
clock_report $reports_dir/4_clock_tree.txt
timing_summary $reports_dir/4_timing.txt "after tree repair"
report_cts -out_file $reports_dir/4_cts.txt

save_stage 4_cts.odb
