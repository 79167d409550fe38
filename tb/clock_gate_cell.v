// ============================================================================
// clock_gate_cell.v : model of the kit's clock gate for Liberty cell models
// ============================================================================

// The cell models written from Liberty leave the integrated clock gate out,
// so the simulations that read them take this one. The latch is open while
// the clock is low, and the output follows the clock while it holds 1.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire SCE,
  input  wire CLK
);

  reg enable_latch;

  always @(*) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
