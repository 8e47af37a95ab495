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
PY
echo
grep "^[a-z_0-9]*: \(PASS\|FAIL\)" "$log" || { echo "no own-check lines in $log" >&2; exit 1; }
echo
sed -n '/^== clock-slew/,/^clock_slew:/p' "$log" | grep . || { echo "no clock-slew report in $log" >&2; exit 1; }
