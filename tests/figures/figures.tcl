# ============================================================================
# figures.tcl  Cell counts and areas of one database
# ============================================================================
# Cells are the standard cells with a function. Fillers, decaps and taps
# count only toward the utilization, the macros and bank instances toward
# the utilization as placed blocks.

read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc area {master} {
    global units
    return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

set cells      0
set slvt       0
set cell_area  0.0
set slvt_area  0.0
set hold       0
set hold_area  0.0
set placed     0.0
set banks      0
set hold_types [dict create]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    set name   [$master getName]

    if {$type eq "BLOCK"} {
        set placed [expr {$placed + [area $master]}]
        if {$name eq "hbu_bank"} {
            incr banks
        }
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP}} {
        if {$type eq "CORE_WELLTAP"} {
            set placed [expr {$placed + [area $master]}]
        }
        continue
    }

    set cell_area [expr {$cell_area + [area $master]}]
    set placed    [expr {$placed + [area $master]}]
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
        set slvt_area [expr {$slvt_area + [area $master]}]
    }

    # The resizer names each hold repair buffer hold<N>
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold
        set hold_area [expr {$hold_area + [area $master]}]
        dict incr hold_types $name
    }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

puts [format "FIGURES cells %d slvt %d cell_area %.3f slvt_area %.3f hold %d hold_area %.3f placed_area %.3f core_area %.3f banks %d" \
    $cells $slvt $cell_area $slvt_area $hold $hold_area $placed $core_area $banks]
puts "hold repair cells by type: $hold_types"
