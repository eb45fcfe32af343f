// ============================================================================
// vxu_tile_se_low.v : short tile chains, one flop with SE tied low
// ============================================================================

// Chain 2 passes through u_flop_2_1, whose scan enable is tied low, so it
// loads D and the chain stops shifting. The netlist trace still finds the
// chain, and only the simulation can refuse it.
module vxu_tile (clk, rst_n, instr_valid, instr, coef_load, coef_index, coef_data, e_in, w_in, scan_en,
                 scan_in, scan_out);
 input clk;
 input rst_n;
 input instr_valid;
 input [29:0] instr;
 input coef_load;
 input [3:0] coef_index;
 input [63:0] coef_data;
 input [127:0] e_in;
 input [127:0] w_in;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire q_0_0, q_0_1, q_0_2;
 wire q_1_0, q_1_1, d_1_1;
 wire q_2_0, q_2_1, q_2_2;
 wire q_3_0, q_3_1, b_3_0;
 wire scan_en_buffered;
 wire gated_clk;

 BUFx2_ASAP7_75t_R u_se_buffer (.A(scan_en), .Y(scan_en_buffered));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(instr_valid), .SE(scan_en_buffered), .GCLK(gated_clk));

 SDFHx1_ASAP7_75t_R u_flop_0_0 (.CLK(clk), .D(e_in[0]), .SE(scan_en_buffered), .SI(scan_in[0]), .QN(q_0_0));
 SDFHx1_ASAP7_75t_R u_flop_0_1 (.CLK(clk), .D(e_in[1]), .SE(scan_en_buffered), .SI(q_0_0), .QN(q_0_1));
 SDFHx1_ASAP7_75t_L u_flop_0_2 (.CLK(clk), .D(e_in[2]), .SE(scan_en_buffered), .SI(q_0_1), .QN(q_0_2));
 assign scan_out[0] = q_0_2;

 SDFHx1_ASAP7_75t_R u_flop_1_0 (.CLK(gated_clk), .D(w_in[0]), .SE(scan_en_buffered), .SI(scan_in[1]), .QN(q_1_0));
 INVx1_ASAP7_75t_SL u_inv_1 (.A(q_1_0), .Y(d_1_1));
 SDFHx2_ASAP7_75t_R u_flop_1_1 (.CLK(gated_clk), .D(w_in[1]), .SE(scan_en_buffered), .SI(d_1_1), .QN(q_1_1));
 assign scan_out[1] = q_1_1;

 SDFHx1_ASAP7_75t_R u_flop_2_0 (.CLK(clk), .D(coef_data[0]), .SE(scan_en_buffered), .SI(scan_in[2]), .QN(q_2_0));
 SDFHx1_ASAP7_75t_R u_flop_2_1 (.CLK(clk), .D(coef_data[1]), .SE(1'b0), .SI(q_2_0), .QN(q_2_1));
 SDFHx1_ASAP7_75t_R u_flop_2_2 (.CLK(clk), .D(coef_data[2]), .SE(scan_en_buffered), .SI(q_2_1), .QN(q_2_2));
 assign scan_out[2] = q_2_2;

 SDFHx1_ASAP7_75t_R u_flop_3_0 (.CLK(clk), .D(instr[0]), .SE(scan_en_buffered), .SI(scan_in[3]), .QN(q_3_0));
 BUFx2_ASAP7_75t_R u_buffer_3 (.A(q_3_0), .Y(b_3_0));
 SDFHx1_ASAP7_75t_R u_flop_3_1 (.CLK(clk), .D(instr[1]), .SE(scan_en_buffered), .SI(b_3_0), .QN(q_3_1));
 assign scan_out[3] = q_3_1;
endmodule
