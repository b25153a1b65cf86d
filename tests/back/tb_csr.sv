// ============================================================================
// tb_csr.sv  AXI4-Lite slave and register testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_csr;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  logic clk = 1'b0;

  always #1 clk = ~clk;

  logic        rst;
  logic        core_rst;
  logic        awvalid;
  logic        awready;
  logic [11:0] awaddr;
  logic        wvalid;
  logic        wready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bvalid;
  logic        bready;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [11:0] araddr;
  logic        rvalid;
  logic        rready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        cmd_clear;
  logic        cmd_flush;
  logic        cmd_evclr;
  logic [4:0]  age_limit;
  logic        clear_busy;
  logic        flush_busy;
  logic        idle;
  logic        rb_busy;
  logic [31:0] counts [6];

  hbu_csr dut (
    .clk            (clk),
    .rst            (rst),
    .core_rst       (core_rst),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .cmd_clear_ctl  (cmd_clear),
    .cmd_flush_ctl  (cmd_flush),
    .cmd_evclr_ctl  (cmd_evclr),
    .age_limit      (age_limit),
    .clear_busy     (clear_busy),
    .flush_busy     (flush_busy),
    .idle           (idle),
    .rb_busy        (rb_busy),
    .count_atomics  (counts[0]),
    .count_beats    (counts[1]),
    .count_stalls   (counts[2]),
    .count_hits     (counts[3]),
    .count_updates  (counts[4]),
    .count_reads    (counts[5])
  );

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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

  // Every value is sampled just ahead of the edge, as the master sees it.
  bit         aw_seen;
  bit         w_seen;
  int         write_edge  = -100;
  logic [2:0] write_cmd;
  logic [2:0] expect_cmd  = '0;
  int         read_edge   = -100;
  int         b_handshakes = 0;
  int         r_handshakes = 0;
  logic [11:0] held_awaddr;
  logic [31:0] held_wdata;
  logic [3:0]  held_wstrb;

  always @(posedge clk) begin
    logic aw_fire;
    logic w_fire;
    logic [2:0] cmd;
    cycle <= cycle + 1;
    aw_fire = awvalid & awready;
    w_fire  = wvalid & wready;
    cmd     = {cmd_evclr, cmd_flush, cmd_clear};

    if ((awready || wready || arready) && (rst || core_rst)) begin
      fail("ready high in reset");
    end
    if ((bvalid || rvalid) && rst) begin
      fail($sformatf("response valid (b %b r %b) with the control reset high", bvalid, rvalid));
    end

    // Write response and commands
    if (cycle == write_edge + 1) begin
      if (bvalid) fail("bvalid in the cycle after the handshake edge");
      if (cmd != write_cmd) fail($sformatf("command %b, expected %b", cmd, write_cmd));
    end else if (cmd != '0) begin
      fail($sformatf("command %b outside its cycle", cmd));
    end
    if (cycle == write_edge + 2 && !bvalid && !rst) begin
      fail("bvalid not high one cycle after the handshake edge");
    end
    if (bvalid && bready) b_handshakes++;

    if (aw_fire) begin
      if (aw_seen) fail("second address before response");
      aw_seen = 1'b1;
      held_awaddr = awaddr;
    end
    if (w_fire) begin
      if (w_seen) fail("second data before response");
      w_seen = 1'b1;
      held_wdata = wdata;
      held_wstrb = wstrb;
    end
    if (aw_seen && w_seen) begin
      write_edge = cycle;
      write_cmd  = (held_awaddr[11:2] == 10'h001 && held_wstrb[0]) ? held_wdata[2:0] : 3'b000;
      aw_seen = 1'b0;
      w_seen  = 1'b0;
    end

    // Read response
    if (cycle == read_edge + 1 && rvalid) fail("rvalid in the cycle after the handshake edge");
    if (cycle == read_edge + 2 && !rvalid && !rst) fail("rvalid not high one cycle after handshake");
    if (rvalid && rready) r_handshakes++;
    if (arvalid && arready) read_edge = cycle;

    if (rst) begin
      aw_seen = 1'b0;
      w_seen  = 1'b0;
    end
  end

  // Ready outputs never follow a valid input in the same cycle
  logic [2:0] ready_before;

  task automatic check_ready_stable();
    #0.1;
    if ({awready, wready, arready} != ready_before) begin
      fail("ready changed with a valid input");
    end
  endtask

  // ==========================================================================
  // Master
  // ==========================================================================

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       input int aw_delay, input int w_delay, input int b_delay,
                       output logic [1:0] resp);
    fork
      begin
        repeat (aw_delay) @(negedge clk);
        ready_before = {awready, wready, arready};
        awvalid = 1'b1;
        awaddr  = addr;
        check_ready_stable();
        do @(posedge clk); while (!awready);
        @(negedge clk);
        awvalid = 1'b0;
        awaddr  = 'x;
      end
      begin
        repeat (w_delay) @(negedge clk);
        ready_before = {awready, wready, arready};
        wvalid = 1'b1;
        wdata  = data;
        wstrb  = strb;
        check_ready_stable();
        do @(posedge clk); while (!wready);
        @(negedge clk);
        wvalid = 1'b0;
        wdata  = 'x;
        wstrb  = 'x;
      end
    join
    while (!bvalid) @(negedge clk);
    repeat (b_delay) begin
      @(negedge clk);
      if (!bvalid) fail("bvalid dropped before bready");
    end
    bready = 1'b1;
    resp   = bresp;
    @(negedge clk);
    bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] addr, input int r_delay,
                      output logic [31:0] data, output logic [1:0] resp);
    ready_before = {awready, wready, arready};
    arvalid = 1'b1;
    araddr  = addr;
    check_ready_stable();
    do @(posedge clk); while (!arready);
    @(negedge clk);
    arvalid = 1'b0;
    araddr  = 'x;
    while (!rvalid) @(negedge clk);
    data = rdata;
    resp = rresp;
    repeat (r_delay) begin
      @(negedge clk);
      if (!rvalid || rdata != data || rresp != resp) fail("read response changed before rready");
    end
    rready = 1'b1;
    @(negedge clk);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value,
                             input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    read(addr, $urandom_range(2, 0), data, resp);
    if (data !== value || resp !== expected_resp) begin
      fail($sformatf("read 0x%03h: 0x%08h/%0d, expected 0x%08h/%0d", addr, data, resp, value,
                     expected_resp));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, input logic [1:0] expected_resp);
    logic [1:0] resp;
    write(addr, data, strb, $urandom_range(2, 0), $urandom_range(2, 0), $urandom_range(1, 0), resp);
    if (resp !== expected_resp) begin
      fail($sformatf("write 0x%03h: resp %0d, expected %0d", addr, resp, expected_resp));
    end
  endtask

  task automatic age_case(input logic [31:0] data, input logic [3:0] strb, input logic [4:0] stored);
    expect_write(12'h00C, data, strb, OKAY);
    expect_read(12'h00C, {27'd0, stored}, OKAY);
    if (age_limit != stored) fail("age_limit output differs from the register");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [1:0]  resp;
    logic [31:0] data;
    int          start;

    rst        = 1'b1;
    core_rst   = 1'b1;
    awvalid    = 1'b0;
    wvalid     = 1'b0;
    arvalid    = 1'b0;
    bready     = 1'b0;
    rready     = 1'b0;
    awaddr     = '0;
    araddr     = '0;
    wdata      = '0;
    wstrb      = '0;
    clear_busy = 1'b0;
    flush_busy = 1'b0;
    idle       = 1'b1;
    rb_busy    = 1'b0;
    for (int k = 0; k < 6; k++) counts[k] = 32'h1000_0000 * (k + 1) + k;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    if (awready || wready || arready) fail("ready with core reset high");
    core_rst = 1'b0;
    #0.1;
    if (!awready || !wready || !arready) fail("ready low after both resets end");
    @(negedge clk);

    // Reset values and map
    $display("phase map");
    expect_read(12'h000, 32'h4842_5501, OKAY);
    expect_read(12'h003, 32'h4842_5501, OKAY);
    expect_read(12'h004, 32'h0000_0000, OKAY);
    expect_read(12'h008, 32'h0000_0004, OKAY);
    expect_read(12'h00C, 32'h0000_0010, OKAY);
    expect_read(12'h010, 32'h0000_0608, OKAY);
    for (int k = 0; k < 6; k++) begin
      expect_read(12'h020 + 12'(4 * k), counts[k], OKAY);
    end
    begin
      logic [11:0] holes [7] = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h040, 12'h800, 12'hFFC};
      foreach (holes[n]) begin
        expect_read(holes[n], 32'h0, SLVERR);
        expect_write(holes[n], 32'h7, 4'hF, SLVERR);
      end
    end
    expect_read(12'h00C, 32'h10, OKAY);

    // Status bits
    $display("phase status");
    clear_busy = 1'b1;
    expect_read(12'h008, 32'h5, OKAY);
    clear_busy = 1'b0;
    flush_busy = 1'b1;
    idle       = 1'b0;
    expect_read(12'h008, 32'h2, OKAY);
    flush_busy = 1'b0;
    rb_busy    = 1'b1;
    expect_read(12'h008, 32'h8, OKAY);
    rb_busy    = 1'b0;
    idle       = 1'b1;

    // Read-only registers
    $display("phase read-only");
    expect_write(12'h000, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(12'h008, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(12'h010, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_write(12'h024, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(12'h000, 32'h4842_5501, OKAY);
    expect_read(12'h010, 32'h0000_0608, OKAY);
    expect_read(12'h024, counts[1], OKAY);
    expect_read(12'h00C, 32'h10, OKAY);

    // Age limit values and strobes
    $display("phase age limit");
    age_case(32'd5, 4'hF, 5'd5);
    age_case(32'd0, 4'hF, 5'd1);
    age_case(32'd16, 4'hF, 5'd16);
    age_case(32'd1, 4'h1, 5'd1);
    age_case(32'd17, 4'hF, 5'd16);
    age_case(32'd9, 4'h1, 5'd9);
    age_case(32'd31, 4'hF, 5'd16);
    age_case(32'd7, 4'h1, 5'd7);
    age_case(32'hFFFF_FFFF, 4'hF, 5'd16);
    age_case(32'd3, 4'h0, 5'd16);
    age_case(32'd3, 4'hE, 5'd16);
    age_case(32'h0000_0103, 4'h1, 5'd3);
    age_case(32'h0000_0104, 4'h3, 5'd16);
    age_case(32'h0000_0200, 4'h1, 5'd1);

    // Commands, address and data in either order
    $display("phase commands");
    for (int bits = 1; bits < 8; bits++) begin
      write(12'h004, 32'(bits), 4'h1, 0, 0, 0, resp);
      write(12'h004, 32'(bits), 4'hF, 3, 0, 1, resp);
      write(12'h004, 32'(bits), 4'h1, 0, 4, 0, resp);
      if (resp != OKAY) fail("control write response");
    end
    write(12'h004, 32'h7, 4'hE, 0, 0, 0, resp);
    write(12'h005, 32'h1, 4'h1, 0, 0, 0, resp);
    expect_read(12'h004, 32'h0, OKAY);

    // Back to back, bready and rready held high
    $display("phase back-to-back");
    bready = 1'b1;
    rready = 1'b1;
    start  = cycle;
    begin
      int b_start;
      int r_start;
      b_start = b_handshakes;
      r_start = r_handshakes;
      fork
        begin
          for (int n = 0; n < 20; n++) begin
            @(negedge clk);
            awvalid = 1'b1;
            wvalid  = 1'b1;
            awaddr  = (n % 2) ? 12'h00C : 12'h004;
            wdata   = (n % 2) ? 32'(n % 16 + 1) : 32'h4;
            wstrb   = 4'hF;
            fork
              begin
                do @(posedge clk); while (!awready);
              end
              begin
                do @(posedge clk); while (!wready);
              end
            join
          end
          @(negedge clk);
          awvalid = 1'b0;
          wvalid  = 1'b0;
        end
        begin
          for (int n = 0; n < 20; n++) begin
            @(negedge clk);
            arvalid = 1'b1;
            araddr  = 12'h000;
            do @(posedge clk); while (!arready);
          end
          @(negedge clk);
          arvalid = 1'b0;
        end
      join
      repeat (4) @(negedge clk);
      if (b_handshakes - b_start != 20 || r_handshakes - r_start != 20) begin
        fail($sformatf("back-to-back: %0d writes, %0d reads", b_handshakes - b_start,
                       r_handshakes - r_start));
      end
      if (cycle - start > 20 * 3 + 6) begin
        fail($sformatf("back-to-back took %0d cycles", cycle - start));
      end
      $display("FIGURE csr_back_to_back_cycles %0d for 20 writes and 20 reads", cycle - start);
    end
    bready = 1'b0;
    rready = 1'b0;
    expect_read(12'h00C, 32'd4, OKAY);

    // Read and write at one edge
    $display("phase same edge");
    age_case(32'd4, 4'hF, 5'd4);
    @(negedge clk);
    awvalid = 1'b1;
    wvalid  = 1'b1;
    awaddr  = 12'h00C;
    wdata   = 32'd11;
    wstrb   = 4'hF;
    arvalid = 1'b1;
    araddr  = 12'h00C;
    @(posedge clk);
    if (!(awready && wready && arready)) fail("same edge: ready low");
    @(negedge clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    while (!rvalid) @(negedge clk);
    if (rdata != 32'd4) fail($sformatf("same edge read 0x%0h, expected the old value 4", rdata));
    rready = 1'b1;
    bready = 1'b1;
    @(negedge clk);
    while (bvalid) @(negedge clk);
    rready = 1'b0;
    bready = 1'b0;
    expect_read(12'h00C, 32'd11, OKAY);

    // Core reset alone keeps registers and a pending response
    $display("phase core reset");
    @(negedge clk);
    awvalid = 1'b1;
    wvalid  = 1'b1;
    awaddr  = 12'h00C;
    wdata   = 32'd6;
    wstrb   = 4'hF;
    @(negedge clk);
    awvalid  = 1'b0;
    wvalid   = 1'b0;
    core_rst = 1'b1;
    #0.1;
    if (awready || wready || arready) fail("ready high in the cycle core reset asserts");
    arvalid = 1'b1;
    araddr  = 12'h000;
    awvalid = 1'b1;
    awaddr  = 12'h004;
    wvalid  = 1'b1;
    wdata   = 32'h1;
    wstrb   = 4'hF;
    repeat (3) @(negedge clk);
    if (!bvalid) fail("response lost in core reset");
    bready = 1'b1;
    @(negedge clk);
    bready = 1'b0;
    repeat (10) @(negedge clk);
    if (rvalid || bvalid) fail("transfer accepted in core reset");
    core_rst = 1'b0;
    @(posedge clk);
    if (!(awready && wready && arready)) fail("ready low in the first cycle after core reset");
    @(negedge clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    while (!rvalid) @(negedge clk);
    if (rdata != 32'h4842_5501) fail("first read after core reset");
    rready = 1'b1;
    @(negedge clk);
    rready = 1'b0;
    while (!bvalid) @(negedge clk);
    bready = 1'b1;
    @(negedge clk);
    bready = 1'b0;
    expect_read(12'h00C, 32'd6, OKAY);

    // Pending responses drop in the cycle the control reset asserts
    $display("phase control reset with responses pending");
    @(negedge clk);
    awvalid = 1'b1;
    wvalid  = 1'b1;
    awaddr  = 12'h00C;
    wdata   = 32'd9;
    wstrb   = 4'hF;
    arvalid = 1'b1;
    araddr  = 12'h000;
    @(negedge clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    while (!(bvalid && rvalid)) @(negedge clk);
    repeat (2) @(negedge clk);
    if (!(bvalid && rvalid)) fail("responses dropped before the control reset");
    rst = 1'b1;
    #0.1;
    if (bvalid || rvalid) fail("response valid in the cycle the control reset asserts");
    write_edge = -100;
    read_edge  = -100;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    if (bvalid || rvalid) fail("response kept through the control reset");
    expect_read(12'h00C, 32'd16, OKAY);

    // Control reset alone drops responses and restores the age limit
    $display("phase control reset");
    @(negedge clk);
    awvalid = 1'b1;
    wvalid  = 1'b1;
    awaddr  = 12'h004;
    wdata   = 32'h2;
    wstrb   = 4'hF;
    arvalid = 1'b1;
    araddr  = 12'h000;
    @(negedge clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    rst     = 1'b1;
    #0.1;
    if (awready || wready || arready) fail("ready high in the cycle control reset asserts");
    write_edge = -100;
    read_edge  = -100;
    repeat (4) @(negedge clk);
    if (bvalid || rvalid || age_limit != 5'd16) fail("control reset state");
    rst = 1'b0;
    @(posedge clk);
    if (!(awready && wready && arready)) fail("ready low in the first cycle after control reset");
    @(negedge clk);
    expect_read(12'h00C, 32'd16, OKAY);

    // Both resets
    $display("phase both resets");
    rst      = 1'b1;
    core_rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    core_rst = 1'b0;
    @(negedge clk);
    expect_write(12'h00C, 32'd2, 4'h1, OKAY);
    expect_read(12'h00C, 32'd2, OKAY);

    repeat (4) @(negedge clk);
    if (errors == 0) begin
      $display("PASS tb_csr");
    end else begin
      $display("FAIL tb_csr: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL tb_csr: timeout");
    $finish;
  end

endmodule
