# ============================================================================
# scan_swap.tcl  Scan flops at the top, synchronizers kept
# ============================================================================
# The reset synchronizers keep their asynchronous flops, which have no scan
# twin, so the library's swap stops on them after replacing every other
# flop. That stop is accepted here only when the synchronizers are all that
# is left.

source flow/lib/setup.tcl

set failed [catch {source flow/scan/swap.tcl} message]

set kept {}
foreach inst [[hbu::block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF} $master_name]} {
        lappend kept $inst
    }
}
foreach inst $kept {
    if {![string match u_clkrst.u_*_sync.* [$inst getName]]} {
        utl::error FLW 990 "[$inst getName] ([[$inst getMaster] getName]) left without scan: $message"
    }
}
if {$failed && ![llength $kept]} {
    utl::error FLW 991 "scan swap failed: $message"
}
utl::info FLW 992 "[llength $kept] synchronizer flops kept without scan"
