# ============================================================================
# floorplan.tcl  Bank pairs along the spine
# ============================================================================

source flow/lib/setup.tcl

# ----------------------------------------------------------------------------
# Row and site grid
# ----------------------------------------------------------------------------
set row  [lindex [[hbu::block] getRows] 0]
set site [$row getSite]
set site_width [hbu::microns [$site getWidth]]
set row_height [hbu::microns [$site getHeight]]
lassign [hbu::core_box] core_left core_bottom

# A bank lands on the grid in both orientations when its origin lies a
# whole number of sites from the core origin and its first row an even
# number of rows above the core's first row, because its height is an even
# number of rows.
proc on_grid {value origin pitch} {
    set steps [expr {($value - $origin) / $pitch}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
set banks [hbu::banks]
if {[llength $banks] != 8} {
    utl::error FLW 981 "expected eight $hbu::macro_master instances, found [llength $banks]"
}

foreach inst $banks {
    regexp {([0-9]+)$} [$inst getName] -> index
    lassign [hbu::bank_site $index] x y orient
    set first_row [expr {$y + [hbu::size BANK_ROW_Y]}]
    if {![on_grid $x $core_left $site_width] || ![on_grid $first_row $core_bottom [expr {2 * $row_height}]]} {
        utl::error FLW 982 "[$inst getName] at ($x $y) is off the row and site grid"
    }
    hbu::place_fixed $inst $x $y $orient
}

lassign [hbu::column_span] column_left column_right
lassign [hbu::spine_span] spine_bottom spine_top
utl::info FLW 983 [format "centre column %.3f to %.3f um, spine %.3f to %.3f um" \
    $column_left $column_right $spine_bottom $spine_top]
