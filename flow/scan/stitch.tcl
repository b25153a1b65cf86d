# ============================================================================
# stitch.tcl  Scan chains by location after global placement
# ============================================================================
# The scan flops are cut into as many chains as there are scan_in ports,
# by column from west to east, and each chain snakes up and down through
# strips of its column. SDFH has only QN, so every stage inverts the data.

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {!$chain_count} {
    utl::error FLW 950 "no scan_in ports"
}

# Port buffer beside the port's pin, from net source to net sink
proc scan_port_buffer {block bterm name source sink} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $sink
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# ----------------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set strip_size 40

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set column [lrange $flops $first $last]

    set order {}
    set up 1
    for {set start 0} {$start < [llength $column]} {incr start $strip_size} {
        set strip [lsort -integer -index 1 [lrange $column $start [expr {$start + $strip_size - 1}]]]
        if {!$up} {
            set strip [lreverse $strip]
        }
        lappend order {*}[lmap entry $strip { lindex $entry 2 }]
        set up [expr {!$up}]
    }

    # Chain input
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    scan_port_buffer $block $in_port "scan_in_buffer_$chain" [$in_port getNet] $previous

    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # Chain output, through the port buffer when there is one. The RTL
    # drives the port with a constant, which is cut off here.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        scan_port_buffer $block $out_port "scan_out_buffer_$chain" $previous $out_net
    }

    utl::info FLW 952 "chain $chain: [llength $order] flops"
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
