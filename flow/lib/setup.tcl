# ============================================================================
# setup.tcl  Flow library loader and common helpers
# ============================================================================
# Every hook script of a level sources this file first. ORFS sources hooks
# inside a procedure, so all shared state lives in the hbu namespace.

namespace eval hbu {
    variable level     $::env(DESIGN_NAME)
    variable level_dir $::env(LEVEL_DIR)
}

# ----------------------------------------------------------------------------
# Units and grids
# ----------------------------------------------------------------------------
proc hbu::block {} {
    return [ord::get_db_block]
}

proc hbu::dbu {microns} {
    return [expr {round($microns * [[hbu::block] getDbUnitsPerMicron])}]
}

proc hbu::microns {dbu} {
    return [expr {double($dbu) / [[hbu::block] getDbUnitsPerMicron]}]
}

proc hbu::snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc hbu::snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Die width and height in microns
proc hbu::die_size {} {
    set die [[hbu::block] getDieArea]
    return [list [hbu::microns [$die dx]] [hbu::microns [$die dy]]]
}

# Core corners in microns
proc hbu::core_box {} {
    set core [[hbu::block] getCoreArea]
    return [lmap dbu [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { hbu::microns $dbu }]
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Instances of a master, ordered by the last array index in their
# hierarchical name (g_macro[2].u_sram.u_macro is index 2).
proc hbu::instances_of {master_name} {
    set found {}
    foreach inst [[hbu::block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set indices [regexp -all -inline {\\?\[([0-9]+)\\?\]} [$inst getName]]
        if {![llength $indices]} {
            utl::error FLW 901 "[$inst getName] has no array index in its name"
        }
        lappend found [list [lindex $indices end] $inst]
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc hbu::master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [hbu::microns [$master getWidth]] [hbu::microns [$master getHeight]]]
}

# ----------------------------------------------------------------------------
# Library and level settings
# ----------------------------------------------------------------------------
foreach part {floorplan pins power} {
    source flow/lib/$part.tcl
}
source $hbu::level_dir/setup.tcl
