// ============================================================================
// vxu_powerup_tb.sv : stream pass-through from an arbitrary power-up state
// ============================================================================

`timescale 1ps / 1ps

module vxu_powerup_tb;

  localparam int LANES      = 16;
  localparam int HALVES     = 2;
  localparam int STREAMS    = 2;
  localparam int LOW_PS     = 455;
  localparam int HIGH_PS    = 454;
  localparam int LAST_EDGE  = 100;
  localparam int AXI_EDGES  = 40;
  localparam int LATE_RESET = 40;
  localparam int SHOWN      = 6;
  localparam int NEVER      = -1;

  // --------------------------------------------------------------------------
  // Block ports
  // --------------------------------------------------------------------------
  logic          clk;
  logic          axi_clk;
  logic          rst_n;
  logic          axi_rst_n;
  logic [1023:0] stream_e_in;
  logic [1023:0] stream_w_in;
  wire  [1023:0] stream_e_out;
  wire  [1023:0] stream_w_out;
  logic          instr_valid;
  logic [63:0]   instr_data;
  logic          s_axi_awvalid;
  wire           s_axi_awready;
  logic [11:0]   s_axi_awaddr;
  logic          s_axi_wvalid;
  wire           s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  wire           s_axi_bvalid;
  logic          s_axi_bready;
  wire  [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  wire           s_axi_arready;
  logic [11:0]   s_axi_araddr;
  wire           s_axi_rvalid;
  logic          s_axi_rready;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;
  logic          scan_en;
  logic [40:0]   scan_in;
  wire  [40:0]   scan_out;

  vxu dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .stream_e_in   (stream_e_in),
    .stream_e_out  (stream_e_out),
    .stream_w_in   (stream_w_in),
    .stream_w_out  (stream_w_out),
    .instr_valid   (instr_valid),
    .instr_data    (instr_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string       case_name;
  int          bound;
  int          reset_edges;
  int          seed;
  logic [63:0] rng;

  // Results
  int          last_wrong;
  int          late_wrong;
  int          early_wrong;
  int          shown;
  int          first_wrong [STREAMS][LANES][HALVES];
  int          final_wrong [STREAMS][LANES][HALVES];
  int          wrong_count [STREAMS][LANES][HALVES];

  function automatic logic [63:0] rand64();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin : clocks
    bit axi_phase;
    axi_phase = 1;
    clk       = 0;
    axi_clk   = 0;
    forever begin
      #(LOW_PS);
      clk       = 1;
      axi_clk   = axi_phase;
      axi_phase = !axi_phase;
      #(HIGH_PS);
      clk = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Core reset by case
  // --------------------------------------------------------------------------
  function automatic logic core_reset_n(input int edge_number);
    case (case_name)
      "a":     return !(edge_number < reset_edges);
      "b":     return !(edge_number >= LATE_RESET && edge_number < LATE_RESET + reset_edges);
      default: return 1'b1;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Pass-through checks
  // --------------------------------------------------------------------------
  task automatic check_edge(input int edge_number, input logic [1023:0] sent_east,
                            input logic [1023:0] sent_west);
    logic [31:0] seen;
    logic [31:0] expected;
    for (int s = 0; s < STREAMS; s++)
      for (int lane = 0; lane < LANES; lane++)
        for (int h = 0; h < HALVES; h++) begin
          seen     = s ? stream_w_out[64 * lane + 32 * h +: 32] : stream_e_out[64 * lane + 32 * h +: 32];
          expected = s ? sent_west[64 * lane + 32 * h +: 32] : sent_east[64 * lane + 32 * h +: 32];
          if (seen === expected)
            continue;

          last_wrong = edge_number;
          if (first_wrong[s][lane][h] == NEVER)
            first_wrong[s][lane][h] = edge_number;
          final_wrong[s][lane][h] = edge_number;
          wrong_count[s][lane][h]++;
          if (edge_number < bound) begin
            early_wrong++;
            continue;
          end

          late_wrong++;
          if (shown < SHOWN) begin
            shown++;
            $display("mismatch edge=%0d stream=%s lane=%0d half=%0d seen=%08h expected=%08h",
                     edge_number, s ? "w_out" : "e_out", lane, h, seen, expected);
          end
        end
  endtask

  task automatic report_halves();
    for (int s = 0; s < STREAMS; s++)
      for (int lane = 0; lane < LANES; lane++)
        for (int h = 0; h < HALVES; h++)
          if (first_wrong[s][lane][h] != NEVER)
            $display("wrong half stream=%s lane=%0d half=%0d first=%0d last=%0d edges=%0d",
                     s ? "w_out" : "e_out", lane, h, first_wrong[s][lane][h],
                     final_wrong[s][lane][h], wrong_count[s][lane][h]);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus and checks
  // --------------------------------------------------------------------------
  initial begin : run
    logic [1023:0] sent_east;
    logic [1023:0] sent_west;

    case_name   = "";
    reset_edges = 2;
    seed        = 1;
    bound       = NEVER;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bound=%d", bound));
    if (!(case_name inside {"a", "b", "c"}) || bound < 0 || reset_edges < 1) begin
      $display("usage: +case=a|b|c +bound=N [+reset_edges=N] [+seed=N]");
      $error("bad plusargs");
      $display("BENCH FAIL");
      $finish;
    end
    rng = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    void'(rand64());

    last_wrong  = NEVER;
    late_wrong  = 0;
    early_wrong = 0;
    shown       = 0;
    foreach (first_wrong[s, lane, h]) begin
      first_wrong[s][lane][h] = NEVER;
      final_wrong[s][lane][h] = NEVER;
      wrong_count[s][lane][h] = 0;
    end

    // Quiet control inputs
    instr_valid   = 0;
    instr_data    = '0;
    s_axi_awvalid = 0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1;
    s_axi_arvalid = 0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1;
    scan_en       = 0;
    scan_in       = '0;

    // Edge 0 inputs
    rst_n     = core_reset_n(0);
    axi_rst_n = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      stream_e_in[64 * lane +: 64] = rand64();
      stream_w_in[64 * lane +: 64] = rand64();
    end

    // No word arrives before edge 0, so the first departing word checked is
    // the one just after edge 1.
    for (int e = 0; e <= LAST_EDGE; e++) begin
      @(posedge clk);
      @(negedge clk);
      if (e > 0)
        check_edge(e, sent_east, sent_west);

      sent_east = stream_e_in;
      sent_west = stream_w_in;
      rst_n     = core_reset_n(e + 1);
      axi_rst_n = (e + 1 >= AXI_EDGES);
      for (int lane = 0; lane < LANES; lane++) begin
        stream_e_in[64 * lane +: 64] = rand64();
        stream_w_in[64 * lane +: 64] = rand64();
      end
    end

    // Report
    report_halves();
    $display("case=%s reset_edges=%0d seed=%0d bound=%0d edges=1..%0d", case_name, reset_edges,
             seed, bound, LAST_EDGE);
    $display("last wrong edge %s, wrong halves %0d before the bound and %0d from it on",
             last_wrong == NEVER ? "none" : $sformatf("%0d", last_wrong), early_wrong, late_wrong);
    if (late_wrong == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d departing halves wrong at or after edge %0d", late_wrong, bound);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
