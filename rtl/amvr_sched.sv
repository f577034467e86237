// ============================================================================
// amvr_sched.sv -- search datapath: blocks in flight, rounds, ring selection
// ============================================================================

module amvr_sched #(
  parameter int SATD_ENGINES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // reference link
  input  logic                ref_valid,
  output logic                ref_ready,
  input  logic [63:0]         ref_data,

  // block jobs, in descriptor order
  input  logic                job_valid,
  output logic                job_ready,
  input  logic [5:0]          job_z,
  input  logic                job_ctu_last,
  input  logic signed [7:0]   job_mv_x,
  input  logic signed [7:0]   job_mv_y,
  input  logic [511:0]        job_cur,

  // block results, in job order
  output logic                blk_valid,
  output logic signed [7:0]   blk_int_x,
  output logic signed [7:0]   blk_int_y,
  output logic [15:0]         blk_int_satd,
  output logic signed [9:0]   blk_q_x,
  output logic signed [9:0]   blk_q_y,
  output logic [15:0]         blk_q_satd
);

  localparam int ENGINES = SATD_ENGINES;
  localparam int SLOTS   = (SATD_ENGINES + 5) / 2 + SATD_ENGINES / 8;
  localparam int SETS    = (SATD_ENGINES <= 4) ? 3 : 4;
  localparam int TAG_W   = 8;

  localparam logic [1:0] RING_INT     = 2'd0;
  localparam logic [1:0] RING_HALF    = 2'd1;
  localparam logic [1:0] RING_QUARTER = 2'd2;
  localparam logic [1:0] RING_DONE    = 2'd3;

  localparam logic [2:0] PHASE_TAKE   = 3'd3;
  localparam logic [2:0] PHASE_LANE   = 3'd4;

  // Neighbour order of the rings, index 0 is the centre
  function automatic logic signed [1:0] neighbour_x(input logic [3:0] index);
    case (index)
      4'd1, 4'd4, 4'd6: return -2'sd1;
      4'd3, 4'd5, 4'd8: return 2'sd1;
      default:          return 2'sd0;
    endcase
  endfunction

  function automatic logic signed [1:0] neighbour_y(input logic [3:0] index);
    case (index)
      4'd1, 4'd2, 4'd3: return -2'sd1;
      4'd6, 4'd7, 4'd8: return 2'sd1;
      default:          return 2'sd0;
    endcase
  endfunction

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(SLOTS - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  // ==========================================================================
  // Round phase
  // ==========================================================================

  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // ==========================================================================
  // Block slots
  // ==========================================================================

  logic                slot_valid      [SLOTS];
  logic [5:0]          slot_z          [SLOTS];
  logic signed [7:0]   slot_mv_x       [SLOTS];
  logic signed [7:0]   slot_mv_y       [SLOTS];
  logic [SLOTS-1:0][511:0] slot_cur;
  logic [1:0]          slot_ring       [SLOTS];
  logic [2:0]          slot_set        [SLOTS];
  logic                slot_started    [SLOTS];
  logic [3:0]          slot_next       [SLOTS];
  logic                slot_fetched    [SLOTS];
  logic                slot_buffer     [SLOTS];
  logic                slot_reads_done [SLOTS];
  logic [15:0]         slot_best_satd  [SLOTS];
  logic [3:0]          slot_best_index [SLOTS];
  logic [15:0]         slot_int_satd   [SLOTS];
  logic signed [1:0]   slot_int_dx     [SLOTS];
  logic signed [1:0]   slot_int_dy     [SLOTS];
  logic signed [1:0]   slot_half_dx    [SLOTS];
  logic signed [1:0]   slot_half_dy    [SLOTS];
  logic signed [1:0]   slot_quarter_dx [SLOTS];
  logic signed [1:0]   slot_quarter_dy [SLOTS];

  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic       job_fire;
  logic       retire;

  // ==========================================================================
  // Window state and update gating
  // ==========================================================================

  logic serving;
  logic ctu_done;
  logic seen_47;
  logic update_done;
  logic pending_low;
  logic pending_all;
  logic first_half_open;
  logic second_half_open;

  assign job_ready = rst_n & serving & !ctu_done & (count < 4'(SLOTS));
  assign job_fire  = job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving  <= 1'b0;
      ctu_done <= 1'b0;
      seen_47  <= 1'b0;
    end else if (update_done) begin
      serving  <= 1'b1;
      ctu_done <= 1'b0;
      seen_47  <= 1'b0;
    end else if (job_fire) begin
      if (job_ctu_last) begin
        ctu_done <= 1'b1;
      end
      if (job_z >= 6'd47) begin
        seen_47 <= 1'b1;
      end
    end
  end

  always_comb begin
    pending_low = 1'b0;
    pending_all = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid[s] && !slot_reads_done[s]) begin
        pending_all = 1'b1;
        if (slot_z[s] <= 6'd47) begin
          pending_low = 1'b1;
        end
      end
    end
  end

  // Columns -32 to -1 are read only by blocks 0 to 47, because the clamp
  // keeps later blocks at column 0 or to the right of it.
  assign first_half_open  = (seen_47 | ctu_done) & !pending_low;
  assign second_half_open = ctu_done & !pending_all;

  // ==========================================================================
  // Region fetch
  // ==========================================================================

  logic       fetch_active;
  logic [2:0] fetch_step;
  logic [6:0] fetch_row;
  logic [6:0] fetch_column;
  logic       fetch_frac;
  logic       fetch_buffer;
  logic [2:0] fetch_slot;
  logic       fetch_final;
  logic       int_busy   [2];
  logic       frac_busy  [2];
  logic       int_ready  [2];
  logic       frac_ready [2];

  logic       start_fetch;
  logic       start_frac;
  logic [2:0] start_slot;
  logic       start_buffer;
  logic [6:0] start_row;
  logic [6:0] start_column;

  // Oldest slot first, the next ring of a block ahead of a new block. The
  // age compare and the window coordinates of every slot are formed side by
  // side, and the oldest request picks its coordinates with a one-hot select.
  logic [2:0]       slot_age    [SLOTS];
  logic [SLOTS-1:0] want_frac;
  logic [SLOTS-1:0] want_int;
  logic [SLOTS-1:0] first_frac;
  logic [SLOTS-1:0] first_int;
  logic [SLOTS-1:0] start_pick;
  logic [6:0]       frac_row    [SLOTS];
  logic [6:0]       frac_column [SLOTS];
  logic [6:0]       int_row     [SLOTS];
  logic [6:0]       int_column  [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_age[k]  = (3'(k) >= head) ? 3'(k) - head : 3'(k) + 3'(SLOTS) - head;
      want_frac[k] = slot_valid[k] & !slot_fetched[k] & (slot_ring[k] == RING_HALF || slot_ring[k] == RING_QUARTER);
      want_int[k]  = slot_valid[k] & !slot_fetched[k] & (slot_ring[k] == RING_INT);
    end
    for (int k = 0; k < SLOTS; k++) begin
      first_frac[k] = want_frac[k];
      first_int[k]  = want_int[k];
      for (int j = 0; j < SLOTS; j++) begin
        if (slot_age[j] < slot_age[k]) begin
          first_frac[k] = first_frac[k] & !want_frac[j];
          first_int[k]  = first_int[k] & !want_int[j];
        end
      end
    end
  end

  // Window coordinates of the first row and column of each slot's fetch
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic [6:0] x0;
      logic [6:0] y0;
      logic       right;
      x0    = {1'b0, slot_z[k][4], slot_z[k][2], slot_z[k][0], 3'd0};
      y0    = {1'b0, slot_z[k][5], slot_z[k][3], slot_z[k][1], 3'd0};
      right = (slot_ring[k] == RING_QUARTER) && (slot_half_dx[k] == 2'sd1);
      frac_row[k]    = y0 + 7'(slot_mv_y[k]) + 7'(slot_int_dy[k]) + 7'd28;
      frac_column[k] = x0 + 7'(slot_mv_x[k]) + 7'(slot_int_dx[k]) + 7'd28 + 7'(right);
      int_row[k]     = y0 + 7'(slot_mv_y[k]) + 7'd28;
      int_column[k]  = x0 + 7'(slot_mv_x[k]) + 7'd31;
    end
  end

  always_comb begin
    logic found_frac;
    logic found_int;
    found_frac   = (|first_frac) & (!frac_busy[0] | !frac_busy[1]);
    found_int    = (|first_int) & (!int_busy[0] | !int_busy[1]);
    start_fetch  = !fetch_active & (found_frac | found_int);
    start_frac   = found_frac;
    start_pick   = found_frac ? first_frac : first_int;
    start_buffer = found_frac ? frac_busy[0] : int_busy[0];
    start_slot   = 3'd0;
    start_row    = 7'd0;
    start_column = 7'd0;
    for (int k = 0; k < SLOTS; k++) begin
      if (start_pick[k]) begin
        start_slot   = start_slot | 3'(k);
        start_row    = start_row | (found_frac ? frac_row[k] : int_row[k]);
        start_column = start_column | (found_frac ? frac_column[k] : int_column[k]);
      end
    end
  end

  logic [6:0] read_row;
  logic [3:0] pair_row;

  assign pair_row = {fetch_step[2], 1'b0, fetch_step[1:0]};
  assign read_row = fetch_row + 7'(pair_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_step   <= 3'd0;
    end else if (start_fetch) begin
      fetch_active <= 1'b1;
      fetch_step   <= 3'd0;
    end else if (fetch_active) begin
      fetch_step <= fetch_step + 3'd1;
      if (fetch_step == 3'd7) begin
        fetch_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_fetch) begin
      fetch_row    <= start_row;
      fetch_column <= start_column;
      fetch_frac   <= start_frac;
      fetch_buffer <= start_buffer;
      fetch_slot   <= start_slot;
      fetch_final  <= (slot_ring[start_slot] == RING_QUARTER);
    end
  end

  // ==========================================================================
  // Window, crossbar and region buffers
  // ==========================================================================

  logic [63:0]      bank_rdata [8];
  logic             row_valid;
  logic [TAG_W-1:0] row_tag;
  logic [127:0]     row_a;
  logic [127:0]     row_b;
  logic [TAG_W-1:0] read_tag;

  // Tag: last pair, kind, buffer, pair index
  assign read_tag = {2'd0, fetch_step == 3'd7, fetch_frac, fetch_buffer, fetch_step};

  amvr_ref_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .ref_valid        (ref_valid),
    .ref_ready        (ref_ready),
    .ref_data         (ref_data),
    .first_half_open  (first_half_open),
    .second_half_open (second_half_open),
    .update_done      (update_done),
    .read_valid       (fetch_active),
    .read_row         (read_row),
    .read_group       (fetch_column[6:3]),
    .bank_rdata       (bank_rdata)
  );

  amvr_xbar #(
    .TAG_W (TAG_W)
  ) u_xbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_valid  (fetch_active),
    .read_rotate (fetch_column[5:3] + read_row[2:0]),
    .read_shift  (fetch_column[2:0]),
    .read_tag    (read_tag),
    .bank_rdata  (bank_rdata),
    .row_valid   (row_valid),
    .row_tag     (row_tag),
    .row_a       (row_a),
    .row_b       (row_b)
  );

  logic       plan_int_build;
  logic       plan_int_buffer;
  logic [2:0] plan_int_set;
  logic       plan_frac_build;
  logic       plan_frac_buffer;
  logic [2:0] plan_frac_set;
  logic [1:0] plan_frac_mode;
  logic [1:0] grant_frac_mode;
  logic       grant_frac_buffer;
  logic       frac_load;
  logic       frac_half      [16];
  logic       frac_a_reverse [16];
  logic       frac_b_reverse [16];
  logic [7:0] int_window  [3][16];
  logic [7:0] frac_window [9][16];

  // Integer columns go from the region buffer straight to the planes, so
  // the buffer shifts two cycles later, in step with the horizontal bank.
  logic int_shift_delay  [2];
  logic int_select_delay [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      int_shift_delay[0] <= 1'b0;
      int_shift_delay[1] <= 1'b0;
    end else begin
      int_shift_delay[0] <= plan_int_build;
      int_shift_delay[1] <= int_shift_delay[0];
    end
  end

  always_ff @(posedge clk) begin
    int_select_delay[0] <= plan_int_buffer;
    int_select_delay[1] <= int_select_delay[0];
  end

  amvr_region u_region (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (row_valid),
    .write_frac   (row_tag[4]),
    .write_buffer (row_tag[3]),
    .write_row    ({row_tag[2], 1'b0, row_tag[1:0]}),
    .write_a      (row_a),
    .write_b      (row_b),
    .int_shift    (int_shift_delay[1]),
    .int_select   (int_select_delay[1]),
    .frac_shift     (plan_frac_build),
    .frac_select    (plan_frac_buffer),
    .frac_load      (frac_load),
    .load_select    (grant_frac_buffer),
    .load_mode      (grant_frac_mode),
    .int_window     (int_window),
    .frac_window    (frac_window),
    .frac_half      (frac_half),
    .frac_a_reverse (frac_a_reverse),
    .frac_b_reverse (frac_b_reverse)
  );

  // Buffer ownership: busy from the fetch until the build has consumed it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < 2; w++) begin
        int_busy[w]   <= 1'b0;
        frac_busy[w]  <= 1'b0;
        int_ready[w]  <= 1'b0;
        frac_ready[w] <= 1'b0;
      end
    end else begin
      if (phase == PHASE_LANE) begin
        if (plan_int_build) begin
          int_busy[plan_int_buffer]  <= 1'b0;
          int_ready[plan_int_buffer] <= 1'b0;
        end
        if (plan_frac_build) begin
          frac_busy[plan_frac_buffer]  <= 1'b0;
          frac_ready[plan_frac_buffer] <= 1'b0;
        end
      end
      if (start_fetch) begin
        if (start_frac) begin
          frac_busy[start_buffer] <= 1'b1;
        end else begin
          int_busy[start_buffer] <= 1'b1;
        end
      end
      if (row_valid && row_tag[5]) begin
        if (row_tag[4]) begin
          frac_ready[row_tag[3]] <= 1'b1;
        end else begin
          int_ready[row_tag[3]] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Round plan
  // ==========================================================================

  // The plan for round r + 1 is made in two stages during round r. The take
  // stage (cycle 3) walks the slots in age order and counts the lanes that
  // each ring gets. The lane stage (cycle 4) turns the counts into lane
  // descriptors and updates the slot state. A ring that starts builds its
  // planes in its first round, so the buffers start shifting in cycle 5 and
  // the new columns reach plane position 0 as the lanes read it.
  // Plane set ownership
  logic [SETS-1:0]  set_busy;
  logic [2:0]       set_first;
  logic [2:0]       set_second;
  logic             set_one_free;
  logic             set_two_free;

  always_comb begin
    set_first    = 3'd0;
    set_second   = 3'd0;
    set_one_free = 1'b0;
    set_two_free = 1'b0;
    for (int p = SETS - 1; p >= 0; p--) begin
      if (!set_busy[p]) begin
        set_second = set_first;
        set_first  = 3'(p);
        set_two_free = set_one_free;
        set_one_free = 1'b1;
      end
    end
  end

  // Take stage, in age order from the head
  logic [2:0]       age_slot   [SLOTS];
  logic [3:0]       take_count [SLOTS];
  logic [3:0]       take_first [SLOTS];
  logic             take_start [SLOTS];
  logic             take_alloc [SLOTS];
  logic             take_ends  [SLOTS];
  logic [2:0]       take_set   [SLOTS];
  logic             take_int;
  logic             take_frac;
  logic             take_backlog;
  logic [2:0]       take_int_slot;
  logic [2:0]       take_frac_slot;
  logic [2:0]       take_int_set;
  logic [2:0]       take_frac_set;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      logic [3:0] sum;
      sum = 4'(head) + 4'(k);
      age_slot[k] = (sum >= 4'(SLOTS)) ? 3'(sum - 4'(SLOTS)) : 3'(sum);
    end
  end

  always_comb begin
    logic [3:0] free;
    logic       int_taken;
    logic       frac_taken;
    logic       one_started;
    int_taken      = 1'b0;
    frac_taken     = 1'b0;
    one_started    = 1'b0;
    take_int       = 1'b0;
    take_frac      = 1'b0;
    take_int_slot  = 3'd0;
    take_frac_slot = 3'd0;
    take_int_set   = 3'd0;
    take_frac_set  = 3'd0;
    take_backlog   = 1'b0;
    free = 4'(ENGINES);
    for (int k = 0; k < SLOTS; k++) begin
      logic [2:0] s;
      logic [3:0] remaining;
      logic       is_int;
      logic       ready;
      logic       live;
      logic       keeps_set;
      s         = age_slot[k];
      keeps_set = slot_started[s] | (slot_ring[s] == RING_QUARTER);
      remaining = 4'd9 - slot_next[s];
      is_int    = (slot_ring[s] == RING_INT);
      live      = slot_valid[s] & (slot_ring[s] != RING_DONE) & (remaining != 4'd0) & (free != 4'd0);
      ready     = is_int ? (int_ready[slot_buffer[s]] & !int_taken) : (frac_ready[slot_buffer[s]] & !frac_taken);
      ready     = ready & slot_fetched[s] & (keeps_set | (one_started ? set_two_free : set_one_free));
      take_first[k] = 4'(ENGINES) - free;
      take_start[k] = live & !slot_started[s] & ready;
      take_alloc[k] = take_start[k] & !keeps_set;
      take_set[k]   = keeps_set ? slot_set[s] : (one_started ? set_second : set_first);
      take_ends[k]  = (slot_ring[s] != RING_HALF);
      if (live && (slot_started[s] || ready)) begin
        take_count[k] = (remaining < free) ? remaining : free;
      end else begin
        take_count[k] = 4'd0;
      end
      take_ends[k] = take_ends[k] & (take_count[k] != 4'd0) & (take_count[k] == remaining);
      if (live && (slot_started[s] || ready) && take_count[k] != remaining) begin
        take_backlog = 1'b1;
      end
      if (take_alloc[k]) begin
        one_started = 1'b1;
      end
      if (take_start[k]) begin
        if (is_int) begin
          int_taken     = 1'b1;
          take_int      = 1'b1;
          take_int_slot = s;
          take_int_set  = take_set[k];
        end else begin
          frac_taken     = 1'b1;
          take_frac      = 1'b1;
          take_frac_slot = s;
          take_frac_set  = take_set[k];
        end
      end
      free = free - take_count[k];
    end
  end

  // Registered take stage
  logic [2:0]        grant_slot   [SLOTS];
  logic [3:0]        grant_count  [SLOTS];
  logic [3:0]        grant_first  [SLOTS];
  logic              grant_start  [SLOTS];
  logic              grant_alloc  [SLOTS];
  logic              grant_ends   [SLOTS];
  logic [2:0]        grant_set    [SLOTS];
  logic [3:0]        grant_next   [SLOTS];
  logic [1:0]        grant_ring   [SLOTS];
  logic signed [1:0] grant_half_x [SLOTS];
  logic signed [1:0] grant_half_y [SLOTS];
  logic              grant_int;
  logic              grant_frac;
  logic              grant_backlog;
  logic [2:0]        grant_int_slot;
  logic [2:0]        grant_frac_slot;
  logic [2:0]        grant_int_set;
  logic [2:0]        grant_frac_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_int     <= 1'b0;
      grant_frac    <= 1'b0;
      grant_backlog <= 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        grant_count[k] <= 4'd0;
        grant_start[k] <= 1'b0;
        grant_alloc[k] <= 1'b0;
        grant_ends[k]  <= 1'b0;
      end
    end else if (phase == PHASE_TAKE) begin
      grant_int     <= take_int;
      grant_frac    <= take_frac;
      grant_backlog <= take_backlog;
      for (int k = 0; k < SLOTS; k++) begin
        grant_count[k] <= take_count[k];
        grant_start[k] <= take_start[k];
        grant_alloc[k] <= take_alloc[k];
        grant_ends[k]  <= take_ends[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_TAKE) begin
      grant_int_slot  <= take_int_slot;
      grant_frac_slot <= take_frac_slot;
      grant_int_set   <= take_int_set;
      grant_frac_set  <= take_frac_set;
      for (int k = 0; k < SLOTS; k++) begin
        grant_slot[k]   <= age_slot[k];
        grant_first[k]  <= take_first[k];
        grant_set[k]    <= take_set[k];
        grant_next[k]   <= slot_next[age_slot[k]];
        grant_ring[k]   <= slot_ring[age_slot[k]];
        grant_half_x[k] <= slot_half_dx[age_slot[k]];
        grant_half_y[k] <= slot_half_dy[age_slot[k]];
      end
    end
  end

  // Lane stage: the age position that covers each lane
  logic              lane_take  [ENGINES];
  logic [2:0]        lane_slot  [ENGINES];
  logic [2:0]        lane_set   [ENGINES];
  logic [3:0]        lane_index [ENGINES];
  logic              lane_end   [ENGINES];
  logic [1:0]        lane_ring  [ENGINES];
  logic signed [1:0] lane_half_x [ENGINES];
  logic signed [1:0] lane_half_y [ENGINES];

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      lane_take[e]   = 1'b0;
      lane_slot[e]   = 3'd0;
      lane_set[e]    = 3'd0;
      lane_index[e]  = 4'd0;
      lane_ring[e]   = RING_INT;
      lane_half_x[e] = 2'sd0;
      lane_half_y[e] = 2'sd0;
      for (int k = 0; k < SLOTS; k++) begin
        if (4'(e) >= grant_first[k] && 4'(e) < grant_first[k] + grant_count[k]) begin
          lane_take[e]   = 1'b1;
          lane_slot[e]   = grant_slot[k];
          lane_set[e]    = grant_set[k];
          lane_index[e]  = grant_next[k] + (4'(e) - grant_first[k]);
          lane_ring[e]   = grant_ring[k];
          lane_half_x[e] = grant_half_x[k];
          lane_half_y[e] = grant_half_y[k];
        end
      end
      lane_end[e] = (lane_index[e] == 4'd8);
    end
  end

  // Lane descriptor of a candidate
  logic [1:0] desc_plane  [ENGINES];
  logic       desc_bypass [ENGINES];
  logic [2:0] desc_offset [ENGINES];
  logic [1:0] desc_fy     [ENGINES];

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      logic signed [1:0] nx;
      logic signed [1:0] ny;
      logic signed [1:0] hx;
      logic signed [1:0] hy;
      logic signed [2:0] oy;
      nx = neighbour_x(lane_index[e]);
      ny = neighbour_y(lane_index[e]);
      hx = lane_half_x[e];
      hy = lane_half_y[e];
      oy = 3'(hy) + 3'(hy) + 3'(ny);
      desc_plane[e]  = 2'(nx + 2'sd1);
      desc_bypass[e] = 1'b1;
      desc_offset[e] = 3'd4;
      desc_fy[e]     = 2'd0;
      case (lane_ring[e])
        RING_INT: begin
          desc_offset[e] = 3'd4 + 3'(ny);
        end
        RING_HALF: begin
          if (ny != 2'sd0) begin
            desc_bypass[e] = 1'b0;
            desc_fy[e]     = 2'd2;
            desc_offset[e] = (ny == 2'sd1) ? 3'd1 : 3'd0;
          end
        end
        default: begin
          if (hx == -2'sd1) begin
            desc_plane[e] = (nx == -2'sd1) ? 2'd1 : (nx == 2'sd0) ? 2'd0 : 2'd2;
          end else if (hx == 2'sd1) begin
            desc_plane[e] = (nx == -2'sd1) ? 2'd0 : (nx == 2'sd0) ? 2'd2 : 2'd1;
          end
          if (oy != 3'sd0) begin
            desc_bypass[e] = 1'b0;
            desc_fy[e]     = 2'(oy);
            desc_offset[e] = (oy < 0) ? 3'd0 : 3'd1;
          end
        end
      endcase
    end
  end

  // Per-slot view of the grants
  logic [3:0] slot_take      [SLOTS];
  logic       slot_start     [SLOTS];
  logic [2:0] slot_start_set [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_take[s]      = 4'd0;
      slot_start[s]     = 1'b0;
      slot_start_set[s] = 3'd0;
      for (int k = 0; k < SLOTS; k++) begin
        if (grant_slot[k] == 3'(s)) begin
          slot_take[s]      = grant_count[k];
          slot_start[s]     = grant_start[k];
          slot_start_set[s] = grant_set[k];
        end
      end
    end
  end

  // Set ownership: a set is taken when an integer or half ring starts and
  // is free for the plan after the one that issues the last candidates of
  // the integer or quarter ring. The quarter ring stays in the half ring's
  // set because it keeps the half plane that the two rings share.
  logic [SETS-1:0] set_taken;
  logic [SETS-1:0] set_released;

  always_comb begin
    set_taken    = '0;
    set_released = '0;
    for (int p = 0; p < SETS; p++) begin
      for (int k = 0; k < SLOTS; k++) begin
        if (grant_alloc[k] && grant_set[k] == 3'(p)) begin
          set_taken[p] = 1'b1;
        end
        if (grant_ends[k] && grant_set[k] == 3'(p)) begin
          set_released[p] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_busy <= '0;
    end else if (phase == PHASE_LANE) begin
      set_busy <= (set_busy | set_taken) & ~set_released;
    end
  end

  logic             plan_backlog;
  logic             plan_valid  [ENGINES];
  logic [2:0]       plan_slot   [ENGINES];
  logic [2:0]       plan_set    [ENGINES];
  logic [1:0]       plan_plane  [ENGINES];
  logic             plan_bypass [ENGINES];
  logic [2:0]       plan_offset [ENGINES];
  logic [1:0]       plan_fy     [ENGINES];
  logic [TAG_W-1:0] plan_tag    [ENGINES];

  // Buffer and filter set-up of the fractional build that starts with this
  // plan. The region copies them into every row as the build starts.
  assign frac_load         = (phase == PHASE_LANE) & grant_frac;
  assign grant_frac_buffer = slot_buffer[grant_frac_slot];

  always_comb begin
    if (slot_ring[grant_frac_slot] == RING_HALF) begin
      grant_frac_mode = 2'd0;
    end else begin
      grant_frac_mode = 2'(slot_half_dx[grant_frac_slot]) + 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_int_build  <= 1'b0;
      plan_frac_build <= 1'b0;
      plan_backlog    <= 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        plan_valid[e] <= 1'b0;
      end
    end else if (phase == PHASE_LANE) begin
      plan_int_build  <= grant_int;
      plan_frac_build <= grant_frac;
      plan_backlog    <= grant_backlog;
      for (int e = 0; e < ENGINES; e++) begin
        plan_valid[e] <= lane_take[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_LANE) begin
      plan_int_set     <= grant_int_set;
      plan_int_buffer  <= slot_buffer[grant_int_slot];
      plan_frac_set    <= grant_frac_set;
      plan_frac_buffer <= grant_frac_buffer;
      plan_frac_mode   <= grant_frac_mode;
      for (int e = 0; e < ENGINES; e++) begin
        plan_slot[e]   <= lane_slot[e];
        plan_set[e]    <= lane_set[e];
        plan_plane[e]  <= desc_plane[e];
        plan_bypass[e] <= desc_bypass[e];
        plan_offset[e] <= desc_offset[e];
        plan_fy[e]     <= desc_fy[e];
        plan_tag[e]    <= {lane_end[e], lane_slot[e], lane_index[e]};
      end
    end
  end

  // ==========================================================================
  // Active round
  // ==========================================================================

  logic             active_backlog;
  logic             active_valid  [ENGINES];
  logic [2:0]       active_slot   [ENGINES];
  logic [2:0]       active_set    [ENGINES];
  logic [1:0]       active_plane  [ENGINES];
  logic             active_bypass [ENGINES];
  logic [2:0]       active_offset [ENGINES];
  logic [1:0]       active_fy     [ENGINES];
  logic [TAG_W-1:0] active_tag    [ENGINES];
  logic [SETS-1:0]  set_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_backlog <= 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        active_valid[e] <= 1'b0;
      end
    end else if (phase == 3'd7) begin
      active_backlog <= plan_backlog;
      for (int e = 0; e < ENGINES; e++) begin
        active_valid[e] <= plan_valid[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd7) begin
      for (int e = 0; e < ENGINES; e++) begin
        active_slot[e]   <= plan_slot[e];
        active_set[e]    <= plan_set[e];
        active_plane[e]  <= plan_plane[e];
        active_bypass[e] <= plan_bypass[e];
        active_offset[e] <= plan_offset[e];
        active_fy[e]     <= plan_fy[e];
        active_tag[e]    <= plan_tag[e];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < SETS; p++) begin
      set_active[p] = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        if (active_valid[e] && active_set[e] == 3'(p)) begin
          set_active[p] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Interpolator
  // ==========================================================================

  logic [63:0] lane_pred [ENGINES];

  amvr_interp #(
    .LANES (ENGINES),
    .SETS  (SETS)
  ) u_interp (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frac_build  (plan_frac_build),
    .frac_mode   (plan_frac_mode),
    .frac_set    (plan_frac_set),
    .int_build   (plan_int_build),
    .int_set     (plan_int_set),
    .int_window     (int_window),
    .frac_window    (frac_window),
    .frac_half      (frac_half),
    .frac_a_reverse (frac_a_reverse),
    .frac_b_reverse (frac_b_reverse),
    .set_active  (set_active),
    .lane_valid  (active_valid),
    .lane_set    (active_set),
    .lane_plane  (active_plane),
    .lane_bypass (active_bypass),
    .lane_offset (active_offset),
    .lane_fy     (active_fy),
    .lane_pred   (lane_pred)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  // The lane needs three cycles from plane column to prediction column, so
  // the engine controls and the current column follow the same delay.
  logic             feed_backlog [3];
  logic             feed_valid [3][ENGINES];
  logic [2:0]       feed_slot  [3][ENGINES];
  logic [2:0]       feed_col   [3][ENGINES];
  logic [TAG_W-1:0] feed_tag   [3][ENGINES];
  logic [63:0]      feed_cur   [ENGINES];
  logic [2:0]       cur_index;
  logic [63:0]      cur_column [SLOTS];

  // Every lane is at the same column, two cycles behind the round phase
  assign cur_index = phase - 3'd2;

  for (genvar s = 0; s < SLOTS; s++) begin : g_cur_column
    logic [511:0] cur_block;

    assign cur_block = slot_cur[s];

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        cur_column[s][8*i +: 8] = cur_block[64*i + 8*cur_index +: 8];
      end
    end
  end
  logic             result_valid [ENGINES];
  logic [15:0]      result_satd  [ENGINES];
  logic [TAG_W-1:0] result_tag   [ENGINES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 3; d++) begin
        feed_backlog[d] <= 1'b0;
        for (int e = 0; e < ENGINES; e++) begin
          feed_valid[d][e] <= 1'b0;
        end
      end
    end else begin
      feed_backlog[0] <= active_backlog;
      feed_backlog[1] <= feed_backlog[0];
      feed_backlog[2] <= feed_backlog[1];
      for (int e = 0; e < ENGINES; e++) begin
        feed_valid[0][e] <= active_valid[e];
        feed_valid[1][e] <= feed_valid[0][e];
        feed_valid[2][e] <= feed_valid[1][e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      feed_slot[0][e] <= active_slot[e];
      feed_col[0][e]  <= phase;
      feed_tag[0][e]  <= active_tag[e];
      for (int d = 1; d < 3; d++) begin
        feed_slot[d][e] <= feed_slot[d - 1][e];
        feed_col[d][e]  <= feed_col[d - 1][e];
        feed_tag[d][e]  <= feed_tag[d - 1][e];
      end
      feed_cur[e] <= cur_column[feed_slot[1][e]];
    end
  end

  // A candidate left over in a plan means that every lane of that round
  // was given one, so each engine starts a new candidate every eight cycles
  // while work is queued.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (feed_backlog[2] && feed_col[2][e] == 3'd0) begin
          assert (feed_valid[2][e]);
        end
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    amvr_satd #(
      .TAG_W (TAG_W)
    ) u_satd (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (feed_valid[2][e]),
      .in_first  (feed_col[2][e] == 3'd0),
      .in_last   (feed_col[2][e] == 3'd7),
      .in_cur    (feed_cur[e]),
      .in_pred   (lane_pred[e]),
      .in_tag    (feed_tag[2][e]),
      .out_valid (result_valid[e]),
      .out_satd  (result_satd[e]),
      .out_tag   (result_tag[e])
    );
  end

  // ==========================================================================
  // Ring selection
  // ==========================================================================

  // A lower SATD wins and, on equal SATD, the lower candidate index, so the
  // centre and then the neighbour order decide ties.
  logic        round_has   [SLOTS];
  logic        round_end   [SLOTS];
  logic [19:0] round_key   [SLOTS];
  logic        pick_has    [SLOTS];
  logic        pick_end    [SLOTS];
  logic [19:0] pick_key    [SLOTS];

  // Every pair of engines is compared once, ahead of the slot match, and
  // each slot takes the engine of its own that beats all its others. Equal
  // keys go to the lower engine, which leaves one winner per slot.
  logic [19:0] engine_key  [ENGINES];
  logic        engine_slot [ENGINES][SLOTS];
  logic        beats       [ENGINES][ENGINES];

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_key[e] = {result_satd[e], result_tag[e][3:0]};
      for (int s = 0; s < SLOTS; s++) begin
        engine_slot[e][s] = result_valid[e] & (result_tag[e][6:4] == 3'(s));
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      beats[e][e] = 1'b1;
      for (int f = e + 1; f < ENGINES; f++) begin
        beats[e][f] = (engine_key[e] <= engine_key[f]);
        beats[f][e] = !beats[e][f];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      round_has[s] = 1'b0;
      round_end[s] = 1'b0;
      round_key[s] = 20'd0;
      for (int e = 0; e < ENGINES; e++) begin
        logic wins;
        wins = engine_slot[e][s];
        for (int f = 0; f < ENGINES; f++) begin
          wins = wins & (beats[e][f] | !engine_slot[f][s]);
        end
        round_has[s] = round_has[s] | engine_slot[e][s];
        round_end[s] = round_end[s] | (engine_slot[e][s] & result_tag[e][7]);
        round_key[s] = round_key[s] | (wins ? engine_key[e] : 20'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        pick_has[s] <= 1'b0;
        pick_end[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        pick_has[s] <= round_has[s];
        pick_end[s] <= round_end[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      pick_key[s] <= round_key[s];
    end
  end

  logic [19:0] merged_key [SLOTS];
  logic        finishing  [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      merged_key[s] = {slot_best_satd[s], slot_best_index[s]};
      if (pick_has[s] && pick_key[s] < merged_key[s]) begin
        merged_key[s] = pick_key[s];
      end
      finishing[s] = pick_has[s] & pick_end[s] & (slot_ring[s] == RING_QUARTER);
    end
  end

  // ==========================================================================
  // Results in job order
  // ==========================================================================

  logic              head_ready;
  logic signed [1:0] head_qx;
  logic signed [1:0] head_qy;
  logic [15:0]       head_q_satd;
  logic signed [9:0] head_base_x;
  logic signed [9:0] head_base_y;

  always_comb begin
    head_ready  = slot_valid[head] & ((slot_ring[head] == RING_DONE) | finishing[head]);
    head_qx     = finishing[head] ? neighbour_x(merged_key[head][3:0]) : slot_quarter_dx[head];
    head_qy     = finishing[head] ? neighbour_y(merged_key[head][3:0]) : slot_quarter_dy[head];
    head_q_satd = finishing[head] ? merged_key[head][19:4] : slot_best_satd[head];
    head_base_x = 10'(slot_mv_x[head]) + 10'(slot_int_dx[head]);
    head_base_y = 10'(slot_mv_y[head]) + 10'(slot_int_dy[head]);
  end

  assign retire = head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= head_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (head_ready) begin
      blk_int_x    <= head_base_x[7:0];
      blk_int_y    <= head_base_y[7:0];
      blk_int_satd <= slot_int_satd[head];
      blk_q_x      <= (head_base_x <<< 2) + 10'(slot_half_dx[head]) + 10'(slot_half_dx[head]) + 10'(head_qx);
      blk_q_y      <= (head_base_y <<< 2) + 10'(slot_half_dy[head]) + 10'(slot_half_dy[head]) + 10'(head_qy);
      blk_q_satd   <= head_q_satd;
    end
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic fetch_issue_end;

  assign fetch_issue_end = fetch_active & (fetch_step == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= 3'd0;
      tail  <= 3'd0;
      count <= 4'd0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s] <= 1'b0;
      end
    end else begin
      if (job_fire) begin
        tail <= next_slot(tail);
      end
      if (retire) begin
        head <= next_slot(head);
      end
      count <= count + 4'(job_fire) - 4'(retire);
      for (int s = 0; s < SLOTS; s++) begin
        if (job_fire && tail == 3'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (retire && head == 3'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (job_fire && tail == 3'(s)) begin
        slot_z[s]          <= job_z;
        slot_mv_x[s]       <= job_mv_x;
        slot_mv_y[s]       <= job_mv_y;
        slot_ring[s]       <= RING_INT;
        slot_started[s]    <= 1'b0;
        slot_next[s]       <= 4'd0;
        slot_fetched[s]    <= 1'b0;
        slot_reads_done[s] <= 1'b0;
        slot_best_satd[s]  <= 16'hffff;
        slot_best_index[s] <= 4'hf;
        slot_half_dx[s]    <= 2'sd0;
        slot_half_dy[s]    <= 2'sd0;
      end else begin
        if (start_fetch && start_pick[s]) begin
          slot_fetched[s] <= 1'b1;
          slot_buffer[s]  <= start_buffer;
        end
        if (fetch_issue_end && fetch_slot == 3'(s) && fetch_final) begin
          slot_reads_done[s] <= 1'b1;
        end
        if (phase == PHASE_LANE) begin
          if (slot_start[s]) begin
            slot_started[s] <= 1'b1;
            slot_set[s]     <= slot_start_set[s];
          end
          slot_next[s] <= slot_next[s] + slot_take[s];
        end
        if (pick_has[s]) begin
          slot_best_satd[s]  <= merged_key[s][19:4];
          slot_best_index[s] <= merged_key[s][3:0];
          if (pick_end[s]) begin
            slot_ring[s]       <= slot_ring[s] + 2'd1;
            slot_started[s]    <= 1'b0;
            slot_next[s]       <= 4'd1;
            slot_fetched[s]    <= 1'b0;
            slot_best_index[s] <= 4'd0;
            case (slot_ring[s])
              RING_INT: begin
                slot_int_satd[s] <= merged_key[s][19:4];
                slot_int_dx[s]   <= neighbour_x(merged_key[s][3:0]);
                slot_int_dy[s]   <= neighbour_y(merged_key[s][3:0]);
              end
              RING_HALF: begin
                slot_half_dx[s] <= neighbour_x(merged_key[s][3:0]);
                slot_half_dy[s] <= neighbour_y(merged_key[s][3:0]);
              end
              default: begin
                slot_quarter_dx[s] <= neighbour_x(merged_key[s][3:0]);
                slot_quarter_dy[s] <= neighbour_y(merged_key[s][3:0]);
              end
            endcase
          end
        end
      end
    end
  end

  // Current block of each slot, loaded with the job
  for (genvar s = 0; s < SLOTS; s++) begin : g_cur
    logic cur_gclk;

    amvr_clock_gate u_cur_gate (
      .clk         (clk),
      .enable      ((job_fire & (tail == 3'(s))) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (cur_gclk)
    );

    logic [511:0] cur_store;

    always_ff @(posedge cur_gclk) begin
      cur_store <= job_cur;
    end

    assign slot_cur[s] = cur_store;
  end

endmodule
