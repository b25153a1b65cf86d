# ============================================================================
# port_buffers.tcl  A buffer on every output port that logic drives directly
# ============================================================================
# Every digital port of the unit has a buffer between it and the logic
# (sign-off's electrical check). The readback port stage
# (readback_ports.tcl) makes each readback port gate, a NOR2, drive its pin
# directly, so that the output path is the gate and the pin alone; the
# sign-off of layout fdr-1 then found 257 ports, rb_valid and rb_data, with
# no buffer between pin and logic. Here, on the routed database, each output
# port whose driver is not a buffer gets one between driver and pin,
# placed beside the driver; only the new cells move, and only the nets at
# them are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

set result_db $::env(RESULTS_DIR)/5_4_port_buffers.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

set buffer_master_name BUFx4f_ASAP7_75t_SL
set buffer_master [$db findMaster $buffer_master_name]
if {$buffer_master eq "NULL"} {
    utl::error FLW 1301 "no master $buffer_master_name"
}

proc plain {name} { return [string map {\\ {}} $name] }

proc driver_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    return $drivers
}

# Instance and terminal names on a net
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# ----------------------------------------------------------------------------
# Ports without a buffer
# ----------------------------------------------------------------------------
# An output port fails when the cell that drives its net is neither a
# buffer nor a tie cell (the constant responses s_axil_bresp[0] and
# s_axil_rresp[0] leave from tie cells, which sign-off passes). An input
# port whose net meets a cell other than a buffer is reported only;
# sign-off's check of the layout fdr-1 found none.
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set dir [$bterm getIoType]
    if {$dir eq "OUTPUT"} {
        set drivers [driver_of $net]
        if {[llength $drivers] != 1} {
            utl::error FLW 1302 "output port [$bterm getName] has [llength $drivers] cell drivers"
        }
        set master [[[lindex $drivers 0] getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match TIE* [$master getName]]} {
            lappend unbuffered $bterm
        }
    } elseif {$dir eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                utl::warn FLW 1303 "input port [$bterm getName] meets [plain [[$iterm getInst] getName]] with no buffer"
            }
        }
    }
}
utl::info FLW 1304 "[llength $unbuffered] output ports driven by logic without a buffer"
if {![llength $unbuffered]} {
    utl::info FLW 1305 "nothing to do; the routed database is written unchanged"
    log_cmd write_db $result_db
    return
}

# Every cell's location and every net's pins, to find what changed
set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
}
set old_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set old_pins [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
# Each buffer takes over the port net, and the driver drives the buffer
# through a new net. The driver and the port net may be dont-touch from the
# readback port stage, which keeps the repairs off them, so the flag is
# lifted for the edit and set again after it.
set new_insts {}
set index 0
foreach bterm $unbuffered {
    set net    [$bterm getNet]
    set driver [lindex [driver_of $net] 0]
    set gate   [$driver getInst]
    set gate_kept [$gate isDoNotTouch]
    set net_kept  [$net isDoNotTouch]
    $gate setDoNotTouch 0
    $net setDoNotTouch 0

    set name  port_buffer_$index
    set inner [odb::dbNet_create $block ${name}_in]
    set buf   [odb::dbInst_create $block $buffer_master $name]
    if {$inner eq "NULL" || $buf eq "NULL"} {
        utl::error FLW 1306 "could not create $name for port [$bterm getName]"
    }
    $driver disconnect
    $driver connect $inner
    [$buf findITerm A] connect $inner
    [$buf findITerm Y] connect $net
    if {[[$driver getNet] getName] ne [$inner getName] || [[[$buf findITerm Y] getNet] getName] ne [$net getName]} {
        utl::error FLW 1307 "port [$bterm getName]: the buffer was not connected"
    }
    $buf setLocation {*}[$gate getLocation]
    $buf setOrient [$gate getOrient]
    $buf setPlacementStatus PLACED
    lappend new_insts $buf

    $gate setDoNotTouch $gate_kept
    $net setDoNotTouch $net_kept
    incr index
}
utl::info FLW 1308 "$index port buffers ($buffer_master_name) added"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Every other cell is locked, so that the legalizer moves only the buffers.
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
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

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved} {
    utl::error FLW 1309 "$moved cells other than the new buffers moved"
}
set worst 0.0
foreach bterm $unbuffered {
    set net [$bterm getNet]
    set buf [lindex [driver_of $net] 0]
    set gate [lindex [driver_of [[[$buf getInst] findITerm A] getNet]] 0]
    set a [[$buf getInst] getBBox]
    set b [[$gate getInst] getBBox]
    set d [expr {(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($units)}]
    set worst [expr {max($worst, $d)}]
}
utl::info FLW 1310 [format "port buffers placed within %.1f um of their drivers" $worst]

# Supplies: global connection skips dont-touch cells, so the flag is lifted
# for the moment.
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

set global_route_args {}
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
    set global_route_args $::env(GLOBAL_ROUTE_ARGS)
}
log_cmd global_route -end_incremental {*}$global_route_args

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# The nets whose pins changed, and every net whose guide on M1 to M3 comes
# within half a micron of a new buffer, since the router keeps an old wire
# that crosses a new cell's pins and leaves the short.
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set margin [expr {$units / 2}]
set areas {}
foreach inst $new_insts {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
# The buffers stand in a small part of the die, so a net is tested against
# their joint box first.
set jx1 [tcl::mathfunc::min {*}[lmap a $areas {lindex $a 0}]]
set jy1 [tcl::mathfunc::min {*}[lmap a $areas {lindex $a 1}]]
set jx2 [tcl::mathfunc::max {*}[lmap a $areas {lindex $a 2}]]
set jy2 [tcl::mathfunc::max {*}[lmap a $areas {lindex $a 3}]]
set near 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set found 0
    foreach guide [$net getGuides] {
        if {$found || [[$guide getLayer] getRoutingLevel] > 3} continue
        set box [$guide getBox]
        if {[$box xMax] < $jx1 || [$box xMin] > $jx2 || [$box yMax] < $jy1 || [$box yMin] > $jy2} continue
        foreach area $areas {
            lassign $area x1 y1 x2 y2
            if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
                set found 1
                break
            }
        }
    }
    if {$found} {
        dict set touched [$net getName] $net
        incr near
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 1311 "[dict size $touched] nets routed again, $near of them near the new buffers"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The router keeps every other wire, with the flow's arguments and its
# limit of passes.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_4_port_buffers_drc.rpt
log_cmd detailed_route -output_drc $drc_report -verbose 1 {*}$route_args

if {![design_is_routed]} {
    utl::error FLW 1312 "nets left unrouted after the port buffers"
}
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
}
set antenna_nets [check_antennas]
utl::info FLW 1313 "$markers routing violations and $antenna_nets antenna nets after the port buffers"

# ----------------------------------------------------------------------------
# Fill, supplies and result
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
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
check_placement -verbose
log_cmd write_db $result_db
