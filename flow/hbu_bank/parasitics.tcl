# ============================================================================
# parasitics.tcl  Wire estimates for placement and the clock tree
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets route on M4 and M5, mostly M5
set_wire_rc -clock -layer M5
