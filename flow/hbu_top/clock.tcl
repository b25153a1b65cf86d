# ============================================================================
# clock.tcl  Top clock trunk, H-tree and leaf groups
# ============================================================================
# Sourced in the clock tree stage after placement. The trunk runs from the
# clock pin up the centre column to the spine centre, the H-tree splits on
# M6 and M7 to the quarter points and on to the four pair columns, and each
# pair tap lies midway between the clock ports of its north and south bank.
# The tree builder then only adds the leaf trees below the tree's nodes.

source flow/lib/setup.tcl

namespace eval hbu {
    variable tree_buffer     BUFx16f_ASAP7_75t_L
    variable leaf_buffer     BUFx8_ASAP7_75t_L
    variable mirror_limit_um 1.0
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
# Trunk and H-tree
# ----------------------------------------------------------------------------
# Nodes as {name parent x y}, parents first. A repeater halves the run from
# the centre to each quarter point, which is about 217 um long.
proc hbu::tree_nodes {points} {
    lassign [dict get $points root] root_x root_y
    lassign [dict get $points trunk] centre_x spine_y
    set nodes [list [list root "" $root_x [expr {$root_y + 1.0}]] \
                    [list centre root $centre_x $spine_y]]
    foreach side {west east} quarter [dict get $points quarters] taps {{0 1} {3 2}} {
        lassign $quarter quarter_x
        lappend nodes [list ${side}_half centre [expr {($centre_x + $quarter_x) / 2}] $spine_y]
        lappend nodes [list ${side}_quarter ${side}_half $quarter_x $spine_y]
        foreach pair $taps {
            lassign [lindex [dict get $points taps] $pair] tap_x
            lappend nodes [list tap$pair ${side}_quarter $tap_x $spine_y]
        }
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

set block [hbu::block]
set points [hbu::tree_points]
hbu::check_pair_taps $points
set port_net [[$block findBTerm core_clk] getNet]

# Sinks taken off the port net before the tree is built from it
set sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
        $iterm disconnect
    }
}

set node_nets [dict create]
set node_points [dict create]
foreach node [hbu::tree_nodes $points] {
    lassign $node name parent x y
    set input [expr {$parent eq "" ? $port_net : [dict get $node_nets $parent]}]
    dict set node_nets $name [hbu::add_clock_buffer $hbu::tree_buffer clock_$name $input $x $y]
    dict set node_points $name [list $x $y]
}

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
# Leaf groups
# ----------------------------------------------------------------------------
# Every other sink hangs on the nearest node. The registers of one node share
# a leaf driver, under which the tree builder makes the leaf tree. Each clock
# gate gets its own driver, so that its branch can be delayed on its own to
# match the registers beside it.
set leaf_sinks [dict create]
set gates 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $hbu::macro_master} continue
    lassign [$iterm getAvgXY] found x y
    set x [hbu::microns $x]
    set y [hbu::microns $y]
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
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lassign [dict get $node_points $nearest] node_x node_y
        set gate_net [hbu::add_clock_buffer $hbu::leaf_buffer clock_gate_$gates \
            [dict get $node_nets $nearest] $node_x $node_y]
        $iterm connect $gate_net
        incr gates
    } else {
        dict lappend leaf_sinks $nearest $iterm
    }
}

set clock_nets {}
dict for {name members} $leaf_sinks {
    lassign [dict get $node_points $name] x y
    set leaf_net [hbu::add_clock_buffer $hbu::leaf_buffer clock_leaf_$name \
        [dict get $node_nets $name] $x $y]
    foreach iterm $members {
        $iterm connect $leaf_net
    }
    lappend clock_nets [$leaf_net getName]
    utl::info FLW 1002 [format "leaf %-12s %5d sinks" $name [llength $members]]
}

# The clock gates' outputs, ctl_clk among them, get trees of their own
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

# Only the leaf nets are built, so the tree builder leaves the trunk and
# H-tree as they are. The names go as one string, with the escaped brackets
# of the database names kept.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
utl::info FLW 1003 "[llength $clock_nets] leaf and gated nets offered to the tree builder"
