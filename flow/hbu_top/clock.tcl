# ============================================================================
# clock.tcl  Top clock trunk, H-tree, gate copies and leaf groups
# ============================================================================
# Sourced in the clock tree stage after placement. The trunk runs from the
# clock pin up the centre column to the middle of the south banks' height,
# the H-tree splits there over the banks to the quarter points in the
# channels and rises to the four pair taps on the spine, and each pair tap
# lies midway between the clock ports of its north and south bank.
# A second branch runs west along the south edge from the root to the AXI
# logic and the ctl_clk gate. The tree builder then only adds the leaf trees
# below the nodes.

source flow/lib/setup.tcl

namespace eval hbu {
    variable tree_buffer     BUFx16f_ASAP7_75t_L
    variable leaf_buffer     BUFx8_ASAP7_75t_L
    variable copy_buffer     BUFx4_ASAP7_75t_L
    variable mirror_limit_um 1.0
    variable repeater_um     130.0
    variable gate_sinks      24
    variable leaf_sinks      120
    variable gate_master     ICGx3_ASAP7_75t_L
    variable node_nets       {}
    variable node_points     {}
    variable leaf_nets       {}
}

# ----------------------------------------------------------------------------
# Tree points
# ----------------------------------------------------------------------------
# Location in microns of a pin of an instance
proc hbu::pin_point {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [list [hbu::microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [hbu::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Root at the clock pin, trunk end and pair taps on the spine centre line
proc hbu::tree_points {} {
    set clock_pin [[[hbu::block] findBTerm core_clk] getBPins]
    set box [[lindex $clock_pin 0] getBBox]
    set root [list [hbu::microns [$box xMin]] [hbu::microns [$box yMax]]]

    lassign [hbu::spine_span] spine_bottom spine_top
    set spine_y [expr {($spine_bottom + $spine_top) / 2}]
    set trunk [list [lindex $root 0] $spine_y]

    set taps {}
    set banks [hbu::banks]
    for {set pair 0} {$pair < 4} {incr pair} {
        lassign [hbu::pin_point [lindex $banks [expr {2 * $pair}]] core_clk] south_x
        lassign [hbu::pin_point [lindex $banks [expr {2 * $pair + 1}]] core_clk] north_x
        lappend taps [list [expr {($south_x + $north_x) / 2}] $spine_y]
    }
    set quarters [list \
        [list [expr {([lindex $taps 0 0] + [lindex $taps 1 0]) / 2}] $spine_y] \
        [list [expr {([lindex $taps 2 0] + [lindex $taps 3 0]) / 2}] $spine_y]]
    return [dict create root $root trunk $trunk quarters $quarters taps $taps]
}

# ----------------------------------------------------------------------------
# Mirror check
# ----------------------------------------------------------------------------
# The clock ports of a pair must face each other across the spine, so that
# the pair tap on the spine centre line reaches both over the same length
# and both orientations get the same port latency.
proc hbu::check_pair_taps {points} {
    set banks [hbu::banks]
    foreach tap [dict get $points taps] pair {0 1 2 3} {
        lassign $tap tap_x tap_y
        set lengths {}
        foreach bank [list [lindex $banks [expr {2 * $pair}]] [lindex $banks [expr {2 * $pair + 1}]]] {
            lassign [hbu::pin_point $bank core_clk] x y
            lappend lengths [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        }
        lassign $lengths south north
        utl::info FLW 1000 [format "pair %d tap at (%.3f %.3f), south %.3f um, north %.3f um" \
            $pair $tap_x $tap_y $south $north]
        lassign [hbu::pin_point [lindex $banks [expr {2 * $pair}]] core_clk] south_x
        lassign [hbu::pin_point [lindex $banks [expr {2 * $pair + 1}]] core_clk] north_x
        set offset [expr {abs($south_x - $north_x)}]
        if {$offset > $hbu::mirror_limit_um || abs($south - $north) > $hbu::mirror_limit_um} {
            utl::error FLW 1001 [format "pair %d clock ports %.3f um apart, paths %.3f and %.3f um" \
                $pair $offset $south $north]
        }
    }
}

# ----------------------------------------------------------------------------
# Trunk, H-tree and south branch
# ----------------------------------------------------------------------------
# Nodes as {name parent x y}, parents first. The H-tree runs at the middle
# height of the south banks, over the banks, where M6 and M7 belong to the
# top and are 5 to 20% used: the centre node in the column, the quarter
# nodes in the plain channels between the banks of pairs 0-1 and 2-3, and
# the pair taps on the spine centre line, reached by risers over the south
# banks. Along the spine, where M6 is 70 to 96% used next to the column,
# the global router took the net from the centre to the two half points
# down the column and along the die's south edge, 623 um of wire for 218
# um between its pins, with 136.5 ps of wire delay to the west half node
# (run top-grt-21). A crossing node above the centre
# node serves only the registers round the crossing of the column and the
# spine. The south branch gets a repeater every repeater_um from the root
# to the ctl_clk gate, so that the control domain is clocked ahead of the
# banks.
proc hbu::tree_nodes {points ctl_point} {
    lassign [dict get $points root] root_x root_y
    lassign [dict get $points trunk] centre_x spine_y
    lassign [hbu::spine_span] spine_bottom
    set middle_y [expr {([hbu::size EDGE_Y] + $spine_bottom) / 2.0}]
    set nodes [list [list root "" $root_x [expr {$root_y + 1.0}]] \
                    [list centre root $centre_x $middle_y] \
                    [list crossing centre $centre_x $spine_y]]
    foreach side {west east} quarter [dict get $points quarters] taps {{0 1} {3 2}} {
        lassign $quarter quarter_x
        lappend nodes [list ${side}_quarter centre $quarter_x $middle_y]
        foreach pair $taps {
            lassign [lindex [dict get $points taps] $pair] tap_x
            lappend nodes [list tap$pair ${side}_quarter $tap_x $spine_y]
        }
    }

    lassign $ctl_point ctl_x ctl_y
    set run [expr {abs($root_x - $ctl_x) + abs($root_y - $ctl_y)}]
    set count [expr {max(1, int(ceil($run / $hbu::repeater_um)))}]
    set parent root
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$root_x + ($ctl_x - $root_x) * $step / $count}]
        lappend nodes [list south$step $parent $x $ctl_y]
        set parent south$step
    }
    return $nodes
}

proc hbu::add_clock_buffer {master name input x y} {
    set block [hbu::block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [hbu::dbu $x] [hbu::dbu $y]
    $inst setPlacementStatus PLACED
    return $net
}

proc hbu::nearest_node {node_points x y} {
    set nearest ""
    set best 1e9
    dict for {name point} $node_points {
        lassign $point node_x node_y
        set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $name
        }
    }
    return $nearest
}

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------
# Items are {iterm x y} in microns. The longer side is cut at the item that
# shares the items out between the two halves' counts of groups.
proc hbu::split_sinks {items groups} {
    if {$groups <= 1} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set first [expr {$groups / 2}]
    set cut [expr {round(double([llength $sorted]) * $first / $groups)}]
    return [concat \
        [hbu::split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [hbu::split_sinks [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# Groups cut round a bank corner come out L-shaped, so every sink moves
# to the group whose centre is nearest, a few times over.
proc hbu::regroup {groups} {
    for {set pass 0} {$pass < 6} {incr pass} {
        set centres [lmap group $groups { hbu::centre $group }]
        set moved [lmap group $groups { list }]
        foreach group $groups {
            foreach item $group {
                lassign $item iterm x y
                set best 0
                set distance 1e9
                foreach centre $centres index [lsearch -all $centres *] {
                    lassign $centre centre_x centre_y
                    set here [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                    if {$here < $distance} {
                        set distance $here
                        set best $index
                    }
                }
                lset moved $best [concat [lindex $moved $best] [list $item]]
            }
        }
        set groups [lmap group $moved {
            if {![llength $group]} continue
            set group
        }]
    }
    return $groups
}

proc hbu::centre {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The sink next to the centre of a group, where a gate can be placed. The
# centre itself of a group that bends round a bank corner lies on the
# bank, and the legalizer moved such a gate up to 45 um.
proc hbu::gate_point {items} {
    lassign [hbu::centre $items] x y
    set best ""
    foreach item $items {
        lassign $item iterm item_x item_y
        set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $item_x $item_y]
        }
    }
    return [lrange $best 1 2]
}

proc hbu::sink_items {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend items [list $iterm [hbu::microns $x] [hbu::microns $y]]
    }
    return $items
}

# Drivers of the scan enable leaves, so that every gate copy takes its test
# enable from the leaf next to it
proc hbu::scan_enable_drivers {} {
    set drivers {}
    set queue [list [[[hbu::block] findBTerm scan_en] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set buffered 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
                set buffered 1
            }
        }
        set driver [$net getFirstOutput]
        if {!$buffered && $driver ne "NULL"} {
            lassign [$driver getAvgXY] found x y
            lappend drivers [list $net [hbu::microns $x] [hbu::microns $y]]
        }
    }
    return $drivers
}

proc hbu::nearest_net {items x y} {
    set nearest ""
    set best 1e9
    foreach item $items {
        lassign $item net item_x item_y
        set distance [expr {abs($x - $item_x) + abs($y - $item_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    return $nearest
}

# A gate with a large fanout is copied once for each group of gate_sinks
# registers, and each copy is placed in the middle of its group. A single
# gate drove up to 267 registers over 190 by 110 um through a tree of about
# 280 ps, so its enable was checked that much ahead of the registers that
# set it, and the tree's own spread was up to 85 ps. The copies are of a
# stronger gate, because a group that bends round a bank corner puts a long
# wire between the gate and its tree. Copies that drove their groups
# without a tree were 40 ps closer to their registers but spread them
# twice as wide.
proc hbu::copy_gate {gate scan_enables} {
    set block [hbu::block]
    set output [[$gate findITerm GCLK] getNet]
    set items [hbu::sink_items $output]
    set groups [expr {int(ceil(double([llength $items]) / $hbu::gate_sinks))}]
    set gates [list $gate]
    set master [[ord::get_db] findMaster $hbu::gate_master]
    set index 0
    foreach group [hbu::regroup [hbu::split_sinks $items $groups]] {
        lassign [hbu::gate_point $group] x y
        if {$index == 0} {
            set copy $gate
            $copy swapMaster $master
        } else {
            set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
            set net [odb::dbNet_create $block "[$output getName]_copy$index"]
            $net setSigType CLOCK
            [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
            [$copy findITerm GCLK] connect $net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            lappend gates $copy
        }
        set test [$copy findITerm SE]
        if {[llength $scan_enables]} {
            if {[$test getNet] ne "NULL"} {
                $test disconnect
            }
            $test connect [hbu::nearest_net $scan_enables $x $y]
        } elseif {$copy ne $gate} {
            $test connect [[$gate findITerm SE] getNet]
        }
        $copy setLocation [hbu::dbu $x] [hbu::dbu $y]
        $copy setPlacementStatus PLACED
        incr index
    }
    return $gates
}

# The leaf and gate drivers of a node hang on a buffer of their own, so that
# their load does not slow the H-tree on its way to the bank ports.
proc hbu::leaf_net {node} {
    variable node_nets
    variable node_points
    variable leaf_nets
    if {![dict exists $leaf_nets $node]} {
        lassign [dict get $node_points $node] x y
        dict set leaf_nets $node [hbu::add_clock_buffer $hbu::tree_buffer clock_${node}_leaves \
            [dict get $node_nets $node] $x $y]
    }
    return [dict get $leaf_nets $node]
}

set block [hbu::block]
set points [hbu::tree_points]
hbu::check_pair_taps $points
set port_net [[$block findBTerm core_clk] getNet]

# The ctl_clk gate is the instance of the generated clock's source pin
set ctl_pin [lindex [get_property [get_clocks ctl_clk] sources] 0]
set ctl_gate [$block findInst [get_full_name [get_cells -of_objects $ctl_pin]]]
set ctl_point [hbu::pin_point $ctl_gate CLK]

# Sinks taken off the port net before the tree is built from it
set sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
        $iterm disconnect
    }
}

set nodes [hbu::tree_nodes $points $ctl_point]
set ctl_node [lindex $nodes end 0]
set hbu::node_nets [dict create]
set hbu::node_points [dict create]
set hbu::leaf_nets [dict create]
foreach node $nodes {
    lassign $node name parent x y
    set input [expr {$parent eq "" ? $port_net : [dict get $hbu::node_nets $parent]}]
    dict set hbu::node_nets $name [hbu::add_clock_buffer $hbu::tree_buffer clock_$name $input $x $y]
    dict set hbu::node_points $name [list $x $y]
}
set node_nets $hbu::node_nets
set node_points $hbu::node_points


# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Each pair tap drives the clock ports of its two banks directly
set banks [hbu::banks]
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $hbu::macro_master} continue
    regexp {([0-9]+)$} [$inst getName] -> index
    $iterm connect [dict get $node_nets tap[expr {$index / 2}]]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# A gate without copies gets a driver of its own beside it, fed from the
# node nearest the middle of its registers, so that its branch can be
# delayed on its own to match the registers beside it. The ctl_clk gate
# hangs on the end of the south branch.
# Each copy of a copied gate gets a driver beside it, so that it is padded
# to its own registers, and the driver hangs on the leaf net of the node
# nearest to it, under the tree that the tree builder makes from that
# node's leaf buffer. With no driver of their own, the copies of one gate
# were reached 200 ps apart at FF once the gate driver's tree detoured round
# the column on the global route (run top-grt-13). A tree from one driver
# per gate to its copies spanned the column's height with a few sinks a
# net: one such net, 196 um across, was routed over 614 um and reached its
# copies 150 ps late on the global route (run clk-4), while the tree of a
# node's leaf net clusters the copies of every gate by place.
set clock_nets {}
set built_leaves [dict create]
set scan_enables [hbu::scan_enable_drivers]
set gate_index 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    set items [hbu::sink_items $output]
    if {[$inst getName] eq [$ctl_gate getName]} {
        set name ctl
        set node $ctl_node
        set gates [list $inst]
    } else {
        set name $gate_index
        set node [hbu::nearest_node $node_points {*}[hbu::centre $items]]
        set gates [hbu::copy_gate $inst $scan_enables]
        incr gate_index
    }
    if {[llength $gates] > 1} {
        # Each copy's driver hangs on the leaf net of the node nearest to
        # it, where the tree builder clusters it with its neighbours
        set copy_index 0
        foreach gate $gates {
            lassign [$gate getLocation] x y
            set x [hbu::microns $x]
            set y [hbu::microns $y]
            set copy_node [hbu::nearest_node $node_points $x $y]
            [$gate findITerm CLK] connect [hbu::add_clock_buffer $hbu::copy_buffer \
                clock_gate_${name}_copy$copy_index [hbu::leaf_net $copy_node] $x $y]
            dict set built_leaves $copy_node 1
            lappend clock_nets [[[$gate findITerm GCLK] getNet] getName]
            incr copy_index
        }
    } else {
        set gate_net [hbu::add_clock_buffer $hbu::leaf_buffer clock_gate_$name \
            [hbu::leaf_net $node] {*}[hbu::pin_point $inst CLK]]
        [$inst findITerm CLK] connect $gate_net
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
    utl::info FLW 1004 [format "gate %-44s %4d registers, %2d copies on %s" \
        [$inst getName] [llength $items] [llength $gates] $node]
}

# ----------------------------------------------------------------------------
# Leaf groups
# ----------------------------------------------------------------------------
# Every other sink hangs on the nearest node. The registers of one node
# share a leaf driver, under which the tree builder makes the leaf tree.
set leaf_sinks [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $hbu::macro_master || [string match ICG* $master]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend leaf_sinks [hbu::nearest_node $node_points [hbu::microns $x] [hbu::microns $y]] $iterm
}

# A node with more than leaf_sinks registers gets a leaf driver for each
# group of them, placed in its group and padded to it on its own. With one
# driver a node, the 361 registers nearest to tap 2 were reached at 551.8
# ps before any pad (target 510 ps) and the root node's registers spread
# over 33 ps, which the global route took to 597.4 and 598.8 ps with the
# late derate (run sel-8). With a driver for every 120 registers, the same
# placement's registers spread over 36.1 ps on the global route instead of
# 70.5 ps, the latest at 567.3 ps (run clk-10).
dict for {name members} $leaf_sinks {
    set count [expr {int(ceil(double([llength $members]) / $hbu::leaf_sinks))}]
    if {$count <= 1} {
        lassign [dict get $node_points $name] x y
        set groups [list [lmap iterm $members { list $iterm $x $y }]]
    } else {
        set items {}
        foreach iterm $members {
            lassign [$iterm getAvgXY] found x y
            lappend items [list $iterm [hbu::microns $x] [hbu::microns $y]]
        }
        set groups [hbu::regroup [hbu::split_sinks $items $count]]
    }
    set index 0
    foreach group $groups {
        if {$count <= 1} {
            lassign [dict get $node_points $name] x y
            set driver clock_leaf_$name
        } else {
            lassign [hbu::gate_point $group] x y
            set driver clock_leaf_${name}_$index
        }
        set leaf_net [hbu::add_clock_buffer $hbu::leaf_buffer $driver [hbu::leaf_net $name] $x $y]
        foreach item $group {
            [lindex $item 0] connect $leaf_net
        }
        lappend clock_nets [$leaf_net getName]
        incr index
    }
    utl::info FLW 1002 [format "leaf %-12s %5d sinks, %d drivers" $name [llength $members] [llength $groups]]
}

# The leaf nets that feed copy drivers get a tree of their own
foreach node [dict keys $built_leaves] {
    lappend clock_nets [[hbu::leaf_net $node] getName]
}

# The gate copies are legalized first, so that the tree builder starts each
# gate's tree where the gate will stay.
detailed_placement

# Only the leaf and gate nets are built, so the tree builder leaves the
# trunk and H-tree as they are. The names go as one string, with the
# escaped brackets of the database names kept. The tree builder's repair of
# long clock wires is left out: it found its long wires on the nets between
# the nodes, put two repeaters on each run from the centre to a quarter
# point and from a quarter point to its taps, and the legalizer placed them
# differently on the two sides, so that the west banks were reached 56 ps
# after the east ones on the global route (run clk-4).
set ::env(CTS_ARGS) [list -sink_clustering_enable -apply_ndr none -obstruction_aware \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
utl::info FLW 1003 "[llength $clock_nets] leaf and gated nets offered to the tree builder"
