#!/usr/bin/env bash
# ============================================================================
# run.sh  Flat timing of the unit in both modes at SS and FF
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${BUILD_DIR:-build/own_checks/flat}
top_out=${FLAT_TOP_OUT:-build/signoff/hbu_top}
bank_out=${FLAT_BANK_OUT:-build/signoff/hbu_bank}
top_netlist=${FLAT_TOP_NETLIST:-$top_out/layout/final.v}
bank_netlist=${FLAT_BANK_NETLIST:-$bank_out/layout/final.v}
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
missing=0
for file in "$top_netlist" "$bank_netlist" \
            "$top_out"/parasitics/{SS,FF}.spef "$bank_out"/parasitics/{SS,FF}.spef; do
  if [ ! -s "$file" ]; then
    echo "missing $file"
    missing=1
  fi
done
if [ $missing -ne 0 ]; then
  echo "FLAT TIMING FAIL: missing input"
  exit 1
fi

# ----------------------------------------------------------------------------
# One session for each mode and corner, four at a time
# ----------------------------------------------------------------------------
for mode in func shift; do
  for corner in SS FF; do
    FLAT_MODE=$mode FLAT_CORNER=$corner \
    FLAT_TOP_NETLIST=$top_netlist FLAT_BANK_NETLIST=$bank_netlist \
    FLAT_TOP_SPEF=$top_out/parasitics/$corner.spef FLAT_BANK_SPEF=$bank_out/parasitics/$corner.spef \
      sta -no_init -exit tests/flat/flat.tcl > "$build/${mode}_$corner.log" 2>&1 &
  done
done
wait

status=0
for mode in func shift; do
  for corner in SS FF; do
    log=$build/${mode}_$corner.log
    if ! grep -E '^FLAT (PASS|FAIL)' "$log"; then
      grep -E '^(Error|FLAT)' "$log" | head -n 5
      echo "FLAT FAIL $mode $corner: no result, see $log"
    fi
    grep -q '^FLAT PASS' "$log" || status=1
  done
done

if [ $status -eq 0 ]; then
  echo "FLAT TIMING PASS"
else
  echo "FLAT TIMING FAIL"
fi
exit $status
