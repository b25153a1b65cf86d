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

# Detailed routing is most of the top's run time, so it gets more threads,
# again at a fixed count.
TOP_ROUTE_CORES := 12
build/hbu_top/route.odb: NUM_CORES := $(TOP_ROUTE_CORES)

# Synthesis reads the bank's Liberty for its ports only, so a newer view
# does not call for a new netlist.
build/hbu_top/synth.v: | $(BANK_VIEWS)/hbu_bank_SS.lib
build/hbu_top/floorplan.odb: $(BANK_VIEWS)/hbu_bank.lef $(BANK_VIEWS)/hbu_bank_SS.lib

# From the clock tree on, the flow reads the fast view too (late.mk), and
# the hand-off and sign-off read all three.
build/hbu_top/cts.odb: $(BANK_VIEWS)/hbu_bank_FF.lib $(BANK_VIEWS)/hbu_bank_TT.lib

# ============================================================================
# Top level stages after placement
# ============================================================================
# Each stage starts from the database that the stage before it saved.
top_results = $(call results,hbu_top)
top_orfs    = $(call orfs,hbu_top)

.PHONY: top-cts top-grt top-grt-repair top-route top-final

top-cts:   build/hbu_top/cts.odb
top-grt:   build/hbu_top/grt.odb
top-grt-repair: build/hbu_top/grt_repair.odb
top-route: build/hbu_top/route.odb
top-final: build/hbu_top/final.gds

build/hbu_top/cts.stamp: FORCE
	@$(call stamp,flow/hbu_top/clock.tcl flow/hbu_top/cts.tcl flow/hbu_top/latency.tcl flow/hbu_top/late.mk)

build/hbu_top/cts.odb: build/hbu_top/place.odb build/hbu_top/cts.stamp
	cp build/hbu_top/place.odb $(top_results)/3_place.odb
	cp build/hbu_top/place.sdc $(top_results)/3_place.sdc
	$(top_orfs) do-4_1_cts do-4_cts
	cp $(top_results)/4_cts.odb $@
	cp $(top_results)/4_cts.sdc build/hbu_top/cts.sdc

# Readback port gates beside their pins
# The gates that hold rb_valid and rb_data low while the readback copy of
# the core reset is set move from their registers to their pins, fed by
# repeaters and by a tree of the copy's own in the column, before global
# routing (flow/hbu_top/readback_ports.tcl). No function or register
# changes.
.PHONY: top-readback-ports
top-readback-ports: build/hbu_top/readback_ports.odb

build/hbu_top/readback_ports.stamp: FORCE
	@$(call stamp,flow/hbu_top/readback_ports.tcl)

build/hbu_top/readback_ports.odb: build/hbu_top/cts.odb build/hbu_top/readback_ports.stamp
	cp build/hbu_top/cts.odb $(top_results)/4_cts.odb
	cp build/hbu_top/cts.sdc $(top_results)/4_cts.sdc
	$(top_orfs) CORNERS="slow fast" RUN_SCRIPT=flow/hbu_top/readback_ports.tcl \
		RUN_LOG_NAME_STEM=4_2_readback_ports run
	cp $(top_results)/4_2_readback_ports.odb $@

build/hbu_top/grt.stamp: FORCE
	@$(call stamp,flow/hbu_top/route.tcl flow/lib/clock_first.tcl flow/hbu_top/latency.tcl)

build/hbu_top/grt.odb: build/hbu_top/readback_ports.odb build/hbu_top/grt.stamp
	cp build/hbu_top/readback_ports.odb $(top_results)/4_cts.odb
	cp build/hbu_top/cts.sdc $(top_results)/4_cts.sdc
	$(top_orfs) do-5_1_grt
	cp $(top_results)/5_1_grt.odb $@
	cp $(top_results)/5_1_grt.sdc build/hbu_top/grt.sdc
	cp $(top_results)/route.guide build/hbu_top/grt.guide

build/hbu_top/grt_repair.stamp: FORCE
	@$(call stamp,flow/hbu_top/grt_repair.tcl)

# The flow loads both corners only for its own stage targets, so they are
# named here.
build/hbu_top/grt_repair.odb: build/hbu_top/grt.odb build/hbu_top/grt_repair.stamp
	cp build/hbu_top/grt.odb $(top_results)/5_1_grt.odb
	cp build/hbu_top/grt.sdc $(top_results)/5_1_grt.sdc
	$(top_orfs) CORNERS="slow fast" RUN_SCRIPT=flow/hbu_top/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair run
	cp $(top_results)/5_1_grt_repair.odb $@
	cp $(top_results)/5_1_grt_repair.sdc build/hbu_top/grt_repair.sdc
	cp $(top_results)/route.guide build/hbu_top/grt_repair.guide

# Global route again after the repairs
# The repairs route the nets that they add or change incrementally, over
# the routes of the first global route, and in the detailed route those
# guides left many more violations than the first global route's did: on
# run spc-1 the first pass left 99,647 on the repaired database (run
# spr-3) against 57,657 without the repairs (run spr-1), 7,482 of them
# shorts on M6 against 944, and 2,949 of spr-3's 3,181 M6 short markers
# lie on nets that the resizer added. Here the
# repaired database is routed globally once more from the start, with the
# flow's global route step and the settings of route.tcl (clock first),
# so that every net, old and new, is negotiated together. The first
# global route's log is kept under its own name.
.PHONY: top-grt-reroute
top-grt-reroute: build/hbu_top/grt_reroute.odb

top_logs = build/hbu_top/logs/asap7/hbu_top/base

build/hbu_top/grt_reroute.odb: build/hbu_top/grt_repair.odb build/hbu_top/grt.stamp
	cp build/hbu_top/grt_repair.odb $(top_results)/4_cts.odb
	cp build/hbu_top/cts.sdc $(top_results)/4_cts.sdc
	cp $(top_logs)/5_1_grt.log $(top_logs)/5_1_grt_first.log
	$(top_orfs) do-5_1_grt
	mv $(top_logs)/5_1_grt.log $(top_logs)/5_1_grt_reroute.log
	mv $(top_logs)/5_1_grt_first.log $(top_logs)/5_1_grt.log
	cp $(top_results)/5_1_grt.odb $@
	cp $(top_results)/5_1_grt.sdc build/hbu_top/grt_reroute.sdc
	cp $(top_results)/route.guide build/hbu_top/grt_reroute.guide

# Detailed routing starts from that global route and follows its guides,
# so both are put back together under the names the flow's route step
# reads.
#
# The route runs the flow's setting of late.mk: up to 64 passes and five
# antenna rounds, until it is clean. TOP_ROUTE_PASSES=N caps it after pass
# number N (the flow's DETAILED_ROUTE_END_ITERATION) without the antenna
# rounds, for trials; a capped route leaves violations that the GDS
# carries.
TOP_ROUTE_PASSES ?=
top_route_cap = $(if $(TOP_ROUTE_PASSES),DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_PASSES) MAX_REPAIR_ANTENNAS_ITER_DRT=)

build/hbu_top/route.odb: build/hbu_top/grt_reroute.odb
	cp build/hbu_top/grt_reroute.odb $(top_results)/5_1_grt.odb
	cp build/hbu_top/grt_reroute.sdc $(top_results)/5_1_grt.sdc
	cp build/hbu_top/grt_reroute.guide $(top_results)/route.guide
	$(top_orfs) $(top_route_cap) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(top_results)/5_route.odb $@
	cp $(top_results)/5_route.sdc build/hbu_top/route.sdc

# Repairs on the routed database: antennas, slew, capacitance, setup and
# hold, with the new and resized cells legalized among locked ones and
# their nets routed again. On the route of run cf-1 (clock routed first) it
# took setup at SS from -529.1 to -382.5 ps and hold at FF from -38.2 to
# -5.7 ps with 764 hold buffers, in 6 minutes of repairs and 27 s of
# incremental global route (run eco-9); on the earlier capped routes, with
# thousands of hold buffers to place, its legalization or its incremental
# global route did not end in bounded time (runs/hbu_top-eco.rst).
.PHONY: top-route-eco
top-route-eco: build/hbu_top/route_eco.odb
build/hbu_top/route_eco.odb: NUM_CORES := $(TOP_ROUTE_CORES)

build/hbu_top/route_eco.stamp: FORCE
	@$(call stamp,flow/hbu_top/route_eco.tcl)

# The stage runs in rounds, each on the result of the one before, for as
# long as the stage asks for another (route_eco.tcl, section Rounds). Each
# round keeps its log under its own name.
build/hbu_top/route_eco.odb: build/hbu_top/route.odb build/hbu_top/route_eco.stamp
	cp build/hbu_top/route.odb $(top_results)/5_route.odb
	cp build/hbu_top/route.sdc $(top_results)/5_route.sdc
	set -e; round=1; while :; do \
		$(top_orfs) CORNERS="slow fast" ECO_ROUND=$$round RUN_SCRIPT=flow/hbu_top/route_eco.tcl \
			RUN_LOG_NAME_STEM=5_4_route_eco_$$round run; \
		cp $(top_results)/5_4_route_eco.odb $(top_results)/5_route.odb; \
		test "$$(cat $(top_results)/5_4_route_eco.next)" = 1 || break; \
		round=$$((round + 1)); \
	done
	cp $(top_results)/5_4_route_eco.odb $@

# Output port buffers
# Every output port that logic drives directly, as the readback port
# stage leaves rb_valid and rb_data, gets a buffer beside its driver on the
# routed database, and the nets at the buffers are routed again
# (flow/hbu_top/port_buffers.tcl).
.PHONY: top-port-buffers
top-port-buffers: build/hbu_top/port_buffers.odb
build/hbu_top/port_buffers.odb: NUM_CORES := 8

build/hbu_top/port_buffers.stamp: FORCE
	@$(call stamp,flow/hbu_top/port_buffers.tcl)

build/hbu_top/port_buffers.odb: build/hbu_top/route.odb build/hbu_top/port_buffers.stamp
	cp build/hbu_top/route.odb $(top_results)/5_route.odb
	cp build/hbu_top/route.sdc $(top_results)/5_route.sdc
	$(top_orfs) RUN_SCRIPT=flow/hbu_top/port_buffers.tcl RUN_LOG_NAME_STEM=5_4_port_buffers run
	cp $(top_results)/5_4_port_buffers.odb $@

build/hbu_top/final.stamp: FORCE
	@$(call stamp,flow/hbu_top/final.tcl)

# The final stage is built from the route with its port buffers. The
# repair stage above (top-route-eco) is left
# out of the chain: on the route of run sel-13r its round lost 32 ps of
# setup at SS for 9 ps of hold at FF, and its reroute takes as long as the
# route itself.
build/hbu_top/final.odb: build/hbu_top/port_buffers.odb build/hbu_top/final.stamp
	cp build/hbu_top/port_buffers.odb $(top_results)/5_route.odb
	cp build/hbu_top/route.sdc $(top_results)/5_route.sdc
	$(top_orfs) PRE_FINAL_REPORT_TCL=flow/hbu_top/final.tcl do-finish do-gds
	cp $(top_results)/6_final.odb $@
	cp $(top_results)/6_final.v build/hbu_top/final.v

build/hbu_top/final.gds: build/hbu_top/final.odb
	cp $(top_results)/6_final.gds $@

# ============================================================================
# Bank views
# ============================================================================
# The top is built on the bank's own views, extracted from its final
# database. BANK_VIEWS_FROM=place gives early views from the placed bank
# instead, so that the top's netlist and constraints can be checked before
# the bank is routed.
BANK_VIEWS_FROM ?= final

.PHONY: top-bank-views
top-bank-views: $(BANK_VIEWS)/hbu_bank.lef $(foreach corner,SS TT FF,$(BANK_VIEWS)/hbu_bank_$(corner).lib)

ifeq ($(BANK_VIEWS_FROM),final)

$(BANK_VIEWS)/hbu_bank%: $(bank_views)/hbu_bank%
	mkdir -p $(@D)
	cp $< $@

else

build/top_flow/bank_views.stamp: FORCE
	@$(call stamp,flow/hbu_top/bank_views.tcl flow/hbu_bank/func.sdc)

$(BANK_VIEWS)/hbu_bank_%.lib: build/hbu_bank/place.odb build/top_flow/bank_views.stamp
	VIEW_CORNER=$* VIEW_DIR=$(BANK_VIEWS) BANK_DB=build/hbu_bank/place.odb \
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

endif

# ============================================================================
# Supply feed points
# ============================================================================
# The list is committed beside the configuration, and sign-off compares it
# with the one built from the final grid.
.PHONY: top-feed-points
top-feed-points: build/hbu_top/feed_points.toml
	cp $< signoff/hbu_top.power.toml

build/hbu_top/feed_points.stamp: FORCE
	@$(call stamp,flow/hbu_top/feed_points.tcl)

build/hbu_top/feed_points.toml: build/hbu_top/final.odb build/hbu_top/feed_points.stamp
	FEED_DB=$< FEED_OUT=$@ $(OPENROAD) -no_init -exit flow/hbu_top/feed_points.tcl
