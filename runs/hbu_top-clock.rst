=====================================================
hbu_top: clock tree on the insertion budget, routing
=====================================================

1 Design
========

The trunk and H-tree are those of the first tree. A root buffer sits at
the clock pin, a trunk runs up the centre column, repeaters sit at the half
and quarter points, and each pair tap drives the clock ports of its two
banks over 15.2 um. Three changes were made around it.

* A south branch runs from the root along the south edge, with a repeater
  every 130 um, to the ``ctl_clk`` gate at the west end. The gate hangs on
  its last repeater, and the AXI and event registers along the edge hang
  on its nodes.
* The leaf and gate drivers of a node hang on a buffer of their own, so
  that their load does not slow the H-tree on its way to the bank ports.
* Every clock gate with more than 24 registers is copied once for each
  group of 24 registers. The groups are cut by halving the longer side and
  then moved to the nearest group centre, each copy (``ICGx3``) is placed
  on the register nearest its centre and drives a small tree of its own,
  and the copies of one gate share a driver placed among them. Each copy
  takes its test enable from the nearest scan enable leaf.

The delays are set in three steps. Pads (``BUFx2``) go ahead of the root
until the bank ports reach 270 ps, then ahead of each node's leaf buffer
until the earliest of its drivers reaches 510 ps, then ahead of each
driver. After legalization a second pass takes out or adds a pad wherever
a group lies more than half a pad from its target. The ``ctl_clk`` gate is
padded on its clock pin to 380 ps less the gate and its tree, because the
timer does not move a generated clock's latency when cells go in ahead of
its source. The tree cells and clock nets are then set dont-touch, and
hold is repaired at SS and FF with a 5 ps margin.

Global routing keeps 25% of M2 and M3 in reserve and 10% of M4 to M7, and
leaves its last overflow to the detailed router. Antennas are repaired
after detailed routing.

2 Causes of the first tree's misses
===================================

The first tree (run top-cts-4) missed four targets. The causes found in
its reports are listed below.

=========================  =================================================
Miss                       Cause
=========================  =================================================
skew 129.2 ps              Each large gate sat at one end of its 267
                           registers, which spread over 190 by 110 um, and
                           drove them through one ``ICGx1`` and a tree of
                           about 280 ps whose own spread was up to 85 ps.
                           The repair then swapped tree buffers to a lower
                           threshold and moved the bank ports by 23 ps.
``ctl_clk`` 468 ps         The gate's driver sat at the pair 0 tap (about
                           250 ps) and reached the gate 165 um away at the
                           south-west corner.
gate enables -179 ps       The gates were clocked 284 ps ahead of the
                           registers that set their enables.
hold -4.1 ps               Hold was repaired at SS only, without margin.
=========================  =================================================

::

    Endpoint: u_dispatch.g_entry[0].u_entry_gate.u_gate (clock gating-check)
                      529.0  529.0   clock network delay (propagated)
                      245.0 1245.0   clock network delay (propagated)
                            -122.6   slack (VIOLATED)

3 Trials
========

The trials ran on the placement of run top-place-4 (earlier RTL). Their
figures are at SS with wires estimated from the placement and without the
late derate.

=======================================================  ==========  ==========
Tree                                                     Top flops   Gates
                                                         (ps)        ahead (ps)
=======================================================  ==========  ==========
one gate, driver at the node (top-cts-4)                 421 to 544  284
copies of 32 (``ICGx1``), driver at the node             481 to 629  95
copies of 24 (``ICGx3``), leaf buffers                   495 to 523  88
copies of 16 (``ICGx4``) without a tree                  494 to 547  50
=======================================================  ==========  ==========

Copies without a tree of their own brought the gates 40 ps closer to their
registers but spread the registers twice as wide, so the copies keep their
trees. On a placement of the current RTL the readback registers bend
round the corner of bank 4, and groups cut by halving alone spread them to 581 ps.
Moving each register to the nearest group centre brought them back to
538 ps.

Global routing overflowed in a band round the centre column. With 25% in
reserve on every layer it stopped at 1,610 (M2 422, M4 567, M6 589) after
ten passes. With 10% on M4 to M7 it reached 360 after ten passes and 52
after fifteen. The flow's incremental passes stop on any overflow
(GRT-0116), and after an antenna step on a route with overflow the
parasitic estimate found no routes (EST-0005), which led to the routing
settings of section 1.

4 Results
=========

The figures of the flat clock check (make clock-check) are listed below,
at SS with the 5% late derate on every arrival and wires estimated from
the placement. Run top-cts-8 is the tree on the placement of run
top-place-7, read with the bank's final database of run bank-route-11,
whose own flops spread from 505 to 547 ps. With the bank's clock-tree
database the same tree read a skew of 75.5 ps.

==========================  =========  ===========  ===========
Figure                      Limit      top-cts-4    top-cts-8
==========================  =========  ===========  ===========
core_clk skew (ps)          100        129.2        86.6
core_clk insertion (ps)     590        571.4        556.8
ctl_clk insertion (ps)      420        468.0        406.6
bank ports R0 against MX    20         1.4          1.7
top flops (ps)                         442 to 571   518 to 557
bank SRAM clock pins (ps)              466 to 480   470 to 479
==========================  =========  ===========  ===========

Timing of top-cts-8, one corner at a time on placement estimates, is
listed below.

==========================  ===========  ===========
Figure                      SS           FF
==========================  ===========  ===========
setup WNS (ps)              -236.0       +156.7
setup TNS (ps)              -20,680      0
hold WNS (ps)               +5.2         +0.8
==========================  ===========  ===========

The worst setup paths are the enables of the dispatch entry gates (87
copies, -236.0 ps) and of the window slot gates (18 copies, -98.5 ps).
The enable of a dispatch entry is ready about 760 ps after its register
is clocked and then takes 270 ps to reach copies spread over 190 um, so
the copies win back on the clock what the enable loses on its wire. No
path through the scan ports fails on this placement.

::

    [INFO FLW-1040] repaired bank ports 265.6 (264.7 to 266.4) ps
    [INFO FLW-1044] repaired core_clk registers 493.6 to 530.3 ps
    [INFO RSZ-0032] Inserted 4210 hold buffers.
    [INFO GRT-0096] Total 11316007 2285624 20.20% 5 / 2 / 79

The tree put 278 gates and 2,243 tree cells in, and hold repair 4,210
buffers (2.8% of the top's cell area, 5.2% of the unit's with the banks).
Global routing (run top-grt-8, 25 minutes) left 79 overflows (M4 35, M6
33, M7 7, M5 4). The first pass of detailed routing (run top-route-8)
took 37 minutes on four threads and ended with 113,079 violations, almost
all on M2 to M4. The tool's own table after that pass:

::

    Viol/Layer       M1     M2     V2     M3     V3     M4     V4     M5
    EOL               0   5333      0   2313      0   1914      0    368
    Metal Spacing   425   2980      0   3330      0   2135      0    378
    Short             0  11684    671   4216    118   5079    205   1146
    eolKeepOut        0  23397      0   7505      0  10596      0   2159

The violations grew in steps as the router's batches crossed the spine.
Where the centre column crosses the spine (x 340 to 480 um, y 50 to
150 um) the cells fill 72% of the rows after placement and 76% once the
tree and the hold buffers are in (2,425 cells more, 1,328 of them hold
buffers). The run was stopped in its second pass. The same route, run
again at ten threads (run top-route-9), went to 62,534, 61,491, 35,845 and
28,285 violations after its second to fifth passes, about 11 minutes a
pass, and was stopped at 25,692 in its sixth. No routed database, fill or
GDS of this placement exists.

5 Not met or not checked
========================

* The gate enables miss by up to 236 ps. The dispatch entries' enable
  logic and its run to the registers do not fit in one cycle, wherever the
  gate sits. A copy of the last enable gate beside each group of copies,
  or an enable computed a cycle earlier, would be needed.
* Setup after the tree was not repaired. At both corners the repair ran
  for over ten minutes for 2 ps on the worst path, and after global
  routing it was left out to keep the stage's run time.
* At TT, 32 gate copies see 61 to 73 ps on their clock pins, against the
  kit's 60 ps for clock pins. Register clock pins stay under 31 ps.
* Detailed routing had not converged when it was stopped. The crossing
  of the column and the spine needs room for the cells that the tree and
  hold repair add there, or fewer of them.
* Setup and hold were not timed on global-route parasitics, since the
  flow's global-route stage was run without its repair and reports. Every
  figure rests on placement estimates. The routed and extracted figures
  come from sign-off.
