=====================================================
hbu_top: spine congestion at global route
=====================================================

1 Cause
=======

Global routing of the first placed top overflowed on 182,586 gcell edges
(M6 120,632, M4 51,216, M2 9,993), all horizontal. The overflow lay in two
bands about 15 to 25 um north and south of the spine, from x = 150 to
650 um, where the wires along the spine spill over the banks onto M6, the
only horizontal layer that the bank abstract leaves free.

The demand across a vertical cut through the spine was counted from the
placed netlist (nets whose pins lie on both sides of the cut). West and
east of the centre column about 850 nets run along the spine:

==========================================  ======
Group                                       Wires
==========================================  ======
two dispatch lanes, 2 x 264 bits            528
readback data of one side                   256
bank control, resets and credits            29
bank scan chains from the east-end pins     up to 64
==========================================  ======

A spine of 56 rows (15.12 um) offers about 320 M4 and 240 M6 tracks at
the 0.048 and 0.064 um pitches of the technology LEF, less the M6 straps
and the router's 25% reserve, about 400 in all, while the window and
dispatch logic around the column use the same layers for their own nets.

Synthesis also merged the eight banks' readback words in one OR tree per
bit (an OR4 of banks 0 to 3 into an OR5 with banks 4 to 7), which the
placer kept near the beat buffer. The four east banks' outputs therefore
ran separately to one gate at the column, 1,024 wires east of it.

2 Fix
=====

* The spine is 112 rows (30.24 um) high. With the bank outline of
  189.972 x 81.540 um the die becomes 830.088 x 204.120 um, a ratio of
  4.07, close to the 4:1 outline (the banks of the first plan were
  90.18 um high). The spine then holds about 630 M4 and 430 M6 tracks
  after the straps, enough for the 850 wires within its own height.
* The readback OR is rebuilt after global placement as a chain: one OR2 per
  outer pair and one OR3 per inner pair, each placed on the spine between
  the pins of its two banks (the north and south pins of a pair lie at one
  x), and one OR2 in the column. Only 256 readback wires then run on each
  side. The OR is associative, so the function is unchanged.
* The readback pins span 58.5 um east of the clock pin instead of 118.5 um,
  which keeps the response multiplexer and its select tree compact.

The M6 and M7 straps were left as they are: after the fix M6 is 17% used
and M7 8%, and the static IR drop was not run again.

3 Results
=========

The table compares global routing of the placed design before and after,
both with 30 congestion iterations and a 25% reserve on M2 to M7.

===========================  ===============  ===============
Figure                       Before           After
===========================  ===============  ===============
die (um)                     830.088 x 189.0  830.088 x 204.12
spine (rows)                 56               112
total overflow               3,762            32
M2 / M4 / M6 overflow        249 / 384 / 3061 13 / 14 / 5
M6 usage                     33.76%           16.96%
M7 usage                     18.87%           8.09%
===========================  ===============  ===============

The before run is the placement of the place record, at the current bank
outline. The first top's figure of 182,586 came from only two congestion
iterations on the earlier, taller outline. The tool's own lines after the
fix:

::

    M2    1216715   522305   42.93%   1 / 0 / 13
    M4    1197173   502063   41.94%   1 / 0 / 14
    M6    1809303   306774   16.96%   1 / 0 /  5
    Total 9880766  2321946   23.50%   3 / 0 / 32

The timing figures of this run in the run table are those of its
placement, because the ideal-clock timing on global-route parasitics used
bank views that still lacked the bank's clock tree. The 32 remaining
overflows are single gcells at the edges of the centre
column (x = 379, 438 and 455 um), where the window and dispatch cells are
densest.

4 Open points
=============

Global routing was judged on the placed design, before the clock tree. The
design was not routed in detail. The IR drop of the unchanged grid was not
run on the new outline.
