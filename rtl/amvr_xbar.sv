// ============================================================================
// amvr_xbar.sv -- bank output registers and region row select
// ============================================================================

module amvr_xbar #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // read issued this cycle
  input  logic             read_valid,
  input  logic [2:0]       read_rotate,
  input  logic [2:0]       read_shift,
  input  logic [TAG_W-1:0] read_tag,

  // bank outputs, one cycle after the read
  input  logic [63:0]      bank_rdata [8],

  // two assembled region rows, sixteen samples each
  output logic             row_valid,
  output logic [TAG_W-1:0] row_tag,
  output logic [127:0]     row_a,
  output logic [127:0]     row_b
);

  // ==========================================================================
  // Control alignment
  // ==========================================================================

  logic             valid_sram;
  logic [2:0]       rotate_sram;
  logic [2:0]       shift_sram;
  logic [TAG_W-1:0] tag_sram;
  logic [7:0]       rotate_bank;
  logic [7:0]       shift_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_sram <= 1'b0;
      row_valid  <= 1'b0;
    end else begin
      valid_sram <= read_valid;
      row_valid  <= valid_sram;
    end
  end

  always_ff @(posedge clk) begin
    rotate_sram <= read_rotate;
    shift_sram  <= read_shift;
    tag_sram    <= read_tag;
    rotate_bank <= 8'd1 << rotate_sram;
    shift_bank  <= 8'd1 << shift_sram;
    row_tag     <= tag_sram;
  end

  // ==========================================================================
  // Bank output registers
  // ==========================================================================

  logic        gclk;
  logic [63:0] bank_q [8];

  amvr_clock_gate u_gate (
    .clk         (clk),
    .enable      (valid_sram | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 8; b++) begin
      bank_q[b] <= bank_rdata[b];
    end
  end

  // ==========================================================================
  // Row assembly
  // ==========================================================================

  // Row a reads groups g..g+2 from banks rotate..rotate+2, row b four banks
  // further on. The sixteen samples start at byte shift of the first group.
  // Rotate and shift arrive decoded, so both selects are one-hot.
  function automatic logic [127:0] assemble(input logic [7:0][63:0] words, input logic [7:0] first_bank,
                                            input logic [7:0] shift);
    logic [191:0] span;
    logic [127:0] row;
    span = '0;
    row  = '0;
    for (int b = 0; b < 8; b++) begin
      if (first_bank[b]) begin
        span = span | {words[(b + 2) % 8], words[(b + 1) % 8], words[b]};
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (shift[k]) begin
        row = row | span[8*k +: 128];
      end
    end
    return row;
  endfunction

  // Bank words as one packed array for the selects
  logic [7:0][63:0] bank_words;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_words[b] = bank_q[b];
    end
  end

  assign row_a = assemble(bank_words, rotate_bank, shift_bank);
  assign row_b = assemble(bank_words, {rotate_bank[3:0], rotate_bank[7:4]}, shift_bank);

endmodule
