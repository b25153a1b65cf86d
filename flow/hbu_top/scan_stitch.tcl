# ============================================================================
# scan_stitch.tcl  Top scan chains 0 to 3 by location
# ============================================================================
# Chains 4 to 35 run inside the banks, so only the top's own four chains are
# stitched here. The ctl_clk flops lead chain 0 and hand over to core_clk
# through one lockup latch. SDFH has only QN, so every stage inverts.

source flow/lib/setup.tcl

namespace eval hbu::scan {
    variable chain_count 4
    variable strip_size  40
    variable ctl_gate    u_clkrst.u_ctl_gate.u_gate
}

set block [hbu::block]
set db    [ord::get_db]
set lockup      [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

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

# Flops of one group snaking up and down through strips of a column
proc hbu::scan::snake {flops} {
    variable strip_size
    set order {}
    set up 1
    set flops [lsort -integer -index 0 $flops]
    for {set start 0} {$start < [llength $flops]} {incr start $strip_size} {
        set strip [lsort -integer -index 1 [lrange $flops $start [expr {$start + $strip_size - 1}]]]
        if {!$up} {
            set strip [lreverse $strip]
        }
        lappend order {*}[lmap entry $strip { lindex $entry 2 }]
        set up [expr {!$up}]
    }
    return $order
}

proc hbu::scan::add_cell {master name x y} {
    set inst [odb::dbInst_create [hbu::block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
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
set core_flops [lsort -integer -index 0 [dict get $groups core_clk]]
set total [expr {[llength $ctl_flops] + [llength $core_flops]}]

# Chain 0 takes the ctl_clk flops, at the west end beside the AXI pins, and
# the westmost core_clk flops; the other chains cut the rest from west to
# east into equal lengths.
set orders {}
set taken 0
for {set chain 0} {$chain < $hbu::scan::chain_count} {incr chain} {
    set length [expr {($chain + 1) * $total / $hbu::scan::chain_count - $chain * $total / $hbu::scan::chain_count}]
    set order {}
    if {$chain == 0} {
        set order [hbu::scan::snake $ctl_flops]
        set length [expr {$length - [llength $ctl_flops]}]
    }
    lappend order {*}[hbu::scan::snake [lrange $core_flops $taken [expr {$taken + $length - 1}]]]
    incr taken $length
    lappend orders $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set lockups 0
foreach order $orders chain {0 1 2 3} {
    # Chain input through its port buffer, or a new one beside the pin
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    set box [[lindex [$in_port getBPins] 0] getBBox]
    set buffer [hbu::scan::add_cell $port_buffer "scan_in_buffer_$chain" [$box xMin] [expr {[$box yMax] + 270}]]
    [$buffer findITerm A] connect [$in_port getNet]
    [$buffer findITerm Y] connect $previous

    set domain ""
    foreach flop $order {
        set flop_domain [hbu::scan::clock_domain $flop]

        # Lockup latch, open while the launching clock is low, so that the
        # next domain captures the bit half a cycle after it was shifted out
        if {$domain ne "" && $flop_domain ne $domain} {
            lassign [$last getLocation] x y
            set latch [hbu::scan::add_cell $lockup "scan_lockup_${chain}_$lockups" $x $y]
            set latch_out [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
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
        set last $flop
    }

    # Chain output through the port buffer. The RTL ties the port low, and
    # that tie is cut off here.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set box [[lindex [$out_port getBPins] 0] getBBox]
        set buffer [hbu::scan::add_cell $port_buffer "scan_out_buffer_$chain" [$box xMin] [expr {[$box yMax] + 270}]]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
    }
    utl::info FLW 1022 "chain $chain: [llength $order] flops"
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
