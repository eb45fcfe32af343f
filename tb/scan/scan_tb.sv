// ============================================================================
// scan_tb.sv : shift a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 41;
`else
  localparam int CHAINS = 4;
`endif
  localparam int  PATTERN   = 64;
  localparam int  EDGES     = 8192;
  localparam real PERIOD_NS = 10.0;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int                length  [CHAINS];
  bit                invert  [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  bit                observed[CHAINS][EDGES];
  int                watched;
  int                longest;
  int                failures;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
`ifdef SCAN_TOP
  vxu dut (
    .clk          (clk),
    .axi_clk      (clk),
    .rst_n        (1'b1),
    .axi_rst_n    (1'b1),
    .stream_e_in  ('0),
    .stream_w_in  ('0),
    .instr_valid  (1'b0),
    .instr_data   ('0),
    .s_axi_awvalid(1'b0),
    .s_axi_awaddr ('0),
    .s_axi_wvalid (1'b0),
    .s_axi_wdata  ('0),
    .s_axi_wstrb  ('0),
    .s_axi_bready (1'b1),
    .s_axi_arvalid(1'b0),
    .s_axi_araddr ('0),
    .s_axi_rready (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  vxu_tile dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .instr_valid(1'b0),
    .instr      ('0),
    .coef_load  (1'b0),
    .coef_index ('0),
    .coef_data  ('0),
    .e_in       ('0),
    .w_in       ('0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Both clocks at the shift rate, in phase
  initial begin : clock
    clk = 0;
    forever #(PERIOD_NS / 2) clk = !clk;
  end

  // --------------------------------------------------------------------------
  // Chain lengths from the netlist trace
  // --------------------------------------------------------------------------
  task automatic read_chains();
    string text;
    int    count;
    int    inverted;
    if (!$value$plusargs("chains=%d", count) || count != CHAINS) begin
      $display("error: the trace gives %0d chains, the design has %0d", count, CHAINS);
      failures++;
    end
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain_%0d=%%s", i), text) ||
          $sscanf(text, "%d:%d", length[i], inverted) != 2) begin
        $display("error: no length for chain %0d", i);
        failures++;
        length[i] = 0;
      end
      invert[i] = inverted[0];
      if (length[i] > longest)
        longest = length[i];
    end
  endtask

  // Delay at which the pattern first appears in a chain's output, or -1
  function automatic int found_after(int chain);
    for (int delay = 0; delay + PATTERN <= watched; delay++) begin
      bit match = 1;
      for (int k = 0; k < PATTERN && match; k++)
        if (observed[chain][delay + k] != (pattern[chain][k] ^ invert[chain]))
          match = 0;
      if (match)
        return delay;
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Flush, then shift the pattern through
  // --------------------------------------------------------------------------
  initial begin : main
    failures = 0;
    scan_en  = 1;
    scan_in  = '0;
    read_chains();
    for (int i = 0; i < CHAINS; i++)
      pattern[i] = {$urandom(), $urandom()};

    watched = longest + PATTERN + 4;
    if (watched > EDGES) begin
      $display("error: chains of %0d flops are longer than the bench can watch", longest);
      failures++;
      watched = EDGES;
    end

    repeat (longest + 4)
      @(negedge clk);

    // The bit driven at negedge m reaches the output at negedge m + length
    for (int m = 0; m < watched; m++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        observed[i][m] = scan_out[i];
        scan_in[i] = m < PATTERN ? pattern[i][m] : 1'b0;
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      int  seen;
      bit  exact;
      seen  = found_after(i);
      exact = 1;
      for (int m = 0; m < watched; m++) begin
        bit expected;
        expected = (m >= length[i] && m < length[i] + PATTERN) ? pattern[i][m - length[i]] : 1'b0;
        if (observed[i][m] != (expected ^ invert[i]))
          exact = 0;
      end
      if (exact && length[i] > 0)
        $display("chain %0d: %0d flops, inversion %0d, pattern out after %0d edges: pass", i, length[i],
                 invert[i], seen);
      else begin
        $display("chain %0d: %0d flops, inversion %0d, pattern out after %0d edges: FAIL", i, length[i],
                 invert[i], seen);
        failures++;
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  initial begin : watchdog
    #(PERIOD_NS * 10000.0);
    $display("error: watchdog");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
