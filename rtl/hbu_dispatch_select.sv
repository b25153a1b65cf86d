// ============================================================================
// hbu_dispatch_select.sv  Exit-buffer selection state and pick flags
// ============================================================================
// The dispatcher holds one copy of this module for its control outputs and
// one for each slice of the delta payload, so that the pick flags of a slice
// come from registers beside its payload bits. Every copy sees the same
// inputs and reset, so all copies agree in every cycle on every register
// that is read. The age rows and bank bits of free entries are never read
// and can differ between copies, as can any register after scan shift until
// the next reset. The bank bits are clocked by the entries' payload clocks
// and carry no reset, as the payload does.

module hbu_dispatch_select #(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [7:0]           entry_clk,

  input  logic [3:0]           exit_valid,
  input  logic [35:0]          exit_line,
  input  logic                 exit_push,
  input  logic [NUM_BANKS-1:0] crd_return,

  // Entry flags
  output logic [7:0]           entry_valid,
  output logic [7:0]           eligible,
  output logic [7:0]           pick_first,
  output logic [7:0]           pick_second,
  output logic                 send_first,
  output logic                 send_second,
  output logic [7:0]           write_en,
  output logic [7:0]           write_free,

  // Payload sources: free entry j takes exit slot p when free_select[j][p],
  // and send q is refilled from slot p when sent_select[q][p]
  output logic [7:0][3:0]      free_select,
  output logic [1:0][3:0]      sent_select,
  output logic [1:0]           sent_valid,

  // Banks and credits
  output logic [7:0][NUM_BANKS-1:0] entry_bank,
  output logic [7:0][7:0]      bank_older_valid,
  output logic [NUM_BANKS-1:0] bank_taken,
  output logic [NUM_BANKS-1:0] credit_spare,
  output logic                 credits_home,
  output logic [3:0]           free_next,

  // Every register that a later cycle reads, masked where no later cycle
  // reads it, for the bench's check that all copies agree
  output logic [8*8+8*8+8*3+NUM_BANKS*4+8+4-1:0] care_state
);

  localparam int ENTRIES   = 8;
  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int CREDITS   = 4;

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
  // State
  // ==========================================================================

  // Row i flags the entries older than entry i, and those of them in its bank
  logic [ENTRIES-1:0]   older      [ENTRIES];
  logic [ENTRIES-1:0]   bank_older [ENTRIES];
  logic [BANK_BITS-1:0] bank_q     [ENTRIES];
  logic [NUM_BANKS-1:0] credit_ok;
  logic [2:0]           credit     [NUM_BANKS];
  logic [3:0]           free_count;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_bank_decode
    assign entry_bank[i] = NUM_BANKS'(1) << bank_q[i];
  end

  // ==========================================================================
  // Selection
  // ==========================================================================

  // Only the oldest entry of each bank is eligible. Two entries of one line
  // are in one bank, so this keeps them in order, and the two lanes always
  // go to different banks.
  logic [ENTRIES-1:0] sent;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_select
    logic               is_head;
    logic [ENTRIES-1:0] older_eligible;

    assign is_head        = entry_valid[i] & ~|(bank_older[i] & entry_valid);
    assign eligible[i]    = is_head & |(entry_bank[i] & credit_ok);
    assign older_eligible = older[i] & eligible;
    assign pick_first[i]  = eligible[i] & ~|older_eligible;
    assign pick_second[i] = eligible[i] & |older_eligible & ~two_or_more(older_eligible);
  end

  assign send_first  = |eligible;
  assign send_second = two_or_more(eligible);
  assign sent        = pick_first | pick_second;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // Exit positions fill the free entries in index order first, then the
  // entries sent at this edge, the first pick before the second. buf_free
  // promises only sends that are certain, so those entries always exist.
  logic [2:0]           free_rank [ENTRIES];
  logic [BANK_BITS-1:0] sent_bank [2];

  always_comb begin
    logic [2:0] free_seen;
    free_seen = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      free_rank[j] = free_seen;
      free_seen    = free_seen + {2'd0, ~entry_valid[j]};
    end
  end

  // Sources for the entries sent at this edge
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      sent_valid[q] = 1'b0;
      sent_bank[q]  = '0;
      for (int p = 0; p < 4; p++) begin
        sent_select[q][p] = free_count == 4'(p - q);
        if (sent_select[q][p]) begin
          sent_valid[q] = exit_valid[p];
          sent_bank[q]  = exit_line[9*p +: BANK_BITS];
        end
      end
    end
  end

  logic [ENTRIES-1:0]   write_first;
  logic [ENTRIES-1:0]   write_second;
  logic [BANK_BITS-1:0] free_bank  [ENTRIES];
  logic [BANK_BITS-1:0] write_bank [ENTRIES];

  for (genvar j = 0; j < ENTRIES; j++) begin : g_write
    logic                 free_valid;
    logic [BANK_BITS-1:0] early_bank;
    logic                 keep;

    always_comb begin
      free_valid   = 1'b0;
      free_bank[j] = '0;
      for (int p = 0; p < 4; p++) begin
        free_select[j][p] = free_rank[j] == 3'(p);
        if (free_select[j][p]) begin
          free_valid   = exit_valid[p];
          free_bank[j] = exit_line[9*p +: BANK_BITS];
        end
      end
    end

    assign write_free[j]   = exit_push & ~entry_valid[j] & free_valid;
    assign write_first[j]  = exit_push & pick_first[j] & sent_valid[0];
    assign write_second[j] = exit_push & pick_second[j] & sent_valid[1];
    assign write_en[j]     = write_free[j] | write_first[j] | write_second[j];

    // The bank bits follow the payload's line bits: held or free-slot bits
    // from registers alone, and the late pick flags at the last level
    always_comb begin
      early_bank = bank_q[j] & {BANK_BITS{entry_valid[j]}};
      for (int p = 0; p < 4; p++) begin
        early_bank = early_bank | (exit_line[9*p +: BANK_BITS] & {BANK_BITS{~entry_valid[j] & free_select[j][p]}});
      end
    end

    assign keep          = ~(pick_first[j] | pick_second[j]);
    assign write_bank[j] = (sent_bank[0] & {BANK_BITS{pick_first[j]}})
                         | (sent_bank[1] & {BANK_BITS{pick_second[j]}})
                         | (early_bank & {BANK_BITS{keep}});

    logic [BANK_BITS-1:0] bank_reg;

    always_ff @(posedge entry_clk[j]) begin
      bank_reg <= write_bank[j];
    end

    assign bank_q[j] = bank_reg;
  end

  // ==========================================================================
  // Entry update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~sent) | write_en;
    end
  end

  // New entries are older in the order: free entries by index, first pick,
  // second pick. Bank matches are formed for every source ahead of the late
  // pick flags.
  logic sent_same_bank;

  assign sent_same_bank = sent_bank[0] == sent_bank[1];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [ENTRIES-1:0] new_older;
    logic [ENTRIES-1:0] new_bank_older;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_pair
      logic free_free_bank;
      logic free_sent0_bank;
      logic free_sent1_bank;
      logic held_free_bank;
      logic held_sent0_bank;
      logic held_sent1_bank;
      logic older_j;
      logic bank_j;

      assign free_free_bank  = free_bank[j] == free_bank[i];
      assign free_sent0_bank = free_bank[j] == sent_bank[0];
      assign free_sent1_bank = free_bank[j] == sent_bank[1];
      assign held_free_bank  = bank_q[j] == free_bank[i];
      assign held_sent0_bank = bank_q[j] == sent_bank[0];
      assign held_sent1_bank = bank_q[j] == sent_bank[1];

      // Entry j ahead of a new entry i
      always_comb begin
        if (write_free[i]) begin
          older_j = ~write_en[j] | (write_free[j] & (j < i));
          bank_j  = write_free[j] ? free_free_bank : held_free_bank;
        end else if (write_second[i]) begin
          older_j = ~write_second[j];
          bank_j  = write_free[j] ? free_sent1_bank
                  : write_first[j] ? sent_same_bank
                  : held_sent1_bank;
        end else begin
          older_j = ~write_en[j] | write_free[j];
          bank_j  = write_free[j] ? free_sent0_bank : held_sent0_bank;
        end
      end

      assign new_older[j]      = older_j;
      assign new_bank_older[j] = older_j & bank_j;
    end

    // Age order
    always_ff @(posedge clk) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j == i) begin
          older[i][j]      <= 1'b0;
          bank_older[i][j] <= 1'b0;
        end else if (write_en[i]) begin
          older[i][j]      <= new_older[j];
          bank_older[i][j] <= new_bank_older[j];
        end else if (write_en[j]) begin
          older[i][j]      <= 1'b0;
          bank_older[i][j] <= 1'b0;
        end
      end
    end

    assign bank_older_valid[i] = bank_older[i] & entry_valid;
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  always_comb begin
    bank_taken = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      bank_taken = bank_taken | (entry_bank[i] & {NUM_BANKS{sent[i]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        credit[b] <= 3'(CREDITS);
      end else begin
        credit[b] <= credit[b] - 3'(bank_taken[b]) + 3'(crd_return[b]);
      end
    end
  end

  always_comb begin
    credits_home = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      credit_spare[b] = credit[b] >= 3'd2;
      credits_home = credits_home & (credit[b] == 3'(CREDITS));
    end
  end

  // Credit flags
  // The selection starts from these flags, so they are registered beside
  // the counts instead of being decoded from them. A bank keeps a credit
  // after a return, with two or more, or with one that is not taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_ok <= '1;
    end else begin
      credit_ok <= crd_return | credit_spare | (credit_ok & ~bank_taken);
    end
  end

  // ==========================================================================
  // Free count
  // ==========================================================================

  // The count steers the sources of the sent entries across the whole
  // payload, so it is registered from the next-state count instead of
  // being added up from the valid flags.
  logic [2:0] push_count;

  assign push_count = exit_push ? 3'(exit_valid[0]) + 3'(exit_valid[1]) + 3'(exit_valid[2])
                                  + 3'(exit_valid[3]) : 3'd0;
  assign free_next  = free_count + 4'(send_first) + 4'(send_second) - 4'(push_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 4'(ENTRIES);
    end else begin
      free_count <= free_next;
    end
  end

  // ==========================================================================
  // State for the bench
  // ==========================================================================

  // The age rows of free entries and the bank bits of free entries are
  // never read: a row is rewritten when its entry is, and a column is
  // cleared or rewritten when its entry is.
  always_comb begin
    care_state = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      care_state[8*i +: 8]      = older[i] & entry_valid & {8{entry_valid[i]}};
      care_state[64 + 8*i +: 8] = bank_older[i] & entry_valid & {8{entry_valid[i]}};
      care_state[128 + 3*i +: 3] = 3'(bank_q[i]) & {3{entry_valid[i]}};
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      care_state[152 + 4*b +: 4] = {credit_ok[b], credit[b]};
    end
    care_state[152 + 4*NUM_BANKS +: 8] = entry_valid;
    care_state[160 + 4*NUM_BANKS +: 4] = free_count;
  end

endmodule
