// ============================================================================
// xprop_sim.sv : four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module xprop_sim;

  // ==========================================================================
  // Design and idle inputs
  // ==========================================================================
  logic        core_clk      = 1'b0;
  logic        fabric_clk    = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic        fabric_rst_n  = 1'b0;
  logic        src_valid     = 1'b0;
  logic        src_ready;
  logic [59:0] src_data      = '0;
  logic        src_sof       = 1'b0;
  logic        src_eol       = 1'b0;
  logic        pnl_valid;
  logic        pnl_ready     = 1'b0;
  logic [39:0] pnl_data;
  logic        pnl_sof;
  logic        pnl_eol;
  logic        ahb_hsel      = 1'b0;
  logic [15:0] ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = '0;
  logic        ahb_hwrite    = 1'b0;
  logic [2:0]  ahb_hsize     = '0;
  logic [2:0]  ahb_hburst    = '0;
  logic [3:0]  ahb_hprot     = '0;
  logic        ahb_hmastlock = 1'b0;
  logic        ahb_hready    = 1'b1;
  logic [31:0] ahb_hwdata    = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;
  logic        bist_start    = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  pxm dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam real CoreHalf   = 9.434 / 2.0;
  localparam real FabricHalf = 13.333 / 2.0;
  localparam int  ResetCycles = 20;
  localparam int  CheckCycles = 500;

  always #(CoreHalf) core_clk = ~core_clk;

  initial begin
    #3.0;
    forever #(FabricHalf) fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Every control output is sampled on both clocks' falling edges from the
  // fourth core_clk edge of the reset, by which the reset has reached every
  // register, to the end of the run.
  localparam int Controls = 17;
  string names [Controls] = '{
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
    "scan_out[6]", "scan_out[7]", "bist_fail", "bist_done", "irq", "ahb_hresp", "ahb_hreadyout",
    "pnl_eol", "pnl_sof", "pnl_valid", "src_ready"};

  wire [Controls-1:0] control = {src_ready, pnl_valid, pnl_sof, pnl_eol, ahb_hreadyout, ahb_hresp,
                                 irq, bist_done, bist_fail, scan_out};

  bit  checking = 1'b0;
  int  samples  = 0;
  int  unknown    [Controls];
  real first_seen [Controls];

  task automatic check_outputs();
    samples++;
    for (int index = 0; index < Controls; index++) begin
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        if (unknown[index] == 0) first_seen[index] = $realtime;
        unknown[index]++;
      end
    end
  endtask

  always @(negedge core_clk)   if (checking) check_outputs();
  always @(negedge fabric_clk) if (checking) check_outputs();

  // ==========================================================================
  // Reset and run
  // ==========================================================================
  // Both resets are asserted at time 0 for 20 core_clk cycles, longer than
  // the specified minimum of either. fabric_rst_n is released just after a
  // fabric_clk edge, as the bus system does.
  int failures = 0;

  initial begin
    repeat (4) @(posedge core_clk);
    checking = 1'b1;

    repeat (ResetCycles - 4) @(posedge core_clk);
    #2.0;
    core_rst_n = 1'b1;
    @(posedge fabric_clk);
    #1.0;
    fabric_rst_n = 1'b1;

    repeat (CheckCycles) @(posedge core_clk);
    @(negedge core_clk);
    for (int index = Controls - 1; index >= 0; index--) begin
      if (unknown[index] == 0) continue;
      $display("%-13s unknown in %0d of %0d samples, first at %.3f ns, last %b",
               names[index], unknown[index], samples, first_seen[index], control[index]);
      failures++;
    end
    $display("%0d samples of %0d control outputs, %0d ever unknown", samples, Controls, failures);
    if (failures == 0 && samples > CheckCycles) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end

endmodule
