=====================================================
hbu_bank: clock tree against the insertion budget
=====================================================

1 Cause
=======

The plan gives the bank's flops 240 +- 15 ps and its SRAM clock pins
200 +- 10 ps of insertion from the bank's clock port at SS. The first tree,
with LVT buffers and the wrapper's ICGx1 gates, reached the flops at a mean
of 271 ps, from 248 to 289 ps, which leaves no room to tune down. The tree
builder also puts every clock gate on a macro tree of its own, and each gate
drives a tree of up to 264 flops across the bank's width.

2 Trials
========

The tree was built alone on the same placement for each setting below, with
the SRAM clock pins taken off. Figures are flop insertion at SS without the
late derate.

=================================================  ===========================
Buffers and gates                                  Flops (ps)
=================================================  ===========================
LVT x4, x8, x12, ICGx1                             271.6 (247.0 to 287.5)
SLVT x4, x8, x12, ICGx1                            224.7 (213.6 to 241.6)
LVT x4, x8, x12, ICGx4                             262.6 (239.6 to 285.5)
SLVT x4, x8, x12, ICGx4 SLVT                       213.9 (202.4 to 227.8)
SLVT x4, x8, x12, x16f, ICGx4 SLVT                 185.6 (174.7 to 197.1)
=================================================  ===========================

Balancing options (``-balance_levels``, tighter or looser sink clusters)
changed the spread by less than 2 ps.

3 Tree as built
===============

The tree uses the last row, with the clock wires estimated on M5. After
the tree, buffers go in between the port and the tree root until the
flops are within half a buffer of 240 ps, and their sizes then centre the
flops' range. Each SRAM clock pin gets a leaf buffer beside it, hung on the
free (ungated) tree net that brings it nearest 200 ps, and sized last. The
SDC is then read again with the tree built, and setup and hold are
repaired at both corners with 10 ps margins.

::

    [INFO FLW-0961] tree         flops 183.7 (169.9 to 198.7) ps
    [INFO FLW-0964] g_macro\[0\].u_sram.u_macro clock on clknet_1_0__leaf_core_clk, 4.3 ps from target
    [INFO FLW-0961] final        flops 239.0 (226.7 to 252.4) ps, SRAM clock pins 200.7 (197.8 to 207.8) ps
    [INFO FLW-0961] repaired     flops 239.3 (226.6 to 252.5) ps, SRAM clock pins 201.6 (198.3 to 210.1) ps

The routed figures are in the sign-off record.

4 Not checked
=============

The tree's own spread at SS is 29 ps against the 30 ps window, so the
window holds with little margin, and an estimate that moves after routing
can break it. Trimming leaf buffer sizes toward the middle of the range did
not narrow it and was dropped. The SRAM window at the tree stage ends
0.1 ps above its limit.
