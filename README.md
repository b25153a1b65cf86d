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

The unit is **not signed off**. Both levels are synthesized at full size and
placed on the designed floorplan, the bank through global routing and the top
through its clock tree. Detailed routing, GDS and the full sign-off runs are
open, and so is placed setup timing at the top (section "Open items").
The figures below describe commit 9fcc375 and the runs that runs/README.rst
lists with their commits.

## Targets and results

Timing figures rest on the typical-only fakeram view and on placement or
global-route parasitics, so they are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Image histogram throughput, RTL | at least 4,000 atomics per 1,000 cycles | 4,000 | bench-rtl-2 |
| Uniform-bin throughput, RTL | at least 2,000 atomics per 1,000 cycles | 2,021 | bench-rtl-2 |
| Throughput on the netlist | as on RTL | not run (gatesim) | |
| Bench on RTL, 12 runs | all pass | pass | bench-rtl-2 |
| Mutants | 85% and 70% caught | pass, two known survivors | bench-rtl-2 |
| Setup at SS, bank | 0 ps at sign-off | +0.5 ps at global route | bank-route-7 |
| Hold at FF, bank | 0 ps at sign-off | +10.0 ps at global route | bank-route-7 |
| Setup at SS, top | 0 ps at sign-off | -50.6 ps placed; -473.9 ps after the spine change, on scan ports | top-place-2, top-place-4 |
| Bank utilization at placement | 53% | 52.9% | bank-place-2 |
| Global route overflow | 0 | bank 0, top 32 | bank-grt-6, top-grt-3 |
| Bank detailed routing | no violation | 12 violations, stopped | bank-route-7 |
| core_clk insertion, flat | at most 590 ps | 571.4 ps | top-cts-4 (own-checks.rst) |
| core_clk skew, flat | at most 100 ps | 129.2 ps | top-cts-4 (own-checks.rst) |
| ctl_clk insertion | at most 420 ps | 468.0 ps | top-cts-4 (own-checks.rst) |
| Bank clock port, R0 against MX | within 20 ps | 1.4 ps | top-cts-4 (own-checks.rst) |
| SLVT share | at most 32% of cells | 16.1% | top-cts-4 (own-checks.rst) |
| Hold buffer area | under 10% of cell area | 5.5% unit, 7.5% bank | top-cts-4 (own-checks.rst) |
| Static IR drop | at most 2.5% per rail | not run | |
| Unknown control outputs after reset | none | none (Icarus, RTL) | make xcheck |

![Bank at global route](runs/hbu_bank-grt.png)

## Test command

    make ci

runs what `.ci/run` runs: the unit benches of the bank, the front end and the
back end; `signoff run signoff/hbu_top.toml --only lock,design,bench,mutants`;
the bank flow through global placement with its constraint, macro and supply
checks; `signoff run --early` on both levels; and the floorplan and scan
checks of the placed bank, and the four-state reset check. It ends with a
line `N passed, N failed`.

Other targets: `make model` (the two Murphi models of the ordering rules,
outside CI), `make own-checks` (scan shift, clock insertion and skew, flat
timing, cell figures; they need the later stages), `make bank-place`,
`make bank-grt`, `make top-place`, `make top-cts`, `make top-bank-views`.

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

Every open item also stands in signoff/pending.

- Detailed routing, GDS, hand-off views and the full `signoff run` at both
  levels. The bank's detailed routing stopped at 12 violations at macro 0's
  pin edge; interleaving the counters over the four macros would cut the
  wires leaving each read-register channel by four (runs/hbu_bank-congestion.rst).
- Top setup timing: the scan chain ends lie up to 700 um from the east-end
  scan pins, and the func-mode scan port budget of 500 ps fails there.
- Top clock tree: core_clk skew 129.2 ps and ctl_clk insertion 468.0 ps.
- The 36-chain shift simulation of the unit netlist does not build, because
  the scan enable buffers share names with their nets; the bank's chains
  flush.
- Flat timing across both levels waits for routed netlists and parasitics.
- Static IR drop has not been run.
- Gate-level simulation, equivalence, coverage freeze and the RTL freeze.
