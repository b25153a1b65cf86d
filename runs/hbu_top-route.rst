==========================================================
hbu_top: cell padding, tree estimates and detailed routing
==========================================================

1 Cause
=======

The detailed route of run top-route-9 fell from 113,079 violations to
28,285 in five passes and was stopped. Its markers were pin access on M2 to
M4 (end-of-line keep-outs, shorts and spacing) round the crossing of the
centre column and the spine. The top's cells fill only 26% of the rows
outside the banks, but global placement packed the window and dispatch
between x = 280 and 560 um, and after the tree and hold repair the fullest
20 x 12 um bins there were 80 to 86% full (run top-grt-8).

2 Placement
===========

Three placements of the frozen netlist were compared on the same floorplan.
The figures are at SS on placement estimates, before the tree, with the
fullest bin by cell area.

=================  =====================================  ========  ==========  ============
Run                Setting                                WNS (ps)  TNS (ps)    Fullest bin
=================  =====================================  ========  ==========  ============
top-place-7        density 0.75, no padding               +3.4      0.0         78%
top-place-10       density 0.75, one site each side       -1.8      -3.5        69%
top-place-11       density 0.60, no padding               +0.5      0.0         68%
top-place-12       density 0.62, one site each side       -36.3     -721.3      64%
=================  =====================================  ========  ==========  ============

Padding spreads the cells as far as the lower density does, and it also
keeps two free sites between neighbours, which the pin access on M2 needs,
so run top-place-10 was taken on. After the tree its fullest bin was 76%
(top-cts-10), against 86% before. Run top-place-12 spread the logic from
x = 200 to 600 um but missed by 367.0 ps after the tree (TNS -103,306 ps),
so it was stopped before global routing.

3 Tree on global routes
=======================

After the tree of run top-cts-10 (M6 clock-wire estimates, as before),
global routing left 167 overflows (top-grt-10). Read on the global routes,
setup at SS was -519.6 ps and hold at FF -146.1 ps (TNS -147,116 ps). Most
hold misses are shift and data paths between the dispatch entry flops of
different gate copies. The launch copy was clocked at 354 ps and the
capture copy at 557 ps at FF.

::

     54.8  20.2   24.9  233.3 ^ clkbuf_1_1_0_clock_gate_23_net/Y (BUFx12_ASAP7_75t_L)
      1.2   8.8   58.1  291.4 ^ u_dispatch.g_entry[2].u_entry_gate.u_gate_copy7/GCLK
     ...
     76.5  13.4   26.4  265.6 ^ clkbuf_1_1_0_clock_gate_18_net/Y (BUFx12_ASAP7_75t_L)
      1.3  16.8  199.4  465.0 ^ u_dispatch.g_entry[7].u_entry_gate.u_gate_copy7/GCLK

The net from a gate driver to its seven copies spans about 95 by 95 um
across the crossing. Its wire capacitance was 34.6 fF on the placement
estimate and 59.5 fF on the global route, which detours round the crowded
crossing on M4 and M5, so one copy is reached 140 ps after another of the
same net. The tree of run top-cts-13 was built and padded on M4 estimates
instead (``set_wire_rc -clock -layer M4`` in ``clock.tcl``). It changed
little on the global route (top-grt-13).

=================================  ===========  ===========  ===========
Figure                             top-cts-10   top-cts-13   top-grt-13
=================================  ===========  ===========  ===========
setup WNS at SS (ps)               -267.7       -281.0       -488.3
setup TNS at SS (ps)               -39,005      -46,261      -544,734
hold WNS at FF (ps)                +0.9         -7.5         -126.5
hold buffers                       4,458        5,472        \-
core_clk registers (ps)            478 to 546   476 to 548   \-
global route overflow              167          124          124
=================================  ===========  ===========  ===========

The tree's figures are on placement estimates and the global route's on
the global routes. The balance of the gate copies has to be made on routed
nets, by a driver next to each copy or by padding each copy on the global
route. That was not done in this run.

4 Setup repair after the tree
=============================

The flow has no setup repair after the tree. A trial on the database of run
top-cts-10 (placement estimates, SS only, 4 threads) took the worst path
from -267.7 ps to -63.4 ps in 220 iterations and about 8 minutes, 162 cells
resized and 80 buffers added, mostly on the enables of the dispatch entry
gates. It then stalled on one iteration for over five minutes and was
stopped.

The stage ``make top-grt-repair`` (``grt_repair.tcl``) repairs setup on the
global routes. On run top-grt-13 its first 200 iterations took the worst
path from -488.3 ps to -248.3 ps in 12 minutes, and it then ran on through
the TNS phase at about -254 ps and was stopped. The iteration limit does
not bound that phase, so the stage is not yet in the chain to detailed
routing.

5 RTL of run enable-7 on the new settings
=========================================

The RTL change of run enable-7 (runs/hbu_top-enable.rst, section 4, kept
beside that record as ``hbu_top-enable-7.patch`` and not applied) was taken
through placement, the tree with setup repair and global routing on the
settings of sections 2 and 3, in a work area of its own (top-place-14 to
top-grt-14). After the tree it read -39.4 ps at SS (TNS -2,459 ps) and
-6.4 ps of hold at FF, with 5,516 hold buffers and 241 s of setup repair.
On the global routes it read -443.7 ps at SS and -219.7 ps of hold at FF,
with 134 overflows. The worst setup paths were no longer the gate enables
but the payload and lane flops, launched from gate copies that the routes
reach late, and the worst hold paths were the same gate copies' neighbours.
The balance of section 3 therefore comes first.

6 Detailed routing
==================

Run top-route-13 started from top-grt-13 at 12 threads. Its first pass
left 102,221 violations, and the first optimization pass 51,480, against
113,079 and 62,534 for top-route-9. It was stopped during the second
optimization pass, because at that rate it could not reach zero within the
session.

Run top-route-15 is the same route capped at three passes
(``DETAILED_ROUTE_END_ITERATION=2`` and ``SKIP_ANTENNA_REPAIR_POST_DRT=1``
on the command line, 38.8 minutes), to carry the flow through the final
stage, the GDS and a first sign-off run. It left 50,366 violations, mostly
in the spine between x = 290 and 520 um.

::

    Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl       0      0      0      0   1420      0   1320      0
    EOL             0   2301      0   1279      0   1477      0    314
    Metal Spacing 255   1248      0   1990      0   1412      0    303
    Short           0   4851    252   2205     66   3475     74    461

Global routing of the same database used 43% of M2 and 41% of M4 over
the die, and the spine is 30.24 um high for about 850 wires on each side
of the column. The violations stay where the spine's M4 tracks are full.

7 Final stage and sign-off
==========================

The final stage and the GDS merge ran on the capped route. The first
sign-off run (top-signoff-1) found 4,052 supply pins on no net. These were
the dont-touch tree cells and scan port repeaters, which global connection
skips (ODB-0383). The final stage now lifts the flag around
``global_connect`` (``final.tcl``), and the crossings and structure checks
got their entries for the resets, the bank scan inputs and the AXI
response and address bits. The figures of both runs on the extracted top
are listed below.

==============================  ================  ==================
Check                           top-signoff-1     top-signoff-2
==============================  ================  ==================
verdict                         FAIL, 11 checks   FAIL on ir, 6 open
setup at SS                     -606.4 ps         -606.4 ps
hold at FF                      -162.2 ps         -162.2 ps
core_clk port skew at SS        109.7 ps          109.7 ps
slew over the limit at SS       1,749 pins        1,749 pins
LVS shorts                      920               920
unconnected supply pins         4,052             0
DRC markers judged (sampled)    more than 6,954   8,098 in 19 rules
static IR drop, VDD and VSS     not run           13.5% and 12.5%
power at the workload (TT)      207.6 mW          207.6 mW
==============================  ================  ==================

Run top-signoff-2 is the recorded run (runs/signoff.csv). Its static drop
is worst inside bank 2 at (298, 67) um. The drop was not examined further
in this session.

The project's own checks on the same database (own-checks-3) are in
runs/own-checks.rst.

8 Not run
=========

The antenna repair after detailed routing, the timing repair on the routed
database and a detailed route to zero violations were not run. The setup
repair stage on the global route is not in the chain.
