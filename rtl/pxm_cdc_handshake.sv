// ============================================================================
// pxm_cdc_handshake.sv : four-phase register and table access crossing
// ============================================================================

module pxm_cdc_handshake (
  // Fabric side
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [2:0]  command,
  input  logic [11:0] address,
  input  logic [63:0] wdata,
  output logic        ready,
  output logic        done,
  output logic [63:0] rdata,
  output logic        core_in_reset,

  // Core side
  input  logic        core_clk,
  input  logic        reset_n,
  output logic        core_request,
  output logic [2:0]  core_command,
  output logic [11:0] core_address,
  output logic [63:0] core_wdata,
  input  logic        core_done,
  input  logic [63:0] core_rdata
);

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  logic request_q;
  logic acknowledge_q;
  logic core_running_q;
  logic acknowledge_sync;
  logic core_running_sync;
  logic payload_load;
  logic payload_clock;

  // Neither synchronizer has a reset, so after a fabric reset an acknowledge
  // still in flight is seen high and no request starts before it falls.
  pxm_sync u_acknowledge_sync (
    .clk      (fabric_clk),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_sync)
  );

  pxm_sync u_core_reset_sync (
    .clk      (fabric_clk),
    .data_in  (core_running_q),
    .data_out (core_running_sync)
  );

  assign core_in_reset = ~core_running_sync;
  assign ready         = ~request_q & ~acknowledge_sync & core_running_sync;
  assign done          = request_q & acknowledge_sync & core_running_sync;
  assign payload_load  = start & ready;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request_q <= 1'b0;
    end else if (core_in_reset | done) begin
      request_q <= 1'b0;
    end else if (payload_load) begin
      request_q <= 1'b1;
    end
  end

  // Payload held without reset
  pxm_clock_gate u_payload_gate (
    .clock       (fabric_clk),
    .enable      (payload_load),
    .test_enable (scan_en),
    .gated_clock (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    core_command <= command;
    core_address <= address;
    core_wdata   <= wdata;
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic request_sync;
  logic response_clock;

  // Core reset seen from the fabric side through a register, not the reset net
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      core_running_q <= 1'b0;
    end else begin
      core_running_q <= 1'b1;
    end
  end

  pxm_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  assign core_request = request_sync & ~acknowledge_q;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge_q <= 1'b0;
    end else if (acknowledge_q) begin
      acknowledge_q <= request_sync;
    end else begin
      acknowledge_q <= core_request & core_done;
    end
  end

  // Response held while the acknowledge is high
  pxm_clock_gate u_response_gate (
    .clock       (core_clk),
    .enable      (core_request & core_done),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    rdata <= core_rdata;
  end

endmodule
