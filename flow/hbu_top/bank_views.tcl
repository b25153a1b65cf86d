# ============================================================================
# bank_views.tcl  Bank abstract and timing model for the top
# ============================================================================
# Run once for each corner, since a session with several corners gives every
# view the slow corner's clock-to-output.

set corner    $::env(VIEW_CORNER)
set view_dir  $::env(VIEW_DIR)
set source_db $::env(BANK_DB)
set platform  [dict get {SS WC TT TC FF BC} $corner]

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------
foreach lib [concat $::env(${platform}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $source_db
source $::env(PLATFORM_DIR)/setRC.tcl

# A database with its clock tree gives views with the bank's own insertion
# and the port's load of one tree buffer, so its clocks are propagated. The
# tree is built when the port no longer reaches every register.
set block [ord::get_db_block]
set registers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        incr registers
    }
}
set port_loads [llength [[[$block findBTerm core_clk] getNet] getITerms]]
set ::clock_tree_built [expr {$port_loads < $registers}]

# The bank's own SDC, read without drivers: write_timing_model would count
# the clock port's driving cell into every arc.
set ::env(BANK_VIEWS) 1
read_sdc flow/hbu_bank/func.sdc

# Wire parasitics only once every cell has a place
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {!$unplaced} {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
file mkdir $view_dir
write_timing_model -library_name hbu_bank_$corner -cell_name hbu_bank $view_dir/hbu_bank_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/hbu_bank.lef
}
utl::info FLW 970 "bank views for $corner from $source_db, $unplaced cells unplaced, tree built $::clock_tree_built"
