#!/usr/bin/env bash
# ============================================================================
# run.sh  Build and run the hbu_bank unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
build_dir=${BUILD_DIR:-$root/build/bank_rtl/unit}
seeds=${SEEDS:-"1 2 3 4"}
cycles=${CYCLES:-30000}

# Build
mkdir -p "$build_dir"
verilator --binary --timing -j 2 --threads 1 \
  --timescale 1ns/1ps -Wno-LATCH \
  --top-module hbu_bank_tb -Mdir "$build_dir" -o hbu_bank_tb \
  "$root/tb/hbu_sram_pkg.sv" \
  "$root/tb/fakeram7_64x256.sv" \
  "$root/tests/bank/icg_model.sv" \
  "$rtl_dir/hbu_icg.sv" \
  "$rtl_dir/hbu_sram_64x256.sv" \
  "$rtl_dir/hbu_bank_queue.sv" \
  "$rtl_dir/hbu_bank_issue.sv" \
  "$rtl_dir/hbu_bank_rmw.sv" \
  "$rtl_dir/hbu_bank_clear.sv" \
  "$rtl_dir/hbu_bank.sv" \
  "$root/tests/bank/hbu_bank_tb.sv" \
  > "$build_dir/build.log" 2>&1 || { tail -40 "$build_dir/build.log"; exit 1; }

# Runs
status=0
for seed in $seeds; do
  log="$build_dir/seed$seed.log"
  if "$build_dir/hbu_bank_tb" +seed="$seed" +cycles="$cycles" > "$log" 2>&1 \
     && grep -q "^PASS seed $seed\$" "$log"; then
    grep -E "^(throughput|sends|line|PASS)" "$log"
  else
    grep -m 10 -E "ERROR|Fatal|%Error" "$log" || tail -20 "$log"
    echo "FAIL seed $seed"
    status=1
  fi
done
exit $status
