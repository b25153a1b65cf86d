<!-- ======================================================================== -->
<!-- README.md  HBU histogram atomic unit                                     -->
<!-- ======================================================================== -->

# HBU histogram atomic unit

The HBU executes the reduction atomics that shader cores send to one L2 slice
to build histograms. Four atomics (a 14-bit bin and an 8-bit increment each)
enter per cycle, are sorted and combined, fold into a six-entry window of
per-line delta vectors, and are sent over a central spine to eight bank
partitions. Each bank adds the deltas to lines of 32 saturating 32-bit
counters held in four 64x256 SRAM macros, 16,384 bins in all. Lines are read
back in four 256-bit beats, and an AXI4-Lite slave at half the core clock
carries commands, configuration and event counters. The unit is built in
ASAP7 at 1.0 GHz, with the bank hardened once and placed eight times.

![Placed top level](runs/hbu_top-place.png)

The unit is **not signed off**. The trial netlist is placed at both levels;
clock tree, routing and the sign-off runs are open (section "Open items").

## Targets and results

Each figure names the run that made it (runs/README.rst lists them with
their commits). Timing figures rest on the typical-only fakeram view and are
estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Image histogram throughput | at least 4,000 atomics per 1,000 cycles | 4,000 (RTL) | bench-rtl-1 |
| Uniform-bin throughput | at least 2,000 atomics per 1,000 cycles | 2,021 (RTL) | bench-rtl-1 |
| Bench on RTL, 12 runs | all pass | pass | bench-rtl-1 |
| Setup at SS, bank, placed | WNS no worse than -50 ps at this stage, 0 at sign-off | +14.7 ps | bank-place-2 |
| Setup at SS, top, placed | WNS no worse than -50 ps at this stage, 0 at sign-off | -385 ps, fixed in RTL, rerun open | top-place-1 |
| Bank utilization at placement | 53% | 52.9% | bank-place-2 |
| Global route overflow, top | 0 | 182,586 | top-place-1 |
| core_clk insertion and skew | at most 590 ps and 100 ps | not measured yet (no clock tree) | |
| Static IR drop | at most 2.5% per rail | not measured yet | |
| SLVT share | at most 32% of cells | 23.2% (bank synthesis) | bank-place-1 |

## Test command

    make ci

runs what `.ci/run` runs: the unit benches of the bank, the front end and the
back end; `signoff run signoff/hbu_top.toml --only lock,design,bench,mutants`;
the bank flow through global placement with its constraint, macro and supply
checks; `signoff run --early` on both levels; and the floorplan and scan
checks of the placed bank. It ends with a line `N passed, N failed`.

Other targets: `make model` (the two Murphi models of the ordering rules,
outside CI), `make bank-place`, `make top-place`, `make top-bank-views`.

## Tools

The project needs the installed `signoff` command (the sign-off of every
level; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts
and its asap7 platform, Yosys with read_slang, Verilator, Icarus Verilog and
rumur (installed by `make model` from Debian's packages when missing).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/files.f lists them in order |
| tb/ | top-level testbench, reference model, AXI master, SRAM model |
| tests/ | unit benches, flow checks, CI driver, directed cases from the models |
| flow/ | Tcl flow library, per-level settings, floorplan, grid, clock and ECO scripts, SDC by mode |
| model/ | Murphi models of the message protocol and the bank pipeline |
| signoff/ | sign-off configuration per level, the specification's limits, pending items |
| designs/ | design descriptions read by signoff |
| doc/ | plan, interface specification, design review, integration notes |
| runs/ | run table, run records, layout pictures |

## Open items

- Clock tree, routing, GDS and the full sign-off run at both levels.
- Top-level routing congestion over the banks next to the spine.
- The top's own scan chains and the scan enable buffer tree.
- The project's own scripts: flat timing across both levels, clock insertion
  and skew, scan shift through all 36 chains, the four-state reset
  simulation.
