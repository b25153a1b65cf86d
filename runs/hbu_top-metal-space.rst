.. ============================================================================
.. hbu_top-metal-space.rst  Minimum metal spacing over the whole die
.. ============================================================================

===============================================
Minimum metal spacing over the whole die
===============================================

1 Cause
=======

On ASAP7 the drc check of the sign-off command runs the flow's KLayout
deck. In that deck the rules M1.S.1, M2.S.1 and M3.S.1 (18 nm) keep only
the markers that touch no edge of 36 nm or less, and the rules for short
edges (M1.S.2 to M1.S.5 and their M2 and M3 twins) keep or drop their
markers by the lengths of the edges they touch, so whether a gap under 18
nm at a line end or a short jog is reported depends on the edges around
it, not on the gap. On a die of over 36 windows of 10 um the check also
reads only 36 windows or a fifth of them, so the unit's die (830 x 204 um)
is read in part. These are limits of the command, listed in
signoff/pending under metal_space.

2 Check
=======

``make space-check`` (tests/space) runs its own KLayout script on the
final GDS of the bank and of the unit. Every routing metal is held to the
smallest spacing that the kit's design rule manual allows on it, its rule
S.1, given in the table below. Every pair of edges closer than that fails,
between two shapes or inside one, in any direction and at any edge
length. Drawn metal and the pin datatypes 251 and 16 are merged first.
The whole die is read in hierarchical mode, and each marker is written in
the top cell's frame and traced to the cells whose shapes form it (the
top cell's name for routed wires). The larger spacings that the manual
asks of short edges and line ends are not checked.

The layers are listed below.

=======  ==========  ==============
Layer    GDS layer   Minimum (nm)
=======  ==========  ==============
M1       19          18
M2       20          18
M3       30          18
M4, M5   40, 50      24
M6, M7   60, 70      32
M8, M9   80, 90      40
=======  ==========  ==============

The check fails on a missing GDS, on a KLayout error, on a layout with no
M1, M2 or M3 shape, and on a report that lacks one of the nine rules.
``tests/space/selftest.sh``, a step of ``make ci``, draws a bad and a good
layout and runs the check on both. The bad one holds M1 line ends 14 nm
apart, two 30 nm M3 stubs 16 nm apart side by side, an M3 notch of 12 nm,
M5 corners 17 nm apart, M2 boxes of two placed copies of a cell 14 nm
apart and an M1 gap of 14 nm inside a cell placed twice. The check fails
it with exactly those eight markers (the corner gives one for each pair
of edges, the cell placed twice one for each copy). The good layout has
the same shapes at exactly each layer's minimum and passes, and the
missing and the empty layouts fail.

3 Runs
======

Run space-1 is the check on the bank of ``make bank-flow`` from an empty
build folder at commit 70061cc: 0 markers on all nine layers, in 38 s on
4 threads. The bank's detailed route ended with no router violation, and
its sign-off on the same GDS passed (run bank-signoff-20). The flow's
example design gcd on asap7, built with the stock flow, also gave 0
markers, so the check flags none of the kit's cells as they are placed
there.

The unit has no finished layout of the committed flow at this commit. Run
spc-1 is ``make top-grt`` and ``make top-grt-repair`` from an empty build
folder at the same commit. Its global route left 303 gcell edges over
capacity (M2 75, M4 98, M5 1, M6 127, M7 2) in 48 minutes. Its repairs on
the global route took 99 minutes and ended at setup -109.0 ps at SS (TNS
-8,421.9 ps) and +79.0 ps at FF, hold -36.1 ps at FF, on global-route
parasitics. The slew repair inserted 4,896 buffers on 2,617 nets and
resized 662 cells, the setup repair inserted 380 buffers, and the hold
repair 190. Its detailed route was run for one pass only (spr-3, below).
The trials spr-1 and spr-2 route spc-1's global route directly, without
those repairs, so their timing is that of the unrepaired global route
(setup -607.7 ps at SS and hold -36.2 ps at FF on global-route parasitics,
the repair stage's first report), and only their wiring is judged here.

- Run spr-1 routes it with the flow's cap (passes 0 to 4, no antenna
  rounds) on 10 threads, then runs the flow's fill, final stage and GDS
  merge.
- Run spr-2 runs the router again on spr-1's capped route, before fill,
  with the flow's router arguments and up to 64 passes on 8 threads, then
  the same fill, final stage and merge.
- Run spr-3 is the flow's route of spc-1's repaired global route, as the
  chain would run it, stopped after its first pass (10 threads) for the
  count.

The table gives the router's count at the end of each pass (DRT-0199),
with those of run rbp-1, whose route started from the repaired global
route of the flow of commit 333b5c6 and whose counts were read off its
log while it ran.

=====  ============  ============  ============  ============
Pass   rbp-1         spr-3         spr-1         spr-2
=====  ============  ============  ============  ============
0      103,447       99,647        57,657        21
1      37,705        \-            7,684         21
2      35,852        \-            6,717         21
3      \-            \-            213           1
4      \-            \-            21            1
5      \-            \-            \-            0
=====  ============  ============  ============  ============

spr-3's first pass took 25 minutes against spr-1's 14 on the same
thread count and left 1.7 times as many violations.

spr-1 took 44 minutes and left 21 router markers (15 end-of-line
keep-outs, 2 end-of-line spacings, 2 metal spacings and 2 shorts, on M2
to M4 in the spine). spr-2 took 24 minutes more and left none. The check
reads as follows on their GDS (5.3 minutes on 4 threads for spr-1).

=====================  ==========  ==========
Figure                 spr-1       spr-2
=====================  ==========  ==========
router markers         21          0
M1.S.1 markers         0           0
M2.S.1 markers         1           0
M3.S.1 markers         2           0
M4.S.1 to M9.S.1       0           0
=====================  ==========  ==========

Each of spr-1's three markers lies on one of the router's two metal
spacing markers (M2 at x 531.788, y 106.488 um, a V1 landing against a
routed wire; M3 at x 319.995, y 99.06 um, a V2 landing against a routed
wire), as a script outside the repository found by comparing both
reports to within 0.05 um. So
on this layout the gaps under the minimum spacing are the violations that
the capped route leaves, the router sees every one of them, and they go
once the route converges. The layout picture of spr-2 is
runs/hbu_top-spr-2-final.png (M4, M6 and M7 shown).

4 Cause on the unit
===================

At commit 70061cc the flow capped the unit's detailed route at five
passes, and the route started from the repaired global route, so it
ended with the router violations that were left then, and the GDS
carried them. On the repaired global route the first pass left 1.7 times
as many violations as on the unrepaired one (spr-3 against spr-1),
rbp-1's passes 1 and 2 left about five times as many as spr-1's, and the
uncapped route of rst-2 stood at 1,034 after 13 passes and nearly five
hours. The cause found was the incremental global route of the repairs:
on its guides the first pass had 7,482 shorts on M6, most of their
markers on nets that the resizer made, and the guides held less wire on
the upper layers than the first global route's. Commit 7ea0ad8 routes the repaired database
globally again from the start and takes the cap off the detailed route;
the route of layout fdr-1 then ended clean after six passes, and
``make space-check`` found no marker on its GDS nor on that of pbf-1, the
layout with the port buffers (runs/hbu_top-reroute.rst).

5 Not run
=========

spr-1 and spr-2 had no sign-off run and no timing report of their own.
The unit's check on a layout of the committed flow is in
runs/hbu_top-reroute.rst (runs space-2 and space-3).
