# ============================================================================
# func.sdc  Bank constraints in functional mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------
set clock_port [get_ports core_clk]
set inputs     [delete_from_list [all_inputs] $clock_port]
set outputs    [all_outputs]

# The hand-off views are written without drivers, because the timing model
# would count the clock driver into every arc.
if {![info exists ::env(BANK_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_port
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
}
set_load 5 $outputs

# ----------------------------------------------------------------------------
# Spine ports
# ----------------------------------------------------------------------------
# One budget for every bank instance, counted from the mean clock arrival at
# the bank's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 600 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 650 $outputs
set_output_delay {*}$outside -min 0   $outputs
