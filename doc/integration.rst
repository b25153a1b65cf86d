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
edge. It holds eight hbu_bank partitions with 32 fakeram7_64x256 macros. Its
first synthesis gave 11,922 cells in each bank and 60,563 in the top, 155,939
in all (plan, section 7), and the final databases of release 1.0 hold
191,532 placed cells, 74,444 in the top and 14,636 in each bank (run
rel-2). These figures replace the planned 23,000 per bank and
20,000 in the top, which split the unit wrongly between its levels while the
unit as placed is on the 200,000 cells of the requirements. Signals route on
M1 to M7. M8 and M9 carry only power, and the unit's M9 is where it is fed.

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

3.1 Measured latency per bank instance
--------------------------------------

The figures in this section were measured on the layout of release 1.0 (run
rel-2, commit 146b87f). Its detailed route is capped at three passes and the
unit is not signed off, so the figures describe this layout only. They were
read flat, with the unit's extracted parasitics and the bank's extracted
parasitics on each of the eight instances, in one session for each corner
(``tests/clock/instances.sh``). Every latency is counted from the unit's
``core_clk`` pin with nominal delays. The 5% late derate of sign-off scales
each of them by 1.05. The kit has one set of extraction rules, so the two
corners differ only in their cell libraries. A bank's clock port has no
arrival of its own in a flat netlist, so it is read at the input of the
bank's clock port buffer, which is less than 1 fF of wire behind the pin.

The latency of each bank instance is given below. Each instance has 2,460
flops and 4 SRAM clock pins, and its skew is the spread over its flops.

======  ========  ===========  ====  =========  =========  =========  =========  ========  ========
Corner  Instance  Orientation  Pair  Port (ps)  Flops min  Flops max  Flop skew  SRAM min  SRAM max
======  ========  ===========  ====  =========  =========  =========  =========  ========  ========
SS      u_bank0   MX           0     320.3      535.7      575.8      40.1       504.3     511.1
SS      u_bank1   R0           0     320.4      535.8      575.9      40.1       504.4     511.2
SS      u_bank2   MX           1     326.2      544.9      585.0      40.1       513.5     520.3
SS      u_bank3   R0           1     324.4      542.7      582.8      40.1       511.3     518.1
SS      u_bank4   MX           2     316.1      533.0      573.2      40.1       501.6     508.5
SS      u_bank5   R0           2     316.0      532.9      573.0      40.1       501.4     508.3
SS      u_bank6   MX           3     304.4      520.4      560.5      40.1       489.0     495.8
SS      u_bank7   R0           3     304.2      520.2      560.3      40.1       488.8     495.6
FF      u_bank0   MX           0     235.3      376.3      414.4      38.1       352.9     356.4
FF      u_bank1   R0           0     235.4      376.4      414.5      38.1       353.0     356.5
FF      u_bank2   MX           1     238.8      381.5      419.6      38.1       358.0     361.6
FF      u_bank3   R0           1     237.0      379.2      417.4      38.1       355.8     359.3
FF      u_bank4   MX           2     233.1      374.9      413.0      38.1       351.5     355.0
FF      u_bank5   R0           2     233.0      374.7      412.9      38.1       351.3     354.8
FF      u_bank6   MX           3     223.5      364.8      402.9      38.1       341.4     344.9
FF      u_bank7   R0           3     223.3      364.6      402.7      38.1       341.1     344.7
======  ========  ===========  ====  =========  =========  =========  =========  ========  ========

At SS every clock port lies above the target window of 263 to 277 ps, by
27.2 ps (``u_bank7``) to 49.2 ps (``u_bank2``). Behind the port, each
instance adds about 216 to 259 ps to its flops and 184 to 191 ps to its SRAM
clock pins, within 2 ps of the bank measured alone (section 6.3).

The difference between the R0 and the MX bank of each pair at the clock port
is given below, together with the largest difference between any R0 and any
MX instance.

===========================  =======  ========  =================  =================
Pair                         R0       MX        R0 - MX, SS (ps)   R0 - MX, FF (ps)
===========================  =======  ========  =================  =================
0                            u_bank1  u_bank0   0.1                0.1
1                            u_bank3  u_bank2   -1.8               -1.8
2                            u_bank5  u_bank4   -0.2               -0.2
3                            u_bank7  u_bank6   -0.2               -0.2
any R0 against any MX        all R0   all MX    22.0               15.6
===========================  =======  ========  =================  =================

The two banks of a pair agree within 1.8 ps at both corners. Pair 3 at the
east end is reached 15 to 22 ps earlier than the others at SS, so R0 against
MX over the unit is 22.0 ps against the 20 ps allowed.

The latency of the top's own registers is given below by clock.

========  ======  =========  ========  ========  =========  =========
Clock     Corner  Registers  Min (ps)  Max (ps)  Mean (ps)  Skew (ps)
========  ======  =========  ========  ========  =========  =========
core_clk  SS      8,053      482.1     633.4     540.0      151.3
ctl_clk   SS      102        379.6     382.2     380.7      2.5
core_clk  FF      8,053      272.6     416.4     330.8      143.9
ctl_clk   FF      102        241.5     243.9     242.5      2.5
========  ======  =========  ========  ========  =========  =========

The top's ``core_clk`` registers hold both ends of the unit's 27,765
``core_clk`` sinks, so the flat insertion is 633.4 ps and the flat skew
151.3 ps at SS (665.1 ps and 158.9 ps with the late derate, against 590 ps
and 100 ps). The ``ctl_clk`` registers stay within their 420 ps limit
(401.3 ps with the late derate).

None of the SDC files of either level sets ``set_max_transition
-clock_path``, in func or in shift, so the clock slew at every pin of the
tree is judged only by the slew check of the sign-off.

4 Resets
========

``core_rst_n`` and ``ctl_rst_n`` are active low, assert asynchronously and are
released inside the unit on clock edges. ``core_clk`` must run while either is
asserted. Each must be held low for at least 16 ``core_clk`` cycles, alone or
together, and either may be asserted and released in any order. At power-up
both are asserted together for at least 16 cycles with the clock running.

After ``core_rst_n`` rises the unit clears its counters, and ``in_ready`` and
``rb_req_ready`` rise 73 or 74 cycles later. After ``ctl_rst_n`` rises the AXI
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

6.1 Outline
-----------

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
IR share               1.0%
=====================  ==========================================================

6.2 Port budgets
----------------

Every bank input is captured by a flop behind its port buffer and every
output leaves from a flop. The bank's constraints give one budget for all
instances and both orientations, counted from the mean clock arrival at the
bank's registers. In func an input may arrive up to 0.60 ns and an output is
required up to 0.65 ns after that arrival, both with a lower bound of 0.00 ns.
In shift every port has 3.00 ns.

The inputs are listed below with the worst figures of their pins in the
bank's timing views of bank-final at commit 1064cf9. Setup and hold are
counted from the clock edge at the bank's ``core_clk`` pin and include the
bank's own tree.

==============================  =====  ============  ==========  =========  =========
Inputs                          Pins   Budget (ns)   Setup SS    Hold SS    Hold FF
==============================  =====  ============  ==========  =========  =========
``dsp_valid``                   2      0.00 to 0.60  85.8 ps     117.4 ps   103.1 ps
``dsp0_op``, ``dsp1_op``        4      0.00 to 0.60  -50.2 ps    128.7 ps   109.4 ps
``dsp0_line``, ``dsp1_line``    12     0.00 to 0.60  -15.4 ps    132.6 ps   109.1 ps
``dsp0_delta``, ``dsp1_delta``  512    0.00 to 0.60  -18.9 ps    141.8 ps   112.2 ps
``clr_start``                   1      0.00 to 0.60  -0.5 ps     108.0 ps   106.9 ps
``core_rst_n``                  1      0.00 to 0.60  30.9 ps     109.5 ps   107.4 ps
``scan_en``                     1      0.00 to 0.60  63.2 ps     167.4 ps   112.0 ps
``scan_in``                     4      0.00 to 0.60  -69.2 ps    148.9 ps   108.8 ps
==============================  =====  ============  ==========  =========  =========

The outputs are listed below in the same way, with the clock to output into
the 5 fF load of the bank's constraints.

==============================  =====  ============  ===================  ===================
Outputs                         Pins   Budget (ns)   Clock to output SS   Clock to output FF
==============================  =====  ============  ===================  ===================
``crd_return``                  1      0.00 to 0.65  at most 373.6 ps     at least 237.2 ps
``rdb_valid``                   1      0.00 to 0.65  at most 388.9 ps     at least 244.2 ps
``rdb_data``                    256    0.00 to 0.65  at most 427.4 ps     at least 196.8 ps
``clr_busy``                    1      0.00 to 0.65  at most 387.7 ps     at least 245.7 ps
``bank_idle``                   1      0.00 to 0.65  at most 363.1 ps     at least 232.6 ps
``scan_out``                    4      0.00 to 0.65  at most 428.5 ps     at least 195.7 ps
==============================  =====  ============  ===================  ===================

In func the top holds ``scan_en`` at 0 and cuts the bank chain ports, so
the scan rows are checked in shift only, against its 3.00 ns.

6.3 Clock
---------

The bank's clock targets are listed below, at SS without the late derate.
The first two rows bind the unit's tree at the clock port of every instance
in both orientations, and the other two the bank's own tree.

==================================  ==============  ==========================================
Item                                Target          Source
==================================  ==============  ==========================================
bank clock port, every instance     270 +- 7 ps     plan, section 4
R0 against MX at the clock port     at most 20 ps   requirements, budgets and clock targets
bank flops from the clock port      240 +- 15 ps    plan, section 4
SRAM clock pins from the port       200 +- 10 ps    plan, section 4
==================================  ==============  ==========================================

The insertion from the bank's clock port to its flops and SRAM clock pins
was measured on bank-final at commit 1064cf9, with the parasitics extracted
from its layout and one session for each corner, and is given below.
Minimum, maximum and mean are nominal, and the last two columns carry the
5% early and late derate of sign-off.

======  ===============  =====  ========  ========  ========  ========  ==========  ==========
Corner  Sinks            Pins   Min (ps)  Max (ps)  Mean      Spread    Early min   Late max
======  ===============  =====  ========  ========  ========  ========  ==========  ==========
SS      flops            2,460  216.3     256.5     230.4     40.1      194.6       269.3
SS      SRAM clock pins  4      184.9     191.7     188.2     6.8       171.5       201.3
FF      flops            2,460  141.0     179.1     153.1     38.1      127.9       188.1
FF      SRAM clock pins  4      117.6     121.1     119.3     3.5       109.5       127.2
======  ===============  =====  ========  ========  ========  ========  ==========  ==========

At SS the flops start 8.7 ps below and end 1.5 ps above their planned window
of 225 to 255 ps, and the SRAM clock pins start 5.1 ps below theirs of 190 to
210 ps. The SRAM clock pins lead the flops by 42.2 ps at the mean, against
the planned 40 ps.

On the unit's capped route of release 1.0 (run rel-2), the nominal arrival
at the bank clock ports at SS is 304.2 to 326.2 ps (319.4 to 342.5 ps with
the late derate), above the 276 to 291 ps that the target gives with the
same derate. The two banks of a pair agree within 1.8 ps, and R0 against MX
over the unit is 22.0 ps nominal, against the 20 ps allowed (section 3.1).

7 Hand-off views
================

``make handoff`` builds the views below in build/handoff, for the unit
(``hbu_top``) and for the bank abstract (``hbu_bank``), from the final
database of each level. The unit is not signed off, and its views come from
the capped route of release 1.0 (run rel-2, commit 146b87f). Timing figures rest on the kit's
abstract fakeram7_64x256 Liberty model and are estimates where an SRAM path
is involved.

=========================  ==========================================================
File                       Content
=========================  ==========================================================
LEVEL.gds                  full layout (the unit's includes the banks)
LEVEL.lef                  abstract: outline, pins, obstructions, supply pins
LEVEL.v                    netlist, the unit's with hbu_bank kept as a module
LEVEL_SS.lib, _TT, _FF     timing model of the boundary in func
LEVEL_SS.spef, _TT, _FF    extracted parasitics of the level's own nets
LEVEL_func.sdc, _shift     constraints of each mode, drivers and loads included
=========================  ==========================================================

Each Liberty corner is written in a session of its own from the func
constraints without drivers on any port, so that no driving cell is counted
into its arcs. The unit's Liberty has no arcs at ``s_axil_*`` and
``ctl_rst_n``, because the timing model relates every arc to a clock at a
port and these ports are timed against ``ctl_clk``, which is generated
inside the unit. They must be timed with the SDC and the budgets of section
2. The bank chain ports, ``scan_en`` and ``scan_mode`` have no arcs either,
since func holds or cuts them.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics, and the unit's leave the banks' nets to the
bank's. The SDC files are the flow's constraints written out at SS, in ps
and fF. Their port budgets name the register nearest the mean clock arrival
at SS as reference pin, which the flow chooses again at every corner. Read
on the final databases at SS, they give the same worst setup and hold slack
as the flow's constraints, at both levels and in both modes.
