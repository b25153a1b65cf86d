# ============================================================================
# route_eco.tcl  Repairs and routing on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

if {![env_var_equals CORNERS "slow fast"]} {
    utl::error FLW 1060 "the stage needs CORNERS = slow fast"
}

set stage     5_4_route_eco
set routed_db $::env(RESULTS_DIR)/5_route.odb
set eco_db    $::env(RESULTS_DIR)/$stage.odb
set spef      $::env(RESULTS_DIR)/$stage.spef
set next_file $::env(RESULTS_DIR)/$stage.next

# Rounds
# The make rule runs the stage again on its own result while this file
# asks for it. A round repairs on the extraction of the route before it,
# but the nets it adds or moves are estimated from placement, and on the
# crowded crossing of the spine and the centre column they come out of the
# router several times longer than their pins' box. The next round
# repairs them on their extracted wires. On the route of run sel-1 the
# rounds took setup at SS from -601.0 to -367.3 ps (first, run sel-1e) and
# to -314.6 ps (second, run sel-1e2, the stage run again by hand); a third
# (run sel-1e3) left -349.7 ps and a route stalled at 1,180 violations
# after 60 passes, so two rounds are the limit. Another round is asked for
# while the last one gained at least 5 ps of worst setup slack at SS or 5%
# of its total.
set eco_rounds_max  2
set eco_gain_ps     5.0
set eco_gain_share  0.05
set eco_round 1
if {[env_var_exists_and_non_empty ECO_ROUND]} {
    set eco_round $::env(ECO_ROUND)
}
utl::info FLW 1076 "repair round $eco_round of at most $eco_rounds_max"
file delete -force $next_file

proc eco_timing {label} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set figures [list \
        [expr {1e12 * [sta::worst_slack_scene $slow max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}] \
        [expr {1e12 * [sta::worst_slack_scene $fast min]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]]
    utl::info FLW 1061 [format "%-9s setup SS %8.1f ps, TNS %10.1f ps   hold FF %7.1f ps, TNS %9.1f ps" $label {*}$figures]
    utl::info FLW 1062 [format "%-9s %d slew and %d capacitance violations" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return $figures
}

# Shares of the level's own standard cells, counted as the unit figures
# count them: hold repair buffers (hold<N>) by area, SLVT cells by number
proc eco_cell_shares {label} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set cells 0
    set slvt  0
    set area  0.0
    set hold  0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} continue
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        incr cells
        set area [expr {$area + $cell_area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            set hold [expr {$hold + $cell_area}]
        }
    }
    set hold_share [expr {100.0 * $hold / $area}]
    set slvt_share [expr {100.0 * $slvt / $cells}]
    utl::info FLW 1063 [format "%-9s hold buffers %.1f%% of %.1f um2 cell area, SLVT %.1f%% of %d cells" \
        $label $hold_share $area $slvt_share $cells]
    return [list $hold_share $slvt_share]
}

# Limits of the specification
proc eco_check_shares {shares} {
    set hold_limit 10.0
    set slvt_limit 32.0
    lassign $shares hold_share slvt_share
    if {$hold_share >= $hold_limit} {
        utl::error FLW 1064 [format "hold buffers %.1f%% of cell area, not under %.0f%%" $hold_share $hold_limit]
    }
    if {$slvt_share > $slvt_limit} {
        utl::error FLW 1065 [format "SLVT %.1f%% of cells, over %.0f%%" $slvt_share $slvt_limit]
    }
}

# Global connection skips dont-touch cells (ODB-0383), which here are the
# tree cells and the scan port repeaters, so the flag is lifted for the
# moment.
proc eco_global_connect {} {
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend kept $inst
            $inst setDoNotTouch 0
        }
    }
    global_connect
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
}

# Instance and terminal names on a net
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Detailed routing, again after removing the wires of nets that lost their
# pin access
# On a routed bank the router stopped in its third pass with DRT-1231 on a
# scan enable pin whose net had not been touched: the router keeps the old
# wire of such a net, but rips it up near new cells and then finds none of
# the pin's access points in its window. The net is routed from its guide
# once its wire is removed.
proc eco_route {route_args} {
    set block [ord::get_db_block]
    set rounds 3
    for {set round 1} {1} {incr round} {
        utl::teeStringBegin
        set failed [catch {log_cmd detailed_route {*}$route_args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$message ne "DRT-1231" || $round == $rounds || ![llength $pins]} {
            error $message
        }
        set nets [dict create]
        foreach {line pin} $pins {
            if {[string match PIN/* $pin]} {
                set term [$block findBTerm [string range $pin 4 end]]
            } else {
                set term [$block findITerm $pin]
            }
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                dict set nets [[$term getNet] getName] [$term getNet]
            }
        }
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        utl::warn FLW 1073 "DRT-1231 on [dict size $nets] nets, routed again without their wires"
    }
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Extraction rewrites every wire and drops the router's patches (all 23,014
# of them on the routed bank), while most wires are kept by this stage. The
# routed database is therefore extracted in a session of its own. The kit
# has one set of extraction rules, which serves both corners.
set extract_script $::env(OBJECTS_DIR)/$stage.extract.tcl
set channel [open $extract_script w]
puts $channel "read_db $routed_db"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $channel "write_spef $spef"
close $channel
set extract_start [clock seconds]
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $extract_script >@ stdout 2>@ stderr
utl::info FLW 1066 "extraction took [expr {[clock seconds] - $extract_start}] s"

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------
# The SDC is read once the parasitics are in, so that its port budgets count
# from the registers' mean clock arrival on the routed tree.
log_cmd read_db $routed_db
source $::env(LAYER_PARASITICS_FILE)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
set block [ord::get_db_block]

foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set routed_figures [eco_timing routed]
eco_cell_shares routed

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Buffers, inverters and nets from each clock source to the sinks stay as
# the tree stage padded them. Clock gates stay free, so that their enables
# can be repaired.
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set term [$block findBTerm [get_full_name $source]]
        if {$term eq "NULL"} {
            set term [$block findITerm [get_full_name $source]]
        }
        lappend queue [$term getNet]
    }
}
set tree_cells 0
set tree_nets  0
set seen [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    $net setDoNotTouch 1
    incr tree_nets
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            $inst setDoNotTouch 1
            incr tree_cells
            set output [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        if {$output ne "NULL"} {
            lappend queue $output
        }
    }
}
utl::info FLW 1067 "$tree_cells tree cells and $tree_nets clock nets kept"

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------
# Every cell's master and location and every net's pins are noted first, so
# that the cells to legalize and the nets to route again can be found.
remove_fillers

set masters   [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set masters   [$inst getName] [$inst getMaster]
    dict set locations [$inst getName] [$inst getLocation]
}
set net_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_pins [$net getName] [eco_net_pins $net]
}

global_route -start_incremental

# Antennas
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    log_cmd repair_antennas
}

# Slew, capacitance and fanout
# Untouched nets keep their extracted parasitics, and the nets that the
# repair makes are estimated from placement. With the routed source the
# resizer builds its trees from the global routes, which stopped on the top
# at a net whose guides reach only one of its two pins (RSZ-0074).
est::set_parasitics_src placement
log_cmd repair_design -verbose

# Setup at SS, then hold at FF
# Setup repair works on the worst 1% of the failing endpoints, at most ten
# passes each. The iteration limit does not stop it, and on the extracted
# top it takes 3 to 5 s an iteration. Buffers are kept, as in the tree
# stage, because removing the readback repeaters made the worst path later
# than before.
set setup_endpoints_percent 1
set setup_passes            10
log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -repair_tns $setup_endpoints_percent -max_passes $setup_passes \
    -skip_last_gasp -skip_buffer_removal -verbose

# Hold repair stops with RSZ-0060 once its buffers reach a tenth of the
# instances. The buffers it placed are kept and the stage goes on, because
# the specification limits their area, which is checked below. On the
# routed top it stopped there after 8,757 buffers, with the worst hold path
# still at -141 ps.
set failed [catch {log_cmd repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10 -verbose} message]
if {$failed} {
    if {$message ne "RSZ-0060"} {
        error $message
    }
    utl::warn FLW 1075 "hold repair stopped at its buffer limit"
}

eco_timing repaired
eco_check_shares [eco_cell_shares repaired]

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------
# Every other cell is locked, so the legalizer moves only what the repairs
# added or resized. A cell swapped to another threshold flavour of the same
# cell keeps its place and its wires, because the flavours share their
# layout apart from the implant.
set changed {}
set swapped 0
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set flavour_free [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]
    if {![dict exists $masters $name] || [dict get $locations $name] ne [$inst getLocation]} {
        lappend changed $inst
    } elseif {[dict get $masters $name] ne [$inst getMaster]} {
        if {[regsub {_(L|R|SL)$} [[dict get $masters $name] getName] {}] eq $flavour_free} {
            incr swapped
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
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
utl::info FLW 1068 "[llength $changed] cells added or resized, $swapped swapped in place"

# The flow's global routing arguments apply here too. On the routed top,
# with 15,009 nets to route again after 9,062 new and moved cells, maze
# routing had not ended after 40 minutes at 15 iterations, nor after 78 at
# the default of 50.
set global_route_args {}
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
    set global_route_args $::env(GLOBAL_ROUTE_ARGS)
}
log_cmd global_route -end_incremental {*}$global_route_args

# Nets whose pins changed or whose cells were added, resized or moved
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# Nets near the new and moved cells, and nets with a non-default rule
# The router keeps an old wire that crosses a new cell's pins on M2 and
# leaves the short, and it reads the old wires of the tree's double-spaced
# nets as too close to the rails (79 markers on the unchanged bank). These
# nets are routed again too. A net is taken when its guide on M1 to M3
# comes within half a micron of a new or moved cell.
set units  [$block getDbUnitsPerMicron]
set margin [expr {$units / 2}]
set tile   [expr {10 * $units}]
set areas  [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $area x1 y1 x2 y2
    for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
        for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
            dict lappend areas "$tx $ty" $area
        }
    }
}
set near 0
set ruled 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set touched [$net getName] $net
        incr ruled
        continue
    }
    set found 0
    foreach guide [$net getGuides] {
        if {$found || [[$guide getLayer] getRoutingLevel] > 3} continue
        set box [$guide getBox]
        for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
            for {set ty [expr {[$box yMin] / $tile}]} {$ty <= [$box yMax] / $tile} {incr ty} {
                if {![dict exists $areas "$tx $ty"]} continue
                foreach area [dict get $areas "$tx $ty"] {
                    lassign $area x1 y1 x2 y2
                    if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
                        set found 1
                    }
                }
            }
        }
    }
    if {$found} {
        dict set touched [$net getName] $net
        incr near
    }
}
utl::info FLW 1069 "[dict size $touched] nets to route again, $near of them near new cells and $ruled with a non-default rule"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Only the wires of the touched nets are removed. The router keeps the
# others and routes the touched nets from their new guides.
if {$::env(SKIP_DETAILED_ROUTE)} {
    eco_global_connect
    log_cmd write_db $eco_db
    eco_check_shares [eco_cell_shares placed]
    utl::info FLW 1070 "detailed routing skipped, new wires are missing"
    set channel [open $next_file w]
    puts $channel 0
    close $channel
    return
}

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# The reroute is capped at 24 passes. On the route of run sel-4 the first
# round's reroute (27,148 nets) came down to 2 violations by pass 21 and
# held them until it was stopped in pass 53, the stubborn-tile passes
# taking up to 30 minutes each; sel-1e3 stalled likewise at 1,180.
set eco_route_passes 24
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]
    && $::env(DETAILED_ROUTE_END_ITERATION) < $eco_route_passes} {
    set eco_route_passes $::env(DETAILED_ROUTE_END_ITERATION)
}
set drc_report $::env(REPORTS_DIR)/${stage}_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 -drc_report_iter_step 5 \
    -droute_end_iter $eco_route_passes]
eco_route $route_args

# Nets named by the markers of a stalled reroute
# The markers left after the capped passes name the signal nets of a short
# or a spacing violation (in sel-4's first round a short on M2 and one
# against VDD on M4 in the spine beside bank 5). Those nets lose their
# wires and are routed again from their guides, at most twice. The report
# is read whole; a marker that names no signal net leaves the loop.
proc eco_marker_nets {report} {
    set nets [dict create]
    if {![file exists $report]} {
        return {}
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set block [ord::get_db_block]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets $name $net
        }
    }
    return [dict values $nets]
}
proc eco_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}
for {set retry 1} {$retry <= 2 && [eco_markers $drc_report] > 0} {incr retry} {
    set nets [eco_marker_nets $drc_report]
    if {![llength $nets]} break
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::warn FLW 1079 "[eco_markers $drc_report] routing violations left; [llength $nets] nets named by them routed again without their wires (retry $retry)"
    eco_route $route_args
}

# Rerouted nets can break the antenna rules again
set antenna_rounds 0
set antenna_limit 0
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_limit $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
}
while {[set antenna_nets [check_antennas]] > 0 && $antenna_rounds < $antenna_limit} {
    log_cmd repair_antennas
    eco_route $route_args
    incr antenna_rounds
}

if {![design_is_routed]} {
    utl::error FLW 1074 "nets left unrouted by the repair stage"
}

set markers [eco_markers $drc_report]
# The top's routed database carries the violations of its capped route,
# so they are reported here and judged at sign-off.
if {$markers > 0 || $antenna_nets > 0} {
    utl::warn FLW 1071 "$markers routing violations and $antenna_nets antenna nets after the repair stage"
} else {
    utl::info FLW 1071 "no routing violations and no antenna nets after the repair stage"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
eco_global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the database is written first.
log_cmd write_db $eco_db

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set rerouted_figures [eco_timing rerouted]
set shares [eco_cell_shares rerouted]

eco_check_shares $shares

# ----------------------------------------------------------------------------
# Another round
# ----------------------------------------------------------------------------
# A later round is kept only if it routes clean, loses no more than 5 ps
# of worst setup slack at SS, gains 5 ps of it or 5% of its total, and
# leaves hold at FF failing by no more than 2 ps beyond its input.
# Otherwise its input is written as its result and no further round runs.
# The first round is always kept, as the stage was before it ran in
# rounds; its routing violations are judged at sign-off.
lassign $routed_figures   wns_in  tns_in  hold_in
lassign $rerouted_figures wns_out tns_out hold_out
set wns_gain [expr {$wns_out - $wns_in}]
set tns_gain [expr {$tns_in < 0 ? double($tns_out - $tns_in) / -$tns_in : 0.0}]
set gained   [expr {$wns_gain >= $eco_gain_ps || $tns_gain >= $eco_gain_share}]
set clean    [expr {$markers == 0 && $antenna_nets == 0}]
set kept [expr {$eco_round == 1 || ($clean && $gained && $wns_gain >= -$eco_gain_ps
    && !($hold_out < 0 && $hold_out < $hold_in - 2.0))}]
set summary [format "setup SS %+.1f ps, TNS %+.1f%%, hold FF %.1f ps against %.1f ps, %d routing violations" \
    $wns_gain [expr {100 * $tns_gain}] $hold_out $hold_in $markers]
if {!$kept} {
    file copy -force $routed_db $eco_db
    utl::warn FLW 1077 "round $eco_round not kept ($summary); its input is the result"
    set again 0
} else {
    set again [expr {$eco_round < $eco_rounds_max && $clean && $gained}]
    utl::info FLW 1078 "round $eco_round kept ($summary); [expr {$again ? "another round follows" : "last round"}]"
}
set channel [open $next_file w]
puts $channel $again
close $channel
