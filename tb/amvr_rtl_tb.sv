// ============================================================================
// amvr_rtl_tb.sv -- bench runs that reach inside the RTL
// ============================================================================

module amvr_rtl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  amvr_tb bench ();

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns [rtl] %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Slice counter near its carry
  // ==========================================================================

  // The upper half of the slice counter steps only after 65,536 decisions,
  // which no run reaches. +slices_start=HEX loads the counter after the
  // power-on reset, before the first decision, and the bench's own count
  // with it, so that every snapshot of the run checks SNAP_SLICES across
  // the carry into the upper half.
  logic [31:0] slices_start;
  bit          slices_loaded = 1'b0;

  initial begin
    if ($value$plusargs("slices_start=%h", slices_start)) begin
      wait (bench.monitors_on);
      @(negedge bench.clk_core);
      if (bench.dut.u_decide.rst_n !== 1'b1 || bench.dut.u_decide.slices != '0 || bench.seen.slices != 0) begin
        fail("slice counter not at rest after the power-on reset, so it was not loaded");
      end else begin
        bench.dut.u_decide.slices = slices_start;
        bench.seen.slices = longint'(slices_start);
        slices_loaded = 1'b1;
        $display("NOTE slice counter loaded with 0x%08h", slices_start);
      end
    end
  end

  // ==========================================================================
  // Lane clock gates
  // ==========================================================================

  // A lane's gate must be open exactly for the edge that takes a column into
  // the lane and the two edges after it, and while the core is in reset. The
  // enable is sampled at the falling edge, where the gate's latch takes it
  // for the next rising edge.
  localparam int LANES = 4;

  logic       lane_valid   [LANES];
  logic       lane_enable  [LANES];
  logic [1:0] lane_history [LANES];
  longint     gate_edges  = 0;
  int         gate_errors = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_valid[l]  = bench.dut.u_sched.u_interp.lane_valid[l];
    assign lane_enable[l] = bench.dut.u_sched.u_interp.g_lane[l].u_lane_gate.enable;
  end

  initial begin
    if ($size(bench.dut.u_sched.u_interp.lane_valid) != LANES) begin
      fail($sformatf("the interpolator has %0d lanes, the gate check %0d",
                     $size(bench.dut.u_sched.u_interp.lane_valid), LANES));
    end
  end

  always @(negedge bench.clk_core) begin
    logic in_reset;
    logic expected;
    in_reset = !bench.dut.u_sched.u_interp.rst_n;
    for (int l = 0; l < LANES; l++) begin
      expected = lane_valid[l] | lane_history[l][0] | lane_history[l][1] | in_reset;
      if (bench.monitors_on && lane_enable[l] !== expected) begin
        gate_errors++;
        if (gate_errors <= 10) begin
          fail($sformatf("lane %0d clock gate %s (column %b, last two %b, reset %b)", l,
                         lane_enable[l] ? "open while it should be closed" : "closed while it should be open",
                         lane_valid[l], lane_history[l], in_reset));
        end
      end
      lane_history[l] = in_reset ? 2'b00 : {lane_history[l][0], lane_valid[l]};
    end
    if (bench.monitors_on) gate_edges++;
  end

  final begin
    if (gate_edges == 0) begin
      fail("lane clock gates never checked");
    end else if (gate_errors == 0 && errors == 0 && bench.errors == 0) begin
      $display("CHECK lane_gates passed (%0d lanes at %0d clk_core edges)", LANES, gate_edges);
    end
  end

  final begin
    if (slices_loaded) begin
      if (bench.core_resets != 0) begin
        fail("a core reset cleared the loaded slice counter");
      end else if (bench.snapshots_checked == 0 || bench.last_snapshot[8][31:16] == slices_start[31:16]) begin
        fail($sformatf("no snapshot after the carry into the upper half (last SNAP_SLICES 0x%08h, %0d snapshots)",
                       bench.last_snapshot[8], bench.snapshots_checked));
      end else if (errors == 0 && bench.errors == 0) begin
        $display("CHECK slice_carry passed (SNAP_SLICES 0x%08h from 0x%08h)", bench.last_snapshot[8], slices_start);
      end
    end
  end

endmodule
