// ============================================================================
// amvr_region.sv -- region buffers for plane builds
// ============================================================================

module amvr_region (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // row pair from the crossbar
  input  logic         write_valid,
  input  logic         write_frac,
  input  logic         write_buffer,
  input  logic [3:0]   write_row,
  input  logic [127:0] write_a,
  input  logic [127:0] write_b,

  // column shift during a build
  input  logic         int_shift,
  input  logic         int_select,
  input  logic         frac_shift,
  input  logic         frac_select,

  // fractional build about to start
  input  logic         frac_load,
  input  logic         load_select,
  input  logic [1:0]   load_mode,

  // build windows: columns 0 to 2 and 0 to 8 of the selected buffers, and
  // the filter set-up of each fractional row
  output logic [7:0]   int_window     [3][16],
  output logic [7:0]   frac_window    [9][16],
  output logic         frac_half      [16],
  output logic         frac_a_reverse [16],
  output logic         frac_b_reverse [16]
);

  // Two buffers of each kind: one is filled from the window while the
  // other feeds a build. A build shifts its buffer left by one column a
  // cycle and consumes it.
  localparam int INT_COLUMNS  = 10;
  localparam int FRAC_COLUMNS = 16;

  // The integer ring reads rows 3 to 12 only (offsets -1 to 1 around the
  // block), so the other int rows are not stored.
  localparam int INT_FIRST_ROW = 3;
  localparam int INT_LAST_ROW  = 12;

  logic [7:0] int_head  [2][16][3];
  logic [7:0] frac_head [2][16][9];

  for (genvar w = 0; w < 2; w++) begin : g_buffer
    localparam logic BUFFER = (w == 1);

    for (genvar r = 0; r < 16; r++) begin : g_row
      logic       row_match;
      logic       frac_write;
      logic [7:0] frac_row [FRAC_COLUMNS];
      logic       frac_gclk;

      assign row_match  = write_valid & (write_buffer == w) & ((write_row == r) | (write_row + 4'd4 == r));
      assign frac_write = row_match & write_frac;

      amvr_clock_gate u_frac_gate (
        .clk         (clk),
        .enable      (frac_write | (frac_shift & (frac_select == BUFFER)) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (frac_gclk)
      );

      // Rows 0 to 3 and 8 to 11 come from row a, the others from row b
      if (r >= INT_FIRST_ROW && r <= INT_LAST_ROW) begin : g_int
        logic       int_write;
        logic [7:0] int_row [INT_COLUMNS];
        logic       int_gclk;

        assign int_write = row_match & !write_frac;

        amvr_clock_gate u_int_gate (
          .clk         (clk),
          .enable      (int_write | (int_shift & (int_select == BUFFER)) | ~rst_n),
          .test_enable (scan_en),
          .gclk        (int_gclk)
        );

        always_ff @(posedge int_gclk) begin
          for (int c = 0; c < INT_COLUMNS; c++) begin
            if (int_write) begin
              int_row[c] <= ((r & 4) != 0) ? write_b[8*c +: 8] : write_a[8*c +: 8];
            end else if (c < INT_COLUMNS - 1) begin
              int_row[c] <= int_row[c + 1];
            end
          end
        end

        for (genvar c = 0; c < 3; c++) begin : g_head
          assign int_head[w][r][c] = int_row[c];
        end
      end else begin : g_no_int
        for (genvar c = 0; c < 3; c++) begin : g_head
          assign int_head[w][r][c] = 8'd0;
        end
      end

      always_ff @(posedge frac_gclk) begin
        for (int c = 0; c < FRAC_COLUMNS; c++) begin
          if (frac_write) begin
            frac_row[c] <= ((r & 4) != 0) ? write_b[8*c +: 8] : write_a[8*c +: 8];
          end else if (c < FRAC_COLUMNS - 1) begin
            frac_row[c] <= frac_row[c + 1];
          end
        end
      end

      for (genvar c = 0; c < 9; c++) begin : g_head
        assign frac_head[w][r][c] = frac_row[c];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 3; c++) begin
        int_window[c][r] = int_head[int_select][r][c];
      end
    end
  end

  // ==========================================================================
  // Fractional build set-up, one copy per row
  // ==========================================================================

  // Every row keeps its own copy of the buffer select and the filter
  // set-up, loaded as the build starts, so that no single register drives
  // the selects of the whole bank. Each copy sits behind its own clock gate,
  // which also keeps synthesis from merging the copies. Filter a reads
  // columns 0 to 7 (reversed for the quarter ring around the centre),
  // filter b columns 1 to 8 or, for the left and right quarter rings,
  // columns 7 down to 0.
  for (genvar r = 0; r < 16; r++) begin : g_setup
    logic row_select;
    logic setup_gclk;

    amvr_clock_gate u_setup_gate (
      .clk         (clk),
      .enable      (frac_load | ~rst_n),
      .test_enable (scan_en),
      .gclk        (setup_gclk)
    );

    always_ff @(posedge setup_gclk) begin
      row_select        <= load_select;
      frac_half[r]      <= (load_mode == 2'd0);
      frac_a_reverse[r] <= (load_mode == 2'd2);
      frac_b_reverse[r] <= load_mode[0];
    end

    always_comb begin
      for (int c = 0; c < 9; c++) begin
        frac_window[c][r] = row_select ? frac_head[1][r][c] : frac_head[0][r][c];
      end
    end
  end

endmodule
