# ============================================================================
# handoff.mk  Hand-off views and the full sign-off
# ============================================================================

HANDOFF := build/handoff

# ============================================================================
# Hand-off views
# ============================================================================
# The unit and the bank abstract, each with its layout, abstract, netlist,
# Liberty and SPEF at every corner, and SDC in every mode.
handoff_corners := SS TT FF
handoff_modes   := func shift
fakeram_lib     := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

.PHONY: handoff
handoff: $(foreach level,hbu_top hbu_bank, \
		$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef $(HANDOFF)/$(level).v \
		$(foreach corner,$(handoff_corners),$(HANDOFF)/$(level)_$(corner).lib $(HANDOFF)/$(level)_$(corner).spef) \
		$(foreach mode,$(handoff_modes),$(HANDOFF)/$(level)_$(mode).sdc))

# $(1) level, $(2) log name. The sessions keep their logs under the hand-off
# folder, away from the level's own work area.
handoff_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=$(HANDOFF)/work \
	NUM_CORES=$(NUM_CORES) \
	RUN_SCRIPT=flow/hbu_top/views.tcl \
	RUN_LOG_NAME_STEM=$(2) \
	run

# ----------------------------------------------------------------------------
# Unit
# ----------------------------------------------------------------------------
# Each Liberty corner is written in a session of its own, since a session
# with several corners gives every view the slow corner's clock-to-output.
# The session also extracts its corner's SPEF, and the SS one writes the LEF.
# The scripts and constraints that the views are written with are held by a
# content stamp, as the stages are.
build/handoff_views.stamp: FORCE
	@$(call stamp,flow/hbu_top/views.tcl flow/hbu_top/func.sdc flow/hbu_top/shift.sdc \
		flow/hbu_bank/func.sdc flow/hbu_bank/shift.sdc)

$(HANDOFF)/hbu_top_%.lib $(HANDOFF)/hbu_top_%.spef: build/hbu_top/final.odb build/handoff_views.stamp \
		$(bank_views)/hbu_bank_%.lib
	rm -f $(HANDOFF)/hbu_top_$*.lib $(HANDOFF)/hbu_top_$*.spef
	VIEW_CORNER=$* VIEW_DIR=$(HANDOFF) VIEW_LIBS="$(bank_views)/hbu_bank_$*.lib $(fakeram_lib)" \
	$(call handoff_orfs,hbu_top,views_$*)
	test -s $(HANDOFF)/hbu_top_$*.lib
	test -s $(HANDOFF)/hbu_top_$*.spef

$(HANDOFF)/hbu_top.lef: $(HANDOFF)/hbu_top_SS.lib
	test -s $@

# The constraints are written at SS, on that corner's parasitics.
$(HANDOFF)/hbu_top_%.sdc: build/hbu_top/final.odb build/handoff_views.stamp \
		$(HANDOFF)/hbu_top_SS.spef $(bank_views)/hbu_bank_SS.lib
	rm -f $@
	VIEW_CORNER=SS VIEW_MODE=$* VIEW_DIR=$(HANDOFF) VIEW_SPEF=$(HANDOFF)/hbu_top_SS.spef \
	VIEW_LIBS="$(bank_views)/hbu_bank_SS.lib $(fakeram_lib)" \
	$(call handoff_orfs,hbu_top,constraints_$*)
	test -s $@

$(HANDOFF)/hbu_top.gds: build/hbu_top/final.gds
	mkdir -p $(@D)
	cp $< $@

# The netlist is written with the final database.
$(HANDOFF)/hbu_top.v: build/hbu_top/final.odb
	mkdir -p $(@D)
	cp build/hbu_top/final.v $@

# ----------------------------------------------------------------------------
# Bank abstract
# ----------------------------------------------------------------------------
# The bank's own views serve as they are. Its one extraction stands for
# every corner, as the kit has one set of extraction rules.
$(HANDOFF)/hbu_bank_%.lib: $(bank_views)/hbu_bank_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/hbu_bank_%.spef: $(bank_views)/hbu_bank.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/hbu_bank.lef $(HANDOFF)/hbu_bank.v: $(HANDOFF)/%: $(bank_views)/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/hbu_bank.gds: build/hbu_bank/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/hbu_bank_%.sdc: build/hbu_bank/final.odb build/handoff_views.stamp \
		$(bank_views)/hbu_bank.spef
	rm -f $@
	VIEW_CORNER=SS VIEW_MODE=$* VIEW_DIR=$(HANDOFF) VIEW_SPEF=$(bank_views)/hbu_bank.spef \
	VIEW_LIBS=$(fakeram_lib) \
	$(call handoff_orfs,hbu_bank,constraints_$*)
	test -s $@

# ============================================================================
# Full sign-off
# ============================================================================
# Both levels to GDS, the bank's run first, since the top's levels check
# reads it, then the project's own checks on the final databases.
SIGNOFF_JOBS ?= 8

# SIGNOFF_FLAGS=--record writes the runs' main figures to runs/signoff.csv,
# after a change that moves them.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-bank signoff-top
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-bank || failed="$$failed signoff-bank"; \
	$(MAKE) --no-print-directory signoff-top || failed="$$failed signoff-top"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"

signoff-bank: bank-flow
	signoff run signoff/hbu_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/hbu_bank

signoff-top: bank-flow top-final handoff build/hbu_top/feed_points.toml
	signoff run signoff/hbu_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/hbu_top
