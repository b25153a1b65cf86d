// ============================================================================
// tb_readback.sv  Readback buffer testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_readback;

  localparam int NUM_BANKS = 8;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // Reset copy, loaded with the request at every second edge as hbu_clkrst
  // loads it
  logic                     reset_request = 1'b1;
  logic                     phase         = 1'b0;
  logic                     rst           = 1'b1;
  logic                     copy_misses_load = 1'b0;
  logic                     rb_accept;
  logic                     rb_busy;
  logic [NUM_BANKS-1:0]     rdb_valid;
  logic [256*NUM_BANKS-1:0] rdb_data;
  logic                     rb_valid;
  logic [255:0]             rb_data;
  logic [1:0]               rb_beat;
  logic                     rb_ready;
  logic                     evt_read;

  // An assertion close to a load edge may miss it, so the copy takes it one
  // load later.
  always @(posedge clk) begin
    phase <= ~phase;
    if (phase) begin
      if (copy_misses_load) copy_misses_load <= 1'b0;
      else rst <= reset_request;
    end
  end

  hbu_readback #(.NUM_BANKS(NUM_BANKS)) dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .rb_accept (rb_accept),
    .rb_busy   (rb_busy),
    .rdb_valid (rdb_valid),
    .rdb_data  (rdb_data),
    .rb_valid  (rb_valid),
    .rb_data   (rb_data),
    .rb_beat   (rb_beat),
    .rb_ready  (rb_ready),
    .evt_read  (evt_read)
  );

  int errors = 0;
  int cycle  = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  logic [255:0] expected [4];
  int           next_beat    = 0;
  int           reads_done   = 0;
  int           read_events  = 0;
  bit           busy_expect  = 1'b0;
  bit           last_taken   = 1'b0;
  logic         held_valid   = 1'b0;
  logic [255:0] held_data;
  logic [1:0]   held_beat;
  int           ready_chance = 100;

  always @(posedge clk) begin
    logic busy_now;
    cycle <= cycle + 1;

    if (!rst) begin
      // Busy falls in the cycle in which the last beat is taken
      busy_now = busy_expect & ~(rb_valid & rb_ready & (next_beat == 3));
      if (rb_busy !== busy_now) fail($sformatf("rb_busy %b, expected %b", rb_busy, busy_now));
      if (!rb_valid && rb_data !== '0) fail("rb_data not zero without rb_valid");
      if (held_valid && (!rb_valid || rb_data !== held_data || rb_beat !== held_beat)) begin
        fail("beat changed before it was taken");
      end
      if (evt_read !== last_taken) fail("evt_read not one cycle after the last beat");
      if (evt_read) read_events++;
      last_taken = 1'b0;
      if (rb_valid) begin
        if (rb_beat !== 2'(next_beat)) fail($sformatf("beat %0d, expected %0d", rb_beat, next_beat));
        if (rb_data !== expected[next_beat]) fail($sformatf("beat %0d data mismatch", next_beat));
      end
      held_valid = rb_valid & ~rb_ready;
      held_data  = rb_data;
      held_beat  = rb_beat;
      if (rb_valid && rb_ready) begin
        if (next_beat == 3) begin
          next_beat   = 0;
          busy_expect = 1'b0;
          last_taken  = 1'b1;
          reads_done++;
        end else begin
          next_beat++;
        end
      end
      if (rb_accept) busy_expect = 1'b1;
    end else begin
      // Ports low in every cycle with the copy high
      if (cycle > 0 && (rb_valid || rb_data !== '0)) begin
        fail($sformatf("rb_valid %b, rb_data %h with the reset copy high", rb_valid, rb_data));
      end
      next_beat   = 0;
      busy_expect = 1'b0;
      held_valid  = 1'b0;
      last_taken  = 1'b0;
    end
  end

  // Master ready
  always @(negedge clk) begin
    rb_ready = ($urandom_range(99, 0) < ready_chance);
  end

  // ==========================================================================
  // Bank side
  // ==========================================================================

  task automatic readback(input int bank, input int delay);
    @(negedge clk);
    rb_accept = 1'b1;
    @(negedge clk);
    rb_accept = 1'b0;
    repeat (delay) @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 8; w++) expected[k][32*w +: 32] = $urandom;
      rdb_valid = '0;
      rdb_data  = '0;
      rdb_valid[bank] = 1'b1;
      rdb_data[256*bank +: 256] = expected[k];
      @(negedge clk);
    end
    rdb_valid = '0;
    rdb_data  = '0;
    while (busy_expect) @(negedge clk);
    @(negedge clk);
  endtask

  initial begin
    int done_before;
    rb_accept = 1'b0;
    rdb_valid = '0;
    rdb_data  = '0;
    repeat (3) @(negedge clk);
    reset_request = 1'b0;
    while (rst) @(negedge clk);

    $display("phase readbacks, master always ready");
    ready_chance = 100;
    for (int n = 0; n < 16; n++) readback(n % NUM_BANKS, 8 + n % 3);

    $display("phase readbacks, random ready");
    ready_chance = 30;
    for (int n = 0; n < 200; n++) readback($urandom_range(NUM_BANKS - 1, 0), $urandom_range(12, 2));

    $display("phase buffer full, ready held low");
    ready_chance = 0;
    fork
      readback(5, 3);
      begin
        repeat (16) @(negedge clk);
        ready_chance = 100;
      end
    join

    // Beat 0 waits with rb_ready low, and the reset request rises once in
    // each phase. In the third round the copy misses a load edge, and the
    // beat must stay offered, unchanged, until the copy takes the reset.
    $display("phase reset during a readback");
    for (int round = 0; round < 3; round++) begin
      ready_chance = 0;
      @(negedge clk);
      rb_accept = 1'b1;
      @(negedge clk);
      rb_accept = 1'b0;
      repeat (4) @(negedge clk);
      expected[0] = '1;
      expected[1] = '1;
      rdb_valid[2] = 1'b1;
      rdb_data[511:256] = '1;
      repeat (2) @(negedge clk);
      rdb_valid = '0;
      rdb_data  = '0;
      while (phase !== (round > 0)) @(negedge clk);
      if (!rb_valid) fail("beat 0 not waiting when the reset request rises");
      reset_request    = 1'b1;
      copy_misses_load = (round == 2);
      repeat (3) @(negedge clk);
      reset_request = 1'b0;
      while (rst) @(negedge clk);
      @(posedge clk);
      #0.1;
      if (rb_busy || rb_valid || rb_data !== '0) fail("state after reset");
      ready_chance = 100;
      readback(1, 5);
    end

    if (reads_done != 220 || read_events != 220) begin
      fail($sformatf("%0d readbacks, %0d events, expected 220", reads_done, read_events));
    end
    if (errors == 0) begin
      $display("PASS tb_readback");
    end else begin
      $display("FAIL tb_readback: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL tb_readback: timeout");
    $finish;
  end

endmodule
