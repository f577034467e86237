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
    $display("ERROR %0t ns [rtl] %s", $realtime, text);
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
