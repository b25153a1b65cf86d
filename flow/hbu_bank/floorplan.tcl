# ============================================================================
# floorplan.tcl  Bank macro row and keep-outs
# ============================================================================

source flow/lib/setup.tcl

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
set macros [hbu::instances_of $hbu::macro_master]
if {[llength $macros] != 4} {
    utl::error FLW 930 "expected four $hbu::macro_master instances, found [llength $macros]"
}

lassign [hbu::macro_row] origins y
foreach inst $macros x $origins orient $hbu::macro_orient {
    hbu::place_fixed $inst $x $y $orient
}

lassign [hbu::master_size $hbu::macro_master] macro_width
lassign $origins x0 x1 x2 x3
utl::info FLW 931 [format "facing channels %.3f and %.3f um, plain channel %.3f um" \
    [expr {$x1 - $x0 - $macro_width}] [expr {$x3 - $x2 - $macro_width}] \
    [expr {$x2 - $x1 - $macro_width}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
foreach inst $macros {
    hbu::keepout $inst {*}$hbu::macro_halo
}

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------
# The macro pins are 36 nm stubs on every M4 track of the pin edge. A via
# from M5 onto one puts its M4 enclosure past the stub into the macro's own
# obstruction and supply stripes, which the detailed router then fails to
# clear. M5 is blocked along the inside of each pin edge, so every pin is
# reached on M4 from its channel.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst $macros {
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    set depth [hbu::dbu $hbu::pin_edge_m5]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        set x1 [$box xMin]
        set x2 [expr {$x1 + $depth}]
    } else {
        set x2 [$box xMax]
        set x1 [expr {$x2 - $depth}]
    }
    odb::dbObstruction_create [hbu::block] $m5 $x1 [$box yMin] $x2 [$box yMax]
}

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------
# Every wire between a read-modify-write channel and the queue rows passes
# the channel's mouth, below the macro row. Cells there are held to half
# density, so the mouth keeps its vertical tracks for those wires.
lassign [hbu::macro_row] origins row_y
lassign [hbu::master_size $hbu::macro_master] macro_width
foreach {left right} {0 1 2 3} {
    set x1 [expr {[lindex $origins $left] + $macro_width}]
    set x2 [lindex $origins $right]
    set mouth [odb::dbBlockage_create [hbu::block] \
        [hbu::dbu $x1] [hbu::dbu [expr {$row_y - $hbu::mouth_depth}]] \
        [hbu::dbu $x2] [hbu::dbu [expr {$row_y + $hbu::mouth_depth}]]]
    $mouth setMaxDensity 50
}
