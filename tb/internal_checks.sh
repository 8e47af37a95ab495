#!/usr/bin/env bash
# ============================================================================
# internal_checks.sh : bench runs on the RTL with the internal assertions
# ============================================================================
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
rtl=${1:-$root/rtl}
work=${CHECKS_DIR:-$root/build/checks/internal}
threads=${CHECKS_THREADS:-3}
run_seconds=120
sram=$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
sram_core=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
gate_cell=$root/tests/scan/sg13g2_slgcp_1.v

fail() { echo "FAIL: internal_checks: $*"; exit 1; }

# ============================================================================
# Sources from design.json
# ============================================================================
# The RTL file names are kept and their folder is replaced, so a copy of the
# RTL with a planted fault can be given as the argument.
settings=$(python3 - "$root/design.json" "$rtl" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print("period", design["clocks"][0]["period_ns"])
print("timescale", bench.get("timescale", "1ns/1ps"))
print("top", bench["top"])
for name in design["files"]:
    print("rtl", os.path.join(sys.argv[2], os.path.basename(name)))
for name in bench["files"]:
    print("bench", name)
for plusargs in bench["plusargs"]:
    print("run", plusargs)
EOF
) || fail "cannot read design.json"

period=$(awk '$1 == "period" {print $2}' <<< "$settings")
timescale=$(awk '$1 == "timescale" {print $2}' <<< "$settings")
top=$(awk '$1 == "top" {print $2}' <<< "$settings")
mapfile -t rtl_files < <(awk '$1 == "rtl" {print $2}' <<< "$settings")
mapfile -t bench_files < <(awk '$1 == "bench" {print "'"$root"'/" $2}' <<< "$settings")
mapfile -t runs < <(sed -n 's/^run //p' <<< "$settings")
# Runs of these checks alone. Sign-off allows a bench twelve runs and
# design.json lists twelve, so the scan shift run is added here.
runs+=("+test=scan_shift +seed=12")

[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files"
[ ${#runs[@]} -gt 0 ] || fail "no bench runs"
for file in "${rtl_files[@]}" "${bench_files[@]}" "$here/pxm_internal_checks.sv" "$sram" "$sram_core" "$gate_cell"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done

# ============================================================================
# Build
# ============================================================================
# The bench build of sign-off's bench check, with the checkers added. The
# checkers bind into RTL modules, so this build is the only one that holds
# them.
rm -rf "$work"
mkdir -p "$work/runs"
timeout 1200 verilator --binary --timing --timescale "$timescale" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --Mdir "$work/obj" --top-module "$top" -o bench -j "$threads" \
    -I"$root/tb" -I"$rtl" "$sram" "$sram_core" "$gate_cell" "${rtl_files[@]}" "${bench_files[@]}" \
    "$here/pxm_internal_checks.sv" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "build stopped (log $work/build.log)"; }
[ -x "$work/obj/bench" ] || fail "no bench program after the build (log $work/build.log)"

# ============================================================================
# Runs
# ============================================================================
cd "$root" || fail "cannot enter $root"
for plusargs in "${runs[@]}"; do
    name=$(tr -d '+' <<< "$plusargs" | tr ' ' ',')
    # shellcheck disable=SC2086
    ( timeout "$run_seconds" "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" \
          > "$work/runs/$name.log" 2>&1
      echo "exit $?" >> "$work/runs/$name.log" ) &
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do sleep 0.2; done
done
wait

# ============================================================================
# Verdict
# ============================================================================
# A run passes only with BENCH PASS as its last verdict, no failed assertion
# and exit status 0; a time-out or a crash is a failure.
failed=0
printf '%-28s %-8s %s\n' "run" "result" "first failure"
for plusargs in "${runs[@]}"; do
    name=$(tr -d '+' <<< "$plusargs" | tr ' ' ',')
    log=$work/runs/$name.log
    verdict=$(grep -a -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    status=$(grep -a -E '^exit [0-9]+$' "$log" | tail -1)
    first=$(grep -a -m1 -E '%Error|^ERROR' "$log" | cut -c1-150)
    if [ "$verdict" = "BENCH PASS" ] && [ "$status" = "exit 0" ] && [ -z "$first" ]; then
        printf '%-28s %-8s\n' "$name" "pass"
    else
        failed=$((failed + 1))
        printf '%-28s %-8s %s\n' "$name" "FAIL" "${first:-${verdict:-no verdict}, ${status:-no exit status}}"
    fi
done
[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs failed (logs in $work/runs)"
echo "PASS: internal_checks: ${#runs[@]} runs (logs in $work/runs)"
