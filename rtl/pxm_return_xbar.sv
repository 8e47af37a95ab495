// ============================================================================
// pxm_return_xbar.sv : read tags, return registers and crossbar
// ============================================================================

module pxm_return_xbar #(
  parameter int SLOT_BITS = 4
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,

  // Grant tags
  input  logic [7:0]                tag_valid,
  input  logic [7:0][2:0]           tag_bank,
  input  logic [7:0][SLOT_BITS-1:0] tag_slot,

  // Bank capture registers
  input  logic [7:0][59:0]          bank_data,

  // Slot word writes
  output logic [7:0]                land_valid,
  output logic [7:0][SLOT_BITS-1:0] land_slot,
  output logic [7:0][59:0]          land_data
);

  // --------------------------------------------------------------------------
  // Tag pipeline
  // --------------------------------------------------------------------------

  // Stage s holds the tags granted s cycles earlier, one tag per port, so a
  // merged read fills every port that was granted on it.
  logic [4:1][7:0]                valid_q;
  logic [4:0][7:0]                stage_valid;
  logic [4:0][7:0][2:0]           stage_bank;
  logic [4:0][7:0][SLOT_BITS-1:0] stage_slot;

  assign stage_valid[0] = tag_valid;
  assign stage_bank[0]  = tag_bank;
  assign stage_slot[0]  = tag_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else begin
      for (int s = 1; s <= 4; s++) begin
        valid_q[s] <= stage_valid[s-1];
      end
    end
  end

  for (genvar s = 1; s <= 4; s++) begin : stage
    logic                      tag_clock;
    logic [7:0][2:0]           bank_q;
    logic [7:0][SLOT_BITS-1:0] slot_q;

    pxm_clock_gate u_tag_gate (
      .clock       (clk),
      .enable      (|stage_valid[s-1]),
      .test_enable (test_enable),
      .gated_clock (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      bank_q <= stage_bank[s-1];
      slot_q <= stage_slot[s-1];
    end

    assign stage_valid[s] = valid_q[s];
    assign stage_bank[s]  = bank_q;
    assign stage_slot[s]  = slot_q;
  end

  // --------------------------------------------------------------------------
  // Return registers
  // --------------------------------------------------------------------------

  logic [7:0][59:0] return_data;
  logic [7:0]       return_load;

  always_comb begin
    return_load = '0;
    for (int p = 0; p < 8; p++) begin
      if (stage_valid[3][p]) begin
        return_load[stage_bank[3][p]] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : bank
    logic        return_clock;
    logic [59:0] return_q;

    pxm_clock_gate u_return_gate (
      .clock       (clk),
      .enable      (return_load[b]),
      .test_enable (test_enable),
      .gated_clock (return_clock)
    );

    always_ff @(posedge return_clock) begin
      return_q <= bank_data[b];
    end

    assign return_data[b] = return_q;
  end

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      land_data[p] = return_data[stage_bank[4][p]];
    end
  end

  assign land_valid = stage_valid[4];
  assign land_slot  = stage_slot[4];

  // --------------------------------------------------------------------------
  // Landing check
  // --------------------------------------------------------------------------

  // A grant at cycle t writes its slot word at the end of cycle t+4.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar p = 0; p < 8; p++) begin : check
    always_ff @(posedge clk) begin
      if (reset_n && $past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4)) begin
        assert (land_valid[p] == $past(tag_valid[p], 4));
        if (land_valid[p]) begin
          assert (land_slot[p] == $past(tag_slot[p], 4));
        end
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
