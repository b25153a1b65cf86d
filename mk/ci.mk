# ============================================================================
# ci.mk  Landing checks
# ============================================================================

.PHONY: ci

# Each step runs even when an earlier one failed; the script counts them.
ci:
	bash tests/ci/run_all.sh
