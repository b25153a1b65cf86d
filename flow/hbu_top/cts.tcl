# ============================================================================
# cts.tcl  Leaf delays and timing repair after the tree
# ============================================================================

source flow/lib/setup.tcl

namespace eval hbu::latency {
    # Insertion targets at SS in ps, before the 5% late derate
    variable bank_port 270.0
    variable core_flop 510.0
    variable ctl_flop  380.0
    variable pad_cell  BUFx2_ASAP7_75t_L
    variable pad_step  16.0
    variable max_pads  24
    variable late_derate 1.05
}

set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
proc hbu::latency::insertion {pin} {
    variable late_derate
    set port [get_property [sta::find_pin core_clk] arrival_max_rise]
    return [expr {([get_property $pin arrival_max_rise] - $port) / $late_derate}]
}

# Register clock pins behind a leaf or gate driver, through buffers and gates
proc hbu::latency::registers {driver} {
    set found {}
    set queue [list [[$driver findITerm Y] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|ICG|INV)} $master]} {
                if {[string match ICG* $master] && [$iterm getMTerm] ne [[$inst findITerm CLK] getMTerm]} continue
                set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
                set output_net [[$inst findITerm $output] getNet]
                if {$output_net ne "NULL"} {
                    lappend queue $output_net
                }
            } elseif {![string match clkload* [$inst getName]]} {
                lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

# Clock pins of the gates behind a gate driver
proc hbu::latency::gates {driver} {
    set found {}
    set queue [list [[$driver findITerm Y] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend found [get_pins [$inst getName]/CLK]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set output_net [[$inst findITerm Y] getNet]
                if {$output_net ne "NULL"} {
                    lappend queue $output_net
                }
            }
        }
    }
    return $found
}

# Instances and nets of the clock network from the clock port
proc hbu::latency::tree {} {
    set cells {}
    set nets {}
    set queue [list [[[hbu::block] findBTerm core_clk] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|ICG|INV)} $master]} continue
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            lappend cells $inst
            set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return [list $cells $nets]
}

proc hbu::latency::spread {pins} {
    set values [lmap pin $pins { insertion $pin }]
    return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc hbu::latency::report {label} {
    estimate_parasitics -placement
    set banks [lmap bank [hbu::banks] { get_pins [$bank getName]/core_clk }]
    lassign [spread $banks] mean least greatest
    utl::info FLW 1040 [format "%-8s bank ports %.1f (%.1f to %.1f) ps" $label $mean $least $greatest]
    set all {}
    foreach driver [drivers] {
        set pins [registers $driver]
        if {![llength $pins]} continue
        lassign [spread $pins] mean least greatest
        set gate_pins [gates $driver]
        set gate_mean ""
        if {[llength $gate_pins]} {
            set gate_mean [format ", gates %.1f ps" [lindex [spread $gate_pins] 0]]
        }
        utl::info FLW 1041 [format "%-8s %-22s %5d registers %.1f (%.1f to %.1f) ps%s" \
            $label [$driver getName] [llength $pins] $mean $least $greatest $gate_mean]
        if {$greatest - $least > 40.0} {
            foreach pin $pins {
                if {abs([insertion $pin] - $mean) > 20.0} {
                    utl::info FLW 1047 [format "%-8s apart %-40s %.1f ps" $label [get_full_name $pin] [insertion $pin]]
                }
            }
        }
        if {[$driver getName] ne "clock_gate_ctl"} {
            lappend all $least $greatest
        }
    }
    utl::info FLW 1044 [format "%-8s core_clk registers %.1f to %.1f ps" $label \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

proc hbu::latency::drivers {} {
    set found {}
    foreach inst [[hbu::block] getInsts] {
        if {[regexp {^clock_(leaf|gate)_[a-z_0-9]+$} [$inst getName]] && ![string match *_pad_* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Delays ahead of the tree and of the leaf and gate drivers
# ----------------------------------------------------------------------------
# Pads go in front of a driver until the mean insertion of the probe pins is
# within half a pad of the target. The new wires are timed without
# parasitics until the next estimate, which the pads, side by side, hardly
# miss.
proc hbu::latency::pad {driver pins target} {
    variable pad_cell
    variable max_pads
    lassign [spread $pins] mean
    set step 0.0
    set count 0
    while {$mean + $step / 2 < $target && $count < $max_pads} {
        set input [$driver findITerm A]
        lassign [$driver getLocation] x y
        set index 0
        while {[[hbu::block] findInst [$driver getName]_pad_$index] ne "NULL"} {
            incr index
        }
        insert_buffer -buffer_cell $pad_cell -load_pins [list [$driver getName]/A] \
            -location [list [hbu::microns $x] [hbu::microns $y]] \
            -buffer_name [$driver getName]_pad_$index
        lassign [spread $pins] padded
        set step [expr {$padded - $mean}]
        set mean $padded
        incr count
        if {$step < 1.0} {
            utl::warn FLW 1043 "[$driver getName]: a pad moved its registers by [format %.1f $step] ps"
            break
        }
    }
    return $count
}

# Takes out the pad next to a driver, if there is one
proc hbu::latency::unpad {driver} {
    set input [$driver findITerm A]
    set pad_net [$input getNet]
    set output [$pad_net getFirstOutput]
    if {$output eq "NULL" || ![string match [$driver getName]_pad_* [[$output getInst] getName]]} {
        return 0
    }
    remove_buffers [list [[$output getInst] getName]]
    return 1
}

# Second pass on the legalized pads, whose wires the first pass could not
# see: pads come out while the mean is over the target by more than half a
# pad, and go in while it is under by as much.
proc hbu::latency::trim {driver pins target} {
    variable pad_step
    lassign [spread $pins] mean
    set removed 0
    while {$mean - $target > $pad_step / 2 && [unpad $driver]} {
        lassign [spread $pins] mean
        incr removed
    }
    set added 0
    if {$mean < $target - $pad_step / 2} {
        set added [pad $driver $pins $target]
    }
    return [list $removed $added]
}

hbu::latency::report tree

# The timer does not move a generated clock's latency when cells go in
# ahead of its source, so the ctl_clk gate is padded on its clock pin to
# the target less the gate and its tree.
set ctl_driver [[hbu::block] findInst clock_gate_ctl]
set hbu::latency::ctl_probe [get_pins [get_full_name [get_cells -of_objects \
    [lindex [get_property [get_clocks ctl_clk] sources] 0]]]/CLK]
lassign [hbu::latency::spread [hbu::latency::registers $ctl_driver]] ctl_mean
set hbu::latency::ctl_target [expr {$hbu::latency::ctl_flop \
    - ($ctl_mean - [hbu::latency::insertion $hbu::latency::ctl_probe])}]

# Bank ports first, by pads ahead of the root, which move every sink
set root [[hbu::block] findInst clock_root]
set bank_pins [lmap bank [hbu::banks] { get_pins [$bank getName]/core_clk }]
set count [hbu::latency::pad $root $bank_pins $hbu::latency::bank_port]
utl::info FLW 1042 [format "%-22s %2d pads for %.0f ps" clock_root $count $hbu::latency::bank_port]

proc hbu::latency::probes {driver} {
    if {[$driver getName] eq "clock_gate_ctl"} {
        variable ctl_probe
        variable ctl_target
        return [list $ctl_probe $ctl_target]
    }
    return [list [registers $driver] $hbu::latency::core_flop]
}

# Probes of the driver under a node's leaf buffer that needs the least
# delay, so that pads ahead of the leaf buffer serve all its drivers
proc hbu::latency::earliest {fan} {
    set best ""
    foreach iterm [[[$fan findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [probes [$iterm getInst]] pins target
        if {![llength $pins]} continue
        set need [expr {$target - [lindex [spread $pins] 0]}]
        if {$best eq "" || $need < [lindex $best 0]} {
            set best [list $need $pins $target]
        }
    }
    return [lrange $best 1 2]
}

proc hbu::latency::fans {} {
    set found {}
    foreach inst [[hbu::block] getInsts] {
        if {[string match clock_*_leaves [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

foreach fan [hbu::latency::fans] {
    lassign [hbu::latency::earliest $fan] pins target
    if {![llength $pins]} continue
    set count [hbu::latency::pad $fan $pins $target]
    utl::info FLW 1042 [format "%-22s %2d pads for %.0f ps" [$fan getName] $count $target]
}

foreach driver [hbu::latency::drivers] {
    lassign [hbu::latency::probes $driver] pins target
    if {![llength $pins]} continue
    set count [hbu::latency::pad $driver $pins $target]
    utl::info FLW 1042 [format "%-22s %2d pads for %.0f ps" [$driver getName] $count $target]
}
detailed_placement
estimate_parasitics -placement

lassign [hbu::latency::trim $root $bank_pins $hbu::latency::bank_port] removed added
utl::info FLW 1046 [format "%-22s %2d pads out, %2d in" clock_root $removed $added]
foreach fan [hbu::latency::fans] {
    lassign [hbu::latency::earliest $fan] pins target
    if {![llength $pins]} continue
    lassign [hbu::latency::trim $fan $pins $target] removed added
    utl::info FLW 1046 [format "%-22s %2d pads out, %2d in" [$fan getName] $removed $added]
}
foreach driver [hbu::latency::drivers] {
    lassign [hbu::latency::probes $driver] pins target
    if {![llength $pins]} continue
    lassign [hbu::latency::trim $driver $pins $target] removed added
    utl::info FLW 1046 [format "%-22s %2d pads out, %2d in" [$driver getName] $removed $added]
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The SDC is read again on the built tree, so that the port budgets count
# from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
hbu::latency::report padded

# The tree is fixed before the repair. Threshold swaps on its buffers moved
# the bank ports by 23 ps after they had been padded.
# The gates stay free, because the repair may buffer their enables.
lassign [hbu::latency::tree] tree_cells tree_nets
foreach inst $tree_cells {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}
utl::info FLW 1045 "[llength $tree_cells] tree cells and [llength $tree_nets] clock nets kept"

# Setup is repaired after global routing. Here it took over ten minutes
# at both corners for 2 ps on the worst path.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement -verbose

hbu::latency::report repaired
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
