# ============================================================================
# macro_nets.tcl  SRAM control nets buffered per facing pair
# ============================================================================

source flow/lib/setup.tcl

# The address, enable and write enable go to all four macros, whose pins
# sit at the top of the two facing channels. Left to the resizer, their
# trees cross the macros on M4, where the macros block every track. One
# buffer at the mouth of each channel drives the pins of its pair, so each
# tree climbs its own channel.
set macros [hbu::instances_of $hbu::macro_master]
set buffer_cell BUFx4_ASAP7_75t_L
lassign [hbu::macro_row] origins row_y
lassign [hbu::master_size $hbu::macro_master] macro_width

# Placer buffers on the control nets
# Timing-driven global placement may already have buffered these nets, and
# its trees need not split the loads by pair. Its buffers between the
# control logic and the macro pins are removed first, so each control pin
# of the four macros is on one net again.
proc hbu::macro_net_buffers {iterm} {
    set found {}
    while 1 {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $found
        }
        lappend found [$driver getName]
        set iterm [$driver findITerm A]
    }
}

set placer_buffers {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_name [[$iterm getMTerm] getName]
        if {[string match wd_in* $pin_name] || $pin_name eq "clk"} continue
        lappend placer_buffers {*}[hbu::macro_net_buffers $iterm]
    }
}
set placer_buffers [lsort -unique $placer_buffers]
if {[llength $placer_buffers]} {
    remove_buffers {*}[get_cells $placer_buffers]
}
utl::info FLW 945 "[llength $placer_buffers] placer buffers removed from the SRAM control nets"

set count 0
foreach pair {{0 1} {2 3}} channel {0 1} {
    lassign $pair left right
    set mouth_x [expr {([lindex $origins $left] + $macro_width + [lindex $origins $right]) / 2}]
    set mouth_y [expr {$row_y - 2.0}]
    set left_inst  [lindex $macros $left]
    foreach iterm [$left_inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin_name [[$iterm getMTerm] getName]
        if {[string match wd_in* $pin_name] || $pin_name eq "clk"} continue
        set loads {}
        foreach index $pair {
            lappend loads [get_pins "[[lindex $macros $index] getName]/$pin_name"]
        }
        set name [regsub -all {[^A-Za-z0-9]} "sram_${pin_name}_$channel" _]
        insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
            -location [list $mouth_x $mouth_y] -buffer_name $name -net_name ${name}_net
        incr count
    }
}
utl::info FLW 944 "$count SRAM control buffers at the channel mouths"
