# ============================================================================
# place_repair.tcl  Setup repair on the placed bank
# ============================================================================

# The lane select (dsp_valid) fans out to every delta bit across the whole
# width. Its buffer tree is rebuilt for timing here, so the placement is
# judged with it, and the legalizer that follows places the new buffers.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_last_gasp -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
