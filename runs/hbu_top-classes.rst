.. ============================================================================
.. hbu_top-classes.rst  RTL changes for the routed setup classes
.. ============================================================================

==============================================
hbu_top: RTL changes for the routed classes
==============================================

1 Design
========

Five classes led setup at SS on the detailed route of run sel-4 (section 4
of the record "hbu_top: registers placed by the data flow"). Four of them
are fixed in the RTL at commit 8e3cea3, each cycle-exact at the unit's
ports.

==========================================  ===========  ===========================================================
Class on sel-4's route                      Slack (ps)   Change
==========================================  ===========  ===========================================================
window fold registers into ``high``         -423.5       The near-saturation flag is reduced from the stored deltas
                                                         in the allocation stage instead of being registered from
                                                         the fold sums. Both are written under the same enable.
lane op registers into ``count_updates``    -417.2       Every event input is registered beside its counter, and
                                                         the registers are cleared with the counters.
``core_rst`` enable loop and its loads      -378.4       The core reset is held in 20 kept copies, one for each
                                                         group of loads (design review, section 9).
banks' ``rdb_valid`` into ``rb_data``       -324.1       The held and next readback words are formed by slot index
                                                         only. A bank drives zero data when not valid and no beat
                                                         arrives into a filled slot, both bound assertions.
``exit_line`` into the selection copies     -362.2       not changed
==========================================  ===========  ===========================================================

Counts are visible one cycle later, which the interface specification
allows (section 4.2 defines no latency). The bench case ``events`` places
counted events in the cycle before, at and after an EVENT_CLEAR. It failed
with 50 count errors on a copy whose event registers ignored the clear, and
each new bound assertion failed once on a broken copy.

2 Runs
======

Both runs are built from synthesis with the bank views of run sel-4 and
judged at global route, in OpenSTA at SS and FF on global-route
parasitics. Run sel-5 is commit 8e3cea3 without the readback change, and
run sel-6 is commit 8e3cea3. Neither was detail-routed, because neither
met the entry condition of the route (setup no worse than -20 ps at SS).

===============================  ============  ============  ============
Figure at global route           sel-4         sel-5         sel-6
===============================  ============  ============  ============
overflow (M6)                    425 (166)     292 (116)     527 (251)
wire length                      1,872,104 um  1,754,727 um  1,872,597 um
routed nets                      84,731        80,991        81,916
setup at SS                      -386.4 ps     -467.8 ps     -435.8 ps
setup TNS at SS                  -209,476 ps   -224,406 ps   -147,217 ps
setup at FF                      +0.8 ps       -14.0 ps      -97.9 ps
hold at FF                       -32.6 ps      -28.8 ps      -8.5 ps
===============================  ============  ============  ============

The event counter, ``high`` and readback data classes are gone in both
runs. The reset class is at -153.1 ps in sel-6 (from the core
synchronizer into the bank reset copies) and at -457.5 ps in sel-5, where
the enable of the copies is formed by one AND of ``ctl_phase`` and the
synchronizer output at the west end and reaches bank 7's copy 540 um away
through six buffers, the last a BUFx2 driving 68.5 fF (455 ps of slew).
The total fell by 30% from sel-4 to sel-6.

3 Classes left
==============

The classes that lead at SS in sel-6 are listed below with their cause,
read from the worst path and its cells' positions.

==========================================  ===========  =====================================================
Class in sel-6                              Slack (ps)   Cause
==========================================  ===========  =====================================================
``rdb_valid`` into the readback slot gate   -435.8       The slot clock gates still open on the OR of the
enables                                                  banks' valid bits, and a gate enable is due early in
                                                         the cycle. Also -97.9 ps at FF.
bank ``crd_return`` into the credit         -378.8       The return decode shared by the slices sits at the
registers of the selection copies                        centre: in sel-5 bank 1's pin at x = 2.6 um reaches
                                                         an inverter at x = 422.7 um and comes back to the
                                                         credit register at x = 245.9 um.
``rb_valid`` and ``filled`` from            -301.3       Single bits, but due from the far banks' late
``rdb_valid``                                            outputs (404 ps after the bank's clock pin).
selection copies from the exit registers    -284.1       unchanged class (``exit_line``, ``exit_valid``)
window allocation from the stored deltas    -245.5       The flag's reduction, moved here from the fold.
window fold into the deltas                 -242.1       In sel-5 -467.8 ps: ``fold_offset[8]`` drove 62.6 fF
                                                         unbuffered (812 ps of slew) after global routing.
==========================================  ===========  =====================================================

The slot gates now open on registered state alone (commit 814a978):
a flag set when a readback is accepted and cleared with its fourth beat,
and the arrival index. The arrival slot takes the OR of the banks' data in
every cycle until its beat arrives; that is zero, and no read sees it,
because a slot is read only when filled or arriving. Opening on the busy
flag alone would overwrite beat 0 under back-pressure after the index
wraps; the benches caught that on a broken copy. Two bound checks (every
beat finds its slot's gate open, a filled slot keeps its data) were each
seen failing on a broken copy, and the benches, the four-state check,
coverage and mutants pass. The cost is clock power: the arrival slot's 256
flops are clocked for 14 to 21 cycles per readback in the bench against 4.
This change is not yet through a layout. The credit return needs a decode
per slice beside its registers.

4 Slot gates at global route
============================

Run sel-7 is commit 68db6a2 (the RTL of 814a978) built from synthesis in
the same way. The slot gate and readback classes leave the list, setup at
FF is met on global-route parasitics, and the credit returns fall to
-122.7 ps.

===============================  ============  ============
Figure at global route           sel-6         sel-7
===============================  ============  ============
overflow (M6)                    527 (251)     458 (173)
wire length                      1,872,597 um  1,796,962 um
setup at SS                      -435.8 ps     -391.4 ps
setup TNS at SS                  -147,217 ps   -154,160 ps
setup at FF                      -97.9 ps      +94.4 ps
hold at FF                       -8.5 ps       -16.9 ps
===============================  ============  ============

The classes that lead sel-7 at SS are the window fold into the deltas
(-391.4 ps, 504 endpoints), the selection copies' state into the lane
register ``dsp0_delta`` (-380.9 ps), the core synchronizer into the far
reset copies (-269.2 ps) and the selection copies from the exit registers
(-256.0 ps). The hold miss at FF is a scan hop from ``rb_data[167]`` into
a readback slot (-16.9 ps).

5 Repairs on the global route
=============================

The worst paths of sel-7 at global route run through small gates that the
placement stage sized for their estimated nets. On the global routes these
nets detour round the crossing and drive several times that load:

.. code-block:: text

    3   77.6  866.6  271.9 1056.1 ^ _072203_/Y (OR3x1_ASAP7_75t_SL)
   28   20.9  151.5  322.5 1378.6 ^ place23160/Y (BUFx2_ASAP7_75t_L)
  ...
                            -391.4   slack (VIOLATED)

The flow repaired on global-route parasitics only on the routed database,
after detailed routing. A stage of its own now repairs slew and
capacitance, then setup and then hold on the global routes, each step
followed by legalization and an incremental global route of the touched
nets, and detailed routing starts from its database (commit of this
record, flow/hbu_top/grt_repair.tcl). Run sel-7g is that stage on the
global route of sel-7.

===========================  ==========  ==========  ==========  ==========
Figure after step            routed      slew        setup       hold
===========================  ==========  ==========  ==========  ==========
setup at SS                  -391.4 ps   -256.1 ps   -84.4 ps    -84.4 ps
setup TNS at SS              -155.2 ns   -75.5 ns    -0.13 ns    -0.15 ns
setup at FF                  +110.2 ps   +103.9 ps   +167.2 ps   +167.2 ps
hold at FF                   -16.9 ps    -16.8 ps    -16.8 ps    +4.1 ps
pins over the slew limit     1,580       20          25          25
===========================  ==========  ==========  ==========  ==========

The slew step inserted 1,353 buffers on 796 nets, the setup step 217
buffers with 969 cells resized, and the hold step 166 hold buffers. Four
endpoints miss at SS after the stage. The clear-busy OR misses by 84.4 ps:
bank 1's flag leaves its pin at x = 2.6 um and reaches the register at the
crossing (x = 415.3 um) through OR gates at x = 297.3 and 530.7 um, and the
repair's buffers on it stand in the edge rows north of the banks (y =
199.3 um), the only rows the run over the banks can reach. The core
synchronizer into bank 7's and bank 6's reset copies and reset copy 9
misses by 21.2 ps, from the synchronizer's enable gate at x = 92.8 um to
the copy at x = 709.6 um. Everything else meets, with the window fold
next at +7.2 ps.

In an earlier trial of the setup step with buffer removal, one removal took
the worst slack from -107 to -357 ps on the dispatch valid flags and the
repair did not recover it, so the step runs without it.

The flat clock check read the stage's database on global-route estimates
(tests/clock/run.sh with ``CLOCK_ESTIMATE=global_routing``, the bank on
its extraction, 5% late derate at SS). It fails three of its four limits,
each by a few picoseconds.

============================  ==========  ==========
Clock figure, run sel-7g      Result      Limit
============================  ==========  ==========
core_clk insertion            599.6 ps    590 ps
core_clk skew                 111.4 ps    100 ps
ctl_clk insertion             422.1 ps    420 ps
bank port R0 against MX       3.9 ps      20 ps
============================  ==========  ==========

The top's registers arrive at 536.5 to 599.6 ps, the latest at the
readback data registers, and the banks' SRAM clock pins at 488.2 ps and
later, so the skew comes from the spread of the top's own leaves.

The global route leaves 458 gcell edges over capacity (M2 138, M4 141, M6
173), nearly all horizontal in the spine between x = 200 and 500 um, one
or two tracks over on each edge. With less of M2 and M4 held back (0.45
instead of 0.50) and of M6 and M7 (0.05 instead of 0.10), the same tree
stage routed with 389 (run ovf-2), so the reserve alone does not clear it.
With 40 congestion iterations instead of 15 (run ovf-1) the overflow went
from 5,180 edges after 10 iterations to 2,198 after 20 and 215 after 30,
and ended at 1,247 (951 on M6) after 2 hours 15 minutes, against 31 minutes
for the flow's 15, so more iterations do not clear it either.

Each bank's clear-busy flag is now registered beside its pin before the OR
(rtl/hbu_top.sv, unit status), and the eight stage registers are held by
their pins before global placement. The change adds one cycle to both edges
of the flag as the ingress sees it. Its review is section 10 of the design
review, and the bound check ``clear_ready`` covers it.

6 Clear-busy stage at global route
==================================

Run sel-8 is commit 0d8e397 (the clear-busy stage registers held by their
pins, and the repairs on the global route) built from synthesis on the bank
views of sel-4 and judged after the repair stage.

===============================  ============  ============
Figure at global route           sel-7g        sel-8
===============================  ============  ============
overflow (M6)                    458 (173)     267 (118)
wire length                      1,796,962 um  1,829,319 um
setup at SS before repairs       -391.4 ps     -441.5 ps
setup at SS after repairs        -84.4 ps      -34.3 ps
setup TNS at SS after repairs    -146.8 ps     -127.5 ps
setup at FF after repairs        +167.2 ps     +145.4 ps
hold at FF after repairs         +4.1 ps       +2.4 ps
pins over the slew limit         25            24
===============================  ============  ============

Eight endpoints miss at SS after the repairs. The drained register misses
by 34.3 ps: bank 2's idle flag leaves its flop 439.6 ps after the bank's
clock pin, because the flop drives 36.3 fF of top wire directly, and the
AND over the status terms is spread from x = 300 to 430 um. The selection
copy of slice 3 misses by 23.6 ps from the exit valid flags at the crossing
(x = 414 um) to its age registers at x = 230 um. The clear-busy OR from the
stage registers misses by 19.7 ps, because synthesis grouped bank 7's flag
(x = 731 um) into an OR gate placed at x = 299 um, west of the column.
dsp_valid[15] misses by 18.3 ps on the dispatch's own selection logic in
the column. The reset copies meet.

The flat clock check on sel-8's global route (before the repairs) reads
core_clk insertion 598.8 ps, skew 110.6 ps, ctl_clk 427.9 ps and R0
against MX 4.0 ps. Of the top's 10,191 clock pins, 272 are reached later than 590 ps,
nearly all readback data port registers. They hang on two leaf groups: the
root node's, padded to a mean of 523.2 ps with its latest register at
551.0 ps on placement estimates, and tap 2's, whose 361 registers arrived
at 551.8 ps before any pad, 42 ps over the target, because a tap is
reached through a quarter node.

7 Bank idle stage and leaf groups
=================================

The drained register now takes each bank's idle flag from a stage register
beside the bank's pin (held there before global placement like the
clear-busy stage), and the clear-busy OR and the idle AND are each split
into a west and an east half kept through synthesis, so that each half's
gate sits on its own side of the column. Its review is section 11 of the
design review.

A trial of the tree stage on that placement hung no register on a pair tap
and set the register targets 14 ps lower (run clk-9t, stopped after the
tree stage). The registers of tap 2 went to the crossing node, whose 470
registers then arrived at 520.5 ps before any pad (548.8 ps at the latest),
and the south branch's first node took 115 registers spread over 84 ps. The
latest register moved from 551.0 to 572.9 ps on placement estimates, so the
trial was stopped and its two changes were not kept.

Run sel-9 is the RTL of the bank idle stage built from synthesis, with the
tree stage as committed before it. Run clk-10 is sel-8's placement through
a tree stage that gives every node's leaf registers one leaf driver for
each group of at most 120, placed in its group and padded to it on its own
(flow/hbu_top/clock.tcl, leaf groups). All figures are on global-route
parasitics, after the repair stage, with the flat clock check's 5% late
derate for the clock figures.

===============================  ==========  ==========  ==========  ==========
Figure at global route           sel-8       clk-10      sel-9       sel-10
===============================  ==========  ==========  ==========  ==========
RTL                              0d8e397     0d8e397     idle stage  idle stage
leaf drivers                     one a node  per 120     one a node  per 120
overflow (M6)                    267 (118)   366 (147)   398 (145)   440 (195)
setup at SS before repairs       -441.5 ps   -422.7 ps   -430.7 ps   -489.3 ps
setup at SS after repairs        -34.3 ps    -65.8 ps    -30.0 ps    -108.3 ps
setup TNS at SS after repairs    -127.5 ps   -171.4 ps   -101.1 ps   -715.7 ps
hold at FF after repairs         +2.4 ps     +1.7 ps     -39.3 ps    -5.0 ps
core_clk insertion               598.8 ps    569.7 ps    575.9 ps    574.5 ps
core_clk skew                    110.6 ps    80.0 ps     89.7 ps     86.6 ps
top registers' spread            70.5 ps     36.1 ps     57.1 ps     40.4 ps
ctl_clk insertion                427.9 ps    425.1 ps    411.1 ps    417.2 ps
bank port R0 against MX          4.0 ps      4.5 ps      3.9 ps      4.9 ps
===============================  ==========  ==========  ==========  ==========

In sel-9 the drained, clear-busy and exit-valid classes are gone. Six
endpoints miss at SS: the lane valid flags of the west outer pair
(dsp_valid[0] and [1], -30.0 and -25.5 ps), whose registers the placer
drew about 170 um west of the dispatch logic in the column towards the
pair's spine registers, the core synchronizer into bank 6's and 7's reset
copies (-19.1 ps) and two paths within 5 ps. The hold misses at FF are
two scan inputs behind their two kept port repeaters: scan_in[0] into
bank_idle_q[6] (-39.3 ps), which the chain stitch made the head of chain 0
and whose clock arrives 82 ps after the mean that the port budget counts
from, and scan_in[3] into a bank reset stage (-28.6 ps). The repair stage
found 626 hold endpoints and left these two. The clock figures
of sel-9 meet all four limits, from placement and tree differences alone.

Clk-10 takes the top registers' spread from 70.5 to 36.1 ps on one
placement, and the latest register from 598.8 to 567.3 ps. Run sel-10 is
sel-9's placement through the tree stage with the leaf groups, and takes
the spread from 57.1 to 40.4 ps. Both meet the core_clk limits on the
global route, and sel-10 meets every clock limit. Setup at SS is worse in
both: clk-10 on the clear-busy OR that sel-9's halves fix (-65.8 ps) and
the reset copies (-40.6 ps), sel-10 on the reset copies (-108.3 ps), the
lane valid flags of the outer pairs (-78.1 and -54.4 ps) and 17 more
endpoints in the dispatch within -34 ps. On those paths the required times
are within 2 ps of sel-9's and the data arrives up to 90 ps later, where
the gate that joins ctl_phase and the core synchronizer for every reset
copy sits at the west end and the repair's buffers took other places, so
the loss is in the data paths' placement and repair, not in the clock.
The reset copies' class moves by up to 90 ps between runs on the same
placement, and it needs a change that takes that shared gate off the path
to the far copies. The leaf groups are kept.

8 East phase register
=====================

Run sel-11 is commit c57ae6e built from synthesis: the repairs on the
global route, the bank flag stages, the leaf groups and the east reset
copies on a phase register of their own. Its figures are on global-route
parasitics after the repair stage.

===============================  ============
Figure at global route           sel-11
===============================  ============
overflow (M6)                    567 (284)
wire length                      1,876,380 um
setup at SS before repairs       -382.3 ps
setup at SS after repairs        -32.8 ps
setup TNS at SS after repairs    -163.1 ps
setup at FF after repairs        +142.1 ps
hold at FF after repairs         -11.8 ps
core_clk insertion               579.8 ps
core_clk skew                    89.9 ps
ctl_clk insertion                430.5 ps
bank port R0 against MX          5.4 ps
===============================  ============

The east copies leave the list. Eight endpoints miss at SS, six of them
reset copies of the centre (the window, the dispatcher, three dispatch
slices and the readback, -10.3 to -32.8 ps), and two credit registers of
dispatch slice 0 (-17.7 and -12.1 ps). The core synchronizer now stands at
the centre (x = 414.5 um), and the gate that joins it with ctl_phase for
the copies still on the divider sits beside the divider at x = 104.4 um,
so the centre copies are reached through the west end and back. Only the
copies of the west end (the ports and ingress, the event counters, the
west spine registers and banks 0 to 3) need the divider itself, and the
centre copies can load on the second phase register as the east ones do.
The ctl_clk insertion has read 411.1 to 430.5 ps over sel-7g to sel-11,
independent of the leaf groups, against its limit of 420 ps. The hold miss
at FF was not traced.

9 Overflow beside the column
============================

Every global route since sel-4 ends with a few hundred gcell edges one or
two tracks over capacity, nearly all horizontal. In sel-11 the congestion
report puts 248 of its 567 in the spine just west of the column (x = 340
to 393 um), 146 in the edge strips south and north of the west inner pair
and 62 over that pair's east end. At x = 380 um the guides
of 1,364 nets cross the spine's 30.24 um. The lanes and the readback of one
side account for about 850 of them by the plan's count, and the cells of the spine, which the
placer fills to 60 to 67% from x = 225 to 525 um, for the rest.

The edge strips held the ingress logic beside its pins (x = 370 to 414 um,
over the south bank of pair 1) and 229 long-wire repeaters between x = 340
and 393 um, with 1,021 cells in the south strip between x = 350 and 400 um. The lane
nets dsp0_delta and dsp1_delta ran from the column down to such a
repeater and along the die's south edge.

The trials below start from sel-11's tree (reg-1, cugr-2), from its
netlist (pin-2) or from commit cc00c6b's netlist (sel-12, sel-13).

===========  ================================================================
Run          Change
===========  ================================================================
reg-1        M6 in the spine held back by half (region adjustment) for
             150 um on each side of the column, so that the trunks take M6
             over the banks' spine-side rows
cugr-2       the router's CUGR mode, with and without the clock routed first
pin-2        ingress pins inside the column (x = 393.7 to 413.6 um), edge
             strips closed to the placer by soft blockages except in the
             column and at the AXI and scan ends
sel-12       spine within 90 um of the column held to two thirds of its
             sites by partial blockages (the placer fills it to about half)
sel-13       sel-12, with every ingress and readback pin inside the column
             and the edge strips closed as in pin-2
sel-14       none: commit cc00c6b's netlist with sel-11's flow
sel-15       sel-13 without the mouths
===========  ================================================================

The results at the end of the stage's global route are given below.

===========  ==========  =========  =========  =========  ==============
Run          Overflow    M2         M4         M6         Wire length
===========  ==========  =========  =========  =========  ==============
sel-11       567         142        132        284        1,876,380 um
reg-1        4,408       764        806        2,793      \-
cugr-2       \-          \-         \-         \-         1,919,934 um
pin-2        3,085       498        527        2,029      1,970,527 um
sel-12       1,108       265        280        558        \-
sel-13       470         109        124        234        2,113,630 um
sel-14       3,872       609        569        2,666      1,903,703 um
sel-15       3,717       613        654        2,425      1,999,928 um
===========  ==========  =========  =========  =========  ==============

Holding M6 back in the spine (reg-1) moved nothing onto the banks' M6,
which stays a third used, and overflowed every horizontal layer of the
spine, because each lane and readback net still has to come down into the
spine at its bank's pins. The CUGR mode stopped with a segmentation fault
while saving the guides when the clock was routed first, and alone it left
47,564 nets with overflow, as cugr-1 did. Pin-2 emptied the strips but
pushed the readback port registers, which stood in the south strip beside
their pins over the south bank of pair 2, into the spine east of the
column. Their 256 data nets then ran diagonally back to the pins over that
bank, and M6 there overflowed. In sel-12 the mouths were filled to 38 to
49%, and the window was pushed west to x = 357 um (centroid), with the
spine at x = 225 to 300 um at 57 to 60%. The crowding moved west with it
and grew. Sel-13 puts the readback pins in the column too, so that the
port registers stand in the column's south part. Its overflow is the
lowest of these builds, with 206 of 470 edges left at the column's west
edge in the spine, for 13% more wire.

Sel-14 has sel-11's flow on the netlist of the next commit, whose change
moves only reset copies, and overflows seven times as much, over the west
inner pair's east end from the south strip to the north one. On that
netlist the mouths take the overflow from 3,872 to 1,108 (sel-12) and the
pins in the column with the closed strips to 470 (sel-13); the pins and
strips without the mouths leave 3,717 (sel-15). Sel-14 was taken through
the repairs too, with setup at SS at -143.6 ps (TNS -0.34 ns) and hold at
FF at -22.5 ps after the setup pass, so the move of the centre reset copies
is not judged on it: its worst paths run through the overflowed region. Sel-13 was taken
through the repairs on its global route: setup at SS is -62.3 ps (TNS -9.0
ns) against sel-11's -32.8 ps, and hold at FF -15.8 ps. The misses are the
selection state of dispatch slice 0 (older and bank_older, -40 to -62 ps),
which the mouths pushed about 100 um west of the exit buffer, and whose
select runs from exit_valid[3] through a long-wire repeater that the
repair placed in the south strip at x = 385.6 um (the strips are closed to
the global placer only). On global-route estimates sel-13 meets every
clock limit (tests/clock/run.sh with CLOCK_ESTIMATE=global_routing): core_clk
insertion 568.6 ps, skew 80.6 ps, ctl_clk 416.6 ps and R0 against MX 4.0 ps.

Run sel-16 is sel-13's flow with the three exit valid registers held at
the crossing before global placement, since every one of sel-13's twelve
worst core paths started at exit_valid[3], which the placer had put at the
column's west edge (x = 341 um) with slice 0's copy at x = 606 um. The
slice 0 class is gone in sel-16, but setup at SS after the repairs is
-70.5 ps (TNS -9.7 ns), now led by the load of the exit buffer's
entry_delta from the care state of dispatch slice 2, and its global route
leaves 2,021 edges, mostly on M6 over the west inner pair's east end. Hold
at FF is -3.6 ps. The change was not adopted. Between sel-13 and sel-16,
as between sel-11 and sel-14, a change of a few registers moves the
overflow by a factor of four to seven, so one build is no measure of a
placement setting's effect on it.

None of these reaches zero overflow. The detailed routes of sel-1 (422
edges over at global route), sel-4 (425) and cf-1 (544) each converged to
no violation, so the route is started from the best global route that
meets the other entry figures, and the zero-overflow condition stays open.

10 Detailed routes of sel-11 and sel-13
=======================================

No build met the route's zero-overflow entry condition, so the two closest
builds were detail-routed without it, each with 12 threads and no cap on
the passes: sel-11's global route after its repairs (run sel-11r, commit
c57ae6e, 567 edges over, -32.8 ps) and sel-13's (run sel-13r, commit
cc00c6b's netlist with the placement plan of commit 40e8524, 470 edges
over, -62.3 ps). The router's violation count after each pass is listed
below.

===========  =====================================  ==========================
Passes       sel-11r                                sel-13r
===========  =====================================  ==========================
0 to 4       88,457, 28,283, 25,104, 8,479, 6,303   92,199, 24,676, 21,614,
                                                    3,117, 1,290
5 to 9       5,630, 5,254, 4,805, 4,118, 3,809      846, 642, 505, 400, 301
10 to 14     2,749, 1,851, 1,629, 1,195, 1,006      200, 152, 137, 51, 22
15 to 19     856, 688, 3,917, stopped in pass 18    22, 3, 3, 3, 1
20 to 51     \-                                     1
===========  =====================================  ==========================

Sel-11r fell by 15 to 30% a pass, with passes of 12 to 17 minutes at about
1.6 of its 12 threads from the tenth on, because its markers lay in a few
workers' areas, mostly end-of-line keep-outs and shorts on M2 to M4. Its
seventeenth pass rose to 3,917 and its eighteenth had not passed 20% after
35 minutes, so it was stopped. Sel-13r reached 51 after 14 passes and 1
after 20, and ended at the router's last pass with that one (77 minutes of detailed routing, 79 for the stage):
an M2 spacing marker between net28217 and the west edge of bank 5
(x = 436.739 to 436.752 um, y = 163.19 um), the class that the repair
stage's reroute met on sel-4e. Its antenna check found no violation.

An OpenSTA session on sel-13r's database with its own OpenRCX extraction
(rcx_patterns.rules, the route's SDC, one corner a session) read +111.9 ps
setup and -108.5 ps hold at SS, the hold misses on scan inputs, with the
top's registers captured about 205 ps after the clock edge, against the
500 to 570 ps of insertion that the clock check reads on the global route.
The clock latencies of that session are not credible and its figures are
not used; the cause was not traced.

The repair stage on the routed database (flow/hbu_top/route_eco.tcl, run
sel-13e) was started on sel-13r. Its first round's own extraction and
repairs read as follows.

::

    [INFO FLW-1061] routed    setup SS   -199.1 ps, TNS   -96581.5 ps   hold FF   -28.2 ps, TNS   -1883.6 ps
    [INFO FLW-1062] routed    698 slew and 0 capacitance violations
    [INFO FLW-1063] routed    hold buffers 1.4% of 13054.1 um2 cell area, SLVT 14.9% of 87153 cells
    [INFO FLW-1061] repaired  setup SS   -147.1 ps, TNS   -83261.8 ps   hold FF   -19.8 ps, TNS     -52.5 ps
    [INFO FLW-1062] repaired  361 slew and 0 capacitance violations
    [INFO FLW-1063] repaired  hold buffers 1.8% of 13126.5 um2 cell area, SLVT 15.4% of 87911 cells
    [INFO FLW-1068] 795 cells added or resized, 555 swapped in place

On the route, setup at SS is 137 ps worse than on sel-13's global route
(-62.3 ps), against 37 ps for sel-4 and 115 ps for sel-1. The round's
reroute, result and sign-off are in section 11.

11 Estimates against the extraction of sel-13r
==============================================

Setup at SS on sel-13r's route is 137 ps worse than on its own global
route. The gap was read in OpenSTA sessions on the saved databases, one
corner a session, with the SPEF of the repair stage's extraction read
before the SDC as the stage reads it (-199.1 ps, the stage's own figure);
the global-route estimate is the flow's own (flow/hbu_top/parasitics.tcl,
then the kit's per-layer values). Per net, the estimate and the extraction
were compared on the same database (flow/rc/net_rc.tcl for the routed
lengths and extracted values).

===============================================  ==============  ==============
Figure on sel-13r's database                     Estimate        Extraction
===============================================  ==============  ==============
signal wire length                               1,863,729 um    1,777,712 um
signal wire capacitance                          317,144 fF      343,485 fF
same, nets over 100 um (6,752)                   ratio 1.00      1.12 of the estimate
nets over the 320 ps slew limit                  60              291
worst setup at SS                                -62.3 ps        -199.1 ps
===============================================  ==============  ==============

The routed lengths match the global routes, so the gap is not in the
routes' shape. It has three parts, read on the worst path to a bank
(dsp0_delta[181] to bank 4, -12.4 ps estimated, -199.1 ps extracted):

- Capacitance per micron: fitted over the routed signal nets, M3 to M7 hold
  10 to 21% more than the kit's values (M6 0.210 against 0.176 fF/um, M7
  0.165 against 0.147), and the lane trunks on M7 beside the column, between
  parallel trunks, about 0.23 fF/um.
- Weak repeaters on long trunks: the path's five repeaters are BUFx2 to
  BUFx5 cells driving 25 to 54 fF, at estimated slews of 98 to 252 ps that
  the Liberty limit of 320 ps lets pass, and 114 to 364 ps extracted. The
  slews' ratio of extraction to estimate has a median of 1.05 to 1.09 and a
  90th percentile of 1.28 to 1.34 for estimates over 100 ps; the 291 nets
  over the limit on extraction were estimated at 246 ps (10th percentile) to
  319 ps.
- Placement: dsp0_delta[181] drives the inner banks on both sides of the
  column and the outer lane registers, but the placer put it at x = 238 um,
  west of bank 2's pin, so that the run to bank 4's pin at x = 565 um is
  327 um, with one long-wire repeater in the north strip at y = 202 um.
  Across sel-13r, 64 of the 256 dsp0_delta bits lie west of x = 300 um and
  64 east of x = 530 um; the strips in the middle of the die hold 1,563
  long-wire repeaters, none of which the global placer put there.

With the per-layer values fitted to the extraction (flow/hbu_top/layer_rc.tcl,
written by flow/rc/fit_layer_rc.py), the same global route reads -85.7 ps
instead of -62.3 ps, and the bank 4 path -75.3 ps instead of -12.4 ps,
with the clock arrivals within 6 ps (launch) and 31 ps (capture) of the
extraction's. The fitted values and a slew target 25% under the Liberty
limit in the repairs before the route (SLEW_MARGIN) are the flow change
of run sel-17.

The repair stage's first round on sel-13r (run sel-13e) ended as follows
(flow/hbu_top/route_eco.tcl at commit 55b99f9, 12 threads).

::

    [INFO FLW-1069] 19244 nets to route again, 17715 of them near new cells and 0 with a non-default rule
    [WARNING FLW-1079] 1 routing violations left; 2 nets named by them routed again without their wires (retry 1)
    [WARNING FLW-1079] 1 routing violations left; 2 nets named by them routed again without their wires (retry 2)
    [INFO FLW-1061] rerouted  setup SS   -231.1 ps, TNS  -101476.0 ps   hold FF   -18.9 ps, TNS     -49.8 ps
    [INFO FLW-1062] rerouted  488 slew and 0 capacitance violations
    [INFO FLW-1063] rerouted  hold buffers 1.8% of 13126.5 um2 cell area, SLVT 15.4% of 87911 cells
    [INFO FLW-1078] round 1 kept (setup SS -32.0 ps, TNS -5.1%, hold FF -18.9 ps against -28.2 ps, 1 routing violations); last round

The reroute fell from 106,526 violations to 1 in 24 passes and kept that
one through both retries: a short on M4 between net36057 and
readback_pair1_4 at x = 217.3 um, y = 101.4 um, in the spine beside the
west inner pair. Bank 5's edge marker of sel-13r is gone. Setup at SS is
32 ps worse than on the route before the repairs, though the repairs had
read -147.1 ps. The rerouted nets are not longer (7,381 nets changed
length, 476,633 um against 485,534 um before); the repairs were judged on
placement estimates of every net that they touched, which read faster
than the routes those nets keep. On the worst path (dsp0_delta[185] into
bank 5, -189.1 ps on the route, -231.1 ps after the round) two repeaters
were resized from SLVT to bigger LVT cells (BUFx5 SLVT to BUFx6f LVT,
BUFx3 SLVT to BUFx4f LVT) by the slew repair, and the second of them
alone lost 49 ps on its unchanged 32 fF load. Over the round, 1,427 cells
went to SLVT and 23 left it.

The final stage and ``signoff run`` on the round's result (run
sel-13e-signoff, runs/sel-13e-signoff.txt) give the unit's best sign-off
so far. Routing, DRC and LVS are clean (the router's last marker does not
stand in the GDS), the sign-off's clock checks pass, and the setup misses
at TT and FF of sel-1e2 are gone. What fails:

==========================================  ==================  ==================
Check                                       sel-13e             sel-1e2
==========================================  ==================  ==================
setup at SS                                 -231.1 ps, 2,131    -314.6 ps, 2,345
                                            endpoints, TNS      endpoints, TNS
                                            -101.7 ns           -117.4 ns
setup at TT and FF                          met                 -132.7, -44.4 ps
readback outputs at SS                      -86.6 ps (23)       -173.8 ps (4)
hold at FF, scan input                      -28.7 ps            -1.0 ps
removal in shift at SS, core_rst_n          -80.1 ps            met
pins over the slew limit at SS              481                 1,251
pins over a capacitance limit               0                   1
==========================================  ==================  ==================

The levels check fails because the bank's GDS in that build folder was
not judged by a sign-off run there, and the record check on figures that
moved since the release. The ir check passed at 0.794% against 1.5%, but
that figure is not a result: without the bank's own sign-off run the eight
banks carried no power (the record check reads power_mw 17.902 against
207.55, about 9% of the unit's power), and the drop is computed from that
power. The same grid with the banks' power read 1.343% in run sel-1e2. The flat clock check on the sign-off's SS
extraction (tests/clock/run.sh) reads core_clk insertion 613.8 ps, skew
135.1 ps, ctl_clk 441.0 ps and R0 against MX 35.2 ps, against 568.6,
80.6, 416.6 and 4.0 ps on sel-13's global route: the global-route estimate
of the clock is optimistic by about 45 ps of insertion on this layout.

12 Fitted wire values and slew target (sel-17)
==============================================

Run sel-17 is sel-13's flow and netlist built again from the floorplan
with two changes that section 11 argues for:

- flow/hbu_top/parasitics.tcl sources flow/hbu_top/layer_rc.tcl, the
  per-layer resistance and capacitance of M2 to M7, the vias and the
  placement estimate fitted to sel-13r's extraction by
  flow/rc/fit_layer_rc.py (from the CSV of flow/rc/net_rc.tcl, 53,178
  routed signal nets, fitted total 0.989 of the extracted one);
- the slew repairs before the route (the placement repair, the tree stage
  and the repairs on the global route) aim 25% under the Liberty limit
  (SLEW_MARGIN = 25), from the ratio of extracted to estimated slew above.

On sel-13's own global route, the fitted values alone read -85.7 ps
instead of -62.3 ps, so the figures below are on a harder scale than
sel-13's.

================================  =============  =============
Figure at global route            sel-13         sel-17
================================  =============  =============
overflow                          470            564
setup at SS before the repairs    -497.5 ps      -649.2 ps
setup at SS after the repairs     -62.3 ps       -86.1 ps
TNS at SS after the repairs       -9.0 ns        -5.4 ns
hold at FF after the repairs      -15.8 ps       -10.2 ps
pins over the slew limit          22             2
core_clk insertion, skew          568.6, 80.6    596.7, 82.7
ctl_clk insertion                 416.6 ps       467.2 ps
R0 against MX                     4.0 ps         5.6 ps
================================  =============  =============

Sel-13's figures in the table are on the kit's values and sel-17's on
the fitted ones. The slew target added about 1,100 repeaters before the
tree (3,569 against 2,460). On the fitted values the clock estimate fails
core_clk insertion (596.7 against 590 ps) and ctl_clk (467.2 against 420
ps); the fit is over signal nets, and the clock's M6 trunks, routed first
with wider spacing, extract at about the kit's M6 capacitance (0.174
fF/um over 2,244 clock nets against 0.210 for signals), so the clock
estimate on the fitted M6 value is pessimistic there.

Run sel-18 is sel-17's flow with the dispatch's inner lane registers
(dsp0 and dsp1 delta, op and line, 528 registers) held before global
placement halfway between their two inner pins, in the spine rows
(runs/hbu_top-lanes-1.patch, against flow/hbu_top/anchors.tcl), since the
worst routed path of sel-13r and sel-13e starts at such a register 200 um
from the column. Its global route leaves 8,178 gcell edges over capacity
(sel-17: 564), and before the repairs reads -740.6 ps at SS and -218.1 ps
at FF (sel-17: -649.2 and -79.0 ps): the registers fill the spine mouths
that the placement plan keeps thin, and the lanes' fan-in follows them.
The run was stopped in the repairs on its global route and the change
was not adopted.

Sel-17's repaired global route was detail-routed as sel-13r was (run
sel-17r, 12 threads, uncapped). Its violation counts after passes 0 to 16
were 105,288, 39,179, 36,431, 10,259, 5,256, 3,752, 2,891, 2,307, 1,863,
1,617, 1,023, 588, 420, 275, 243, 214 and 166, against sel-13r's 3 after
pass 16, with passes of 7 to 16 minutes. It was stopped in pass 17 after
about three hours, before the session's end, so sel-17 has no routed,
extracted or signed-off figure, and whether the fitted values and the
slew target narrow the gap between the global route and the extraction is
not shown.

Both changes of sel-17 are in the flow since commit b842e7b. The fitted
values are regenerated by running flow/rc/net_rc.tcl on a routed top and
the SPEF of its repair stage's extraction, and flow/rc/fit_layer_rc.py on
its CSV; sel-13r's CSV is not kept in the repository.

13 Not run
==========

No detailed route, repair or sign-off of sel-5, sel-6, sel-7 or sel-7g. The placement
differs between runs (overflow 292 against 527 with the same flow), so a
class's figure moves by up to 300 ps from run to run, as the reset class
shows. The logs are those of the runs' global-route stage and of OpenSTA
sessions on the saved databases.
