// ============================================================================
// vxu_pkg.sv : shared sizes, codes and instruction fields
// ============================================================================

package vxu_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int ALUS_PER_LANE  = 2;
  localparam int TILES          = 8;
  localparam int LANES_PER_TILE = 2;
  localparam int LANES          = TILES * LANES_PER_TILE;
  localparam int WORD_BITS      = 64;
  localparam int COEF_ENTRIES   = 16;

  // Stage counts, see the pipeline table of the specification
  localparam int ALU_STAGES     = 4;
  localparam int LANE_STAGES    = 6 + ALUS_PER_LANE * (1 + ALU_STAGES);
  localparam int RESULT_EDGE    = 14 + (ALUS_PER_LANE - 1) * 5;
  localparam int GATE_HOLD      = 13 + (ALUS_PER_LANE - 1) * 5;
  localparam int LOAD_HOLD      = GATE_HOLD + 16;
  localparam int LOAD_BEATS     = 16;

  // --------------------------------------------------------------------------
  // Instruction classes
  // --------------------------------------------------------------------------
  localparam logic [1:0] CLASS_COMPUTE = 2'd0;
  localparam logic [1:0] CLASS_LOAD    = 2'd1;

  // --------------------------------------------------------------------------
  // ALU operations
  // --------------------------------------------------------------------------
  localparam logic [3:0] OP_PASS = 4'd0;
  localparam logic [3:0] OP_FMA  = 4'd1;
  localparam logic [3:0] OP_ADD  = 4'd2;
  localparam logic [3:0] OP_SUB  = 4'd3;
  localparam logic [3:0] OP_MIN  = 4'd4;
  localparam logic [3:0] OP_MAX  = 4'd5;
  localparam logic [3:0] OP_SLT  = 4'd6;
  localparam logic [3:0] OP_SEQ  = 4'd7;
  localparam logic [3:0] OP_AND  = 4'd8;
  localparam logic [3:0] OP_OR   = 4'd9;
  localparam logic [3:0] OP_XOR  = 4'd10;
  localparam logic [3:0] OP_SLL  = 4'd11;
  localparam logic [3:0] OP_SRL  = 4'd12;
  localparam logic [3:0] OP_SRA  = 4'd13;

  // --------------------------------------------------------------------------
  // Element formats
  // --------------------------------------------------------------------------
  localparam logic [2:0] FMT_INT32 = 3'd0;
  localparam logic [2:0] FMT_FP32  = 3'd1;
  localparam logic [2:0] FMT_BF16  = 3'd2;
  localparam logic [2:0] FMT_E4M3  = 3'd3;
  localparam logic [2:0] FMT_E5M2  = 3'd4;
  localparam logic [2:0] FMT_INT8  = 3'd5;

  localparam logic [31:0] FP32_QNAN = 32'h7fc0_0000;

  // --------------------------------------------------------------------------
  // Operand source: stream word, byte offset and format
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0] fmt;
    logic [2:0] offset;
    logic       dir;
  } operand_sel_t;

  // --------------------------------------------------------------------------
  // Instruction word at the block port
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [23:0]        reserved;
    logic [1:0]         iclass;
    logic               dst_half;
    logic               dst_dir;
    logic [2:0]         out_fmt;
    logic               act_en;
    logic               c_half;
    logic               c_dir;
    operand_sel_t       b;
    operand_sel_t       a;
    logic [7:0]         tile_mask;
    logic [1:0][3:0]    op;
  } instr_t;

  // --------------------------------------------------------------------------
  // Instruction fields broadcast to the tiles
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                          dst_half;
    logic                          dst_dir;
    logic [2:0]                    out_fmt;
    logic                          act_en;
    logic                          c_half;
    logic                          c_dir;
    operand_sel_t                  b;
    operand_sel_t                  a;
    logic [ALUS_PER_LANE-1:0][3:0] op;
  } tile_instr_t;

  localparam int TILE_INSTR_BITS = $bits(tile_instr_t);

  // --------------------------------------------------------------------------
  // Coefficient table entry
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] intercept;
    logic [15:0] slope;
    logic [15:0] breakpoint;
  } coef_t;

endpackage
