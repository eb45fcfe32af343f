// ============================================================================
// vxu_lane.sv : lane datapath from operand register to result
// ============================================================================

module vxu_lane (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       dec_valid,
  input  vxu_pkg::tile_instr_t                       dec_instr,
  input  logic [63:0]                                e_word,
  input  logic [63:0]                                w_word,
  input  vxu_pkg::coef_t [vxu_pkg::COEF_ENTRIES-1:0] coef,
  output logic [31:0]                                e_res,
  output logic [1:0]                                 e_res_we,
  output logic [31:0]                                w_res,
  output logic [1:0]                                 w_res_we,
  output logic                                       busy
);

  import vxu_pkg::*;

  // Stage numbers. ALU k has its select register at 1 + 5k and its own
  // stages after it.
  localparam int OPERAND_STAGE    = 0;
  localparam int SELECT_STAGE     = 1;
  localparam int ACTIVATION_STAGE = 1 + 5 * ALUS_PER_LANE;
  localparam int OUTPUT_STAGE     = ACTIVATION_STAGE + 4;

  // --------------------------------------------------------------------------
  // Valid bits and stage clocks
  // --------------------------------------------------------------------------

  logic [OUTPUT_STAGE-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[OUTPUT_STAGE-2:0], dec_valid};
    end
  end

  // Each stage register loads behind its own gate, opened by the valid bit
  // of the instruction that enters the stage.
  logic [LANE_STAGES-1:0] stage_enable;
  logic [LANE_STAGES-1:0] stage_clk;

  assign stage_enable = {stage_valid, dec_valid};

  for (genvar s = 0; s < LANE_STAGES; s++) begin : g_gate
    vxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // --------------------------------------------------------------------------
  // Operand register
  // --------------------------------------------------------------------------

  logic [63:0]  east_word_q;
  logic [63:0]  west_word_q;
  tile_instr_t  instr_q;

  always_ff @(posedge stage_clk[OPERAND_STAGE]) begin
    east_word_q <= e_word;
    west_word_q <= w_word;
    instr_q     <= dec_instr;
  end

  // --------------------------------------------------------------------------
  // Operand select and unpack
  // --------------------------------------------------------------------------

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [63:0] operand_c_word;
  logic [31:0] operand_c;

  vxu_unpack u_unpack_a (
    .east_word (east_word_q),
    .west_word (west_word_q),
    .select    (instr_q.a),
    .value     (operand_a)
  );

  vxu_unpack u_unpack_b (
    .east_word (east_word_q),
    .west_word (west_word_q),
    .select    (instr_q.b),
    .value     (operand_b)
  );

  assign operand_c_word = instr_q.c_dir ? west_word_q : east_word_q;
  assign operand_c      = instr_q.c_half ? operand_c_word[63:32] : operand_c_word[31:0];

  // --------------------------------------------------------------------------
  // ALU chain
  // --------------------------------------------------------------------------

  logic [ALUS_PER_LANE-1:0][31:0] alu_x;
  logic [ALUS_PER_LANE-1:0][31:0] alu_y;
  logic [ALUS_PER_LANE-1:0][31:0] alu_c;
  logic [ALUS_PER_LANE-1:0][3:0]  alu_op;
  logic [ALUS_PER_LANE-1:0][31:0] alu_result;

  for (genvar k = 0; k < ALUS_PER_LANE; k++) begin : g_alu
    localparam int ALU_SELECT_STAGE = SELECT_STAGE + 5 * k;

    if (k == 0) begin : g_first
      always_ff @(posedge stage_clk[SELECT_STAGE]) begin
        alu_x[k]  <= operand_a;
        alu_y[k]  <= operand_b;
        alu_c[k]  <= operand_c;
        alu_op[k] <= instr_q.op[k];
      end
    end else begin : g_chained
      // B and C follow the previous ALU to this select stage
      vxu_delay #(
        .WIDTH (64),
        .DEPTH (5)
      ) u_operands (
        .stage_clk (stage_clk[ALU_SELECT_STAGE-4 +: 5]),
        .data_in   ({alu_y[k-1], alu_c[k-1]}),
        .data_out  ({alu_y[k], alu_c[k]})
      );

      vxu_delay #(
        .WIDTH (4),
        .DEPTH (ALU_SELECT_STAGE - SELECT_STAGE + 1)
      ) u_operation (
        .stage_clk (stage_clk[ALU_SELECT_STAGE:SELECT_STAGE]),
        .data_in   (instr_q.op[k]),
        .data_out  (alu_op[k])
      );

      always_ff @(posedge stage_clk[ALU_SELECT_STAGE]) begin
        alu_x[k] <= alu_result[k-1];
      end
    end

    vxu_alu u_alu (
      .stage_clk (stage_clk[ALU_SELECT_STAGE+1 +: ALU_STAGES]),
      .operation (alu_op[k]),
      .x         (alu_x[k]),
      .y         (alu_y[k]),
      .c         (alu_c[k]),
      .result    (alu_result[k])
    );
  end

  // --------------------------------------------------------------------------
  // Activation
  // --------------------------------------------------------------------------

  logic        act_en;
  logic [31:0] activation_result;

  vxu_delay #(
    .WIDTH (1),
    .DEPTH (ACTIVATION_STAGE - SELECT_STAGE)
  ) u_act_en (
    .stage_clk (stage_clk[ACTIVATION_STAGE-1:SELECT_STAGE]),
    .data_in   (instr_q.act_en),
    .data_out  (act_en)
  );

  vxu_activation u_activation (
    .stage_clk (stage_clk[ACTIVATION_STAGE +: 4]),
    .enable    (act_en),
    .value     (alu_result[ALUS_PER_LANE-1]),
    .coef      (coef),
    .result    (activation_result)
  );

  // --------------------------------------------------------------------------
  // Output conversion and result registers
  // --------------------------------------------------------------------------

  logic [2:0]  out_fmt;
  logic        dst_dir;
  logic        dst_half;
  logic [31:0] converted;
  logic [1:0]  half_enable;

  vxu_delay #(
    .WIDTH (5),
    .DEPTH (OUTPUT_STAGE - SELECT_STAGE)
  ) u_route (
    .stage_clk (stage_clk[OUTPUT_STAGE-1:SELECT_STAGE]),
    .data_in   ({instr_q.out_fmt, instr_q.dst_dir, instr_q.dst_half}),
    .data_out  ({out_fmt, dst_dir, dst_half})
  );

  vxu_convert u_convert (
    .format (out_fmt),
    .value  (activation_result),
    .result (converted)
  );

  // Both result registers load, and only the write enable picks the side
  always_ff @(posedge stage_clk[OUTPUT_STAGE]) begin
    e_res <= converted;
    w_res <= converted;
  end

  assign half_enable = dst_half ? 2'b10 : 2'b01;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_res_we <= 2'b00;
      w_res_we <= 2'b00;
    end else begin
      e_res_we <= (stage_valid[OUTPUT_STAGE-1] && !dst_dir) ? half_enable : 2'b00;
      w_res_we <= (stage_valid[OUTPUT_STAGE-1] && dst_dir) ? half_enable : 2'b00;
    end
  end

  assign busy = (stage_valid != '0) || (e_res_we != 2'b00) || (w_res_we != 2'b00);

endmodule
