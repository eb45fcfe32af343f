// ============================================================================
// vxu_stream_column.sv : arriving and departing stream registers
// ============================================================================

module vxu_stream_column (
  input  logic                                         clk,
  input  logic [vxu_pkg::LANES*vxu_pkg::WORD_BITS-1:0] stream_in,
  output logic [vxu_pkg::LANES*vxu_pkg::WORD_BITS-1:0] arrive,
  input  logic [vxu_pkg::LANES*vxu_pkg::WORD_BITS-1:0] thru,
  input  logic [vxu_pkg::LANES*32-1:0]                 result,
  input  logic [vxu_pkg::LANES*2-1:0]                  result_we,
  output logic [vxu_pkg::LANES*vxu_pkg::WORD_BITS-1:0] stream_out
);

  // --------------------------------------------------------------------------
  // Arriving registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    arrive <= stream_in;
  end

  // --------------------------------------------------------------------------
  // Merge and departing registers
  // --------------------------------------------------------------------------
  logic [vxu_pkg::LANES*vxu_pkg::WORD_BITS-1:0] depart;

  for (genvar lane = 0; lane < vxu_pkg::LANES; lane++) begin : g_lane
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign depart[64*lane + 32*h +: 32] = result_we[2*lane + h] ? result[32*lane +: 32] : thru[64*lane + 32*h +: 32];
    end
  end

  always_ff @(posedge clk) begin
    stream_out <= depart;
  end

endmodule
