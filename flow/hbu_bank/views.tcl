# ============================================================================
# views.tcl  Bank abstract, timing models and netlist
# ============================================================================

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set database build/hbu_bank/final.odb
set platform [dict get {SS WC TT TC FF BC} $corner]
set spef     $view_dir/hbu_bank.spef

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(${platform}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $database

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the SS session extracts and
# the other corners read its SPEF.
if {$corner eq "SS"} {
    file mkdir $view_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC is read without drivers, because write_timing_model would count
# the clock port's driving cell into every arc. Its port delays count from
# the registers' mean clock arrival, so the parasitics are read first, and
# read again after it because the loads it sets are only timed right then.
set ::env(BANK_VIEWS) 1
set ::clock_tree_built 1
read_sdc flow/hbu_bank/func.sdc
read_spef $spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name hbu_bank_$corner -cell_name hbu_bank $view_dir/hbu_bank_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/hbu_bank.lef
}
utl::info FLW 970 "bank views for $corner from $database"
