# ============================================================================
# handoff.mk  Hand-off views and the full sign-off
# ============================================================================

HANDOFF := build/handoff

# The bank views, also set in top.mk, which is read after this file
BANK_VIEWS ?= build/top_flow/bank_views

# ============================================================================
# Hand-off views
# ============================================================================
# Each Liberty corner is written in a session of its own, since a session
# with several corners gives every view the slow corner's clock-to-output.
.PHONY: handoff
handoff: $(foreach corner,SS TT FF,$(HANDOFF)/hbu_top_$(corner).lib) \
	$(HANDOFF)/hbu_top.lef $(HANDOFF)/hbu_top.spef $(HANDOFF)/hbu_top.gds \
	$(HANDOFF)/hbu_top.v $(HANDOFF)/hbu_top_func.sdc $(HANDOFF)/hbu_top_shift.sdc

$(HANDOFF)/hbu_top_%.lib: build/hbu_top/final.odb flow/hbu_top/views.tcl flow/hbu_top/func.sdc \
		$(BANK_VIEWS)/hbu_bank_SS.lib
	VIEW_CORNER=$* VIEW_DIR=$(HANDOFF) \
	$(top_orfs) RUN_SCRIPT=flow/hbu_top/views.tcl RUN_LOG_NAME_STEM=views_$* run
	test -s $@

$(HANDOFF)/hbu_top.lef $(HANDOFF)/hbu_top.spef: $(HANDOFF)/hbu_top_SS.lib
	test -s $@

$(HANDOFF)/hbu_top.gds: build/hbu_top/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/hbu_top.v: build/hbu_top/final.odb
	mkdir -p $(@D)
	cp build/hbu_top/final.v $@

$(HANDOFF)/hbu_top_%.sdc: flow/hbu_top/%.sdc
	mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Full sign-off
# ============================================================================
# Both levels to GDS, the bank's run first, since the top's levels check
# reads it, then the project's own checks on the final databases.
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-bank signoff-top
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-bank || failed="$$failed signoff-bank"; \
	$(MAKE) --no-print-directory signoff-top || failed="$$failed signoff-top"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"

signoff-bank: bank-flow
	signoff run signoff/hbu_bank.toml -j $(SIGNOFF_JOBS) --out build/signoff/hbu_bank

signoff-top: bank-flow top-final handoff build/hbu_top/feed_points.toml
	signoff run signoff/hbu_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/hbu_top
