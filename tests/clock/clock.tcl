# ============================================================================
# clock.tcl  Flat clock insertion and skew at SS
# ============================================================================

source tests/flat/libraries.tcl

set insertion_limit 590.0
set skew_limit      100.0
set ctl_limit       420.0
set mirror_limit    20.0

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
read_corner_libraries SS
read_verilog $::env(CLOCK_BANK_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)
link_design hbu_top

set orientation [dict create]
set handle [open $::env(CLOCK_INSTANCES)]
foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
        dict set orientation {*}$line
    }
}
close $handle
if {[dict size $orientation] != 8} {
    fail "[dict size $orientation] bank instances, not 8"
}

read_spef $::env(CLOCK_TOP_SPEF)
foreach bank [dict keys $orientation] {
    read_spef -path $bank $::env(CLOCK_BANK_SPEF)
}
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Every arrival carries the 5% late derate, as the skew is measured
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Arrivals are found by the first timing report
report_worst_slack -max

# ----------------------------------------------------------------------------
# Late rise latency of each clock at a pin, in ps
# ----------------------------------------------------------------------------
proc latencies {pin} {
    set found [dict create]
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} continue
        if {$kind ne "prop"} {
            error "$clock is ideal at [get_full_name $pin]"
        }
        set latency [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
            dict set found $clock $latency
        }
    }
    $paths finish
    return $found
}

# Minimum and maximum of a group, with the pins where they occur
proc widen {group value pin} {
    global range
    if {![dict exists $range $group]} {
        dict set range $group [list $value $value 0 $pin $pin]
    }
    lassign [dict get $range $group] low high count first last
    if {$value < $low} {
        set low $value
        set first $pin
    }
    if {$value > $high} {
        set high $value
        set last $pin
    }
    dict set range $group [list $low $high [incr count] $first $last]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every register and latch clock pin and every SRAM clock pin, grouped by
# level (top or bank instance) and kind
set range [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set level top
    if {[regexp {^([^/]+)/} $name -> instance] && [dict exists $orientation $instance]} {
        set level $instance
    }
    set kind flops
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256"} {
        set kind srams
    }

    set found [latencies $pin]
    if {[dict exists $found ctl_clk]} {
        widen ctl_clk [dict get $found ctl_clk] $name
    } elseif {[dict exists $found core_clk]} {
        set latency [dict get $found core_clk]
        widen core_clk $latency $name
        widen "$level $kind" $latency $name
    } else {
        incr unclocked
    }
}
if {$unclocked} {
    fail "$unclocked clock pins reached by neither clock"
}

# ----------------------------------------------------------------------------
# Bank clock ports
# ----------------------------------------------------------------------------
# Read at the first cell input behind each bank's core_clk port
foreach bank [dict keys $orientation] {
    set port_latency ""
    foreach pin [get_pins -of_objects [get_nets $bank/core_clk]] {
        if {[get_property $pin direction] ne "input"} continue
        set found [latencies $pin]
        if {[dict exists $found core_clk]} {
            set latency [dict get $found core_clk]
            if {$port_latency eq "" || $latency > $port_latency} {
                set port_latency $latency
            }
        }
    }
    if {$port_latency eq ""} {
        fail "no core_clk at the clock port of $bank"
        continue
    }
    widen "port [dict get $orientation $bank]" $port_latency $bank
    widen "$bank port" $port_latency $bank
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
puts ""
puts "core_clk late latency at SS, 5% derate, ps"
puts [format "%-22s %6s %8s %8s %8s" group sinks min max spread]
foreach group [lsort -dictionary [dict keys $range]] {
    lassign [dict get $range $group] low high count
    puts [format "%-22s %6d %8.1f %8.1f %8.1f" $group $count $low $high [expr {$high - $low}]]
}
puts ""
foreach group {core_clk ctl_clk} {
    if {[dict exists $range $group]} {
        lassign [dict get $range $group] low high count first last
        puts [format "%s earliest %.1f ps at %s, latest %.1f ps at %s" $group $low $first $high $last]
    }
}
puts ""

foreach group [concat {core_clk ctl_clk {top flops}} \
                   [lmap bank [dict keys $orientation] { string cat "$bank flops" }] \
                   [lmap bank [dict keys $orientation] { string cat "$bank srams" }]] {
    if {![dict exists $range $group]} {
        fail "no sinks in group $group"
    }
}

if {[dict exists $range core_clk]} {
    lassign [dict get $range core_clk] low high
    set skew [expr {$high - $low}]
    puts [format "core_clk insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
        $high $insertion_limit $skew $skew_limit]
    if {$high > $insertion_limit} {
        fail [format "core_clk insertion %.1f ps over %.0f" $high $insertion_limit]
    }
    if {$skew > $skew_limit} {
        fail [format "core_clk skew %.1f ps over %.0f" $skew $skew_limit]
    }
}

if {[dict exists $range ctl_clk]} {
    set high [lindex [dict get $range ctl_clk] 1]
    puts [format "ctl_clk insertion %.1f ps (limit %.0f)" $high $ctl_limit]
    if {$high > $ctl_limit} {
        fail [format "ctl_clk insertion %.1f ps over %.0f" $high $ctl_limit]
    }
}

# Largest difference between any R0 and any MX bank at the clock port
if {[dict exists $range "port R0"] && [dict exists $range "port MX"]} {
    lassign [dict get $range "port R0"] r0_low r0_high
    lassign [dict get $range "port MX"] mx_low mx_high
    set mirror [expr {max(abs($r0_high - $mx_low), abs($mx_high - $r0_low))}]
    puts [format "bank clock port R0 against MX %.1f ps (limit %.0f)" $mirror $mirror_limit]
    if {$mirror > $mirror_limit} {
        fail [format "bank clock port R0 against MX %.1f ps over %.0f" $mirror $mirror_limit]
    }
} else {
    fail "bank clock ports not found in both orientations"
}

if {[llength $failures]} {
    puts "CLOCK CHECK FAIL: [llength $failures] failures"
    exit 1
}
puts "CLOCK CHECK PASS"
