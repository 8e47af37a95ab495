// ============================================================================
// pxm_reorder_queue.sv : group slots in allocation order
// ============================================================================

module pxm_reorder_queue #(
  parameter  int REORDER_DEPTH = 16,
  localparam int SLOT_BITS     = $clog2(REORDER_DEPTH)
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,

  // Group allocation
  input  logic                      group_valid,
  input  logic                      group_ready,
  input  logic                      group_blank,
  input  logic [23:0]               lane_control,
  output logic                      queue_space,
  output logic [SLOT_BITS-1:0]      queue_slot,

  // Slot word writes
  input  logic [7:0]                land_valid,
  input  logic [7:0][SLOT_BITS-1:0] land_slot,
  input  logic [7:0][59:0]          land_data,

  // Head
  output logic                      head_valid,
  output logic [7:0][59:0]          head_words,
  output logic [23:0]               head_control,
  input  logic                      head_take
);

  localparam int LAST_SLOT = REORDER_DEPTH - 1;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  logic [REORDER_DEPTH-1:0] head_q;
  logic [SLOT_BITS-1:0]     tail_q;
  logic [SLOT_BITS:0]       count_q;
  logic                     allocate;

  assign queue_space = count_q != (SLOT_BITS + 1)'(REORDER_DEPTH);
  assign queue_slot  = tail_q;
  assign allocate    = group_valid & group_ready & queue_space;

  // The head is one-hot, so the wide head select starts from a register.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_q  <= REORDER_DEPTH'(1);
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (allocate) begin
        tail_q <= (tail_q == SLOT_BITS'(LAST_SLOT)) ? '0 : tail_q + 1'b1;
      end
      if (head_take) begin
        head_q <= {head_q[REORDER_DEPTH-2:0], head_q[REORDER_DEPTH-1]};
      end
      if (allocate && !head_take) begin
        count_q <= count_q + 1'b1;
      end else if (!allocate && head_take) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  logic [REORDER_DEPTH-1:0][7:0][59:0] slot_words;
  logic [REORDER_DEPTH-1:0][23:0]      slot_control;
  logic [REORDER_DEPTH-1:0][7:0]       slot_landed;

  for (genvar s = 0; s < REORDER_DEPTH; s++) begin : slot
    logic        slot_allocate;
    logic        control_clock;
    logic [23:0] control_q;
    logic [7:0]  landed_q;
    logic [7:0]  word_write;

    assign slot_allocate = allocate & (tail_q == SLOT_BITS'(s));

    pxm_clock_gate u_control_gate (
      .clock       (clk),
      .enable      (slot_allocate),
      .test_enable (test_enable),
      .gated_clock (control_clock)
    );

    always_ff @(posedge control_clock) begin
      control_q <= lane_control;
    end

    // Words of one group land in different cycles, so every word has its
    // own gate and a late word never reloads the ones already landed.
    for (genvar p = 0; p < 8; p++) begin : word
      logic        word_clock;
      logic [59:0] word_q;

      assign word_write[p] = land_valid[p] & (land_slot[p] == SLOT_BITS'(s));

      pxm_clock_gate u_word_gate (
        .clock       (clk),
        .enable      (word_write[p]),
        .test_enable (test_enable),
        .gated_clock (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_q <= land_data[p];
      end

      assign slot_words[s][p] = word_q;
    end

    // A blank group reads nothing and is complete as soon as it is allocated.
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        landed_q <= '0;
      end else if (slot_allocate) begin
        landed_q <= {8{group_blank}};
      end else begin
        landed_q <= landed_q | word_write;
      end
    end

    assign slot_control[s] = control_q;
    assign slot_landed[s]  = landed_q;
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  always_comb begin
    logic head_complete;
    head_complete = 1'b0;
    head_words    = '0;
    head_control  = '0;
    for (int s = 0; s < REORDER_DEPTH; s++) begin
      if (head_q[s]) begin
        head_complete = head_complete | (&slot_landed[s]);
        head_words    = head_words | slot_words[s];
        head_control  = head_control | slot_control[s];
      end
    end
    head_valid = (count_q != '0) & head_complete;
  end

endmodule
