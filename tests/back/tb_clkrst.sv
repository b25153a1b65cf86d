// ============================================================================
// tb_clkrst.sv  Control clock, phase and reset testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_clkrst;

  localparam int NUM_BANKS = 8;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  logic core_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  logic                 core_rst_n;
  logic                 ctl_rst_n;
  logic                 scan_mode;
  logic                 scan_en;
  logic                 ctl_clk;
  logic                 ctl_phase;
  logic                 core_rst;
  logic                 port_rst;
  logic                 window_rst;
  logic                 dispatch_rst;
  logic [3:0]           slice_rst;
  logic                 readback_rst;
  logic                 events_rst;
  logic [1:0]           outer_rst;
  logic                 ctl_rst;
  logic [NUM_BANKS-1:0] bank_rst_n;

  hbu_clkrst #(.NUM_BANKS(NUM_BANKS)) dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .ctl_clk      (ctl_clk),
    .ctl_phase    (ctl_phase),
    .core_rst     (core_rst),
    .port_rst     (port_rst),
    .window_rst   (window_rst),
    .dispatch_rst (dispatch_rst),
    .slice_rst    (slice_rst),
    .readback_rst (readback_rst),
    .events_rst   (events_rst),
    .outer_rst    (outer_rst),
    .ctl_rst      (ctl_rst),
    .bank_rst_n   (bank_rst_n)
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

  // Values just ahead of each core edge
  logic       phase_before;
  logic       both_before;
  logic       core_rst_before;
  logic [1:0] core_rst_history;
  realtime    last_core_edge;
  int         ctl_edges  = 0;
  int         core_edges = 0;
  bit         checking   = 1'b0;

  // Edges since both reset inputs were last low together
  int         joint_age  = 100;

  always @(posedge core_clk) begin
    phase_before    = ctl_phase;
    both_before     = (core_rst_n === 1'b0) && (ctl_rst_n === 1'b0);
    joint_age       = both_before ? 0 : joint_age + 1;
    core_rst_before      = core_rst;
    last_core_edge       = $realtime;
    core_edges++;
    cycle <= cycle + 1;
    #0.1;
    if (checking && !scan_en) begin
      // The synchronizers assert at once and release two edges after their
      // input, and the phase follows them by one edge.
      if (both_before && ctl_phase !== 1'b1) fail("phase low with both resets in effect");
      if (joint_age > 3 && ctl_phase !== ~phase_before) fail("phase did not alternate");
    end
    // Bank resets trail the core reset by two edges
    if (checking && bank_rst_n !== {NUM_BANKS{~core_rst_history[0]}}) begin
      fail($sformatf("bank_rst_n %b with core_rst two edges back %b", bank_rst_n,
                     core_rst_history[0]));
    end
    core_rst_history = {core_rst_history[0], core_rst_before};

    // core_rst is a ctl_clk register
    if (checking && !scan_en && phase_before !== 1'b1 && core_rst !== core_rst_before) begin
      fail($sformatf("core_rst changed to %b at a core edge without a ctl_clk edge", core_rst));
    end

    // Copies of the core reset
    if (checking && {port_rst, window_rst, dispatch_rst, slice_rst, readback_rst, events_rst, outer_rst}
        !== {11{core_rst}}) begin
      fail($sformatf("core reset copies %b %b %b %b %b %b %b with core_rst %b", port_rst, window_rst,
                     dispatch_rst, slice_rst, readback_rst, events_rst, outer_rst, core_rst));
    end
  end

  // A ctl_clk edge falls on a core edge that ends a cycle with the phase high
  always @(posedge ctl_clk) begin
    ctl_edges++;
    if (checking && $realtime != last_core_edge) fail("ctl_clk edge off a core edge");
    if (checking && !scan_en && phase_before !== 1'b1) fail("ctl_clk edge with the phase low");
  end

  always @(posedge core_clk) begin
    #0.2;
    if (checking && !scan_en && phase_before === 1'b1 && ctl_clk !== 1'b1) begin
      fail("no ctl_clk edge after a cycle with the phase high");
    end
    if (checking && scan_en && ctl_clk !== 1'b1) fail("ctl_clk low in shift");
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic count_edges(input int cycles, output int core_count, output int ctl_count);
    int core_start;
    int ctl_start;
    @(negedge core_clk);
    core_start = core_edges;
    ctl_start  = ctl_edges;
    repeat (cycles) @(posedge core_clk);
    #0.3;
    core_count = core_edges - core_start;
    ctl_count  = ctl_edges - ctl_start;
  endtask

  // Edges from a change of a reset input until the flop follows
  task automatic latency(ref logic signal, input logic target, input int limit, output int edges);
    edges = 0;
    while (signal !== target && edges <= limit) begin
      @(posedge core_clk);
      #0.1;
      edges++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int core_count;
    int ctl_count;
    int edges;
    real offset;

    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    core_rst_history = '1;

    // Power-up, both resets
    $display("phase power-up with both resets");
    repeat (10) @(posedge core_clk);
    #0.3;
    if (core_rst !== 1'b1 || ctl_rst !== 1'b1 || ctl_phase !== 1'b1) begin
      fail("both resets not in effect after power-up");
    end
    checking = 1'b1;
    count_edges(16, core_count, ctl_count);
    if (ctl_count != core_count) fail($sformatf("both resets: %0d ctl edges in %0d cycles", ctl_count, core_count));
    if (bank_rst_n !== '0) fail("bank reset not asserted");

    // Control released first
    $display("phase release control reset, then core reset");
    #0.37;
    ctl_rst_n = 1'b1;
    latency(ctl_rst, 1'b0, 8, edges);
    $display("control release latency %0d core edges", edges);
    if (edges > 4) fail("control reset release too slow");
    count_edges(20, core_count, ctl_count);
    if (ctl_count != 10) fail($sformatf("core reset alone: %0d ctl edges in 20 cycles", ctl_count));
    #0.21;
    core_rst_n = 1'b1;
    latency(core_rst, 1'b0, 8, edges);
    if (edges < 3 || edges > 4) fail($sformatf("core reset released after %0d edges, expected 3 or 4", edges));
    repeat (3) @(posedge core_clk);
    #0.1;
    if (bank_rst_n !== '1) fail("bank reset not released");

    // Normal operation
    $display("phase running");
    count_edges(40, core_count, ctl_count);
    if (ctl_count != 20) fail($sformatf("running: %0d ctl edges in 40 cycles", ctl_count));

    // Core reset alone at every offset within the cycle
    $display("phase core reset alone");
    for (int n = 0; n < 8; n++) begin
      offset = 0.05 + 0.123 * n;
      @(posedge core_clk);
      if (n % 2) @(posedge core_clk);
      #(offset);
      core_rst_n = 1'b0;
      latency(core_rst, 1'b1, 8, edges);
      if (edges < 1 || edges > 3) fail($sformatf("core reset took %0d edges", edges));
      count_edges(16, core_count, ctl_count);
      if (ctl_count != 8) fail($sformatf("core reset alone: %0d ctl edges in 16 cycles", ctl_count));
      if (ctl_rst !== 1'b0) fail("control reset with core reset alone");
      #(offset);
      core_rst_n = 1'b1;
      latency(core_rst, 1'b0, 8, edges);
      if (edges < 3 || edges > 4) fail($sformatf("core release took %0d edges", edges));
      count_edges(10, core_count, ctl_count);
    end

    // Control reset alone at every offset
    $display("phase control reset alone");
    for (int n = 0; n < 8; n++) begin
      offset = 0.07 + 0.111 * n;
      @(posedge core_clk);
      if (n % 2) @(posedge core_clk);
      #(offset);
      ctl_rst_n = 1'b0;
      latency(ctl_rst, 1'b1, 8, edges);
      if (edges < 1 || edges > 4) fail($sformatf("control reset took %0d core edges", edges));
      count_edges(16, core_count, ctl_count);
      if (ctl_count != 8) fail($sformatf("control reset alone: %0d ctl edges in 16 cycles", ctl_count));
      if (core_rst !== 1'b0) fail("core reset with control reset alone");
      #(offset);
      ctl_rst_n = 1'b1;
      latency(ctl_rst, 1'b0, 10, edges);
      if (edges < 2 || edges > 8) fail($sformatf("control release took %0d core edges", edges));
      count_edges(10, core_count, ctl_count);
    end

    // Overlapping resets in both orders
    $display("phase overlapping resets");
    for (int n = 0; n < 4; n++) begin
      @(posedge core_clk);
      #(0.1 + 0.2 * n);
      if (n % 2) core_rst_n = 1'b0;
      else ctl_rst_n = 1'b0;
      repeat (5 + n) @(posedge core_clk);
      #0.3;
      if (n % 2) ctl_rst_n = 1'b0;
      else core_rst_n = 1'b0;
      repeat (8) @(posedge core_clk);
      #0.3;
      if (ctl_phase !== 1'b1 || core_rst !== 1'b1 || ctl_rst !== 1'b1) fail("both resets not in effect");
      count_edges(8, core_count, ctl_count);
      if (ctl_count != 8) fail($sformatf("both resets: %0d ctl edges in 8 cycles", ctl_count));
      if (n < 2) ctl_rst_n = 1'b1;
      else core_rst_n = 1'b1;
      repeat (12) @(posedge core_clk);
      #0.3;
      core_rst_n = 1'b1;
      ctl_rst_n  = 1'b1;
      repeat (12) @(posedge core_clk);
      count_edges(20, core_count, ctl_count);
      if (ctl_count != 10) fail($sformatf("after overlap: %0d ctl edges in 20 cycles", ctl_count));
    end

    // Shift mode
    $display("phase shift");
    @(negedge core_clk);
    scan_en = 1'b1;
    count_edges(10, core_count, ctl_count);
    if (ctl_count != 10) fail($sformatf("shift: %0d ctl edges in 10 cycles", ctl_count));
    @(negedge core_clk);
    scan_en = 1'b0;
    repeat (2) @(posedge core_clk);

    // Test mode bypass
    $display("phase scan_mode bypass");
    @(negedge core_clk);
    scan_mode = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    latency(core_rst, 1'b1, 4, edges);
    if (edges < 1 || edges > 2) fail($sformatf("bypassed core reset took %0d edges", edges));
    #0.2;
    core_rst_n = 1'b1;
    latency(core_rst, 1'b0, 4, edges);
    if (edges < 1 || edges > 2) fail($sformatf("bypassed core release took %0d edges", edges));
    @(negedge core_clk);
    scan_mode = 1'b0;
    repeat (6) @(posedge core_clk);

    if (errors == 0) begin
      $display("PASS tb_clkrst");
    end else begin
      $display("FAIL tb_clkrst: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL tb_clkrst: timeout");
    $finish;
  end

endmodule
