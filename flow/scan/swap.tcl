# ============================================================================
# swap.tcl  Replace plain flops by scan flops
# ============================================================================
# Each DFFHQNx<n> becomes the SDFHx<n> of the same threshold voltage, under
# the same instance name. SE goes to the scan enable port. SI is tied to the
# flop's own QN until the chains are stitched after global placement, which
# leaves the functional path unchanged in either mode.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 940 "no scan_en net to drive the scan enables"
}

set swapped 0
set left    0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF[A-Z]*x([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} continue
    if {![regexp {^DFFHQNx} $master_name]} {
        incr left
        utl::warn FLW 941 "[$inst getName] ($master_name) has no scan replacement"
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

utl::info FLW 942 "$swapped flops replaced by scan flops, $left left as they were"
if {$left} {
    utl::error FLW 943 "$left flops without a scan replacement"
}
