# ==============================================================================
# vxu_tile_shift.sdc : tile constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Core clock, driven by the tester at 100 MHz
# ------------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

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
# scan_en is left free, so that its paths to the scan flops' and clock gates'
# SE pins are timed against its budget below. Every flop is then timed from
# both its data and its scan input, which at the tester's period adds no
# binding setup path, and the hold checks are those of the functional mode.

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ------------------------------------------------------------------------------
# Every pin takes 4.0 ns, which covers the top's 3.0 ns at its own pins and the
# wire from the south edge to the tile.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

set_input_delay  {*}$clk_outside -max 4000 [all_inputs -no_clocks]
set_input_delay  {*}$clk_outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$clk_outside -max 4000 [all_outputs]
set_output_delay {*}$clk_outside -min 0    [all_outputs]
