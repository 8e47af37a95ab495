// ============================================================================
// pxm_desc_fetch.sv : row table and descriptor reads, table access
// ============================================================================

module pxm_desc_fetch (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             hold_n,

  // Frame
  input  logic             frame_start,
  input  logic [9:0]       panel_rows,

  // Run entries
  output logic             entry_valid,
  input  logic             entry_take,
  output logic [63:0]      entry_descriptor,
  output logic [10:0]      entry_base,
  output logic             entry_first,
  output logic             entry_last,
  output logic             entry_empty,

  // Table access from the crossing
  input  logic             table_request,
  input  logic             table_write,
  input  logic             table_select,
  input  logic [11:0]      table_index,
  input  logic [63:0]      table_wdata,
  output logic             table_done,
  output logic [63:0]      table_rdata,

  // Table macros: 0 row table, 1 to 3 descriptors 0 to 2
  output logic [3:0][9:0]  mem_address,
  output logic [3:0]       mem_enable,
  output logic [3:0]       mem_write,
  output logic [3:0]       mem_read,
  output logic [63:0]      mem_write_data,
  input  logic [3:0][63:0] mem_read_data
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Table access
  // --------------------------------------------------------------------------

  logic       access_busy;
  logic       access_served;
  logic [2:0] access_stage;
  logic [1:0] access_macro;
  logic       access_start;
  logic [1:0] access_target;
  logic       access_valid;
  logic [3:0] access_hit;

  assign access_start  = table_request & ~access_busy & ~access_served;
  assign access_target = table_select ? (table_index[11:10] + 2'd1) : 2'd0;

  // Descriptor indices 3072 and above name no macro and complete without access.
  assign access_valid  = ~table_select | (table_index[11:10] != 2'd3);

  always_comb begin
    access_hit = 4'b0000;
    access_hit[access_target] = access_start & access_valid;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      access_busy   <= 1'b0;
      access_served <= 1'b0;
      access_stage  <= 3'd0;
      access_macro  <= 2'd0;
      table_done    <= 1'b0;
    end else begin
      access_stage <= {access_stage[1:0], access_start & ~table_write & access_valid};
      table_done   <= 1'b0;

      if (access_start) begin
        access_macro <= access_target;
      end

      if (access_start & (table_write | ~access_valid)) begin
        table_done    <= 1'b1;
        access_served <= 1'b1;
      end else if (access_start) begin
        access_busy <= 1'b1;
      end else if (access_stage[2]) begin
        table_done    <= 1'b1;
        access_served <= 1'b1;
        access_busy   <= 1'b0;
      end else if (~table_request) begin
        access_served <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_start & ~access_valid) begin
      table_rdata <= 64'd0;
    end else if (access_stage[2]) begin
      table_rdata <= mem_read_data[access_macro];
    end
  end

  // --------------------------------------------------------------------------
  // Fetch sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_ROW,
    FETCH_ROW_WAIT,
    FETCH_DESCRIPTORS
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [9:0]   row;
  logic [9:0]   row_final;
  logic [12:0]  desc_index;
  logic [11:0]  desc_left;
  logic         desc_first;
  logic [10:0]  row_base;
  logic [2:0]   row_stage;
  logic [2:0]   reserved;

  logic         credit;
  logic         row_issue;
  logic         desc_blank;
  logic [1:0]   desc_macro;
  logic         desc_empty;
  logic         desc_issue;
  logic         desc_read;
  logic         row_finished;

  assign credit     = reserved < 3'(DEPTH);
  assign row_issue  = (fetch_state == FETCH_ROW) & ~access_hit[0];

  assign desc_blank = desc_index[12] | (desc_index[11:10] == 2'd3);
  assign desc_macro = desc_index[11:10];
  assign desc_empty = desc_first & (desc_left == 12'd0);

  // A table access takes its macro first; the descriptor read retries next cycle.
  assign desc_issue = (fetch_state == FETCH_DESCRIPTORS) & credit &
                      (desc_empty | desc_blank | ~access_hit[desc_macro + 2'd1]);
  assign desc_read  = desc_issue & ~desc_empty & ~desc_blank;

  assign row_finished = desc_issue & (desc_empty | (desc_left == 12'd1));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_state <= FETCH_IDLE;
      row         <= 10'd0;
      row_final   <= 10'd0;
      desc_index  <= 13'd0;
      desc_left   <= 12'd0;
      desc_first  <= 1'b0;
      row_base    <= 11'd0;
      row_stage   <= 3'd0;
    end else begin
      row_stage <= {row_stage[1:0], row_issue};

      if (frame_start) begin
        fetch_state <= FETCH_ROW;
        row         <= 10'd0;
        row_final   <= panel_rows - 10'd1;
        row_stage   <= 3'd0;
      end else begin
        case (fetch_state)
          FETCH_ROW: begin
            if (row_issue) begin
              fetch_state <= FETCH_ROW_WAIT;
            end
          end
          FETCH_ROW_WAIT: begin
            if (row_stage[2]) begin
              fetch_state <= FETCH_DESCRIPTORS;
              desc_index  <= {1'b0, mem_read_data[0][11:0]};
              desc_left   <= mem_read_data[0][23:12];
              row_base    <= mem_read_data[0][34:24];
              desc_first  <= 1'b1;
            end
          end
          FETCH_DESCRIPTORS: begin
            if (desc_issue) begin
              desc_index <= desc_index + 13'd1;
              desc_left  <= desc_left - 12'd1;
              desc_first <= 1'b0;
            end
            if (row_finished) begin
              row <= row + 10'd1;
              if (row == row_final) begin
                fetch_state <= FETCH_IDLE;
              end else begin
                fetch_state <= FETCH_ROW;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro address, enable and write data registers
  // --------------------------------------------------------------------------

  // No reset here: a core reset must not disturb a decided write, and hold_n
  // closes the enables from the second edge of the reset.
  logic [3:0] fetch_hit;

  always_comb begin
    fetch_hit    = 4'b0000;
    fetch_hit[0] = row_issue;
    if (desc_read) begin
      fetch_hit[desc_macro + 2'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      mem_enable[m] <= (access_hit[m] | fetch_hit[m]) & hold_n;
      mem_write[m]  <= access_hit[m] & table_write & hold_n;
      mem_read[m]   <= ((access_hit[m] & ~table_write) | (~access_hit[m] & fetch_hit[m])) & hold_n;
      if (access_hit[m]) begin
        mem_address[m] <= table_index[9:0];
      end else if (fetch_hit[m]) begin
        mem_address[m] <= (m == 0) ? row : desc_index[9:0];
      end
    end
    if (access_start & table_write) begin
      mem_write_data <= table_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------

  logic [2:0]       tag_valid;
  logic [2:0]       tag_zero;
  logic [2:0][1:0]  tag_macro;
  logic [2:0]       tag_first;
  logic [2:0]       tag_last;
  logic [2:0]       tag_empty;
  logic [2:0][10:0] tag_base;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_valid <= 3'd0;
    end else if (frame_start) begin
      tag_valid <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], desc_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_zero[0]  <= desc_empty | desc_blank;
    tag_macro[0] <= desc_macro;
    tag_first[0] <= desc_first;
    tag_last[0]  <= desc_empty | (desc_left == 12'd1);
    tag_empty[0] <= desc_empty;
    tag_base[0]  <= row_base;
    for (int s = 1; s < 3; s++) begin
      tag_zero[s]  <= tag_zero[s-1];
      tag_macro[s] <= tag_macro[s-1];
      tag_first[s] <= tag_first[s-1];
      tag_last[s]  <= tag_last[s-1];
      tag_empty[s] <= tag_empty[s-1];
      tag_base[s]  <= tag_base[s-1];
    end
  end

  // --------------------------------------------------------------------------
  // Run entry FIFO
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][63:0] fifo_descriptor;
  logic [DEPTH-1:0][10:0] fifo_base;
  logic [DEPTH-1:0]       fifo_first;
  logic [DEPTH-1:0]       fifo_last;
  logic [DEPTH-1:0]       fifo_empty;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             fill;
  logic                   push;
  logic                   pop;
  logic [63:0]            push_descriptor;

  assign push = tag_valid[2];
  assign pop  = entry_take & entry_valid;

  assign push_descriptor = tag_zero[2] ? 64'd0 : mem_read_data[tag_macro[2] + 2'd1];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fill          <= 3'd0;
      reserved      <= 3'd0;
    end else if (frame_start) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fill          <= 3'd0;
      reserved      <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill     <= fill + {2'b00, push} - {2'b00, pop};
      reserved <= reserved + {2'b00, desc_issue} - {2'b00, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_descriptor[write_pointer] <= push_descriptor;
      fifo_base[write_pointer]       <= tag_base[2];
      fifo_first[write_pointer]      <= tag_first[2];
      fifo_last[write_pointer]       <= tag_last[2];
      fifo_empty[write_pointer]      <= tag_empty[2];
    end
  end

  assign entry_valid      = fill != 3'd0;
  assign entry_descriptor = fifo_descriptor[read_pointer];
  assign entry_base       = fifo_base[read_pointer];
  assign entry_first      = fifo_first[read_pointer];
  assign entry_last       = fifo_last[read_pointer];
  assign entry_empty      = fifo_empty[read_pointer];

  logic unused_bits;
  assign unused_bits = ^{mem_read_data[0][63:35]};

endmodule
