# ============================================================================
# export.tcl  Netlist, bank orientations and estimated parasitics
# ============================================================================

source tests/flat/libraries.tcl
read_corner_libraries SS
read_db $::env(EXPORT_DB)
set block [ord::get_db_block]
write_verilog $::env(EXPORT_NETLIST)

# Bank instances and their orientation
if {[info exists ::env(EXPORT_INSTANCES)]} {
    set handle [open $::env(EXPORT_INSTANCES) w]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "hbu_bank"} {
            puts $handle "[$inst getName] [$inst getOrient]"
        }
    }
    close $handle
}

# Estimate from placement or from the global routes saved with the
# database where no extracted SPEF exists
if {[info exists ::env(EXPORT_SPEF)] && $::env(EXPORT_SPEF) ne ""} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    source $::env(EXPORT_PARASITICS)
    set estimate placement
    if {[info exists ::env(EXPORT_ESTIMATE)] && $::env(EXPORT_ESTIMATE) ne ""} {
        set estimate $::env(EXPORT_ESTIMATE)
    }
    if {$estimate ni {placement global_routing}} {
        error "estimate $estimate is neither placement nor global_routing"
    }
    estimate_parasitics -$estimate -spef_file $::env(EXPORT_SPEF)
}
