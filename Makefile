# ============================================================================
# Makefile  HBU flow, hand-off views and checks
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
OPENROAD  ?= openroad

export NUM_CORES

.DELETE_ON_ERROR:
.PHONY: all ci-flow

all: bank-place

# ============================================================================
# Flow stages
# ============================================================================
# Each level runs the ORFS stage scripts from the project root, with its own
# work area under build/LEVEL. The stages are called by their do- targets, so
# the dependencies between saved databases are kept here.

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=build/$(1) \
	NUM_CORES=$(NUM_CORES)

results = build/$(1)/results/asap7/$(1)/base

rtl_files   := $(wildcard rtl/*.sv rtl/*.svh)
bank_rtl    := $(wildcard rtl/hbu_bank*.sv) rtl/hbu_sram_64x256.sv rtl/hbu_icg.sv
lib_scripts := $(wildcard flow/lib/*.tcl flow/scan/*.tcl)

# Content stamps: a stage is redone when the content of its inputs changes,
# not their dates, so a fresh checkout over a kept build folder rebuilds
# nothing that is still current.
.PHONY: FORCE
FORCE:

stamp = mkdir -p $(@D); sha256sum $(1) > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# $(1) level, $(2) target prefix, $(3) its RTL, $(4) the level's scripts of
# the stages after placement, which the floorplan stamp leaves out
define level_rules
.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-gp

$(2)-synth: build/$(1)/synth.v
$(2)-floorplan: build/$(1)/floorplan.odb
$(2)-place: build/$(1)/place.odb
$(2)-gp: build/$(1)/gp.odb

build/$(1)/synth.stamp: FORCE
	@$$(call stamp,$(3) flow/synth/synth.tcl $$(or $$(wildcard flow/$(1)/synth.mk),flow/$(1)/config.mk))

build/$(1)/floorplan.stamp: build/$(1)/synth.v FORCE
	@$$(call stamp,build/$(1)/synth.v $$(lib_scripts) $$(filter-out $(4),$$(wildcard flow/$(1)/*.tcl flow/$(1)/*.sdc flow/$(1)/config.mk)))

build/$(1)/synth.v: build/$(1)/synth.stamp
	$$(call orfs,$(1)) do-yosys
	cp $$(call results,$(1))/1_2_yosys.v $$@

build/$(1)/floorplan.odb: build/$(1)/floorplan.stamp
	cp build/$(1)/synth.v $$(call results,$(1))/1_2_yosys.v
	cp flow/$(1)/func.sdc $$(call results,$(1))/1_2_yosys.sdc
	$$(call orfs,$(1)) do-1_synth do-floorplan
	cp $$(call results,$(1))/2_floorplan.odb $$@
	cp $$(call results,$(1))/2_floorplan.sdc build/$(1)/floorplan.sdc

build/$(1)/gp.odb: build/$(1)/floorplan.odb
	$$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $$(call results,$(1))/3_3_place_gp.odb $$@

build/$(1)/place.odb: build/$(1)/gp.odb
	$$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $$(call results,$(1))/3_place.odb $$@
	cp $$(call results,$(1))/3_place.sdc build/$(1)/place.sdc
endef

bank_late_scripts := flow/hbu_bank/clock.tcl flow/hbu_bank/cts.tcl \
	flow/hbu_bank/eco.tcl flow/hbu_bank/views.tcl

top_late_scripts := flow/hbu_top/clock.tcl flow/hbu_top/cts.tcl flow/hbu_top/latency.tcl \
	flow/hbu_top/route.tcl flow/hbu_top/grt_repair.tcl \
	flow/hbu_top/final.tcl flow/hbu_top/eco.tcl flow/hbu_top/bank_views.tcl \
	flow/hbu_top/views.tcl flow/hbu_top/feed_points.tcl flow/hbu_top/route_eco.tcl \
	flow/hbu_top/readback_ports.tcl flow/hbu_top/port_buffers.tcl

$(eval $(call level_rules,hbu_bank,bank,$(bank_rtl),$(bank_late_scripts)))
$(eval $(call level_rules,hbu_top,top,$(rtl_files),$(top_late_scripts)))

# ============================================================================
# Bank stages after placement
# ============================================================================
# Each stage starts from the database that the stage before it saved, so a
# stage whose scripts changed is redone from there.
bank_results := $(call results,hbu_bank)
bank_orfs    := $(call orfs,hbu_bank)

.PHONY: bank-cts bank-grt bank-route bank-eco bank-final bank-views bank-flow

bank-cts:   build/hbu_bank/cts.odb
bank-grt:   build/hbu_bank/grt.odb
bank-route: build/hbu_bank/route.odb
bank-eco:   build/hbu_bank/eco.odb
bank-final: build/hbu_bank/final.gds
bank-flow:  bank-final bank-views

build/hbu_bank/cts.stamp: FORCE
	@$(call stamp,flow/hbu_bank/clock.tcl flow/hbu_bank/cts.tcl)

build/hbu_bank/eco.stamp: FORCE
	@$(call stamp,flow/hbu_bank/eco.tcl)

build/hbu_bank/cts.odb: build/hbu_bank/place.odb build/hbu_bank/cts.stamp
	cp build/hbu_bank/place.odb $(bank_results)/3_place.odb
	cp build/hbu_bank/place.sdc $(bank_results)/3_place.sdc
	$(bank_orfs) do-4_1_cts do-4_cts
	cp $(bank_results)/4_cts.odb $@
	cp $(bank_results)/4_cts.sdc build/hbu_bank/cts.sdc

build/hbu_bank/grt.odb: build/hbu_bank/cts.odb
	cp build/hbu_bank/cts.odb $(bank_results)/4_cts.odb
	cp build/hbu_bank/cts.sdc $(bank_results)/4_cts.sdc
	$(bank_orfs) do-5_1_grt
	cp $(bank_results)/5_1_grt.odb $@
	cp $(bank_results)/5_1_grt.sdc build/hbu_bank/grt.sdc

build/hbu_bank/route.odb: build/hbu_bank/grt.odb
	cp build/hbu_bank/grt.odb $(bank_results)/5_1_grt.odb
	cp build/hbu_bank/grt.sdc $(bank_results)/5_1_grt.sdc
	$(bank_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(bank_results)/5_route.odb $@
	cp $(bank_results)/5_route.sdc build/hbu_bank/route.sdc

# Hold margin repair on the routed bank, which routes it again
build/hbu_bank/eco.odb: build/hbu_bank/route.odb build/hbu_bank/eco.stamp
	cp build/hbu_bank/route.odb $(bank_results)/5_route.odb
	rm -f $@
	ECO_DB=$@ $(bank_orfs) RUN_SCRIPT=flow/hbu_bank/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -s $@

build/hbu_bank/final.odb: build/hbu_bank/eco.odb
	cp build/hbu_bank/eco.odb $(bank_results)/5_route.odb
	cp build/hbu_bank/route.sdc $(bank_results)/5_route.sdc
	$(bank_orfs) do-finish do-gds
	cp $(bank_results)/6_final.odb $@
	cp $(bank_results)/6_final.v build/hbu_bank/final.v

build/hbu_bank/final.gds: build/hbu_bank/final.odb
	cp $(bank_results)/6_final.gds $@

# ============================================================================
# Bank views for the top
# ============================================================================
# One session for each corner, since a session with several corners gives
# every view the slow corner's clock-to-output.
bank_views  := build/hbu_bank/views

bank-views: $(foreach corner,SS TT FF,$(bank_views)/hbu_bank_$(corner).lib) \
	$(bank_views)/hbu_bank.lef $(bank_views)/hbu_bank.spef $(bank_views)/hbu_bank.v

build/hbu_bank/views.stamp: FORCE
	@$(call stamp,flow/hbu_bank/views.tcl flow/hbu_bank/func.sdc)

$(bank_views)/hbu_bank_%.lib: build/hbu_bank/final.odb build/hbu_bank/views.stamp
	rm -f $@
	VIEW_CORNER=$* VIEW_DIR=$(bank_views) \
	$(bank_orfs) RUN_SCRIPT=flow/hbu_bank/views.tcl RUN_LOG_NAME_STEM=views_$* run
	test -s $@

$(bank_views)/hbu_bank.lef $(bank_views)/hbu_bank.spef: $(bank_views)/hbu_bank_SS.lib
	test -s $@

# The SS session extracts the SPEF that the other corners read.
$(bank_views)/hbu_bank_TT.lib $(bank_views)/hbu_bank_FF.lib: $(bank_views)/hbu_bank.spef

$(bank_views)/hbu_bank.v: build/hbu_bank/final.odb
	mkdir -p $(@D)
	cp build/hbu_bank/final.v $@

# ============================================================================
# Continuous integration
# ============================================================================

# The flow through global placement of the bank, held to its constraints,
# macros and supplies.
ci-flow: build/hbu_bank/gp.odb
	CHECK_DB=$< CHECK_SDC=flow/hbu_bank/func.sdc CHECK_LAYOUT=1 \
	$(OPENROAD) -no_init -exit tests/flow_checks/ci_flow.tcl 2>&1 | tee build/hbu_bank/ci_func.log
	CHECK_DB=$< CHECK_SDC=flow/hbu_bank/shift.sdc CHECK_LAYOUT=0 \
	$(OPENROAD) -no_init -exit tests/flow_checks/ci_flow.tcl 2>&1 | tee build/hbu_bank/ci_shift.log
	! grep -E '\[(WARNING|ERROR) (STA|ORD)-[0-9]+\]' build/hbu_bank/ci_func.log build/hbu_bank/ci_shift.log
	grep -q '^CI FLOW PASS' build/hbu_bank/ci_func.log
	grep -q '^CI FLOW PASS' build/hbu_bank/ci_shift.log

# Floorplan and scan targets on the placed bank
.PHONY: bank-flow-checks
bank-flow-checks: build/hbu_bank/place.odb
	CHECK_DB=$< $(OPENROAD) -no_init -exit tests/flow_checks/floorplan.tcl 2>&1 | tee build/hbu_bank/flow_checks.log
	grep -q '^FLOW CHECKS PASS' build/hbu_bank/flow_checks.log

include $(wildcard mk/*.mk)
