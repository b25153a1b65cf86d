// ============================================================================
// xcheck_tb.sv  Four-state reset check of the unit's outputs
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;

  logic         ctl_phase;
  logic [3:0]   in_valid = '0;
  logic [55:0]  in_bin = '0;
  logic [31:0]  in_incr = '0;
  logic         in_ready;
  logic         rb_req_valid = 1'b0;
  logic [8:0]   rb_req_line = '0;
  logic         rb_req_clear = 1'b0;
  logic         rb_req_ready;
  logic         rb_valid;
  logic [255:0] rb_data;
  logic [1:0]   rb_beat;
  logic         rb_ready = 1'b0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  hbu_top dut (.*);

  always #0.5 core_clk = ~core_clk;

  // Outputs other than scan_out, which carries no functional value
  logic [303:0] outputs;
  assign outputs = {ctl_phase, in_ready, rb_req_ready, rb_valid, rb_data, rb_beat,
                    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                    s_axil_arready, s_axil_rvalid, s_axil_rdata, s_axil_rresp};

  int errors = 0;
  int checked = 0;
  bit checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(outputs)) begin
        errors++;
        if (errors <= 10)
          $display("XCHECK error at %0t ns: unknown output bits %b", $time,
                   {ctl_phase, in_ready, rb_req_ready, rb_valid, ^rb_data, rb_beat,
                    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                    s_axil_arready, s_axil_rvalid, ^s_axil_rdata, s_axil_rresp});
      end
    end
  end

  // Both resets at their minimum length from an unknown start, then both
  // domains alone, each followed by the checked window.
  initial begin
    repeat (16) @(posedge core_clk);
    checking = 1'b1;
    #0.3;
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    repeat (200) @(posedge core_clk);

    #0.3;
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    repeat (120) @(posedge core_clk);

    #0.3;
    ctl_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #0.3;
    ctl_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);

    if (errors == 0 && checked > 300 && in_ready === 1'b1 && s_axil_awready === 1'b1)
      $display("XCHECK PASS: %0d cycles checked, no unknown output", checked);
    else
      $display("XCHECK FAIL: %0d errors in %0d cycles, in_ready %b, awready %b",
               errors, checked, in_ready, s_axil_awready);
    $finish;
  end

endmodule
