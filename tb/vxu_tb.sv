// ============================================================================
// vxu_tb.sv : self-checking testbench of the block
// ============================================================================

`timescale 1ps / 1ps

module vxu_tb;

  import vxu_model_pkg::*;

  localparam int LANES   = 16;
  localparam int TILES   = 8;
  localparam int RING    = 64;
  localparam int NEVER   = -1000000;

  localparam logic [11:0] ADDR_VERSION = 12'h000;
  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_TILE_EN = 12'h008;
  localparam logic [11:0] ADDR_STATUS  = 12'h00c;
  localparam logic [11:0] ADDR_IDLE    = 12'h040;
  localparam logic [11:0] ADDR_COEF    = 12'h100;

  localparam logic [3:0] OP_PASS = 4'd0;
  localparam logic [3:0] OP_FMA  = 4'd1;

  localparam logic [2:0] F_INT32 = 3'd0;
  localparam logic [2:0] F_FP32  = 3'd1;
  localparam logic [2:0] F_BF16  = 3'd2;
  localparam logic [2:0] F_E4M3  = 3'd3;
  localparam logic [2:0] F_E5M2  = 3'd4;
  localparam logic [2:0] F_INT8  = 3'd5;

  typedef enum int {STREAM_RANDOM, STREAM_HOLD, STREAM_MIX} stream_mode_t;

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

  vxu_model model (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .stream_e_in   (stream_e_in),
    .stream_w_in   (stream_w_in),
    .instr_valid   (instr_valid),
    .instr_data    (instr_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rready  (s_axi_rready)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  string        test_name;
  int           seed;
  bit           xcheck;
  real          period_ns;
  int           period_ps;
  int           errors;
  bit           check_streams;
  bit           measuring;
  longint       measured_results;
  longint       checked_results;
  int           cut_window_reads;
  int           full_window_reads;
  longint       unjudged_results;
  int           first_result_edge;
  int           latency;
  stream_mode_t stream_mode;
  int           watchdog_cycles = 40000;
  event         tick;

  // Words forced onto chosen lanes at chosen edges
  logic [63:0]  forced_east  [RING][LANES];
  logic [63:0]  forced_west  [RING][LANES];
  logic [15:0]  forced_lanes [RING];
  int           forced_edge  [RING];

  // --------------------------------------------------------------------------
  // Random numbers (own generator, so every simulator draws the same)
  // --------------------------------------------------------------------------
  logic [63:0] rng;

  function automatic logic [63:0] rand64();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng;
  endfunction

  function automatic int below(input int limit);
    logic [63:0] draw;
    draw = rand64();
    return int'(draw[62:32] % 31'(limit));
  endfunction

  function automatic int between(input int low, input int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Operand values
  // --------------------------------------------------------------------------
  function automatic logic [31:0] moderate_fp32(input int spread);
    logic [63:0] draw;
    draw = rand64();
    return {draw[40], 8'(127 + between(-spread, spread)), draw[22:0]};
  endfunction

  function automatic logic [15:0] moderate_bf16(input int spread);
    logic [63:0] draw;
    draw = rand64();
    return {draw[40], 8'(127 + between(-spread, spread)), draw[6:0]};
  endfunction

  function automatic logic [31:0] special_fp32();
    logic [63:0] draw;
    draw = rand64();
    case (below(14))
      0:       return 32'h0000_0000;
      1:       return 32'h8000_0000;
      2:       return 32'h7f80_0000;
      3:       return 32'hff80_0000;
      4:       return 32'h7fc0_0000;
      5:       return {draw[31], 8'hff, 1'b0, draw[21:0] | 22'd1};
      6:       return {draw[31], 8'h00, draw[22:0] | 23'd1};
      7:       return {draw[31], 31'h7f7f_ffff};
      8:       return {draw[31], 8'h01, draw[22:0]};
      9:       return {draw[31], 8'h7f, 7'h00, 16'h8000};
      10:      return {draw[31], 8'hfe, draw[22:0]};
      11:      return {draw[31], 8'h00, 23'h7f_ffff};
      12:      return {draw[31], 8'h80, draw[22:16], 16'h8000};
      default: return {draw[31], 8'(draw[37:32] + 100), draw[22:0]};
    endcase
  endfunction

  function automatic logic [31:0] mixed_half();
    logic [63:0] draw;
    draw = rand64();
    case (below(8))
      0, 1:    return draw[31:0];
      2, 3:    return moderate_fp32(8);
      4:       return {moderate_bf16(6), moderate_bf16(6)};
      5:       return draw[63:32] & 32'h3f7f_bf7f;
      6:       return special_fp32();
      default: return 32'(between(-300, 300));
    endcase
  endfunction

  function automatic logic [63:0] mixed_word();
    return {mixed_half(), mixed_half()};
  endfunction

  // --------------------------------------------------------------------------
  // Instruction words
  // --------------------------------------------------------------------------
  function automatic logic [63:0] instr_word(
      input logic [3:0] op0, input logic [7:0] tile_mask,
      input logic a_dir, input logic [2:0] a_offset, input logic [2:0] a_fmt,
      input logic b_dir, input logic [2:0] b_offset, input logic [2:0] b_fmt,
      input logic c_dir, input logic c_half, input logic act_en,
      input logic [2:0] out_fmt, input logic dst_dir, input logic dst_half,
      input logic [1:0] iclass = 2'd0, input logic [3:0] op1 = 4'd0);
    logic [63:0] word;
    word        = '0;
    word[3:0]   = op0;
    word[7:4]   = op1;
    word[15:8]  = tile_mask;
    word[16]    = a_dir;
    word[19:17] = a_offset;
    word[22:20] = a_fmt;
    word[23]    = b_dir;
    word[26:24] = b_offset;
    word[29:27] = b_fmt;
    word[30]    = c_dir;
    word[31]    = c_half;
    word[32]    = act_en;
    word[35:33] = out_fmt;
    word[36]    = dst_dir;
    word[37]    = dst_half;
    word[39:38] = iclass;
    return word;
  endfunction

  function automatic logic [63:0] load_word(input logic [7:0] tile_mask);
    logic [63:0] word;
    word        = rand64();
    word[15:8]  = tile_mask;
    word[39:38] = 2'd1;
    return word;
  endfunction

  // A random compute instruction. Every field is drawn, reserved bits too.
  function automatic logic [63:0] random_compute(input logic [7:0] tile_mask, input int fma_percent,
                                                 input int act_percent);
    logic [63:0] word;
    word        = rand64();
    word[15:8]  = tile_mask;
    word[39:38] = 2'd0;
    if (chance(fma_percent))
      word[3:0] = OP_FMA;
    word[32] = chance(act_percent);
    if (chance(70))
      word[22:20] = 3'(below(6));
    if (chance(70))
      word[29:27] = 3'(below(6));
    if (chance(80))
      word[35:33] = 3'(below(6));
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Coefficient tables
  // --------------------------------------------------------------------------
  function automatic int bf16_key(input logic [15:0] v);
    return v[15] ? -int'(v[14:0]) : int'(v[14:0]);
  endfunction

  function automatic logic [15:0] key_bf16(input int key);
    return (key >= 0) ? 16'(key) : {1'b1, 15'(-key)};
  endfunction

  // Breakpoints ascending and distinct
  function automatic logic [15:0][63:0] random_table(input int special_percent);
    logic [15:0][63:0] entries;
    logic [15:0]       points [16];
    logic [15:0]       swap;
    logic [15:0]       slope;
    logic [31:0]       intercept;
    bit                fresh;
    for (int i = 1; i < 16; i++) begin
      do begin
        points[i] = moderate_bf16(4);
        fresh = 1;
        for (int j = 1; j < i; j++)
          if (bf16_key(points[j]) == bf16_key(points[i]))
            fresh = 0;
      end while (!fresh);
    end
    for (int i = 1; i < 16; i++)
      for (int j = 1; j < 15; j++)
        if (bf16_key(points[j]) > bf16_key(points[j + 1])) begin
          swap          = points[j];
          points[j]     = points[j + 1];
          points[j + 1] = swap;
        end
    points[0] = rand64();
    for (int i = 0; i < 16; i++) begin
      slope     = chance(12) ? (16'(rand64()) & (chance(50) ? 16'h8000 : 16'h807f)) : moderate_bf16(3);
      intercept = chance(special_percent) ? special_fp32() : moderate_fp32(5);
      entries[i] = {intercept, slope, points[i]};
    end
    return entries;
  endfunction

  // An FP32 input whose BF16 rounding falls in segment s of a sorted table
  function automatic logic [31:0] input_in_segment(input logic [15:0][63:0] entries, input int s);
    int low;
    int high;
    if (s == 0) begin
      high = bf16_key(entries[1][15:0]) - 1;
      low  = high - 40;
    end else begin
      low  = bf16_key(entries[s][15:0]);
      high = (s == 15) ? low + 40 : bf16_key(entries[s + 1][15:0]) - 1;
    end
    return {key_bf16(between(low, high)), 1'b0, 15'(rand64())};
  endfunction

  // --------------------------------------------------------------------------
  // Clocks from one time base
  // --------------------------------------------------------------------------
  initial begin : clocks
    int high_ps;
    int low_ps;
    bit axi_phase;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    axi_phase = 1;
    clk       = 0;
    axi_clk   = 0;
    forever begin
      #(low_ps);
      clk       = 1;
      axi_clk   = axi_phase;
      axi_phase = !axi_phase;
      #(high_ps);
      clk = 0;
    end
  end

  function automatic int now();
    return model.cycle;
  endfunction

  function automatic bit next_is_axi();
    return (model.cycle % 2) == 0;
  endfunction

  // --------------------------------------------------------------------------
  // Output checks, once per cycle between edges
  // --------------------------------------------------------------------------
  function automatic string tile_fields(input logic [63:0] word);
    return $sformatf("op=%0d mask=%02h a=%0d/%0d/%0d b=%0d/%0d/%0d c=%0d/%0d act=%0d out=%0d dst=%0d/%0d",
                     word[3:0], word[15:8], word[16], word[19:17], word[22:20], word[23],
                     word[26:24], word[29:27], word[30], word[31], word[32], word[35:33],
                     word[36], word[37]);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors == 1)
      $display("BENCH FAIL");
    if (errors <= 20)
      $error("%s", message);
  endtask

  task automatic check_half(input bit west, input int half);
    logic [31:0] expected;
    logic [31:0] got;
    int          source;
    bit          known;
    logic [63:0] word;
    string       text;
    if (west) begin
      expected = model.exp_w_out[32 * half +: 32];
      got      = stream_w_out[32 * half +: 32];
      source   = model.source_w[half];
      known    = model.known_w[half];
    end else begin
      expected = model.exp_e_out[32 * half +: 32];
      got      = stream_e_out[32 * half +: 32];
      source   = model.source_e[half];
      known    = model.known_e[half];
    end
    if (!known) begin
      unjudged_results++;
      return;
    end
    if (got === expected) begin
      if (source != NEVER)
        checked_results++;
      if (measuring && source != NEVER) begin
        measured_results++;
        if (first_result_edge == NEVER) begin
          first_result_edge = now();
          latency           = now() - (source + OPERAND_EDGE);
        end
      end
      return;
    end
    text = $sformatf("test=%s edge=%0d lane=%0d half=%0d stream=%s expected=%08h got=%08h",
                     test_name, now(), half / 2, half % 2, west ? "w_out" : "e_out", expected, got);
    if (source == NEVER)
      text = {text, " (passing word)"};
    else begin
      word = model.instr_word[((source % RING) + RING) % RING];
      text = {text, $sformatf(" result of instr %016h sampled at edge %0d (%s)", word, source,
                              tile_fields(word))};
    end
    fail(text);
  endtask

  task automatic check_axi();
    logic [31:0] wrong_main;
    logic [31:0] wrong_alt;
    if (!model.axi_checked)
      return;
    if (xcheck && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                              s_axi_arready, s_axi_rvalid, s_axi_rresp}))
      fail($sformatf("test=%s edge=%0d AXI control output unknown", test_name, now()));
    if (s_axi_awready !== model.exp_awready || s_axi_wready !== model.exp_wready ||
        s_axi_arready !== model.exp_arready || s_axi_bvalid !== model.exp_bvalid ||
        s_axi_rvalid !== model.exp_rvalid)
      fail($sformatf("test=%s edge=%0d AXI handshake awready/wready/arready/bvalid/rvalid expected %b%b%b%b%b got %b%b%b%b%b",
                     test_name, now(), model.exp_awready, model.exp_wready, model.exp_arready,
                     model.exp_bvalid, model.exp_rvalid, s_axi_awready, s_axi_wready,
                     s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    if (model.exp_bvalid && s_axi_bresp !== model.exp_bresp)
      fail($sformatf("test=%s edge=%0d BRESP expected %0d got %0d", test_name, now(),
                     model.exp_bresp, s_axi_bresp));
    if (model.exp_rvalid) begin
      wrong_main = (s_axi_rdata ^ model.exp_rdata) & ~model.exp_rdata_free;
      wrong_alt  = (s_axi_rdata ^ model.exp_rdata_alt) & ~model.exp_rdata_free;
      if (wrong_main != 0 && wrong_alt == 0)
        full_window_reads++;
      if (wrong_main == 0 && wrong_alt != 0)
        cut_window_reads++;
      if (s_axi_rresp !== model.exp_rresp || ($isunknown(s_axi_rdata & ~model.exp_rdata_free)) ||
          (wrong_main != 0 && wrong_alt != 0))
        fail($sformatf("test=%s edge=%0d read expected %08h (or %08h, free bits %08h) resp %0d got %08h resp %0d",
                       test_name, now(), model.exp_rdata, model.exp_rdata_alt,
                       model.exp_rdata_free, model.exp_rresp, s_axi_rdata, s_axi_rresp));
    end
  endtask

  task automatic check_outputs();
    if (check_streams) begin
      if (xcheck && $isunknown({stream_e_out, stream_w_out}))
        fail($sformatf("test=%s edge=%0d stream output unknown", test_name, now()));
      for (int h = 0; h < 32; h++) begin
        check_half(0, h);
        check_half(1, h);
      end
    end
    check_axi();
  endtask

  // --------------------------------------------------------------------------
  // Arriving words for the next edge
  // --------------------------------------------------------------------------
  task automatic drive_streams();
    int next;
    int r;
    next = now() + 1;
    r    = next % RING;
    for (int lane = 0; lane < LANES; lane++) begin
      if (forced_edge[r] == next && forced_lanes[r][lane]) begin
        stream_e_in[64 * lane +: 64] = forced_east[r][lane];
        stream_w_in[64 * lane +: 64] = forced_west[r][lane];
        continue;
      end
      case (stream_mode)
        STREAM_RANDOM: begin
          stream_e_in[64 * lane +: 64] = rand64();
          stream_w_in[64 * lane +: 64] = rand64();
        end
        STREAM_MIX: begin
          stream_e_in[64 * lane +: 64] = mixed_word();
          stream_w_in[64 * lane +: 64] = mixed_word();
        end
        default: ;
      endcase
    end
  endtask

  always @(negedge clk) begin : engine
    check_outputs();
    drive_streams();
    -> tick;
  end

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------
  task automatic cycles(input int count);
    repeat (count) @(tick);
  endtask

  // Put words on every lane at an edge at least two edges ahead
  task automatic force_words(input int edge_number, input logic [15:0][63:0] east,
                             input logic [15:0][63:0] west);
    int r;
    r = edge_number % RING;
    forced_edge[r]  = edge_number;
    forced_lanes[r] = 16'hffff;
    for (int lane = 0; lane < LANES; lane++) begin
      forced_east[r][lane] = east[lane];
      forced_west[r][lane] = west[lane];
    end
  endtask

  // One instruction at the next edge
  task automatic issue(input logic [63:0] word);
    instr_valid = 1;
    instr_data  = word;
    @(tick);
    instr_valid = 0;
  endtask

  // One instruction with the lane words that it will read
  task automatic issue_with_words(input logic [63:0] word, input logic [15:0][63:0] east,
                                  input logic [15:0][63:0] west);
    force_words(now() + 1 + OPERAND_EDGE, east, west);
    issue(word);
  endtask

  // Wait until the next edge is an axi_clk edge (no wait if it already is)
  task automatic axi_align();
    while (!next_is_axi())
      @(tick);
  endtask

  task automatic axi_next();
    do
      @(tick);
    while (!next_is_axi());
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [3:0] strb = 4'hf, input int address_wait = 0,
                           input int data_wait = 0);
    int resets;
    resets = model.axi_resets;
    axi_align();
    fork
      begin
        repeat (address_wait)
          axi_next();
        s_axi_awvalid = 1;
        s_axi_awaddr  = addr;
        do
          axi_next();
        while (!model.aw_handshake && resets == model.axi_resets);
        s_axi_awvalid = 0;
      end
      begin
        repeat (data_wait)
          axi_next();
        s_axi_wvalid = 1;
        s_axi_wdata  = data;
        s_axi_wstrb  = strb;
        do
          axi_next();
        while (!model.w_handshake && resets == model.axi_resets);
        s_axi_wvalid = 0;
      end
    join
    while (!model.b_handshake && resets == model.axi_resets)
      axi_next();
  endtask

  task automatic axi_read(input logic [11:0] addr);
    int resets;
    resets = model.axi_resets;
    axi_align();
    s_axi_arvalid = 1;
    s_axi_araddr  = addr;
    do
      axi_next();
    while (!model.ar_handshake && resets == model.axi_resets);
    s_axi_arvalid = 0;
    while (!model.r_handshake && resets == model.axi_resets)
      axi_next();
  endtask

  task automatic write_table(input logic [15:0][63:0] entries);
    for (int i = 0; i < 16; i++) begin
      axi_write(ADDR_COEF + 12'(8 * i), entries[i][31:0]);
      axi_write(ADDR_COEF + 12'(8 * i + 4), entries[i][63:32]);
    end
  endtask

  task automatic load_and_wait(input logic [7:0] tile_mask);
    issue(load_word(tile_mask));
    cycles(LOAD_WRITE + 16);
  endtask

  // Idle until every idle counter of the model has reached a count. The
  // watchdog is lengthened by the wait alone, so that a hang elsewhere in
  // the run is still caught within its usual limit.
  task automatic idle_until(input logic [31:0] count);
    int wait_cycles;
    wait_cycles = 0;
    for (int t = 0; t < TILES; t++)
      if (int'(count - model.idle_full[t]) > wait_cycles)
        wait_cycles = int'(count - model.idle_full[t]);
    watchdog_cycles += wait_cycles;
    cycles(wait_cycles);
  endtask

  // --------------------------------------------------------------------------
  // Start: both resets, then tables and enables
  // --------------------------------------------------------------------------
  task automatic start_up(input int reset_edges);
    rst_n         = 0;
    axi_rst_n     = 0;
    cycles(reset_edges);
    rst_n         = 1;
    axi_rst_n     = 1;
    cycles(1);
    check_streams = 1;
  endtask

  task automatic setup(input logic [15:0][63:0] entries);
    write_table(entries);
    axi_write(ADDR_TILE_EN, 32'h0000_00ff);
    load_and_wait(8'hff);
  endtask

  // Activation of every segment on every lane of the masked tiles
  function automatic logic [15:0][63:0] tile_table(input int t);
    logic [15:0][63:0] entries;
    for (int i = 0; i < 16; i++)
      entries[i] = model.table_value[t][i];
    return entries;
  endfunction

  task automatic sweep_step(input logic [7:0] tile_mask, input int k);
    logic [15:0][63:0] east;
    logic [15:0][63:0] west;
    for (int lane = 0; lane < LANES; lane++) begin
      east[lane] = {32'(rand64() >> 32), input_in_segment(tile_table(lane / 2), (lane + k) % 16)};
      west[lane] = rand64();
    end
    issue_with_words(instr_word(OP_PASS, tile_mask, 0, 0, F_INT32, 0, 0, F_INT32, 0, 0, 1,
                                F_FP32, 1'(k), 1'(k >> 1)), east, west);
  endtask

  task automatic sweep(input logic [7:0] tile_mask);
    for (int k = 0; k < 16; k++)
      sweep_step(tile_mask, k);
  endtask

  task automatic burst(input int length, input logic [7:0] tile_mask);
    for (int i = 0; i < length; i++) begin
      instr_valid = 1;
      instr_data  = random_compute(tile_mask, 50, 50);
      @(tick);
    end
    instr_valid = 0;
  endtask

  // --------------------------------------------------------------------------
  // Run: sustained workload
  // --------------------------------------------------------------------------
  task automatic run_workload();
    int length;
    length = 3000;
    stream_mode = STREAM_RANDOM;
    setup(random_table(5));
    $display("FIGURE window_start_ns %0.3f", $realtime / 1000.0);
    measuring = 1;
    for (int i = 0; i < length; i++) begin
      instr_valid = 1;
      instr_data  = random_compute(8'hff, 60, 75);
      @(tick);
    end
    instr_valid = 0;
    cycles(RESULT_EDGE);
    measuring = 0;
    $display("FIGURE window_end_ns %0.3f", $realtime / 1000.0);
    $display("FIGURE results_per_cycle %0.2f", real'(measured_results) / real'(length));
    $display("FIGURE latency_cycles %0d", latency);
    if (measured_results != 16 * longint'(length))
      fail($sformatf("test=%s %0d results counted, %0d expected", test_name, measured_results,
                     16 * length));
  endtask

  // --------------------------------------------------------------------------
  // Run: idle after loading
  // --------------------------------------------------------------------------
  task automatic run_idle();
    stream_mode = STREAM_RANDOM;
    setup(random_table(5));
    axi_write(ADDR_CTRL, 32'h1);
    cycles(40);
    $display("FIGURE window_start_ns %0.3f", $realtime / 1000.0);
    cycles(1500);
    $display("FIGURE window_end_ns %0.3f", $realtime / 1000.0);
    for (int t = 0; t < TILES; t++)
      axi_read(ADDR_IDLE + 12'(4 * t));
    axi_read(ADDR_STATUS);

    // Idle counters past bit 15
    cycles(31700);
    for (int t = 0; t < TILES; t++)
      axi_read(ADDR_IDLE + 12'(4 * t));

    // Idle counters on either side of the carry into bit 19. The top's run
    // asks for this, and the tile's run and the power runs leave it out,
    // because it takes half a million cycles. The streams are held for it
    // to keep the run short.
    if ($test$plusargs("idle_carry")) begin
      stream_mode = STREAM_HOLD;
      idle_until(32'h0007_ff00);
      for (int t = 0; t < TILES; t++)
        axi_read(ADDR_IDLE + 12'(4 * t));
      idle_until(32'h0008_0040);
      for (int t = 0; t < TILES; t++)
        axi_read(ADDR_IDLE + 12'(4 * t));
      axi_read(ADDR_STATUS);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: two tiles busy
  // --------------------------------------------------------------------------
  task automatic run_two_tile();
    stream_mode = STREAM_RANDOM;
    setup(random_table(5));
    $display("FIGURE window_start_ns %0.3f", $realtime / 1000.0);
    for (int i = 0; i < 2000; i++) begin
      instr_valid = 1;
      instr_data  = random_compute(8'h24, 60, 75);
      @(tick);
    end
    instr_valid = 0;
    cycles(RESULT_EDGE);
    $display("FIGURE window_end_ns %0.3f", $realtime / 1000.0);
  endtask

  // --------------------------------------------------------------------------
  // Run: random traffic on both interfaces
  // --------------------------------------------------------------------------
  task automatic random_axi_access();
    logic [11:0]       addr;
    logic [63:0]       entry;
    logic [15:0][63:0] entries;
    int                choice;
    choice = below(20);
    fork
      begin
        s_axi_bready = chance(70);
        s_axi_rready = chance(70);
        cycles(below(8));
        s_axi_bready = 1;
        s_axi_rready = 1;
      end
      begin
        if (choice < 3)
          axi_write(ADDR_TILE_EN, chance(60) ? 32'hff : 32'(rand64()), 4'(rand64()), below(3),
                    below(3));
        else if (choice < 8) begin
          entries = random_table(15);
          entry   = entries[below(16)];
          addr    = ADDR_COEF + 12'(8 * below(16));
          axi_write(addr, entry[31:0], chance(80) ? 4'hf : 4'(rand64()), below(3), below(3));
          axi_write(addr + 12'd4, entry[63:32], 4'hf, below(3), below(3));
        end else if (choice < 9)
          axi_write(ADDR_CTRL, 32'(rand64()), 4'(rand64()), below(2), below(2));
        else if (choice < 10)
          axi_write(12'(rand64()), 32'(rand64()), 4'hf, below(2), below(2));
        else if (choice < 16)
          axi_read(chance(50) ? ADDR_COEF + 12'(4 * below(32)) : 12'(4 * below(24)));
        else
          axi_read(12'(rand64()));
      end
    join
  endtask

  task automatic run_random();
    int length;
    bit done;
    logic [63:0] word;
    length = 2500;
    stream_mode = STREAM_MIX;
    setup(random_table(10));
    axi_write(ADDR_CTRL, 32'h1);
    done = 0;
    fork
      begin
        for (int i = 0; i < length; i++) begin
          word = random_compute(chance(40) ? 8'hff : (chance(30) ? 8'(1 << below(8)) : 8'(rand64())),
                                40, 40);
          if (chance(4))
            word[39:38] = 2'd1;
          else if (chance(5))
            word[39:38] = 2'(2 + below(2));
          instr_valid = chance(85);
          instr_data  = word;
          @(tick);
        end
        instr_valid = 0;
        done = 1;
      end
      begin
        while (!done) begin
          random_axi_access();
          cycles(below(6));
        end
      end
    join
    axi_write(ADDR_TILE_EN, 32'hff);
    cycles(RESULT_EDGE + 20);
    write_table(random_table(0));
    load_and_wait(8'hff);
    sweep(8'hff);
  endtask

  // --------------------------------------------------------------------------
  // Run: activation tables and loads
  // --------------------------------------------------------------------------
  task automatic rewrite_intercepts();
    logic [15:0][63:0] entries;
    entries = random_table(10);
    for (int i = 0; i < 16; i += 3)
      axi_write(ADDR_COEF + 12'(8 * i + 4), entries[i][63:32]);
    axi_write(ADDR_COEF + 12'(8 * 15 + 4), entries[15][63:32]);
  endtask

  task automatic run_activation();
    int                q;
    int                target;
    stream_mode = STREAM_RANDOM;
    setup(random_table(10));
    for (int i = 0; i < 8; i++)
      axi_read(ADDR_COEF + 12'(4 * below(32)));
    sweep(8'hff);

    // Load, one instruction after a gap, then nothing until the copy ends.
    // The idle counter shows whether the tile clock ran to the end of the
    // load window, which outlasts the last entry write.
    axi_write(ADDR_CTRL, 32'h1);
    for (int gap = 0; gap <= 16; gap++) begin
      rewrite_intercepts();
      cycles(5);
      issue(load_word(8'hff));
      cycles(gap);
      issue(random_compute(8'hff, 50, 100));
      cycles(22 - gap);
      axi_read(ADDR_STATUS);
      cycles(30);
      axi_read(ADDR_IDLE + 12'(4 * (gap % 8)));
      sweep(8'hff);
    end

    // Loads in a row: only the first and the one 16 edges later are taken
    write_table(random_table(5));
    cycles(5);
    issue(load_word(8'h0f));
    for (int i = 1; i < 16; i++)
      issue(load_word(8'hf0));
    cycles(30);
    sweep(8'hff);
    issue(load_word(8'h0f));
    cycles(15);
    issue(load_word(8'hf0));
    cycles(30);
    sweep(8'hff);

    // Writes racing the copy: each lands at the read edge of its entry or
    // one edge after it
    cycles(3);
    axi_align();
    q = now() + 1;
    issue(load_word(8'hff));
    while (now() < q + 18) begin
      axi_align();
      target = now() + 1 - q - 1 - below(2);
      if (target >= 0 && target < 16)
        axi_write(ADDR_COEF + 12'(8 * target + 4 * below(2)), 32'(rand64()));
      else
        cycles(1);
    end
    cycles(20);
    sweep(8'hff);

    // Activations in flight across a load
    write_table(random_table(10));
    for (int i = 0; i < 48; i++)
      if (i == 14)
        issue(load_word(8'hff));
      else
        sweep_step(8'hff, i);
    cycles(20);
    sweep(8'hff);

    // Core reset in the middle of a load and right at its end
    for (int offset = 2; offset <= 17; offset += 5) begin
      write_table(random_table(10));
      issue(load_word(8'hff));
      cycles(offset - 1);
      rst_n = 0;
      cycles(3);
      rst_n = 1;
      cycles(30);
      sweep(8'hff);
      load_and_wait(8'hff);
      sweep(8'hff);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: register file and AXI corners
  // --------------------------------------------------------------------------
  task automatic run_axi();
    logic [11:0] unmapped [8];
    stream_mode = STREAM_RANDOM;

    // Reset values and identifier
    axi_read(ADDR_VERSION);
    axi_read(ADDR_CTRL);
    axi_read(ADDR_TILE_EN);
    axi_read(ADDR_STATUS);
    for (int t = 0; t < TILES; t++)
      axi_read(ADDR_IDLE + 12'(4 * t));

    // Address and data in either order
    axi_write(ADDR_TILE_EN, 32'h5a, 4'hf, 0, 3);
    axi_read(ADDR_TILE_EN);
    axi_write(ADDR_TILE_EN, 32'ha5, 4'hf, 3, 0);
    axi_read(ADDR_TILE_EN);
    axi_write(ADDR_TILE_EN, 32'hff, 4'hf, 0, 0);
    axi_read(ADDR_TILE_EN);
    axi_write(ADDR_CTRL, 32'hffff_ffff, 4'hf, 1, 2);
    axi_read(ADDR_CTRL);

    // Master table in full, then read back
    write_table(random_table(20));
    load_and_wait(8'hff);
    for (int w = 0; w < 32; w++)
      axi_read(ADDR_COEF + 12'(4 * w));

    // Byte strobes
    axi_write(ADDR_COEF + 12'h10, 32'h1122_3344, 4'b0101);
    axi_read(ADDR_COEF + 12'h10);
    axi_write(ADDR_COEF + 12'h14, 32'h5566_7788, 4'b1010);
    axi_read(ADDR_COEF + 12'h14);
    axi_write(ADDR_COEF + 12'h7c, 32'haabb_ccdd, 4'b0000);
    axi_read(ADDR_COEF + 12'h7c);
    axi_write(ADDR_TILE_EN, 32'h0000_0000, 4'b1110);
    axi_read(ADDR_TILE_EN);
    axi_write(ADDR_CTRL, 32'h0, 4'b0010);
    axi_read(ADDR_CTRL);
    axi_write(ADDR_CTRL, 32'h0, 4'b0001);
    axi_read(ADDR_CTRL);
    strobe_sweep();

    // Low address bits are ignored
    axi_write(ADDR_TILE_EN + 12'd3, 32'h3c);
    axi_read(ADDR_TILE_EN + 12'd1);
    axi_read(ADDR_VERSION + 12'd2);

    // Read-only registers
    axi_write(ADDR_VERSION, 32'h0);
    axi_write(ADDR_STATUS, 32'hffff_ffff);
    axi_write(ADDR_IDLE + 12'h8, 32'h1234);
    axi_read(ADDR_VERSION);
    axi_read(ADDR_IDLE + 12'h8);

    // Unmapped addresses
    unmapped = '{12'h010, 12'h03c, 12'h060, 12'h0fc, 12'h180, 12'h200, 12'h800, 12'hffc};
    foreach (unmapped[k]) begin
      axi_write(unmapped[k], 32'hdead_beef);
      axi_read(unmapped[k]);
    end
    axi_read(ADDR_TILE_EN);

    // Read and write of one address at one edge
    axi_align();
    fork
      axi_write(ADDR_TILE_EN, 32'h81);
      axi_read(ADDR_TILE_EN);
    join
    axi_read(ADDR_TILE_EN);
    axi_align();
    fork
      axi_write(ADDR_COEF + 12'h24, 32'hcafe_f00d);
      axi_read(ADDR_COEF + 12'h24);
    join
    axi_read(ADDR_COEF + 12'h24);
    axi_align();
    fork
      axi_write(ADDR_CTRL, 32'h1);
      axi_read(ADDR_CTRL);
    join

    // Response held: no new transfer of that kind is taken meanwhile
    s_axi_bready = 0;
    fork
      axi_write(ADDR_COEF + 12'h30, 32'h0102_0304);
      begin
        cycles(6);
        axi_write(ADDR_COEF + 12'h34, 32'h0506_0708);
      end
      begin
        cycles(6);
        axi_read(ADDR_COEF + 12'h30);
      end
      begin
        cycles(22);
        s_axi_bready = 1;
      end
    join
    s_axi_rready = 0;
    fork
      axi_read(ADDR_COEF + 12'h34);
      begin
        cycles(6);
        axi_read(ADDR_VERSION);
      end
      begin
        cycles(6);
        axi_write(ADDR_COEF + 12'h38, 32'h0909_0909);
      end
      begin
        cycles(22);
        s_axi_rready = 1;
      end
    join

    // Both ready signals toggling under a stream of transfers
    for (int i = 0; i < 30; i++) begin
      s_axi_bready = chance(50);
      s_axi_rready = chance(50);
      fork
        axi_write(ADDR_COEF + 12'(4 * below(32)), 32'(rand64()), 4'hf, below(3), below(3));
        axi_read(ADDR_COEF + 12'(4 * below(32)));
        begin
          cycles(between(2, 8));
          s_axi_bready = 1;
          s_axi_rready = 1;
        end
      join
    end

    // Status and idle counters under traffic
    axi_write(ADDR_TILE_EN, 32'hff);
    axi_write(ADDR_CTRL, 32'h1);
    fork
      begin
        for (int i = 0; i < 200; i++) begin
          instr_valid = chance(30);
          instr_data  = random_compute(8'(1 << below(8)), 20, 20);
          if (chance(3))
            instr_data[39:38] = 2'd1;
          @(tick);
        end
        instr_valid = 0;
      end
      begin
        for (int i = 0; i < 40; i++)
          axi_read(chance(50) ? ADDR_STATUS : ADDR_IDLE + 12'(4 * below(8)));
      end
    join
    axi_write(ADDR_CTRL, 32'h0);
    cycles(20);
    for (int t = 0; t < TILES; t++)
      axi_read(ADDR_IDLE + 12'(4 * t));
    axi_read(ADDR_STATUS);
  endtask

  // --------------------------------------------------------------------------
  // Random traffic to every tile, one instruction a cycle
  // --------------------------------------------------------------------------
  task automatic random_traffic(int count, ref bit done);
    for (int i = 0; i < count; i++) begin
      instr_valid = 1;
      instr_data  = random_compute(8'hff, 50, 50);
      @(tick);
    end
    instr_valid = 0;
    done = 1;
  endtask

  // --------------------------------------------------------------------------
  // Run: core reset alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic run_core_reset();
    bit done;
    stream_mode = STREAM_RANDOM;
    setup(random_table(5));
    axi_write(ADDR_CTRL, 32'h1);
    done = 0;
    fork
      random_traffic(400, done);
      begin
        while (!done) begin
          if (chance(50))
            axi_read(chance(50) ? ADDR_STATUS : ADDR_IDLE + 12'(4 * below(8)));
          else
            axi_write(ADDR_COEF + 12'(4 * below(32)), 32'(rand64()));
        end
      end
      begin
        cycles(60);
        rst_n = 0;
        cycles(2);
        rst_n = 1;
        cycles(80);
        rst_n = 0;
        cycles(5);
        rst_n = 1;
        cycles(7);
        rst_n = 0;
        cycles(2);
        rst_n = 1;
        cycles(90);
        rst_n = 0;
        cycles(3);
        rst_n = 1;
      end
    join
    cycles(RESULT_EDGE + 20);
    for (int t = 0; t < TILES; t++)
      axi_read(ADDR_IDLE + 12'(4 * t));

    // Status and idle counters across a reset with one tile busy
    for (int length = 1; length <= 20; length += 19) begin
      cycles(40);
      burst(length, 8'h01);
      cycles(between(0, 6));
      rst_n = 0;
      cycles(2);
      rst_n = 1;
      for (int i = 0; i < 12; i++)
        axi_read(chance(70) ? ADDR_STATUS : ADDR_IDLE);
    end

    // Reset during a load, then the table in use
    write_table(random_table(10));
    issue(load_word(8'hff));
    cycles(between(1, 17));
    rst_n = 0;
    cycles(2);
    rst_n = 1;
    axi_read(ADDR_STATUS);
    cycles(20);
    sweep(8'hff);

    // Reset while idle, then one instruction right after
    rst_n = 0;
    cycles(4);
    rst_n = 1;
    issue(random_compute(8'hff, 50, 50));
    cycles(RESULT_EDGE + 20);
    axi_read(ADDR_STATUS);
    for (int t = 0; t < TILES; t++)
      axi_read(ADDR_IDLE + 12'(4 * t));
  endtask

  // --------------------------------------------------------------------------
  // Run: AXI reset alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic run_axi_reset();
    bit done;
    stream_mode = STREAM_RANDOM;
    setup(random_table(5));
    axi_write(ADDR_CTRL, 32'h1);
    done = 0;
    fork
      random_traffic(500, done);
      begin
        // Address held without data, read response held
        cycles(30);
        axi_align();
        s_axi_rready  = 0;
        s_axi_awvalid = 1;
        s_axi_awaddr  = ADDR_TILE_EN;
        s_axi_arvalid = 1;
        s_axi_araddr  = ADDR_COEF;
        axi_next();
        s_axi_arvalid = 0;
        s_axi_awvalid = 0;
        cycles(10);

        // One low edge, with a read waiting for the first accepting edge
        axi_align();
        axi_rst_n     = 0;
        s_axi_arvalid = 1;
        s_axi_araddr  = ADDR_COEF + 12'h4;
        axi_next();
        axi_rst_n    = 1;
        s_axi_rready = 1;
        while (!model.ar_handshake)
          axi_next();
        s_axi_arvalid = 0;
        cycles(40);
        axi_read(ADDR_TILE_EN);
        axi_read(ADDR_CTRL);
        axi_write(ADDR_TILE_EN, 32'hff);
        cycles(40);

        // Longer reset with a write completing into it and a write waiting
        axi_align();
        s_axi_bready  = 0;
        s_axi_awvalid = 1;
        s_axi_awaddr  = ADDR_CTRL;
        s_axi_wvalid  = 1;
        s_axi_wdata   = 32'h0;
        s_axi_wstrb   = 4'hf;
        axi_next();
        s_axi_awaddr  = ADDR_TILE_EN;
        s_axi_wdata   = 32'h0f;
        axi_rst_n     = 0;
        cycles(6);
        axi_align();
        axi_rst_n     = 1;
        s_axi_bready  = 1;
        while (!model.aw_handshake)
          axi_next();
        s_axi_awvalid = 0;
        s_axi_wvalid  = 0;
        while (!model.b_handshake)
          axi_next();
        axi_read(ADDR_TILE_EN);
        for (int w = 0; w < 32; w += 5)
          axi_read(ADDR_COEF + 12'(4 * w));
        cycles(40);
        axi_write(ADDR_TILE_EN, 32'hff);
        while (!done)
          cycles(1);
      end
    join
    cycles(RESULT_EDGE + 5);

    // Reset during a load, which is core work and goes on
    fork
      load_and_wait(8'hff);
      begin
        cycles(6);
        axi_align();
        axi_rst_n = 0;
        axi_next();
        axi_rst_n = 1;
      end
    join
    cycles(10);
    axi_write(ADDR_TILE_EN, 32'hff);
    sweep(8'hff);
  endtask

  // --------------------------------------------------------------------------
  // Run: tile enables
  // --------------------------------------------------------------------------
  task automatic run_tile_enable();
    stream_mode = STREAM_RANDOM;
    setup(random_table(5));

    // Enables changed in the middle of a burst
    fork
      burst(200, 8'hff);
      begin
        cycles(20);
        axi_write(ADDR_TILE_EN, 32'hf7);
        cycles(15);
        axi_write(ADDR_TILE_EN, 32'h00);
        cycles(15);
        axi_write(ADDR_TILE_EN, 32'h81);
        cycles(13);
        axi_write(ADDR_TILE_EN, 32'h7e);
        cycles(11);
        for (int t = 0; t < TILES; t++) begin
          axi_write(ADDR_TILE_EN, 32'(8'h01 << t));
          cycles(t);
        end
        axi_write(ADDR_TILE_EN, 32'hff);
      end
    join

    // Instructions and a load for disabled tiles
    axi_write(ADDR_TILE_EN, 32'h0f);
    burst(40, 8'hf0);
    burst(40, 8'hff);
    write_table(random_table(5));
    load_and_wait(8'hff);
    axi_write(ADDR_TILE_EN, 32'hff);
    cycles(RESULT_EDGE);
    sweep(8'hff);

    // One tile at a time
    for (int t = 0; t < TILES; t++) begin
      burst(12, 8'(1 << t));
      cycles(3);
    end
    cycles(RESULT_EDGE);
    for (int t = 0; t < TILES; t++)
      sweep(8'(1 << t));
  endtask

  // --------------------------------------------------------------------------
  // Run: bursts after idle gaps
  // --------------------------------------------------------------------------
  task automatic run_bursts();
    int gaps [10];
    stream_mode = STREAM_RANDOM;
    setup(random_table(5));
    axi_write(ADDR_CTRL, 32'h1);
    gaps = '{40, 13, 14, 15, 16, 17, 30, 31, 1, 2};
    for (int t = 0; t < TILES; t++) begin
      foreach (gaps[g]) begin
        cycles(gaps[g]);
        burst(1 + (g % 3), 8'(1 << t));
      end
      axi_read(ADDR_IDLE + 12'(4 * t));
    end
    foreach (gaps[g]) begin
      cycles(gaps[g] + 10);
      burst(1 + g, 8'hff);
      axi_read(ADDR_STATUS);
    end
    cycles(50);
    for (int t = 0; t < TILES; t++) begin
      cycles(between(20, 40));
      issue(load_word(8'(1 << t)));
      cycles(between(0, 40));
      axi_read(ADDR_STATUS);
    end
    cycles(40);
    for (int t = 0; t < TILES; t++)
      axi_read(ADDR_IDLE + 12'(4 * t));
  endtask

  // --------------------------------------------------------------------------
  // Run: floating-point special values
  // --------------------------------------------------------------------------
  // Lanes take x from the east word bits 31:0, y from bits 63:32 and c from
  // the west word bits 31:0.
  task automatic vector(input logic [63:0] word, input logic [15:0][31:0] x,
                        input logic [15:0][31:0] y, input logic [15:0][31:0] c);
    logic [15:0][63:0] east;
    logic [15:0][63:0] west;
    for (int lane = 0; lane < LANES; lane++) begin
      east[lane] = {y[lane], x[lane]};
      west[lane] = {32'(rand64()), c[lane]};
    end
    issue_with_words(word, east, west);
  endtask

  function automatic logic [63:0] raw_instr(input logic [3:0] op, input logic act_en,
                                            input logic [2:0] out_fmt);
    return instr_word(op, 8'hff, 0, 0, F_INT32, 0, 4, F_INT32, 1, 0, act_en, out_fmt,
                      1'(rand64()), 1'(rand64()));
  endfunction

  task automatic run_special();
    logic [15:0][63:0] east;
    logic [15:0][63:0] west;
    logic [15:0][31:0] x;
    logic [15:0][31:0] y;
    logic [15:0][31:0] c;
    logic [15:0][63:0] entries;
    logic [31:0]       values [$];
    logic [31:0]       pairs [$];
    logic [2:0]        fmt;

    stream_mode = STREAM_RANDOM;
    setup(random_table(5));

    // Unpack of every FP8 and INT8 code, and BF16 and FP32 corners
    for (int f = 0; f < 3; f++) begin
      fmt = (f == 0) ? F_E4M3 : ((f == 1) ? F_E5M2 : F_INT8);
      for (int k = 0; k < 16; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          east[lane] = rand64();
          east[lane][8 * (k % 8) +: 8] = 8'(16 * k + lane);
          west[lane] = rand64();
        end
        issue_with_words(instr_word(OP_PASS, 8'hff, 0, 3'(k), fmt, 0, 0, F_INT32, 0, 0, 0,
                                    F_FP32, 1'(k), 1'(f)), east, west);
      end
    end
    values = '{32'h0000_0000, 32'h8000_0000, 32'h7f80_0000, 32'hff80_0000, 32'h7fc0_0000,
               32'hffc0_0000, 32'h7f80_0001, 32'hff81_2345, 32'h0000_0001, 32'h807f_ffff,
               32'h0080_0000, 32'h8080_0000, 32'h7f7f_ffff, 32'h3f80_0000, 32'h0001_0000,
               32'h8001_0000};
    for (int k = 0; k < 8; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        east[lane] = {values[(lane + k) % 16], values[(lane + 3 * k + 1) % 16]};
        west[lane] = {values[(lane + 5 * k) % 16][31:16], values[(lane + k + 7) % 16][31:16],
                      values[(lane + 2 * k) % 16][31:16], values[lane][31:16]};
      end
      issue_with_words(instr_word(OP_PASS, 8'hff, 0, 3'(4 * (k % 2)), F_FP32, 0, 0, F_INT32,
                                  0, 0, 0, F_FP32, 0, 1'(k)), east, west);
      issue_with_words(instr_word(OP_PASS, 8'hff, 1, 3'(2 * (k % 4)), F_BF16, 0, 0, F_INT32,
                                  0, 0, 0, F_FP32, 1, 1'(k)), east, west);
    end

    // FMA: zeros, infinities, NaNs, cancellation, ties, range limits
    pairs = '{
      // x            y            c
      32'h0000_0000, 32'h7f80_0000, 32'h3f80_0000,
      32'hff80_0000, 32'h8000_0000, 32'h0000_0000,
      32'h7f80_0000, 32'h3f80_0000, 32'hff80_0000,
      32'hff80_0000, 32'hbf80_0000, 32'hff80_0000,
      32'h7f80_0000, 32'h3f80_0000, 32'h7f80_0000,
      32'h3f80_0000, 32'h3f80_0000, 32'hff80_0000,
      32'h7fa0_0000, 32'h3f80_0000, 32'h0000_0000,
      32'h3f80_0000, 32'h3f80_0000, 32'hff80_0001,
      32'h8000_0000, 32'h3f80_0000, 32'h8000_0000,
      32'h8000_0000, 32'h3f80_0000, 32'h8000_0001,
      32'h0000_0000, 32'hbf80_0000, 32'h807f_ffff,
      32'h0000_0000, 32'h3f80_0000, 32'h8000_0000,
      32'h8000_0000, 32'h3f80_0000, 32'h0000_0000,
      32'h3fc0_0000, 32'h3f80_0000, 32'hbfc0_0000,
      32'h3fc0_0000, 32'h3fc0_0000, 32'hc010_0000,
      32'h3fc0_0000, 32'h3f80_0000, 32'hbfbf_ffff,
      32'h3380_0000, 32'h3f80_0000, 32'h3f80_0000,
      32'h3440_0000, 32'h3f80_0000, 32'h3f80_0000,
      32'h3f80_0000, 32'h3f80_0000, 32'h4b80_0000,
      32'h3fc0_0000, 32'h3f80_0000, 32'h4b80_0000,
      32'h3380_0000, 32'hbf80_0000, 32'h3f80_0000,
      32'h3f80_8000, 32'h3f80_0000, 32'h0000_0000,
      32'h3f81_8000, 32'h3f80_0000, 32'h0000_0000,
      32'h3f80_8001, 32'h3f80_0000, 32'h0000_0000,
      32'h7f7f_ffff, 32'h3f80_0000, 32'h0000_0000,
      32'h7f7f_7fff, 32'h3f80_0000, 32'h0000_0000,
      32'h7f00_0000, 32'h4000_0000, 32'h0000_0000,
      32'h7f00_0000, 32'h4000_0000, 32'hff7f_ffff,
      32'h7f7f_0000, 32'h7f7f_0000, 32'hff7f_ffff,
      32'h1f80_0000, 32'h2000_0000, 32'h0000_0000,
      32'h1f80_0000, 32'ha000_0000, 32'h0000_0000,
      32'h2000_0000, 32'h1fff_0000, 32'h0080_0000,
      32'h2000_0000, 32'h9fff_0000, 32'h0080_0000,
      32'h2000_0000, 32'h2000_0000, 32'h8080_0000,
      32'h0040_0000, 32'h3f80_0000, 32'h3f80_0000,
      32'h007f_ffff, 32'h3f80_0000, 32'h0000_0000,
      32'h007f_8000, 32'h3f80_0000, 32'h0000_0000,
      32'h3f80_0000, 32'h0000_0001, 32'h0000_0000,
      32'h4b00_0000, 32'h3f80_0000, 32'h3f80_0000,
      32'h4b00_0000, 32'hbf80_0000, 32'h3f80_0001,
      32'h3f80_0000, 32'h3f80_0000, 32'h0000_0000,
      32'h3f80_0000, 32'h3f80_0000, 32'hbf80_0000,
      32'hbf80_0000, 32'hbf80_0000, 32'hbf80_0000
    };
    for (int k = 0; k < (pairs.size() / 3 + 15) / 16; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int p;
        p = (16 * k + lane) % (pairs.size() / 3);
        x[lane] = pairs[3 * p];
        y[lane] = pairs[3 * p + 1];
        c[lane] = pairs[3 * p + 2];
      end
      vector(raw_instr(OP_FMA, 0, F_FP32), x, y, c);
      vector(raw_instr(OP_FMA, 0, F_BF16), x, y, c);
    end

    // Conversions: saturation, ties and subnormals of the small formats
    values = '{32'h43e0_0000, 32'h43e0_8000, 32'h43e8_0000, 32'h43f0_0000, 32'h4f00_0000,
               32'h7f80_0000, 32'hff80_0000, 32'h7fc0_0001, 32'hffc0_0000, 32'h3f88_0000,
               32'h3f98_0000, 32'h3b00_0000, 32'h3b40_0000, 32'h3a80_0000, 32'h3a80_0001,
               32'hba7f_ffff, 32'h4760_0000, 32'h4760_0001, 32'h4768_0000, 32'h4770_0000,
               32'h477f_ffff, 32'h7f7f_ffff, 32'h3780_0000, 32'h37c0_0000, 32'h3700_0000,
               32'h3700_0001, 32'hb600_0000, 32'h3fa0_0000, 32'h3fe0_0000, 32'h0000_0001,
               32'h8000_0000, 32'h0000_0000, 32'h0000_007f, 32'h0000_0080, 32'hffff_ff80,
               32'hffff_ff7f, 32'h7fff_ffff, 32'h8000_0001, 32'h0000_00c8, 32'hffff_ff38};
    for (int k = 0; k < 3; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        x[lane] = values[(16 * k + lane) % values.size()];
        y[lane] = rand64();
        c[lane] = rand64();
      end
      for (int f = 2; f < 8; f++)
        vector(raw_instr(OP_PASS, 0, 3'(f)), x, y, c);
    end

    // Activation corners: zero and subnormal slopes under infinite inputs,
    // NaN, signed zero and subnormal breakpoints, special intercepts
    entries[0]  = {32'h0000_0000, 16'h0000, 16'h0000};
    entries[1]  = {32'h3f80_0000, 16'h0000, 16'hff80};
    entries[2]  = {32'h8000_0000, 16'h3f80, 16'hc000};
    entries[3]  = {32'h8000_0001, 16'h8000, 16'hbf80};
    entries[4]  = {32'h7f80_0001, 16'h0000, 16'hbf00};
    entries[5]  = {32'h4000_0000, 16'h3f80, 16'h7fc1};
    entries[6]  = {32'h8000_0000, 16'hbf80, 16'h8000};
    entries[7]  = {32'h0000_0000, 16'h3f00, 16'h0001};
    entries[8]  = {32'hc000_0000, 16'h4000, 16'h3f00};
    entries[9]  = {32'h3f80_0000, 16'h8003, 16'h3f80};
    entries[10] = {32'h7f80_0000, 16'h3f80, 16'h4000};
    entries[11] = {32'hff80_0000, 16'h8000, 16'h4040};
    entries[12] = {32'h0040_0000, 16'h0000, 16'h4080};
    entries[13] = {32'h3f80_0000, 16'h7f00, 16'h4100};
    entries[14] = {32'h4b00_0001, 16'h3f80, 16'h7f00};
    entries[15] = {32'h7f7f_ffff, 16'h0000, 16'h7f80};
    write_table(entries);
    load_and_wait(8'hff);
    values = '{32'hff80_0000, 32'h7f80_0000, 32'h7fc0_0000, 32'hffa0_0000, 32'h0000_0000,
               32'h8000_0000, 32'h0000_0001, 32'h8000_0001, 32'h3f80_0000, 32'hbf80_0000,
               32'hc000_0000, 32'hc000_0001, 32'hbfff_ffff, 32'h3eff_ffff, 32'h3f00_0000,
               32'h3eff_8000, 32'h3eff_7fff, 32'h007f_ffff, 32'h0001_0000, 32'h8001_0000,
               32'h4040_0000, 32'h4080_0000, 32'h40ff_ffff, 32'h4100_0000, 32'h7f00_0000,
               32'h7f7f_ffff, 32'h7eff_ffff, 32'hff7f_ffff, 32'hc100_0000, 32'h4280_0000,
               32'h3fc0_0000, 32'h407f_8000};
    for (int k = 0; k < 2; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        x[lane] = values[(16 * k + lane) % values.size()];
        y[lane] = rand64();
        c[lane] = rand64();
      end
      vector(raw_instr(OP_PASS, 1, F_FP32), x, y, c);
      vector(raw_instr(OP_PASS, 1, F_E4M3), x, y, c);
      vector(raw_instr(OP_PASS, 1, F_BF16), x, y, c);
    end

    // FMA results fed to the activation
    for (int k = 0; k < 4; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        x[lane] = values[below(values.size())];
        y[lane] = chance(50) ? 32'h3f80_0000 : special_fp32();
        c[lane] = special_fp32();
      end
      vector(raw_instr(OP_FMA, 1, F_FP32), x, y, c);
    end

    run_corners();
  endtask

  // --------------------------------------------------------------------------
  // Run: chained ALUs
  // --------------------------------------------------------------------------
  task automatic run_chain();
    logic [63:0]       word;
    logic [15:0][31:0] x;
    logic [15:0][31:0] y;
    logic [15:0][31:0] c;
    stream_mode = STREAM_MIX;
    setup(random_table(10));

    // Every pair of operations
    for (int first = 0; first < 16; first++)
      for (int second = 0; second < 16; second++) begin
        word      = random_compute(8'hff, 0, 30);
        word[3:0] = 4'(first);
        word[7:4] = 4'(second);
        instr_valid = 1;
        instr_data  = word;
        @(tick);
      end
    instr_valid = 0;

    // Two multiply-adds in a row on special and nearby values
    for (int k = 0; k < 24; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        x[lane] = chance(30) ? special_fp32() : moderate_fp32(60);
        y[lane] = chance(30) ? special_fp32() : moderate_fp32(60);
        c[lane] = chance(30) ? special_fp32() : moderate_fp32(60);
      end
      word      = raw_instr(OP_FMA, 1'(k / 12), 3'(1 + k % 5));
      word[7:4] = (k % 3 == 2) ? 4'(below(16)) : OP_FMA;
      vector(word, x, y, c);
    end
  endtask

  `include "vxu_tb_corners.svh"

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    xcheck = $test$plusargs("xcheck");
    rng    = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 17) ^ 64'(seed);
    for (int i = 0; i < test_name.len(); i++)
      rng = rng ^ (64'(test_name[i]) << (8 * (i % 8)));

    errors            = 0;
    check_streams     = 0;
    measuring         = 0;
    measured_results  = 0;
    checked_results   = 0;
    cut_window_reads  = 0;
    full_window_reads = 0;
    unjudged_results  = 0;
    first_result_edge = NEVER;
    latency           = 0;
    stream_mode       = STREAM_RANDOM;
    for (int r = 0; r < RING; r++) begin
      forced_edge[r]  = NEVER;
      forced_lanes[r] = '0;
    end

    rst_n         = 0;
    axi_rst_n     = 0;
    instr_valid   = 0;
    instr_data    = '0;
    scan_en       = 0;
    scan_in       = '0;
    s_axi_awvalid = 0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1;
    s_axi_arvalid = 0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      stream_e_in[64 * lane +: 64] = rand64();
      stream_w_in[64 * lane +: 64] = rand64();
    end

    start_up(8);
    case (test_name)
      "workload":    run_workload();
      "idle":        run_idle();
      "two_tile":    run_two_tile();
      "random":      run_random();
      "activation":  run_activation();
      "axi":         run_axi();
      "core_reset":  run_core_reset();
      "axi_reset":   run_axi_reset();
      "tile_enable": run_tile_enable();
      "bursts":      run_bursts();
      "special":     run_special();
      "chain":       run_chain();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(RESULT_EDGE + 10);

    $display("Results checked %0d, left unjudged %0d", checked_results, unjudged_results);
    if (cut_window_reads + full_window_reads > 0)
      $display("Clock window reads that tell the readings apart: %0d cut at reset, %0d kept",
               cut_window_reads, full_window_reads);
    $display("FIGURE cycles %0d", now());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin : watchdog
    int elapsed;
    #1;
    elapsed = 0;
    while (elapsed < watchdog_cycles) begin
      @(posedge clk);
      elapsed++;
    end
    $error("watchdog: test %s did not finish within %0d cycles", test_name, watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
