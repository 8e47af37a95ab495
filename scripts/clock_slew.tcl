# ============================================================================
# clock_slew.tcl : clock-tree slew at every corner and mode
# ============================================================================

# Usage: PXM_ODB=final.odb PXM_SPEF_SLOW=slow.spef PXM_SPEF_FAST=fast.spef \
#        openroad -exit clock_slew.tcl
# PXM_ESTIMATE=1 takes placement parasitics in place of the SPEF files,
# PXM_CLOCK_SLEW_LIMIT (ns) sets a bar where the SDC has none, and
# PXM_SDC_DIR reads pxm_func.sdc and pxm_shift.sdc from another folder. Each
# corner and mode runs in a session of its own, with one corner loaded.
source [file join [file dirname [info script]] .. flow common.tcl]

set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set modes {func shift}
set estimate [expr {[info exists ::env(PXM_ESTIMATE)] && $::env(PXM_ESTIMATE)}]
set sdc_dir  [expr {[info exists ::env(PXM_SDC_DIR)] ? $::env(PXM_SDC_DIR) : $flow_dir}]

# Limit set by set_max_transition -clock_path in an SDC, or {} if none
proc clock_path_limit {sdc} {
    set limit {}
    set in [open $sdc]
    foreach line [split [read $in] \n] {
        if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} continue
        set values [regexp -all -inline {\s([0-9]*\.?[0-9]+)(?=\s|$)} $line]
        if {[llength $values] != 2} { error "unparsed line in $sdc: $line" }
        set value [string trim [lindex $values 1]]
        if {$limit eq "" || $value < $limit} { set limit $value }
    }
    close $in
    return $limit
}

if {![info exists ::env(PXM_CORNER)]} {
    # ========================================================================
    # One session for each corner and mode
    # ========================================================================
    if {![info exists ::env(PXM_ODB)] || ![file readable $::env(PXM_ODB)]} {
        error "set PXM_ODB to a readable final database"
    }
    if {!$estimate} {
        foreach name {PXM_SPEF_SLOW PXM_SPEF_FAST} {
            if {![info exists ::env($name)] || ![file readable $::env($name)]} {
                error "set $name to the extracted parasitics of that corner"
            }
        }
    }

    set failures 0
    set required 0
    puts [format "%-6s %-6s %8s %10s %10s %6s  %s" corner mode pins "worst ns" "limit ns" over "worst pin"]
    foreach mode $modes {
        set limit [clock_path_limit $sdc_dir/pxm_$mode.sdc]
        if {$limit ne ""} { set required 1 }
        if {$limit eq "" && [info exists ::env(PXM_CLOCK_SLEW_LIMIT)]} { set limit $::env(PXM_CLOCK_SLEW_LIMIT) }
        foreach corner [dict keys $corners] {
            set ::env(PXM_CORNER) $corner
            set ::env(PXM_MODE)   $mode
            set ::env(PXM_LIMIT)  $limit
            if {[catch {exec timeout 1200 openroad -exit -no_init -threads 4 [info script] 2>@1} log]} {
                puts [join [lrange [split $log \n] end-5 end] \n]
                error "clock_slew session $corner $mode failed"
            }
            set result [lsearch -inline -glob [split $log \n] "RESULT *"]
            if {[llength $result] != 7} { error "no RESULT line from the $corner $mode session" }
            lassign $result - pins worst pin over limit_ns -
            puts [format "%-6s %-6s %8d %10.3f %10s %6d  %s" $corner $mode $pins $worst $limit_ns $over $pin]
            if {$over} { incr failures }
        }
    }
    unset ::env(PXM_CORNER)

    if {$failures} { error "clock-tree slew over the limit in $failures corner and mode runs" }
    if {!$required && ![info exists ::env(PXM_CLOCK_SLEW_LIMIT)]} {
        puts "clock_slew: no SDC sets set_max_transition -clock_path, so no bar applies (figures above)"
    } else {
        puts "clock_slew: PASS"
    }
} else {
    # ========================================================================
    # Session of one corner and mode
    # ========================================================================
    set corner $::env(PXM_CORNER)
    set mode   $::env(PXM_MODE)
    lassign [dict get $corners $corner] cell_view sram_view

    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $platform_dir/lef/$sram.lef
    read_liberty $platform_dir/lib/$cell_view.lib
    read_liberty [sram_liberty $sram_view]
    read_db $::env(PXM_ODB)

    set ::clock_tree_built 1
    read_sdc $sdc_dir/pxm_$mode.sdc
    if {$estimate} {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    } else {
        read_spef $::env(PXM_SPEF_[string toupper $corner])
    }

    # Every pin that a clock reaches as a clock: tree buffers, gates, muxes,
    # register and macro clock pins, and the clock ports.
    set pins [get_ports {core_clk fabric_clk}]
    foreach pin [get_pins -hierarchical *] {
        if {[sta::is_clock $pin]} { lappend pins $pin }
    }
    set registers [llength [all_registers -edge_triggered]]
    if {[llength $pins] < $registers} {
        error "[llength $pins] clock-tree pins for $registers registers"
    }

    set limit $::env(PXM_LIMIT)
    set worst 0.0
    set worst_pin none
    set over 0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            incr over
            if {$over <= 10} { puts [format "over %.3f ns: %s" $slew [get_full_name $pin]] }
        }
    }
    puts [format "RESULT %d %.4f %s %d %s end" [llength $pins] $worst $worst_pin $over \
        [expr {$limit eq "" ? "none" : $limit}]]
}
