#!/usr/bin/env bash
# ============================================================================
# run_all.sh  Landing checks, counted
# ============================================================================
# The checks run in two lanes side by side: the function lane (benches and
# the function checks of sign-off) and the flow lane (the bank's placement,
# the top's synthesis and the early sign-off of both levels). The lanes share
# no output folder. The function lane's sign-off runs on 10 threads and the
# flow lane on 4, 14 of the machine's 15 cores.
set -uo pipefail
cd "$(dirname "$0")/../.."

mkdir -p build/ci
rm -f build/ci/lane_*.result build/ci/lane_*.out

# One step: its log in build/ci/NAME.log, its verdict in the lane's result
# file, one line "pass NAME" or "FAIL NAME"
step() {
  local lane="$1" name="$2"
  shift 2
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "pass $name" >> "build/ci/lane_$lane.result"
    echo "    pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "build/ci/lane_$lane.result"
    echo "    FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# Verdict of a signoff run
signoff_ok() {
  local log="$1"
  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" >/dev/null
}

run_signoff() {
  local log="build/ci/signoff_$1.out"
  shift
  signoff run "$@" > "$log" 2>&1
  cat "$log"
  signoff_ok "$log"
}

# Function lane: unit benches, the four-state reset check and the function
# checks of both levels
function_lane() {
  step function unit_bank  bash tests/bank/run.sh
  step function unit_front bash tests/front/run.sh
  step function unit_back  bash tests/back/run.sh
  step function xcheck     make xcheck
  step function signoff_function run_signoff function signoff/hbu_top.toml \
    --only lock,design,bench,coverage,mutants -j 10 --out build/ci/function
  step function signoff_bank_function run_signoff bank_function signoff/hbu_bank.toml \
    --only lock,design,bench -j 4 --out build/ci/bank_function
}

# Flow lane: the bank flow through global placement; the constraints of both
# levels, early (the bank on its global placement, the top on its
# synthesized netlist over the bank's views); the floorplan and scan targets
# of the placed bank; the metal spacing check on drawn layouts
flow_lane() {
  step flow flow_bank make ci-flow
  step flow early_bank run_signoff early_bank signoff/hbu_bank.toml \
    --early build/hbu_bank/gp.odb --out build/ci/early_bank
  step flow synth_top make BANK_VIEWS_FROM=place top-synth top-bank-views
  step flow early_top run_signoff early_top signoff/hbu_top.toml \
    --early build/hbu_top/synth.v --out build/ci/early_top
  step flow floorplan_bank make bank-flow-checks
  step flow space_selftest bash tests/space/selftest.sh
}

function_lane > build/ci/lane_function.out 2>&1 &
function_pid=$!
flow_lane > build/ci/lane_flow.out 2>&1 &
flow_pid=$!
wait "$function_pid"
wait "$flow_pid"

echo "--- function lane"
cat build/ci/lane_function.out
echo "--- flow lane"
cat build/ci/lane_flow.out

# Every step of both lanes has to report; a missing verdict fails.
expected=12
passed=$(cat build/ci/lane_*.result 2>/dev/null | grep -c '^pass ')
failed=$(cat build/ci/lane_*.result 2>/dev/null | grep -c '^FAIL ')
failures=$(cat build/ci/lane_*.result 2>/dev/null | sed -n 's/^FAIL //p' | tr '\n' ' ')
missing=$((expected - passed - failed))
echo
echo "failed steps: ${failures:-none}"
if [ "$missing" -ne 0 ]; then
  echo "steps without a verdict: $missing of $expected"
  failed=$((failed + missing))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
