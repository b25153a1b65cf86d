# ============================================================================
# readback_ports.tcl  Readback port gates beside their pins
# ============================================================================

# Each readback port leaves through a gate that holds it low while the
# readback copy of the core reset is set. Placement puts the gates beside
# their registers in the spine, up to 230 um from the pins, so the copy's
# tree and a long wire to the pin lay on every readback output path. Here,
# after the clock tree, the gates move to the pins, with repeaters from
# their registers and a tree of the copy's own in the column. No function
# or register changes, and each gate is traced first, so that the stage
# stops unless it computes its register AND NOT the copy.

source $::env(SCRIPTS_DIR)/load.tcl

load_design 4_cts.odb 4_cts.sdc
set result_db $::env(RESULTS_DIR)/4_2_readback_ports.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set gate_master    NOR2x2_ASAP7_75t_SL
set repeat_master  BUFx6f_ASAP7_75t_SL
set tree_master    BUFx12f_ASAP7_75t_SL
set invert_master  INVx8_ASAP7_75t_SL
# Longest wire between two repeaters of a data chain, in um
# On global-route parasitics of run rbp-1, 70 um spans of a BUFx6f took 115
# to 155 ps each and the readback outputs missed by up to 202.9 ps at SS
# before the repairs; with 35 um spans the same route missed by 57.2 ps at
# two ports.
set repeat_span    35.0
# The centre column between the south banks, where the pins lie: the gates
# stand in its bottom rows, at their pins' x, inside these bounds (um)
set column_x_min   396.0
set column_x_max   435.0
set gate_y         0.6
# Leaves of the copy's tree in the column, each driving the gates nearest it
set tree_leaves    4
set tree_leaf_y    6.0
set tree_root_y    45.0

set copy_name  {readback_rst$_DFFE_PP_}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc um {value} { return [expr {double($value) / $::units}] }
proc dbu {value} { return [expr {int(round($value * $::units))}] }
proc plain {name} { return [string map {\\ {}} $name] }

proc master {name} {
    set m [$::db findMaster $name]
    if {$m eq "NULL"} {
        utl::error FLW 1201 "no master $name"
    }
    return $m
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Back from an input pin through buffers and inverters to the first other
# cell: its output pin, the number of inversions and the cells passed
proc trace_source {iterm} {
    set net [$iterm getNet]
    set inversions 0
    set passed {}
    while {1} {
        if {$net eq "NULL"} {
            utl::error FLW 1202 "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] traces to an open net"
        }
        set drv [driver_of $net]
        if {$drv eq ""} {
            utl::error FLW 1203 "net [plain [$net getName]] has no cell driver"
        }
        set inst [$drv getInst]
        set m [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $m]} {
            lappend passed $inst
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $m]} {
            lappend passed $inst
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            return [list $drv $inversions $passed]
        }
    }
}

set new_count 0
proc new_inst {master_name name x y} {
    set inst [odb::dbInst_create $::block [master $master_name] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1204 "could not create $name"
    }
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    incr ::new_count
    lappend ::new_insts $inst
    dict set ::new_names $name 1
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        utl::error FLW 1205 "could not create net $name"
    }
    $net setSigType SIGNAL
    return $net
}

# A chain of buffers from net `from` to the input pin `to`, along the
# L-shaped path from (x1, y1) to (x2, y2): the first buffer beside the
# source, then one every repeat_span um at most.
proc repeat_chain {prefix from to x1 y1 x2 y2} {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set extra  [expr {int(floor($length / $::repeat_span))}]
    set points [list [list $x1 $y1]]
    for {set k 1} {$k <= $extra} {incr k} {
        set along [expr {$length * $k / ($extra + 1.0)}]
        set horizontal [expr {abs($x2 - $x1)}]
        if {$along <= $horizontal} {
            set sign [expr {$x2 >= $x1 ? 1 : -1}]
            lappend points [list [expr {$x1 + $sign * $along}] $y1]
        } else {
            set sign [expr {$y2 >= $y1 ? 1 : -1}]
            lappend points [list $x2 [expr {$y1 + $sign * ($along - $horizontal)}]]
        }
    }
    set net $from
    set k 0
    foreach point $points {
        lassign $point x y
        set buf [new_inst $::repeat_master ${prefix}_rep$k $x $y]
        [$buf findITerm A] connect $net
        set net [new_net ${prefix}_rep${k}_net]
        [$buf findITerm Y] connect $net
        incr k
    }
    $to connect $net
    return [llength $points]
}

# ----------------------------------------------------------------------------
# Readback output slack at placement
# ----------------------------------------------------------------------------
proc report_ports {when} {
    estimate_parasitics -placement
    foreach scene [sta::scenes] {
        set paths [find_timing_paths -to [get_ports {rb_valid rb_data[*]}] -path_delay max \
            -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] != 257} {
            utl::error FLW 1222 "[llength $paths] timing paths to the 257 readback ports"
        }
        set failing 0
        foreach path $paths {
            if {[get_property $path slack] < 0} {
                incr failing
            }
        }
        set worst [lindex $paths 0]
        utl::info FLW 1223 [format "%s, %s: readback output slack %.1f ps at %s, %d of 257 ports failing" \
            $when $scene [get_property $worst slack] [get_full_name [get_property $worst endpoint]] $failing]
    }
}
report_ports before

# ----------------------------------------------------------------------------
# The port gates
# ----------------------------------------------------------------------------
set copy [$block findInst $copy_name]
if {$copy eq "NULL"} {
    utl::error FLW 1206 "no readback copy $copy_name"
}
set copy_qn [[$copy findITerm QN] getNet]

set ports {}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend ports [list "rb_data\[$bit\]" "u_readback.out_data_q\[$bit\]\$_SDFF_PP0_" d$bit]
}
lappend ports [list rb_valid {u_readback.out_valid_q$_SDFF_PP0_} valid]

set new_insts {}
set new_names [dict create]
set old_nets  {}
set gates     {}
foreach port $ports {
    lassign $port port_name register_name tag
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        utl::error FLW 1207 "no port $port_name"
    }
    set port_net [$bterm getNet]
    set pin_box  [$bterm getBBox]
    set pin_x    [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

    # From the pin back through buffers to the gate; each net passed has
    # the next buffer as its only load
    set chain {}
    set net $port_net
    while {1} {
        set drv [driver_of $net]
        if {$drv eq ""} {
            utl::error FLW 1208 "$port_name: net [plain [$net getName]] has no cell driver"
        }
        set inst [$drv getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set input_net [[$inst findITerm A] getNet]
        if {[llength [loads_of $input_net]] != 1 || [llength [$input_net getBTerms]]} {
            utl::error FLW 1209 "$port_name: buffer [plain [$inst getName]] shares its input net"
        }
        lappend chain $inst
        set net $input_net
    }
    set gate [$drv getInst]
    set gate_kind [regsub {_ASAP7.*$} [[$gate getMaster] getName] {}]
    if {![regexp {^(NOR2|AND2)x} $gate_kind]} {
        utl::error FLW 1210 "$port_name: gate [plain [$gate getName]] is a $gate_kind"
    }

    # The gate's function from the inversions on each input: with QN
    # sources, NOR2 needs the data register's QN as it is and the copy's
    # inverted once; AND2 the reverse
    set data_pin ""
    set rst_pin  ""
    foreach pin_name {A B} {
        set iterm [$gate findITerm $pin_name]
        lassign [trace_source $iterm] source inversions passed
        set source_name [plain [[$source getInst] getName]]
        if {[[$source getMTerm] getName] ne "QN"} {
            utl::error FLW 1211 "$port_name: gate input $pin_name comes from [$source getInst] pin [[$source getMTerm] getName]"
        }
        if {$source_name eq [plain $register_name]} {
            set data_pin $iterm
            set data_inv $inversions
            set data_source $source
        } elseif {$source_name eq [plain $copy_name]} {
            set rst_pin $iterm
            set rst_inv $inversions
        } else {
            utl::error FLW 1212 "$port_name: gate input $pin_name comes from $source_name"
        }
    }
    if {$data_pin eq "" || $rst_pin eq ""} {
        utl::error FLW 1213 "$port_name: gate inputs are not the register and the copy"
    }
    set nor [string match NOR* $gate_kind]
    set wanted_data [expr {$nor ? 0 : 1}]
    set wanted_rst  [expr {$nor ? 1 : 0}]
    if {($data_inv % 2) != $wanted_data || ($rst_inv % 2) != $wanted_rst} {
        utl::error FLW 1214 "$port_name: $gate_kind with $data_inv and $rst_inv inversions is not register AND NOT copy"
    }

    # Rewire: the gate, now a NOR2, drives the port net itself
    foreach iterm [list [$gate findITerm Y] $data_pin $rst_pin] {
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    foreach inst $chain {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend old_nets [[$iterm getNet] getName]
                $iterm disconnect
            }
        }
    }
    foreach inst $chain {
        odb::dbInst_destroy $inst
    }
    $gate swapMaster [master $gate_master]
    [$gate findITerm Y] connect $port_net

    set gx [expr {min(max($pin_x, $column_x_min), $column_x_max)}]
    $gate setLocation [dbu $gx] [dbu $gate_y]
    $gate setPlacementStatus PLACED
    lappend new_insts $gate
    dict set new_names [$gate getName] 1

    # Data: the register's QN through repeaters to pin A
    lassign [centre [$data_source getInst]] rx ry
    set repeaters [repeat_chain rbp_$tag [$data_source getNet] [$gate findITerm A] $rx $ry $gx $gate_y]
    lappend gates [list $gate $gx $port_name $repeaters]
}
utl::info FLW 1215 "[llength $gates] port gates moved beside their pins"

# ----------------------------------------------------------------------------
# The copy's tree in the column
# ----------------------------------------------------------------------------
# The copy's QN, inverted once beside the copy, runs as one repeated trunk
# to a root in the column, which drives one leaf buffer for each group of
# gates taken in order of x.
lassign [centre $copy] cx cy
set gate_xs [lsort -real [lmap g $gates {lindex $g 1}]]
set root_x [expr {([lindex $gate_xs 0] + [lindex $gate_xs end]) / 2.0}]

set invert [new_inst $invert_master rbp_rst_invert $cx $cy]
[$invert findITerm A] connect $copy_qn
set trunk [new_net rbp_rst_trunk0]
[$invert findITerm Y] connect $trunk

set length [expr {abs($root_x - $cx) + abs($tree_root_y - $cy)}]
set steps  [expr {int(floor($length / $repeat_span))}]
for {set k 1} {$k <= $steps + 1} {incr k} {
    set along [expr {$length * $k / ($steps + 1.0)}]
    set horizontal [expr {abs($root_x - $cx)}]
    if {$along <= $horizontal} {
        set x [expr {$cx + ($root_x >= $cx ? 1 : -1) * $along}]
        set y $cy
    } else {
        set x $root_x
        set y [expr {$cy + ($tree_root_y >= $cy ? 1 : -1) * ($along - $horizontal)}]
    }
    set buf [new_inst $tree_master rbp_rst_trunk_buf$k $x $y]
    [$buf findITerm A] connect $trunk
    set trunk [new_net rbp_rst_trunk$k]
    [$buf findITerm Y] connect $trunk
}

set sorted [lsort -real -index 1 $gates]
set per_leaf [expr {int(ceil([llength $sorted] / double($tree_leaves)))}]
for {set leaf 0} {$leaf < $tree_leaves} {incr leaf} {
    set group [lrange $sorted [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
    if {![llength $group]} continue
    set xs [lmap g $group {lindex $g 1}]
    set lx [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set buf [new_inst $tree_master rbp_rst_leaf$leaf $lx $tree_leaf_y]
    [$buf findITerm A] connect $trunk
    set net [new_net rbp_rst_leaf${leaf}_net]
    [$buf findITerm Y] connect $net
    foreach g $group {
        [[lindex $g 0] findITerm B] connect $net
    }
}

# ----------------------------------------------------------------------------
# Buffers left without loads
# ----------------------------------------------------------------------------
# Starting from the nets the gates and chains were taken off, a buffer or
# inverter whose output drives nothing is removed, and so on up its input.
set removed 0
set queue $old_nets
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [loads_of $net]] || [llength [$net getBTerms]]} continue
    set drv [driver_of $net]
    if {$drv ne ""} {
        set inst [$drv getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            utl::error FLW 1216 "net [plain [$net getName]] lost its loads but is driven by [plain [$inst getName]]"
        }
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed
        if {$input_net ne "NULL"} {
            lappend queue [$input_net getName]
        }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
utl::info FLW 1217 "$new_count cells added, $removed buffers removed"

# ----------------------------------------------------------------------------
# Placement of the new and moved cells
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set placement_args {}
if {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS]} {
    set placement_args $::env(DETAIL_PLACEMENT_ARGS)
}
log_cmd detailed_placement {*}$placement_args
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set worst 0.0
foreach g $gates {
    lassign [centre [lindex $g 0]] x y
    set worst [expr {max($worst, abs($x - [lindex $g 1]) + abs($y - $gate_y))}]
}
utl::info FLW 1218 [format "port gates placed within %.1f um of their targets" $worst]

report_ports after

# ----------------------------------------------------------------------------
# Supplies and result
# ----------------------------------------------------------------------------
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
log_cmd write_db $result_db
