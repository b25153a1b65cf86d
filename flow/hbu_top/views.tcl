# ============================================================================
# views.tcl  Top abstract, timing models and parasitics
# ============================================================================

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set database build/hbu_top/final.odb
set platform [dict get {SS WC TT TC FF BC} $corner]

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(${platform}_NLDM_LIB_FILES) {
    read_liberty $lib
}
read_liberty build/top_flow/bank_views/hbu_bank_$corner.lib
read_db $database

file mkdir $view_dir
set spef $view_dir/hbu_top.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# No drivers on the ports, because write_timing_model would count the clock
# port's driving cell into every arc.
set ::env(HANDOFF_VIEWS) 1
set ::clock_tree_built 1
read_sdc flow/hbu_top/func.sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name hbu_top_$corner -cell_name hbu_top $view_dir/hbu_top_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/hbu_top.lef
}
utl::info FLW 971 "top views for $corner from $database"
