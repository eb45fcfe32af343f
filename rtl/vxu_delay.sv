// ============================================================================
// vxu_delay.sv : field carried through gated pipeline stages
// ============================================================================

module vxu_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic [DEPTH-1:0] stage_clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH:0][WIDTH-1:0] chain;

  assign chain[0] = data_in;

  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    logic [WIDTH-1:0] data_q;

    always_ff @(posedge stage_clk[s]) begin
      data_q <= chain[s];
    end

    assign chain[s+1] = data_q;
  end

  assign data_out = chain[DEPTH];

endmodule
