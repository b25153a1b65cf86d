# ============================================================================
# signoff_checks.mk  Own checks beside the sign-off command
# ============================================================================

# Final databases, and the sign-off runs' netlists and extracted SPEF. An
# earlier database may be named on the command line (OWN_BANK_DB=...); the
# clock check then estimates the wires of any level without a SPEF.
OWN_BANK_DB  ?= build/hbu_bank/final.odb
OWN_TOP_DB   ?= build/hbu_top/final.odb
OWN_BANK_GDS ?= build/hbu_bank/final.gds
OWN_TOP_GDS  ?= build/hbu_top/final.gds
OWN_BANK_OUT ?= build/signoff/hbu_bank
OWN_TOP_OUT  ?= build/signoff/hbu_top

.PHONY: scan-check clock-check flat-timing figures-check space-check own-checks

# Scan shift through the bank's four chains and the unit's 36
scan-check:
	SCAN_BANK_DB=$(OWN_BANK_DB) SCAN_TOP_DB=$(OWN_TOP_DB) bash tests/scan/run.sh

# core_clk and ctl_clk insertion, skew and the mirror difference, flat at SS
clock-check:
	CLOCK_BANK_DB=$(OWN_BANK_DB) CLOCK_TOP_DB=$(OWN_TOP_DB) \
	CLOCK_BANK_SPEF=$(OWN_BANK_OUT)/parasitics/SS.spef \
	CLOCK_TOP_SPEF=$(OWN_TOP_OUT)/parasitics/SS.spef \
	bash tests/clock/run.sh

# Setup and hold across both levels, func and shift, SS and FF
flat-timing:
	FLAT_BANK_OUT=$(OWN_BANK_OUT) FLAT_TOP_OUT=$(OWN_TOP_OUT) bash tests/flat/run.sh

# Bank utilization, SLVT share and hold buffer area
figures-check:
	FIGURES_BANK_DB=$(OWN_BANK_DB) FIGURES_TOP_DB=$(OWN_TOP_DB) bash tests/figures/run.sh

# Minimum metal spacing over the whole die of both levels, every edge
space-check:
	SPACE_BANK_GDS=$(OWN_BANK_GDS) SPACE_TOP_GDS=$(OWN_TOP_GDS) bash tests/space/run.sh

# All five, each run even when an earlier one failed
own-checks:
	@failed=""; \
	for check in scan-check clock-check flat-timing figures-check space-check; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"
