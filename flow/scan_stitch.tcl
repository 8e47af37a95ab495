# ============================================================================
# scan_stitch.tcl : eight scan chains by domain and location
# ============================================================================

# Chains 0 to 6 take the core_clk flops and chain 7 the fabric_clk flops.
# Each domain is ordered along horizontal strips, alternating direction, and
# cut into chains of equal length. A synchronizer's first stage is always
# followed by its own second stage, so no chain ends on a first stage and its
# output reaches no other flop.
set scan_chains   {core_clk 7 fabric_clk 1}
set strip_height  60.0
set scan_gate     sg13g2_and2_2
set asynchronous_inputs {core_rst_n}

set block [ord::get_db_block]

proc scan_flop? {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"
                  && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"}]
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# ============================================================================
# Flops by domain
# ============================================================================
set domain_of [dict create]
foreach {clock count} $scan_chains {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || ![scan_flop? $inst]} continue
        if {[dict exists $domain_of [$inst getName]]} {
            error "[$inst getName] is clocked by two domains"
        }
        dict set domain_of [$inst getName] $clock
    }
}
foreach inst [$block getInsts] {
    if {[scan_flop? $inst] && ![dict exists $domain_of [$inst getName]]} {
        error "scan flop [$inst getName] has no clock of a chain"
    }
}

# ============================================================================
# Synchronizer pairs
# ============================================================================
# A first stage samples a flop of the other domain or an unclocked port, or
# is a reset synchronizer stage whose data input is a tie cell.
proc data_driver {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] { return [list port $bterm] }
    return {}
}

set follower [dict create]
dict for {name clock} $domain_of {
    set inst [$block findInst $name]
    lassign [data_driver $inst] kind driver
    set first 0
    if {$kind eq "inst"} {
        set driver_name [$driver getName]
        if {[dict exists $domain_of $driver_name]} {
            set first [expr {[dict get $domain_of $driver_name] ne $clock}]
        } else {
            set first [string match sg13g2_tie* [[$driver getMaster] getName]]
        }
    } elseif {$kind eq "port"} {
        set first [expr {[$driver getName] in $asynchronous_inputs}]
    }
    if {!$first} continue

    set seconds {}
    foreach iterm [[output_net $inst] getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domain_of [$load getName]]
            && [dict get $domain_of [$load getName]] eq $clock} {
            lappend seconds [$load getName]
        }
    }
    if {[llength $seconds] == 1} {
        dict set follower $name [lindex $seconds 0]
    }
}
set seconds [dict values $follower]

# ============================================================================
# Order and stitch
# ============================================================================
set scan_enable [$block findNet scan_en]
set test_mode   [$block findNet test_mode]
if {$test_mode eq "NULL"} { error "no test_mode net" }
set chain_index 0
set chain_report {}
foreach {clock count} $scan_chains {
    set units {}
    dict for {name unit_clock} $domain_of {
        if {$unit_clock ne $clock || $name in $seconds} continue
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set strip [expr {int([dbu $y] / $strip_height)}]
        set key [expr {$strip % 2 ? -[dbu $x] : [dbu $x]}]
        set members [list $name]
        if {[dict exists $follower $name]} { lappend members [dict get $follower $name] }
        lappend units [list $strip $key $members]
    }
    set units [lsort -real -index 1 $units]
    set units [lsort -integer -index 0 $units]
    set flops [concat {*}[lmap unit $units {lindex $unit 2}]]

    set total [llength $flops]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set stop [expr {($total * ($chain + 1)) / $count}]
        # Keep a first stage and its follower in one chain.
        while {$stop < $total && $stop > 0 && [dict exists $follower [lindex $flops [expr {$stop - 1}]]]} {
            incr stop
        }
        set members [lrange $flops $start [expr {$stop - 1}]]
        set start $stop

        set previous [port_net "scan_in\[$chain_index\]"]
        foreach name $members {
            set inst [$block findInst $name]
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $scan_enable
            set previous [output_net $inst]
        }

        # The RTL ties scan_out low. Drop the tie and drive the port from a
        # gate on the last flop, opened by test_mode, so that scan_out stays
        # 0 in functional mode as the specification requires.
        set out_net [port_net "scan_out\[$chain_index\]"]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
                $iterm disconnect
                if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
            }
        }
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_gate] "scan_out_gate_$chain_index"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $test_mode
        [$gate findITerm X] connect $out_net
        set pin_box [[lindex [[$block findBTerm "scan_out\[$chain_index\]"] getBPins] 0] getBBox]
        $gate setLocation [expr {[$pin_box xMax] + [um 2.0]}] [$pin_box yMin]
        $gate setPlacementStatus PLACED

        lappend chain_report [format "%-6d %-11s %6d  %s .. %s" $chain_index $clock [llength $members] \
            [lindex $members 0] [lindex $members end]]
        incr chain_index
    }
}

global_connect
