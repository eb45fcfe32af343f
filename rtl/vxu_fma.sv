// ============================================================================
// vxu_fma.sv : BF16 product plus FP32 addend, one rounding
// ============================================================================

module vxu_fma (
  input  logic [2:0]  stage_clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [31:0] c,
  input  logic        bypass,
  input  logic [31:0] bypass_value,
  output logic [31:0] result
);

  import vxu_pkg::FP32_QNAN;

  // --------------------------------------------------------------------------
  // Multiply stage
  // --------------------------------------------------------------------------

  // Operand classes
  logic a_zero;
  logic a_infinite;
  logic a_nan;
  logic b_zero;
  logic b_infinite;
  logic b_nan;
  logic c_zero;
  logic c_infinite;
  logic c_nan;

  assign a_zero     = a[14:7] == 8'd0;
  assign a_infinite = (a[14:7] == 8'hff) && (a[6:0] == 7'd0);
  assign a_nan      = (a[14:7] == 8'hff) && (a[6:0] != 7'd0);
  assign b_zero     = b[14:7] == 8'd0;
  assign b_infinite = (b[14:7] == 8'hff) && (b[6:0] == 7'd0);
  assign b_nan      = (b[14:7] == 8'hff) && (b[6:0] != 7'd0);
  assign c_zero     = c[30:23] == 8'd0;
  assign c_infinite = (c[30:23] == 8'hff) && (c[22:0] == 23'd0);
  assign c_nan      = (c[30:23] == 8'hff) && (c[22:0] != 23'd0);

  // Special results
  logic product_sign;
  logic product_zero;
  logic product_infinite;
  logic invalid;
  logic infinite;
  logic infinite_sign;
  logic override;
  logic [31:0] override_value;

  assign product_sign     = a[15] ^ b[15];
  assign product_zero     = a_zero | b_zero;
  assign product_infinite = a_infinite | b_infinite;
  assign invalid          = a_nan | b_nan | c_nan
                          | (product_zero & product_infinite)
                          | (product_infinite & c_infinite & (product_sign ^ c[31]));
  assign infinite         = product_infinite | c_infinite;
  assign infinite_sign    = product_infinite ? product_sign : c[31];
  assign override         = bypass | invalid | infinite | (product_zero & c_zero);

  always_comb begin
    if (bypass) begin
      override_value = bypass_value;
    end else if (invalid) begin
      override_value = FP32_QNAN;
    end else if (infinite) begin
      override_value = {infinite_sign, 8'hff, 23'd0};
    end else begin
      override_value = {product_sign & c[31], 31'd0};
    end
  end

  // Significands, two integer bits and 23 fraction bits
  logic [15:0] product;
  logic [24:0] product_significand;
  logic [24:0] addend_significand;

  assign product             = 16'({1'b1, a[6:0]}) * 16'({1'b1, b[6:0]});
  assign product_significand = product_zero ? 25'd0 : {product, 9'd0};
  assign addend_significand  = c_zero ? 25'd0 : {2'b01, c[22:0]};

  // Exponent compare, both exponents unbiased
  logic [9:0] product_exponent;
  logic [9:0] addend_exponent;
  logic [9:0] exponent_difference;
  logic [9:0] exponent_negated;
  logic       product_big;

  assign product_exponent    = 10'(a[14:7]) + 10'(b[14:7]) - 10'd254;
  assign addend_exponent     = 10'(c[30:23]) - 10'd127;
  assign exponent_difference = 10'(a[14:7]) + 10'(b[14:7]) - 10'(c[30:23]) - 10'd127;
  assign exponent_negated    = 10'(c[30:23]) + 10'd127 - 10'(a[14:7]) - 10'(b[14:7]);
  assign product_big         = c_zero | (~product_zero & ~exponent_difference[9]);

  // Both directions are clamped and tested before the late pick
  logic [4:0] shift_forward;
  logic [4:0] shift_backward;
  logic       near_forward;
  logic       near_backward;
  logic       near;

  assign shift_forward  = (exponent_difference[9:5] != 5'd0) ? 5'd31 : exponent_difference[4:0];
  assign shift_backward = (exponent_negated[9:5] != 5'd0) ? 5'd31 : exponent_negated[4:0];

  // Massive cancellation is possible only for a subtraction with the
  // product at most one place above the addend or two places below, because
  // the product significand can reach 4. Those cases take the near path.
  assign near_forward  = exponent_difference[9:1] == 9'd0;
  assign near_backward = (exponent_negated[9:2] == 8'd0) && (exponent_negated[1:0] != 2'd3);
  assign near          = (product_sign ^ c[31]) && (product_big ? near_forward : near_backward);

  // Multiply stage register
  logic [24:0] big_q;
  logic [24:0] small_q;
  logic [4:0]  shift_q;
  logic [9:0]  big_exponent_q;
  logic        big_sign_q;
  logic        subtract_q;
  logic        near_q;
  logic        multiply_override_q;
  logic [31:0] multiply_override_value_q;

  always_ff @(posedge stage_clk[0]) begin
    big_q                     <= product_big ? product_significand : addend_significand;
    small_q                   <= product_big ? addend_significand : product_significand;
    shift_q                   <= product_big ? shift_forward : shift_backward;
    big_exponent_q            <= product_big ? product_exponent : addend_exponent;
    big_sign_q                <= product_big ? product_sign : c[31];
    subtract_q                <= product_sign ^ c[31];
    near_q                    <= near;
    multiply_override_q       <= override;
    multiply_override_value_q <= override_value;
  end

  // --------------------------------------------------------------------------
  // Align and add stage
  // --------------------------------------------------------------------------

  logic [27:0] big_extended;

  assign big_extended = {big_q, 3'b000};

  // Far path: alignment with the bits shifted out folded into a sticky bit.
  // The result lies between one half and eight, so its top bits give the count.
  logic [26:0] aligned;
  logic [24:0] shifted_out_mask;
  logic        sticky;
  logic [27:0] small_extended;
  logic [28:0] far_sum;
  logic [28:0] far_difference;
  logic [28:0] far_magnitude;
  logic [4:0]  far_zeros;

  assign aligned          = {small_q, 2'b00} >> shift_q;
  assign shifted_out_mask = 25'(~(27'h7ff_ffff << shift_q) >> 2);
  assign sticky           = |(small_q & shifted_out_mask);
  assign small_extended   = {aligned, sticky};
  assign far_sum          = {1'b0, big_extended} + {1'b0, small_extended};
  assign far_difference   = {1'b0, big_extended} - {1'b0, small_extended};
  assign far_magnitude    = subtract_q ? far_difference : far_sum;

  always_comb begin
    if (far_magnitude[28]) begin
      far_zeros = 5'd0;
    end else if (far_magnitude[27]) begin
      far_zeros = 5'd1;
    end else if (far_magnitude[26]) begin
      far_zeros = 5'd2;
    end else begin
      far_zeros = 5'd3;
    end
  end

  // Near path: a shift of at most two places loses no bit, and the
  // difference is exact in either direction.
  logic [27:0] near_small;
  logic [28:0] near_difference;
  logic [28:0] near_reversed;
  logic        negative;
  logic [4:0]  difference_zeros;
  logic [4:0]  reversed_zeros;

  assign near_small      = {small_q, 3'b000} >> shift_q[1:0];
  assign near_difference = {1'b0, big_extended} - {1'b0, near_small};
  assign near_reversed   = {1'b0, near_small} - {1'b0, big_extended};
  assign negative        = near_difference[28];

  vxu_leading_zeros #(
    .WIDTH (29)
  ) u_difference_zeros (
    .value (near_difference),
    .count (difference_zeros)
  );

  vxu_leading_zeros #(
    .WIDTH (29)
  ) u_reversed_zeros (
    .value (near_reversed),
    .count (reversed_zeros)
  );

  // Path select
  logic [28:0] magnitude;
  logic [4:0]  leading_zeros;

  always_comb begin
    if (!near_q) begin
      magnitude     = far_magnitude;
      leading_zeros = far_zeros;
    end else if (negative) begin
      magnitude     = near_reversed;
      leading_zeros = reversed_zeros;
    end else begin
      magnitude     = near_difference;
      leading_zeros = difference_zeros;
    end
  end

  // Add stage register
  logic [28:0] magnitude_q;
  logic [4:0]  leading_zeros_q;
  logic        magnitude_zero_q;
  logic        sign_q;
  logic [9:0]  exponent_base_q;
  logic        add_override_q;
  logic [31:0] add_override_value_q;

  always_ff @(posedge stage_clk[1]) begin
    magnitude_q          <= magnitude;
    leading_zeros_q      <= leading_zeros;
    magnitude_zero_q     <= near_q && (big_extended == near_small);
    sign_q               <= big_sign_q ^ (near_q & negative);
    exponent_base_q      <= big_exponent_q + 10'd129;
    add_override_q       <= multiply_override_q;
    add_override_value_q <= multiply_override_value_q;
  end

  // --------------------------------------------------------------------------
  // Normalize and round stage
  // --------------------------------------------------------------------------

  logic [27:0] normalized;
  logic [22:0] mantissa;
  logic        round_bit;
  logic        round_sticky;
  logic        increment;
  logic [23:0] rounded;
  logic [9:0]  exponent;
  logic [9:0]  exponent_rounded;
  logic        overflow;
  logic        underflow;
  logic [31:0] packed_result;

  assign normalized       = 28'(magnitude_q << leading_zeros_q);
  assign mantissa         = normalized[27:5];
  assign round_bit        = normalized[4];
  assign round_sticky     = normalized[3:0] != 4'd0;
  assign increment        = round_bit & (round_sticky | mantissa[0]);
  assign rounded          = {1'b0, mantissa} + 24'(increment);
  assign exponent         = exponent_base_q - 10'(leading_zeros_q);
  assign exponent_rounded = exponent + 10'(rounded[23]);
  assign overflow         = ~exponent_rounded[9] && (exponent_rounded[8:0] >= 9'd255);
  assign underflow        = exponent_rounded[9] || (exponent_rounded == 10'd0);

  always_comb begin
    if (add_override_q) begin
      packed_result = add_override_value_q;
    end else if (magnitude_zero_q) begin
      packed_result = 32'd0;
    end else if (overflow) begin
      packed_result = {sign_q, 8'hff, 23'd0};
    end else if (underflow) begin
      packed_result = {sign_q, 31'd0};
    end else begin
      packed_result = {sign_q, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    result <= packed_result;
  end

endmodule
