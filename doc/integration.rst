.. ============================================================================
.. integration.rst  Notes for chip integration of the HBU
.. ============================================================================

=======================================================
HBU histogram atomic unit: integration notes
=======================================================

1 Unit
======

The HBU is one hard block per L2 slice, 830.088 x 204.120 um, placed between the
slice's data arrays on its north edge and the request crossbar on its south
edge. It holds eight hbu_bank partitions with 32 fakeram7_64x256 macros and
about 204,000 cells (planned). Signals route on M1 to M7. M8 and M9 carry only
power, and the unit's M9 is where it is fed.

2 Ports
=======

Every signal pin is on the south edge. The groups and their places are given
below. Port functions and timing are specified in the interface specification,
section 2.

=============================================  =====  ===========  ================
Group                                          Pins   Clock        Place
=============================================  =====  ===========  ================
``s_axil_*`` (AXI4-Lite slave)                 106    ``ctl_clk``  west end
``ctl_phase``                                  1      core_clk     west end
``core_clk``, ``core_rst_n``, ``ctl_rst_n``    3                   centre
``in_*`` (ingress)                             93     core_clk     middle third
``rb_*`` (readback)                            272    core_clk     middle third
``scan_*``                                     74     core_clk     east end
=============================================  =====  ===========  ================

The boundary is timed with the budgets below. Inputs are assumed driven by
BUFx2_ASAP7_75t_R (``core_clk`` by BUFx4_ASAP7_75t_R), and outputs load 5 fF.

====================================  ==============  ==============
Ports                                 Input (ns)      Output (ns)
====================================  ==============  ==============
``in_*``, ``rb_*``, ``ctl_phase``     0.00 to 0.45    0.00 to 0.50
``s_axil_*``                          0.00 to 1.00    0.00 to 1.00
``scan_*`` in func                    0.00 to 0.50    0.00 to 0.50
every port in shift                   0.00 to 3.00    0.00 to 3.00
====================================  ==============  ==============

3 Clocks
========

``core_clk`` enters at the centre of the south edge and is the unit's only
clock input. The unit's insertion from that pin is at most 590 ps to every
flop and SRAM clock pin, with at most 100 ps of skew, and its budget places
every sink between 453 and 532 ps at SS (476 to 559 ps with the 5% late
derate). The slice's tree should treat the pin as one sink with that latency.
The measured figures per bank instance replace the budget at hand-off.

``ctl_clk`` (500 MHz) is made inside the unit by a clock gate on
``core_clk``. The configuration master runs on ``core_clk`` and uses
``ctl_phase`` as its AXI clock enable: it samples and changes the
``s_axil_*`` signals only at edges where ``ctl_phase`` was high in the cycle
before. Its AXI paths are then two-cycle paths of ``core_clk``, which is what
the unit's 1.00 ns budgets against ``ctl_clk`` assume. In shift mode
``ctl_clk`` equals ``core_clk``.

4 Resets
========

``core_rst_n`` and ``ctl_rst_n`` are active low, assert asynchronously and are
released inside the unit on clock edges. ``core_clk`` must run while either is
asserted. Each must be held low for at least 16 ``core_clk`` cycles, alone or
together, and either may be asserted and released in any order. At power-up
both are asserted together for at least 16 cycles with the clock running.

After ``core_rst_n`` rises the unit clears its counters, and ``in_ready`` and
``rb_req_ready`` rise about 72 cycles later. After ``ctl_rst_n`` rises the AXI
ready outputs rise within four ``ctl_clk`` cycles. While either reset is in
effect the AXI ready outputs are low, and while the core reset is in effect
``in_ready`` and ``rb_req_ready`` are low. Neither reset alone stops
``ctl_clk`` or moves ``ctl_phase``. In test, ``scan_mode`` high passes both
reset inputs straight to the logic.

5 Power
=======

The unit is fed at points on M9 where the slice's bumps land. The power plan
assumes VDD and VSS feed points on a 50 um grid, alternating, about 34 per net
over the unit. A coarser pitch must be checked against the budget below
before integration.

The static IR-drop limit of 2.5% per rail, measured from the feed points, is
split as 1.0% inside each bank (from its M5 supply pins) and 1.5% in the top
(from the feed points to the bank pins). The estimate for the full unit is
about 147 mW, of which 96 mW is the 32 macros at 3 mW each.

6 Bank abstract
===============

The bank partition hbu_bank is hardened once and placed eight times, R0 in the
north row and MX in the south row, always with its ports toward the spine. Its
abstract is part of the hand-off, as listed below.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
outline                189.972 x 81.540 um (3,518 sites x 302 rows)
signal pins            802, all on the spine edge, on M5
routing                M1 to M5, obstructed in the LEF
supply pins            M5 straps, VDD and VSS
clock latency          flops 240 +- 15 ps and SRAM pins 200 +- 10 ps from the
                       port, port itself at 270 +- 7 ps in the unit
port budgets (func)    input 0.00 to 0.60 ns, output 0.00 to 0.65 ns, against
                       the mean clock arrival
IR share               1.0%
=====================  ==========================================================

7 Hand-off views
================

``make handoff`` builds the views below for the unit in build/handoff, and
``make bank-views`` those of the bank. Timing figures rest on the kit's
abstract fakeram7_64x256 Liberty model and are estimates where an SRAM path
is involved.

=========  ==============================================================
View       Content
=========  ==============================================================
GDS        full layout, macros included
LEF        abstract: outline, pins, obstructions, supply pins
Liberty    timing model of the boundary at the sign-off corners
netlist    Verilog, hbu_top with hbu_bank kept as a module
SPEF       extracted parasitics of each level
SDC        constraints for func and shift
=========  ==============================================================
