# ============================================================================
# scan_shift_sim.tcl : scan netlist and chain lengths by tracing
# ============================================================================

# Usage: PXM_SCAN_INPUT=db.odb|netlist.v PXM_SCAN_DIR=dir openroad -exit scan_shift_sim.tcl
source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {PXM_SCAN_INPUT PXM_SCAN_DIR} {
    if {![info exists ::env($name)]} { error "set $name" }
}
set input $::env(PXM_SCAN_INPUT)
set out_dir $::env(PXM_SCAN_DIR)
if {![file readable $input]} { error "cannot read $input" }
file mkdir $out_dir

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Fill and decap cells carry no logic and are left out of the netlist.
if {[file extension $input] eq ".odb"} {
    read_db $input
    set fillers {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isFiller]} { lappend fillers [$master getName] }
        }
    }
    set netlist $out_dir/pxm_scan.v
    write_verilog -remove_cells $fillers $netlist
} else {
    read_verilog $input
    link_design pxm
    set netlist [file normalize $input]
}
set block [ord::get_db_block]

# ============================================================================
# Buffers by Liberty function
# ============================================================================
# Repair and hold fixing put buffers and delay cells on the chain nets. Both
# count as buffers; an inverter would invert the chain and is not followed.
set is_buffer [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        dict set is_buffer [$master getName] [expr {$cell ne "" && [get_property $cell is_buffer]}]
    }
}

# SCD pins and scan_out ports reached from a net through buffers
proc scan_loads {net} {
    global is_buffer
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads $inst
        } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
            # The test-mode gate ahead of each scan_out, open in this test
            lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
        } elseif {[dict get $is_buffer [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend loads "port:[$bterm getName]" }
    }
    return $loads
}

# ============================================================================
# Chains from scan_in to scan_out
# ============================================================================
set chains [open $out_dir/chains.txt w]
set stitched [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan_in\[$chain\] is not connected" }
    set net [$bterm getNet]
    set length 0
    set first ""
    set last  "scan_in\[$chain\]"
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "chain $chain after $last reaches [llength $loads] scan inputs or ports: [lrange $loads 0 3]"
        }
        set load [lindex $loads 0]
        if {[string match port:* $load]} {
            if {$load ne "port:scan_out\[$chain\]"} { error "chain $chain ends at $load" }
            break
        }
        set name [$load getName]
        if {[dict exists $stitched $name]} { error "chain $chain meets $name a second time" }
        dict set stitched $name $chain
        if {$first eq ""} { set first $name }
        set last $name
        incr length
        set net [[$load findITerm Q] getNet]
        if {$net eq "NULL"} { error "chain $chain stops at $name, whose Q is open" }
    }
    if {!$length} { error "chain $chain holds no flop" }
    puts $chains [format "%d %d %s %s" $chain $length $first $last]
    puts [format "chain %d: %5d flops, %s .. %s" $chain $length $first $last]
}
close $chains

# Every flop with a scan input must lie on a chain.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
if {$scan_flops != [dict size $stitched]} {
    error "$scan_flops scan flops, [dict size $stitched] on the chains"
}
puts "netlist $netlist"
puts "chains traced: $scan_flops scan flops"
