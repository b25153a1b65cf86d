# ============================================================================
# top.mk  Top level flow settings and bank views
# ============================================================================

TOP_CORES  := 4
BANK_VIEWS := build/top_flow/bank_views

# ============================================================================
# Top level stages
# ============================================================================
# The top runs on its own thread count, whatever the rest of the tree uses.
build/hbu_top/%: NUM_CORES := $(TOP_CORES)
top-%: NUM_CORES := $(TOP_CORES)

# Synthesis reads the bank's Liberty for its ports only, so a newer view
# does not call for a new netlist.
build/hbu_top/synth.v: | $(BANK_VIEWS)/hbu_bank_SS.lib
build/hbu_top/floorplan.odb: $(BANK_VIEWS)/hbu_bank.lef $(BANK_VIEWS)/hbu_bank_SS.lib

# ============================================================================
# Bank views
# ============================================================================
# Abstract and timing model of the bank, taken from its most advanced
# database so far. Make the top with -o on that database, so that the bank's
# own work area is never rebuilt from here.
bank_databases := $(wildcard build/hbu_bank/final.odb build/hbu_bank/route.odb \
	build/hbu_bank/cts.odb build/hbu_bank/place.odb build/hbu_bank/floorplan.odb)
BANK_VIEW_DB ?= $(or $(shell ls -t $(bank_databases) 2>/dev/null | head -n 1),build/hbu_bank/place.odb)

.PHONY: top-bank-views
top-bank-views: $(BANK_VIEWS)/hbu_bank.lef $(foreach corner,SS TT FF,$(BANK_VIEWS)/hbu_bank_$(corner).lib)

$(BANK_VIEWS)/hbu_bank_%.lib: $(BANK_VIEW_DB) flow/hbu_top/bank_views.tcl flow/hbu_bank/func.sdc
	VIEW_CORNER=$* VIEW_DIR=$(BANK_VIEWS) BANK_DB=$(BANK_VIEW_DB) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		FLOW_HOME=$(FLOW_HOME) \
		DESIGN_CONFIG=flow/hbu_bank/config.mk \
		WORK_HOME=build/top_flow/bank_work \
		NUM_CORES=$(TOP_CORES) \
		RUN_SCRIPT=flow/hbu_top/bank_views.tcl \
		RUN_LOG_NAME_STEM=bank_views_$* \
		run
	test -s $@

$(BANK_VIEWS)/hbu_bank.lef: $(BANK_VIEWS)/hbu_bank_SS.lib
	test -s $@
