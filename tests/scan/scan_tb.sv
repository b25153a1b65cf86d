// ============================================================================
// scan_tb.sv  Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam int  CHAINS  = `SCAN_CHAINS;
  localparam int  CHECKED = 128;
  localparam real PERIOD  = 10.0;

  logic              core_clk   = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              ctl_rst_n  = 1'b1;
  logic              scan_mode  = 1'b0;
  logic              scan_en    = 1'b0;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) core_clk = ~core_clk;

`ifdef SCAN_TOP
  hbu_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ctl_rst_n  (ctl_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  hbu_bank dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // --------------------------------------------------------------------------
  // Chain table from the netlist trace
  // --------------------------------------------------------------------------
  int length    [CHAINS];
  int inversion [CHAINS];
  int compared  [CHAINS];
  int matched   [CHAINS];
  int inverted  [CHAINS];
  int unknown   [CHAINS];
  int longest;

  initial begin
    string path;
    int    handle;
    int    chain;
    int    flops;
    int    parity;

    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains= file");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    while ($fscanf(handle, "%d %d %d\n", chain, flops, parity) == 3) begin
      if (chain >= CHAINS) begin
        $display("SCAN FAIL: chain %0d beyond the %0d scan ports", chain, CHAINS);
        $finish;
      end
      length[chain]    = flops;
      inversion[chain] = parity;
    end
    $fclose(handle);
  end

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------
  // A hash of chain and cycle, so every chain gets its own sequence
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] hash;
    hash = cycle * 32'h9e37_79b1 ^ (chain + 1) * 32'h85eb_ca77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b_3c6d;
    hash = hash ^ (hash >> 12);
    return hash[16];
  endfunction

  // Output after the edge of the given cycle
  task automatic compare(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   source;
      logic expected;
      source = cycle - length[chain] + 1;
      if (length[chain] == 0 || source < 0) continue;
      expected = pattern(chain, source) ^ (inversion[chain] != 0);
      compared[chain]++;
      if (scan_out[chain] === expected) begin
        matched[chain]++;
      end else if (scan_out[chain] === ~expected) begin
        inverted[chain]++;
      end else begin
        unknown[chain]++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Every bit seen at a scan output has passed every flop of its chain, so
  // the run ends once the longest chain has given CHECKED bits.
  initial begin
    int cycles;
    int failures;

    #1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      matched[chain]  = 0;
      inverted[chain] = 0;
      unknown[chain]  = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + CHECKED;

    scan_mode = 1'b1;
    scan_en   = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      if (cycle > 0) begin
        compare(cycle - 1);
      end
      if (cycle % 500 == 0) begin
        $display("shift cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
    end
    @(negedge core_clk);
    compare(cycles - 1);

    // Verdict
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %2d  missing from the trace", chain);
        failures++;
      end else if (compared[chain] < CHECKED || matched[chain] != compared[chain]) begin
        $display("chain %2d  %5d flops  inversion %0d  %5d bits  %5d wrong  %5d inverted  %5d unknown  FAIL",
                 chain, length[chain], inversion[chain], compared[chain],
                 compared[chain] - matched[chain], inverted[chain], unknown[chain]);
        failures++;
      end else begin
        $display("chain %2d  %5d flops  inversion %0d  %5d bits  flushed",
                 chain, length[chain], inversion[chain], compared[chain]);
      end
    end
    if (failures) begin
      $display("SCAN FAIL: %0d of %0d chains, %0d shift cycles", failures, CHAINS, cycles);
    end else begin
      $display("SCAN PASS: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);
    end
    $finish;
  end

endmodule
