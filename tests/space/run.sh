#!/usr/bin/env bash
# ============================================================================
# run.sh  Minimum metal spacing over the whole die of each level
# ============================================================================
# Runs tests/space/metal_space.drc on the bank's and the unit's final GDS
# (SPACE_BANK_GDS, SPACE_TOP_GDS) and counts the markers of each rule. It
# passes only when both layouts were read and neither has a marker. A missing
# GDS, a KLayout error, a missing report or a report without its rules fails.
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/own_checks/space}
threads=${SPACE_THREADS:-4}
levels=${SPACE_LEVELS:-"hbu_bank hbu_top"}
mkdir -p "$build"

status=0
for level in $levels; do
  case $level in
    hbu_bank) gds=${SPACE_BANK_GDS:-build/hbu_bank/final.gds} ;;
    hbu_top)  gds=${SPACE_TOP_GDS:-build/hbu_top/final.gds} ;;
    *)        gds=$level; level=$(basename "$gds" .gds) ;;
  esac
  if [ ! -f "$gds" ]; then
    echo "SPACE FAIL: no layout $gds"
    status=1
    continue
  fi
  report=$(realpath -m "$build/$level.lyrdb")
  rm -f "$report"
  if ! klayout -b -r tests/space/metal_space.drc -rd gds="$(realpath "$gds")" -rd report="$report" \
      -rd threads="$threads" > "$build/$level.log" 2>&1; then
    tail -n 20 "$build/$level.log"
    echo "SPACE FAIL: KLayout stopped on $gds"
    status=1
    continue
  fi
  if ! python3 tests/space/count.py "$report" "$level" "$gds" > "$build/$level.txt"; then
    cat "$build/$level.txt"
    echo "SPACE FAIL: no complete report for $gds"
    status=1
    continue
  fi
  cat "$build/$level.txt"
  grep -q "^SPACE $level PASS" "$build/$level.txt" || status=1
done

if [ $status = 0 ]; then echo "SPACE PASS"; else echo "SPACE FAIL"; fi
exit $status
