.. ============================================================================
.. plan.rst  Specification, floorplan and clocking of the HBU
.. ============================================================================

=======================================================
HBU histogram atomic unit: plan
=======================================================

1 Design
========

The HBU executes the reduction atomics that the shader cores send to one L2
slice. Each cycle up to four atomics (a 14-bit bin and an 8-bit increment
each) are sorted and combined, folded into a six-entry window of per-line
delta vectors, and sent over a central spine to eight bank partitions. A bank
adds the deltas to a line of 32 saturating 32-bit counters held in four
64x256 SRAM macros. The unit runs on ``core_clk`` at 1.0 GHz in ASAP7, with an
AXI4-Lite slave on ``ctl_clk`` at 500 MHz. What is seen at the ports and
registers is specified in the interface specification. This document gives
the internal rules, the floorplan, the clocking and the budgets.

A bin splits into line ``bin[13:5]`` and counter ``bin[4:0]``. The bank is
``line[2:0]`` and the bank-local line is ``line[8:3]``, so the eight lines of
an aligned 256-bin histogram fall in eight different banks.

NUM_BANKS = 8 is the choice, so the unit holds 16,384 bins in 32 macros.

1.1 Units
---------

The RTL is divided into the units below, one module per file. The cell counts
are those of the first synthesis of each level (section 7), which replaced the
first estimates of 23,000 cells per bank and 20,000 in the top. The estimates
split the unit wrongly between its levels, because the bank's saturating
adders map to half the cells expected and the top's window and exit buffer to
about three times, while the unit as placed is on the 200,000 cells of the
requirements. Each level is synthesized flat, so the figure of hbu_top covers
all of the top's units and that of hbu_bank all of the bank's.

===================  =========  ===============================================  ========
Unit                 Level      Function                                         Cells
===================  =========  ===============================================  ========
hbu_top              top        unit top, spine wiring, bank instances           60,563
hbu_ingress          top        ingress register, beat split, command sequence
hbu_sort4            top        sorting network (3 layers), same-bin sums
hbu_window           top        six entries, tag match, fold adders, exit rules
hbu_dispatch         top        eight-entry exit buffer, credits, two lanes
hbu_dispatch_select  top        selection state and pick flags, five copies
hbu_readback         top        request intake, four-beat buffer, response
hbu_csr              top        AXI4-Lite slave and registers (``ctl_clk``)
hbu_events           top        event counters
hbu_clkrst           top        ``ctl_clk`` gate, reset synchronizers
hbu_bank             partition  bank top, lane select                            11,922
hbu_bank_queue       bank       four-entry input queue, credit return
hbu_bank_issue       bank       64-line lock, issue select, port schedule
hbu_bank_rmw         bank       read register, 32 saturating adders, beats
hbu_bank_clear       bank       clear sequencer
hbu_sram_64x256      wrapper    fakeram7_64x256
hbu_icg              wrapper    ICGx1_ASAP7_75t_R clock gate
hbu_reset_sync       wrapper    asynchronous-assert reset synchronizer
===================  =========  ===============================================  ========

1.2 Pipeline
------------

The stages from the ingress register to the counter write are listed below by
the ``core_clk`` edge that ends them, counted from the edge that accepts the
beat. Without contention and with window residency excluded, an atomic is
written at edge 12, one edge inside the limit of 13. The spine register of
edge 8 stands on the outer pairs only, just past the channel between the
inner and the outer pair (section 3.4).
Because a line always goes to the same bank, it never changes the order of one
line's transfers.

======  =================================================  ==============
Edge    Stage                                              Unit
======  =================================================  ==============
1       ingress register                                   hbu_ingress
2       sort layers 1 and 2                                hbu_sort4
3       sort layer 3, same-bin sums                        hbu_sort4
4       window tag match and allocation                    hbu_window
5       fold into the entry, exit register loaded          hbu_window
6       exit register written into the exit buffer         hbu_window
7       lane register, credit taken                        hbu_dispatch
8       spine register (outer pairs)                       hbu_top
9       bank input queue (the entries are the capture      hbu_bank_queue
        flops, the lane select is ahead of them)
10      issue, SRAM read                                   hbu_bank_issue
11      read register                                      hbu_bank_rmw
12      SRAM write                                         hbu_bank_rmw
======  =================================================  ==============

1.3 Combining and exit rules
----------------------------

Same-bin increments of one beat are summed in the sort stages. When a sum
exceeds 255 the ingress takes the beat over several cycles, passing the
longest prefix of lanes whose sums fit in 8 bits. A window entry holds one
line tag, 32 8-bit deltas and an age. An entry leaves the window in the cases
below. Exits caused by the incoming beat always get a place in the exit
register, and the optional exits wait for room.

* A fold would carry a delta past 255. The entry leaves as it stands and the
  incoming sums start a fresh entry for the line in the same slot.
* A delta reaches 192 (near saturation).
* The age reaches AGE_LIMIT (1 to 16 cycles, reset value 16).
* The slot is taken for a new line, the oldest entry first.
* FLUSH or CLEAR asks for every entry.
* A readback marker names the line. The entry leaves first and the marker
  follows it as a READ or READ_CLEAR transfer.

At most four exits leave in one load of the exit register. The window stalls
the pipeline from the ingress register to the exit register while the exit
register holds more entries than the exit buffer has free places. A marker
whose line has a live entry needs two places.

1.4 Dispatch and credits
------------------------

The exit buffer holds eight entries in age order and takes up to four per
cycle. Each cycle the dispatcher sends the two oldest entries that are bound
for different banks holding credits. Each bank grants four credits, its queue
depth. A credit is taken when a transfer enters a lane register and comes home
one cycle after the bank pulses ``crd_return``.

A bank queue entry keeps its slot, with its deltas, from its capture until its
SRAM write, so no delta register is needed in the bank pipeline, and
``crd_return`` follows the write edge. A credit is therefore out for six
cycles on the inner pairs (lane, queue, issue, read register, write, return)
and seven on the outer pairs, so four credits carry at least 0.57 transfers per
cycle, above the bank's own 0.5.

The selection state (valid flags, age order, bank bits of the entries, credit
counts and flags, free count) is held in five identical copies of
hbu_dispatch_select. A master copy steers the lanes' valid flags, the credit
and free-count outputs, the entries' clock gates and the op and line bits.
Each of four 64-bit slices of the delta payload is steered by a copy of its
own, so that the late pick flags reach 64 payload bits and 64 lane bits of
every entry beside the slice's registers instead of all 2,048. The copies
see the same inputs and reset, so they hold the same state in every cycle.
The top testbench's bound checks compare every copy's flags and the state
that a later cycle reads with the master's at every edge. The copies were added after
the RTL freeze, because on the extracted layout of run eco-10 the pick
flags' distribution took about 670 ps of the worst setup path at SS.

On uniform bins a beat yields about 3.94 transfers, so the two lanes cap the
unit at about 2.03 atomics per cycle. On the 256-bin image histogram about 0.83
transfers leave per cycle.

1.5 Ordering
------------

Updates of one line reach its bank in acceptance order. The exit buffer keeps
age order, the dispatcher takes the oldest eligible entries, and the lanes and
the spine have the same latency for every transfer to one bank. Entries of one
line share a bank, so they share its credits and can never be sent in the same
cycle. An older entry of a line is therefore eligible whenever a younger one
is, and oldest-first selection never passes it. The bank applies the same
argument to its lock (section 1.6).

A readback request enters the ingress pipeline as a marker behind every beat
accepted before it, and a beat accepted at the same edge goes first. At the
window it evicts the line's entry and follows it. Both then travel in order to
the bank, so the readback returns every atomic accepted before it and none
accepted after it.

CLEAR stops the ingress from the cycle after its sampling edge, drains the
pipeline, window, exit buffer, lanes and banks, waits until every credit is
home, every ``bank_idle`` is high and no readback is outstanding, and then
pulses ``clr_start`` to every bank. It ends when ``clr_busy`` of every bank has
risen and fallen. FLUSH drains in the same way and ends there.

1.6 Bank pipeline and port schedule
-----------------------------------

Each bank has one single-port array of four macros, so a read and a write take
one port cycle each. The issue select drives the SRAM address, chip enable and
write enable straight from the queue and lock flops. The schedule of one
operation issued at edge t is given below.

==========  ====================================================================
Edge        Action
==========  ====================================================================
t           SRAM read, line locked, entry marked issued
t+1         read register loaded
t+2         SRAM write from the adders (READ does not write), lock released,
            entry retired, ``crd_return`` set
t+3         earliest next read of the same line
t+2 to t+5  readback beats 0 to 3 on ``rdb_valid`` (READ and READ_CLEAR only)
==========  ====================================================================

The issue select picks the oldest waiting entry whose line is unlocked. Issue
is held in three cases:

* at edge t+2 after any issue at t, because the port is writing;
* at edges t+1 and t+3 after a READ or READ_CLEAR at t, because the read
  register must hold the line until its last beat has been captured;
* while the clear sequencer runs.

There is no bypass. A bank therefore issues at most two operations in any four
cycles, one operation of a line in three, and a readback costs four port
cycles. The oldest waiting entry waits at most four cycles before it issues
(section 8). Every operation takes the lock, including READ, whose
write slot is left unused.

A line's 32 counters are spread over the four macros, counter c in macro c mod
4. Readback beat b sends counters 8b to 8b+7, so the counter at position p of
every beat comes from macro p mod 4. The beat select of each readback bit then
takes its four inputs from one macro and sits in that macro's channel, and 128
read bits leave each channel's mouth instead of 512. Counters 8k to 8k+7 in
macro k (the first layout) left the channel mouths too crowded for detailed
routing (run record "hbu_bank: global routing through the channel mouths", section 4).

``bank_idle`` is registered from the queue, the beat sequence, the clear
sequencer and the transfer at the bank's inputs. Including the input transfer
keeps the flag from showing idle while a transfer is being captured.

2 Clocks, modes and resets
==========================

2.1 Clocks and modes
--------------------

``core_clk`` enters at the centre of the south edge. ``ctl_clk`` is
``core_clk`` passed by an ``hbu_icg`` whose enable toggles every cycle, so its
rising edges fall on every second ``core_clk`` edge and it is high for the
first half of that cycle. The SDC defines it as a clock generated from the
gate output with edges 1, 2 and 5. The gate's test enable is ``scan_en``, so
``ctl_clk`` equals ``core_clk`` in shift mode. Transfers between the two clocks
are timed paths on related clocks, with no synchronizers. The core logic
samples commands from the control domain only in a cycle that ends on a
``ctl_clk`` edge, and ``ctl_phase`` gives that phase at the boundary for the
configuration master, which runs on ``core_clk`` and uses it as its AXI clock
enable.

The modes are listed below.

=====  ===============  ===============  ========  ============  =============
Mode   ``core_clk``     ``ctl_clk``      scan_en   Setup unc.    Hold unc.
=====  ===============  ===============  ========  ============  =============
func   1.0 ns           2.0 ns           0         30 ps         8 ps
shift  10.0 ns          10.0 ns          1         30 ps         8 ps
=====  ===============  ===============  ========  ============  =============

Both modes are timed with 5% OCV, at SS 0.63 V 100 C for setup and hold and
at FF for hold.

2.2 Resets
----------

``core_rst_n`` and ``ctl_rst_n`` each enter their own ``hbu_reset_sync``
(asynchronous assertion, bypassed when ``scan_mode`` is high), followed by
plain flops, so the logic sees each reset assert and release on a clock edge.
The control reset takes one flop. The core reset is held in 20 flops loaded
alike, one for each group of loads (ingress, port ready gating, window,
dispatcher, each of the four dispatch slices, readback, event counters, each
outer spine pair and each bank's reset stage), so that no reset net has to
cross the die in the cycle after it. The flops carry the keep attribute,
because synthesis otherwise merges them into one. The ingress copy
(``core_rst``) is a ``ctl_clk`` flop. The copies whose loads lie at the west
end (the event counters, the west spine registers and banks 0 to 3) load on
``ctl_phase``. Every other copy (port ready gating, window, dispatcher,
dispatch slices, readback, the east spine registers and banks 4 to 7) loads
on a second phase register, ``phase_spine``, which takes the divider's next
value, so that the gate joining the phase and the synchronizer for these
copies can be placed beside their loads instead of beside the divider. Both
phase registers are kept. The synchronizer still reaches every copy in one cycle.
Every other flop has a synchronous reset because the ASAP7 scan flops have no
asynchronous reset. The banks get their copies through two more flops each.
``in_ready`` and ``rb_req_ready`` are gated by ``core_rst`` and the port ready
copy, so they are low whichever of the two takes a reset assertion first. The
AXI ready outputs are gated by ``core_rst`` and the control reset flop. No port
therefore accepts a transfer while the logic behind it is in reset.

The ``ctl_clk`` divider is reset only while both synchronized resets are in
effect. During such a joint reset ``ctl_clk`` runs at the ``core_clk`` rate
with ``ctl_phase`` held high, so the synchronously reset control domain
receives edges, and when either reset ends ``ctl_phase`` falls in the next
cycle. Neither reset alone stops ``ctl_clk`` or moves its phase.

Each reset must be held low for at least 16 ``core_clk`` cycles, alone or
together. The control reset reaches its logic up to two ``ctl_clk`` edges (four
``core_clk`` cycles) after the input falls, and the core reset reaches the bank
flops on the third or fourth edge, because the bank's copy loads only at a
``ctl_clk`` edge. 16 cycles therefore give every domain several reset edges,
also at the half rate of ``ctl_clk``. On release the control chain takes
three ``ctl_clk`` edges and the bank chain five or six ``core_clk`` edges. The effects,
as specified in the interface specification, section 6, are summarized
below.

============  ===============================================================
Reset         Effect
============  ===============================================================
core alone    Atomics and readbacks in flight are discarded, the event
              counters are set to 0, and once the reset ends every counter is
              cleared (64 cycles). ``in_ready`` and ``rb_req_ready`` stay low
              until the clear has finished, 73 or 74 cycles after the reset
              input rises. The AXI ready outputs are low while the reset is in
              effect. A command not yet carried out is dropped. AGE_LIMIT and
              pending AXI responses are kept. ``ctl_phase`` continues.
ctl alone     AGE_LIMIT returns to 16, pending AXI responses and commands are
              dropped, and the AXI ready outputs are low while the reset is in
              effect. They rise within four ``ctl_clk`` cycles after it ends.
              The event counters are kept. The core logic goes on with
              AGE_LIMIT = 16. ``ctl_phase`` continues.
both          Both of the above, with ``ctl_clk`` at the ``core_clk`` rate
              while both are in effect.
============  ===============================================================

3 Floorplan
===========

3.1 Arrangement
---------------

The outline is about 4:1, with the slice's data arrays on the north edge and
the request crossbar on the south edge. A central east-west spine holds the
top logic, and four mirrored pairs of banks run along it, one bank north and
one south. Bank b sits in pair b/2 (west to east) and is north when b is odd.
North banks are placed R0 and south banks MX, so every bank's ports face the
spine and its macros face the outer edge. A centre column between pairs 1 and
2 runs the full height. Its south part holds the clock root and the ingress
and readback registers next to their pins. The rest holds the window, the
dispatch and the readback buffer where they cross the spine.

::

   north edge
   +--------+--+--------+------+--------+--+--------+
   | b1 R0  |  | b3 R0  |      | b5 R0  |  | b7 R0  |
   +--------+--+--------+      +--------+--+--------+
   | csr          window, exit buffer, dispatch     |
   +--------+--+--------+ ctr  +--------+--+--------+
   | b0 MX  |  | b2 MX  | col  | b4 MX  |  | b6 MX  |
   +--------+--+--------+------+--------+--+--------+
   south edge: AXI (west)  in_, rb_, clock (middle)  scan (east)

In a bank the four macros form a row along the outer edge. Macros 0 and 2 are
placed MY (pins east) and macros 1 and 3 R0 (pins west), so each facing pair
has a channel of read registers and adders between its pin edges, and macros 1
and 2 stand back to back with a plain channel. The queue, lock and issue logic
fills the rows between the macros and the spine edge.

3.2 Bank outline
----------------

The bank outline follows from the first synthesis, four fakeram7_64x256
macros of 33.25 x 46.80 um (from the kit's LEF) and the required 53% starting
utilization, counting cells, taps and macros over the core. The cell area is
that of the synthesized bank as first placed, 11,922 cells at synthesis and
12,508 of 1,866.2 um2 after placement (run record "hbu_bank: outline from the
placed cell area"). The width of 3,518 sites is set by the macro row and its
two read-register channels. The first and last rows stay empty, so the core
holds two rows fewer than the outline, and the taps add 0.169 um2 per core
row.

===========================================  ==============
Item                                         Value
===========================================  ==============
standard cells at placement (12,508)         1,866.2 um2
macros, 4 x 33.25 x 46.80 um                 6,224.4 um2
core row, 3,518 sites of 0.054 x 0.270 um    51.29 um2
core rows for 53%                            299.5
core rows chosen                             300
width, 3,518 sites                           189.972 um
height, 302 rows                             81.540 um
outline area                                 15,490 um2
utilization at placement                     52.9%
===========================================  ==============

The rows for 53% follow from 8,090.6 / (0.53 x 51.29 - 0.169), where 8,090.6
um2 holds the cells and macros.

The height is an even number of rows and the width a whole number of sites,
so both orientations land on the top's row and site grid with the rail
polarity unchanged. The width and height are divided as below.

===============================================  ==========
Region                                           Size (um)
===============================================  ==========
four macros along the outer edge                 133.00
two channels of read registers and adders        2 x 22.50
plain channel between macros 1 and 2             11.97
macro row height                                 46.80
rows between the macros and the spine edge       34.74
===============================================  ==========

A read-register channel holds the read register of its two macros (512
flops), 16 saturating adders and the write-data multiplexers, about 500 um2
in 1,053 um2. The bank's 802 ports (538 in, 264 out) sit on the spine edge on
M5, against 3,958 M5 tracks at the 0.048 um pitch.

3.3 Die outline
---------------

The die is built from the bank outlines, the channels and the centre column,
with a band along each edge for the top's pin buffers and to keep the macros
off the boundary. Every dimension is a whole number of sites or rows.

=============================================  ===========  ==========
Item                                           Grid         Size (um)
=============================================  ===========  ==========
four bank columns                              4 x 3,518    759.89
plain channels, pairs 0 to 1 and 2 to 3        2 x 222      23.98
centre column                                  741          40.01
east and west bands                            2 x 56       6.05
die width                                      15,369       829.93
two bank rows                                  2 x 334      180.36
spine                                          56           15.12
north and south bands                          2 x 20       10.80
die height                                     764          206.28
=============================================  ===========  ==========

The outline is 829.93 x 206.28 um, a ratio of 4.02. Every plain channel is at
most 12 um wide (11.99 um between pairs, 11.97 um inside a bank).

3.4 Spine
---------

The top is sized from its flops, counted as scan flops of 0.3645 um2 (SDFHx1,
1.35 x 0.27 um), because its average cell is far larger than the unit's. The
planned flop counts are listed below.

==============================================  ======  ==========
Group                                           Flops   Area (um2)
==============================================  ======  ==========
ingress register and held beat                  230     84
sort stage registers                            210     77
window entries (6 x 271)                        1,626   593
window match stage and exit register            1,190   434
exit buffer (8 x 268)                           2,144   781
lane registers                                  544     198
dispatch selection copies (4 x 180)             720     262
readback beat buffer and output                 1,300   473
registers, AXI slave, event counters            351     128
clock and reset                                 44      16
bank flag stage registers (2 x 8)               16      6
spine registers of the outer pairs              1,064   388
total                                           9,439   3,440
==============================================  ======  ==========

The window, exit buffer, dispatch and lane registers hold about 5,500 flops
and, with their adders and multiplexers, about 2,900 um2 of cells. With the
readback buffer, which also sits where the column crosses the spine, they need
about 5,800 um2 at a local density of 60%. The column above and across the
spine offers 40.01 x 105.30 um (4,213 um2), so about 1,600 um2 spills into the
spine. A spine of 56 rows (15.12 um) takes that within about 52 um on each
side of the column, which keeps every exit-buffer entry close to the dispatch
select on the edge-7 path. The rest of the 784 um of spine holds the lane
repeaters, the spine registers of the outer pairs past the channels and the
AXI slave and event counters at the west end, about 1,600 um2 at an average
density near 16%.

The spine does not carry the lane wires in its own height. The two lanes
(2 x 264 bits) and the readback return (256 bits) run east and west on M6 at
the 0.064 um pitch of the technology LEF, 784 tracks, plus about 57 control
and scan wires for the four banks on one side. With the M6 power straps taking
about 17% of the tracks, the 841 wires need a band of about 65 um. It is
centred on the spine and reaches about 25 um over the spine-side rows of the
banks, which route only up to M5. Vertical drops to the bank pins and the
readback run down the centre column use M7 at the same pitch (256 readback
wires need 16.4 um of the column's 40 um).

3.5 Layers
----------

Banks route on M1 to M5. The top routes on M1 to M7, with the lanes and the
readback return crossing the banks on M6 and M7. M8 and M9 carry only power.

3.6 Placement regions
---------------------

A placement of the top's units by region along their data flow was sized
from the cell area of each unit as synthesized, at a planned utilization
that leaves room for the clock tree and the hold and repair buffers, which
add 15 to 20% after placement. The sizes are listed below.

==========  ===================  ==========  ==========  ===========  ===============================
Region      Units                Logic       Region      Planned      Box (um)
                                 (um2)       (um2)       utilization
==========  ===================  ==========  ==========  ===========  ===============================
foot        ingress, sort        675.8       1,353.0     50%          column, y 0.27 to 31.59
window      window               3,470.7     5,785.3     60%          column, y 31.59 to 165.51
control     csr, AXI4-Lite       137.3       549.0       25%          x 0 to 112.97, y 0.27 to 5.13
==========  ===================  ==========  ==========  ===========  ===============================

The regions were tried in three forms and are not used. Held to its region,
the window's fold select reached its 256 bits 100 to 180 ps later than in
the free placement, the control registers or the event counters left the
AXI4-Lite pins, and with the exit buffer spread along the spine the global
route overflowed on up to 7,257 gcell edges. The free placement at a
density of 0.75 missed setup by 22.1 ps after the tree, against 369.1 to
997.8 ps with regions (run record "hbu_top: clock copies, placement regions
and spine layers").

4 Clock tree
============

A root buffer at the clock pin drives a trunk up the centre column to a
centre node at the middle height of the south banks. From there the H-tree
runs on M6 and M7 over the south banks to a quarter node in each plain
channel (between pairs 0 and 1, and between pairs 2 and 3), and rises from
each quarter node to the two pair taps on the spine centre line. Each pair
tap drives the clock ports of its north and south banks at equal distance.
A crossing node above the centre node serves the registers round the
crossing of the column and the spine, and a branch along the south edge
feeds the control domain and its ``ctl_clk`` gate. The runs between nodes
stay off the spine, whose M6 is nearly full next to the column (run record
"hbu_top: H-tree over the banks", section 1).

The top's registers hang on leaf trees from the nearest node, padded to
match the banks. A clock gate with more than 24 registers is copied once for
each group of about 24 registers, each copy has a driver beside it, and the
copy drivers hang on the leaf net of their nearest node under one clustered
tree. Inside a bank the SRAM clock pins are taken off the tree before clock
tree synthesis and hung on a branch about 40 ps earlier than the bank's
flops, which protects hold at the SRAM inputs and costs the read-add-write
setup path the same amount.

The insertion budget at SS is given below, with the 5% late derate applied to
every arrival as the skew is measured. It includes the review fix B1 of the
design review.

===========================  ==============  =========  =========  ===========
Sink                         Budget (ps)     Min (ps)   Max (ps)   Derated
===========================  ==============  =========  =========  ===========
bank clock port              270 +- 7        263        277        276 to 291
SRAM clock pins              port + 200+-10  453        487        476 to 511
bank flops                   port + 240+-15  488        532        512 to 559
top flops                    510 +- 20       490        530        515 to 557
``ctl_clk`` flops            at most 420                420
===========================  ==============  =========  =========  ===========

Every ``core_clk`` sink lies between 453 and 532 ps, or 476 and 559 ps
derated. That leaves 31 ps below the 590 ps insertion limit and a spread of 83
ps against the 100 ps skew limit, 17 ps to spare. The bank port window of
14 ps holds in both orientations within the 20 ps mirror allowance. The
``ctl_clk`` limit of 420 ps applies to the same derated arrival, so its tree is
built to about 400 ps. Paths from the control domain into the core then see
the capture clock 100 to 150 ps late and get hold buffers, which the setup side
absorbs easily.

The measured arrivals on the extracted layout of release 1.0 are given below
beside the budget, derated as above (run rel-2, ``tests/clock/instances.sh``,
at SS).

===========================  ===============  =====================  ==============
Sink                         Budget, derated  Measured, derated      Within budget
===========================  ===============  =====================  ==============
bank clock port              276 to 291       319.4 to 342.5         no
SRAM clock pins              476 to 511       513.2 to 546.3         no
bank flops                   512 to 559       546.2 to 614.2         no
top flops                    515 to 557       506.2 to 665.1         no
``ctl_clk`` flops            at most 420      398.6 to 401.3         yes
===========================  ===============  =====================  ==============

On the tree's own estimates the ports lie within 2.8 ps and the top's flops
within 34 ps of each other (run clk-5). The routes add delay unevenly: the
run from the centre node to the west quarter node follows the south edge
strip rather than the bank, and the gate-copy and leaf trees detour in the
crowded column (run record "hbu_top: H-tree over the banks").

5 Power
=======

Each bank has M1 and M2 followpin rails and M5 straps that cross the macros'
M4 supply pins, and its supply pins are the M5 straps. The top adds M5 straps
in its own area, M6 and M7 straps over the whole die that land on the banks'
M5 pins, and M8 and M9 straps. The static IR-drop limit of 2.5% per rail is
split between the levels, because their drops add.

=======================================  ==========  =====================
Level                                    Share       At 0.70 V
=======================================  ==========  =====================
bank, M5 pins to cells and macros        1.0%        7.0 mV
top, feed points to the bank M5 pins     1.5%        10.5 mV
total                                    2.5%        17.5 mV
=======================================  ==========  =====================

The load is estimated as 3 mW for each of the 32 macros (96 mW) and 0.25 uW
per cell at 1.0 GHz for the logic (about 51 mW), about 147 mW or 210 mA in
all, and about 25 mA per bank. The workload run's activity replaces the logic
figure once it exists.

The unit is fed on M9 where the slice's bumps land. The plan assumes feed
points on a 50 um grid, with VDD and VSS alternating, 34 points per net over
the die, about 6.2 mA per VDD point. Taking each net's share of M6 to M9 as a
sheet of 0.8 ohm per square, with the extraction deck's M6 and M7 resistance
also used for M8 and M9, the radial drop out to 35 um from a point is about
3 mV, and the via stacks to the bank pins add about 1 mV. That estimate of
about 4 mV sits well inside the top's 10.5 mV. The static IR run of each level
checks its own share.

The measured static drop of release 1.0 is given below (run rel-2). The
top's drop is taken from the 32 feed points of each net to the bank pins,
and the bank's from its M5 pins.

=======================================  ==========  ==========  ==========
Level                                    Limit       VDD         VSS
=======================================  ==========  ==========  ==========
bank                                     1.0%        0.377%      0.374%
top                                      1.5%        1.337%      1.268%
sum                                      2.5%        1.714%      1.642%
=======================================  ==========  ==========  ==========

6 Timing budgets
================

The bank's port budgets are one set for every instance and both orientations,
given in func against the mean clock arrival at the bank's flops (270 + 240 =
510 ps, equal to the mean of the top's flops).

=========  =============  ==================================================
Budget     Range (ns)     Use
=========  =============  ==================================================
input      0.00 to 0.60   lanes, ``clr_start``, reset from the top
output     0.00 to 0.65   ``crd_return``, ``rdb_*``, ``clr_busy``, ``bank_idle``
=========  =============  ==================================================

The budgets fit the spine run of about 400 um from the centre column to the
far pins of pairs 0 and 3. A lane register launches at most 20 ps after the
mean. Clock to output of about 50 ps and 400 um of M6 (11.9 ohm and 0.18 fF per
um in the extraction deck) repeated every 130 um, about 100 ps, put the far
pin near 200 ps, against 600 ps. Inside the bank 1.0 - 0.60 - 0.03 = 0.37 ns
remain for the port buffer, the lane select and about 45 um to the queue
flops. On the way back the bank has 0.32 ns from its output flops to the pin,
and the top 0.65 ns for the run, the OR of the readback data across the banks
and the setup of the readback buffer, about 0.2 ns. The spine register of
edge 8 is therefore not expected to be needed. The lower bound of 0.0 makes
each side hold-safe on its own against the mean clock, covering the bank's
own spread of 22 ps. On the routed layouts the run to the outer pairs came out
250 to 300 ps later than this estimate, because the lane nets detour round
the crossing of the spine and the column (runs sel-1 and sel-1e2), so the
spine register of the outer pairs is built.

The unit's port budgets are those of the requirements: ingress input 450 ps,
readback output 500 ps, AXI4-Lite input and output 1,000 ps against
``ctl_clk``.

Both levels are synthesized with the LVT, RVT and SLVT libraries. LVT is the
primary library, so the flops are mapped to LVT, and the logic is mapped over
all three. The top's clock tree is built from LVT buffers, and the bank's from
SLVT buffers and clock gates. The share of SLVT cells must stay at or below
32%, about 49,900 of the 155,939 cells of the first synthesis, and is
measured on the placed unit (section 7).

7 Sizes
=======

The cell counts of each level are listed below at its first synthesis, which
the plan uses, at the synthesis of the frozen RTL, and as placed in the final
databases. The synthesized figures count every mapped cell, buffers
included, as the sign-off size check counted them on the trial netlists and
in runs bank-signoff-12 and top-signoff-2. The placed figures are those of
release 1.0 and leave out fillers, decaps and taps (run rel-2).

**Cell counts**

=================  ==============  ==============  ==============  ========
Level              First synth.    Frozen RTL      Placed          Macros
=================  ==============  ==============  ==============  ========
hbu_bank           11,922          11,964          14,636          4
hbu_top            60,563          65,203          74,444          0
unit, 8 banks      155,939         160,915         191,532         32
=================  ==============  ==============  ==============  ========

The first synthesis put the bank at about half of its first estimate of
23,000 cells, because its 32 saturating adders map to fewer cells than
estimated. It put the top at three times its estimate of 20,000, because the
window's 192 fold adders and 1,536 delta flops and the exit buffer's
selection logic are larger than estimated. The cell limits of sign-off are
about twice the first synthesis (24,000 for the bank and 120,000 for the
top), and the size check allows 1.5 times each limit, so the logic cells
without buffers and ties (10,922 in the bank and 57,085 in the top at the
frozen RTL) are well inside. The RTL with the early clock-gate enables
(commit db93913) synthesizes to 64,905 cells in the top (run rel-2), and
with the dispatch's selection copies (section 1.4) to 73,899 (run sel-1), and
with the spine registers of the outer pairs to about 77,400 (run sel-4).

NUM_BANKS stays at 8. With 4 banks the unit would hold about 108,000 cells at
synthesis. With 8 it holds 155,939 at the first synthesis and 191,532 as
placed in release 1.0, on the 200,000 of the requirements.

The first global route of the top overflowed along the spine, where about
850 wires (two lanes of 264 bits, 256 readback bits, bank control and scan)
run on each side of the centre column against about 400 usable M4 and M6
tracks, so the spine is 112 rows (30.24 um) high. The die, which the top's
flow derives from the bank outline of section 3.2 and the spine, is 830.088
x 204.120 um, a ratio of 4.07. The tables of sections 3.3 and 3.4 keep the
derivation from the first estimates (a bank of 334 rows and a spine of 56),
the flow settings hold the outlines in use, and the run records of the bank
outline and of the top's spine congestion give the derivations.

7.1 Frozen outlines
-------------------

The outlines below are fixed from the RTL freeze on. The RTL was frozen at
commit b33d2f8 (the readback status and response register and the ingress
room checks, run record "hbu_top: placement on the current RTL, chains at
the east end"). The changes that followed the freeze are listed below with
the report that gave each its reason and the section of the design review
that covers it. A later RTL change needs a reason from a report, a review or
a failing test.

==========================================  ===================================  ========
Change                                      Reason                               Review
==========================================  ===================================  ========
early clock-gate enables                    trial of early clock-gate enables    3
dispatch selection copies                   congestion record of the crossing    6
spine registers of the outer pairs          lane classes of run sel-1e2          7, 8
core reset copies, flag, event registers,   classes of run sel-4 (routed)        9
readback words without valid bits
readback slot gates on registered state     classes of run sel-6                 none
clear-busy stage registers                  repairs on the global route, sel-7g  10
bank idle stage registers, status halves    repairs on the global route, sel-8   11
east phase register of the reset copies     classes of runs sel-9 and sel-10     12
centre reset copies on the spine phase      classes of run sel-11                13
==========================================  ===================================  ========

==========================  =====================  ==================  ============
Level                       Width x height (um)    Sites x rows        Area (um2)
==========================  =====================  ==================  ============
hbu_bank                    189.972 x 81.540       3,518 x 302         15,490.3
hbu_top (die)               830.088 x 204.120      15,372 x 756        169,437.6
==========================  =====================  ==================  ============

Inside the bank, M5 is blocked over the inner 0.3 um of each macro's pin
edge, so every SRAM pin is reached on M4 from its channel. A via from M5
onto a 36 nm pin stub reaches into the macro's own supply stripes (run
record "hbu_bank: detailed routing on the interleaved counters").

8 Model checking
================

The ordering rules of sections 1.4 to 1.6 are model-checked in Murphi at
the smallest size where requests collide. ``make model``
runs both models with rumur, compiled with ``-O2 -mcx16``, two threads, and
fails on any error, invariant, assertion or deadlock, or after five minutes.

``model/hbu_messages.m`` holds the transfers from the window to the banks:
window exits, the exit buffer, both lanes, credits, the bank queues,
UPDATE, READ and READ_CLEAR, the readback response, and FLUSH and CLEAR with
their drain and bank clear. A message that its receiver does not expect
(a transfer at a full queue or during a clear, a credit with every credit at
home, readback data with no readback outstanding, two transfers to one bank
in a cycle, an exit into a full exit buffer) is an error. Deadlock is checked
by letting the ports stop at any point, after which every state must drain.

``model/hbu_bank_pipe.m`` steps one bank one ``core_clk`` edge at a time:
the queue with its issued flags, the lock table, the issue select, the port
schedule, the read register, the beats, the clear sequencer after reset and
on ``clr_start``, and the top's credit counter, lane register and clear
handshake. It runs once with the spine register of the outer pairs and once
without.

Both check ownership (one operation per line in flight, the lock held by
exactly that line, credits conserved), data (no delta lost or counted twice),
order (a readback sees every earlier atomic and none later) and deadlock. The
sizes, with the state counts and times of one run on two threads, are listed
below.

=======================  ====================================  ==========  =======
Run                      Size                                  States      Time
=======================  ====================================  ==========  =======
hbu_messages             3 lines on 2 banks, 3 exit buffer     2,976,776   31 s
                         entries, queues of 2, counts mod 3
hbu_bank_pipe            2 lines, queue of 4, deltas 1 and 2,  859,347     18 s
                         counts mod 4, spine register
hbu_bank_pipe (inner)    the same without spine register       304,883     7 s
=======================  ====================================  ==========  =======

Each check was seen to fail on a deliberately broken copy: issue of a locked
line, issue while the port writes, youngest-first selection, a readback that
bypasses the ingress pipeline, two transfers to one bank in a cycle, sending
without a credit, a CLEAR that does not drain, a window stall that counts one
place for a marker, and a bank that waits for a full queue (deadlock).

8.1 Findings and decisions
--------------------------

The models found one fault in the stalls as first written and settled six
further rules, given below.

* With only the lock and port stalls, a READ issued at t lets another line
  issue at t+1 or t+3 and reload the read register while beats 1 to 3 are
  still to leave, so the readback returns another line's counts. The decision
  is the read hold of section 1.6 (issue held at t+1 and t+3), because one
  readback is outstanding at a time and a beat buffer would cost 768 flops per
  bank. Directed case: ``tests/cases/model_readback_hold.txt``.
* The bank's entries keep their slot until the write edge, so ``crd_return``
  must follow the write. A credit returned at issue overflows the queue.
  Directed case: ``tests/cases/model_one_bank_credits.txt``.
* ``bank_idle`` is one cycle late, so it must also cover a transfer at the
  bank's inputs, or a CLEAR that looks at it alone sends ``clr_start`` while a
  transfer is being captured. With that definition either all credits at home
  or every ``bank_idle`` is enough, and the top requires both. Directed case:
  ``tests/cases/model_clear_after_traffic.txt``. Since ``bank_idle`` is
  registered once more beside each bank's pin, it reaches the drained
  register two cycles late, and the credits at home are required: a
  dispatcher that reports empty without them sends ``clr_start`` while a
  transfer is queued in an outer bank. The models were not run again with
  the second register.
* The explicit same-line check is not needed in the bank or the dispatcher.
  The common lock bit, or the common bank credits, with oldest-first selection
  keep one line in order, and dropping the check passes both models while
  youngest-first selection fails them. Oldest-first selection is therefore a
  rule of both units.
* The oldest waiting entry of a bank waits at most four cycles before it
  issues (a bound of four holds, three fails), so no entry starves.
* The ingress must wait for the banks' clear-busy OR to rise before it waits
  for it to fall. The flag reaches the ingress through a stage register beside
  each bank's pin and the OR's register, so it is seen high at the fourth edge
  after ``clr_start``, and a wait for the fall alone would end at once.
* A marker on a line with a live entry needs two exit-buffer places. A stall
  that counts one overruns the buffer.

8.2 What the models leave out
-----------------------------

The messages model holds one window entry per line with every optional exit
allowed at any time, which covers age, eviction, flush and near saturation. A
window delta of 1 stands for the near-saturation threshold, so every second
atomic of a line takes the carry exit and no two atomics combine. Credits come
home in the step in which their entry leaves the queue, the lanes and the
spine register are one step, and the bank lock and port schedule are left to
the pipeline model. The bank model holds one counter per line and one bank,
with the top reduced to its credit counter, lane register and clear
handshake. Neither model holds the sort network, the beat split, the AXI
slave, EVENT_CLEAR or the resets other than the clear that follows a reset,
which the testbench covers.
