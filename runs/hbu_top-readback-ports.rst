.. ============================================================================
.. hbu_top-readback-ports.rst  Readback port gates beside their pins
.. ============================================================================

======================================================
hbu_top: readback port gates beside their pins (rbp-1)
======================================================

1 Cause
=======

Each readback output leaves through a gate that holds it low while the
readback copy of the core reset is set (``rb_valid = out_valid_q & ~rst``,
``rb_data = out_data_q & ~rst``). In run rbr-2 the placer put the 257 gates
beside their response registers in the spine, 120 to 190 um east of the
pins, so every output path ran from the copy through its buffer tree to a
gate and then over a long repeated wire to the south edge. Run
rbr-2-signoff reads:

=======  =============  ===================  ===================================
Corner   Output setup   Endpoints missing    Worst path
=======  =============  ===================  ===================================
SS       -161.7 ps      236 of 305           ``readback_rst`` to ``rb_data[236]``
TT       -68.7 ps       21 of 305            ``readback_rst`` to ``rb_data[236]``
FF       -14.4 ps       2 of 305             ``readback_rst`` to ``rb_data[236]``
=======  =============  ===================  ===================================

An STA of rbr-2's final database with the sign-off's constraints and
extracted parasitics at SS split the worst path as follows: the copy
(placed at x = 560.5 um, y = 88.3 um) is clocked at 571 ps, its tree
takes 168 ps to the gate, and 338 ps of repeated wire follow from the
gate at x = 605 um to the pin at x = 437 um. The path from the data
register alone through the same gate had about 88 ps of slack, so the
copy's tree and the wire from the gate are the cause. The response
registers themselves are not moved: their D pins already miss setup by
up to 106 ps from ``rb_ready`` and the beat select.

A second register that samples the reset for the ports would shorten
the path but reopen the race that the gate closes, so the RTL stays as
it is and the fix is in placement.

2 Fix
=====

A top stage after the clock tree, flow/hbu_top/readback_ports.tcl (make
top-readback-ports), rebuilds the output end of each readback port before
global routing, so that the global route, its repairs and the detailed
route all see the final structure:

- Each gate is traced from its pin back through the port buffers, and
  each input back through buffers and inverters to a register's QN. The
  stage stops unless the gate computes its data register AND NOT the
  copy (parity of the inversions on each input).
- The gate becomes a NOR2x2 that drives the port net directly, placed in
  the bottom rows of the centre column at its pin's x (396 to 435 um).
  The old port buffers are removed, and ``rb_valid``'s AND2 becomes a
  NOR2 like the rest.
- The data register's QN reaches the gate through BUFx6f repeaters, one
  beside the register and then one at most every 70 um.
- The copy's QN drives an INVx8 beside the copy, a trunk of BUFx12f
  repeaters to a root in the column at y = 45 um, and four BUFx12f leaves
  at y = 6 um, each driving 64 or 65 gates taken in order of x.
- Buffers left without loads are removed, the new cells are legalized
  among locked ones, and the supplies are connected.

The stage reports the readback output slack on placement parasitics
before and after. In run rbp-1::

    [INFO FLW-1223] before, slow: readback output slack 0.2 ps at rb_data[252], 0 of 257 ports failing
    [INFO FLW-1223] before, fast: readback output slack 141.3 ps at rb_data[42], 0 of 257 ports failing
    [INFO FLW-1215] 257 port gates moved beside their pins
    [INFO FLW-1217] 871 cells added, 88 buffers removed
    [INFO FLW-1218] port gates placed within 4.0 um of their targets
    [INFO FLW-1223] after, slow: readback output slack 89.7 ps at rb_data[60], 0 of 257 ports failing
    [INFO FLW-1223] after, fast: readback output slack 219.7 ps at rb_data[60], 0 of 257 ports failing

The placement estimate sees neither the detours of the global route nor
the clock latency of the layout, which is why rbr-2's outputs passed it
and failed at sign-off; the figures serve to compare the two structures
on one database.

3 Test case
===========

The ``readback_race`` case of the bench with the bound checks holds a
different subset of the copy, ``out_valid_q`` and ``out_data_q`` over the
edge at which the reset takes effect in each of its 8 rounds. Its
valid-held and data-held patterns released their forces at the strobe
after the held edge, and under Verilator a released register shows its
own last load at once, so those registers held nothing. On a
second-sampler mutant of the current RTL (runs/hbu_top-readback-race-mutant.patch:
port gates removed, response registers cleared on the copy's next value)
the case then reported only four errors of the general monitor, all in
copy-held rounds::

    ERROR edge 286: rb_valid high again with beat 0 after the core reset dropped the waiting beat

Commit 12f9838 keeps each force over the next edge and releases it just
after, so the register shows its own load from that edge on. On the same
mutant the case now reports its own errors in five patterns (valid held,
copy and valid held, data held, copy and data held, valid and data
held), on seeds 1 to 9::

    ERROR edge 443: readback_race, valid held: rb_valid high in the cycle ending at edge 444 with the readback copy 1
    ERROR edge 757: readback_race, data held: rb_data 00000000000000000000002200000000000000000000012f0000000000000082 with rb_valid low in the cycle ending at edge 758
    ERROR edge 1047: readback_race, valid and data held: rb_valid high in the cycle ending at edge 1048 with the readback copy 1

On the current RTL all 10 runs of the unit bench pass (uniform 1,998
atomics per 1,000 cycles, 2,017 with increment 1). The release timing is
right for a simulator that shows a released register's own load at once,
as Verilator does; a simulator that keeps the forced value until the
register's next load would hold it one cycle longer. The bench runs on
Verilator only. The patterns "nothing held" and "copy, valid and data
held" cannot tell the mutant from a late catch by every register, and
report nothing on it.

4 Run rbp-1
===========

Run rbp-1 is ``make`` in an empty build folder at 333b5c6, with the
thread counts of the flow (8 for the bank, 4 for the top's stages, 12 for
its detailed route). The bank was signed off beside the top's stages
(run bank-signoff-19, ``make signoff-bank SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record`` at 12f9838, excerpt in runs/bank-signoff-19.txt):
SIGNOFF PASS, 28 checks, every recorded figure equal to bank-signoff-18's
(setup +14.5 ps at SS, hold +7.7 ps at FF, 24.23 mW), so runs/signoff.csv
did not change.

The chain and its times::

    bank, synthesis to views             70 min
    bank sign-off (4 jobs, --record)     32 min   SIGNOFF PASS, 28 checks
    top, synthesis to clock tree         40 min
    top, readback port stage              2 min
    top, global route                    60 min   overflow 299
    top, repairs on the global route   137 min
    top, detailed route                  started at 03:32, 12 threads, not finished

The global route leaves 299 gcell edges over capacity (M2 88, M4 82, M5 1,
M6 126, M7 2), against 434 for rbr-2. The repairs on it read::

    [INFO FLW-0991] routed   slow setup -548.4 ps, TNS -389902.1 ps, hold    1.7 ps
    [INFO FLW-0991] routed   fast setup  -38.0 ps, TNS   -1142.7 ps, hold  -36.2 ps
    [INFO FLW-0992] routed   5028 slew and 16 capacitance violations
    [INFO FLW-0991] hold     slow setup  -85.8 ps, TNS   -6939.1 ps, hold    4.2 ps
    [INFO FLW-0991] hold     fast setup   99.1 ps, TNS       0.0 ps, hold  -34.7 ps
    [INFO FLW-0992] hold     2 slew and 0 capacitance violations

The setup repair ends on ``drained$_DFF_P_/D`` (-105.9 ps in its own
table), where rbr-2's ended on ``rb_data[242]`` (-116.1 ps), so the
readback outputs are no longer the worst class of the global route.
Against rbr-2 after the same repairs:

==================  ===================  ===================
Figure              rbr-2                rbp-1
==================  ===================  ===================
overflow            434                  299
setup, SS           -120.2 ps            -85.8 ps
setup TNS, SS       -7,403.3 ps          -6,939.1 ps
setup, FF           +27.4 ps             +99.1 ps
hold, FF            -36.3 ps             -34.7 ps
==================  ===================  ===================

On placement parasitics of the repaired database (an STA with the
flow's two corners and its SDC, run by hand outside the flow) the worst
readback output is ``rb_data[53]`` at -20.3 ps at SS, one of 257 ports,
and +118.9 ps at FF, with output hold at +31.9 ps at FF. That path is the
data register's, through four repeaters of the stage and two wire
buffers of the repairs, 385 ps from the register's QN to the pin with the
register clocked at 548 ps; the copy's path through its tree is no
longer the worst. The same estimate gave +89.7 ps right after the stage,
before the repairs. A second STA by hand, on a global route of the stage's database before
the repairs (the flow's layer settings, clock first, 15 congestion
iterations, 281 gcell edges over capacity), gives a different picture::

    RBCHK slow: 257 paths, worst -202.9 ps at rb_data[33], 250 failing, TNS -1686.1 ps
    RBCHK fast: 257 paths, worst 9.1 ps at rb_data[33], 0 failing, TNS 0.0 ps

     2   31.5  300.1  185.9  729.9 v u_readback.out_data_q[33]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     1   15.1   41.0   61.0  790.9 v rbp_d33_rep0/Y (BUFx6f_ASAP7_75t_SL)
     1   46.1   45.9   48.3  839.2 v rbp_d33_rep1/Y (BUFx6f_ASAP7_75t_SL)
     1   42.8   75.9  155.5  994.8 v rbp_d33_rep2/Y (BUFx6f_ASAP7_75t_SL)
     1   31.9   58.1  114.6 1109.3 v rbp_d33_rep3/Y (BUFx6f_ASAP7_75t_SL)
     1   14.5   31.4   78.1 1187.4 v rbp_d33_rep4/Y (BUFx6f_ASAP7_75t_SL)
     1    5.5   64.9   31.3 1218.7 ^ _081417_/Y (NOR2x2_ASAP7_75t_SL)

On routed wire the 70 um spans of a BUFx6f take 115 to 155 ps each, and
the register's QN, which also drives the next scan input, takes 186 ps.
The repairs on the global route rebuffer these nets, and after them no
endpoint of the unit is worse than -85.8 ps at SS on global-route
parasitics, the readback outputs included; no per-port figure was taken
after the repairs on global-route parasitics. The stage's span and
repeater size were set on placement parasitics and are weak on routed
wire. The stage was then run by hand on rbp-1's clock tree database
with 35 um spans, followed by a global route with the flow's settings
(two threads, outside the chain)::

    [INFO FLW-1217] 1686 cells added, 88 buffers removed
    [INFO FLW-1223] after, slow: readback output slack 57.0 ps at rb_data[60], 0 of 257 ports failing
    RBCHK slow: 257 paths, worst -57.2 ps at rb_data[53], 2 failing, TNS -86.9 ps
    RBCHK fast: 257 paths, worst 100.7 ps at rb_data[53], 0 failing, TNS 0.0 ps

Before the repairs the worst readback output goes from -202.9 to -57.2
ps at SS and the failing ports from 250 to 2, so the flow takes 35 um
spans from the commit after e9a83ec (flow/hbu_top/readback_ports.tcl).
Run rbp-1 itself carries the 70 um spans. Larger repeaters and the
readback nets held to M5 to M7 have not been tried.

5 Not run
=========

The detailed route of rbp-1 did not finish: the work period that ran it
ended during the route, and the build folder was later emptied for run
spc-1 (``make`` at 70061cc, runs/hbu_top-metal-space.rst), so no routed
state of rbp-1 is kept. Its final stage, the unit's ``signoff run``, the
hand-off views and the own checks never ran on it, and it has no
extracted output setup figure at any corner. The stage with 35 um spans
is laid out in run fdr-1 (runs/hbu_top-reroute.rst), whose sign-off gives
the readback output figures.
