# ============================================================================
# pins.tcl  Edge pin placement on routing tracks
# ============================================================================

# Track centres (microns) of a vertical layer between x1 and x2, clear of the
# given spans by at least clearance from a span's edge to the track centre.
proc hbu::free_tracks {layer x1 x2 spans clearance} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[hbu::block] findTrackGrid $tech_layer]
    set tracks {}
    foreach position [$grid getGridX] {
        set x [hbu::microns $position]
        if {$x < $x1 || $x > $x2} continue
        set clear 1
        foreach span $spans {
            lassign $span left right
            if {$x > $left - $clearance && $x < $right + $clearance} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend tracks $x
        }
    }
    return $tracks
}

# Spread pins evenly over a list of free tracks on the south or north edge
proc hbu::place_edge_pins {pins tracks edge layer length} {
    set count [llength $pins]
    set available [llength $tracks]
    if {$count > $available} {
        utl::error FLW 920 "$count pins but only $available free tracks on $layer"
    }
    lassign [hbu::die_size] die_width die_height
    set y [expr {$edge eq "south" ? 0.0 : $die_height}]
    set step [expr {double($available) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set x [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
        place_pin -pin_name [lindex $pins $i] -layer $layer -location [list $x $y] \
            -pin_size [list 0.024 $length] -force_to_die_boundary
    }
}

# Bit names of a bus port, from low to high
proc hbu::bus {name from to} {
    set bits {}
    for {set i $from} {$i <= $to} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}
