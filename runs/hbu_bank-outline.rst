=====================================================
hbu_bank: outline from the placed cell area
=====================================================

1 Cause
=======

The first placed bank used the planned outline of 3,518 sites by 334 rows
(189.97 x 90.18 um). The plan sized it from 23,000 cells at 0.12 um2 each,
but the synthesized bank has 12,508 cells of 1,866 um2 after placement, so
the placement utilization (cells, taps and macros over the core) was 47.8%
against the required starting figure of 53%. The same run missed setup at
SS on the lane select, which fans out from ``dsp_valid[0]`` to every delta
bit across the full width.

::

    wns max -38.41
    tns max -966.68
        44   30.9   47.5   47.7  652.0 v input535/Y (BUFx12_ASAP7_75t_R)
        89   50.8   27.7   71.1  775.6 v place2786/Y (BUFx24_ASAP7_75t_L)
         1    0.6   16.8  109.5  885.2 v _17072_/Y (AND2x2_ASAP7_75t_R)

2 Derivation
============

The width stays at 3,518 sites, because the macro row and its two
read-register channels need it. The first and last rows stay empty, so the
core holds two rows fewer than the outline. The taps scale with the rows
(0.17 um2 per core row). With the areas of the placed bank, the utilization
at n core rows of 51.29 um2 each is shown below.

==========================================  ==============
Item                                        Value
==========================================  ==============
standard cells at placement (12,508)        1,866.2 um2
macros, 4 x 33.25 x 46.80 um                6,224.4 um2
taps per core row                           0.169 um2
core row, 3,518 sites x 0.27 um             51.29 um2
core rows for 53%                           299.5
core rows chosen                            300
outline rows (even)                         302
outline                                     189.972 x 81.540 um
core                                        189.972 x 81.000 um
==========================================  ==============

The rows for 53% follow from 8,090.6 / (0.53 x 51.29 - 0.169), where 8,090.6
um2 holds the cells and macros.

The outline is set in the bank's flow settings (``DIE_AREA`` and
``CORE_AREA``). The macro row, pin plan, straps and the top's bank grid are
derived from it by query.

3 Result
========

The placed bank with the new outline was read back for the table below.
Timing is at placement with ideal clocks, both corners loaded.

==============================  ============  ============
Figure                          334 rows      302 rows
==============================  ============  ============
core area (um2)                 17,029.1      15,387.7
cells (um2)                     1,866.2       1,868.5
taps                            1,922         1,746
utilization                     47.8%         52.9%
setup WNS at SS (ps)            -38.4         +14.7
setup TNS at SS (ps)            -966.7        0.0
==============================  ============  ============

The lane select now meets setup at placement. Its tree is still built by
the placer's repair (two levels, 43 and 73 loads), and the resizer's setup
repair after resizing found nothing below its 10 ps margin. The path gets
timing repair again after the clock tree, against the port budget counted
from the flops' mean arrival.

::

    entry_delta[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  922.6  907.9   14.7 (MET)
        43   37.7   69.2   49.0  652.5 ^ input535/Y (BUFx8_ASAP7_75t_L)
        73   42.5  120.2   76.2  728.7 ^ place2864/Y (BUFx5_ASAP7_75t_L)

4 Not checked
=============

The plan's bank and die tables still give the old outline, and the top's
die is derived from the bank's settings, so it shrinks by 17.28 um in height
with this change.
