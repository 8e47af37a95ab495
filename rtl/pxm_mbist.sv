// ============================================================================
// pxm_mbist.sv : March C- sequencer and compare for all macros
// ============================================================================

module pxm_mbist (
  input  logic                core_clk,
  input  logic                reset_n,
  input  logic                hold_n,
  input  logic                enable,
  input  logic                frame_active,
  input  logic                bist_start,
  output logic                bist_done,
  output logic                bist_fail,
  output logic                bist_active,
  output logic                bist_select_next,

  // Broadcast to every bank
  output logic                bist_men,
  output logic                bist_wen,
  output logic                bist_ren,
  output logic [9:0]          bist_addr,
  output logic [63:0]         bist_din,

  // Bank capture registers
  input  logic [7:0][59:0]    ring_capture,
  input  logic [3:0][63:0]    table_capture
);

  // March elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), down(r0)
  localparam logic [2:0] ELEMENT_W0         = 3'd0;
  localparam logic [2:0] ELEMENT_R0_W1      = 3'd1;
  localparam logic [2:0] ELEMENT_R1_W0      = 3'd2;
  localparam logic [2:0] ELEMENT_R0_W1_DOWN = 3'd3;
  localparam logic [2:0] ELEMENT_R1_W0_DOWN = 3'd4;
  localparam logic [2:0] ELEMENT_R0_DOWN    = 3'd5;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic       active_q;
  logic       start_q;
  logic       issuing_q;
  logic [2:0] element_q;
  logic       second_q;
  logic       done_q;
  logic       fail_q;

  logic       start_test;
  logic       two_operations;
  logic       counting_up;
  logic       address_last;
  logic       element_end;
  logic       final_operation;

  logic       issue_next;
  logic [2:0] element_next;
  logic       second_next;
  logic [9:0] address_next;
  logic       read_next;
  logic       value_next;

  assign start_test      = bist_start & ~enable & ~frame_active & ~active_q;
  assign two_operations  = (element_q != ELEMENT_W0) & (element_q != ELEMENT_R0_DOWN);
  assign counting_up     = element_q <= ELEMENT_R1_W0;
  assign address_last    = ~two_operations | second_q;
  assign element_end     = address_last & (counting_up ? (bist_addr == 10'd1023) : (bist_addr == 10'd0));
  assign final_operation = issuing_q & (element_q == ELEMENT_R0_DOWN) & element_end;

  always_comb begin
    issue_next   = issuing_q & ~final_operation;
    element_next = element_q;
    second_next  = second_q;
    address_next = bist_addr;
    // The first access comes one cycle after the start, when the banks'
    // registered selects have turned to the test port.
    if (start_q) begin
      issue_next   = 1'b1;
      element_next = ELEMENT_W0;
      second_next  = 1'b0;
      address_next = 10'd0;
    end else if (issuing_q) begin
      if (!address_last) begin
        second_next = 1'b1;
      end else begin
        second_next = 1'b0;
        // The address holds at the turn from up to down, and wraps between
        // elements of the same direction.
        if (element_end & (element_q == ELEMENT_R1_W0)) begin
          address_next = bist_addr;
        end else if (counting_up) begin
          address_next = bist_addr + 10'd1;
        end else begin
          address_next = bist_addr - 10'd1;
        end
        if (element_end) begin
          element_next = element_q + 3'd1;
        end
      end
    end
  end

  // Operation of the next cycle
  always_comb begin
    read_next = (element_next == ELEMENT_R0_DOWN) | ((element_next != ELEMENT_W0) & ~second_next);
    if (read_next) begin
      value_next = (element_next == ELEMENT_R1_W0) | (element_next == ELEMENT_R1_W0_DOWN);
    end else begin
      value_next = (element_next == ELEMENT_R0_W1) | (element_next == ELEMENT_R0_W1_DOWN);
    end
  end

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      start_q   <= 1'b0;
      issuing_q <= 1'b0;
      element_q <= ELEMENT_W0;
      second_q  <= 1'b0;
    end else begin
      start_q   <= start_test;
      issuing_q <= issue_next;
      element_q <= element_next;
      second_q  <= second_next;
    end
  end

  // --------------------------------------------------------------------------
  // Macro registers
  // --------------------------------------------------------------------------

  // No reset here: a core reset must not cut a macro access short, and hold_n
  // closes the enables from the second edge of the reset.
  logic value_q;

  always_ff @(posedge core_clk) begin
    bist_men  <= issue_next & hold_n;
    bist_wen  <= issue_next & ~read_next & hold_n;
    bist_ren  <= issue_next & read_next & hold_n;
    bist_addr <= address_next;
    value_q   <= value_next;
  end

  assign bist_din = {64{value_q}};

  // --------------------------------------------------------------------------
  // Compare pipeline
  // --------------------------------------------------------------------------

  // The macro samples at edge k+1 and the capture register loads at k+2, so
  // each macro is checked at k+3 and the result collected at k+4.
  logic        read_stage1_q;
  logic        read_stage2_q;
  logic        read_stage3_q;
  logic        last_stage1_q;
  logic        last_stage2_q;
  logic        last_stage3_q;
  logic        expect_stage1_q;
  logic        expect_stage2_q;
  logic [11:0] mismatch_q;
  logic [11:0] mismatch;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_stage1_q <= 1'b0;
      read_stage2_q <= 1'b0;
      read_stage3_q <= 1'b0;
      last_stage1_q <= 1'b0;
      last_stage2_q <= 1'b0;
      last_stage3_q <= 1'b0;
    end else begin
      read_stage1_q <= bist_ren;
      read_stage2_q <= read_stage1_q;
      read_stage3_q <= read_stage2_q;
      last_stage1_q <= final_operation;
      last_stage2_q <= last_stage1_q;
      last_stage3_q <= last_stage2_q;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      mismatch[bank] = expect_stage2_q ? ~&ring_capture[bank] : |ring_capture[bank];
    end
    for (int table_macro = 0; table_macro < 4; table_macro++) begin
      mismatch[8 + table_macro] = expect_stage2_q ? ~&table_capture[table_macro] : |table_capture[table_macro];
    end
  end

  always_ff @(posedge core_clk) begin
    expect_stage1_q <= value_q;
    expect_stage2_q <= expect_stage1_q;
    mismatch_q      <= mismatch;
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      active_q <= 1'b0;
      done_q   <= 1'b0;
      fail_q   <= 1'b0;
    end else if (start_test) begin
      active_q <= 1'b1;
      done_q   <= 1'b0;
      fail_q   <= 1'b0;
    end else begin
      if (read_stage3_q & (|mismatch_q)) begin
        fail_q <= 1'b1;
      end
      if (last_stage3_q) begin
        active_q <= 1'b0;
        done_q   <= 1'b1;
      end
    end
  end

  assign bist_active = active_q;

  // The banks register this, so that their selects equal active_q from the
  // cycle after the start and fall with it at the end.
  assign bist_select_next = active_q & ~last_stage3_q;
  assign bist_done   = done_q;
  assign bist_fail   = fail_q;

endmodule
