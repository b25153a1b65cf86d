# ============================================================================
# readback_merge.tcl  Readback OR chained through the pair columns
# ============================================================================
# Synthesis merges the eight banks' readback words in one OR tree per bit,
# which the placer keeps near the beat buffer in the centre column, so all
# 2,048 bank outputs run along the spine. The tree is rebuilt here as a chain
# with one OR per pair, placed between the pins of its two banks: the outer
# pair's OR feeds the inner pair's, and one OR2 in the column joins the west
# and east chains. Only 256 readback wires then run on either side of the
# column. The OR is associative, so the function is unchanged.

source flow/lib/setup.tcl

set block [hbu::block]
set banks [hbu::banks]
set or2   [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
set or3   [[ord::get_db] findMaster OR3x2_ASAP7_75t_R]

lassign [hbu::spine_span] spine_bottom spine_top
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set row_height 0.27

# ----------------------------------------------------------------------------
# Synthesized tree
# ----------------------------------------------------------------------------
# The gates between the eight bank outputs of one bit and the net that loads
# the beat buffer, with the placer's buffers on the way. Every gate must be
# an OR or a buffer whose output has one load in the tree, and the net
# where the walk ends must feed no OR, or the run stops.
proc merge_cone {leaves} {
    set gates {}
    set root ""
    set pending $leaves
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set loads {}
        set in_tree {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            set inst [$iterm getInst]
            if {[regexp {^(OR[2-5]|BUF)x[0-9]+[a-z]*_ASAP7} [[$inst getMaster] getName] -> kind]} {
                lappend in_tree [list $kind $inst]
            }
        }
        if {[llength $loads] == 1 && [llength $in_tree] == 1} {
            set inst [lindex $in_tree 0 1]
            if {[lsearch -exact $gates $inst] < 0} {
                lappend gates $inst
                lappend pending [[$inst findITerm Y] getNet]
            }
            continue
        }
        # The root may carry the placer's buffers among its loads, but no OR
        set kinds [lmap entry $in_tree { lindex $entry 0 }]
        if {[lsearch -glob $kinds OR*] >= 0} {
            return {}
        }
        if {$root ne "" && $root ne $net} {
            return {}
        }
        set root $net
    }
    foreach gate $gates {
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {[lsearch -exact $leaves $net] >= 0} continue
            if {[lsearch -exact $gates [[$net getFirstOutput] getInst]] < 0} {
                return {}
            }
        }
    }
    return [list $root $gates]
}

proc add_gate {master name inputs output x y} {
    set gate [odb::dbInst_create [hbu::block] $master $name]
    foreach pin {A B C} net $inputs {
        if {$net eq ""} continue
        [$gate findITerm $pin] connect $net
    }
    [$gate findITerm Y] connect $output
    $gate setLocation [hbu::dbu $x] [hbu::dbu $y]
    $gate setPlacementStatus PLACED
    return $gate
}

proc pin_x {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [hbu::microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Rebuild, bit by bit
# ----------------------------------------------------------------------------
set rebuilt 0
for {set bit 0} {$bit < 256} {incr bit} {
    set pin "rdb_data\[$bit\]"
    set leaves [lmap bank $banks { [$bank findITerm $pin] getNet }]
    set cone [merge_cone $leaves]
    if {![llength $cone]} {
        utl::error FLW 1010 "readback bit $bit is not a plain OR tree of the bank outputs"
    }
    lassign $cone root gates

    # The column OR goes where the placer put the tree's last gate
    set last [[$root getFirstOutput] getInst]
    lassign [$last getLocation] root_x root_y
    foreach gate $gates {
        set output [[$gate findITerm Y] getNet]
        odb::dbInst_destroy $gate
        if {$output ne $root} {
            odb::dbNet_destroy $output
        }
    }

    # Outer pairs 0 and 3 feed inner pairs 1 and 2. North and south pins of a
    # pair lie at one x, so each OR sits on the spine between them, its row
    # chosen by the bit to spread the gates over the spine's height.
    set row [expr {($bit % 8) - 4}]
    set y [expr {$spine_y + $row * $row_height}]
    set chain {}
    foreach {outer inner} {0 1 3 2} {
        set south [lindex $banks [expr {2 * $outer}]]
        set north [lindex $banks [expr {2 * $outer + 1}]]
        set outer_net [odb::dbNet_create $block "readback_pair${outer}_$bit"]
        add_gate $or2 "readback_pair${outer}_or_$bit" \
            [list [lindex $leaves [expr {2 * $outer}]] [lindex $leaves [expr {2 * $outer + 1}]]] \
            $outer_net [pin_x $south $pin] $y

        set south [lindex $banks [expr {2 * $inner}]]
        set inner_net [odb::dbNet_create $block "readback_pair${inner}_$bit"]
        add_gate $or3 "readback_pair${inner}_or_$bit" \
            [list $outer_net [lindex $leaves [expr {2 * $inner}]] [lindex $leaves [expr {2 * $inner + 1}]]] \
            $inner_net [pin_x $south $pin] $y
        lappend chain $inner_net
    }
    add_gate $or2 "readback_column_or_$bit" $chain $root \
        [hbu::microns $root_x] [hbu::microns $root_y]
    incr rebuilt
}
utl::info FLW 1011 "readback merge rebuilt as pair chains for $rebuilt bits"
