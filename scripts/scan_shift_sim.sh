#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh : scan shift simulation through every chain
# ============================================================================
set -uo pipefail

input=${1:?usage: scan_shift_sim.sh DATABASE.odb|NETLIST.v [WORK_DIR]}
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
work=${2:-$root/build/checks/scan}
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() { echo "FAIL: scan_shift_sim: $*"; exit 1; }

# step LOG SECONDS COMMAND... : a crash or a time-out fails the check
step() {
    local log=$1 seconds=$2
    shift 2
    timeout "$seconds" "$@" > "$log" 2>&1
    local status=$?
    [ $status -eq 124 ] && fail "timed out after $seconds s: $1 (log $log)"
    [ $status -ne 0 ] && { tail -5 "$log"; fail "$1 stopped with status $status (log $log)"; }
    return 0
}

[ -s "$input" ] || fail "$input is missing or empty"
[ -s "$liberty" ] || fail "no Liberty at $liberty"
input=$(realpath "$input")
mkdir -p "$work"
rm -rf "$work/obj" "$work/chains.txt" "$work/pxm_scan.v" "$work/cells.v" "$work"/*.log

# ============================================================================
# Netlist and chain lengths
# ============================================================================
PXM_SCAN_INPUT=$input PXM_SCAN_DIR=$work \
    step "$work/trace.log" 900 openroad -exit -no_init -threads 4 "$here/scan_shift_sim.tcl"
netlist=$(sed -n 's/^netlist //p' "$work/trace.log")
[ -s "$netlist" ] || fail "no netlist named in $work/trace.log"
grep "^chain " "$work/trace.log"

plusargs=$(awk '
    NF != 4 || $1 !~ /^[0-7]$/ || $2 !~ /^[0-9]+$/ { print "unparsed: " $0 > "/dev/stderr"; bad = 1 }
    { printf "+length%d=%d ", $1, $2; rows++ }
    END { if (bad || rows != 8) exit 1 }' "$work/chains.txt") || fail "chains.txt does not list 8 chains"

# ============================================================================
# Cell models and simulation
# ============================================================================
# Cells come from Liberty. The clock gate, which Liberty gives no function,
# has a model of its own, and the SRAM is the kit's functional model.
step "$work/cells.log" 300 env TMPDIR=/tmp yosys -q -p \
    "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v"

step "$work/build.log" 1800 verilator --binary --timing -j 4 --build-jobs 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
    -DFUNCTIONAL --top-module scan_shift_sim -Mdir "$work/obj" \
    "$here/scan_shift_sim.sv" "$netlist" "$work/cells.v" "$root/tests/scan/sg13g2_slgcp_1.v" \
    "$sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Flops start from random values, so a chain that shifts only part of its
# length shows stale bits.
# shellcheck disable=SC2086
step "$work/sim.log" 600 "$work/obj/Vscan_shift_sim" $plusargs +verilator+rand+reset+2 +verilator+seed+7
grep "^pass \|^SCAN" "$work/sim.log"
if grep -q "SCAN FAIL" "$work/sim.log" || ! grep -q "^SCAN PASS$" "$work/sim.log"; then
    fail "shift simulation (log $work/sim.log)"
fi
echo "scan_shift_sim: PASS"
