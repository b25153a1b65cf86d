# ============================================================================
# ci_flow.tcl  Constraint, macro and supply checks on a placed level
# ============================================================================
# Reads CHECK_DB with the SDC in CHECK_SDC, and checks the macros and
# supplies too when CHECK_LAYOUT is 1. Unconstrained endpoints are counted
# in the main mode only: under a scan enable held at 1, OpenSTA passes no
# clock edge through the clock gates, so every register behind one looks
# unconstrained in shift mode, which sign-off's early run times instead. Prints CI FLOW PASS or CI FLOW FAIL.
# Unmatched names in an SDC show as STA warnings in the log, which the make
# target also fails on.

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set platform /opt/orfs/flow/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
        read_liberty $lib
    }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach master_lib [[ord::get_db] getLibs] {
    foreach master [$master_lib getMasters] {
        if {[$master isBlock]} {
            set view $platform/lib/NLDM/[$master getName].lib
            if {[file exists $view]} {
                read_liberty $view
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set sdc $::env(CHECK_SDC)
set report [file join [file dirname $::env(CHECK_DB)] ci_check_setup.txt]
read_sdc $sdc
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks > $report
set handle [open $report]
set text [read $handle]
close $handle
foreach line [split $text \n] {
    if {![string match "Warning:*" $line]} continue
    if {!$::env(CHECK_LAYOUT) && [string match "*unconstrained endpoints*" $line]} continue
    fail "$sdc: [string range $line 9 end]"
}
if {![llength [all_clocks]]} {
    fail "$sdc: no clock"
}

if {!$::env(CHECK_LAYOUT)} {
    if {[llength $failures]} {
        puts "CI FLOW FAIL ([llength $failures] problems)"
        exit 1
    }
    puts "CI FLOW PASS"
    exit 0
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
# Cells are not yet legal after global placement, so the grid is checked
# with its fixed instances only: macros, taps and end caps.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
        fail "supply [$net getName]: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
    puts "CI FLOW FAIL ([llength $failures] problems)"
    exit 1
}
puts "CI FLOW PASS"
