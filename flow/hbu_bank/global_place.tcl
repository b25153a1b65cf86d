# ============================================================================
# global_place.tcl  Scan stitching and mouth screens after global placement
# ============================================================================

source flow/scan/stitch.tcl

# The half-density screens over the channel mouths guide the global placer
# only. The legalizer takes every blockage as hard and would report the
# taps under them as off their rows.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
