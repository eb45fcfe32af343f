// ============================================================================
// vxu_regfile.sv : AXI4-Lite register file and master coefficient table
// ============================================================================

module vxu_regfile (
  input  logic                                       axi_clk,
  input  logic                                       axi_rst_n,
  input  logic                                       scan_en,
  input  logic                                       s_axi_awvalid,
  output logic                                       s_axi_awready,
  input  logic [11:0]                                s_axi_awaddr,
  input  logic                                       s_axi_wvalid,
  output logic                                       s_axi_wready,
  input  logic [31:0]                                s_axi_wdata,
  input  logic [3:0]                                 s_axi_wstrb,
  output logic                                       s_axi_bvalid,
  input  logic                                       s_axi_bready,
  output logic [1:0]                                 s_axi_bresp,
  input  logic                                       s_axi_arvalid,
  output logic                                       s_axi_arready,
  input  logic [11:0]                                s_axi_araddr,
  output logic                                       s_axi_rvalid,
  input  logic                                       s_axi_rready,
  output logic [31:0]                                s_axi_rdata,
  output logic [1:0]                                 s_axi_rresp,
  input  logic                                       core_rst_q,
  input  logic [vxu_pkg::TILES-1:0]                  gate_enable,
  input  logic                                       load_busy,
  input  logic [vxu_pkg::TILES-1:0][31:0]            idle_count,
  output logic [vxu_pkg::TILES-1:0]                  tile_enable,
  output logic                                       idle_count_enable,
  output vxu_pkg::coef_t [vxu_pkg::COEF_ENTRIES-1:0] master_table
);

  localparam logic [31:0] VERSION = 32'h5658_0100;

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------
  localparam logic [9:0] WORD_VERSION = 10'h000;
  localparam logic [9:0] WORD_CTRL    = 10'h001;
  localparam logic [9:0] WORD_TILE_EN = 10'h002;
  localparam logic [9:0] WORD_STATUS  = 10'h003;

  function automatic logic is_idle_count(input logic [9:3] word);
    return word == 7'b000_0010;
  endfunction

  function automatic logic is_coef(input logic [9:5] word);
    return word == 5'b0_0010;
  endfunction

  function automatic logic is_mapped(input logic [9:2] word);
    return (word == 8'h00) || is_idle_count(word[9:3]) || is_coef(word[9:5]);
  endfunction

  // --------------------------------------------------------------------------
  // Write channels
  // --------------------------------------------------------------------------
  logic        aw_held;
  logic        w_held;
  logic [9:0]  aw_word_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        aw_handshake;
  logic        w_handshake;
  logic        write_commit;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_error;

  assign aw_handshake = s_axi_awvalid && s_axi_awready;
  assign w_handshake  = s_axi_wvalid && s_axi_wready;

  // A write takes effect at the edge of its later handshake, so the port
  // values bypass the holding registers on that edge.
  assign write_commit = axi_rst_n && (aw_held || aw_handshake) && (w_held || w_handshake);
  assign write_word   = aw_handshake ? s_axi_awaddr[11:2] : aw_word_q;
  assign write_data   = w_handshake ? s_axi_wdata : w_data_q;
  assign write_strb   = w_handshake ? s_axi_wstrb : w_strb_q;
  assign write_error  = !is_mapped(write_word[9:2]);

  assign aw_held_next = (aw_held || aw_handshake) && !write_commit;
  assign w_held_next  = (w_held || w_handshake) && !write_commit;
  assign bvalid_next  = write_commit || (s_axi_bvalid && !s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
    end else begin
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      s_axi_bvalid  <= bvalid_next;
      s_axi_awready <= !aw_held_next && !bvalid_next;
      s_axi_wready  <= !w_held_next && !bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_handshake) begin
      aw_word_q <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (w_handshake) begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bresp <= 2'b00;
    end else if (write_commit) begin
      s_axi_bresp <= {write_error, 1'b0};
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      idle_count_enable <= 1'b0;
    end else if (write_commit && (write_word == WORD_CTRL) && write_strb[0]) begin
      idle_count_enable <= write_data[0];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      tile_enable <= '0;
    end else if (write_commit && (write_word == WORD_TILE_EN) && write_strb[0]) begin
      tile_enable <= write_data[vxu_pkg::TILES-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Master coefficient table
  // --------------------------------------------------------------------------
  // One clock gate per byte stands in for the byte write enables.
  for (genvar i = 0; i < vxu_pkg::COEF_ENTRIES; i++) begin : g_entry
    for (genvar b = 0; b < 8; b++) begin : g_byte
      logic       byte_clk;
      logic [7:0] entry_byte;

      vxu_clock_gate u_clock_gate (
        .clk       (axi_clk),
        .enable    (write_commit && is_coef(write_word[9:5]) && (write_word[4:0] == 5'(2*i + b/4)) && write_strb[b%4]),
        .scan_en   (scan_en),
        .gated_clk (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        entry_byte <= write_data[8*(b%4) +: 8];
      end

      assign master_table[i][8*b +: 8] = entry_byte;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------
  logic [9:0]     read_word;
  logic [31:0]    read_data;
  vxu_pkg::coef_t read_entry;
  logic [31:0]    status;
  logic           ar_handshake;
  logic           rvalid_next;

  assign read_word    = s_axi_araddr[11:2];
  assign read_entry   = master_table[read_word[4:1]];
  assign ar_handshake = s_axi_arvalid && s_axi_arready;
  assign rvalid_next  = ar_handshake || (s_axi_rvalid && !s_axi_rready);

  // Core-domain state reads as cleared from the first edge that samples the
  // core reset low, one edge before the counters and sequencer clear.
  assign status = {23'd0, load_busy && core_rst_q, gate_enable};

  always_comb begin
    if (read_word == WORD_VERSION) begin
      read_data = VERSION;
    end else if (read_word == WORD_CTRL) begin
      read_data = {31'd0, idle_count_enable};
    end else if (read_word == WORD_TILE_EN) begin
      read_data = {{(32 - vxu_pkg::TILES){1'b0}}, tile_enable};
    end else if (read_word == WORD_STATUS) begin
      read_data = status;
    end else if (is_idle_count(read_word[9:3])) begin
      read_data = idle_count[read_word[2:0]] & {32{core_rst_q}};
    end else if (is_coef(read_word[9:5])) begin
      read_data = read_word[0] ? read_entry[63:32] : read_entry[31:0];
    end else begin
      read_data = '0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_rvalid  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_rvalid  <= rvalid_next;
      s_axi_arready <= !rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_rresp <= 2'b00;
    end else if (ar_handshake) begin
      s_axi_rresp <= {!is_mapped(read_word[9:2]), 1'b0};
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_handshake) begin
      s_axi_rdata <= read_data;
    end
  end

endmodule
