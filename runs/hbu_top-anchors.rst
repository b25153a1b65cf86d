.. ============================================================================
.. hbu_top-anchors.rst  Registers placed by the data flow
.. ============================================================================

=========================================
Registers placed by the data flow (sel-4)
=========================================

1 Cause
=======

On the sign-off of run sel-1e2 (runs/hbu_top-select.rst, section 8) the two
worst classes at SS are set by where the placer puts registers, not by
logic depth:

- ``banks_clr_busy`` and ``drained`` take one output of every bank. The
  placer put both beside the ingress state machine at the west end of the
  south edge (x = 203 and 259 um), and bank 1's ``clr_busy`` ran east to an
  OR5 at x = 531 um and back (about 950 um, -314.6 ps; ``bank_idle`` to
  ``drained`` -198.8 ps).
- The lanes into the outer pairs run about 400 um from the centre column in
  one cycle into a bank clock that arrives about 300 ps before the top's
  registers (369 endpoints, -297.5 ps to ``u_bank7/dsp1_line[2]``).

The plan's spine register of edge 8 (runs/hbu_top-spine-1.patch, review in
doc/design_review.rst, section 7) was tried in sel-2, where the placer put
the registers beside the banks, so the run from the column stayed in one
cycle.

2 Change
========

flow/hbu_top/anchors.tcl runs before global placement and holds a few
registers (FIRM) where the data flow puts them; flow/hbu_top/global_place.tcl
releases them for legalization. The two status registers stand at the
crossing of the spine and the centre column. The spine registers were tried
in two positions, each from synthesis (four threads up to the global
route). Run sel-4 is commit 7838fac; run sel-3 differs from it in the
position of the spine registers only.

- Run sel-3 set each at 60% of the run from the column to its bank pin,
  over the inner pair.
- Run sel-4 set each just past the channel between the inner and the outer
  pair, a fifth of the way from the channel to its bank pin, so that the
  lane into the register ends at the channel and the lane out of it covers
  the outer pair only.

Both runs held 1,060 spine registers (with their output inverters, 2,122
cells in all) and released every one after global placement (FLW-1093,
FLW-1094).

3 Global route
==============

The figures below are the global router's final report and OpenSTA on
global-route parasitics with the flow's SDC on the built tree (the same
script for all three runs).

===================================  ==================  ==================  ==================
Figure, global route                 sel-1               sel-3               sel-4
===================================  ==================  ==================  ==================
overflow (gcell edges)               422                 2,293               425
overflow on M6                       199                 1,635               166
wirelength                           1,848,449 um        1,941,087 um        1,872,104 um
setup at SS                          -486.3 ps           -594.9 ps           -386.4 ps
setup TNS at SS                      -208,459 ps         -259,078 ps         -209,476 ps
failing endpoints at SS              2,490               2,505               2,096
setup at FF                          -98.0 ps            -59.6 ps            +0.8 ps
hold at FF                           -15.8 ps            -4.1 ps             -32.6 ps
===================================  ==================  ==================  ==================

In sel-3 the lane into each register and the lane out of it ran side by
side over the inner pair, M6 overflowed and the window and readback classes
read worse on the detoured wires. In sel-4 the overflow is that of sel-1.
The classes that the change aims at moved as follows:

===========================================  ==================  ==================
Class at SS, global route                    sel-1               sel-4
===========================================  ==================  ==================
bank ``bank_idle`` to ``drained``            -486.3 ps           -154.6 ps
bank ``clr_busy`` to ``banks_clr_busy``      -395.8 ps           -138.6 ps
``crd_return`` to the selection copies       -444.0 ps           not failing
lanes into banks 6 and 7                     -314.4 ps           not failing
lanes into banks 0 and 1                     -285.5 ps           not failing
lanes into the spine registers               \-                  -169.4 ps
lanes into banks 4 and 5                     -164.6 ps           -154.3 ps
===========================================  ==================  ==================

The worst classes of sel-4 are the event counter ``count_updates`` from
the lane op register (-386.4 ps, 32 endpoints, a 32-bit ripple increment at
the west end after 270 ps of wire from the column; -127.2 ps in sel-1), the
synchronous reset from ``core_rst`` at the west end into the selection
copies, the readback data and the spine valid registers (-379.0 ps; -74.1 ps
in sel-1), and the age registers of the selection copies from ``exit_line``
(-375.9 ps). Hold at FF rose to -32.6 ps on scan hops into the window; the
repair stage repairs hold.

4 Route and repair stage
========================

The detailed route of sel-4 (12 threads, while the landing checks ran
beside it) ended clean in six passes: 55,489, 8,333, 6,897, 231, 7, 0
(52 minutes). The repair stage then ran in the chain's rounds (make
build/hbu_top/route_eco.odb; round 1 with the script of commit 8ce42d1,
whose round limit read three, the later rounds with that of 3c19532; the
repairs are the same). The figures are the stage's own FLW-1061 to FLW-1063
lines on its extraction.

===================================  ==================  ==================
Figure, repair stage's extraction    sel-1               sel-4
===================================  ==================  ==================
setup at SS, routed                  -601.0 ps           -423.5 ps
setup TNS at SS, routed              -281,145 ps         -230,281 ps
hold at FF, routed                   -21.2 ps            -26.5 ps
slew / capacitance pins, routed      \-                  2,160 / 11
round 1, after repairs, estimated    -211.3 ps           -347.3 ps
round 1, TNS estimated               \-                  -58,158 ps
round 1, hold at FF, estimated       \-                  -16.2 ps
round 1, nets routed again           \-                  27,148
===================================  ==================  ==================

Round 1 added 282 buffers for slew and capacitance, 22 for setup and 1,139
hold buffers (1.8% of 12,455 um2 of cell area; SLVT 12.8% of 87,132
cells), resized 827 cells and routed 27,148 nets again, 24,225 of them for
lying near new or moved cells. That reroute fell 90,989, 11,909, 7,302,
1,630, 886, 568, 385, 286, 263 and on to 2 violations after 22 passes (a
short and a spacing on M2 and M3 in the spine, x = 469 to 471 um, near
bank 5), and stayed at 2 through pass 53, whose stubborn-tile search ran
over 30 minutes. The stage was stopped there as not converging, so it
wrote no database, and sel-4 has no repaired, final or signed-off layout.
Hold buffers take 1.8% of the cell area after sel-4's first round against
1.6% after sel-1's.

Run sel-4e is the repair stage of commit c2f0138 run again from sel-4's
clean route: the reroute is capped at 24 passes and the nets named by the
markers left after them are routed again, at most twice. Its repairs are
the same as in the stopped round (same figures to the decimal). The
capped reroute took 89 minutes and ended at 2 violations: a spacing on M2
between ``net28116`` (a repeater net along y = 115.6 um that the router
took up to y = 125.6 um along bank 5's west edge) and the bank's
obstruction, and a short on M4 between ``net40148`` (a hold buffer's net
with eight loads between x = 466 and 479 um) and VDD at x = 471.3 um,
where a supply via stack leaves the M2 rail at y = 104.76 um. Both nets
were routed again from their guides twice (16 and 13 violations in the
first pass each time) and both markers came back at the same place, so
the cause is the guides, not the order of routing: a retry needs new
guides or a moved cell. The round was kept as the first round always is,
with 4 markers in the report (the M4 short is listed three times), so the
chain ran no second round.

===================================  ==================
Figure, repair stage's extraction    sel-4e
===================================  ==================
setup at SS, routed input            -423.5 ps
setup at SS, after repairs, est.     -347.3 ps
setup at SS, rerouted                -436.2 ps
setup TNS at SS, rerouted            -177,767 ps
hold at FF, rerouted                 -16.2 ps (TNS -35.3 ps)
slew / capacitance pins, rerouted    1,621 / 0
routing violations                   4 (2 places)
===================================  ==================

The reroute lost 89 ps against the repair's estimate and 12.7 ps against
its input, while its total improved by 23%. sel-1's first round lost 156 ps
against its estimate and gained 234 ps on its input. The nets that the round touched near the crossing of the
spine and the column come out of the router longer than the estimate, the
same cause as recorded for sel-1e2.

On the routed database (before any repair) the classes at SS, in OpenSTA
on the stage's extraction, are the window's fold registers into ``high``
(-423.5 ps), the event counter ``count_updates`` from the lane op register
(-417.2 ps, 32 endpoints), the core reset register's own enable loop and
its loads (-378.4 ps, -370.2 ps into the spine valid registers, -351.9 ps
into the selection copies), the age registers of the selection copies from
``exit_line`` (-362.2 ps, 139 endpoints) and the readback data from the
banks' ``rdb_valid`` (-324.1 ps, 256 endpoints). The bank status and
outer-lane classes are not among them.

5 Review
========

The placement was reviewed by a reviewer who had no part in it, on the
placement and tree of sel-4 (doc/design_review.rst, section 8). It found
one fault of coverage (the north banks' valid registers are not held, two
per side) and two risks (``drained`` into the AXI read data on ctl_clk at
+110.3 ps on placement estimates, and no check that the registers found are
spine registers). The script was corrected for the fault and the second
risk after sel-4 (it stops on a netlist without spine registers, tried on
sel-1's floorplan); no placement run has used the corrected script yet.

6 Core reset copies
==================

On sel-4's global route the synchronous core reset leads: ``core_rst`` is
one register beside the reset port at the west end, and its path through
eight buffers into ``u_dispatch.g_slice[1].u_select.care_state[175]`` in
the centre misses by 379.0 ps at SS; its own enable loop, over the same
net, by 377.2 ps. The RTL now holds the reset in 20
registers, each loaded exactly like ``core_rst`` and holding through its
own output: one for the ingress, the port gating, the window, the dispatch,
each of the four selection slices, the readback, the event counters, each
side's spine valid registers and each bank's reset stage. The change is
cycle-exact. All copies carry a keep attribute, because synthesis merges
equal registers: the existing ``port_rst`` had been merged into
``core_rst`` in every netlist so far. Synthesized, the top holds all 20
(9,953 flops against 9,934). The top testbench (12 runs) gives the same
figures as the unchanged RTL (latency 12 cycles, 4,000 and 2,022 atomics
per 1,000 cycles), the four-state reset check and the back-end unit
benches pass, and a bound check that every copy equals ``core_rst`` was
seen failing on two altered copies (one without its enable, one with a
wrong input). An induction proof that the copies stay equal passed on
hbu_clkrst; the whole-top equivalence was left undecided. The change was
first prepared as a patch and is in the RTL since it passed an independent
review (doc/design_review.rst, section 9). It has not been through a layout
yet, and its reset input and ``ctl_phase`` now
reach 20 registers.

7 Not run
=========

Run sel-3 was judged at the global route only. Run sel-4's repair stage
was stopped in its first round, so it has no final stage, sign-off or own
checks. No ``make signoff`` from an empty
build folder was run, and the bank was not built again (its RTL did not
change).
