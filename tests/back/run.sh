#!/bin/bash
# ============================================================================
# run.sh  Unit testbenches for dispatch, CSR, clocks and readback
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/back_rtl/tests}
status=0

run_bench() {
  local name=$1
  shift
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --top-module "$name" -Mdir "$dir" -o "$name" \
      tests/back/ICGx1_ASAP7_75t_R.sv "$@" tests/back/$name.sv > "$dir/build.log" 2>&1; then
    echo "FAIL $name (build, see $dir/build.log)"
    status=1
    return
  fi
  run_again "$name" ""
}

run_again() {
  local name=$1
  local args=$2
  local dir=$build/$name
  local log=$dir/run${args// /_}.log
  "$dir/$name" $args > "$log" 2>&1
  local rc=$?
  grep -E "^(FIGURE|ERROR|FAIL)" "$log" | head -20
  if [ $rc -ne 0 ] || ! grep -q "^PASS $name" "$log"; then
    echo "FAIL $name $args (see $log)"
    status=1
  else
    echo "PASS $name $args"
  fi
}

run_bench tb_dispatch rtl/hbu_icg.sv rtl/hbu_dispatch_select.sv rtl/hbu_dispatch.sv
run_again tb_dispatch "+credit_lag=2 +seed=7"
run_bench tb_csr      rtl/hbu_csr.sv
run_bench tb_clkrst   rtl/hbu_icg.sv rtl/hbu_reset_sync.sv rtl/hbu_clkrst.sv
run_bench tb_readback rtl/hbu_icg.sv rtl/hbu_readback.sv

exit $status
