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

![Unit, final layout of run rbr-2, the last finished layout (M4, M6 and M7 shown)](runs/hbu_top-rbr-2-final.png)

## Status

The last finished layout of the unit is run rbr-2 (runs/hbu_top-reset-ports.rst,
sections 4 and 5): `make` at commit 5ae6b5b from synthesis of the unit
on the bank of run bank-signoff-17, its detailed route capped at five
passes by commit 9218fa6 so that it ends inside one work period, then the
final stage and the unit's `signoff run` (run rbr-2-signoff) and the
project's own checks. Its RTL is that of this commit. Its flow and bench
are not: the flow now moves the readback port gates beside their pins
after the clock tree (commit 333b5c6), and the readback race case holds
its registers over the next edge (commit 12f9838). The
stage's first layout, run rbp-1 (`make` from an empty build folder at
333b5c6, runs/hbu_top-readback-ports.rst), passed its global route and the
repairs on it and was in its detailed route when this README was
written; its final stage, the unit's sign-off and the own checks have not
run, so the unit figures below are rbr-2's. The flow of this commit
shortens the stage's repeater spans from 70 to 35 um, after a trial
global route on rbp-1's clock tree database, so it has no layout yet.

- The bank partition hbu_bank is **signed off**: SIGNOFF PASS, 28 checks
  (run bank-signoff-20 at commit 70061cc, on the bank of `make bank-flow`
  from an empty build folder at that commit, with the current RTL and
  bench; every recorded figure equals bank-signoff-19's). Its final GDS
  has no gap under the minimum metal spacing on M1 to M9 over the whole
  die (run space-1, `make space-check`).
- The unit hbu_top is **not signed off**: run rbr-2-signoff ends in
  SIGNOFF FAIL. The capped route leaves 5,626 router violations (1,571
  shorts), so routing, drc and lvs fail; setup misses by 182.4 ps at SS
  inside the unit and by 161.7 ps on the readback output rb_data, whose
  path passes the gate that holds the port low while the readback logic
  is in reset; hold misses by 17.6 ps at FF; 227 pins are over the slew
  limit; the clocks check fails on the readback port skew (52.5 ps
  against 50) and the clock slew at TT. The clocks check had no pending
  row when the run was made, which turns its OPEN into FAIL; the row is
  now in signoff/pending.
- Metal spacing is checked by the project's own `make space-check`
  over the whole die, every edge included, because sign-off's drc reads
  only some windows of a large die and its M1 to M3 spacing rules drop
  the markers that touch short edges (signoff/pending, metal_space, a
  'tool:' row). The bank passes it (run space-1). The unit has no
  finished layout of the committed flow at this commit, so the check has
  not run on one. Run spc-1 (`make` from an empty build folder at
  70061cc) reached the unit's global route (303 gcell edges over
  capacity) and its repairs. Routed straight from that global route,
  without the repairs, the flow's capped route (run spr-1) left 21
  router violations and 3 gaps under the minimum spacing on M2 and M3,
  each at one of the router's own markers, and the same route run until
  clean (run spr-2) left none of either (runs/hbu_top-metal-space.rst).
  The committed flow routes the repaired global route, whose capped
  route leaves thousands of router violations (5,626 on rbr-2), so its
  GDS carries such gaps until that route converges.
- Static IR drop of the unit with every bank's power: VDD 1.35%, VSS
  1.28% (limit 1.5%) at 211 mW, the eight banks at 24.23 mW each (run
  rbr-2-power: levels, power and ir on the same layout with the bank's
  run bank-signoff-18 in place, levels passing). Run rbr-2-signoff's
  levels check had failed, since the bank run then in place
  (bank-signoff-17) was older than the top RTL that the bank's bench
  reads.
- The function checks of the unit pass on RTL and netlist in the same
  run: bench, gatesim, coverage (99.6% of lines, 98.4% of branches) and
  mutants (all and control logic at 100%).
- The uniform-bin throughput target is missed: 1,998 atomics per 1,000
  cycles with increments drawn from 0 to 255 (2,017 with increment 1),
  against 2,000.
- `make signoff` from an empty build folder takes about eight hours on
  15 cores with the capped route (4 hours 18 minutes to the top's
  detailed route, 2 hours 15 minutes for it, then about an hour and a
  quarter of final stage, hand-off views and sign-off).

Every path through an SRAM rests on the kit's typical-only fakeram view,
so all timing and power figures through the macros are estimates.

Release 1.0 is commit 146b87f (run rel-2, runs/release.rst). Its unit
layout was capped in detailed routing and is superseded; its hand-off
views serve integration trials only.

## Targets and results

The table gives every target of the requirements against the current
result. Timing is at SS with 5% OCV for setup and at FF for hold, on
extracted parasitics; the unit's rows are run rbr-2-signoff's and the
project's own checks on the same layout (runs/hbu_top-reset-ports.rst,
section 5), on 9218fa6.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| core_clk (1.0 ns) and ctl_clk (2.0 ns) periods, setup at SS with 5% OCV, unit | slack at least 0 | **-182.4 ps** (1,084 endpoints, TNS 42.6 ns); outputs **-161.7 ps** at rb_data | rbr-2-signoff, 9218fa6 |
| core_clk period, setup at SS with 5% OCV, bank | slack at least 0 | +14.5 ps | bank-signoff-20, 70061cc |
| Hold at FF, unit | slack at least 0 | **-17.6 ps** (178 endpoints); removal in shift mode **-78.2 ps** at SS (core_rst_n) | rbr-2-signoff, 9218fa6 |
| Hold at FF, bank | slack at least 0 | +7.7 ps | bank-signoff-20, 70061cc |
| Flat timing across both levels, func and shift, SS and FF | slack at least 0 | **fail**: func SS setup -186.0 ps, func FF hold -17.6 ps, shift SS hold -82.3 ps | make flat-timing on rbr-2-signoff |
| Readback port skew of core_clk | at most 50 ps | **52.5 ps** at SS (8 of 815 port registers over) | rbr-2-signoff, 9218fa6 |
| Cells as placed | about 200,000 | 205,974 (bank 14,636, top 88,886) | make figures-check on rbr-2 |
| SRAM macros | 32 | 32 (4 in each bank) | rbr-2-signoff, 9218fa6 |
| Image histogram throughput, RTL | at least 4,000 atomics per 1,000 cycles | 4,000 | make ci, 5ae6b5b |
| Uniform-bin throughput, RTL | at least 2,000 atomics per 1,000 cycles | **1,998** (increments 0 to 255; 2,017 with increment 1) | make ci, 5ae6b5b |
| Latency from ingress to bin write, no contention | at most 13 cycles | 12 | make ci, 5ae6b5b |
| core_clk insertion, skew, ctl_clk insertion, R0 against MX (flat) | 590 ps, 100 ps, 420 ps, 20 ps | 583.9 ps, **119.3 ps**, **426.2 ps**, **20.3 ps** | make clock-check on rbr-2-signoff |
| Hold buffer area | under 10% of cell area | 5.0% | make figures-check on rbr-2 |
| SLVT share | at most 32% of cells | 16.2% | make figures-check on rbr-2 |
| Static IR drop, bank | at most 1.0% (its share of 2.5%) | VDD 0.377%, VSS 0.374% | bank-signoff-20, 70061cc |
| Static IR drop, top | at most 1.5% (its share of 2.5%) | VDD 1.35%, VSS 1.28% at 211 mW, with every bank's power | rbr-2-power, 2a0fa18 |
| Outline and ratio | about 4:1 | unit 830.088 x 204.120 um (4.07:1); bank 189.972 x 81.540 um | rbr-2-signoff, 9218fa6 |
| Plain channels | at most 12 um | 10.908 um | rbr-2-signoff, 9218fa6 |
| Top detailed routing, DRC, LVS | clean | **fail**: route capped at five passes, 5,626 violations, 248 shorts in LVS | rbr-2-signoff, 9218fa6 |
| Metal spacing over the whole die, every edge (own check) | no gap under each layer's minimum | bank 0 markers; unit **not run** on a layout of the committed flow (trial routes without the repairs: capped 3, converged 0) | space-1, spr-1, spr-2, 70061cc |
| Slew and capacitance | within Liberty and SDC limits | **227 pins** over the slew limit at SS (worst 725.7 ps against 320); clock slew 92.0 ps at TT against 60 (5 pins) | rbr-2-signoff, 9218fa6 |
| Scan shift, 36 chains | every chain flushes | all 36 chains flush (longest 2,494 flops) | make scan-check on rbr-2 |
| Unknown control outputs after reset | none | none (Icarus, RTL) | make xcheck in CI |
| Coverage, lines and branches | 90% | 99.6% and 98.4% (unit) | make ci, 5ae6b5b |
| Mutants caught | 85% of all, 70% of control | 100% and 100% (unit) | make ci, 5ae6b5b |
| Power at the workload (TT) | | 24.2 mW per bank (SRAMs at 3 mW each, estimate); 211 mW for the unit, the eight banks included | bank-signoff-18, 2a0fa18; rbr-2-power, 2a0fa18 |
| SIGNOFF PASS, bank | SIGNOFF PASS | PASS, 28 checks | bank-signoff-20, 70061cc |
| SIGNOFF PASS, unit | SIGNOFF PASS | **FAIL** | rbr-2-signoff, 9218fa6 |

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
at commit 218e111, at nice 19 beside the top's repairs on the global route
on 4 threads.

Other targets: `make signoff` (both levels to GDS, the full `signoff run` of
each level with its own output folder, then the project's own checks;
`SIGNOFF_FLAGS=--record` writes the runs' main figures to
runs/signoff.csv), `make handoff` (GDS, LEF, netlist, Liberty and SPEF per
corner and SDC per mode, of the unit and of the bank abstract, in
build/handoff), `make bank-flow` (the bank to GDS and its views), `make
top-final`, `make top-grt-repair` (slew, setup and hold repair on the
global route, which detailed routing starts from), `make own-checks` (scan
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

- Top detailed route: capped at five passes (TOP_ROUTE_PASSES in
  mk/top.mk) so that it ends inside one work period; it leaves 5,626
  violations, 1,571 of them shorts, so the unit's routing, drc and lvs
  fail. The uncapped route of this global route (434 gcell edges over
  capacity) needs more than a work period. The overflow gathers in the
  spine between x 500 and 550 um, where the readback slot and response
  registers stand beside the dispatch window's delta registers.
- Unit metal spacing: `make space-check` has not run on a unit layout of
  the committed flow. The capped route of the repaired global route
  leaves router violations (5,626 on rbr-2), and gaps under the minimum
  spacing among them; on a route of the unrepaired global route the gaps
  went once the route converged (runs spr-1 and spr-2). On the repaired
  global route the router's first pass leaves 1.7 times as many
  violations (run spr-3); what in the repairs causes it has not been
  traced.
- Unit timing: setup at SS -182.4 ps inside the unit (the capped route's
  long nets) and hold at FF -17.6 ps; removal in shift mode at SS -78.2
  ps on core_rst_n into the core synchronizer; 227 pins over the slew
  limit; flat timing fails alike.
- Clock tree: flat skew of core_clk 119.3 ps against 100, ctl_clk
  insertion 426.2 ps against 420, the bank clock port's R0 against MX
  20.3 ps against 20; readback port skew 52.5 ps against 50; clock slew
  92.0 ps at TT against 60 on 5 pins.
- Readback output budget: on run rbr-2's extracted layout rb_data[236]
  misses by 161.7 ps at SS (236 of the 305 output endpoints), 68.7 ps at
  TT (21) and 14.4 ps at FF (2), on the path from the readback copy
  through the port gate that the reset rules of the interface
  specification (sections 2.4 and 6.1) call for, over about 270 um of
  wire from the gate to the pin. The flow now places the gates at their
  pins with repeaters and a tree of the copy's own (commit 333b5c6). On
  run rbp-1 the readback outputs are no longer the worst class after the
  repairs on the global route (setup -85.8 ps at SS, against -120.2 ps for
  rbr-2), and on placement parasitics of that database the worst readback
  output is rb_data[53], -20.3 ps at SS (one of 257 ports, on the data
  register's repeated wire) and +118.9 ps at FF. On global-route
  parasitics before the repairs the readback outputs missed by up to
  202.9 ps at SS (250 ports), the stage's 70 um repeater spans being slow
  on routed wire, and after the repairs no endpoint is worse than -85.8
  ps. The item stays open until the unit's sign-off of that layout shows
  the budget met (runs/hbu_top-readback-ports.rst).
- Uniform-bin throughput: 1,998 against 2,000 atomics per 1,000 cycles
  with increments drawn from 0 to 255 (runs/hbu_top-reset-ports.rst,
  section 2). Each atomic on uniform bins then needs its own UPDATE, and
  the window's bound leaves no joins across beats to make up the dispatch
  lanes' conflicts. No RTL change was made for it.
- Global route overflow: 434 gcell edges in run rbr-2 (202 in runs rst-1
  and rst-2, on the RTL before the readback gate); no global route has
  reached zero.
