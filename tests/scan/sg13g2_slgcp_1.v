// ============================================================================
// sg13g2_slgcp_1.v : clock gate cell model for netlist simulation
// ============================================================================

// Yosys builds no model of this cell from Liberty, since its output has no
// function there. The latch is open while CLK is low.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latch;

  always @*
    if (!CLK) enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule
