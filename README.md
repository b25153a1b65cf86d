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

![Bank partition, final layout](runs/hbu_bank-final.png)

The bank partition hbu_bank is **signed off**: `signoff run
signoff/hbu_bank.toml` gives SIGNOFF PASS on its final database (run
bank-signoff-12). The unit, hbu_top, is **not signed off**. It is placed
within the stage's target and has its clock tree, but its clock-gate enables
miss setup after the tree and its detailed routing has not converged, so it
has no GDS and no sign-off run yet (section "Open items"). The RTL is frozen
at commit b33d2f8. The figures below describe commit 7a4c393 and the runs
that runs/README.rst lists with their commits.

## Targets and results

Top-level timing and clock figures rest on placement estimates, and every
path through an SRAM on the kit's typical-only fakeram view.

| Target | Limit | Result | Run |
|---|---|---|---|
| Image histogram throughput, RTL | at least 4,000 atomics per 1,000 cycles | 4,000 | bench-rtl-3 |
| Uniform-bin throughput, RTL | at least 2,000 atomics per 1,000 cycles | 2,021 | bench-rtl-3 |
| Throughput on the bank's netlists (gatesim) | as on RTL | pass | bank-signoff-12 |
| Bench on RTL, 12 runs | all pass | pass | bench-rtl-3 |
| Coverage, lines and branches | 90% | 99.6% and 98.4% (unit), 100% (bank) | CI, bank-signoff-12 |
| Mutants | 85% and 70% caught | 96.7% and 95.0%, two known survivors | CI |
| Bank sign-off | SIGNOFF PASS | PASS | bank-signoff-12 |
| Setup at SS, bank | 0 ps | +14.5 ps | bank-signoff-12 |
| Hold at FF, bank | 0 ps | +7.7 ps | bank-signoff-12 |
| Bank DRC, LVS, routing | clean | clean | bank-signoff-12 |
| Static IR drop, bank | at most 1.0% (its share of 2.5%) | 0.38% | bank-signoff-12 |
| Bank power at the workload | | 24.2 mW (TT) | bank-signoff-12 |
| Bank utilization | 53% | 54.2% | bank-route-11 |
| Setup at SS, top placed | within 50 ps | +3.4 ps | top-place-7 |
| Setup at SS, top after the tree | 0 ps at sign-off | -236.0 ps, clock-gate enables | top-cts-8 |
| Hold at FF, top after the tree | 0 ps at sign-off | +0.8 ps | top-cts-8 |
| core_clk insertion, flat | at most 590 ps | 556.8 ps (estimate) | own-checks-2 (top-cts-8) |
| core_clk skew, flat | at most 100 ps | 86.6 ps (estimate) | own-checks-2 (top-cts-8) |
| ctl_clk insertion | at most 420 ps | 406.6 ps (estimate) | own-checks-2 (top-cts-8) |
| Bank clock port, R0 against MX | within 20 ps | 1.7 ps (estimate) | own-checks-2 (top-cts-8) |
| Top global route overflow | 0 | 79, left to the detailed router | top-grt-8 |
| Top detailed routing | no violation | 28,285 after five passes, stopped | top-route-9 |
| SLVT share | at most 32% of cells | 16.1% of 192,766 unit cells | own-checks-2 (top-cts-8) |
| Hold buffer area | under 10% of cell area | 5.8% unit, 7.8% bank | own-checks-2, bank-route-11 |
| Static IR drop, unit | at most 2.5% per rail | not run (no routed top) | |
| Scan shift, 36 chains | every chain flushes | pass on the top's tree database | own-checks-2 (top-cts-8) |
| Unknown control outputs after reset | none | none (Icarus, RTL) | make xcheck |

![Top level after the clock tree](runs/hbu_top-cts.png)

## Test command

    make ci

runs what `.ci/run` runs: the unit benches of the bank, the front end and the
back end; the four-state reset check; `signoff run signoff/hbu_top.toml
--only lock,design,bench,coverage,mutants` and `signoff run
signoff/hbu_bank.toml --only lock,design,bench`; the bank flow through
global placement with its constraint, macro and supply checks; `signoff run
--early` on both levels; and the floorplan and scan checks of the placed
bank. It ends with a line `N passed, N failed` and takes about 13 minutes on
a clean clone.

Other targets: `make signoff` (both levels to GDS, the full `signoff run` of
each level with its own output folder, then the project's own checks),
`make handoff` (GDS, LEF, Liberty per corner, netlist, SPEF and SDC of the
unit in build/handoff), `make bank-flow` (the bank to GDS and its views),
`make top-final`, `make own-checks` (scan shift through all 36 chains,
flat clock insertion and skew, flat timing across both levels, cell
figures), `make model` (the two Murphi models of the ordering rules, outside
CI) and `make top-feed-points` (the supply feed points that the top's
sign-off configuration includes).

## Tools

The project needs the installed `signoff` command (the sign-off of every
level; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts
and its asap7 platform, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout (layout pictures) and rumur (installed by `make model` from Debian's
packages when missing).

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

- Top setup after the clock tree: the enables of the dispatch exit-buffer
  clock gates miss by up to 236 ps (TNS -20,680 ps) and the window slot
  gates by up to 98.5 ps. The enable depends on the dispatch select, which
  arrives about 840 ps after the clock, and must reach gate copies spread
  over 190 um. No placement of the gates closes it. A trial of an early
  enable superset, with the late select moved to a hold multiplexer at the
  entry flops, closed the entry gates (+64.6 ps) but left the payload flops
  at -43 ps, the window slots at -73 ps through `stall`, and the top over
  its cell limit, so it was not adopted (runs/hbu_top-enable.rst).
- Top detailed routing has not converged. It fell from 113,079 violations
  after the first pass to 28,285 after the fifth and was stopped, about
  11 minutes a pass at 10 threads. The violations lie round the crossing of
  the centre column and the spine, where rows are 76% full after the tree
  and hold repair. That area needs a lower placement density.
- No top GDS, hand-off views or top sign-off run yet, so flat timing, the
  unit's static IR drop and the routed clock figures are not measured.
  Every top clock figure above is a placement estimate.
- The own checks have run on the bank's final database and the top's tree
  database only (runs/own-checks.rst); flat timing needs the routed top.
