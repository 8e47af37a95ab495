// ============================================================================
// scan_shift_sim.sv : scan shift testbench of the pxm netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_sim;

  // ==========================================================================
  // Netlist and ports
  // ==========================================================================
  logic        core_clk      = 1'b0;
  logic        fabric_clk    = 1'b0;
  logic        core_rst_n    = 1'b1;
  logic        fabric_rst_n  = 1'b1;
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
  logic        test_mode     = 1'b1;
  logic        scan_en       = 1'b1;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        bist_start    = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  logic [6:0]  core_scan_in   = '0;
  logic        fabric_scan_in = 1'b0;

  assign scan_in = {fabric_scan_in, core_scan_in};

  pxm dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks shift at 25 MHz. A stopped clock finishes its high phase and
  // stays low.
  bit core_running   = 1'b1;
  bit fabric_running = 1'b1;

  initial forever begin
    #20.0;
    if (core_running || core_clk) core_clk = ~core_clk;
  end

  initial begin
    #7.0;
    forever begin
      #20.0;
      if (fabric_running || fabric_clk) fabric_clk = ~fabric_clk;
    end
  end

  // ==========================================================================
  // Chains
  // ==========================================================================
  // Chains 0 to 6 shift on core_clk and chain 7 on fabric_clk. Lengths come
  // from the netlist trace.
  int length [8];
  int errors = 0;
  localparam logic [7:0] Pattern = 8'b0110_1001;

  // Stimulus of shift n: a flush of zeros, a walking one, zeros, then the
  // pattern, which starts at a different phase in each chain and pass.
  function automatic bit stimulus(int pass, int chain, int n, int span);
    if (n == span) return 1'b1;
    if (n < 2 * span) return 1'b0;
    if (n < 3 * span + 16) return Pattern[(n + chain + pass) % 8];
    return 1'b0;
  endfunction

  function automatic void drive(bit fabric, int chain, bit value);
    if (fabric) fabric_scan_in = value;
    else core_scan_in[chain] = value;
  endfunction

  // One pass of a domain. After n rising edges scan_out of a chain of length
  // L shows the stimulus of shift n - L. With hold_other set, the chains of
  // the other, stopped clock must not move.
  task automatic shift_domain(input int pass, input bit fabric, input bit hold_other);
    int first = fabric ? 7 : 0;
    int last  = fabric ? 7 : 6;
    int span  = 0;
    int total;
    int arrival [8];
    int misses [8];
    logic [7:0] held;

    for (int c = first; c <= last; c++) begin
      span = (length[c] > span) ? length[c] : span;
      arrival[c] = -1;
      misses[c] = 0;
    end
    span += 4;
    total = 4 * span + 16;
    held = scan_out;

    for (int n = 0; n < total; n++) begin
      for (int c = first; c <= last; c++) drive(fabric, c, stimulus(pass, c, n, span));
      if (fabric) begin
        @(posedge fabric_clk);
        @(negedge fabric_clk);
      end else begin
        @(posedge core_clk);
        @(negedge core_clk);
      end

      for (int c = first; c <= last; c++) begin
        int shifted = n + 1 - length[c];
        if (arrival[c] < 0 && n + 1 > span && scan_out[c] === 1'b1) arrival[c] = n + 1 - span;
        if (shifted < 0) continue;
        if (scan_out[c] !== stimulus(pass, c, shifted, span)) begin
          misses[c]++;
          if (misses[c] <= 3) begin
            $display("pass %0d chain %0d shift %0d: scan_out %b, expected %b", pass, c, n + 1,
                     scan_out[c], stimulus(pass, c, shifted, span));
          end
        end
      end

      if (hold_other) begin
        for (int c = 0; c < 8; c++) begin
          if ((c >= first && c <= last) || scan_out[c] === held[c]) continue;
          $display("pass %0d chain %0d moved at shift %0d while its clock was stopped", pass, c, n + 1);
          held[c] = scan_out[c];
          errors++;
        end
      end
    end

    for (int c = first; c <= last; c++) begin
      $display("pass %0d chain %0d %-10s: netlist %5d flops, walking one after %5d shifts, %0d mismatches",
               pass, c, fabric ? "fabric_clk" : "core_clk", length[c], arrival[c], misses[c]);
      if (arrival[c] != length[c] || misses[c] != 0) errors++;
    end
  endtask

  // ==========================================================================
  // Passes
  // ==========================================================================
  initial begin
    for (int c = 0; c < 8; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("SCAN FAIL: no +length%0d", c);
        $finish;
      end
    end

    // Both clocks running
    fork
      shift_domain(1, 1'b0, 1'b0);
      shift_domain(1, 1'b1, 1'b0);
    join

    // core_clk alone
    fabric_running = 1'b0;
    #100.0;
    shift_domain(2, 1'b0, 1'b1);

    // fabric_clk alone
    core_running   = 1'b0;
    fabric_running = 1'b1;
    #100.0;
    shift_domain(3, 1'b1, 1'b1);

    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
