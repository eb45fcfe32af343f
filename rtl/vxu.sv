// ============================================================================
// vxu.sv : vector execution block top level
// ============================================================================

module vxu (
  input  logic                                         clk,
  input  logic                                         axi_clk,
  input  logic                                         rst_n,
  input  logic                                         axi_rst_n,
  input  logic [vxu_pkg::LANES*vxu_pkg::WORD_BITS-1:0] stream_e_in,
  output logic [vxu_pkg::LANES*vxu_pkg::WORD_BITS-1:0] stream_e_out,
  input  logic [vxu_pkg::LANES*vxu_pkg::WORD_BITS-1:0] stream_w_in,
  output logic [vxu_pkg::LANES*vxu_pkg::WORD_BITS-1:0] stream_w_out,
  input  logic                                         instr_valid,
  input  logic [63:0]                                  instr_data,
  input  logic                                         s_axi_awvalid,
  output logic                                         s_axi_awready,
  input  logic [11:0]                                  s_axi_awaddr,
  input  logic                                         s_axi_wvalid,
  output logic                                         s_axi_wready,
  input  logic [31:0]                                  s_axi_wdata,
  input  logic [3:0]                                   s_axi_wstrb,
  output logic                                         s_axi_bvalid,
  input  logic                                         s_axi_bready,
  output logic [1:0]                                   s_axi_bresp,
  input  logic                                         s_axi_arvalid,
  output logic                                         s_axi_arready,
  input  logic [11:0]                                  s_axi_araddr,
  output logic                                         s_axi_rvalid,
  input  logic                                         s_axi_rready,
  output logic [31:0]                                  s_axi_rdata,
  output logic [1:0]                                   s_axi_rresp,
  input  logic                                         scan_en,
  input  logic [40:0]                                  scan_in,
  output logic [40:0]                                  scan_out
);

  localparam int STREAM_BITS = vxu_pkg::LANES * vxu_pkg::WORD_BITS;

  // --------------------------------------------------------------------------
  // Core reset registers
  // --------------------------------------------------------------------------
  // The second stage holds the tile gates open one edge longer, so the tile
  // reset registers see the release.
  logic rst_q;
  logic rst_q2;

  always_ff @(posedge clk) begin
    rst_q  <= rst_n;
    rst_q2 <= rst_q;
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------
  logic [vxu_pkg::TILES-1:0]                  tile_enable;
  logic                                       idle_count_enable;
  vxu_pkg::coef_t [vxu_pkg::COEF_ENTRIES-1:0] master_table;
  logic [vxu_pkg::TILES-1:0]                  gate_enable;
  logic                                       load_busy;
  logic [vxu_pkg::TILES-1:0][31:0]            idle_count;

  vxu_regfile u_regfile (
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .core_rst_q        (rst_q),
    .gate_enable       (gate_enable),
    .load_busy         (load_busy),
    .idle_count        (idle_count),
    .tile_enable       (tile_enable),
    .idle_count_enable (idle_count_enable),
    .master_table      (master_table)
  );

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------
  logic [vxu_pkg::TILES-1:0] tile_valid;
  vxu_pkg::tile_instr_t      tile_instr;
  logic [vxu_pkg::TILES-1:0] coef_load;
  logic [vxu_pkg::TILES-1:0] tile_busy;
  logic [3:0]                coef_index;
  vxu_pkg::coef_t            coef_data;

  vxu_dispatch u_dispatch (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_q             (rst_q),
    .rst_q2            (rst_q2),
    .instr_valid       (instr_valid),
    .instr_data        (instr_data),
    .tile_enable       (tile_enable),
    .idle_count_enable (idle_count_enable),
    .master_table      (master_table),
    .tile_busy         (tile_busy),
    .tile_valid        (tile_valid),
    .tile_instr        (tile_instr),
    .coef_load         (coef_load),
    .coef_index        (coef_index),
    .coef_data         (coef_data),
    .gate_enable       (gate_enable),
    .load_busy         (load_busy),
    .idle_count        (idle_count)
  );

  // --------------------------------------------------------------------------
  // Stream columns
  // --------------------------------------------------------------------------
  logic [STREAM_BITS-1:0]           e_arrive;
  logic [STREAM_BITS-1:0]           e_thru;
  logic [vxu_pkg::LANES*32-1:0]     e_res;
  logic [vxu_pkg::LANES*2-1:0]      e_res_we;
  logic [STREAM_BITS-1:0]           w_arrive;
  logic [STREAM_BITS-1:0]           w_thru;
  logic [vxu_pkg::LANES*32-1:0]     w_res;
  logic [vxu_pkg::LANES*2-1:0]      w_res_we;

  vxu_stream_column u_west_column (
    .clk        (clk),
    .stream_in  (stream_e_in),
    .arrive     (e_arrive),
    .thru       (w_thru),
    .result     (w_res),
    .result_we  (w_res_we),
    .stream_out (stream_w_out)
  );

  vxu_stream_column u_east_column (
    .clk        (clk),
    .stream_in  (stream_w_in),
    .arrive     (w_arrive),
    .thru       (e_thru),
    .result     (e_res),
    .result_we  (e_res_we),
    .stream_out (stream_e_out)
  );

  // --------------------------------------------------------------------------
  // Tiles and tile clock gates
  // --------------------------------------------------------------------------
  for (genvar t = 0; t < vxu_pkg::TILES; t++) begin : g_tile
    logic tile_clk;

    vxu_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (gate_enable[t]),
      .scan_en   (scan_en),
      .gated_clk (tile_clk)
    );

    vxu_tile u_tile (
      .clk         (tile_clk),
      .rst_n       (rst_q),
      .scan_en     (scan_en),
      .scan_in     (scan_in[4*t +: 4]),
      .scan_out    (scan_out[4*t +: 4]),
      .e_in        (e_arrive[128*t +: 128]),
      .e_thru      (e_thru[128*t +: 128]),
      .e_res       (e_res[64*t +: 64]),
      .e_res_we    (e_res_we[4*t +: 4]),
      .w_in        (w_arrive[128*t +: 128]),
      .w_thru      (w_thru[128*t +: 128]),
      .w_res       (w_res[64*t +: 64]),
      .w_res_we    (w_res_we[4*t +: 4]),
      .instr_valid (tile_valid[t]),
      .instr       (tile_instr),
      .coef_load   (coef_load[t]),
      .coef_index  (coef_index),
      .coef_data   (coef_data),
      .busy        (tile_busy[t])
    );
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  assign scan_out[40:32] = '0;

endmodule
