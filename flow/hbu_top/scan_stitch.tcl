# ============================================================================
# scan_stitch.tcl  Top scan chains 0 to 3 by location
# ============================================================================
# Chains 4 to 35 run inside the banks, so only the top's own four chains are
# stitched here. SDFH has only QN, so every stage inverts.

source flow/lib/setup.tcl

namespace eval hbu::scan {
    variable chain_count 4
    variable strip_width 5.0
    variable ctl_gate    u_clkrst.u_ctl_gate.u_gate
    variable repeater    [dict create master BUFx4f_ASAP7_75t_L step 90.0]
}

set block [hbu::block]
set db    [ord::get_db]
set lockup [$db findMaster DLLx1_ASAP7_75t_R]

set hbu::scan::bank_boxes {}
foreach bank [hbu::banks] {
    set box [$bank getBBox]
    lappend hbu::scan::bank_boxes [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { hbu::microns $dbu }]
}

# ----------------------------------------------------------------------------
# Clock domain of a flop
# ----------------------------------------------------------------------------
# Follows the clock net back through the clock gates to the port
proc hbu::scan::clock_domain {flop} {
    variable ctl_gate
    set net [[$flop findITerm CLK] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set gate [$driver getInst]
        if {[$gate getName] eq $ctl_gate} {
            return ctl_clk
        }
        if {![string match ICG* [[$gate getMaster] getName]]} {
            utl::error FLW 1020 "clock of [$flop getName] passes [$gate getName]"
        }
        set net [[$gate findITerm CLK] getNet]
    }
    return core_clk
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Items are {x y inst}. Strips of the band by x, each strip cut at its own
# median y, so that both halves span the band's full length.
proc hbu::scan::halves {flops} {
    variable strip_width
    set width [hbu::dbu $strip_width]
    set strips [dict create]
    foreach item $flops {
        dict lappend strips [expr {[lindex $item 0] / $width}] $item
    }
    set lower {}
    set upper {}
    dict for {strip items} $strips {
        set items [lsort -integer -index 1 $items]
        set half [expr {[llength $items] / 2}]
        lappend lower {*}[lrange $items 0 [expr {$half - 1}]]
        lappend upper {*}[lrange $items $half end]
    }
    return [list $lower $upper]
}

# Flops swept strip by strip towards the west or the east, snaking up and
# down inside each strip
proc hbu::scan::sweep {flops direction} {
    variable strip_width
    set width [hbu::dbu $strip_width]
    set strips [dict create]
    foreach item $flops {
        dict lappend strips [expr {[lindex $item 0] / $width}] $item
    }
    set keys [lsort -integer [dict keys $strips]]
    if {$direction eq "west"} {
        set keys [lreverse $keys]
    }
    set order {}
    set up 1
    foreach key $keys {
        set strip [lsort -integer -index 1 [dict get $strips $key]]
        if {!$up} {
            set strip [lreverse $strip]
        }
        lappend order {*}[lmap item $strip { lindex $item 2 }]
        set up [expr {!$up}]
    }
    return $order
}

# ----------------------------------------------------------------------------
# Repeated wire between a pin and a point
# ----------------------------------------------------------------------------
# Path in microns from the south-edge pin at (x1 y1) to (x2 y2). A point
# below the spine is reached along the south edge strip, any other along
# the spine, and the last leg is vertical. Banks hold no repeater, so a leg
# across a bank runs unbuffered (at most one bank height, 82 um).
proc hbu::scan::route {x1 y1 x2 y2} {
    lassign [hbu::spine_span] spine_bottom spine_top
    if {$y2 < $spine_bottom} {
        return [list [list $x1 $y1] [list $x2 $y1] [list $x2 $y2]]
    }
    set spine_y [expr {($spine_bottom + $spine_top) / 2}]
    return [list [list $x1 $y1] [list $x1 $spine_y] [list $x2 $spine_y] [list $x2 $y2]]
}

proc hbu::scan::in_bank {x y} {
    variable bank_boxes
    foreach box $bank_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# Repeater sites every step along the path, the first at its start
proc hbu::scan::sites {path} {
    variable repeater
    set step [dict get $repeater step]
    set sites {}
    set travelled 0.0
    set next 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        while {$next <= $travelled + $length && $length > 0} {
            set fraction [expr {($next - $travelled) / $length}]
            set x [expr {$x1 + $fraction * ($x2 - $x1)}]
            set y [expr {$y1 + $fraction * ($y2 - $y1)}]
            if {![in_bank $x $y]} {
                lappend sites [list $x $y]
                set next [expr {$next + $step}]
            } else {
                set next [expr {$next + 1.0}]
            }
        }
        set travelled [expr {$travelled + $length}]
    }
    return $sites
}

# Repeaters from net source to net sink at the given sites. Returns the
# nets they drive.
proc hbu::scan::repeat {name source sink sites} {
    variable repeater
    set block [hbu::block]
    set master [[ord::get_db] findMaster [dict get $repeater master]]
    set driver $source
    set nets {}
    set index 0
    foreach site $sites {
        lassign $site x y
        set buffer [odb::dbInst_create $block $master "${name}_repeater_$index"]
        [$buffer findITerm A] connect $driver
        $buffer setLocation [hbu::dbu $x] [hbu::dbu $y]
        $buffer setPlacementStatus PLACED
        if {$index == [llength $sites] - 1} {
            set driver $sink
        } else {
            set driver [odb::dbNet_create $block "${name}_wire_$index"]
        }
        [$buffer findITerm Y] connect $driver
        lappend nets $driver
        incr index
    }
    return $nets
}

proc hbu::scan::pin_site {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [hbu::microns [$box xMin]] [expr {[hbu::microns [$box yMax]] + 1.0}]]
}

proc hbu::scan::inst_site {inst} {
    lassign [$inst getLocation] x y
    return [list [hbu::microns $x] [hbu::microns $y]]
}

# ----------------------------------------------------------------------------
# Bank chain ports
# ----------------------------------------------------------------------------
# The SDC's exceptions on chains 4 to 35 hold only while each such input
# reaches just its bank's scan_in pin and each output is driven just by its
# bank's scan_out pin, through buffers at most.
proc hbu::scan::buffered_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend loads {*}[buffered_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $loads
}

proc hbu::scan::buffered_driver {net} {
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        return [buffered_driver [[$inst findITerm A] getNet]]
    }
    return "[$inst getName]/[[$driver getMTerm] getName]"
}

proc hbu::scan::check_bank_ports {} {
    set block [hbu::block]
    for {set chain 4} {$chain < 36} {incr chain} {
        set bank [expr {$chain / 4 - 1}]
        set pin [expr {$chain % 4}]
        set loads [buffered_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        if {$loads ne [list "u_bank$bank/scan_in\[$pin\]"]} {
            utl::error FLW 1024 "scan_in\[$chain\] reaches {$loads}, not u_bank$bank/scan_in\[$pin\] alone"
        }
        set driver [buffered_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
        if {$driver ne "u_bank$bank/scan_out\[$pin\]"} {
            utl::error FLW 1025 "scan_out\[$chain\] is driven by {$driver}, not u_bank$bank/scan_out\[$pin\]"
        }
    }
}

# ----------------------------------------------------------------------------
# Scan flops by domain and location
# ----------------------------------------------------------------------------
set groups [dict create core_clk {} ctl_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend groups [hbu::scan::clock_domain $inst] [list $x $y $inst]
}
set ctl_flops  [dict get $groups ctl_clk]
set core_flops [lsort -integer -index 1 [dict get $groups core_clk]]
set total [expr {[llength $ctl_flops] + [llength $core_flops]}]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Chain c takes the c-th band of the core_clk flops by height, runs west
# along the lower half of its band and returns east along the upper half,
# so both its ends lie at the east end of the band, nearest the scan pins.
# Chain 0 takes the lowest band, and at its west end the ctl_clk flops
# beside the AXI pins, followed by one lockup latch back into core_clk.
# The reset synchronizers keep their asynchronous flops, which are not scan
# flops, so no chain holds or ends on one.
set orders {}
set taken 0
for {set chain 0} {$chain < $hbu::scan::chain_count} {incr chain} {
    set length [expr {($chain + 1) * $total / $hbu::scan::chain_count - $chain * $total / $hbu::scan::chain_count}]
    if {$chain == 0} {
        set length [expr {$length - [llength $ctl_flops]}]
    }
    lassign [hbu::scan::halves [lrange $core_flops $taken [expr {$taken + $length - 1}]]] lower upper
    incr taken $length

    set order [hbu::scan::sweep $lower west]
    if {$chain == 0} {
        lappend order {*}[hbu::scan::sweep $ctl_flops west]
    }
    lappend order {*}[hbu::scan::sweep $upper east]
    lappend orders $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set lockups 0
foreach order $orders chain {0 1 2 3} {
    set first [lindex $order 0]
    set last  [lindex $order end]
    if {[string match u_clkrst.u_*_sync.* [$last getName]]} {
        utl::error FLW 1026 "chain $chain would end on the synchronizer flop [$last getName]"
    }

    # Chain input from the pin to the first flop. A port buffer left
    # without loads is taken out.
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    set unused {}
    foreach iterm [$in_net getITerms] {
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output_net [$output getNet]
        if {$output_net eq "NULL" || ([llength [$output_net getITerms]] == 1 && ![llength [$output_net getBTerms]])} {
            lappend unused [list $inst $output_net]
        }
    }
    foreach entry $unused {
        lassign $entry inst output_net
        odb::dbInst_destroy $inst
        if {$output_net ne "NULL"} {
            odb::dbNet_destroy $output_net
        }
    }
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    set path [hbu::scan::route {*}[hbu::scan::pin_site $in_port] {*}[hbu::scan::inst_site $first]]
    set in_wires [hbu::scan::repeat "scan_in_$chain" $in_net $previous [hbu::scan::sites $path]]

    set domain ""
    foreach flop $order {
        set flop_domain [hbu::scan::clock_domain $flop]

        # Lockup latch, open while ctl_clk is low, so that core_clk captures
        # the bit half a cycle after the ctl_clk flop shifted it out. The
        # hand-over the other way needs none, because the ctl_clk flops are
        # clocked ahead of the core_clk flops.
        if {$domain eq "ctl_clk" && $flop_domain eq "core_clk"} {
            lassign [$last_flop getLocation] x y
            set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$lockups"]
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set latch_out [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_out
            set previous $latch_out
            incr lockups
            utl::info FLW 1021 "chain $chain: lockup [$latch getName] from $domain to $flop_domain"
        }
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        set domain $flop_domain
        set last_flop $flop
    }

    # Chain output from the last flop to the pin. The RTL ties the port low,
    # and that tie and its port buffer are cut off here.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set tie_net [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && ![llength [$tie_net getBTerms]]} {
                odb::dbNet_destroy $tie_net
            }
        } else {
            $driver disconnect
        }
    }
    set path [hbu::scan::route {*}[hbu::scan::pin_site $out_port] {*}[hbu::scan::inst_site $last]]
    set sites [linsert [lreverse [hbu::scan::sites $path]] 0 [hbu::scan::inst_site $last]]
    set out_wires [hbu::scan::repeat "scan_out_$chain" $previous $out_net $sites]

    # The port wires and their repeaters are dont_touch, so that no later
    # repair removes or resizes them: a bare wire of this length misses the
    # port budget by several hundred ps. The wires are long enough that hold
    # needs no buffer on them either.
    foreach net [concat $in_net $in_wires $out_wires] {
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }

    lassign [hbu::scan::inst_site $first] first_x first_y
    lassign [hbu::scan::inst_site $last] last_x last_y
    utl::info FLW 1022 [format "chain %d: %d flops, first at (%.1f %.1f), last at (%.1f %.1f), %d and %d port repeaters" \
        $chain [llength $order] $first_x $first_y $last_x $last_y [llength $in_wires] [llength $out_wires]]
}

# ----------------------------------------------------------------------------
# Constant drivers left without loads
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}
global_connect
utl::info FLW 1023 "$lockups lockup latches"

hbu::scan::check_bank_ports
