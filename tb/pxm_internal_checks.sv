// ============================================================================
// pxm_internal_checks.sv : assertions on internal RTL signals
// ============================================================================

// A checker that watches a gated clock counts its edges in a process of its
// own and compares the count at the next edge of the free-running clock, so
// the result does not depend on the order in which the two processes run
// within one time step.
//
// In test mode scan_en opens every clock gate and a shift loads any value
// into any register, so no property below holds. Every checker takes
// test_mode from the top level (pxm.test_mode, an upward reference from the
// module that it is bound into) and is off from the first edge with test_mode
// 1 until an edge in core reset with test_mode 0, where its counts restart.
// It starts the same way, at the first core reset.

// ----------------------------------------------------------------------------
// Reorder queue: each word of a slot loads once per allocation
// ----------------------------------------------------------------------------
module pxm_queue_word_check #(
  parameter  int REORDER_DEPTH = 16,
  localparam int SLOT_BITS     = $clog2(REORDER_DEPTH)
) (
  input logic                     clk,
  input logic                     reset_n,
  input logic                     test_mode,
  input logic                     allocate,
  input logic [SLOT_BITS-1:0]     tail_q,
  input logic                     head_take,
  input logic [REORDER_DEPTH-1:0] head_q
);

  int unsigned loads [REORDER_DEPTH][8];
  int unsigned base  [REORDER_DEPTH][8];
  bit          open  [REORDER_DEPTH];
  bit          shown [REORDER_DEPTH][8];
  bit          armed;
  bit          live;

  // slot[s].word[p] is the generate scope of the bound module
  for (genvar s = 0; s < REORDER_DEPTH; s++) begin : slot_count
    for (genvar p = 0; p < 8; p++) begin : word_count
      always @(posedge slot[s].word[p].word_clock) loads[s][p] <= loads[s][p] + 1;
    end
  end

  always @(posedge clk or negedge reset_n) begin
    live  = armed && !test_mode;
    armed = !test_mode && (armed || !reset_n);
    if (!reset_n || !live) begin
      foreach (open[s]) open[s] <= 1'b0;
    end else begin
      for (int s = 0; s < REORDER_DEPTH; s++) begin
        for (int p = 0; p < 8; p++) begin
          if (open[s] && !shown[s][p] && loads[s][p] - base[s][p] > 1) begin
            $error("reorder slot %0d word %0d loaded %0d times since its allocation, before it retired",
                   s, p, loads[s][p] - base[s][p]);
            shown[s][p] <= 1'b1;
          end
        end
        if (head_take && head_q[s]) open[s] <= 1'b0;
        if (allocate && tail_q == SLOT_BITS'(s)) begin
          open[s] <= 1'b1;
          for (int p = 0; p < 8; p++) begin
            base[s][p]  <= loads[s][p];
            shown[s][p] <= 1'b0;
          end
        end
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Gather arbiter: a bank is enabled only for a write or a grant
// ----------------------------------------------------------------------------
module pxm_bank_strobe_check (
  input logic            clk,
  input logic            reset_n,
  input logic            test_mode,
  input logic [7:0]      grant,
  input logic [7:0][2:0] bank_q,
  input logic            write_valid,
  input logic [2:0]      write_bank,
  input logic [7:0]      bank_men,
  input logic [7:0]      bank_ren
);

  logic [7:0] granted;
  logic [7:0] written;
  bit         primed;
  bit         armed;
  bit         live;

  // bank_men and bank_ren are registered at the end of cycle t
  always @(posedge clk) begin
    live  = armed && !test_mode;
    armed = !test_mode && (armed || !reset_n);
    if (primed && live && reset_n) begin
      for (int b = 0; b < 8; b++) begin
        if (bank_ren[b] && !(granted[b] && !written[b]))
          $error("bank %0d read strobe without a grant on the bank in the cycle before", b);
        if (bank_men[b] && !(granted[b] || written[b]))
          $error("bank %0d enabled without a write or a grant on the bank in the cycle before", b);
      end
    end
    for (int b = 0; b < 8; b++) begin
      granted[b] = 1'b0;
      for (int p = 0; p < 8; p++) if (grant[p] && bank_q[p] == 3'(b)) granted[b] = 1'b1;
      written[b] = write_valid && write_bank == 3'(b);
    end
    primed = reset_n && live;
  end

endmodule

// ----------------------------------------------------------------------------
// Descriptor fetch: the macro of a table access is taken at its start
// ----------------------------------------------------------------------------
module pxm_access_macro_check (
  input logic       clk,
  input logic       reset_n,
  input logic       test_mode,
  input logic       access_start,
  input logic [1:0] access_macro
);

  logic [1:0] macro_before;
  bit         start_before;
  bit         primed;
  bit         armed;
  bit         live;

  always @(posedge clk) begin
    live  = armed && !test_mode;
    armed = !test_mode && (armed || !reset_n);
    if (primed && live && reset_n && access_macro != macro_before && !start_before)
      $error("access_macro changed from %0d to %0d at an edge that ended no cycle with access_start",
             macro_before, access_macro);
    macro_before = access_macro;
    start_before = access_start;
    primed       = reset_n && live;
  end

endmodule

// ----------------------------------------------------------------------------
// Crossing: the response register loads only when the core completes
// ----------------------------------------------------------------------------
module pxm_response_load_check (
  input logic core_clk,
  input logic reset_n,
  input logic test_mode,
  input logic response_clock,
  input logic core_request,
  input logic core_done
);

  int unsigned loads;
  int unsigned expected;
  bit          armed;
  bit          live;

  always @(posedge response_clock) loads <= loads + 1;

  // Both counts stop at the previous edge here; while the checker is off the
  // expected count follows the loads.
  always @(posedge core_clk) begin
    live  = armed && !test_mode;
    armed = !test_mode && (armed || !reset_n);
    if (live && loads != expected) begin
      $error("response register loaded %0d times against %0d cycles of core_request with core_done",
             loads, expected);
      expected = loads;
    end
    if (!live) expected = loads;
    if (core_request && core_done) expected = expected + 1;
  end

endmodule

// ----------------------------------------------------------------------------
// Bindings, RTL only
// ----------------------------------------------------------------------------
bind pxm_reorder_queue pxm_queue_word_check #(.REORDER_DEPTH(REORDER_DEPTH)) u_word_check (
  .clk       (clk),
  .reset_n   (reset_n),
  .test_mode (pxm.test_mode),
  .allocate  (allocate),
  .tail_q    (tail_q),
  .head_take (head_take),
  .head_q    (head_q)
);

bind pxm_gather_arbiter pxm_bank_strobe_check u_strobe_check (
  .clk         (clk),
  .reset_n     (reset_n),
  .test_mode   (pxm.test_mode),
  .grant       (grant),
  .bank_q      (bank_q),
  .write_valid (write_valid),
  .write_bank  (write_bank),
  .bank_men    (bank_men),
  .bank_ren    (bank_ren)
);

bind pxm_desc_fetch pxm_access_macro_check u_macro_check (
  .clk          (clk),
  .reset_n      (reset_n),
  .test_mode    (pxm.test_mode),
  .access_start (access_start),
  .access_macro (access_macro)
);

bind pxm_cdc_handshake pxm_response_load_check u_response_check (
  .core_clk       (core_clk),
  .reset_n        (reset_n),
  .test_mode      (pxm.test_mode),
  .response_clock (response_clock),
  .core_request   (core_request),
  .core_done      (core_done)
);
