// ============================================================================
// vxu_leading_zeros.sv : leading zero count, binary tree
// ============================================================================

module vxu_leading_zeros #(
  parameter  int WIDTH  = 29,
  localparam int LEVELS = $clog2(WIDTH + 1),
  localparam int SPAN   = 1 << LEVELS
) (
  input  logic [WIDTH-1:0]  value,
  output logic [LEVELS-1:0] count
);

  // A one is placed just below the value, so a zero value counts WIDTH.
  logic [SPAN-1:0] padded;

  assign padded = SPAN'({value, 1'b1}) << (SPAN - WIDTH - 1);

  // Pairwise merge
  logic [SPAN-1:0]             zero;
  logic [SPAN-1:0][LEVELS-1:0] partial;
  logic [SPAN-1:0]             merged_zero;
  logic [SPAN-1:0][LEVELS-1:0] merged_partial;

  always_comb begin
    zero    = ~padded;
    partial = '0;
    for (int level = 1; level <= LEVELS; level++) begin
      merged_zero    = '0;
      merged_partial = '0;
      for (int node = 0; node < (SPAN >> level); node++) begin
        merged_zero[node] = zero[2*node+1] & zero[2*node];
        if (zero[2*node+1]) begin
          merged_partial[node] = partial[2*node] | LEVELS'(1 << (level - 1));
        end else begin
          merged_partial[node] = partial[2*node+1];
        end
      end
      zero    = merged_zero;
      partial = merged_partial;
    end
  end

  assign count = partial[0];

endmodule
