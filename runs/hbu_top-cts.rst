=====================================================
hbu_top: scan chains and first clock tree
=====================================================

1 Design
========

The top's own flops form chains 0 to 3 after global placement. The ctl_clk
flops lead chain 0 and hand over to core_clk through one lockup latch
(``DLLx1``, open while ctl_clk is low). The core_clk flops are cut from west
to east into equal lengths, and each chain snakes through strips of 40
flops. The four reset synchronizer flops keep their asynchronous reset and
stay out of the chains, so no chain ends on a synchronizer's first stage.
The scan enable gets its own buffer tree, because both modes hold it by case
analysis and the resizer never buffers it.

The clock tree follows the plan. A root buffer at the clock pin drives a
trunk up the centre column to the spine centre, the H-tree splits to the
quarter points with one repeater on each 217 um run, and each pair tap
drives the clock ports of its two banks over 15.2 um each. The top's
registers hang on leaf drivers at the nearest node, and each clock gate on a
driver of its own, so that the tree builder only adds the leaf trees. Pads
ahead of the root bring the bank ports to 270 ps, and pads ahead of each
leaf and gate driver bring its registers to 510 ps. The SDC is read again on
the built tree before the repair.

2 Results
=========

The scan figures of the placed design are listed below.

================================  =====================================
Item                              Value
================================  =====================================
chain 0                           1,970 flops, 1 lockup latch
chain 1                           1,971 flops
chain 2                           1,970 flops
chain 3                           1,971 flops
flops left out                    4 (reset synchronizers)
scan enable sinks                 7,917
scan enable tree                  540 leaf, 68 branch buffers, 9 repeaters
================================  =====================================

The clock figures after the tree and its repair, at SS with placement
parasitics and the 5% late derate, are listed below. Bank registers and
SRAM clock pins add the bank's own insertion (228 to 251 ps and 195 to
197 ps before derate) from its timing view.

================================  ==============  ====================
Sink                              Limit (ps)      Late arrival (ps)
================================  ==============  ====================
bank clock ports                  270 +- 7 plan   259.4 to 261.4
bank registers                    590             499 to 525
SRAM clock pins                   590             464 to 467
top core_clk registers            590             442.2 to 571.4
top ctl_clk registers             420             465.3 to 466.9
core_clk skew, all sinks          100             129
================================  ==============  ====================

The tool's own lines at the end of the clock tree stage:

::

    final |  0 | 548 | 1 | 0 | 7 | +0.0% | -422.253 | -17502.4 | -4801.0 | 53 | scan_out[0]
    [INFO RSZ-0032] Inserted 3257 hold buffers.
    worst slack max -422.9
    worst slack min -4.1
    tns max -4822.2

3 Open points
=============

* The skew misses by 29 ps. The leaf trees under the ten large clock gates
  (257 to 269 registers over the column) spread by up to 85 ps inside one
  gate, and the repair's threshold swaps on tree buffers moved the bank
  ports from 270.7 to 247.5 ps after the pads were set. The tree cells need
  a dont-touch before the repair, and the large gates a leaf tree with
  tighter clusters.
* The ctl_clk registers are 46 ps over their limit. The ctl gate hangs on
  the pair 0 tap, which the clock reaches at about 250 ps, and its own leaf
  tree adds about 200 ps, so padding cannot help. The gate must hang on an
  earlier node of the H-tree. The padding step also failed to tell the ctl
  gate's driver from the others, and its one pad did not move the generated
  clock's arrival.
* The enables of the dispatch and readback clock gates miss by up to 179 ps,
  because a gate is clocked ahead of its registers by its own leaf tree.
* In func mode the scan ports keep a 500 ps budget. The chain ends lie up to
  700 um from the scan pins at the east end, and the resizer removed the
  repeaters of ``scan_out[0]`` (-422.9 ps) and left ``scan_in[0]`` at
  -216.7 ps. The chains should start and end at the east end of their
  region, with repeaters that the repair keeps.
* Slew: four gates on a reset input net (4.1 ns) and 30 scan enable branch
  inputs (up to 358 ps, limit 320) are over.
* Global routing after the tree was started; detailed routing was not run.
