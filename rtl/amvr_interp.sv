// ============================================================================
// amvr_interp.sv -- horizontal bank, phase planes and vertical lanes
// ============================================================================

module amvr_interp #(
  parameter int LANES = 6,
  parameter int SETS  = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // build in its window stage
  input  logic       frac_build,
  input  logic [1:0] frac_mode,
  input  logic [2:0] frac_set,
  input  logic       int_build,
  input  logic [2:0] int_set,
  input  logic [7:0] int_window     [3][16],
  input  logic [7:0] frac_window    [9][16],
  input  logic       frac_half      [16],
  input  logic       frac_a_reverse [16],
  input  logic       frac_b_reverse [16],

  // current round
  input  logic [SETS-1:0] set_active,
  input  logic            lane_valid  [LANES],
  input  logic [2:0]      lane_set    [LANES],
  input  logic [1:0]      lane_plane  [LANES],
  input  logic            lane_bypass [LANES],
  input  logic [2:0]      lane_offset [LANES],
  input  logic [1:0]      lane_fy     [LANES],

  // one prediction column per lane, three cycles after its plane column
  output logic [63:0]     lane_pred   [LANES]
);

  // Build modes: half ring, then quarter ring with the half best left,
  // centre or right (mode 3)
  localparam logic [1:0] MODE_HALF          = 2'd0;
  localparam logic [1:0] MODE_QUARTER_LEFT  = 2'd1;
  localparam logic [1:0] MODE_QUARTER_MID   = 2'd2;

  // ==========================================================================
  // HEVC luma filter as a carry-save sum
  // ==========================================================================

  // Four-to-two compressor built from two three-to-two stages. The fourth
  // word is combined with the first carry ahead of the first sum, so each
  // level costs three XOR delays.
  function automatic logic [31:0] compress(input logic [15:0] w, input logic [15:0] x, input logic [15:0] y,
                                           input logic [15:0] z);
    logic [15:0] sum;
    logic [15:0] carry;
    logic [15:0] side;
    sum   = w ^ x ^ y;
    carry = ((w & x) | (w & y) | (x & y)) << 1;
    side  = z ^ carry;
    return {sum ^ side, ((sum & (z | carry)) | (z & carry)) << 1};
  endfunction

  // Frac 1 and frac 2 are built from shifted taps, and frac 3 is frac 1 with
  // the taps reversed, so the callers reverse their taps for it. The sixteen
  // terms include the rounding offset and the ones of the negated terms, and
  // are reduced to a sum and a carry word. The filtered value plus 32 always
  // fits in 16 signed bits, so the two words are kept modulo 2^16.
  function automatic logic [31:0] filter_carry_save(input logic [63:0] taps, input logic half);
    logic [7:0][15:0]  t;
    logic [15:0][15:0] term;
    logic [3:0][31:0]  a;
    logic [1:0][31:0]  b;
    for (int k = 0; k < 8; k++) begin
      t[k] = 16'(taps[8*k +: 8]);
    end
    term[0]  = ~t[0];
    term[1]  = (t[1] << 2) | 16'(!half);
    term[2]  = ~(t[2] << 3);
    term[3]  = ~(t[2] << 1);
    term[4]  = ~(half ? t[2] : 16'd0);
    term[5]  = half ? (t[3] << 5) : (t[3] << 6);
    term[6]  = half ? (t[3] << 3) : ~(t[3] << 3);
    term[7]  = half ? 16'd0 : (t[3] << 1);
    term[8]  = half ? (t[4] << 5) : (t[4] << 4);
    term[9]  = half ? (t[4] << 3) : t[4];
    term[10] = ~(half ? (t[5] << 3) : (t[5] << 2));
    term[11] = ~(half ? (t[5] << 1) : t[5]);
    term[12] = ~(half ? t[5] : 16'd0);
    term[13] = half ? (t[6] << 2) : t[6];
    term[14] = ~(half ? t[7] : 16'd0);
    term[15] = 16'd40;

    // Three levels of four-to-two compressors, the constant last
    a[0] = compress(term[0], term[1], term[2], term[3]);
    a[1] = compress(term[4], term[5], term[6], term[7]);
    a[2] = compress(term[8], term[9], term[10], term[11]);
    a[3] = compress(term[12], term[13], term[14], term[15]);

    b[0] = compress(a[0][31:16], a[0][15:0], a[1][31:16], a[1][15:0]);
    b[1] = compress(a[2][31:16], a[2][15:0], a[3][31:16], a[3][15:0]);

    return compress(b[0][31:16], b[0][15:0], b[1][31:16], b[1][15:0]);
  endfunction

  // Round and clip from the 16-bit sum, where bits 15 to 6 are the value
  // shifted down
  function automatic logic [7:0] clip(input logic [9:0] shifted);
    if (shifted[9]) begin
      return 8'd0;
    end else if (shifted[8]) begin
      return 8'd255;
    end else begin
      return shifted[7:0];
    end
  endfunction

  function automatic logic [9:0] resolve(input logic [31:0] words);
    logic [15:0] total;
    total = words[31:16] + words[15:0];
    return total[15:6];
  endfunction

  // ==========================================================================
  // Horizontal bank: two filters and a bypass per plane row
  // ==========================================================================

  logic [15:0][31:0] a_words;
  logic [15:0][31:0] b_words;
  logic [7:0]  bypass_hold [16];
  logic        frac_stage1;
  logic [1:0]  mode_stage1;
  logic [2:0]  frac_set_stage1;
  logic        int_stage1;
  logic [2:0]  int_set_stage1;
  logic        bank_gclk;

  amvr_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (frac_build | frac_stage1 | ~rst_n),
    .test_enable (scan_en),
    .gclk        (bank_gclk)
  );

  always_ff @(posedge bank_gclk) begin
    for (int r = 0; r < 16; r++) begin
      logic [63:0] a_taps;
      logic [63:0] b_taps;
      for (int k = 0; k < 8; k++) begin
        a_taps[8*k +: 8] = frac_a_reverse[r] ? frac_window[7 - k][r] : frac_window[k][r];
        b_taps[8*k +: 8] = frac_b_reverse[r] ? frac_window[7 - k][r] : frac_window[k + 1][r];
      end
      a_words[r]     <= filter_carry_save(a_taps, frac_half[r]);
      b_words[r]     <= filter_carry_save(b_taps, frac_half[r]);
      bypass_hold[r] <= frac_window[4][r];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frac_stage1 <= 1'b0;
      int_stage1  <= 1'b0;
    end else begin
      frac_stage1 <= frac_build;
      int_stage1  <= int_build;
    end
  end

  always_ff @(posedge clk) begin
    mode_stage1     <= frac_mode;
    frac_set_stage1 <= frac_set;
    int_set_stage1  <= int_set;
  end

  // ==========================================================================
  // Plane buses
  // ==========================================================================

  // The carry-save words are resolved here. The clip and the choice of
  // plane are left to the plane write, which has time for them.
  logic [15:0][9:0] a_shifted;
  logic [15:0][9:0] b_shifted;
  logic [7:0] bypass_bus [16];
  logic [7:0] frac_bus [3][16];
  logic [2:0] frac_write_planes;
  logic       middle_bypass;
  logic       middle_a;
  logic       frac_stage2;
  logic [2:0] frac_set_stage2;
  logic       int_stage2;
  logic [2:0] int_set_stage2;

  always_ff @(posedge bank_gclk) begin
    for (int r = 0; r < 16; r++) begin
      a_shifted[r]  <= resolve(a_words[r]);
      b_shifted[r]  <= resolve(b_words[r]);
      bypass_bus[r] <= bypass_hold[r];
    end
  end

  // Plane 0 takes filter a and plane 2 filter b in every mode. Plane 1 takes
  // the bypass in the half ring, filter a for the left quarter ring and
  // filter b otherwise.
  always_comb begin
    for (int r = 0; r < 16; r++) begin
      frac_bus[0][r] = clip(a_shifted[r]);
      frac_bus[2][r] = clip(b_shifted[r]);
      if (middle_bypass) begin
        frac_bus[1][r] = bypass_bus[r];
      end else if (middle_a) begin
        frac_bus[1][r] = frac_bus[0][r];
      end else begin
        frac_bus[1][r] = frac_bus[2][r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frac_stage2 <= 1'b0;
      int_stage2  <= 1'b0;
    end else begin
      frac_stage2 <= frac_stage1;
      int_stage2  <= int_stage1;
    end
  end

  // The quarter ring keeps the half plane that it shares with the half
  // ring and overwrites the other two.
  always_ff @(posedge clk) begin
    frac_set_stage2 <= frac_set_stage1;
    int_set_stage2  <= int_set_stage1;
    middle_bypass   <= (mode_stage1 == MODE_HALF);
    middle_a        <= (mode_stage1 == MODE_QUARTER_LEFT);
    case (mode_stage1)
      MODE_HALF:          frac_write_planes <= 3'b111;
      MODE_QUARTER_LEFT:  frac_write_planes <= 3'b110;
      MODE_QUARTER_MID:   frac_write_planes <= 3'b101;
      default:            frac_write_planes <= 3'b011;
    endcase
  end

  // ==========================================================================
  // Phase planes, eight columns turning past position 0
  // ==========================================================================

  // Position 0 holds column t in cycle t of a round. A build writes each new
  // column into position 0 while the rest turn, so the round that builds a
  // plane can also read it. Integer columns come straight from the region
  // buffer, which shifts two cycles after the build starts.
  logic [7:0] plane_column [SETS][3][16];

  for (genvar s = 0; s < SETS; s++) begin : g_set
    for (genvar p = 0; p < 3; p++) begin : g_plane
      logic       write_int;
      logic       write_frac;
      logic       plane_gclk;
      logic [7:0] column [8][16];

      assign write_int  = int_stage2 & (int_set_stage2 == 3'(s));
      assign write_frac = frac_stage2 & (frac_set_stage2 == 3'(s)) & frac_write_planes[p];

      amvr_clock_gate u_plane_gate (
        .clk         (clk),
        .enable      (write_int | write_frac | set_active[s] | ~rst_n),
        .test_enable (scan_en),
        .gclk        (plane_gclk)
      );

      always_ff @(posedge plane_gclk) begin
        for (int y = 0; y < 16; y++) begin
          for (int c = 1; c < 7; c++) begin
            column[c][y] <= column[c + 1][y];
          end
          column[7][y] <= column[0][y];
          if (write_int) begin
            column[0][y] <= int_window[p][y];
          end else if (write_frac) begin
            column[0][y] <= frac_bus[p][y];
          end else begin
            column[0][y] <= column[1][y];
          end
        end
      end

      for (genvar y = 0; y < 16; y++) begin : g_head
        assign plane_column[s][p][y] = column[0][y];
      end
    end
  end

  // ==========================================================================
  // Vertical lanes
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0]         source [16];
    logic [7:0]         slice  [15];
    logic               bypass_stage1;
    logic               reverse_stage1;
    logic               half_stage1;
    logic [7:0][31:0]   words;
    logic               lane_gclk;
    logic               active_stage1;
    logic               active_stage2;

    always_comb begin
      for (int y = 0; y < 16; y++) begin
        source[y] = plane_column[lane_set[l]][lane_plane[l]][y];
      end
    end

    amvr_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_valid[l] | active_stage1 | active_stage2 | ~rst_n),
      .test_enable (scan_en),
      .gclk        (lane_gclk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_stage1 <= 1'b0;
        active_stage2 <= 1'b0;
      end else begin
        active_stage1 <= lane_valid[l];
        active_stage2 <= active_stage1;
      end
    end

    // Slice of fifteen rows from the window start, reversed for frac 3, or
    // the eight integer rows from the offset
    always_ff @(posedge lane_gclk) begin
      bypass_stage1  <= lane_bypass[l];
      reverse_stage1 <= (lane_fy[l] == 2'd3);
      half_stage1    <= (lane_fy[l] == 2'd2);
      for (int i = 0; i < 15; i++) begin
        if (lane_bypass[l]) begin
          slice[i] <= (i < 8) ? source[4'(lane_offset[l]) + 4'(i)] : 8'd0;
        end else if (lane_fy[l] == 2'd3) begin
          slice[i] <= source[4'(lane_offset[l]) + 4'(14 - i)];
        end else begin
          slice[i] <= source[4'(lane_offset[l]) + 4'(i)];
        end
      end
    end

    // Filter rows in output order. A bypassed row is held as its sample
    // times 64, which the rounding below returns unchanged.
    logic [31:0] filtered [8];

    always_comb begin
      for (int r = 0; r < 8; r++) begin
        logic [63:0] taps;
        for (int k = 0; k < 8; k++) begin
          taps[8*k +: 8] = slice[r + k];
        end
        filtered[r] = filter_carry_save(taps, half_stage1);
      end
    end

    always_ff @(posedge lane_gclk) begin
      for (int r = 0; r < 8; r++) begin
        if (bypass_stage1) begin
          words[r] <= {2'b00, slice[r], 6'd0, 16'd0};
        end else if (reverse_stage1) begin
          words[r] <= filtered[7 - r];
        end else begin
          words[r] <= filtered[r];
        end
      end
    end

    always_ff @(posedge lane_gclk) begin
      for (int r = 0; r < 8; r++) begin
        lane_pred[l][8*r +: 8] <= clip(resolve(words[r]));
      end
    end
  end

endmodule
