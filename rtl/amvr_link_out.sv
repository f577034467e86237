// ============================================================================
// amvr_link_out.sv -- result record buffer and south link register
// ============================================================================

module amvr_link_out #(
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       port_rst_n,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Reservation at job issue
  output logic [$clog2(DEPTH+1)-1:0] credits,
  output logic                       slice_free,
  input  logic                       reserve,
  input  logic                       reserve_slice,

  // Block record, in job order
  input  logic                       block_valid,
  input  logic                       block_slice_end,
  input  logic [76:0]                block_record,

  // Slice-end record, totals first and decision later
  input  logic                       totals_valid,
  input  logic [91:0]                totals,
  input  logic                       decision_valid,
  input  logic                       decision_flag,
  input  logic                       decision_reencode,

  // South link
  output logic                       res_valid,
  input  logic                       res_ready,
  output logic [95:0]                res_data
);

  localparam int INDEX_W  = $clog2(DEPTH);
  localparam int CREDIT_W = $clog2(DEPTH + 1);

  function automatic logic [INDEX_W-1:0] next_index(input logic [INDEX_W-1:0] index);
    return (index == INDEX_W'(DEPTH - 1)) ? '0 : index + INDEX_W'(1);
  endfunction

  // Block records queue in DEPTH entries, and the one slice-end record
  // that may be outstanding has its own register. A block entry marks
  // that the slice-end record follows it.
  logic [76:0]         block_entry [DEPTH];
  logic [DEPTH-1:0]    slice_follows;
  logic [INDEX_W-1:0]  write_pointer;
  logic [INDEX_W-1:0]  read_pointer;
  logic [INDEX_W:0]    block_count;
  logic [91:0]         slice_totals;
  logic [1:0]          slice_decision;
  logic                slice_decided;
  logic                slice_outstanding;
  logic                slice_next;
  logic [CREDIT_W-1:0] used;
  logic                out_valid_q;
  logic [94:0]         out_data_q;
  logic                free;
  logic                block_ready;
  logic                slice_ready;
  logic                load;
  logic                load_block;
  logic                load_slice;
  logic                out_clk;

  // --------------------------------------------------------------------------
  // Reservation
  // --------------------------------------------------------------------------

  // A job reserves a block entry, which is free again once its record
  // has moved to the output register.
  assign credits    = CREDIT_W'(DEPTH) - used;
  assign slice_free = ~slice_outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used              <= '0;
      slice_outstanding <= 1'b0;
    end else begin
      used <= used + CREDIT_W'(reserve) - CREDIT_W'(load_block);
      if (reserve_slice) begin
        slice_outstanding <= 1'b1;
      end else if (load_slice) begin
        slice_outstanding <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block entries
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [76:0] word;
    logic        follows;

    amvr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((block_valid & (write_pointer == INDEX_W'(index))) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word    <= block_record;
      follows <= block_slice_end;
    end

    assign block_entry[index]   = word;
    assign slice_follows[index] = follows;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      block_count   <= '0;
    end else begin
      if (block_valid) begin
        write_pointer <= next_index(write_pointer);
      end
      if (load_block) begin
        read_pointer <= next_index(read_pointer);
      end
      block_count <= block_count + (INDEX_W+1)'(block_valid) - (INDEX_W+1)'(load_block);
    end
  end

  // --------------------------------------------------------------------------
  // Slice-end record
  // --------------------------------------------------------------------------

  logic totals_clk;

  amvr_clock_gate u_totals_gate (
    .clk         (clk),
    .enable      (totals_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (totals_clk)
  );

  always_ff @(posedge totals_clk) begin
    slice_totals <= totals;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_decided <= 1'b0;
    end else begin
      if (decision_valid) begin
        slice_decided  <= 1'b1;
        slice_decision <= {decision_reencode, decision_flag};
      end else if (load_slice) begin
        slice_decided <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // A record stays offered, res_valid high and res_data unchanged, until
  // a rising edge where res_ready is high too. res_ready therefore decides
  // the output register's next state at the edge of the transfer: the
  // register is free when it is empty or its record leaves at this edge,
  // and a free register takes the next record at once. res_ready reaches
  // only the few gates after free; which record is next (block_ready,
  // slice_ready) comes from registers alone.
  assign block_ready = ~slice_next & (block_count != '0);
  assign slice_ready = slice_next & slice_decided;
  assign free        = ~out_valid_q | res_ready;
  assign load_slice  = free & slice_ready;
  assign load_block  = free & block_ready;
  assign load        = load_slice | load_block;

  // The valid flop drives the pin and is reset one cycle ahead of the logic
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= load | ~free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_next <= 1'b0;
    end else if (load) begin
      slice_next <= load_block & slice_follows[read_pointer];
    end
  end

  assign res_valid = out_valid_q;

  amvr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= slice_next ? {slice_totals, slice_decision, 1'b1}
                             : {18'd0, block_entry[read_pointer]};
  end

  assign res_data = {1'b0, out_data_q};

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The checks start once the reset has held for two edges. Before that any
  // register may hold any value, and a random start of the synchronizer can
  // give a one-edge pulse first.
  logic        reset_seen;
  logic        checking;
  logic        held;
  logic [95:0] held_data;

  initial begin
    reset_seen = 1'b0;
    checking   = 1'b0;
    held       = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_seen <= ~rst_n;
    if (reset_seen && !rst_n) begin
      checking <= 1'b1;
    end
    if (checking && rst_n) begin
      assert (used <= CREDIT_W'(DEPTH));
      if (block_valid) begin
        assert (block_count != (INDEX_W+1)'(DEPTH) || load_block);
      end
      if (reserve_slice) begin
        assert (!slice_outstanding);
      end
      if (totals_valid) begin
        assert (slice_outstanding && !slice_decided);
      end
    end
    if (checking && !rst_n) begin
      assert (!res_valid);
    end
    // A record that was offered and not taken stays offered, unchanged:
    // res_valid stays high and res_data keeps its value until the edge
    // where res_ready takes it.
    if (checking && rst_n && port_rst_n && held) begin
      assert (res_valid && res_data == held_data);
    end
    held      <= res_valid & ~res_ready;
    held_data <= res_data;
  end

endmodule
