#!/usr/bin/env bash
# ============================================================================
# check_placed.sh : placed-design checks in every mode
# ============================================================================
set -uo pipefail

odb=${1:?usage: check_placed.sh ODB}
here=$(cd "$(dirname "$0")" && pwd)
logs=${BUILD_DIR:-$here/../build/pxm}/logs
mkdir -p "$logs"
status=0

for mode in func shift; do
    log=$logs/check_placed_$mode.log
    PXM_ODB=$odb PXM_MODE=$mode openroad -exit -no_init -threads 4 "$here/check_placed.tcl" > "$log" 2>&1
    result=$?
    grep "^FAIL\|^  unbounded" "$log"

    # An SDC name that matches nothing is only a warning in OpenSTA.
    unmatched=$(grep -c "STA-0\(3[0-9][0-9]\|47[0-9]\)\].*\(not found\|no valid objects\)" "$log")
    if [ "$unmatched" -ne 0 ]; then
        grep "not found\|no valid objects" "$log" | sort | uniq | head -20
        echo "FAIL: $mode: $unmatched SDC names match nothing"
        status=1
    fi
    if [ $result -ne 0 ] || ! grep -q "^check_placed $mode: PASS" "$log"; then
        tail -3 "$log"
        echo "FAIL: check_placed $mode (log $log)"
        status=1
    else
        echo "check_placed $mode: PASS"
    fi
done
exit $status
