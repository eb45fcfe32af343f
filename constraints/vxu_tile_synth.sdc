# ==============================================================================
# vxu_tile_synth.sdc : tile constraints that synthesis reads after the
# functional ones, and that layout and sign-off do not read
# ==============================================================================

# Synthesis counts a port budget on a real clock from the clock's source, so
# an output loses the depth of the tile's clock tree there, about 230 ps by
# its estimate. Layout and sign-off count every budget from the registers'
# mean arrival (vxu_tile_func.sdc), where no such loss occurs. busy is the
# one output with logic behind its registers and a budget that the loss puts
# out of reach: synthesis then missed the clock by 68 ps and built the whole
# tile slower. Here busy keeps its budget from vxu_tile_func.sdc but counts on
# a virtual clock of the same period, which synthesis times from the
# registers' edge, as layout does.
create_clock -name clk_regs -period 909
set_clock_uncertainty -setup 30 [get_clocks clk_regs]
set_output_delay -clock clk_regs -max 545 [get_ports busy]
