# ============================================================================
# eco.tcl  Hold margin repair on the routed bank
# ============================================================================

# The flow's loader would read the SDC that it wrote, whose port delays
# already hold reference pins, so the database is read here and the SDC
# once the parasitics are in.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

proc hbu_eco_slack {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        utl::info FLW 981 [format "%-8s %-4s setup %6.1f ps, hold %6.1f ps" $label $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, which serves both corners. The
# SDC is read once the parasitics are in, so its port delays count from the
# registers' mean clock arrival on the routed tree.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(LEVEL_DIR)/func.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
hbu_eco_slack routed

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Detailed routing takes up to 10 ps of the hold margin that the repairs
# after global routing left, mostly on scan enable and scan input paths.
# The margin is restored here, because flat timing across both levels reads
# a few ps worse than the bank alone.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -hold

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------
# Every other cell is locked, so the legalizer moves only what the repair
# added or resized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 982 "[llength $changed] cells added or resized"

# ----------------------------------------------------------------------------
# Routing from the guides
# ----------------------------------------------------------------------------
# With the wires of untouched nets left in place, the detailed router gave
# over 200,000 markers in its first pass. Every signal wire is removed, and
# the bank is routed again from the guides, which global routing changed
# only for the nets of the new and resized cells.
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
    }
}
utl::info FLW 983 "$count nets routed again"

global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -drc_report_iter_step 5
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
}
if {$markers > 0} {
    utl::error FLW 984 "$markers routing violations after the ECO"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so the database
# is written before the slack is read again.
write_db $::env(ECO_DB)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
hbu_eco_slack repaired
