// ============================================================================
// hbu_sort4.sv  Four-lane bin sorter and same-bin combiner
// ============================================================================

module hbu_sort4 (
  input  logic        clk,
  input  logic        stall,

  input  logic        ing_valid,
  input  logic [3:0]  ing_lane_valid,
  input  logic [55:0] ing_bin,
  input  logic [31:0] ing_incr,
  input  logic        ing_mark,
  input  logic [8:0]  ing_mark_line,
  input  logic        ing_mark_clear,

  output logic        srt_valid,
  output logic [3:0]  srt_lane_valid,
  output logic [55:0] srt_bin,
  output logic [31:0] srt_incr,
  output logic        srt_mark,
  output logic [8:0]  srt_mark_line,
  output logic        srt_mark_clear
);

  localparam int LANES = 4;

  // ==========================================================================
  // Layers 1 and 2 (edge 2)
  // ==========================================================================

  logic [LANES-1:0][13:0]      in_bin;
  logic [LANES-1:0][7:0]       in_incr;
  logic [LANES-1:0][14:0]      key;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0][LANES-1:0] same_bin;

  // Invalid lanes carry a set top key bit, so they sort last
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      in_bin[l]  = ing_bin[14*l +: 14];
      in_incr[l] = ing_incr[8*l +: 8];
      key[l]     = {~ing_lane_valid[l], in_bin[l]};
    end
  end

  // All six comparisons at once
  // Every compare-exchange of the network, layer 3 included, then only
  // selects among these results, so each layer costs a multiplexer.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        ahead[i][j]    = 1'b0;
        same_bin[i][j] = 1'b0;
      end
    end

    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        ahead[i][j]    = key[i] < key[j];
        ahead[j][i]    = ~ahead[i][j] & (key[i] != key[j]);
        same_bin[i][j] = ing_lane_valid[i] & ing_lane_valid[j] & (in_bin[i] == in_bin[j]);
        same_bin[j][i] = same_bin[i][j];
      end
    end
  end

  logic [1:0]            low01;
  logic [1:0]            high01;
  logic [1:0]            low23;
  logic [1:0]            high23;
  logic [LANES-1:0][1:0] order;
  logic                  swap_middle;
  logic [4:0]            order_same;

  always_comb begin
    // Layer 1
    low01  = ahead[1][0] ? 2'd1 : 2'd0;
    high01 = ahead[1][0] ? 2'd0 : 2'd1;
    low23  = ahead[3][2] ? 2'd3 : 2'd2;
    high23 = ahead[3][2] ? 2'd2 : 2'd3;

    // Layer 2
    order[0] = ahead[low23][low01] ? low23 : low01;
    order[2] = ahead[low23][low01] ? low01 : low23;
    order[1] = ahead[high23][high01] ? high23 : high01;
    order[3] = ahead[high23][high01] ? high01 : high23;

    // Layer 3 decision, applied after edge 2
    swap_middle = ahead[order[2]][order[1]];

    // Equal bins among the pairs that can end up adjacent after layer 3
    order_same[0] = same_bin[order[0]][order[1]];
    order_same[1] = same_bin[order[0]][order[2]];
    order_same[2] = same_bin[order[1]][order[2]];
    order_same[3] = same_bin[order[1]][order[3]];
    order_same[4] = same_bin[order[2]][order[3]];
  end

  logic                        mid_valid;
  logic [LANES-1:0]            mid_lane_valid;
  logic [LANES-1:0][13:0]      mid_bin;
  logic [LANES-1:0][7:0]       mid_incr;
  logic                        mid_swap;
  logic [4:0]                  mid_same;
  logic                        mid_mark;
  logic [8:0]                  mid_mark_line;
  logic                        mid_mark_clear;

  always_ff @(posedge clk) begin
    if (!stall) begin
      mid_valid      <= ing_valid;
      mid_swap       <= swap_middle;
      mid_mark       <= ing_mark;
      mid_mark_line  <= ing_mark_line;
      mid_mark_clear <= ing_mark_clear;
      for (int k = 0; k < LANES; k++) begin
        mid_lane_valid[k] <= ing_lane_valid[order[k]];
        mid_bin[k]        <= in_bin[order[k]];
        mid_incr[k]       <= in_incr[order[k]];
      end
      mid_same       <= order_same;
    end
  end

  // ==========================================================================
  // Layer 3 and same-bin sums (edge 3)
  // ==========================================================================

  logic [LANES-1:0]       sorted_valid;
  logic [LANES-1:0][13:0] sorted_bin;
  logic [LANES-1:0][7:0]  sorted_incr;
  logic [LANES-2:0]       adjacent;
  logic [LANES-1:0]       leader;
  logic [LANES-1:0][7:0]  group_sum;

  always_comb begin
    sorted_valid = mid_lane_valid;
    sorted_bin   = mid_bin;
    sorted_incr  = mid_incr;
    adjacent[0]  = mid_swap ? mid_same[1] : mid_same[0];
    adjacent[1]  = mid_same[2];
    adjacent[2]  = mid_swap ? mid_same[3] : mid_same[4];
    if (mid_swap) begin
      sorted_valid[1] = mid_lane_valid[2];
      sorted_valid[2] = mid_lane_valid[1];
      sorted_bin[1]   = mid_bin[2];
      sorted_bin[2]   = mid_bin[1];
      sorted_incr[1]  = mid_incr[2];
      sorted_incr[2]  = mid_incr[1];
    end
  end

  // Each group of equal bins is summed into its first lane
  // The ingress split keeps every group sum within 8 bits.
  always_comb begin
    leader[0] = sorted_valid[0];
    for (int k = 1; k < LANES; k++) begin
      leader[k] = sorted_valid[k] & ~adjacent[k-1];
    end

    group_sum[3] = sorted_incr[3];
    group_sum[2] = sorted_incr[2]
                 + (sorted_incr[3] & {8{adjacent[2]}});
    group_sum[1] = sorted_incr[1]
                 + (sorted_incr[2] & {8{adjacent[1]}})
                 + (sorted_incr[3] & {8{adjacent[1] & adjacent[2]}});
    group_sum[0] = sorted_incr[0]
                 + (sorted_incr[1] & {8{adjacent[0]}})
                 + (sorted_incr[2] & {8{adjacent[0] & adjacent[1]}})
                 + (sorted_incr[3] & {8{adjacent[0] & adjacent[1] & adjacent[2]}});
  end

  // Group leaders packed to the low lanes
  logic [LANES-1:0][2:0]       leader_before;
  logic [2:0]                  leader_count;
  logic [LANES-1:0]            out_valid;
  logic [LANES-1:0][13:0]      out_bin;
  logic [LANES-1:0][7:0]       out_incr;

  always_comb begin
    leader_count = '0;
    for (int s = 0; s < LANES; s++) begin
      leader_before[s] = leader_count;
      leader_count     = leader_count + 3'(leader[s]);
    end

    for (int k = 0; k < LANES; k++) begin
      out_valid[k] = leader_count > 3'(k);
      out_bin[k]   = '0;
      out_incr[k]  = '0;
      for (int s = k; s < LANES; s++) begin
        out_bin[k]  = out_bin[k]  | (sorted_bin[s]  & {14{leader[s] & (leader_before[s] == 3'(k))}});
        out_incr[k] = out_incr[k] | (group_sum[s]   & {8{leader[s] & (leader_before[s] == 3'(k))}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      srt_valid      <= mid_valid;
      srt_lane_valid <= out_valid;
      srt_bin        <= out_bin;
      srt_incr       <= out_incr;
      srt_mark       <= mid_mark;
      srt_mark_line  <= mid_mark_line;
      srt_mark_clear <= mid_mark_clear;
    end
  end

endmodule
