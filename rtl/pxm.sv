// ============================================================================
// pxm.sv : freeform-panel subpixel mapper top level
// ============================================================================

module pxm #(
  parameter  int REORDER_DEPTH = 12,
  localparam int SLOT_BITS     = $clog2(REORDER_DEPTH)
) (
  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // Source stream
  input  logic        src_valid,
  output logic        src_ready,
  input  logic [59:0] src_data,
  input  logic        src_sof,
  input  logic        src_eol,

  // Panel stream
  output logic        pnl_valid,
  input  logic        pnl_ready,
  output logic [39:0] pnl_data,
  output logic        pnl_sof,
  output logic        pnl_eol,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic hold_n;
  logic reset_n;

  pxm_reset_sync u_reset_sync (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .hold_n     (hold_n),
    .reset_n    (reset_n)
  );

  // Scan chains are stitched in the physical flow.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_chain_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_chain_in = scan_in;
  assign scan_out      = 8'h00;

  // --------------------------------------------------------------------------
  // Registers and crossing
  // --------------------------------------------------------------------------

  logic        enable;
  logic [10:0] row_groups;
  logic [9:0]  panel_rows_setting;
  logic [10:0] frame_lines;
  logic        frame_active;
  logic [9:0]  current_row;
  logic        frame_done;
  logic        source_early_event;
  logic        bist_active;
  logic        bist_select_next;

  logic        table_request;
  logic        table_write;
  logic        table_select;
  logic [11:0] table_index;
  logic [63:0] table_wdata;
  logic        table_done;
  logic [63:0] table_rdata;

  pxm_ahb_regs u_regs (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .core_clk      (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .row_groups    (row_groups),
    .panel_rows    (panel_rows_setting),
    .frame_lines   (frame_lines),
    .frame_active  (frame_active),
    .bist_active   (bist_active),
    .current_row   (current_row),
    .frame_done    (frame_done),
    .source_early  (source_early_event),
    .table_request (table_request),
    .table_write   (table_write),
    .table_select  (table_select),
    .table_index   (table_index),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata)
  );

  // --------------------------------------------------------------------------
  // Line writer
  // --------------------------------------------------------------------------

  logic             write_valid;
  logic [2:0]       write_bank;
  logic [9:0]       write_row;
  logic [59:0]      write_data;

  logic [11:0]      release_below;
  logic             panel_frame_end;
  logic [11:0]      lines_complete;
  logic [7:0][10:0] line_last;
  logic             source_frame_started;
  logic             source_ended_early;
  logic [10:0]      source_frame_lines;

  pxm_line_writer u_writer (
    .clk                  (core_clk),
    .reset_n              (reset_n),
    .enable               (enable),
    .frame_lines          (frame_lines),
    .bist_active          (bist_active),
    .src_valid            (src_valid),
    .src_ready            (src_ready),
    .src_data             (src_data),
    .src_sof              (src_sof),
    .src_eol              (src_eol),
    .write_valid          (write_valid),
    .write_bank           (write_bank),
    .write_row            (write_row),
    .write_data           (write_data),
    .frame_active         (frame_active),
    .release_below        (release_below),
    .panel_frame_end      (panel_frame_end),
    .lines_complete       (lines_complete),
    .line_last            (line_last),
    .source_frame_started (source_frame_started),
    .source_ended_early   (source_ended_early),
    .source_frame_lines   (source_frame_lines),
    .source_early_event   (source_early_event)
  );

  // --------------------------------------------------------------------------
  // Descriptor fetch
  // --------------------------------------------------------------------------

  logic             frame_start;
  logic [9:0]       panel_rows;

  logic             entry_valid;
  logic             entry_take;
  logic [63:0]      entry_descriptor;
  logic [10:0]      entry_base;
  logic             entry_first;
  logic             entry_last;
  logic             entry_empty;

  logic [3:0][9:0]  table_addr;
  logic [3:0]       table_men;
  logic [3:0]       table_wen;
  logic [3:0]       table_ren;
  logic [63:0]      table_din;
  logic [3:0][63:0] table_capture;

  pxm_desc_fetch u_fetch (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .hold_n           (hold_n),
    .frame_start      (frame_start),
    .panel_rows       (panel_rows),
    .entry_valid      (entry_valid),
    .entry_take       (entry_take),
    .entry_descriptor (entry_descriptor),
    .entry_base       (entry_base),
    .entry_first      (entry_first),
    .entry_last       (entry_last),
    .entry_empty      (entry_empty),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .table_done       (table_done),
    .table_rdata      (table_rdata),
    .mem_address      (table_addr),
    .mem_enable       (table_men),
    .mem_write        (table_wen),
    .mem_read         (table_ren),
    .mem_write_data   (table_din),
    .mem_read_data    (table_capture)
  );

  // --------------------------------------------------------------------------
  // Map expander
  // --------------------------------------------------------------------------

  logic             group_valid;
  logic             group_ready;
  logic             queue_space;
  logic             group_blank;
  logic [7:0]       request_valid;
  logic [7:0][2:0]  request_bank;
  logic [7:0][9:0]  request_row;
  logic [23:0]      lane_control;

  pxm_map_expander u_expander (
    .clk                  (core_clk),
    .reset_n              (reset_n),
    .enable               (enable),
    .panel_rows_setting   (panel_rows_setting),
    .row_groups_setting   (row_groups),
    .source_frame_started (source_frame_started),
    .source_ended_early   (source_ended_early),
    .source_frame_lines   (source_frame_lines),
    .lines_complete       (lines_complete),
    .line_last            (line_last),
    .release_below        (release_below),
    .panel_frame_end      (panel_frame_end),
    .frame_start          (frame_start),
    .panel_rows           (panel_rows),
    .entry_valid          (entry_valid),
    .entry_take           (entry_take),
    .entry_descriptor     (entry_descriptor),
    .entry_base           (entry_base),
    .entry_first          (entry_first),
    .entry_last           (entry_last),
    .entry_empty          (entry_empty),
    .group_valid          (group_valid),
    .group_ready          (group_ready),
    .queue_space          (queue_space),
    .group_blank          (group_blank),
    .request_valid        (request_valid),
    .request_bank         (request_bank),
    .request_row          (request_row),
    .lane_control         (lane_control),
    .frame_active         (frame_active),
    .current_row          (current_row)
  );

  // --------------------------------------------------------------------------
  // Gather arbiter
  // --------------------------------------------------------------------------

  logic [SLOT_BITS-1:0]      queue_slot;
  logic [7:0]                ring_men;
  logic [7:0]                ring_wen;
  logic [7:0]                ring_ren;
  logic [7:0][9:0]           ring_addr;
  logic [59:0]               ring_din;
  logic [7:0]                tag_valid;
  logic [7:0][2:0]           tag_bank;
  logic [7:0][SLOT_BITS-1:0] tag_slot;

  pxm_gather_arbiter #(
    .SLOT_BITS (SLOT_BITS)
  ) u_arbiter (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .test_enable   (scan_en),
    .group_valid   (group_valid),
    .group_ready   (group_ready),
    .queue_space   (queue_space),
    .group_blank   (group_blank),
    .request_valid (request_valid),
    .request_bank  (request_bank),
    .request_row   (request_row),
    .queue_slot    (queue_slot),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_row     (write_row),
    .write_data    (write_data),
    .bank_men      (ring_men),
    .bank_wen      (ring_wen),
    .bank_ren      (ring_ren),
    .bank_addr     (ring_addr),
    .bank_din      (ring_din),
    .tag_valid     (tag_valid),
    .tag_bank      (tag_bank),
    .tag_slot      (tag_slot)
  );

  // --------------------------------------------------------------------------
  // Memory test
  // --------------------------------------------------------------------------

  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [9:0]       bist_addr;
  logic [63:0]      bist_din;
  logic [7:0][59:0] ring_capture;

  pxm_mbist u_mbist (
    .core_clk      (core_clk),
    .reset_n       (reset_n),
    .hold_n        (hold_n),
    .enable        (enable),
    .frame_active  (frame_active),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_active   (bist_active),
    .bist_select_next (bist_select_next),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .ring_capture  (ring_capture),
    .table_capture (table_capture)
  );

  // --------------------------------------------------------------------------
  // Ring banks
  // --------------------------------------------------------------------------

  pxm_bank #(
    .WIDTH (60)
  ) u_bank_ring0 (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .hold_n      (hold_n),
    .test_enable (scan_en),
    .men         (ring_men[0]),
    .wen         (ring_wen[0]),
    .ren         (ring_ren[0]),
    .addr        (ring_addr[0]),
    .din         (ring_din),
    .bist_select_next (bist_select_next),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din[59:0]),
    .dout        (ring_capture[0])
  );

  pxm_bank #(
    .WIDTH (60)
  ) u_bank_ring1 (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .hold_n      (hold_n),
    .test_enable (scan_en),
    .men         (ring_men[1]),
    .wen         (ring_wen[1]),
    .ren         (ring_ren[1]),
    .addr        (ring_addr[1]),
    .din         (ring_din),
    .bist_select_next (bist_select_next),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din[59:0]),
    .dout        (ring_capture[1])
  );

  pxm_bank #(
    .WIDTH (60)
  ) u_bank_ring2 (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .hold_n      (hold_n),
    .test_enable (scan_en),
    .men         (ring_men[2]),
    .wen         (ring_wen[2]),
    .ren         (ring_ren[2]),
    .addr        (ring_addr[2]),
    .din         (ring_din),
    .bist_select_next (bist_select_next),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din[59:0]),
    .dout        (ring_capture[2])
  );

  pxm_bank #(
    .WIDTH (60)
  ) u_bank_ring3 (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .hold_n      (hold_n),
    .test_enable (scan_en),
    .men         (ring_men[3]),
    .wen         (ring_wen[3]),
    .ren         (ring_ren[3]),
    .addr        (ring_addr[3]),
    .din         (ring_din),
    .bist_select_next (bist_select_next),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din[59:0]),
    .dout        (ring_capture[3])
  );

  pxm_bank #(
    .WIDTH (60)
  ) u_bank_ring4 (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .hold_n      (hold_n),
    .test_enable (scan_en),
    .men         (ring_men[4]),
    .wen         (ring_wen[4]),
    .ren         (ring_ren[4]),
    .addr        (ring_addr[4]),
    .din         (ring_din),
    .bist_select_next (bist_select_next),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din[59:0]),
    .dout        (ring_capture[4])
  );

  pxm_bank #(
    .WIDTH (60)
  ) u_bank_ring5 (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .hold_n      (hold_n),
    .test_enable (scan_en),
    .men         (ring_men[5]),
    .wen         (ring_wen[5]),
    .ren         (ring_ren[5]),
    .addr        (ring_addr[5]),
    .din         (ring_din),
    .bist_select_next (bist_select_next),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din[59:0]),
    .dout        (ring_capture[5])
  );

  pxm_bank #(
    .WIDTH (60)
  ) u_bank_ring6 (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .hold_n      (hold_n),
    .test_enable (scan_en),
    .men         (ring_men[6]),
    .wen         (ring_wen[6]),
    .ren         (ring_ren[6]),
    .addr        (ring_addr[6]),
    .din         (ring_din),
    .bist_select_next (bist_select_next),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din[59:0]),
    .dout        (ring_capture[6])
  );

  pxm_bank #(
    .WIDTH (60)
  ) u_bank_ring7 (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .hold_n      (hold_n),
    .test_enable (scan_en),
    .men         (ring_men[7]),
    .wen         (ring_wen[7]),
    .ren         (ring_ren[7]),
    .addr        (ring_addr[7]),
    .din         (ring_din),
    .bist_select_next (bist_select_next),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din[59:0]),
    .dout        (ring_capture[7])
  );

  // --------------------------------------------------------------------------
  // Table macros
  // --------------------------------------------------------------------------

  pxm_bank #(
    .WIDTH (64)
  ) u_table_row (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .hold_n      (hold_n),
    .test_enable (scan_en),
    .men         (table_men[0]),
    .wen         (table_wen[0]),
    .ren         (table_ren[0]),
    .addr        (table_addr[0]),
    .din         (table_din),
    .bist_select_next (bist_select_next),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .dout        (table_capture[0])
  );

  pxm_bank #(
    .WIDTH (64)
  ) u_table_desc0 (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .hold_n      (hold_n),
    .test_enable (scan_en),
    .men         (table_men[1]),
    .wen         (table_wen[1]),
    .ren         (table_ren[1]),
    .addr        (table_addr[1]),
    .din         (table_din),
    .bist_select_next (bist_select_next),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .dout        (table_capture[1])
  );

  pxm_bank #(
    .WIDTH (64)
  ) u_table_desc1 (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .hold_n      (hold_n),
    .test_enable (scan_en),
    .men         (table_men[2]),
    .wen         (table_wen[2]),
    .ren         (table_ren[2]),
    .addr        (table_addr[2]),
    .din         (table_din),
    .bist_select_next (bist_select_next),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .dout        (table_capture[2])
  );

  pxm_bank #(
    .WIDTH (64)
  ) u_table_desc2 (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .hold_n      (hold_n),
    .test_enable (scan_en),
    .men         (table_men[3]),
    .wen         (table_wen[3]),
    .ren         (table_ren[3]),
    .addr        (table_addr[3]),
    .din         (table_din),
    .bist_select_next (bist_select_next),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .dout        (table_capture[3])
  );

  // --------------------------------------------------------------------------
  // Return crossbar
  // --------------------------------------------------------------------------

  logic [7:0]                land_valid;
  logic [7:0][SLOT_BITS-1:0] land_slot;
  logic [7:0][59:0]          land_data;

  pxm_return_xbar #(
    .SLOT_BITS (SLOT_BITS)
  ) u_xbar (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .tag_valid   (tag_valid),
    .tag_bank    (tag_bank),
    .tag_slot    (tag_slot),
    .bank_data   (ring_capture),
    .land_valid  (land_valid),
    .land_slot   (land_slot),
    .land_data   (land_data)
  );

  // --------------------------------------------------------------------------
  // Reorder queue
  // --------------------------------------------------------------------------

  logic             head_valid;
  logic [7:0][59:0] head_words;
  logic [23:0]      head_control;
  logic             head_take;

  pxm_reorder_queue #(
    .REORDER_DEPTH (REORDER_DEPTH)
  ) u_queue (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .test_enable  (scan_en),
    .group_valid  (group_valid),
    .group_ready  (group_ready),
    .group_blank  (group_blank),
    .lane_control (lane_control),
    .queue_space  (queue_space),
    .queue_slot   (queue_slot),
    .land_valid   (land_valid),
    .land_slot    (land_slot),
    .land_data    (land_data),
    .head_valid   (head_valid),
    .head_words   (head_words),
    .head_control (head_control),
    .head_take    (head_take)
  );

  // --------------------------------------------------------------------------
  // Blend
  // --------------------------------------------------------------------------

  pxm_blend u_blend (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .test_enable  (scan_en),
    .head_valid   (head_valid),
    .head_words   (head_words),
    .head_control (head_control),
    .head_take    (head_take),
    .pnl_valid    (pnl_valid),
    .pnl_ready    (pnl_ready),
    .pnl_data     (pnl_data),
    .pnl_sof      (pnl_sof),
    .pnl_eol      (pnl_eol),
    .frame_done   (frame_done)
  );

endmodule
