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
bank-signoff-12). The unit, hbu_top, is **not signed off**. It has been taken
once through the whole flow to a GDS and a recorded sign-off run
(top-signoff-2, SIGNOFF FAIL on the static IR drop, with routing, DRC,
LVS, slack, clocks and electrical open), but its detailed route was capped at three
passes and still has 50,366 router violations, and on its extracted
parasitics setup misses by 606 ps and hold by 162 ps. The causes are known
and listed under "Open items". The RTL is frozen at commit b33d2f8. The
figures below come from the runs that runs/README.rst lists with their
commits; the top's final database and sign-off run are of commit daa3d6d.

## Targets and results

Top-level figures are from the capped route and its extracted parasitics,
and every path through an SRAM rests on the kit's typical-only fakeram view.

| Target | Limit | Result | Run |
|---|---|---|---|
| Image histogram throughput, RTL | at least 4,000 atomics per 1,000 cycles | 4,000 | bench-rtl-3, top-signoff-2 |
| Uniform-bin throughput, RTL | at least 2,000 atomics per 1,000 cycles | 2,021 | bench-rtl-3, top-signoff-2 |
| Throughput on the netlists (gatesim) | as on RTL | pass, bank and unit | bank-signoff-12, top-signoff-1 |
| Coverage, lines and branches | 90% | 99.6% and 98.4% (unit), 100% (bank) | CI, bank-signoff-12 |
| Mutants | 85% and 70% caught | 96.7% and 95.0%, two known survivors | CI |
| Bank sign-off | SIGNOFF PASS | PASS | bank-signoff-12 |
| Setup at SS, bank | 0 ps | +14.5 ps | bank-signoff-12 |
| Hold at FF, bank | 0 ps | +7.7 ps | bank-signoff-12 |
| Bank DRC, LVS, routing | clean | clean | bank-signoff-12 |
| Static IR drop, bank | at most 1.0% (its share of 2.5%) | 0.38% | bank-signoff-12 |
| Bank power at the workload | | 24.2 mW (TT) | bank-signoff-12 |
| Unit sign-off | SIGNOFF PASS | not met, FAIL on IR drop, six checks open, 23 pass | top-signoff-2 |
| Setup at SS, unit extracted | 0 ps | -606.4 ps, 3,932 endpoints | top-signoff-1 |
| Hold at FF, unit extracted | 0 ps | -162.2 ps, 3,746 endpoints | top-signoff-1 |
| Flat timing across both levels | 0 ps | func SS setup -606.4 ps, func FF hold -162.1 ps | own-checks-3 |
| core_clk insertion, flat | at most 590 ps | 779.6 ps | own-checks-3 |
| core_clk skew, flat | at most 100 ps | 304.1 ps | own-checks-3 |
| ctl_clk insertion | at most 420 ps | 379.8 ps | own-checks-3 |
| Bank clock port, R0 against MX | within 20 ps | 85.0 ps | own-checks-3 |
| Top detailed routing | no violation | 50,366, capped at three passes | top-route-15 |
| Unit DRC and LVS | clean | open (capped route): 8,098 DRC markers in 19 rules on sampled windows, 920 shorts | top-signoff-2 |
| Static IR drop, unit | at most 1.5% (the top's share of 2.5%) | 13.5% VDD, 12.5% VSS, worst inside bank 2 | top-signoff-2 |
| Unit power at the workload | | 207.6 mW (TT, each bank at 24.2 mW) | top-signoff-2 |
| SLVT share | at most 32% of cells | 16.0% of 195,206 unit cells | own-checks-3 |
| Hold buffer area | under 10% of cell area | 6.1% unit, 7.8% bank | own-checks-3 |
| Scan shift, 36 chains | every chain flushes | pass on the unit's final netlist | own-checks-3 |
| Unknown control outputs after reset | none | none (Icarus, RTL) | make xcheck |

![Unit after the capped detailed route](runs/hbu_top-route.png)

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
`make top-final`, `make top-grt-repair` (setup repair on the global route, outside the chain), `make own-checks` (scan shift through all 36 chains,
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

- Top clock balance on routed nets. Each large clock gate is copied once
  for every 24 registers, and the copies of one gate share a driver whose
  net spans about 95 by 95 um across the crossing of the centre column and
  the spine. The routes of those nets detour round the crowded crossing, so
  copies of one driver are reached up to 200 ps apart. Flat core_clk skew
  is 304.1 ps and insertion 779.6 ps, and most hold misses (-162 ps at FF)
  are between registers of different copies. The tree has to be balanced
  on global-route parasitics, with a driver next to each copy
  (runs/hbu_top-route.rst, section 3).
- Top setup. With the frozen RTL, the enables of the dispatch exit-buffer
  clock gates miss by 281 ps after the tree and by 606 ps on the extracted
  route. An RTL change that moves every late select off the gate enables
  (runs/hbu_top-enable.rst, section 4, and runs/hbu_top-enable-7.patch)
  closes every gate group after the tree, at -12.3 ps overall, 57,112
  cells and the same bench figures, but reads -443.7 ps on global routes,
  again through the gate copies' clock. It is not adopted until it is
  routed.
- Top detailed routing. The uncapped route went from 102,221 violations to
  51,480 in its first optimization pass and was stopped. The capped route
  of the sign-off run has 50,366, in the spine between x = 290 and 520 um,
  where M2 and M4 are 43% and 41% used over the die and the spine's M4
  tracks are full. The DRC, LVS shorts, slew and routing failures of the
  sign-off run all come from it. `make top-route` runs the uncapped route;
  the capped one was made with `DETAILED_ROUTE_END_ITERATION=2
  SKIP_ANTENNA_REPAIR_POST_DRT=1` on the command line. The setup repair stage on the global route
  (make top-grt-repair) took the worst path from -488 to -248 ps but ran on
  past its iteration limit, so it is not yet in the chain.
- Unit static IR drop is 13.5% on VDD and 12.5% on VSS against 1.5%, worst
  inside bank 2, at 207.6 mW. The feed points leave 130 um gaps in each
  row, and the path from the top's M9 straps into the banks' grid has not
  been examined yet.
- Bank clock ports R0 against MX differ by 85 ps on the extracted top,
  against 20 ps allowed, and the core_clk port skew of the readback
  registers is 109.7 ps against 50 ps.
