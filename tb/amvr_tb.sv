// ============================================================================
// amvr_tb.sv -- self-checking top-level testbench
// ============================================================================

module amvr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Case file layout and event operations (tests/cases/make_cases.py)
  // ==========================================================================

  localparam int          IMAGE_WORDS = 65536;
  localparam int          RECORD_SLOTS = 8192;
  localparam int          SLICE_SLOTS = 4096;
  localparam logic [63:0] MAGIC = 64'h414D_5652_2D43_4153;
  localparam int          NONE = 'hFFFF;

  localparam int OP_END            = 0;
  localparam int OP_SEGMENT        = 1;
  localparam int OP_WAIT_RECORDS   = 2;
  localparam int OP_WAIT_SEGMENT   = 3;
  localparam int OP_DELAY          = 4;
  localparam int OP_COMMIT         = 5;
  localparam int OP_HELD           = 6;
  localparam int OP_WRITE          = 7;
  localparam int OP_READ           = 8;
  localparam int OP_SNAPSHOT       = 9;
  localparam int OP_RESET          = 10;
  localparam int OP_WAIT_RESET     = 11;
  localparam int OP_STALLS         = 12;
  localparam int OP_FIGURE         = 13;
  localparam int OP_SWEEP          = 14;
  localparam int OP_POLL_STATUS    = 15;
  localparam int OP_CHECK_HELD     = 16;
  localparam int OP_REGMAP         = 17;
  localparam int OP_WRITE_UNMAPPED = 18;
  localparam int OP_HANDSHAKE      = 19;
  localparam int OP_CHECK          = 20;
  localparam int OP_SLIDE_WATCH    = 21;
  localparam int OP_SEGMENT_AHEAD  = 22;
  localparam int OP_LATE_RELEASE   = 23;

  localparam int CHECK_CLAMP     = 0;
  localparam int CHECK_REPLAY    = 1;
  localparam int CHECK_REG_RESET = 2;
  localparam int CHECK_HELD      = 3;

  localparam int RESET_CORE       = 1;
  localparam int RESET_REG        = 2;
  localparam int RESET_BACKGROUND = 4;

  localparam int SNAP_RUNNING = 0;
  localparam int SNAP_ZEROS   = 1;
  localparam int SNAP_EITHER  = 2;

  localparam int HANDSHAKE_COMMIT   = 0;
  localparam int HANDSHAKE_SNAPSHOT = 1;

  localparam int RECEIVER_PROFILE = 0;
  localparam int RECEIVER_ECHO    = 1;
  localparam int RECEIVER_TOGGLE  = 2;

  // register map
  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h01;
  localparam logic [7:0] REG_COMMIT     = 8'h02;
  localparam logic [7:0] REG_SNAPSHOT   = 8'h03;
  localparam logic [7:0] REG_HASH_THR   = 8'h08;
  localparam logic [7:0] REG_SNAP_FIRST = 8'h10;
  localparam logic [7:0] REG_SNAP_LAST  = 8'h19;
  localparam logic [31:0] ID_VALUE      = 32'h414D_5652;
  localparam logic [31:0] HELD_MASK [4] = '{32'h7F, 32'hFF, 32'h1, 32'hF_FFFF};

  localparam real REG_PERIOD = 4.0;
  localparam real REG_PHASE  = 0.37;
  localparam real DRIVE_SKEW = 0.2;
  localparam real RESET_SKEW = 0.07;
  localparam real MIN_RESET  = 32.0;
  localparam int  SLIDE_HOLD_LIMIT = 8;
  localparam int  FULL_RUN_CYCLES = 32;

  // Interval limits of the specification: 52 cycles is the figure for four
  // engines, the fewest that SATD_ENGINES allows, so it holds for every N.
  localparam real BLOCK_CYCLES_LIMIT  = 52.0;
  localparam real STREAM_CYCLES_LIMIT = 64.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        desc_valid;
  logic        desc_ready;
  logic [63:0] desc_data;
  logic        pix_valid;
  logic        pix_ready;
  logic [63:0] pix_data;
  logic        ref_valid;
  logic        ref_ready;
  logic [63:0] ref_data;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [95:0] res_data;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  amvr dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .ref_valid  (ref_valid),
    .ref_ready  (ref_ready),
    .ref_data   (ref_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  logic [63:0] image [IMAGE_WORDS];
  string       test_name;
  string       case_name;
  int          errors = 0;
  real         core_period = 1.0;
  longint      core_cycle = 0;
  longint      reg_cycle = 0;
  bit          monitors_on = 1'b0;
  bit          print_figures = 1'b0;
  int          stall_profile = 0;
  int          receiver = RECEIVER_PROFILE;
  string       receiver_name;
  bit          forced_stalls = 1'b0;
  bit          starved = 1'b0;
  bit          desc_held = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;

  // parameter sets of the case
  int          set_count;
  logic [31:0] set_values [8][4];
  logic [31:0] held_value [4];
  logic [7:0]  committed_mask = 8'h01;

  // segments
  int segment_count;
  int segment_table;
  int event_count;
  int event_table;
  int segment = -1;
  int segment_starts = 0;
  int source_pos [3];
  int source_end [3];
  logic source_valid [3];
  logic [63:0] source_data [3];
  int source_gap [3];
  int expect_base;
  int expect_count;
  int expect_pos;
  longint record_cycle [RECORD_SLOTS];
  logic [19:0] record_hits [RECORD_SLOTS];
  longint last_record_cycle = 0;
  int     ref_base = 0;

  // slices of the current epoch (since the last core reset)
  logic [7:0] slice_mask [SLICE_SLOTS];
  int slices_started = 0;
  int slices_ended = 0;
  int descriptors_accepted = 0;

  // slice-end latency
  bit  slice_end_due = 1'b0;
  bit  slice_end_timed = 1'b0;
  int  slice_end_wait = 0;
  int  slice_end_worst = 0;

  // counters as the records show them
  typedef struct {
    longint cost_int;
    longint cost_q;
    longint hits;
    longint blocks;
    longint total;
    longint clamps;
    longint slices;
    longint reencodes;
    bit     slice_done;
  } counters_t;

  counters_t   seen;
  int          records_checked = 0;
  int          single_set_slices [8] = '{default: 0};
  int          clamped_late_blocks = 0;
  int          snapshots_checked = 0;
  int          decisions_open = 0;
  logic [31:0] last_snapshot [10];
  bit          status_zero_snapshot = 1'b0;

  // resets
  int  core_resets = 0;
  int  reg_resets = 0;
  int  core_low_edges = 0;
  int  core_tail = 0;
  int  reg_low_edges = 0;
  int  reg_tail = 0;
  real core_fall_time = 0.0;
  real core_rise_time = 0.0;
  real reg_fall_time = 0.0;
  real reg_rise_time = 0.0;
  bit  reset_busy = 1'b0;

  assign desc_valid = source_valid[0];
  assign desc_data  = source_data[0];
  assign pix_valid  = source_valid[1];
  assign pix_data   = source_data[1];
  assign ref_valid  = source_valid[2];
  assign ref_data   = source_data[2];

  // ==========================================================================
  // Messages
  // ==========================================================================

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) begin
      $display("ERROR %0.1f ns [%s] %s", $realtime, test_name, text);
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [63:0] word(int index);
    return image[index];
  endfunction


  // ==========================================================================
  // Parameter sets in the core
  // ==========================================================================

  // A slice is decided with the last set whose copy completed before its
  // slice_start descriptor was accepted. The bench keeps every state that the
  // timing of the crossings allows: a copy in flight may land before or after
  // any slice start, and after a register reset the reload makes the reset
  // values pending at a moment that is only bounded by STATUS[1].
  typedef struct {
    int active;
    int count;
    int queue [1];
    bit landed;
    bit reload_due;
  } param_state_t;

  param_state_t param_states [$];
  int           commit_inflight = -1;

  function automatic bit same_state(param_state_t a, param_state_t b);
    if (a.active != b.active || a.count != b.count || a.landed != b.landed || a.reload_due != b.reload_due) begin
      return 1'b0;
    end
    for (int i = 0; i < a.count; i++) begin
      if (a.queue[i] != b.queue[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void add_state(ref param_state_t states [$], input param_state_t state);
    foreach (states[i]) begin
      if (same_state(states[i], state)) return;
    end
    states.push_back(state);
  endfunction

  function automatic param_state_t plain_state(int active);
    param_state_t state;
    state.active = active;
    state.count = 0;
    state.queue = '{0};
    state.landed = 1'b1;
    state.reload_due = 1'b0;
    return state;
  endfunction

  // after a core reset the reload sets the active set to the committed one
  function automatic void states_from_committed();
    param_states.delete();
    for (int s = 0; s < 8; s++) begin
      if (committed_mask[s]) begin
        param_state_t state;
        state = plain_state(s);
        state.landed = commit_inflight < 0 || commit_inflight == s;
        add_state(param_states, state);
      end
    end
  endfunction

  // the copy in flight may have landed by now
  function automatic void land_states();
    param_state_t grown [$];
    if (commit_inflight < 0) return;
    grown = param_states;
    foreach (grown[i]) begin
      if (!grown[i].landed) begin
        param_state_t state;
        state = grown[i];
        state.queue[0] = commit_inflight;
        state.count = 1;
        state.landed = 1'b1;
        add_state(param_states, state);
      end
    end
  endfunction

  // complete: the reload is known to be done, otherwise it may be
  function automatic void reload_states(bit complete);
    param_state_t grown [$];
    grown = param_states;
    param_states.delete();
    foreach (grown[i]) begin
      param_state_t state;
      state = grown[i];
      if (!complete || !state.reload_due) add_state(param_states, state);
      if (state.reload_due) begin
        state.count = 1;
        state.queue[0] = 0;
        state.reload_due = 1'b0;
        add_state(param_states, state);
      end
    end
  endfunction

  function automatic logic [7:0] slice_start_sets();
    param_state_t popped [$];
    logic [7:0]   mask;
    land_states();
    reload_states(1'b0);
    mask = '0;
    foreach (param_states[i]) begin
      param_state_t state;
      state = param_states[i];
      if (state.count > 0) begin
        state.active = state.queue[0];
        state.count = 0;
      end
      mask |= 8'(1 << state.active);
      add_state(popped, state);
    end
    param_states = popped;
    if (param_states.size() > 64) fail("parameter state model grew beyond 64 states");
    return mask;
  endfunction

  function automatic void commit_requested(int set_index);
    commit_inflight = set_index;
    foreach (param_states[i]) param_states[i].landed = 1'b0;
  endfunction

  function automatic void commit_acknowledged(int set_index);
    param_state_t grown [$];
    grown = param_states;
    param_states.delete();
    foreach (grown[i]) begin
      param_state_t state;
      state = grown[i];
      if (!state.landed) begin
        state.queue[0] = set_index;
        state.count = 1;
        state.landed = 1'b1;
      end
      add_state(param_states, state);
    end
    commit_inflight = -1;
  endfunction

  function automatic void commit_lost();
    land_states();
    foreach (param_states[i]) param_states[i].landed = 1'b1;
    commit_inflight = -1;
  endfunction

  // the core keeps its active set; a pending set may be kept or dropped
  function automatic void reg_reset_states();
    param_state_t grown [$];
    grown = param_states;
    param_states.delete();
    foreach (grown[i]) begin
      param_state_t state;
      state = grown[i];
      state.reload_due = 1'b1;
      add_state(param_states, state);
      state.count = 0;
      add_state(param_states, state);
    end
  endfunction

  function automatic logic [7:0] active_sets();
    logic [7:0] mask;
    mask = '0;
    foreach (param_states[i]) mask |= 8'(1 << param_states[i].active);
    return mask;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    forever begin
      #(core_period / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  // ==========================================================================
  // Input links
  // ==========================================================================

  function automatic logic link_ready(int link);
    case (link)
      0: return desc_ready;
      1: return pix_ready;
      default: return ref_ready;
    endcase
  endfunction

  function automatic bit offer(int link);
    if (desc_held && link == 0) begin
      return 1'b0;
    end
    if ((stall_profile & 4) != 0 && link == 1) begin
      return random_below(5) == 0;
    end
    if ((stall_profile & 1) == 0) begin
      return 1'b1;
    end
    if (source_gap[link] > 0) begin
      source_gap[link]--;
      return 1'b0;
    end
    if (random_below(8) == 0) begin
      source_gap[link] = 1 + random_below(link == 2 ? 6 : 14);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic descriptor_accepted(logic [63:0] data);
    descriptors_accepted++;
    if (data[25]) begin
      logic [7:0] mask;
      mask = slice_start_sets();
      if (slices_started < SLICE_SLOTS) begin
        slice_mask[slices_started] = mask;
      end
      slices_started++;
    end
  endtask

  // Slide watch: the first half of one slide. The first beats may wait in
  // the port's buffer, so the rate is measured from beat 33 to beat 512.
  int     slide_header = -1;
  int     slide_state = 0;
  longint slide_first_cycle = 0;
  int     slide_cycles = 0;
  int     slide_stalls = 0;
  int     slide_run = 0;
  int     slide_longest = 0;
  int     slide_done_record = 0;

  always @(posedge clk_core) begin
    if (slide_header >= 0 && source_valid[2] && monitors_on) begin
      int position;
      position = source_pos[2] - ref_base;
      if (ref_ready && position == slide_header + 33) begin
        slide_state = 1;
        slide_first_cycle = core_cycle;
      end
      if (slide_state == 1 && !ref_ready) begin
        slide_stalls++;
        slide_run++;
        if (slide_run > slide_longest) slide_longest = slide_run;
      end else begin
        slide_run = 0;
      end
      if (slide_state == 1 && ref_ready && position == slide_header + 512) begin
        slide_state = 2;
        slide_cycles = int'(core_cycle - slide_first_cycle) + 1;
        slide_done_record = expect_pos;
      end
    end

    for (int link = 0; link < 3; link++) begin
      if (source_valid[link] && link_ready(link)) begin
        if (link == 0) begin
          descriptor_accepted(source_data[0]);
        end
        source_pos[link]++;
        if (source_pos[link] < source_end[link] && offer(link)) begin
          source_valid[link] <= 1'b1;
          source_data[link] <= word(source_pos[link]);
        end else begin
          source_valid[link] <= 1'b0;
        end
      end else if (!source_valid[link]) begin
        if (source_pos[link] < source_end[link] && offer(link)) begin
          source_valid[link] <= 1'b1;
          source_data[link] <= word(source_pos[link]);
        end
      end
    end
  end

  // ==========================================================================
  // Result link
  // ==========================================================================

  int          result_gap = 0;
  bit          result_held = 1'b0;
  logic [95:0] result_held_data;

  always @(posedge clk_core) begin
    // An offered record must hold until it is taken. A core reset may
    // withdraw it, so an edge with rst_core_n low neither arms nor runs this.
    if (result_held && rst_core_n && monitors_on) begin
      if (!res_valid) begin
        fail($sformatf("segment %0d record %0d: res_valid fell before the record was taken", segment,
                       expect_pos));
      end else if (res_data != result_held_data) begin
        fail($sformatf("segment %0d record %0d: res_data changed from 0x%024h to 0x%024h before the record was taken",
                       segment, expect_pos, result_held_data, res_data));
      end
    end
    result_held = res_valid && !res_ready && rst_core_n;
    result_held_data = res_data;

    if (res_valid && res_ready && monitors_on) begin
      check_record(res_data);
    end
    if (slice_end_due) begin
      slice_end_wait++;
      if (!res_ready) begin
        slice_end_timed = 1'b0;
      end
      if (slice_end_timed && slice_end_wait > 7 && rst_core_n) begin
        fail($sformatf("no slice-end record within 7 cycles of the slice's last block record (record %0d)",
                       expect_pos));
        slice_end_due = 1'b0;
      end
    end

    // A receiver named by +receiver= overrides the stall profile
    if (receiver == RECEIVER_ECHO) begin
      res_ready <= res_valid;
    end else if (receiver == RECEIVER_TOGGLE) begin
      res_ready <= !res_ready;
    end else if ((stall_profile & 2) != 0) begin
      if (result_gap > 0) begin
        result_gap--;
        res_ready <= 1'b0;
      end else if (random_below(6) == 0) begin
        result_gap = random_below(20);
        res_ready <= 1'b0;
      end else begin
        res_ready <= 1'b1;
      end
    end else begin
      res_ready <= 1'b1;
    end
  end

  function automatic string record_text(logic [95:0] record);
    if (record[0]) begin
      return $sformatf("slice-end flag %0d reencode %0d cost_int %0d cost_q %0d hits %0d",
                       record[1], record[2], record[38:3], record[74:39], record[94:75]);
    end
    return $sformatf("block z %0d int (%0d,%0d) int_satd %0d q (%0d,%0d) q_satd %0d hit %0d clamped %0d",
                     record[6:1], $signed(record[14:7]), $signed(record[22:15]), record[38:23],
                     $signed(record[48:39]), $signed(record[58:49]), record[74:59], record[75],
                     record[76]);
  endfunction

  function automatic string field_diff(logic [95:0] expected, logic [95:0] got);
    string text;
    text = "";
    if (expected[0] != got[0]) begin
      return "kind";
    end
    if (expected[0]) begin
      if (expected[38:3] != got[38:3]) text = {text, " cost_int"};
      if (expected[74:39] != got[74:39]) text = {text, " cost_q"};
      if (expected[94:75] != got[94:75]) text = {text, " hits"};
      if (got[95]) text = {text, " unused"};
    end else begin
      if (expected[6:1] != got[6:1]) text = {text, " z"};
      if (expected[22:7] != got[22:7]) text = {text, " int_vector"};
      if (expected[38:23] != got[38:23]) text = {text, " int_satd"};
      if (expected[58:39] != got[58:39]) text = {text, " q_vector"};
      if (expected[74:59] != got[74:59]) text = {text, " q_satd"};
      if (expected[75] != got[75]) text = {text, " hit"};
      if (expected[76] != got[76]) text = {text, " clamped"};
      if (got[95:77] != 0) text = {text, " unused"};
    end
    return text;
  endfunction

  function automatic bit allowed_decision(logic [15:0] pairs, logic [7:0] mask, logic [1:0] decision);
    for (int s = 0; s < 8; s++) begin
      if (mask[s] && pairs[2 * s +: 2] == decision) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string mask_text(logic [15:0] pairs, logic [7:0] mask);
    string text;
    text = "";
    for (int s = 0; s < 8; s++) begin
      if (mask[s]) begin
        text = {text, $sformatf(" set %0d: flag %0d reencode %0d", s, pairs[2 * s], pairs[2 * s + 1])};
      end
    end
    return text;
  endfunction

  task automatic check_record(logic [95:0] got);
    logic [63:0] low;
    logic [63:0] high;
    logic [95:0] expected;
    logic [15:0] pairs;
    logic [2:0]  flags;
    logic [7:0]  mask;
    int          index;

    if (segment < 0 || expect_pos >= expect_count) begin
      fail($sformatf("unexpected record: %s", record_text(got)));
      return;
    end
    index = expect_pos;
    low = word(expect_base + 2 * index);
    high = word(expect_base + 2 * index + 1);
    expected = {high[31:0], low};
    pairs = high[47:32];
    flags = high[50:48];
    if (index < RECORD_SLOTS) begin
      record_cycle[index] = core_cycle;
      record_hits[index] = got[94:75];
    end
    records_checked++;
    last_record_cycle = core_cycle;

    if (expected[0]) begin
      mask = (slices_ended < SLICE_SLOTS) ? slice_mask[slices_ended] : 8'h00;
      if (slices_ended >= slices_started) begin
        fail($sformatf("segment %0d record %0d: slice-end record before its slice_start was accepted",
                       segment, index));
      end
      if ($countones(mask) > 1) decisions_open++;
      if ($countones(mask) == 1) begin
        for (int s = 0; s < 8; s++) if (mask[s]) single_set_slices[s]++;
      end
      if (got[0] != 1'b1 || got[95:3] != expected[95:3]) begin
        fail($sformatf("segment %0d record %0d field%s: expected %s, got %s", segment, index,
                       field_diff(expected, got), record_text(expected), record_text(got)));
      end else if (!allowed_decision(pairs, mask, got[2:1])) begin
        fail($sformatf("segment %0d record %0d flag/reencode %0d/%0d from no allowed parameter set:%s",
                       segment, index, got[1], got[2], mask_text(pairs, mask)));
      end
      if (slice_end_due && slice_end_timed && slice_end_wait > slice_end_worst) begin
        slice_end_worst = slice_end_wait;
      end
      slice_end_due = 1'b0;
      slices_ended++;
      seen.slices++;
      seen.reencodes += got[2];
    end else begin
      if (got != expected) begin
        fail($sformatf("segment %0d record %0d field%s: expected %s, got %s", segment, index,
                       field_diff(expected, got), record_text(expected), record_text(got)));
      end
      count_block(seen, expected, flags);
      if (got[6:1] >= 48 && got[76]) clamped_late_blocks++;
      if (flags[1]) begin
        slice_end_due = 1'b1;
        slice_end_timed = 1'b1;
        slice_end_wait = 0;
      end
    end
    expect_pos++;
  endtask

  function automatic void count_block(inout counters_t counters, input logic [95:0] record,
                                      input logic [2:0] flags);
    if (flags[0]) begin
      counters.cost_int = 0;
      counters.cost_q = 0;
      counters.hits = 0;
      counters.blocks = 0;
    end
    counters.cost_int += record[38:23];
    counters.cost_q += record[74:59];
    counters.hits += record[75];
    counters.blocks++;
    counters.total++;
    counters.clamps += record[76];
    counters.slice_done = flags[1];
  endfunction

  // ==========================================================================
  // Reset monitors: no transfer while a domain is held
  // ==========================================================================

  // A beat may still pass on the first three edges after the pin falls. From
  // the fourth edge on, and at the two edges after the release, while the
  // synchronizer still holds the logic, every handshake output is low.
  // reg_ack follows the same rule on clk_reg.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges++;
      if (monitors_on && core_low_edges >= 4 && (desc_ready || pix_ready || ref_ready || res_valid)) begin
        fail($sformatf("core link handshake output high %0d cycles into rst_core_n (ready %b%b%b, res_valid %b)",
                       core_low_edges, desc_ready, pix_ready, ref_ready, res_valid));
      end
      core_tail = 2;
    end else begin
      if (monitors_on && core_tail > 0 && (desc_ready || pix_ready || ref_ready || res_valid)) begin
        fail("core link handshake output high before the core reset synchronizer released");
      end
      if (core_tail > 0) core_tail--;
      core_low_edges = 0;
    end
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_edges++;
      if (monitors_on && reg_low_edges >= 4 && reg_ack) begin
        fail($sformatf("reg_ack high %0d clk_reg cycles into rst_reg_n", reg_low_edges));
      end
      reg_tail = 2;
    end else begin
      if (monitors_on && reg_tail > 0 && reg_ack) begin
        fail("reg_ack high before the register reset synchronizer released");
      end
      if (reg_tail > 0) reg_tail--;
      reg_low_edges = 0;
    end
  end

  // ==========================================================================
  // Segments
  // ==========================================================================

  task automatic start_segment(int index);
    int entry;
    entry = segment_table + 8 * index;
    segment = index;
    segment_starts++;
    for (int link = 0; link < 3; link++) begin
      source_pos[link] = int'(word(entry + 2 * link));
      source_end[link] = source_pos[link] + int'(word(entry + 2 * link + 1));
      source_gap[link] = 0;
      if (source_pos[link] < source_end[link] && !(desc_held && link == 0)) begin
        source_valid[link] <= 1'b1;
        source_data[link] <= word(source_pos[link]);
      end else begin
        source_valid[link] <= 1'b0;
      end
    end
    ref_base = source_pos[2];
    expect_base = int'(word(entry + 6));
    expect_count = int'(word(entry + 7));
    expect_pos = 0;
    slice_end_due = 1'b0;
  endtask

  task automatic stop_sources();
    for (int link = 0; link < 3; link++) begin
      source_end[link] = source_pos[link];
      source_valid[link] <= 1'b0;
    end
  endtask

  function automatic bit segment_done();
    if (segment < 0) return 1'b1;
    for (int link = 0; link < 3; link++) begin
      if (source_pos[link] < source_end[link]) return 1'b0;
    end
    return expect_pos >= expect_count;
  endfunction

  task automatic core_step();
    @(posedge clk_core);
    #0.1;
  endtask

  task automatic wait_progress(int records, bit whole);
    longint idle;
    int     previous;
    idle = 0;
    previous = expect_pos;
    while (whole ? !segment_done() : (expect_pos < records && expect_pos < expect_count)) begin
      core_step();
      if (expect_pos != previous) begin
        previous = expect_pos;
        idle = 0;
      end else begin
        idle++;
      end
      if (idle > 60000) begin
        fail($sformatf("segment %0d stalled at record %0d of %0d (desc %0d/%0d pix %0d/%0d ref %0d/%0d)",
                       segment, expect_pos, expect_count, source_pos[0], source_end[0], source_pos[1],
                       source_end[1], source_pos[2], source_end[2]));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Register master
  // ==========================================================================

  // The master holds the bus only until reg_ack rises, and may lower reg_req
  // later. Meanwhile it drives new writes of the held registers and reads of
  // other registers, which the unit must ignore, and a read's data must stay
  // on reg_rdata.
  task automatic hold_after_ack(input bit write, input logic [7:0] address, input logic [31:0] data,
                                input logic [31:0] read_data, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      int          target;
      logic [31:0] kept;
      target = random_below(4);
      kept = held_value[target];
      if (write && address == REG_HASH_THR + 8'(target)) kept = data & HELD_MASK[target];
      reg_write = random_below(2) == 0;
      reg_addr = REG_HASH_THR + 8'(target);
      reg_wdata = ~kept;
      if (!reg_write && address != REG_ID) reg_addr = REG_ID;
      @(posedge clk_reg);
      if (!rst_reg_n) return;
      if (!reg_ack) begin
        fail($sformatf("reg_ack fell while reg_req was still high, %0d clk_reg cycles after the acknowledge of register 0x%02h",
                       cycle + 1, address));
      end else if (!write && reg_rdata != read_data) begin
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high (read of register 0x%02h)",
                       read_data, reg_rdata, address));
      end
      #(DRIVE_SKEW);
    end
  endtask

  // Drives one four-phase access. A request that is not acknowledged before
  // rst_reg_n falls is lost, and the caller decides whether to repeat it.
  int last_ack_edges = 0;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit lost, input int kind = 0,
                            input int set_index = 0, input int hold_cycles = 0);
    int waited;
    int edges;
    lost = 1'b0;
    read_data = '0;
    while (!rst_reg_n) begin
      @(posedge clk_reg);
      #(DRIVE_SKEW);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    if (kind == 1) begin
      committed_mask |= 8'(1 << set_index);
      commit_requested(set_index);
    end
    waited = 0;
    edges = 0;
    forever begin
      @(posedge clk_reg);
      edges++;
      if (!rst_reg_n) begin
        lost = 1'b1;
        if (kind == 1) commit_lost();
        break;
      end
      if (reg_ack) begin
        read_data = reg_rdata;
        last_ack_edges = edges;
        if (kind == 1) begin
          committed_mask = 8'(1 << set_index);
          commit_acknowledged(set_index);
        end
        break;
      end
      if (rst_core_n && !reset_busy) waited++;
      if (waited > 1000) begin
        fail($sformatf("no reg_ack for %s of register 0x%02h", write ? "write" : "read", address));
        finish_run();
      end
    end
    #(DRIVE_SKEW);
    if (hold_cycles > 0) begin
      hold_after_ack(write, address, data, read_data, hold_cycles);
    end
    reg_req = 1'b0;
    // the bus is free once reg_ack has risen; junk on it must change nothing
    reg_write = random32() % 2 == 1;
    reg_addr = random32() % 256;
    reg_wdata = random32();
    if (lost) return;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!reg_ack || !rst_reg_n) break;
      if (!write && reg_rdata != read_data) begin
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high (read of register 0x%02h)",
                       read_data, reg_rdata, address));
      end
      waited++;
      if (waited > 1000) begin
        fail($sformatf("reg_ack stays high after the request for register 0x%02h", address));
        finish_run();
      end
    end
    #(DRIVE_SKEW);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit lost;
    reg_access(1'b0, address, '0, value, lost);
    if (lost) fail($sformatf("read of register 0x%02h lost", address));
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          lost;
    reg_access(1'b1, address, value, unused, lost);
    if (lost) fail($sformatf("write of register 0x%02h lost", address));
    if (address >= 8'h08 && address <= 8'h0B) held_value[address - 8'h08] = value & HELD_MASK[address - 8'h08];
  endtask

  // Bits above each field are written as noise: a held register keeps only
  // its listed bits, so they must reach neither the read-back nor the core.
  task automatic write_held(int set_index);
    for (int r = 0; r < 4; r++) begin
      reg_write_value(REG_HASH_THR + 8'(r), set_values[set_index][r] | (random32() & ~HELD_MASK[r]));
    end
  endtask

  function automatic int held_set();
    for (int s = 0; s < set_count; s++) begin
      if (held_value[0] == set_values[s][0] && held_value[1] == set_values[s][1] &&
          held_value[2] == set_values[s][2] && held_value[3] == set_values[s][3]) begin
        return s;
      end
    end
    return -1;
  endfunction

  task automatic commit_held(output bit lost);
    logic [31:0] unused;
    int          set_index;
    set_index = held_set();
    if (set_index < 0) begin
      fail("held registers match no parameter set of the case");
      set_index = 0;
    end
    reg_access(1'b1, REG_COMMIT, 32'h1, unused, lost, 1, set_index);
  endtask

  task automatic check_held(int set_index);
    logic [31:0] value;
    for (int r = 0; r < 4; r++) begin
      reg_read(REG_HASH_THR + 8'(r), value);
      if (value != set_values[set_index][r]) begin
        fail($sformatf("held register 0x%02h reads 0x%0h, expected 0x%0h (set %0d)",
                       REG_HASH_THR + 8'(r), value, set_values[set_index][r], set_index));
      end
    end
  endtask

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  // Captured values must equal the counters after some prefix of the records,
  // starting at the records already seen when the request was raised. The
  // capture waits for a slice decision in progress, so a prefix that ends
  // between a slice's last block record and its slice-end record is never
  // a legal capture.
  function automatic bit snapshot_matches(logic [31:0] values [10], counters_t counters,
                                          longint reencodes_low, longint reencodes_high);
    bit slice_ok;
    bit counters_ok;
    slice_ok = values[0] == counters.cost_int[31:0] && values[1] == {28'd0, counters.cost_int[35:32]} &&
               values[2] == counters.cost_q[31:0] && values[3] == {28'd0, counters.cost_q[35:32]} &&
               values[4] == counters.hits[31:0] && values[5] == counters.blocks[31:0];
    counters_ok = values[6] == counters.total[31:0] && values[7] == counters.clamps[31:0] &&
                  values[8] == counters.slices[31:0] &&
                  longint'(values[9]) >= reencodes_low && longint'(values[9]) <= reencodes_high;
    return slice_ok && counters_ok;
  endfunction

  function automatic bit snapshot_consistent(logic [31:0] values [10], counters_t start, int from,
                                             int slice_from, int count, int base,
                                             output int prefix);
    counters_t counters;
    longint    low;
    longint    high;
    int        slice_index;
    bit        deciding;
    counters = start;
    low = start.reencodes;
    high = start.reencodes;
    slice_index = slice_from;
    deciding = 1'b0;
    for (int p = from; p <= count; p++) begin
      if (p < count) begin
        logic [63:0] next_low;
        next_low = word(base + 2 * p);
        deciding = next_low[0];
      end else begin
        deciding = 1'b0;
      end
      if (!deciding && snapshot_matches(values, counters, low, high)) begin
        prefix = p;
        return 1'b1;
      end
      if (p == count) break;
      begin
        logic [63:0] record_low;
        logic [63:0] record_high;
        logic [95:0] record;
        record_low = word(base + 2 * p);
        record_high = word(base + 2 * p + 1);
        record = {record_high[31:0], record_low};
        if (record[0]) begin
          logic [7:0]  mask;
          logic [15:0] pairs;
          bit          any_one;
          bit          any_zero;
          mask = (slice_index < slices_started && slice_index < SLICE_SLOTS) ? slice_mask[slice_index] : 8'hFF;
          pairs = record_high[47:32];
          any_one = 1'b0;
          any_zero = 1'b0;
          for (int s = 0; s < set_count; s++) begin
            if (mask[s]) begin
              if (pairs[2 * s + 1]) any_one = 1'b1;
              else any_zero = 1'b1;
            end
          end
          counters.slices++;
          if (any_one) high++;
          if (any_one && !any_zero) low++;
          slice_index++;
        end else begin
          count_block(counters, record, record_high[50:48]);
        end
      end
    end
    prefix = -1;
    return 1'b0;
  endfunction

  // Takes a snapshot and reads it back. mode: running core, core held (zeros),
  // or either. A gap between reads lets records pass while the values must hold.
  task automatic snapshot(int mode, int gap_ns, output bit lost);
    counters_t   start;
    int          from;
    int          slice_from;
    int          count;
    int          base;
    int          resets_before;
    int          prefix;
    logic [31:0] values [10];
    logic [31:0] status;
    logic [31:0] unused;
    bit          core_held_at_ack;
    bit          zeros;
    bit          consistent;

    start = seen;
    from = expect_pos;
    slice_from = slices_ended;
    count = expect_count;
    base = expect_base;
    resets_before = core_resets;
    reg_access(1'b1, REG_SNAPSHOT, 32'h1, unused, lost, 2);
    core_held_at_ack = !rst_core_n;
    if (lost) return;
    for (int r = 0; r < 10; r++) begin
      if (gap_ns > 0) #(gap_ns * 1.0);
      reg_read(REG_SNAP_FIRST + 8'(r), values[r]);
    end
    reg_read(REG_STATUS, status);

    zeros = 1'b1;
    for (int r = 0; r < 10; r++) begin
      if (values[r] != 0) zeros = 1'b0;
    end
    if (segment < 0) begin
      count = 0;
    end
    consistent = snapshot_consistent(values, start, from, slice_from, count, base, prefix);
    // a core reset that completed since the request leaves counters of zero
    if (!consistent && core_resets != resets_before && zeros) begin
      consistent = 1'b1;
    end

    case (mode)
      SNAP_RUNNING: begin
        if (status[2]) fail("STATUS[2] set after a snapshot of a running core");
        if (!consistent) fail($sformatf("snapshot matches no prefix of the records from %0d: %s", from,
                                        snapshot_text(values)));
      end
      SNAP_ZEROS: begin
        if (!core_held_at_ack) fail("snapshot during a core reset was not answered before the reset ended");
        if (!zeros) fail($sformatf("snapshot during a core reset not zero: %s", snapshot_text(values)));
        if (!status[2]) fail("STATUS[2] clear after a snapshot answered during a core reset");
      end
      default: begin
        if (status[2]) begin
          if (!zeros) fail($sformatf("STATUS[2] set but snapshot not zero: %s", snapshot_text(values)));
        end else if (!consistent) begin
          fail($sformatf("snapshot around a core reset matches neither zeros with STATUS[2] nor a prefix: %s",
                         snapshot_text(values)));
        end
      end
    endcase
    for (int r = 0; r < 10; r++) last_snapshot[r] = values[r];
    status_zero_snapshot = status[2];
    snapshots_checked++;
  endtask

  function automatic string snapshot_text(logic [31:0] values [10]);
    return $sformatf("cost_int %0d cost_q %0d hits %0d blocks %0d total %0d clamps %0d slices %0d reencodes %0d",
                     {values[1][3:0], values[0]}, {values[3][3:0], values[2]}, values[4], values[5],
                     values[6], values[7], values[8], values[9]);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    core_fall_time = $realtime;
  endtask

  // The next stream is presented together with the release, so the first
  // beats and descriptor wait at the ports in the first cycle after the reset.
  task automatic core_reset_release(int next_segment);
    core_resets++;
    slices_started = 0;
    slices_ended = 0;
    seen = '{default: 0};
    slice_end_due = 1'b0;
    states_from_committed();
    if (next_segment != NONE) begin
      start_segment(next_segment);
    end else begin
      stop_sources();
      segment = -1;
      expect_count = 0;
      expect_pos = 0;
    end
    core_rise_time = $realtime;
    rst_core_n = 1'b1;
  endtask

  task automatic reg_reset_assert();
    rst_reg_n = 1'b0;
    reg_fall_time = $realtime;
    reg_reset_states();
    committed_mask = 8'h01;
    for (int r = 0; r < 4; r++) held_value[r] = set_values[0][r];
    for (int r = 0; r < 10; r++) last_snapshot[r] = '0;
    status_zero_snapshot = 1'b0;
  endtask

  task automatic reg_reset_release();
    reg_resets++;
    reg_rise_time = $realtime;
    rst_reg_n = 1'b1;
  endtask

  task automatic run_resets(int flags, int next_segment, real core_ns, real reg_ns);
    fork
      begin
        if ((flags & RESET_CORE) != 0) begin
          #(core_ns);
          core_reset_release(next_segment);
        end
      end
      begin
        if ((flags & RESET_REG) != 0) begin
          #(reg_ns);
          reg_reset_release();
        end
      end
    join
    reset_busy = 1'b0;
  endtask

  task automatic apply_resets(int flags, int next_segment, real core_ns, real reg_ns);
    reset_busy = 1'b1;
    if ((flags & RESET_CORE) != 0) core_reset_assert();
    if ((flags & RESET_REG) != 0) reg_reset_assert();
    if ((flags & RESET_BACKGROUND) != 0) begin
      fork
        run_resets(flags, next_segment, core_ns, reg_ns);
      join_none
    end else begin
      run_resets(flags, next_segment, core_ns, reg_ns);
    end
  endtask

  function automatic real minimum_reset();
    return (32.0 * core_period > 8.0 * REG_PERIOD) ? 32.0 * core_period : 8.0 * REG_PERIOD;
  endfunction

  function automatic real reset_length(longint picoseconds);
    real length;
    length = picoseconds / 1000.0;
    if (picoseconds == 32000) length = minimum_reset();
    return length;
  endfunction

  // ==========================================================================
  // Handshake sweep
  // ==========================================================================

  real handshake_span = 0.0;

  task automatic measure_handshakes(int span_ns);
    real         start;
    real         length;
    logic [31:0] unused;
    bit          lost;
    @(posedge clk_reg);
    #(DRIVE_SKEW);
    start = $realtime;
    commit_held(lost);
    length = $realtime - start;
    $display("NOTE commit handshake %0.1f ns from request to idle", length);
    if (length > span_ns) fail($sformatf("commit handshake %0.1f ns is longer than the swept %0d ns", length, span_ns));
    @(posedge clk_reg);
    #(DRIVE_SKEW);
    start = $realtime;
    reg_access(1'b1, REG_SNAPSHOT, 32'h1, unused, lost, 2);
    length = $realtime - start;
    $display("NOTE snapshot handshake %0.1f ns from request to idle", length);
    if (length > span_ns) fail($sformatf("snapshot handshake %0.1f ns is longer than the swept %0d ns", length, span_ns));
    handshake_span = span_ns;
  endtask

  // One handshake with minimum-length resets starting offset after its request.
  task automatic sweep_step(int kind, int handshake, int target, real offset, int next_segment);
    bit          lost;
    logic [31:0] values [10];
    logic [31:0] status;
    counters_t   start;
    int          from;
    int          slice_from;
    int          count;
    int          base;
    int          prefix;
    bit          zeros;
    bit          held_then;

    @(posedge clk_reg);
    #(DRIVE_SKEW);
    start = seen;
    from = expect_pos;
    slice_from = slices_ended;
    count = (segment < 0) ? 0 : expect_count;
    base = expect_base;
    lost = 1'b0;
    held_then = 1'b0;
    fork
      begin
        logic [31:0] unused;
        if (handshake == HANDSHAKE_COMMIT) begin
          commit_held(lost);
        end else begin
          reg_access(1'b1, REG_SNAPSHOT, 32'h1, unused, lost, 2);
          held_then = !rst_core_n;
        end
      end
      begin
        #(offset);
        apply_resets(kind, next_segment, minimum_reset(), minimum_reset());
      end
    join

    if (handshake == HANDSHAKE_SNAPSHOT && (kind & RESET_REG) != 0) begin
      // the register reset clears the snapshot registers whatever the handshake did
      reg_read(REG_SNAP_FIRST + 8'd6, values[6]);
      reg_read(REG_STATUS, status);
      if (values[6] != 0 || status[2]) fail($sformatf("snapshot registers not cleared by rst_reg_n (offset %0.2f ns): total %0d, STATUS 0x%0h",
                                                       offset, values[6], status));
      for (int r = 0; r < 10; r++) last_snapshot[r] = '0;
      status_zero_snapshot = 1'b0;
    end else if (handshake == HANDSHAKE_SNAPSHOT) begin
      for (int r = 0; r < 10; r++) reg_read(REG_SNAP_FIRST + 8'(r), values[r]);
      reg_read(REG_STATUS, status);
      zeros = 1'b1;
      for (int r = 0; r < 10; r++) if (values[r] != 0) zeros = 1'b0;
      if (status[2]) begin
        if (!zeros) fail($sformatf("STATUS[2] with a non-zero snapshot (offset %0.2f ns)", offset));
      end else if (!snapshot_consistent(values, start, from, slice_from, count, base, prefix)) begin
        fail($sformatf("snapshot across a core reset at offset %0.2f ns is neither the counters before it nor zeros with STATUS[2]: %s",
                       offset, snapshot_text(values)));
      end
      for (int r = 0; r < 10; r++) last_snapshot[r] = values[r];
      status_zero_snapshot = status[2];
    end
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  function automatic bit unmapped(int address);
    return !(address <= 3 || (address >= 8 && address <= 11) || (address >= 16 && address <= 25));
  endfunction

  task automatic check_register_map(bit mapped_only);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    for (int address = 0; address < 256; address++) begin
      if (mapped_only && unmapped(address)) continue;
      reg_read(8'(address), value);
      mask = 32'hFFFF_FFFF;
      if (address == REG_ID) begin
        expected = ID_VALUE;
      end else if (address == REG_COMMIT || address == REG_SNAPSHOT) begin
        expected = 0;
      end else if (address == REG_STATUS) begin
        // bits 0 and 1 are checked once the synchronizers and the reload have settled
        expected = {29'd0, status_zero_snapshot, !rst_core_n, !rst_core_n};
        mask = 32'hFFFF_FFFC;
        if ($realtime - core_fall_time > 100.0 && $realtime - core_rise_time > 100.0) mask[0] = 1'b1;
        if (!rst_core_n && $realtime - core_fall_time > 100.0) mask[1] = 1'b1;
        if (rst_core_n && $realtime - core_rise_time > 300.0 && $realtime - reg_rise_time > 300.0 &&
            commit_inflight < 0) mask[1] = 1'b1;
      end else if (address >= 8 && address <= 11) begin
        expected = held_value[address - 8];
      end else if (address >= 16 && address <= 25) begin
        expected = last_snapshot[address - 16];
      end else begin
        expected = 0;
      end
      if ((value & mask) != (expected & mask)) begin
        fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, value,
                       expected, mask));
      end
    end
  endtask

  task automatic write_unmapped(logic [31:0] pattern);
    for (int address = 0; address < 256; address++) begin
      if (unmapped(address) || address == REG_ID || address == REG_STATUS) begin
        logic [31:0] unused;
        bit          lost;
        reg_access(1'b1, 8'(address), pattern ^ 32'(address), unused, lost);
      end
    end
  endtask


  // Accesses whose master keeps reg_req high for up to hold_limit cycles
  // after reg_ack and changes the bus meanwhile. Every held register is read
  // back after each access.
  task automatic late_release(int count, int hold_limit);
    for (int access = 0; access < count; access++) begin
      int          choice;
      int          target;
      int          hold;
      bit          lost;
      logic [7:0]  address;
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] expected;

      choice = random_below(3);
      target = random_below(4);
      hold = 1 + random_below(hold_limit);
      address = (choice == 1) ? REG_ID : REG_HASH_THR + 8'(target);
      data = random32();
      reg_access(choice == 2, address, data, value, lost, 0, 0, hold);
      if (lost) fail($sformatf("access of register 0x%02h lost without a register reset", address));

      if (choice == 2) begin
        held_value[target] = data & HELD_MASK[target];
      end else begin
        expected = (choice == 1) ? ID_VALUE : held_value[target];
        if (value != expected) begin
          fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, value, expected));
        end
      end

      for (int r = 0; r < 4; r++) begin
        reg_read(REG_HASH_THR + 8'(r), value);
        if (value != held_value[r]) begin
          fail($sformatf("held register 0x%02h reads 0x%08h, expected 0x%08h: it took a write driven while reg_req was held after the acknowledge of register 0x%02h",
                         REG_HASH_THR + 8'(r), value, held_value[r], address));
        end
      end
    end
  endtask

  // ==========================================================================
  // Named checks
  // ==========================================================================

  int check_errors [4];
  int check_records [4];
  int check_core_resets [4];
  int check_reg_resets [4];
  int check_singles [4][8];
  int check_clamped [4];
  int slide_limit = 0;

  function automatic string check_name(int id);
    case (id)
      CHECK_CLAMP:     return "clamp_late_blocks";
      CHECK_REPLAY:    return "replay_first_slice";
      CHECK_REG_RESET: return "reg_reset_during_commit";
      default:         return "core_reset_uncommitted_held";
    endcase
  endfunction

  task automatic check_begin(int id);
    check_errors[id] = errors;
    check_records[id] = records_checked;
    check_core_resets[id] = core_resets;
    check_reg_resets[id] = reg_resets;
    for (int s = 0; s < 8; s++) check_singles[id][s] = single_set_slices[s];
    check_clamped[id] = clamped_late_blocks;
  endtask

  // c: reset values of set c (held check), or two record indices (replay check)
  task automatic check_end(int id, longint c);
    string detail;
    bit    passed;
    int    singles;
    passed = errors == check_errors[id] && records_checked > check_records[id];
    detail = $sformatf("%0d records", records_checked - check_records[id]);
    case (id)
      CHECK_CLAMP: begin
        int clamped;
        clamped = clamped_late_blocks - check_clamped[id];
        detail = $sformatf("%s, %0d clamped blocks with z >= 48, slide first half beats 33 to 512 in %0d cycles, longest hold-off %0d cycles, done at record %0d of limit %0d",
                           detail, clamped, slide_cycles, slide_longest, slide_done_record, slide_limit);
        if (clamped == 0 || slide_state != 2 || slide_longest > SLIDE_HOLD_LIMIT ||
            slide_done_record > slide_limit) begin
          passed = 1'b0;
        end
      end
      CHECK_REPLAY: begin
        int first;
        int again;
        first = int'(c[15:0]);
        again = int'(c[31:16]);
        detail = $sformatf("%s, first pass %0d hits, re-encode %0d hits", detail, record_hits[first],
                           record_hits[again]);
        if (again >= expect_pos || record_hits[first] != record_hits[again]) passed = 1'b0;
      end
      CHECK_REG_RESET: begin
        singles = single_set_slices[0] - check_singles[id][0];
        detail = $sformatf("%s, %0d register resets, %0d slices decided with the reset values alone",
                           detail, reg_resets - check_reg_resets[id], singles);
        if (reg_resets == check_reg_resets[id] || singles == 0) passed = 1'b0;
      end
      default: begin
        singles = single_set_slices[int'(c)] - check_singles[id][int'(c)];
        detail = $sformatf("%s, %0d core resets, %0d slices decided with committed set %0d alone", detail,
                           core_resets - check_core_resets[id], singles, c);
        if (core_resets == check_core_resets[id] || singles == 0) passed = 1'b0;
      end
    endcase
    if (passed) begin
      $display("CHECK %s passed (%s)", check_name(id), detail);
    end else begin
      // printed even past the error limit, so that the verdict can be cited
      errors++;
      $display("ERROR %0.1f ns [%s] CHECK %s failed (%s)", $realtime, test_name, check_name(id), detail);
    end
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    $display("NOTE %0d records checked (%0d slice ends with two allowed parameter sets), %0d snapshots",
             records_checked, decisions_open, snapshots_checked);
    $display("NOTE %0d core resets, %0d register resets, worst slice-end wait %0d cycles",
             core_resets, reg_resets, slice_end_worst);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  task automatic figure(int id, int first, int last);
    int    blocks;
    real   value;
    string name;
    blocks = 0;
    for (int index = first + 1; index <= last; index++) begin
      logic [63:0] record_low;
      record_low = word(expect_base + 2 * index);
      if (!record_low[0]) blocks++;
    end
    if (last >= RECORD_SLOTS || blocks == 0) begin
      fail("figure over records outside the recorded range");
      return;
    end
    value = real'(record_cycle[last] - record_cycle[first]) / blocks;
    name = (id == 0) ? "block_cycles" : "stream_block_cycles";
    if (print_figures) begin
      $display("FIGURE %s %0.2f", name, value);
      if (value > ((id == 0) ? BLOCK_CYCLES_LIMIT : STREAM_CYCLES_LIMIT)) begin
        fail($sformatf("%s %0.2f is over the specification's %0.0f", name, value,
                       (id == 0) ? BLOCK_CYCLES_LIMIT : STREAM_CYCLES_LIMIT));
      end
    end else begin
      $display("NOTE %s %0.2f over %0d blocks", name, value, blocks);
    end
  endtask

  // Starts a segment with its descriptors held back until the pixel link
  // has stopped, then checks that it took at least minimum beats.
  task automatic pixels_ahead(int index, int minimum);
    int first;
    int low_run;
    int waited;
    core_step();
    desc_held = 1'b1;
    start_segment(index);
    first = source_pos[1];
    low_run = 0;
    waited = 0;
    while (low_run < FULL_RUN_CYCLES && source_pos[1] < source_end[1] && waited < 20000) begin
      core_step();
      low_run = pix_ready ? 0 : low_run + 1;
      waited++;
    end
    $display("NOTE pixel link took %0d beats ahead of the first descriptor", source_pos[1] - first);
    if (source_pos[1] - first < minimum) begin
      fail($sformatf("pixel link stopped after %0d beats ahead of the descriptors, expected at least %0d",
                     source_pos[1] - first, minimum));
    end
    desc_held = 1'b0;
  endtask

  task automatic run_event(int op, longint a, longint b, longint c);
    logic [31:0] value;
    bit          lost;
    case (op)
      OP_SEGMENT: begin
        core_step();
        start_segment(int'(a));
      end
      OP_WAIT_RECORDS: wait_progress(int'(a), 1'b0);
      OP_WAIT_SEGMENT: wait_progress(0, 1'b1);
      OP_DELAY: #(a * 1.0);
      OP_COMMIT: begin
        if (b == 0) write_held(int'(a));
        if (held_set() != a) fail($sformatf("script: held registers are not set %0d", a));
        commit_held(lost);
        if (lost) fail("commit lost without a register reset");
        // c: the core is held in reset, so the write is acknowledged at once
        if (c != 0 && last_ack_edges > 8) begin
          fail($sformatf("COMMIT during a core reset acknowledged after %0d clk_reg edges", last_ack_edges));
        end
      end
      OP_CHECK: begin
        if (b == 0) check_begin(int'(a));
        else check_end(int'(a), c);
      end
      OP_SLIDE_WATCH: begin
        slide_header = int'(a);
        slide_limit = int'(b);
        slide_state = 0;
        slide_stalls = 0;
        slide_run = 0;
        slide_longest = 0;
      end
      OP_SEGMENT_AHEAD: pixels_ahead(int'(a), int'(b));
      OP_HELD: write_held(int'(a));
      OP_WRITE: reg_write_value(8'(a), 32'(b));
      OP_READ: begin
        reg_read(8'(a), value);
        if ((value & 32'(c)) != (32'(b) & 32'(c))) begin
          fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", a, value, b, c));
        end
      end
      OP_SNAPSHOT: begin
        snapshot(int'(a), int'(b), lost);
        if (lost) fail("snapshot lost without a register reset");
      end
      OP_RESET: begin
        core_step();
        #(RESET_SKEW);
        apply_resets(int'(a), int'(b), reset_length(c[31:0]), reset_length(c[63:32]));
      end
      OP_WAIT_RESET: wait (!reset_busy);
      OP_STALLS: stall_profile = forced_stalls ? 3 : starved ? 4 | int'(a) : int'(a);
      OP_FIGURE: figure(int'(a), int'(b), int'(c));
      OP_SWEEP: sweep_step(int'(a & 3), int'((a >> 8) & 255), int'((a >> 16) & 255), b / 1000.0, int'(c));
      OP_POLL_STATUS: begin
        int tries;
        int agreed;
        tries = 0;
        agreed = 0;
        // two reads in a row, so a copy that starts a cycle late is not missed
        forever begin
          reg_read(REG_STATUS, value);
          agreed = ((value & 32'(a)) == 32'(b)) ? agreed + 1 : 0;
          if (agreed == 2) break;
          tries++;
          if (tries > 400) begin
            fail($sformatf("STATUS stays 0x%08h, waiting for 0x%0h under mask 0x%0h", value, b, a));
            break;
          end
        end
        if (c != 0) reload_states(1'b1);
      end
      OP_CHECK_HELD: check_held(int'(a));
      OP_REGMAP: check_register_map(a != 0);
      OP_WRITE_UNMAPPED: write_unmapped(32'(a));
      OP_HANDSHAKE: measure_handshakes(int'(b));
      OP_LATE_RELEASE: late_release(int'(a), int'(b));
      default: fail($sformatf("script: unknown operation %0d", op));
    endcase
  endtask

  initial begin
    string path;
    int    seed;
    int    watchdog_ns;
    int    parameter_table;

    for (int link = 0; link < 3; link++) begin
      source_pos[link] = 0;
      source_end[link] = 0;
      source_valid[link] = 1'b0;
      source_data[link] = '0;
      source_gap[link] = 0;
    end
    seen = '{default: 0};
    for (int r = 0; r < 10; r++) last_snapshot[r] = '0;
    param_states.push_back(plain_state(0));

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = (test_name == "stalls") ? "workload" : (test_name == "starve") ? "slices" : test_name;
    end
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    if (random_state == 0) random_state = 32'h1234_5678;
    print_figures = (test_name == "workload");
    forced_stalls = (test_name == "stalls");
    starved = (test_name == "starve");
    stall_profile = forced_stalls ? 3 : starved ? 4 : 0;

    // result receiver
    if ($value$plusargs("receiver=%s", receiver_name)) begin
      case (receiver_name)
        "echo":   receiver = RECEIVER_ECHO;
        "toggle": receiver = RECEIVER_TOGGLE;
        default: begin
          $display("ERROR unknown receiver %s", receiver_name);
          $display("BENCH FAIL");
          $finish;
        end
      endcase
      res_ready = 1'b0;
    end

    image[0] = '0;
    path = {"tests/cases/", case_name, ".hex"};
    $readmemh(path, image);
    if (image[0] != MAGIC) begin
      $display("ERROR case file %s missing or unreadable", path);
      $display("BENCH FAIL");
      $finish;
    end
    set_count = int'(image[1]);
    segment_count = int'(image[2]);
    event_count = int'(image[3]);
    parameter_table = int'(image[4]);
    segment_table = int'(image[5]);
    event_table = int'(image[6]);
    watchdog_ns = int'(image[7]);
    for (int s = 0; s < set_count; s++) begin
      for (int r = 0; r < 4; r++) set_values[s][r] = image[parameter_table + 4 * s + r][31:0];
    end
    for (int r = 0; r < 4; r++) held_value[r] = set_values[0][r];
    $display("NOTE test %s, case %s: %0d segments, %0d events, clk_core %0.3f ns", test_name, case_name,
             segment_count, event_count, core_period);
    if (receiver != RECEIVER_PROFILE) $display("NOTE result receiver %s", receiver_name);

    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: run not finished after %0d ns", watchdog_ns));
        finish_run();
      end
    join_none

    // Scan reset bypass: with test_mode high the pins reset the port flops
    // directly, so every handshake output is low after the first edge.
    test_mode = 1'b1;
    @(posedge clk_core);
    #0.1;
    if (desc_ready || pix_ready || ref_ready || res_valid) begin
      fail("test_mode does not pass rst_core_n straight to the link flops");
    end
    @(posedge clk_reg);
    #0.1;
    if (reg_ack) fail("test_mode does not pass rst_reg_n straight to reg_ack");
    repeat (3) @(posedge clk_reg);
    #(DRIVE_SKEW);
    test_mode = 1'b0;

    // power-on: both resets together at their minimum length from any state
    #(minimum_reset());
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    monitors_on = 1'b1;
    #(DRIVE_SKEW);

    for (int e = 0; e < event_count; e++) begin
      int op;
      op = int'(image[event_table + 4 * e]);
      if (op == OP_END) break;
      run_event(op, longint'(image[event_table + 4 * e + 1]), longint'(image[event_table + 4 * e + 2]),
                longint'(image[event_table + 4 * e + 3]));
    end
    wait (!reset_busy);
    if (!segment_done()) fail("script ended before its last segment");
    repeat (20) core_step();
    finish_run();
  end

endmodule
