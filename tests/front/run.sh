#!/bin/bash
# ============================================================================
# run.sh  Front-end unit testbench
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/front_rtl/sim}
rtl=${FRONT_RTL:-rtl}
seeds=${SEEDS:-"1 2 3"}

# Clock gate wrapper, with a stand-in while the wrapper is not in the tree
icg=$rtl/hbu_icg.sv
if [ ! -f "$icg" ]; then
  icg=rtl/hbu_icg.sv
fi
if [ ! -f "$icg" ]; then
  icg=build/front_rtl/hbu_icg.sv
fi
if [ ! -f "$icg" ]; then
  echo "FAIL tb_front (no hbu_icg.sv)"
  exit 1
fi

rm -rf "$build"
mkdir -p "$build"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_front -Mdir "$build" -o tb_front \
    tests/front/ICGx1_ASAP7_75t_R.sv "$icg" \
    "$rtl/hbu_ingress.sv" "$rtl/hbu_sort4.sv" "$rtl/hbu_window.sv" \
    tests/front/tb_front.sv > "$build/build.log" 2>&1; then
  echo "FAIL tb_front (build, see $build/build.log)"
  exit 1
fi

status=0
for seed in $seeds; do
  log=$build/run_$seed.log
  "$build/tb_front" +seed="$seed" > "$log" 2>&1
  rc=$?
  grep -E "^(FIGURE|ERROR|FAIL|atomics|renewals|exits per)" "$log" | head -30 | sed "s/^/seed $seed: /"
  if [ $rc -ne 0 ] || ! grep -q "^PASS tb_front" "$log"; then
    echo "FAIL tb_front seed $seed (see $log)"
    status=1
  else
    echo "PASS tb_front seed $seed"
  fi
done

exit $status
