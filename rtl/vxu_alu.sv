// ============================================================================
// vxu_alu.sv : one ALU, FMA or INT32 operation
// ============================================================================

module vxu_alu (
  input  logic [vxu_pkg::ALU_STAGES-1:0] stage_clk,
  input  logic [3:0]                     operation,
  input  logic [31:0]                    x,
  input  logic [31:0]                    y,
  input  logic [31:0]                    c,
  output logic [31:0]                    result
);

  import vxu_pkg::*;

  // --------------------------------------------------------------------------
  // Integer operations
  // --------------------------------------------------------------------------

  // Adder for ADD and SUB, comparator for the rest
  logic        subtract;
  logic [31:0] sum;
  logic        less;

  assign subtract = operation == OP_SUB;
  assign sum      = x + (subtract ? ~y : y) + 32'(subtract);
  assign less     = $signed(x) < $signed(y);

  // Right shifter, with the bit order reversed around it for SLL
  logic        shift_left;
  logic        shift_fill;
  logic [31:0] x_reversed;
  logic [31:0] shift_input;
  logic [31:0] shifted;
  logic [31:0] shifted_reversed;
  logic [31:0] shift_result;

  assign shift_left  = operation == OP_SLL;
  assign shift_fill  = (operation == OP_SRA) & x[31];
  assign shift_input = shift_left ? x_reversed : x;
  assign shifted     = 32'($signed({shift_fill, shift_input}) >>> y[4:0]);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      x_reversed[i]       = x[31-i];
      shifted_reversed[i] = shifted[31-i];
    end
  end

  assign shift_result = shift_left ? shifted_reversed : shifted;

  logic [31:0] integer_result;

  always_comb begin
    case (operation)
      OP_PASS: integer_result = x;
      OP_ADD:  integer_result = sum;
      OP_SUB:  integer_result = sum;
      OP_MIN:  integer_result = less ? x : y;
      OP_MAX:  integer_result = less ? y : x;
      OP_SLT:  integer_result = {31'd0, less};
      OP_SEQ:  integer_result = {31'd0, x == y};
      OP_AND:  integer_result = x & y;
      OP_OR:   integer_result = x | y;
      OP_XOR:  integer_result = x ^ y;
      OP_SLL:  integer_result = shift_result;
      OP_SRL:  integer_result = shift_result;
      OP_SRA:  integer_result = shift_result;
      default: integer_result = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // FMA operands
  // --------------------------------------------------------------------------

  logic [15:0] x_bf16;
  logic [15:0] y_bf16;

  vxu_bf16_round u_round_x (
    .value   (x),
    .rounded (x_bf16)
  );

  vxu_bf16_round u_round_y (
    .value   (y),
    .rounded (y_bf16)
  );

  // First stage register
  logic [15:0] a_q;
  logic [15:0] b_q;
  logic [31:0] c_q;
  logic        bypass_q;
  logic [31:0] integer_result_q;

  always_ff @(posedge stage_clk[0]) begin
    a_q              <= x_bf16;
    b_q              <= y_bf16;
    c_q              <= c;
    bypass_q         <= operation != OP_FMA;
    integer_result_q <= integer_result;
  end

  // --------------------------------------------------------------------------
  // Multiply, align and add, normalize and round
  // --------------------------------------------------------------------------

  vxu_fma u_fma (
    .stage_clk    (stage_clk[3:1]),
    .a            (a_q),
    .b            (b_q),
    .c            (c_q),
    .bypass       (bypass_q),
    .bypass_value (integer_result_q),
    .result       (result)
  );

endmodule
