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
4 threads. The flow's example design gcd on asap7, built with the stock
flow, also gave 0 markers, so the check flags none of the kit's cells as
they are placed there.

4 Not run
=========

The unit has no finished layout at this commit, so the check has not run
on it (signoff/pending, top_metal_space).
