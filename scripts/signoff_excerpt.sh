#!/usr/bin/env bash
# ============================================================================
# signoff_excerpt.sh : short excerpt of a sign-off run for runs/
# ============================================================================
set -euo pipefail

log=${1:?usage: signoff_excerpt.sh MAKE_LOG REPORT_JSON RUN}
report=${2:?usage: signoff_excerpt.sh MAKE_LOG REPORT_JSON RUN}
run=${3:?usage: signoff_excerpt.sh MAKE_LOG REPORT_JSON RUN}

echo "# Run $run: excerpt of make signoff, written by scripts/signoff_excerpt.sh"
echo
grep "^PASS\|^FAIL\|^OPEN\|^N/A\|^SIGNOFF" "$log" || { echo "no verdict lines in $log" >&2; exit 1; }
echo
python3 - "$report" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
print("items not passed")
for name, check in report["checks"].items():
    for item in check.get("items", []):
        if item.get("status") == "fail":
            print(f"  {name} {item['name']}: {item.get('text', '')[:200]}")

# Figures that the README and the run records quote
wanted = [
    "setup_slack_ns", "hold_slack_ns",
    "setup_slack_shift_slow_1p08V_125C_ns", "hold_slack_shift_fast_1p32V_m40C_ns",
    "clock_skew_ns", "port_skew_ns", "clock_slew_ps", "clock_latency_ns",
    "power_mw", "clock_power_mw", "macro_power_mw", "ir_drop_pct",
    "utilisation_pct", "placed_cells", "cell_area_um2", "wire_length_um",
    "drc_violations", "router_violations",
    "synth_cells", "logic_cells", "registers",
    "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent",
    "bench_sustained_rate",
    "cells_added", "cells_resized", "cells_moved", "cells_moved_pct", "cell_area_added_pct",
]
figures = report.get("figures")
if not figures:
    sys.exit("no figures in " + sys.argv[1])
print()
print("figures")
for name in wanted:
    if name in figures:
        print(f"  {name:<40} {figures[name]:.6g}")
PY
echo
grep "^[a-z_0-9]*: \(PASS\|FAIL\)" "$log" || { echo "no own-check lines in $log" >&2; exit 1; }
echo
sed -n '/^== clock-slew/,/^clock_slew:/p' "$log" | grep . || { echo "no clock-slew report in $log" >&2; exit 1; }
