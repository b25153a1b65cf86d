# ============================================================================
# synth.mk  Sources and synthesis settings of the unit top
# ============================================================================
# Included by config.mk. Synthesis is redone when this file, the RTL or the
# synthesis script changes; the later settings in config.mk start the flow
# again from the floorplan.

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
