// ============================================================================
// vxu_convert.sv : output conversion to the result format
// ============================================================================

module vxu_convert (
  input  logic [2:0]  format,
  input  logic [31:0] value,
  output logic [31:0] result
);

  import vxu_pkg::*;

  logic nan;
  logic infinite;

  assign nan      = (value[30:23] == 8'hff) && (value[22:0] != 23'd0);
  assign infinite = (value[30:23] == 8'hff) && (value[22:0] == 23'd0);

  // BF16
  logic [15:0] bf16;

  vxu_bf16_round u_bf16 (
    .value   (value),
    .rounded (bf16)
  );

  // E4M3, no infinity
  logic [6:0] e4m3_code;
  logic [7:0] e4m3;

  vxu_fp8_round #(
    .EXPONENT_BITS (4),
    .MANTISSA_BITS (3),
    .MAXIMUM_CODE  (7'h7e)
  ) u_e4m3 (
    .magnitude (value[30:0]),
    .code      (e4m3_code)
  );

  assign e4m3 = nan ? 8'h7f : {value[31], infinite ? 7'h7e : e4m3_code};

  // E5M2
  logic [6:0] e5m2_code;
  logic [7:0] e5m2;

  vxu_fp8_round #(
    .EXPONENT_BITS (5),
    .MANTISSA_BITS (2),
    .MAXIMUM_CODE  (7'h7b)
  ) u_e5m2 (
    .magnitude (value[30:0]),
    .code      (e5m2_code)
  );

  assign e5m2 = nan ? 8'h7e : {value[31], infinite ? 7'h7c : e5m2_code};

  // INT8
  logic [7:0] int8;

  always_comb begin
    if (!value[31] && (value[30:7] != 24'd0)) begin
      int8 = 8'h7f;
    end else if (value[31] && (value[30:7] != 24'hff_ffff)) begin
      int8 = 8'h80;
    end else begin
      int8 = value[7:0];
    end
  end

  always_comb begin
    case (format)
      FMT_INT32: result = value;
      FMT_FP32:  result = value;
      FMT_BF16:  result = {16'd0, bf16};
      FMT_E4M3:  result = {24'd0, e4m3};
      FMT_E5M2:  result = {24'd0, e5m2};
      FMT_INT8:  result = {24'd0, int8};
      default:   result = 32'd0;
    endcase
  end

endmodule
