# ============================================================================
# pins.tcl  Bank pin plan on the spine edge
# ============================================================================

source flow/lib/setup.tcl

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# Column k runs under macro k and the half of the facing channel that holds
# its adders. The control pins sit under the plain channel between macros 1
# and 2, in the middle of the edge.
lassign [hbu::die_size] die_width
lassign [hbu::master_size $hbu::macro_master] macro_width
lassign [hbu::macro_row] origins
lassign $origins x0 x1 x2 x3

set middle_a [expr {($x0 + $macro_width + $x1) / 2}]
set middle_b [expr {($x2 + $macro_width + $x3) / 2}]
set control_left  [expr {$x1 + $macro_width}]
set control_right $x2

set columns [list \
    [list 0.0 $middle_a] \
    [list $middle_a $control_left] \
    [list $control_right $middle_b] \
    [list $middle_b $die_width]]

set spans [hbu::strap_spans $hbu::strap]

# ----------------------------------------------------------------------------
# Data pins
# ----------------------------------------------------------------------------
# Each counter's two delta bytes lie side by side, bit by bit, because they
# meet in the lane select. Column k carries the readback positions k and
# k+4, which macro k alone serves, a byte after each counter.
for {set k 0} {$k < 4} {incr k} {
    set pins {}
    for {set j 0} {$j < 8} {incr j} {
        set counter [expr {4 * $j + $k}]
        for {set bit 0} {$bit < 8} {incr bit} {
            set index [expr {8 * $counter + $bit}]
            lappend pins "dsp0_delta\[$index\]" "dsp1_delta\[$index\]"
        }
        set first [expr {32 * ($k + 4 * ($j / 4)) + 8 * ($j % 4)}]
        lappend pins {*}[hbu::bus rdb_data $first [expr {$first + 7}]]
    }
    lassign [lindex $columns $k] left right
    set tracks [hbu::free_tracks $hbu::pin_layer $left $right $spans $hbu::strap_clearance]
    hbu::place_edge_pins $pins $tracks $hbu::pin_edge $hbu::pin_layer $hbu::pin_length
}

# ----------------------------------------------------------------------------
# Control pins
# ----------------------------------------------------------------------------
# The clock stands in the middle, lane control on either side of it.
set control [concat \
    [hbu::bus scan_in 0 3] \
    scan_en clr_start clr_busy \
    [hbu::bus dsp0_op 0 1] [hbu::bus dsp0_line 0 5] dsp_valid\[0\] \
    core_clk \
    dsp_valid\[1\] [hbu::bus dsp1_line 0 5] [hbu::bus dsp1_op 0 1] \
    core_rst_n crd_return rdb_valid bank_idle \
    [hbu::bus scan_out 0 3]]

set tracks [hbu::free_tracks $hbu::pin_layer $control_left $control_right $spans $hbu::strap_clearance]
hbu::place_edge_pins $control $tracks $hbu::pin_edge $hbu::pin_layer $hbu::pin_length

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
foreach bterm [[hbu::block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 932 "port [$bterm getName] has no place in the pin plan"
    }
}
