# ============================================================================
# clock.tcl  Top clock trunk and H-tree plan
# ============================================================================
# Sourced in the clock tree stage after placement. The trunk runs from the
# clock pin up the centre column to the spine centre, the H-tree splits on
# M6 and M7 to the quarter points and on to the four pair columns, and each
# pair tap lies midway between the clock ports of its north and south bank.

source flow/lib/setup.tcl

namespace eval hbu {
    variable tree_layers     {M6 M7}
    variable tree_buffer     BUFx12f_ASAP7_75t_L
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

hbu::check_pair_taps [hbu::tree_points]
