# ============================================================================
# scan_enable.tcl  Buffer tree on the scan enable
# ============================================================================
# Both modes hold scan_en by case analysis, so the resizer never buffers its
# 8,200 loads. The tree is built here from the placement: leaf buffers over
# small clusters of sinks, branch buffers over clusters of leaves, tap
# buffers over clusters of branches, and a trunk of repeaters along the
# spine from the pin at the east end.

source flow/lib/setup.tcl

namespace eval hbu::scan_enable {
    variable leaf   [dict create master BUFx4f_ASAP7_75t_R size 24 span 40.0]
    variable branch [dict create master BUFx8_ASAP7_75t_R size 12 span 150.0]
    variable tap    [dict create master BUFx12f_ASAP7_75t_R size 6 span 150.0]
    variable trunk  [dict create master BUFx12f_ASAP7_75t_R step 100.0]
}

set block [hbu::block]
set port  [$block findBTerm scan_en]
set root  [$port getNet]

# ----------------------------------------------------------------------------
# Clustering
# ----------------------------------------------------------------------------
# Items are {x y iterm} in database units. Halves the longer side at the
# median until every cluster has at most size items within span microns.
proc hbu::scan_enable::clusters {items size span} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($width, $height) <= [hbu::dbu $span]} {
        return [list $items]
    }
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [clusters [lrange $sorted $half end] $size $span]]
}

# One buffer per cluster at its centre, driving the cluster's pins. Returns
# the buffers' inputs as items for the next level. Buffers and nets get
# names of their own, because Verilog and SPEF readers share one name space
# for both.
proc hbu::scan_enable::drive {items level stage} {
    set block [hbu::block]
    set master [[ord::get_db] findMaster [dict get $level master]]
    set inputs {}
    set index 0
    foreach cluster [clusters $items [dict get $level size] [dict get $level span]] {
        set xs [lmap item $cluster { lindex $item 0 }]
        set ys [lmap item $cluster { lindex $item 1 }]
        set x [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
        set y [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]

        set buffer [odb::dbInst_create $block $master "scan_enable_${stage}_buffer_$index"]
        set net [odb::dbNet_create $block "scan_enable_${stage}_$index"]
        foreach item $cluster {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend inputs [list $x $y [$buffer findITerm A]]
        incr index
    }
    return $inputs
}

# ----------------------------------------------------------------------------
# Leaves and branches
# ----------------------------------------------------------------------------
set sinks {}
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $x $y $iterm]
}
set sink_count [llength $sinks]
set leaves [hbu::scan_enable::drive $sinks $hbu::scan_enable::leaf leaf]
set branches [hbu::scan_enable::drive $leaves $hbu::scan_enable::branch branch]
set taps [hbu::scan_enable::drive $branches $hbu::scan_enable::tap tap]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A repeater above the pin, then one every step westwards along the spine.
# Each tap hangs on the segment of the nearest repeater on the spine.
lassign [hbu::spine_span] spine_bottom spine_top
set spine_y [hbu::dbu [expr {($spine_bottom + $spine_top) / 2}]]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set step [hbu::dbu [dict get $hbu::scan_enable::trunk step]]
set master [[ord::get_db] findMaster [dict get $hbu::scan_enable::trunk master]]

set nodes {}
set x [$pin_box xMin]
set y [expr {[$pin_box yMax] + [hbu::dbu 1.0]}]
set driver $root
for {set index 0} {$x > 0} {incr index} {
    set repeater [odb::dbInst_create $block $master "scan_enable_trunk_repeater_$index"]
    set net [odb::dbNet_create $block "scan_enable_trunk_$index"]
    [$repeater findITerm A] connect $driver
    [$repeater findITerm Y] connect $net
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    lappend nodes [list $x $net]
    set driver $net
    if {$index > 0} {
        set x [expr {$x - $step}]
    }
    set y $spine_y
}

foreach item $taps {
    lassign $item x y iterm
    set nearest [lindex [lsort -integer -index 0 [lmap node [lrange $nodes 1 end] {
        list [expr {abs([lindex $node 0] - $x)}] [lindex $node 1]
    }]] 0 1]
    $iterm disconnect
    $iterm connect $nearest
}

utl::info FLW 1030 [format "scan_en: %d sinks, %d leaf, %d branch and %d tap buffers, %d repeaters" \
    $sink_count [llength $leaves] [llength $branches] [llength $taps] [llength $nodes]]

# ----------------------------------------------------------------------------
# Test mode wire
# ----------------------------------------------------------------------------
# scan_mode is held in both modes as well, and runs from its pin at the east
# end to the reset synchronizers at the west end. It gets repeaters along
# the south edge, dont_touch like the scan chain ports, from the procedures
# of scan_stitch.tcl, which runs first.
set port [$block findBTerm scan_mode]
set root [$port getNet]
set loads [lmap iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]
set xs [lmap iterm $loads { hbu::microns [lindex [[$iterm getInst] getLocation] 0] }]
set ys [lmap iterm $loads { hbu::microns [lindex [[$iterm getInst] getLocation] 1] }]
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

set net [odb::dbNet_create $block scan_mode_wire]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
set path [hbu::scan::route {*}[hbu::scan::pin_site $port] $x $y]
set wires [hbu::scan::repeat scan_mode $root $net [hbu::scan::sites $path]]
foreach wire [concat $root $wires] {
    $wire setDoNotTouch 1
    foreach iterm [$wire getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
utl::info FLW 1031 [format "scan_mode: %d loads around (%.1f %.1f), %d repeaters" \
    [llength $loads] $x $y [llength $wires]]
