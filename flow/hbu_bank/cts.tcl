# ============================================================================
# cts.tcl  Insertion targets and timing repair after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# The tree builder gives less insertion than the budget, so buffers go in
# ahead of its root until the flops are within half a buffer of it. The
# SRAM clock pins are hung next, the pads' sizes then centre the flops'
# range on its target, the SRAM leaves' load included, and the SRAM leaves'
# sizes set each SRAM clock pin last.
set middle [hbu::clock::flop_middle]
hbu::clock::report tree
set pad_delay 0.0
while {$middle + $pad_delay / 2 < $hbu::clock::flop_target} {
    hbu::clock::pad_root
    set padded [hbu::clock::flop_middle]
    set pad_delay [expr {$padded - $middle}]
    set middle $padded
}
hbu::clock::hang_macros
hbu::clock::size_pads
hbu::clock::size_macro_leaves

lassign [hbu::clock::report final] flop_mean sram_mean
lassign [hbu::clock::spread [hbu::clock::flop_pins]] mean least greatest
lassign [hbu::clock::spread [hbu::clock::sram_pins]] mean sram_least sram_greatest
foreach {label low high target window} [list \
    flops $least $greatest $hbu::clock::flop_target $hbu::clock::flop_window \
    "SRAM clock pins" $sram_least $sram_greatest $hbu::clock::sram_target $hbu::clock::sram_window] {
    if {$low < $target - $window || $high > $target + $window} {
        utl::warn FLW 962 [format "%s from %.1f to %.1f ps, outside %.0f +- %.0f ps" \
            $label $low $high $target $window]
    }
}

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# The SDC is read again with the tree built, so the port delays count from
# the flops' mean arrival.
set ::clock_tree_built 1
source $hbu::level_dir/func.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

hbu::clock::report repaired
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
