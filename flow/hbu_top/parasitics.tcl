# ============================================================================
# parasitics.tcl  Wire estimates for placement and the clock tree
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The trunk and H-tree run on M6 and M7, not at the platform's clock
# estimate of 51 ohm/um
set_wire_rc -clock -layer M6
