======================================================
hbu_bank: detailed routing on the interleaved counters
======================================================

1 Cause
=======

Run bank-route-7 stalled at 12 markers at the macros' M4 pin edges, after
global routing had been cleared only by derating M3 and M5 by 5%. With the
old counter order the readback beat select took its inputs from both
channels, and 122 nets joined the two read-modify-write channels over
macros 1 and 2 on M5. Where they dropped onto the pins by vias from M5,
the vias' M4 enclosure reached past the 36 nm pin stubs into the macro and
shorted its own obstruction and supply stripes.

::

    srcs: inst:g_macro\[2\].u_sram.u_macro net:g_macro\[2\].u_sram.rdata\[4\]
    bbox = (130.1170, 34.7040) - (130.1980, 34.7280) on Layer M4
    srcs: net:VDD net:g_macro\[2\].u_sram.rdata\[119\]
    bbox = (130.1380, 40.2240) - (130.1650, 40.2480) on Layer M4

With macro k holding counters k, k+4 and so on, every beat select sits in
its macro's channel. The same database query on the placed bank finds no
net with cells in both channels (122 before), and global routing demand
falls from 337,264 to 216,361 (run bank-grt-8, derates unchanged).

2 Changes
=========

The first four changes were judged at global routing, each against the run
before it, and the last two after detailed routing.

* **Derating.** Every layer from M2 to M5 is back at the kit's 25%. In
  run bank-route-9 the bank then routed globally without overflow after
  two extra iterations, with M3 at 29.6% and M5 at 13.5% of their derated
  capacity. The 5% on M3 and M5 had been set for the old cross-channel
  traffic, which no longer exists.
* **Legalizer reach.** The wrapper that gave the post-route legalizer a
  reach of 100 by 60 um is removed. It served slew buffers on nets across
  the macro row. In run bank-grt-8 the repairs after global routing
  inserted none, and the largest displacement was 1.6 um (1.8 um in
  bank-route-9, default reach).
* **SRAM control buffers.** Timing-driven global placement now buffers the
  SRAM control nets itself, without splitting the loads by channel pair,
  and the per-pair insertion stopped on ``ODB-1200``. The placer's buffers
  between the control logic and the macro pins are now removed first.
* **Kept.** The half-density screens over the channel mouths stay, because
  the mouths carry as much as before (266 and 303 nets, against 255 and
  295 in bank-route-7). The interleave removed the traffic over the macros,
  not through the mouths.
* **Pin edges.** M5 is blocked over the inner 0.3 um of each macro's pin
  edge, so no pin can be reached by a via from M5. On the nearest M5 track
  such a via's M4 enclosure reaches 9 nm past the pin stub into macro 0,
  33 nm into macro 2 and 11 nm into macro 3, and stays on the stub only at
  macro 1. The markers of bank-route-9 at its fifth iteration and of the
  first hold repair in section 3 were all of this kind, at the east pin
  edges of macros 0 and 2.
* **Hold repair after routing.** A stage between routing and the final
  report (``flow/hbu_bank/eco.tcl``, make target ``bank-eco``) extracts the
  routed bank, repairs hold at both corners with the flow's 10 ps margin,
  places the new buffers with every other cell locked, and routes the bank
  again from its guides.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              241487         60185           24.92%             0 /  0 /  0
    M3              317815         94194           29.64%             0 /  0 /  0
    M4              245898         35790           14.55%             0 /  0 /  0
    M5              232964         31464           13.51%             0 /  0 /  0
    Total          1038164        221633           21.35%             0 /  0 /  0

3 Detailed routing
==================

Run bank-route-9 started from global routing at an SS setup slack of
+9.8 ps and an FF hold slack of +10.0 ps. The markers fell from 4,054
after the first iteration to 16 after the fifth and to none after the
tenth, in 11 min 54 s. At the fifth iteration 6 markers lay at macro 0's
pin edge, of the same kind as in bank-route-7, and 10 were M5 spacing
between spine-edge pins and the ends of the VSS straps. Its full sign-off
run passed every check but ``record`` (section 4), with a hold slack of
only +0.6 ps at FF on ``scan_en`` into ``u_queue.entry_issued[0]`` and
+5.3 ps on the shift path from ``rdb_data[55]`` to
``u_rmw.count_line[544]``. Detailed routing had taken 5 to 9 ps of the
margin that the repairs after global routing left.

A first hold repair on that database added the buffers, but the bank,
routed again from its guides, stayed at 3 markers at the east pin edges of
macros 0 and 2 from the 16th to the 50th iteration and was stopped. With
the pin edges blocked on M5, run bank-route-10 routed clean after five
iterations, and so did the hold repair on it.

::

    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0195] Start 5th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0981] routed   fast setup   94.0 ps, hold    1.1 ps
    [INFO FLW-0981] repaired fast setup   95.1 ps, hold    8.2 ps

The sign-off run of bank-route-10 failed ``routing`` and ``lvs``, because
the repair stage wrote its database after a last extraction, and
extraction drops the router's patches (8,802 M2 minimum-area markers).
Run bank-route-11 writes the database first.

The figures before and after are compared below. Timing at global routing
is on the router's parasitics, and timing after routing on extracted
parasitics with one corner in each session.

===============================  =============  =============  =============  =============
Figure                           bank-route-7   bank-grt-8     bank-route-9   bank-route-11
===============================  =============  =============  =============  =============
counter order                    8k to 8k+7     k, k+4, ...    k, k+4, ...    k, k+4, ...
M3 and M5 derating               5%             5%             25%            25%
M5 over the pin edges            open           open           open           blocked
nets joining the channels        122            0              0              0
global routing demand            337,264        216,361        221,633        221,633
overflow                         0              0              0              0
setup WNS at SS, global (ps)     +0.5           -10.2 (1)      +9.8           +9.8
hold WNS at FF, global (ps)      +10.0          +10.0          +10.0          +10.0
iterations to no marker          stalled at 12  \-             10             5, repair 5
detailed routing time            over 65 min    \-             11 min 54 s    10 min 33 s
setup WNS at SS, routed (ps)     \-             \-             +13.7          +14.5
hold WNS at FF, routed (ps)      \-             \-             +0.6           +7.7
===============================  =============  =============  =============  =============

(1) ``scan_en`` into a queue clock gate, which the functional sign-off
holds at 0. The worst functional path had +3.6 ps.

4 Sign-off
==========

The full sign-off run on the final database of bank-route-11 passed every
check but ``record``, which fails because runs/signoff.csv holds no row for
the bank yet. The run of bank-route-9 had the same verdict.

::

    PASS  slack        36 of 36 items passed, 44 s
    PASS  lvs          7 of 7 items passed, 75 s
    PASS  routing      6 of 6 items passed, 238 s
    PASS  drc          3 of 3 items passed, 341 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hbu_bank: run once with --record, and commit it
    SIGNOFF FAIL hbu_bank (not signed off): 27 passed; failed: record

The main figures of the two runs are listed below. Paths through the SRAM
rest on its typical-only view and are estimates.

==================================  ==================  ==================
Figure                              bank-route-9        bank-route-11
==================================  ==================  ==================
setup WNS, func, SS (ps)            +13.7               +14.5
hold WNS, func, FF (ps)             +0.6                +7.7
hold WNS, shift, FF (ps)            +5.3                +7.7
worst hold between registers (ps)   +5.3                +9.7
clock skew / port skew (ps)         38.9 / 25.1         38.7 / 25.1
cell area (um2)                     2,069.7             2,074.9
utilization                         54.2%               54.2%
hold buffers (area share)           2,150 (7.6%)        2,221 (7.8%)
routed wire (um)                    128,200             128,192
power at the workload (mW)          24.2                24.2
IR drop                             0.38% (2.6 mV)      0.38% (2.6 mV)
DRC, router markers                 0, 0                0, 0
==================================  ==================  ==================

The repair added 71 hold buffers (5.2 um2). The worst hold path of
bank-route-11 runs from the port ``dsp1_delta[143]`` to
``entry_delta[911]``, and the worst between registers is a scan input of
``entry_delta[543]``.

5 Open points
=============

The routed tree is faster than the tree stage estimated. At SS without the
late derate the flops of bank-route-11 reach 230.4 ps (216.3 to 256.5) from
the clock port, against 242.3 ps (227.3 to 254.4) at the tree stage and the
plan's 240 +- 15 ps, and the SRAM clock pins 188.2 ps (184.9 to 191.7)
against 200 +- 10 ps. On the final database of bank-route-9 the placement
estimate that the tree stage is tuned against reads the sinks 11.9 ps later
than extraction on average (from 9.6 ps earlier to 19.7 ps later), and
nothing tunes the tree after routing. The sign-off clock checks pass.

The bank part of the scan check shifted all four chains of 615 flops
through the final netlist of bank-route-11. The flat clock check and the
flat timing need the top's final database and were not run.

6 Recorded sign-off run
=======================

The run ``signoff run signoff/hbu_bank.toml --record`` on the same final
database (run bank-signoff-12, commit 0e47864) wrote the main figures to
runs/signoff.csv and passed. Its last lines:

::

    PASS  slack        36 of 36 items passed, 42 s
    PASS  routing      6 of 6 items passed, 174 s
    PASS  ir           2 of 2 items passed, 338 s
    PASS  gatesim      24 of 24 items passed, 338 s
    PASS  drc          3 of 3 items passed, 355 s
    PASS  mutants      2 of 2 items passed, 358 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hbu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
