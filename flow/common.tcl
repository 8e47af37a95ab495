# ============================================================================
# common.tcl : paths, views and floorplan figures of the pxm stages
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname $flow_dir]
set build_dir    [expr {[info exists ::env(BUILD_DIR)] ? [file normalize $::env(BUILD_DIR)] : "$project_dir/build/pxm"}]
set results_dir  $build_dir/base/results/ihp-sg13g2/pxm/base
set reports_dir  $build_dir/base/reports/ihp-sg13g2/pxm/base
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram         RM_IHPSG13_1P_1024x64_c2_bm_bist
file mkdir $results_dir $reports_dir

# ============================================================================
# Floorplan figures (um)
# ============================================================================
# Region edges are in core coordinates, as the floorplan plan gives them.
set die_width      2510.0
set die_height     3765.0
set core_margin    24.96
set channel_height 100.0
set pair_gap       20.0

set south_band_top  180.0
set table_pair      {180.0 955.0}
set ring_pair_b     {975.0 1750.0}
set ring_pair_a     {1770.0 2545.0}
set north_band      {2545.0 3715.0}

# Macro slots: pair, column, level (upper R0 with pins down, lower MX with
# pins up), and the instance-name pattern that selects the bank.
set macro_slots {
    {ring_pair_a west upper {*ring0*}}
    {ring_pair_a west lower {*ring1*}}
    {ring_pair_a east upper {*ring2*}}
    {ring_pair_a east lower {*ring3*}}
    {ring_pair_b west upper {*ring4*}}
    {ring_pair_b west lower {*ring5*}}
    {ring_pair_b east upper {*ring6*}}
    {ring_pair_b east lower {*ring7*}}
    {table_pair  west upper {*row*}}
    {table_pair  west lower {*desc0*}}
    {table_pair  east upper {*desc1*}}
    {table_pair  east lower {*desc2*}}
}

# ============================================================================
# Layers
# ============================================================================
# Signals route on Metal2 to Metal5. The grid uses Metal1 rails, Metal5 and
# TopMetal1 straps, and TopMetal2 is left to the chip.
set signal_layers {Metal2 Metal5}
set supply_layers {Metal1 Metal5 TopMetal1}
set chip_layers   {TopMetal2}

# The placer reads global-route layer adjustments as lost capacity, so the
# reductions that speed up detailed routing belong to the routing stage only.
proc set_layers {} {
    global signal_layers
    set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
}

# ============================================================================
# Views
# ============================================================================
# The SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF units,
# which is 64 fF written in farads and stops repair_design (RSZ-0169). The
# flow reads a run-time copy with 0.064 pF.
proc sram_liberty {corner} {
    global platform_dir build_dir sram
    set source $platform_dir/lib/${sram}_$corner.lib
    set copy   $build_dir/views/${sram}_$corner.lib
    file mkdir [file dirname $copy]
    set in [open $source]
    set text [read $in]
    close $in
    set count [regsub -all {max_capacitance(\s*):(\s*)"6\.4e-14"} $text {max_capacitance\1:\2 0.064} text]
    if {$count != 1} { error "expected one A_DOUT max_capacitance in $source, found $count" }
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    return $copy
}

proc read_views {} {
    global platform_dir sram
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $platform_dir/lef/$sram.lef

    define_corners slow fast
    read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow [sram_liberty slow_1p08V_125C]
    read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast [sram_liberty fast_1p32V_m55C]
}

# The platform's list without sg13g2_slgcp_1, which every clock gate uses.
# It needs a linked design.
proc set_cell_limits {} {
    set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
}

proc load_stage {odb} {
    global results_dir flow_dir platform_dir
    read_views
    read_db $results_dir/$odb
    set_cell_limits
    read_sdc $flow_dir/pxm_func.sdc
    source $platform_dir/setRC.tcl
    set_layers
}

proc save_stage {odb} {
    global results_dir
    write_db $results_dir/$odb
    puts "saved $results_dir/$odb"
}

# Macros in the database, by master, sorted by instance name
proc sram_instances {} {
    global sram
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc um {value} { return [ord::microns_to_dbu $value] }
proc dbu {value} { return [ord::dbu_to_microns $value] }
