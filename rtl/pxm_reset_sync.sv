// ============================================================================
// pxm_reset_sync.sv : core reset synchronizer with SRAM quiesce
// ============================================================================

module pxm_reset_sync (
  input  logic clk,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic hold_n,
  output logic reset_n
);

  // --------------------------------------------------------------------------
  // Synchronizer
  // --------------------------------------------------------------------------

  // Assertion is synchronized as well as release, so the SRAM enables fall
  // one edge ahead of the datapath reset and no macro access is cut short.
  logic hold_sync;
  logic stage3_q;

  pxm_sync u_sync (
    .clk      (clk),
    .data_in  (core_rst_n),
    .data_out (hold_sync)
  );

  always_ff @(posedge clk) begin
    stage3_q <= hold_sync;
  end

  // --------------------------------------------------------------------------
  // Test bypass
  // --------------------------------------------------------------------------

  assign hold_n  = test_mode ? core_rst_n : hold_sync;
  assign reset_n = test_mode ? core_rst_n : stage3_q;

endmodule
