# ============================================================================
# floorplan.tcl  Macro placement and keep-out helpers
# ============================================================================

# Place one macro with its lower-left corner at x y, fixed
proc hbu::place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    utl::info FLW 910 [format "%-32s %-4s at (%8.3f %7.3f) to (%8.3f %7.3f)" \
        [$inst getName] $orient \
        [hbu::microns [$box xMin]] [hbu::microns [$box yMin]] \
        [hbu::microns [$box xMax]] [hbu::microns [$box yMax]]]
}

# Hard placement blockage around a placed instance, clipped to the die
proc hbu::keepout {inst margin_x margin_y} {
    set box [$inst getBBox]
    set die [[hbu::block] getDieArea]
    set dx [hbu::dbu $margin_x]
    set dy [hbu::dbu $margin_y]
    set x1 [expr {max([$die xMin], [$box xMin] - $dx)}]
    set y1 [expr {max([$die yMin], [$box yMin] - $dy)}]
    set x2 [expr {min([$die xMax], [$box xMax] + $dx)}]
    set y2 [expr {min([$die yMax], [$box yMax] + $dy)}]
    odb::dbBlockage_create [hbu::block] $x1 $y1 $x2 $y2 $inst
}
