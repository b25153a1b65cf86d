=====================================================
hbu_bank: global routing through the channel mouths
=====================================================

1 Cause
=======

With the 302-row outline and the stock placement density of 0.60, global
routing did not converge. After 30 extra iterations the router still
reported 3,081 congested tiles, and it was stopped. The congestion map
showed two causes. Horizontal overflow lay over macros 2 and 3, where M2 to
M4 are blocked, and vertical overflow lay in the mouths of the two
read-modify-write channels, just below the macro row.

::

    violation type: Horizontal congestion
        comment: capacity:0 usage:1 overflow:1
    violation type: Vertical congestion
        comment: capacity:21 usage:23 overflow:2

The wires over the macros came from two kinds of net. The SRAM address,
enable and write enable go to all four macros, whose pins sit at the top of
the channels, and the resizer buffered them at Steiner points over the
macros. The readback beat select combines, for every bit of ``rdb_data``,
one bit of each quarter of the read register, two quarters in each channel,
so the placer put its gates and their buffers level with the read registers
and wired them straight across macros 1 and 2.

The vertical overflow is the readback and delta traffic itself. Every wire
between a channel and the queue rows must leave through the channel's
mouth, 24 um wide, because M5 is the only free layer over the macros.

2 Fixes
=======

The runs below were judged at global routing. Each row names the change
over the row above it.

=====================================================  ================================
Change                                                 Global routing
=====================================================  ================================
placement density 0.60                                 3,081 tiles after 25 iterations
placement density 0.40                                 954 tiles after 5 iterations
SRAM control nets buffered per channel pair            182 tiles after 10, no progress
half-density screens over the mouths, M3 to M5 at 10%  217 overflow after 5, no progress
select cells held in the rows below the macros         global placement diverged
plain channel 4.0 um, facing channels 26.5 um,         no overflow after 6 iterations
M3 and M5 derated 5%
=====================================================  ================================

The plain channel between macros 1 and 2 was 8.96 um and held a few cells,
whose only way out was over the macros. At 4.0 um it is narrower than the
two keep-outs, holds no rows, and gives 2.5 um to each facing channel. The
half-density screens guide the global placer only and are removed after
it, because the legalizer takes them as hard and reported the taps under
them as off their rows (DPL-0004). The select region was dropped, since the
global placer diverged on it (GPL-0305).

The repairs after global routing then inserted slew buffers on nets across
the macro row, 23 nets and 39 buffers, which the flow's legalizer could not
reach within its default 27 um (DPL-0036). The bank's global routing hook
gives those calls a reach of 100 by 60 um.

::

    M2              241388         82150           34.03%             0 /  0 /  0
    M3              399542        125669           31.45%             0 /  0 /  0
    M4              276328         92286           33.40%             0 /  0 /  0
    M5              286130         37159           12.99%             0 /  0 /  0
    Total          1203388        337264           28.03%             0 /  0 /  0

3 Detailed routing
==================

Detailed routing started from the run without overflow, at an SS setup
slack of +0.5 ps and an FF hold slack of +10.0 ps on global-route
parasitics. The worst setup path is ``scan_en`` into the queue's clock
gates, which the functional mode holds at 0 in sign-off. The router's
markers fell from 7,298 after the first iteration to 148 after the fifth
and to 12 after the 42nd, and the 43rd then ran for over 10 minutes on one
tile. The last markers lie in two places.

::

    srcs: net:g_macro\[0\].u_sram.wdata\[3\] net:VSS
    bbox = (33.0610, 55.9680) - (33.1540, 55.9920) on Layer M4
    srcs: net:g_macro\[2\].u_sram.rdata\[154\] net:g_macro\[2\].u_sram.rdata\[84\]
    bbox = (130.2840, 34.3570) - (130.3020, 34.5290) on Layer M3

The first group is at the M4 pin edge of macro 0, where the write data pins
meet the macro grid's supply shapes. The second is at the lower corner of
macro 2's pin edge, where the read data pins leave through the mouth of
channel B.

4 Remaining cause
=================

The readback mapping sends each rdb_data bit through a four-way select
whose inputs lie in both channels, so 512 quarter bits leave each channel's
mouth before the select. If macro k held counters k, k+4, k+8 and so on, the
beat select of each ``rdb_data`` position would take all four inputs from
one macro and sit in its channel, and 128 bits would leave each mouth
instead of 512. That is an RTL change in the bank and its readback and has
not been made.
