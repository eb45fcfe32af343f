# ==============================================================================
# vxu_tile_func.sdc : tile constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 909 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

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
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [get_ports {e_thru[*] w_thru[*] e_res[*] w_res[*] e_res_we[*] w_res_we[*] busy}]
set_load 10 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Arriving stream words, from the top's arriving registers
set_input_delay  {*}$clk_outside -max 273 [get_ports {e_in[*] w_in[*]}]
set_input_delay  {*}$clk_outside -min 0   [get_ports {e_in[*] w_in[*]}]

# Feedthroughs, to the departing registers behind the merge select
set_output_delay {*}$clk_outside -max 306 [get_ports {e_thru[*] w_thru[*]}]
set_output_delay {*}$clk_outside -min 0   [get_ports {e_thru[*] w_thru[*]}]

# Results and write enables, to the same merge select
set_output_delay {*}$clk_outside -max 455 [get_ports {e_res[*] w_res[*] e_res_we[*] w_res_we[*]}]
set_output_delay {*}$clk_outside -min 0   [get_ports {e_res[*] w_res[*] e_res_we[*] w_res_we[*]}]

# Busy, to the tile's clock gate and the status register at the top. The gate
# is clocked ahead of the tile's registers by the tile's insertion delay.
set_output_delay {*}$clk_outside -max 545 [get_ports busy]
set_output_delay {*}$clk_outside -min 0   [get_ports busy]

# Control edge: broadcast, own valid bit, coefficient bus and reset
set control_inputs [get_ports {instr_valid instr[*] coef_load coef_index[*] coef_data[*] rst_n}]
set_input_delay  {*}$clk_outside -max 545 $control_inputs
set_input_delay  {*}$clk_outside -min 0   $control_inputs

# Scan ports, routed along the control edge from the south pins
set_input_delay  {*}$clk_outside -max 545 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$clk_outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$clk_outside -max 545 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0   [get_ports {scan_out[*]}]
