# ============================================================================
# config.mk  Flow settings of the unit top
# ============================================================================

export DESIGN_NAME     = hbu_top
export DESIGN_NICKNAME = hbu_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The banks are hardened: synthesis reads their Liberty view, which makes
# hbu_bank a black box, so the bank's own RTL stays out of the file list.
bank_sources = $(wildcard rtl/hbu_bank*.sv) rtl/hbu_sram_64x256.sv

export VERILOG_FILES = $(filter-out $(bank_sources),$(shell cat rtl/files.f))
export SDC_FILE      = flow/hbu_top/func.sdc
export LEVEL_DIR     = flow/hbu_top

bank_views = build/top_flow/bank_views

export ADDITIONAL_LEFS = $(bank_views)/hbu_bank.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(bank_views)/hbu_bank_SS.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export SYNTH_SCRIPT           = flow/synth/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Bank outline from the bank's own settings. Around the eight banks: an edge
# strip, the plain channels between the banks of pairs 0-1 and 2-3, the
# centre column between pairs 1 and 2, and the spine between the rows.
bank_outline := $(shell sed -n 's/^export DIE_AREA *= *//p' flow/hbu_bank/config.mk)
bank_core    := $(shell sed -n 's/^export CORE_AREA *= *//p' flow/hbu_bank/config.mk)

export HBU_BANK_WIDTH    = $(word 3,$(bank_outline))
export HBU_BANK_HEIGHT   = $(word 4,$(bank_outline))
export HBU_BANK_ROW_Y    = $(word 2,$(bank_core))
export HBU_EDGE_X        = 2.7
export HBU_EDGE_Y        = 5.4
export HBU_PLAIN_CHANNEL = 10.8
export HBU_COLUMN        = 43.2

# 112 rows. The spine carries about 850 wires on either side of the column
# (two lanes of 264 bits, the chained readback of 256 bits, bank control and
# scan), which fill about 30 um of M4 and M6 at their 0.048 and 0.064 um
# pitches once the M6 straps and the router's reserve are taken off.
export HBU_SPINE         = 30.24

die_size := $(shell awk 'BEGIN { \
	printf "%.3f %.3f", \
	2 * $(HBU_EDGE_X) + 4 * $(HBU_BANK_WIDTH) + 2 * $(HBU_PLAIN_CHANNEL) + $(HBU_COLUMN), \
	2 * $(HBU_EDGE_Y) + 2 * $(HBU_BANK_HEIGHT) + $(HBU_SPINE) }')
die_top  := $(shell awk 'BEGIN { printf "%.3f", $(word 2,$(die_size)) - 0.27 }')

# One empty row along the north and south edges, as in the bank
export DIE_AREA  = 0 0 $(die_size)
export CORE_AREA = 0 0.27 $(word 1,$(die_size)) $(die_top)

# Keep-out around each bank, also read by the macro placer, which only
# checks the fixed banks here
export MACRO_PLACE_HALO = 1.08 0.54

export FOOTPRINT_TCL        = flow/hbu_top/pins.tcl
export POST_FLOORPLAN_TCL   = flow/hbu_top/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = flow/hbu_top/floorplan.tcl
export POST_MACRO_PLACE_TCL = flow/hbu_top/keepouts.tcl
export TAPCELL_TCL          = flow/lib/taps.tcl
export PDN_TCL              = flow/hbu_top/pdn.tcl

# Clock wires are estimated on M6, where the trunk and H-tree run
export LAYER_PARASITICS_FILE = flow/hbu_top/parasitics.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The dispatch and window are 256-bit datapaths whose selects fan out to
# every bit, so they are packed densely around the centre column. The
# routability mode inflated the spine's cells and spread them along it.
export PLACE_DENSITY          = 0.75
export GPL_ROUTABILITY_DRIVEN = 0

# Repair buffers on nets across a bank land up to half a bank height (167
# rows) from the nearest row, beyond the legalizer's default reach.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 400}
export POST_GLOBAL_PLACE_TCL = flow/hbu_top/global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/hbu_top/place_repair.tcl

# An input that gates the clock ahead of its reference pin (scan_en at the
# clock gates) keeps the metrics' report_checks from ending.
export SKIP_REPORT_METRICS = 1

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
# route.tcl). Setup repair on global-route parasitics is skipped, because at
# both corners it stalled for over ten minutes on the worst path alone.
# Antennas are repaired after detailed routing only: after a global route
# with overflow, the antenna step left no global routes behind it and the
# parasitic estimate that follows it stopped (EST-0005).
export PRE_GLOBAL_ROUTE_TCL         = flow/hbu_top/route.tcl
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR      = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
export ADDITIONAL_GDS = build/hbu_bank/final.gds

# The kit gives M8 and M9 no resistance, which stops the flow's own drop
# analysis. The drop is measured at sign-off.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
