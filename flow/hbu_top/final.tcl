# ============================================================================
# final.tcl  Supply pins of dont-touch cells
# ============================================================================

# Global connection skips dont-touch cells (ODB-0383), which here are the
# tree cells and the scan port repeaters, so their supply pins are joined
# with the flag lifted for the moment.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
utl::info FLW 995 "[llength $kept] dont-touch cells joined to the supply nets"
