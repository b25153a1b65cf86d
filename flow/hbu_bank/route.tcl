# ============================================================================
# route.tcl  Legalizer reach for the repairs after global routing
# ============================================================================

# The repairs after global routing put buffers on the Steiner points of nets
# that cross the macro row, up to 47 um from the nearest row, and the flow
# legalizes them without arguments, whose reach is 27 um. Calls without a
# reach get 100 by 60 um here.
if {[info commands hbu_detailed_placement] eq ""} {
    rename detailed_placement hbu_detailed_placement
    proc detailed_placement {args} {
        if {"-max_displacement" ni $args} {
            lappend args -max_displacement {100 60}
        }
        hbu_detailed_placement {*}$args
    }
}
