// ============================================================================
// vxu_coef_table.sv : tile activation coefficient table
// ============================================================================

module vxu_coef_table (
  input  logic                                        clk,
  input  logic                                        scan_en,
  input  logic                                        load,
  input  logic [3:0]                                  index,
  input  vxu_pkg::coef_t                              data,
  output vxu_pkg::coef_t [vxu_pkg::COEF_ENTRIES-1:0]  entries
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < vxu_pkg::COEF_ENTRIES; i++) begin : g_entry
    logic           entry_clk;
    vxu_pkg::coef_t entry;

    vxu_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load && (index == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= data;
    end

    assign entries[i] = entry;
  end

endmodule
