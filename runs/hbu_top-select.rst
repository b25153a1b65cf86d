.. ============================================================================
.. hbu_top-select.rst  Dispatch selection copies and the setup class
.. ============================================================================

========================================================
Dispatch selection copies and the setup class (sel-1)
========================================================

1 Cause
=======

On the extracted layout of run eco-10 (sign-off, func mode, SS) 1,868 of
the failing endpoints ran from ``u_dispatch.entry_valid`` to the exit
buffer's ``entry_delta`` registers, and another 500 to ``entry_line``,
``entry_op`` and the lane registers ``dsp0_delta`` and ``dsp1_delta``. The
worst path, ``entry_valid[0]`` to ``entry_delta[2013]`` at -378.8 ps, splits
as follows (report of the sign-off's timing step, times in ps):

===========================================  ==========  ===========
Part                                          From        Delay
===========================================  ==========  ===========
launch clock (west quarter, tap 1 leaf)       0           559.9
clock to output and selection logic, 10       559.9       525.6
cells to the pick flag (``_076163_``)
pick flag to the payload, four buffers and    1,085.5     753.3
two multiplexer cells
capture clock (crossing node, entry gate)     0           494.8
===========================================  ==========  ===========

The selection logic itself sits on the spine at x = 262 to 284 um, about
120 um west of the payload in the centre column. Its pick flags each drive
the write multiplexers and the lane multiplexers of all 267 payload bits of
an entry. In the distribution a BUFx2 drove 14 loads and 28.5 fF of wire in
336.7 ps and the last multiplexer input waited 126.6 ps on its wire.
Setup repair after routing (eco-10) took the worst of them from -486.8 to
-217.9 ps on its own estimates, and sign-off read -378.8 ps.

2 Change
========

Commit 9bd8218 holds the selection state in five copies of a new module,
hbu_dispatch_select (plan, section 1.4): a master for the control outputs,
the clock gates and the op and line bits, and one for each 64-bit slice of
the delta payload. Each copy's pick flags reach 64 payload and 64 lane bits
of each entry. The change is cycle-exact (design review, section 6); the
top testbench's bound copy check compares every copy with the master in
every cycle and was seen failing on a copy with one credit return held low.

3 Run sel-1
===========

Run sel-1 built the top from synthesis with the flow of commit 9bd8218
(the RTL comments were reworded after the netlist was built). Synthesis kept
all 720 copy flops, and the top grew from 64,905 to 73,899 cells. The
figures below are from global-route parasitics at SS and FF, read in a
session per corner, against cf-1, the same global-route stage on the
placement and tree of pin-1 before the change.

===================================  ==================  ==================
Figure                               cf-1                sel-1
===================================  ==================  ==================
overflow (gcell edges)               544                 422
wirelength                           1,768,682 um        1,848,449 um
bank clock ports                     281.3 to 284.5 ps   280.2 to 282.7 ps
top registers (core_clk)             512.9 to 543.8 ps   465.1 to 563.9 ps
setup at SS                          -423.4 ps           -486.3 ps
setup TNS at SS                      -647,315 ps         -208,459 ps
failing endpoints at SS              over 3,000          2,490
entry_delta endpoints, worst         -423.4 ps           -147.5 ps
setup at FF                          -48.7 ps            -98.0 ps
hold at FF                           -21.6 ps            -15.8 ps
===================================  ==================  ==================

The exit buffer is no longer the worst class. The worst paths at SS are
now single long nets from bank outputs with weak drivers: ``bank_idle`` of
bank 2 to ``drained`` (-486.3 ps; an AND4x1 drives 40.7 fF at a 465.5 ps
slew, since the stage has no repair on global-route parasitics), the credit
returns of bank 5 to the credit registers of the slice copies (-444.0 ps,
11 endpoints) and ``clr_busy`` of bank 1 (-395.8 ps). Slice 3's copy is
clocked at 465.1 to 505.8 ps, up to 60 ps before the other top registers,
which the tree stage left unpadded. The lanes into the outer pairs (-314.4
ps into bank 6 and 7, -285.5 ps into bank 0 and 1), the readback data from
bank 1 (-264.9 ps, 256 endpoints) and the copies' age registers from
``exit_valid`` (-231.8 ps, about 550 endpoints) follow.

4 Route and repair stage
========================

The detailed route of sel-1 (committed flow, 12 threads) reached no
violation in its sixth pass, after 41 minutes:

=====  ========  ========
Pass   cf-1u     sel-1
=====  ========  ========
1      46,240    54,817
2      6,876     7,523
3      5,624     6,452
4      108       254
5      1         4
6      0         0
=====  ========  ========

The repair stage then read the routed layout on its own extraction
(FLW-1061 lines), repaired slew, setup and hold, and routed 21,458 nets
again in eight passes (39 minutes) to no violation and no antenna net:

===================================  ==================  ==================
Figure, repair stage's extraction    eco-10              sel-1
===================================  ==================  ==================
routed, setup at SS                  -529.1 ps           -601.0 ps
routed, setup TNS at SS              -927,913 ps         -281,145 ps
after repairs, estimated, SS         -217.9 ps           -211.3 ps
rerouted, setup at SS                -378.8 ps           -367.3 ps
rerouted, setup TNS at SS            -470,120 ps         -227,338 ps
rerouted, hold at FF                 -5.8 ps             -3.2 ps
slew violations after                965                 1,338
hold buffers, of cell area (um2)     1.8% of 11,132.6    1.6% of 12,301.5
SLVT, share of cells                 12.4% of 75,198     13.5% of 84,306
===================================  ==================  ==================

Setup TNS halves against eco-10, while the worst path moves only by 11.5
ps, since the few long nets from bank outputs are repaired on placement
estimates and read about 150 ps worse once routed.

5 Spine registers of the outer pairs (sel-2, not adopted)
=========================================================

The lanes into the outer pairs were the next class (-314.4 ps into banks 6
and 7 on sel-1's global route). Run sel-2 added the plan's optional spine
register of edge 8 on pairs 0 and 3 (runs/hbu_top-spine-1.patch on commit
9bd8218: 1,064 flops behind two clock gates per pair, and a bound testbench
check that the unit is never seen drained while a transfer is held there)
and built the top from synthesis to the global route. A reviewer who had no
part in the change worked it through (credits, order, drained and clear,
resets, gates, throughput) and found no functional fault; the top testbench
passed with uniform-bin figures of 2,016 to 2,022 atomics per 1,000 cycles
over eight seeds (2,020 to 2,025 without), and the bin write latency became
12 cycles. The drained check was added on the review's finding that only
the credits cover a held transfer, and was seen failing with
``credits_home`` taken out of ``dispatch_empty``.

===================================  ==================  ==================
Figure, global route                 sel-1               sel-2
===================================  ==================  ==================
overflow (gcell edges)               422                 3,485
overflow on M6                       \-                  2,435
wirelength                           1,848,449 um        1,935,508 um
setup at SS                          -486.3 ps           -491.1 ps
setup TNS at SS                      -208,459 ps         -237,136 ps
failing endpoints at SS              2,490               2,464
setup at FF                          -98.0 ps            -42.9 ps
hold at FF                           -15.8 ps            -12.5 ps
===================================  ==================  ==================

The placer put the spine registers beside their banks (x = 12 to 192 um
and 634 to 808 um), so the run from the centre column to them stays in one
cycle: the lanes now miss at the spine registers (-308.8 ps) instead of at
the bank pins, and the second set of lane nets over the outer pairs
overflows M6. The paths into the outer banks left the list, but the window,
readback and exit-buffer classes read worse on the more congested route.
The change was not adopted. A register that splits the run would have to
stand near its middle, about 160 um from the column, which the placer has
no reason to choose.

6 Sign-off and own checks
=========================

``signoff run signoff/hbu_top.toml`` on sel-1's final stage
(runs/sel-1-signoff.txt) gives SIGNOFF FAIL with 25 checks passed, and
``make own-checks`` on the same outputs is run own-checks-9
(runs/own-checks.rst, section 15). The figures are listed beside those of
eco-10.

=============================  ==================  ==================
Figure                         eco-10              sel-1
=============================  ==================  ==================
setup at SS                    -378.8 ps           -367.3 ps
setup endpoints failing, SS    3,295               2,753
setup TNS at SS                -469.9 ns           -227 ns
setup at TT                    -123.1 ps           -188.3 ps
setup at FF                    +11.3 ps            -101.3 ps
readback outputs at SS         -50.9 ps            -172.1 ps
hold at FF                     -2.2 ps             -3.2 ps
removal in shift at FF         -17.1 ps            met
readback port skew, SS         61.9 ps             42.3 ps
clock slew over 60 ps, TT      none                2 pins
pins over slew limit, SS       960                 1,306
pins over capacitance limit    0                   1
routing, DRC, LVS              clean               clean
static IR drop, VDD            1.341%              1.343%
cell area (top)                11,133 um2          12,302 um2
core_clk insertion, flat       616.6 ps            597.3 ps
core_clk skew, flat            158.1 ps            139.8 ps
R0 against MX                  34.0 ps             21.4 ps
ctl_clk insertion              467.0 ps            434.5 ps
=============================  ==================  ==================

The selection copies took the exit buffer out of the worst class, halved
the setup TNS and cleared the readback port skew, and every flat clock
figure moved towards its limit. The worst paths at every corner are now
single long nets from bank outputs (``clr_busy`` of bank 1 to
``banks_clr_busy``, -367.3 ps at SS and -101.3 ps at FF), which the repair
stage buffers on placement estimates; the readback outputs got worse
(``rb_data[115]``). The levels and rebuilt checks failed on files the run
found stale and passed in a run of their own afterwards; the record check
fails on the figures that moved since the release.

7 A second round of the repair stage
====================================

The repair stage repairs the nets it touches on placement estimates, and
its own extraction after the reroute reads them about 150 ps worse. Run
sel-1e2 ran the stage once more by hand (flow/hbu_top/route_eco.tcl of
commit bc58155, 12 threads), with sel-1's repaired and rerouted database
as its routed input, so that the second round starts from extracted
parasitics of the first round's buffers. It resized 1,241 cells (1,205 of
them to a faster flavour in place), added 25 buffers and 85 hold buffers,
and routed 6,655 nets again to no violation in six passes (56,172, 5,070,
2,911, 210, 18, 0; 28 minutes). The figures are the stage's own FLW-1061
to FLW-1063 lines.

===================================  ==================  ==================
Figure, repair stage's extraction    sel-1 (round 1)     sel-1e2 (round 2)
===================================  ==================  ==================
setup at SS                          -367.3 ps           -314.6 ps
setup TNS at SS                      -227,338 ps         -117,922 ps
after repairs, estimated, SS         -211.3 ps           -175.1 ps
hold at FF                           -3.2 ps             +0.7 ps
slew violations                      1,338               1,276
capacitance violations               1                   1
hold buffers, of cell area (um2)     1.6% of 12,301.5    1.6% of 12,311.8
SLVT, share of cells                 13.5% of 84,306     14.9% of 84,416
===================================  ==================  ==================

The second round gains 52.7 ps of setup, halves the TNS again and meets
hold, so repairing on the first round's extraction is worth a place in the
chain. It is not in the chain yet, and its output went through neither the
final stage nor sign-off.

8 Repair rounds in the chain, and sign-off of the second round
==============================================================

Run sel-1e3 ran the stage a third time by hand (route_eco.tcl of commit
bc58155, 12 threads) on the output of sel-1e2. It resized 467 cells (435
of them to a faster flavour in place), added 14 buffers and 27 hold
buffers, and routed 3,756 nets again. The detailed route did not
converge: 42,848, 4,934, 3,260, 1,420, 1,268, 1,185 violations in its
first six passes, then 1,180 for the remaining 60 passes (shorts on M2 to
M7, 27 minutes). Its own extraction after the reroute reads setup -349.7
ps at SS (TNS -90,189 ps) and hold -2.1 ps at FF.

===================================  ===============  ===============  ===============
Figure, repair stage's extraction    round 1          round 2          round 3
                                     (sel-1e)         (sel-1e2)        (sel-1e3)
===================================  ===============  ===============  ===============
setup at SS, routed input            -601.0 ps        -367.3 ps        -314.6 ps
after repairs, estimated             -211.3 ps        -175.1 ps        -155.5 ps
setup at SS, rerouted                -367.3 ps        -314.6 ps        -349.7 ps
setup TNS at SS, rerouted            -227,338 ps      -117,922 ps      -90,189 ps
hold at FF, rerouted                 -3.2 ps          +0.7 ps          -2.1 ps
slew violations, rerouted            1,338            1,276            1,199
routing violations                   0                0                1,180
===================================  ===============  ===============  ===============

The stage now runs in rounds (flow/hbu_top/route_eco.tcl, section Rounds,
and its rule in mk/top.mk): each round starts from the one before, and
another follows while the last one gained at least 5 ps of worst setup
slack at SS or 5% of its total, up to two rounds, the limit that sel-1e3
gives. A later round is kept only if it routes clean, loses at most 5 ps
of worst slack and does not add more than 2 ps to a hold miss; otherwise
its input is written as its result. The rule was exercised outside the
flow on the three rounds' figures above: it keeps rounds 1 and 2, asks
for no third after round 2 by the limit, and rejects round 3's figures.
With the stage's repairs unchanged, its two rounds on sel-1's route are
the runs sel-1e and sel-1e2. The chain was then run from the route of
sel-4, where its first round stalled (runs/hbu_top-anchors.rst,
section 4).

``signoff run signoff/hbu_top.toml`` on sel-1e2 after the final stage
(runs/sel-1e2-signoff.txt; the final database equals the repair stage's)
gives SIGNOFF FAIL with 27 checks passed: the levels and rebuilt checks
now pass in the same run (the feed point list was built first), and the
record check fails on figures that moved since the release. A first
start of this sign-off ended with the session and is not counted.

=============================  ==================  ==================
Sign-off figure                sel-1               sel-1e2
=============================  ==================  ==================
setup at SS                    -367.3 ps           -314.6 ps
setup endpoints failing, SS    2,753               2,345
setup TNS at SS                -227 ns             -117.4 ns
setup at TT                    -188.3 ps           -132.7 ps
setup at FF                    -101.3 ps           -44.4 ps
readback outputs at SS         -172.1 ps           -173.8 ps
hold at FF                     -3.2 ps (8)         -1.0 ps (1)
readback port skew, SS         42.3 ps             42.6 ps
clock slew over 60 ps, TT      2 pins              2 pins
pins over slew limit, SS       1,306               1,251
pins over capacitance limit    1                   1
routing, DRC, LVS              clean               clean
static IR drop, VDD            1.343%              1.343%
cell area (top)                12,302 um2          12,312 um2
=============================  ==================  ==================

The worst path at every corner is still the long net from ``clr_busy`` of
bank 1 to ``banks_clr_busy``: the bank's output leaves at 679 ps, runs
east through an OR4 at x = 297 um and an OR5 at x = 531 um and back west
to the register at x = 203 um on the south edge, beside the ingress state
machine that it feeds (about 950 um of wire). The one hold miss is the
scan input port ``scan_in[1]`` into ``u_clkrst.g_bank_reset[6].stage``
behind its two kept port repeaters (-1.0 ps at FF; the stage's own
extraction read +0.7 ps).

On the signed-off layout the slew misses and the estimate gap have one
cause: nets around the crossing of the spine and the centre column are
routed far longer than their pins' box. A 26 um scan hop (``_003447_``)
carries 172 um of M7 and 37 fF; a BUFx10 net with 68 loads in a 37 by 12
um box carries 31 fF of wire. On the first 98 of the 1,251 slew pins at SS, in
name order (the script stopped at a pin without a net), the slew is 65 to
125 ps on placement estimates and 324 to 558 ps on the sign-off
extraction. The layer resistances of the estimate agree with the extraction
(M7, 12.5 ohm/um), so the gap is the detour, not the rules.

The clock slew at ``u_window.fold_fresh[2]`` has its cause too: the tree
builder hung the register on a branch net that drives eleven BUFx8 leaf
drivers over 55 by 30 um, at its far end; two other registers hang on
branch nets likewise. The tree stage now moves such registers onto the
nearest leaf net (flow/hbu_top/cts.tcl, commit after 7838fac; tried on
sel-1's saved tree: 3 registers moved, no branch net left with a
register). Run sel-4 was built before it, so no run has used it yet.

9 Not run
=========

No ``make signoff`` from an empty build folder was run at 9bd8218; sel-1
took the bank's final stage and views of eco-10 (equal to the release's).
Run sel-2 was judged at the global route only, and sel-1e2 at the repair
stage's own extraction only. The cause of the clock
slew at ``u_window.fold_fresh[2]`` and of the later readback outputs was
not traced.
