// ============================================================================
// vxu_tile.sv : two-lane tile with decode and coefficient table
// ============================================================================

module vxu_tile (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [3:0]                          scan_in,
  output logic [3:0]                          scan_out,
  input  logic [127:0]                        e_in,
  output logic [127:0]                        e_thru,
  output logic [63:0]                         e_res,
  output logic [3:0]                          e_res_we,
  input  logic [127:0]                        w_in,
  output logic [127:0]                        w_thru,
  output logic [63:0]                         w_res,
  output logic [3:0]                          w_res_we,
  input  logic                                instr_valid,
  input  logic [vxu_pkg::TILE_INSTR_BITS-1:0] instr,
  input  logic                                coef_load,
  input  logic [3:0]                          coef_index,
  input  logic [63:0]                         coef_data,
  output logic                                busy
);

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Decode register
  // --------------------------------------------------------------------------
  logic                 dec_valid;
  vxu_pkg::tile_instr_t dec_instr;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= instr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (instr_valid) begin
      dec_instr <= instr;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient bus register and table
  // --------------------------------------------------------------------------
  logic                                       coef_load_q;
  logic [3:0]                                 coef_index_q;
  vxu_pkg::coef_t                             coef_data_q;
  vxu_pkg::coef_t [vxu_pkg::COEF_ENTRIES-1:0] coef_table;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      coef_load_q <= 1'b0;
    end else begin
      coef_load_q <= coef_load;
    end
  end

  always_ff @(posedge clk) begin
    coef_index_q <= coef_index;
    coef_data_q  <= coef_data;
  end

  vxu_coef_table u_coef_table (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (coef_load_q),
    .index   (coef_index_q),
    .data    (coef_data_q),
    .entries (coef_table)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [vxu_pkg::LANES_PER_TILE-1:0] lane_busy;

  for (genvar j = 0; j < vxu_pkg::LANES_PER_TILE; j++) begin : g_lane
    vxu_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_q),
      .scan_en   (scan_en),
      .dec_valid (dec_valid),
      .dec_instr (dec_instr),
      .e_word    (e_in[64*j +: 64]),
      .w_word    (w_in[64*j +: 64]),
      .coef      (coef_table),
      .e_res     (e_res[32*j +: 32]),
      .e_res_we  (e_res_we[2*j +: 2]),
      .w_res     (w_res[32*j +: 32]),
      .w_res_we  (w_res_we[2*j +: 2]),
      .busy      (lane_busy[j])
    );
  end

  // The top keeps the tile's clock running while an instruction is in the
  // decode register or a lane holds a valid bit or a write enable, so that
  // whatever the registers hold at power-up drains and no write enable is
  // left set under a stopped clock.
  assign busy = dec_valid || (lane_busy != '0);

  // --------------------------------------------------------------------------
  // Stream feedthroughs and scan
  // --------------------------------------------------------------------------
  assign e_thru   = e_in;
  assign w_thru   = w_in;
  assign scan_out = '0;

endmodule
