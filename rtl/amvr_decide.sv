// ============================================================================
// amvr_decide.sv -- slice flag and re-encode decision
// ============================================================================

module amvr_decide (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Block result and its information
  input  logic              blk_valid,
  input  logic              slice_start,
  input  logic              slice_end,
  input  logic              int_assumed,
  input  logic              hit,
  input  logic [15:0]       int_satd,
  input  logic [15:0]       q_satd,

  // Parameter set of the block's slice
  input  logic [6:0]        hash_threshold,
  input  logic [7:0]        cost_bias,
  input  logic              reencode_enable,
  input  logic [19:0]       reencode_min_blocks,

  // Block count of the open slice, one cycle after the block
  input  logic [19:0]       blocks,

  // Slice-end record
  output logic              totals_valid,
  output logic              decision_valid,
  output logic              decision_flag,
  output logic              decision_reencode,

  // Counters
  output logic [31:0]       slices,
  output logic [31:0]       reencodes,
  output logic              busy
);

  // Each block adds q x (256 + bias) - int x 256 to the cost balance and
  // 64 x hit - threshold to the hash balance, so a slice is decided from
  // the signs of two running sums instead of multiplying the totals. The
  // cost balance needs 46 bits and the hash balance 28.
  localparam int COST_W = 46;
  localparam int HASH_W = 28;

  // --------------------------------------------------------------------------
  // Stage 1: block captured
  // --------------------------------------------------------------------------

  logic              pipe_clk;
  logic              open_int_assumed;

  logic              s1_valid;
  logic              s1_start;
  logic              s1_end;
  logic              s1_hit;
  logic              s1_assumed;
  logic [15:0]       s1_int;
  logic [15:0]       s1_q;
  logic [6:0]        s1_threshold;
  logic [7:0]        s1_bias;
  logic              s1_enable;
  logic [19:0]       s1_min_blocks;

  logic              s2_valid;
  logic              s2_start;
  logic              s2_end;
  logic              s2_assumed;
  logic [7:0]        s2_hash_term;
  logic              s2_enable;
  logic              s2_enough;
  logic              s2_nonzero;
  logic [COST_W-1:0] s2_term [3];

  logic              s3_valid;
  logic              s3_end;
  logic              s3_assumed;
  logic              s3_enable;
  logic              s3_enough;
  logic              s3_nonzero;

  logic              s4_valid;
  logic              s4_end;
  logic              s4_assumed;
  logic              s4_enable;
  logic              s4_enough;
  logic              s4_nonzero;

  logic              s5_valid;
  logic              s5_end;
  logic              s5_flag;
  logic              s5_reencode;

  amvr_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (blk_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      s1_valid         <= 1'b0;
      open_int_assumed <= 1'b0;
    end else begin
      s1_valid <= blk_valid;
      if (blk_valid && slice_start) begin
        open_int_assumed <= int_assumed;
      end
    end
    s1_start      <= slice_start;
    s1_end        <= slice_end;
    s1_hit        <= hit;
    s1_assumed    <= slice_start ? int_assumed : open_int_assumed;
    s1_int        <= int_satd;
    s1_q          <= q_satd;
    s1_threshold  <= hash_threshold;
    s1_bias       <= cost_bias;
    s1_enable     <= reencode_enable;
    s1_min_blocks <= reencode_min_blocks;
  end

  // --------------------------------------------------------------------------
  // Stage 2: cost term reduced to three words
  // --------------------------------------------------------------------------

  function automatic logic [2*COST_W-1:0] compress(input logic [COST_W-1:0] a,
                                                   input logic [COST_W-1:0] b,
                                                   input logic [COST_W-1:0] c);
    logic [COST_W-1:0] sum;
    logic [COST_W-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [COST_W-1:0] operand [10];
  logic [COST_W-1:0] level1 [7];
  logic [COST_W-1:0] level2 [5];
  logic [COST_W-1:0] level3 [4];
  logic [COST_W-1:0] level4 [3];
  logic [7:0]        hash_term;
  logic              enough;

  // The negated int x 256 is extended to the full balance width, so the
  // three words add up to the term modulo 2^46 and can be accumulated as
  // they are. q x 256 carries the +1 of the negation.
  always_comb begin
    operand[0] = COST_W'({s1_q, 8'h01});
    for (int index = 0; index < 8; index++) begin
      operand[index+1] = s1_bias[index] ? (COST_W'(s1_q) << index) : '0;
    end
    operand[9] = ~COST_W'({s1_int, 8'h00});

    {level1[1], level1[0]} = compress(operand[0], operand[1], operand[2]);
    {level1[3], level1[2]} = compress(operand[3], operand[4], operand[5]);
    {level1[5], level1[4]} = compress(operand[6], operand[7], operand[8]);
    level1[6]              = operand[9];

    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4]              = level1[6];

    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2]              = level2[3];
    level3[3]              = level2[4];

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2]              = level3[3];
  end

  assign hash_term = s1_hit ? (8'd64 - {1'b0, s1_threshold}) : (8'd0 - {1'b0, s1_threshold});
  assign enough    = blocks >= s1_min_blocks;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_start     <= s1_start;
    s2_end       <= s1_end;
    s2_assumed   <= s1_assumed;
    s2_hash_term <= hash_term;
    s2_enable    <= s1_enable;
    s2_enough    <= enough;
    s2_nonzero   <= blocks != 20'd0;
    for (int i = 0; i < 3; i++) begin
      s2_term[i] <= level4[i];
    end
  end

  assign totals_valid = s1_valid & s1_end;

  // --------------------------------------------------------------------------
  // Stage 3: slice balances in carry-save form, one block a cycle
  // --------------------------------------------------------------------------

  // The balances are not reset. The first block after a reset restarts
  // them as if it opened a slice, which matches zeroed accumulators.
  logic              balance_clk;
  logic              balance_fresh;
  logic              balance_restart;
  logic [COST_W-1:0] cost_sum;
  logic [COST_W-1:0] cost_carry;
  logic [COST_W-1:0] cost_prior_sum;
  logic [COST_W-1:0] cost_prior_carry;
  logic [COST_W-1:0] cost_partial [4];
  logic [COST_W-1:0] cost_next_sum;
  logic [COST_W-1:0] cost_next_carry;
  logic [HASH_W-1:0] hash_sum;
  logic [HASH_W-1:0] hash_carry;
  logic [HASH_W-1:0] hash_prior_sum;
  logic [HASH_W-1:0] hash_prior_carry;
  logic [HASH_W-1:0] hash_addend;
  logic [HASH_W-1:0] hash_next_sum;
  logic [HASH_W-1:0] hash_next_carry;

  amvr_clock_gate u_balance_gate (
    .clk         (clk),
    .enable      (s2_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (balance_clk)
  );

  assign balance_restart = s2_start | balance_fresh;
  assign hash_addend     = HASH_W'(signed'(s2_hash_term));

  // Five words to two, a restart drops the old balance
  always_comb begin
    cost_prior_sum   = balance_restart ? '0 : cost_sum;
    cost_prior_carry = balance_restart ? '0 : cost_carry;
    hash_prior_sum   = balance_restart ? '0 : hash_sum;
    hash_prior_carry = balance_restart ? '0 : hash_carry;

    {cost_partial[1], cost_partial[0]} = compress(s2_term[0], s2_term[1], s2_term[2]);
    {cost_partial[3], cost_partial[2]} = compress(cost_partial[0], cost_partial[1], cost_prior_sum);
    {cost_next_carry, cost_next_sum}   = compress(cost_partial[2], cost_partial[3], cost_prior_carry);

    hash_next_sum   = hash_prior_sum ^ hash_prior_carry ^ hash_addend;
    hash_next_carry = ((hash_prior_sum & hash_prior_carry) | (hash_prior_sum & hash_addend)
                    | (hash_prior_carry & hash_addend)) << 1;
  end

  always_ff @(posedge balance_clk) begin
    if (!rst_n) begin
      balance_fresh <= 1'b1;
    end else begin
      balance_fresh <= 1'b0;
    end
    cost_sum   <= cost_next_sum;
    cost_carry <= cost_next_carry;
    hash_sum   <= hash_next_sum;
    hash_carry <= hash_next_carry;
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_end     <= s2_end;
    s3_assumed <= s2_assumed;
    s3_enable  <= s2_enable;
    s3_enough  <= s2_enough;
    s3_nonzero <= s2_nonzero;
  end

  // --------------------------------------------------------------------------
  // Stage 4: low halves of the balances resolved
  // --------------------------------------------------------------------------

  localparam int COST_LOW = 23;
  localparam int HASH_LOW = 14;

  logic [COST_LOW:0]               cost_low;
  logic [HASH_LOW:0]               hash_low;
  logic [COST_W-COST_LOW-1:0]      s4_cost_sum;
  logic [COST_W-COST_LOW-1:0]      s4_cost_carry;
  logic                            s4_cost_low_carry;
  logic [HASH_W-HASH_LOW-1:0]      s4_hash_sum;
  logic [HASH_W-HASH_LOW-1:0]      s4_hash_carry;
  logic                            s4_hash_low_carry;

  amvr_adder #(.WIDTH(COST_LOW + 1)) u_cost_low (
    .a        ({1'b0, cost_sum[COST_LOW-1:0]}),
    .b        ({1'b0, cost_carry[COST_LOW-1:0]}),
    .carry_in (1'b0),
    .sum      (cost_low)
  );

  amvr_adder #(.WIDTH(HASH_LOW + 1)) u_hash_low (
    .a        ({1'b0, hash_sum[HASH_LOW-1:0]}),
    .b        ({1'b0, hash_carry[HASH_LOW-1:0]}),
    .carry_in (1'b0),
    .sum      (hash_low)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_end            <= s3_end;
    s4_assumed        <= s3_assumed;
    s4_enable         <= s3_enable;
    s4_enough         <= s3_enough;
    s4_nonzero        <= s3_nonzero;
    s4_cost_sum       <= cost_sum[COST_W-1:COST_LOW];
    s4_cost_carry     <= cost_carry[COST_W-1:COST_LOW];
    s4_cost_low_carry <= cost_low[COST_LOW];
    s4_hash_sum       <= hash_sum[HASH_W-1:HASH_LOW];
    s4_hash_carry     <= hash_carry[HASH_W-1:HASH_LOW];
    s4_hash_low_carry <= hash_low[HASH_LOW];
  end

  // --------------------------------------------------------------------------
  // Stage 5: signs and decision
  // --------------------------------------------------------------------------

  logic [COST_W-COST_LOW-1:0] cost_high;
  logic [HASH_W-HASH_LOW-1:0] hash_high;
  logic                       flag_hash;
  logic                       flag_cost;
  logic                       flag;

  amvr_adder #(.WIDTH(COST_W - COST_LOW)) u_cost_high (
    .a        (s4_cost_sum),
    .b        (s4_cost_carry),
    .carry_in (s4_cost_low_carry),
    .sum      (cost_high)
  );

  amvr_adder #(.WIDTH(HASH_W - HASH_LOW)) u_hash_high (
    .a        (s4_hash_sum),
    .b        (s4_hash_carry),
    .carry_in (s4_hash_low_carry),
    .sum      (hash_high)
  );

  assign flag_hash = s4_nonzero & ~hash_high[HASH_W-HASH_LOW-1];
  assign flag_cost = ~cost_high[COST_W-COST_LOW-1];
  assign flag      = flag_hash | flag_cost;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
    s5_end      <= s4_end;
    s5_flag     <= flag;
    s5_reencode <= s4_enable & s4_enough & (flag != s4_assumed);
  end

  assign decision_valid    = s5_valid & s5_end;
  assign decision_flag     = s5_flag;
  assign decision_reencode = s5_reencode;

  assign busy = (s1_valid & s1_end) | (s2_valid & s2_end) | (s3_valid & s3_end)
              | (s4_valid & s4_end) | (s5_valid & s5_end);

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Each counter is two 16-bit halves. The flag of a full low half is kept
  // in a register, so the upper half steps without waiting for a 32-bit
  // carry.
  logic        count_clk;
  logic [15:0] slices_low_sum;
  logic [15:0] slices_high_sum;
  logic [15:0] reencodes_low_sum;
  logic [15:0] reencodes_high_sum;
  logic        slices_low_full;
  logic        reencodes_low_full;

  amvr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (decision_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  amvr_adder #(.WIDTH(16)) u_slices_low (
    .a        (slices[15:0]),
    .b        ('0),
    .carry_in (1'b1),
    .sum      (slices_low_sum)
  );

  amvr_adder #(.WIDTH(16)) u_slices_high (
    .a        (slices[31:16]),
    .b        ('0),
    .carry_in (1'b1),
    .sum      (slices_high_sum)
  );

  amvr_adder #(.WIDTH(16)) u_reencodes_low (
    .a        (reencodes[15:0]),
    .b        ('0),
    .carry_in (1'b1),
    .sum      (reencodes_low_sum)
  );

  amvr_adder #(.WIDTH(16)) u_reencodes_high (
    .a        (reencodes[31:16]),
    .b        ('0),
    .carry_in (1'b1),
    .sum      (reencodes_high_sum)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      slices             <= '0;
      reencodes          <= '0;
      slices_low_full    <= 1'b0;
      reencodes_low_full <= 1'b0;
    end else begin
      slices[15:0]    <= slices_low_sum;
      slices_low_full <= slices[15:0] == 16'hFFFE;
      if (slices_low_full) begin
        slices[31:16] <= slices_high_sum;
      end
      if (decision_reencode) begin
        reencodes[15:0]    <= reencodes_low_sum;
        reencodes_low_full <= reencodes[15:0] == 16'hFFFE;
        if (reencodes_low_full) begin
          reencodes[31:16] <= reencodes_high_sum;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The decision is due 8 cycles after the last SATD result, which comes
  // at most 2 cycles before blk_valid. After every edge, each slice end
  // taken 6 or more edges earlier must have been decided.
  logic [4:0] end_history;
  logic [3:0] undecided;
  logic [3:0] undecided_next;
  logic [3:0] recent_ends;
  logic       slice_end_taken;

  assign slice_end_taken = blk_valid & slice_end;
  assign undecided_next  = undecided + 4'(slice_end_taken) - 4'(decision_valid);

  always_comb begin
    recent_ends = 4'(slice_end_taken);
    for (int index = 0; index < 5; index++) begin
      recent_ends = recent_ends + 4'(end_history[index]);
    end
  end

  // The checks start once the reset has held for two edges. Before that any
  // register may hold any value, and a random start of the synchronizer can
  // give a one-edge pulse first.
  logic reset_seen;
  logic checking;

  initial begin
    reset_seen = 1'b0;
    checking   = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_seen <= ~rst_n;
    if (reset_seen && !rst_n) begin
      checking <= 1'b1;
    end
    if (!rst_n) begin
      end_history <= '0;
      undecided   <= '0;
    end else begin
      end_history <= {end_history[3:0], slice_end_taken};
      undecided   <= undecided_next;
      if (checking) begin
        assert (undecided_next <= recent_ends);
      end
    end
  end

endmodule
