# ============================================================================
# grt_repair.tcl  Setup and hold repair on the global route
# ============================================================================

# The database is read here and the SDC once the tree is marked built, so
# that the port budgets count from the registers' mean clock arrival.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(LAYER_PARASITICS_FILE)
source flow/hbu_top/route.tcl

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

proc hbu_grt_slack {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        utl::info FLW 991 [format "%-8s %-4s setup %6.1f ps, hold %6.1f ps" $label $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
}

estimate_parasitics -global_routing
hbu_grt_slack routed
report_tns -digits 1

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# The clock-gate enables of the exit buffer are timed against the gates'
# early clock only once the tree is built, so setup is repaired here. The
# tree cells and clock nets stay dont-touch from the tree stage, and the
# iteration count bounds the run time.
# Hold is left as the tree stage repaired it. On global routes the nets
# from the gate drivers to their copies detour, and hold missed by up to
# 126 ps at FF (run top-grt-13). Buffers for that much would crowd the
# spine further, so the tree has to be balanced on routed nets first.
set setup_iterations 200

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -max_iterations $setup_iterations -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
hbu_grt_slack repaired
report_tns -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt_repair.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt_repair.sdc
