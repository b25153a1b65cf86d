# ============================================================================
# func.sdc  Top constraints in functional mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# ctl_clk
# ----------------------------------------------------------------------------
# The clock gate passes every second core_clk pulse, so ctl_clk rises with
# core edge 1, falls with edge 2 and rises again with edge 5 (2.0 ns, 25%
# duty). It is defined on the gate's output, after the phase register.
create_generated_clock -name ctl_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_clkrst.u_ctl_gate.u_gate/GCLK]
set_clock_uncertainty -setup 30 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds both test inputs low. scan_mode low puts the reset
# synchronizers in use.
set_case_analysis 0 [get_ports scan_mode]

# scan_en low selects D at every scan flop and leaves the clock gates to
# their enables. Shift paths are timed in shift mode.
set_case_analysis 0 [get_ports scan_en]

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
if {![info exists ::env(HANDOFF_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_port
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
}
set_load 5 $outputs

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctl_outside  [at_mean_arrival ctl_clk]

# ----------------------------------------------------------------------------
# Ingress, readback and phase
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {in_* rb_*} -filter "direction == input"]
set core_outputs [get_ports {in_* rb_* ctl_phase} -filter "direction == output"]

set_input_delay  {*}$core_outside -max 450 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite
# ----------------------------------------------------------------------------
set axi_inputs  [get_ports s_axil_* -filter "direction == input"]
set axi_outputs [get_ports s_axil_* -filter "direction == output"]

set_input_delay  {*}$ctl_outside -max 1000 $axi_inputs
set_input_delay  {*}$ctl_outside -min 0    $axi_inputs
set_output_delay {*}$ctl_outside -max 1000 $axi_outputs
set_output_delay {*}$ctl_outside -min 0    $axi_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_inputs  [get_ports scan_* -filter "direction == input"]
set scan_outputs [get_ports scan_* -filter "direction == output"]

set_input_delay  {*}$core_outside -max 500 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 500 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# Bank chains 4 to 35, by their ports, because a flat read has no bank pins
set bank_scan_inputs  {}
set bank_scan_outputs {}
for {set chain 4} {$chain < 36} {incr chain} {
    lappend bank_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend bank_scan_outputs [get_ports "scan_out\[$chain\]"]
}

# A bank chain input reaches only the SI pin of the bank's first scan flop,
# whose SE is the bank's scan_en, held low above. With SE low the flop's
# next state is D alone (its Liberty function), so SI is never captured in
# this mode and the path is timed in shift mode only. Proof: structural,
# scan_stitch.tcl stops the flow if such a port reaches anything but a
# bank's scan_in pin.
set_false_path -from $bank_scan_inputs

# A bank chain output carries no functional information in this mode
# (interface specification, section 2.1) and is sampled in shift mode
# only, where it is timed. Its last flop sits inside the bank up
# to 800 um from the east-end pins, beyond any 500 ps budget. Proof:
# structural, scan_stitch.tcl stops the flow if such a port is driven by
# anything but a bank's scan_out pin.
set_false_path -to $bank_scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set resets [get_ports {core_rst_n ctl_rst_n}]

# Both resets assert asynchronously into their synchronizers, so their
# paths are bounded by one core period instead of a clock.
set_max_delay -ignore_clock_latency 1000 -from $resets

# Release is taken care of by the synchronizers, so there is no hold check.
set_false_path -hold -from $resets
