// ============================================================================
// vxu_model_pkg.sv : reference arithmetic of the lane datapath
// ============================================================================

package vxu_model_pkg;

  import vxu_pkg::ALUS_PER_LANE;

  // --------------------------------------------------------------------------
  // Timing of the lane, in edges after the instruction edge
  // --------------------------------------------------------------------------
  localparam int EXTRA_EDGES   = (ALUS_PER_LANE - 1) * 5;
  localparam int OPERAND_EDGE  = 2;
  localparam int SEARCH_EDGE   = 9 + EXTRA_EDGES;
  localparam int RESULT_EDGE   = 14 + EXTRA_EDGES;
  localparam int DISCARD_EDGES = 11 + EXTRA_EDGES;
  localparam int COMPUTE_CLOCK = 14 + EXTRA_EDGES;
  localparam int LOAD_CLOCK    = 30 + EXTRA_EDGES;
  localparam int LOAD_SPACING  = 16;
  localparam int LOAD_READ     = 1;
  localparam int LOAD_WRITE    = 4;

  localparam logic [31:0] QNAN32 = 32'h7fc0_0000;
  localparam logic [15:0] QNAN16 = 16'h7fc0;

  // --------------------------------------------------------------------------
  // Classification
  // --------------------------------------------------------------------------
  function automatic bit fp32_is_nan(input logic [31:0] v);
    return v[30:23] == 8'hff && v[22:0] != 0;
  endfunction

  function automatic bit fp32_is_inf(input logic [31:0] v);
    return v[30:23] == 8'hff && v[22:0] == 0;
  endfunction

  function automatic bit bf16_is_nan(input logic [15:0] v);
    return v[14:7] == 8'hff && v[6:0] != 0;
  endfunction

  // Subnormals become zeros of their sign and every NaN becomes canonical
  function automatic logic [31:0] fp32_clean(input logic [31:0] v);
    if (fp32_is_nan(v))
      return QNAN32;
    if (v[30:23] == 0)
      return {v[31], 31'd0};
    return v;
  endfunction

  // --------------------------------------------------------------------------
  // Rounding to BF16, nearest even
  // --------------------------------------------------------------------------
  function automatic logic [15:0] bf16_round(input logic [31:0] v);
    logic [31:0] biased;
    if (fp32_is_nan(v))
      return QNAN16;
    if (v[30:23] == 0)
      return {v[31], 15'd0};
    biased = v + 32'h7fff + {31'd0, v[16]};
    return biased[31:16];
  endfunction

  // --------------------------------------------------------------------------
  // Unpack of one element
  // --------------------------------------------------------------------------
  function automatic logic [31:0] unpack_e4m3(input logic [7:0] code);
    logic [3:0] exponent;
    logic [2:0] mantissa;
    int         lead;
    exponent = code[6:3];
    mantissa = code[2:0];
    if (exponent == 4'hf && mantissa == 3'h7)
      return QNAN32;
    if (exponent == 0) begin
      if (mantissa == 0)
        return {code[7], 31'd0};
      lead = mantissa[2] ? 2 : (mantissa[1] ? 1 : 0);
      return {code[7], 8'(118 + lead), 23'((mantissa - (3'd1 << lead)) << (23 - lead))};
    end
    return {code[7], 8'(exponent + 120), mantissa, 20'd0};
  endfunction

  function automatic logic [31:0] unpack_e5m2(input logic [7:0] code);
    logic [4:0] exponent;
    logic [1:0] mantissa;
    int         lead;
    exponent = code[6:2];
    mantissa = code[1:0];
    if (exponent == 5'h1f)
      return (mantissa == 0) ? {code[7], 8'hff, 23'd0} : QNAN32;
    if (exponent == 0) begin
      if (mantissa == 0)
        return {code[7], 31'd0};
      lead = mantissa[1] ? 1 : 0;
      return {code[7], 8'(111 + lead), 23'((mantissa - (2'd1 << lead)) << (23 - lead))};
    end
    return {code[7], 8'(exponent + 112), mantissa, 21'd0};
  endfunction

  function automatic logic [31:0] unpack(input logic [2:0] fmt, input logic [2:0] offset,
                                         input logic [63:0] word);
    logic [31:0] word32;
    logic [15:0] word16;
    logic [7:0]  word8;
    word32 = word[32 * offset[2] +: 32];
    word16 = word[16 * offset[2:1] +: 16];
    word8  = word[8 * offset +: 8];
    case (fmt)
      3'd0:    return word32;
      3'd1:    return fp32_clean(word32);
      3'd2:    return fp32_clean({word16, 16'd0});
      3'd3:    return unpack_e4m3(word8);
      3'd4:    return unpack_e5m2(word8);
      3'd5:    return {{24{word8[7]}}, word8};
      default: return 32'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Fused multiply-add: bf16 * bf16 + fp32, one rounding
  // --------------------------------------------------------------------------
  localparam int SUM_BITS = 160;

  function automatic logic [31:0] fma(input logic [15:0] a, input logic [15:0] b,
                                      input logic [31:0] c);
    bit                  a_zero;
    bit                  b_zero;
    bit                  c_zero;
    bit                  a_inf;
    bit                  b_inf;
    bit                  c_inf;
    bit                  p_sign;
    bit                  r_sign;
    logic [15:0]         p_sig;
    logic [23:0]         c_sig;
    int                  p_exp;
    int                  c_exp;
    int                  low_exp;
    logic [SUM_BITS-1:0] p_val;
    logic [SUM_BITS-1:0] c_val;
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] rest;
    logic [SUM_BITS-1:0] half;
    logic [24:0]         kept;
    int                  msb;
    int                  shift;
    int                  exponent;

    // Specials
    if (bf16_is_nan(a) || bf16_is_nan(b) || fp32_is_nan(c))
      return QNAN32;
    a_zero = a[14:7] == 0;
    b_zero = b[14:7] == 0;
    c_zero = c[30:23] == 0;
    a_inf  = a[14:0] == 15'h7f80;
    b_inf  = b[14:0] == 15'h7f80;
    c_inf  = fp32_is_inf(c);
    p_sign = a[15] ^ b[15];
    if ((a_inf || b_inf) && (a_zero || b_zero))
      return QNAN32;
    if (a_inf || b_inf) begin
      if (c_inf && c[31] != p_sign)
        return QNAN32;
      return {p_sign, 8'hff, 23'd0};
    end
    if (c_inf)
      return {c[31], 8'hff, 23'd0};
    if (a_zero || b_zero) begin
      if (c_zero)
        return {p_sign & c[31], 31'd0};
      return c;
    end

    // Exact operands as integer times a power of two
    p_sig = {1'b1, a[6:0]} * {1'b1, b[6:0]};
    p_exp = int'(a[14:7]) + int'(b[14:7]) - 268;
    c_sig = c_zero ? 24'd0 : {1'b1, c[22:0]};
    c_exp = int'(c[30:23]) - 150;

    // An operand more than 64 binades below the other cannot reach the
    // rounding position, so it is replaced by one unit far below it. This
    // keeps the sign of the sum and its inexactness, which is all that RNE
    // needs, and bounds the width of the exact sum.
    if (c_sig != 0 && p_exp - c_exp > 64) begin
      c_sig = 24'd1;
      c_exp = p_exp - 40;
    end else if (c_sig != 0 && c_exp - p_exp > 64) begin
      p_sig = 16'd1;
      p_exp = c_exp - 40;
    end

    // Exact sum
    low_exp = (c_sig == 0 || p_exp < c_exp) ? p_exp : c_exp;
    p_val   = SUM_BITS'(p_sig) << (p_exp - low_exp);
    c_val   = (c_sig == 0) ? '0 : (SUM_BITS'(c_sig) << (c_exp - low_exp));
    if (p_sign == c[31] || c_sig == 0) begin
      sum    = p_val + c_val;
      r_sign = p_sign;
    end else if (p_val >= c_val) begin
      sum    = p_val - c_val;
      r_sign = p_sign;
    end else begin
      sum    = c_val - p_val;
      r_sign = c[31];
    end
    if (sum == 0)
      return 32'd0;

    // Round to 24 significant bits
    msb = SUM_BITS - 1;
    while (!sum[msb])
      msb--;
    if (msb > 23) begin
      shift = msb - 23;
      kept  = 25'(sum >> shift);
      rest  = sum & ((SUM_BITS'(1) << shift) - 1);
      half  = SUM_BITS'(1) << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 1;
      if (kept[24]) begin
        kept = kept >> 1;
        msb  = msb + 1;
      end
    end else begin
      kept = 25'(sum << (23 - msb));
    end

    // Range
    exponent = low_exp + msb + 127;
    if (exponent >= 255)
      return {r_sign, 8'hff, 23'd0};
    if (exponent <= 0)
      return {r_sign, 31'd0};
    return {r_sign, 8'(exponent), kept[22:0]};
  endfunction

  // --------------------------------------------------------------------------
  // ALU
  // --------------------------------------------------------------------------
  function automatic logic [31:0] alu(input logic [3:0] op, input logic [31:0] x,
                                      input logic [31:0] y, input logic [31:0] c);
    case (op)
      4'd0:    return x;
      4'd1:    return fma(bf16_round(x), bf16_round(y), c);
      4'd2:    return x + y;
      4'd3:    return x - y;
      4'd4:    return ($signed(x) < $signed(y)) ? x : y;
      4'd5:    return ($signed(x) > $signed(y)) ? x : y;
      4'd6:    return {31'd0, $signed(x) < $signed(y)};
      4'd7:    return {31'd0, x == y};
      4'd8:    return x & y;
      4'd9:    return x | y;
      4'd10:   return x ^ y;
      4'd11:   return x << y[4:0];
      4'd12:   return x >> y[4:0];
      4'd13:   return 32'($signed(x) >>> y[4:0]);
      default: return 32'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Activation
  // --------------------------------------------------------------------------
  // Sign-magnitude BF16 as an ordered integer, with every zero and
  // subnormal equal to zero
  function automatic int bf16_order(input logic [15:0] v);
    if (v[14:7] == 0)
      return 0;
    return v[15] ? -int'(v[14:0]) : int'(v[14:0]);
  endfunction

  function automatic int segment(input logic [15:0] x, input logic [15:0][63:0] table_entries);
    int found;
    logic [15:0] breakpoint;
    found = 0;
    for (int i = 1; i < 16; i++) begin
      breakpoint = table_entries[i][15:0];
      if (!bf16_is_nan(breakpoint) && bf16_order(breakpoint) <= bf16_order(x))
        found = i;
    end
    return found;
  endfunction

  function automatic logic [31:0] activate(input logic [31:0] v,
                                           input logic [15:0][63:0] table_entries);
    logic [15:0] x;
    logic [15:0] slope;
    logic [31:0] intercept;
    int          s;
    if (fp32_is_nan(v))
      return QNAN32;
    x         = bf16_round(v);
    s         = segment(x, table_entries);
    slope     = table_entries[s][31:16];
    intercept = table_entries[s][63:32];
    if (slope[14:7] == 0)
      return fp32_clean(intercept);
    return fma(x, slope, intercept);
  endfunction

  // --------------------------------------------------------------------------
  // Output conversion
  // --------------------------------------------------------------------------
  // Round a finite nonzero FP32 value to a small format with subnormals.
  // Returns the magnitude code; codes past the largest finite value are
  // left to the caller.
  function automatic int small_float(input logic [31:0] v, input int exponent_bits,
                                     input int mantissa_bits);
    int          bias;
    int          unbiased;
    int          target;
    int          shift;
    int          count;
    logic [23:0] significand;
    logic [23:0] rest;
    logic [23:0] half;
    bias        = (1 << (exponent_bits - 1)) - 1;
    unbiased    = int'(v[30:23]) - 127;
    significand = {1'b1, v[22:0]};
    target      = (unbiased < 1 - bias) ? 1 - bias : unbiased;
    shift       = 23 + target - unbiased - mantissa_bits;
    if (shift > 24)
      return 0;
    count = int'(significand >> shift);
    rest  = significand & ((24'd1 << shift) - 1);
    half  = 24'd1 << (shift - 1);
    if (rest > half || (rest == half && count[0]))
      count++;
    if (count == 0)
      return 0;
    if (target == 1 - bias && count < (1 << mantissa_bits))
      return count;
    if (count == (2 << mantissa_bits)) begin
      count  = 1 << mantissa_bits;
      target = target + 1;
    end
    return ((target + bias) << mantissa_bits) | (count - (1 << mantissa_bits));
  endfunction

  function automatic logic [7:0] to_e4m3(input logic [31:0] v);
    int magnitude;
    if (fp32_is_nan(v))
      return 8'h7f;
    if (v[30:23] == 8'hff || int'(v[30:23]) - 127 > 8)
      return {v[31], 7'h7e};
    if (v[30:23] == 0)
      return {v[31], 7'h00};
    magnitude = small_float(v, 4, 3);
    if (magnitude > 8'h7e)
      magnitude = 8'h7e;
    return {v[31], 7'(magnitude)};
  endfunction

  function automatic logic [7:0] to_e5m2(input logic [31:0] v);
    int magnitude;
    if (fp32_is_nan(v))
      return 8'h7e;
    if (fp32_is_inf(v))
      return {v[31], 7'h7c};
    if (int'(v[30:23]) - 127 > 15)
      return {v[31], 7'h7b};
    if (v[30:23] == 0)
      return {v[31], 7'h00};
    magnitude = small_float(v, 5, 2);
    if (magnitude > 8'h7b)
      magnitude = 8'h7b;
    return {v[31], 7'(magnitude)};
  endfunction

  function automatic logic [7:0] to_int8(input logic [31:0] v);
    if ($signed(v) > 127)
      return 8'h7f;
    if ($signed(v) < -128)
      return 8'h80;
    return v[7:0];
  endfunction

  function automatic logic [31:0] convert(input logic [2:0] fmt, input logic [31:0] v);
    case (fmt)
      3'd0:    return v;
      3'd1:    return v;
      3'd2:    return {16'd0, bf16_round(v)};
      3'd3:    return {24'd0, to_e4m3(v)};
      3'd4:    return {24'd0, to_e5m2(v)};
      3'd5:    return {24'd0, to_int8(v)};
      default: return 32'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // One lane result of a compute instruction
  // --------------------------------------------------------------------------
  function automatic logic [31:0] lane_result(input logic [63:0] instr,
                                              input logic [63:0] east_word,
                                              input logic [63:0] west_word,
                                              input logic [15:0][63:0] table_entries);
    logic [63:0] a_word;
    logic [63:0] b_word;
    logic [63:0] c_word;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] result;
    a_word = instr[16] ? west_word : east_word;
    b_word = instr[23] ? west_word : east_word;
    c_word = instr[30] ? west_word : east_word;
    a      = unpack(instr[22:20], instr[19:17], a_word);
    b      = unpack(instr[29:27], instr[26:24], b_word);
    c      = c_word[32 * instr[31] +: 32];
    result = alu(instr[3:0], a, b, c);
    if (ALUS_PER_LANE > 1)
      result = alu(instr[7:4], result, b, c);
    if (instr[32])
      result = activate(result, table_entries);
    return convert(instr[35:33], result);
  endfunction

endpackage
