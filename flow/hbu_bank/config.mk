# ============================================================================
# config.mk  Flow settings of the bank partition
# ============================================================================

export DESIGN_NAME     = hbu_bank
export DESIGN_NICKNAME = hbu_bank
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES = $(sort $(wildcard rtl/hbu_bank*.sv)) \
                       rtl/hbu_sram_64x256.sv \
                       rtl/hbu_icg.sv
export SDC_FILE      = flow/hbu_bank/func.sdc
export LEVEL_DIR     = flow/hbu_bank

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# LVT first, so flops and clock buffers are LVT; SLVT only where abc needs it.
export ASAP7_USE_VT          = LVT RVT SLVT
export CORNER                = WC
export SYNTH_SCRIPT          = flow/synth/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc

# The platform assigns DONT_USE_CELLS after this file is read, so only an
# override keeps DFFHQx4, which has no scan twin, out of the netlist.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Placement, tree and routing repairs see both corners. The SRAM has a
# typical view only, which serves both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 3,518 sites by 302 rows, 53% used at placement. The first and last rows
# stay empty, so that no followpin rail lies on the die edge: the first
# keeps the spine edge pins clear of the cells, the last lies above the
# macro row.
export DIE_AREA  = 0 0 189.972 81.54
export CORE_AREA = 0 0.27 189.972 81.27

export FOOTPRINT_TCL       = flow/hbu_bank/pins.tcl
export POST_FLOORPLAN_TCL  = flow/scan/swap.tcl
export MACRO_PLACEMENT_TCL = flow/hbu_bank/floorplan.tcl
export TAPCELL_TCL         = flow/lib/taps.tcl
export PDN_TCL             = flow/hbu_bank/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
export FASTROUTE_TCL         = flow/hbu_bank/fastroute.tcl

# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's default of 51 ohm/um.
export LAYER_PARASITICS_FILE = flow/hbu_bank/parasitics.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The cells fill about a quarter of the free rows. A low target density
# spreads them, which leaves room for the wires through the channel mouths.
export PLACE_DENSITY         = 0.40
export POST_GLOBAL_PLACE_TCL = flow/hbu_bank/global_place.tcl
export PRE_RESIZE_TCL        = flow/hbu_bank/macro_nets.tcl
export POST_RESIZE_TCL       = flow/hbu_bank/place_repair.tcl
export SKIP_REPORT_METRICS   = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = flow/hbu_bank/clock.tcl
export POST_CTS_TCL           = flow/hbu_bank/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
                                BUFx16f_ASAP7_75t_SL

# Hold is repaired with a margin at the fast corner, because flat timing
# across both levels reads a few ps worse than the bank alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
