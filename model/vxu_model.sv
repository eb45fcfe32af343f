// ============================================================================
// vxu_model.sv : cycle-exact predictor of the block outputs
// ============================================================================

module vxu_model
  import vxu_model_pkg::*;
(
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,
  input  logic [1023:0] stream_e_in,
  input  logic [1023:0] stream_w_in,
  input  logic          instr_valid,
  input  logic [63:0]   instr_data,
  input  logic          s_axi_awvalid,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_bready,
  input  logic          s_axi_arvalid,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_rready
);

  localparam int TILES   = 8;
  localparam int LANES   = 16;
  localparam int ENTRIES = 16;
  localparam int RING    = 64;
  localparam int NEVER   = -1000000;

  localparam logic [31:0] VERSION = 32'h5658_0100;
  localparam logic [1:0]  OKAY    = 2'd0;
  localparam logic [1:0]  SLVERR  = 2'd2;

  // --------------------------------------------------------------------------
  // Expected outputs
  // --------------------------------------------------------------------------
  // Half index 2L+h of each departing stream. A half whose known bit is
  // clear depends on table entries that are not known and is not compared.
  logic [1023:0] exp_e_out;
  logic [1023:0] exp_w_out;
  bit   [31:0]   known_e;
  bit   [31:0]   known_w;
  int            source_e [32];
  int            source_w [32];

  // AXI outputs after the last axi_clk edge. A register read may have two
  // admissible values (see the clock window readings below) and bits that
  // the specification leaves free.
  bit            axi_checked;
  bit            exp_awready;
  bit            exp_wready;
  bit            exp_arready;
  bit            exp_bvalid;
  logic [1:0]    exp_bresp;
  bit            exp_rvalid;
  logic [1:0]    exp_rresp;
  logic [31:0]   exp_rdata;
  logic [31:0]   exp_rdata_alt;
  logic [31:0]   exp_rdata_free;

  // Handshakes at the last axi_clk edge, for the drivers
  bit            aw_handshake;
  bit            w_handshake;
  bit            b_handshake;
  bit            ar_handshake;
  bit            r_handshake;
  int            axi_resets;

  int            cycle;

  // --------------------------------------------------------------------------
  // Core-domain state
  // --------------------------------------------------------------------------
  logic [1023:0] east_history [RING];
  logic [1023:0] west_history [RING];
  bit            reset_history [RING];

  int            instr_edge   [RING];
  logic [63:0]   instr_word   [RING];
  logic [7:0]    instr_tiles  [RING];
  bit            instr_killed [RING];
  logic [31:0]   instr_result [RING][LANES];
  bit            instr_known  [RING][LANES];

  // Tile tables
  logic [63:0]   table_value     [TILES][ENTRIES];
  bit            table_known     [TILES][ENTRIES];

  // Loads in flight (an accepted load overlaps the tail of the one before)
  bit            load_on         [2];
  int            load_edge       [2];
  int            load_last       [2];
  logic [7:0]    load_tiles      [2];
  logic [63:0]   load_copy       [2][ENTRIES];
  bit            load_copy_known [2][ENTRIES];
  int            last_accept;
  int            accepted_edge   [2];
  int            accepted_stop   [2];

  // Clock windows. Reading "cut" ends the windows of instructions and loads
  // at a core reset (the reset clears the tile enable state). Reading "full"
  // keeps every window of section 13 as written. They differ only for about
  // a dozen edges after a core reset, so a read of STATUS or IDLE_COUNT may
  // match either.
  bit            compute_cut  [TILES][RING];
  bit            compute_full [TILES][RING];
  bit            load_cut     [TILES][RING];
  bit            load_full    [TILES][RING];
  logic [31:0]   idle_cut     [TILES];
  logic [31:0]   idle_full    [TILES];
  bit            idle_known;

  // --------------------------------------------------------------------------
  // AXI-domain state
  // --------------------------------------------------------------------------
  bit            axi_in_reset;
  bit            aw_held;
  bit            w_held;
  logic [11:0]   aw_addr;
  logic [31:0]   w_data;
  logic [3:0]    w_strb;
  logic [7:0]    tile_en;
  bit            idle_count_en;
  logic [31:0]   master       [2 * ENTRIES];
  logic [3:0]    master_known [2 * ENTRIES];

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------
  initial begin
    cycle = 0;
    for (int r = 0; r < RING; r++) begin
      instr_edge[r]    = NEVER;
      reset_history[r] = 0;
      for (int t = 0; t < TILES; t++) begin
        compute_cut[t][r]  = 0;
        compute_full[t][r] = 0;
        load_cut[t][r]     = 0;
        load_full[t][r]    = 0;
      end
    end
    for (int t = 0; t < TILES; t++)
      for (int i = 0; i < ENTRIES; i++) begin
        table_value[t][i] = '0;
        table_known[t][i] = 0;
      end
    for (int w = 0; w < 2 * ENTRIES; w++) begin
      master[w]       = '0;
      master_known[w] = '0;
    end
    for (int k = 0; k < 2; k++) begin
      load_on[k]       = 0;
      accepted_edge[k] = NEVER;
      accepted_stop[k] = -NEVER;
    end
    last_accept    = NEVER;
    idle_known     = 0;
    axi_checked    = 0;
    axi_in_reset   = 0;
    aw_held        = 0;
    w_held         = 0;
    exp_bvalid     = 0;
    exp_rvalid     = 0;
    tile_en        = '0;
    idle_count_en  = 0;
    axi_resets     = 0;
    known_e        = '0;
    known_w        = '0;
    for (int h = 0; h < 32; h++) begin
      source_e[h] = NEVER;
      source_w[h] = NEVER;
    end
  end

  function automatic int slot(input int edge_number);
    return ((edge_number % RING) + RING) % RING;
  endfunction

  // --------------------------------------------------------------------------
  // Tile clock of section 13, evaluated before the edge
  // --------------------------------------------------------------------------
  function automatic bit clock_runs(input int t, input int e, input bit cut);
    if (reset_history[slot(e - 1)] || reset_history[slot(e - 2)])
      return 1;
    for (int n = e - COMPUTE_CLOCK; n <= e - 2; n++)
      if (cut ? compute_cut[t][slot(n)] : compute_full[t][slot(n)])
        return 1;
    for (int q = e - LOAD_CLOCK; q <= e - 2; q++)
      if (cut ? load_cut[t][slot(q)] : load_full[t][slot(q)])
        return 1;
    return 0;
  endfunction

  // STATUS bit 8 as seen by a read at edge e: 0, 1, or 2 for free. After a
  // core reset has stopped the load the bit is left free for the rest of
  // the window, because the window is not tied to the reset.
  function automatic int load_streaming(input int e);
    int verdict;
    int q;
    verdict = 0;
    for (int k = 0; k < 2; k++) begin
      q = accepted_edge[k];
      if (q == NEVER || e < q + 2 || e > q + 17)
        continue;
      if (e > accepted_stop[k])
        verdict = 2;
      else
        return 1;
    end
    return verdict;
  endfunction

  // --------------------------------------------------------------------------
  // Register read, from the state just before the edge
  // --------------------------------------------------------------------------
  task automatic read_register(input logic [11:0] addr, input bit [7:0] runs_cut,
                               input bit [7:0] runs_full, input int e);
    int word;
    int streaming;
    exp_rresp      = OKAY;
    exp_rdata_free = '0;
    exp_rdata      = '0;
    word           = int'(addr[11:2]);
    if (word == 0)
      exp_rdata = VERSION;
    else if (word == 1)
      exp_rdata = {31'd0, idle_count_en};
    else if (word == 2)
      exp_rdata = {24'd0, tile_en};
    else if (word == 3) begin
      streaming = load_streaming(e);
      exp_rdata = {23'd0, streaming == 1, runs_cut};
      exp_rdata_alt = {23'd0, streaming == 1, runs_full};
      if (streaming == 2)
        exp_rdata_free[8] = 1;
      return;
    end else if (word >= 16 && word < 24) begin
      exp_rdata     = idle_cut[word - 16];
      exp_rdata_alt = idle_full[word - 16];
      if (!idle_known)
        exp_rdata_free = '1;
      return;
    end else if (word >= 64 && word < 96) begin
      exp_rdata = master[word - 64];
      for (int b = 0; b < 4; b++)
        if (!master_known[word - 64][b])
          exp_rdata_free[8*b +: 8] = 8'hff;
    end else begin
      exp_rresp = SLVERR;
    end
    exp_rdata_alt = exp_rdata;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data,
                                input logic [3:0] strb);
    int word;
    exp_bresp = OKAY;
    word      = int'(addr[11:2]);
    if (word == 1) begin
      if (strb[0])
        idle_count_en = data[0];
    end else if (word == 2) begin
      if (strb[0])
        tile_en = data[7:0];
    end else if (word == 0 || word == 3 || (word >= 16 && word < 24)) begin
      exp_bresp = OKAY;
    end else if (word >= 64 && word < 96) begin
      for (int b = 0; b < 4; b++)
        if (strb[b]) begin
          master[word - 64][8*b +: 8] = data[8*b +: 8];
          master_known[word - 64][b]  = 1;
        end
    end else begin
      exp_bresp = SLVERR;
    end
  endtask

  // --------------------------------------------------------------------------
  // AXI edge
  // --------------------------------------------------------------------------
  task automatic axi_step(input int e, input bit [7:0] runs_cut, input bit [7:0] runs_full);
    bit aw_ready;
    bit w_ready;
    bit ar_ready;

    aw_handshake = 0;
    w_handshake  = 0;
    b_handshake  = 0;
    ar_handshake = 0;
    r_handshake  = 0;
    aw_ready     = !axi_in_reset && !aw_held && !exp_bvalid;
    w_ready      = !axi_in_reset && !w_held && !exp_bvalid;
    ar_ready     = !axi_in_reset && !exp_rvalid;

    // Reset
    if (axi_rst_n !== 1'b1) begin
      axi_in_reset  = 1;
      aw_held       = 0;
      w_held        = 0;
      exp_bvalid    = 0;
      exp_rvalid    = 0;
      tile_en       = '0;
      idle_count_en = 0;
      axi_checked   = 1;
      axi_resets++;
    end else if (axi_in_reset) begin
      axi_in_reset = 0;
    end else begin
      aw_handshake = s_axi_awvalid && aw_ready;
      w_handshake  = s_axi_wvalid && w_ready;
      ar_handshake = s_axi_arvalid && ar_ready;
      b_handshake  = exp_bvalid && s_axi_bready;
      r_handshake  = exp_rvalid && s_axi_rready;

      // Read
      if (ar_handshake) begin
        read_register(s_axi_araddr, runs_cut, runs_full, e);
        exp_rvalid = 1;
      end else if (r_handshake) begin
        exp_rvalid = 0;
      end

      // Write
      if (b_handshake)
        exp_bvalid = 0;
      if (aw_handshake) begin
        aw_held = 1;
        aw_addr = s_axi_awaddr;
      end
      if (w_handshake) begin
        w_held = 1;
        w_data = s_axi_wdata;
        w_strb = s_axi_wstrb;
      end
      if (aw_held && w_held) begin
        write_register(aw_addr, w_data, w_strb);
        exp_bvalid = 1;
        aw_held    = 0;
        w_held     = 0;
      end
    end

    exp_awready = !axi_in_reset && !aw_held && !exp_bvalid;
    exp_wready  = !axi_in_reset && !w_held && !exp_bvalid;
    exp_arready = !axi_in_reset && !exp_rvalid;
  endtask

  // --------------------------------------------------------------------------
  // Results at the activation search edge
  // --------------------------------------------------------------------------
  task automatic compute_results(input int n);
    int                r;
    int                lane;
    logic [63:0]       word;
    logic [63:0]       east;
    logic [63:0]       west;
    logic [15:0][63:0] entries;
    bit                entries_known;

    r = slot(n);
    if (instr_edge[r] != n || instr_tiles[r] == 0)
      return;
    word = instr_word[r];
    for (int t = 0; t < TILES; t++) begin
      if (!instr_tiles[r][t])
        continue;
      entries_known = 1;
      for (int i = 0; i < ENTRIES; i++) begin
        entries[i]    = table_value[t][i];
        entries_known = entries_known && table_known[t][i];
      end
      for (int l = 0; l < 2; l++) begin
        lane = 2 * t + l;
        east = east_history[slot(n + OPERAND_EDGE)][64 * lane +: 64];
        west = west_history[slot(n + OPERAND_EDGE)][64 * lane +: 64];
        instr_result[r][lane] = lane_result(word, east, west, entries);
        instr_known[r][lane]  = !word[32] || entries_known;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Core edge
  // --------------------------------------------------------------------------
  task automatic core_step(input int e, input bit [7:0] runs_cut, input bit [7:0] runs_full,
                           input bit count_enabled);
    bit          low;
    int          r;
    int          n;
    int          i;
    int          half;
    int          free_slot;
    logic [7:0]  tiles;
    logic [1:0]  iclass;

    low = rst_n !== 1'b1;
    r   = slot(e);

    // Idle counters
    for (int t = 0; t < TILES; t++) begin
      if (low) begin
        idle_cut[t]  = '0;
        idle_full[t] = '0;
      end else begin
        if (!runs_cut[t] && count_enabled)
          idle_cut[t] = idle_cut[t] + 1;
        if (!runs_full[t] && count_enabled)
          idle_full[t] = idle_full[t] + 1;
      end
    end
    if (low)
      idle_known = 1;

    // Arriving words
    east_history[r]  = stream_e_in;
    west_history[r]  = stream_w_in;
    reset_history[r] = low;

    // Search edge reads the tables as they were before this edge
    compute_results(e - SEARCH_EDGE);

    // Load copies: master read just after q+1+i, tile write at q+4+i
    for (int k = 0; k < 2; k++) begin
      if (!load_on[k])
        continue;
      i = e - load_edge[k] - LOAD_READ;
      if (i >= 0 && i < ENTRIES) begin
        load_copy[k][i]       = {master[2 * i + 1], master[2 * i]};
        load_copy_known[k][i] = master_known[2 * i] == 4'hf && master_known[2 * i + 1] == 4'hf;
      end
      // A core reset stops the copy after the entries already read
      if (low && e - load_edge[k] - 2 < load_last[k])
        load_last[k] = e - load_edge[k] - 2;
      i = e - load_edge[k] - LOAD_WRITE;
      if (i >= 0 && i <= load_last[k])
        for (int t = 0; t < TILES; t++)
          if (load_tiles[k][t]) begin
            table_value[t][i] = load_copy[k][i];
            table_known[t][i] = load_copy_known[k][i];
          end
      if (i >= load_last[k])
        load_on[k] = 0;
    end

    // Clear this edge's ring slots
    instr_edge[r]   = e;
    instr_tiles[r]  = '0;
    instr_killed[r] = 0;
    instr_word[r]   = instr_data;
    for (int t = 0; t < TILES; t++) begin
      compute_cut[t][r]  = 0;
      compute_full[t][r] = 0;
      load_cut[t][r]     = 0;
      load_full[t][r]    = 0;
    end

    if (low) begin
      // Core reset
      for (int d = 1; d <= DISCARD_EDGES; d++)
        if (instr_edge[slot(e - d)] == e - d)
          instr_killed[slot(e - d)] = 1;
      for (int k = 0; k < 2; k++)
        if (accepted_edge[k] != NEVER && accepted_stop[k] > e)
          accepted_stop[k] = e;
      last_accept = NEVER;
      for (int t = 0; t < TILES; t++)
        for (int s = 0; s < RING; s++) begin
          compute_cut[t][s] = 0;
          load_cut[t][s]    = 0;
        end
    end else if (instr_valid === 1'b1) begin
      // Dispatch with the enables just after this edge
      iclass = instr_data[39:38];
      tiles  = instr_data[15:8] & tile_en;
      if (iclass == 2'd0) begin
        instr_tiles[r] = tiles;
        for (int t = 0; t < TILES; t++)
          if (tiles[t]) begin
            compute_cut[t][r]  = 1;
            compute_full[t][r] = 1;
          end
      end else if (iclass == 2'd1 && e - last_accept >= LOAD_SPACING) begin
        last_accept = e;
        free_slot   = load_on[0] ? 1 : 0;
        load_on[free_slot]    = 1;
        load_edge[free_slot]  = e;
        load_last[free_slot]  = ENTRIES - 1;
        load_tiles[free_slot] = tiles;
        accepted_edge[1]      = accepted_edge[0];
        accepted_stop[1]      = accepted_stop[0];
        accepted_edge[0]      = e;
        accepted_stop[0]      = -NEVER;
        for (int t = 0; t < TILES; t++)
          if (tiles[t]) begin
            load_cut[t][r]  = 1;
            load_full[t][r] = 1;
          end
      end
    end

    // Departing words
    exp_e_out = east_history[slot(e - 1)];
    exp_w_out = west_history[slot(e - 1)];
    known_e   = '1;
    known_w   = '1;
    for (int h = 0; h < 32; h++) begin
      source_e[h] = NEVER;
      source_w[h] = NEVER;
    end
    n = e - RESULT_EDGE;
    if (instr_edge[slot(n)] == n && !instr_killed[slot(n)])
      for (int lane = 0; lane < LANES; lane++) begin
        if (!instr_tiles[slot(n)][lane / 2])
          continue;
        half = 2 * lane + int'(instr_word[slot(n)][37]);
        if (instr_word[slot(n)][36]) begin
          exp_w_out[32 * half +: 32] = instr_result[slot(n)][lane];
          known_w[half]              = instr_known[slot(n)][lane];
          source_w[half]             = n;
        end else begin
          exp_e_out[32 * half +: 32] = instr_result[slot(n)][lane];
          known_e[half]              = instr_known[slot(n)][lane];
          source_e[half]             = n;
        end
      end
  endtask

  // --------------------------------------------------------------------------
  // Both clocks rise together on an axi_clk edge
  // --------------------------------------------------------------------------
  always @(posedge clk) begin : edge_step
    bit [7:0] runs_cut;
    bit [7:0] runs_full;
    bit       count_enabled;
    cycle++;
    for (int t = 0; t < TILES; t++) begin
      runs_cut[t]  = clock_runs(t, cycle, 1);
      runs_full[t] = clock_runs(t, cycle, 0);
    end
    count_enabled = idle_count_en;
    if (axi_clk === 1'b1)
      axi_step(cycle, runs_cut, runs_full);
    core_step(cycle, runs_cut, runs_full, count_enabled);
  end

endmodule
