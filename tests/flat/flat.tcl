# ============================================================================
# flat.tcl  Flat timing of both levels, one mode and corner
# ============================================================================

source tests/flat/libraries.tcl

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
read_corner_libraries $corner
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hbu_top

# Each bank must be linked to its netlist, not left a black box
set banks [get_cells -filter "ref_name == hbu_bank"]
set linked 0
foreach bank $banks {
    if {[get_property $bank is_hierarchical] && [llength [get_cells [get_full_name $bank]/*]]} {
        incr linked
    }
}
if {[llength $banks] != 8 || $linked != 8} {
    puts "FLAT FAIL $mode $corner: $linked of [llength $banks] bank instances linked"
    exit 1
}

read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}
report_parasitic_annotation

# The port budgets count from the mean register clock arrival, which the
# SDC measures on the propagated tree only when told that it is built.
set ::clock_tree_built 1
read_sdc flow/hbu_top/$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set figures {}
foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    lappend figures [format "%s WNS %.1f ps TNS %.1f ps" $check $worst $total]
    if {$worst < 0} {
        report_checks -path_delay $side -group_path_count 5 -format end
        report_checks -path_delay $side -fields {slew capacitance} -digits 1
    }
    set slack($check) $worst
}

set verdict PASS
if {$slack(setup) < 0 || $slack(hold) < 0} {
    set verdict FAIL
}
puts "FLAT $verdict $mode $corner: [join $figures {, }]"
if {$verdict ne "PASS"} {
    exit 1
}
