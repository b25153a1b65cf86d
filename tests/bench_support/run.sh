#!/bin/bash
# ============================================================================
# run.sh  Top testbench on RTL with the clock-gate hold checks
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/bench_hold}
rtl=${HOLD_RTL:-rtl}
runs=${RUNS:-"uniform:1 readback:1 commands:1 overflow:1 backpressure:1 resets:1 events:1 review:1 reset_race:1 readback_race:1"}

# Build
# The hold checks are bound to nets inside hbu_window and hbu_dispatch, so
# this bench takes the RTL only, never a netlist.
rm -rf "$build"
mkdir -p "$build"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module hbu_tb -Mdir "$build" -o bench \
    tb/hbu_sram_pkg.sv tb/hbu_model_pkg.sv tests/bench_support/ICGx1_ASAP7_75t_R.sv tb/fakeram7_64x256.sv \
    $(sed "s#^rtl/#$rtl/#" rtl/files.f) \
    tb/hbu_axil_master.sv tb/hbu_tb.sv tb/hbu_hold_checks.sv > "$build/build.log" 2>&1; then
  echo "FAIL hbu_tb with hold checks (build, see $build/build.log)"
  exit 1
fi

# Runs
status=0
for run in $runs; do
  test=${run%%:*}
  seed=${run##*:}
  log=$build/run_${test}_$seed.log
  "$build/bench" +test="$test" +seed="$seed" +period_ns=1 > "$log" 2>&1
  rc=$?
  grep -E "^(FIGURE|ERROR)" "$log" | head -6 | sed "s/^/$test $seed: /"
  if [ $rc -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "FAIL hbu_tb with hold checks, test $test seed $seed (see $log)"
    status=1
  else
    echo "PASS hbu_tb with hold checks, test $test seed $seed"
  fi
done

exit $status
