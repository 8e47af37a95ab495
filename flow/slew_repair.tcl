# ============================================================================
# slew_repair.tcl : procedures of the slew and ECO rounds on routed databases
# ============================================================================

# Sourced by eco_slew.tcl and by the production ECO.

proc stamp_time {what} {
    puts "[clock format [clock seconds] -format %H:%M:%S -gmt 1] $what"
}

# ============================================================================
# Signatures
# ============================================================================
# A net's signature is each of its pins with the cell's master, place and
# orientation: a net whose signature changes loses its wires.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                          [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list PORT [$bterm getName]]
    }
    return [lsort $pins]
}

proc cell_signature {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_signatures {block} {
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set found [$net getName] [net_signature $net]
    }
    return $found
}

proc cell_signatures {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
        dict set found [$inst getName] [cell_signature $inst]
    }
    return $found
}

# ============================================================================
# Slew violations
# ============================================================================
# Pins over a bound, as {pin slew bound} triples, from report_check_types
# with the design limit set to the bound for the report. Pins with a lower
# Liberty limit are reported against that. Every line must parse.
proc slew_violations {bound design_limit report} {
    set_max_transition $bound [current_design]
    report_check_types -max_slew -violators > $report
    set_max_transition $design_limit [current_design]
    set found {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line]
            || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
            close $in
            error "slew_violations: unparsed line in $report: $line"
        }
        lappend found $pin $slew $limit
    }
    close $in
    return $found
}

# The lowest quoted max_transition of a Liberty file
proc liberty_slew_floor {path} {
    set in [open $path]
    set text [read $in]
    close $in
    set limits [regexp -all -inline {max_transition\s*:\s*"([0-9.]+)"} $text]
    if {[llength $limits] == 0} { error "no quoted max_transition in $path" }
    set floor ""
    foreach {match value} $limits {
        if {$floor eq "" || $value < $floor} { set floor $value }
    }
    return $floor
}

# SRAM input pins over a bound, as {pin slew bound} triples
proc macro_violations {bound} {
    set found {}
    foreach inst [sram_instances] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} { error "SRAM pin $name is not in the timing graph" }
            set slew [get_property $pin slew_max]
            if {$slew > $bound} { lappend found $name $slew $bound }
        }
    }
    return $found
}

# Nets of the violating pins, each with its worst ratio of slew to bound and
# its timing-graph net: {db_net_name {ratio sta_net} ...}
proc violating_nets {violations} {
    set worst_of [dict create]
    foreach {name slew bound} $violations {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { error "pin $name of the slew report is not in the design" }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} { error "pin $name has no net" }
        set key [$net getName]
        set ratio [expr {$slew / $bound}]
        if {![dict exists $worst_of $key] || [lindex [dict get $worst_of $key] 0] < $ratio} {
            dict set worst_of $key [list $ratio [get_nets -of_objects $pin]]
        }
    }
    return $worst_of
}

# ============================================================================
# Stronger drivers
# ============================================================================
# Masters by family and drive, such as sg13g2_buf -> {1 2 4 8 16}
proc family_sizes {} {
    set found [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> family size]} {
                dict lappend found $family $size
            }
        }
    }
    return $found
}

# A buffer or inverter gets four times its drive. Another cell gets its
# largest size where that doubles the drive and the slew is under 1.5 times
# its bound; otherwise a buffer beside the driver takes every load. Returns
# the action taken.
proc strengthen {net sta_net ratio families buffer_cell} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "no cell driver" }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} { return "no size of $master" }
    set sizes [lsort -integer [dict get $families $family]]
    set larger [lindex $sizes end]

    if {$family in {sg13g2_buf sg13g2_inv}} {
        foreach next $sizes {
            if {$next >= 4 * $size} {
                $inst swapMaster [[ord::get_db] findMaster ${family}_$next]
                return "resized $master to ${family}_$next"
            }
        }
    } elseif {$larger >= 2 * $size && $ratio <= 1.5} {
        $inst swapMaster [[ord::get_db] findMaster ${family}_$larger]
        return "resized $master to ${family}_$larger"
    }

    set location [$inst getLocation]
    insert_buffer -net $sta_net -buffer_cell $buffer_cell \
        -location [list [dbu [lindex $location 0]] [dbu [lindex $location 1]]] \
        -buffer_name slew_buffer -net_name slew_net
    return "buffered after $master"
}

# ============================================================================
# Legalization and rerouting
# ============================================================================
# Cells that kept their master and place are locked; new and resized cells
# are legalized around them. A FIRM capture register that was resized is
# legalized like the others and made FIRM again. Returns the number of
# resized cells that the legalizer moved.
proc legalize_changed {block cell_before} {
    set locked {}
    set released {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        set kept [expr {[dict exists $cell_before $name] && [dict get $cell_before $name] eq [cell_signature $inst]}]
        if {!$kept && [dict exists $cell_before $name]} { lappend changed $inst [$inst getLocation] }
        if {$status eq "FIRM" && !$kept} {
            $inst setPlacementStatus PLACED
            lappend released $inst
        } elseif {$status eq "PLACED" && $kept} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $released {
        $inst setPlacementStatus FIRM
    }
    check_placement -verbose
    set moved 0
    foreach {inst location} $changed {
        if {[$inst getLocation] ne $location} { incr moved }
    }
    return $moved
}

# Nets whose signature changed lose their wires and are routed again, with
# antenna repair. Returns the number of nets rerouted.
proc reroute_changed {block net_before drc_report maze_log antenna_report} {
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $net_before $name] && [dict get $net_before $name] eq [net_signature $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "nets to reroute: $rerouted"
    stamp_time "global route"
    global_route -end_incremental -congestion_iterations 10
    grt::set_congestion_iterations 50

    set route_args [list \
        -output_drc           $drc_report \
        -output_maze          $maze_log \
        -drc_report_iter_step 5 \
        -droute_end_iter      20 \
        -verbose              1]
    stamp_time "detailed route"
    detailed_route {*}$route_args

    set antenna_passes 0
    while {[check_antennas] > 0 && $antenna_passes < 3} {
        incr antenna_passes
        stamp_time "antenna pass $antenna_passes"
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        detailed_route {*}$route_args
    }
    check_antennas -report_file $antenna_report
    global_connect
    if {![design_is_routed]} {
        error "nets left unrouted after the repair"
    }
    return $rerouted
}
