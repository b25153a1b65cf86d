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
# Top level stages after placement
# ============================================================================
# Each stage starts from the database that the stage before it saved.
top_results = $(call results,hbu_top)
top_orfs    = $(call orfs,hbu_top)

.PHONY: top-cts top-grt

top-cts: build/hbu_top/cts.odb
top-grt: build/hbu_top/grt.odb

build/hbu_top/cts.stamp: FORCE
	@$(call stamp,flow/hbu_top/clock.tcl flow/hbu_top/cts.tcl)

build/hbu_top/cts.odb: build/hbu_top/place.odb build/hbu_top/cts.stamp
	cp build/hbu_top/place.odb $(top_results)/3_place.odb
	cp build/hbu_top/place.sdc $(top_results)/3_place.sdc
	$(top_orfs) do-4_1_cts do-4_cts
	cp $(top_results)/4_cts.odb $@
	cp $(top_results)/4_cts.sdc build/hbu_top/cts.sdc

build/hbu_top/grt.stamp: FORCE
	@$(call stamp,flow/hbu_top/route.tcl)

build/hbu_top/grt.odb: build/hbu_top/cts.odb build/hbu_top/grt.stamp
	cp build/hbu_top/cts.odb $(top_results)/4_cts.odb
	cp build/hbu_top/cts.sdc $(top_results)/4_cts.sdc
	$(top_orfs) do-5_1_grt
	cp $(top_results)/5_1_grt.odb $@
	cp $(top_results)/5_1_grt.sdc build/hbu_top/grt.sdc

# ============================================================================
# Bank views
# ============================================================================
# Abstract and timing model of the bank, from a copy of its most advanced
# database. The copy is taken only by make top-bank-snapshot, so the top
# never reads the bank's work area while the bank flow writes it, and never
# rebuilds it.
bank_databases := $(wildcard build/hbu_bank/final.odb build/hbu_bank/route.odb \
	build/hbu_bank/cts.odb build/hbu_bank/place.odb build/hbu_bank/floorplan.odb)
BANK_VIEW_DB  ?= $(or $(shell ls -t $(bank_databases) 2>/dev/null | head -n 1),build/hbu_bank/place.odb)
BANK_SNAPSHOT := build/top_flow/bank_snapshot/hbu_bank.odb

.PHONY: top-bank-snapshot top-bank-views
top-bank-snapshot:
	mkdir -p $(dir $(BANK_SNAPSHOT))
	cp $(BANK_VIEW_DB) $(BANK_SNAPSHOT)

# A checkout with no snapshot takes the bank's newest database, which a
# fresh build folder gets from the bank's placement.
$(BANK_SNAPSHOT): | $(BANK_VIEW_DB)
	mkdir -p $(dir $@)
	cp $(BANK_VIEW_DB) $@

top-bank-views: $(BANK_VIEWS)/hbu_bank.lef $(foreach corner,SS TT FF,$(BANK_VIEWS)/hbu_bank_$(corner).lib)

$(BANK_VIEWS)/hbu_bank_%.lib: $(BANK_SNAPSHOT) flow/hbu_top/bank_views.tcl flow/hbu_bank/func.sdc
	VIEW_CORNER=$* VIEW_DIR=$(BANK_VIEWS) BANK_DB=$(BANK_SNAPSHOT) \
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

# ============================================================================
# Supply feed points
# ============================================================================
# The list is committed beside the configuration, and sign-off compares it
# with the one built from the final grid.
.PHONY: top-feed-points
top-feed-points: build/hbu_top/feed_points.toml
	cp $< signoff/hbu_top.power.toml

build/hbu_top/feed_points.toml: build/hbu_top/final.odb flow/hbu_top/feed_points.tcl
	FEED_DB=$< FEED_OUT=$@ $(OPENROAD) -no_init -exit flow/hbu_top/feed_points.tcl
