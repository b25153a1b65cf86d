.. ============================================================================
.. hbu_top-reset-ports.rst  Port outputs during reset and their layout
.. ============================================================================

=====================================================================
hbu_top: port outputs during reset (runs rst-1, rst-2, rbr-1, rbr-2)
=====================================================================

1 Faults and fixes
==================

Three port outputs stayed active for one edge after the logic behind them
had entered reset (interface specification, section 6.1), and the uniform
throughput figure was measured with increments of 1 only. The RTL fixes are
commits 0a94f15 and 2e97447, the tests commit 8f1b2cd.

==================================  ============================================  ============================================
Fault                               Cause                                         Fix
==================================  ============================================  ============================================
``rb_valid`` high for one cycle     cleared synchronously on ``readback_rst``,    output registers also clear on the copy's
after the core reset took effect    which loads at that edge                      next value (``readback_rst_next``)
``s_axil_bvalid`` and ``rvalid``    cleared synchronously on ``ctl_rst``          gated by ``ctl_rst``, as the readies are
one ``ctl_clk`` edge late
readies gated by one of several     ``core_rst``, ``port_rst`` and                ``in_ready`` and ``rb_req_ready`` gated by
samplers of the reset assertion     ``core_rst_ctl`` each sample the              ``port_rst | core_rst``; ``core_rst`` is a
                                    asynchronous assertion                        ``ctl_clk`` register that also gates the
                                                                                  AXI readies (``core_rst_ctl`` removed)
==================================  ============================================  ============================================

The first fix made ``rb_valid`` a second sampler of the assertion. With the
readback copy held over one load edge in the ready race case, the output
registers cleared one load early and then reloaded the waiting beat in the
next cycle::

    ERROR edge 1738: rb_valid high again with beat 0 after the core reset dropped the waiting beat

Commit 2e97447 keeps ``rb_valid`` from rising, and ``rb_data`` at zero
while ``rb_valid`` is low, for as long as the core synchronizer holds the
reset. What remains open by reasoning: when the readback copy catches the
assertion at a load edge and the output registers do not, ``rb_valid``
falls one cycle after the copy, as before the fix. No gate was added on
the readback output path, which misses its budget at SS. Section 4
covers that race and its fix, which adds the gate.

The tests, each seen failing on the RTL before its fix:

=================================  ==================================================  =========================
Test                               Failure on the old RTL                              At 2e97447
=================================  ==================================================  =========================
reset_outputs (+test=resets)       rb_valid at edge 116 after the reset took effect    pass
                                   at 115; bvalid, rvalid one ctl_clk edge late
ready_race (+test=reset_race,      beat, readback request and a CONTROL write taken    pass
bench with the bound checks)       with core_rst high (6d08afa); beat offered again
                                   (0a94f15)
tb_readback, copy misses a load    rb_valid rose while the reset was asserted          pass
tb_csr, control reset              response valid in the cycle the reset asserts       pass
ready rise after reset (monitor)   caught the one mutant that survived before          pass
=================================  ==================================================  =========================

The function run at 8f1b2cd passed lock, design, bench, coverage (99.6%
of lines, 98.8% of branches) and mutants (30 of 30, control 20 of 20).

2 Uniform throughput with increments from 0 to 255
==================================================

The uniform workload now runs twice, 20,000 cycles each after a 500-cycle
warm-up, with increment 1 and with increments drawn from 0 to 255, and the
lower figure is reported. Seed 1 reads 2,017 and 1,998 atomics per 1,000
cycles. Over seeds 1 to 6 and 40,000 cycles the drawn increments read 1,996
to 1,998. The goal is 2,000, so the target is missed. Each atomic on
uniform bins needs its own UPDATE, and the two dispatch lanes give at most
two a cycle less the bank and credit conflicts. With increment 1 the
window's joins across beats make up that loss. With drawn increments the
window's bound (the OR of each beat's same-bin sums, summed over its
beats) is near 255 after one beat, so almost every later beat of the line
makes the entry leave. No RTL change was made for it.

3 Layout
========

Run rst-1 is ``make`` in an empty build folder at 2e97447 (RTL and flow)
through the global-route repairs, continued by the chain of 7b113e8, in
which the final stage is built from the detailed route. The bank was
built first (make bank-flow, 8 threads) and signed off at 8f1b2cd with
``--record`` (run bank-signoff-16): SIGNOFF PASS, 28 checks, setup +14.5
ps at SS, hold +7.7 ps at FF, the figures of release 1.0.

The top's global route, with the fitted wire values and the slew target of
commit b842e7b, leaves 202 gcell edges over capacity (M4 73, M6 68, M2
58), against 470 for sel-13 and 564 for sel-17. The repairs on the global
route (4 threads, 85 minutes) read::

    [INFO FLW-0991] routed   slow setup -618.3 ps, TNS -366743.3 ps, hold   -6.7 ps
    [INFO FLW-0991] routed   fast setup -170.7 ps, TNS   -1889.0 ps, hold  -42.1 ps
    [INFO FLW-0992] routed   4467 slew and 9 capacitance violations
    [INFO FLW-0991] hold     slow setup -127.4 ps, TNS    -935.7 ps, hold   -2.0 ps
    [INFO FLW-0991] hold     fast setup  107.1 ps, TNS       0.0 ps, hold  -42.2 ps
    [INFO FLW-0992] hold     23 slew and 0 capacitance violations

A second build from the same floorplan with the kit's wire values and no
slew target was started beside it and stopped at its clock tree stage,
because its work area lacked the bank's fast view. It gave no figure.

The detailed route (12 threads, uncapped) started from the repaired
global route at 23:30. Its violation counts after passes 0 to 11 were
97,977, 34,558, 32,279, 10,055, 6,261, 4,586, 3,879, 3,291, 2,842,
2,452, 1,874 and 1,422, and 1,045 after pass 13, about two and a
quarter hours in, as read off its log, falling 15 to 25% a pass in passes of 8 to
23 minutes (sel-17r, the same flow on the earlier netlist: 105,288,
39,179, 36,431, 10,259, 5,256 ... 166 after pass 16). The build folder of
rst-1, with its databases and logs, was lost with its machine while the
route was in pass 14, so rst-1 has no routed database.

Run rst-2 is ``make`` in a new, empty build folder at 9e86771, whose RTL
and flow are those of rst-1 (the commits between change records, the
pending list and the chain's final stage only), with the same thread
counts: 8 for the bank, 4 for the top's stages and 12 for its detailed
route. The chain and its times (15 cores; ``make ci`` ran beside the
top's global route and its repairs for 27 minutes)::

    bank, synthesis to views           53 min  (detailed route 18, hold repair and reroute 20)
    bank sign-off (4 jobs, --record)   26 min  SIGNOFF PASS, 28 checks (run bank-signoff-17)
    top, synthesis                      6 min
    top, floorplan and placement       12 min
    top, clock tree                    13 min
    top, global route                  57 min  15 congestion iterations, overflow 202
    top, repairs on the global route  115 min
    top, detailed route                started at 07:24

Run bank-signoff-17 wrote no change to runs/signoff.csv: every figure
that ``--record`` keeps equals bank-signoff-16's (setup +14.5 ps at SS,
hold +7.7 ps at FF, 24.2 mW, IR drop 0.377%). The top's global route and
its repairs gave rst-1's figures above to the last digit printed, with
the same congestion report (M2 58, M3 1, M4 73, M5 1, M6 68, M7 1
gcell edges over capacity).
Its detailed route started from that database at 07:24, on 12 threads,
and was stopped with its work period in pass 0. The build folder was
kept this time, and the route was started again from the same database
at 16:17, on 12 threads, beside the stages of rbr-2 on 4. Its counts
after passes 0 to 11 were 78,959, 34,164, 31,937, 9,981, 6,216, 4,574,
3,870, 3,277, 2,829, 2,426, 1,849 and 1,391, against 97,977 for rst-1's
pass 0 on the same database and thread count and 1,422 after its pass
11. Run
rst-2 carries the RTL before the readback gate of section 4, so it is no
longer the layout of the current RTL, and its later figures serve only
to judge the flow.

From an empty build folder, the chain to the unit's sign-off takes about
nine hours on this machine: 4 hours 18 minutes to the start of the
top's detailed route, which took rst-1 more than two and a quarter hours
for 14 passes, then the final stage, the hand-off views and the unit's
``signoff run`` (about an hour, most of it in drc).

4 Readback outputs in a reset race
==================================

The output registers ``rb_valid`` and ``rb_data`` cleared on the readback
copy's next value and on the synchronizer output directly, so each of the
257 registers sampled the asynchronous assertion apart from the copy and
apart from the others. Where they resolved it at different edges, a port
offered beat 0 while the readback logic was in reset, a beat of zeros with
``rb_valid`` high, or nonzero ``rb_data`` with ``rb_valid`` low.

A register that samples the assertion itself cannot be kept in step with
the copy, and a register cleared from the copy falls one cycle after the
reset has taken effect, the fault of section 1. The fix therefore keeps
one sampler and gates the ports with it: the response registers
(``out_valid_q``, ``out_data_q``) no longer see the synchronizer, and
``rb_valid = out_valid_q & ~rst``, ``rb_data = out_data_q & ~rst``, with
``rst`` the readback copy (commit 5126f21). The data registers clear from
a register one cycle behind the copy (commit 5ae6b5b), so that the copy's
net drives the gate and the readback logic only.

The new case ``readback_race`` of the bench with the bound checks holds a
different subset of the copy, ``out_valid_q`` and ``out_data_q`` over the
edge at which the reset takes effect in each of 8 rounds, with beat 0
waiting and ``rb_ready`` low. On the RTL of 8481116 (register names mapped
to ``rb_valid`` and ``rb_data``) five patterns fail::

    ERROR edge 443: readback_race, valid held: rb_valid high in the cycle ending at edge 444 with the readback copy 1
    ERROR edge 601: readback_race, copy and valid held: beat 0 with 0000...0000 in the cycle ending at edge 602, ...
    ERROR edge 757: readback_race, data held: rb_data 0000...22...12f...82 with rb_valid low in the cycle ending at edge 758
    ERROR edge 901: readback_race, copy and data held: rb_data 000000f9... with rb_valid low in the cycle ending at edge 902
    ERROR edge 1047: readback_race, valid and data held: rb_valid high in the cycle ending at edge 1048 with the readback copy 1

At 5126f21 and 5ae6b5b all ten runs of the bench with the bound checks
pass, and ``tb_readback`` checks that both ports are low in every cycle
with the copy high (with the gate removed it fails: ``rb_valid 1, rb_data
ffff... with the reset copy high``). ``make ci`` at 5ae6b5b passed its 11
steps in 35 minutes: coverage 99.6% of lines and 98.4% of branches,
mutants 100% of all and of control, uniform throughput 1,998 (2,017 with
increment 1).

The gate lengthens the readback output path. Run rbr-1 (``make`` at
5126f21, stopped in its clock tree stage) and run rbr-2 (``make`` at 5ae6b5b,
both on the bank of bank-signoff-17) gave at placement, on estimated
parasitics with ideal clocks:

=========  ============  ============  ======================================
Run        WNS (ps)      TNS (ps)      Worst path
=========  ============  ============  ======================================
rst-2      -4.1          -4.1          (before the gate)
rbr-1      -59.0         -1,004.2      ``rb_data[127]``, copy to pin
rbr-2      -75.1         -679.4        ``rb_data[248]``, copy to pin
=========  ============  ============  ======================================

In rbr-1 the copy reached the gate through four buffers (239 ps from the
clock edge to the gate's output), with 290 ps of wire on to the pin. In
rbr-2 the copy's net is lighter and the gate's output is reached at 147
ps, but the gate sits farther from the pin::

    0.0    0.0 ^ readback_rst$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   58.1   58.1 v readback_rst$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   ...
   12.4  147.4 v _081179_/Y (NOR2x2_ASAP7_75t_SL)
   31.5  178.9 v place29137/Y (BUFx16f_ASAP7_75t_SL)
  348.2  527.1 v wire21611/Y (BUFx16f_ASAP7_75t_SL)
   18.0  545.1 v rb_data[248] (out)

In rbr-2's placement the 256 data registers stand on the spine with their
mean at x = 554 um, y = 83 um, the gate of ``rb_data[248]`` at x = 621 um,
and its pin on the south edge at x = 436 um, so the output crosses about
270 um of the die. The readback pins lie in the centre column, east of
the clock pin (pins.tcl), while the data registers and gates are placed
about 120 to 190 um east of that pin. Setting the response registers and
their gates beside the pins would move that wire to their input side,
which was the worse side on rst-2's global route (below), so it is the
whole run from the banks to the pin that has to be shortened. No change
was tried.

The global route of rbr-2 leaves 434 gcell edges over capacity (M6 177,
M2 133, M4 120, M7 3, M3 1), against 202 for rst-2. Its repairs (4
threads, 101 minutes) read::

    [INFO FLW-0991] routed   slow setup -628.9 ps, TNS -327612.0 ps, hold    1.7 ps
    [INFO FLW-0991] routed   fast setup  -78.1 ps, TNS    -206.9 ps, hold  -36.2 ps
    [INFO FLW-0992] routed   4035 slew and 9 capacitance violations
    [INFO FLW-0991] hold     slow setup -120.2 ps, TNS   -7403.3 ps, hold    4.7 ps
    [INFO FLW-0991] hold     fast setup   27.4 ps, TNS       0.0 ps, hold  -36.3 ps
    [INFO FLW-0992] hold     4 slew and 0 capacitance violations

The setup repair ends on ``rb_data[242]`` (-116.1 ps in its own table),
so the readback outputs are now the unit's worst class, and the TNS is
eight times rst-2's. The stage was stopped as its detailed route began,
so rbr-2's repaired global route is the database the detailed route
starts from.

The picture runs/hbu_top-rbr-2-place.png is rbr-2's placed database,
written to DEF by OpenROAD's ``write_def`` and drawn by
flow/lib/picture.py with ``PIC_SHOW="OUTLINE M4 M6"`` and the bank's LEF.

On rst-2's global route the readback data registers were the worst
endpoints on their input side (``rb_data[127]$_SDFF_PP0_/D``, -341.0 ps
early in its repairs), so the path from the banks to the pin is tight on
both sides of its register, and the gate adds to the output side.

5 Not run
=========

At this record rst-2's detailed route is in its 13th pass and rbr-2
has passed its repairs on the global route. Neither has a routed database, so the final stage,
``signoff run`` of the unit and the own checks have no result on either;
rst-1's route gave none either, nor did the second build of section 3.
The bench with the bound checks runs on RTL only, so the readback race
case has no gate-level run.

5 Detailed route, final stage and sign-off of rbr-2
===================================================

The detailed route of rbr-2 started from its repaired global route on 12
threads, uncapped as committed at 5ae6b5b, and read 100,252 violations
after pass 0 (36 minutes, beside ``make ci`` at nice 19). Its pass 1 took
another 35 minutes. At the pace of rst-2's route (1,034 violations after
13 passes and nearly five hours, late passes of 20 to 33 minutes) the
uncapped route could not end with time left in the work period for the
final stage and the sign-off, so it was stopped in pass 2 and started
again from the same database with the cap of commit 9218fa6
(``TOP_ROUTE_PASSES`` = 4 in mk/top.mk: passes 0 to 4, no antenna rounds).
Its counts after passes 0 to 4 were 100,252, 36,191, 33,726, 9,531 and
5,626, in 37, 37, 24, 19 and 13 minutes; the stage took 2 hours 15
minutes, and the final stage 11 minutes. The router's report of the 5,626
(5_route_drc.rpt)::

    2,493 Lef58EolKeepOut        572 Lef58SpacingEndOfLine
    1,571 Short                  544 Metal Spacing
      342 Lef58CutSpacingTable    64 Cut Short
       38 Recheck                  2 Corner Spacing

The global route's 434 gcell edges over capacity gather in the spine: 199
of them lie between x = 500 and 550 um and y = 75 and 125 um. Of the
12,108 cells placed between x = 500 and 600 um and y = 75 and 125 um
(read from the repaired global route's database), 531 are readback slot
registers, 465 are delta registers of the dispatch window, 267 belong to
the readback OR trees and 116 are readback response registers, beside
7,615 unnamed logic cells and about 2,300 repair buffers.

The unit's ``signoff run signoff/hbu_top.toml -j 12 --record`` (run
rbr-2-signoff) ran on that final database from the checkout of 9218fa6
with the pending rows for routing, drc and lvs of the capped route, with
the bank's run bank-signoff-17 in place. Its verdict is SIGNOFF FAIL:
22 checks passed, clocks and levels failed, routing, drc, lvs, slack,
electrical and goals are open. Its check lines are in
runs/rbr-2-signoff.txt. Main figures:

=============================  ===============================================================
Check                          rbr-2-signoff
=============================  ===============================================================
setup, func, SS                -182.4 ps, dispatch ``free_valid`` to ``bank_older``; 1,084 of
                               24,538 endpoints, 42.62 ns in all
output setup, func, SS         -161.7 ps, ``readback_rst`` to ``rb_data[236]``; 236 of 305
                               endpoints, 9.815 ns in all
setup and output setup, TT     -9.0 ps (1 endpoint); -68.7 ps (21 endpoints)
output setup, FF               -14.4 ps (2 endpoints)
hold, func, FF                 -17.6 ps, dispatch ``entry_delta`` to ``dsp0_delta``; 178
                               endpoints, 1.179 ns in all (TT: -2.7 ps, 9 endpoints)
removal, shift                 -78.2 ps at SS, ``core_rst_n`` to the core synchronizer's
                               first stage (2 endpoints)
slew, SS                       227 pins over 320 ps, worst 725.7 ps (``clone44331/A``)
clocks                         readback port skew 52.5 ps at SS against 50 (8 of 815 port
                               registers, worst ``u_readback.out_data_q[166]``); clock slew
                               92.0 ps at TT against 60 (5 pins, ``dsp_valid[6]``)
lvs                            248 shorts, one of them VDD to VSS
power                          211 mW at the workload, each bank with the 24.23 mW of its
                               own run
ir                             VDD 1.35%, VSS 1.28% (limit 1.5%): pass, levels failing
=============================  ===============================================================

The worst internal path at SS runs through ``place31563``, a 16x buffer
whose output net takes 319 ps and has the second worst slew of the run
(662 ps); the setup figure is 62 ps worse than the estimate after the
global-route repairs (-120.2 ps), so the capped route's detours cost the
most on long nets. The readback output path is as in section 4: from the
copy through the port gate to a pin about 270 um away.

The power check counted each of the eight banks with the 24.23 mW of the
bank's run then in place, bank-signoff-17, and the ir check drew its
currents from the unit's 211 mW (the earlier 0.794% of sel-13e had 17.9
mW). The levels check failed, though: bank-signoff-17 was made at
9e86771, and the bank's bench is the unit's bench, whose RTL
(hbu_readback.sv, hbu_clkrst.sv, hbu_top.sv) has changed since. A
figure that depends on power is therefore not taken from this run.

The bank was signed off again on the current RTL, on its unchanged
layout (run bank-signoff-18, ``signoff run signoff/hbu_bank.toml -j 12
--record`` from the checkout of 2a0fa18): SIGNOFF PASS, 28 checks, with
every recorded figure equal to bank-signoff-17's (setup +14.5 ps at SS,
hold +7.7 ps at FF, 24.23 mW, IR drop 0.377% and 0.374%). With it in
place, ``signoff run signoff/hbu_top.toml --only levels,power,ir`` on the
same final database (run rbr-2-power, own output folder; excerpt in
runs/rbr-2-power.txt) passed levels, power and ir: 211.3 mW at the
workload (193.8 mW of it in the eight banks), static drop VDD 1.347% and
VSS 1.283% against 1.5%. These are the unit's power and drop figures.

The project's own checks on the same databases and the run's SPEF:

==============  =======================================================================
Check           Result
==============  =======================================================================
scan-check      pass: bank 4 chains, unit 36 chains (longest 2,494 flops, 2,622
                shift cycles)
figures-check   pass: 205,974 cells, SLVT 16.2% (limit 32%), hold cells 5.0% of
                cell area (limit under 10%)
clock-check     fail: core_clk insertion 583.9 ps (limit 590), skew 119.3 ps (limit
                100); ctl_clk insertion 426.2 ps (limit 420); bank clock port R0
                against MX 20.3 ps (limit 20)
flat-timing     fail: func SS setup -186.0 ps (TNS -68.9 ns); func FF hold -17.6 ps;
                shift SS hold -82.3 ps; shift FF hold -17.6 ps
==============  =======================================================================

``.ci/run`` on a clean clone of 2a0fa18 with an empty HOME passed its 11
steps in 13 minutes, beside the bank's sign-off run.
