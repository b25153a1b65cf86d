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

# Estimate from placement where no extracted SPEF exists
if {[info exists ::env(EXPORT_SPEF)] && $::env(EXPORT_SPEF) ne ""} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    source $::env(EXPORT_PARASITICS)
    estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
}
