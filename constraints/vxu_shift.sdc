# ==============================================================================
# vxu_shift.sdc : block top constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks, both driven by the tester at 100 MHz
# ------------------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk axi_clk}]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# scan_en is left free, so that its paths to the scan flops' and clock gates'
# SE pins are timed against its budget below. Every flop is then timed from
# both its data and its scan input, which at the tester's period adds no
# binding setup path, and the hold checks are those of the functional mode.

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready axi_rst_n scan_in[40]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] scan_out[40]}]

# Chains 0 to 39 shift on clk and chain 40 on axi_clk
set core_inputs  {stream_e_in[*] stream_w_in[*] instr_valid instr_data[*] rst_n scan_en}
set core_outputs {stream_e_out[*] stream_w_out[*]}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend core_inputs  "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs  [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

set_input_delay  {*}$clk_outside -max 3000 $core_inputs
set_input_delay  {*}$clk_outside -min 0    $core_inputs
set_output_delay {*}$clk_outside -max 3000 $core_outputs
set_output_delay {*}$clk_outside -min 0    $core_outputs

set_input_delay  {*}$axi_outside -max 3000 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 3000 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs
