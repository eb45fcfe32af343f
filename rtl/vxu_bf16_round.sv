// ============================================================================
// vxu_bf16_round.sv : FP32 to BF16, round to nearest even
// ============================================================================

module vxu_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic is_nan;
  logic is_subnormal;
  logic round_up;

  assign is_nan       = (value[30:23] == 8'hff) && (value[22:0] != 23'd0);
  assign is_subnormal = value[30:23] == 8'd0;
  assign round_up     = value[15] && ((value[14:0] != 15'd0) || value[16]);

  // A carry out of the mantissa moves into the exponent and gives infinity
  // from the largest finite values, which is the required overflow.
  always_comb begin
    if (is_nan) begin
      rounded = 16'h7fc0;
    end else if (is_subnormal) begin
      rounded = {value[31], 15'd0};
    end else begin
      rounded = {value[31], value[30:16] + 15'(round_up)};
    end
  end

endmodule
