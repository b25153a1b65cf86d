# ============================================================================
# place_repair.tcl  Setup repair after detailed placement
# ============================================================================
# The top's lanes, resets and readback cross hundreds of microns, so setup
# is repaired once on the placed design, ahead of the clock tree, and the
# result legalized again.

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -max_passes 20
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
utl::info FLW 995 "placement violations after repair: [check_placement -verbose]"

estimate_parasitics -placement
report_tns
report_wns
