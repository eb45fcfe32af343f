# ==============================================================================
# vxu_func.sdc : block top constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# axi_clk comes from the same PLL as clk and rises with every second clk edge,
# so the two are timed together as synchronous clocks.
create_clock -name clk     -period 909  [get_ports clk]
create_clock -name axi_clk -period 1818 [get_ports axi_clk]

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
# Functional operation holds scan_en low, so the scan flops take their data
# inputs and each clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# Chains 0 to 39 shift on clk and chain 40 on axi_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [get_ports {stream_e_out[*] stream_w_out[*]}]
set_load 10 $axi_outputs
set_load 10 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Streams, abutting the neighbouring slices
set_input_delay  {*}$clk_outside -max 320 [get_ports {stream_e_in[*] stream_w_in[*]}]
set_input_delay  {*}$clk_outside -min 0   [get_ports {stream_e_in[*] stream_w_in[*]}]
set_output_delay {*}$clk_outside -max 320 [get_ports {stream_e_out[*] stream_w_out[*]}]
set_output_delay {*}$clk_outside -min 0   [get_ports {stream_e_out[*] stream_w_out[*]}]

# Instruction port
set_input_delay  {*}$clk_outside -max 410 [get_ports {instr_valid instr_data[*]}]
set_input_delay  {*}$clk_outside -min 0   [get_ports {instr_valid instr_data[*]}]

# Core reset, from the chip's reset controller like the instruction
set_input_delay  {*}$clk_outside -max 410 [get_ports rst_n]
set_input_delay  {*}$clk_outside -min 0   [get_ports rst_n]

# AXI4-Lite and its reset
set_input_delay  {*}$axi_outside -max 1000 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_input_delay  {*}$axi_outside -max 1000 [get_ports axi_rst_n]
set_input_delay  {*}$axi_outside -min 0    [get_ports axi_rst_n]
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# Scan ports. A tile chain crosses up to 385 um of the top between the tile
# pin and the south edge, so these keep the stream budget.
set_input_delay  {*}$clk_outside -max 320 [get_ports scan_en]
set_input_delay  {*}$clk_outside -min 0   [get_ports scan_en]
set_input_delay  {*}$clk_outside -max 320 [get_ports $core_scan_in]
set_input_delay  {*}$clk_outside -min 0   [get_ports $core_scan_in]
set_output_delay {*}$clk_outside -max 320 [get_ports $core_scan_out]
set_output_delay {*}$clk_outside -min 0   [get_ports $core_scan_out]
set_input_delay  {*}$axi_outside -max 320 [get_ports {scan_in[40]}]
set_input_delay  {*}$axi_outside -min 0   [get_ports {scan_in[40]}]
set_output_delay {*}$axi_outside -max 320 [get_ports {scan_out[40]}]
set_output_delay {*}$axi_outside -min 0   [get_ports {scan_out[40]}]
