#!/usr/bin/env bash
# ============================================================================
# run.sh  Four-state reset check in Icarus
# ============================================================================
# The RTL is read by Yosys and written as plain Verilog, which Icarus runs in
# four states. A netlist may be given instead (XCHECK_NETLIST) to check it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/xcheck}
mkdir -p "$build"
cd "$root"

# RTL as plain Verilog
netlist=${XCHECK_NETLIST:-}
if [ -z "$netlist" ]; then
  netlist=$build/hbu_top_rtl.v
  yosys -q -l "$build/yosys.log" -p "
    read_verilog -sv tests/xcheck/cell_stubs.v
    read_slang $(tr '\n' ' ' < rtl/files.f)
    hierarchy -top hbu_top
    proc
    opt_clean
    write_verilog -noattr -blackboxes $netlist.cells
    write_verilog -noattr -selected $netlist
  "
fi

# Simulation
iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb \
  tb/hbu_sram_pkg.sv tb/fakeram7_64x256.sv tests/xcheck/icg_model.v \
  "$netlist" tests/xcheck/xcheck_tb.sv > "$build/iverilog.log" 2>&1 \
  || { tail -n 30 "$build/iverilog.log"; echo "XCHECK FAIL: build"; exit 1; }
vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log"
grep -q '^XCHECK PASS' "$build/xcheck.log"
