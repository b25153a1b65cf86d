=====================================================
hbu_top: placement after the AXI ready fix
=====================================================

1 Cause
=======

The first placed top missed setup at SS by 385 ps on the three AXI ready
outputs (``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``). They
were gated by the synchronized core reset, a ``core_clk`` register that
could change one core cycle before the ``ctl_clk`` capture, so the path had
one core period instead of the 1.0 ns output budget against ``ctl_clk``.
Every other endpoint of that run was within 18.7 ps.

2 Fix
=====

The RTL now changes the core reset only at ``ctl_clk`` edges and keeps a
``ctl_clk`` copy of it, which gates the AXI ready outputs. The top was
synthesized again from that RTL and placed with the flow settings of the
first run. The bank views were written again from a copy of the placed bank,
whose outline is now 189.972 x 81.540 um, so the die derived from it is
830.088 x 189.000 um (the first run had 206.280 um with the earlier bank
height of 90.18 um).

The tool's own lines at the end of placement (setup repair, then
legalization):

::

    final |  2 | 1427 | 55 | 20 | 79 | +0.0% | -46.524 | -7080.9 | -636.3 | 54 | rb_data[253]
    tns max -853.38
    wns max -50.63

The AXI ready outputs no longer appear among the failing endpoints. The
worst path now runs from the beat register ``rb_beat[1]`` through the
select buffer tree of the 256-bit response multiplexer to ``rb_data[253]``:

::

    59.5   rb_beat[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    ...    13 buffers of the select tree, 375 ps
    519.9  output386/Y (BUFx6f_ASAP7_75t_SL)
    470.0  data required time (500 ps output budget, 30 ps uncertainty)
    -50.6  slack (VIOLATED)

3 Results
=========

The table compares the first placed run with this one, at SS with ideal
clocks and placement parasitics.

=========================  ================  ================
Figure                     First run         After the fix
=========================  ================  ================
die (um)                   830.088 x 206.28  830.088 x 189.00
cells at placement         60,563            63,224
flops (scan, kept)         7,569             7,882 + 4
clock gates                26                27
cell area (um2)            (not kept)        8,930
setup WNS (ps)             -385              -50.6
setup TNS (ps)             (not kept)        -853.4
hold WNS, ideal (ps)       (not kept)        +40.2
failing endpoints          3 AXI ready       75 ``rb_data``, ``rb_req_ready``, ``in_ready``
=========================  ================  ================

The early sign-off run on this database (``signoff run --early``) gave
SIGNOFF PARTIAL with lock, placement (taps), constrained, exceptions and sdc
passing.

4 Open points
=============

The WNS is 0.6 ps beyond the 50 ps allowed at this stage. The remaining
misses are the response multiplexer outputs, where one select register fans
out to 256 multiplexers spread under 118 um of readback pins, and two ready
outputs gated by the core reset register. The next run places the readback
pins over 58.5 um. A registered or duplicated select in the RTL would remove
the fan-out from the output budget. The bank views come from the placed bank
with ideal clocks, so the bank's internal clock latency is not yet in them,
and the bank's ``scan_in`` pins are no timing endpoints in that view. Hold was
read with ideal clocks only.
