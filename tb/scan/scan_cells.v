// ============================================================================
// scan_cells.v : sequential ASAP7 cells for scan simulation
// ============================================================================

// The kit's own models of these cells use table primitives and delayed
// timing-check nets, which the simulator does not drive. Only the RVT names
// are written here: the run copies each model for the other thresholds.

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

// ----------------------------------------------------------------------------
// Clock gate
// ----------------------------------------------------------------------------
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;

  reg enable_latch;

  always @(*)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
