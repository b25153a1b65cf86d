#!/usr/bin/env bash
# ============================================================================
# run.sh  Utilization, SLVT share and hold buffer area of the unit
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/own_checks/figures}
bank_db=${FIGURES_BANK_DB:-build/hbu_bank/final.odb}
top_db=${FIGURES_TOP_DB:-build/hbu_top/final.odb}
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Counts of each level
# ----------------------------------------------------------------------------
for level in hbu_bank hbu_top; do
  database=$bank_db
  [ $level = hbu_top ] && database=$top_db
  if [ ! -f "$database" ]; then
    echo "FIGURES FAIL: no database $database"
    exit 1
  fi
  FIGURES_DB=$database openroad -no_init -exit tests/figures/figures.tcl > "$build/$level.log" 2>&1
  if ! grep -q '^FIGURES ' "$build/$level.log"; then
    tail -n 20 "$build/$level.log"
    echo "FIGURES FAIL: no counts from $database"
    exit 1
  fi
  echo "$level: $database, $(grep '^hold repair cells' "$build/$level.log")"
done

# ----------------------------------------------------------------------------
# Unit figures
# ----------------------------------------------------------------------------
# The unit holds the top's own cells and every bank instance's
awk -v slvt_limit=32 -v hold_limit=10 '
  FNR == 1 { level++ }
  /^FIGURES / { for (i = 2; i < NF; i += 2) value[level, $i] = $(i + 1) }
  END {
    banks = value[2, "banks"]
    cells = value[2, "cells"] + banks * value[1, "cells"]
    slvt  = value[2, "slvt"]  + banks * value[1, "slvt"]
    area  = value[2, "cell_area"] + banks * value[1, "cell_area"]
    hold  = value[2, "hold_area"] + banks * value[1, "hold_area"]
    holds = value[2, "hold"] + banks * value[1, "hold"]

    printf "%-26s %12s %12s %12s\n", "figure", "bank", "top", "unit"
    printf "%-26s %12d %12d %12d\n", "cells", value[1, "cells"], value[2, "cells"], cells
    printf "%-26s %11.1f%% %11.1f%% %12s\n", "utilization (with blocks)", \
      100 * value[1, "placed_area"] / value[1, "core_area"], \
      100 * value[2, "placed_area"] / value[2, "core_area"], "-"
    printf "%-26s %11.1f%% %11.1f%% %11.1f%%\n", "SLVT share of cells", \
      100 * value[1, "slvt"] / value[1, "cells"], 100 * value[2, "slvt"] / value[2, "cells"], 100 * slvt / cells
    printf "%-26s %12d %12d %12d\n", "hold repair cells", value[1, "hold"], value[2, "hold"], holds
    printf "%-26s %11.1f%% %11.1f%% %11.1f%%\n", "hold cell area share", \
      100 * value[1, "hold_area"] / value[1, "cell_area"], 100 * value[2, "hold_area"] / value[2, "cell_area"], 100 * hold / area

    status = 0
    if (banks != 8) {
      printf "FAIL: %d bank instances in the top, not 8\n", banks
      status = 1
    }
    if (100 * slvt / cells > slvt_limit) {
      printf "FAIL: SLVT share %.1f%% over %d%%\n", 100 * slvt / cells, slvt_limit
      status = 1
    }
    if (100 * hold / area >= hold_limit) {
      printf "FAIL: hold cell area share %.1f%% not under %d%%\n", 100 * hold / area, hold_limit
      status = 1
    }
    printf "FIGURES %s: SLVT %.1f%% of %d cells (limit %d%%), hold cells %.1f%% of cell area (limit under %d%%)\n", \
      status ? "FAIL" : "PASS", 100 * slvt / cells, cells, slvt_limit, 100 * hold / area, hold_limit
    exit status
  }' "$build/hbu_bank.log" "$build/hbu_top.log"
