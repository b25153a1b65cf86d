# ============================================================================
# eco.tcl  Top ECO round on a routed database
# ============================================================================

set db_in   $::env(ECO_DB)
set db_out  $::env(ECO_OUT)
set patch   $::env(ECO_PATCH)
set spef    $::env(ECO_SPEF)

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------
read_db $db_in
read_sdc flow/hbu_top/func.sdc
read_spef $spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# Cells that the patch does not touch stay where they are during the
# legalization that follows it.
remove_fillers
global_route -start_incremental

set unchanged {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend unchanged $inst
        $inst setPlacementStatus LOCKED
    }
}
source $patch
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -end_incremental
detailed_route
global_connect
write_db $db_out
