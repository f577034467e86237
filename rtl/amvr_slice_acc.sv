// ============================================================================
// amvr_slice_acc.sv -- slice cost accumulators and block counters
// ============================================================================

module amvr_slice_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        blk_valid,
  input  logic        slice_start,
  input  logic        hit,
  input  logic        clamped,
  input  logic [15:0] int_satd,
  input  logic [15:0] q_satd,

  output logic [35:0] cost_int,
  output logic [35:0] cost_q,
  output logic [19:0] hits,
  output logic [19:0] blocks,
  output logic [31:0] total_blocks,
  output logic [31:0] clamps
);

  // Each sum is a 16-bit add whose carry selects between the upper bits
  // and their increment, which is formed from the registers alone. The
  // block's flags only select at the end, because they come through the
  // block information queue late in the cycle.
  logic        acc_clk;
  logic [16:0] cost_int_low;
  logic [16:0] cost_q_low;
  logic [19:0] cost_int_high_inc;
  logic [19:0] cost_q_high_inc;
  logic [19:0] hits_inc;
  logic [19:0] blocks_inc;
  logic [15:0] total_low_inc;
  logic [15:0] total_high_inc;
  logic [15:0] clamps_low_inc;
  logic [15:0] clamps_high_inc;
  logic        total_low_full;
  logic        clamps_low_full;
  logic [35:0] cost_int_sum;
  logic [35:0] cost_q_sum;

  amvr_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (blk_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  // Costs
  amvr_adder #(.WIDTH(17)) u_cost_int_low (
    .a        ({1'b0, cost_int[15:0]}),
    .b        ({1'b0, int_satd}),
    .carry_in (1'b0),
    .sum      (cost_int_low)
  );

  amvr_adder #(.WIDTH(20)) u_cost_int_high (
    .a        (cost_int[35:16]),
    .b        ('0),
    .carry_in (1'b1),
    .sum      (cost_int_high_inc)
  );

  amvr_adder #(.WIDTH(17)) u_cost_q_low (
    .a        ({1'b0, cost_q[15:0]}),
    .b        ({1'b0, q_satd}),
    .carry_in (1'b0),
    .sum      (cost_q_low)
  );

  amvr_adder #(.WIDTH(20)) u_cost_q_high (
    .a        (cost_q[35:16]),
    .b        ('0),
    .carry_in (1'b1),
    .sum      (cost_q_high_inc)
  );

  assign cost_int_sum = {cost_int_low[16] ? cost_int_high_inc : cost_int[35:16], cost_int_low[15:0]};
  assign cost_q_sum   = {cost_q_low[16] ? cost_q_high_inc : cost_q[35:16], cost_q_low[15:0]};

  // Counts
  amvr_adder #(.WIDTH(20)) u_hits_inc (
    .a        (hits),
    .b        ('0),
    .carry_in (1'b1),
    .sum      (hits_inc)
  );

  amvr_adder #(.WIDTH(20)) u_blocks_inc (
    .a        (blocks),
    .b        ('0),
    .carry_in (1'b1),
    .sum      (blocks_inc)
  );

  // The 32-bit counts step in 16-bit halves. The flag of a full low half
  // is kept in a register, so the upper half needs no 32-bit carry.
  amvr_adder #(.WIDTH(16)) u_total_low (
    .a        (total_blocks[15:0]),
    .b        ('0),
    .carry_in (1'b1),
    .sum      (total_low_inc)
  );

  amvr_adder #(.WIDTH(16)) u_total_high (
    .a        (total_blocks[31:16]),
    .b        ('0),
    .carry_in (1'b1),
    .sum      (total_high_inc)
  );

  amvr_adder #(.WIDTH(16)) u_clamps_low (
    .a        (clamps[15:0]),
    .b        ('0),
    .carry_in (1'b1),
    .sum      (clamps_low_inc)
  );

  amvr_adder #(.WIDTH(16)) u_clamps_high (
    .a        (clamps[31:16]),
    .b        ('0),
    .carry_in (1'b1),
    .sum      (clamps_high_inc)
  );

  // One cycle per block, the gate opens only for a block
  always_ff @(posedge acc_clk) begin
    if (!rst_n) begin
      cost_int        <= '0;
      cost_q          <= '0;
      hits            <= '0;
      blocks          <= '0;
      total_blocks    <= '0;
      clamps          <= '0;
      total_low_full  <= 1'b0;
      clamps_low_full <= 1'b0;
    end else begin
      cost_int           <= slice_start ? {20'd0, int_satd} : cost_int_sum;
      cost_q             <= slice_start ? {20'd0, q_satd} : cost_q_sum;
      hits               <= slice_start ? {19'd0, hit} : (hit ? hits_inc : hits);
      blocks             <= slice_start ? 20'd1 : blocks_inc;
      total_blocks[15:0] <= total_low_inc;
      total_low_full     <= total_blocks[15:0] == 16'hFFFE;
      if (total_low_full) begin
        total_blocks[31:16] <= total_high_inc;
      end
      if (clamped) begin
        clamps[15:0]    <= clamps_low_inc;
        clamps_low_full <= clamps[15:0] == 16'hFFFE;
        if (clamps_low_full) begin
          clamps[31:16] <= clamps_high_inc;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Each block is accumulated in the cycle that brings it: on the edge
  // after a blk_valid edge, every sum holds its value before that edge
  // plus the block's contribution, or the contribution alone when the
  // block starts a slice. The checks start once the reset has held for
  // two edges, as the other units' checks do. A carry lost or taken
  // wrongly between the halves of a split adder breaks the sum on the
  // edge that brings the block.
  logic        reset_seen;
  logic        checking;
  logic        was_block;
  logic [35:0] cost_int_want;
  logic [35:0] cost_q_want;
  logic [19:0] hits_want;
  logic [19:0] blocks_want;
  logic [31:0] total_want;
  logic [31:0] clamps_want;

  initial begin
    reset_seen = 1'b0;
    checking   = 1'b0;
    was_block  = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_seen <= ~rst_n;
    if (reset_seen && !rst_n) begin
      checking <= 1'b1;
    end
    if (checking && rst_n && was_block) begin
      assert (cost_int == cost_int_want && cost_q == cost_q_want && hits == hits_want &&
              blocks == blocks_want && total_blocks == total_want && clamps == clamps_want);
    end
    was_block     <= blk_valid & rst_n;
    cost_int_want <= (slice_start ? 36'd0 : cost_int) + 36'(int_satd);
    cost_q_want   <= (slice_start ? 36'd0 : cost_q) + 36'(q_satd);
    hits_want     <= (slice_start ? 20'd0 : hits) + 20'(hit);
    blocks_want   <= (slice_start ? 20'd0 : blocks) + 20'd1;
    total_want    <= total_blocks + 32'd1;
    clamps_want   <= clamps + 32'(clamped);
  end

endmodule
