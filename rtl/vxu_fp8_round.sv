// ============================================================================
// vxu_fp8_round.sv : FP32 magnitude to FP8 code, saturating
// ============================================================================

module vxu_fp8_round #(
  parameter int         EXPONENT_BITS = 4,
  parameter int         MANTISSA_BITS = 3,
  parameter logic [6:0] MAXIMUM_CODE  = 7'h7e
) (
  input  logic [30:0] magnitude,
  output logic [6:0]  code
);

  localparam int         BIAS              = (1 << (EXPONENT_BITS - 1)) - 1;
  localparam logic [7:0] NORMAL_EXPONENT   = 8'(128 - BIAS);
  localparam logic [7:0] SATURATE_EXPONENT = 8'(127 + (1 << EXPONENT_BITS) - BIAS);
  localparam int         LAST_SHIFT        = MANTISSA_BITS + 2;

  logic [7:0]  exponent;
  logic [23:0] significand;
  logic        normal;

  assign exponent    = magnitude[30:23];
  assign significand = {1'b1, magnitude[22:0]};
  assign normal      = exponent >= NORMAL_EXPONENT;

  // Normal codes
  logic [EXPONENT_BITS-1:0]               field;
  logic [EXPONENT_BITS+MANTISSA_BITS-1:0] normal_code;
  logic                                   normal_round;
  logic                                   normal_sticky;

  assign field         = EXPONENT_BITS'(exponent - (NORMAL_EXPONENT - 8'd1));
  assign normal_code   = {field, magnitude[22 -: MANTISSA_BITS]};
  assign normal_round  = magnitude[22-MANTISSA_BITS];
  assign normal_sticky = magnitude[21-MANTISSA_BITS:0] != '0;

  // Subnormal codes. Shifts past LAST_SHIFT leave less than half the
  // smallest subnormal, so they are clamped there and round to zero.
  logic [7:0]             gap;
  logic [2:0]             shift;
  logic [23:0]            shifted;
  logic                   lost;
  logic [MANTISSA_BITS:0] subnormal_code;
  logic                   subnormal_round;
  logic                   subnormal_sticky;

  assign gap              = NORMAL_EXPONENT - exponent;
  assign shift            = (gap > 8'(LAST_SHIFT)) ? 3'(LAST_SHIFT) : gap[2:0];
  assign shifted          = significand >> shift;
  assign lost             = (significand & ~(24'hff_ffff << shift)) != 24'd0;
  assign subnormal_code   = shifted[23 -: MANTISSA_BITS+1];
  assign subnormal_round  = shifted[22-MANTISSA_BITS];
  assign subnormal_sticky = (shifted[21-MANTISSA_BITS:0] != '0) || lost;

  // Round to nearest even
  logic [7:0] truncated;
  logic       round_bit;
  logic       sticky;
  logic [7:0] rounded;

  assign truncated = normal ? 8'(normal_code) : 8'(subnormal_code);
  assign round_bit = normal ? normal_round : subnormal_round;
  assign sticky    = normal ? normal_sticky : subnormal_sticky;
  assign rounded   = truncated + 8'(round_bit && (sticky || truncated[0]));

  assign code = ((exponent >= SATURATE_EXPONENT) || (rounded > 8'(MAXIMUM_CODE))) ? MAXIMUM_CODE : rounded[6:0];

endmodule
