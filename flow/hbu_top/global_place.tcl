# ============================================================================
# global_place.tcl  Netlist edits on the global placement
# ============================================================================

# Registers held by anchors.tcl are released for legalization
set ::env(ANCHOR_RELEASE) 1
source flow/hbu_top/anchors.tcl
unset ::env(ANCHOR_RELEASE)

source flow/hbu_top/readback_merge.tcl
source flow/hbu_top/scan_stitch.tcl
source flow/hbu_top/scan_enable.tcl
