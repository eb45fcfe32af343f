// ============================================================================
// vxu_unpack.sv : operand select and unpack to FP32 or INT32
// ============================================================================

module vxu_unpack (
  input  logic [63:0]            east_word,
  input  logic [63:0]            west_word,
  input  vxu_pkg::operand_sel_t  select,
  output logic [31:0]            value
);

  import vxu_pkg::*;

  // --------------------------------------------------------------------------
  // Element select
  // --------------------------------------------------------------------------

  logic [63:0] word;
  logic [31:0] single;
  logic [15:0] half;
  logic [7:0]  element;

  assign word    = select.dir ? west_word : east_word;
  assign single  = word[32*select.offset[2] +: 32];
  assign half    = word[16*select.offset[2:1] +: 16];
  assign element = word[8*select.offset +: 8];

  // --------------------------------------------------------------------------
  // FP32 and BF16
  // --------------------------------------------------------------------------

  logic [31:0] from_fp32;
  logic [31:0] from_bf16;

  always_comb begin
    if (single[30:23] == 8'd0) begin
      from_fp32 = {single[31], 31'd0};
    end else if ((single[30:23] == 8'hff) && (single[22:0] != 23'd0)) begin
      from_fp32 = FP32_QNAN;
    end else begin
      from_fp32 = single;
    end
  end

  always_comb begin
    if (half[14:7] == 8'd0) begin
      from_bf16 = {half[15], 31'd0};
    end else if ((half[14:7] == 8'hff) && (half[6:0] != 7'd0)) begin
      from_bf16 = FP32_QNAN;
    end else begin
      from_bf16 = {half, 16'd0};
    end
  end

  // --------------------------------------------------------------------------
  // E4M3
  // --------------------------------------------------------------------------

  logic [31:0] from_e4m3;

  always_comb begin
    if (element[6:0] == 7'h7f) begin
      from_e4m3 = FP32_QNAN;
    end else if (element[6:3] != 4'd0) begin
      from_e4m3 = {element[7], 8'(element[6:3]) + 8'd120, element[2:0], 20'd0};
    end else if (element[2]) begin
      from_e4m3 = {element[7], 8'd120, element[1:0], 21'd0};
    end else if (element[1]) begin
      from_e4m3 = {element[7], 8'd119, element[0], 22'd0};
    end else if (element[0]) begin
      from_e4m3 = {element[7], 8'd118, 23'd0};
    end else begin
      from_e4m3 = {element[7], 31'd0};
    end
  end

  // --------------------------------------------------------------------------
  // E5M2
  // --------------------------------------------------------------------------

  logic [31:0] from_e5m2;

  always_comb begin
    if (element[6:2] == 5'h1f) begin
      from_e5m2 = (element[1:0] == 2'd0) ? {element[7], 8'hff, 23'd0} : FP32_QNAN;
    end else if (element[6:2] != 5'd0) begin
      from_e5m2 = {element[7], 8'(element[6:2]) + 8'd112, element[1:0], 21'd0};
    end else if (element[1]) begin
      from_e5m2 = {element[7], 8'd112, element[0], 22'd0};
    end else if (element[0]) begin
      from_e5m2 = {element[7], 8'd111, 23'd0};
    end else begin
      from_e5m2 = {element[7], 31'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Format select
  // --------------------------------------------------------------------------

  always_comb begin
    case (select.fmt)
      FMT_INT32: value = single;
      FMT_FP32:  value = from_fp32;
      FMT_BF16:  value = from_bf16;
      FMT_E4M3:  value = from_e4m3;
      FMT_E5M2:  value = from_e5m2;
      FMT_INT8:  value = {{24{element[7]}}, element};
      default:   value = 32'd0;
    endcase
  end

endmodule
