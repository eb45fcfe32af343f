// ============================================================================
// vxu_dispatch.sv : instruction dispatch, coefficient loads and tile gating
// ============================================================================

module vxu_dispatch (
  input  logic                                       clk,
  input  logic                                       scan_en,
  input  logic                                       rst_q,
  input  logic                                       rst_q2,
  input  logic                                       instr_valid,
  input  logic [63:0]                                instr_data,
  input  logic [vxu_pkg::TILES-1:0]                  tile_enable,
  input  logic                                       idle_count_enable,
  input  vxu_pkg::coef_t [vxu_pkg::COEF_ENTRIES-1:0] master_table,
  input  logic [vxu_pkg::TILES-1:0]                  tile_busy,
  output logic [vxu_pkg::TILES-1:0]                  tile_valid,
  output vxu_pkg::tile_instr_t                       tile_instr,
  output logic [vxu_pkg::TILES-1:0]                  coef_load,
  output logic [3:0]                                 coef_index,
  output vxu_pkg::coef_t                             coef_data,
  output logic [vxu_pkg::TILES-1:0]                  gate_enable,
  output logic                                       load_busy,
  output logic [vxu_pkg::TILES-1:0][31:0]            idle_count
);

  localparam logic [3:0] LAST_BEAT = 4'(vxu_pkg::LOAD_BEATS - 1);
  localparam int         HOLD_BITS = $clog2(vxu_pkg::LOAD_HOLD + 1);

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  vxu_pkg::instr_t      port_word;
  vxu_pkg::tile_instr_t port_fields;

  assign port_word = instr_data;

  always_comb begin
    port_fields.dst_half = port_word.dst_half;
    port_fields.dst_dir  = port_word.dst_dir;
    port_fields.out_fmt  = port_word.out_fmt;
    port_fields.act_en   = port_word.act_en;
    port_fields.c_half   = port_word.c_half;
    port_fields.c_dir    = port_word.c_dir;
    port_fields.b        = port_word.b;
    port_fields.a        = port_word.a;
    port_fields.op       = port_word.op[vxu_pkg::ALUS_PER_LANE-1:0];
  end

  logic                      instr_valid_q;
  logic [1:0]                class_q;
  logic [vxu_pkg::TILES-1:0] mask_q;
  vxu_pkg::tile_instr_t      fields_q;

  // Words sampled with rst_n low need no mask here, because rst_q clears the
  // dispatch register and the sequencer at the following edge.
  always_ff @(posedge clk) begin
    instr_valid_q <= instr_valid;
  end

  always_ff @(posedge clk) begin
    if (instr_valid) begin
      class_q  <= port_word.iclass;
      mask_q   <= port_word.tile_mask;
      fields_q <= port_fields;
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch register
  // --------------------------------------------------------------------------
  logic                      compute;
  logic                      load;
  logic [vxu_pkg::TILES-1:0] selected;

  assign compute  = instr_valid_q && (class_q == vxu_pkg::CLASS_COMPUTE);
  assign load     = instr_valid_q && (class_q == vxu_pkg::CLASS_LOAD);
  assign selected = mask_q & tile_enable;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tile_valid <= '0;
    end else if (compute) begin
      tile_valid <= selected;
    end else begin
      tile_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (compute) begin
      tile_instr <= fields_q;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient load sequencer
  // --------------------------------------------------------------------------
  logic                      sequence_active;
  logic [3:0]                sequence_index;
  logic [vxu_pkg::TILES-1:0] sequence_tiles;
  logic                      load_accept;

  // A load is taken on the last beat of the previous one, so loads 16 edges
  // apart stream back to back.
  assign load_accept = load && (!sequence_active || (sequence_index == LAST_BEAT));

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sequence_active <= 1'b0;
      sequence_index  <= '0;
    end else if (load_accept) begin
      sequence_active <= 1'b1;
      sequence_index  <= '0;
    end else if (sequence_active) begin
      sequence_active <= (sequence_index != LAST_BEAT);
      sequence_index  <= sequence_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_accept) begin
      sequence_tiles <= selected;
    end
  end

  assign load_busy = sequence_active;

  // --------------------------------------------------------------------------
  // Coefficient bus register
  // --------------------------------------------------------------------------
  logic bus_clk;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      coef_load <= '0;
    end else if (sequence_active) begin
      coef_load <= sequence_tiles;
    end else begin
      coef_load <= '0;
    end
  end

  vxu_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (sequence_active),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    coef_index <= sequence_index;
    coef_data  <= master_table[sequence_index];
  end

  // --------------------------------------------------------------------------
  // Activity counters, gate enables and idle counters
  // --------------------------------------------------------------------------
  for (genvar t = 0; t < vxu_pkg::TILES; t++) begin : g_tile
    logic [HOLD_BITS-1:0] count;
    logic [HOLD_BITS-1:0] count_down;
    logic [HOLD_BITS-1:0] hold;
    logic                 idle_clk;
    logic [31:0]          idle;

    assign count_down = (count == '0) ? '0 : count - 1'b1;

    always_comb begin
      if (compute && selected[t]) begin
        hold = HOLD_BITS'(vxu_pkg::GATE_HOLD);
      end else if (load_accept && selected[t]) begin
        hold = HOLD_BITS'(vxu_pkg::LOAD_HOLD);
      end else begin
        hold = '0;
      end
    end

    // Keep the longer of the running and the new window, so an instruction
    // never cuts short the window of an earlier load.
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        count <= '0;
      end else if (hold > count_down) begin
        count <= hold;
      end else begin
        count <= count_down;
      end
    end

    // The tile's busy output keeps its clock running until its pipeline has
    // drained. In operation it lies inside the instruction's window; after
    // power-up it clears whatever valid bits and write enables the tile's
    // registers hold, so that no result write enable stays set under a
    // stopped clock.
    assign gate_enable[t] = !rst_q || !rst_q2 || tile_valid[t] || (count != '0) || tile_busy[t];

    vxu_clock_gate u_idle_gate (
      .clk       (clk),
      .enable    (!rst_q || (idle_count_enable && !gate_enable[t])),
      .scan_en   (scan_en),
      .gated_clk (idle_clk)
    );

    always_ff @(posedge idle_clk) begin
      if (!rst_q) begin
        idle <= '0;
      end else begin
        idle <= idle + 32'd1;
      end
    end

    assign idle_count[t] = idle;
  end

endmodule
