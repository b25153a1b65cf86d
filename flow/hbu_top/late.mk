# ============================================================================
# late.mk  Settings of the stages from the clock tree on, unit top
# ============================================================================
# Included by config.mk. A change here starts the flow again from the clock
# tree, with the placement kept.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The trunk and H-tree are placed by script, and the tree builder only adds
# the leaf trees below them. The SDC is read again on the built tree, under
# a name of its own because SDC_FILE is gone by then.
export PRE_CTS_TCL            = flow/hbu_top/clock.tcl
export POST_CTS_TCL           = flow/hbu_top/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC                = flow/hbu_top/func.sdc
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# From the clock tree on, repairs see both corners, so that hold is
# repaired at FF, where it is signed off. Placement keeps the slow corner
# alone.
ifneq ($(filter do-4_% do-5_% do-6_%,$(MAKECMDGOALS)),)
export CORNERS        = slow fast
endif
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(bank_views)/hbu_bank_FF.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Most hold buffers sit on scan shift hops (QN to SI of neighbours), where
# the fast corner's clock to output barely covers the hold time and the
# uncertainty, so each ps of margin costs several hundred buffers in the
# crowded middle of the spine.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global routing leaves its last overflow to the detailed router (see
# route.tcl). The flow's own repairs after global routing are skipped: the
# stage of its own that follows (grt_repair.tcl) repairs slew, setup and
# hold on the global routes with the settings that bound its run time.
# Antennas are repaired after detailed routing only: after a global route
# with overflow, the antenna step left no global routes behind it and the
# parasitic estimate that follows it stopped (EST-0005).
export PRE_GLOBAL_ROUTE_TCL         = flow/hbu_top/route.tcl
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR      = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The detailed route runs until it is clean, up to the flow's 64 passes.
# With the bank pins on the M5 tracks and the clock routed first, the route
# of run cf-1 fell 46,240 / 6,876 / 5,624 / 108 / 1 / 0 over six passes (57
# minutes on 6 threads, run cf-1u); the five-pass cap that stood before left
# 1 violation (cf-1) and 7 without the clock routed first (pin-1).
export DETAILED_ROUTE_END_ITERATION = 64

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
export ADDITIONAL_GDS = build/hbu_bank/final.gds

# The kit gives M8 and M9 no resistance, which stops the flow's own drop
# analysis. The drop is measured at sign-off.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
