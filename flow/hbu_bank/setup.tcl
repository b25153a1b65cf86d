# ============================================================================
# setup.tcl  Bank floorplan, grid and pin settings
# ============================================================================

namespace eval hbu {
    # Macro row along the north edge, macro k holding counters k, k+4, ...
    # The plain channel is narrower than the two keep-outs, so it holds no
    # rows, and the facing channels take the width for their wires.
    variable macro_master  fakeram7_64x256
    variable macro_orient  {MY R0 MY R0}
    variable plain_channel 3.996
    variable macro_x_grid  0.108
    variable macro_y_grid  0.048
    variable macro_halo    {2.0 1.0}
    variable mouth_depth   4.0
    variable pin_edge_m5   0.3

    # Supply straps, which are also the supply pins
    variable strap [dict create layer M5 width 0.12 spacing 0.072 pitch 5.4 offset 1.35]
    variable strap_clearance 0.1

    # Signal pins on the spine edge
    variable pin_layer  M5
    variable pin_edge   south
    variable pin_length 0.192
}

# ----------------------------------------------------------------------------
# Macro row geometry
# ----------------------------------------------------------------------------
# Pairs 0-1 and 2-3 face each other across a channel that holds their read
# registers and adders; macros 1 and 2 stand back to back. The row sits on
# top of the core, with its origin on the M4 track pitch so that the macro
# pins land on tracks. Returns the four x origins and the common y.
proc hbu::macro_row {} {
    variable macro_master
    variable plain_channel
    variable macro_x_grid
    variable macro_y_grid

    lassign [hbu::die_size] die_width
    lassign [hbu::core_box] core_left core_bottom core_right core_top
    lassign [hbu::master_size $macro_master] macro_width macro_height
    set facing [expr {($die_width - 4 * $macro_width - $plain_channel) / 2}]

    set x0 0.0
    set x1 [hbu::snap_down [expr {$x0 + $macro_width + $facing}] $macro_x_grid]
    set x3 [hbu::snap_down [expr {$die_width - $macro_width}] $macro_x_grid]
    set x2 [hbu::snap_up [expr {$x3 - $facing - $macro_width}] $macro_x_grid]
    set y  [hbu::snap_down [expr {$core_top - $macro_height}] $macro_y_grid]
    return [list [list $x0 $x1 $x2 $x3] $y]
}
