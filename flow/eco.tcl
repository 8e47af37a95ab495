# ============================================================================
# eco.tcl : repair on extracted parasitics of the routed database
# ============================================================================

# The route stages repair against estimates. Extracted parasitics of the
# routed database differ from them (routing detours, antenna diodes added
# after the last repair), and this stage repairs what remains: slew and
# capacitance, then setup at the slow corner and hold at the fast corner.
# Only new and resized cells move; only nets whose pins changed or moved
# lose their wires, and the router rebuilds those.

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/timing_report.tcl
source $flow_dir/clock_report.tcl

set ::clock_tree_built 1
load_stage 5_2_route.odb
set block [ord::get_db_block]

# Shift paths stay in hold repair, as in the route stages.
repair_view

# ============================================================================
# Extracted parasitics
# ============================================================================
# The resizer estimates the nets that it changes from placement; every other
# net keeps its extracted parasitics. The extraction before the repair runs
# in a session of its own (extract.tcl), since it drops the router's patches
# from the database that this stage saves.
set spef_before $results_dir/5_3_before_eco.spef
exec env PXM_STAGE=5_2_route.odb PXM_SPEF=$spef_before \
    openroad -exit -no_init -threads [thread_count] $flow_dir/extract.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
read_corners [list slow [file rootname $spef_before]_slow.spef fast [file rootname $spef_before]_fast.spef]
timing_summary $reports_dir/5_3_timing_before.txt "routed, extracted, before repair"

# ============================================================================
# Net and cell signatures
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

set net_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_before [$net getName] [net_signature $net]
}
set cell_before [dict create]
foreach inst [$block getInsts] {
    dict set cell_before [$inst getName] [cell_signature $inst]
}

# ============================================================================
# Repair
# ============================================================================
remove_fillers
global_route -start_incremental

# Slew and capacitance first, with margin, since the new buffers' own wires
# are estimated. The extraction is sign-off's (extract_corners), so the
# margins cover only the estimated and rerouted wires. With nominal
# extraction and larger margins (25% slew, 15% capacitance, 0.5 ns setup)
# the repair changed 3,337 nets, whose incremental global route ran for
# over an hour (run e4).
repair_design -slew_margin 15 -cap_margin 10 -verbose
# Removing a buffer merges two nets, and the incremental router then looks
# for the global route of each at the joining pin. The routed database has
# only detailed wires, so the merge stopped with GRT-0703 (run e5, 40
# iterations into the setup repair); buffers stay.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold  -hold_margin  0.05 -verbose

# Scan outputs
# Scan stitching drives each scan_out from its test-mode and2 gate, and
# sign-off wants a buffer between every port and its logic (run r3: eight
# ports).
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set port_net [[$bterm getNet] getName]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $port_net \
        -buffer_name scan_out_buffer -net_name scan_out_net
}

# Cells that kept their master stay where they are; new and resized cells
# are legalized around them.
# A capture register is FIRM beside its SRAM pin, so an upsized one would
# keep its place and overlap its neighbour (run r3: a diode): it is
# legalized like any other resized cell and made FIRM again.
set locked {}
set released {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set kept [expr {[dict exists $cell_before $name] && [dict get $cell_before $name] eq [cell_signature $inst]}]
    if {$status eq "FIRM" && !$kept} {
        $inst setPlacementStatus PLACED
        lappend released $inst
    } elseif {$status eq "PLACED" && $kept} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "capture registers resized: [llength $released]"

# No padding here: the locked cells already abut the fixed capture
# registers, and a padding check would fail on them.
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $released {
    $inst setPlacementStatus FIRM
}
check_placement -verbose

# ============================================================================
# Reroute the changed nets
# ============================================================================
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
# The incremental route starts from the guides saved with the database,
# whose channel mouths are full, and the new buffers in the channels add
# to them. With the default 50 congestion iterations its maze routing, on
# one thread, ran for over an hour in run e4. Ten iterations bound it, and
# runs e6 and e7 ended them with no overflow. Congestion is not allowed: with
# it allowed the router kept congested guides, and the antenna passes'
# detailed route stopped on them (DRT-0352, runs e6 and e7). A route left
# overflowed stops the stage here instead.
file delete $reports_dir/5_3_congestion.rpt
global_route -end_incremental -congestion_iterations 10 \
    -congestion_report_file $reports_dir/5_3_congestion.rpt
set eco_overflow 0
if {[file exists $reports_dir/5_3_congestion.rpt]} {
    set in [open $reports_dir/5_3_congestion.rpt]
    while {[gets $in line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr eco_overflow }
    }
    close $in
}
puts "incremental global route overflow: $eco_overflow gcells"
# The antenna passes below reroute their nets through the same router, which
# keeps the last call's settings; they run with its default 50 iterations,
# as in run e3.
grt::set_congestion_iterations 50

# The router turns to its guide and stubborn-tile passes only once few
# markers are left. In run r3 the reroute of 1,994 nets still had 142 after
# ten iterations, all plain passes, and ended with 75, and each antenna pass
# ended worse (149, 264), so the bound is 20.
set route_args [list \
    -output_drc           $reports_dir/5_3_eco_drc.rpt \
    -output_maze          $results_dir/5_3_maze.log \
    -drc_report_iter_step 5 \
    -droute_end_iter      20 \
    -verbose              1]
detailed_route {*}$route_args

set antenna_passes 0
while {[check_antennas] > 0 && $antenna_passes < 3} {
    incr antenna_passes
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $reports_dir/5_3_antennas.txt]
global_connect

if {![design_is_routed]} {
    error "nets left unrouted after the repair"
}

# ============================================================================
# Result on extracted parasitics
# ============================================================================
save_stage 5_3_eco.odb
read_corners [extract_corners $results_dir/5_3_after_eco.spef]
timing_summary $reports_dir/5_3_timing_after.txt "routed, extracted, after repair"
set summary [open $reports_dir/5_3_eco_summary.txt w]
puts $summary [format "%-26s %8d" "nets rerouted" $rerouted]
puts $summary [format "%-26s %8d" "overflowed gcells" $eco_overflow]
puts $summary [format "%-26s %8d" "antenna repair passes" $antenna_passes]
puts $summary [format "%-26s %8d" "nets with antenna faults" $antenna_nets]
close $summary
