.. ============================================================================
.. interface.rst  Ports, registers and observable behaviour
.. ============================================================================

==========================================
HBU histogram atomic unit: interface
==========================================

1 Overview
==========

The HBU adds 8-bit increments to an array of 16,384 saturating 32-bit counters
(bins). Atomics arrive four per cycle on the ingress port, lines of counters are
read back on the readback port, and an AXI4-Lite slave carries commands,
configuration and event counters. Everything that can be seen at the ports is
specified here, so that the unit can be verified from this document alone.

A bin address is 14 bits. Its upper nine bits are the line (``bin[13:5]``) and
its lower five bits the counter within the line (``bin[4:0]``). A line holds 32
counters. The unit has ``NUM_BANKS`` = 8 banks, and line ``L`` lives in bank
``L[2:0]`` at bank-local line ``L[8:3]``.

All ports except the AXI4-Lite slave are synchronous to the rising edge of
``core_clk`` (1.0 GHz). The AXI4-Lite slave is synchronous to ``ctl_clk``, which
the unit derives from ``core_clk`` and whose phase it gives on ``ctl_phase``
(section 5).

2 Ports
=======

2.1 Port list
-------------

The unit's ports are listed below. Widths are in bits. Directions are seen
from the unit.

==================  =====  =====  ==========================================
Port                Dir    Width  Function
==================  =====  =====  ==========================================
core_clk            in     1      core clock, 1.0 GHz
core_rst_n          in     1      core reset, active low, asynchronous assert
ctl_rst_n           in     1      control reset, active low, asynchronous assert
ctl_phase           out    1      high in each core cycle that ends on a ctl_clk edge
in_valid            in     4      lane valid, lane ``l`` is bit ``l``
in_bin              in     56     lane ``l`` bin at ``[14l+13:14l]``
in_incr             in     32     lane ``l`` increment at ``[8l+7:8l]``
in_ready            out    1      beat accepted at this edge when high
rb_req_valid        in     1      readback request valid
rb_req_line         in     9      line to read
rb_req_clear        in     1      clear the line after reading it
rb_req_ready        out    1      request accepted at this edge when high
rb_valid            out    1      readback beat valid
rb_data             out    256    eight counters, counter ``j`` at ``[32j+31:32j]``
rb_beat             out    2      beat number, 0 to 3
rb_ready            in     1      beat taken at this edge when high
s_axil_awvalid      in     1      write address valid
s_axil_awready      out    1      write address ready
s_axil_awaddr       in     12     write byte address
s_axil_wvalid       in     1      write data valid
s_axil_wready       out    1      write data ready
s_axil_wdata        in     32     write data
s_axil_wstrb        in     4      write byte strobes
s_axil_bvalid       out    1      write response valid
s_axil_bready       in     1      write response ready
s_axil_bresp        out    2      write response, OKAY (0) or SLVERR (2)
s_axil_arvalid      in     1      read address valid
s_axil_arready      out    1      read address ready
s_axil_araddr       in     12     read byte address
s_axil_rvalid       out    1      read data valid
s_axil_rready       in     1      read data ready
s_axil_rdata        out    32     read data
s_axil_rresp        out    2      read response, OKAY (0) or SLVERR (2)
scan_mode           in     1      test mode, bypasses the reset synchronizers
scan_en             in     1      scan shift enable, 0 in functional mode
scan_in             in     36     scan chain inputs
scan_out            out    36     scan chain outputs
==================  =====  =====  ==========================================

In functional mode ``scan_mode`` and ``scan_en`` are held at 0 and
``scan_in`` is ignored. ``scan_out`` carries no functional information.

2.2 Ingress
-----------

A beat is transferred at a rising edge of ``core_clk`` at which ``in_ready``
is high. Each lane with ``in_valid`` high in that beat is one atomic: the
counter at ``in_bin`` of that lane is increased by ``in_incr`` of that lane.
Lanes with ``in_valid`` low are empty, and a beat with ``in_valid`` = 0 does
nothing. An increment of 0 is a valid atomic and is counted as one. ``in_ready``
does not depend on ``in_valid`` in the same cycle. The master may change or drop
its offer while ``in_ready`` is low.

Atomics of one beat may name the same bin. Their increments are summed. Every
counter saturates at 0xFFFF_FFFF and never wraps.

``in_ready`` is low in the cases below, and may also be low in any other cycle
for back-pressure, within the throughput of section 2.5:

* while the core logic is in reset, and until the array clear that follows a
  core reset has finished (section 6);
* while a CLEAR or FLUSH command is being carried out (section 4.3);
* while a beat is being split and three further beats wait behind it
  (section 2.3).

2.3 Combining and beat splitting
--------------------------------

Within a beat, lanes that name the same bin are combined into one sum. If every
such sum fits in 8 bits (at most 255), the beat passes in one cycle. Otherwise
the unit passes the longest prefix of lanes (in lane order 0 to 3, empty lanes
skipped) whose same-bin sums fit, and takes the rest in later cycles, in the
same way. A beat split into P parts occupies the ingress for at least P
cycles. Up to three further beats can be accepted behind it meanwhile, and
``in_ready`` is then low until the split beat has passed, so the fourth beat
after a split beat is accepted at least P edges after it. The result is the same as if every atomic
had been applied alone, so the split is visible only in ``in_ready`` and in the
throughput.

2.4 Readback
------------

A readback request is transferred at an edge at which ``rb_req_valid`` and
``rb_req_ready`` are both high. The master may change or drop a request while
``rb_req_ready`` is low. At most one readback is outstanding.
``rb_req_ready`` falls in the cycle after a request is accepted and rises again
in the cycle after the last beat of its response has been taken.
``rb_req_ready`` is also low while the core logic is in reset, during the
clear after a core reset, and while a CLEAR or FLUSH command is being carried
out.

The response is four beats on ``rb_valid`` and ``rb_ready``, in the order
``rb_beat`` = 0, 1, 2, 3. Beat ``k`` holds counters ``8k`` to ``8k+7`` of the
line, counter ``8k+j`` at ``rb_data[32j+31:32j]``. Once ``rb_valid`` is high,
``rb_data`` and ``rb_beat`` hold until the beat is taken. ``rb_data`` is zero
when ``rb_valid`` is low.

Each returned counter holds the sum of every atomic on its bin accepted before
the request, saturated, counted from the last clear of that bin. An atomic
accepted at the same edge as the request counts as before it. An atomic
accepted after the request counts after it.

With ``rb_req_clear`` high (READ_CLEAR), the line's 32 counters are set to zero
after they are read, with no atomic lost between the read and the clear: every
atomic accepted after the request is counted from zero.

Without contention the first beat is valid at the 12th to 16th ``core_clk``
edge after the edge that accepts the request. The latency is longer while the
unit is back-pressured.

2.5 Throughput
--------------

The unit accepts four atomics in every cycle when every atomic falls in the
same aligned histogram of 256 bins (bins ``256n`` to ``256n+255``) with
increment 1, whatever their order. With bins drawn uniformly over all 16,384
bins it accepts on average at least two atomics per cycle with increment 1,
and at least 1.99 with increments drawn from 0 to 255. Each bank performs
at most one line update in two cycles, and at most one update of a single line
in three cycles.

2.6 AXI4-Lite slave
-------------------

The slave follows the AXI4-Lite protocol on ``ctl_clk``. Its ready outputs
come from registers and never depend on a valid input in the same cycle. A
write address and its data may arrive in either order or together. One write
and one read are handled at a time, independently. A write takes effect at the
edge of its later handshake. The write response follows the later of the two
handshakes by one ``ctl_clk`` cycle. The read data follows the read address
handshake by one ``ctl_clk`` cycle. ``s_axil_bvalid`` and ``s_axil_rvalid``
hold until taken.

Addresses are byte addresses. Bits ``[1:0]`` are ignored. An address outside
the map of section 4 returns SLVERR: a write to it has no effect, and a read
returns 0. A write to a read-only register has no effect and returns OKAY.

``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low while
either reset is in effect (section 6). A read and a write handled in the same
cycle are independent: a read of a register written at the same edge returns
the old value.

2.7 Window and transfers
------------------------

Counts reach the banks in UPDATE transfers, one line each, whose number is
seen in EVT_UPDATES. The window holds six entries of one line each. Atomics on
a line that has an entry are added to it. A line without an entry takes a
free entry, and takes the oldest entry only when none is free. An entry leaves
as one UPDATE transfer only in these cases:

* AGE_LIMIT cycles have passed since the beat that started it was accepted;
* one of its deltas reaches 192;
* a joining beat could carry a delta past 255, judged by a bound equal to the
  sum, over the entry's beats, of the bitwise OR of each beat's same-bin
  sums (the entry then leaves first, and the beat starts it afresh);
* its entry is taken for another line;
* FLUSH or CLEAR;
* a readback names its line.

Without other traffic, an entry leaves two cycles after the beat that took one
of its deltas to 192 was accepted. A beat of its line accepted one cycle after
that beat is added to the entry, one accepted two cycles after it counts as a
hit in EVT_HITS and starts the entry afresh, and a new line accepted in either
cycle does not find the slot free and takes the oldest entry if no other is
free.

With no other traffic, a beat accepted fewer than AGE_LIMIT cycles after the
beat that started its line's entry joins that entry, and one accepted exactly
AGE_LIMIT cycles after it counts as a hit and starts the entry afresh (one
UPDATE for the old entry and one for the new).

3 Bank partition
================

The bank partition ``hbu_bank`` is hardened once and placed eight times. Its
ports are listed below. All are synchronous to ``core_clk``. Every input is
captured by a register and every output leaves from a register.

====================  =====  =====  ========================================
Port                  Dir    Width  Function
====================  =====  =====  ========================================
core_clk              in     1      core clock
core_rst_n            in     1      synchronous reset, active low
dsp_valid             in     2      transfer on lane 0 (bit 0) or lane 1 (bit 1)
dsp0_op               in     2      lane 0 operation
dsp0_line             in     6      lane 0 bank-local line
dsp0_delta            in     256    lane 0 deltas, counter ``j`` at ``[8j+7:8j]``
dsp1_op               in     2      lane 1 operation
dsp1_line             in     6      lane 1 bank-local line
dsp1_delta            in     256    lane 1 deltas
crd_return            out    1      one queue entry freed
rdb_valid             out    1      readback beat valid
rdb_data              out    256    readback beat, zero when not valid
clr_start             in     1      start clearing the whole array
clr_busy              out    1      clear in progress
bank_idle             out    1      nothing queued or in flight
scan_en               in     1      scan shift enable
scan_in               in     4      scan chain inputs
scan_out              out    4      scan chain outputs
====================  =====  =====  ========================================

The operations are UPDATE (0), READ (1) and READ_CLEAR (2). Code 3 is not
used.

* At most one of ``dsp_valid[1:0]`` is high in a cycle. A transfer is taken
  into the bank's four-entry input queue. The top sends a transfer only while
  it holds a credit for the bank. The bank starts with four credits at the
  top, and pulses ``crd_return`` for one cycle each time an entry leaves the
  queue.
* UPDATE adds each delta to its counter, saturating at 0xFFFF_FFFF.
* READ returns the line on ``rdb_valid`` in four consecutive cycles, counters
  ``8k`` to ``8k+7`` in the ``k``-th. READ_CLEAR does the same and writes the
  line to zero. Transfers of one line take effect in the order they arrive.
* ``clr_start`` (one cycle) writes zero to all 64 lines, one line a cycle.
  ``clr_busy`` is high from the cycle after ``clr_start`` until the last line
  is written. ``clr_busy`` is also high while the bank is in reset, and the
  bank clears its array after every reset with ``clr_busy`` still high. The
  top sends no transfer while ``clr_busy`` is high or a clear is pending.
* ``crd_return`` pulses in the cycle after an entry's SRAM write, because the
  entry holds its deltas until the adders have used them.
* ``bank_idle`` is high when the queue is empty, no operation is in flight
  and no clear is running. It falls only in the cycle after a transfer is
  captured, so the top judges the bank empty from its credits and
  ``bank_idle`` together.

4 Registers
===========

4.1 Register map
----------------

The registers are listed below. All are 32 bits wide. Unused bits read as 0.

=======  ============  ======  ============  ==================================
Offset   Name          Access  Reset         Function
=======  ============  ======  ============  ==================================
0x000    ID            RO      0x4842_5501   unit identification
0x004    CONTROL       WO      0             commands, reads as 0
0x008    STATUS        RO      see 4.2       busy and idle flags
0x00C    AGE_LIMIT     RW      16            window age limit in cycles
0x010    CONFIG        RO      0x0000_0608   window entries and bank count
0x020    EVT_ATOMICS   RO      0             atomics accepted
0x024    EVT_BEATS     RO      0             beats accepted
0x028    EVT_STALLS    RO      0             cycles offered but not accepted
0x02C    EVT_HITS      RO      0             window hits
0x030    EVT_UPDATES   RO      0             update transfers to the banks
0x034    EVT_READS     RO      0             readbacks completed
=======  ============  ======  ============  ==================================

4.2 Fields
----------

The fields are given below.

============  =====  ===========================================================
Register      Bits   Field
============  =====  ===========================================================
CONTROL       0      CLEAR: write 1 to set every counter to zero
CONTROL       1      FLUSH: write 1 to send every pending atomic to the banks
CONTROL       2      EVENT_CLEAR: write 1 to set the event counters to zero
STATUS        0      CLEAR_BUSY: a CLEAR is pending or running
STATUS        1      FLUSH_BUSY: a FLUSH is pending or running
STATUS        2      IDLE: no atomic, readback or command in flight
STATUS        3      READBACK_BUSY: a readback is outstanding
AGE_LIMIT     4:0    cycles an entry may wait in the window, 1 to 16
CONFIG        3:0    NUM_BANKS (8)
CONFIG        11:8   window entries (6)
============  =====  ===========================================================

A field takes a write only where the byte strobe of its byte is set. A write
of 0 to AGE_LIMIT stores 1, and a write above 16 stores 16, judged on the
written word, in which a byte without its strobe counts as 0. Event counters
are 32 bits and wrap. They count in ``core_clk`` cycles as follows:

* EVT_ATOMICS: valid lanes of each accepted beat;
* EVT_BEATS: accepted beats with at least one valid lane;
* EVT_STALLS: cycles outside reset with ``in_valid`` not zero and ``in_ready`` low;
* EVT_HITS: lines of a beat that found an entry for their line in the window;
* EVT_UPDATES: UPDATE transfers sent to the banks;
* EVT_READS: readbacks whose last beat was taken.

EVT_ATOMICS, EVT_BEATS, EVT_STALLS and EVT_READS follow from the ports alone.
EVT_HITS and EVT_UPDATES depend on the window's replacement, and satisfy
EVT_UPDATES plus EVT_HITS at least equal to the number of distinct lines per beat
summed over beats, and EVT_UPDATES at most EVT_ATOMICS, once the unit is idle.

4.3 Commands
------------

A write to CONTROL with a command bit set is sampled by the core logic at the
``ctl_clk`` edge that follows the later of the write's address and data
handshakes (two ``core_clk`` cycles later). Call that ``core_clk`` edge S. The
write response is given at edge S. STATUS shows the command busy from edge S
until the command is done, so a read of STATUS issued after the write response
never misses it.

* CLEAR. Atomics accepted at or before S are counted and then cleared. From
  the cycle after S, ``in_ready`` and ``rb_req_ready`` are low while the unit
  drains its window and banks and then writes every line to zero. They rise
  again when CLEAR_BUSY falls, and atomics accepted after that count from zero.
  A readback accepted at or before S completes first, with the counts before
  the clear, so CLEAR_BUSY stays high while the master holds ``rb_ready`` low
  on its beats.
* FLUSH. From the cycle after S, ``in_ready`` and ``rb_req_ready`` are low
  while every atomic accepted at or before S is written to the banks. They rise
  when FLUSH_BUSY falls. FLUSH changes no count.
* EVENT_CLEAR. Every event counter reads 0 after S, events at edge S
  included, and counts on from there.
* Bits set together are carried out in the order EVENT_CLEAR, FLUSH, CLEAR. A
  command written while the same command is busy is merged into it.

Neither command is needed for correct counts: a readback always returns every
atomic accepted before it.

4.4 Same resource
-----------------

Where requests meet on one address or resource, the outcome is as follows.

* Two atomics of one beat on one bin: summed (section 2.3).
* A beat and a readback of one of its lines accepted at the same edge: the
  beat counts before the readback.
* A readback and atomics on its line accepted later, in any cycle: they count
  after the readback, and after a READ_CLEAR from zero.
* A readback, CLEAR or FLUSH while atomics of the line are anywhere in the
  window, the exit buffer, the lanes or a bank queue: the readback returns
  them, CLEAR clears them, FLUSH writes them.
* A CLEAR and a readback request offered in the cycle after S: the request
  waits until CLEAR_BUSY falls (``rb_req_ready`` low).
* An AXI read and write in the same cycle: independent, the read returns the
  old value.
* Any request while its port's logic is in reset: not accepted, ready is low.

5 Clocks and phase
==================

``ctl_clk`` is ``core_clk`` passed by a clock gate in every second cycle. Its
rising edges coincide with every second rising edge of ``core_clk``, it is high
for the first half of that cycle, and its period is 2.0 ns. ``ctl_phase`` is
high in exactly the ``core_clk`` cycles that end on a ``ctl_clk`` rising edge.
A master on ``core_clk`` uses ``ctl_phase`` as its clock enable: it samples
and changes AXI signals only at edges where ``ctl_phase`` was high in the
cycle before.

While both resets are in effect together, ``ctl_clk`` runs at the ``core_clk``
rate and ``ctl_phase`` is held high, so that the control logic receives clock
edges throughout the reset. When the first of the two synchronized resets is
released (two ``core_clk`` cycles after its input rises),
``ctl_phase`` falls in the next cycle and ``ctl_clk`` returns to every second
cycle. A reset of one domain
alone neither stops ``ctl_clk`` nor moves its phase.

In shift mode (``scan_en`` high) ``ctl_clk`` equals ``core_clk``.
``core_clk`` may be stopped, low, outside reset.

6 Resets
========

6.1 Reset rules
---------------

``core_rst_n`` resets the core logic and the banks. ``ctl_rst_n`` resets the
AXI4-Lite slave, AGE_LIMIT and pending commands, and keeps the event counters.
Both assert asynchronously into their synchronizers. The core reset takes
effect on the logic at the first ``ctl_clk`` edge after its input falls (one or
two ``core_clk`` cycles later) and ends three or four ``core_clk`` cycles after
its input rises, always at a ``ctl_clk`` edge, so that the AXI ready outputs
follow it within the ``ctl_clk`` domain. The control reset takes effect at
the next ``ctl_clk`` edge and ends three ``ctl_clk`` edges after its input
rises. Each must be held
low for at least 16 ``core_clk`` cycles, alone or
together. At power-up and after a scan test both must be asserted together,
because the ``ctl_clk`` divider and its copy take a known phase only while
both are in effect. The effect of each is given below.

============  =================================================================
Reset         Effect
============  =================================================================
core alone    All atomics and readbacks in flight are discarded, the event
              counters are set to 0, and once the reset ends every counter is
              cleared (64 cycles). ``in_ready`` and ``rb_req_ready`` are low
              from the cycle in which the reset takes effect until the clear
              has finished. ``s_axil_awready``, ``s_axil_wready`` and
              ``s_axil_arready`` are low from the cycle in which the reset
              takes effect until it is released. ``rb_valid`` is low from the
              cycle in which the reset takes effect. A command written before
              the reset and not yet carried out is dropped. AGE_LIMIT and any
              AXI response already pending are kept. ``ctl_phase`` continues.
ctl alone     AGE_LIMIT returns to 16, pending AXI responses and commands are
              dropped, and the AXI ready outputs are low while the reset is in
              effect. The core logic goes
              on with AGE_LIMIT = 16. ``ctl_phase`` continues.
both          Both of the above, with ``ctl_clk`` at the ``core_clk`` rate
              while both are in effect (section 5).
============  =================================================================

``scan_mode`` high bypasses both synchronizers, so that the reset inputs reach
the logic directly in test.

6.2 After reset
---------------

After ``core_rst_n`` rises, the unit clears every counter. ``in_ready`` and
``rb_req_ready`` rise when the clear has finished, at the 73rd or 74th
``core_clk`` edge after the reset input rises. STATUS reads IDLE and
CLEAR_BUSY as 0 during this clear. An atomic or readback offered before then
is not accepted, and the first one accepted after it counts from zero. The AXI ready outputs
rise within four ``core_clk`` cycles after ``core_rst_n`` rises, unless the
control reset still holds them. After ``ctl_rst_n``
rises, the AXI ready outputs rise within four ``ctl_clk`` cycles, and the first
transfer accepted after that is handled normally.
