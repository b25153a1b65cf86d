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
| O1   | On uniform bins an in-order exit queue   | serious  | Eight-entry exit buffer. Each cycle  | +test=uniform on RTL and on    |
|      | gives 1.87 atomics per cycle against the |          | the two oldest entries bound for     | the final netlists of both     |
|      | 2.0 required, because its two head       |          | different banks with credits are     | levels (gatesim of run rel-2): |
|      | entries share a bank in one cycle of     |          | sent, never passing an older entry   | passed, 2,021 atomics per      |
|      | eight or wait for a credit.              |          | of the same line.                    | 1,000 cycles on each           |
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
| O4   | A capture register ahead of the bank     | minor    | The queue entries are the bank's     | flat timing on the extracted   |
|      | queue makes the path exactly 13 cycles,  |          | capture flops, with the lane select  | layout of release run rel-2    |
|      | with nothing spare.                      |          | ahead of them inside the input       | (make flat-timing): fails at   |
|      |                                          |          | budget.                              | -453.0 ps at SS, so the path   |
|      |                                          |          |                                      | is not shown closed; open      |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| M1   | If the divider left reset on an odd      | serious  | ctl_phase output, used by the master | +test=axil checked against     |
|      | edge, a master on its own clock launched |          | as its AXI clock enable on core_clk. | ctl_phase, +test=resets (AXI   |
|      | and the unit captured one core cycle     |          | The divider is reset only while both | during and after each reset    |
|      | apart with no margin, while STA passed.  |          | resets are in effect.                | alone), on RTL and on the      |
|      | A core reset alone stopped ctl_clk with  |          |                                      | final netlist (rel-2): passed; |
|      | AXI handshakes in flight.                |          |                                      | flat timing: paths captured by |
|      |                                          |          |                                      | ctl_clk met, setup +79.9 ps at |
|      |                                          |          |                                      | SS, hold +4.0 ps at FF (rel-2) |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| M2   | core_rst_n falls mid-cycle, in_ready (a  | minor    | One plain flop after each reset      | +test=resets (reset asserted   |
|      | flop) stays high, the crossbar hands     |          | synchronizer, and every ready output | in each phase of a beat, an    |
|      | over a beat at the next edge and the     |          | gated by the synchronized reset.     | AXI write and a readback),     |
|      | ingress register drops it under its      |          |                                      | four-state reset simulation    |
|      | synchronous reset.                       |          |                                      |                                |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| B1   | The tolerances put an SRAM clock pin at  | serious  | Bank port 270 +- 7 ps, bank flops    | tests/clock/instances.sh on    |
|      | 445 ps and a bank flop at 545 ps, 100 ps |          | 240 +- 15 ps and SRAM pins 200 +- 10 | the extracted layout of        |
|      | apart (105 ps derated), and the bank     |          | ps from the port, top flops 510 +-   | release run rel-2: each pair's |
|      | port at 270 +- 10 ps used the whole 20   |          | 20 ps: 453 to 532 ps, 476 to 559 ps  | R0 and MX ports within 1.8 ps, |
|      | ps mirror allowance.                     |          | derated.                             | but R0 against MX over the     |
|      |                                          |          |                                      | unit 22.0 ps, and flat         |
|      |                                          |          |                                      | insertion 665.1 ps and skew    |
|      |                                          |          |                                      | 158.9 ps derated: not met      |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| B2   | The window, lane registers and beat      | minor    | The top's regions are sized from     | top placement and floorplan:   |
|      | buffer hold about 3,100 flops (1,126 um2 |          | flop counts. The column is about 40  | runs top-place-7 and top-      |
|      | as scan flops), which fill 57 to 68% of  |          | um wide, and the window, exit buffer | cts-8, whose rows at the       |
|      | a 30 x 110 um column once routing growth |          | and dispatch spread along the spine  | crossing are 76% full; the     |
|      | is added.                                |          | on both sides of it.                 | release route leaves 62,881    |
|      |                                          |          |                                      | violations there (rel-2)       |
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
|      | and kept its old state through the       |          |                                      | bench-rtl-1 and on the final   |
|      | reset.                                   |          |                                      | netlist (rel-2). Four-state    |
|      |                                          |          |                                      | reset simulation (make xcheck) |
|      |                                          |          |                                      | passes in CI.                  |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+
| S3   | During a core reset alone the AXI slave, | serious  | The AXI ready outputs are low while  | Fixed in specification and     |
|      | not itself in reset, accepted a CONTROL  |          | either reset is in effect (interface | RTL. +test=resets and          |
|      | write that the core logic could not      |          | specification, sections 2.6 and 6).  | +test=review (AXI ready during |
|      | carry out.                               |          |                                      | a core reset) passed in run    |
|      |                                          |          |                                      | bench-rtl-1.                   |
+------+------------------------------------------+----------+--------------------------------------+--------------------------------+

The rules settled by model checking, among them the read hold and the credit
return at the write edge, are given in the plan, section 8.1.

3 Review of the gate-enable and floorplan changes
=================================================

Two changes made after the RTL freeze were reviewed against the requirements
and the plan. The first takes every late select off the clock-gate enables of
the dispatch and the window. The exit-buffer entries and the window's exit
slots are clocked on an early superset of their write cycles and keep their
value when clocked without a write. The lane registers are clocked while one or
two entries are held and take zeros without a send. ``stall`` is read from the
exit valid flag at index ``buf_free``, and the credit flags and the free count
are registers. The second places ingress and sort at the foot of the centre
column and the window above them, lowered the placement density to 0.65,
reduced the global-routing capacity of M2 to M4 in the spine, gives every
clock-gate copy a clock driver of its own and trims the clock pads again on
global-route parasitics. The change was reviewed in that form. Sections 3.2
and 3.3 note what changed after the review.

The changed RTL was compared cycle by cycle with the frozen RTL (commit
b33d2f8) in two comparison benches that are not kept in the repository. The
first drives both versions of the dispatch with the same exits, random data in
the invalid exit slots, and credit returns 0 to 4 cycles late. It ran 4.0
million cycles with eight banks, 0.9 million with every gate of the changed
dispatch forced open by ``scan_en`` and 0.6 million with four banks. The second
places the frozen window beside the changed one in the front-end testbench, for
six seeds of 78,000 cycles. The unit bench ran its twelve runs on both versions
with the same testbench, and again with the hold and enable checks bound in.
The placement cases were run on the installed OpenROAD with a model of the
top's floorplan. The top flow was not run and no netlist of the changed RTL was
built, so the cases that need a netlist or a layout remain open.

3.1 Gate enables
----------------

The cases worked through the RTL change are listed below.

+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| No.  | Case                                     | Result                                               | Covered by                     |
+======+==========================================+======================================================+================================+
| 1    | Back-to-back exits. Four exits reach an  | OK. Entries 4 to 7 take exit slots 0 to 3 by free    | tb_dispatch (order, lanes and  |
|      | empty buffer at two successive edges, so | rank. The first and second picks are clocked with    | rate phases), +test=uniform    |
|      | at the second edge entries 0 to 3 are    | ``sent_payload``, which carries no exit here, and    |                                |
|      | valid and eligible, entries 4 to 7 are   | are free after the edge. Eligible entries that are   |                                |
|      | free and ``free_count`` is 4.            | not picked keep ``payload_q`` through the data path. |                                |
|      |                                          | Outputs equal those of the frozen RTL.               |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 2    | Exit at a full buffer. All eight entries | OK. ``stall`` is ``exit_valid[2]`` and holds the     | tb_dispatch (credits phase,    |
|      | are valid, two sends are sure, so        | exit register. The gates of the eligible entries     | ``buf_free`` bounds). The      |
|      | ``buf_free`` is 2, and three exits wait. | open, the two picks leave and take data that is      | comparison bench met this case |
|      |                                          | never read, and the other entries hold. With two     | in 52,700 to 64,100 cycles per |
|      |                                          | exits the picks are written from exit slots 0 and 1, | seed.                          |
|      |                                          | selected by ``free_count`` = 0.                      |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 3    | Registered free count. ``free_count``    | OK. Both are 8 at reset, and the count follows the   | tb_dispatch (push larger than  |
|      | now selects the exit positions of the    | sends less the pushed exits. Every pushed exit is    | the free entries and the       |
|      | sent entries, so it must equal the       | written, because ``buf_free`` never promises more    | sends). The comparison bench   |
|      | number of free entries in every cycle.   | places than the free entries and the sure sends.     | checked the count against the  |
|      |                                          | Note that the count would not recover by itself if   | valid flags in every cycle.    |
|      |                                          | that promise were ever broken.                       |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 4    | Registered credit flag. Can a flag that  | OK. The flag is set from ``crd_return``, from two or | tb_dispatch queue-overrun      |
|      | is a register send to a bank past its    | more credits, or from a set flag whose bank is not   | check at a credit lag of 0 and |
|      | credits?                                 | taken. It is the decode of the next count, not a     | 2. The comparison bench met a  |
|      |                                          | copy one cycle late, and by induction it equals      | last credit taken with a       |
|      |                                          | ``credit != 0`` in every cycle. One credit taken     | return at the same edge 53,100 |
|      |                                          | with no return gives 0. One credit taken with a      | to 65,700 times per seed.      |
|      |                                          | return at the same edge gives 1 with a count of 1.   |                                |
|      |                                          | No credit and a return gives 1. A bank without       |                                |
|      |                                          | credit is never eligible, so no transfer goes out    |                                |
|      |                                          | past the credits.                                    |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 5    | Lane 1 send with one entry held.         | OK. ``send_second`` needs two eligible entries, so   | Hold checks dispatch_lane_gate |
|      |                                          | it cannot occur. Lane 1 is then not clocked and      | and dispatch_lane1_idle in the |
|      |                                          | keeps its last payload with its valid bits low. With | unit bench, tb_dispatch (lane  |
|      |                                          | two entries held and one eligible it is clocked and  | 1 used without lane 0)         |
|      |                                          | takes zeros.                                         |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 6    | Idle lanes. A lane clocked without a     | OK. A bank takes a lane only with its ``dsp_valid``  | Hold check                     |
|      | send drives zeros to the banks with      | bit, and ``evt_updates`` counts valid lanes only. On | dispatch_lane0_idle,           |
|      | ``dsp_valid`` low.                       | the image workload the lane gates opened 2,501 times | +test=workload                 |
|      |                                          | for 2,414 sends.                                     |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 7    | Entry gates are a superset of the        | OK. A write to a free entry needs ``free_valid``, so | Hold check dispatch_entry_gate |
|      | writes.                                  | some exit is valid. A write to a sent entry needs a  |                                |
|      |                                          | pick, which needs ``eligible``, and ``sent_valid``.  |                                |
|      |                                          | A gate cut back to free entries alone was caught at  |                                |
|      |                                          | edge 105 of +test=uniform.                           |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 8    | Window exit slots. Slot m opens when     | OK for every valid slot. Slot m is loaded only from  | Hold checks window_slot_gate   |
|      | entry m or a later one or the marker     | an entry with index m or above or from the marker,   | and window_slot_hold in the    |
|      | leaves, unless the slot is valid and     | so its gate is open at every load. A valid slot is   | unit bench                     |
|      | stalled.                                 | held by its gate during a stall. An invalid slot may |                                |
|      |                                          | be clocked during a stall and takes data that is     |                                |
|      |                                          | never read, because it stays invalid until the stall |                                |
|      |                                          | ends.                                                |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 9    | Stall freeze of the front-end testbench. | Problem. The invalid slots now change during a       | tb_front (fails)               |
|      | tb_front requires every pipeline         | stall. tb_front stops on seeds 1 to 3 with 20 errors |                                |
|      | register, all four exit delta slots      | "pipeline register changed during stall" and fails   |                                |
|      | included, to keep its value during a     | the landing step unit_front, while the frozen RTL    |                                |
|      | stall.                                   | passes. With the comparison limited to valid slots   |                                |
|      |                                          | it passes on seeds 1 to 6 and both windows give the  |                                |
|      |                                          | same outputs. The check must be narrowed to valid    |                                |
|      |                                          | slots, with its reason, in the same change.          |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 10   | Stall rule. ``~|buf_free[3:2] &          | OK. ``exit_valid[m]`` is loaded from ``next_count >  | tb_front stall checks          |
|      | exit_valid[buf_free[1:0]]`` against      | m``, so the flags fill from slot 0 and the count     | (failing, case 9), comparison  |
|      | ``|exit_valid & (exit count >            | exceeds ``buf_free`` exactly when the flag at index  | bench                          |
|      | buf_free)``.                             | ``buf_free`` is set. With ``buf_free`` of 4 or more  |                                |
|      |                                          | neither rule stalls. ``exit_any`` equals             |                                |
|      |                                          | ``next_count > 0``, since the count (at most 7) fits |                                |
|      |                                          | in 3 bits. The rules never differed in 468,000       |                                |
|      |                                          | cycles, 87,600 of them stalled.                      |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 11   | Flush or clear in flight.                | OK. FLUSH only makes entries due, and their exits    | +test=commands, +test=review,  |
|      |                                          | take the normal exit and stall paths. CLEAR waits    | tb_front (18 flushes and 13    |
|      |                                          | for ``dispatch_empty``, whose terms are unchanged.   | clears in seed 1)              |
|      |                                          | The unit bench logs are the same for both RTL        |                                |
|      |                                          | versions.                                            |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 12   | Scan shift. ``scan_en`` forces every     | OK by reasoning, not simulated on a netlist. In      | Scan shift simulation through  |
|      | clock gate open.                         | shift every flop takes its scan input whatever its   | every chain on the rebuilt top |
|      |                                          | enable. The dispatch holds its state through its     | (not run)                      |
|      |                                          | data path, and with all its gates forced open it     |                                |
|      |                                          | gave the frozen outputs over 900,000 cycles. The     |                                |
|      |                                          | window slot hold needs its gate, which matters only  |                                |
|      |                                          | in func, where ``scan_en`` is 0. The 12 new flops    |                                |
|      |                                          | join the top's chains.                               |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 13   | Reset, alone and in traffic.             | OK. ``free_count`` (8) and ``credit_ok`` (all set)   | +test=resets (two seeds),      |
|      |                                          | reset at the edge that clears the valid flags and    | tb_dispatch reset phase,       |
|      |                                          | sets the counts, so both rules of cases 3 and 4 hold | four-state reset run (make     |
|      |                                          | from the first cycle. The lane registers have no     | xcheck)                        |
|      |                                          | reset and are read only with a valid bit. No control |                                |
|      |                                          | output was unknown after reset in the four-state     |                                |
|      |                                          | run.                                                 |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 14   | Throughput and latency.                  | OK. The twelve runs pass on the changed RTL with the | +test=workload, +test=uniform  |
|      |                                          | hold and enable checks bound in, and both RTL        |                                |
|      |                                          | versions give the same logs, with 4,000 and 2,021    |                                |
|      |                                          | atomics per 1,000 cycles and 11 cycles from ingress  |                                |
|      |                                          | to the counter write.                                |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 15   | Clock activity of the superset enables.  | Cannot tell. The entry gates opened 6.9 times per    | Power and static IR of         |
|      |                                          | entry write on the image workload (16,618 against    | sign-off on the workload (not  |
|      |                                          | 2,414) and 3.0 times on uniform bins (62,960 against | run)                           |
|      |                                          | 21,014). The window slot gates opened 2.4 and 1.03   |                                |
|      |                                          | times per load. A narrower early enable exists for   |                                |
|      |                                          | free entries, because ``free_valid`` comes from      |                                |
|      |                                          | registers.                                           |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 16   | Mutants of the entry enables.            | Cannot tell. A mutant that opens an entry gate wider | Mutants of sign-off (not run)  |
|      |                                          | changes no output, because the entry holds through   |                                |
|      |                                          | its data path, so no bench can catch it. Such        |                                |
|      |                                          | mutants lower the score when they are drawn.         |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+

3.2 Floorplan and flow
----------------------

The cases worked through the floorplan and flow change are listed below.

+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| No.  | Case                                     | Result                                               | Covered by                     |
+======+==========================================+======================================================+================================+
| 17   | Cells made after the regions. The groups | Problem. The legalizer keeps every cell outside a    | None. The tree stage of the    |
|      | receive their members before global      | group out of the region, and with no limit given, as | top would stop.                |
|      | placement. Gate copies and their new     | in the tree stage and the global-route balance, it   |                                |
|      | drivers, tree buffers, pads, repeaters   | searches 500 sites and 100 rows (27 um) each way.    |                                |
|      | and hold buffers are made later and join | Beside the column only the spine (y 87.5 to 116.6    |                                |
|      | no group.                                | um) and the bands outside the banks are legal, so    |                                |
|      |                                          | such a cell in the window region at y 32 to 60 um or |                                |
|      |                                          | 144 to 172 um cannot be placed. On a model of the    |                                |
|      |                                          | top's floorplan, buffers at (415, 45) and (415, 150) |                                |
|      |                                          | failed with DPL-0036 and one at (415, 100) moved 22  |                                |
|      |                                          | um to the column edge. The 11 buffers that           |                                |
|      |                                          | repair_design put on a member net joined no group.   |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 18   | Room for the members of each region.     | OK. A synthesis of the changed RTL at TT gives 541   | Placement of the top (not run) |
|      |                                          | um2 for ingress and sort and 2,777 um2 for the       |                                |
|      |                                          | window. The foot is sized at 50%, about 25 to 30 um  |                                |
|      |                                          | of the column, and the window region of about 43 x   |                                |
|      |                                          | 178 um holds its unit at well under the density of   |                                |
|      |                                          | 0.65. With the one-site padding the foot comes to    |                                |
|      |                                          | about 0.6.                                           |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 19   | Readback registers by their pins. The    | Cannot tell. The readback unit may not enter the     | Flat timing of the readback    |
|      | readback pins lie at x 416.5 to 475 um,  | column, so near its pins only the 17 rows below bank | outputs (not run)              |
|      | partly below the column.                 | 4 remain, and otherwise its output registers sit in  |                                |
|      |                                          | the spine about 90 um from the pins, against the     |                                |
|      |                                          | output budget of 500 ps.                             |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 20   | Keep-out rings after global placement.   | OK. Rings of 1.08 x 0.54 um are placement blockages  | Placement check of sign-off    |
|      |                                          | that every later legalization honours. Cells that    | (not run)                      |
|      |                                          | global placement puts in a ring move out at detailed |                                |
|      |                                          | placement.                                           |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 21   | Spine capacity cut by 50%, 40% and 60%   | Cannot tell. The cut changes only the global         | Overflow of the top's global   |
|      | on M2, M3 and M4 over the full die       | router's capacities, so pin access on the real       | route and violations of its    |
|      | width. Does pin access become            | tracks is unchanged. The cut also covers the column  | detailed route (not run)       |
|      | unroutable?                              | crossing and the spine segments of the exit buffer,  |                                |
|      |                                          | where the local nets of the densest logic then get   |                                |
|      |                                          | guides on M5 to M7 or overflow, which                |                                |
|      |                                          | -allow_congestion passes on to the detailed router.  |                                |
|      |                                          | That crossing is where detailed routing stalled      |                                |
|      |                                          | before.                                              |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 22   | A clock driver for every gate copy.      | OK for the function. A buffer on the clock pin of an | Slack (gating, FF hold) and    |
|      |                                          | ICG does not change what the gate passes, and the    | electrical checks of sign-off, |
|      |                                          | enable is still timed at the gate by the gating      | insertion and skew script at   |
|      |                                          | checks. The net from the gate driver to the copy     | SS (not run)                   |
|      |                                          | drivers is no longer built by the tree builder and   |                                |
|      |                                          | is kept untouched from the tree stage on, so its     |                                |
|      |                                          | slew and the spread of its copies at FF rest on one  |                                |
|      |                                          | BUFx8 and the pads, which are balanced at one        |                                |
|      |                                          | corner.                                              |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 23   | Pads trimmed on global-route parasitics. | OK for the structure, cannot tell for the figures.   | Clock and slack checks of      |
|      | Would the clock checks of sign-off flag  | The pads are buffers, the untouched marks are        | sign-off, insertion and skew   |
|      | the changed tree?                        | restored, and the guides are written again after the | script (not run)               |
|      |                                          | incremental routes, so the tree stays a built tree   |                                |
|      |                                          | of buffers and gates. The pads are legalized after   |                                |
|      |                                          | the trim with no second trim, so a pad moved by the  |                                |
|      |                                          | legalizer, out of a region for instance, is left     |                                |
|      |                                          | unbalanced. The port registers must still meet the   |                                |
|      |                                          | port skew of the clock check on the extracted        |                                |
|      |                                          | routes.                                              |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+
| 24   | Second hold repair after the balance.    | Cannot tell. Each repair is capped at 10% of the     | Hold cell area in the figures  |
|      |                                          | instances, so two repairs may together pass the 10%  | script (not run)               |
|      |                                          | of cell area allowed for hold buffers.               |                                |
+------+------------------------------------------+------------------------------------------------------+--------------------------------+

3.3 Faults
----------

Two faults were found. The RTL change fails tb_front (case 9). The data that
changes lies only in exit slots that are invalid, so the function is right and
the check is stricter than the design needs. The check must be limited to valid
slots, with the reason given beside it, and that test change must land with the
RTL.

The placement regions bar every cell that the flow makes after them from the
centre column, the window's own gate copies, clock drivers and hold buffers
among them (case 17). Those that lie more than 27 um from a legal row stop the
legalizer, and the others are moved out of the column, away from the registers
they serve. The regions can be removed once global placement has used them, or
each new cell can be added to the group of the unit that it serves. No check of
the top's placement would find this before the tree stage.

3.4 After the review
--------------------

Each fault was fixed before landing. The stall check of tb_front now holds
the exit deltas of valid slots only, with the reason beside it, and it fails
on an RTL copy without the slot hold term. The regions are removed at the end
of global placement (case 17), so every later cell is legalized freely; the
top-place-16 and top-place-17 runs placed and legalized without a region
error. The spine capacity cut (case 21) was dropped, because the global
router wrapped the derated capacity of a region that starts at the die edge
to a negative reduction (M4 at -5,396%), and a region inside the die reduced
far more than its own area. The gate driver's net is again given to the tree
builder (case 22), since on its own BUFx8 the copies of one gate were reached
310 ps apart on the global route (run top-grt-15). The placement density is
0.70 and the window region is sized at 60% (specification, section 3.6). Cases 18, 19, 23 and 24 rest on the runs listed in the run
table of the implementation runs.

4 Review of the clock tree over the banks
=========================================

The clock tree of commit 146b87f (plan, section 4) was reviewed by a
reviewer who had no part in it, from the requirements, the plan's clock
section, the change to the tree scripts and the run record of clk-4 to
clk-6, with the global-route reports of those runs. No flow stage was run
for the review. The cases worked are listed below with the run that covers
each.

+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------+
| No.  | Case                                     | Severity | Result                                               | Covered by                     |
+======+==========================================+==========+======================================================+================================+
| 1    | R0 and MX banks of a pair, and the west  | none     | Both ports of a pair are 15.216 um from their tap,   | clk-5 tree report (FLW-1000);  |
|      | and east halves, reach their taps over   |          | every riser is 156.276 um and the two centre runs    | rel-2: each pair within 1.8 ps |
|      | equal wire.                              |          | differ by at most 3.3 um (the clock pin's window).   |                                |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------+
| 2    | Every core_clk sink within 590 ps and    | high     | Missed on the routes: the centre to west quarter run | rel-2: 665.1 ps and 158.9 ps   |
|      | 100 ps of skew with the late derate.     |          | takes 116.7 ps of wire and slows its quarter buffer, | derated (make clock-check),    |
|      |                                          |          | and the east taps' registers also exceed 590 ps.     | open in signoff/pending        |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------+
| 3    | A node's leaf net handed to the tree     | high     | The node's own leaf driver goes behind the new tree, | clk-5 global route (tap1 leaf  |
|      | builder for its gate copies also puts    |          | 96 ps at tap1 and 123 ps at the crossing node, so    | registers at 607.9 to 615.7    |
|      | the node's plain registers behind it.    |          | the latest nodes cannot be padded down.              | ps); open                      |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------+
| 4    | Copies of one gate hang on different     | high     | On the global route the copies of one gate are up to | clk-5 global route (clock-     |
|      | nodes and see different clock arrivals.  |          | 124.1 ps apart (18 of 26 gates over 50 ps), and the  | gating setup at                |
|      |                                          |          | enable setup fails at early copies                   | u_window.g_slot[0] copy 4);    |
|      |                                          |          | (u_window.g_slot[0] copy 4 at -243.7 ps against      | open                           |
|      |                                          |          | +95.3 ps at the gate itself).                        |                                |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------+
| 5    | Without the long-wire repair, the slew   | high     | 349.7 ps at the west quarter buffer's input on the   | rel-2 electrical check (1,840  |
|      | on a 217 um run between nodes.           |          | global route, over the library's 320 ps, and beyond  | pins over at SS); open         |
|      |                                          |          | its table, so that buffer's delay is extrapolated.   |                                |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------+
| 6    | ctl_clk insertion at most 420 ps.        | none     | 410.2 to 413.0 ps derated on the global route;       | rel-2: 401.3 ps derated (make  |
|      |                                          |          | a gate copy nearest the last south node would put    | clock-check)                   |
|      |                                          |          | the ctl_clk driver behind a tree (not the case).     |                                |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------+
| 7    | Test enables of the gate copies and scan | low      | The change leaves the copies' test-enable wiring as  | rel-2 scan check (36 chains    |
|      | shift.                                   |          | it was; shift mode was not analysed in the review.   | flush)                         |
+------+------------------------------------------+----------+------------------------------------------------------+--------------------------------+

Cases 2 to 5 are not fixed: the change stands because every routed figure
of clk-5 but the spread of the bank ports (19.3 against 7.1 ps) is better
than that of the tree before it (top-grt-21), but the
cases define the next work on the tree. Case 4 contradicts the run record's
first reading that the gate trees' lateness was gone, and the record has
been corrected.

5 Review of the spine layer reserve
===================================

The layer reserve of commit 0257e89 (half of M2 and M4 held back at the
global route, so that the spine's long nets move up to M5 to M7) changes
the spine's layer plan and was reviewed by a reviewer who had no part in
it, from the requirements, the plan, the change and the run record of
lay-1 (runs/hbu_top-routing.rst), with the databases and reports of rel-2
and lay-1. No flow stage was run for the review. The cases worked are
listed below with the run that covers each.

+--------+--------------------------------------------+------------+--------------------------------------------------------+----------------------------------+
| No.    | Case                                       | Severity   | Result                                                 | Covered by                       |
+========+============================================+============+========================================================+==================================+
| 1      | Readback data of an outer bank (u_bank0    | medium to  | The spine part moves up as intended (u_bank0           | lay-1 markers after pass 16;     |
|        | and u_bank7 rdb_data) from bank pin to its | high       | rdb_data[0]: M2 and M4 guides 434 to 203 um, whole     | open under routing in            |
|        | register.                                  |            | path 617.9 to 598.5 um). At the bank edge nothing      | signoff/pending; pin-1 with the  |
|        |                                            |            | changes: the pin nets are guided on M5 only in both    | pins on track: 7 after five      |
|        |                                            |            | runs, and the pins of banks 0, 1 and 4 to 7 lie 12 to  | passes; open                     |
|        |                                            |            | 36 nm off the top's M5 tracks, so each hops over V5    |                                  |
|        |                                            |            | and V6 to M7 and back at the edge. That is where the   |                                  |
|        |                                            |            | route's residue lies (0 markers at the on-track banks  |                                  |
|        |                                            |            | 2 and 3). The first reading of the residue, readback   |                                  |
|        |                                            |            | nets coming down from M6, was wrong and was corrected. |                                  |
+--------+--------------------------------------------+------------+--------------------------------------------------------+----------------------------------+
| 2      | Dispatch lane nets into the middle banks   | high       | Lane nets leave the spine for the die's edge strips    | lay-1 global route               |
|        | (u_bank2 and u_bank4 dsp0_delta).          |            | (net27750 into banks 4 and 5: 156.8 to 308.4 um of     | (single-corner sessions); lay-1c |
|        |                                            |            | guides); 610 nets with every pin in the spine reach    | sign-off; open                   |
|        |                                            |            | the edge strips against 23. Hold at FF on the lane     |                                  |
|        |                                            |            | ports of banks 4 and 5 goes from about -7 to about     |                                  |
|        |                                            |            | -100 ps, mostly from the later clock of section 3.     |                                  |
+--------+--------------------------------------------+------------+--------------------------------------------------------+----------------------------------+
| 3      | The H-tree on M6 and M7 beside the nets    | high       | The quarter nets go down to the south edge strip (west | lay-1 global route (insertion    |
|        | moved up.                                  |            | 274.7 to 403.0 um, east 266.8 to 437.2 um). The ports  | report); lay-1c sign-off clocks  |
|        |                                            |            | of banks 4 to 7 are about 100 ps later, the eight      | check; open under                |
|        |                                            |            | ports spread over 75.7 ps against 19.3 ps, and the     | top_clock_balance                |
|        |                                            |            | top's registers reach 729.6 ps against 633.1 ps. The   |                                  |
|        |                                            |            | clock is routed as an ordinary net, without priority   |                                  |
|        |                                            |            | or a fixed route.                                      |                                  |
+--------+--------------------------------------------+------------+--------------------------------------------------------+----------------------------------+
| 4      | The worst setup path.                      | high       | -372.8 to -521.0 ps at SS: 109.1 ps on one net         | lay-1 global route; lay-1c       |
|        |                                            |            | (``_034147_``, 86 um between its pins, 497.6 um of     | sign-off slack check; open       |
|        |                                            |            | guides through the south edge strip) and 46.3 ps       |                                  |
|        |                                            |            | from a later launch clock. Setup at FF fails by 55.1   |                                  |
|        |                                            |            | ps; hold at FF fails on 1,270 endpoints against 740.   |                                  |
+--------+--------------------------------------------+------------+--------------------------------------------------------+----------------------------------+
| 5      | The pass cap of the detailed route.        | medium     | Passes 6 to 11 removed 345 violations in 11 minutes,   | lay-1 pass counts; flow comment  |
|        |                                            |            | so the first wording of the cap's reason (fewer than   | in late.mk                       |
|        |                                            |            | 30 a pass after the fifth) was wrong and was           |                                  |
|        |                                            |            | corrected. The residue is structural (case 1), so no   |                                  |
|        |                                            |            | cap clears it; the cap is to be measured again once    |                                  |
|        |                                            |            | the pins are on track.                                 |                                  |
+--------+--------------------------------------------+------------+--------------------------------------------------------+----------------------------------+
| 6      | Hold buffers, SLVT share, IR drop and      | risk       | Cells and supply shapes are unchanged, so the shares   | not checked; open                |
|        | antennas.                                  |            | and the drop stay as in rel-2, but hold closure will   |                                  |
|        |                                            |            | need more buffers. M6 and M7 on nets into bank inputs  |                                  |
|        |                                            |            | grow from 63.9 to 154.1 mm (216 nets over 200 um       |                                  |
|        |                                            |            | against 22), and the bank abstract carries no antenna  |                                  |
|        |                                            |            | data, so the top's antenna check cannot see those      |                                  |
|        |                                            |            | gates.                                                 |                                  |
+--------+--------------------------------------------+------------+--------------------------------------------------------+----------------------------------+

The change stands for the routing class: the spine's M2 to M4 violations
are gone and the route falls to 863 after five passes. Cases 2 to 4 make
timing and the clock worse than before, and they define the next work: a
clock routed ahead of the signal nets or on fixed tracks, and the bank
origins on the M5 track grid (case 1).

6 Review of the selection copies
================================

The dispatch's selection copies (plan, section 1.4) change the RTL after
the freeze and were reviewed by a reviewer who had no part in them, from
the requirements, the plan, the frozen and the changed hbu_dispatch and the
new hbu_dispatch_select. The reviewer drove the frozen and the changed
dispatch with the same random stimulus in a comparison bench that is not
kept in the repository, comparing every output, the payload of valid
entries and every copy against the master in every cycle. It ran 1.8
million cycles in Verilator from random register values (90 runs: legal
traffic, slow credits, few banks, any exit pattern, resets, ``scan_en``
high in 30% of cycles, scrambled copies and illegal pushes and returns)
and 20,000 cycles in Icarus from an unknown start, and all passed. The top
testbench with the bound checks, tb_dispatch and the four-state reset check
passed on the changed RTL. The cases worked are listed below.

+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| No.  | Case                                       | Severity | Result                                                 | Covered by                       |
+======+============================================+==========+========================================================+==================================+
| 1    | Bank bits of the copies for free, held and | none     | Free entries take the slot's bank bits in every copy   | comparison bench; top testbench  |
|      | sent entries, from an unknown start.       |          | (``early_bank`` masks the old bits with the valid      | copy check (dispatch_copy_state) |
|      |                                            |          | flag). Every read of an invalid entry's bank bits is   |                                  |
|      |                                            |          | masked by its valid flag, ``older_j`` or ``write_en``, |                                  |
|      |                                            |          | so the bench's mask is exact.                          |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 2    | Age rows of free entries.                  | none     | A stale bank bit gives different age bits in two       | comparison bench (scrambled      |
|      |                                            |          | copies (14,851 of 20,000 cycles with scrambled         | copies): 0 differences in read   |
|      |                                            |          | copies), but every read masks them, and a column is    | state or outputs                 |
|      |                                            |          | cleared or rewritten when its entry is written. The    |                                  |
|      |                                            |          | frozen RTL has the same stale bits.                    |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 3    | Credits, credit flags, free count and the  | none     | Reset in every copy and driven by the same nets; a     | comparison bench (illegal        |
|      | sources of sent entries.                   |          | wrapped counter wraps alike in every copy and in the   | returns)                         |
|      |                                            |          | frozen RTL.                                            |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 4    | Free writes and sends at one edge, with    | none     | Entries 0 to 6 valid, 3 exits, ``buf_free`` 3: entry 7 | comparison bench; top testbench  |
|      | and without ``exit_push``.                 |          | takes slot 0, the first pick slot 1 and the second     | (backpressure)                   |
|      |                                            |          | slot 2, in that age order, in the frozen RTL and in    |                                  |
|      |                                            |          | every copy.                                            |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 5    | Copies after scan shift.                   | none     | Shift leaves the copies apart until reset, which       | comparison bench (random start); |
|      |                                            |          | clears every read register. Lane data loaded during    | four-state reset check           |
|      |                                            |          | reset carries no valid flag.                           |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 6    | Synthesis merging the copies.              | low      | Not under the flow: each copy's registers feed back on | top synthesis of run sel-1       |
|      |                                            |          | their own state. Nothing else keeps them apart, and a  | (720 copy flops kept); the RTL   |
|      |                                            |          | sequential merge would bring the old timing back.      | states the hazard                |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 7    | Superset-enable hold checks, clock gates   | none     | No new gate or clock. The copies' bank bits hang on    | top testbench with the bound     |
|      | and scan.                                  |          | the entry clocks, 279 registers a gate instead of 267. | checks: passed                   |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 8    | A copy that parts from the master.         | low      | Caught by the bound copy check at edges 123 and 115 of | check seen failing with slice    |
|      |                                            |          | the uniform and resets runs. tb_dispatch has no copy   | 1's ``crd_return[0]`` held low   |
|      |                                            |          | check and saw the fault only at cycle 4,027, and the   |                                  |
|      |                                            |          | netlist bench has none.                                |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 9    | Area in the centre column.                 | risk     | The copies add about 9,000 cells to the top's          | run sel-1 placement and global   |
|      |                                            |          | synthesis (64,905 to 73,899), in the column whose      | route                            |
|      |                                            |          | bins were 80 to 86% full.                              |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+

The review found no functional fault. The comments of the first version
said that the copies hold the same state in every cycle, which is untrue
for the unread registers of free entries and after shift, and were
corrected. Whether the slices spread and the pick flags arrive in time is
shown by the runs, not by the review.

7 Review of the spine registers of the outer pairs
==================================================

The spine registers of edge 8 on the outer pairs (plan, section 1.2) add a
pipeline stage after the RTL freeze and were reviewed by a reviewer who had
no part in them, from the requirements, the plan and the change
(runs/hbu_top-spine-1.patch). The change was tried in run sel-2 and not
adopted, because the run to the registers stayed in one cycle and M6
overflowed (run record of the selection copies, section 5).
The reviewer ran the top testbench with the bound checks and a check file
of its own (credits plus transfers in flight per bank, full queues, spine
payload and valid, ``drained`` and ``clr_start`` with a transfer in a spine
register) over 58 runs, the bank model with the spine register and the
four-state reset check; all passed. The cases worked are listed below.

+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| No.  | Case                                       | Severity | Result                                                 | Covered by                       |
+======+============================================+==========+========================================================+==================================+
| 1    | Credits while a transfer is in a spine     | none     | A credit taken at edge 100 comes home at 106 (seven    | reviewer's credit check, 58      |
|      | register, and the bank queue.              |          | cycles, as planned); credits and transfers in flight   | runs; hbu_bank_pipe with the     |
|      |                                            |          | stay at four in every cycle, so no queue overflows.    | spine register (859,347 states)  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 2    | Updates of a line, then its READ, to an    | none     | Only the oldest entry of a bank is sent, and both take | top testbench (5,160 such cases  |
|      | outer bank; readbacks of two banks.        |          | the same extra edge. Only one readback is outstanding, | in the reviewer's runs)          |
|      |                                            |          | and the merge counts arrivals, with no fixed latency.  |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 3    | Drained, idle, clear and flush with a      | low      | Held low by ``credits_home`` alone, since the bank's   | bound check spine_drained, seen  |
|      | transfer in a spine register.              |          | ``bank_idle`` was registered before the transfer       | failing with ``credits_home``    |
|      |                                            |          | arrived. The top testbench did not notice the loss of  | taken out of ``dispatch_empty``  |
|      |                                            |          | that term, so a bound check was added, and the plan's  | (commands, edge 4,974)           |
|      |                                            |          | model finding on ``bank_idle`` was corrected.          |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 4    | Core reset with a transfer in a spine      | none     | Cleared one edge after ``core_rst``; the clear after   | top testbench (resets, 26 resets |
|      | register or a lane.                        |          | reset zeroes every line, and no transfer reaches a     | with a spine transfer held);     |
|      |                                            |          | bank still in reset.                                   | four-state reset check           |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 5    | Clock gates of the spine lanes.            | none     | The enable is exact (a send to either bank of the      | reviewer's payload check, seen   |
|      |                                            |          | pair), and a bank reads a lane only when it captures.  | failing on an enable for one     |
|      |                                            |          | Scan shift was not simulated.                          | bank only                        |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 6    | Throughput and latency.                    | low      | Uniform bins over eight seeds: 2,016 to 2,022 atomics  | top testbench (uniform, seeds 1  |
|      |                                            |          | per 1,000 cycles (mean 2,020.0) against 2,020 to       | to 8; workload)                  |
|      |                                            |          | 2,025 (mean 2,022.3) before; image 4,000; bin write    |                                  |
|      |                                            |          | latency 12 cycles against 11, limit 13.                |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 7    | Setup gain and the gates' enable path.     | risk     | The run from the centre column to the pair stays in    | run sel-2 global route: the      |
|      |                                            |          | one cycle, and the spine registers are not placed at   | lanes miss at the spine          |
|      |                                            |          | the pair taps by any constraint. The enable from the   | registers by 308.8 ps at SS      |
|      |                                            |          | valid registers runs the same distance into a clock    |                                  |
|      |                                            |          | gate whose clock is early.                             |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 8    | Hold at the outer bank ports.              | risk     | A long, hold-safe path becomes a short one from a top  | not run                          |
|      |                                            |          | register to a bank pin.                                |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 9    | NUM_BANKS = 4.                             | low      | The top does not build at four banks before or after   | lint at NUM_BANKS = 4            |
|      |                                            |          | the change (its eight bank instances are written out), |                                  |
|      |                                            |          | so the outer-pair choice is not exercised.             |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+

The review found no functional fault; case 3 was a gap in the testbench,
which the patch closes with a bound check. Cases 7 and 8 are answered by
the placement of section 8.

8 Review of the registers placed by the data flow
=================================================

The spine registers of section 7 are now placed by script before global
placement (flow/hbu_top/anchors.tcl): each outer-pair register and its
output inverter just past the channel between the inner and the outer
pair, a fifth of the way from the channel to its bank pin, and the two
bank status registers (``banks_clr_busy``, ``drained``) at the crossing of
the spine and the centre column. A reviewer who had no part in the change
read it with the requirements and the plan and worked the cases below on
the placement and tree databases of run sel-4, in sessions of its own at
SS on placement estimates. No flow stage was run for the review, and no
routed or FF figure was read.

+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| No.  | Case                                       | Severity | Result                                                 | Covered by                       |
+======+============================================+==========+========================================================+==================================+
| 1    | Where the held registers land.             | none     | West block x 158.95 to 197.90 um, east 633.29 to       | placement of run sel-4           |
|      |                                            |          | 672.23 um, y 90.18 to 114.21 um: in the core, in spine |                                  |
|      |                                            |          | rows, 2.4 um clear of the bank halos. Legalization     |                                  |
|      |                                            |          | moved them 0.83 um (median), 2.85 um at most.          |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 2    | Bit order along the run.                   | none     | The register x rises with its pin x, so no net runs    | placement of run sel-4           |
|      |                                            |          | back. At any x the lane wires passing equal the pins   |                                  |
|      |                                            |          | beyond it, at most about 530, and no lane band is      |                                  |
|      |                                            |          | doubled (the sel-3 fault).                             |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 3    | Density of the held blocks.                | none     | Each block is about 39 x 24 um and 23% full (26% with  | placement of run sel-4           |
|      |                                            |          | padding).                                              |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 4    | Centre lane register to spine register.    | none     | +388.7 ps with ideal clocks, +330.4 ps propagated      | placement and tree of run sel-4  |
|      |                                            |          | (placement estimate, SS).                              |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 5    | Spine register to the farthest bank pin.   | none     | +421 ps propagated at SS; the 20% share leaves room on | tree of run sel-4                |
|      |                                            |          | this hop.                                              |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 6    | Hold into the bank's early clock.          | none     | +173.8 ps at SS; about +80 ps estimated at FF, not     | tree of run sel-4                |
|      |                                            |          | run.                                                   |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 7    | Bank outputs into the status registers.    | none     | clr_busy to banks_clr_busy +254.6 ps (the worst path   | placement of run sel-4           |
|      |                                            |          | of sel-1e2 before), bank_idle to drained +300.5 ps,    |                                  |
|      |                                            |          | ideal clocks.                                          |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 8    | Same-cycle uses of drained and             | risk     | The ingress sequencer paths keep +206 to +280 ps.      | not yet on routed parasitics     |
|      | banks_clr_busy.                            |          | drained to the AXI read data (CSR near x = 62 um,      |                                  |
|      |                                            |          | about 455 um away, on the early ctl_clk) has +110.3 ps |                                  |
|      |                                            |          | propagated, less than the routed loss seen near the    |                                  |
|      |                                            |          | crossing.                                              |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 9    | Valid registers of the north banks.        | fault    | Only the south bank's pins are walked, so              | open; the next placement run     |
|      |                                            |          | outer_valid[1][3:2] were left to the placer beside     |                                  |
|      |                                            |          | bank 7, about 290 um from the column (+72.6 ps ideal). |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 10   | A missing spine register.                  | risk     | Without the spine registers the script would move the  | open                             |
|      |                                            |          | centre lane registers, twice, and report success.      |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 11   | Renamed or restructured netlist.           | none     | Buffer trees, other buffer names, ties, ports or open  | reading of the script            |
|      |                                            |          | pins stop the flow (FLW-1090, FLW-1092).               |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 12   | Buffers added before the release.          | none     | Timing-driven placement removed 9,004 buffers and      | log of run sel-4                 |
|      |                                            |          | inserted 10,162; the release found all 2,122 held      |                                  |
|      |                                            |          | cells by their mark.                                   |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 13   | Scan stitching after the release.          | none     | Chains of 2,483 and 2,484 flops; shift hold between    | placement of run sel-4           |
|      |                                            |          | spine registers +40.9 ps ideal.                        |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 14   | Clock gate copies of the outer lanes.      | none     | Eleven copies per gate beside the blocks; registers at | tree of run sel-4                |
|      |                                            |          | 502 to 520 ps; copy enables +336 ps.                   |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+

Case 9 is a fault of coverage: two valid registers per side were not
held. The script now also walks the north bank's valid pins, and it stops
(FLW-1097, FLW-1098) when a cell would be held twice or when a lane net
found from an outer pair also reaches another pair's bank (case 10). On
the floorplan of run sel-4 it holds 1,064 registers; on the floorplan of
run sel-1, which has no spine registers, it stops with FLW-1098. No
placement run has used this version yet. Case 8 is an open risk.

9 Review of the core reset copies
=================================

The synchronous core reset is held in 20 registers instead of one. Each is
loaded like the former ``core_rst`` (on ``core_clk`` when ``ctl_phase`` is
high, from the core synchronizer) and drives one group of loads: the
ingress, the ready gating of the ports, the window, the dispatcher, each of
the four dispatch slices, the readback, the event counters, the two outer
spine pairs and the reset stage of each bank. On the detailed route of run
sel-4 the single register's enable loop missed setup at SS by 378.4 ps and
its loads by up to 370.2 ps, because its net spanned the die. A reviewer who
had no part in the change read it against the requirements and the plan,
simulated it at RTL and synthesized it with the flow's synthesis step. No
placement, gate-level simulation or crossing check was run for the review.

+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| No.  | Case                                       | Severity | Result                                                 | Covered by                       |
+======+============================================+==========+========================================================+==================================+
| 1    | Every copy against the former register.    | none     | Same clock, enable and data. The unit bench of the     | tb_clkrst, top testbench         |
|      |                                            |          | reset block compares every copy with ``core_rst`` at   |                                  |
|      |                                            |          | every edge through release, offsets of the two resets, |                                  |
|      |                                            |          | shift and the scan bypass. The top testbench gives the |                                  |
|      |                                            |          | same figures as before the change.                     |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 2    | Power-up before the first load.            | none     | Each copy holds its own power-up value until the first |                                  |
|      |                                            |          | edge with ``ctl_phase`` high, at most two edges, well  | reading; RTL simulation          |
|      |                                            |          | inside the 16-cycle minimum reset.                     |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 3    | Each former load takes exactly one copy.   | none     | Only the ingress keeps ``core_rst``. A fan-out walk of | synthesized netlist              |
|      |                                            |          | the synthesized netlist finds each copy driving only   |                                  |
|      |                                            |          | its own group.                                         |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 4    | Synthesis keeps the copies.                | none     | All 20 kept. Without the keep attribute they merge     | flow synthesis                   |
|      |                                            |          | into one; before the change ``core_rst`` was already   |                                  |
|      |                                            |          | merged into ``port_rst``.                              |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 5    | Crossings and scan.                        | none     | Plain ``core_clk`` registers, swapped to scan flops;   | reading of the flow scripts      |
|      |                                            |          | the stitch stops (FLW-1026) before a chain could end   |                                  |
|      |                                            |          | on a synchronizer stage.                               |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 6    | The hop to the copies.                     | risk     | ``ctl_phase`` now reaches 31 registers and the         | open; the next placement run     |
|      |                                            |          | synchronizer output 22, each within one cycle and up   |                                  |
|      |                                            |          | to about 400 um from the clock root.                   |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 7    | The bound copy check.                      | note     | Caught all three faults injected (a copy without its   | top testbench with bound checks  |
|      |                                            |          | enable, one with an inverted enable, one loaded a      |                                  |
|      |                                            |          | cycle late). It compares values only, so a load moved  |                                  |
|      |                                            |          | to another copy passes it, and it runs only in the     |                                  |
|      |                                            |          | bench with bound checks (coverage and mutants).        |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+
| 8    | Documentation.                             | fault    | Section 2.2 and the flop table of section 3.4 of the   | fixed with the change            |
|      |                                            |          | plan still showed one register after each synchronizer |                                  |
|      |                                            |          | and 24 clock and reset flops.                          |                                  |
+------+--------------------------------------------+----------+--------------------------------------------------------+----------------------------------+

Case 8 is fixed in the plan with the change. Case 6 is an open risk until a
placement run times the two nets. After the review the copy check was bound
in the reset block instead of the top, because the mutant runs build the
bench on a flattened netlist where the load pins it named do not exist. It
now compares the copies where they leave the reset block, so the wiring to
each load rests on case 3 alone. It was seen failing on a copy without its
enable in that form too.

10 Review of the clear-busy stage registers
===========================================

The review was given the customer requirements, the plan, the interface
specification and the change, a diff of hbu_top that registers each bank's
clr_busy in clr_busy_q before the OR into banks_clr_busy. It read hbu_top,
hbu_ingress, hbu_bank, hbu_bank_clear, hbu_clkrst, hbu_reset_sync and hbu_csr
and worked the cases below by hand. The edge numbers were then checked with a
short directed four-state simulation (Icarus on the RTL as elaborated by
yosys with read_slang, about 5 s a run) of the changed and the previous RTL,
with the bench kept outside the repository. It agreed with the hand count in
every case. The project's testbench, models, timing reports and run records
were not read or run. Edges are numbered from the first ``core_clk`` edge
after the reset inputs fall, and a value named at edge n is the value a flop
takes at that edge. Cases 3 to 5 give the edge numbers of the simulation.

The cases and their verdicts are listed below.

==================  ==============================================================  ========================================
Case                Worked through                                                  Verdict
==================  ==============================================================  ========================================
1 Power-up          Both resets are low from before edge 1 to between edges 16 and  Handled. The OR is high before the
                    17, and every flop starts at X. ctl_phase becomes 1 at edge 1.  ingress leaves reset and stays high
                    core_rst, port_rst and every core_rst_copy become 1 at edge 2,  until three edges after the last line is
                    so in_ready is 0 from edge 2. bank_rst_n falls at edge 4,       written.
                    every clr_busy rises at edge 5, clr_busy_q at edge 6 and
                    banks_clr_busy at edge 7 (edge 6 before the change). Until
                    then the three are X while the ingress is held in ST_INIT by
                    its reset, which it takes from edge 3. core_rst falls at edge
                    19, so the ingress first runs at edge 20 and finds the OR
                    high, 13 edges after it rose. The banks leave reset at edge
                    22, write lines 0 to 63 at edges 23 to 86 and drop clr_busy at
                    edge 86. clr_busy_q falls at edge 87, the OR at edge 88, and
                    the ingress enters ST_IDLE and sets in_ready_q and
                    rb_req_ready_q at edge 89 (88 before). In the four-state run
                    no control output was X at any edge from 22 on.

2 Core reset alone  The unit is idle with traffic offered, clr_busy_q and           Handled.
                    banks_clr_busy are 0, and core_rst_n is low for 16 cycles,
                    once at each ctl_clk phase. core_rst rises at the first
                    ctl_clk edge A (one or two edges after the fall). bank_rst_n
                    falls at A+2, clr_busy rises at A+3, clr_busy_q at A+4 and the
                    OR at A+5. The stale low of edges A+1 to A+5 is seen only by
                    the ingress in reset, which is in ST_INIT from A+1. core_rst
                    falls at F = A+18 at both phases, the third or fourth edge
                    after the input rises. The ingress first runs at F+1 and finds
                    the OR high, with 14 edges of margin (15 before). Any core_rst
                    pulse of four edges or more would still be covered. The OR
                    falls at F+69 and in_ready rises at F+70.

3 CLEAR             From idle, S is edge 127 (CLEAR_BUSY set, ST_DRAIN), and        Handled. Both edges of the OR move one
                    clr_start is set at C = 128 with ST_CLEAR_RISE. clr_busy rises  cycle later, and the order of rise, fall
                    at C+1, clr_busy_q at C+2 and the OR at C+3, and the ingress    and restart is kept.
                    enters ST_CLEAR_FALL at C+4 (C+3 before). The stale low of C+1
                    to C+3 does no harm because ST_CLEAR_RISE leaves only on a
                    high. The last line is written at C+65, clr_busy_q falls at
                    C+66 and the OR at C+67. The ingress leaves ST_CLEAR_FALL at
                    C+68, clearing CLEAR_BUSY and setting in_ready_q at that edge.
                    By then every clr_busy has been low for three edges, so the
                    ingress cannot leave before the last bank. A stale high would
                    need the OR to be high at a later clr_start, but the OR is low
                    when ST_CLEAR_FALL is left and only a clr_start from ST_DRAIN
                    or a core reset raises it again. The earliest new clr_start is
                    set at the edge after the exit, four edges after every
                    clr_busy fell. A second CLEAR written during ST_CLEAR_FALL
                    (handshake at 225) is merged, and one clr_start serves both.
                    CLEAR and FLUSH written together (S at 391) end FLUSH_BUSY at
                    clr_start and the CLEAR at 460. A FLUSH written during that
                    CLEAR is taken to ST_DRAIN at the exit and ends at 461.

4 CLEAR in ST_INIT  core_rst_n is released after edge 902 and a CLEAR has its data  Handled. The command's clear starts only
                    handshake at 935, so take_clear sets clear_pending at 937       after the post-reset clear has ended in
                    while the state is ST_INIT and the banks are clearing. The      every bank.
                    banks' flags fall at 972 and the OR at 974. ST_INIT goes
                    straight to ST_DRAIN at 975 because clear_pending_next is
                    high. drained has been high since 973 and settled since 974,
                    so clr_start is set at 976. The OR rises at 979, ST_CLEAR_FALL
                    is entered at 980 and left at 1044. A CLEAR taken at the edge
                    at which ST_INIT is left enters through take_clear in
                    clear_pending_next and is not lost.

5 Status, timing    CLEAR_BUSY is clear_pending. It is set at S and cleared at the  Holds. The stated figure of 72 cycles is
                    exit from ST_CLEAR_FALL, at the edge at which in_ready_q is     one cycle low (finding 1).
                    set, as the interface specification, section 4.3, requires. A
                    STATUS read with its handshake in ST_CLEAR_FALL (575) returned
                    CLEAR_BUSY = 1, and a read after the exit returned IDLE = 1.
                    After a core reset in_ready is set at the 73rd or 74th edge
                    after the input rises (72nd or 73rd before), 72.8 or 73.8
                    cycles for an input that rises 0.2 cycle after an edge. The
                    interface specification, section 6.2, and the plan, section
                    2.2, say about 72. The reset taking effect after one or two
                    edges, ending three or four edges after the rise, and the AXI
                    ready outputs rising within four cycles (3 and 4 measured) are
                    unchanged. IDLE rises at F+68, two edges before in_ready (one
                    before the change). A read taken at edge T returns at T+2, so
                    no master can see IDLE high while in_ready is still low.
                    During the clear after a core reset STATUS shows IDLE = 0 and
                    CLEAR_BUSY = 0, which the specification does not state.

6 Other             clr_busy_q has no reset and is X until edge 6 of a power-up,    Open items, findings 2 to 6.
                    while the ingress is in reset until edge 19, so no X reaches
                    the state, in_ready or STATUS. The eight flops have different
                    inputs, so synthesis cannot merge them, and they join the
                    top's scan chains. Equivalence of the RTL with its own netlist
                    is not affected. drained still takes the AND of every
                    bank_idle over the same spine run in one cycle, behind a wider
                    gate. The RTL does not place clr_busy_q beside the pins. The
                    plan, section 8.1, says that the wait for the rise is not
                    needed, which was already wrong with one register. A four-
                    state power-up with the core reset alone leaves ctl_phase X
                    throughout, before and after the change.
==================  ==============================================================  ========================================

The findings below need a change or a test. None of them is a functional
fault of the change.

1. Reset timing figure. ``in_ready`` and ``rb_req_ready`` now rise at the
   73rd or 74th ``core_clk`` edge after ``core_rst_n`` rises, one edge later
   than the "about 72 cycles" of the interface specification, section 6.2,
   and the plan, section 2.2. The figure should read 73 in both, or be given
   once in the specification as these two edges. The specification could
   also state that STATUS shows IDLE and CLEAR_BUSY low during that clear.
   Test: a bench case that releases ``core_rst_n`` once at each ``ctl_clk``
   phase, alone and together with ``ctl_rst_n``, checks that both ready
   outputs are low through the 72nd edge after the rise and high after the
   74th, and offers a beat and a readback in the first cycle they are high.

2. Clear handshake. The plan, section 8.1, says that waiting for
   ``clr_busy`` to rise is not needed at the present latency. It was needed
   already with one register, because the ingress saw the OR high at the
   third edge after ``clr_start``, and it now sees it at the fourth. The
   sentence should say that the wait is required, and the pipeline model's
   clear handshake should carry both return registers before the models are
   run again (the model itself was not read). Test: an assertion bound into
   hbu_top that ``in_ready`` or ``rb_req_ready`` high implies every
   ``clr_busy`` low and every ``bank_rst_n`` high, seen to fail once on a
   copy that goes from ST_DRAIN straight to ST_CLEAR_FALL (at C+2) and once
   on a copy that resets ``banks_clr_busy`` with ``core_rst`` (at F+2). A
   bench case writes a CLEAR during the clear after a core reset (case 4)
   and one at the edge at which ST_CLEAR_FALL is left.

3. Status path left with one stage. ``drained`` takes the AND of every
   ``bank_idle`` over the same spine run as the old OR, in one cycle and
   behind a wider gate. ``crd_return`` and the readback data cross the same
   distance. No timing report was read, so the review cannot say whether
   these paths meet. Test: the setup slack at SS from ``bank_idle`` of banks
   0 and 7 to ``drained`` in the run that showed the ``clr_busy`` path. If a
   stage is needed there, the rule of the plan, section 8.1, that credits at
   home alone are enough suggests that a later ``bank_idle`` cannot give a
   false drain, but the directed case of a CLEAR after traffic and the
   models must then be run with it, with an assertion that ``drain_done``
   implies every bank's own ``bank_idle`` high.

4. Placement and sign-off checks. The RTL alone does not put
   ``clr_busy_q`` beside the bank pins, and the eight paths from the banks'
   output flops are short, where skew turns into hold. Test: in the next
   placed and routed run, the setup slack of both segments for banks 0 and 7
   at SS and the hold slack of the eight ``clr_busy_q`` inputs at FF. The
   scan shift simulation (the top chains gain eight flops), the four-state
   simulation and the equivalence check must be run on the new netlist.

5. Comments and records. The new comment runs to nine lines and refers the
   reader to the interface specification, which the project style rules out.
   Two sentences are enough: the stage gives the far bank's flag a whole
   cycle, and the ingress waits for the OR to rise and then fall, with the OR
   high from the fifth edge of a core reset. The comment above
   ``drained_next`` still says that the bank flags are registered once. The
   plan, section 7.1, should list this change among those after the RTL
   freeze, with the report that gave its reason, and the design review
   record should take a row for it. Test: none beyond reading the diff.

6. Power-up with the core reset alone (not caused by the change). The
   ``ctl_clk`` divider is forced only while both synchronized resets are
   asserted, so a four-state power-up with ``core_rst_n`` low and
   ``ctl_rst_n`` high leaves ``ctl_phase`` X throughout, with every control
   output behind it. The interface specification, section 6.1, does not say
   that both resets must be asserted together at power-up, and should.
   Test: the four-state simulation with the core reset alone at power-up,
   which in the review's run showed ``ctl_phase`` unknown at every edge.

After the review the comments, the plan (sections 2.2, 7.1 and 8.1) and the
interface specification (sections 6.1 and 6.2) were corrected as findings 1,
2, 5 and 6 ask. The check that finding 2 asks for is bound into the top
(``clear_ready``): from the first core reset on, neither ready output may be
high while a bank is in reset or its clear-busy flag is high. It passed the
benches ``commands``, ``resets`` and ``uniform`` on the changed RTL, and
failed on a copy whose ingress goes from ST_DRAIN straight to ST_CLEAR_FALL
(first at edge 362 of ``commands``) and on a copy that resets
``banks_clr_busy`` with ``core_rst`` (first at edge 25 of ``resets``). Each
case is covered as the table below gives.

===================  ============================================================
Case                 Covered by
===================  ============================================================
1 Power-up           top testbench (all cases start from a power-up reset), the
                     four-state check and the ``clear_ready`` check
2 Core reset alone   bench case ``resets`` with the ``clear_ready`` check
3 CLEAR              bench case ``commands`` with the ``clear_ready`` check
4 CLEAR in ST_INIT   the review's directed simulation only; no bench case yet
5 Status, timing     the review's directed simulation only; no bench case checks
                     the edge at which the ready outputs rise
6 Other              run sel-8 (timing of the stage at global route); the scan
                     shift simulation and equivalence on a netlist with the
                     stage have not been run
===================  ============================================================

Finding 3 (``drained`` from every ``bank_idle`` in one cycle) read +12.0 ps
at SS on the global route of run sel-7g after its repairs. The pipeline model
of the clear handshake was not run again with the second register.

11 Review of the bank idle stage registers
==========================================

The review was given the customer requirements, the plan, the interface
specification, design review section 10 and the change, a diff of hbu_top that
registers each bank's bank_idle in bank_idle_q and splits the clear-busy OR and
the idle AND into kept west and east halves, with the new bound check
hbu_drain_check. It read hbu_top, hbu_ingress, hbu_dispatch,
hbu_dispatch_select, the bank modules, hbu_readback, hbu_csr and the bound
checks, and worked the cases below by hand. The edge numbers were then checked
with a short directed two-state simulation (Verilator 5.046, with the project's
bound checks and SRAM model compiled in) of the changed RTL, the last commit
and six broken copies, a four-state power-up (Icarus on the RTL as elaborated
by yosys with read_slang) and a yosys synthesis of the status logic alone on
the ASAP7 RVT libraries. The benches were kept outside the repository and
deleted. The project's testbench, models, flow files, timing reports and run
records were not read or run. Edges are counted from the start of a power-up
reset, a value named at edge n is the value a flop takes at that edge, and L is
the edge at which the lane register takes a transfer and its credit is taken.

The cases and their verdicts are listed below.

====================  ================================================================  ==========================================
Case                  Worked through                                                    Verdict
====================  ================================================================  ==========================================
1 Inner bank          One update to bank 2 with AGE_LIMIT 1. The exit buffer takes the  Handled, with three edges of margin.
                      entry at 118, the edge at which window_empty rises, so            drained rises one edge later.
                      dispatch_empty is low from 118. The lane register takes it and
                      the credit is taken at L = 119. bank_idle[2] falls at L+1 and
                      bank_idle_q[2] at L+2 (121). The queue captures at L+1, issue is
                      at L+2, the write and crd_return at L+4, and the credit is home
                      at L+5 (124). That is the earliest edge, because an entry issues
                      no sooner than the edge after its capture. bank_idle rises at
                      L+5, bank_idle_q at L+6 and drained at L+7 (126, L+6 before).
                      bank_idle_q shows the stale high up to L+2 while the credit is
                      out up to L+5. lane_valid covers the cycle after L, and the
                      credit alone the cycle after L+1.

1 Outer bank          One update to bank 0. L = 142 and the spine register takes the    Handled by the credits, with three edges
                      transfer at L+1. bank_idle[0] falls at L+2 and bank_idle_q[0] at  of margin.
                      L+3 (145). crd_return is set at L+5, the credit is home and
                      bank_idle high at L+6 (148), bank_idle_q rises at L+7 and
                      drained at L+8 (150, L+7 before). The credit alone holds drained
                      low in the cycles after L+1 and L+2. Two such cycles in a row
                      are more than settled covers (finding 1).

2 Readback            READ of the same line of bank 2. L = 145, the credit is home at   Handled. No window.
                      L+5 (150) and the beats are on rdb_valid in the cycles after 149
                      to 152. The last beat is taken in the cycle after 153, in which
                      rb_busy falls. bank_idle rises at 154, bank_idle_q at 155 and
                      drained at 156 (one edge later than before). From 150 to 153 the
                      bank is still sending with its credit home, and both rb_busy and
                      bank_idle_q (low from 147) hold drained low. rb_busy cannot fall
                      before the fourth beat has arrived. A READ_CLEAR with rb_ready
                      low for 20 cycles holds rb_busy up to 187, and drained rises at
                      188.

3 CLEAR               Beat to bank 2 accepted at 101, S at 105, L = 109 and clr_start   Handled. The CLEAR starts and ends one
                      at C = 118 (117 before). Every bank_idle falls at C+1,            edge later.
                      bank_idle_q at C+2 and drained at C+3, so drained is stale high
                      at C+1 and C+2. ST_CLEAR_RISE does not read it, and CLEAR_BUSY
                      masks IDLE. The banks end at E = 183, drained rises and the OR
                      falls at E+2, and CLEAR_BUSY falls with in_ready rising at E+3
                      (186), as before relative to E. For bank 0 clr_start comes at
                      L+10 (L+9 before).

3 FLUSH               Beat to bank 2 accepted at 101, S at 105 and L = 109. drained     Handled. The FLUSH ends one edge later.
                      rises at 116 and settled at 117, and FLUSH_BUSY falls with
                      in_ready and IDLE rising at 118 (117 before). For bank 0, L =
                      135 and the FLUSH ends at L+10 (145, L+9 before).

3 FLUSH in CLEAR      A FLUSH whose handshake is at 117 of the CLEAR above is taken in  Handled.
                      ST_CLEAR_RISE. The CLEAR ends at 186 into ST_DRAIN and
                      FLUSH_BUSY falls at 187 (185 and 186 before). CLEAR and FLUSH
                      written together behind beats to all eight banks end FLUSH_BUSY
                      at the edge that sets clr_start. A STATUS read afterwards
                      returned 0x4.

3 CLEAR in ST_INIT    Core reset alone, released after edge 116, and a CLEAR with its   Handled. No slack is left here.
                      handshake at 133. The banks end their clear at E = 186, drained
                      rises and the OR falls at E+2, ST_DRAIN is entered at E+3 with
                      settled set at the same edge, and clr_start is set at E+4 = 190,
                      as before. The CLEAR ends at 258. drained and settled each rise
                      one edge later than before and now meet ST_DRAIN with no edge to
                      spare. With a second stage clr_start moves to 191.

3 Core reset          core_rst_n low for 16 cycles, once with the atomics still in the  Handled. IDLE now rises one edge before
                      window and once with transfers in every bank (AGE_LIMIT 1). In    in_ready, two before the change.
                      the first run the reset takes effect at A = 111, the ingress,
                      window, dispatch and readback terms are reset at A+1 and drained
                      rises at A+2, while the banks' flags fall at A+3 and bank_idle_q
                      at A+4. IDLE therefore reads 1 from A+2 to A+4 (to A+3 before),
                      but the AXI ready outputs are low from A, so no read returns it.
                      After the release IDLE rises at 198 (197 before) and in_ready at
                      199, as before. The second run ends normally and a CLEAR after
                      it completes.

3 Stated figures      The interface specification gives no cycle count for CLEAR,       No stated figure changes. After traffic
                      FLUSH or IDLE. Its only figure on this path, in_ready and         IDLE, FLUSH_BUSY and clr_start move one
                      rb_req_ready at the 73rd or 74th edge after core_rst_n rises      edge later (finding 2).
                      (section 6.2), is unchanged, because ST_INIT waits for
                      banks_clr_busy and not for drained. IDLE and CLEAR_BUSY still
                      read 0 during the clear after a reset, and section 3 still
                      describes bank_idle correctly.

4 Check, false alarm  hbu_drain_check judges bank_idle in the cycle in which clr_start  No false alarm found.
                      is high. The banks take that value at the drain_done edge,
                      before clr_start reaches them, so a correct design reads all
                      ones. At a core reset the check is off from the cycle in which
                      core_rst rises, and flush_busy falls only at the next edge.
                      ST_INIT can neither pulse clr_start nor end a FLUSH, and a FLUSH
                      that ends at clr_start is judged at the same edge. No alarm in
                      nine runs of the changed RTL (updates, readbacks, CLEAR, FLUSH,
                      FLUSH during CLEAR, CLEAR and FLUSH over eight banks, CLEAR in
                      ST_INIT and two mid-traffic resets).

4 Check, strength     A copy whose drained ignores dispatch_empty and both idle halves  Catches a false drain. Cannot see a later
                      fails drain_idle at 112 (clr_start and FLUSH end, bank_idle       bank_idle, which is no functional fault
                      11111011), and so does a copy that ignores dispatch_empty alone.  (finding 2).
                      A copy whose dispatch_empty leaves out credits_home fails it at
                      208 (CLEAR) and 140 (FLUSH) on bank 0, one edge after clr_start
                      and the FLUSH end at L+4. A second bank_idle stage fires no
                      check and moves the FLUSH end to 119 and clr_start in ST_INIT to
                      191. A copy without any bank_idle term fires no check and keeps
                      the edges of the last commit. The check reads bank_idle, one
                      cycle behind the bank pins, so a transfer in a spine register in
                      the drain_done cycle is seen only by spine_drained.

5 X, scan, synthesis  Four-state power-up with both resets low for 20 edges: bank_idle  Handled in the RTL. Scan shift,
                      is X up to edge 5, bank_idle_q up to 6, drained and IDLE up to 7  equivalence and layout not run (finding
                      (5, 5 and 6 before). The reset inputs rise after edge 19 and the  3).
                      ingress stays in reset past that, so no X reaches its state or
                      STATUS. bank_idle_q needs no reset, because the bank forces
                      bank_idle low in its reset. Synthesis of the status logic alone
                      (read_slang, synth, abc with the ASAP7 RVT TT libraries) drives
                      each kept net from one AND4x1 or OR4x1, while without keep abc
                      folds the halves into AND5 gates with the other terms. keep
                      shapes the netlist only, not the placement. The eight flops join
                      the top's scan chains.
====================  ================================================================  ==========================================

The findings below need a change or a test. None of them is a functional fault
of the change.

1. The credits now carry the drain alone. The plan, section 8.1, says that
   either all credits at home or every bank_idle is enough and that the top
   requires both. With bank_idle two edges late this no longer holds. A copy
   whose dispatch_empty leaves out credits_home sets clr_start at L+4 (edge
   207), when bank 0 has queued its transfer but not yet written it, and ends a
   FLUSH at L+4 (139) in the same way, and hbu_drain_check fires at the next
   edge. On the last commit the same copy tripped only spine_drained, and its
   clr_start came at L+9 with bank 0 idle, because bank_idle fell in time for
   settled to hold drain_done low. Section 8.1 should say that the credits are
   required and that bank_idle is a later second term. The comment above
   drained_next speaks of a one-cycle delay and of work passed on to a stage
   whose own term is low, which is no longer true of the step from the lanes to
   the banks. It should say that dispatch_empty stays low until the bank has
   returned the credit, and the seven-line comment above the new flops can be
   cut to two sentences. The pipeline model's top should take bank_idle two
   edges late and be run with and without the wait for the credits (the model
   was not read). Test: the project's bench shows hbu_drain_check failing once,
   on the copy without credits_home, in a directed case that writes FLUSH and
   one that writes CLEAR within two cycles of a single update to bank 0.

2. The extra edge is not covered by any test. After traffic, drained, the end
   of a FLUSH, the clr_start of a CLEAR and STATUS.IDLE each come one edge
   later (a FLUSH ends at L+9 for an inner bank and at L+10 for an outer one),
   and after a core reset IDLE rises one edge before in_ready instead of the
   two given in design review section 10. No figure of the interface
   specification changes, but a further stage would pass every check, as the
   two-stage copy showed. The record of the change should state the one-edge
   cost. Test: if the drain latency is to be held, a directed case that checks
   the FLUSH end at L+9 and L+10 and the IDLE rise at L+7 and L+8 after one
   update to banks 2 and 0, seen failing on the two-stage copy.

3. The timing reason is not yet shown. The change cites -270 ps at global route
   before repairs, while design review section 10 records +12.0 ps at SS on the
   same drained path on the global route of sel-7g after its repairs. bank_idle
   already leaves the bank from a flop, so the stage removes only the run
   inside the bank from that flop to its pin. bank_idle_q of banks 0 and 7
   still reaches drained over about 400 um in one cycle, now through a
   four-input gate per half. The gain depends on bank_idle_q sitting at the
   pins and on each half's gate sitting on its own side, which neither the RTL
   nor keep arranges. Test: in the next global-route and routed runs, the setup
   slack at SS from bank_idle to bank_idle_q and from bank_idle_q to drained
   for banks 0 and 7, the hold slack at FF on the eight bank_idle_q inputs, and
   then the scan shift simulation (eight more top flops), the four-state check
   and equivalence on the new netlist.

After the review the plan (section 8.1) and the comments above the status
registers were corrected as finding 1 asks. In the project's bench with its
bound checks, the changed RTL passes the cases ``commands``, ``resets``,
``uniform``, ``readback``, ``overflow``, ``backpressure`` and ``events``. A
copy whose drained register ignores the dispatcher and the banks fails
``drain_idle`` (``commands``, edge 346, and a FLUSH end at edge 702). A copy
whose dispatcher reports empty without its credits at home (finding 1) is
caught in ``commands`` by the spine check (``spine_drained``, edge 4876), not
by ``drain_idle``, because no bench case writes a FLUSH or a CLEAR within two
cycles of a single update to an outer bank. Each case is covered as the
table below gives.

=====================  ============================================================
Case                   Covered by
=====================  ============================================================
1 Inner, outer bank    ``drain_idle`` and ``spine_drained`` in the benches; the
                       review's directed simulation for the edge numbers
2 Readback             bench case ``readback`` with the bound checks
3 Commands, resets     bench cases ``commands`` and ``resets`` with the bound
                       checks; the one-edge later IDLE and FLUSH end have no test
4 Drain check          the two broken copies above
5 X, scan, synthesis   the four-state check (``make xcheck``); run sel-9 for the
                       kept halves and the stage timing; scan shift and
                       equivalence on a netlist with the stage not run
=====================  ============================================================

Open: a directed case for finding 1 (a FLUSH and a CLEAR within two cycles
of one update to an outer bank), a test that holds the drain latency
(finding 2), and the pipeline model run with the second register.

12 Review of the east phase register
====================================

The change gives the five core reset copies at the east end (banks 4 to 7 and
copy 9, outer_rst[1]) a kept phase register of their own, phase_east, loaded
with the divider's next value phase_next. The review was given the customer
requirements, sections 2.2 and 3.4 of the plan, sections 5 and 6 of the
interface specification, section 9 of this document and the change, a diff of
hbu_clkrst with the new bound check hbu_phase_copy_check. It read hbu_clkrst,
hbu_reset_sync, hbu_icg, hbu_top and the two reset checks. hbu_clkrst was
synthesized alone with the generic yosys synthesis (read_slang), once as
changed and once with the keep attribute added to ctl_phase, and the second was
mapped to the ASAP7 RVT cells with abc. A directed bench of hbu_clkrst with
both checks compiled in was run four-state in Icarus and two-state from 60
random starts in Verilator 5.046, on the change and on three broken copies of
phase_east. The benches were kept outside the repository and deleted. The
flow's own synthesis, placement, timing, gate-level simulation, the crossing
check, the mutant runs, the constraints and the project's testbench were not
run or read. Edges are counted from the start of a power-up reset, and a value
named at edge n is the value a flop takes at that edge.

The cases and their verdicts are listed below.

====================  ================================================================  ==========================================
Case                  Worked through                                                    Verdict
====================  ================================================================  ==========================================
1 Power-up            Both resets low before edge 1 and for 16 cycles. Both             Handled. The skew of one edge lies inside
                      synchronizers assert at once, so phase_next is 1 before edge 1    the 16-cycle reset and only delays the
                      whatever ctl_phase holds. From an all-X start ctl_phase and       east banks' reset by one edge. The copy
                      phase_east are 1 at edge 1, core_rst and all 20 copies are 1 at   check reports it (finding 3).
                      edge 2 and bank_rst_n is 0 at edge 4. With both inputs released
                      after edge 16 the synchronizers rise at edge 18, and both phase
                      registers, core_rst and every copy fall at edge 19. bank_rst_n
                      rises at edge 21. No east copy differs from core_rst from edge 2
                      on. From a two-state start the two registers are equal from edge
                      1 in every case, because they share one D input. If ctl_phase
                      powers up 1 and phase_east 0, core_rst and the west copies load
                      at edge 1 and the east copies only at edge 2 (13 of 60 seeds,
                      two edges where the simulated reset input started at 0 without a
                      falling edge, which cannot happen in silicon).

2 Core alone          16 cycles, asserted once in a cycle with ctl_phase low and once   Handled. No copy differed from core_rst in
                      with it high. While ctl_sync_n is 1, phase_next is the inverse    the bench.
                      of ctl_phase, so both registers keep toggling together. core_rst
                      and all 20 copies rise at the first edge with the phase high and
                      fall at the first such edge after the synchronizer rises.

2 Control alone       16 cycles at either phase. The inverted core synchronizer output  Handled. ctl_phase continues as the
                      stays 0, so every copy reloads 0 and both registers keep          specification states.
                      toggling.

2 Both, release       16 cycles at either phase, released core first and control        Handled in both orders and both phases.
                      first, three cycles apart. Both registers are held at 1, and
                      both fall at the edge after the first synchronizer rises. With
                      the core released first, every copy falls at that edge. With the
                      control released first, the copies fall at the first phase-high
                      edge after the core synchronizer rises.

2 Scan bypass         scan_mode high, core reset alone and both together, at either     Handled.
                      phase. core_sync_n is the input itself, and both registers still
                      take the same phase_next.

3 Scan, no reset      A shift loads the two registers independently. At the first       Not a new hazard, because every copy
                      functional edge both take phase_next, which reads ctl_phase       already held its own scan value before the
                      only, so they agree from then on whatever was shifted in.         change. Neither the requirements nor the
                      Shifted to core_rst and every copy 1, ctl_phase 0 and phase_east  interface specification require a reset
                      1, with no reset afterwards: the east copies fall at the first    after a test (finding 5).
                      edge, core_rst and the west copies at the second, and banks 4 to
                      7 leave reset one edge before the others. With ctl_phase 1 and
                      phase_east 0 the east copies fall two edges after the west. A
                      core reset alone then brings every copy back to core_rst.

4 Synthesis           As changed, ctl_phase has no keep attribute and opt_merge folds   Fault (finding 1). After the fix the gate
                      it into the kept phase_east, which has the same clock and D       shared by the east copies is the east
                      input. The netlist holds 19 plain flops instead of 20, and a      OAI211, and the synchronizer still reaches
                      single register (phase_east's source line and attribute, output   it in one cycle (finding 2).
                      net ctl_phase) drives the ctl_clk gate, phase_next and the load
                      gate of all 20 copies, as before the change. With keep added to
                      ctl_phase both registers survive. In the review's ASAP7 mapping
                      each copy has one OAI21 of its own (with its feedback), and one
                      OAI211 per phase register is shared, by the 15 west copies and
                      by the 5 east copies. The east OAI211 joins phase_east with the
                      core synchronizer's last stage and a NAND2 of core_rst_n and
                      scan_mode (the bypass).

5 Bound checks        hbu_phase_copy_check skips edge 1 and compares from edge 2, so    The phase check is sound and is the only
                      it stays silent from an all-X start, with the resets asserted     check that covers phase_east. The copy
                      late and from all 60 random starts. Three broken copies were      check gives a false alarm from a random
                      run: phase_east loaded with the inverse of ctl_phase (it toggles  start (findings 3 and 4).
                      without the forced term), with its own inverse, and with
                      ctl_phase (one edge late). The phase check caught all three in
                      every joint reset, power-up included. The copy check caught the
                      first only at a joint reset released core first or together,
                      never at a reset alone or with the control released first,
                      because outside a joint reset that copy equals the design. It
                      caught the second only when the random parity after a joint
                      reset was wrong, and the third at every core reset.

6 Crossings           phase_east loads only core_clk registers. Its D input carries     Handled in the RTL. Constraints and
                      ctl_sync_n from the ctl_clk domain through phase_next, the same   crossing rules not read (finding 6).
                      timed crossing between related clocks as ctl_phase, now to a
                      second endpoint that can sit at the east end. No ctl_clk
                      register reads it.

6 Hold                The new short path is phase_east, the east OAI211 and a copy's    Low risk, unchecked (finding 6).
                      OAI21, two gates at the east end. phase_next to phase_east is
                      long. Both ends of the short path are core_clk flops that will
                      be placed together, so it is at risk only where they sit on
                      different leaf drivers.

6 Documents           Plan section 2.2 has a new sentence on the east phase register,   Needs a change (finding 7).
                      and the clock and reset row of the flop table in section 3.4
                      goes from 43 to 44, which matches the RTL with both registers
                      kept (43 in the netlist as changed). The same working copy of
                      the plan also adds a row of bank flag stage registers (2 x 8),
                      which belongs to other work. The totals of 9,439 flops and 3,440
                      um2 add up.
====================  ================================================================  ==========================================


The findings below need a change or a test.

1. Fault. ctl_phase must carry the keep attribute, like every copy and
   core_rst. As changed, the generic synthesis of hbu_clkrst merges it into
   phase_east and leaves one phase register that loads all 20 copies, which is
   the net that missed setup before the change. With the attribute on both
   registers the east copies load from phase_east alone. Test: the flow's
   synthesis step shows two registers with phase_next as D input, and the
   fan-out walk of section 9 (case 3) finds phase_east driving only the shared
   east gate and the five east copies.

2. Risk. The east copies keep a single-cycle path from the core synchronizer.
   The shared east gate reads the synchronizer's last stage and the bypass
   inputs as well as phase_east, and phase_next reaches phase_east in one
   cycle, so wherever the placer puts phase_east and the gate, one leg still
   crosses from the synchronizer to the east end within a cycle. The change
   splits only the phase leg. Test: on the next placement, setup at SS from the
   last stage of u_core_sync to each east copy, and from ctl_phase and
   u_ctl_sync to phase_east. If the synchronizer leg misses, it can be split in
   the same way, for example with a kept copy of the synchronizer's last stage
   and bypass beside the east copies.

3. Test. hbu_reset_copy_check starts after the first edge with ctl_phase high.
   From a random two-state start with ctl_phase 1 and phase_east 0, the west
   copies load at edge 1 and the east copies at edge 2, and the check reports
   copies 10 and 15 to 18 at the next edge (13 of 60 seeds in the review's
   bench, none in four-state). It must start after the first edge at which both
   phase registers were high, and its comment must say so. Test: the power-up
   case from a random start with both checks bound, with a seed that gives
   ctl_phase 1 and phase_east 0 at time zero, passes after the fix and fails
   before it.

4. Test. The phase check has to be seen failing in the project's own bench (for
   example on phase_east loaded with the inverse of ctl_phase, which only a
   joint reset shows), and it must elaborate in the mutant build. Without
   finding 1 the net phase_east is gone from a synthesized netlist. A mutant
   that puts ctl_phase in place of phase_east in either load select behaves
   like the design from edge 1 on, so it will survive and is to be listed as
   equivalent.

5. Specification. Section 6 of the interface specification says that both
   resets must be asserted together at power-up but says nothing after a scan
   test. It must require both resets together, as at power-up, before
   functional use after a test, because the copies, and now the two phase
   registers, hold shifted values until then. Test: the scan shift simulation
   followed by a core reset of 16 cycles, with the copy check on, shows every
   copy equal to core_rst from the first phase-high edge of that reset.

6. Unchecked. Any constraint, crossing rule or waiver that names ctl_phase as
   the endpoint of the path from the control synchronizer must name phase_east
   too. The short path from phase_east through the east OAI211 to the copies
   has no hold figure yet. Test: the crossing check on the synthesized netlist
   reports phase_east like ctl_phase, and the hold report at FF covers the five
   east copies.

7. Documents. Plan section 2.2 must say that ctl_phase is kept as well, and
   that the gate of the east copies still takes the synchronizer output in one
   cycle. The clock and reset row of the flop table in section 3.4 (44) holds
   only once finding 1 is fixed. The design review table needs a row for this
   change. Test: the flop count of hbu_clkrst in the synthesized netlist equals
   the table.

After the review ``ctl_phase`` was given the keep attribute as finding 1
asks, and the flow's generic synthesis of the reset block alone then keeps
both phase registers (20 plain flops where there were 19). The copy check
now starts after the first edge with both phase registers high (finding 3),
the interface specification asks for both resets after a scan test
(finding 5), and the plan says that both phase registers are kept and that
the synchronizer still reaches the east copies in one cycle (finding 7). In
the project's bench with its bound checks the changed RTL passes the cases
``uniform``, ``readback``, ``commands``, ``overflow``, ``backpressure``,
``resets`` (seeds 1 to 3) and ``events``, and a copy whose east phase
toggles on its own fails ``phase_copy`` in ``commands`` and ``resets`` (12
errors each). Each case is covered as the table below gives.

=====================  ============================================================
Case                   Covered by
=====================  ============================================================
1 Power-up             ``phase_copy`` and ``reset_copy`` in every bench case
2 Resets alone         bench case ``resets``, the reset block's unit bench
                       (tb_clkrst)
3 Scan, no reset       the interface specification's rule (finding 5); no test
4 Synthesis            the generic synthesis of the reset block; the flow's
                       synthesis of the unit not yet run with it
5 Bound checks         the broken copy above
6 Crossings, hold      not yet run (no placement with the change)
=====================  ============================================================

The change has not been through a layout, so the setup of the synchronizer
into the east copies (finding 2) and the hold on the new paths are open.

13 Centre reset copies on the spine phase register
==================================================

The second phase register of section 12 is renamed ``phase_spine``, and
every reset copy whose loads lie in the centre column or further east now
loads on it. On the global route of run sel-11 (run record "hbu_top: RTL
changes for the routed classes", section 8) the gate that joins
``ctl_phase`` and the core synchronizer stood beside the divider at x =
104.4 um, with the synchronizer at x = 414.5 um, and the six centre copies
loaded through that gate missed setup at SS by 10.3 to 32.8 ps. No register
is added or removed, so the clock and reset row of the flop table in the
plan stays at 44.

The copies and their phase registers are listed below. The numbers are
those of ``hbu_reset_copy_check``, and the spans are the x positions of
each copy's fan-out in the global-route database of run sel-11.

=====================  ========  ======================  ===============
Copy                   Number    Fan-out in sel-11 (um)  Phase register
=====================  ========  ======================  ===============
core_rst               none      104 to 410              phase_spine
port_rst               0         408 to 410              phase_spine
window_rst             1         394 to 413              phase_spine
dispatch_rst           2         419 to 435              phase_spine
slice_rst[0..3]        3 to 6    232 to 521              phase_spine
readback_rst           7         426 to 601              phase_spine
events_rst             8         102 to 106              ctl_phase
outer_rst[0]           9         213 to 221              ctl_phase
outer_rst[1]           10        652                     phase_spine
banks 0 to 3           11 to 14  101 to 298              ctl_phase
banks 4 to 7           15 to 18  532 to 729              phase_spine
=====================  ========  ======================  ===============

``core_rst`` was first left on ``ctl_phase``, and the review below showed
that a core reset asserted in the setup window of a ``ctl_clk`` edge can then
reach ``core_rst`` one cycle before ``port_rst``, leaving the ingress in reset
for one cycle with its ready outputs ungated. ``core_rst`` therefore loads on
``phase_spine`` too, together with ``port_rst``.

The copy check now models each copy from its own phase register. A copy
must take the inverted synchronizer output at the edges that end a cycle
with that register high and hold at every other edge (``reset_copy_load``),
and it must still equal ``core_rst`` from the first edge with both phase
registers high (``reset_copy``). ``phase_copy`` compares the two phase
registers from the second edge on. The results are given in the table
below.

=================================  ==========================================
Run                                Result
=================================  ==========================================
bench with the bound checks        passed in all seven cases
broken copy, ``phase_spine``       failed in all seven cases from edge 24,
loaded with 1                      ``phase_copy: spine phase 1, ctl_phase 0``
broken copy, window copy loaded    failed in all seven cases from edge 2,
on the inverse of ``phase_spine``  ``reset_copy_load: copy 1 holds 1, 0
                                   expected from phase_spine``, and
                                   ``reset_copy`` from edge 24
function sign-off                  lock, design, bench passed; coverage 99.6%
                                   of lines, 98.4% of branches; mutants
                                   100% of 30, 95.0% of 20 in control logic
four-state check                   passed, 392 cycles
reset block unit bench             passed
generic synthesis of the block     44 flops; ``phase_spine`` enables 13
                                   copies and ``ctl_phase`` 7
=================================  ==========================================

The following is open.

1. Which register a copy loads on cannot be seen in simulation, because the
   two registers are equal from the first edge on. The generic synthesis is
   the only check of that choice, and a mutant that swaps them is
   equivalent.
2. The checks bound in ``hbu_clkrst`` are not instantiated in the mutant
   runs, whose netlist flattens the reset block into the top. They run only
   in the RTL builds of the bench and the coverage.
3. The change has not been through a layout. The gate of ``phase_spine``
   now serves copies whose fan-out spanned 232 to 729 um in sel-11, so one
   leg can still be long. Setup at SS into every copy and hold at FF on the
   short path from ``phase_spine`` are to be read on the next placement,
   together with the synchronizer leg of section 12 (finding 2).

Review 13: centre reset copies on the spine phase
-------------------------------------------------

The change was reviewed from the requirements, the plan (sections 2.2, 3.4
and 7.1), the change to hbu_clkrst and the full hbu_clkrst and hbu_top. The
synchronizer and clock gate wrappers, hbu_ingress, hbu_csr, the SDC and the
flow scripts were not read. The two wrappers were replaced by behavioural
models built from the plan. Four runs were made. A k-induction proof (SBY,
smtbmc with yices, 2 s) shows that every output of the module before and
after the change is equal in every cycle after eight edges of joint reset,
with the scan inputs free after the reset, and that the ten spine-phase
copies equal ``core_rst``. A mutant with ``phase_spine`` one cycle late fails
it. An Icarus simulation ran 400 random resets, 50 returns from random scan
state and directed cases. A yosys synthesis through read_slang counted the
flops, and a further run measured the chain lengths in each phase. No layout
or timing run was made, so the ``phase_spine`` net from the centre column to
banks 4 to 7 was not checked.

.. list-table::
   :header-rows: 1
   :widths: 20 8 32 24 16

   * - Case
     - Severity
     - Finding
     - Fix or reason for none
     - Test or run that covers it
   * - Core reset asserted while the control reset is in effect, within the
       setup window of a ``ctl_clk`` edge k
     - low
     - ``phase_next`` changes with the reset, so the two phase registers can
       resolve it differently. After edge k, ``ctl_phase`` = 1,
       ``phase_spine`` = 0 and no copy has caught the reset. At k+1
       ``core_rst`` and ``core_rst_ctl`` rise, but ``port_rst``,
       ``window_rst`` and bank copies 4 to 7 rise only at k+2. From k+1 to
       k+2 the ingress is in reset with ``in_ready`` and ``rb_req_ready``
       ungated, so a transfer can be accepted at k+2 and lost. Before the
       change ``port_rst`` moved with ``core_rst`` here. The same lag could
       already occur if those two copies resolved the assertion differently.
     - Keep ``core_rst`` and ``port_rst`` on one phase register. The ingress
       sits beside the port pins, so ``core_rst`` can move to
       ``phase_spine``. Gating both ready outputs with
       ``port_rst | core_rst`` also closes the older route.
     - Directed hbu_clkrst case A shows the split. Top testbench: with
       traffic and the control reset in effect, assert the core reset, force
       ``phase_spine`` = 0 for one edge, and check that no transfer is
       accepted after a cycle with ``core_rst`` high.
   * - The same assertion the other way round
     - none
     - With ``ctl_phase`` = 0 and ``phase_spine`` = 1 after k, the spine
       copies rise at k+1, which is not a ``ctl_clk`` edge, one cycle before
       ``core_rst`` and ``core_rst_ctl``.
     - The ready outputs fall early, which is safe. Any path exception based
       on the copies changing only at ``ctl_clk`` edges fails for this one
       assertion. The SDC was not read.
     - Directed hbu_clkrst case B.
   * - Bank chain lengths in plan section 2.2 (not caused by the change)
     - low
     - The plan gives five edges for the bank chain after release and the
       third edge for the reset to reach the bank flops. The copy loads only
       on a ``ctl_clk`` edge, so ``bank_rst_n`` rises at edge 5 or 6 and falls
       at edge 3 or 4, by phase. The 16-cycle minimum still holds.
     - Write "five or six" and "third or fourth" in section 2.2.
     - Chain-length run in both phases.
   * - Copy map: ``SPINE_COPIES`` bit order and the bank split
     - none
     - Bits 9 and 6 to 0 are east outer, readback, slices, dispatch and
       window. West outer and events stay on ``ctl_phase``, and banks 4 to 7
       use ``phase_spine``. This matches plan 2.2 (7 and 13 copies).
     - None needed.
     - Proof, 400 random resets.
   * - Power-up with both resets, X before the first edge
     - none
     - Both synchronizers assert at once, so both phase registers are 1
       after edge 1, the copies are known after edge 2, and no output is
       unknown after release, as before the change.
     - None needed.
     - Power-up case.
   * - Core reset alone in mid-traffic, control reset alone, joint reset
       with the control reset second
     - none
     - ``phase_next`` depends on the core synchronizer only while the control
       reset is in effect. When the control reset asserts second, every copy
       has already loaded a clean 1 when a split could matter.
     - Worked from ``phase_next``.
     - 400 random resets, no difference from the old module.
   * - Release in each ``ctl_clk`` phase and the first cycle after reset
     - none
     - Release is synchronous, so the 20 copies and ``core_rst_ctl`` fall on
       the same ``ctl_clk`` edge.
     - None needed.
     - Proof, chain-length run.
   * - Phase registers differing after scan load or an upset, scan shift and
       capture
     - none
     - Both load ``phase_next``, which depends only on ``ctl_phase``, so they
       agree after one edge and all copies within three. In shift
       ``ctl_clk`` equals ``core_clk``.
     - None needed.
     - 50 random scan states, proof with the scan inputs free.
   * - Synthesis merging or removing the phase registers or copies
     - none
     - With keep 40 flops remain (20 copies, two phase registers,
       ``core_rst_ctl``, ``ctl_rst``, 16 bank stages), without keep 6.
     - Keep is needed and honoured. The flow's own script was not run.
     - yosys with and without keep.
   * - ``core_rst_ctl``, AXI ready gating and the ready timing of plan 2.2
     - none
     - ``core_rst_ctl`` equals every copy after each ``ctl_clk`` edge, and
       every output equals the old module's, so the port timing is unchanged.
     - The 73 and 74 cycle figures were not derived again.
     - Proof, 400 random resets.
   * - Clock and reset flop count of plan 3.4 (44)
     - none
     - Four synchronizer flops and the 40 above make 44. The change adds none.
     - None needed.
     - Synthesis count.

The first finding was closed at first by loading ``core_rst`` and
``port_rst`` on the same register. Since commit 0a94f15 both ready outputs
are gated by ``port_rst | core_rst``, as proposed, and ``core_rst`` is a
``ctl_clk`` register that also gates the AXI readies, so a split between
those registers leaves every ready low. A one-cycle split between other
copies that resolve an asynchronous assertion differently remains
possible. The second finding is corrected in section 2.2 of the plan. The
reviewer's proofs and simulations used models of the wrappers and are not part
of the repository's tests.

Two directed cases were added to the testbench afterwards. ``reset_race``
(bench with the bound checks, RTL only) asserts the core reset with the
control reset in effect and holds ``phase_spine`` low over one edge, so that
the copies on ``ctl_phase`` load one edge earlier, and the bound check
``port_reset`` fails on any beat or readback request taken at an edge that
ends a cycle with ``core_rst`` high. It passes, and it failed on an RTL copy
with ``core_rst`` on ``ctl_phase`` (``ERROR edge 224: port_reset: beat (in_valid
1111) taken at an edge that ends a cycle with core_rst high``). The injection
emulates the race and does not inject the opposite split, and the readback
request half of the check was not seen failing. The ``review`` test now also
issues CLEAR and FLUSH at every distance from 0 to 14 cycles after a beat to
each outer bank (banks 0, 1, 6 and 7) and checks the outcome given in the
interface specification, sections 4.3 and 4.4. It failed on a copy whose
dispatcher reports empty without its credits home, and passed on four other
broken copies (drain without its settle cycle, and the clear-busy flag stage,
the idle flag stage or the credit return each one cycle off), which the bound
checks pass too; whether those four change any outcome was not shown.
