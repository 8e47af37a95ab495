// ============================================================================
// pxm_gather_arbiter.sv : word requests to ring bank accesses
// ============================================================================

module pxm_gather_arbiter #(
  parameter int SLOT_BITS = 4
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,

  // Group interface
  input  logic                      group_valid,
  output logic                      group_ready,
  input  logic                      queue_space,
  input  logic                      group_blank,
  input  logic [7:0]                request_valid,
  input  logic [7:0][2:0]           request_bank,
  input  logic [7:0][9:0]           request_row,
  input  logic [SLOT_BITS-1:0]      queue_slot,

  // Ring write
  input  logic                      write_valid,
  input  logic [2:0]                write_bank,
  input  logic [9:0]                write_row,
  input  logic [59:0]               write_data,

  // Bank address registers
  output logic [7:0]                bank_men,
  output logic [7:0]                bank_wen,
  output logic [7:0]                bank_ren,
  output logic [7:0][9:0]           bank_addr,
  output logic [59:0]               bank_din,

  // Grant tags
  output logic [7:0]                tag_valid,
  output logic [7:0][2:0]           tag_bank,
  output logic [7:0][SLOT_BITS-1:0] tag_slot
);

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------

  // A group loads only when every port is free, so the valid ports always
  // belong to one group and share one slot register.
  logic [7:0]           valid_q;
  logic [7:0][2:0]      bank_q;
  logic [7:0][9:0]      row_q;
  logic [SLOT_BITS-1:0] slot_q;

  logic [7:0] grant;
  logic       transfer;
  logic       load;
  logic       request_clock;

  assign transfer = group_valid & group_ready & queue_space;
  assign load     = transfer & ~group_blank;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else if (transfer) begin
      valid_q <= group_blank ? 8'h00 : request_valid;
    end else begin
      valid_q <= valid_q & ~grant;
    end
  end

  pxm_clock_gate u_request_gate (
    .clock       (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    bank_q <= request_bank;
    row_q  <= request_row;
    slot_q <= queue_slot;
  end

  // --------------------------------------------------------------------------
  // Grant loop
  // --------------------------------------------------------------------------

  // Pairwise compares keep the loop shallow: a port is granted when its bank
  // takes no write and it is the first valid port on its bank, or it names
  // the same row as that first port.
  logic [7:0][7:0] same_bank;
  logic [7:0][7:0] same_row;
  logic [7:0]      first_on_bank;
  logic [7:0]      write_hit;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int q = 0; q < 8; q++) begin
        same_bank[p][q] = bank_q[p] == bank_q[q];
        same_row[p][q]  = row_q[p] == row_q[q];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      first_on_bank[p] = valid_q[p];
      for (int q = 0; q < p; q++) begin
        if (valid_q[q] && same_bank[p][q]) begin
          first_on_bank[p] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      write_hit[p] = write_valid && (write_bank == bank_q[p]);
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic merged;
      merged = 1'b0;
      for (int q = 0; q < p; q++) begin
        if (first_on_bank[q] && same_bank[p][q] && same_row[p][q]) begin
          merged = 1'b1;
        end
      end
      grant[p] = valid_q[p] & ~write_hit[p] & (first_on_bank[p] | merged);
    end
  end

  assign group_ready = &(~valid_q | grant);

  // --------------------------------------------------------------------------
  // Bank address registers
  // --------------------------------------------------------------------------

  // No reset here: a reset edge must never change a macro input mid-access.
  // The enables fall at the macro pins through hold_n instead.
  logic [7:0]      write_on_bank;
  logic [7:0]      read_on_bank;
  logic [7:0][9:0] leader_row;
  logic [7:0]      access_on_bank;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_on_bank[b] = write_valid && (write_bank == 3'(b));
      read_on_bank[b]  = 1'b0;
      leader_row[b]    = '0;
      for (int p = 0; p < 8; p++) begin
        if (first_on_bank[p] && (bank_q[p] == 3'(b))) begin
          read_on_bank[b] = 1'b1;
          leader_row[b]   = leader_row[b] | row_q[p];
        end
      end
      access_on_bank[b] = write_on_bank[b] | read_on_bank[b];
    end
  end

  logic [7:0]      men_q;
  logic [7:0]      wen_q;
  logic [7:0]      ren_q;

  always_ff @(posedge clk) begin
    men_q <= access_on_bank;
    wen_q <= write_on_bank;
    ren_q <= read_on_bank & ~write_on_bank;
  end

  for (genvar b = 0; b < 8; b++) begin : bank
    logic       address_clock;
    logic [9:0] addr_q;

    pxm_clock_gate u_address_gate (
      .clock       (clk),
      .enable      (access_on_bank[b]),
      .test_enable (test_enable),
      .gated_clock (address_clock)
    );

    always_ff @(posedge address_clock) begin
      addr_q <= write_on_bank[b] ? write_row : leader_row[b];
    end

    assign bank_addr[b] = addr_q;
  end

  assign bank_men = men_q;
  assign bank_wen = wen_q;
  assign bank_ren = ren_q;

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  logic        data_clock;
  logic [59:0] write_data_q;

  pxm_clock_gate u_data_gate (
    .clock       (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data_q <= write_data;
  end

  assign bank_din = write_data_q;

  // --------------------------------------------------------------------------
  // Grant tags
  // --------------------------------------------------------------------------

  assign tag_valid = grant;
  assign tag_bank  = bank_q;
  assign tag_slot  = {8{slot_q}};

endmodule
