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

![Unit, placement of run rbr-2, the layout of the current RTL, before its clock tree (M4 and M6 shown)](runs/hbu_top-rbr-2-place.png)

## Status

The layout of the current RTL is run rbr-2 (runs/hbu_top-reset-ports.rst,
section 4): `make` at commit 5ae6b5b, the unit from synthesis on the bank
of run bank-signoff-17, whose RTL, tests and flow this commit keeps. At
this commit it has passed the repairs on the global route. Its detailed
route, final stage, `signoff run` and the project's own checks are still
to run, so the unit has no extracted or signed-off figure.

- The bank partition hbu_bank is **signed off**: SIGNOFF PASS, 28 checks
  (run bank-signoff-17 at commit 9e86771).
- The unit hbu_top is **not signed off**. On its global route after the
  repairs (estimates) setup misses by 120.2 ps at SS (TNS 7.40 ns, worst
  on the readback output rb_data, whose path now passes the gate that
  holds the port low while the readback logic is in reset) and hold by
  36.3 ps at FF, with 434 gcell edges over capacity.
- The function checks of the unit pass on RTL at commit 5ae6b5b: bench,
  coverage (99.6% of lines, 98.4% of branches) and mutants (all and
  control logic at 100%), in `make ci`.
- The uniform-bin throughput target is missed: 1,998 atomics per 1,000
  cycles with increments drawn from 0 to 255 (2,017 with increment 1),
  against 2,000.
- `make signoff` from an empty build folder takes about nine hours on 15
  cores (run rst-2, runs/hbu_top-reset-ports.rst, section 3), so its
  unit half has to run across more than one work period of the build
  folder.

Every path through an SRAM rests on the kit's typical-only fakeram view,
so all timing and power figures through the macros are estimates.

Release 1.0 is commit 146b87f (run rel-2, runs/release.rst). Its unit
layout was capped in detailed routing and is superseded; its hand-off
views serve integration trials only.

## Targets and results

The table gives every target of the requirements against the current
result. Timing is at SS with 5% OCV for setup and at FF for hold, on
extracted parasitics; the unit's rows wait for run rbr-2's sign-off.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| core_clk (1.0 ns) and ctl_clk (2.0 ns) periods, setup at SS with 5% OCV, unit | slack at least 0 | not yet measured (global-route estimate after repairs -120.2 ps) | rbr-2, 5ae6b5b |
| core_clk period, setup at SS with 5% OCV, bank | slack at least 0 | +14.5 ps | bank-signoff-17, 9e86771 |
| Hold at FF, unit | slack at least 0 | not yet measured (estimate -36.3 ps) | rbr-2, 5ae6b5b |
| Hold at FF, bank | slack at least 0 | +7.7 ps | bank-signoff-17, 9e86771 |
| Flat timing across both levels, func and shift, SS and FF | slack at least 0 | not yet measured | rbr-2 |
| Readback port skew of core_clk | at most 50 ps | not yet measured | rbr-2 |
| Cells as placed | about 200,000 | not yet counted | rbr-2 |
| SRAM macros | 32 | 32 (4 in each bank) | rbr-2 |
| Image histogram throughput, RTL | at least 4,000 atomics per 1,000 cycles | 4,000 | make ci, 5ae6b5b |
| Uniform-bin throughput, RTL | at least 2,000 atomics per 1,000 cycles | **1,998** (increments 0 to 255; 2,017 with increment 1) | make ci, 5ae6b5b |
| Latency from ingress to bin write, no contention | at most 13 cycles | 12 | make ci, 5ae6b5b |
| core_clk insertion, skew, ctl_clk insertion, R0 against MX (flat) | 590 ps, 100 ps, 420 ps, 20 ps | not yet measured | rbr-2 |
| Hold buffer area | under 10% of cell area | not yet measured | rbr-2 |
| SLVT share | at most 32% of cells | not yet measured | rbr-2 |
| Static IR drop, bank | at most 1.0% (its share of 2.5%) | VDD 0.377%, VSS 0.374% | bank-signoff-17, 9e86771 |
| Static IR drop, top | at most 1.5% (its share of 2.5%) | not yet measured | rbr-2 |
| Outline and ratio | about 4:1 | unit 830.088 x 204.120 um (4.07:1); bank 189.972 x 81.540 um | rbr-2 |
| Plain channels | at most 12 um | 10.908 um | rbr-2 |
| Top detailed routing, DRC, LVS | clean | not yet measured | rbr-2 |
| Slew and capacitance | within Liberty and SDC limits | not yet measured (estimate: 4 pins over at SS) | rbr-2 |
| Scan shift, 36 chains | every chain flushes | not yet run | rbr-2 |
| Unknown control outputs after reset | none | none (Icarus, RTL) | make xcheck in CI |
| Coverage, lines and branches | 90% | 99.6% and 98.4% (unit) | make ci, 5ae6b5b |
| Mutants caught | 85% of all, 70% of control | 100% and 100% (unit) | make ci, 5ae6b5b |
| Power at the workload (TT) | | 24.2 mW per bank (SRAMs at 3 mW each, estimate) | bank-signoff-17, 9e86771 |
| SIGNOFF PASS, bank | SIGNOFF PASS | PASS, 28 checks | bank-signoff-17, 9e86771 |
| SIGNOFF PASS, unit | SIGNOFF PASS | not yet run | rbr-2 |

## Test command

    make ci

runs what `.ci/run` runs: the unit benches of the bank, the front end and the
back end; the four-state reset check; `signoff run signoff/hbu_top.toml
--only lock,design,bench,coverage,mutants` and `signoff run
signoff/hbu_bank.toml --only lock,design,bench`; the bank flow through
global placement with its constraint, macro and supply checks; `signoff run
--early` on both levels; and the floorplan and scan checks of the placed
bank. It ends with a line `N passed, N failed` and takes 20 to 35
minutes on a clean clone (35 minutes at commit 5ae6b5b, beside two flow
runs on the same machine).

Other targets: `make signoff` (both levels to GDS, the full `signoff run` of
each level with its own output folder, then the project's own checks;
`SIGNOFF_FLAGS=--record` writes the runs' main figures to
runs/signoff.csv), `make handoff` (GDS, LEF, netlist, Liberty and SPEF per
corner and SDC per mode, of the unit and of the bank abstract, in
build/handoff), `make bank-flow` (the bank to GDS and its views), `make
top-final`, `make top-grt-repair` (slew, setup and hold repair on the
global route, which detailed routing starts from), `make own-checks` (scan
shift through all 36 chains, flat clock insertion and skew, flat timing
across both levels, cell figures), `make model` (the two Murphi models of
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

Every open item also stands in signoff/pending, with its figure.

- Unit layout, timing and sign-off: run rbr-2 has not started its
  detailed route at this commit. Its detailed route, final stage, `signoff
  run` of the unit (with the bank's run in place, so that the unit's
  static IR drop counts every bank's power) and the project's own checks
  are still to run.
- Readback output budget: the port gate on rb_valid and rb_data, which
  the reset rules of the interface specification (sections 2.4 and 6.1)
  call for, lengthens the output path. At placement of run rbr-2 the
  worst path, rb_data[248], misses its 470 ps by 75.1 ps, 380 ps of it in
  the wire from the gate to the pin, and after the repairs on its global
  route rb_data[242] is still the worst endpoint (runs/hbu_top-reset-ports.rst,
  section 4).
- Uniform-bin throughput: 1,998 against 2,000 atomics per 1,000 cycles
  with increments drawn from 0 to 255 (runs/hbu_top-reset-ports.rst,
  section 2). Each atomic on uniform bins then needs its own UPDATE, and
  the window's bound leaves no joins across beats to make up the dispatch
  lanes' conflicts. No RTL change was made for it.
- Global route overflow: 434 gcell edges in run rbr-2 (202 in runs rst-1
  and rst-2, on the RTL before the readback gate); no global route has
  reached zero.
