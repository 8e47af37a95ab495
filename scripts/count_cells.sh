#!/usr/bin/env bash
# ============================================================================
# count_cells.sh : synthesized cell count without ABC buffers
# ============================================================================
set -euo pipefail

stat=${1:?usage: count_cells.sh synth_stat.txt}
[ -s "$stat" ] || { echo "FAIL: $stat is missing or empty"; exit 1; }

awk '
  $3 == "cells"                          { total = $1; found = 1 }
  $3 ~ /^sg13g2_buf_/                    { buffers += $1 }
  $3 ~ /^RM_IHPSG13_/                    { macros += $1 }
  END {
    if (!found) { print "FAIL: no cell total in the report"; exit 1 }
    printf "%-36s %8d\n",    "cells from synthesis",              total
    printf "%-36s %8d\n",    "ABC buffers (sg13g2_buf_*)",        buffers
    printf "%-36s %8d\n",    "SRAM macros",                       macros
    printf "%-36s %8d\n",    "standard cells without ABC buffers", total - buffers - macros
  }' "$stat"
