.. ============================================================================
.. design_review.rst  Review findings, fixes and coverage
.. ============================================================================

=======================================================
HBU histogram atomic unit: design review
=======================================================

1 Architecture review
=====================

The architecture plan was reviewed against the requirements before design
work. Each finding was shown with a concrete failing case, and the plan was
fixed before the interface specification was written. The findings are listed
below with the test or run that covers each of them. Runs marked planned do
not exist yet.

+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| ID   | Failing case                             | Severity | Fix                                  | Covered by                     |
+======+==========================================+==========+======================================+================================+
| O1   | On uniform bins an in-order exit queue   | serious  | Eight-entry exit buffer. Each cycle  | +test=uniform on RTL, and on   |
|      | gives 1.87 atomics per cycle against the |          | the two oldest entries bound for     | the bank netlists (gatesim of  |
|      | 2.0 required, because its two head       |          | different banks with credits are     | run bank-signoff-12); the      |
|      | entries share a bank in one cycle of     |          | sent, never passing an older entry   | unit's netlist waits for the   |
|      | eight or wait for a credit.              |          | of the same line.                    | top's final database           |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| O2   | A READ_CLEAR of line 9 accepted one edge | minor    | The request travels as a marker      | +test=readback (a readback in  |
|      | after a beat on line 9 looks up the      |          | through the ingress pipeline behind  | each of the five cycles after  |
|      | window before the beat has folded in, so |          | every earlier beat and looks up the  | a beat on its line),           |
|      | the atomic lands after the clear.        |          | window at the same stage.            | hbu_messages model             |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| O3   | At NUM_BANKS = 4 the uniform run asks    | minor    | Uniform floor of 250 x NUM_BANKS per | +test=uniform (floor from      |
|      | four banks for more transfers than they  |          | 1,000 cycles, bins drawn over the    | NUM_BANKS)                     |
|      | serve, and half of the 16,384 bins do    |          | NUM_BANKS x 2,048 that exist.        |                                |
|      | not exist.                               |          | NUM_BANKS = 8 is chosen.             |                                |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| O4   | A capture register ahead of the bank     | minor    | The queue entries are the bank's     | flat timing, bank input budget |
|      | queue makes the path exactly 13 cycles,  |          | capture flops, with the lane select  | of 0.60 ns (planned)           |
|      | with nothing spare.                      |          | ahead of them inside the input       |                                |
|      |                                          |          | budget.                              |                                |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| M1   | If the divider left reset on an odd      | serious  | ctl_phase output, used by the master | +test=axil checked against     |
|      | edge, a master on its own clock launched |          | as its AXI clock enable on core_clk. | ctl_phase, +test=resets (AXI   |
|      | and the unit captured one core cycle     |          | The divider is reset only while both | during and after each reset    |
|      | apart with no margin, while STA passed.  |          | resets are in effect.                | alone), flat timing with the   |
|      | A core reset alone stopped ctl_clk with  |          |                                      | ctl_phase budget (planned)     |
|      | AXI handshakes in flight.                |          |                                      |                                |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| M2   | core_rst_n falls mid-cycle, in_ready (a  | minor    | One plain flop after each reset      | +test=resets (reset asserted   |
|      | flop) stays high, the crossbar hands     |          | synchronizer, and every ready output | in each phase of a beat, an    |
|      | over a beat at the next edge and the     |          | gated by the synchronized reset.     | AXI write and a readback),     |
|      | ingress register drops it under its      |          |                                      | four-state reset simulation    |
|      | synchronous reset.                       |          |                                      |                                |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| B1   | The tolerances put an SRAM clock pin at  | serious  | Bank port 270 +- 7 ps, bank flops    | make clock-check, flat, SS     |
|      | 445 ps and a bank flop at 545 ps, 100 ps |          | 240 +- 15 ps and SRAM pins 200 +- 10 | with late derate, each bank in |
|      | apart (105 ps derated), and the bank     |          | ps from the port, top flops 510 +-   | both orientations: run         |
|      | port at 270 +- 10 ps used the whole 20   |          | 20 ps: 453 to 532 ps, 476 to 559 ps  | top-cts-8 on placement         |
|      | ps mirror allowance.                     |          | derated.                             | estimates (R0 against MX       |
|      |                                          |          |                                      | 1.7 ps); routed figures wait   |
|      |                                          |          |                                      | for the top's final database   |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| B2   | The window, lane registers and beat      | minor    | The top's regions are sized from     | top placement and its          |
|      | buffer hold about 3,100 flops (1,126 um2 |          | flop counts. The column is about 40  | floorplan: runs top-place-7    |
|      | as scan flops), which fill 57 to 68% of  |          | um wide, and the window, exit buffer | and top-cts-8, whose rows at   |
|      | a 30 x 110 um column once routing growth |          | and dispatch spread along the spine  | the column crossing are 76%    |
|      | is added.                                |          | on both sides of it.                 | full and route with violations |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| B3   | 90 um is 333.3 rows of 0.270 um and 190  | minor    | 334 rows (90.18 um) by 3,518 sites   | bank floorplan checks on the   |
|      | um is 3,518.5 sites of 0.054 um, so the  |          | (189.97 um), at 52.4% utilization.   | placed bank                    |
|      | bank cannot land on the top's grid in    |          |                                      |                                |
|      | both orientations.                       |          |                                      |                                |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+

The review found no fault in the bank area, the bank's spine-edge pins (802
against 3,958 M5 tracks), the lane and readback tracks, the 12-edge pipeline,
setup on the issue and read-add-write paths, the port budgets and the hold
buffers at the SRAM inputs (about 2% of cell area). It could not check the
static IR split or the SLVT share, which the plan now gives in sections 5
and 6.

2 Specification review
======================

The specification was reviewed in the same way. The cases found are listed
below.

+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| ID   | Failing case                             | Severity | Fix                                  | Status and coverage            |
+======+==========================================+==========+======================================+================================+
| S1   | A CLEAR sampled just after a beat on     | serious  | CLEAR drains the window, exit buffer | Fixed in specification and     |
|      | line 9 could zero the banks while that   |          | and banks before it clears, with     | RTL. +test=commands and        |
|      | beat's atomics were still in the window  |          | in_ready and rb_req_ready low from   | +test=review (CLEAR sampled 0  |
|      | or the exit buffer, so they counted      |          | the cycle after its sampling edge    | to 15 cycles behind an         |
|      | after the clear although accepted before |          | (interface specification, section    | atomic).                       |
|      | it.                                      |          | 4.3).                                | Passed in run bench-rtl-1.     |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| S2   | With both resets asserted, holding the   | serious  | During a joint reset ctl_clk runs at | Fixed in specification and     |
|      | ctl_clk divider in reset stopped         |          | the core_clk rate with ctl_phase     | RTL. +test=resets and          |
|      | ctl_clk, so the control domain, whose    |          | held high (interface specification,  | +test=review (both resets      |
|      | flops reset synchronously, saw no edge   |          | sections 5 and 6).                   | together) passed in run        |
|      | and kept its old state through the       |          |                                      | bench-rtl-1. Four-state reset  |
|      | reset.                                   |          |                                      | simulation planned.            |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| S3   | During a core reset alone the AXI slave, | serious  | The AXI ready outputs are low while  | Fixed in specification and     |
|      | not itself in reset, accepted a CONTROL  |          | either reset is in effect (interface | RTL. +test=resets and          |
|      | write that the core logic could not      |          | specification, sections 2.6 and 6).  | +test=review (AXI ready during |
|      | carry out.                               |          |                                      | a core reset) passed in run    |
|      |                                          |          |                                      | bench-rtl-1.                   |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+

The rules settled by model checking, among them the read hold and the credit
return at the write edge, are given in the plan, section 8.1.
