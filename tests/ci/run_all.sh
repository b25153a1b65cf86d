#!/usr/bin/env bash
# ============================================================================
# run_all.sh  Landing checks, counted
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

mkdir -p build/ci
passed=0
failed=0
failures=""

# One step
step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "    FAIL, last lines of build/ci/$name.log:"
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

# Unit benches
step unit_bank  bash tests/bank/run.sh
step unit_front bash tests/front/run.sh
step unit_back  bash tests/back/run.sh
step xcheck     make xcheck

# Function checks of the unit
step signoff_function run_signoff function signoff/hbu_top.toml \
  --only lock,design,bench,coverage,mutants -j 12 --out build/ci/function

step signoff_bank_function run_signoff bank_function signoff/hbu_bank.toml \
  --only lock,design,bench -j 4 --out build/ci/bank_function

# Bank flow through global placement
step flow_bank make ci-flow

# Constraints of both levels, early: the bank on its global placement, the
# top on its synthesized netlist over the bank's views
step early_bank run_signoff early_bank signoff/hbu_bank.toml \
  --early build/hbu_bank/gp.odb --out build/ci/early_bank
step synth_top make BANK_VIEWS_FROM=place top-synth top-bank-views
step early_top run_signoff early_top signoff/hbu_top.toml \
  --early build/hbu_top/synth.v --out build/ci/early_top

# Floorplan and scan targets of the placed bank
step floorplan_bank make bank-flow-checks

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
