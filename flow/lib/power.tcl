# ============================================================================
# power.tcl  Supply nets, rails, straps and macro connections
# ============================================================================

# Every instance on VDD and VSS, one core domain
proc hbu::supply_nets {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}

# Followpin rails on M1 and M2 for the standard cell rows
proc hbu::rails {grid} {
    add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_connect -grid $grid -layers {M1 M2}
}

# One set of straps: a dict with layer, width, spacing, pitch and offset
proc hbu::straps {grid strap} {
    dict with strap {
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
            -pitch $pitch -offset $offset
    }
}

# Spans {x1 x2} in microns that a set of vertical straps covers across the
# die, VDD and VSS alike; pins and other wires keep clear of them.
proc hbu::strap_spans {strap} {
    lassign [hbu::die_size] die_width
    set spans {}
    dict with strap {
        for {set x $offset} {$x + $width <= $die_width} {set x [expr {$x + $pitch}]} {
            set second [expr {$x + $width + $spacing}]
            lappend spans [list $x [expr {$x + $width}]]
            lappend spans [list $second [expr {$second + $width}]]
        }
    }
    return $spans
}

# Macro supply pins joined to the straps that cross them
proc hbu::macro_grid {name masters layers halo} {
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $masters \
        -halo [list $halo $halo $halo $halo]
    add_pdn_connect -grid $name -layers $layers
}
