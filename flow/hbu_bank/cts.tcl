# ============================================================================
# cts.tcl  Insertion targets and timing repair after the tree
# ============================================================================

namespace eval hbu::clock {}

# ----------------------------------------------------------------------------
# Flop insertion
# ----------------------------------------------------------------------------
# The tree builder gives less insertion than the budget, so buffers go in
# ahead of its root until the flops' mean reaches the target.
lassign [hbu::clock::report tree] flop_mean
hbu::clock::pad_root 1
lassign [hbu::clock::report "one pad"] padded_mean
set pad_delay [expr {$padded_mean - $flop_mean}]
set flop_mean $padded_mean
while {$flop_mean < $hbu::clock::flop_target - $pad_delay / 2} {
    hbu::clock::pad_root 1
    lassign [hbu::clock::report "$hbu::clock::pads pads"] flop_mean
}

# ----------------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------------
set driver [hbu::clock::build_branch]
set tap [hbu::clock::hang_branch $driver]
lassign [hbu::clock::report "SRAM on [$tap getName]"] flop_mean sram_mean
foreach {label mean target window} [list \
    flops $flop_mean $hbu::clock::flop_target $hbu::clock::flop_window \
    "SRAM clock pins" $sram_mean $hbu::clock::sram_target $hbu::clock::sram_window] {
    if {abs($mean - $target) > $window} {
        utl::warn FLW 962 [format "%s at %.1f ps, outside %.0f +- %.0f ps" $label $mean $target $window]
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

hbu::clock::report final
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
