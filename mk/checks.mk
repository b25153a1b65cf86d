# ============================================================================
# checks.mk  The project's own checks
# ============================================================================

.PHONY: xcheck

# Four-state reset check of the unit's outputs in Icarus
xcheck:
	bash tests/xcheck/run.sh
