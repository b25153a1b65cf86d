# ============================================================================
# taps.tcl  Rows around macros, end caps and well taps
# ============================================================================

source flow/lib/setup.tcl

# Rows stop at the macro halo. Taps stand every 25 um, inside the kit's
# 30 um rule, and every row end gets one, which covers the short rows in the
# channels beside the macros.
lassign $hbu::macro_halo halo_x halo_y
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y
