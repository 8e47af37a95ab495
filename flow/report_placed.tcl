# ============================================================================
# report_placed.tcl : placed timing at the slow corner and layout picture
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 3_4_placed.odb
estimate_parasitics -placement

set report_file $reports_dir/3_5_timing.txt
set summary_file $reports_dir/3_5_timing_summary.txt

# Paths of the two loops that cannot be pipelined
set request_registers [get_cells {u_arbiter.valid_q* u_arbiter.row_q* u_arbiter.tag_bank*}]
set grant_targets     [get_cells {u_arbiter.valid_q* u_arbiter.bank*addr_q*}]
set sram_outputs      [get_pins  {*.u_sram.u_macro/A_DOUT*}]
foreach {name objects} [list "request registers" $request_registers "grant targets" $grant_targets \
                             "SRAM outputs" $sram_outputs] {
    if {![llength $objects]} { error "no $name found" }
}

# One path for each clock and path group
set path_options {-corner slow -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 3}

set heading [open $report_file w]
puts $heading "worst setup path, slow corner"
close $heading
report_checks {*}$path_options >> $report_file

set heading [open $report_file a]
puts $heading "grant loop: request registers to request and bank address registers"
close $heading
report_checks {*}$path_options -from $request_registers -to $grant_targets >> $report_file

set heading [open $report_file a]
puts $heading "SRAM read: A_DOUT to capture register"
close $heading
report_checks {*}$path_options -through $sram_outputs >> $report_file

set heading [open $report_file a]
puts $heading "worst hold path, fast corner"
close $heading
report_checks -corner fast -path_delay min -format full_clock_expanded -digits 3 >> $report_file

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "no path for worst $args" }
    set slack [tcl::mathfunc::min {*}[lmap path $paths {$path slack}]]
    return [format "%.3f" [expr {$slack * 1e9}]]
}

proc failing {args} {
    return [llength [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
}

proc negative_sum {args} {
    set total 0.0
    foreach path [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [$path slack] * 1e9}]
    }
    return $total
}

set summary [open $summary_file w]
puts $summary [format "%-40s %10s" "figure (ns)" value]
puts $summary [format "%-40s %10s" "setup WNS, slow"            [worst -corner slow -path_delay max]]
puts $summary [format "%-40s %10.3f" "setup TNS, slow"          [negative_sum -corner slow -path_delay max]]
puts $summary [format "%-40s %10.3f" "hold TNS, fast"           [negative_sum -corner fast -path_delay min]]
puts $summary [format "%-40s %10d" "failing setup endpoints, slow" [failing -corner slow -path_delay max]]
puts $summary [format "%-40s %10d" "failing hold endpoints, fast"  [failing -corner fast -path_delay min]]
puts $summary [format "%-40s %10s" "hold WNS, fast"             [worst -corner fast -path_delay min]]
puts $summary [format "%-40s %10s" "grant loop slack, slow"     [worst -corner slow -path_delay max -from $request_registers -to $grant_targets]]
puts $summary [format "%-40s %10s" "SRAM read slack, slow"      [worst -corner slow -path_delay max -through $sram_outputs]]
close $summary

# ============================================================================
# Layout picture
# ============================================================================
# Cells, macros, pins and keep-outs, without the supply straps. Needs a Qt
# platform; the Makefile runs this stage offscreen.
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build_dir/pxm_placed.png
