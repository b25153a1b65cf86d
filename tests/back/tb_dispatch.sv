// ============================================================================
// tb_dispatch.sv  Exit buffer and lane testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_dispatch;

  localparam int NUM_BANKS = 8;
  localparam int MAX_IDS   = 1 << 20;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  logic clk = 1'b0;
  logic rst;

  always #0.5 clk = ~clk;

  logic [3:0]             exit_valid;
  logic [7:0]             exit_op;
  logic [35:0]            exit_line;
  logic [1023:0]          exit_delta;
  logic                   exit_push;
  logic [3:0]             buf_free;
  logic [NUM_BANKS-1:0]   crd_return;
  logic [2*NUM_BANKS-1:0] dsp_valid;
  logic [1:0]             dsp0_op;
  logic [5:0]             dsp0_line;
  logic [255:0]           dsp0_delta;
  logic [1:0]             dsp1_op;
  logic [5:0]             dsp1_line;
  logic [255:0]           dsp1_delta;
  logic                   dispatch_empty;
  logic [1:0]             evt_updates;

  hbu_dispatch #(.NUM_BANKS(NUM_BANKS)) dut (
    .clk            (clk),
    .rst            (rst),
    .slice_rst      ({4{rst}}),
    .scan_en        (1'b0),
    .exit_valid     (exit_valid),
    .exit_op        (exit_op),
    .exit_line      (exit_line),
    .exit_delta     (exit_delta),
    .exit_push      (exit_push),
    .buf_free       (buf_free),
    .crd_return     (crd_return),
    .dsp_valid      (dsp_valid),
    .dsp0_op        (dsp0_op),
    .dsp0_line      (dsp0_line),
    .dsp0_delta     (dsp0_delta),
    .dsp1_op        (dsp1_op),
    .dsp1_line      (dsp1_line),
    .dsp1_delta     (dsp1_delta),
    .dispatch_empty (dispatch_empty),
    .evt_updates    (evt_updates)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int errors = 0;
  int cycle  = 0;

  logic [1:0]   sent_op    [MAX_IDS];
  logic [8:0]   sent_line  [MAX_IDS];
  logic [255:0] sent_delta [MAX_IDS];
  bit           delivered  [MAX_IDS];
  int           last_id_of_line [512];
  int           next_id = 0;
  int           pushed  = 0;
  int           arrived = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ==========================================================================
  // Feeder, the window's exit register
  // ==========================================================================

  // Modes: 0 idle, 1 random groups, 2 groups every other cycle
  int         feed_mode      = 0;
  int         feed_left      = 0;
  int         line_span      = 512;
  int         bank_weight    = -1;
  logic [2:0] favoured_bank  = 3'd0;
  int         update_only    = 0;
  int         pick_count     = 0;
  logic [8:0] line_picks [6];

  function automatic int popcount4(input logic [3:0] v);
    return int'(v[0]) + int'(v[1]) + int'(v[2]) + int'(v[3]);
  endfunction

  function automatic logic [8:0] draw_line();
    logic [8:0] line;
    line = 9'($urandom_range(line_span - 1, 0));
    if (pick_count > 0) begin
      line = line_picks[$urandom_range(pick_count - 1, 0)];
    end
    if (bank_weight > 0 && $urandom_range(99, 0) < bank_weight) begin
      line[2:0] = favoured_bank;
    end
    return line;
  endfunction

  assign exit_push = |exit_valid & ~(popcount4(exit_valid) > int'(buf_free));

  task automatic load_group(input int count);
    logic [3:0]    valid;
    logic [7:0]    op;
    logic [35:0]   line;
    logic [1023:0] delta;
    valid = '0;
    op    = '0;
    line  = '0;
    delta = '0;
    for (int p = 0; p < count; p++) begin
      logic [255:0] payload;
      logic [8:0]   l;
      logic [1:0]   o;
      l = draw_line();
      o = update_only ? 2'd0 : 2'($urandom_range(2, 0));
      for (int w = 0; w < 8; w++) begin
        payload[32*w +: 32] = $urandom;
      end
      payload[31:0]  = 32'(next_id);
      sent_op[next_id]    = o;
      sent_line[next_id]  = l;
      sent_delta[next_id] = payload;
      delivered[next_id]  = 1'b0;
      next_id++;
      valid[p]             = 1'b1;
      op[2*p +: 2]         = o;
      line[9*p +: 9]       = l;
      delta[256*p +: 256]  = payload;
    end
    exit_valid <= valid;
    exit_op    <= op;
    exit_line  <= line;
    exit_delta <= delta;
  endtask

  int cycles_since_push = 0;

  always @(posedge clk) begin
    if (rst) begin
      exit_valid <= '0;
      cycles_since_push <= 0;
    end else begin
      if (exit_push) begin
        pushed += popcount4(exit_valid);
        exit_valid <= '0;
        cycles_since_push <= 0;
      end else begin
        cycles_since_push <= cycles_since_push + 1;
      end
      if ((exit_push || exit_valid == '0) && feed_left > 0) begin
        if (feed_mode == 1 && $urandom_range(3, 0) != 0) begin
          load_group($urandom_range(4, 1));
          feed_left--;
        end else if (feed_mode == 2 && !exit_push) begin
          // A fresh group one cycle after every push, so at most every other cycle
          load_group(4);
          feed_left--;
        end
      end
    end
  end

  // ==========================================================================
  // Bank models
  // ==========================================================================

  // An entry leaves the queue one cycle after capture at the earliest and at
  // most every second cycle, and its credit pulse is counted one cycle later.
  int  bank_queue_time [NUM_BANKS][$];
  int  bank_last_pop   [NUM_BANKS];
  bit  bank_hold       [NUM_BANKS];
  int  bank_received   [NUM_BANKS];
  int  lane_pairs      = 0;
  int  lane_singles    = 0;
  int  lane_none       = 0;
  int  updates_sent    = 0;
  int  updates_counted = 0;
  int  credit_lag      = 0;
  logic [15:0] credit_pipe [NUM_BANKS];

  task automatic capture(input int bank, input logic [1:0] op, input logic [5:0] line,
                         input logic [255:0] delta);
    int id;
    id = int'(delta[31:0]);
    if (id >= next_id) begin
      fail($sformatf("bank %0d got unknown id %0d", bank, id));
      return;
    end
    if (delivered[id]) begin
      fail($sformatf("id %0d delivered twice", id));
    end
    delivered[id] = 1'b1;
    arrived++;
    if ({line, 3'(bank)} != sent_line[id] || op != sent_op[id] || delta != sent_delta[id]) begin
      fail($sformatf("id %0d payload mismatch at bank %0d", id, bank));
    end
    if (last_id_of_line[sent_line[id]] > id) begin
      fail($sformatf("line %0d: id %0d after id %0d", sent_line[id], id,
                     last_id_of_line[sent_line[id]]));
    end
    last_id_of_line[sent_line[id]] = id;
    if (bank_queue_time[bank].size() >= 4) begin
      fail($sformatf("bank %0d queue overrun, credit not honoured", bank));
    end
    bank_queue_time[bank].push_back(cycle);
    bank_received[bank]++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      crd_return <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_queue_time[b].delete();
        bank_last_pop[b] = -10;
      end
    end else begin
      int lanes;
      lanes = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (dsp_valid[2*b] && dsp_valid[2*b+1]) begin
          fail($sformatf("both lanes to bank %0d", b));
        end
        if (dsp_valid[2*b]) begin
          capture(b, dsp0_op, dsp0_line, dsp0_delta);
          lanes++;
          updates_sent += (dsp0_op == 2'd0) ? 1 : 0;
        end
        if (dsp_valid[2*b+1]) begin
          capture(b, dsp1_op, dsp1_line, dsp1_delta);
          lanes++;
          updates_sent += (dsp1_op == 2'd0) ? 1 : 0;
        end
      end
      if (|dsp_valid[2*NUM_BANKS-1:0] && !(|(dsp_valid & {NUM_BANKS{2'b01}}))) begin
        fail("lane 1 used without lane 0");
      end
      if (lanes == 2) lane_pairs++;
      else if (lanes == 1) lane_singles++;
      else lane_none++;
      updates_counted += int'(evt_updates);

      for (int b = 0; b < NUM_BANKS; b++) begin
        logic pop;
        pop = 1'b0;
        if (bank_queue_time[b].size() > 0 && !bank_hold[b]
            && bank_queue_time[b][0] < cycle && bank_last_pop[b] + 2 <= cycle) begin
          pop = 1'b1;
          void'(bank_queue_time[b].pop_front());
          bank_last_pop[b] = cycle;
        end
        credit_pipe[b] = {credit_pipe[b][14:0], pop};
        crd_return[b] <= credit_pipe[b][credit_lag];
      end
    end
  end

  // ==========================================================================
  // Free count
  // ==========================================================================

  int in_buffer = 0;

  always @(posedge clk) begin
    if (!rst) begin
      int sends;
      sends = int'(dut.send_first) + int'(dut.send_second);
      // Up to two entries sent at the next edge may be counted as free
      if (int'(buf_free) < 8 - in_buffer || int'(buf_free) > 10 - in_buffer || buf_free > 4'd8) begin
        fail($sformatf("buf_free %0d with %0d entries held", buf_free, in_buffer));
      end
      if (exit_push && popcount4(exit_valid) > 8 - in_buffer + sends) begin
        fail("push larger than the free entries and the sends of this edge");
      end
      in_buffer <= in_buffer + (exit_push ? popcount4(exit_valid) : 0) - sends;
    end else begin
      in_buffer <= 0;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((feed_left > 0 || exit_valid != '0 || !dispatch_empty) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("unit did not drain");
    end
    repeat (4) @(posedge clk);
    if (!dispatch_empty) begin
      fail("dispatch_empty low when drained");
    end
  endtask

  task automatic check_all_delivered(input string phase);
    int missing;
    missing = 0;
    for (int id = 0; id < next_id; id++) begin
      if (!delivered[id]) missing++;
    end
    if (missing != 0) begin
      fail($sformatf("%s: %0d entries never delivered", phase, missing));
    end
    if (updates_counted != updates_sent) begin
      fail($sformatf("%s: evt_updates total %0d, expected %0d", phase, updates_counted,
                     updates_sent));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    // Extra cycles from leaving the queue to the credit pulse
    if (!$value$plusargs("credit_lag=%d", credit_lag)) credit_lag = 0;
    for (int b = 0; b < NUM_BANKS; b++) credit_pipe[b] = '0;
    void'($urandom(seed));
    for (int l = 0; l < 512; l++) last_id_of_line[l] = -1;
    for (int b = 0; b < NUM_BANKS; b++) bank_hold[b] = 1'b0;
    exit_valid = '0;
    exit_op    = '0;
    exit_line  = '0;
    exit_delta = '0;
    crd_return = '0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // Reset state
    if (buf_free != 4'd8 || dsp_valid != '0 || !dispatch_empty) begin
      fail("reset state");
    end

    // Ordering on few lines
    @(negedge clk);
    $display("phase order: random groups on six lines of two banks");
    line_picks = '{9'd5, 9'd13, 9'd21, 9'd2, 9'd10, 9'd18};
    pick_count = 6;
    feed_mode  = 1;
    feed_left  = 1500;
    wait_drained(50000);
    check_all_delivered("six lines");
    pick_count = 0;

    // Narrow span
    @(negedge clk);
    $display("phase order: random lines, narrow span");
    line_span = 24;
    feed_mode = 1;
    feed_left = 3000;
    wait_drained(50000);
    check_all_delivered("narrow span");

    // Two lanes, different banks
    $display("phase lanes: four banks in one group");
    line_span = 512;
    feed_mode = 0;
    @(negedge clk);
    begin
      int count_start;
      count_start = lane_pairs;
      force_group('{9'd1, 9'd2, 9'd3, 9'd4});
      repeat (6) @(posedge clk);
      if (lane_pairs - count_start != 2) begin
        fail($sformatf("four banks: %0d cycles with two lanes, expected 2", lane_pairs - count_start));
      end
    end
    wait_drained(200);
    @(negedge clk);
    begin
      int count_start;
      count_start = lane_singles;
      force_group('{9'd8, 9'd16, 9'd24, 9'd32});
      repeat (12) @(posedge clk);
      if (lane_singles - count_start != 4) begin
        fail($sformatf("one bank: %0d single sends, expected 4", lane_singles - count_start));
      end
    end
    wait_drained(200);
    check_all_delivered("lanes");

    // Credits, bank 3 held
    @(negedge clk);
    $display("phase credits: bank 3 returns no credit");
    bank_hold[3]  = 1'b1;
    bank_weight   = 50;
    favoured_bank = 3'd3;
    line_span     = 512;
    feed_mode     = 1;
    feed_left     = 12;
    repeat (200) @(posedge clk);
    if (bank_queue_time[3].size() != 4) begin
      fail($sformatf("bank 3 holds %0d entries, expected 4", bank_queue_time[3].size()));
    end
    if (dispatch_empty) begin
      fail("dispatch_empty with credits out");
    end
    @(negedge clk);
    bank_hold[3] = 1'b0;
    bank_weight  = -1;
    wait_drained(2000);
    check_all_delivered("credits");

    // Efficiency, groups of four every other cycle
    $display("phase rate: four random-bank exits every other cycle");
    begin
      int pairs_before;
      int total_before;
      int pairs;
      int total;
      real ratio;
      @(negedge clk);
      line_span   = 512;
      update_only = 1;
      feed_mode   = 2;
      feed_left   = 12000;
      repeat (1000) @(posedge clk);
      pairs_before = lane_pairs;
      total_before = lane_pairs + lane_singles + lane_none;
      repeat (20000) @(posedge clk);
      pairs = lane_pairs - pairs_before;
      total = lane_pairs + lane_singles + lane_none - total_before;
      ratio = real'(pairs) / real'(total);
      $display("FIGURE dispatch_pair_ratio %0.4f (%0d of %0d cycles)", ratio, pairs, total);
      if (ratio < 0.99) begin
        fail($sformatf("two sends in %0.4f of cycles, need 0.99", ratio));
      end
      @(negedge clk);
      feed_left = 0;
      update_only = 0;
      wait_drained(5000);
      check_all_delivered("rate");
    end

    // Mixed random traffic with random credit holds
    @(negedge clk);
    $display("phase random: mixed traffic");
    line_span = 512;
    feed_mode = 1;
    feed_left = 4000;
    for (int n = 0; n < 8000; n++) begin
      @(negedge clk);
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_hold[b] = ($urandom_range(9, 0) == 0);
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) bank_hold[b] = 1'b0;
    wait_drained(50000);
    check_all_delivered("random");

    // Reset in traffic
    @(negedge clk);
    $display("phase reset: reset with entries in flight");
    feed_mode = 1;
    feed_left = 50;
    repeat (20) @(negedge clk);
    rst = 1'b1;
    feed_left = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (buf_free != 4'd8 || dsp_valid != '0 || !dispatch_empty) begin
      fail("state after reset in traffic");
    end

    $display("pushed %0d, arrived %0d, pairs %0d, singles %0d", pushed, arrived, lane_pairs,
             lane_singles);
    if (errors == 0) begin
      $display("PASS tb_dispatch");
    end else begin
      $display("FAIL tb_dispatch: %0d errors", errors);
    end
    $finish;
  end

  // Directed group of four lines, loaded at the next edge
  task automatic force_group(input logic [8:0] lines [4]);
    logic [1023:0] delta;
    for (int p = 0; p < 4; p++) begin
      logic [255:0] payload;
      for (int w = 0; w < 8; w++) payload[32*w +: 32] = $urandom;
      payload[31:0]       = 32'(next_id);
      sent_op[next_id]    = 2'd0;
      sent_line[next_id]  = lines[p];
      sent_delta[next_id] = payload;
      delivered[next_id]  = 1'b0;
      next_id++;
      delta[256*p +: 256] = payload;
    end
    exit_valid = 4'b1111;
    exit_op    = '0;
    exit_line  = {lines[3], lines[2], lines[1], lines[0]};
    exit_delta = delta;
  endtask

  initial begin
    #20ms;
    $display("FAIL tb_dispatch: timeout");
    $finish;
  end

endmodule
