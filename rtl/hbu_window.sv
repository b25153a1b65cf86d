// ============================================================================
// hbu_window.sv  Six-entry combining window
// ============================================================================

module hbu_window (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [4:0]    age_limit,
  input  logic          flush_all,

  input  logic          srt_valid,
  input  logic [3:0]    srt_lane_valid,
  input  logic [55:0]   srt_bin,
  input  logic [31:0]   srt_incr,
  input  logic          srt_mark,
  input  logic [8:0]    srt_mark_line,
  input  logic          srt_mark_clear,

  input  logic [3:0]    buf_free,
  output logic          stall,
  output logic [3:0]    exit_valid,
  output logic [7:0]    exit_op,
  output logic [35:0]   exit_line,
  output logic [1023:0] exit_delta,
  output logic          exit_push,

  output logic          window_empty,
  output logic [2:0]    evt_hits
);

  localparam int ENTRIES  = 6;
  localparam int LANES    = 4;
  localparam int COUNTERS = 32;
  localparam int SLOTS    = 4;
  localparam int PAIRS    = ENTRIES * (ENTRIES - 1) / 2;

  localparam logic [1:0] OP_UPDATE     = 2'd0;
  localparam logic [1:0] OP_READ       = 2'd1;
  localparam logic [1:0] OP_READ_CLEAR = 2'd2;

  // Bit of the age order that holds the pair (i, j), i < j
  function automatic int pair_index(input int i, input int j);
    return i * ENTRIES - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // Thermometer count of the set bits: bit k is set when more than k are
  function automatic logic [ENTRIES-2:0] at_least(input logic [ENTRIES-2:0] bits);
    logic [ENTRIES-2:0] sorted;
    logic               upper;
    logic               lower;
    sorted = bits;
    for (int layer = 0; layer < ENTRIES - 1; layer++) begin
      for (int i = layer % 2; i < ENTRIES - 2; i += 2) begin
        upper       = sorted[i] | sorted[i+1];
        lower       = sorted[i] & sorted[i+1];
        sorted[i]   = upper;
        sorted[i+1] = lower;
      end
    end
    return sorted;
  endfunction

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [ENTRIES-1:0]                    live;
  logic [ENTRIES-1:0][8:0]               tag;
  logic [ENTRIES-1:0][4:0]               age;
  logic [ENTRIES-1:0]                    due_age;
  logic [ENTRIES-1:0][7:0]               peak;
  logic [ENTRIES-1:0]                    stale;
  logic [PAIRS-1:0]                      older;
  logic [ENTRIES-1:0][COUNTERS-1:0][7:0] delta;

  // ==========================================================================
  // Allocation stage (edge 4)
  // ==========================================================================

  // Beat decode
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0][8:0] lane_line;
  logic [LANES-1:0][4:0] lane_offset;
  logic [LANES-1:0][7:0] lane_incr;
  logic [LANES-1:0]      lane_leader;
  logic                  beat_mark;
  logic [7:0]            beat_max;

  assign beat_mark = srt_valid & srt_mark;

  always_comb begin
    beat_max = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l]  = srt_valid & srt_lane_valid[l];
      lane_line[l]   = srt_bin[14*l+5 +: 9];
      lane_offset[l] = srt_bin[14*l +: 5];
      lane_incr[l]   = srt_incr[8*l +: 8];
      beat_max       = beat_max | (lane_incr[l] & {8{lane_valid[l]}});
    end

    // Lanes come sorted by bin, so lanes of one line are adjacent
    lane_leader[0] = lane_valid[0];
    for (int l = 1; l < LANES; l++) begin
      lane_leader[l] = lane_valid[l] & ~(lane_valid[l-1] & (lane_line[l] == lane_line[l-1]));
    end
  end

  // Tag match
  logic [LANES-1:0][ENTRIES-1:0] match;
  logic [LANES-1:0]              lane_hit;
  logic [ENTRIES-1:0]            slot_hit;
  logic [ENTRIES-1:0]            mark_hit;

  always_comb begin
    slot_hit = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match[l][e] = lane_valid[l] & live[e] & (lane_line[l] == tag[e]);
      end
      lane_hit[l] = |match[l];
      slot_hit    = slot_hit | match[l];
    end

    for (int e = 0; e < ENTRIES; e++) begin
      mark_hit[e] = beat_mark & live[e] & (srt_mark_line == tag[e]);
    end
  end

  // Replacement order: free slots by index, then live entries oldest first
  logic [ENTRIES-1:0][ENTRIES-1:0] first;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (j == e) begin
          first[j][e] = 1'b0;
        end else if (j < e) begin
          first[j][e] = (live[j] & live[e]) ? older[pair_index(j, e)] : ~live[j];
        end else begin
          first[j][e] = (live[j] & live[e]) ? ~older[pair_index(e, j)] : (~live[j] & live[e]);
        end
      end
    end
  end

  // Victim choice
  // Counts are kept as thermometer codes from an AND/OR sorting network,
  // which is shallower than a binary popcount and compare.
  logic [LANES-1:0]                lane_miss;
  logic [LANES-1:0]                leader_miss;
  logic [LANES-1:0][LANES-1:0]     miss_rank;
  logic [ENTRIES-2:0]              miss_lines;
  logic [ENTRIES-1:0][ENTRIES-2:0] slot_rank;
  logic [ENTRIES-1:0][LANES-1:0]   slot_place;
  logic [LANES-1:0][ENTRIES-1:0]   victim;
  logic [ENTRIES-1:0]              alloc;

  always_comb begin
    logic [2:0]         seen;
    logic [ENTRIES-2:0] ahead;
    int                 n;

    seen = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_miss[l] = lane_valid[l] & ~lane_hit[l];
      leader_miss[l] = lane_leader[l] & ~lane_hit[l];
      seen         = seen + 3'(leader_miss[l]);
      for (int k = 0; k < LANES; k++) begin
        miss_rank[l][k] = (seen == 3'(k + 1));
      end
    end
    miss_lines = at_least({1'b0, leader_miss});

    for (int e = 0; e < ENTRIES; e++) begin
      ahead = '0;
      n     = 0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != e) begin
          ahead[n] = ~slot_hit[j] & first[j][e];
          n        = n + 1;
        end
      end
      slot_rank[e]     = at_least(ahead);
      slot_place[e][0] = ~slot_rank[e][0];
      for (int k = 1; k < LANES; k++) begin
        slot_place[e][k] = slot_rank[e][k-1] & ~slot_rank[e][k];
      end

      // Taken when fewer eligible slots are ahead than lines missing
      alloc[e] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        alloc[e] = alloc[e] | (~slot_rank[e][k] & miss_lines[k]);
      end
      alloc[e] = alloc[e] & ~slot_hit[e];
    end

    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        victim[l][e] = lane_miss[l] & ~slot_hit[e] & |(miss_rank[l] & slot_place[e]);
      end
    end
  end

  // Near-saturation flag
  // The flag is reduced here from the stored deltas, which the fold writes
  // under the same enable a registered flag would have, to keep the
  // reduction over 32 counters out of the fold adders' cycle.
  logic [ENTRIES-1:0] high;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      high[e] = 1'b0;
      for (int j = 0; j < COUNTERS; j++) begin
        high[e] = high[e] | (delta[e][j][7] & delta[e][j][6]);
      end
    end
  end

  // Renewal of hit entries
  logic [ENTRIES-1:0]      due;
  logic [ENTRIES-1:0][7:0] peak_sum;
  logic [ENTRIES-1:0]      peak_carry;
  logic [ENTRIES-1:0]      renew;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      {peak_carry[e], peak_sum[e]} = {1'b0, peak[e]} + {1'b0, beat_max};
      due[e]   = due_age[e] | (high[e] & ~stale[e]) | flush_all;
      renew[e] = slot_hit[e] & (due[e] | peak_carry[e]);
    end
  end

  // Optional exits
  // Room is what is left after one exit per line of the beat. An entry that
  // retires and is also taken as a victim still leaves only once.
  logic [ENTRIES-2:0]              leader_lines;
  logic [LANES-1:0]                room;
  logic [ENTRIES-1:0]              option;
  logic [ENTRIES-1:0][ENTRIES-2:0] option_rank;
  logic [ENTRIES-1:0]              retire;

  always_comb begin
    logic [ENTRIES-2:0] ahead;
    int                 n;

    leader_lines = at_least({1'b0, lane_leader});
    for (int k = 0; k < LANES; k++) begin
      room[k] = beat_mark ? (k < 2) : ~leader_lines[LANES-1-k];
    end

    for (int e = 0; e < ENTRIES; e++) begin
      option[e] = live[e] & due[e] & ~slot_hit[e] & ~mark_hit[e];
    end

    for (int e = 0; e < ENTRIES; e++) begin
      ahead = '0;
      n     = 0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != e) begin
          ahead[n] = option[j] & first[j][e];
          n        = n + 1;
        end
      end
      option_rank[e] = at_least(ahead);

      retire[e] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        retire[e] = retire[e] | (~option_rank[e][k] & room[k]);
      end
      retire[e] = retire[e] & option[e];
    end
  end

  // Slot targets
  logic [ENTRIES-1:0]            refresh;
  logic [ENTRIES-1:0]            leave;
  logic [ENTRIES-1:0]            fold;
  logic [ENTRIES-1:0][8:0]       alloc_line;
  logic [LANES-1:0][ENTRIES-1:0] target;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fold[e]       = 1'b0;
      alloc_line[e] = '0;
      for (int l = 0; l < LANES; l++) begin
        target[l][e]  = match[l][e] | victim[l][e];
        fold[e]       = fold[e] | target[l][e];
        alloc_line[e] = alloc_line[e] | (lane_line[l] & {9{victim[l][e]}});
      end
      refresh[e] = alloc[e] | renew[e];
      leave[e]   = (alloc[e] & live[e]) | renew[e] | mark_hit[e] | retire[e];
    end
  end

  // Age, bound and order updates
  logic [ENTRIES-1:0][4:0] age_step;
  logic [ENTRIES-1:0][4:0] age_next;
  logic [ENTRIES-1:0]      due_next;
  logic [ENTRIES-1:0][7:0] peak_next;
  logic [PAIRS-1:0]        older_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      age_step[e]  = (age[e] == 5'd31) ? age[e] : age[e] + 5'd1;
      age_next[e]  = refresh[e] ? 5'd1 : age_step[e];
      due_next[e]  = refresh[e] ? (age_limit <= 5'd1) : (age_step[e] >= age_limit);
      peak_next[e] = refresh[e] ? beat_max : (slot_hit[e] ? peak_sum[e] : peak[e]);
    end

    // Entries started in the same beat are ordered by index
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (refresh[i] & refresh[j]) begin
          older_next[pair_index(i, j)] = 1'b1;
        end else if (refresh[i]) begin
          older_next[pair_index(i, j)] = 1'b0;
        end else if (refresh[j]) begin
          older_next[pair_index(i, j)] = 1'b1;
        end else begin
          older_next[pair_index(i, j)] = older[pair_index(i, j)];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
    end else if (!stall) begin
      live <= (live & ~mark_hit & ~retire) | alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc[e]) begin
          tag[e] <= alloc_line[e];
        end
      end
      age     <= age_next;
      due_age <= due_next;
      peak    <= peak_next;
      older   <= older_next;
    end
  end

  // ==========================================================================
  // Fold stage (edge 5)
  // ==========================================================================

  logic [LANES-1:0][ENTRIES-1:0]               fold_target;
  logic [LANES-1:0][4:0]                       fold_offset;
  logic [LANES-1:0][7:0]                       fold_incr;
  logic [ENTRIES-1:0]                          fold_valid;
  logic [ENTRIES-1:0]                          fold_fresh;
  logic [ENTRIES-1:0]                          leave_q;
  logic [ENTRIES-1:0][8:0]                     leave_tag;
  logic                                        mark_q;
  logic [8:0]                                  mark_line_q;
  logic                                        mark_clear_q;
  logic                                        stage_clk;

  hbu_icg u_stage_gate (
    .clk     (clk),
    .en      (~stall & srt_valid),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    fold_target <= target;
    fold_offset <= lane_offset;
    fold_incr   <= lane_incr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_valid <= '0;
      leave_q    <= '0;
      mark_q     <= 1'b0;
    end else if (!stall) begin
      fold_valid <= fold;
      leave_q    <= leave;
      mark_q     <= beat_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      fold_fresh   <= refresh;
      leave_tag    <= tag;
      mark_line_q  <= srt_mark_line;
      mark_clear_q <= srt_mark_clear;
    end
  end

  // Counter fold
  // Each counter takes at most one lane, because the lanes of a beat hold
  // distinct bins. The bound kept in peak renews an entry before any fold
  // can carry, so an 8-bit sum is exact here.
  logic [LANES-1:0][COUNTERS-1:0]              fold_counter;
  logic [ENTRIES-1:0][COUNTERS-1:0][LANES-1:0] fold_enable;
  logic [ENTRIES-1:0][COUNTERS-1:0][7:0]       fold_sum;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < COUNTERS; j++) begin
        fold_counter[l][j] = (fold_offset[l] == 5'(j));
      end
    end

    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < COUNTERS; j++) begin
        logic [7:0] incoming;
        incoming = '0;
        for (int l = 0; l < LANES; l++) begin
          fold_enable[e][j][l] = fold_target[l][e] & fold_counter[l][j];
          incoming             = incoming | (fold_incr[l] & {8{fold_enable[e][j][l]}});
        end
        fold_sum[e][j] = (delta[e][j] & {8{~fold_fresh[e]}}) + incoming;
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                      entry_clk;
    logic [COUNTERS-1:0][7:0]  entry_delta;

    hbu_icg u_entry_gate (
      .clk     (clk),
      .en      (fold_valid[e] & ~stall),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_delta <= fold_sum[e];
    end

    assign delta[e] = entry_delta;
  end

  // Stale flags
  // A restarted entry holds the old line's deltas until its first fold, so
  // its near-saturation flag is masked until then.
  always_ff @(posedge clk) begin
    if (!stall) begin
      stale <= refresh | (stale & ~fold_valid);
    end
  end

  // Exit placement
  logic [2:0]                    leave_count;
  logic [ENTRIES-1:0][2:0]       leave_before;
  logic [SLOTS-1:0][ENTRIES-1:0] pick;
  logic [SLOTS-1:0]              mark_slot;
  logic [2:0]                    next_count;
  logic [SLOTS-1:0]              next_valid;
  logic [SLOTS-1:0][1:0]         next_op;
  logic [SLOTS-1:0][8:0]         next_line;
  logic [SLOTS-1:0][255:0]       next_delta;

  // Slot 0 fills on any exit. The OR is formed apart from the count, so
  // that synthesis does not take it from the adder for the slot 0 gate.
  logic exit_any;

  assign exit_any = |leave_q | mark_q;

  always_comb begin
    leave_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      leave_before[e] = leave_count;
      leave_count     = leave_count + 3'(leave_q[e]);
    end
    next_count = leave_count + 3'(mark_q);

    for (int m = 0; m < SLOTS; m++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        pick[m][e] = leave_q[e] & (leave_before[e] == 3'(m));
      end
      mark_slot[m]  = mark_q & (leave_count == 3'(m));
      next_valid[m] = (m == 0) ? exit_any : next_count > 3'(m);
      next_op[m]    = mark_slot[m] ? (mark_clear_q ? OP_READ_CLEAR : OP_READ) : OP_UPDATE;
      next_line[m]  = mark_line_q & {9{mark_slot[m]}};
      next_delta[m] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        next_line[m]  = next_line[m] | (leave_tag[e] & {9{pick[m][e]}});
        next_delta[m] = next_delta[m] | (delta[e] & {256{pick[m][e]}});
      end
    end
  end

  // ==========================================================================
  // Exit register (edge 5, pushed at edge 6)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      exit_valid <= '0;
    end else if (!stall) begin
      exit_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      exit_op   <= next_op;
      exit_line <= next_line;
    end
  end

  // Slot m is clocked whenever entry m or a later entry or the marker
  // leaves, which every load of slot m implies, and is held only while it
  // is valid and stalled. A slot clocked past the count stays invalid, and
  // a slot invalid at a stall stays so, so its delta is never read.
  logic [SLOTS-1:0] slot_hold;

  for (genvar m = 0; m < SLOTS; m++) begin : g_slot
    logic         slot_load;
    logic         slot_clk;
    logic [255:0] slot_delta;

    assign slot_hold[m] = exit_valid[m] & stall;
    assign slot_load    = (|leave_q[ENTRIES-1:m] | mark_q) & ~slot_hold[m];

    hbu_icg u_slot_gate (
      .clk     (clk),
      .en      (slot_load),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_delta <= next_delta[m];
    end

    assign exit_delta[256*m +: 256] = slot_delta;
  end

  // Stall from registers only: exit register occupancy against buffer room
  // The valid flags fill from slot 0 up, so the exits outnumber the free
  // entries exactly when the slot at index buf_free is valid. The flag is
  // read there instead of comparing a count, because every stage waits on
  // it.
  assign stall     = ~|buf_free[3:2] & exit_valid[buf_free[1:0]];
  assign exit_push = |exit_valid & ~stall;

  // ==========================================================================
  // Status and events
  // ==========================================================================

  assign window_empty = ~|live & ~|fold_valid & ~|leave_q & ~mark_q & ~|exit_valid;

  logic [2:0] hit_count;

  always_comb begin
    hit_count = '0;
    for (int l = 0; l < LANES; l++) begin
      hit_count = hit_count + 3'(lane_leader[l] & lane_hit[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_hits <= '0;
    end else begin
      evt_hits <= stall ? 3'd0 : hit_count;
    end
  end

endmodule
