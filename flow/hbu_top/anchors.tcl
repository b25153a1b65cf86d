# ============================================================================
# anchors.tcl  Registers placed by the data flow before global placement
# ============================================================================
# Sourced ahead of global placement. The registers below are set where the
# data flow puts them and held there (FIRM) while the placer places the
# rest around them; global_place.tcl releases them for legalization.
#
# Spine registers of the outer pairs
# The outer pairs take their lanes from a register on the spine, one edge
# after the lane registers by the centre column. Left to the placer, such a
# register stands beside the bank pins it drives, and its input run from
# the column is as long as the whole run was without it (run sel-2). Set
# part of the way along the run, past the inner pair's pins (run sel-3),
# the lane nets into the register and out of it run side by side over the
# inner pair and overflow M6. Each register is therefore set just past the
# channel between the inner and the outer pair, on the run from the
# channel to its bank pin at run_share of the way: the lane into the
# register covers the inner pair's pins and ends at the channel, about
# 220 um from the column, and the lane out of it covers the outer pair's,
# up to about 190 um further. The bank captures earlier than the top's
# registers (its clock pin is driven ahead of the top's leaves by the
# bank's own insertion delay, about 230 ps against 500 to 570 ps on the
# extraction of run sel-1e2), so the shorter run is the one into the bank.
#
# Bank flag stage registers
# Each bank's clear-busy and idle flags are registered first beside its pins
# (RTL, unit status), and each register is held in the spine row nearest to
# its pin, so that the flag of a bank at one end of the spine crosses to the
# gates at the crossing in a cycle of its own. In run sel-7g the flag of bank 1, whose
# pin stands at the west end of the die, reached the OR's register at the
# crossing through two OR gates placed 230 um apart and missed by 84.4 ps.
#
# Bank status registers
# The clear-busy OR and the drained AND take one output of every bank. The
# placer put their registers beside the ingress, at the west end of the
# south edge, so that bank 1's clear-busy ran east to the middle of the
# unit and back west (about 950 um, the worst path of run sel-1e2). They
# are set at the crossing of the spine and the centre column, the middle
# of the eight banks' pins; their outputs have a whole cycle to their
# loads.

source flow/lib/setup.tcl

set block [hbu::block]
set banks [hbu::banks]
set run_share 0.2

lassign [hbu::spine_span]  spine_bottom spine_top
lassign [hbu::column_span] column_left column_right
set spine_mid  [expr {($spine_bottom + $spine_top) / 2}]
set column_mid [expr {($column_left + $column_right) / 2}]
set row_height 0.27
# Spine registers spread over 80% of the spine's rows
set rows [expr {int(0.8 * ($spine_top - $spine_bottom) / $row_height)}]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [hbu::microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [hbu::microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# The register driving a net, directly or through one inverter or buffer,
# and that cell: register first
proc driving_register {net} {
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
        return [list $inst]
    }
    if {![regexp {^(INV|BUF)x} [[$inst getMaster] getName]]} {
        return {}
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [set source [$input getFirstOutput]] eq "NULL"} {
        return {}
    }
    if {![is_register [$source getInst]]} {
        return {}
    }
    return [list [$source getInst] $inst]
}

proc anchor {inst x y} {
    if {[odb::dbBoolProperty_find $inst hbu_anchor] ne "NULL"} {
        utl::error FLW 1097 "[$inst getName] would be held twice"
    }
    $inst setLocation [hbu::dbu $x] [hbu::dbu $y]
    $inst setPlacementStatus FIRM
    odb::dbBoolProperty_create $inst hbu_anchor 1
}

# With ANCHOR_RELEASE set, the registers held here are released. They are
# found by their mark, since the timing-driven placer may have buffered
# the nets that found them.
if {[info exists ::env(ANCHOR_RELEASE)]} {
    set released 0
    foreach inst [$block getInsts] {
        if {[odb::dbBoolProperty_find $inst hbu_anchor] eq "NULL"} continue
        if {[$inst getPlacementStatus] ne "FIRM"} {
            utl::error FLW 1095 "[$inst getName] was not held through global placement"
        }
        $inst setPlacementStatus PLACED
        incr released
    }
    if {$released == 0} {
        utl::error FLW 1096 "no registers held through global placement"
    }
    utl::info FLW 1094 "$released cells held through global placement released"
    return
}

# Pair 0 is banks 0 and 1, pair 3 banks 6 and 7; pairs 1 and 2 are the
# inner pairs beside them. North and south pins of a pair lie at one x, so
# the south bank's pin stands for both, and the north bank's own valid
# flags are placed by its pins.
set index 0
foreach {pair inner} {0 1 3 2} {
    set south [lindex $banks [expr {2 * $pair}]]
    set north [lindex $banks [expr {2 * $pair + 1}]]
    set inner_south [lindex $banks [expr {2 * $inner}]]
    set outer_box [$south getBBox]
    set inner_box [$inner_south getBBox]
    if {$pair < $inner} {
        set channel_x [hbu::microns [expr {([$outer_box xMax] + [$inner_box xMin]) / 2}]]
    } else {
        set channel_x [hbu::microns [expr {([$inner_box xMax] + [$outer_box xMin]) / 2}]]
    }
    # The lanes are shared by the pair, the valid flags are not
    set iterms [$south getITerms]
    foreach iterm [$north getITerms] {
        if {[regexp {^dsp_valid} [[$iterm getMTerm] getName]]} {
            lappend iterms $iterm
        }
    }
    foreach iterm $iterms {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^dsp} $pin]} continue
        # A net that also reaches another pair's bank is no spine register's
        foreach load [[$iterm getNet] getITerms] {
            set bank [$load getInst]
            if {[[$bank getMaster] getName] eq $hbu::macro_master && $bank ne $south && $bank ne $north} {
                utl::error FLW 1098 "[$bank getName] shares pin $pin with pair $pair, so it has no spine register"
            }
        }
        # The kit's registers have an inverted output only, so the register
        # may drive the pin through an inverter, which stands beside it.
        set cells [driving_register [$iterm getNet]]
        if {![llength $cells]} {
            utl::error FLW 1090 "bank [$south getName] pin $pin is not driven by a spine register"
        }
        lassign [pin_centre $iterm] pin_x
        set row [expr {($index % $rows) - $rows / 2}]
        set x [expr {$channel_x + $run_share * ($pin_x - $channel_x)}]
        set y [expr {$spine_mid + $row * $row_height}]
        foreach cell $cells {
            anchor $cell $x $y
            set x [expr {$x + [hbu::microns [[$cell getMaster] getWidth]]}]
        }
        incr index
    }
}
if {$index == 0} {
    utl::error FLW 1091 "no spine registers found on the outer pairs"
}

set stages 0
foreach bank $banks {
    foreach {pin register} {clr_busy clr_busy_q bank_idle bank_idle_q} {
        set iterm [$bank findITerm $pin]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
            utl::error FLW 1099 "bank [$bank getName] has no $pin net"
        }
        set found {}
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[regexp "^$register\\\\?\\\[\[0-9\]+\\\\?\\\]" [$inst getName]] && [is_register $inst]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            utl::error FLW 1100 "bank [$bank getName] $pin drives [llength $found] stage registers, not 1"
        }
        lassign [pin_centre $iterm] pin_x pin_y
        set y [expr {min(max($pin_y, $spine_bottom + $row_height), $spine_top - 2 * $row_height)}]
        anchor [lindex $found 0] $pin_x $y
        incr stages
    }
}

set status 0
foreach pattern {{^banks_clr_busy\$} {^drained\$}} {
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]] && [is_register $inst]} {
            anchor $inst $column_mid [expr {$spine_mid + $status * $row_height}]
            incr status
        }
    }
}
if {$status != 2} {
    utl::error FLW 1092 "found $status of the 2 bank status registers"
}
utl::info FLW 1093 "$index spine registers placed past the channels at [expr {round(100 * $run_share)}]% of their runs on, $stages bank flag stage registers by their pins, $status status registers at the crossing"
