// ============================================================================
// hbu_bank_tb.sv  Self-checking unit testbench of hbu_bank
// ============================================================================

module hbu_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] OP_UPDATE     = 2'd0;
  localparam logic [1:0] OP_READ       = 2'd1;
  localparam logic [1:0] OP_READ_CLEAR = 2'd2;

  // RESET_CLEAR_EDGES and START_CLEAR_EDGES count the edges at which clr_busy
  // is sampled high after core_rst_n is released or clr_start is driven.
  // BEAT_LATENCY counts edges from driving a READ to sampling its first beat,
  // which is three edges from the capture edge to the beat register.
  localparam int CREDITS           = 4;
  localparam int RESET_CLEAR_EDGES = 65;
  localparam int START_CLEAR_EDGES = 64;
  localparam int BEAT_LATENCY      = 5;
  localparam int WARMUP            = 100;
  localparam int WINDOW            = 2000;
  localparam int DRAIN_TIMEOUT     = 2000;

  // ==========================================================================
  // Clock and device under test
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [1:0]   dsp_valid  = '0;
  logic [1:0]   dsp0_op    = '0;
  logic [5:0]   dsp0_line  = '0;
  logic [255:0] dsp0_delta = '0;
  logic [1:0]   dsp1_op    = '0;
  logic [5:0]   dsp1_line  = '0;
  logic [255:0] dsp1_delta = '0;
  logic         clr_start  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [3:0]   scan_in    = '0;
  logic         crd_return;
  logic         rdb_valid;
  logic [255:0] rdb_data;
  logic         clr_busy;
  logic         bank_idle;
  logic [3:0]   scan_out;

  always #0.5 core_clk = ~core_clk;

  hbu_bank dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .dsp_valid  (dsp_valid),
    .dsp0_op    (dsp0_op),
    .dsp0_line  (dsp0_line),
    .dsp0_delta (dsp0_delta),
    .dsp1_op    (dsp1_op),
    .dsp1_line  (dsp1_line),
    .dsp1_delta (dsp1_delta),
    .crd_return (crd_return),
    .rdb_valid  (rdb_valid),
    .rdb_data   (rdb_data),
    .clr_start  (clr_start),
    .clr_busy   (clr_busy),
    .bank_idle  (bank_idle),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int rnd(int range);
    return int'(rand32() % 32'(range));
  endfunction

  function automatic logic [255:0] random_delta();
    logic [255:0] delta;
    for (int c = 0; c < 32; c++) begin
      case (rnd(8))
        0, 1:    delta[8*c +: 8] = 8'h00;
        2, 3:    delta[8*c +: 8] = 8'hFF;
        default: delta[8*c +: 8] = 8'(rand32());
      endcase
    end
    return delta;
  endfunction

  // ==========================================================================
  // Reference model and bench state
  // ==========================================================================

  typedef struct {
    logic [1023:0] data;
    longint        sent;
  } read_t;

  logic [31:0]   model [64][32];
  read_t         reads [$];
  longint        credit_ready [$];
  logic [255:0]  beats [4];
  int            beat_count;
  logic [5:0]    recent_lines [3];

  // credit_delay counts edges from sampling crd_return to driving a transfer
  // on that credit: 0 sends at once, 1 adds a credit register and 2 also a
  // spine register.
  bit     verbose        = 1'b0;
  longint edge_count     = 0;
  int     errors         = 0;
  int     credits        = CREDITS;
  int     outstanding    = 0;
  int     credit_delay   = 1;
  longint last_send      = -10;
  bit     in_reset       = 1'b1;
  longint reset_edge     = 0;
  bit     clear_pending  = 1'b0;
  bit     checks_on      = 1'b0;
  int     return_history = 0;

  // Sampled outputs of the current edge
  bit return_sample;
  bit busy_sample;
  bit idle_sample;
  bit beat_sample;

  // Coverage
  int sends        = 0;
  int updates      = 0;
  int reads_done   = 0;
  int read_clears  = 0;
  int saturations  = 0;
  int collisions   = 0;
  int resets       = 0;
  int clears       = 0;
  int preloads     = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, text);
    if (errors >= 10) begin
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic logic [1023:0] model_line(logic [5:0] line);
    logic [1023:0] data;
    for (int c = 0; c < 32; c++) begin
      data[32*c +: 32] = model[line][c];
    end
    return data;
  endfunction

  function automatic void model_fill(logic [31:0] value);
    for (int l = 0; l < 64; l++) begin
      for (int c = 0; c < 32; c++) begin
        model[l][c] = value;
      end
    end
  endfunction

  function automatic void model_update(logic [5:0] line, logic [255:0] delta);
    logic [32:0] sum;
    for (int c = 0; c < 32; c++) begin
      sum = {1'b0, model[line][c]} + {25'd0, delta[8*c +: 8]};
      if (sum[32]) begin
        model[line][c] = '1;
        saturations++;
      end else begin
        model[line][c] = sum[31:0];
      end
    end
  endfunction

  // ==========================================================================
  // Output checks, once per edge
  // ==========================================================================

  // Reads of different lines may leave the bank out of order, so a returned
  // line is matched against every outstanding read.
  function automatic void match_read(logic [1023:0] data);
    for (int i = 0; i < reads.size(); i++) begin
      if (reads[i].data == data) begin
        reads.delete(i);
        reads_done++;
        return;
      end
    end
    if (reads.size() == 0) begin
      fail("readback beats without an outstanding read");
    end else begin
      for (int c = 0; c < 32; c++) begin
        if (reads[0].data[32*c +: 32] != data[32*c +: 32]) begin
          $display("  counter %0d: got %08h, oldest read expects %08h",
                   c, data[32*c +: 32], reads[0].data[32*c +: 32]);
        end
      end
      fail("readback matches no outstanding read");
    end
  endfunction

  function automatic void monitor();
    bit settling;

    return_sample = crd_return;
    busy_sample   = clr_busy;
    idle_sample   = bank_idle;
    beat_sample   = rdb_valid;

    if (verbose) begin
      $display("edge %0d rst_n %b valid %b crd %b rdb %b busy %b idle %b reads %0d out %0d",
               edge_count, core_rst_n, dsp_valid, crd_return, rdb_valid, clr_busy, bank_idle,
               reads.size(), outstanding);
    end

    // Reset takes effect two edges after core_rst_n is driven low.
    settling = in_reset && edge_count <= reset_edge + 2;

    if (in_reset && edge_count >= reset_edge + 2 && !clr_busy) begin
      fail("clr_busy low during reset");
    end
    if (in_reset && edge_count >= reset_edge + 3) begin
      if (crd_return || rdb_valid || bank_idle) begin
        fail("crd_return, rdb_valid or bank_idle high during reset");
      end
    end
    if (!checks_on || settling) begin
      return;
    end

    // Readback beats
    if (!rdb_valid && rdb_data != '0) begin
      fail("rdb_data not zero while rdb_valid is low");
    end
    if (rdb_valid) begin
      beats[beat_count] = rdb_data;
      beat_count++;
      if (beat_count == 4) begin
        match_read({beats[3], beats[2], beats[1], beats[0]});
        beat_count = 0;
      end
    end else if (beat_count != 0) begin
      fail("readback beats not consecutive");
      beat_count = 0;
    end

    // Credits
    return_history = ((return_history << 1) | int'(crd_return)) & 32'hF;
    if ($countones(4'(return_history)) > 2) begin
      fail("more than two queue entries left in four cycles");
    end
    if (crd_return) begin
      if (outstanding == 0) begin
        fail("crd_return without an outstanding transfer");
      end else begin
        outstanding--;
        credit_ready.push_back(edge_count + longint'(credit_delay));
      end
    end
    while (credit_ready.size() > 0 && credit_ready[0] <= edge_count) begin
      void'(credit_ready.pop_front());
      credits++;
    end
    if (credits + credit_ready.size() + outstanding != CREDITS) begin
      fail("credit count broken");
    end

    // Idle flag
    if (bank_idle) begin
      if (outstanding - int'(last_send == edge_count - 1) > 0) begin
        fail("bank_idle high with a transfer queued or in flight");
      end
      foreach (reads[i]) begin
        if (reads[i].sent <= edge_count - 2) begin
          fail("bank_idle high with readback beats outstanding");
        end
      end
      if (clr_busy) begin
        fail("bank_idle high during a clear");
      end
    end
  endfunction

  // ==========================================================================
  // Cycle and transfer tasks
  // ==========================================================================

  // Outputs are sampled at the falling edge before each rising edge, and
  // inputs change just after it, so neither races the device's own flops.
  task automatic tick();
    @(negedge core_clk);
    edge_count++;
    monitor();
    @(posedge core_clk);
    #0.1;
    dsp_valid  = '0;
    clr_start  = 1'b0;
    dsp0_op    = 2'(rand32());
    dsp0_line  = 6'(rand32());
    dsp0_delta = {8{rand32()}};
    dsp1_op    = 2'(rand32());
    dsp1_line  = 6'(rand32());
    dsp1_delta = {8{rand32()}};
  endtask

  function automatic bit can_send();
    return credits > 0 && !in_reset && !clear_pending && !busy_sample;
  endfunction

  task automatic send(logic [1:0] op, logic [5:0] line, logic [255:0] delta);
    if (rnd(2) == 0) begin
      dsp_valid  = 2'b01;
      dsp0_op    = op;
      dsp0_line  = line;
      dsp0_delta = delta;
    end else begin
      dsp_valid  = 2'b10;
      dsp1_op    = op;
      dsp1_line  = line;
      dsp1_delta = delta;
    end
    credits--;
    outstanding++;
    last_send = edge_count;
    sends++;

    foreach (recent_lines[i]) begin
      if (recent_lines[i] == line) begin
        collisions++;
        break;
      end
    end
    recent_lines[2] = recent_lines[1];
    recent_lines[1] = recent_lines[0];
    recent_lines[0] = line;

    if (op == OP_UPDATE) begin
      model_update(line, delta);
      updates++;
    end else begin
      reads.push_back('{data: model_line(line), sent: edge_count});
      if (op == OP_READ_CLEAR) begin
        for (int c = 0; c < 32; c++) begin
          model[line][c] = '0;
        end
        read_clears++;
      end
    end
  endtask

  function automatic bit drained();
    return outstanding == 0 && reads.size() == 0 && beat_count == 0 && idle_sample
           && last_send < edge_count - 1 && !busy_sample;
  endfunction

  task automatic drain();
    int wait_edges = 0;
    tick();
    while (!drained() || credits != CREDITS) begin
      tick();
      wait_edges++;
      if (wait_edges > DRAIN_TIMEOUT) begin
        $fatal(1, "bank did not drain");
      end
    end
  endtask

  // ==========================================================================
  // Reset, clear and preload
  // ==========================================================================

  // Drives core_rst_n low at the current edge, whatever is in flight, and
  // sends one transfer in the first cycle after the post-reset clear.
  task automatic apply_reset(int length);
    int busy_edges = 0;

    core_rst_n    = 1'b0;
    in_reset      = 1'b1;
    reset_edge    = edge_count;
    credits       = CREDITS;
    outstanding   = 0;
    beat_count    = 0;
    clear_pending = 1'b0;
    credit_ready.delete();
    reads.delete();
    model_fill('0);
    resets++;

    repeat (length) begin
      tick();
    end
    core_rst_n = 1'b1;
    in_reset   = 1'b0;
    checks_on  = 1'b1;

    tick();
    while (busy_sample) begin
      busy_edges++;
      if (busy_edges > 200) begin
        $fatal(1, "post-reset clear does not end");
      end
      tick();
    end
    if (busy_edges != RESET_CLEAR_EDGES) begin
      fail($sformatf("clr_busy high for %0d edges after reset, expected %0d",
                     busy_edges, RESET_CLEAR_EDGES));
    end

    send(OP_UPDATE, 6'(rand32()), random_delta());
  endtask

  task automatic start_clear();
    int busy_edges = 0;

    drain();
    clr_start     = 1'b1;
    clear_pending = 1'b1;
    model_fill('0);
    clears++;

    tick();
    if (busy_sample) begin
      fail("clr_busy high before clr_start was sampled");
    end
    tick();
    while (busy_sample) begin
      busy_edges++;
      if (busy_edges > 200) begin
        $fatal(1, "clear does not end");
      end
      tick();
    end
    if (busy_edges != START_CLEAR_EDGES) begin
      fail($sformatf("clr_busy high for %0d edges after clr_start, expected %0d",
                     busy_edges, START_CLEAR_EDGES));
    end
    clear_pending = 1'b0;
  endtask

  // The model memories take a preload at the next edge, which the bench may
  // only do while bank_idle shows no write pending.
  task automatic preload();
    logic [31:0] value;

    drain();
    case (rnd(4))
      0:       value = 32'hFFFF_FFFF - 32'(rnd(700));
      1:       value = 32'h00FF_FFFF - 32'(rnd(300));
      2:       value = rand32();
      default: value = 32'hFFFF_FF00 + 32'(rnd(256));
    endcase
    hbu_sram_pkg::preload_value = value;
    hbu_sram_pkg::preload_count = hbu_sram_pkg::preload_count + 1;
    model_fill(value);
    preloads++;
  endtask

  // ==========================================================================
  // Directed checks
  // ==========================================================================

  task automatic read_latency(logic [1:0] op, logic [5:0] line);
    longint start;

    drain();
    send(op, line, '0);
    start = edge_count;
    tick();
    while (!beat_sample) begin
      if (edge_count - start > 20) begin
        $fatal(1, "no readback beat");
      end
      tick();
    end
    if (edge_count - start != longint'(BEAT_LATENCY)) begin
      fail($sformatf("first beat %0d edges after the drive, expected %0d",
                     edge_count - start, BEAT_LATENCY));
    end
  endtask

  task automatic throughput(bit single_line, int delay, int floor);
    int         count = 0;
    int         turn  = 0;
    logic [5:0] base;

    drain();
    credit_delay = delay;
    base = 6'(rand32());
    for (int i = 0; i < WARMUP + WINDOW; i++) begin
      tick();
      if (i >= WARMUP && return_sample) begin
        count++;
      end
      if (can_send()) begin
        send(OP_UPDATE, single_line ? base : base + 6'(turn % 16), random_delta());
        turn++;
      end
    end
    $display("throughput %s, credit delay %0d: %0d updates in %0d cycles (floor %0d)",
             single_line ? "one line" : "16 lines", delay, count, WINDOW, floor);
    if (count < floor) begin
      fail("throughput below floor");
    end
    drain();
  endtask

  task automatic final_check();
    drain();
    for (int l = 0; l < 64; l++) begin
      while (!can_send()) begin
        tick();
      end
      send(OP_READ, 6'(l), '0);
      tick();
      while (reads.size() != 0) begin
        tick();
      end
    end
    drain();
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  task automatic traffic(int length);
    int         send_percent;
    int         hot_percent;
    logic [5:0] hot [4];

    send_percent = 20 + rnd(81);
    hot_percent  = rnd(80);
    credit_delay = rnd(4);
    foreach (hot[i]) begin
      hot[i] = 6'(rand32());
    end

    for (int i = 0; i < length; i++) begin
      tick();
      if (rnd(6000) == 0) begin
        apply_reset(16 + rnd(20));
      end else if (can_send() && rnd(100) < send_percent) begin
        logic [1:0] op;
        logic [5:0] line;
        int         pick;
        pick = rnd(100);
        op   = pick < 80 ? OP_UPDATE : pick < 90 ? OP_READ : OP_READ_CLEAR;
        line = rnd(100) < hot_percent ? hot[rnd(4)] : 6'(rand32());
        send(op, line, random_delta());
      end
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    int seed;
    int cycles;
    int done;
    int segment;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 30000;
    end
    rng_state = rng_state ^ {32'(seed), 32'(seed) * 32'h2545_F491};
    repeat (4) begin
      void'(rand32());
    end
    foreach (recent_lines[i]) begin
      recent_lines[i] = 6'(rand32());
    end

    // Power-on reset
    tick();
    apply_reset(20);

    // Readback latency on the cleared array
    read_latency(OP_READ, 6'd5);
    read_latency(OP_READ_CLEAR, 6'd63);

    // Mixed traffic with clears, preloads and resets in mid-traffic
    done    = 0;
    segment = 0;
    while (done < cycles) begin
      int length;
      length = 300 + rnd(1200);
      traffic(length);
      done += length;
      case (segment < 4 ? segment : rnd(6))
        0, 4:    preload();
        1:       start_clear();
        2:       apply_reset(16 + rnd(20));
        3:       preload();
        default: ;
      endcase
      segment++;
    end

    // Throughput
    throughput(1'b0, 0, WINDOW / 2 - 1);
    throughput(1'b0, 2, WINDOW / 2 - 1);
    throughput(1'b1, 2, WINDOW / 3 - 1);

    // Saturation and full array check
    preload();
    traffic(2000);
    final_check();

    $display("sends %0d, updates %0d, readbacks %0d, read-clears %0d, saturations %0d",
             sends, updates, reads_done, read_clears, saturations);
    $display("line collisions %0d, resets %0d, clears %0d, preloads %0d",
             collisions, resets, clears, preloads);

    if (reads_done < 100 || read_clears < 20 || saturations < 10 || collisions < 100
        || resets < 2 || clears < 1 || preloads < 2) begin
      fail("coverage minimum not reached");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL with %0d errors", errors);
    end
    $display("PASS seed %0d", seed);
    $finish;
  end

endmodule
