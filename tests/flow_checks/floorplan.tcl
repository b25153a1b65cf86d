# ============================================================================
# floorplan.tcl  Placed bank held to its floorplan and scan targets
# ============================================================================
# Reads CHECK_DB and the level's flow settings, prints every failure and
# ends with FLOW CHECKS PASS or FLOW CHECKS FAIL.

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

read_db $::env(CHECK_DB)
set ::env(DESIGN_NAME) hbu_bank
set ::env(LEVEL_DIR)   flow/hbu_bank
source flow/lib/setup.tcl
set block [hbu::block]

# Flow settings as make reads them
proc setting {name} {
    set handle [open $hbu::level_dir/config.mk]
    set text [read $handle]
    close $handle
    if {![regexp -line "^export\\s+$name\\s*=\\s*(.*)$" $text -> value]} {
        return ""
    }
    return [string trim $value]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[hbu::microns [$core dx]] * [hbu::microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + [hbu::microns [$master getWidth]] * [hbu::microns [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
puts [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100 * $utilization}]]
if {$utilization < 0.51 || $utilization > 0.55} {
    fail [format "utilization %.1f%% outside 51 to 55%%" [expr {100 * $utilization}]]
}

# ----------------------------------------------------------------------------
# Outline on the row and site grid
# ----------------------------------------------------------------------------
# An even number of rows and a whole number of sites, so that both mirror
# orientations land on the top's grid
set site [[lindex [$block getRows] 0] getSite]
set die [$block getDieArea]
set rows [expr {double([$die dy]) / [$site getHeight]}]
set sites [expr {double([$die dx]) / [$site getWidth]}]
puts [format "outline %.3f x %.3f um, %g rows of %g sites" \
    [hbu::microns [$die dx]] [hbu::microns [$die dy]] $rows $sites]
if {$rows != round($rows) || round($rows) % 2} {
    fail "outline height is $rows rows, not an even whole number"
}
if {$sites != round($sites)} {
    fail "outline width is $sites sites, not a whole number"
}

# ----------------------------------------------------------------------------
# Macro row, orientation and keep-outs
# ----------------------------------------------------------------------------
set macros [hbu::instances_of $hbu::macro_master]
if {[llength $macros] != 4} {
    fail "[llength $macros] macros, not 4"
}
set previous_right -1
foreach inst $macros orient $hbu::macro_orient {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ne $orient} {
        fail "$name is [$inst getOrient], not $orient"
    }
    if {[$box xMin] <= $previous_right} {
        fail "$name is not east of the macro before it"
    }
    set previous_right [$box xMax]
    if {[$core yMax] - [$box yMax] > [hbu::dbu 1.0]} {
        fail "$name is not on the north edge"
    }
    lassign $hbu::macro_halo halo_x halo_y
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= max([$core xMin], [$box xMin] - [hbu::dbu $halo_x]) &&
            [$area xMax] >= min([$core xMax], [$box xMax] + [hbu::dbu $halo_x]) &&
            [$area yMin] <= [$box yMin] - [hbu::dbu $halo_y] &&
            [$area yMax] >= min([$core yMax], [$box yMax] + [hbu::dbu $halo_y])} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "$name has no keep-out of $halo_x by $halo_y um"
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > [$box xMin] - [hbu::dbu $halo_x] && [$cell_box xMin] < [$box xMax] + [hbu::dbu $halo_x] &&
            [$cell_box yMax] > [$box yMin] - [hbu::dbu $halo_y] && [$cell_box yMin] < [$box yMax] + [hbu::dbu $halo_y]} {
            fail "[$cell getName] lies in the keep-out of $name"
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Pins and routing layers
# ----------------------------------------------------------------------------
set top_layer [setting MAX_ROUTING_LAYER]
if {$top_layer ne "M5"} {
    fail "MAX_ROUTING_LAYER is '$top_layer', not M5"
}
set top_level [[[ord::get_db_tech] findLayer M5] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "pin [$bterm getName] on [$layer getName], above M5"
            }
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {[$layer getName] ne $hbu::pin_layer || [$box yMin] != [[$block getDieArea] yMin]} {
                fail "pin [$bterm getName] is not on the spine edge on $hbu::pin_layer"
            }
        }
    }
}
foreach net {VDD VSS} {
    set pins 0
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M5"} {
                    incr pins
                }
            }
        }
    }
    if {!$pins} {
        fail "$net has no pins on the M5 straps"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Loads of a net, seen through buffers and inverters
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads $bterm
    }
    return $loads
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 0
    }
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        fail "[$inst getName] is not a scan flop"
    }
}

set chain 0
while {[set in_port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$in_port getNet]
    set length 0
    set ended 0
    while {!$ended} {
        set next {}
        foreach load [scan_loads $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend next [$load getInst]
            }
        }
        if {$ended} break
        if {[llength $next] != 1} {
            fail "chain $chain breaks after $length flops ([llength $next] next stages)"
            break
        }
        set flop [lindex $next 0]
        if {[dict get $flops [$flop getName]]} {
            fail "chain $chain loops at [$flop getName]"
            break
        }
        dict set flops [$flop getName] 1
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    puts "chain $chain: $length flops"
    incr chain
}
if {$chain != 4} {
    fail "$chain scan chains, not 4"
}
set left [llength [lsearch -all [dict values $flops] 0]]
if {$left} {
    fail "$left scan flops in no chain"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
    puts "FLOW CHECKS FAIL ([llength $failures] problems)"
    exit 1
}
puts "FLOW CHECKS PASS"
