# ============================================================================
# clock_report.tcl : insertion, skew and macro clock lead
# ============================================================================

# Needs a loaded design with propagated clocks and parasitics.

# Clock arrival of a rising edge at a pin, in ns: the earliest early arrival
# (min) or the latest late arrival (max) at one corner. The path iterator
# sees only arrivals that a slack query has already computed.
proc clock_arrival {pin clock corner side} {
    worst_slack -$side
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]} continue
        if {$path_corner ne $corner || $path_clock ne $clock} continue
        set time [expr {[$path arrival] * 1e9}]
        set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
    $paths finish
    return $found
}

# Mean of the early and late arrival, which the 5% derates straddle
proc clock_nominal {pin clock corner} {
    set early [clock_arrival $pin $clock $corner min]
    set late  [clock_arrival $pin $clock $corner max]
    if {$early eq "" || $late eq ""} { return "" }
    return [expr {($early + $late) / 2.0}]
}

proc clock_sinks {clock} {
    set sinks {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "direction == input"] {
        if {[get_property $pin is_clock]} { lappend sinks $pin }
    }
    return $sinks
}

# Capture registers of each bank: flops on its A_DOUT nets and the flops
# named after the capture register
proc capture_registers {macro} {
    set bank [lindex [split [$macro getName] .] 0]
    set found [dict create]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} { dict set found [[$load getInst] getName] 1 }
        }
    }
    foreach inst [get_cells -quiet "${bank}*capture_q*"] {
        dict set found [get_full_name $inst] 1
    }
    return [dict keys $found]
}

proc clock_report {path} {
    global sram
    set report [open $path w]
    set block [ord::get_db_block]

    # Register trees
    puts $report [format "%-12s %-5s %6s %9s %9s %9s %9s" tree corner sinks "min (ns)" "mean" "max" "skew"]
    foreach {tree clock} {core_registers core_clk fabric_registers fabric_clk} {
        set sinks [clock_sinks $clock]
        if {![llength $sinks]} { error "clock_report: $clock reaches no register" }
        foreach corner {slow fast} {
            set times {}
            foreach pin $sinks {
                if {[[[$pin instance] cell] name] eq $sram} continue
                set time [clock_nominal $pin $clock $corner]
                if {$time eq ""} { error "clock_report: no $corner arrival at [get_full_name $pin]" }
                lappend times $time
            }
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $report [format "%-12s %-5s %6d %9.3f %9.3f %9.3f %9.3f" $tree $corner [llength $times] $low $mean $high [expr {$high - $low}]]
        }
    }

    # Macro tree and its lead over each bank's capture registers
    puts $report ""
    puts $report [format "%-34s %-5s %8s %9s %9s %9s" macro corner captures "A_CLK" "capture" "lead"]
    set leads [dict create slow {} fast {}]
    set macro_times [dict create slow {} fast {}]
    foreach macro [sram_instances] {
        set clock_pin [get_pins "[$macro getName]/A_CLK"]
        set captures [capture_registers $macro]
        if {![llength $captures]} { error "clock_report: no capture register for [$macro getName]" }
        foreach corner {slow fast} {
            set macro_time [clock_nominal $clock_pin core_clk $corner]
            if {$macro_time eq ""} { error "clock_report: no $corner arrival at [$macro getName]/A_CLK" }
            set times {}
            foreach capture $captures {
                set time [clock_nominal [get_pins "$capture/CLK"] core_clk $corner]
                if {$time eq ""} { error "clock_report: no $corner arrival at $capture/CLK" }
                lappend times $time
            }
            set capture_time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set lead [expr {$capture_time - $macro_time}]
            dict lappend leads $corner $lead
            dict lappend macro_times $corner $macro_time
            puts $report [format "%-34s %-5s %8d %9.3f %9.3f %9.3f" [$macro getName] $corner [llength $captures] $macro_time $capture_time $lead]
        }
    }
    puts $report ""
    foreach corner {slow fast} {
        set times [dict get $macro_times $corner]
        set lead  [dict get $leads $corner]
        puts $report [format "macro tree %-5s insertion %6.3f to %6.3f ns, skew %6.3f ns" $corner \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        puts $report [format "macro lead %-5s %6.3f to %6.3f ns, mean %6.3f ns" $corner \
            [tcl::mathfunc::min {*}$lead] [tcl::mathfunc::max {*}$lead] \
            [expr {[tcl::mathop::+ {*}$lead] / [llength $lead]}]]
    }
    close $report
}

# Mean lead of the macro clock over the capture registers at one corner
proc macro_lead {corner} {
    set leads {}
    foreach macro [sram_instances] {
        set macro_time [clock_nominal [get_pins "[$macro getName]/A_CLK"] core_clk $corner]
        set times {}
        foreach capture [capture_registers $macro] {
            lappend times [clock_nominal [get_pins "$capture/CLK"] core_clk $corner]
        }
        if {$macro_time eq "" || ![llength $times] || "" in $times} {
            error "macro_lead: no arrival at [$macro getName] or its capture registers"
        }
        lappend leads [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $macro_time}]
    }
    return [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
}
