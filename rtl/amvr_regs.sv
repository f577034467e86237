// ============================================================================
// amvr_regs.sv -- register port, parameter sets and counter snapshot
// ============================================================================

module amvr_regs #(
  parameter int SET_QUEUE = 2
) (
  // Register side
  input  logic        clk_reg,
  input  logic        port_rst_n,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  output logic        loaded,

  // Descriptor that passed the port with slice_start, and its set mark
  input  logic        slice_start_accepted,
  output logic        new_set_mark,

  // Parameter set of the block being accumulated
  input  logic        set_advance,
  output logic [6:0]  hash_threshold,
  output logic [7:0]  cost_bias,
  output logic        reencode_enable,
  output logic [19:0] reencode_min_blocks,

  // Counters
  input  logic        capture_allowed,
  input  logic [35:0] cost_int,
  input  logic [35:0] cost_q,
  input  logic [19:0] hits,
  input  logic [19:0] blocks,
  input  logic [31:0] total_blocks,
  input  logic [31:0] clamps,
  input  logic [31:0] slices,
  input  logic [31:0] reencodes
);

  // A parameter set is {REENC_MIN_BLOCKS, REENC_ENABLE, COST_BIAS, HASH_THR}
  localparam int          SET_W     = 36;
  localparam logic [35:0] SET_RESET = {20'd1, 1'b1, 8'd16, 7'd32};
  localparam int          COUNT_W   = $clog2(SET_QUEUE + 1);

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_STATUS        = 8'h01;
  localparam logic [7:0] ADDR_COMMIT        = 8'h02;
  localparam logic [7:0] ADDR_SNAPSHOT      = 8'h03;
  localparam logic [7:0] ADDR_HASH_THR      = 8'h08;
  localparam logic [7:0] ADDR_COST_BIAS     = 8'h09;
  localparam logic [7:0] ADDR_REENC_ENABLE  = 8'h0A;
  localparam logic [7:0] ADDR_REENC_MIN     = 8'h0B;
  localparam logic [7:0] ADDR_SNAP_FIRST    = 8'h10;
  localparam logic [7:0] ADDR_SNAP_LAST     = 8'h19;
  localparam logic [31:0] ID_VALUE          = 32'h414D_5652;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic param_request;
  logic param_acknowledge;
  logic snap_request;
  logic snap_acknowledge;

  logic core_running_reg;
  logic param_acknowledge_reg;
  logic snap_acknowledge_reg;
  logic reg_running_core;
  logic param_request_core;
  logic snap_request_core;

  amvr_sync u_core_reset_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (rst_core_n),
    .q     (core_running_reg)
  );

  amvr_sync u_param_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (param_acknowledge),
    .q     (param_acknowledge_reg)
  );

  amvr_sync u_snap_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (snap_acknowledge),
    .q     (snap_acknowledge_reg)
  );

  amvr_sync u_reg_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_reg_n),
    .q     (reg_running_core)
  );

  amvr_sync u_param_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (param_request),
    .q     (param_request_core)
  );

  amvr_sync u_snap_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (snap_request),
    .q     (snap_request_core)
  );

  // ==========================================================================
  // Register side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Port registers and delayed set reset
  // --------------------------------------------------------------------------

  logic        request_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        sets_reset_1;
  logic        sets_reset_2;
  logic        settled;

  // The port flops take the pins directly. The sequence ignores request_q
  // until the delayed set reset has settled, so it needs no reset.
  always_ff @(posedge clk_reg) begin
    request_q <= reg_req;
    write_q <= reg_write;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // The held and committed sets clear two cycles after the handshakes,
  // once the core can no longer be copying the committed set.
  always_ff @(posedge clk_reg) begin
    sets_reset_1 <= rst_reg_n;
    sets_reset_2 <= sets_reset_1;
  end

  assign settled = rst_reg_n & sets_reset_2;

  // --------------------------------------------------------------------------
  // Port sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_COMMIT,
    PORT_COMMIT_WAIT,
    PORT_SNAPSHOT,
    PORT_SNAPSHOT_WAIT,
    PORT_ACK
  } port_state_t;

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_REQUEST,
    LINK_RETURN
  } link_state_t;

  port_state_t      port_state;
  link_state_t      copy_state;
  link_state_t      snap_state;
  logic             reload_pending;
  logic             commit_now;
  logic             commit_copy;
  logic             snap_copy;
  logic             snap_zero;
  logic             status_zero;
  logic [SET_W-1:0] held;
  logic [SET_W-1:0] committed;
  logic [239:0]     snapshot;
  logic [239:0]     capture;
  logic [31:0]      read_value;
  logic             copy_idle;

  assign copy_idle = (copy_state == LINK_IDLE) & ~reload_pending;

  // A commit copies held into committed only while no copy is running,
  // so the bus seen by the core never changes under its request.
  always_comb begin
    commit_now  = 1'b0;
    commit_copy = 1'b0;
    if (port_state == PORT_COMMIT) begin
      if (!core_running_reg) begin
        commit_now = 1'b1;
      end else if (copy_idle) begin
        commit_now  = 1'b1;
        commit_copy = 1'b1;
      end
    end
  end

  assign snap_copy = (port_state == PORT_SNAPSHOT_WAIT) & snap_acknowledge_reg;

  port_state_t port_next;
  logic        zero_set;
  logic        zero_clear;

  always_comb begin
    port_next  = port_state;
    zero_set   = 1'b0;
    zero_clear = 1'b0;
    case (port_state)
      PORT_IDLE: begin
        if (request_q && settled) begin
          if (!write_q) begin
            port_next = PORT_ACK;
          end else if (addr_q == ADDR_COMMIT) begin
            port_next = PORT_COMMIT;
          end else if (addr_q == ADDR_SNAPSHOT) begin
            port_next = PORT_SNAPSHOT;
          end else begin
            port_next = PORT_ACK;
          end
        end
      end

      PORT_COMMIT: begin
        if (commit_copy) begin
          port_next = PORT_COMMIT_WAIT;
        end else if (commit_now) begin
          port_next = PORT_ACK;
        end
      end

      // The copy leaves LINK_REQUEST when the core has taken it or has
      // gone into reset, in which case the reload delivers the set.
      PORT_COMMIT_WAIT: begin
        if (copy_state != LINK_REQUEST) begin
          port_next = PORT_ACK;
        end
      end

      PORT_SNAPSHOT: begin
        if (!core_running_reg) begin
          zero_set  = 1'b1;
          port_next = PORT_ACK;
        end else if (snap_state == LINK_IDLE) begin
          port_next = PORT_SNAPSHOT_WAIT;
        end
      end

      PORT_SNAPSHOT_WAIT: begin
        if (snap_acknowledge_reg) begin
          zero_clear = 1'b1;
          port_next  = PORT_ACK;
        end else if (!core_running_reg) begin
          zero_set  = 1'b1;
          port_next = PORT_ACK;
        end
      end

      PORT_ACK: begin
        if (!request_q) begin
          port_next = PORT_IDLE;
        end
      end

      default: begin
        port_next = PORT_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      port_state  <= PORT_IDLE;
      status_zero <= 1'b0;
      snap_zero   <= 1'b1;
    end else begin
      port_state <= port_next;
      if (zero_set) begin
        snap_zero   <= 1'b1;
        status_zero <= 1'b1;
      end else if (zero_clear) begin
        snap_zero   <= 1'b0;
        status_zero <= 1'b0;
      end
    end
  end

  // reg_ack drives the pin and is reset one cycle ahead of the sequence
  always_ff @(posedge clk_reg) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= port_next == PORT_ACK;
    end
  end

  // --------------------------------------------------------------------------
  // Parameter copy to the core
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      param_request  <= 1'b0;
      copy_state     <= LINK_RETURN;
      reload_pending <= 1'b1;
    end else begin
      case (copy_state)
        LINK_IDLE: begin
          if (core_running_reg && settled && (reload_pending || commit_copy)) begin
            param_request  <= 1'b1;
            reload_pending <= 1'b0;
            copy_state     <= LINK_REQUEST;
          end
        end
        LINK_REQUEST: begin
          if (param_acknowledge_reg) begin
            param_request <= 1'b0;
            copy_state    <= LINK_RETURN;
          end else if (!core_running_reg) begin
            param_request <= 1'b0;
            copy_state    <= LINK_RETURN;
          end
        end
        LINK_RETURN: begin
          if (!param_acknowledge_reg) begin
            copy_state <= LINK_IDLE;
          end
        end
        default: begin
          copy_state <= LINK_RETURN;
        end
      endcase

      // The core reloads the committed set after its reset
      if (!core_running_reg) begin
        reload_pending <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot request
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      snap_request <= 1'b0;
      snap_state   <= LINK_RETURN;
    end else begin
      case (snap_state)
        LINK_IDLE: begin
          if (port_state == PORT_SNAPSHOT && core_running_reg) begin
            snap_request <= 1'b1;
            snap_state   <= LINK_REQUEST;
          end
        end
        LINK_REQUEST: begin
          if (snap_acknowledge_reg || !core_running_reg) begin
            snap_request <= 1'b0;
            snap_state   <= LINK_RETURN;
          end
        end
        LINK_RETURN: begin
          if (!snap_acknowledge_reg) begin
            snap_state <= LINK_IDLE;
          end
        end
        default: begin
          snap_state <= LINK_RETURN;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Held and committed sets
  // --------------------------------------------------------------------------

  // Fields of the set: HASH_THR, COST_BIAS, REENC_ENABLE, REENC_MIN_BLOCKS
  logic       write_now;
  logic       committed_clk;
  logic [SET_W-1:0] held_next;

  assign write_now = (port_state == PORT_IDLE) & request_q & write_q & settled;
  assign held_next = {wdata_q[19:0], wdata_q[0], wdata_q[7:0], wdata_q[6:0]};

  for (genvar field = 0; field < 4; field++) begin : g_held
    localparam int LSB   = (field == 0) ? 0 : (field == 1) ? 7 : (field == 2) ? 15 : 16;
    localparam int WIDTH = (field == 0) ? 7 : (field == 1) ? 8 : (field == 2) ? 1  : 20;

    logic             held_clk;
    logic [WIDTH-1:0] value;

    amvr_clock_gate u_held_gate (
      .clk         (clk_reg),
      .enable      ((write_now & (addr_q == ADDR_HASH_THR + 8'(field))) | ~sets_reset_2),
      .test_enable (scan_en),
      .gclk        (held_clk)
    );

    always_ff @(posedge held_clk) begin
      if (!sets_reset_2) begin
        value <= SET_RESET[LSB +: WIDTH];
      end else begin
        value <= held_next[LSB +: WIDTH];
      end
    end

    assign held[LSB +: WIDTH] = value;
  end

  amvr_clock_gate u_committed_gate (
    .clk         (clk_reg),
    .enable      (commit_now | ~sets_reset_2),
    .test_enable (scan_en),
    .gclk        (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!sets_reset_2) begin
      committed <= SET_RESET;
    end else begin
      committed <= held;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot registers, copied from the core's capture
  // --------------------------------------------------------------------------

  // Not forced open in reset: the capture is in the other clock domain and
  // may only be sampled under the synchronized acknowledge.
  logic snapshot_clk;

  amvr_clock_gate u_snapshot_gate (
    .clk         (clk_reg),
    .enable      (snap_copy & rst_reg_n),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= capture;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic read_now;
  logic rdata_clk;

  assign read_now = (port_state == PORT_IDLE) & request_q & ~write_q & settled;

  amvr_clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (read_now),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= read_value;
  end

  logic [31:0] snap_word;

  always_comb begin
    case (addr_q[3:0])
      4'h0:    snap_word = snapshot[31:0];
      4'h1:    snap_word = {28'd0, snapshot[35:32]};
      4'h2:    snap_word = snapshot[67:36];
      4'h3:    snap_word = {28'd0, snapshot[71:68]};
      4'h4:    snap_word = {12'd0, snapshot[91:72]};
      4'h5:    snap_word = {12'd0, snapshot[111:92]};
      4'h6:    snap_word = snapshot[143:112];
      4'h7:    snap_word = snapshot[175:144];
      4'h8:    snap_word = snapshot[207:176];
      4'h9:    snap_word = snapshot[239:208];
      default: snap_word = '0;
    endcase
    if (snap_zero) begin
      snap_word = '0;
    end

    read_value = '0;
    case (addr_q)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_STATUS:       read_value = {29'd0, status_zero,
                                       (copy_state == LINK_REQUEST) | reload_pending,
                                       ~core_running_reg};
      ADDR_HASH_THR:     read_value = {25'd0, held[6:0]};
      ADDR_COST_BIAS:    read_value = {24'd0, held[14:7]};
      ADDR_REENC_ENABLE: read_value = {31'd0, held[15]};
      ADDR_REENC_MIN:    read_value = {12'd0, held[35:16]};
      default: begin
        if (addr_q >= ADDR_SNAP_FIRST && addr_q <= ADDR_SNAP_LAST) begin
          read_value = snap_word;
        end
      end
    endcase
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic [SET_W-1:0]   set_queue [SET_QUEUE];
  logic [COUNT_W-1:0] set_count;
  logic [COUNT_W:0]   take_slot;
  logic               pending_new;
  logic               consume;
  logic               take;
  logic               room;

  // Entry 0 holds the set of the slice being accumulated, the next entries
  // the sets of slices accepted since, and entry set_count the pending set.
  // A copy is taken only when its pending set is sure of an entry.
  assign take_slot = (COUNT_W+1)'(set_count) + (COUNT_W+1)'(consume);
  assign room      = take_slot < (COUNT_W+1)'(SET_QUEUE);
  assign take      = param_request_core & ~param_acknowledge & reg_running_core & (~loaded | room);

  // The descriptor that passed the port on the last edge is marked when a
  // pending set is waiting and has not been claimed by the previous one.
  assign new_set_mark = pending_new & ~consume;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      param_acknowledge <= 1'b0;
      loaded            <= 1'b0;
      pending_new       <= 1'b0;
      set_count         <= '0;
      consume           <= 1'b0;
    end else begin
      consume <= slice_start_accepted & new_set_mark;

      if (!reg_running_core) begin
        param_acknowledge <= 1'b0;
      end else if (take) begin
        param_acknowledge <= 1'b1;
      end else if (!param_request_core) begin
        param_acknowledge <= 1'b0;
      end

      if (take && loaded) begin
        pending_new <= 1'b1;
      end else if (consume) begin
        pending_new <= 1'b0;
      end

      if (take && !loaded) begin
        loaded    <= 1'b1;
        set_count <= COUNT_W'(1);
      end else begin
        set_count <= set_count + COUNT_W'(consume) - COUNT_W'(set_advance);
      end
    end
  end

  // Entries shift down as slices open, a copy lands in the pending slot
  for (genvar index = 0; index < SET_QUEUE; index++) begin : g_set
    logic             set_clk;
    logic             load_here;
    logic             shift_here;
    logic [SET_W-1:0] value;

    assign load_here  = take & (~loaded ? (index == 0)
                                        : (take_slot - (COUNT_W+1)'(set_advance) == (COUNT_W+1)'(index)));
    assign shift_here = set_advance & (index < SET_QUEUE - 1);

    amvr_clock_gate u_set_gate (
      .clk         (clk_core),
      .enable      (load_here | shift_here),
      .test_enable (scan_en),
      .gclk        (set_clk)
    );

    if (index < SET_QUEUE - 1) begin : g_shift
      always_ff @(posedge set_clk) begin
        value <= load_here ? committed : set_queue[index+1];
      end
    end else begin : g_last
      always_ff @(posedge set_clk) begin
        value <= committed;
      end
    end

    assign set_queue[index] = value;
  end

  assign {reencode_min_blocks, reencode_enable, cost_bias, hash_threshold}
    = set_advance ? set_queue[1] : set_queue[0];

  // --------------------------------------------------------------------------
  // Counter capture
  // --------------------------------------------------------------------------

  logic capture_now;
  logic capture_clk;

  assign capture_now = snap_request_core & ~snap_acknowledge & reg_running_core
                     & capture_allowed & rst_core_n;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      snap_acknowledge <= 1'b0;
    end else if (!reg_running_core) begin
      snap_acknowledge <= 1'b0;
    end else if (capture_now) begin
      snap_acknowledge <= 1'b1;
    end else if (!snap_request_core) begin
      snap_acknowledge <= 1'b0;
    end
  end

  // Not forced open in reset: the register side may be copying it
  amvr_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture_now),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= {reencodes, slices, clamps, total_blocks, blocks, hits, cost_q, cost_int};
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks of each side start once its reset has held for two edges.
  // Before that any register may hold any value, and a random start of the
  // synchronizer can give a one-edge pulse first.
  logic             core_reset_seen;
  logic             reg_reset_seen;
  logic             checking_core;
  logic             checking_reg;
  logic             request_core_last;
  logic [SET_W-1:0] committed_last;

  initial begin
    core_reset_seen = 1'b0;
    reg_reset_seen  = 1'b0;
    checking_core   = 1'b0;
    checking_reg    = 1'b0;
  end

  always_ff @(posedge clk_core) begin
    core_reset_seen <= ~rst_core_n;
    if (core_reset_seen && !rst_core_n) begin
      checking_core <= 1'b1;
    end
    request_core_last <= param_request_core;
    committed_last    <= committed;
    if (checking_core && rst_core_n) begin
      if (param_request_core && request_core_last) begin
        assert (committed == committed_last);
      end
      if (consume) begin
        assert (pending_new);
        assert (set_count < COUNT_W'(SET_QUEUE));
      end
      if (set_advance) begin
        assert (set_count >= COUNT_W'(2));
      end
    end
    if (checking_core && !rst_core_n) begin
      assert (!capture_now);
    end
  end

  // An acknowledge rises only on an edge that sees the reset released
  logic ack_last;
  logic reset_last;

  always_ff @(posedge clk_reg) begin
    reg_reset_seen <= ~rst_reg_n;
    if (reg_reset_seen && !rst_reg_n) begin
      checking_reg <= 1'b1;
    end
    ack_last   <= reg_ack;
    reset_last <= rst_reg_n;
    if (checking_reg && reg_ack && !ack_last) begin
      assert (reset_last);
    end
    if (checking_reg && !rst_reg_n) begin
      assert (!reg_ack);
    end
  end

endmodule
