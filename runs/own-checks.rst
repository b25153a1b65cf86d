.. ============================================================================
.. own-checks.rst  First runs of the project's own checks
.. ============================================================================

=====================================================
Own checks: first runs on the placed and tree stages
=====================================================

1 Runs
======

The four checks beside the sign-off command (``make own-checks``) were run on
the most advanced databases that existed: the bank after global routing
(``build/hbu_bank/grt.odb``, and ``place.odb`` for the first scan run) and
the top after clock tree synthesis (``build/hbu_top/cts.odb``). No level had
been extracted, so every timing figure below rests on wires estimated from
the placement and on the typical-only SRAM view, and is an estimate.

The results are listed below.

===============  ==============================  ======  ====================================================
Check            Databases                       Result  Cause
===============  ==============================  ======  ====================================================
scan-check       bank place, top place           FAIL    bank passes, the unit netlist does not compile
scan-check       bank grt, top cts               FAIL    bank passes, the unit netlist does not compile
clock-check      bank grt, top cts               FAIL    core_clk skew 129.2 ps, ctl_clk insertion 468.0 ps
flat-timing      none                            FAIL    no final netlists and no extracted SPEF
figures-check    bank grt, top cts               PASS    SLVT 16.1%, hold cells 5.5% of cell area
===============  ==============================  ======  ====================================================

2 Scan shift
============

The trace finds every chain from its ``scan_in`` port and counts flops and
inversions, passing through each bank instance by the bank's own trace. Every
scan flop lies on a chain at both levels.

::

    chain  0    615 flops  inversion 1    129 bits  flushed
    ...
    SCAN PASS: 4 chains, longest 615 flops, 743 shift cycles

The unit's trace gives chains 0 to 3 of 1,970, 1,971, 1,970 and 1,971 flops
(inversion 0, 1, 0, 1) and chains 4 to 35 of 615 flops each through the eight
banks. The unit netlist then stops Icarus, because 617 buffers of the scan
enable tree carry the name of the net they drive (``scan_enable_leaf_*``,
``scan_enable_branch_*``, ``scan_enable_trunk_*``). Verilog gives nets and
instances one name space, so any simulator or LVS netlist reader will refuse
it::

    hbu_top.v:294389: error: 'scan_enable_branch_0' has already been declared in this scope.
    SCAN FAIL: unit simulation does not build

The same names break the estimated SPEF, whose internal nodes
(``scan_enable_trunk_6:7``) are read as pins of the buffer (46,773
warnings of kind 1652 in the clock session). The buffers must be renamed
where the scan enable tree is built. To see past
this fault, the instances were renamed in a copy of the place-stage netlist
under ``build/own_checks/scan/diag`` and simulated by hand. All 36 chains
then flushed in 2,099 shift cycles, including chain 0 through its lockup
latch. The same hand run on the tree-stage netlists (bank after global
routing, top after the clock tree) also flushed all 36 chains.

3 Clock insertion and skew
==========================

The figures are late rise arrivals at SS with the 5% derate, measured flat
from the ``core_clk`` port. The bank's clock port is read at the first cell
input behind it. They are listed below.

======================  =======  ==========  ==========  ==========
Group                   Sinks    Min (ps)    Max (ps)    Spread
======================  =======  ==========  ==========  ==========
all core_clk sinks      27,497   442.2       571.4       129.2
top flops               7,785    442.2       571.4       129.2
bank flops (each)       2,460    495.3       524.5       27.2
bank SRAM clock pins    4        465.6       479.9       12.3
bank clock ports        8        259.5       260.9       1.4
ctl_clk flops           102      466.5       468.0       1.5
======================  =======  ==========  ==========  ==========

Insertion (571.4 ps against 590) and the R0 against MX difference at the
bank clock port (1.4 ps against 20) hold. The skew fails at 129.2 ps against
100, and all of it lies in the top's own flops: the earliest is
``u_dispatch.entry_delta[1831]`` at 442.2 ps and the latest ``ing_incr[9]``
at 571.4 ps, against the plan's 490 to 530 ps. The banks sit inside the plan's
windows. ``ctl_clk`` reaches its flops at 468.0 ps against 420.

4 Flat timing
=============

No final netlist and no extracted SPEF exists for either level, so the check
fails on its inputs. To try the sessions, they were run once on the netlists
and placement estimates of section 3 (the SS estimate standing in at FF too).
Those figures are listed below and decide nothing.

=======  ======  ==============  ==============  =============  =============
Mode     Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
=======  ======  ==============  ==============  =============  =============
func     SS      -495.9          -12,281.6       -13.9          -2,281.3
func     FF      -341.0          -2,788.5        -27.8          -10,961.1
shift    SS      +4,855.0        0.0             -361.8         -1,064.6
shift    FF      +4,919.6        0.0             -249.9         -768.9
=======  ======  ==============  ==============  =============  =============

The worst func setup paths end at bank scan flop SI pins. The top's func
constraints cut them with ``set_false_path -to [get_pins u_bank*/scan_in*]``,
which names the banks' module pins. In a flat read those are hierarchical
pins, and the tool drops all 32 (Warning 1551), so the flat result will
differ from the top's own until the exception also names the ports or leaf
pins. The ``scan_out`` outputs also fail setup in func by up to 341 ps at FF.

5 Figures
=========

The cells are the standard cells with a function (fillers, decaps and taps
left out). Hold repair cells are counted by the name that the resizer gives
them (``hold<N>``), and all are BUFx2. The figures are listed below.

==========================  ===========  ===========  ===========
Figure                      Bank         Top          Unit
==========================  ===========  ===========  ===========
cells                       15,134       72,439       193,511
utilization                 54.5%        \-           \-
SLVT share of cells         17.7%        13.6%        16.1%
hold repair cells           2,187        3,257        20,753
hold cell area share        7.5%         2.2%         5.5%
==========================  ===========  ===========  ===========

Utilization counts cells, taps and macros over the core, and is the same
for every bank instance. The bank's hold cells already take 7.5% of its
cell area before detailed routing.

6 Failing inputs
================

Each check was run once on an input made to fail. The inputs of the scan,
clock, flat timing and figures checks are under ``build/own_checks/bad``.
Those of the reset, floorplan and CI checks were made outside the checkout
from the bank's ``place.odb`` and ``gp.odb`` and from commit 17466ea, and
each of these checks passed on the unchanged input. The results are listed
below.

================  ================================================  ==========================================================
Check             Input                                             Result
================  ================================================  ==========================================================
scan-check        placed bank with chain 1's first flop SE tied     chain 1: 129 wrong of 129 bits, chain 2 broken and missing,
                  low and chain 2's first SI on its own QN          615 flops on no chain, SCAN CHECK FAIL
clock-check       empty bank SPEF                                   Error 1670 syntax error, CLOCK CHECK FAIL
clock-check       missing top database                              CLOCK CHECK FAIL: no database
flat-timing       bank netlist reduced to its ports                 FLAT FAIL in all four sessions: 0 of 8 bank instances
                                                                    linked, FLAT TIMING FAIL
flat-timing       no sign-off outputs (the run of section 1)        FLAT TIMING FAIL: missing input
figures-check     placed bank with every cell swapped to SLVT       SLVT share 65.6% over 32%, FIGURES FAIL
xcheck            RTL with the reset of ``s_axil_bvalid`` removed   392 of 392 cycles with unknown outputs (bvalid, then
                                                                    awready and wready), XCHECK FAIL
bank-flow-checks  placed bank with macro 1 mirrored (MY for R0)     macro 1 is MY, not R0, FLOW CHECKS FAIL
bank-flow-checks  placed bank with ``core_rst_n`` moved north       pin core_rst_n not on the spine edge, FLOW CHECKS FAIL
bank-flow-checks  flow settings with ``MAX_ROUTING_LAYER`` M6       MAX_ROUTING_LAYER is M6, not M5, FLOW CHECKS FAIL
ci-flow           placed bank with macro 1 unfixed and moved onto   macro 1 PLACED, not fixed, and overlapping macro 0,
                  macro 0                                           CI FLOW FAIL
ci-flow           placed bank with one flop's VDD pin unconnected   VDD pin not on a POWER net, CI FLOW FAIL
ci-flow           func SDC with a false path from a missing port    STA-0366 and STA-0471 warnings, the target fails (the
                  (``core_rst``)                                    script alone prints CI FLOW PASS)
ci-flow           func SDC without output delays                    264 unconstrained endpoints, CI FLOW FAIL
================  ================================================  ==========================================================

The reset check reads the RTL named in ``rtl/files.f`` of its own checkout,
or a netlist given in ``XCHECK_NETLIST``. The faulty RTL was therefore run in
a copy of the checkout, and the netlist that Yosys wrote there was also given
to ``make xcheck`` of the checkout, with the same result. The floorplan check
takes its database from ``CHECK_DB`` but reads the flow settings from
``flow/hbu_bank/config.mk`` under the working directory, so the routing layer
fault was also run in a copy. The CI check takes ``CHECK_DB``, ``CHECK_SDC``
and ``CHECK_LAYOUT``. Both make targets name the databases in
``build/hbu_bank``, so their recipe lines were run on the copies by hand. A
reset check takes 8 s, a floorplan check 1 s and both CI sessions 13 s.

The failing lines are shown below::

    XCHECK error at 16000 ns: unknown output bits 100000000x0000000
    XCHECK error at 21000 ns: unknown output bits 0000000xxx0010000
    XCHECK FAIL: 392 errors in 392 cycles, in_ready 1, awready x
    FAIL: g_macro\[1\].u_sram.u_macro is MY, not R0
    FAIL: pin core_rst_n is not on the spine edge on M5
    FAIL: MAX_ROUTING_LAYER is 'M6', not M5
    FLOW CHECKS FAIL (1 problems)
    FAIL: macro g_macro\[1\].u_sram.u_macro is PLACED, not fixed
    FAIL: macros g_macro\[0\].u_sram.u_macro and g_macro\[1\].u_sram.u_macro overlap
    FAIL: bank_idle$_DFF_P_/VDD is not on a POWER net
    [WARNING STA-0366] port 'core_rst' not found.
    [WARNING STA-0471] no valid objects specified for -from.
    FAIL: /var/cache/hbu-faults/ci/sdc_unconstrained/func.sdc: There are 264 unconstrained endpoints.
    CI FLOW FAIL (1 problems)

Note that ``tests/flow_checks/ci_flow.tcl`` alone passes an SDC with a name
that matches nothing, because only the ``ci-flow`` target searches its logs
for STA warnings. The reset check prints its times in picoseconds under an
ns label, so 16000 is the first checked cycle at 16 ns.

7 Not checked
=============

The flat timing and the clock figures wait for routed databases and the
sign-off runs' SPEF. The 36-chain scan run passes only on a renamed copy of
the netlist until the scan enable buffers are renamed in the flow.

8 Runs on the signed-off bank and the top's tree
================================================

The checks were run again (run own-checks-2, commit 7a4c393) on the bank's
final database of bank-route-11, with the SPEF of its sign-off run, and on
the top's database of top-cts-8, whose wires are estimated from the
placement. Flat timing was not run, because the top has no routed netlist.

===============  ==============================  ======  ====================================================
Check            Databases                       Result  Figures
===============  ==============================  ======  ====================================================
scan-check       bank final, top cts             PASS    36 chains flushed, longest 2,035 flops, 2,163 cycles
clock-check      bank final, top cts             PASS    core_clk 556.8 ps, skew 86.6 ps, ctl_clk 406.6 ps
figures-check    bank final, top cts             PASS    SLVT 16.1% of 192,766 cells, hold cells 5.8%
flat-timing      none                            \-      not run, no routed top
===============  ==============================  ======  ====================================================

::

    SCAN PASS: 36 chains, longest 2035 flops, 2163 shift cycles
    core_clk insertion 556.8 ps (limit 590), skew 86.6 ps (limit 100)
    ctl_clk insertion 406.6 ps (limit 420)
    bank clock port R0 against MX 1.7 ps (limit 20)
    FIGURES PASS: SLVT 16.1% of 192766 cells (limit 32%), hold cells 5.8% of cell area (limit under 10%)

The unit netlist now builds in Icarus, since the scan enable buffers carry
names of their own. The clock figures at the top are estimates until the
top is routed and extracted.

9 Runs on the routed top
========================

The checks were run again (run own-checks-3, commit 35ab5d4) on the bank's
final database and the top's final database of the capped route
top-route-15, with the SPEF of the sign-off run top-signoff-1. That route
still has 50,366 router violations, so the wires of the spine are not
final, but every net is routed.

===============  ==============================  ======  ====================================================
Check            Databases                       Result  Figures
===============  ==============================  ======  ====================================================
scan-check       bank final, top final           PASS    36 chains flushed, longest 2,035 flops, 2,163 cycles
clock-check      bank final, top final, SPEF     FAIL    core_clk 779.6 ps, skew 304.1 ps, R0 against MX 85.0 ps
flat-timing      both sign-off runs' outputs     FAIL    func SS setup -606.4 ps, func FF hold -162.1 ps
figures-check    bank final, top final           PASS    SLVT 16.0% of 195,206 cells, hold cells 6.1%
===============  ==============================  ======  ====================================================

::

    core_clk earliest 475.5 ps at rb_data[9]$_SDFF_PP0_/CLK, latest 779.6 ps at u_dispatch.entry_delta[235]$_DFF_P_/CLK
    ctl_clk insertion 379.8 ps (limit 420)
    bank clock port R0 against MX 85.0 ps (limit 20)
    FLAT FAIL func SS: setup WNS -606.4 ps TNS -889882.8 ps, hold WNS -146.9 ps TNS -42533.9 ps
    FLAT FAIL func FF: setup WNS -80.3 ps TNS -2433.5 ps, hold WNS -162.1 ps TNS -152050.7 ps
    FLAT FAIL shift FF: setup WNS 4958.7 ps TNS 0.0 ps, hold WNS -162.1 ps TNS -3328.5 ps

The latest core_clk registers sit behind the dispatch gate copies, whose
nets from their driver detour on the routes (runs/hbu_top-route.rst,
section 3). The clock and flat timing failures are open items.

10 Flat timing in shift mode
============================

Shift mode holds ``scan_en`` and ``scan_mode`` at 1 by case analysis on the
ports. Every clock gate takes its test enable from the ``scan_en``
repeater tree (350 gate SE pins beside 27,830 scan flop SE pins), and
OpenSTA passes no rising edge through a clock gate whose test enable is
held at 1: the library's rising arc from CLK to GCLK has no condition, and
a conditional falling arc between the same pins that evaluates to 1 turns
it off. On the rel-2 outputs, 25,111 of the 27,867 register clock pins had
no rising arrival in shift at SS and at FF, and the ``ctl_clk`` registers
were reached at 59.8 to 73.8 ps against 344.4 to 401.3 ps in func. They
still had a clock (the falling edge), so a count of unclocked pins read 0.

The check now sets the constant on every load of the two repeater trees
except the clock gates' SE pins, before the SDC is read, and skips the
SDC's own constants on the two ports. The order matters because the SDC
picks its port reference registers by clock arrival: with the constants
set after the SDC, the reference moved by 3.0 ps at SS and 13.6 ps at FF.
The check also fails on any register clock pin that lacks a rising or a
falling arrival.

Run own-checks-4 is the fixed check on the outputs of release run rel-2.
The func figures are unchanged. The shift figures below equal the unit's
sign-off (setup +4,923.1 ps at SS and +4,943.0 ps at FF, hold -17.3 ps at
SS and -72.5 ps at FF) except for hold at SS, where the flat session uses
a port reference register 3.9 ps later than the sign-off's abstract view
of the banks, as in func.

=====  ======  ==============  ==============  =============  ==============
Mode   Corner  Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)  Hold TNS (ps)
=====  ======  ==============  ==============  =============  ==============
func   SS      -453.0          -739,931.2      -13.3          -39.4
func   FF      -60.9           -926.8          -72.5          -27,098.0
shift  SS      +4,923.1        0.0             -13.3          -39.4
shift  FF      +4,943.0        0.0             -72.5          -27,098.0
=====  ======  ==============  ==============  =============  ==============

In shift the ``ctl_clk`` registers are now reached at 344.4 to 401.3 ps at
SS and 220.8 to 256.1 ps at FF, as in func. The path from ``ctl_rst`` to
``evt_clear`` that read -174.3 ps has +145.7 ps at SS and +52.5 ps at FF.
The worst shift hold paths are ``scan_in[1]`` to ``bank_rst_n[6]`` (SI) at
SS and ``u_window.delta[1207]`` to ``exit_delta[439]`` at FF, the sign-off's
own.

The check was seen to fail on the old shift set-up with the new clock pin
count: ``FLAT FAIL shift SS: 25111 unclocked register clock pins`` and the
same at FF. It counts only flip-flop and latch clock pins, not those of the
clock gates and SRAM macros. The walk through the repeater trees expects
both ports at 1, as the shift SDC sets them, and knows the clock gates by
their cell name. The timing of the clock gates' SE pins from ``scan_en``
in shift was read for the ``ctl_clk`` gate only (hold +1,315 ps at SS).

11 Runs on the capped route of the new layer reserve
====================================================

Run own-checks-5 is ``make own-checks`` (commit 0257e89) on the databases
and sign-off outputs of run lay-1c (runs/hbu_top-routing.rst, section 5).
The results are listed below.

===============  ==============================  ======  ====================================================
Check            Databases                       Result  Figures
===============  ==============================  ======  ====================================================
scan-check       bank final, top final           PASS    36 chains flushed
clock-check      bank final, top final, SPEF     FAIL    core_clk 825.1 ps, skew 317.9 ps, R0 against MX 90.2
                                                         ps, ctl_clk 436.8 ps
flat-timing      both sign-off runs' outputs     FAIL    func SS setup -617.0 ps, func FF hold -194.1 ps,
                                                         shift SS hold -142.9 ps, shift FF hold -194.1 ps
figures-check    bank final, top final           PASS    SLVT 15.6% of 191,532 cells, hold cells 5.3%
===============  ==============================  ======  ====================================================

Every clock figure is worse than in the release run (665.1 ps, 158.9 ps,
23.1 ps and 401.3 ps), and the ctl_clk insertion now fails its 420 ps
limit. The latest core_clk register is the readback port register
``rb_data[152]`` at 825.1 ps. The clock nets share M6 and M7 with the
nets that the new layer reserve moves up, and the H-tree's quarter nets
detour along the die's south edge (runs/hbu_top-routing.rst, section 3).

12 Runs on the bank pins on the M5 track grid
=============================================

Run own-checks-6 is ``make own-checks`` (the checks as at commit 2fd9177)
on the databases and sign-off outputs of run pin-1
(runs/hbu_top-routing.rst, section 6). The results are listed below.

===============  ==============================  ======  ====================================================
Check            Databases                       Result  Figures
===============  ==============================  ======  ====================================================
scan-check       bank final, top final           PASS    36 chains flushed, longest 2,038 flops
clock-check      bank final, top final, SPEF     FAIL    core_clk 772.0 ps, skew 252.1 ps, R0 against MX 87.3
                                                         ps, ctl_clk 417.1 ps
flat-timing      both sign-off runs' outputs     FAIL    func SS setup -724.6 ps, func FF hold -174.8 ps,
                                                         shift SS hold -123.0 ps, shift FF hold -174.8 ps
figures-check    bank final, top final           PASS    SLVT 15.6% of 191,288 cells, hold cells 5.2%
===============  ==============================  ======  ====================================================

The latest core_clk register is the readback port register ``rb_data[32]``
at 772.0 ps, the earliest ``srt_incr[5]`` at 519.9 ps; ctl_clk is back
under its 420 ps limit. The clock detours of the layer reserve remain in
this run (runs/hbu_top-routing.rst, section 3).

13 Runs on the route with the clock routed first
================================================

Run own-checks-7 is ``make own-checks`` (the checks as at commit 4263804)
on the databases and sign-off outputs of run cf-1u
(runs/hbu_top-routing.rst, section 8), before the repair stage. The
results are listed below.

===============  ==============================  ======  ====================================================
Check            Databases                       Result  Figures
===============  ==============================  ======  ====================================================
scan-check       bank final, top final           PASS    36 chains flushed, longest 2,038 flops
clock-check      bank final, top final, SPEF     FAIL    core_clk 619.2 ps, skew 154.6 ps, R0 against MX 28.1
                                                         ps, ctl_clk 471.3 ps
flat-timing      both sign-off runs' outputs     FAIL    func SS setup -529.1 ps, func FF hold -14.1 ps,
                                                         shift SS hold -5.8 ps, shift FF hold -14.1 ps
figures-check    bank final, top final           PASS    SLVT 15.6% of 191,288 cells, hold cells 5.2%
===============  ==============================  ======  ====================================================

Against pin-1 (own-checks-6) core_clk insertion falls from 772.0 to 619.2
ps, the skew from 252.1 to 154.6 ps and R0 against MX from 87.3 to 28.1
ps; all three still miss (590 ps, 100 ps, 20 ps). The earliest core_clk
sink is an SRAM clock pin of bank 7 at 464.6 ps, the latest the top's
``count_hits[17]`` at 619.2 ps. The bank ports are reached at 271.7 to
299.8 ps, against 281.3 to 284.5 ps on the global route of cf-1. ctl_clk
insertion rose from 417.1 to 471.3 ps, over its 420 ps limit; the cause
was not traced. The own checks were not run on the output of the repair
stage (eco-10).

14 Runs on the output of the repair stage
=========================================

Run own-checks-8 is ``make own-checks`` (the checks as at commit e4fd2da)
on the databases and sign-off outputs of run eco-10 (the repair stage on
the route of cf-1u, runs/hbu_top-eco.rst, section 4). The results are
listed below.

===============  ==============================  ======  ====================================================
Check            Databases                       Result  Figures
===============  ==============================  ======  ====================================================
scan-check       bank final, top final           PASS    36 chains flushed, longest 2,038 flops
clock-check      bank final, top final, SPEF     FAIL    core_clk 616.6 ps, skew 158.1 ps, R0 against MX 34.0
                                                         ps, ctl_clk 467.0 ps
flat-timing      both sign-off runs' outputs     FAIL    func SS setup -378.8 ps, func FF hold -0.6 ps,
                                                         shift SS hold -1.4 ps, shift FF hold -1.0 ps
figures-check    bank final, top final           PASS    SLVT 16.0% of 192,286 cells, hold cells 5.4%
===============  ==============================  ======  ====================================================

Setup at FF passes (+11.3 ps); setup at SS misses by 378.8 ps and hold by
at most 1.4 ps. The clock figures are those of cf-1u within a few ps,
since the stage keeps the tree; the top's own registers spread 111.0 ps
(505.6 to 616.6 ps), and the earliest sink is again an SRAM clock pin of
bank 7 (458.5 ps).

15 Runs on the selection copies
===============================

Run own-checks-9 is ``make own-checks`` (the checks as at commit 9bd8218)
on the databases and sign-off outputs of run sel-1 (the top built from
synthesis with the dispatch's selection copies, runs/hbu_top-select.rst).
The bank is that of eco-10. The results are listed below.

===============  ==============================  ======  ====================================================
Check            Databases                       Result  Figures
===============  ==============================  ======  ====================================================
scan-check       bank final, top final           PASS    36 chains flushed, longest 2,218 flops
clock-check      bank final, top final, SPEF     FAIL    core_clk 597.3 ps, skew 139.8 ps, R0 against MX 21.4
                                                         ps, ctl_clk 434.5 ps
flat-timing      both sign-off runs' outputs     FAIL    func SS setup -372.5 ps, func FF setup -104.5 ps and
                                                         hold -3.2 ps, shift SS hold -3.3 ps, shift FF hold
                                                         -3.2 ps
figures-check    bank final, top final           PASS    SLVT 16.3% of 201,394 cells, hold cells 5.1%
===============  ==============================  ======  ====================================================

Every clock figure is closer to its limit than in own-checks-8 (616.6 ps,
158.1 ps, 34.0 ps and 467.0 ps), and all four still miss. The earliest
core_clk sink is an SRAM clock pin of bank 7 (457.5 ps) and the latest
``buf_free[0]`` (597.3 ps). Setup at FF now misses on one path, the long
net from ``clr_busy`` of bank 1, which also sets the worst setup path at SS
(-367.3 ps in the unit's sign-off, -372.5 ps flat).

16 Own checks on the second repair round (own-checks-10)
========================================================

Run own-checks-10 is ``make own-checks`` (the checks as at commit bc58155)
on the databases and sign-off outputs of run sel-1e2 (the repair stage run
a second time on sel-1's output, runs/hbu_top-select.rst, section 8). The
bank is that of eco-10. The results are listed below.

===============  ==============================  ======  ====================================================
Check            Databases                       Result  Figures
===============  ==============================  ======  ====================================================
scan-check       bank final, top final           PASS    36 chains flushed, longest 2,218 flops
clock-check      bank final, top final, SPEF     FAIL    core_clk 597.0 ps, skew 139.5 ps, R0 against MX 21.3
                                                         ps, ctl_clk 434.5 ps
flat-timing      both sign-off runs' outputs     FAIL    func SS setup -346.5 ps, func FF setup -47.6 ps, func
                                                         hold met (+0.5 ps SS, +0.3 ps FF), shift SS hold
                                                         -3.3 ps, shift FF met
figures-check    bank final, top final           PASS    SLVT 16.9% of 201,504 cells, hold cells 5.2%
===============  ==============================  ======  ====================================================

The second round leaves the tree as it was, so the clock figures barely
move. Flat setup at SS improves by 26.0 ps and hold in func mode is met at
both corners. The worst flat path at SS is the lane from ``dsp1_line[2]``
into bank 7's queue register ``entry_line[2]`` (-346.5 ps), a path that the
unit's sign-off times only to the bank pin, where its worst is the
``clr_busy`` net (-314.6 ps). The shift hold miss at SS is the removal check
of the core reset synchronizer's first stage from ``core_rst_n`` (-3.3 ps).


17 Own checks on the repair stage of sel-4 (own-checks-11)
==========================================================

Run own-checks-11 is ``make own-checks`` (the checks as at commit
c2f0138) on the databases and sign-off outputs of run sel-4e (sel-4's
route through the repair stage with the capped reroute,
runs/hbu_top-anchors.rst, section 4). The bank is that of eco-10. The
results are listed below.

===============  ==============================  ======  ====================================================
Check            Databases                       Result  Figures
===============  ==============================  ======  ====================================================
scan-check       bank final, top final           PASS    36 chains flushed, longest 2,484 flops
clock-check      bank final, top final, SPEF     FAIL    core_clk 623.8 ps, skew 135.8 ps, R0 against MX 18.7
                                                         ps, ctl_clk 428.7 ps
flat-timing      both sign-off runs' outputs     FAIL    func SS setup -436.2 ps, func FF setup -3.3 ps, hold
                                                         -11.6 ps at FF in func and shift, +0.1 ps at SS
figures-check    bank final, top final           PASS    SLVT 16.0% of 204,220 cells, hold cells 5.2%
===============  ==============================  ======  ====================================================

The bank clock ports of R0 and MX lie within their 20 ps of each other
(18.7 ps, against 21.3 ps in own-checks-10); insertion, skew and the
ctl_clk insertion stay over their limits. The worst flat path at SS is the event counter ``count_updates``
from the lane op register (-436.2 ps), a class that the RTL of commit
8e3cea3 removes. The hold miss at FF is one scan hop, from
``count_stalls[5]`` through a hold buffer into the scan input of
``bank_rst_n[0]`` (-11.6 ps), which the flat check times in both modes.
