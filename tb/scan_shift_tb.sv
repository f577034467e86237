// ============================================================================
// scan_shift_tb.sv -- pattern flush through every scan chain
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD    = 5.0;
  localparam int  CHAINS    = 48;
  localparam int  REG_CHAIN = 47;

  // Longest chain that is searched for, well above the planned 800 flops
  localparam int  LIMIT = 2048;
  localparam int  EXTRA = 64;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic              clk_core = 1'b0;
  logic              clk_reg  = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;
  logic              desc_ready;
  logic              pix_ready;
  logic              ref_ready;
  logic              res_valid;
  logic [95:0]       res_data;
  logic              reg_ack;
  logic [31:0]       reg_rdata;

  amvr dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .desc_data  (64'd0),
    .pix_valid  (1'b0),
    .pix_ready  (pix_ready),
    .pix_data   (64'd0),
    .ref_valid  (1'b0),
    .ref_ready  (ref_ready),
    .ref_data   (64'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both shift clocks run in phase. scan_in changes and scan_out is sampled
  // on the falling edge, half a period away from every capture.
  always #(PERIOD / 2.0) begin
    clk_core = ~clk_core;
    clk_reg  = ~clk_reg;
  end

  // ==========================================================================
  // Shift sequence
  // ==========================================================================

  int                length      [CHAINS];
  int                errors      [CHAINS];
  int                first_error [CHAINS];
  logic [CHAINS-1:0] steady;
  logic [CHAINS-1:0] unsteady = '0;
  logic [CHAINS-1:0] sent [LIMIT + EXTRA];
  int                longest = 0;
  int                pattern_bits = 0;
  int                found = 0;
  int                flops = 0;
  int                netlist_flops = 0;
  int                failures = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      length[k]      = 0;
      errors[k]      = 0;
      first_error[k] = -1;
    end

    // Fill with zeros
    repeat (LIMIT + 1) @(negedge clk_core);
    steady = scan_out;
    repeat (EXTRA) begin
      @(negedge clk_core);
      unsteady |= scan_out ^ steady;
    end

    // Marker latency
    // After the zero fill every chain output is steady, and a single 1 flips
    // it for one cycle exactly the chain's length later.
    scan_in = '1;
    for (int cycle = 1; cycle <= LIMIT && found < CHAINS; cycle++) begin
      @(negedge clk_core);
      scan_in = '0;
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] == 0 && !unsteady[k] && scan_out[k] !== steady[k]) begin
          length[k] = cycle;
          found++;
        end
      end
    end

    // Random pattern
    for (int k = 0; k < CHAINS; k++) begin
      longest = (length[k] > longest) ? length[k] : longest;
    end
    pattern_bits = longest + EXTRA;
    for (int i = 0; i < pattern_bits; i++) begin
      sent[i] = CHAINS'({$urandom(), $urandom()});
    end

    // Each flop inverts, so a chain delivers its input inverted when its length is odd
    for (int cycle = 0; cycle < pattern_bits + longest; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] > 0 && cycle >= length[k] && cycle - length[k] < pattern_bits) begin
          if (scan_out[k] !== (sent[cycle - length[k]][k] ^ length[k][0])) begin
            errors[k]++;
            if (first_error[k] < 0) begin
              first_error[k] = cycle - length[k];
            end
          end
        end
      end
      scan_in = (cycle < pattern_bits) ? sent[cycle] : '0;
      @(negedge clk_core);
    end

    report();
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report();
    string verdict;

    for (int k = 0; k < CHAINS; k++) begin
      if (unsteady[k]) begin
        verdict = "FAIL output toggles while zeros are shifted in";
      end else if (length[k] == 0) begin
        verdict = $sformatf("FAIL no marker within %0d cycles", LIMIT);
      end else if (steady[k] !== length[k][0]) begin
        verdict = $sformatf("FAIL zeros come out as %b through %0d inverting flops", steady[k], length[k]);
      end else if (errors[k] > 0) begin
        verdict = $sformatf("FAIL %0d of %0d bits wrong, first at bit %0d", errors[k], pattern_bits, first_error[k]);
      end else begin
        verdict = "PASS";
      end
      if (verdict != "PASS") begin
        failures++;
      end
      flops += length[k];
      $display("scan_shift: chain %2d  %s  length %4d  inverted %s  %s", k, (k == REG_CHAIN) ? "clk_reg " : "clk_core", length[k], length[k][0] ? "yes" : "no ", verdict);
    end

    // Every scan flop belongs to a chain. The count is compared with the
    // netlist's because a zero-delay race on a buffered clock would shorten
    // a chain without corrupting its pattern.
    if (!$value$plusargs("scan_flops=%d", netlist_flops)) begin
      $display("SCAN_SHIFT FAIL: no +scan_flops count of the netlist");
    end else if (failures > 0) begin
      $display("SCAN_SHIFT FAIL: %0d of %0d chains do not deliver the pattern", failures, CHAINS);
    end else if (flops != netlist_flops) begin
      $display("SCAN_SHIFT FAIL: the chains hold %0d flops, the netlist has %0d scan flops", flops, netlist_flops);
    end else begin
      $display("SCAN_SHIFT PASS: %0d chains, %0d flops, %0d-bit pattern intact at %0.1f ns", CHAINS, flops, pattern_bits, PERIOD);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #(PERIOD * (4 * LIMIT + 3 * EXTRA + 16));
    $display("SCAN_SHIFT FAIL: sequence not finished at %0.1f ns", $realtime);
    $finish;
  end

endmodule
