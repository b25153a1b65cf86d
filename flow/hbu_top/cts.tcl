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
                set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
                set output_net [[$inst findITerm $output] getNet]
                if {$output_net ne "NULL"} {
                    lappend queue $output_net
                }
            } else {
                lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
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
    foreach driver [drivers] {
        set pins [registers $driver]
        if {![llength $pins]} continue
        lassign [spread $pins] mean least greatest
        utl::info FLW 1041 [format "%-8s %-22s %5d registers %.1f (%.1f to %.1f) ps" \
            $label [$driver getName] [llength $pins] $mean $least $greatest]
    }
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
# Pads go in front of a driver until the mean insertion of its sinks is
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
        insert_buffer -buffer_cell $pad_cell -net [[$input getNet] getName] \
            -load_pins [list [$driver getName]/A] \
            -location [list [hbu::microns $x] [hbu::microns $y]] \
            -buffer_name [$driver getName]_pad_$count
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

hbu::latency::report tree

# Bank ports first, by pads ahead of the root, which move every sink
set root [[hbu::block] findInst clock_root]
set bank_pins [lmap bank [hbu::banks] { get_pins [$bank getName]/core_clk }]
set count [hbu::latency::pad $root $bank_pins $hbu::latency::bank_port]
utl::info FLW 1042 [format "%-22s %2d pads for %.0f ps" clock_root $count $hbu::latency::bank_port]

set ctl_gate [[hbu::block] findInst u_clkrst.u_ctl_gate.u_gate]
foreach driver [hbu::latency::drivers] {
    set pins [hbu::latency::registers $driver]
    if {![llength $pins]} continue
    set target $hbu::latency::core_flop
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] eq $ctl_gate} {
            set target $hbu::latency::ctl_flop
        }
    }
    set count [hbu::latency::pad $driver $pins $target]
    utl::info FLW 1042 [format "%-22s %2d pads for %.0f ps" [$driver getName] $count $target]
}
detailed_placement
hbu::latency::report padded

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The SDC is read again on the built tree, so that the port budgets count
# from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
# Setup is repaired on the worst path only here. Most misses after the tree
# come from the spread inside the gated branches, which the tree has to fix.
repair_timing -setup -repair_tns 0 -max_passes 5
repair_timing -hold -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

hbu::latency::report repaired
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
