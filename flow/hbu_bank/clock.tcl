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

    # SLVT tree, 45 ps faster than LVT at SS
    variable buffer_cell BUFx4_ASAP7_75t_SL
    variable gate_cell   ICGx4_ASAP7_75t_SL
    variable pad_sizes   {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
                          BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
    variable late_derate 1.05

    variable detached {}
    variable pads     0
    variable pad_insts {}
    variable macro_leaves {}
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# SS arrival at a pin less the arrival at the clock port, without the late
# derate that the SDC puts on every cell and net of the tree
proc hbu::clock::insertion {pin} {
    variable late_derate
    set port [get_property [sta::find_pin core_clk] arrival_max_rise]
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

# Middle of the flops' range, which the window is centred on
proc hbu::clock::flop_middle {} {
    estimate_parasitics -placement
    lassign [spread [flop_pins]] mean least greatest
    return [expr {($least + $greatest) / 2}]
}

proc hbu::clock::report {label} {
    estimate_parasitics -placement
    lassign [spread [flop_pins]] flop_mean flop_min flop_max
    set line [format "%-12s flops %.1f (%.1f to %.1f) ps" $label $flop_mean $flop_min $flop_max]
    set sram_mean 0.0
    if {![llength $hbu::clock::detached]} {
        lassign [spread [sram_pins]] sram_mean sram_min sram_max
        append line [format ", SRAM clock pins %.1f (%.1f to %.1f) ps" $sram_mean $sram_min $sram_max]
    }
    utl::info FLW 961 $line
    return [list $flop_mean $sram_mean]
}

# ----------------------------------------------------------------------------
# Before the tree
# ----------------------------------------------------------------------------
# Each clock gate drives a tree of up to 264 flops across the bank's width,
# so the wrapper's ICGx1 is replaced by a stronger SLVT gate.
proc hbu::clock::size_gates {} {
    variable gate_cell
    set master [[ord::get_db] findMaster $gate_cell]
    set count 0
    foreach inst [[hbu::block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            $inst swapMaster $master
            incr count
        }
    }
    utl::info FLW 963 "$count clock gates sized to $gate_cell"
}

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
# One buffer between the port and the tree root, next to the root, which
# adds about one buffer delay to every sink
proc hbu::clock::pad_root {} {
    variable buffer_cell
    variable pads
    set port_net [[[hbu::block] findBTerm core_clk] getNet]
    set root [[lindex [$port_net getITerms] 0] getInst]
    lassign [$root getLocation] x y
    set name clock_pad_$pads
    incr pads
    insert_buffer -buffer_cell $buffer_cell -net [$port_net getName] \
        -location [list [hbu::microns $x] [hbu::microns $y]] \
        -buffer_name $name -net_name ${name}_net
    set port_net [[[hbu::block] findBTerm core_clk] getNet]
    lappend hbu::clock::pad_insts [[lindex [$port_net getITerms] 0] getInst]
}

# Fine setting of the flops' insertion: each pad in turn takes the size
# that brings the middle of the flops' range nearest the target.
proc hbu::clock::size_pads {} {
    variable flop_target
    variable pad_sizes
    set error [expr {abs([flop_middle] - $flop_target)}]
    foreach pad $hbu::clock::pad_insts {
        set best [$pad getMaster]
        foreach size $pad_sizes {
            $pad swapMaster [[ord::get_db] findMaster $size]
            set trial [expr {abs([flop_middle] - $flop_target)}]
            if {$trial < $error} {
                set error $trial
                set best [$pad getMaster]
            }
        }
        $pad swapMaster $best
    }
    return $error
}

# Fine setting of each SRAM clock pin, once the pads are sized: its leaf
# takes the size that brings the pin nearest its target.
proc hbu::clock::size_macro_leaves {} {
    variable sram_target
    variable pad_sizes
    foreach entry $hbu::clock::macro_leaves {
        lassign $entry leaf pin
        estimate_parasitics -placement
        set best [$leaf getMaster]
        set error [expr {abs([insertion $pin] - $sram_target)}]
        foreach size $pad_sizes {
            $leaf swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set trial [expr {abs([insertion $pin] - $sram_target)}]
            if {$trial < $error} {
                set error $trial
                set best [$leaf getMaster]
            }
        }
        $leaf swapMaster $best
    }
}

# Nets of the ungated tree: from the port through buffers only, so that no
# net behind a clock gate is offered to the SRAMs
proc hbu::clock::free_nets {} {
    set found {}
    set queue [list [[[hbu::block] findBTerm core_clk] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return $found
}

# Driver location and SS insertion at the driver's output
proc hbu::clock::net_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            return [list $x $y [insertion $pin]]
        }
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter] [insertion [sta::find_pin core_clk]]]
}

# Each SRAM clock pin gets a leaf buffer beside it, hung on the free tree
# net that brings the pin nearest its target. Candidates are ranked by an
# estimate from the net's arrival and its distance, and the best few are
# timed.
proc hbu::clock::hang_macros {} {
    variable detached
    variable buffer_cell
    variable sram_target
    set block [hbu::block]
    set master [[ord::get_db] findMaster $buffer_cell]

    set sources {}
    foreach net [free_nets] {
        lappend sources [list $net {*}[net_source $net]]
    }

    set index 0
    foreach pin $detached {
        lassign [$pin getAvgXY] found x y
        set leaf [odb::dbInst_create $block $master clock_sram_leaf_$index]
        set leaf_net [odb::dbNet_create $block clock_sram_leaf_${index}_net]
        $leaf_net setSigType CLOCK
        [$leaf findITerm Y] connect $leaf_net
        $pin connect $leaf_net
        $leaf setLocation [expr {$x - [hbu::dbu 1.0]}] [expr {$y - [hbu::dbu 2.0]}]
        $leaf setPlacementStatus PLACED
        set input [$leaf findITerm A]
        set sram_pin [get_pins [[$pin getInst] getName]/clk]

        # Leaf delay from a trial on the nearest net
        set ranked [lsort -real -index 1 [lmap source $sources {
            lassign $source net sx sy arrival
            list $net [expr {abs($sx - $x) + abs($sy - $y)}] $arrival
        }]]
        lassign [lindex $ranked 0] net distance arrival
        $input connect $net
        estimate_parasitics -placement
        set leaf_delay [expr {[insertion $sram_pin] - $arrival - 0.15 * [hbu::microns $distance]}]

        set estimates [lsort -real -index 1 [lmap entry $ranked {
            lassign $entry net distance arrival
            list $net [expr {abs($arrival + $leaf_delay + 0.15 * [hbu::microns $distance] - $sram_target)}]
        }]]
        set best ""
        set best_error 1e30
        foreach entry [lrange $estimates 0 3] {
            set net [lindex $entry 0]
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set error [expr {abs([insertion $sram_pin] - $sram_target)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        $input disconnect
        $input connect $best
        lappend hbu::clock::macro_leaves [list $leaf $sram_pin]
        utl::info FLW 964 [format "%s clock on %s, %.1f ps from target" \
            [[$pin getInst] getName] [$best getName] $best_error]
        incr index
    }
    set detached {}
    global_connect
}

# ----------------------------------------------------------------------------
# Before the tree
# ----------------------------------------------------------------------------
hbu::clock::size_gates
hbu::clock::detach_macros
