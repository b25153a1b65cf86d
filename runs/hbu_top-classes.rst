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

Each bank's clear-busy flag is now registered beside its pin before the OR
(rtl/hbu_top.sv, unit status), and the eight stage registers are held by
their pins before global placement. The change adds one cycle to both edges
of the flag as the ingress sees it. Its review is section 10 of the design
review, and the bound check ``clear_ready`` covers it.

6 Not run
=========

No detailed route, repair or sign-off of sel-5, sel-6, sel-7 or sel-7g. The placement
differs between runs (overflow 292 against 527 with the same flow), so a
class's figure moves by up to 300 ps from run to run, as the reset class
shows. The logs are those of the runs' global-route stage and of OpenSTA
sessions on the saved databases.
