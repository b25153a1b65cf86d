#!/usr/bin/env bash
# ============================================================================
# run.sh  Scan shift simulation of the bank and the unit
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/own_checks/scan}
bank_db=${SCAN_BANK_DB:-build/hbu_bank/final.odb}
top_db=${SCAN_TOP_DB:-build/hbu_top/final.odb}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

status=0
fail() {
  echo "SCAN FAIL: $*"
  status=1
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit models the regular threshold voltage only, so the L and SL cells
# are copies under their own names. Their clock gates give way to the
# behavioural model. Flops and latches get 20 ps from clock to output,
# because the zero-delay clock tree otherwise lets a flop clocked a few
# delta cycles late capture its neighbour's new value.
cells=$build/cells
mkdir -p "$cells"
cell_files=()
for vt in R L SL; do
  for group in SIMPLE INVBUF AO OA SEQ; do
    source_file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -n 1)
    if [ -z "$source_file" ]; then
      echo "SCAN FAIL: no $group cell models under $kit"
      exit 1
    fi
    target=$cells/${group}_$vt.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.020 (\2, \3);/' \
        "$source_file" \
      | awk '/^module ICG/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' > "$target"
    cell_files+=("$target")
  done
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$kit/empty.v" > "$cells/empty_$vt.v"
  cell_files+=("$cells/empty_$vt.v")
done

# ----------------------------------------------------------------------------
# Netlists and chain traces
# ----------------------------------------------------------------------------
# $1 level, $2 database, $3 bank trace or empty
trace() {
  rm -f "$build/$1.v" "$build/$1.chains"
  if [ ! -f "$2" ]; then
    fail "no $1 database $2"
    return 1
  fi
  SCAN_DB=$2 SCAN_NETLIST=$build/$1.v SCAN_CHAINS=$build/$1.chains SCAN_BANK_CHAINS=$3 \
    openroad -no_init -exit tests/scan/chains.tcl > "$build/$1_trace.log" 2>&1
  grep -E '^(chain|SCAN TRACE)' "$build/$1_trace.log"
  if ! grep -q '^SCAN TRACE PASS' "$build/$1_trace.log"; then
    fail "$1 chain trace on $2"
    [ -s "$build/$1.chains" ] && [ -s "$build/$1.v" ]
  fi
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $1 run name, $2 chain table, $3 defines, then the netlists. The netlists
# come last and take the cell models' time unit.
simulate() {
  local name=$1 chains=$2 defines=$3
  shift 3

  # The clock gate model under the name of every gate the tree uses
  rm -f "$build/$name.vvp" "$build/$name.log"
  local gates=$build/${name}_gates.v
  grep -ohE '\bICG[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)\b' "$@" | sort -u \
    | while read -r gate; do sed "s/ICGx1_ASAP7_75t_R/$gate/" tests/scan/icg_model.v; done > "$gates"

  if ! iverilog -g2012 -o "$build/$name.vvp" -s scan_tb $defines \
       tests/scan/scan_tb.sv "${cell_files[@]}" "$gates" \
       tb/hbu_sram_pkg.sv tb/fakeram7_64x256.sv "$@" \
       > "$build/${name}_build.log" 2>&1; then
    grep -m 20 -i error "$build/${name}_build.log"
    fail "$name simulation does not build"
    return
  fi
  vvp -n "$build/$name.vvp" +chains="$chains" > "$build/$name.log" 2>&1
  grep -E '^(chain|SCAN)' "$build/$name.log"
  grep -q '^SCAN PASS' "$build/$name.log" || fail "$name shift"
}

# ----------------------------------------------------------------------------
# Bank alone, then the unit with eight banks
# ----------------------------------------------------------------------------
echo "bank database $bank_db"
if trace hbu_bank "$bank_db" ""; then
  simulate bank "$build/hbu_bank.chains" "-DSCAN_CHAINS=4" "$build/hbu_bank.v"

  echo "top database $top_db"
  if trace hbu_top "$top_db" "$build/hbu_bank.chains"; then
    simulate unit "$build/hbu_top.chains" "-DSCAN_CHAINS=36 -DSCAN_TOP" \
      "$build/hbu_bank.v" "$build/hbu_top.v"
  fi
fi

if [ $status -eq 0 ]; then
  echo "SCAN CHECK PASS: bank 4 chains on $bank_db, unit 36 chains on $top_db"
else
  echo "SCAN CHECK FAIL"
fi
exit $status
