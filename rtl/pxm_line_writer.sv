// ============================================================================
// pxm_line_writer.sv : source beats to ring line writes
// ============================================================================

module pxm_line_writer (
  input  logic             clk,
  input  logic             reset_n,

  // Control
  input  logic             enable,
  input  logic [10:0]      frame_lines,
  input  logic             bist_active,

  // Source stream
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [59:0]      src_data,
  input  logic             src_sof,
  input  logic             src_eol,

  // Ring write
  output logic             write_valid,
  output logic [2:0]       write_bank,
  output logic [9:0]       write_row,
  output logic [59:0]      write_data,

  // Line handshake
  input  logic             frame_active,
  input  logic [11:0]      release_below,
  input  logic             panel_frame_end,
  output logic [11:0]      lines_complete,
  output logic [7:0][10:0] line_last,
  output logic             source_frame_started,
  output logic             source_ended_early,
  output logic [10:0]      source_frame_lines,

  // Status event
  output logic             source_early_event
);

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  // src_ready comes from a register, because 3.8 ns in and 3.8 ns out leave
  // no room for a path from src_sof to src_ready in one cycle. Beats wait in
  // a two-entry buffer, and the frame rules below act on its head.
  logic [1:0][61:0] buffer_beat;
  logic             buffer_write;
  logic             buffer_read;
  logic [1:0]       buffer_count;
  logic [1:0]       buffer_count_next;
  logic             buffer_push;
  logic             buffer_pop;
  logic             head_valid;
  logic [59:0]      head_data;
  logic             head_sof;
  logic             head_eol;
  logic             head_take;
  logic             ready_q;

  assign buffer_push       = src_valid & ready_q;
  assign buffer_pop        = head_valid & head_take;
  assign buffer_count_next = buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_write <= 1'b0;
      buffer_read  <= 1'b0;
      buffer_count <= 2'd0;
      ready_q      <= 1'b0;
    end else begin
      if (buffer_push) begin
        buffer_write <= ~buffer_write;
      end
      if (buffer_pop) begin
        buffer_read <= ~buffer_read;
      end
      buffer_count <= buffer_count_next;
      ready_q      <= ~bist_active & (buffer_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_beat[buffer_write] <= {src_eol, src_sof, src_data};
    end
  end

  assign src_ready  = ready_q;
  assign head_valid = buffer_count != 2'd0;
  assign head_data  = buffer_beat[buffer_read][59:0];
  assign head_sof   = buffer_beat[buffer_read][60];
  assign head_eol   = buffer_beat[buffer_read][61];

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic        running;
  logic        in_frame;
  logic [10:0] line_index;
  logic [10:0] word_index;
  logic [12:0] release_limit;
  logic        ended_early;

  logic        done_valid;
  logic [2:0]  done_ring;
  logic [10:0] done_last;

  // --------------------------------------------------------------------------
  // Beat acceptance
  // --------------------------------------------------------------------------

  logic line_in_frame;
  logic line_in_window;
  logic ready_in_frame;
  logic ready_idle;

  assign line_in_frame  = line_index < source_frame_lines;
  assign line_in_window = {2'b00, line_index} < release_limit;

  // A src_sof beat inside a source frame waits for the end of the panel frame.
  assign ready_in_frame = ~head_sof & (~line_in_frame | line_in_window);
  assign ready_idle     = ~(head_sof & frame_active);

  assign head_take = running & ~bist_active & (in_frame ? ready_in_frame : ready_idle);

  logic accept;
  logic start;
  logic beat_in_frame;
  logic start_counted;
  logic beat_counted;
  logic beat_written;
  logic line_ends;

  assign accept        = head_valid & head_take;
  assign start         = accept & ~in_frame & head_sof & enable;
  assign beat_in_frame = accept & in_frame;
  assign start_counted = start & (frame_lines != 11'd0);
  assign beat_counted  = start_counted | (beat_in_frame & line_in_frame);
  assign beat_written  = start_counted | (beat_in_frame & line_in_frame & ~word_index[10]);
  assign line_ends     = beat_counted & head_eol;

  // Beat position
  logic [2:0] beat_ring;
  logic [9:0] beat_word;

  assign beat_ring = start ? 3'd0 : line_index[2:0];
  assign beat_word = start ? 10'd0 : word_index[9:0];

  // --------------------------------------------------------------------------
  // Frame and line counters
  // --------------------------------------------------------------------------

  logic early_detect;

  assign early_detect = head_valid & head_sof & in_frame & line_in_frame & ~ended_early;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running            <= 1'b0;
      in_frame           <= 1'b0;
      line_index         <= 11'd0;
      word_index         <= 11'd0;
      source_frame_lines <= 11'd0;
      release_limit      <= 13'd8;
      ended_early        <= 1'b0;
      source_early_event <= 1'b0;
    end else begin
      running            <= 1'b1;
      release_limit      <= {1'b0, release_below} + 13'd8;
      source_early_event <= early_detect;

      if (start) begin
        in_frame           <= 1'b1;
        source_frame_lines <= frame_lines;
      end else if (panel_frame_end) begin
        in_frame <= 1'b0;
      end else if (in_frame & ~enable & ~frame_active) begin
        in_frame <= 1'b0;
      end

      if (start | panel_frame_end) begin
        ended_early <= 1'b0;
      end else if (early_detect) begin
        ended_early <= 1'b1;
      end

      if (start) begin
        line_index <= {10'd0, line_ends};
        word_index <= {10'd0, ~line_ends};
      end else if (beat_in_frame) begin
        if (head_eol) begin
          word_index <= 11'd0;
          if (line_in_frame) begin
            line_index <= line_index + 11'd1;
          end
        end else if (~word_index[10]) begin
          word_index <= word_index + 11'd1;
        end
      end
    end
  end

  assign source_frame_started = in_frame;
  assign source_ended_early   = ended_early;

  // --------------------------------------------------------------------------
  // Ring write
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_written;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_written) begin
      write_bank <= beat_word[2:0] + beat_ring;
      write_row  <= {beat_ring, beat_word[9:3]};
      write_data <= head_data;
    end
  end

  // --------------------------------------------------------------------------
  // Line completion
  // --------------------------------------------------------------------------

  // A line counts in the cycle after its src_eol write is issued to the arbiter.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      done_valid     <= 1'b0;
      done_ring      <= 3'd0;
      done_last      <= 11'd0;
      lines_complete <= 12'd0;
      line_last      <= '0;
    end else begin
      done_valid <= line_ends;
      if (line_ends) begin
        done_ring <= beat_ring;
        done_last <= (~start & word_index[10]) ? 11'd2047 : {beat_word, 1'b1};
      end

      if (start) begin
        lines_complete <= 12'd0;
      end else if (done_valid) begin
        lines_complete <= lines_complete + 12'd1;
      end

      if (done_valid) begin
        line_last[done_ring] <= done_last;
      end
    end
  end

endmodule
