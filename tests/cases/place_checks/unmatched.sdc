# ==============================================================================
# unmatched.sdc : tile clock with a port that does not exist
# ==============================================================================
create_clock -name clk -period 909 [get_ports clk]
set_input_delay -clock clk -max 273 [get_ports {e_input[*]}]
