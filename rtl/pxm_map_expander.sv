// ============================================================================
// pxm_map_expander.sv : runs to groups of word requests
// ============================================================================

module pxm_map_expander (
  input  logic             clk,
  input  logic             reset_n,

  // Control
  input  logic             enable,
  input  logic [9:0]       panel_rows_setting,
  input  logic [10:0]      row_groups_setting,

  // Line handshake
  input  logic             source_frame_started,
  input  logic             source_ended_early,
  input  logic [10:0]      source_frame_lines,
  input  logic [11:0]      lines_complete,
  input  logic [7:0][10:0] line_last,
  output logic [11:0]      release_below,
  output logic             panel_frame_end,

  // Fetch control
  output logic             frame_start,
  output logic [9:0]       panel_rows,

  // Run entries
  input  logic             entry_valid,
  output logic             entry_take,
  input  logic [63:0]      entry_descriptor,
  input  logic [10:0]      entry_base,
  input  logic             entry_first,
  input  logic             entry_last,
  input  logic             entry_empty,

  // Group interface
  output logic             group_valid,
  input  logic             group_ready,
  input  logic             queue_space,
  output logic             group_blank,
  output logic [7:0]       request_valid,
  output logic [7:0][2:0]  request_bank,
  output logic [7:0][9:0]  request_row,
  output logic [23:0]      lane_control,

  // Status
  output logic             frame_active,
  output logic [9:0]       current_row
);

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------

  logic        start;
  logic [10:0] groups_total;
  logic [9:0]  rows_final;
  logic        sequence_done;

  // frame_active stays high through the panel_frame_end cycle, so the writer
  // has dropped source_frame_started before another frame can start.
  assign start = ~frame_active & enable & source_frame_started;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_active <= 1'b0;
      frame_start  <= 1'b0;
      panel_rows   <= 10'd1;
      groups_total <= 11'd1;
      rows_final   <= 10'd0;
    end else begin
      frame_start <= start;
      if (start) begin
        frame_active <= 1'b1;
        panel_rows   <= (panel_rows_setting == 10'd0) ? 10'd1 : panel_rows_setting;
        groups_total <= (row_groups_setting == 11'd0) ? 11'd1 : row_groups_setting;
        rows_final   <= (panel_rows_setting == 10'd0) ? 10'd0 : (panel_rows_setting - 10'd1);
      end else if (panel_frame_end) begin
        frame_active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Run stage: line number, triple step, frame base
  // --------------------------------------------------------------------------

  logic        sequencing;
  logic        load;

  logic        run_stage_valid;
  logic [26:0] run_stage_start;
  logic [16:0] run_stage_step;
  logic [18:0] run_stage_step3;
  logic [10:0] run_stage_length;
  logic [1:0]  run_stage_phase;
  logic [3:0]  run_stage_weight;
  logic [11:0] run_stage_line;
  logic        run_stage_offset_blank;
  logic        run_stage_first;
  logic        run_stage_last;

  logic [16:0] entry_step;
  logic [2:0]  entry_offset;
  logic [1:0]  entry_phase;

  assign entry_step   = entry_descriptor[43:27];
  assign entry_offset = entry_descriptor[57:55];
  assign entry_phase  = entry_descriptor[59:58];

  assign entry_take = sequencing & entry_valid & (~run_stage_valid | load);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      run_stage_valid <= 1'b0;
    end else if (frame_start) begin
      run_stage_valid <= 1'b0;
    end else if (entry_take) begin
      run_stage_valid <= 1'b1;
    end else if (load) begin
      run_stage_valid <= 1'b0;
    end
  end

  // An empty row is a single entry of length 0.
  always_ff @(posedge clk) begin
    if (entry_take) begin
      run_stage_start        <= entry_descriptor[26:0];
      run_stage_step         <= entry_step;
      run_stage_step3        <= {2'b00, entry_step} + {1'b0, entry_step, 1'b0};
      run_stage_length       <= entry_empty ? 11'd0 : entry_descriptor[54:44];
      run_stage_phase        <= (entry_phase == 2'd3) ? 2'd0 : entry_phase;
      run_stage_weight       <= entry_descriptor[63:60];
      run_stage_line         <= {1'b0, entry_base} + {9'd0, entry_offset};
      run_stage_offset_blank <= entry_offset == 3'd7;
      run_stage_first        <= entry_first;
      run_stage_last         <= entry_last;
    end
  end

  // Frame base, raised as the first entry of each row enters the run stage
  logic [10:0] frame_base;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_base <= 11'd0;
    end else if (frame_start) begin
      frame_base <= 11'd0;
    end else if (entry_take & entry_first & (entry_base > frame_base)) begin
      frame_base <= entry_base;
    end
  end

  // While an entry waits in the run stage, frame_base is the base of its row.
  logic [12:0] line_distance;
  logic        run_stage_blank;

  assign line_distance   = {1'b0, run_stage_line} - {2'b00, frame_base};
  assign run_stage_blank = run_stage_offset_blank |
                           line_distance[12] |
                           (line_distance[11:0] > 12'd6) |
                           (run_stage_line >= {1'b0, source_frame_lines});

  // --------------------------------------------------------------------------
  // Group sequencer
  // --------------------------------------------------------------------------

  logic        advance;

  logic [9:0]  row_index;
  logic        row_last;
  logic [10:0] groups_left;
  logic        row_entries_done;
  logic        row_first_group;
  logic [10:0] row_frame_base;
  logic        row_full;

  logic        run_active;
  logic [10:0] run_remaining;
  logic        run_final;
  logic [30:0] run_position;
  logic [16:0] run_step;
  logic [18:0] run_step3;
  logic [1:0]  run_phase;
  logic [3:0]  run_weight;
  logic [11:0] run_line;
  logic        run_blank;
  logic        run_last;

  logic        line_ready;
  logic        source_early;

  logic        run_go;
  logic        emit_run;
  logic        emit_pad;
  logic        emit;
  logic        run_end;
  logic        run_ends_row;
  logic        row_done;
  logic        waiting;

  assign sequencing   = frame_active & ~frame_start & ~sequence_done;
  assign run_go       = run_blank | line_ready | source_early;
  assign emit_run     = sequencing & advance & run_active & ~row_full & run_go;
  assign emit_pad     = sequencing & advance & ~run_active & row_entries_done & ~row_full;
  assign emit         = emit_run | emit_pad;

  // A run ends after its last group, or at once when the row is already full.
  assign run_end      = (emit_run & run_final) | (sequencing & run_active & row_full);
  assign run_ends_row = run_end & run_last;
  assign load         = sequencing & run_stage_valid & ~row_entries_done & ~run_ends_row &
                        (~run_active | run_end);
  assign row_done     = sequencing & row_full & row_entries_done & ~run_active;
  assign waiting      = sequencing & run_active & ~row_full & ~run_go;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sequence_done    <= 1'b0;
      row_index        <= 10'd0;
      row_last         <= 1'b0;
      groups_left      <= 11'd0;
      row_full         <= 1'b1;
      row_entries_done <= 1'b0;
      row_first_group  <= 1'b0;
      row_frame_base   <= 11'd0;
      run_active       <= 1'b0;
      run_remaining    <= 11'd0;
      run_final        <= 1'b0;
      run_position     <= 31'd0;
      run_step         <= 17'd0;
      run_step3        <= 19'd0;
      run_phase        <= 2'd0;
      run_weight       <= 4'd0;
      run_line         <= 12'd0;
      run_blank        <= 1'b1;
      run_last         <= 1'b0;
      line_ready       <= 1'b0;
      source_early     <= 1'b0;
    end else begin
      // Both availability terms are sampled at the same edge, one cycle early.
      line_ready   <= lines_complete > (load ? run_stage_line : run_line);
      source_early <= source_ended_early;

      if (frame_start) begin
        sequence_done    <= 1'b0;
        row_index        <= 10'd0;
        row_last         <= rows_final == 10'd0;
        groups_left      <= groups_total;
        row_full         <= 1'b0;
        row_entries_done <= 1'b0;
        row_first_group  <= 1'b1;
        run_active       <= 1'b0;
      end else begin
        if (row_done) begin
          row_index        <= row_index + 10'd1;
          row_last         <= (row_index + 10'd1) == rows_final;
          groups_left      <= groups_total;
          row_full         <= 1'b0;
          row_entries_done <= 1'b0;
          row_first_group  <= 1'b1;
          sequence_done    <= row_last;
        end else begin
          if (emit) begin
            groups_left     <= groups_left - 11'd1;
            row_full        <= groups_left == 11'd1;
            row_first_group <= 1'b0;
          end
          if (run_ends_row | (load & run_stage_last & (run_stage_length == 11'd0))) begin
            row_entries_done <= 1'b1;
          end
        end

        if (load & run_stage_first) begin
          row_frame_base <= frame_base;
        end

        if (load) begin
          run_active    <= run_stage_length != 11'd0;
          run_remaining <= run_stage_length;
          run_final     <= run_stage_length == 11'd1;
          run_position  <= {4'd0, run_stage_start};
          run_step      <= run_stage_step;
          run_step3     <= run_stage_step3;
          run_phase     <= run_stage_phase;
          run_weight    <= run_stage_weight;
          run_line      <= run_stage_line;
          run_blank     <= run_stage_blank;
          run_last      <= run_stage_last;
        end else if (run_end) begin
          run_active <= 1'b0;
        end else if (emit_run) begin
          run_remaining <= run_remaining - 11'd1;
          run_final     <= run_remaining == 11'd2;
          run_position  <= run_position + {12'd0, run_step, 2'b00};
          run_phase     <= (run_phase == 2'd2) ? 2'd0 : (run_phase + 2'd1);
        end
      end
    end
  end

  assign current_row = row_index;

  // --------------------------------------------------------------------------
  // Lane stage: subpixel positions
  // --------------------------------------------------------------------------

  logic        lane_valid;
  logic        lane_blank;
  logic [30:0] lane_position;
  logic [16:0] lane_step;
  logic [18:0] lane_step3;
  logic [1:0]  lane_phase;
  logic [3:0]  lane_weight;
  logic [2:0]  lane_ring;
  logic [10:0] lane_base;
  logic        lane_sof;
  logic        lane_eol;
  logic        lane_end;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
    end else if (frame_start) begin
      lane_valid <= 1'b0;
    end else if (advance) begin
      lane_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      lane_blank    <= emit_pad | run_blank | ~line_ready;
      lane_position <= run_position;
      lane_step     <= run_step;
      lane_step3    <= run_step3;
      lane_phase    <= run_phase;
      lane_weight   <= emit_pad ? 4'd0 : run_weight;
      lane_ring     <= run_line[2:0];
      lane_base     <= row_frame_base;
      lane_sof      <= row_first_group & (row_index == 10'd0);
      lane_eol      <= groups_left == 11'd1;
      lane_end      <= (groups_left == 11'd1) & row_last;
    end
  end

  logic [3:0][14:0] lane_pixel;
  logic [3:0][30:0] lane_sum;

  assign lane_sum[0] = lane_position;
  assign lane_sum[1] = lane_position + {14'd0, lane_step};
  assign lane_sum[2] = lane_position + {13'd0, lane_step, 1'b0};
  assign lane_sum[3] = lane_position + {12'd0, lane_step3};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_pixel[k] = lane_sum[k][30:16];
    end
  end

  // --------------------------------------------------------------------------
  // Clamp stage: sample pixels within the line
  // --------------------------------------------------------------------------

  logic             clamp_valid;
  logic             clamp_blank;
  logic [3:0][14:0] clamp_pixel;
  logic [10:0]      clamp_line_last;
  logic [1:0]       clamp_phase;
  logic [3:0]       clamp_weight;
  logic [2:0]       clamp_ring;
  logic [10:0]      clamp_base;
  logic             clamp_sof;
  logic             clamp_eol;
  logic             clamp_end;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clamp_valid <= 1'b0;
    end else if (frame_start) begin
      clamp_valid <= 1'b0;
    end else if (advance) begin
      clamp_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      clamp_blank     <= lane_blank;
      clamp_pixel     <= lane_pixel;
      clamp_line_last <= line_last[lane_ring];
      clamp_phase     <= lane_phase;
      clamp_weight    <= lane_weight;
      clamp_ring      <= lane_ring;
      clamp_base      <= lane_base;
      clamp_sof       <= lane_sof;
      clamp_eol       <= lane_eol;
      clamp_end       <= lane_end;
    end
  end

  logic [3:0]       clamp_beyond;
  logic [3:0][10:0] clamp_a;
  logic [3:0][10:0] clamp_b;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      clamp_beyond[k] = clamp_pixel[k] >= {4'd0, clamp_line_last};
      clamp_a[k]      = clamp_beyond[k] ? clamp_line_last : clamp_pixel[k][10:0];
      clamp_b[k]      = clamp_beyond[k] ? clamp_line_last : (clamp_pixel[k][10:0] + 11'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Address stage: words, banks and rows
  // --------------------------------------------------------------------------

  logic             address_valid;
  logic             address_blank;
  logic [3:0][10:0] address_a;
  logic [3:0][10:0] address_b;
  logic [1:0]       address_phase;
  logic [3:0]       address_weight;
  logic [2:0]       address_ring;
  logic [10:0]      address_base;
  logic             address_sof;
  logic             address_eol;
  logic             address_end;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
    end else if (frame_start) begin
      address_valid <= 1'b0;
    end else if (advance) begin
      address_valid <= clamp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      address_blank  <= clamp_blank;
      address_a      <= clamp_a;
      address_b      <= clamp_b;
      address_phase  <= clamp_phase;
      address_weight <= clamp_weight;
      address_ring   <= clamp_ring;
      address_base   <= clamp_base;
      address_sof    <= clamp_sof;
      address_eol    <= clamp_eol;
      address_end    <= clamp_end;
    end
  end

  logic [7:0][2:0] new_bank;
  logic [7:0][9:0] new_row;
  logic [23:0]     new_control;
  logic [3:0][1:0] lane_component;

  // Component of lane k is (phase + k) mod 3.
  always_comb begin
    lane_component[0] = address_phase;
    lane_component[1] = (address_phase == 2'd2) ? 2'd0 : (address_phase + 2'd1);
    lane_component[2] = (address_phase == 2'd0) ? 2'd2 : (address_phase - 2'd1);
    lane_component[3] = address_phase;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      new_bank[2*k]           = address_a[k][3:1] + address_ring;
      new_row[2*k]            = {address_ring, address_a[k][10:4]};
      new_bank[2*k+1]         = address_b[k][3:1] + address_ring;
      new_row[2*k+1]          = {address_ring, address_b[k][10:4]};
      new_control[4*k]        = address_a[k][0];
      new_control[4*k+1]      = address_b[k][0];
      new_control[4*k+3 -: 2] = lane_component[k];
    end
    new_control[19:16] = address_weight;
    new_control[20]    = address_blank;
    new_control[21]    = address_sof;
    new_control[22]    = address_eol;
    new_control[23]    = address_end;
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  // Two slots, so the pipeline stalls on the registered fill level and the
  // late group_ready only moves the read pointer.
  logic [1:0][7:0][2:0] slot_bank;
  logic [1:0][7:0][9:0] slot_row;
  logic [1:0][23:0]     slot_control;
  logic [1:0][10:0]     slot_base;
  logic                 slot_write;
  logic                 slot_read;
  logic [1:0]           slot_fill;
  logic                 push;
  logic                 transfer;

  assign advance  = slot_fill != 2'd2;
  assign push     = advance & address_valid;
  assign transfer = group_valid & group_ready & queue_space;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_write <= 1'b0;
      slot_read  <= 1'b0;
      slot_fill  <= 2'd0;
    end else if (frame_start) begin
      slot_write <= 1'b0;
      slot_read  <= 1'b0;
      slot_fill  <= 2'd0;
    end else begin
      if (push) begin
        slot_write <= ~slot_write;
      end
      if (transfer) begin
        slot_read <= ~slot_read;
      end
      slot_fill <= slot_fill + {1'b0, push} - {1'b0, transfer};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot_bank[slot_write]    <= new_bank;
      slot_row[slot_write]     <= new_row;
      slot_control[slot_write] <= new_control;
      slot_base[slot_write]    <= address_base;
    end
  end

  assign group_valid   = slot_fill != 2'd0;
  assign lane_control  = slot_control[slot_read];
  assign group_blank   = lane_control[20];
  assign request_valid = {8{group_valid & ~group_blank}};
  assign request_bank  = slot_bank[slot_read];
  assign request_row   = slot_row[slot_read];

  // --------------------------------------------------------------------------
  // Release and frame end
  // --------------------------------------------------------------------------

  // A row that waits for a line above the writer's window releases its frame
  // base once every earlier group has been handed over and granted.
  logic pipeline_empty;

  assign pipeline_empty = ~lane_valid & ~clamp_valid & ~address_valid & ~group_valid;

  // The frame ends once every read of its last group has been granted, so
  // the next frame's writes can never overtake one of them at a bank.
  logic frame_end_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_end_pending <= 1'b0;
      panel_frame_end   <= 1'b0;
    end else begin
      panel_frame_end <= frame_end_pending & group_ready;
      if (transfer & lane_control[23]) begin
        frame_end_pending <= 1'b1;
      end else if (group_ready) begin
        frame_end_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_below   <= 12'd0;
    end else begin
      if (frame_start) begin
        release_below <= 12'd0;
      end else if (transfer) begin
        release_below <= {1'b0, slot_base[slot_read]};
      end else if (waiting & pipeline_empty & group_ready) begin
        release_below <= {1'b0, row_frame_base};
      end
    end
  end


endmodule
