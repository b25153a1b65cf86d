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

![Unit, final layout of run pbf-1, the last finished layout (M4, M6 and M7 shown)](runs/hbu_top-pbf-1-final.png)

## Status

The last finished layout of the unit is run pbf-1 (runs/hbu_top-reroute.rst):
`make` from an empty build folder at commit 70061cc through the repairs on
the unit's global route (run spc-1), then the stages that commits 7ea0ad8
and 62752c1 add after it, each run with its make rule's commands in a
trial folder and copied into the build folder under the rule's names:
the global route again from the start on the repaired database (run
fgr-1), the uncapped detailed route (run fdr-1), the port buffers (run
pb-1) and the final stage. The unit's `signoff run` (run pbf-1-signoff,
through `make signoff-top` at 62752c1) and the project's own checks ran
on it in the build folder. Its RTL, flow and bench are those of this
commit.

- The bank partition hbu_bank is **signed off**: SIGNOFF PASS, 28 checks
  (run bank-signoff-21 at commit 7ea0ad8, on the bank of `make bank-flow`
  from an empty build folder at 70061cc, with the current RTL and bench;
  every recorded figure equals bank-signoff-20's). Its final GDS has no
  gap under the minimum metal spacing on M1 to M9 over the whole die
  (run space-1, `make space-check`).
- The unit hbu_top is **not signed off**: run pbf-1-signoff ends in
  SIGNOFF OPEN (26 checks pass), every failing check on a pending row. Routing, drc and
  lvs pass: the detailed route ends with no violation. Setup misses by
  140.7 ps at SS inside the unit (916 endpoints) and by 26.0 ps at TT
  (22), the readback outputs by 26.9 ps at SS (102 of the 305 output
  endpoints, within the 86.6 ps of the layout before the readback reset
  gate, run sel-13e) and meet their budget at TT and FF; hold misses by 17.7 ps
  at FF (166 endpoints, from the input scan_in[3]); 103 pins are over
  the slew limit at SS; the clocks check fails on the readback port skew
  (51.6 ps against 50) and the clock slew at TT (80.1 ps against 60).
- Metal spacing is checked by the project's own `make space-check`
  over the whole die, every edge included, because sign-off's drc reads
  only some windows of a large die and its M1 to M3 spacing rules drop
  the markers that touch short edges (signoff/pending, metal_space, a
  'tool:' row). Both levels pass it: the bank with 0 markers (run
  space-1) and the unit's final GDS of pbf-1 with 0 markers on M1 to M9
  (run space-3).
- Static IR drop of the unit with every bank's power: VDD 1.35%, VSS
  1.28% (limit 1.5%) at 211 mW, the eight banks at 24.23 mW each (run
  pbf-1-signoff, with the bank's run bank-signoff-21 in place).
- The function checks of the unit pass on RTL and netlist in the same
  run: bench, gatesim, coverage (99.6% of lines, 98.4% of branches) and
  mutants (all and control logic at 100%).
- The uniform-bin throughput target is missed: 1,998 atomics per 1,000
  cycles with increments drawn from 0 to 255 (2,017 with increment 1),
  against 2,000.
- `make signoff` from an empty build folder takes about eight hours on
  15 cores, summed from the stage times of runs spc-1, fgr-1, fdr-1 and
  pb-1 and of the two sign-off runs, not timed as one run: bank to views
  and its sign-off about 1 hour 25 minutes, the unit to the repairs on its
  global route about 3 hours 20 minutes, global route again 42 minutes,
  detailed route 44 minutes, port buffers 31 minutes, then about an hour
  of final stage, hand-off views and sign-off.

Every path through an SRAM rests on the kit's typical-only fakeram view,
so all timing and power figures through the macros are estimates.

Release 1.0 is commit 146b87f (run rel-2, runs/release.rst). Its unit
layout was capped in detailed routing and is superseded; its hand-off
views serve integration trials only.

## Targets and results

The table gives every target of the requirements against the current
result. Timing is at SS with 5% OCV for setup and at FF for hold, on
extracted parasitics; the unit's rows are run pbf-1-signoff's and the
project's own checks on the same layout (runs/hbu_top-reroute.rst), on
62752c1.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| core_clk (1.0 ns) and ctl_clk (2.0 ns) periods, setup at SS with 5% OCV, unit | slack at least 0 | **-140.7 ps** (916 endpoints, TNS 33.0 ns); outputs **-26.9 ps** at rb_data[58] (102 of 305 endpoints), met at TT and FF; setup at TT **-26.0 ps** (22 endpoints, the input rb_ready) | pbf-1-signoff, 62752c1 |
| core_clk period, setup at SS with 5% OCV, bank | slack at least 0 | +14.5 ps | bank-signoff-21, 7ea0ad8 |
| Hold at FF, unit | slack at least 0 | **-17.7 ps** (166 endpoints, from the input scan_in[3]); removal in shift mode **-71.5 ps** at SS (core_rst_n) | pbf-1-signoff, 62752c1 |
| Hold at FF, bank | slack at least 0 | +7.7 ps | bank-signoff-21, 7ea0ad8 |
| Flat timing across both levels, func and shift, SS and FF | slack at least 0 | **fail**: func SS setup -171.9 ps, func FF hold -15.1 ps, shift SS hold -70.5 ps | make flat-timing on pbf-1-signoff |
| Readback port skew of core_clk | at most 50 ps | **51.6 ps** at SS (6 of 815 port registers over) | pbf-1-signoff, 62752c1 |
| Cells as placed | about 200,000 | 207,899 (bank 14,636, top 90,811) | make figures-check on pbf-1 |
| SRAM macros | 32 | 32 (4 in each bank) | pbf-1-signoff, 62752c1 |
| Image histogram throughput, RTL | at least 4,000 atomics per 1,000 cycles | 4,000 | make ci, 5ae6b5b |
| Uniform-bin throughput, RTL | at least 2,000 atomics per 1,000 cycles | **1,998** (increments 0 to 255; 2,017 with increment 1) | make ci, 5ae6b5b |
| Latency from ingress to bin write, no contention | at most 13 cycles | 12 | make ci, 5ae6b5b |
| core_clk insertion, skew, ctl_clk insertion, R0 against MX (flat) | 590 ps, 100 ps, 420 ps, 20 ps | **591.1 ps**, **105.2 ps**, **433.5 ps**, 12.2 ps | make clock-check on pbf-1-signoff |
| Hold buffer area | under 10% of cell area | 5.0% | make figures-check on pbf-1 |
| SLVT share | at most 32% of cells | 17.0% | make figures-check on pbf-1 |
| Static IR drop, bank | at most 1.0% (its share of 2.5%) | VDD 0.377%, VSS 0.374% | bank-signoff-21, 7ea0ad8 |
| Static IR drop, top | at most 1.5% (its share of 2.5%) | VDD 1.35%, VSS 1.28% at 211 mW, with every bank's power | pbf-1-signoff, 62752c1 |
| Outline and ratio | about 4:1 | unit 830.088 x 204.120 um (4.07:1); bank 189.972 x 81.540 um | pbf-1-signoff, 62752c1 |
| Plain channels | at most 12 um | 10.908 um (HBU_PLAIN_CHANNEL in flow/hbu_top/config.mk) | spc-1 (the floorplan of pbf-1), 70061cc |
| Top detailed routing, DRC, LVS | clean | 0 router violations; routing, drc and lvs pass | pbf-1-signoff, 62752c1 |
| Metal spacing over the whole die, every edge (own check) | no gap under each layer's minimum | 0 markers on M1 to M9 in both levels | space-1, 70061cc; space-3, 62752c1 |
| Slew and capacitance | within Liberty and SDC limits | **103 pins** over the slew limit at SS (worst 562.9 ps against 320); clock slew **80.1 ps** at TT against 60 (2 pins) | pbf-1-signoff, 62752c1 |
| Scan shift, 36 chains | every chain flushes | all 36 chains flush (longest 2,494 flops) | make scan-check on pbf-1 |
| Unknown control outputs after reset | none | none (Icarus, RTL) | make xcheck in CI |
| Coverage, lines and branches | 90% | 99.6% and 98.4% (unit) | make ci, 5ae6b5b |
| Mutants caught | 85% of all, 70% of control | 100% and 100% (unit) | make ci, 5ae6b5b |
| Power at the workload (TT) | | 24.2 mW per bank (SRAMs at 3 mW each, estimate); 211 mW for the unit, the eight banks included | bank-signoff-21, 7ea0ad8; pbf-1-signoff, 62752c1 |
| SIGNOFF PASS, bank | SIGNOFF PASS | PASS, 28 checks | bank-signoff-21, 7ea0ad8 |
| SIGNOFF PASS, unit | SIGNOFF PASS | **OPEN** (not signed off) | pbf-1-signoff, 62752c1 |

## Test command

    make ci

runs what `.ci/run` runs: the unit benches of the bank, the front end and
the back end; the four-state reset check; `signoff run signoff/hbu_top.toml
--only lock,design,bench,coverage,mutants` and `signoff run
signoff/hbu_bank.toml --only lock,design,bench`; the bank flow through
global placement with its constraint, macro and supply checks; `signoff run
--early` on both levels; the floorplan and scan checks of the placed bank;
and the self-test of the metal spacing check on drawn layouts. The checks
run in two lanes side by side, function and flow. It ends with a line `N
passed, N failed`; on a clean clone with an empty HOME it took 12 minutes
at commit 71cb3b9, at nice 19 on an otherwise idle machine (12 passed, 0
failed).

Other targets: `make signoff` (both levels to GDS, the full `signoff run` of
each level with its own output folder, then the project's own checks;
`SIGNOFF_FLAGS=--record` writes the runs' main figures to
runs/signoff.csv), `make handoff` (GDS, LEF, netlist, Liberty and SPEF per
corner and SDC per mode, of the unit and of the bank abstract, in
build/handoff), `make bank-flow` (the bank to GDS and its views), `make
top-final`, `make top-grt-repair` (slew, setup and hold repair on the
global route), `make top-grt-reroute` (the repaired database routed
globally again from the start, whose guides detailed routing follows),
`make top-port-buffers` (a buffer on each output port that logic drives,
on the routed database), `make own-checks` (scan
shift through all 36 chains, flat clock insertion and skew, flat timing
across both levels, cell figures, and the minimum metal spacing over the
whole die of both GDS files, `make space-check`), `make model` (the two Murphi models of
the ordering rules, outside CI) and `make top-feed-points` (the supply
feed points that the top's sign-off configuration includes).

## Kept outside the build

These scripts and patches are not part of `make` or CI. The current layout
does not use them.

| File | What it is | Runs at |
|---|---|---|
| `make top-route-eco` (flow/hbu_top/route_eco.tcl) | repair stage on the routed top, in rounds; left out of the chain at 7b113e8 | any commit from e4fd2da; last in the chain at 8f1b2cd |
| flow/hbu_top/eco.tcl | one ECO round on a routed database (ECO_DB, ECO_OUT, ECO_PATCH, ECO_SPEF) | commit 52ccbb1 |
| runs/hbu_top-enable-7.patch | RTL of the gate enable trial (runs/hbu_top-enable.rst) | commit 5e342d6 |
| runs/hbu_top-spine-1.patch | spine registers of the outer pairs (runs/hbu_top-select.rst) | commit 9bd8218 |
| runs/hbu_top-lanes-1.patch | inner lane registers held before placement (runs/hbu_top-classes.rst, section 12) | commit b842e7b |
| runs/hbu_top-readback-race-mutant.patch | second sampler of the reset on the readback ports, the mutant that the readback race case must fail on (runs/hbu_top-readback-ports.rst, section 3) | commit 12f9838 |

## Tools

The project needs the installed `signoff` command (the sign-off of every
level; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts
and its asap7 platform, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout (layout pictures and the metal spacing check) and rumur (installed by `make model` from Debian's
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

Every open item also stands in signoff/pending, with its figure.

- Unit timing (run pbf-1-signoff): setup at SS -140.7 ps inside the unit
  (916 endpoints; the worst from the input rb_ready to the response
  registers, and from the dispatch window's delta registers to the bank
  ports) and -26.0 ps at TT (22 endpoints, from rb_ready); the readback
  outputs -26.9 ps at SS (102 of the 305 output endpoints, rb_data[58]
  the worst, from the readback copy of the core reset through its port
  gate and port buffer), met at TT and FF; hold at FF -17.7 ps (166
  endpoints, the worst from the input scan_in[3] to a bank idle flag's
  scan input); removal in shift mode at SS -71.5 ps on core_rst_n into
  the core synchronizer; 103 pins over the slew limit at SS. Flat timing
  fails alike (make flat-timing: func SS setup -171.9 ps, func FF hold -15.1 ps, shift SS hold -70.5 ps).
- Clock tree: flat core_clk insertion 591.1 ps against 590 (latest at a readback response register) and skew 105.2 ps against 100, ctl_clk insertion 433.5 ps against 420 (make clock-check); readback port skew 51.6 ps against 50; clock
  slew 80.1 ps at TT against 60 on 2 pins.
- Uniform-bin throughput: 1,998 against 2,000 atomics per 1,000 cycles
  with increments drawn from 0 to 255 (runs/hbu_top-reset-ports.rst,
  section 2). Each atomic on uniform bins then needs its own UPDATE, and
  the window's bound leaves no joins across beats to make up the dispatch
  lanes' conflicts. No RTL change was made for it.
- Global route overflow: 534 gcell edges on the global route that pbf-1's
  detailed route follows (run fgr-1), 303 on spc-1's first global route;
  no global route has reached zero, and the detailed router clears the
  rest.
