// ============================================================================
// vxu_activation.sv : piecewise linear activation from the table
// ============================================================================

module vxu_activation (
  input  logic [3:0]                                 stage_clk,
  input  logic                                       enable,
  input  logic [31:0]                                value,
  input  vxu_pkg::coef_t [vxu_pkg::COEF_ENTRIES-1:0] coef,
  output logic [31:0]                                result
);

  import vxu_pkg::*;

  // --------------------------------------------------------------------------
  // Segment search
  // --------------------------------------------------------------------------

  logic [15:0] x;
  logic        value_nan;

  vxu_bf16_round u_round (
    .value   (value),
    .rounded (x)
  );

  assign value_nan = (value[30:23] == 8'hff) && (value[22:0] != 23'd0);

  // Breakpoint at or below x, compared as real values
  logic [COEF_ENTRIES-1:1] reached;

  for (genvar i = 1; i < COEF_ENTRIES; i++) begin : g_compare
    logic [15:0] point;
    logic [14:0] point_magnitude;
    logic        point_nan;
    logic        magnitude_less;
    logic        magnitude_equal;
    logic        both_zero;

    assign point           = coef[i].breakpoint;
    assign point_magnitude = (point[14:7] == 8'd0) ? 15'd0 : point[14:0];
    assign point_nan       = (point[14:7] == 8'hff) && (point[6:0] != 7'd0);
    assign magnitude_less  = point_magnitude < x[14:0];
    assign magnitude_equal = point_magnitude == x[14:0];
    assign both_zero       = (point_magnitude == 15'd0) && (x[14:0] == 15'd0);

    assign reached[i] = !point_nan
                      && (point[15] ? (!x[15] || !magnitude_less)
                                    : (x[15] ? both_zero : (magnitude_less || magnitude_equal)));
  end

  // Highest reached entry, else entry 0
  logic [COEF_ENTRIES-1:0] chosen;
  logic                    higher;

  always_comb begin
    higher = 1'b0;
    for (int i = COEF_ENTRIES - 1; i >= 1; i--) begin
      chosen[i] = reached[i] & ~higher;
      higher    = higher | reached[i];
    end
    chosen[0] = ~higher;
  end

  logic [15:0] slope;
  logic [31:0] intercept;

  always_comb begin
    slope     = 16'd0;
    intercept = 32'd0;
    for (int i = 0; i < COEF_ENTRIES; i++) begin
      slope     = slope | ({16{chosen[i]}} & coef[i].slope);
      intercept = intercept | ({32{chosen[i]}} & coef[i].intercept);
    end
  end

  // Search stage register. The word holds the intercept when the activation
  // is enabled and the value to pass otherwise.
  logic [15:0] x_q;
  logic [15:0] slope_q;
  logic [31:0] word_q;
  logic        enable_q;
  logic        value_nan_q;

  always_ff @(posedge stage_clk[0]) begin
    x_q         <= x;
    slope_q     <= slope;
    word_q      <= enable ? intercept : value;
    enable_q    <= enable;
    value_nan_q <= value_nan;
  end

  // --------------------------------------------------------------------------
  // Results without the product
  // --------------------------------------------------------------------------

  logic        slope_zero;
  logic        bypass;
  logic [31:0] bypass_value;

  // A subnormal slope is read as zero, so it takes the intercept too
  assign slope_zero = slope_q[14:7] == 8'd0;
  assign bypass     = ~enable_q | value_nan_q | slope_zero;

  always_comb begin
    if (!enable_q) begin
      bypass_value = word_q;
    end else if (value_nan_q) begin
      bypass_value = FP32_QNAN;
    end else if ((word_q[30:23] == 8'hff) && (word_q[22:0] != 23'd0)) begin
      bypass_value = FP32_QNAN;
    end else if (word_q[30:23] == 8'd0) begin
      bypass_value = {word_q[31], 31'd0};
    end else begin
      bypass_value = word_q;
    end
  end

  // --------------------------------------------------------------------------
  // Multiply by the slope, add the intercept
  // --------------------------------------------------------------------------

  vxu_fma u_fma (
    .stage_clk    (stage_clk[3:1]),
    .a            (x_q),
    .b            (slope_q),
    .c            (word_q),
    .bypass       (bypass),
    .bypass_value (bypass_value),
    .result       (result)
  );

endmodule
