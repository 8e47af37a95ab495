// ============================================================================
// pxm_bank.sv : SRAM bank with test select and output capture
// ============================================================================

module pxm_bank #(
  parameter int WIDTH = 60
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             hold_n,
  input  logic             test_enable,

  // Functional port
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [9:0]       addr,
  input  logic [WIDTH-1:0] din,

  // Memory test port
  input  logic             bist_select_next,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [9:0]       bist_addr,
  input  logic [WIDTH-1:0] bist_din,

  // Capture register
  output logic [WIDTH-1:0] dout
);

  // --------------------------------------------------------------------------
  // Port select
  // --------------------------------------------------------------------------

  logic             select_men;
  logic             select_wen;
  logic             select_ren;
  logic [9:0]       select_addr;
  logic [WIDTH-1:0] select_din;

  // The select is registered beside the macro. One select register in the
  // memory-test sequencer drove about 1,800 select inputs in twelve macro
  // columns and missed setup at placement by 0.78 ns. Each bank keeps its
  // own copy, and the keep attribute stops synthesis from merging the twelve
  // equal registers. bist_select_next is the sequencer's select of the next
  // cycle, so the copy falls with the sequencer's own at the end of a test;
  // it rises one cycle after the test starts, and the sequencer's first
  // access comes one cycle later to match.
  logic bist_select_q;

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_select_q <= 1'b0;
    end else begin
      bist_select_q <= bist_select_next;
    end
  end

  assign select_men  = bist_select_q ? bist_men  : men;
  assign select_wen  = bist_select_q ? bist_wen  : wen;
  assign select_ren  = bist_select_q ? bist_ren  : ren;
  assign select_addr = bist_select_q ? bist_addr : addr;
  assign select_din  = bist_select_q ? bist_din  : din;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  // The enables are gated at the pins by hold_n, which falls one edge ahead
  // of the datapath reset. This covers the functional and the test source
  // alike, so an access already sampled completes and no later one starts.
  // They are also held low during scan shift, so that shifting random
  // values through the input registers never writes the tables.
  logic        macro_men;
  logic        macro_wen;
  logic [63:0] macro_din;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  assign macro_men = select_men & hold_n & ~test_enable;
  assign macro_wen = select_wen & hold_n & ~test_enable;

  always_comb begin
    macro_din             = '0;
    macro_din[WIDTH-1:0]  = select_din;
  end

  pxm_sram_1024x64 u_sram (
    .clock (clk),
    .men   (macro_men),
    .wen   (macro_wen),
    .ren   (select_ren),
    .addr  (select_addr),
    .din   (macro_din),
    .dout  (macro_dout)
  );

  // --------------------------------------------------------------------------
  // Output capture
  // --------------------------------------------------------------------------

  logic             read_issued_q;
  logic             capture_clock;
  logic [WIDTH-1:0] capture_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_issued_q <= 1'b0;
    end else begin
      read_issued_q <= macro_men & select_ren;
    end
  end

  pxm_clock_gate u_capture_gate (
    .clock       (clk),
    .enable      (read_issued_q),
    .test_enable (test_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_q <= macro_dout[WIDTH-1:0];
  end

  assign dout = capture_q;

endmodule
