// ============================================================================
// pxm_ahb_regs.sv : AHB-Lite slave, table window and control registers
// ============================================================================

module pxm_ahb_regs (
  // Fabric domain
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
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

  // Core domain
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        scan_en,
  output logic        enable,
  output logic [10:0] row_groups,
  output logic [9:0]  panel_rows,
  output logic [10:0] frame_lines,
  input  logic        frame_active,
  input  logic        bist_active,
  input  logic [9:0]  current_row,
  input  logic        frame_done,
  input  logic        source_early,
  output logic        table_request,
  output logic        table_write,
  output logic        table_select,
  output logic [11:0] table_index,
  output logic [63:0] table_wdata,
  input  logic        table_done,
  input  logic [63:0] table_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h50584D01;

  // Attributes of a single-access slave
  logic unused_ahb;
  assign unused_ahb = &{1'b0, ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_htrans[0]};

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic address_phase;
  logic hit_register;
  logic hit_row;
  logic hit_descriptor;
  logic access_legal;
  logic access_table;
  logic access_staged;

  assign address_phase  = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign hit_register   = ahb_haddr[15:5] == 11'd0;
  assign hit_row        = ahb_haddr[15:13] == 3'b001;
  assign hit_descriptor = ahb_haddr[15] & (ahb_haddr[14:13] != 2'b11);
  assign access_legal   = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00) & (hit_register | hit_row | hit_descriptor);
  assign access_table   = hit_row | hit_descriptor;
  assign access_staged  = access_table & ahb_hwrite & ~ahb_haddr[2];

  // --------------------------------------------------------------------------
  // Access registers
  // --------------------------------------------------------------------------

  logic        access_write_q;
  logic        access_table_q;
  logic        access_select_q;
  logic        access_high_q;
  logic [11:0] access_index_q;
  logic        access_load;

  always_ff @(posedge fabric_clk) begin
    if (access_load) begin
      access_write_q  <= ahb_hwrite;
      access_table_q  <= access_table;
      access_select_q <= ahb_haddr[15];
      access_high_q   <= ahb_haddr[2];
      if (ahb_haddr[15]) begin
        access_index_q <= ahb_haddr[14:3];
      end else if (access_table) begin
        access_index_q <= {2'b00, ahb_haddr[12:3]};
      end else begin
        access_index_q <= {9'd0, ahb_haddr[4:2]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slave state
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SLAVE_IDLE,
    SLAVE_START,
    SLAVE_WAIT,
    SLAVE_ERROR
  } slave_state_t;

  slave_state_t slave_state_q;
  logic         hreadyout_q;
  logic         hresp_q;
  logic         stage_pending_q;
  logic         crossing_start;
  logic         crossing_ready;
  logic         crossing_done;
  logic         core_in_reset;
  logic [63:0]  crossing_rdata;

  assign access_load    = (slave_state_q == SLAVE_IDLE) & address_phase;
  assign crossing_start = (slave_state_q == SLAVE_START) & ~core_in_reset;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      slave_state_q   <= SLAVE_IDLE;
      hreadyout_q     <= 1'b1;
      hresp_q         <= 1'b0;
      stage_pending_q <= 1'b0;
    end else begin
      stage_pending_q <= 1'b0;
      case (slave_state_q)
        SLAVE_IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
          if (address_phase) begin
            if (!access_legal) begin
              slave_state_q <= SLAVE_ERROR;
              hreadyout_q   <= 1'b0;
              hresp_q       <= 1'b1;
            end else if (access_staged) begin
              stage_pending_q <= 1'b1;
            end else begin
              slave_state_q <= SLAVE_START;
              hreadyout_q   <= 1'b0;
            end
          end
        end

        // Write data is valid here and held by the master while HREADYOUT is low
        SLAVE_START: begin
          if (core_in_reset) begin
            slave_state_q <= SLAVE_ERROR;
            hresp_q       <= 1'b1;
          end else if (crossing_ready) begin
            slave_state_q <= SLAVE_WAIT;
          end
        end

        SLAVE_WAIT: begin
          if (core_in_reset) begin
            slave_state_q <= SLAVE_ERROR;
            hresp_q       <= 1'b1;
          end else if (crossing_done) begin
            slave_state_q <= SLAVE_IDLE;
            hreadyout_q   <= 1'b1;
          end
        end

        // Second cycle of the ERROR response
        default: begin
          slave_state_q <= SLAVE_IDLE;
          hreadyout_q   <= 1'b1;
        end
      endcase
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic read_clock;
  logic read_load;

  assign read_load = (slave_state_q == SLAVE_WAIT) & crossing_done;

  pxm_clock_gate u_read_gate (
    .clock       (fabric_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    ahb_hrdata <= access_high_q ? crossing_rdata[63:32] : crossing_rdata[31:0];
  end

  // --------------------------------------------------------------------------
  // Table staging register
  // --------------------------------------------------------------------------

  logic [31:0] staging_q;
  logic        staging_clock;

  pxm_clock_gate u_staging_gate (
    .clock       (fabric_clk),
    .enable      (stage_pending_q),
    .test_enable (scan_en),
    .gated_clock (staging_clock)
  );

  always_ff @(posedge staging_clock or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      staging_q <= 32'd0;
    end else begin
      staging_q <= ahb_hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing
  // --------------------------------------------------------------------------

  // A register write carries its data in the high word, like a table commit.
  logic        core_request;
  logic [2:0]  core_command;
  logic [11:0] core_address;
  logic [63:0] core_wdata;
  logic        core_done;
  logic [63:0] core_rdata;

  pxm_cdc_handshake u_crossing (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .start         (crossing_start),
    .command       ({access_write_q, access_table_q, access_select_q}),
    .address       (access_index_q),
    .wdata         ({ahb_hwdata, staging_q}),
    .ready         (crossing_ready),
    .done          (crossing_done),
    .rdata         (crossing_rdata),
    .core_in_reset (core_in_reset),
    .core_clk      (core_clk),
    .reset_n       (reset_n),
    .core_request  (core_request),
    .core_command  (core_command),
    .core_address  (core_address),
    .core_wdata    (core_wdata),
    .core_done     (core_done),
    .core_rdata    (core_rdata)
  );

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  logic irq_pending_q;
  logic irq_sync;

  pxm_sync u_irq_sync (
    .clk      (fabric_clk),
    .data_in  (irq_pending_q),
    .data_out (irq_sync)
  );

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

  // --------------------------------------------------------------------------
  // Core-side access
  // --------------------------------------------------------------------------

  logic        register_write;
  logic [2:0]  register_offset;
  logic [10:0] register_wdata;
  logic [31:0] register_rdata;

  assign table_request   = core_request & core_command[1];
  assign table_write     = core_command[2];
  assign table_select    = core_command[0];
  assign table_index     = core_address;
  assign table_wdata     = core_wdata;

  assign register_write  = core_request & ~core_command[1] & core_command[2];
  assign register_offset = core_address[2:0];
  assign register_wdata  = core_wdata[42:32];

  // Register accesses complete in the cycle they are seen
  assign core_done  = core_command[1] ? table_done : 1'b1;
  assign core_rdata = core_command[1] ? table_rdata : {register_rdata, register_rdata};

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic [1:0] irq_status_q;
  logic [1:0] irq_enable_q;
  logic [1:0] irq_status_next;
  logic [1:0] irq_enable_next;
  logic       status_clear;
  logic       enable_write;

  assign status_clear    = register_write & (register_offset == 3'd6);
  assign enable_write    = register_write & (register_offset == 3'd7);

  // A status event wins over its clear in the same cycle
  assign irq_status_next = {source_early, frame_done} | (irq_status_q & ~({2{status_clear}} & register_wdata[1:0]));
  assign irq_enable_next = enable_write ? register_wdata[1:0] : irq_enable_q;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      enable        <= 1'b0;
      row_groups    <= 11'd1440;
      panel_rows    <= 10'd720;
      frame_lines   <= 11'd720;
      irq_status_q  <= 2'b00;
      irq_enable_q  <= 2'b00;
      irq_pending_q <= 1'b0;
    end else begin
      if (register_write & (register_offset == 3'd1)) begin
        enable <= register_wdata[0];
      end
      if (register_write & (register_offset == 3'd3)) begin
        row_groups <= register_wdata[10:0];
      end
      if (register_write & (register_offset == 3'd4)) begin
        panel_rows <= register_wdata[9:0];
      end
      if (register_write & (register_offset == 3'd5)) begin
        frame_lines <= register_wdata[10:0];
      end
      irq_status_q  <= irq_status_next;
      irq_enable_q  <= irq_enable_next;
      irq_pending_q <= |(irq_status_next & irq_enable_next);
    end
  end

  // Register read
  always_comb begin
    case (register_offset)
      3'd0:    register_rdata = ID_VALUE;
      3'd1:    register_rdata = {31'd0, enable};
      3'd2:    register_rdata = {6'd0, current_row, 14'd0, bist_active, frame_active};
      3'd3:    register_rdata = {21'd0, row_groups};
      3'd4:    register_rdata = {22'd0, panel_rows};
      3'd5:    register_rdata = {21'd0, frame_lines};
      3'd6:    register_rdata = {30'd0, irq_status_q};
      default: register_rdata = {30'd0, irq_enable_q};
    endcase
  end

endmodule
