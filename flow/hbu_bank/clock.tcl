# ============================================================================
# clock.tcl  Bank clock tree around the SRAM clock pins
# ============================================================================

source flow/lib/setup.tcl

namespace eval hbu::clock {
    # Insertion from the bank's clock port at SS, in ps
    variable flop_target 240.0
    variable flop_window 15.0
    variable sram_target 200.0
    variable sram_window 10.0

    variable pad_cell    BUFx4_ASAP7_75t_L
    variable branch_cell BUFx4_ASAP7_75t_L
    variable late_derate 1.05
    variable detached    {}
    variable pads        0
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# SS arrival at a pin less the arrival at the clock port, without the late
# derate, which the SDC puts on every cell and net of the tree
proc hbu::clock::insertion {pin} {
    variable late_derate
    set port [get_property [get_ports core_clk] arrival_max_rise]
    set sink [get_property $pin arrival_max_rise]
    return [expr {($sink - $port) / $late_derate}]
}

proc hbu::clock::flop_pins {} {
    return [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
}

proc hbu::clock::sram_pins {} {
    return [get_pins -of_objects [get_cells -filter "ref_name == $hbu::macro_master"] -filter "name == clk"]
}

# Mean, least and greatest insertion over a set of pins
proc hbu::clock::spread {pins} {
    set values [lmap pin $pins { hbu::clock::insertion $pin }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc hbu::clock::report {label} {
    estimate_parasitics -placement
    lassign [spread [flop_pins]] flop_mean flop_min flop_max
    lassign [spread [sram_pins]] sram_mean sram_min sram_max
    utl::info FLW 961 [format "%-14s flops %.1f (%.1f to %.1f) ps, SRAM clock pins %.1f (%.1f to %.1f) ps" \
        $label $flop_mean $flop_min $flop_max $sram_mean $sram_min $sram_max]
    return [list $flop_mean $sram_mean]
}

# ----------------------------------------------------------------------------
# Before the tree
# ----------------------------------------------------------------------------
# The SRAM clock pins are taken off core_clk, so that the tree builder
# balances the flops alone and puts no macro tree beside them.
proc hbu::clock::detach_macros {} {
    variable detached
    set detached {}
    foreach inst [hbu::instances_of $hbu::macro_master] {
        set pin [$inst findITerm clk]
        lappend detached $pin
        $pin disconnect
    }
    utl::info FLW 960 "[llength $detached] SRAM clock pins taken off the tree"
}

# ----------------------------------------------------------------------------
# After the tree
# ----------------------------------------------------------------------------
# Buffer between the port and the tree root, next to the root. Each one
# adds about one buffer delay to every sink of the tree.
proc hbu::clock::pad_root {count} {
    variable pad_cell
    variable pads
    set block [hbu::block]
    set port_net [[$block findBTerm core_clk] getNet]
    for {set i 0} {$i < $count} {incr i} {
        set loads {}
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend loads $iterm
            }
        }
        set root [[lindex $loads 0] getInst]
        lassign [$root getLocation] x y
        set name clock_pad_$pads
        incr pads
        insert_buffer -buffer_cell $pad_cell -net [$port_net getName] \
            -location [list [hbu::microns $x] [hbu::microns [expr {$y + [hbu::dbu 0.27]}]]] \
            -buffer_name $name -net_name ${name}_net
    }
}

# Nets from the port to the tree root, in order
proc hbu::clock::trunk_nets {} {
    set block [hbu::block]
    set net [[$block findBTerm core_clk] getNet]
    set trunk [list $net]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match clock_pad_* [$inst getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} break
        lappend trunk $next
        set net $next
    }
    return $trunk
}

# SRAM branch: a driver above the middle of the macro row, and one leaf
# buffer at the top of each facing channel, between its two clock pins
proc hbu::clock::build_branch {} {
    variable detached
    variable branch_cell
    set block [hbu::block]
    set master [[ord::get_db] findMaster $branch_cell]

    set driver [odb::dbInst_create $block $master clock_sram_driver]
    set branch_net [odb::dbNet_create $block clock_sram_branch]
    $branch_net setSigType CLOCK
    [$driver findITerm Y] connect $branch_net

    set pins {}
    foreach pin $detached {
        lassign [$pin getAvgXY] found x y
        lappend pins [list $x $y $pin]
    }
    set pins [lsort -integer -index 0 $pins]
    set leaves {}
    foreach {first second} $pins channel {0 1} {
        lassign $first x0 y0 pin0
        lassign $second x1 y1 pin1
        set leaf [odb::dbInst_create $block $master clock_sram_leaf_$channel]
        set leaf_net [odb::dbNet_create $block clock_sram_leaf_${channel}_net]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $branch_net
        [$leaf findITerm Y] connect $leaf_net
        $pin0 connect $leaf_net
        $pin1 connect $leaf_net
        $leaf setLocation [expr {($x0 + $x1) / 2}] [expr {min($y0, $y1) - [hbu::dbu 1.0]}]
        $leaf setPlacementStatus PLACED
        lappend leaves [list $x0 $x1 $y0]
    }
    lassign [lindex $leaves 0] x0
    lassign [lindex $leaves 1] x1 x2 y
    $driver setLocation [expr {($x0 + $x2) / 2}] [expr {$y - [hbu::dbu 2.0]}]
    $driver setPlacementStatus PLACED
    global_connect
    return $driver
}

# Hang the SRAM branch on the trunk net whose arrival puts the SRAM clock
# pins nearest their target
proc hbu::clock::hang_branch {driver} {
    variable sram_target
    set input [$driver findITerm A]
    set best ""
    set best_error 1e30
    foreach net [trunk_nets] {
        $input connect $net
        lassign [report "tap [$net getName]"] flop_mean sram_mean
        set error [expr {abs($sram_mean - $sram_target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
        $input disconnect
    }
    $input connect $best
    return $best
}

# ----------------------------------------------------------------------------
# Before the tree
# ----------------------------------------------------------------------------
hbu::clock::detach_macros
