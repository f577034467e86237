// ============================================================================
// fourstate_tb.sv -- unknown control outputs after reset
// ============================================================================

module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD  = 1.0;
  localparam real REG_PERIOD   = 4.0;
  localparam real REG_PHASE    = 0.37;
  localparam real RELEASE_SKEW = 0.2;

  // Both resets are held for the longer of their minimum lengths
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  REG_RESET_CYCLES  = 8;
  localparam real CORE_RESET        = CORE_RESET_CYCLES * CORE_PERIOD;
  localparam real REG_RESET         = REG_RESET_CYCLES * REG_PERIOD;
  localparam real RESET_LOW         = CORE_RESET > REG_RESET ? CORE_RESET : REG_RESET;
  localparam int  WINDOW_CYCLES     = 400;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;
  logic        desc_ready;
  logic        pix_ready;
  logic        ref_ready;
  logic        res_valid;
  logic [95:0] res_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [47:0] scan_out;

  amvr dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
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
    .res_ready  (1'b1),
    .res_data   (res_data),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (48'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE);
    forever begin
      #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
    end
  end

  // ==========================================================================
  // Reset and check window
  // ==========================================================================

  // Every one-bit output of amvr is a control output
  localparam int CONTROLS = 5;

  int   core_cycle = -1;
  int   reg_cycle  = -1;
  int   first_bad_core [CONTROLS];
  int   first_bad_reg  [CONTROLS];
  logic first_value    [CONTROLS];
  bit   checking = 1'b0;
  int   failures = 0;

  logic [CONTROLS-1:0] controls;

  assign controls = {reg_ack, res_valid, ref_ready, pix_ready, desc_ready};

  function automatic string control_name(int index);
    case (index)
      0: return "desc_ready";
      1: return "pix_ready";
      2: return "ref_ready";
      3: return "res_valid";
      default: return "reg_ack";
    endcase
  endfunction

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      first_bad_core[i] = -1;
      first_bad_reg[i]  = -1;
    end

    #(RESET_LOW + RELEASE_SKEW);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    $display("fourstate: resets released at %0.3f ns", $realtime);
    checking   = 1'b1;
    core_cycle = 0;
    reg_cycle  = 0;
  end

  always @(posedge clk_core) begin
    if (checking) begin
      core_cycle <= core_cycle + 1;
    end
  end

  always @(posedge clk_reg) begin
    if (checking) begin
      reg_cycle <= reg_cycle + 1;
    end
  end

  // Sampled mid-cycle, away from both clocks' rising edges
  always @(negedge clk_core) begin
    if (checking) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i]) && first_bad_core[i] < 0) begin
          first_bad_core[i] = core_cycle;
          first_bad_reg[i]  = reg_cycle;
          first_value[i]    = controls[i];
          failures++;
        end
      end
      if (core_cycle == WINDOW_CYCLES) begin
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic finish_run();
    for (int i = 0; i < CONTROLS; i++) begin
      if (first_bad_core[i] < 0) begin
        $display("fourstate: %-10s known for %0d clk_core cycles, %b at the end", control_name(i), WINDOW_CYCLES, controls[i]);
      end else begin
        $display("fourstate: %-10s is %b at clk_core cycle %0d (clk_reg cycle %0d) after release", control_name(i), first_value[i], first_bad_core[i], first_bad_reg[i]);
      end
    end

    // Data outputs are reported only
    $display("fourstate: res_data   %0s at the end", $isunknown(res_data) ? "unknown" : "known");
    $display("fourstate: reg_rdata  %0s at the end", $isunknown(reg_rdata) ? "unknown" : "known");
    $display("fourstate: scan_out   %0s at the end", $isunknown(scan_out) ? "unknown" : "known");

    if (failures == 0) begin
      $display("FOURSTATE PASS: %0d control outputs known over %0d clk_core cycles after reset", CONTROLS, WINDOW_CYCLES);
    end else begin
      $display("FOURSTATE FAIL: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #(2000.0 * CORE_PERIOD);
    $display("FOURSTATE FAIL: window not reached at %0.3f ns", $realtime);
    $finish;
  end

endmodule
