// ============================================================================
// pxm_blend.sv : component select, blend and panel output
// ============================================================================

module pxm_blend (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  // Queue head
  input  logic             head_valid,
  input  logic [7:0][59:0] head_words,
  input  logic [23:0]      head_control,
  output logic             head_take,

  // Panel stream
  output logic             pnl_valid,
  input  logic             pnl_ready,
  output logic [39:0]      pnl_data,
  output logic             pnl_sof,
  output logic             pnl_eol,

  // Status event
  output logic             frame_done
);

  // --------------------------------------------------------------------------
  // Pipeline advance
  // --------------------------------------------------------------------------

  // The select, difference and blend stages move together and stop only on
  // the registered skid flag, so pnl_ready reaches just the output stage.
  logic skid_valid_q;
  logic advance;
  logic s1_valid_q;
  logic s2_valid_q;
  logic s3_valid_q;

  assign advance   = ~skid_valid_q;
  assign head_take = head_valid & advance;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
    end else if (advance) begin
      s1_valid_q <= head_valid;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: sample select
  // --------------------------------------------------------------------------

  function automatic logic [9:0] sample(input logic [59:0] word, input logic pixel, input logic [1:0] component);
    logic [29:0] colour;
    colour = pixel ? word[59:30] : word[29:0];
    case (component)
      2'd0:    sample = colour[9:0];
      2'd1:    sample = colour[19:10];
      default: sample = colour[29:20];
    endcase
  endfunction

  logic            head_blank;
  logic [3:0][9:0] select_a;
  logic [3:0][9:0] select_b;

  assign head_blank = head_control[20];

  // A blank group blends two zero samples, which gives zero.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      select_a[k] = head_blank ? 10'd0 : sample(head_words[2*k],   head_control[4*k],   head_control[4*k+3 -: 2]);
      select_b[k] = head_blank ? 10'd0 : sample(head_words[2*k+1], head_control[4*k+1], head_control[4*k+3 -: 2]);
    end
  end

  logic            s1_clock;
  logic [3:0][9:0] s1_a_q;
  logic [3:0][9:0] s1_b_q;
  logic [3:0]      s1_weight_q;
  logic [2:0]      s1_flags_q;

  pxm_clock_gate u_s1_gate (
    .clock       (clk),
    .enable      (head_take),
    .test_enable (test_enable),
    .gated_clock (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_a_q      <= select_a;
    s1_b_q      <= select_b;
    s1_weight_q <= head_control[19:16];
    s1_flags_q  <= head_control[23:21];
  end

  // --------------------------------------------------------------------------
  // Stage 2: sample difference
  // --------------------------------------------------------------------------

  logic             s2_clock;
  logic [3:0][9:0]  s2_a_q;
  logic [3:0][10:0] s2_diff_q;
  logic [3:0]       s2_weight_q;
  logic [2:0]       s2_flags_q;

  pxm_clock_gate u_s2_gate (
    .clock       (clk),
    .enable      (advance & s1_valid_q),
    .test_enable (test_enable),
    .gated_clock (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    for (int k = 0; k < 4; k++) begin
      s2_diff_q[k] <= {1'b0, s1_b_q[k]} - {1'b0, s1_a_q[k]};
    end
    s2_a_q      <= s1_a_q;
    s2_weight_q <= s1_weight_q;
    s2_flags_q  <= s1_flags_q;
  end

  // --------------------------------------------------------------------------
  // Stage 3: blend
  // --------------------------------------------------------------------------

  // A x (16 - w) + B x w + 8 is formed as 16A + 8 + (B - A) x w, which is
  // never negative and below 2^14.
  logic [3:0][9:0] blended;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [14:0] product;
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [14:0] sum;
      /* verilator lint_on UNUSEDSIGNAL */
      product    = $signed(s2_diff_q[k]) * $signed({1'b0, s2_weight_q});
      sum        = $signed({1'b0, s2_a_q[k], 4'b1000}) + product;
      blended[k] = sum[13:4];
    end
  end

  logic            s3_clock;
  logic [3:0][9:0] s3_data_q;
  logic [2:0]      s3_flags_q;

  pxm_clock_gate u_s3_gate (
    .clock       (clk),
    .enable      (advance & s2_valid_q),
    .test_enable (test_enable),
    .gated_clock (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_data_q  <= blended;
    s3_flags_q <= s2_flags_q;
  end

  // --------------------------------------------------------------------------
  // Output register and skid
  // --------------------------------------------------------------------------

  logic        out_valid_q;
  logic [39:0] out_data_q;
  logic [2:0]  out_flags_q;
  logic [39:0] skid_data_q;
  logic [2:0]  skid_flags_q;
  logic        out_free;
  logic        stage_out;
  logic        out_clock;
  logic        skid_clock;

  assign out_free  = ~out_valid_q | pnl_ready;
  assign stage_out = s3_valid_q & advance;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q  <= skid_valid_q | stage_out;
      skid_valid_q <= 1'b0;
    end else if (stage_out) begin
      skid_valid_q <= 1'b1;
    end
  end

  pxm_clock_gate u_out_gate (
    .clock       (clk),
    .enable      (out_free & (skid_valid_q | stage_out)),
    .test_enable (test_enable),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data_q <= skid_valid_q ? skid_data_q : s3_data_q;
  end

  // The frame flags are control outputs, so they are reset and never
  // unknown at the port, unlike the data.
  always_ff @(posedge out_clock or negedge reset_n) begin
    if (!reset_n) begin
      out_flags_q <= 3'b000;
    end else begin
      out_flags_q <= skid_valid_q ? skid_flags_q : s3_flags_q;
    end
  end

  pxm_clock_gate u_skid_gate (
    .clock       (clk),
    .enable      (~out_free & stage_out),
    .test_enable (test_enable),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data_q  <= s3_data_q;
    skid_flags_q <= s3_flags_q;
  end

  assign pnl_valid = out_valid_q;
  assign pnl_data  = out_data_q;
  assign pnl_sof   = out_flags_q[0];
  assign pnl_eol   = out_flags_q[1];

  // --------------------------------------------------------------------------
  // Frame end
  // --------------------------------------------------------------------------

  logic frame_done_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_done_q <= 1'b0;
    end else begin
      frame_done_q <= out_valid_q & pnl_ready & out_flags_q[2];
    end
  end

  assign frame_done = frame_done_q;

endmodule
