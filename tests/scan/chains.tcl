# ============================================================================
# chains.tcl  Netlist and scan chain trace of one level
# ============================================================================
# A top chain that passes through a bank instance counts the bank's chain
# as the bank's own trace (SCAN_BANK_CHAINS) gives it.

foreach name {SCAN_DB SCAN_NETLIST SCAN_CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SCAN TRACE FAIL: $name not set"
        exit 1
    }
}
if {![file exists $::env(SCAN_DB)]} {
    puts "SCAN TRACE FAIL: no database $::env(SCAN_DB)"
    exit 1
}

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

# ----------------------------------------------------------------------------
# Bank chains
# ----------------------------------------------------------------------------
set bank_chains [dict create]
if {[info exists ::env(SCAN_BANK_CHAINS)] && $::env(SCAN_BANK_CHAINS) ne ""} {
    set handle [open $::env(SCAN_BANK_CHAINS)]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 3} {
            lassign $line chain length inversion
            dict set bank_chains $chain [list $length $inversion]
        }
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Scan inputs reached from a net
# ----------------------------------------------------------------------------
# Walks through buffers, inverters and lockup latches, which add no shift
# cycle, and returns every scan flop SI, bank scan_in or scan_out port met,
# each with the number of inversions on the way modulo 2.
proc scan_targets {net} {
    set targets {}
    set visited [dict create]
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversion
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1

        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                lappend targets [list port [$bterm getName] $inversion]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend targets [list flop $inst $inversion]
            } elseif {$master eq "hbu_bank" && [string match {scan_in*} $pin]} {
                lappend targets [list bank $iterm $inversion]
            } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next $inversion]
                }
            } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {!$inversion}]]
                }
            } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
                set next [[$inst findITerm Q] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next $inversion]
                }
            }
        }
    }
    return $targets
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
set chained [dict create]
set failures 0

# One line per chain: index, flops, inversion at the output
set output [open $::env(SCAN_CHAINS) w]

set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net       [$port getNet]
    set length    0
    set inversion 0
    set banks     {}
    set error     ""
    while {$error eq ""} {
        if {$net eq "NULL"} {
            set error "open net after $length flops"
            break
        }
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            set error "net [$net getName] after $length flops reaches [llength $targets] scan inputs"
            break
        }
        lassign [lindex $targets 0] kind object path_inversion
        set inversion [expr {$inversion ^ $path_inversion}]

        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                set error "ends at $object"
            }
            break
        }

        if {$kind eq "flop"} {
            if {[dict exists $chained [$object getName]]} {
                set error "[$object getName] met twice"
                break
            }
            dict set chained [$object getName] $chain
            incr length
            set inversion [expr {!$inversion}]
            set net [[$object findITerm QN] getNet]
            continue
        }

        # Through a bank instance, by the bank's own trace
        set pin [[$object getMTerm] getName]
        if {![regexp {\[([0-9]+)\]} $pin -> bank_chain] || ![dict exists $bank_chains $bank_chain]} {
            set error "reaches [[$object getInst] getName]/$pin with no bank trace for it"
            break
        }
        lassign [dict get $bank_chains $bank_chain] bank_length bank_inversion
        incr length $bank_length
        set inversion [expr {$inversion ^ $bank_inversion}]
        lappend banks "[[$object getInst] getName]/$bank_chain"
        set net [[[$object getInst] findITerm "scan_out\[$bank_chain\]"] getNet]
    }

    if {$error ne ""} {
        puts "chain $chain broken: $error"
        incr failures
    } elseif {!$length} {
        puts "chain $chain has no flops"
        incr failures
    } else {
        puts [format "chain %2d  %5d flops  inversion %d  %s" $chain $length $inversion $banks]
        puts $output "$chain $length $inversion"
    }
    incr chain
}
close $output

# ----------------------------------------------------------------------------
# Scan flops on no chain
# ----------------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        incr loose
    }
}
puts "chains $chain, scan flops on no chain $loose"

if {!$chain} {
    puts "SCAN TRACE FAIL: no scan_in ports"
    exit 1
}
if {$failures || $loose} {
    puts "SCAN TRACE FAIL: $failures broken chains, $loose scan flops on no chain"
    exit 1
}
puts "SCAN TRACE PASS"
