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
