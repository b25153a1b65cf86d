// ============================================================================
// hbu_dispatch.sv  Exit buffer, bank credits and spine lanes
// ============================================================================

module hbu_dispatch #(
  parameter int NUM_BANKS = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [3:0]             slice_rst,
  input  logic                   scan_en,

  input  logic [3:0]             exit_valid,
  input  logic [7:0]             exit_op,
  input  logic [35:0]            exit_line,
  input  logic [1023:0]          exit_delta,
  input  logic                   exit_push,
  output logic [3:0]             buf_free,

  input  logic [NUM_BANKS-1:0]   crd_return,
  output logic [2*NUM_BANKS-1:0] dsp_valid,
  output logic [1:0]             dsp0_op,
  output logic [5:0]             dsp0_line,
  output logic [255:0]           dsp0_delta,
  output logic [1:0]             dsp1_op,
  output logic [5:0]             dsp1_line,
  output logic [255:0]           dsp1_delta,

  output logic                   dispatch_empty,
  output logic [1:0]             evt_updates
);

  localparam int ENTRIES   = 8;
  localparam int BANK_BITS = $clog2(NUM_BANKS);

  // Balanced tree over pairs and quads of eight flags
  function automatic logic two_or_more(input logic [ENTRIES-1:0] flags);
    logic [3:0] pair_any;
    logic [3:0] pair_two;
    logic [1:0] quad_any;
    logic [1:0] quad_two;
    for (int k = 0; k < 4; k++) begin
      pair_any[k] = flags[2*k] | flags[2*k+1];
      pair_two[k] = flags[2*k] & flags[2*k+1];
    end
    for (int k = 0; k < 2; k++) begin
      quad_any[k] = pair_any[2*k] | pair_any[2*k+1];
      quad_two[k] = pair_two[2*k] | pair_two[2*k+1] | (pair_any[2*k] & pair_any[2*k+1]);
    end
    return quad_two[0] | quad_two[1] | (quad_any[0] & quad_any[1]);
  endfunction

  // ==========================================================================
  // Selection copies
  // ==========================================================================

  // The master copy steers the control outputs, the clock gates and the op
  // and line bits. Each slice of DELTA_SLICE delta bits is steered by a copy
  // of its own, so that the late pick flags reach 64 payload bits and 64
  // lane bits beside their registers instead of every bit of the buffer.
  // The copies agree in every cycle on every register that is read. They
  // stay apart in synthesis only because each copy's registers feed back on
  // their own state, so a sequential merge of equal registers would fold
  // them into one again. Each slice copy is reset from a core reset register
  // of its own (slice_rst), so that the reset need not cross the spine.
  localparam int SLICES      = 4;
  localparam int DELTA_SLICE = 256 / SLICES;
  localparam int CARE_BITS   = 8*8 + 8*8 + 8*3 + NUM_BANKS*4 + 8 + 4;

  logic [ENTRIES-1:0] entry_clk;

  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0]               eligible;
  logic [ENTRIES-1:0]               pick_first;
  logic [ENTRIES-1:0]               pick_second;
  logic                             send_first;
  logic                             send_second;
  logic [ENTRIES-1:0]               write_en;
  logic [ENTRIES-1:0]               write_free;
  logic [ENTRIES-1:0][3:0]          free_select;
  logic [1:0][3:0]                  sent_select;
  logic [1:0]                       sent_valid;
  logic [ENTRIES-1:0][NUM_BANKS-1:0] entry_bank;
  logic [ENTRIES-1:0][ENTRIES-1:0]  bank_older_valid;
  logic [NUM_BANKS-1:0]             bank_taken;
  logic [NUM_BANKS-1:0]             credit_spare;
  logic                             credits_home;
  logic [3:0]                       free_next;
  logic [CARE_BITS-1:0]             care_state;

  hbu_dispatch_select #(.NUM_BANKS(NUM_BANKS)) u_select (
    .clk              (clk),
    .rst              (rst),
    .entry_clk        (entry_clk),
    .exit_valid       (exit_valid),
    .exit_line        (exit_line),
    .exit_push        (exit_push),
    .crd_return       (crd_return),
    .entry_valid      (entry_valid),
    .eligible         (eligible),
    .pick_first       (pick_first),
    .pick_second      (pick_second),
    .send_first       (send_first),
    .send_second      (send_second),
    .write_en         (write_en),
    .write_free       (write_free),
    .free_select      (free_select),
    .sent_select      (sent_select),
    .sent_valid       (sent_valid),
    .entry_bank       (entry_bank),
    .bank_older_valid (bank_older_valid),
    .bank_taken       (bank_taken),
    .credit_spare     (credit_spare),
    .credits_home     (credits_home),
    .free_next        (free_next),
    .care_state       (care_state)
  );

  // Flags of the slice copies
  logic [ENTRIES-1:0]      slice_valid       [SLICES];
  logic [ENTRIES-1:0]      slice_pick_first  [SLICES];
  logic [ENTRIES-1:0]      slice_pick_second [SLICES];
  logic [ENTRIES-1:0][3:0] slice_free_select [SLICES];
  logic [1:0][3:0]         slice_sent_select [SLICES];
  logic [CARE_BITS-1:0]    slice_care_state  [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    hbu_dispatch_select #(.NUM_BANKS(NUM_BANKS)) u_select (
      .clk              (clk),
      .rst              (slice_rst[s]),
      .entry_clk        (entry_clk),
      .exit_valid       (exit_valid),
      .exit_line        (exit_line),
      .exit_push        (exit_push),
      .crd_return       (crd_return),
      .entry_valid      (slice_valid[s]),
      .eligible         (),
      .pick_first       (slice_pick_first[s]),
      .pick_second      (slice_pick_second[s]),
      .send_first       (),
      .send_second      (),
      .write_en         (),
      .write_free       (),
      .free_select      (slice_free_select[s]),
      .sent_select      (slice_sent_select[s]),
      .sent_valid       (),
      .entry_bank       (),
      .bank_older_valid (),
      .bank_taken       (),
      .credit_spare     (),
      .credits_home     (),
      .free_next        (),
      .care_state       (slice_care_state[s])
    );
  end

  // ==========================================================================
  // Payload
  // ==========================================================================

  // Op and line bits follow the master copy, and each delta slice its own.
  // Sources of an entry written at this edge: a free entry takes its exit
  // slot, a sent entry the slot after the free ones, and a held entry keeps
  // its payload.
  localparam int HEAD = 11;

  logic [1:0]   entry_op    [ENTRIES];
  logic [8:0]   entry_line  [ENTRIES];
  logic [255:0] entry_delta [ENTRIES];

  logic [HEAD-1:0] exit_head [4];

  for (genvar p = 0; p < 4; p++) begin : g_exit_head
    assign exit_head[p] = {exit_op[2*p +: 2], exit_line[9*p +: 9]};
  end

  // One part of the payload steered by one set of flags
  function automatic logic [DELTA_SLICE-1:0] slice_write(
    input logic [DELTA_SLICE-1:0] held,
    input logic [DELTA_SLICE-1:0] slot [4],
    input logic                   valid,
    input logic [3:0]             free_sel,
    input logic [1:0][3:0]        sent_sel,
    input logic                   first,
    input logic                   second
  );
    logic [DELTA_SLICE-1:0] early;
    logic [DELTA_SLICE-1:0] sent [2];
    early = held & {DELTA_SLICE{valid}};
    for (int p = 0; p < 4; p++) begin
      early = early | (slot[p] & {DELTA_SLICE{~valid & free_sel[p]}});
    end
    for (int q = 0; q < 2; q++) begin
      sent[q] = '0;
      for (int p = 0; p < 4; p++) begin
        sent[q] = sent[q] | (slot[p] & {DELTA_SLICE{sent_sel[q][p]}});
      end
    end
    // The pick flags arrive late, so they steer only the last level
    return (sent[0] & {DELTA_SLICE{first}})
         | (sent[1] & {DELTA_SLICE{second}})
         | (early & {DELTA_SLICE{~(first | second)}});
  endfunction

  function automatic logic [HEAD-1:0] head_write(
    input logic [HEAD-1:0] held,
    input logic [HEAD-1:0] slot [4],
    input logic            valid,
    input logic [3:0]      free_sel,
    input logic [1:0][3:0] sent_sel,
    input logic            first,
    input logic            second
  );
    logic [HEAD-1:0] early;
    logic [HEAD-1:0] sent [2];
    early = held & {HEAD{valid}};
    for (int p = 0; p < 4; p++) begin
      early = early | (slot[p] & {HEAD{~valid & free_sel[p]}});
    end
    for (int q = 0; q < 2; q++) begin
      sent[q] = '0;
      for (int p = 0; p < 4; p++) begin
        sent[q] = sent[q] | (slot[p] & {HEAD{sent_sel[q][p]}});
      end
    end
    return (sent[0] & {HEAD{first}})
         | (sent[1] & {HEAD{second}})
         | (early & {HEAD{~(first | second)}});
  endfunction

  logic [ENTRIES-1:0] gate_en;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    // The payload clock opens for a free or eligible entry whenever exits
    // are waiting, ahead of the stall and the pick flags. An entry clocked
    // without a write is either free after the edge, where its payload is
    // never read, or valid and not sent, where the payload is held.
    assign gate_en[i] = |exit_valid & (~entry_valid[i] | eligible[i]);

    hbu_icg u_entry_gate (
      .clk     (clk),
      .en      (gate_en[i]),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [1:0]   op_q;
    logic [8:0]   line_q;
    logic [255:0] delta_q;

    always_ff @(posedge entry_clk[i]) begin
      {op_q, line_q} <= head_write({op_q, line_q}, exit_head, entry_valid[i], free_select[i],
                                   sent_select, pick_first[i], pick_second[i]);
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_delta
      logic [DELTA_SLICE-1:0] slot [4];

      for (genvar p = 0; p < 4; p++) begin : g_slot
        assign slot[p] = exit_delta[256*p + DELTA_SLICE*s +: DELTA_SLICE];
      end

      always_ff @(posedge entry_clk[i]) begin
        delta_q[DELTA_SLICE*s +: DELTA_SLICE] <= slice_write(delta_q[DELTA_SLICE*s +: DELTA_SLICE], slot,
            slice_valid[s][i], slice_free_select[s][i], slice_sent_select[s],
            slice_pick_first[s][i], slice_pick_second[s][i]);
      end
    end

    assign entry_op[i]    = op_q;
    assign entry_line[i]  = line_q;
    assign entry_delta[i] = delta_q;
  end

  // ==========================================================================
  // Lane registers
  // ==========================================================================

  logic [1:0]   first_op;
  logic [8:0]   first_line;
  logic [255:0] first_delta;
  logic [1:0]   second_op;
  logic [8:0]   second_line;
  logic [255:0] second_delta;
  logic [1:0]   lane_valid;

  always_comb begin
    first_op     = '0;
    first_line   = '0;
    first_delta  = '0;
    second_op    = '0;
    second_line  = '0;
    second_delta = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      first_op     = first_op | (entry_op[i] & {2{pick_first[i]}});
      first_line   = first_line | (entry_line[i] & {9{pick_first[i]}});
      second_op    = second_op | (entry_op[i] & {2{pick_second[i]}});
      second_line  = second_line | (entry_line[i] & {9{pick_second[i]}});
      for (int s = 0; s < SLICES; s++) begin
        first_delta[DELTA_SLICE*s +: DELTA_SLICE]  = first_delta[DELTA_SLICE*s +: DELTA_SLICE]
            | (entry_delta[i][DELTA_SLICE*s +: DELTA_SLICE] & {DELTA_SLICE{slice_pick_first[s][i]}});
        second_delta[DELTA_SLICE*s +: DELTA_SLICE] = second_delta[DELTA_SLICE*s +: DELTA_SLICE]
            | (entry_delta[i][DELTA_SLICE*s +: DELTA_SLICE] & {DELTA_SLICE{slice_pick_second[s][i]}});
      end
    end
  end

  // Per-bank valid
  always_ff @(posedge clk) begin
    if (rst) begin
      dsp_valid  <= '0;
      lane_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        logic to_bank_first;
        logic to_bank_second;
        to_bank_first  = 1'b0;
        to_bank_second = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
          to_bank_first  = to_bank_first | (pick_first[i] & entry_bank[i][b]);
          to_bank_second = to_bank_second | (pick_second[i] & entry_bank[i][b]);
        end
        dsp_valid[2*b]   <= to_bank_first;
        dsp_valid[2*b+1] <= to_bank_second;
      end
      lane_valid <= {send_second, send_first};
    end
  end

  // Lane payload
  // The lanes are clocked whenever one or two entries are held, because the
  // sends are known too late for the gates. A lane without a send takes
  // zeros, and its valid flags stay low.
  logic lane0_clk;
  logic lane1_clk;
  logic lane0_load;
  logic lane1_load;

  assign lane0_load = |entry_valid;
  assign lane1_load = two_or_more(entry_valid);

  hbu_icg u_lane0_gate (
    .clk     (clk),
    .en      (lane0_load),
    .test_en (scan_en),
    .gclk    (lane0_clk)
  );

  hbu_icg u_lane1_gate (
    .clk     (clk),
    .en      (lane1_load),
    .test_en (scan_en),
    .gclk    (lane1_clk)
  );

  always_ff @(posedge lane0_clk) begin
    dsp0_op    <= first_op;
    dsp0_line  <= first_line[BANK_BITS +: 6];
    dsp0_delta <= first_delta;
  end

  always_ff @(posedge lane1_clk) begin
    dsp1_op    <= second_op;
    dsp1_line  <= second_line[BANK_BITS +: 6];
    dsp1_delta <= second_delta;
  end

  // ==========================================================================
  // Free count
  // ==========================================================================

  // Eligible entries that are not sent at this edge stay eligible at the
  // next one, because their banks keep their credits and no older entry of
  // their bank can appear. So does the second entry of a bank whose head is
  // sent, if the bank holds two credits. Up to two such sends are counted as
  // free in advance.
  logic [ENTRIES-1:0] successor;
  logic [3:0]         eligible_count;
  logic [3:0]         successor_count;
  logic [1:0]         sure_sends;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_successor
    logic [ENTRIES-1:0] ahead;
    logic               credits_two;

    assign ahead        = bank_older_valid[i];
    assign credits_two  = |(entry_bank[i] & credit_spare);
    assign successor[i] = entry_valid[i] & |ahead & ~two_or_more(ahead) & credits_two;
  end

  always_comb begin
    eligible_count  = '0;
    successor_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      eligible_count  = eligible_count + {3'd0, eligible[i]};
      successor_count = successor_count + {3'd0, successor[i]};
    end
  end

  // All heads are sent when at most two are eligible, and one of any two
  // successors belongs to a sent head when three are.
  always_comb begin
    if (eligible_count >= 4'd4) begin
      sure_sends = 2'd2;
    end else if (eligible_count == 4'd3) begin
      sure_sends = (successor_count >= 4'd2) ? 2'd2 : 2'd1;
    end else begin
      sure_sends = (successor_count >= 4'd2) ? 2'd2 : 2'(successor_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_free <= 4'(ENTRIES);
    end else begin
      buf_free <= free_next + 4'(sure_sends);
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign dispatch_empty = ~|entry_valid & ~|lane_valid & credits_home;

  logic update_first;
  logic update_second;

  assign update_first  = lane_valid[0] & (dsp0_op == 2'd0);
  assign update_second = lane_valid[1] & (dsp1_op == 2'd0);
  assign evt_updates   = {update_first & update_second, update_first ^ update_second};

endmodule
