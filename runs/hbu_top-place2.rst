==============================================================
hbu_top: placement on the current RTL, chains at the east end
==============================================================

1 Cause
=======

Run top-place-4 (commit 9fcc375) read -473.9 ps at SS on the functional
timing of the scan ports. Each scan port has a 500 ps budget in func mode,
and the top's four chains were cut from west to east, so their ends lay up
to 700 um from the scan pins at the east end of the south edge, with no
repeater kept on ``scan_out[0]``. Most of the 18 failing ``scan_out`` ports
of that run belonged to the bank chains (4 to 35), whose last flop sits
inside the bank, up to 800 um from the pins. The false path on the bank
chain inputs named hierarchical pins (``u_bank*/scan_in*``), which a flat
read does not have. The scan enable buffers carried the names of the nets
they drive, which Verilog and SPEF readers refuse.

The top had not been synthesized since the readback data became a
register. Run top-place-5 is that RTL with the new chains of section 2. Its
placement closed to -6.8 ps:

::

    final | 861 | 1053 | 894 | 22 | 9 | +0.0% | -3.179 | -5003.2 | -4.5 | 4 | s_axil_rdata[3]
    tns max -25.57
    wns max -6.84

The worst paths start at ``rb_ready``, whose 450 ps input budget leaves
520 ps:

::

    === to s_axil_rdata[3]$_SDFFE_PP0P_/D slack -6.835754
       450.0 rb_ready                             (417,0) port
       529.2 place31023/Y                         (426,12) BUFx2_ASAP7_75t_SL
       667.7 place27612/Y                         (311,4) BUFx16f_ASAP7_75t_SL
       786.6 _097649_/B2                          (80,4) OAI22x1_ASAP7_75t_SL
       948.7 s_axil_rdata[3]$_SDFFE_PP0P_/D

This is the status bit READBACK_BUSY, which followed ``rb_ready`` through
the combinational busy flag and crossed 350 um of the south edge to the AXI
slave, where ``ctl_clk`` captures it. The plan clocks the ``ctl_clk`` flops
110 ps ahead of the core flops, so with the planned arrivals the path
misses by 116.8 ps. The response register was the other case: its 256
next-state multiplexers were selected through the beat index that
``rb_ready`` advances (-177 ps before repair, -2.0 ps after it). The ready
flops of the ingress came within 52 ps of their budget at global placement
through a 3-bit adder on the number of accepted transfers.

2 Fix
=====

The changes are listed below.

* Scan chains (``scan_stitch.tcl``). The core_clk flops are cut into four
  bands by height, and chain c takes band c. Each band is split into
  strips 5 um wide, and each strip at its own median height. A chain runs
  west through the lower halves and returns east through the upper halves,
  so both ends lie at the east end of its band. Chain 0 takes the lowest
  band and, at its west end, the ctl_clk flops beside the AXI pins,
  followed by the lockup latch back into core_clk. The hand-over from
  core_clk to ctl_clk needs no latch, because the ctl_clk flops are
  clocked ahead of the core flops. The reset synchronizer flops are no scan
  flops and stay out, and the script stops if a chain would end on one.
* Scan port wires. Each chain port gets repeaters (BUFx4f, every 90 um)
  along the south edge or the spine, with one beside the last flop. The
  repeaters and their nets are dont_touch, so that no later repair removes
  or resizes them. The same is done for ``scan_mode``, which both modes
  hold constant, so the resizer had left its 700 um net to the reset
  synchronizers unbuffered (3.5 ns of slew).
* Scan enable (``scan_enable.tcl``). Buffers are named apart from their
  nets, and a tap level between the branch buffers and the trunk keeps the
  branch inputs under the 320 ps slew limit.
* Constraints (``func.sdc``). The bank chain ports are false paths in func
  mode, named by port: an input reaches only the SI pin of the bank's first
  scan flop, whose SE is held low, and an output carries no functional
  information in func mode. ``scan_stitch.tcl`` stops the flow if such a
  port reaches or is driven by anything but its bank pin. The top's own
  chain ports stay timed. Without the exceptions the bank chain ports of
  top-place-6 read down to -453 ps (``scan_out[11]``). ``scan_out[4]``
  leaves ``u_bank0`` at 190 ps and reaches its pin at 855 ps through
  800 um of repeated wire, against 470 ps.
* Readback merge (``readback_merge.tcl``). The walk of the readback OR
  accepts the placer's buffers among the loads of its root, where global
  placement of the new netlist first stopped.
* RTL (``hbu_readback.sv``, ``hbu_top.sv``). The status bit READBACK_BUSY
  comes from the busy flop, so it stays set up to the edge that takes the
  last beat. The response register takes one of two words prepared for
  the beat held and the beat after it, selected by the handshake alone.
* RTL (``hbu_ingress.sv``). The room checks of the ingress ring are formed
  for each number of writes from the occupancy flop, and the handshakes
  select one.

The testbench passed on the changed RTL (``signoff run --only
design,bench``, 14 and 15 items) with 4,000 and 2,021 atomics per 1,000
cycles, as before. The synthesized logic grew by 2,436 cells, mostly for
the response register's second word.

3 Results
=========

The tool's own lines at the end of placement of top-place-6:

::

    final | 3 | 134 | 3 | 1 | 8 | +0.0% | 5.653 | -5000.0 | 0.0 | 0 | dsp0_delta[51]
    tns max 0.00
    wns max 0.00

The worst path of top-place-6 (+4.2 ps) runs from the exit buffer's line
tags through the dispatch select to a lane 0 register in the column, and
the next ones from ``u_bank7/rdb_valid`` through the beat index to the
response register (+4.9 ps).

The table compares the three runs at SS with placement parasitics, 5% OCV
and 30 ps uncertainty. Runs top-place-5 and top-place-6 are at commit
9716651 with the uncommitted changes of section 2, top-place-5 without the
RTL changes and the ``scan_mode`` and tap buffers. The planned arrivals are
those of the plan's clock budget (top flops 510 ps, bank clock ports
270 ps, ctl_clk flops 400 ps), set as ideal latencies for this comparison
only.

================================  ===============  ===================  ===================
Figure                            top-place-4      top-place-5          top-place-6
================================  ===============  ===================  ===================
setup WNS func, ideal (ps)        -473.9           -6.8                 +4.2
setup TNS func, ideal (ps)        -3,469.0         -25.6                0.0
setup WNS func, planned (ps)      (not run)        -116.8               +4.2
setup WNS shift (ps)              (not kept)       +4,850               +4,843
worst endpoint                    ``scan_out``     ``s_axil_rdata[3]``  ``dsp0_delta[51]``
hold WNS func, ideal (ps)         +40.3            +40.0                +40.1
hold WNS shift, ideal (ps)        (not kept)       (not kept)           +16.3
synthesized logic cells           53,195           54,649               57,085
cells at placement                (not kept)       67,641               69,809
cell area (um2)                   10,000           10,180               10,441
dont_touch repeaters              0                29                   40
================================  ===============  ===================  ===================

Logic cells are the synthesized cells without buffers, ties and banks.
Cells at placement count standard cells without taps. Run top-place-5 took
2.3 min for synthesis, 0.9 for the floorplan, 3.0 for global placement and
10.1 for placement with repair. Run top-place-6 took 2.4, 4.9 for the
floorplan and global placement, and 2.2 for placement.

The chains of top-place-6 are listed below, with the end positions at
global placement. The scan pins lie at x = 788 to 827 um on the south edge.

=======  =======  ===================  ===================  ===========  ===========
Chain    Flops    First flop (um)      Last flop (um)       scan_in      scan_out
                                                            slack (ps)   slack (ps)
=======  =======  ===================  ===================  ===========  ===========
0        2,034    (485.9, 2.3)         (486.0, 3.1)         +195.3       +128.9
1        2,035    (732.3, 89.9)        (730.9, 91.6)        +324.5       +254.7
2        2,034    (556.0, 98.0)        (560.2, 97.8)        +175.6       +108.7
3        2,035    (528.6, 115.5)       (732.3, 115.0)       +130.5       +235.5
=======  =======  ===================  ===================  ===========  ===========

Chain 0 holds the one lockup latch. The four reset synchronizer flops are
in no chain. The slacks are func mode setup at the port, and hold at these
ports is at least +92 ps. The scan shift simulation (Icarus) built the
unit netlist of top-place-6 with the bank's final netlist and flushed all
36 chains:

::

    chain  0   2034 flops  inversion 0    130 bits  flushed
    chain  3   2035 flops  inversion 1    129 bits  flushed
    SCAN PASS: 36 chains, longest 2035 flops, 2163 shift cycles

Global routing of the placed top-place-6, before the clock tree, with 30
congestion iterations and the 25% reserve of the route settings, left 7
overflows in 73 min, against 32 on the netlist of the congestion record:

::

    M2    1214977   572236   47.10%   2 / 0 / 3
    M4    1197173   503157   42.03%   1 / 0 / 4
    M6    1809303   277909   15.36%   0 / 0 / 0
    Total 9879028  2395731   24.25%   3 / 0 / 7

4 Open points
=============

* Hold was read with ideal clocks. With the planned arrivals the bank
  outputs reach the readback slot registers and the credit counters up to
  42 ps early (312 endpoints), which the hold repair after the clock tree
  must take.
* Four resizer repeaters near the centre column (x = 347 um) are 6 ps over
  the 320 ps slew limit.
* The bank chain ports are not timed in func mode, and their shift mode
  timing rests on the bank's timing view.
* The clock tree, detailed routing and the early sign-off run were not run
  on this database, and the 7 overflows were not located.
