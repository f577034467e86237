// ============================================================================
// amvr_satd.sv -- 8x8 Hadamard SATD engine
// ============================================================================

module amvr_satd #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [63:0]      in_cur,
  input  logic [63:0]      in_pred,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [15:0]      out_satd,
  output logic [TAG_W-1:0] out_tag
);

  // A candidate is eight columns on consecutive cycles, and out_valid
  // follows in_last by six cycles. A new candidate must start a multiple of
  // eight cycles after the previous one, because every stage runs on one
  // column count and the next candidate enters while the previous drains.
  //
  // The time transform is split at its last stage. Each half of the
  // candidate (columns 0 to 3 and 4 to 7) gets a 4-point time transform and
  // the spatial transform, and the last stage uses
  // |a + b| + |a - b| = 2 max(|a|, |b|) on the two halves.

  // ==========================================================================
  // Clock gate and sequencing
  // ==========================================================================

  logic       gclk;
  logic       pending;
  logic [2:0] count;
  logic [2:0] column;

  amvr_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | pending | out_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  assign column = (in_valid & in_first) ? 3'd0 : count;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      count     <= 3'd0;
      pending   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      count     <= column + 3'd1;
      pending   <= (in_valid & in_last) | (pending & (column != 3'd5));
      out_valid <= pending & (column == 3'd5);
    end
  end

  // Tags of the entering and the finishing candidate
  logic [TAG_W-1:0] entry_tag;

  always_ff @(posedge gclk) begin
    if (in_valid & in_first) begin
      entry_tag <= in_tag;
    end
    if (in_valid & in_last) begin
      out_tag <= entry_tag;
    end
  end

  // ==========================================================================
  // Differences and time butterfly, distance 2
  // ==========================================================================

  // One adder per row gives both outputs of a butterfly: the sum when the
  // later column arrives, the difference from the delay line two cycles
  // later. Output j leaves in column j + 2. Differences come out negated,
  // which the magnitude removes.
  logic signed [8:0] diff           [8];
  logic signed [8:0] diff_delay     [4][8];
  logic signed [8:0] stride_operand [8];
  logic signed [9:0] stride         [8];
  logic              stride_sum;

  assign stride_sum = column[1];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      diff[i]           = $signed({1'b0, in_cur[8*i +: 8]}) - $signed({1'b0, in_pred[8*i +: 8]});
      stride_operand[i] = stride_sum ? diff[i] : ~diff_delay[3][i];
      stride[i]         = 10'(diff_delay[1][i]) + 10'(stride_operand[i]) + 10'(!stride_sum);
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 8; i++) begin
      diff_delay[0][i] <= diff[i];
      for (int k = 1; k < 4; k++) begin
        diff_delay[k][i] <= diff_delay[k - 1][i];
      end
    end
  end

  // ==========================================================================
  // Time butterfly, distance 1
  // ==========================================================================

  // Sum when the odd member of a pair arrives, difference of the two held
  // members in the next cycle. Output k is registered in column k + 3.
  logic signed [9:0]  even_hold    [8];
  logic signed [9:0]  odd_hold     [8];
  logic signed [9:0]  pair_operand [8];
  logic signed [10:0] temporal     [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_operand[i] = column[0] ? stride[i] : ~odd_hold[i];
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 8; i++) begin
      if (column[0]) begin
        odd_hold[i] <= stride[i];
      end else begin
        even_hold[i] <= stride[i];
      end
      temporal[i] <= 11'(even_hold[i]) + 11'(pair_operand[i]) + 11'(!column[0]);
    end
  end

  // ==========================================================================
  // Spatial butterflies and magnitude
  // ==========================================================================

  // A magnitude is held as {one's complement, sign}, worth (complement +
  // sign), so that no incrementer is needed. The sign is added as a carry
  // in the sums below.
  logic signed [11:0] level1    [8];
  logic signed [12:0] level2    [8];
  logic signed [13:0] level3    [8];
  logic        [13:0] magnitude [5][8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if ((i & 4) != 0) begin
        level1[i] = temporal[i ^ 4] - temporal[i];
      end else begin
        level1[i] = temporal[i] + temporal[i ^ 4];
      end
    end
    for (int i = 0; i < 8; i++) begin
      if ((i & 2) != 0) begin
        level2[i] = level1[i ^ 2] - level1[i];
      end else begin
        level2[i] = level1[i] + level1[i ^ 2];
      end
    end
    for (int i = 0; i < 8; i++) begin
      if ((i & 1) != 0) begin
        level3[i] = level2[i ^ 1] - level2[i];
      end else begin
        level3[i] = level2[i] + level2[i ^ 1];
      end
    end
  end

  // First half waits four cycles for the matching second-half vector
  always_ff @(posedge gclk) begin
    for (int i = 0; i < 8; i++) begin
      magnitude[0][i] <= {level3[i][12:0] ^ {13{level3[i][13]}}, level3[i][13]};
    end
    for (int k = 1; k < 5; k++) begin
      for (int i = 0; i < 8; i++) begin
        magnitude[k][i] <= magnitude[k - 1][i];
      end
    end
  end

  // ==========================================================================
  // Last time stage as a maximum
  // ==========================================================================

  // Comparing {complement, sign} as one number orders the true magnitudes,
  // and a tie on the complement picks the set sign.
  logic [13:0] largest    [8];
  logic [13:0] pair_sum   [4];
  logic [3:0]  pair_carry;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [14:0] order;
      order      = {1'b0, magnitude[0][i]} - {1'b0, magnitude[4][i]};
      largest[i] = order[14] ? magnitude[4][i] : magnitude[0][i];
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      pair_sum[i]   <= 14'(largest[2*i][13:1]) + 14'(largest[2*i + 1][13:1]) + 14'(largest[2*i][0]);
      pair_carry[i] <= largest[2*i + 1][0];
    end
  end

  // ==========================================================================
  // Accumulation
  // ==========================================================================

  // The total holds half the raw sum plus one, so its upper bits are the
  // rounded SATD. It reaches at most 65,281, so the limit at 65,535 never
  // applies and no saturation is built. The maxima of the second half reach
  // it in columns 2 to 5 after in_last.
  logic [14:0] quarter_sum [2];
  logic [15:0] block_sum;
  logic [15:0] total;
  logic        restart;
  logic        accumulate;

  assign restart    = (column == 3'd1);
  assign accumulate = (column >= 3'd2) && (column <= 3'd5);

  always_comb begin
    quarter_sum[0] = 15'(pair_sum[0]) + 15'(pair_sum[1]) + 15'(pair_carry[0]);
    quarter_sum[1] = 15'(pair_sum[2]) + 15'(pair_sum[3]) + 15'(pair_carry[1]);
    block_sum      = 16'(quarter_sum[0]) + 16'(quarter_sum[1]) + 16'(pair_carry[2]);
  end

  always_ff @(posedge gclk) begin
    if (restart) begin
      total <= 16'd1;
    end else if (accumulate) begin
      total <= total + block_sum + 16'(pair_carry[3]);
    end
  end

  assign out_satd = {1'b0, total[15:1]};

endmodule
