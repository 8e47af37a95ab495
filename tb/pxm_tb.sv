// ============================================================================
// pxm_tb.sv : self-checking top-level testbench of pxm
// ============================================================================

module pxm_tb;

  // ==========================================================================
  // Register map and constants
  // ==========================================================================
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CTRL        = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h0008;
  localparam logic [15:0] ADDR_ROW_GROUPS  = 16'h000C;
  localparam logic [15:0] ADDR_PANEL_ROWS  = 16'h0010;
  localparam logic [15:0] ADDR_FRAME_LINES = 16'h0014;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h0018;
  localparam logic [15:0] ADDR_IRQ_ENABLE  = 16'h001C;
  localparam logic [15:0] ROW_TABLE_BASE   = 16'h2000;
  localparam logic [15:0] DESC_TABLE_BASE  = 16'h8000;

  localparam logic [31:0] ID_VALUE         = 32'h5058_4D01;
  localparam int          ROW_ENTRIES      = 1024;
  localparam int          DESCRIPTORS      = 3072;
  localparam int          MAX_RUNS         = 2048;
  localparam int          RESULT_SLOTS     = 8192;
  localparam int          ERROR_LIMIT      = 25;
  localparam int          ONE_TO_ONE_STEP  = 21845;
  localparam int          WIDE_FIRST       = 2040;
  localparam int          WIDE_LAST        = 2200;
  localparam int          TURNAROUND_ROWS  = 10;
  localparam int          BOUNDARY_FRAMES  = 3;
  localparam int          PIPELINE_CYCLES  = 16;

  localparam logic [1:0]  HTRANS_IDLE      = 2'b00;
  localparam logic [1:0]  HTRANS_BUSY      = 2'b01;
  localparam logic [1:0]  HTRANS_NONSEQ    = 2'b10;

  localparam int          RESP_OKAY        = 0;
  localparam int          RESP_ERROR       = 1;
  localparam int          RESP_DROPPED     = 2;

  localparam int          KIND_BAD         = 0;
  localparam int          KIND_STAGING     = 1;
  localparam int          KIND_CORE        = 2;

  localparam real         NEVER            = 1.0e15;

  localparam string       REFERENCE_DIR    = "tests/cases/reference_layout";

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct {
    longint start;
    longint step;
    int     length;
    int     offset;
    int     phase;
    int     weight;
  } run_t;

  typedef struct {
    int          id;
    bit          write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          sel;
    logic [31:0] wdata;
  } ahb_request_t;

  // Expected panel frame, opened when its src_sof beat is accepted
  class frame_record;
    int          id;
    int          rows;
    int          groups;
    int          lines;
    int          complete_lines;
    bit          early;
    bit          reference;
    logic [63:0] row_snap [ROW_ENTRIES];
    logic [63:0] desc_snap [DESCRIPTORS];
    int          line_len [2048];
  endclass

  // One finished panel row
  typedef struct {
    int          frame;
    int          row;
    longint      cycle;
    logic [47:0] signature;
  } row_log_t;

  // One source frame as the compositor sends it
  class source_frame;
    bit sof;
    int line_beats [$];
    int tail_beats;
  endclass

  // ==========================================================================
  // Clocks, resets and design inputs
  // ==========================================================================
  real         core_period;
  real         fabric_period;
  real         fabric_phase;
  real         core_min_reset_ns;

  logic        core_clk;
  logic        fabric_clk;
  logic        core_rst_n;
  logic        fabric_rst_n;

  logic        src_valid;
  logic [59:0] src_data;
  logic        src_sof;
  logic        src_eol;
  logic        pnl_ready;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic        bist_start;

  wire         src_ready;
  wire         pnl_valid;
  wire  [39:0] pnl_data;
  wire         pnl_sof;
  wire         pnl_eol;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire  [7:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;

  // Single slave on the bus, so its own HREADYOUT is the bus ready
  wire         ahb_hready = ahb_hreadyout;

  pxm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_data      (src_data),
    .src_sof       (src_sof),
    .src_eol       (src_eol),
    .pnl_valid     (pnl_valid),
    .pnl_ready     (pnl_ready),
    .pnl_data      (pnl_data),
    .pnl_sof       (pnl_sof),
    .pnl_eol       (pnl_eol),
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string       test_name;
  int          seed;
  int          error_count;
  bit          bench_live;
  longint      core_cycle;
  longint      fabric_cycle;
  real         watchdog_ns;

  // Random streams of the test sequence, the core-side drivers and the bus master
  longint unsigned test_rng;
  longint unsigned core_rng;
  longint unsigned fabric_rng;

  // Shadows of the tables and registers as the bench has written them
  logic [63:0] row_now [ROW_ENTRIES];
  logic [63:0] desc_now [DESCRIPTORS];
  logic [31:0] staging_now;
  bit          enable_shadow;
  int          row_groups_shadow;
  int          panel_rows_shadow;
  int          frame_lines_shadow;
  bit          enable_write_pending;
  bit          geometry_write_pending;

  // Core reset tracking
  bit          core_reset_seen;
  int          core_reset_edges;
  int          core_rise_edges;
  real         core_fall_time;
  real         core_rise_time;
  real         core_edge3_time;
  real         core_leave_time;
  real         core_leave_seen_time;
  int          core_leave_fabric_edges;
  int          core_resets_done;
  real         fabric_fall_time;
  real         fabric_release_time;
  real         last_fabric_posedge;
  real         fabric_edge_period;

  // Source driver
  source_frame src_queue [$];
  source_frame src_cur;
  int          src_line;
  int          src_beat;
  int          src_valid_pct;
  int          accepted_line;
  int          accepted_beat;
  frame_record source_record;
  longint      beats_accepted;

  // Panel side
  int          pnl_ready_pct;
  int          pnl_hold_left;
  bit          prev_pnl_valid;
  bit          prev_pnl_ready;
  logic [39:0] prev_pnl_data;
  bit          prev_pnl_sof;
  bit          prev_pnl_eol;
  bit          prev_pnl_checked;
  longint      groups_transferred;

  // Scoreboard
  frame_record frames [$];
  int          frame_count;
  int          sb_row;
  int          sb_group;
  int          sb_fb;
  bit          sb_row_failed;
  bit          cand_same;
  run_t        cand_runs [2][MAX_RUNS];
  int          cand_run_count [2];
  int          cand_base [2];
  int          cand_fb [2];
  int          cand_run_index [2];
  int          cand_run_group [2];
  bit          cand_alive [2];
  bit          group_one_to_one;
  logic [47:0] sb_signature;
  int          sb_rows_done;
  int          sb_frames_done;
  int          sb_frames_abandoned;
  longint      sb_groups_checked;
  longint      sb_one_to_one_groups;
  int          rows_same;
  int          rows_old;
  int          rows_new;
  int          rows_either;
  int          early_restarts;
  int          sof_before_end;
  real         last_frame_end_time;

  // Workload measurement
  bit          workload_active;
  int          workload_frame_id;
  longint      row_end_cycle [1024];
  logic [47:0] model_signature [720];
  bit          model_signature_loaded;
  bit          reference_frames;
  row_log_t    row_log [$];
  longint      first_line_of [int];
  longint      row0_first_of [int];
  longint      row0_read_of [int];
  int          row0_read_group;
  int          row0_lead_of [int];
  longint      sof_presented_of [int];
  bit          turnaround_active;
  logic [63:0] hex_values [$];

  // Background bus traffic
  bit          background_reads;
  bit          background_running;
  int          checked_reads;

  // AHB master
  ahb_request_t ahb_queue [$];
  ahb_request_t reset_request;
  bit          reset_request_valid;
  ahb_request_t ahb_address;
  ahb_request_t ahb_data;
  bit          ahb_address_valid;
  bit          ahb_data_valid;
  bit          ahb_data_counts;
  bit          ahb_error_first;
  int          ahb_data_waits;
  real         ahb_data_time;
  int          ahb_next_id;
  int          ahb_result_id [RESULT_SLOTS];
  int          ahb_result_resp [RESULT_SLOTS];
  logic [31:0] ahb_result_data [RESULT_SLOTS];
  int          ahb_result_waits [RESULT_SLOTS];
  real         ahb_result_time [RESULT_SLOTS];
  int          ahb_errors_required;
  int          ahb_okays_required;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("error limit reached, run stopped");
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Random numbers (xorshift, seeded from +seed)
  // ==========================================================================
  function automatic longint unsigned xorshift(longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int rnd(int range);
    test_rng = xorshift(test_rng);
    return (range <= 0) ? 0 : int'(test_rng[62:31] % longint'(range));
  endfunction

  function automatic int rnd_core(int range);
    core_rng = xorshift(core_rng);
    return (range <= 0) ? 0 : int'(core_rng[62:31] % longint'(range));
  endfunction

  function automatic int rnd_fabric(int range);
    fabric_rng = xorshift(fabric_rng);
    return (range <= 0) ? 0 : int'(fabric_rng[62:31] % longint'(range));
  endfunction

  function automatic logic [31:0] rnd_word();
    return {16'(rnd(65536)), 16'(rnd(65536))};
  endfunction

  function automatic logic [31:0] rnd_fabric_word();
    return {16'(rnd_fabric(65536)), 16'(rnd_fabric(65536))};
  endfunction

  function automatic real rnd_phase(real span);
    return 0.2 + (span - 0.4) * real'(rnd(1000)) / 1000.0;
  endfunction

  // ==========================================================================
  // Source pattern and mapping formulas
  // ==========================================================================
  function automatic int pixel_component(longint x, int y, int c);
    longint value;
    value = x * 7 + longint'(y) * 13 + longint'(c) * 101 + ((x ^ longint'(y)) & 63);
    return int'(value % 1024);
  endfunction

  function automatic logic [59:0] beat_data(int beat, int y);
    logic [59:0] data;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 3; c++)
        data[30 * p + 10 * c +: 10] = 10'(pixel_component(longint'(2 * beat + p), y, c));
    return data;
  endfunction

  function automatic run_t decode_run(logic [63:0] desc);
    run_t run;
    run.start  = longint'(desc[26:0]);
    run.step   = longint'(desc[43:27]);
    run.length = int'(desc[54:44]);
    run.offset = int'(desc[57:55]);
    run.phase  = (desc[59:58] == 2'd3) ? 0 : int'(desc[59:58]);
    run.weight = int'(desc[63:60]);
    return run;
  endfunction

  function automatic logic [63:0] make_desc(longint start, longint step, int length, int offset, int phase, int weight);
    logic [63:0] desc;
    desc[26:0]  = start[26:0];
    desc[43:27] = step[16:0];
    desc[54:44] = 11'(length);
    desc[57:55] = 3'(offset);
    desc[59:58] = 2'(phase);
    desc[63:60] = 4'(weight);
    return desc;
  endfunction

  function automatic logic [63:0] make_blank(int length);
    return make_desc(0, 0, length, 7, 0, 0);
  endfunction

  function automatic logic [63:0] make_row(int first, int count, int base);
    return {29'd0, 11'(base), 12'(count), 12'(first)};
  endfunction

  // Group j of a run on source line s of len pixels
  function automatic logic [39:0] run_group(run_t run, int j, int s, int len);
    logic [39:0] data;
    longint i, p, a, b;
    int c, sample_a, sample_b;
    for (int k = 0; k < 4; k++) begin
      i = longint'(4 * j + k);
      p = run.start + i * run.step;
      a = p >>> 16;
      if (a > len - 1) a = len - 1;
      b = (a + 1 > len - 1) ? len - 1 : a + 1;
      c = int'((run.phase + i) % 3);
      sample_a = pixel_component(a, s, c);
      sample_b = pixel_component(b, s, c);
      data[10 * k +: 10] = 10'((sample_a * (16 - run.weight) + sample_b * run.weight + 8) / 16);
    end
    return data;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  function automatic void build_candidate(int v, frame_record f, bit from_snapshot);
    logic [63:0] entry;
    logic [63:0] desc;
    int first, count, total, index;
    entry = from_snapshot ? f.row_snap[sb_row] : row_now[sb_row];
    first = int'(entry[11:0]);
    count = int'(entry[23:12]);
    cand_base[v]      = int'(entry[34:24]);
    cand_fb[v]        = (sb_fb > cand_base[v]) ? sb_fb : cand_base[v];
    cand_run_count[v] = 0;
    cand_run_index[v] = 0;
    cand_run_group[v] = 0;
    cand_alive[v]     = 1;
    total = 0;
    for (int n = 0; n < count && total < f.groups; n++) begin
      index = first + n;
      if (index >= DESCRIPTORS) break;
      desc = from_snapshot ? f.desc_snap[index] : desc_now[index];
      if (desc[54:44] == 0) continue;
      cand_runs[v][cand_run_count[v]] = decode_run(desc);
      cand_run_count[v]++;
      total += int'(desc[54:44]);
    end
  endfunction

  function automatic bit candidates_equal();
    if (cand_base[0] != cand_base[1] || cand_run_count[0] != cand_run_count[1]) return 0;
    for (int n = 0; n < cand_run_count[0]; n++)
      if (cand_runs[0][n].start != cand_runs[1][n].start || cand_runs[0][n].step != cand_runs[1][n].step
          || cand_runs[0][n].length != cand_runs[1][n].length || cand_runs[0][n].offset != cand_runs[1][n].offset
          || cand_runs[0][n].phase != cand_runs[1][n].phase || cand_runs[0][n].weight != cand_runs[1][n].weight)
        return 0;
    return 1;
  endfunction

  // Next group of candidate v; premature when it needs a line that has not arrived
  function automatic logic [39:0] candidate_group(int v, frame_record f, output bit premature);
    run_t run;
    int s;
    logic [39:0] data;
    premature = 0;
    data = '0;
    if (v == 0) group_one_to_one = 0;
    if (cand_run_index[v] < cand_run_count[v]) begin
      run = cand_runs[v][cand_run_index[v]];
      if (run.offset != 7) begin
        s = cand_base[v] + run.offset;
        if (s >= cand_fb[v] && s <= cand_fb[v] + 6 && s < f.lines) begin
          if (s < f.complete_lines) begin
            data = run_group(run, cand_run_group[v], s, f.line_len[s]);
            if (v == 0 && run.step == ONE_TO_ONE_STEP) group_one_to_one = 1;
          end else if (!f.early) begin
            premature = 1;
          end
        end
      end
      cand_run_group[v]++;
      if (cand_run_group[v] == run.length) begin
        cand_run_index[v]++;
        cand_run_group[v] = 0;
      end
    end
    return data;
  endfunction

  // First group of the row that reads a source line (old entries), -1 if none
  function automatic int first_read_group(frame_record f);
    int total, s;
    total = 0;
    for (int n = 0; n < cand_run_count[0] && total < f.groups; n++) begin
      s = cand_base[0] + cand_runs[0][n].offset;
      if (cand_runs[0][n].offset != 7 && s >= cand_fb[0] && s <= cand_fb[0] + 6 && s < f.lines) return total;
      total += cand_runs[0][n].length;
    end
    return -1;
  endfunction

  function automatic void start_row(frame_record f);
    sb_signature  = '0;
    sb_row_failed = 0;
    build_candidate(0, f, 1);
    build_candidate(1, f, 0);
    cand_same = candidates_equal();
    if (sb_row == 0) begin
      row0_first_of[f.id] = core_cycle;
      row0_read_group = first_read_group(f);
      row0_lead_of[f.id] = row0_read_group;
    end
  endfunction

  function automatic void end_row(frame_record f);
    if (!sb_row_failed) begin
      if (cand_same) rows_same++;
      else if (cand_alive[0] && cand_alive[1]) rows_either++;
      else if (cand_alive[0]) rows_old++;
      else rows_new++;
    end
    sb_fb = (cand_same || cand_alive[0] || sb_row_failed) ? cand_fb[0] : cand_fb[1];
    if (workload_active && f.id == workload_frame_id) row_end_cycle[sb_row] = core_cycle;
    if (f.reference && model_signature_loaded && sb_row < 720 && sb_signature !== model_signature[sb_row])
      fail($sformatf("frame %0d row %0d signature %012h, reference model row_signature.hex gives %012h",
                     f.id, sb_row, sb_signature, model_signature[sb_row]));
    row_log.push_back('{frame: f.id, row: sb_row, cycle: core_cycle, signature: sb_signature});
    sb_rows_done++;
    sb_group = 0;
    sb_row++;
    if (sb_row == f.rows) begin
      void'(frames.pop_front());
      sb_frames_done++;
      last_frame_end_time = $realtime;
      sb_row = 0;
      sb_fb  = 0;
    end
  endfunction

  function automatic void score_group(logic [39:0] data, logic sof, logic eol);
    frame_record f;
    logic [39:0] expected [2];
    bit premature [2];
    bit matched;
    bit expected_sof, expected_eol;
    string message;
    if (frames.size() == 0) begin
      fail($sformatf("panel group %010h transferred with no panel frame in progress", data));
      return;
    end
    f = frames[0];
    if (sb_group == 0) start_row(f);
    expected_sof = (sb_row == 0 && sb_group == 0);
    expected_eol = (sb_group == f.groups - 1);
    if (sof !== expected_sof || eol !== expected_eol)
      fail($sformatf("frame %0d row %0d group %0d: pnl_sof/pnl_eol %0b%0b, expected %0b%0b (row length %0d)",
                     f.id, sb_row, sb_group, sof, eol, expected_sof, expected_eol, f.groups));
    matched = 0;
    for (int v = 0; v < 2; v++) begin
      premature[v] = 0;
      expected[v]  = '0;
      if (v == 1 && cand_same) begin
        cand_alive[1] = cand_alive[0];
      end else begin
        expected[v] = candidate_group(v, f, premature[v]);
        if (premature[v] || expected[v] !== data) cand_alive[v] = 0;
      end
      matched |= cand_alive[v];
    end
    if (!matched && !sb_row_failed) begin
      sb_row_failed = 1;
      message = $sformatf("frame %0d row %0d group %0d: pnl_data %010h, expected %010h", f.id, sb_row, sb_group, data, expected[0]);
      if (!cand_same) message = {message, $sformatf(" (old entries) or %010h (new entries)", expected[1])};
      if (premature[0] || premature[1]) message = {message, ", and the group reads a source line that is not complete"};
      fail(message);
    end
    if (matched && group_one_to_one) sb_one_to_one_groups++;
    if (sb_row == 0 && sb_group == row0_read_group) row0_read_of[f.id] = core_cycle;
    sb_groups_checked++;
    sb_signature = sb_signature * 48'd1000003 + {8'd0, data};
    sb_group++;
    if (sb_group == f.groups) end_row(f);
  endfunction

  function automatic void abandon_frames();
    frames.delete();
    source_record = null;
    sb_row   = 0;
    sb_group = 0;
    sb_fb    = 0;
    sb_frames_abandoned++;
    enable_shadow      = 0;
    row_groups_shadow  = 1440;
    panel_rows_shadow  = 720;
    frame_lines_shadow = 720;
  endfunction

  function automatic void open_frame();
    frame_record r;
    r = new;
    r.id     = frame_count++;
    r.rows   = (panel_rows_shadow == 0) ? 1 : panel_rows_shadow;
    r.groups = (row_groups_shadow == 0) ? 1 : row_groups_shadow;
    r.lines  = frame_lines_shadow;
    r.complete_lines = 0;
    r.early  = 0;
    r.reference = reference_frames;
    r.row_snap  = row_now;
    r.desc_snap = desc_now;
    foreach (r.line_len[n]) r.line_len[n] = 0;
    frames.push_back(r);
    source_record = r;
  endfunction

  // ==========================================================================
  // Source driver and source bookkeeping
  // ==========================================================================
  function automatic int source_line_beats(source_frame frame, int line);
    return (line < frame.line_beats.size()) ? frame.line_beats[line] : frame.tail_beats;
  endfunction

  function automatic void source_advance();
    src_beat++;
    if (src_beat == source_line_beats(src_cur, src_line)) begin
      src_beat = 0;
      src_line++;
    end
    if (src_line == src_cur.line_beats.size() + ((src_cur.tail_beats > 0) ? 1 : 0)) src_cur = null;
  endfunction

  function automatic void track_source();
    if (turnaround_active && src_valid && src_sof && !sof_presented_of.exists(frame_count))
      sof_presented_of[frame_count] = core_cycle;
    if (src_valid && src_sof && source_record != null) begin
      if (!source_record.early && source_record.complete_lines < source_record.lines) begin
        source_record.early = 1;
        early_restarts++;
      end
    end
    if (src_valid && src_ready) begin
      beats_accepted++;
      if (src_sof) begin
        if (enable_write_pending || geometry_write_pending)
          fail("bench sequence: src_sof accepted while a CTRL or geometry write was in flight");
        if (enable_shadow && frames.size() > 0) sof_before_end++;
        if (enable_shadow) open_frame();
        else source_record = null;
        accepted_line = 0;
        accepted_beat = 0;
      end
      if (src_eol) begin
        if (source_record != null && accepted_line < 2048) begin
          source_record.line_len[accepted_line] = (accepted_beat + 1 >= 1024) ? 2048 : 2 * (accepted_beat + 1);
          source_record.complete_lines = accepted_line + 1;
          if (accepted_line == 0) first_line_of[source_record.id] = core_cycle;
        end
        accepted_line++;
        accepted_beat = 0;
      end else begin
        accepted_beat++;
      end
      source_advance();
    end
  endfunction

  function automatic void drive_source();
    if (src_valid && !src_ready) return;
    if (src_cur == null && src_queue.size() > 0) begin
      src_cur  = src_queue.pop_front();
      src_line = 0;
      src_beat = 0;
    end
    if (src_cur != null && rnd_core(100) < src_valid_pct) begin
      src_valid <= 1'b1;
      src_data  <= beat_data(src_beat, src_line);
      src_sof   <= src_cur.sof && src_line == 0 && src_beat == 0;
      src_eol   <= (src_line < src_cur.line_beats.size()) && (src_beat == src_cur.line_beats[src_line] - 1);
    end else begin
      src_valid <= 1'b0;
      src_data  <= {30'(rnd_core(1 << 30)), 30'(rnd_core(1 << 30))};
      src_sof   <= 1'(rnd_core(2));
      src_eol   <= 1'(rnd_core(2));
    end
  endfunction

  // ==========================================================================
  // Core-domain monitor and drivers
  // ==========================================================================
  always @(posedge core_clk) begin
    bit quiet;
    core_cycle++;

    // reset edges
    if (!core_rst_n && !core_reset_seen) begin
      core_reset_seen  = 1;
      core_reset_edges = 0;
      core_rise_edges  = 0;
    end
    if (core_reset_seen) begin
      core_reset_edges++;
      if (core_rst_n) core_rise_edges++;
    end
    quiet = core_reset_seen && core_reset_edges >= 4;

    // ports in reset
    if (quiet) begin
      if (src_ready !== 1'b0) fail($sformatf("src_ready high at core edge %0d of core reset", core_reset_edges));
      if (pnl_valid !== 1'b0) fail($sformatf("pnl_valid high at core edge %0d of core reset", core_reset_edges));
      if (bist_done !== 1'b0) fail($sformatf("bist_done high at core edge %0d of core reset", core_reset_edges));
      if (bist_fail !== 1'b0) fail($sformatf("bist_fail high at core edge %0d of core reset", core_reset_edges));
    end
    if (bench_live && scan_out !== 8'd0) fail($sformatf("scan_out %02h in functional mode", scan_out));

    // panel handshake
    if (bench_live && prev_pnl_checked && !core_reset_seen && prev_pnl_valid && !prev_pnl_ready) begin
      if (pnl_valid !== 1'b1 || pnl_data !== prev_pnl_data || pnl_sof !== prev_pnl_sof || pnl_eol !== prev_pnl_eol)
        fail($sformatf("panel group changed or withdrawn while pnl_ready was low (was %010h sof %0b eol %0b, now valid %0b %010h)",
                       prev_pnl_data, prev_pnl_sof, prev_pnl_eol, pnl_valid, pnl_data));
    end
    prev_pnl_checked = bench_live && !core_reset_seen;
    prev_pnl_valid   = pnl_valid;
    prev_pnl_ready   = pnl_ready;
    prev_pnl_data    = pnl_data;
    prev_pnl_sof     = pnl_sof;
    prev_pnl_eol     = pnl_eol;
    if (bench_live && pnl_valid === 1'b1 && pnl_ready === 1'b1 && !quiet) begin
      groups_transferred++;
      score_group(pnl_data, pnl_sof, pnl_eol);
    end

    // source handshake
    if (bench_live && !quiet) track_source();
    else if (src_valid && src_ready) source_advance();

    // reset takes effect
    if (core_reset_seen && core_reset_edges == 3) begin
      core_edge3_time = $realtime;
      if (bench_live) abandon_frames();
    end
    if (core_reset_seen && core_rise_edges == 3) begin
      core_reset_seen         = 0;
      core_leave_time         = $realtime;
      core_leave_fabric_edges = 0;
      core_leave_seen_time    = NEVER;
      core_resets_done++;
    end

    // drivers
    drive_source();
    if (pnl_hold_left > 0) begin
      pnl_ready <= 1'b0;
      pnl_hold_left--;
    end else begin
      pnl_ready <= (rnd_core(100) < pnl_ready_pct);
    end
  end

  // ==========================================================================
  // AHB-Lite master and bus monitor (fabric domain)
  // ==========================================================================
  function automatic bit in_map(logic [15:0] addr);
    return addr < 16'h0020 || (addr >= ROW_TABLE_BASE && addr < 16'h4000) || (addr >= DESC_TABLE_BASE && addr < 16'hE000);
  endfunction

  function automatic int access_kind(ahb_request_t request);
    if (request.size != 3'd2 || request.addr[1:0] != 2'b00 || !in_map(request.addr)) return KIND_BAD;
    if (request.write && request.addr >= ROW_TABLE_BASE && request.addr[2] == 1'b0) return KIND_STAGING;
    return KIND_CORE;
  endfunction

  // The response that the specification leaves to each access, from the reset history
  function automatic void check_response(ahb_request_t request, int resp, int waits, real address_time);
    int kind;
    bit error_required, okay_required;
    kind = access_kind(request);
    error_required = 0;
    okay_required  = 0;
    if (kind == KIND_BAD) begin
      error_required = 1;
    end else if (kind == KIND_STAGING) begin
      okay_required = 1;
      if (waits != 0) fail($sformatf("low-word table write at %04h took %0d wait states", request.addr, waits));
    end else if (core_fall_time <= address_time) begin
      if (address_time < core_rise_time) begin
        error_required = address_time >= core_fall_time + 8.0 * fabric_period
                         && address_time >= fabric_release_time + 3.0 * fabric_period;
      end else if (address_time < core_leave_seen_time) begin
        error_required = address_time >= fabric_release_time + 3.0 * fabric_period;
      end else if (address_time >= core_rise_time + 6.0 * fabric_period) begin
        okay_required = 1;
      end
    end
    if (error_required) ahb_errors_required++;
    if (okay_required) ahb_okays_required++;
    if (error_required && resp != RESP_ERROR)
      fail($sformatf("%s %04h (size %0d) at %0.3f ns: OKAY, expected ERROR", request.write ? "write" : "read",
                     request.addr, request.size, address_time));
    if (okay_required && resp != RESP_OKAY)
      fail($sformatf("%s %04h at %0.3f ns: ERROR, expected OKAY", request.write ? "write" : "read",
                     request.addr, address_time));
  endfunction

  function automatic void ahb_record(ahb_request_t request, int resp, logic [31:0] rdata, int waits, real address_time);
    int slot;
    slot = request.id % RESULT_SLOTS;
    ahb_result_resp[slot]  = resp;
    ahb_result_data[slot]  = rdata;
    ahb_result_waits[slot] = waits;
    ahb_result_time[slot]  = address_time;
    ahb_result_id[slot]    = request.id;
  endfunction

  function automatic void ahb_drive(ahb_request_t request, bit valid);
    ahb_hsel      <= valid ? request.sel : 1'b0;
    ahb_haddr     <= valid ? request.addr : 16'(rnd_fabric(65536));
    ahb_htrans    <= valid ? request.trans : HTRANS_IDLE;
    ahb_hwrite    <= valid ? request.write : 1'(rnd_fabric(2));
    ahb_hsize     <= valid ? request.size : 3'd2;
    ahb_hburst    <= 3'(rnd_fabric(8));
    ahb_hprot     <= 4'(rnd_fabric(16));
    ahb_hmastlock <= 1'(rnd_fabric(2));
  endfunction

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      if (ahb_address_valid) ahb_record(ahb_address, RESP_DROPPED, '0, 0, $realtime);
      if (ahb_data_valid) ahb_record(ahb_data, RESP_DROPPED, '0, 0, ahb_data_time);
      ahb_address_valid = 0;
      ahb_data_valid    = 0;
      ahb_error_first   = 0;
      ahb_hsel      <= 1'b0;
      ahb_htrans    <= HTRANS_IDLE;
      ahb_hwrite    <= 1'b0;
      ahb_haddr     <= '0;
      ahb_hsize     <= 3'd2;
      ahb_hburst    <= '0;
      ahb_hprot     <= '0;
      ahb_hmastlock <= 1'b0;
      if (bench_live && $realtime >= fabric_fall_time + 1.5 * fabric_period && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("AHB slave not at HREADYOUT 1, OKAY during fabric reset");
    end else begin
      fabric_cycle++;
      if (last_fabric_posedge > 0.0) fabric_edge_period = $realtime - last_fabric_posedge;
      last_fabric_posedge = $realtime;
      if (core_leave_seen_time == NEVER && core_leave_time < NEVER && $realtime > core_leave_time) begin
        core_leave_fabric_edges++;
        if (core_leave_fabric_edges == 2) core_leave_seen_time = $realtime;
      end

      // data phase
      if (ahb_data_valid) begin
        if (!ahb_hreadyout) begin
          if (bench_live && !ahb_data_counts) fail("wait state on an IDLE or BUSY transfer");
          if (ahb_hresp) ahb_error_first = 1;
          else if (ahb_error_first && bench_live) fail("first ERROR cycle not followed by the second");
          ahb_data_waits++;
        end else begin
          if (bench_live) begin
            if (ahb_hresp && !ahb_error_first) fail($sformatf("one-cycle ERROR response at %04h", ahb_data.addr));
            if (!ahb_hresp && ahb_error_first) fail($sformatf("ERROR response at %04h ended with OKAY", ahb_data.addr));
            if (!ahb_data_counts && (ahb_hresp || ahb_data_waits != 0)) fail("IDLE or BUSY transfer not answered OKAY at once");
            if (ahb_data_counts) check_response(ahb_data, ahb_hresp ? RESP_ERROR : RESP_OKAY, ahb_data_waits, ahb_data_time);
          end
          ahb_record(ahb_data, ahb_hresp ? RESP_ERROR : RESP_OKAY, ahb_hrdata, ahb_data_waits, ahb_data_time);
          ahb_data_valid  = 0;
          ahb_error_first = 0;
        end
      end else if (bench_live && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail("HREADYOUT low or ERROR with no transfer in its data phase");
      end

      // address phase
      if (ahb_hreadyout) begin
        if (ahb_address_valid) begin
          ahb_data        = ahb_address;
          ahb_data_valid  = 1;
          ahb_data_counts = ahb_address.sel && ahb_address.trans[1];
          ahb_data_waits  = 0;
          ahb_error_first = 0;
          ahb_data_time   = $realtime;
          ahb_hwdata <= ahb_address.write ? ahb_address.wdata : rnd_fabric_word();
        end
        if (ahb_queue.size() > 0) begin
          ahb_address       = ahb_queue.pop_front();
          ahb_address_valid = 1;
          ahb_drive(ahb_address, 1);
        end else begin
          ahb_address_valid = 0;
          ahb_drive(ahb_address, 0);
        end
      end
    end
  end

  // ==========================================================================
  // Bus tasks
  // ==========================================================================
  task automatic ahb_post(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output int id,
                          input logic [2:0] size = 3'd2, input logic [1:0] trans = HTRANS_NONSEQ, input bit sel = 1);
    ahb_request_t request;
    request.id    = ahb_next_id++;
    request.write = write;
    request.addr  = addr;
    request.size  = size;
    request.trans = trans;
    request.sel   = sel;
    request.wdata = wdata;
    ahb_queue.push_back(request);
    id = request.id;
  endtask

  task automatic ahb_wait(input int id, output int resp, output logic [31:0] rdata);
    int guard;
    guard = 0;
    while (ahb_result_id[id % RESULT_SLOTS] != id) begin
      @(posedge fabric_clk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("AHB transfer %0d never completed", id));
        finish_run();
      end
    end
    resp  = ahb_result_resp[id % RESULT_SLOTS];
    rdata = ahb_result_data[id % RESULT_SLOTS];
  endtask

  task automatic ahb_drain();
    int resp;
    logic [31:0] rdata;
    if (ahb_next_id > 0) ahb_wait(ahb_next_id - 1, resp, rdata);
  endtask

  function automatic bit is_geometry(logic [15:0] addr);
    return addr == ADDR_ROW_GROUPS || addr == ADDR_PANEL_ROWS || addr == ADDR_FRAME_LINES;
  endfunction

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] value);
    int id, resp;
    logic [31:0] rdata;
    if (addr == ADDR_CTRL) enable_write_pending = 1;
    if (is_geometry(addr)) geometry_write_pending = 1;
    ahb_post(1, addr, value, id);
    ahb_wait(id, resp, rdata);
    enable_write_pending   = 0;
    geometry_write_pending = 0;
    if (resp != RESP_OKAY) begin
      fail($sformatf("register write %04h = %08h answered %0d", addr, value, resp));
    end else begin
      case (addr)
        ADDR_CTRL:        enable_shadow      = value[0];
        ADDR_ROW_GROUPS:  row_groups_shadow  = int'(value[10:0]);
        ADDR_PANEL_ROWS:  panel_rows_shadow  = int'(value[9:0]);
        ADDR_FRAME_LINES: frame_lines_shadow = int'(value[10:0]);
        default: ;
      endcase
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    int id, resp;
    ahb_post(0, addr, rnd_word(), id);
    ahb_wait(id, resp, value);
    if (resp != RESP_OKAY) fail($sformatf("register read %04h answered %0d", addr, resp));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) fail($sformatf("%s: register %04h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  function automatic logic [15:0] table_address(bit is_desc, int index);
    return is_desc ? DESC_TABLE_BASE + 16'(8 * index) : ROW_TABLE_BASE + 16'(8 * index);
  endfunction

  // Posts both halves; the shadow takes the entry at once, which is never later than the design
  task automatic table_write(input bit is_desc, input int index, input logic [63:0] value);
    int id;
    ahb_post(1, table_address(is_desc, index), value[31:0], id);
    ahb_post(1, table_address(is_desc, index) + 16'd4, value[63:32], id);
    staging_now = value[31:0];
    if (is_desc) desc_now[index] = value;
    else row_now[index] = value;
  endtask

  task automatic table_read(input bit is_desc, input int index, output logic [63:0] value);
    logic [31:0] low, high;
    reg_read(table_address(is_desc, index), low);
    reg_read(table_address(is_desc, index) + 16'd4, high);
    value = {high, low};
  endtask

  task automatic table_expect(input bit is_desc, input int index, input string what);
    logic [63:0] value;
    logic [63:0] expected;
    expected = is_desc ? desc_now[index] : row_now[index];
    table_read(is_desc, index, value);
    if (value !== expected)
      fail($sformatf("%s: %s %0d reads %016h, expected %016h", what, is_desc ? "descriptor" : "row entry", index, value, expected));
  endtask

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_frames(input int count, input int limit);
    int guard;
    guard = 0;
    while (sb_frames_done < count) begin
      @(posedge core_clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("time-out waiting for panel frame %0d (at row %0d group %0d of the current frame)",
                       count, sb_row, sb_group));
        finish_run();
      end
    end
  endtask

  task automatic wait_rows(input int count, input int limit);
    int guard;
    guard = 0;
    while (sb_rows_done < count) begin
      @(posedge core_clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("time-out waiting for panel row %0d", count));
        finish_run();
      end
    end
  endtask

  task automatic wait_source_idle(input int limit);
    int guard;
    guard = 0;
    while (src_cur != null || src_queue.size() > 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > limit) begin
        fail("time-out waiting for the source to send its frames");
        finish_run();
      end
    end
  endtask

  task automatic set_geometry(input int groups, input int rows, input int lines);
    reg_write(ADDR_ROW_GROUPS, 32'(groups));
    reg_write(ADDR_PANEL_ROWS, 32'(rows));
    reg_write(ADDR_FRAME_LINES, 32'(lines));
  endtask

  function automatic source_frame uniform_frame(bit sof, int lines, int beats);
    source_frame frame;
    frame = new;
    frame.sof = sof;
    for (int n = 0; n < lines; n++) frame.line_beats.push_back(beats);
    frame.tail_beats = 0;
    return frame;
  endfunction

  function automatic source_frame random_frame(int lines, int min_beats, int max_beats);
    source_frame frame;
    frame = new;
    frame.sof = 1;
    for (int n = 0; n < lines; n++) frame.line_beats.push_back(min_beats + rnd(max_beats - min_beats + 1));
    frame.tail_beats = 0;
    return frame;
  endfunction

  task automatic check_no_traffic(input int cycles);
    longint count_before;
    count_before = groups_transferred;
    wait_core(cycles);
    if (groups_transferred != count_before) fail("panel groups transferred with no frame expected");
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================
  task automatic core_reset_assert();
    core_rst_n              = 1'b0;
    core_fall_time          = $realtime;
    core_rise_time          = NEVER;
    core_leave_time         = NEVER;
    core_leave_seen_time    = NEVER;
    core_leave_fabric_edges = 0;
  endtask

  task automatic core_reset_release();
    core_rst_n     = 1'b1;
    core_rise_time = $realtime;
  endtask

  // irq must fall within three fabric cycles of the core entering reset
  task automatic check_irq_after_core_reset();
    int guard;
    guard = 0;
    while (core_edge3_time < core_fall_time) begin
      @(posedge core_clk);
      guard++;
      if (guard > 10) break;
    end
    wait_until(core_edge3_time + 3.0 * fabric_period + 0.5);
    if (irq !== 1'b0) fail("irq still high three fabric cycles after the core entered reset");
  endtask

  task automatic core_reset_pulse(input real low_ns);
    core_reset_assert();
    fork
      check_irq_after_core_reset();
    join_none
    #(low_ns);
    core_reset_release();
  endtask

  task automatic wait_core_up();
    int guard;
    guard = 0;
    while (core_reset_seen || !core_rst_n || $realtime < core_rise_time + 6.0 * fabric_period) begin
      @(posedge fabric_clk);
      guard++;
      if (guard > 1000) begin
        fail("core never left reset");
        finish_run();
      end
    end
    @(posedge fabric_clk);
  endtask

  // Asserted now, released on the fabric edge that gives at least the stated cycles
  task automatic fabric_reset_pulse(input int cycles, input bit check_irq);
    int edges;
    fabric_rst_n     = 1'b0;
    fabric_fall_time = $realtime;
    staging_now      = '0;
    edges = 0;
    while (edges < cycles || $realtime < fabric_fall_time + real'(cycles) * fabric_period - 0.01) begin
      @(posedge fabric_clk);
      edges++;
      if (check_irq && irq !== 1'b0 && edges >= 2) fail("irq high during fabric reset");
      if (edges == 1 && reset_request_valid) begin
        ahb_queue.push_back(reset_request);
        reset_request_valid = 0;
      end
    end
    fabric_rst_n        <= 1'b1;
    fabric_release_time = $realtime;
  endtask

  // irq comes back from IRQ_STATUS within three fabric cycles of the release
  task automatic check_irq_after_fabric_reset();
    wait_until(fabric_release_time + 3.0 * fabric_edge_period + 0.5);
    if (irq !== 1'b1) fail("irq not back three fabric cycles after fabric reset with FRAME_DONE set and enabled");
  endtask

  // Time of the fabric edge that samples a request posted now on an idle bus
  function automatic real next_address_time();
    return last_fabric_posedge + 2.0 * fabric_edge_period;
  endfunction

  // ==========================================================================
  // Reference layout
  // ==========================================================================
  logic [63:0] reference_rows [ROW_ENTRIES];
  logic [63:0] reference_descs [DESCRIPTORS];
  int          reference_first [720];

  function automatic int isqrt(int value);
    int root;
    root = 0;
    while ((root + 1) * (root + 1) <= value) root++;
    return root;
  endfunction

  function automatic logic [63:0] reference_visible(int row, int g0, int length);
    longint start;
    start = ((8 * longint'(g0) + 1) * 65536) / 6;
    return make_desc(start, ONE_TO_ONE_STEP, length, 0, (4 * g0) % 3, (row % 2 == 1) ? 8 : 0);
  endfunction

  function automatic void build_reference_layout();
    int next, d, inset, first;
    foreach (reference_rows[n]) reference_rows[n] = '0;
    foreach (reference_descs[n]) reference_descs[n] = '0;
    next = 0;
    for (int r = 0; r < 720; r++) begin
      d = (r < 719 - r) ? r : 719 - r;
      inset = (d < 48) ? 48 - isqrt(2304 - (48 - d) * (48 - d)) : 0;
      first = next;
      reference_first[r] = first;
      if (inset > 0) reference_descs[next++] = make_blank(inset);
      if (r < 40) begin
        reference_descs[next++] = reference_visible(r, inset, 600 - inset);
        reference_descs[next++] = make_blank(240);
        reference_descs[next++] = reference_visible(r, 840, 1440 - inset - 840);
      end else begin
        reference_descs[next++] = reference_visible(r, inset, 1440 - 2 * inset);
      end
      if (inset > 0) reference_descs[next++] = make_blank(inset);
      reference_rows[r] = make_row(first, next - first, r);
    end
    if (next != 992) fail($sformatf("reference layout built %0d descriptors, expected 992", next));
  endfunction

  // Reads a hex file of fixed-width lines into hex_values; a missing or malformed file fails the run
  task automatic read_hex(input string path, input int digits, input int lines, output bit ok);
    int fd, code, line_number;
    string text;
    logic [63:0] value;
    hex_values.delete();
    ok = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read the reference model's file %s", path));
      return;
    end
    ok = 1;
    line_number = 0;
    while (!$feof(fd)) begin
      code = $fgets(text, fd);
      if (code == 0) break;
      line_number++;
      while (text.len() > 0 && (text.getc(text.len() - 1) == 8'h0A || text.getc(text.len() - 1) == 8'h0D
                                || text.getc(text.len() - 1) == 8'h20))
        text = text.substr(0, text.len() - 2);
      if (text.len() == 0) continue;
      value = '0;
      code = $sscanf(text, "%h", value);
      if (text.len() != digits || code != 1) begin
        fail($sformatf("%s line %0d is not %0d hex digits: '%s'", path, line_number, digits, text));
        ok = 0;
        break;
      end
      hex_values.push_back(value);
    end
    $fclose(fd);
    if (ok && hex_values.size() != lines) begin
      fail($sformatf("%s holds %0d lines, expected %0d", path, hex_values.size(), lines));
      ok = 0;
    end
  endtask

  task automatic compare_with_model();
    bit ok;
    int mismatches;
    read_hex({REFERENCE_DIR, "/rowtable.hex"}, 16, ROW_ENTRIES, ok);
    if (ok) begin
      mismatches = 0;
      for (int n = 0; n < ROW_ENTRIES; n++)
        if (hex_values[n] !== reference_rows[n]) begin
          if (mismatches < 5) fail($sformatf("row entry %0d: bench %016h, reference model %016h", n, reference_rows[n], hex_values[n]));
          mismatches++;
        end
      note($sformatf("row table compared with the reference model: %0d of %0d entries differ", mismatches, ROW_ENTRIES));
    end
    read_hex({REFERENCE_DIR, "/descriptors.hex"}, 16, DESCRIPTORS, ok);
    if (ok) begin
      mismatches = 0;
      for (int n = 0; n < DESCRIPTORS; n++)
        if (hex_values[n] !== reference_descs[n]) begin
          if (mismatches < 5) fail($sformatf("descriptor %0d: bench %016h, reference model %016h", n, reference_descs[n], hex_values[n]));
          mismatches++;
        end
      note($sformatf("descriptors compared with the reference model: %0d of %0d differ", mismatches, DESCRIPTORS));
    end
    read_hex({REFERENCE_DIR, "/row_signature.hex"}, 12, 720, ok);
    if (ok) begin
      for (int n = 0; n < 720; n++) model_signature[n] = hex_values[n][47:0];
      model_signature_loaded = 1;
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic test_workload();
    int rows, last_desc, lead;
    longint cycles, worst_cycles, read_start;
    real rate, worst_rate;
    int worst_row;
    longint first_line_cycle;
    source_frame frame;

    rows = 72;
    void'($value$plusargs("rows=%d", rows));
    if (rows > 720) rows = 720;

    build_reference_layout();
    compare_with_model();

    // geometry stays at its reset values
    reg_expect(ADDR_ROW_GROUPS, 32'd1440, "reset value");
    reg_expect(ADDR_PANEL_ROWS, 32'd720, "reset value");
    reg_expect(ADDR_FRAME_LINES, 32'd720, "reset value");

    // rows the mapper can reach before the run ends, and their descriptors
    last_desc = (rows + 16 < 720) ? reference_first[rows + 16] : 992;
    for (int r = 0; r < rows + 16 && r < ROW_ENTRIES; r++) table_write(0, r, reference_rows[r]);
    for (int d = 0; d < last_desc; d++) table_write(1, d, reference_descs[d]);
    ahb_drain();
    note($sformatf("reference layout loaded: %0d row entries, %0d descriptors", rows + 16, last_desc));

    reg_write(ADDR_CTRL, 32'd1);
    workload_active   = 1;
    workload_frame_id = frame_count;
    reference_frames  = 1;
    src_valid_pct     = 100;
    pnl_ready_pct     = 100;
    frame = uniform_frame(1, rows + 12, 960);
    src_queue.push_back(frame);
    wait_rows(rows, rows * 4000 + 20000);

    // row 0 counts from its first group that reads a source line
    if (!row0_read_of.exists(workload_frame_id)) fail("row 0 measured but its first group reading line 0 was not seen");
    read_start = row0_read_of.exists(workload_frame_id) ? row0_read_of[workload_frame_id] : 0;
    lead = row0_lead_of.exists(workload_frame_id) ? row0_lead_of[workload_frame_id] : 0;
    first_line_cycle = first_line_of.exists(workload_frame_id) ? first_line_of[workload_frame_id] : -1;

    // rate over every row of the frame
    worst_rate   = 1.0e9;
    worst_row    = -1;
    worst_cycles = 0;
    for (int r = 0; r < rows; r++) begin
      if (r == 0) begin
        cycles = row_end_cycle[0] - read_start + 1;
        rate   = 4.0 * real'(1440 - lead) / real'(cycles);
        note($sformatf("row 0: %0d groups in %0d cycles from group %0d, %0.4f subpixels a cycle (%0d cycles from the completion of line 0)",
                       1440 - lead, cycles, lead, rate, row_end_cycle[0] - first_line_cycle));
      end else begin
        cycles = row_end_cycle[r] - row_end_cycle[r - 1];
        rate   = 4.0 * 1440.0 / real'(cycles);
      end
      if (rate < worst_rate) begin
        worst_rate   = rate;
        worst_row    = r;
        worst_cycles = cycles;
      end
    end
    note($sformatf("rows 0 to %0d measured (ring filling to row 8, cut-out rows to 39, corner rows to 47, full rows from 48)",
                   rows - 1));
    note($sformatf("slowest row %0d: %0d cycles for 5760 subpixels", worst_row, worst_cycles));
    note($sformatf("merged reads at 1:1 scale: %0d groups of 1:1 runs matched the scoreboard", sb_one_to_one_groups));
    if (sb_one_to_one_groups < 1000) fail("merged reads at 1:1 scale: too few 1:1 groups checked");
    if (!model_signature_loaded) fail("row signatures not compared: the reference model's row_signature.hex is missing");
    else note($sformatf("row signatures of rows 0 to %0d compared with the reference model", rows - 1));
    $display("FIGURE sustained_rate %0.4f", worst_rate);
    if (worst_rate < 3.0) $error("sustained rate %0.4f subpixels a cycle is below 3.0 (row %0d)", worst_rate, worst_row);
  endtask

  // ==========================================================================
  // Run: queue order under writer collisions and panel stalls
  // ==========================================================================
  // Alternating visible (1:1) and blank runs, shared by the rows, so many
  // visible groups end right before a blank run while the writer is busy.
  task automatic order_tables(input int rows, input int groups, input int line_pixels, input int max_offset,
                              output int frame_lines);
    int next, length, px, count;
    for (int n = 0; n < 96; n += 2) begin
      length = 1 + rnd(6);
      px = rnd(line_pixels - 2 * length - 4);
      table_write(1, n, make_desc(longint'(px) * 65536 + rnd(65536), ONE_TO_ONE_STEP, length, rnd(max_offset + 1), rnd(3), rnd(16)));
      table_write(1, n + 1, make_blank(1 + rnd(4)));
    end
    for (int r = 0; r < rows - 1; r++) begin
      count = 2 * (groups / 5) + 4;
      table_write(0, r, make_row(2 * rnd(48 - count / 2), count, r));
    end
    // last row reads the frame's last line
    next = 100;
    table_write(1, next, make_desc(longint'(rnd(line_pixels / 2)) * 65536, ONE_TO_ONE_STEP, 4, max_offset, 0, 5));
    for (int n = 1; n < 24; n++) table_write(1, next + n, (n % 2 == 1) ? make_blank(1 + rnd(3))
                                                      : make_desc(longint'(rnd(line_pixels / 2)) * 65536, ONE_TO_ONE_STEP, 1 + rnd(5), rnd(max_offset + 1), rnd(3), rnd(16)));
    table_write(0, rows - 1, make_row(next, 24, rows - 1));
    frame_lines = rows - 1 + max_offset + 1;
    ahb_drain();
  endtask

  task automatic test_order();
    int lines;
    source_frame frame;
    reg_write(ADDR_IRQ_ENABLE, 32'd1);

    // frame 1: panel always ready apart from 40-cycle stalls
    order_tables(40, 60, 192, 2, lines);
    set_geometry(60, 40, lines);
    reg_write(ADDR_CTRL, 32'd1);
    src_valid_pct = 100;
    pnl_ready_pct = 100;
    frame = uniform_frame(1, lines + 1, 96);
    src_queue.push_back(frame);
    for (int n = 0; n < 10; n++) begin
      wait_core(200 + rnd(300));
      pnl_hold_left = 40;
    end
    wait_frames(1, 100000);
    reg_expect(ADDR_IRQ_STATUS, 32'd1, "FRAME_DONE after the frame");
    reg_write(ADDR_IRQ_STATUS, 32'd1);

    // frame 2: window edge (offset 6), random panel ready, 40-cycle stalls
    wait_source_idle(20000);
    order_tables(40, 48, 160, 6, lines);
    set_geometry(48, 40, lines);
    pnl_ready_pct = 85;
    frame = uniform_frame(1, lines, 80);
    src_queue.push_back(frame);
    for (int n = 0; n < 8; n++) begin
      wait_core(200 + rnd(300));
      pnl_hold_left = 40;
    end
    wait_frames(2, 100000);

    // frame 3: back-to-back source frames, the second src_sof held by the panel frame
    wait_source_idle(20000);
    order_tables(32, 64, 256, 3, lines);
    set_geometry(64, 32, lines);
    pnl_ready_pct = 100;
    frame = uniform_frame(1, lines + 2, 128);
    src_queue.push_back(frame);
    frame = uniform_frame(1, lines, 128);
    src_queue.push_back(frame);
    wait_core(1500);
    pnl_hold_left = 40;
    wait_frames(4, 200000);
    note($sformatf("merged reads at 1:1 scale: %0d groups of 1:1 runs matched the scoreboard", sb_one_to_one_groups));
  endtask

  // ==========================================================================
  // Run: table writes while the mapper runs
  // ==========================================================================
  logic [63:0] rewrite_value [64];
  bit          rewrite_is_desc [64];
  int          rewrite_index [64];

  // Row r uses descriptors 3r to 3r+2 (visible, blank, visible); its alternative
  // is either descriptor 3r rewritten or a row entry pointing at 200+4r.
  task automatic rewrite_tables(input int rows, input int groups, input int line_pixels);
    int a, b, c;
    for (int r = 0; r < rows; r++) begin
      a = 8 + rnd(groups / 2);
      b = 2 + rnd(6);
      c = groups - a - b + rnd(7) - 3;
      if (c < 1) c = 1;
      table_write(1, 3 * r, make_desc(0, ONE_TO_ONE_STEP, a, (r == rows - 1) ? 1 : 0, rnd(3), rnd(16)));
      table_write(1, 3 * r + 1, make_blank(b));
      table_write(1, 3 * r + 2, make_desc(longint'(rnd(line_pixels / 3)) * 65536, ONE_TO_ONE_STEP, c, rnd(2), rnd(3), rnd(16)));
      table_write(0, r, make_row(3 * r, 3, r));
      if (r % 4 == 3) begin
        rewrite_is_desc[r] = 0;
        rewrite_index[r]   = r;
        for (int n = 0; n < 4; n++)
          table_write(1, 200 + 4 * r + n, (n % 2 == 1) ? make_blank(1 + rnd(5))
                                          : make_desc(longint'(rnd(line_pixels / 3)) * 65536, 16384 + rnd(30000), 4 + rnd(groups / 3), rnd(2), rnd(4), rnd(16)));
        rewrite_value[r] = make_row(200 + 4 * r, 4, r);
      end else begin
        // the case of the design review: start 0, step 1/3 becomes start 480, step 1/4
        rewrite_is_desc[r] = 1;
        rewrite_index[r]   = 3 * r;
        rewrite_value[r]   = make_desc(longint'(480) * 65536, 16384, a + 5 + rnd(8), (r == rows - 1) ? 1 : 0, rnd(3), rnd(16));
      end
    end
    ahb_drain();
  endtask

  task automatic rewrite_during_frame(input int rows, input int first_row_done);
    int id, lead;
    logic [63:0] value;
    for (int r = 1; r < rows - 1; r++) begin
      lead = rnd(4);
      wait_rows(first_row_done + ((r > lead) ? r - lead : 0), 200000);
      wait_core(rnd(80));
      value = rewrite_value[r];
      rewrite_value[r] = rewrite_is_desc[r] ? desc_now[rewrite_index[r]] : row_now[rewrite_index[r]];
      ahb_post(1, table_address(rewrite_is_desc[r], rewrite_index[r]), value[31:0], id);
      staging_now = value[31:0];
      wait_fabric(rnd(14));
      ahb_post(1, table_address(rewrite_is_desc[r], rewrite_index[r]) + 16'd4, value[63:32], id);
      if (rewrite_is_desc[r]) desc_now[rewrite_index[r]] = value;
      else row_now[rewrite_index[r]] = value;
    end
    ahb_drain();
  endtask

  task automatic test_rewrite();
    int rows, groups, beats;
    source_frame frame;
    rows   = 24;
    groups = 48;
    beats  = 288;
    rewrite_tables(rows, groups, 2 * beats);
    set_geometry(groups, rows, rows + 1);
    reg_write(ADDR_CTRL, 32'd1);
    src_valid_pct = 100;
    pnl_ready_pct = 100;

    // frame 1 rewrites every row once, frame 2 writes the old entries back
    for (int pass = 0; pass < 2; pass++) begin
      frame = uniform_frame(1, rows + 1, beats);
      src_queue.push_back(frame);
      wait_rows(pass * rows + 1, 100000);
      if (pass == 1) reg_write(ADDR_ROW_GROUPS, 32'(groups - 8));
      rewrite_during_frame(rows, pass * rows);
      wait_frames(pass + 1, 400000);
      wait_source_idle(20000);
    end

    // frame 3 takes the row length written during frame 2
    pnl_ready_pct = 70;
    frame = uniform_frame(1, rows + 1, beats);
    src_queue.push_back(frame);
    wait_frames(3, 400000);
    note($sformatf("rows matching only the old entries %0d, only the new %0d, either %0d, unchanged %0d",
                   rows_old, rows_new, rows_either, rows_same));
    if (rows_old + rows_new == 0) fail("no rewritten row told the old and new entries apart");
  endtask

  // ==========================================================================
  // Run: bad tables, line end, early src_sof, geometry edges
  // ==========================================================================
  task automatic test_badtable();
    source_frame frame;
    int groups;
    logic [31:0] value;
    reg_write(ADDR_IRQ_ENABLE, 32'd3);
    src_valid_pct = 90;
    pnl_ready_pct = 90;

    // frame 0 fills the ring with long lines, so words past the end of later lines hold old data
    for (int r = 0; r < 10; r++) begin
      table_write(1, r, make_desc(longint'(40 * r) * 65536, 65536 + rnd(65536), 30, 0, rnd(3), rnd(16)));
      table_write(0, r, make_row(r, 1, r));
    end
    ahb_drain();
    set_geometry(30, 10, 10);
    reg_write(ADDR_CTRL, 32'd1);
    frame = uniform_frame(1, 10, 120);
    src_queue.push_back(frame);
    wait_frames(1, 100000);
    wait_source_idle(20000);

    // frame 1: every kind of bad row
    groups = 40;
    // row 0: 1:1 run ending on the last pixel of a 42-pixel line with weight 8, then a run past the end
    table_write(1, 0, make_desc(1867789, ONE_TO_ONE_STEP, 10, 0, 0, 8));
    table_write(1, 1, make_desc(longint'(50) * 65536, 65536, 6, 0, 1, 8));
    table_write(1, 2, make_desc(longint'(30) * 65536, 40000, 8, 0, 2, 15));
    table_write(0, 0, make_row(0, 3, 0));
    // row 1: base 3, offsets 0 to 6 (6 is the window edge), offset 7 blank
    for (int n = 0; n < 8; n++) table_write(1, 10 + n, make_desc(longint'(rnd(20)) * 65536 + rnd(65536), 30000 + rnd(40000), 5, n, rnd(4), rnd(16)));
    table_write(0, 1, make_row(10, 8, 3));
    // row 2: base 1 below the frame base 3 (blank), and base 1 + offset 2 = frame base (read)
    table_write(1, 20, make_desc(longint'(5) * 65536, ONE_TO_ONE_STEP, 10, 0, 0, 3));
    table_write(1, 21, make_desc(longint'(5) * 65536, ONE_TO_ONE_STEP, 10, 2, 1, 3));
    table_write(1, 22, make_desc(longint'(5) * 65536, ONE_TO_ONE_STEP, 10, 6, 2, 3));
    table_write(1, 23, make_desc(longint'(5) * 65536, ONE_TO_ONE_STEP, 10, 1, 2, 3));
    table_write(0, 2, make_row(20, 4, 1));
    // row 3: runs shorter than the row
    table_write(1, 30, make_desc(longint'(2) * 65536, 50000, 7, 0, 0, 9));
    table_write(1, 31, make_blank(3));
    table_write(0, 3, make_row(30, 2, 5));
    // row 4: runs longer than the row
    table_write(1, 32, make_desc(longint'(1) * 65536, 20000, 25, 1, 1, 4));
    table_write(1, 33, make_desc(longint'(3) * 65536, 30000, 25, 2, 2, 12));
    table_write(1, 34, make_desc(longint'(3) * 65536, 30000, 25, 0, 0, 1));
    table_write(0, 4, make_row(32, 3, 5));
    // row 5: no descriptors
    table_write(0, 5, make_row(33, 0, 5));
    // row 6: descriptors 3070 and 3071, then indices past the table
    table_write(1, 3070, make_desc(longint'(4) * 65536, 65536, 12, 0, 1, 7));
    table_write(1, 3071, make_desc(longint'(9) * 65536, 32768, 12, 1, 2, 11));
    table_write(0, 6, make_row(3070, 5, 6));
    // row 7: zero-length runs, phase 3, step 0, the largest step
    table_write(1, 40, make_desc(longint'(2) * 65536, 21845, 0, 0, 0, 5));
    table_write(1, 41, make_desc(longint'(6) * 65536 + 12345, 0, 6, 0, 3, 6));
    table_write(1, 42, make_desc(longint'(1) * 65536, 131071, 8, 1, 3, 13));
    table_write(1, 43, make_desc(0, 21845, 0, 0, 0, 5));
    table_write(1, 44, make_desc(longint'(3) * 65536, 16384, 30, 2, 2, 2));
    table_write(0, 7, make_row(40, 5, 7));
    // row 8: reserved bits of the row entry set, which must be ignored
    table_write(0, 8, {29'h1ABCDEF1, 11'd8, 12'd3, 12'd30});
    // row 9: indices that run past 4095 without wrapping
    table_write(0, 9, make_row(4090, 10, 9));
    // rows 10 to 23: bases to 20, reading at and beyond FRAME_LINES (26)
    for (int r = 10; r < 24; r++) begin
      table_write(1, 50 + 2 * r, make_desc(longint'(rnd(16)) * 65536, 16384 + rnd(60000), 10 + rnd(10), (r == 23) ? 5 : rnd(7), rnd(3), rnd(16)));
      table_write(1, 51 + 2 * r, make_desc(longint'(rnd(16)) * 65536, 16384 + rnd(60000), 10 + rnd(10), 6, rnd(3), rnd(16)));
      table_write(0, r, make_row(50 + 2 * r, 2, (r < 20) ? r - 4 + rnd(3) : 20));
    end
    ahb_drain();
    set_geometry(groups, 24, 26);
    frame = new;
    frame.sof = 1;
    frame.line_beats.push_back(21);
    for (int n = 1; n < 27; n++) frame.line_beats.push_back(8 + rnd(40));
    frame.tail_beats = 0;
    src_queue.push_back(frame);
    wait_frames(2, 200000);
    wait_source_idle(20000);
    reg_expect(ADDR_IRQ_STATUS, 32'd1, "FRAME_DONE without SOURCE_EARLY");
    reg_write(ADDR_IRQ_STATUS, 32'd1);

    // frame 2: the source restarts after 9 complete lines and part of the 10th
    for (int r = 0; r < 16; r++) begin
      table_write(1, 100 + r, make_desc(longint'(rnd(10)) * 65536, ONE_TO_ONE_STEP, 16 + rnd(8), (r == 8) ? 1 : 0, rnd(3), rnd(16)));
      table_write(0, r, make_row(100 + r, 1, r));
    end
    // frame 3 tables: line 0 has 1030 beats; row 0 reads pixels 2040 to 2047 and past them
    ahb_drain();
    set_geometry(32, 16, 20);
    frame = uniform_frame(1, 9, 24);
    frame.tail_beats = 5;
    src_queue.push_back(frame);
    wait_rows(sb_rows_done + 5, 100000);
    if (early_restarts != 0) fail("SOURCE_EARLY taken before the early src_sof");
    // frame 3 follows the early src_sof with the same tables
    frame = new;
    frame.sof = 1;
    frame.line_beats.push_back(1030);
    for (int n = 1; n < 20; n++) frame.line_beats.push_back(24);
    frame.tail_beats = 0;
    src_queue.push_back(frame);
    wait_frames(3, 200000);
    if (early_restarts != 1) fail($sformatf("%0d early restarts seen by the bench, expected 1", early_restarts));
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[1] !== 1'b1) fail($sformatf("IRQ_STATUS %08h after an early src_sof, SOURCE_EARLY expected", value));
    if (irq !== 1'b1) fail("irq low with SOURCE_EARLY set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'd2);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[1] !== 1'b0) fail("SOURCE_EARLY not cleared by writing 1");

    // frame 3 runs with line 0 of 1030 beats; rewrite row 0 to read the end of that line
    wait_frames(4, 300000);
    table_write(1, 100, make_desc(longint'(2040) * 65536, 65536, 4, 0, 0, 9));
    table_write(1, 101, make_desc(longint'(2045) * 65536, 32768, 4, 0, 1, 15));
    table_write(0, 0, make_row(100, 2, 0));
    ahb_drain();
    wait_source_idle(20000);
    frame = new;
    frame.sof = 1;
    frame.line_beats.push_back(1030);
    for (int n = 1; n < 21; n++) frame.line_beats.push_back(24);
    frame.tail_beats = 0;
    src_queue.push_back(frame);
    wait_rows(sb_rows_done + 3, 100000);
    // geometry written now belongs to the next frame; ENABLE cleared ends after this frame
    reg_write(ADDR_ROW_GROUPS, 32'd0);
    reg_write(ADDR_PANEL_ROWS, 32'd0);
    reg_write(ADDR_FRAME_LINES, 32'd1);
    reg_write(ADDR_CTRL, 32'd0);
    // bist_start while the frame is still active is ignored
    @(posedge core_clk);
    bist_start <= 1'b1;
    @(posedge core_clk);
    bist_start <= 1'b0;
    wait_core(4);
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b0 || value[0] !== 1'b1)
      fail($sformatf("STATUS %08h after bist_start during a frame with ENABLE 0, FRAME_ACTIVE alone expected", value));
    wait_frames(5, 300000);
    wait_source_idle(50000);

    // a frame while ENABLE is 0 is accepted and discarded
    frame = uniform_frame(1, 6, 16);
    src_queue.push_back(frame);
    wait_source_idle(5000);
    check_no_traffic(300);
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b0) fail("FRAME_ACTIVE set with ENABLE 0 and no frame");

    // one row of one group (PANEL_ROWS and ROW_GROUPS 0), and a line past FRAME_LINES
    reg_write(ADDR_CTRL, 32'd1);
    frame = uniform_frame(1, 2, 12);
    src_queue.push_back(frame);
    wait_frames(6, 100000);
    wait_source_idle(5000);
    check_no_traffic(200);
  endtask

  // ==========================================================================
  // Run: random tables with source gaps and panel backpressure
  // ==========================================================================
  // Runs of 1 to 4 groups anywhere on 2,048-pixel lines, read from descriptor
  // macro 2 and across the boundary of macros 1 and 2
  task automatic wide_tables(input int rows, output int frame_lines);
    int base, first, count, top;
    longint step;
    for (int n = WIDE_FIRST; n <= WIDE_LAST; n++) begin
      case (rnd(5))
        0: step = ONE_TO_ONE_STEP;
        1: step = 32768;
        2: step = 65536 + rnd(65536);
        default: step = rnd(131072);
      endcase
      table_write(1, n, make_desc(longint'(rnd(2048)) * 65536 + rnd(65536), step, 1 + rnd(4),
                                  (rnd(10) == 0) ? 7 : rnd(7), rnd(4), rnd(16)));
    end
    base = 0;
    top  = 0;
    for (int r = 0; r < rows; r++) begin
      base += rnd(2);
      if (base > top) top = base;
      count = 12 + rnd(20);
      first = (r % 2 == 1) ? WIDE_FIRST + rnd(8) : WIDE_FIRST + rnd(WIDE_LAST - WIDE_FIRST - count + 2);
      table_write(0, r, make_row(first, count, base));
    end
    frame_lines = top + 7;
    ahb_drain();
  endtask

  // Reads of row entries, descriptors and registers, each compared with what was written
  task automatic checked_table_reads(input int rows);
    int id, resp, index;
    bit is_desc;
    logic [15:0] addr;
    logic [31:0] rdata, expected;
    background_running = 1;
    while (background_reads) begin
      case (rnd_fabric(4))
        0: begin is_desc = 0; index = rnd_fabric(rows); end
        1: begin is_desc = 1; index = WIDE_FIRST + rnd_fabric(8); end
        default: begin is_desc = 1; index = WIDE_FIRST + rnd_fabric(WIDE_LAST - WIDE_FIRST + 1); end
      endcase
      addr = table_address(is_desc, index) + 16'(4 * rnd_fabric(2));
      expected = is_desc ? (addr[2] ? desc_now[index][63:32] : desc_now[index][31:0])
                         : (addr[2] ? row_now[index][63:32] : row_now[index][31:0]);
      if (rnd_fabric(5) == 0) begin
        addr = ADDR_ROW_GROUPS;
        expected = 32'(row_groups_shadow);
      end
      ahb_post(0, addr, 0, id);
      ahb_wait(id, resp, rdata);
      checked_reads++;
      if (resp != RESP_OKAY) fail($sformatf("read of %04h during a frame answered ERROR", addr));
      else if (rdata !== expected) fail($sformatf("read of %04h during a frame returned %08h, expected %08h", addr, rdata, expected));
      wait_fabric(rnd_fabric(4));
    end
    background_running = 0;
  endtask

  task automatic random_tables(input int rows, input int groups, output int frame_lines);
    int base, top, delta, kind, step, first, count, last_offset;
    for (int n = 0; n < 48; n++) begin
      kind = rnd(12);
      case (rnd(6))
        0: step = ONE_TO_ONE_STEP;
        1: step = 16384;
        2: step = 65536;
        3: step = rnd(131072);
        4: step = (rnd(2) == 0) ? 0 : 131071;
        default: step = 8192 + rnd(50000);
      endcase
      if (kind == 0) table_write(1, n, make_blank(1 + rnd(8)));
      else if (kind == 1) table_write(1, n, make_desc(rnd_word(), step, 0, rnd(7), rnd(4), rnd(16)));
      else table_write(1, n, make_desc(longint'(rnd(100)) * 65536 + rnd(65536), step, 1 + rnd(12), rnd(8), rnd(4), rnd(16)));
    end
    for (int n = 3068; n < 3072; n++)
      table_write(1, n, make_desc(longint'(rnd(40)) * 65536, 20000 + rnd(40000), 1 + rnd(6), rnd(7), rnd(4), rnd(16)));
    base = rnd(4);
    top  = base;
    for (int r = 0; r < rows - 1; r++) begin
      case (rnd(10))
        0: delta = -1 - rnd(3);
        1: delta = 3 + rnd(6);
        2, 3, 4: delta = 0;
        default: delta = 1;
      endcase
      base = base + delta;
      if (base < 0) base = 0;
      if (base > top) top = base;
      case (rnd(12))
        0: begin first = 3066 + rnd(6); count = 1 + rnd(8); end
        1: begin first = rnd(48); count = 0; end
        default: begin first = rnd(44); count = 1 + rnd(6); end
      endcase
      table_write(0, r, make_row(first, count, base));
    end
    // last row reads the frame's last line
    last_offset = rnd(7);
    table_write(1, 60, make_desc(longint'(rnd(8)) * 65536, 16384 + rnd(50000), 1 + rnd(groups), last_offset, rnd(4), rnd(16)));
    table_write(1, 61, make_desc(longint'(rnd(30)) * 65536, ONE_TO_ONE_STEP, 1 + rnd(8), rnd(7), rnd(4), rnd(16)));
    table_write(0, rows - 1, make_row(60, 2, top));
    frame_lines = top + last_offset + 1;
    ahb_drain();
  endtask

  task automatic test_random();
    int rows, groups, lines, frames_expected;
    source_frame frame;
    frames_expected = 0;
    reg_write(ADDR_CTRL, 32'd1);
    for (int pair = 0; pair < 3; pair++) begin
      rows   = 1 + rnd(24);
      groups = 1 + rnd(64);
      random_tables(rows, groups, lines);
      set_geometry(groups, rows, lines);
      src_valid_pct = 40 + rnd(61);
      pnl_ready_pct = 30 + rnd(71);
      for (int n = 0; n < 2; n++) begin
        frame = random_frame(lines + rnd(3), 1, 64);
        src_queue.push_back(frame);
      end
      frames_expected += 2;
      for (int n = 0; n < 3; n++) begin
        wait_core(rnd(2000));
        pnl_hold_left = 20 + rnd(60);
      end
      wait_frames(frames_expected, 400000);
      wait_source_idle(50000);
    end

    // full-width lines, with table reads checked while the frame runs
    wide_tables(16, lines);
    set_geometry(64, 16, lines);
    src_valid_pct = 70 + rnd(31);
    pnl_ready_pct = 50 + rnd(51);
    frame = new;
    frame.sof = 1;
    for (int n = 0; n < lines; n++) frame.line_beats.push_back((rnd(4) == 0) ? 700 + rnd(330) : 1024);
    frame.tail_beats = 0;
    src_queue.push_back(frame);
    background_reads = 1;
    fork
      checked_table_reads(16);
    join_none
    wait_frames(frames_expected + 1, 200000);
    background_reads = 0;
    while (background_running) @(posedge fabric_clk);
    wait_source_idle(50000);
    note($sformatf("%0d groups checked over %0d frames, %0d table reads during frames", sb_groups_checked, sb_frames_done,
                   checked_reads));
    if (checked_reads < 20) fail($sformatf("only %0d table reads made during the full-width frame", checked_reads));
  endtask


  // ==========================================================================
  // Run: core reset
  // ==========================================================================
  task automatic small_tables(input int rows, input int groups);
    for (int r = 0; r < rows; r++) begin
      table_write(1, 2 * r, make_desc(longint'(rnd(16)) * 65536 + rnd(65536), 16384 + rnd(40000), groups / 2 + rnd(groups / 2), 0, rnd(3), rnd(16)));
      table_write(1, 2 * r + 1, make_desc(longint'(rnd(16)) * 65536, ONE_TO_ONE_STEP, groups / 2, (r == rows - 1) ? 2 : rnd(3), rnd(3), rnd(16)));
      table_write(0, r, make_row(2 * r, 2, r));
    end
    ahb_drain();
  endtask

  task automatic start_small_frame(input int rows, input int groups);
    set_geometry(groups, rows, rows + 2);
    reg_write(ADDR_IRQ_ENABLE, 32'd1);
    reg_write(ADDR_CTRL, 32'd1);
    src_queue.push_back(uniform_frame(1, rows + 40, 40));
  endtask

  // Register and table reads during resets, one at a time; each is judged by check_response
  task automatic background_traffic();
    int id, resp;
    logic [15:0] addr;
    logic [31:0] rdata;
    background_running = 1;
    while (background_reads) begin
      case (rnd(4))
        0: addr = ADDR_STATUS;
        1: addr = table_address(0, rnd(20));
        2: addr = table_address(1, rnd(40)) + 16'd4;
        default: addr = ADDR_ID;
      endcase
      ahb_post(0, addr, 0, id);
      ahb_wait(id, resp, rdata);
      if (resp == RESP_OKAY && addr == ADDR_ID && rdata !== ID_VALUE) fail($sformatf("ID reads %08h", rdata));
      wait_fabric(rnd(3));
    end
    background_running = 0;
  endtask

  // Stops posting; the last read may still be on the bus
  task automatic background_stop();
    background_reads = 0;
    while (ahb_queue.size() != 0) @(posedge fabric_clk);
  endtask

  // Posts a low-word table write once the fabric side has seen the core reset
  task automatic staging_write_in_reset(input int index, input logic [31:0] value);
    int id, resp;
    logic [31:0] rdata;
    #(8.0 * fabric_period + 1.0);
    if (core_rst_n !== 1'b0) begin
      fail("bench sequence: core reset too short for the staging write");
      return;
    end
    ahb_post(1, table_address(1, index), value, id);
    staging_now = value;
    ahb_wait(id, resp, rdata);
    if (resp != RESP_OKAY) fail("low-word table write during core reset not answered OKAY");
  endtask

  task automatic registers_at_reset(input string what);
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_expect(ADDR_CTRL, 32'd0, what);
    reg_expect(ADDR_STATUS, 32'd0, what);
    reg_expect(ADDR_ROW_GROUPS, 32'd1440, what);
    reg_expect(ADDR_PANEL_ROWS, 32'd720, what);
    reg_expect(ADDR_FRAME_LINES, 32'd720, what);
    reg_expect(ADDR_IRQ_STATUS, 32'd0, what);
    reg_expect(ADDR_IRQ_ENABLE, 32'd0, what);
  endtask

  task automatic test_core_reset();
    int rows, groups, id, resp, frames_before;
    logic [31:0] rdata;
    real rise_at, delta;
    rows   = 16;
    groups = 32;
    small_tables(rows, groups);
    src_valid_pct = 80;
    pnl_ready_pct = 70;

    // a whole frame, so FRAME_DONE and irq are set
    start_small_frame(rows, groups);
    wait_frames(1, 100000);
    wait_until(last_frame_end_time + core_period + 3.0 * fabric_period + 0.5);
    if (irq !== 1'b1) fail("irq low three fabric cycles after FRAME_DONE");

    // mid-frame reset at minimum length, with reads and a staging write on the bus
    wait_source_idle(50000);
    src_queue.push_back(uniform_frame(1, rows + 40, 40));
    wait_rows(sb_rows_done + 6, 50000);
    background_reads = 1;
    fork
      background_traffic();
    join_none
    wait_core(3);
    #(rnd_phase(core_period));
    frames_before = sb_frames_abandoned;
    fork
      staging_write_in_reset(600, 32'h5EED_0600);
    join_none
    core_reset_pulse(core_min_reset_ns);
    background_reads = 0;
    if (sb_frames_abandoned != frames_before + 1) fail("core reset did not abandon the frame");
    ahb_drain();
    wait_core_up();
    ahb_post(1, table_address(1, 600) + 16'd4, 32'h0000_0600, id);
    desc_now[600] = {32'h0000_0600, 32'h5EED_0600};
    ahb_drain();
    table_expect(1, 600, "entry committed from a staging write made during core reset");
    registers_at_reset("after core reset");
    for (int r = 0; r < rows; r++) table_expect(0, r, "table kept through core reset");
    table_expect(1, 5, "table kept through core reset");

    // the source is mid-frame; it realigns on the next src_sof
    start_small_frame(rows, groups);
    wait_frames(2, 100000);
    wait_source_idle(50000);

    // an access k fabric cycles after core_rst_n rises, k = 1 to 8, each reset in mid-traffic
    for (int k = 1; k <= 8; k++) begin
      start_small_frame(rows, groups);
      wait_rows(sb_rows_done + 2 + rnd(4), 50000);
      #(rnd_phase(core_period));
      core_reset_assert();
      fork
        check_irq_after_core_reset();
      join_none
      #(core_min_reset_ns - 3.0 * fabric_period);
      @(negedge fabric_clk);
      delta = rnd_phase(fabric_edge_period);
      while ($realtime + fabric_edge_period / 2.0 + delta < core_fall_time + core_min_reset_ns) @(negedge fabric_clk);
      rise_at = $realtime + fabric_edge_period / 2.0 + delta;
      fork
        begin
          wait_until(rise_at);
          core_reset_release();
        end
      join_none
      repeat (k - 1) @(negedge fabric_clk);
      ahb_post(1, ADDR_FRAME_LINES, 32'(100 + k), id);
      ahb_wait(id, resp, rdata);
      wait_core_up();
      reg_read(ADDR_FRAME_LINES, rdata);
      if (resp == RESP_OKAY && rdata !== 32'(100 + k))
        fail($sformatf("write %0d fabric cycles after core reset answered OKAY but FRAME_LINES reads %0d", k, rdata));
      if (resp == RESP_ERROR && rdata !== 32'd720)
        fail($sformatf("write %0d fabric cycles after core reset answered ERROR but FRAME_LINES reads %0d", k, rdata));
      note($sformatf("access %0d fabric cycles after core reset: %s", k, (resp == RESP_OKAY) ? "OKAY" : "ERROR"));
      wait_source_idle(50000);
    end

    // both resets together in mid-frame, each at its minimum length
    start_small_frame(rows, groups);
    wait_rows(sb_rows_done + 4, 50000);
    #(rnd_phase(core_period));
    fork
      fabric_reset_pulse(2, 0);
    join_none
    ahb_post(0, ADDR_ID, 0, id);
    core_reset_pulse(core_min_reset_ns);
    ahb_wait(id, resp, rdata);
    if (resp == RESP_OKAY && rdata !== ID_VALUE) fail("ID read after both resets returned wrong data");
    wait_core_up();
    registers_at_reset("after both resets");
    table_expect(0, 3, "table kept through both resets");
    wait_source_idle(50000);
    start_small_frame(rows, groups);
    wait_frames(sb_frames_done + 1, 100000);
    note($sformatf("%0d core resets, %0d accesses required ERROR, %0d required OKAY", core_resets_done,
                   ahb_errors_required, ahb_okays_required));
  endtask

  // ==========================================================================
  // Run: fabric reset
  // ==========================================================================
  task automatic test_fabric_reset();
    int rows, groups, id, resp, frames_target;
    logic [31:0] rdata;
    rows   = 20;
    groups = 32;
    small_tables(rows, groups);
    src_valid_pct = 85;
    pnl_ready_pct = 75;
    start_small_frame(rows, groups);
    wait_frames(1, 100000);
    wait_source_idle(50000);

    // the mapper runs on through fabric resets; irq follows IRQ_STATUS again after each
    for (int n = 0; n < 3; n++) src_queue.push_back(uniform_frame(1, rows + 2, 40));
    frames_target = sb_frames_done + 3;
    for (int n = 0; n < 6; n++) begin
      wait_core(100 + rnd(200));
      background_reads = 1;
      fork
        background_traffic();
      join_none
      wait_fabric(2 + rnd(6));
      background_stop();
      #(rnd_phase(fabric_period));
      // the access of the first cycle after release is queued while in reset
      reset_request.id    = ahb_next_id++;
      reset_request.write = 1;
      reset_request.addr  = ADDR_IRQ_ENABLE;
      reset_request.size  = 3'd2;
      reset_request.trans = HTRANS_NONSEQ;
      reset_request.sel   = 1;
      reset_request.wdata = (n % 2 == 0) ? 32'd3 : 32'd1;
      reset_request_valid = 1;
      id = reset_request.id;
      fabric_reset_pulse(2 + rnd(2), 1);
      fork
        check_irq_after_fabric_reset();
      join_none
      ahb_wait(id, resp, rdata);
      if (resp != RESP_OKAY) fail("access in the first cycle after fabric reset not performed");
      if (ahb_result_time[id % RESULT_SLOTS] > fabric_release_time + 2.0 * fabric_edge_period + 0.01)
        fail("access after fabric reset was not sampled in the first cycle after release");
      reg_expect(ADDR_IRQ_ENABLE, (n % 2 == 0) ? 32'd3 : 32'd1, "write in the first cycle after fabric reset");
      while (background_running) @(posedge fabric_clk);
    end
    wait_frames(frames_target, 200000);
    wait_source_idle(50000);

    // staging register cleared by fabric reset
    ahb_post(1, table_address(1, 500), 32'hA5A5_5A5A, id);
    ahb_wait(id, resp, rdata);
    wait_fabric(2);
    #(rnd_phase(fabric_period));
    fabric_reset_pulse(2, 0);
    wait_fabric(2);
    ahb_post(1, table_address(1, 500) + 16'd4, 32'h1234_5678, id);
    ahb_wait(id, resp, rdata);
    desc_now[500] = {32'h1234_5678, 32'h0};
    table_expect(1, 500, "staging register after fabric reset");

    // W1C and irq
    reg_write(ADDR_IRQ_STATUS, 32'd1);
    #(3.0 * fabric_period + 0.5);
    if (irq !== 1'b0) fail("irq high three fabric cycles after FRAME_DONE was cleared");
    src_queue.push_back(uniform_frame(1, rows + 2, 40));
    wait_frames(sb_frames_done + 1, 100000);
    table_expect(0, 2, "table after fabric resets");
  endtask

  // ==========================================================================
  // Run: resets swept over a table write crossing
  // ==========================================================================
  // Writes old, then new with the reset asserted at offset seconds after the
  // high word's address phase; the entry must be whole old or whole new.
  int crossing_old [3];
  int crossing_new [3];

  task automatic crossing_case(input int which, input real offset, input int index);
    logic [63:0] old_value, new_value, value;
    int id, resp, low_id, read_low, read_high;
    logic [31:0] low, high;
    real address_time;
    old_value = {rnd_word(), rnd_word()};
    new_value = {rnd_word(), rnd_word()};
    table_write(1, index, old_value);
    ahb_post(1, table_address(1, index), new_value[31:0], low_id);
    ahb_drain();
    @(negedge fabric_clk);
    address_time = next_address_time();
    ahb_post(1, table_address(1, index) + 16'd4, new_value[63:32], id);
    wait_until(address_time + offset);
    case (which)
      0: begin
        fabric_reset_pulse(2, 0);
        // read in the first cycle after release
        ahb_post(0, table_address(1, index), 0, read_low);
        ahb_post(0, table_address(1, index) + 16'd4, 0, read_high);
      end
      1: begin
        core_reset_pulse(core_min_reset_ns);
        wait_core_up();
        ahb_post(0, table_address(1, index), 0, read_low);
        ahb_post(0, table_address(1, index) + 16'd4, 0, read_high);
      end
      default: begin
        fork
          fabric_reset_pulse(2, 0);
        join_none
        core_reset_pulse(core_min_reset_ns);
        wait_core_up();
        ahb_post(0, table_address(1, index), 0, read_low);
        ahb_post(0, table_address(1, index) + 16'd4, 0, read_high);
      end
    endcase
    ahb_wait(read_low, resp, low);
    if (resp != RESP_OKAY) fail("entry read after the reset was not performed");
    ahb_wait(read_high, resp, high);
    value = {high, low};
    resp = (ahb_result_id[id % RESULT_SLOTS] == id) ? ahb_result_resp[id % RESULT_SLOTS] : RESP_DROPPED;
    if (value !== old_value && value !== new_value)
      fail($sformatf("%s reset %0.3f ns after the write's address phase: entry %016h is neither old %016h nor new %016h",
                     (which == 0) ? "fabric" : (which == 1) ? "core" : "both", offset, value, old_value, new_value));
    else if (resp == RESP_OKAY && value !== new_value)
      fail($sformatf("write answered OKAY but the entry kept its old value (reset %0.3f ns after address phase)", offset));
    if (value === new_value) crossing_new[which]++;
    else crossing_old[which]++;
    desc_now[index] = value;
    staging_now = (which == 1) ? new_value[31:0] : 32'd0;
  endtask

  // One entry in each table macro: row table, descriptor macros 0, 1 and 2
  localparam int READ_ENTRIES = 4;
  bit crossing_read_desc  [READ_ENTRIES] = '{0, 1, 1, 1};
  int crossing_read_index [READ_ENTRIES] = '{900, 300, 1500, 2600};
  int crossing_read_done  [2];
  int crossing_read_lost  [2];

  task automatic expect_entry_word(input int which, input int half, input int resp, input logic [31:0] value,
                                   input string what);
    logic [63:0] entry;
    entry = crossing_read_desc[which] ? desc_now[crossing_read_index[which]] : row_now[crossing_read_index[which]];
    if (resp == RESP_OKAY && value !== entry[32 * half +: 32])
      fail($sformatf("%s: %s %0d word %0d reads %08h, expected %08h", what, crossing_read_desc[which] ? "descriptor" : "row entry",
                     crossing_read_index[which], half, value, entry[32 * half +: 32]));
  endtask

  // Reads the high word of entry first and resets offset ns after its
  // address phase. The next read goes to entry second, in another macro: in
  // the first cycle after a fabric reset, or once the core is up again.
  task automatic crossing_read_case(input int which, input real offset, input int first, input int second);
    int first_id, second_id, resp;
    logic [31:0] value;
    real address_time;
    string what;
    what = $sformatf("%s reset %0.3f ns after a table read's address phase", (which == 0) ? "fabric" : "core", offset);
    @(negedge fabric_clk);
    address_time = next_address_time();
    ahb_post(0, table_address(crossing_read_desc[first], crossing_read_index[first]) + 16'd4, rnd_word(), first_id);
    wait_until(address_time + offset);
    if (which == 0) begin
      reset_request.id    = ahb_next_id++;
      reset_request.write = 0;
      reset_request.addr  = table_address(crossing_read_desc[second], crossing_read_index[second]);
      reset_request.size  = 3'd2;
      reset_request.trans = HTRANS_NONSEQ;
      reset_request.sel   = 1;
      reset_request.wdata = rnd_word();
      reset_request_valid = 1;
      second_id = reset_request.id;
      fabric_reset_pulse(2, 0);
    end else begin
      core_reset_pulse(core_min_reset_ns);
      wait_core_up();
      ahb_post(0, table_address(crossing_read_desc[second], crossing_read_index[second]), rnd_word(), second_id);
    end

    // next read performed; interrupted read answered with its own entry, or not at all
    ahb_wait(second_id, resp, value);
    if (resp != RESP_OKAY) fail({what, ": the next read was not performed"});
    expect_entry_word(second, 0, resp, value, what);
    if (ahb_result_id[first_id % RESULT_SLOTS] == first_id && ahb_result_resp[first_id % RESULT_SLOTS] == RESP_OKAY) begin
      expect_entry_word(first, 1, RESP_OKAY, ahb_result_data[first_id % RESULT_SLOTS], {what, ", interrupted read"});
      crossing_read_done[which]++;
    end else begin
      crossing_read_lost[which]++;
    end

    // both entries read back whole
    for (int half = 0; half < 2; half++) begin
      reg_read(table_address(crossing_read_desc[second], crossing_read_index[second]) + 16'(4 * half), value);
      expect_entry_word(second, half, RESP_OKAY, value, {what, ", read back"});
      reg_read(table_address(crossing_read_desc[first], crossing_read_index[first]) + 16'(4 * half), value);
      expect_entry_word(first, half, RESP_OKAY, value, {what, ", read back"});
    end
  endtask

  task automatic test_crossing();
    int id, resp, waits, core_steps;
    logic [31:0] rdata;

    // length of one table write crossing
    ahb_post(1, table_address(1, 700), 32'h0, id);
    ahb_post(1, table_address(1, 700) + 16'd4, 32'h0, id);
    ahb_wait(id, resp, rdata);
    waits = ahb_result_waits[id % RESULT_SLOTS];
    note($sformatf("a table write crossing takes %0d wait states", waits));
    desc_now[700] = '0;

    for (int n = -1; n <= waits + 2; n++) crossing_case(0, real'(n) * fabric_edge_period + rnd_phase(fabric_edge_period), 700);
    core_steps = int'(real'(waits + 3) * fabric_period / core_period) + 1;
    for (int n = -1; n <= core_steps; n++) crossing_case(1, real'(n) * core_period + rnd_phase(core_period), 701);
    for (int n = -1; n <= waits + 2; n++) crossing_case(2, real'(n) * fabric_edge_period + rnd_phase(fabric_edge_period), 702);
    note($sformatf("entries whole old / whole new: fabric reset %0d/%0d, core reset %0d/%0d, both %0d/%0d",
                   crossing_old[0], crossing_new[0], crossing_old[1], crossing_new[1], crossing_old[2], crossing_new[2]));

    // resets over a table read, next read from another macro, quarter-period steps
    for (int n = 0; n < READ_ENTRIES; n++)
      table_write(crossing_read_desc[n], crossing_read_index[n], {rnd_word(), rnd_word()});
    ahb_drain();
    ahb_post(0, table_address(1, crossing_read_index[1]) + 16'd4, 0, id);
    ahb_wait(id, resp, rdata);
    waits = ahb_result_waits[id % RESULT_SLOTS];
    note($sformatf("a table read crossing takes %0d wait states", waits));
    for (int n = 0; n <= 4 * (waits + 2); n++)
      crossing_read_case(0, real'(n) * fabric_edge_period / 4.0 + rnd_phase(fabric_edge_period / 4.0), n % READ_ENTRIES,
                         (n + 1 + (n / READ_ENTRIES) % 3) % READ_ENTRIES);
    core_steps = int'(real'(waits + 3) * fabric_period / core_period) + 1;
    for (int n = 0; n <= 2 * core_steps; n++)
      crossing_read_case(1, real'(n) * core_period / 2.0 + rnd_phase(core_period / 2.0), n % READ_ENTRIES,
                         (n + 1 + (n / READ_ENTRIES) % 3) % READ_ENTRIES);
    note($sformatf("interrupted table reads answered OKAY / dropped or ERROR: fabric reset %0d/%0d, core reset %0d/%0d",
                   crossing_read_done[0], crossing_read_lost[0], crossing_read_done[1], crossing_read_lost[1]));

    // the block still maps a frame afterwards
    small_tables(12, 24);
    start_small_frame(12, 24);
    src_valid_pct = 90;
    pnl_ready_pct = 90;
    wait_frames(1, 100000);
    table_expect(1, 700, "entry after the fabric reset sweep");
    table_expect(1, 701, "entry after the core reset sweep");
  endtask

  // ==========================================================================
  // Run: line release and frame end
  // ==========================================================================
  // Lines from full_lines on are two beats long: no row reads them, and the
  // writer still has to take every one of them before the next src_sof.
  function automatic source_frame tail_frame(int full_lines, int lines, int full_beats);
    source_frame frame;
    frame = new;
    frame.sof = 1;
    for (int n = 0; n < lines; n++) frame.line_beats.push_back((n < full_lines) ? full_beats : 2);
    frame.tail_beats = 0;
    return frame;
  endfunction

  function automatic logic [47:0] run_signature(logic [63:0] desc, int groups, int s, int len);
    logic [47:0] signature;
    signature = '0;
    for (int j = 0; j < groups; j++) signature = signature * 48'd1000003 + {8'd0, run_group(decode_run(desc), j, s, len)};
    return signature;
  endfunction

  function automatic int row_log_find(int frame_id, int row);
    for (int n = row_log.size() - 1; n >= 0; n--)
      if (row_log[n].frame == frame_id && row_log[n].row == row) return n;
    return -1;
  endfunction

  task automatic wait_source_taken(input int limit, input string what);
    int guard;
    guard = 0;
    while (src_cur != null || src_queue.size() > 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("%s: the writer stopped at line %0d beat %0d of the source frame after the panel frame ended",
                       what, src_line, src_beat));
        finish_run();
      end
    end
  endtask

  // Row 0 takes line 0, row 1 jumps to base + offset at 1:1 over the whole row
  task automatic jump_case(input int base, input int offset, input int limit, input bit clear_enable = 0);
    int id, line, index;
    logic [31:0] value;
    logic [63:0] desc [2];
    string what;
    line = base + offset;
    what = $sformatf("row 1 with base %0d and offset %0d", base, offset);
    desc[0] = make_desc(10922, ONE_TO_ONE_STEP, 1440, 0, 0, 0);
    desc[1] = make_desc(10922, ONE_TO_ONE_STEP, 1440, offset, 0, 0);
    table_write(1, 0, desc[0]);
    table_write(1, 1, desc[1]);
    table_write(0, 0, make_row(0, 1, 0));
    table_write(0, 1, make_row(1, 1, base));
    ahb_drain();
    id = frame_count;
    src_queue.push_back(tail_frame(line + 1, 720, 960));
    if (clear_enable) begin
      wait_rows(sb_rows_done + 1, limit);
      reg_write(ADDR_CTRL, 32'd0);
    end
    wait_frames(sb_frames_done + 1, limit);
    index = row_log_find(id, 0);
    if (index < 0 || row_log[index].signature !== run_signature(desc[0], 1440, 0, 1920))
      fail($sformatf("%s: row 0 does not show source line 0 at 1:1", what));
    index = row_log_find(id, 1);
    if (index < 0 || row_log[index].signature !== run_signature(desc[1], 1440, line, 1920))
      fail($sformatf("%s: row 1 does not show source line %0d at 1:1", what, line));
    else note($sformatf("%s shows source line %0d at 1:1", what, line));
    wait_source_taken(20000, what);

    // with ENABLE cleared the next source frame is discarded
    if (clear_enable) begin
      src_queue.push_back(tail_frame(0, 6, 2));
      wait_source_taken(2000, "frame with ENABLE 0");
      check_no_traffic(200);
      reg_read(ADDR_STATUS, value);
      if (value[0] !== 1'b0) fail($sformatf("STATUS %08h with ENABLE 0 after the frame, FRAME_ACTIVE clear expected", value));
      reg_write(ADDR_CTRL, 32'd1);
    end
  endtask

  // The reference layout cut to 16 rows over two frames of 720 lines
  task automatic short_panel_case();
    int first_id, index, worst_frame, worst_row;
    longint cycles, previous;
    real rate, worst_rate;
    build_reference_layout();
    compare_with_model();
    for (int r = 0; r < 32; r++) table_write(0, r, reference_rows[r]);
    for (int d = 0; d < reference_first[32]; d++) table_write(1, d, reference_descs[d]);
    ahb_drain();
    set_geometry(1440, 16, 720);
    reference_frames = 1;
    first_id = frame_count;
    for (int n = 0; n < 2; n++) begin
      src_queue.push_back(tail_frame(32, 720, 960));
      wait_frames(sb_frames_done + 1, 60000);
      wait_source_taken(20000, $sformatf("frame %0d of the reference layout with PANEL_ROWS 16", n));
    end
    reference_frames = 0;

    // every row of both frames; row 0 counts from the completion of line 0
    worst_rate  = 1.0e9;
    worst_frame = -1;
    worst_row   = -1;
    for (int id = first_id; id < first_id + 2; id++) begin
      for (int r = 0; r < 16; r++) begin
        index = row_log_find(id, r);
        if (r == 0) previous = first_line_of.exists(id) ? first_line_of[id] : -1;
        else previous = (row_log_find(id, r - 1) < 0) ? -1 : row_log[row_log_find(id, r - 1)].cycle;
        if (index < 0 || previous < 0) begin
          fail($sformatf("frame %0d row %0d: no start or end cycle for the rate", id, r));
          continue;
        end
        cycles = row_log[index].cycle - previous;
        rate   = 4.0 * 1440.0 / real'(cycles);
        if (rate < worst_rate) begin
          worst_rate  = rate;
          worst_frame = id;
          worst_row   = r;
        end
        if (r == 0) note($sformatf("frame %0d row 0: %0d cycles from the completion of line 0, %0.4f subpixels a cycle", id, cycles, rate));
      end
    end
    note($sformatf("reference layout with PANEL_ROWS 16: slowest row %0d of frame %0d at %0.4f subpixels a cycle",
                   worst_row, worst_frame, worst_rate));
    if (worst_rate < 3.0)
      fail($sformatf("frame %0d row %0d runs at %0.4f subpixels a cycle, below 3.0", worst_frame, worst_row, worst_rate));
  endtask

  // Early restart after 9 lines. The last row ends on word 0 of ring line 0
  // (bank 0, row 0), where the next frame's first beat is written, and a
  // panel stall placed k groups before its end keeps those reads waiting.
  task automatic early_restart_tables();
    for (int r = 0; r < 9; r++) begin
      table_write(1, r, make_desc(10922, ONE_TO_ONE_STEP, 40, 0, r % 3, r));
      table_write(0, r, make_row(r, 1, r));
    end
    table_write(1, 10, make_desc(10922, ONE_TO_ONE_STEP, 20, 1, 0, 4));
    table_write(1, 11, make_desc(longint'(20) * 65536, ONE_TO_ONE_STEP, 20, 0, 1, 6));
    table_write(0, 9, make_row(10, 2, 8));
    table_write(1, 12, make_desc(longint'(3) * 65536, 30000, 30, 0, 2, 2));
    table_write(1, 13, make_desc(0, 40000, 30, 1, 0, 11));
    table_write(0, 10, make_row(12, 2, 8));
    table_write(1, 14, make_desc(10922, ONE_TO_ONE_STEP, 40, 0, 0, 3));
    table_write(1, 15, make_desc(0, 4096, 12, 0, 1, 9));
    table_write(1, 16, make_desc(32768, 0, 12, 0, 1, 7));
    table_write(0, 11, make_row(14, 3, 8));
    ahb_drain();
  endtask

  task automatic hold_before_frame_end(input int frame_id, input int groups_left, input int cycles);
    int guard;
    guard = 0;
    forever begin
      @(posedge core_clk);
      if (frames.size() > 0 && frames[0].id == frame_id && sb_row == frames[0].rows - 1
          && sb_group >= frames[0].groups - 1 - groups_left) break;
      if (frames.size() > 0 && frames[0].id > frame_id) begin
        fail($sformatf("bench sequence: frame %0d passed before its stall", frame_id));
        return;
      end
      guard++;
      if (guard > 20000) begin
        fail($sformatf("time-out waiting for the last row of frame %0d, %0d groups before its end", frame_id, groups_left));
        finish_run();
      end
    end
    pnl_hold_left = cycles;
  endtask

  task automatic early_restart_case();
    int first_id, early_frames, early_before, done_before, overlap_before;
    logic [31:0] value;
    early_restart_tables();
    set_geometry(64, 12, 16);
    reg_write(ADDR_IRQ_STATUS, 32'd3);
    early_before = early_restarts;
    early_frames = 22;
    first_id = frame_count;
    done_before = sb_frames_done;
    overlap_before = sof_before_end;
    for (int n = 0; n < early_frames; n++) src_queue.push_back(uniform_frame(1, 9, 32));
    src_queue.push_back(uniform_frame(1, 16, 32));
    for (int k = 0; k < 20; k++) hold_before_frame_end(first_id + k, k, 24);
    pnl_ready_pct = 50;
    wait_frames(done_before + early_frames + 1, 40000);
    pnl_ready_pct = 100;
    if (early_restarts - early_before != early_frames)
      fail($sformatf("%0d early restarts seen by the bench, expected %0d", early_restarts - early_before, early_frames));
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[1] !== 1'b1) fail($sformatf("IRQ_STATUS %08h after early restarts, SOURCE_EARLY expected", value));
    note($sformatf("%0d early restarts with the last row on the bank and row of the next frame's first write", early_frames));
    note($sformatf("%0d of them took the held src_sof while groups of the last row were still to be delivered",
                   sof_before_end - overlap_before));
  endtask

  task automatic test_release();
    reg_write(ADDR_CTRL, 32'd1);
    src_valid_pct = 100;
    pnl_ready_pct = 100;

    // a row base that jumps ahead of the ring
    set_geometry(1440, 2, 720);
    jump_case(8, 0, 60000);
    jump_case(2, 6, 60000, 1);
    jump_case(20, 0, 80000);

    // panel frame ends before the source frame
    short_panel_case();

    // frame end against the next frame's first writes
    early_restart_case();
  endtask

  // ==========================================================================
  // Run: frame turnaround
  // ==========================================================================
  // Frames of TURNAROUND_ROWS rows of the reference layout, one source line a
  // row, sent back to back, so every src_sof after the first waits for the
  // end of the panel frame as in the reference layout.
  task automatic test_turnaround();
    int first_id, index, lead, beats;
    longint last_group, read_start, cycles, limit;
    real rate;
    beats = 960;
    build_reference_layout();
    compare_with_model();
    for (int r = 0; r < TURNAROUND_ROWS; r++) table_write(0, r, reference_rows[r]);
    for (int d = 0; d < reference_first[TURNAROUND_ROWS]; d++) table_write(1, d, reference_descs[d]);
    ahb_drain();
    set_geometry(1440, TURNAROUND_ROWS, TURNAROUND_ROWS);
    reg_write(ADDR_CTRL, 32'd1);
    reference_frames  = 1;
    turnaround_active = 1;
    src_valid_pct     = 100;
    pnl_ready_pct     = 100;
    first_id = frame_count;
    for (int n = 0; n < BOUNDARY_FRAMES; n++) src_queue.push_back(uniform_frame(1, TURNAROUND_ROWS, beats));
    wait_frames(sb_frames_done + BOUNDARY_FRAMES, BOUNDARY_FRAMES * TURNAROUND_ROWS * 4000);
    reference_frames  = 0;
    turnaround_active = 0;

    // bound of the frame turnaround: beats of line 0 and the pipeline
    limit = beats + PIPELINE_CYCLES;
    for (int id = first_id + 1; id < first_id + BOUNDARY_FRAMES; id++) begin
      index = row_log_find(id - 1, TURNAROUND_ROWS - 1);
      if (index < 0 || row_log_find(id, 0) < 0 || !row0_read_of.exists(id) || !row0_first_of.exists(id)
          || !sof_presented_of.exists(id)) begin
        fail($sformatf("frame %0d: no cycle for the last group of frame %0d, the src_sof beat or row 0", id, id - 1));
        continue;
      end
      last_group = row_log[index].cycle;
      read_start = row0_read_of[id];
      if (sof_presented_of[id] >= last_group)
        fail($sformatf("bench sequence: the src_sof beat of frame %0d came %0d cycles after the last group of frame %0d",
                       id, sof_presented_of[id] - last_group, id - 1));
      cycles = read_start - last_group;
      note($sformatf("frame %0d to %0d: first group %0d cycles and first group reading line 0 %0d cycles after the last group, limit %0d",
                     id - 1, id, row0_first_of[id] - last_group, cycles, limit));
      if (cycles > limit)
        fail($sformatf("frame turnaround of %0d cycles from frame %0d to %0d exceeds %0d", cycles, id - 1, id, limit));

      // row 0 counts from its first group that reads a source line
      index = row_log_find(id, 0);
      lead  = row0_lead_of[id];
      cycles = row_log[index].cycle - read_start + 1;
      rate = 4.0 * real'(1440 - lead) / real'(cycles);
      note($sformatf("frame %0d row 0: %0d groups in %0d cycles from its first group reading line 0, %0.4f subpixels a cycle",
                     id, 1440 - lead, cycles, rate));
      if (rate < 3.0) fail($sformatf("frame %0d row 0 runs at %0.4f subpixels a cycle, below 3.0", id, rate));
    end
  endtask

  // ==========================================================================
  // Run: registers, bus errors, irq and memory test
  // ==========================================================================
  task automatic expect_error(input bit write, input logic [15:0] addr, input logic [2:0] size, input string what);
    int id, resp;
    logic [31:0] rdata;
    ahb_post(write, addr, 32'hFFFF_FFFF, id, size);
    ahb_wait(id, resp, rdata);
    if (resp != RESP_ERROR) fail($sformatf("%s: %s %04h size %0d answered OKAY", what, write ? "write" : "read", addr, size));
  endtask

  task automatic run_bist(input bit restart_midway, output int cycles);
    longint start;
    int guard;
    logic [31:0] value;
    @(posedge core_clk);
    bist_start <= 1'b1;
    @(posedge core_clk);
    bist_start <= 1'b0;
    start = core_cycle;
    wait_core(2);
    if (bist_done !== 1'b0) fail("bist_done still high two cycles after bist_start");
    guard = 0;
    while (bist_done !== 1'b1) begin
      @(posedge core_clk);
      guard++;
      if (bist_done === 1'b1) break;
      if (guard > 3 && (src_ready !== 1'b0 || pnl_valid !== 1'b0)) begin
        fail("src_ready or pnl_valid high during the memory test");
        break;
      end
      if (guard == 2000) begin
        reg_read(ADDR_STATUS, value);
        if (value[1] !== 1'b1) fail($sformatf("STATUS %08h during the memory test, BIST_ACTIVE expected", value));
      end
      if (restart_midway && guard == 4000) begin
        bist_start <= 1'b1;
        @(posedge core_clk);
        bist_start <= 1'b0;
        guard++;
      end
      if (guard > 12000) begin
        fail("bist_done never rose");
        break;
      end
    end
    cycles = int'(core_cycle - start);
    if (bist_fail !== 1'b0) fail("bist_fail set on a fault-free memory");
  endtask

  task automatic test_regs();
    int id, resp, cycles, rows, groups;
    logic [31:0] value, rdata;
    int ids [8];

    // reset values and masks
    registers_at_reset("reset value");
    reg_write(ADDR_ROW_GROUPS, 32'hFFFF_FFFF);
    reg_write(ADDR_PANEL_ROWS, 32'hFFFF_FFFF);
    reg_write(ADDR_FRAME_LINES, 32'hFFFF_FFFF);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_ROW_GROUPS, 32'h7FF, "reserved bits");
    reg_expect(ADDR_PANEL_ROWS, 32'h3FF, "reserved bits");
    reg_expect(ADDR_FRAME_LINES, 32'h7FF, "reserved bits");
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, "reserved bits");
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "write to a read-only register");
    reg_expect(ADDR_STATUS, 32'h0, "write to a read-only register");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "write of 1 to clear bits that are clear");
    if (irq !== 1'b0) fail("irq high with IRQ_STATUS clear");

    // bad size, alignment and address: two-cycle ERROR, no effect
    reg_write(ADDR_ROW_GROUPS, 32'd100);
    expect_error(1, ADDR_ROW_GROUPS, 3'd0, "byte write");
    expect_error(1, ADDR_ROW_GROUPS, 3'd1, "halfword write");
    expect_error(1, ADDR_ROW_GROUPS, 3'd3, "doubleword write");
    expect_error(0, ADDR_ROW_GROUPS, 3'd1, "halfword read");
    expect_error(1, ADDR_ROW_GROUPS + 16'd2, 3'd2, "unaligned write");
    expect_error(1, ADDR_ROW_GROUPS + 16'd1, 3'd2, "unaligned write");
    expect_error(0, ADDR_ID + 16'd3, 3'd2, "unaligned read");
    expect_error(1, 16'h0020, 3'd2, "address outside the map");
    expect_error(0, 16'h1FFC, 3'd2, "address outside the map");
    expect_error(1, 16'h4000, 3'd2, "address outside the map");
    expect_error(0, 16'h7FFC, 3'd2, "address outside the map");
    expect_error(1, 16'hE000, 3'd2, "address outside the map");
    expect_error(0, 16'hFFFC, 3'd2, "address outside the map");
    expect_error(1, ROW_TABLE_BASE, 3'd1, "halfword table write");
    expect_error(1, DESC_TABLE_BASE + 16'd6, 3'd2, "unaligned table write");
    reg_expect(ADDR_ROW_GROUPS, 32'd100, "register after refused writes");

    // IDLE, BUSY and unselected transfers
    ahb_post(1, ADDR_ROW_GROUPS, 32'd55, id, 3'd2, HTRANS_IDLE);
    ahb_post(1, ADDR_ROW_GROUPS, 32'd56, id, 3'd2, HTRANS_BUSY);
    ahb_post(1, ADDR_ROW_GROUPS, 32'd57, id, 3'd2, HTRANS_NONSEQ, 0);
    ahb_post(0, ADDR_ROW_GROUPS, 32'd0, id, 3'd2, HTRANS_BUSY);
    ahb_drain();
    reg_expect(ADDR_ROW_GROUPS, 32'd100, "IDLE, BUSY or unselected write");

    // pipelined accesses complete in bus order
    ahb_post(1, ADDR_FRAME_LINES, 32'd11, ids[0]);
    ahb_post(0, ADDR_FRAME_LINES, 32'd0, ids[1]);
    ahb_post(1, ADDR_FRAME_LINES, 32'd12, ids[2]);
    ahb_post(1, table_address(0, 900), 32'hCAFE_0001, ids[3]);
    ahb_post(1, table_address(0, 900) + 16'd4, 32'h0000_0002, ids[4]);
    ahb_post(0, ADDR_FRAME_LINES, 32'd0, ids[5]);
    ahb_post(0, table_address(0, 900) + 16'd4, 32'd0, ids[6]);
    ahb_post(0, table_address(0, 900), 32'd0, ids[7]);
    ahb_drain();
    if (ahb_result_data[ids[1] % RESULT_SLOTS] !== 32'd11 || ahb_result_data[ids[5] % RESULT_SLOTS] !== 32'd12
        || ahb_result_data[ids[6] % RESULT_SLOTS] !== 32'd2 || ahb_result_data[ids[7] % RESULT_SLOTS] !== 32'hCAFE_0001)
      fail("back-to-back accesses not performed in bus order");
    row_now[900] = 64'h0000_0002_CAFE_0001;
    staging_now  = 32'hCAFE_0001;

    // a high-word write commits whatever the staging register holds
    ahb_post(1, table_address(1, 901) + 16'd4, 32'h0BAD_F00D, id);
    ahb_wait(id, resp, rdata);
    desc_now[901] = {32'h0BAD_F00D, staging_now};
    table_expect(1, 901, "high-word write with the staging register from another entry");
    table_write(1, 902, 64'h0123_4567_89AB_CDEF);
    ahb_drain();
    table_expect(1, 902, "table window");

    // frame with irq, STATUS and W1C
    rows   = 12;
    groups = 24;
    small_tables(rows, groups);
    set_geometry(groups, rows, rows + 2);
    // CTRL is read back with IRQ_ENABLE at 0 here and at 1 before the memory
    // test, so that its value differs from IRQ_ENABLE's both times
    reg_write(ADDR_IRQ_ENABLE, 32'd0);
    reg_write(ADDR_CTRL, 32'd1);
    reg_expect(ADDR_CTRL, 32'd1, "CTRL after a write of 1");
    src_valid_pct = 90;
    pnl_ready_pct = 80;
    src_queue.push_back(uniform_frame(1, rows + 2, 32));
    wait_rows(4, 50000);
    id = sb_row;
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS %08h during a frame, FRAME_ACTIVE expected", value));
    if (int'(value[25:16]) < id || int'(value[25:16]) >= rows)
      fail($sformatf("STATUS current row %0d during output row %0d", value[25:16], id));
    if (irq !== 1'b0) fail("irq high during the frame");
    wait_frames(1, 100000);
    wait_fabric(8);
    if (irq !== 1'b0) fail("irq high with FRAME_DONE not enabled");
    reg_expect(ADDR_IRQ_STATUS, 32'd1, "FRAME_DONE");
    reg_write(ADDR_IRQ_ENABLE, 32'd1);
    #(3.0 * fabric_period + 0.5);
    if (irq !== 1'b1) fail("irq low three fabric cycles after FRAME_DONE was enabled");
    reg_write(ADDR_IRQ_STATUS, 32'd2);
    reg_expect(ADDR_IRQ_STATUS, 32'd1, "write of 1 to the other bit");
    reg_write(ADDR_IRQ_STATUS, 32'd1);
    #(3.0 * fabric_period + 0.5);
    if (irq !== 1'b0) fail("irq high three fabric cycles after FRAME_DONE was cleared");
    reg_expect(ADDR_IRQ_STATUS, 32'd0, "after W1C");
    wait_source_idle(20000);
    reg_read(ADDR_STATUS, value);
    if (value[1:0] !== 2'b00) fail($sformatf("STATUS %08h after the frame, FRAME_ACTIVE and BIST_ACTIVE clear expected", value));

    // memory test, with a second bist_start during it (ignored)
    reg_write(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_CTRL, 32'd0, "CTRL after a write of 0");
    src_valid_pct = 100;
    src_queue.push_back(uniform_frame(0, 40, 400));
    run_bist(1, cycles);
    note($sformatf("memory test took %0d core cycles", cycles));
    if (cycles < 10000 || cycles > 10600) fail($sformatf("memory test took %0d cycles, about 10,250 expected", cycles));
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b0) fail("BIST_ACTIVE still set after bist_done");
    wait_core(20);
    if (bist_done !== 1'b1) fail("bist_done did not stay high");

    // bist_start while ENABLE is 1 is ignored
    reg_write(ADDR_CTRL, 32'd1);
    @(posedge core_clk);
    bist_start <= 1'b1;
    @(posedge core_clk);
    bist_start <= 1'b0;
    wait_core(100);
    if (bist_done !== 1'b1) fail("bist_start while ENABLE is 1 started a test");
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b0) fail("BIST_ACTIVE set after bist_start while ENABLE is 1");
    reg_write(ADDR_CTRL, 32'd0);

    // core reset during a test, then a whole test
    @(posedge core_clk);
    bist_start <= 1'b1;
    @(posedge core_clk);
    bist_start <= 1'b0;
    wait_core(3000);
    #(rnd_phase(core_period));
    core_reset_pulse(core_min_reset_ns);
    wait_core_up();
    // The reset abandons the test: with no new bist_start, bist_done and
    // bist_fail stay low for longer than a whole test takes.
    for (int n = 0; n < 10600; n++) begin
      @(posedge core_clk);
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
        fail($sformatf("bist_done %b, bist_fail %b %0d core cycles after a core reset that interrupted a memory test",
                       bist_done, bist_fail, n));
        break;
      end
      if (n == 2000) begin
        reg_read(ADDR_STATUS, value);
        if (value[1] !== 1'b0) fail($sformatf("STATUS %08h after a core reset during a memory test, BIST_ACTIVE clear expected", value));
      end
    end
    run_bist(0, cycles);
    note($sformatf("memory test after core reset took %0d core cycles", cycles));
    wait_source_idle(100000);

    // the test overwrote the tables: write them again and map a frame
    for (int n = 0; n < ROW_ENTRIES; n++) row_now[n] = '0;
    for (int n = 0; n < DESCRIPTORS; n++) desc_now[n] = '0;
    small_tables(rows, groups);
    set_geometry(groups, rows, rows + 2);
    reg_write(ADDR_CTRL, 32'd1);
    src_valid_pct = 90;
    src_queue.push_back(uniform_frame(1, rows + 2, 32));
    wait_frames(2, 100000);
  endtask

  // ==========================================================================
  // Run: scan shift between two stretches of traffic
  // ==========================================================================
  // Not a run of design.json, which holds sign-off's limit of twelve runs:
  // tb/internal_checks.sh adds it. Nothing at the ports is judged from
  // test_mode rising until both resets are released in functional mode, and
  // the tables are written again afterwards, since the specification keeps
  // nothing of the shift.
  task automatic test_scan_shift();
    int rows, groups, id, writes;
    logic [31:0] value;
    real functional_core, functional_fabric;
    rows   = 12;
    groups = 24;
    functional_core   = core_period;
    functional_fabric = fabric_period;

    // traffic: tables, geometry, a frame, register reads
    small_tables(rows, groups);
    src_valid_pct = 90;
    pnl_ready_pct = 80;
    start_small_frame(rows, groups);
    wait_rows(3, 50000);
    reg_expect(ADDR_ID, ID_VALUE, "ID during a frame before scan shift");
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS %08h during a frame, FRAME_ACTIVE expected", value));
    wait_frames(1, 100000);
    wait_source_idle(50000);
    reg_write(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_IRQ_STATUS, 32'd1, "FRAME_DONE before scan shift");
    table_expect(1, 5, "descriptor before scan shift");
    ahb_drain();

    // test mode, then shift with both clocks at 40 ns
    bench_live = 0;
    @(negedge core_clk);
    test_mode = 1'b1;
    @(negedge core_clk);
    scan_en       = 1'b1;
    core_period   = 40.0;
    fabric_period = 40.0;
    note("scan shift: test_mode and scan_en 1, both clocks at 40 ns");
    writes = 0;
    for (int n = 0; n < 300; n++) begin
      @(negedge core_clk);
      scan_in    = 8'(rnd(256));
      bist_start = 1'(rnd(2));
      if (rnd(6) == 0) begin
        case (rnd(3))
          0: ahb_post(1, table_address(rnd(2), rnd(2 * rows)) + 16'(4 * rnd(2)), rnd_word(), id);
          1: ahb_post(1, ADDR_CTRL, rnd_word(), id);
          default: ahb_post(1, ADDR_ROW_GROUPS + 16'(4 * rnd(5)), rnd_word(), id);
        endcase
        writes++;
      end
    end

    // both resets while scan_en is 1; writes not yet on the bus are given up
    ahb_queue.delete();
    @(negedge core_clk);
    core_reset_assert();
    fabric_rst_n     = 1'b0;
    fabric_fall_time = $realtime;
    staging_now      = '0;
    wait_core(8);
    @(negedge core_clk);
    scan_en    = 1'b0;
    scan_in    = '0;
    bist_start = 1'b0;
    @(negedge core_clk);
    test_mode = 1'b0;
    core_period   = functional_core;
    fabric_period = functional_fabric;
    note($sformatf("scan shift ended after %0d AHB writes posted; clocks back at %0.3f and %0.3f ns",
                   writes, core_period, fabric_period));

    // resets held for their minimum length at the functional clocks, then released
    wait_core(2);
    #(core_min_reset_ns);
    @(posedge fabric_clk);
    fabric_rst_n        <= 1'b1;
    fabric_release_time = $realtime;
    #(rnd_phase(core_period));
    core_reset_release();
    wait_core_up();
    abandon_frames();
    bench_live = 1;

    // normal operation: reset values, new tables, two frames
    registers_at_reset("after scan shift");
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) fail("bist_done or bist_fail high after scan shift and core reset");
    small_tables(rows, groups);
    for (int r = 0; r < rows; r++) table_expect(0, r, "row entry written after scan shift");
    start_small_frame(rows, groups);
    wait_frames(sb_frames_done + 1, 100000);
    wait_source_idle(50000);
    src_queue.push_back(uniform_frame(1, rows + 2, 32));
    wait_frames(sb_frames_done + 1, 100000);
    reg_expect(ADDR_IRQ_STATUS, 32'd1, "FRAME_DONE after scan shift");
  endtask

  // ==========================================================================
  // Start and end of a run
  // ==========================================================================
  function automatic string requested_run();
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    return name;
  endfunction

  // Clocks, watchdog and both resets; returns with the core up and bench_live set
  task automatic start_run();
    // plusargs
    test_name = requested_run();
    seed = 1;
    core_period = 9.434;
    fabric_period = 13.333;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    test_rng   = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h0000_0001_0000_01B3;
    core_rng   = xorshift(test_rng ^ 64'h0123_4567_89AB_CDEF);
    fabric_rng = xorshift(test_rng ^ 64'h0F1E_2D3C_4B5A_6978);
    fabric_phase = 1.0 + real'(rnd(1000)) * 0.01;
    core_min_reset_ns = 170.0;
    if (16.0 * core_period > core_min_reset_ns) core_min_reset_ns = 16.0 * core_period;
    if (8.0 * fabric_period > core_min_reset_ns) core_min_reset_ns = 8.0 * fabric_period;

    // bench state
    error_count = 0;
    bench_live = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    foreach (row_now[n]) row_now[n] = '0;
    foreach (desc_now[n]) desc_now[n] = '0;
    staging_now = '0;
    enable_shadow = 0;
    row_groups_shadow = 1440;
    panel_rows_shadow = 720;
    frame_lines_shadow = 720;
    enable_write_pending = 0;
    geometry_write_pending = 0;
    core_reset_seen = 0;
    core_reset_edges = 0;
    core_rise_edges = 0;
    core_fall_time = 0.0;
    core_rise_time = NEVER;
    core_edge3_time = 0.0;
    core_leave_time = NEVER;
    core_leave_seen_time = NEVER;
    core_leave_fabric_edges = 0;
    core_resets_done = 0;
    fabric_fall_time = 0.0;
    fabric_release_time = 0.0;
    last_fabric_posedge = 0.0;
    fabric_edge_period = fabric_period;
    src_cur = null;
    src_line = 0;
    src_beat = 0;
    src_valid_pct = 100;
    accepted_line = 0;
    accepted_beat = 0;
    source_record = null;
    beats_accepted = 0;
    pnl_ready_pct = 100;
    pnl_hold_left = 0;
    prev_pnl_valid = 0;
    prev_pnl_ready = 0;
    prev_pnl_data = '0;
    prev_pnl_sof = 0;
    prev_pnl_eol = 0;
    prev_pnl_checked = 0;
    groups_transferred = 0;
    frame_count = 0;
    sb_row = 0;
    sb_group = 0;
    sb_fb = 0;
    sb_row_failed = 0;
    cand_same = 1;
    group_one_to_one = 0;
    sb_signature = '0;
    sb_rows_done = 0;
    sb_frames_done = 0;
    sb_frames_abandoned = 0;
    sb_groups_checked = 0;
    sb_one_to_one_groups = 0;
    rows_same = 0;
    rows_old = 0;
    rows_new = 0;
    rows_either = 0;
    early_restarts = 0;
    sof_before_end = 0;
    last_frame_end_time = 0.0;
    workload_active = 0;
    workload_frame_id = -1;
    turnaround_active = 0;
    row0_read_group = -1;
    reference_frames = 0;
    model_signature_loaded = 0;
    foreach (row_end_cycle[n]) row_end_cycle[n] = 0;
    ahb_address_valid = 0;
    ahb_data_valid = 0;
    ahb_data_counts = 0;
    ahb_error_first = 0;
    ahb_data_waits = 0;
    ahb_data_time = 0.0;
    ahb_next_id = 0;
    foreach (ahb_result_id[n]) ahb_result_id[n] = -1;
    ahb_errors_required = 0;
    ahb_okays_required = 0;
    foreach (crossing_old[n]) crossing_old[n] = 0;
    foreach (crossing_new[n]) crossing_new[n] = 0;
    foreach (crossing_read_done[n]) crossing_read_done[n] = 0;
    foreach (crossing_read_lost[n]) crossing_read_lost[n] = 0;
    background_reads = 0;
    background_running = 0;
    checked_reads = 0;
    reset_request_valid = 0;

    // inputs; both resets from time 0 at their minimum length
    core_rst_n    = 1'b0;
    fabric_rst_n  = 1'b0;
    src_valid     = 1'b0;
    src_data      = '0;
    src_sof       = 1'b0;
    src_eol       = 1'b0;
    pnl_ready     = 1'b0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = HTRANS_IDLE;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hburst    = '0;
    ahb_hprot     = '0;
    ahb_hmastlock = 1'b0;
    ahb_hwdata    = '0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    bist_start    = 1'b0;
    core_clk      = 1'b0;
    fabric_clk    = 1'b0;

    // clocks, asynchronous phase
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(fabric_phase);
        forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
      end
    join_none

    // watchdog
    watchdog_ns = (test_name == "workload") ? 3.0e6 : 6.0e6;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    note($sformatf("run %s, seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns", test_name, seed, core_period, fabric_period));
    fork
      fabric_reset_pulse(2, 0);
    join_none
    #(core_min_reset_ns);
    core_reset_release();
    wait_core_up();
    bench_live = 1;
  endtask

  task automatic close_run();
    // nothing may be left over
    if (test_name != "workload") begin
      wait_core(50);
      if (frames.size() != 0) fail($sformatf("%0d panel frames expected but not produced", frames.size()));
    end
    note($sformatf("%0d groups checked, %0d rows, %0d frames, %0d source beats", sb_groups_checked, sb_rows_done,
                   sb_frames_done, beats_accepted));
    finish_run();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // One process for each run. Verilator inlines every task that waits into
  // the process that calls it, and a single process holding all the runs
  // took minutes to compile.
  //
  // The selected process runs the start-up itself. A process woken by
  // bench_live would start after the AHB master has taken its queue on that
  // fabric edge, and every run would move by a fabric cycle.
  initial if (requested_run() == "workload") begin
    start_run();
    test_workload();
    close_run();
  end

  initial if (requested_run() == "order") begin
    start_run();
    test_order();
    close_run();
  end

  initial if (requested_run() == "rewrite") begin
    start_run();
    test_rewrite();
    close_run();
  end

  initial if (requested_run() == "badtable") begin
    start_run();
    test_badtable();
    close_run();
  end

  initial if (requested_run() == "random") begin
    start_run();
    test_random();
    close_run();
  end

  initial if (requested_run() == "core_reset") begin
    start_run();
    test_core_reset();
    close_run();
  end

  initial if (requested_run() == "fabric_reset") begin
    start_run();
    test_fabric_reset();
    close_run();
  end

  initial if (requested_run() == "crossing") begin
    start_run();
    test_crossing();
    close_run();
  end

  initial if (requested_run() == "regs") begin
    start_run();
    test_regs();
    close_run();
  end

  initial if (requested_run() == "release") begin
    start_run();
    test_release();
    close_run();
  end

  initial if (requested_run() == "turnaround") begin
    start_run();
    test_turnaround();
    close_run();
  end

  initial if (requested_run() == "scan_shift") begin
    start_run();
    test_scan_shift();
    close_run();
  end

  // any other name
  initial begin
    case (requested_run())
      "workload", "order", "rewrite", "badtable", "random", "core_reset", "fabric_reset", "crossing", "regs",
      "release", "turnaround", "scan_shift": ;
      default: begin
        start_run();
        fail($sformatf("unknown test %s", test_name));
        close_run();
      end
    endcase
  end

endmodule
