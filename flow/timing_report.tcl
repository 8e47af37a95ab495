# ============================================================================
# timing_report.tcl : slack, electrical and area summary of a stage
# ============================================================================

# Needs a loaded design with propagated clocks and parasitics.

proc failing_endpoints {corner side} {
    return [llength [find_timing_paths -corner $corner -path_delay $side -slack_max 0 \
                         -group_path_count 1000000 -endpoint_path_count 1]]
}

# Standard-cell area in um2 without fill, and the part of it in hold cells:
# buffers that the resizer names hold<n>, and delay cells, which only hold
# repair places
proc cell_areas {} {
    set cells 0.0
    set hold 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
            continue
        }
        if {[$master isFiller]} continue
        set cells [expr {$cells + $area}]
        if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
            set hold [expr {$hold + $area}]
        }
    }
    return [list $cells $hold $macros]
}

# Nets with more loads than the limit, antenna diodes aside. The timer's own fanout count crashed
# (signal 11 in CheckFanouts) once the design had global routes.
proc fanout_misses {limit} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                incr loads
            }
        }
        if {$loads > $limit} { incr count }
    }
    return $count
}

proc timing_summary {path stage} {
    set report [open $path w]
    puts $report [format "%-34s %10s %10s" "$stage (ns)" slow fast]
    foreach {label side} {"setup WNS" max "hold WNS" min} {
        puts $report [format "%-34s %10.3f %10.3f" $label \
            [worst_slack -corner slow -$side] [worst_slack -corner fast -$side]]
    }
    foreach {label side} {"setup TNS" max "hold TNS" min} {
        puts $report [format "%-34s %10.3f %10.3f" $label \
            [total_negative_slack -corner slow -$side] [total_negative_slack -corner fast -$side]]
    }
    foreach {label side} {"failing setup endpoints" max "failing hold endpoints" min} {
        puts $report [format "%-34s %10d %10d" $label \
            [failing_endpoints slow $side] [failing_endpoints fast $side]]
    }
    puts $report ""
    puts $report [format "%-34s %10d" "max slew violations"        [sta::max_slew_violation_count]]
    puts $report [format "%-34s %10d" "max capacitance violations" [sta::max_capacitance_violation_count]]
    puts $report [format "%-34s %10d" "nets over fanout 8"         [fanout_misses 8]]

    lassign [cell_areas] cells hold macros
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
    puts $report ""
    puts $report [format "%-34s %10.0f" "standard-cell area (um2)" $cells]
    puts $report [format "%-34s %10.0f" "hold-buffer area (um2)"   $hold]
    puts $report [format "%-34s %10.2f" "hold buffers (% of cells)" [expr {100.0 * $hold / $cells}]]
    puts $report [format "%-34s %10.1f" "utilization (%)" [expr {100.0 * ($cells + $macros) / $core_area}]]
    close $report

    set summary [open $path]
    puts [read $summary]
    close $summary
}
