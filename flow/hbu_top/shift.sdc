# ============================================================================
# shift.sdc  Top constraints in scan shift mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The scan enable opens the clock gate, so ctl_clk follows core_clk.
create_generated_clock -name ctl_clk -source [get_ports core_clk] -divide_by 1 \
    [get_pins u_clkrst.u_ctl_gate.u_gate/GCLK]
set_clock_uncertainty -setup 30 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds the scan enable high, which selects SI at every scan flop
# and opens every clock gate, and the test mode high, which bypasses the
# reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 5 $outputs

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctl_outside  [at_mean_arrival ctl_clk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The AXI4-Lite ports keep ctl_clk, every other port core_clk.
set axi_inputs   [get_ports s_axil_* -filter "direction == input"]
set axi_outputs  [get_ports s_axil_* -filter "direction == output"]
set core_inputs  [delete_from_list $inputs $axi_inputs]
set core_outputs [delete_from_list $outputs $axi_outputs]

set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

set_input_delay  {*}$ctl_outside -max 3000 $axi_inputs
set_input_delay  {*}$ctl_outside -min 0    $axi_inputs
set_output_delay {*}$ctl_outside -max 3000 $axi_outputs
set_output_delay {*}$ctl_outside -min 0    $axi_outputs
