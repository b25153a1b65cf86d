#!/usr/bin/env bash
# ============================================================================
# run.sh  Flat clock insertion and skew of the unit
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=${BUILD_DIR:-build/own_checks/clock}
bank_db=${CLOCK_BANK_DB:-build/hbu_bank/final.odb}
top_db=${CLOCK_TOP_DB:-build/hbu_top/final.odb}
bank_spef=${CLOCK_BANK_SPEF:-build/signoff/hbu_bank/parasitics/SS.spef}
top_spef=${CLOCK_TOP_SPEF:-build/signoff/hbu_top/parasitics/SS.spef}
mkdir -p "$build"

for database in "$bank_db" "$top_db"; do
  if [ ! -f "$database" ]; then
    echo "CLOCK CHECK FAIL: no database $database"
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# An extracted SPEF is used where it exists. Otherwise the wires are
# estimated with the level's own layer settings, from the placement or, with
# CLOCK_ESTIMATE=global_routing, from the global routes saved with the
# database, and the figures are estimates.
# $1 level, $2 database, $3 SPEF
export_level() {
  local level=$1 database=$2 spef=$3 estimate=""
  rm -f "$build/$level".{v,spef,instances,spef_used}
  if [ ! -f "$spef" ]; then
    estimate=$build/$level.spef
    echo "$level: no $spef, wires estimated (${CLOCK_ESTIMATE:-placement}) on $database"
  else
    echo "$level: $database with $spef"
  fi
  EXPORT_DB=$database EXPORT_NETLIST=$build/$level.v EXPORT_SPEF=$estimate \
  EXPORT_ESTIMATE=${CLOCK_ESTIMATE:-} \
  EXPORT_PARASITICS=flow/$level/parasitics.tcl EXPORT_INSTANCES=$build/$level.instances \
    openroad -no_init -exit tests/clock/export.tcl > "$build/${level}_export.log" 2>&1
  if [ ! -s "$build/$level.v" ] || { [ -n "$estimate" ] && [ ! -s "$estimate" ]; }; then
    tail -n 20 "$build/${level}_export.log"
    echo "CLOCK CHECK FAIL: $level export"
    exit 1
  fi
  [ -n "$estimate" ] && spef=$estimate
  echo "$spef" > "$build/$level.spef_used"
}

export_level hbu_bank "$bank_db" "$bank_spef"
export_level hbu_top "$top_db" "$top_spef"

# ----------------------------------------------------------------------------
# Flat session
# ----------------------------------------------------------------------------
CLOCK_BANK_NETLIST=$build/hbu_bank.v CLOCK_TOP_NETLIST=$build/hbu_top.v \
CLOCK_BANK_SPEF=$(cat "$build/hbu_bank.spef_used") CLOCK_TOP_SPEF=$(cat "$build/hbu_top.spef_used") \
CLOCK_INSTANCES=$build/hbu_top.instances CLOCK_SDC=flow/hbu_top/func.sdc \
  sta -no_init -exit tests/clock/clock.tcl > "$build/clock.log" 2>&1
awk '/^core_clk late latency/ { table = 1 } table || /^(FAIL|Error)/' "$build/clock.log"
grep -q '^CLOCK CHECK PASS' "$build/clock.log" || { echo "CLOCK CHECK FAIL"; exit 1; }
