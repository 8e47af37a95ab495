#!/usr/bin/env bash
# ============================================================================
# xprop_sim.sh : four-state reset simulation of the RTL in Icarus
# ============================================================================
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
work=${XPROP_DIR:-$root/build/checks/xprop}
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() { echo "FAIL: xprop_sim: $*"; exit 1; }

step() {
    local log=$1 seconds=$2
    shift 2
    timeout "$seconds" "$@" > "$log" 2>&1
    local status=$?
    [ $status -eq 124 ] && fail "timed out after $seconds s: $1 (log $log)"
    [ $status -ne 0 ] && { tail -5 "$log"; fail "$1 stopped with status $status (log $log)"; }
    return 0
}

# RTL files: the arguments, else design.json's list
if [ $# -gt 0 ]; then
    files=("$@")
else
    mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
        "$root/design.json") || fail "cannot read the file list of design.json"
    files=("${files[@]/#/$root/}")
fi
[ ${#files[@]} -gt 0 ] || fail "no RTL files"
for file in "${files[@]}" "$liberty/sg13g2_stdcell_typ_1p20V_25C.lib" \
            "$liberty/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib" \
            "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$work"
rm -f "$work/pxm_rtl.v" "$work/xprop_sim.vvp" "$work"/*.log

# ============================================================================
# RTL to Verilog-2005
# ============================================================================
# Icarus 13 cannot index a packed two-dimensional array with a loop variable,
# which the RTL does, so Yosys elaborates the RTL first. proc keeps every
# register and mux, and no optimisation runs. The mux cells that Verilog
# output lacks are mapped to gates and mux trees. Kit cells stay black boxes
# here and take the kit's own models below.
step "$work/yosys.log" 600 env TMPDIR=/tmp yosys -q -p "
    read_liberty -lib $liberty/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $liberty/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
    read_slang --top pxm ${files[*]}
    proc
    bmuxmap
    demuxmap
    bwmuxmap
    write_verilog -noattr $work/pxm_rtl.v"

# ============================================================================
# Simulation with the kit's clock gate and SRAM models
# ============================================================================
# The cell library's specify blocks draw 'sorry' notes from Icarus, which
# ignores them.
step "$work/iverilog.log" 300 iverilog -g2012 -DFUNCTIONAL -s xprop_sim -o "$work/xprop_sim.vvp" \
    "$here/xprop_sim.sv" "$work/pxm_rtl.v" \
    -l "$cells/sg13g2_udp.v" -l "$cells/sg13g2_stdcell.v" \
    -l "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" -l "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
if grep -v "sorry: ifnone with an edge-sensitive path" "$work/iverilog.log" | grep -q "error\|sorry"; then
    grep -v "sorry: ifnone" "$work/iverilog.log" | head -5
    fail "iverilog (log $work/iverilog.log)"
fi

step "$work/sim.log" 600 vvp -n "$work/xprop_sim.vvp"
grep -v "^VCD\|finish called" "$work/sim.log" | head -20
if grep -q "XPROP FAIL" "$work/sim.log" || ! grep -q "^XPROP PASS$" "$work/sim.log"; then
    fail "unknown control outputs (log $work/sim.log)"
fi
echo "xprop_sim: PASS"
