.. ============================================================================
.. hbu_top-reroute.rst  Global route again after the repairs (fdr-1)
.. ============================================================================

==============================================================
hbu_top: global route again after the repairs, layout fdr-1
==============================================================

1 Cause
=======

The repairs on the global route (flow/hbu_top/grt_repair.tcl) add and
resize cells, and route the nets that they add or change incrementally
over the routes that the first global route left. On run spc-1 (``make``
from an empty build folder at 70061cc) the first detailed-route pass on
those guides left 99,647 violations in 25 minutes on 10 threads (run
spr-3), against 57,657 in 14 minutes on the global route without the
repairs (run spr-1). The router's table of spr-3's first pass had 7,482
shorts on M6 against 944 on spr-1's, and 2,949 of the 3,181 M6 short
markers in spr-3's report lie on nets named by the resizer (netN). The
guides of the incremental route also held less wire on the upper layers:
summed over the guide boxes (the longer side of each), M5 to M7 carried
956 mm against 1,212 mm in the first global route, with 5,488 more nets.

2 Change
========

Commit 7ea0ad8 adds the stage ``make top-grt-reroute`` between the repairs
and the detailed route. It runs the flow's global route step once more on
the repaired database, from the start, with the settings of
flow/hbu_top/route.tcl (the clock network first, then every other net, 15
congestion iterations), so that the nets that the repairs added are
negotiated with all the others. The detailed route follows that stage's
guides. The same commit takes the cap off the detailed route (mk/top.mk,
TOP_ROUTE_PASSES now empty): the flow's setting of up to 64 passes and
five antenna rounds applies.

3 Runs
======

Run fgr-1 is the global route step of the new stage, on spc-1's repaired
database (``build/hbu_top/grt_repair.odb`` with the tree stage's SDC), run
in a trial work folder with the same make target as the stage (``do-5_1_grt``,
4 threads). Run fdr-1 continues it with the route stage's make targets
(``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc``, 12 threads,
uncapped) and then the final stage's (``do-finish do-gds`` with
flow/hbu_top/final.tcl, 4 threads). Both ran at commit 76dc9f2 with the
change that commit 7ea0ad8 then committed, and pb-1 (section 5) at
7ea0ad8 with the stage that 62752c1 committed. Their results were then
copied into the
build folder under the names of the make rules, so ``make`` treats them as
the stages' outputs, and the unit's sign-off and the own checks ran there.

fgr-1 took 42 minutes and left 534 gcell edges over capacity (M2 150, M3
1, M4 189, M5 4, M6 189, M7 1), against 303 for the first global route of
spc-1. Its guides carry 1,138 mm on M5 to M7, measured as above. On its
global-route
parasitics (an STA by hand with the flow's two corners and SDC)::

    EVAL slow setup -141.3 ps, TNS  -19107.2 ps, hold    4.9 ps
    EVAL fast setup   92.7 ps, TNS       0.0 ps, hold  -36.5 ps
    EVAL slew 76 cap 0

against -109.0 ps at SS, +79.0 ps at FF and hold -36.1 ps at FF on the
incremental routes of the repair stage, with 4 slew violations. The
readback outputs read +2.6 ps at SS (rb_beat[1]) and +111.3 ps at FF on
fgr-1, and -12.9 ps at SS (rb_data[49]) and +104.9 ps at FF on the
incremental routes.

The router's count at the end of each pass (DRT-0199):

=====  ============  ============  ============
Pass   spr-3         spr-1         fdr-1
=====  ============  ============  ============
0      99,647        57,657        55,414
1      \-            7,684         8,128
2      \-            6,717         7,063
3      \-            213           209
4      \-            21            1
5      \-            \-            0
=====  ============  ============  ============

fdr-1's route took 43 minutes on 12 threads and ended clean, with no
antenna violation, so the antenna rounds did not run.

4 Sign-off of fdr-1
===================

Run fdr-1-signoff is ``make signoff-top SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` at commit 7ea0ad8, on fdr-1 in the build folder
(hand-off views, feed points and ``signoff run signoff/hbu_top.toml``);
the feed points built from the final grid equalled the committed list.
The checks took 52 minutes, drc the longest (3,148 s), after 5 minutes
of hand-off views. The bank's run in place was bank-signoff-21 (commit
7ea0ad8, SIGNOFF PASS, 28 checks, every figure equal to
bank-signoff-20's; runs/bank-signoff-21.txt). The verdict was SIGNOFF
FAIL: routing, drc and lvs failed only on their pending rows, which
nothing under them failed any more, so commit 62752c1 removes them. The
routing check found no violation, drc none in the 353 windows that it
read, and lvs no short or open. Against rbr-2-signoff:

=================================  ==========================  ==========================
Figure                             rbr-2-signoff               fdr-1-signoff
=================================  ==========================  ==========================
setup, SS                          -182.4 ps (1,084)           -140.6 ps (912)
output setup, SS                   -161.7 ps (236 of 305)      -11.5 ps (1 of 305)
output setup, TT                   -68.7 ps (21)               met
output setup, FF                   -14.4 ps (2)                met
setup, TT                          -9.0 ps (1)                 -24.4 ps (20)
hold, FF                           -17.6 ps (178)              -17.7 ps (165)
removal in shift mode, SS          -78.2 ps                    -70.2 ps
pins over the slew limit, SS       227 (worst 725.7 ps)        103 (worst 562.9 ps)
ports without a buffer             0                           257
readback port skew, SS             52.5 ps                     51.6 ps
clock slew, TT                     92.0 ps (5 pins)            80.1 ps (2 pins)
router violations                  5,626                       0
IR drop, VDD and VSS               1.35% and 1.28%             1.35% and 1.28%
=================================  ==========================  ==========================

The worst output is now rb_beat[1], which has no port gate, from its own
register. The worst setup path at TT runs from the input rb_ready to a
response register, and the worst hold path at FF from the input
scan_in[3] to a bank's idle flag (the input budgets). The 257 ports
without a buffer are rb_valid and rb_data: the readback port stage
(flow/hbu_top/readback_ports.tcl) makes each port gate drive its pin, so
sign-off's electrical check, which wants a buffer or pad between every
digital port and the logic, fails on all of them. rbr-2, laid out before
that stage, had the port buffers of the placement stage.

5 Port buffers and layout pbf-1
===============================

Commit 62752c1 adds the stage ``make top-port-buffers``
(flow/hbu_top/port_buffers.tcl) between the route and the final stage. On
the routed database it finds every output port whose driver is neither a
buffer nor a tie cell, puts a BUFx4f beside that driver, which now drives
the buffer through a new net while the buffer drives the port, legalizes
only the new cells among locked ones, routes the changed nets globally
(incremental), and removes the wires of the port nets, the new nets and
every net whose guide on M1 to M3 comes within half a micron of a
buffer, before the detailed router routes them again with the flow's
arguments. A first trial of the stage also took the two tie-cell outputs
s_axil_bresp[0] and s_axil_rresp[0], which sign-off passes, and was
stopped in its first routing pass; the committed stage leaves tie cells
out.

Run pb-1 is that stage on fdr-1's route, with the make rule's command in
a trial folder (8 threads), followed by the final stage; its results were
copied into the build folder as fgr-1's and fdr-1's were. It found 257
ports (rb_valid and rb_data), placed the buffers within 10.3 um of their
drivers, routed 1,322 nets again (808 of them near the buffers) in 30
minutes, with 1,359 / 89 / 49 / 0 router violations over four passes,
and left no antenna violation. Layout pbf-1 is fdr-1 with those buffers.

Run pbf-1-signoff is ``make signoff-top SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` at 62752c1 on pbf-1, with bank-signoff-21 in
place (excerpt in runs/pbf-1-signoff.txt). The verdict is SIGNOFF OPEN: 26
checks pass, and slack, clocks, electrical and goals fail on their
pending rows only. The checks took 45 minutes, drc the longest
(2,720 s, 353 of the die's 1,764 windows). The run shows the pending
rows' reasons of 62752c1, which still named rbr-2; they were rewritten
afterwards with this run's figures, on the same keys.

=================================  ==========================  ==========================
Figure                             fdr-1-signoff               pbf-1-signoff
=================================  ==========================  ==========================
setup, SS                          -140.6 ps (912)             -140.7 ps (916)
output setup, SS                   -11.5 ps (1 of 305)         -26.9 ps (102 of 305)
output setup, TT and FF            met                         met
setup, TT                          -24.4 ps (20)               -26.0 ps (22)
hold, FF                           -17.7 ps (165)              -17.7 ps (166)
removal in shift mode, SS          -70.2 ps                    -71.5 ps
pins over the slew limit, SS       103 (worst 562.9 ps)        103 (worst 562.9 ps)
ports without a buffer             257                         0
readback port skew, SS             51.6 ps                     51.6 ps
clock slew, TT                     80.1 ps (2 pins)            80.1 ps (2 pins)
routing, drc, lvs                  pass                        pass
IR drop, VDD and VSS               1.35% and 1.28%             1.35% and 1.28%
=================================  ==========================  ==========================

The buffers add a cell to every readback output path: the worst
output path now runs from the readback copy (``readback_rst``) through
its tree, a port gate and its buffer to rb_data[58], and 102 outputs
miss at SS, against the one (rb_beat[1]) on fdr-1. The readback outputs
stay within the figure given before the reset gate (-86.6 ps at SS, run
sel-13e, with setup met at TT and FF), and meet their budget at TT and
FF. The worst setup path at SS is shared by the input rb_ready into the
response registers and by the dispatch delta registers into the bank
ports; that at TT is the rb_ready one. Hold at FF is 0.1 ps worse than
the -17.6 ps of rbr-2-signoff, on another path (the input scan_in[3]).

6 Own checks on pbf-1
=====================

``make space-check`` (unit only, run space-3), ``make scan-check``,
``make figures-check``, ``make clock-check`` and ``make flat-timing`` ran
on pbf-1's final database and GDS in the build folder, the last two on
pbf-1-signoff's netlists and SPEF::

    SPACE hbu_top PASS 0 markers                   (M1.S.1 to M9.S.1: 0 each)
    SCAN PASS: 36 chains, longest 2494 flops, 2622 shift cycles
    FIGURES PASS: SLVT 17.0% of 207899 cells (limit 32%), hold cells 5.0% of cell area (limit under 10%)
    core_clk insertion 591.1 ps (limit 590), skew 105.2 ps (limit 100)
    ctl_clk insertion 433.5 ps (limit 420)
    bank clock port R0 against MX 12.2 ps (limit 20)
    CLOCK CHECK FAIL: 3 failures
    FLAT FAIL func SS: setup WNS -171.9 ps TNS -50030.5 ps, hold WNS 11.2 ps TNS 0.0 ps
    FLAT FAIL func FF: setup WNS 6.2 ps TNS 0.0 ps, hold WNS -15.1 ps TNS -568.7 ps
    FLAT FAIL shift SS: setup WNS 4917.9 ps TNS 0.0 ps, hold WNS -70.5 ps TNS -140.8 ps
    FLAT FAIL shift FF: setup WNS 4942.0 ps TNS 0.0 ps, hold WNS -15.1 ps TNS -568.7 ps

So the unit's GDS has no gap under the minimum metal spacing on any of
the nine layers over the whole die, and neither had fdr-1's (run
space-2), so no marker is left to trace. The M1 and M3 gaps reported
on the GDS of commit 70061cc, whose route stopped after five passes, are
of the kind that such a route leaves: the router's first pass on the
unit reports 191 (spr-3) and 203 (fdr-1) metal spacing markers on M1,
and a route that ends clean leaves none. The layout of 70061cc itself
was not built again here, so its markers were not traced one by one. Against rbr-2 the flat clock
figures moved as follows: core_clk insertion from 583.9 to 591.1 ps (now
over its limit, the latest sink being a readback response register),
skew from 119.3 to 105.2 ps, ctl_clk insertion from 426.2 to 433.5 ps,
and the bank clock port's R0 against MX from 20.3 to 12.2 ps (now within
its limit). Flat setup at SS went from -186.0 to -171.9 ps, flat hold at
FF from -17.6 to -15.1 ps and shift hold at SS from -82.3 to -70.5 ps.

7 Not run
=========

No layout of the unit has been built by ``make`` alone in one go with the
stages of 7ea0ad8 and 62752c1: spc-1 ran ``make`` up to the repairs on the
global route, and the later stages ran with their rules' commands in a
trial folder (section 3). The whole-die check ran on the unit only in
space-3, the bank's GDS being the one of space-1. The bank's sign-off
ran at 7ea0ad8 (bank-signoff-21), before the port buffer stage, which
does not touch the bank.
