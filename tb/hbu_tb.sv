// ============================================================================
// hbu_tb.sv  Self-checking testbench of the HBU
// ============================================================================

module hbu_tb;

  import hbu_model_pkg::*;

  // ==========================================================================
  // Clock, strobe and resets
  // ==========================================================================
  // Inputs change at the strobe's rising edge, a quarter period after
  // core_clk rises, and outputs are sampled at its falling edge, a quarter
  // period before the next core_clk edge. This holds with zero-delay netlists.
  logic core_clk   = 0;
  logic strobe     = 0;
  logic core_rst_n = 0;
  logic ctl_rst_n  = 0;

  real             period_ns  = 1.0;
  real             quarter_ns = 0.25;
  longint unsigned edge_count = 0;
  longint unsigned watchdog   = 400000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    quarter_ns = period_ns / 4.0;
    forever begin
      #(quarter_ns);
      strobe = 0;
      #(quarter_ns);
      core_clk = 1;
      edge_count++;
      #(quarter_ns);
      strobe = 1;
      #(quarter_ns);
      core_clk = 0;
    end
  end

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic [3:0]   in_valid = 0;
  logic [55:0]  in_bin   = 0;
  logic [31:0]  in_incr  = 0;
  wire          in_ready;

  logic         rb_req_valid = 0;
  logic [8:0]   rb_req_line  = 0;
  logic         rb_req_clear = 0;
  wire          rb_req_ready;
  wire          rb_valid;
  wire  [255:0] rb_data;
  wire  [1:0]   rb_beat;
  logic         rb_ready = 1;

  wire          s_axil_awvalid;
  wire          s_axil_awready;
  wire  [11:0]  s_axil_awaddr;
  wire          s_axil_wvalid;
  wire          s_axil_wready;
  wire  [31:0]  s_axil_wdata;
  wire  [3:0]   s_axil_wstrb;
  wire          s_axil_bvalid;
  wire          s_axil_bready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_arvalid;
  wire          s_axil_arready;
  wire  [11:0]  s_axil_araddr;
  wire          s_axil_rvalid;
  wire          s_axil_rready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;

  logic         scan_mode = 0;
  logic         scan_en   = 0;
  logic [35:0]  scan_in   = 0;
  wire  [35:0]  scan_out;
  wire          ctl_phase;

  hbu_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_phase      (ctl_phase),
    .in_valid       (in_valid),
    .in_bin         (in_bin),
    .in_incr        (in_incr),
    .in_ready       (in_ready),
    .rb_req_valid   (rb_req_valid),
    .rb_req_line    (rb_req_line),
    .rb_req_clear   (rb_req_clear),
    .rb_req_ready   (rb_req_ready),
    .rb_valid       (rb_valid),
    .rb_data        (rb_data),
    .rb_beat        (rb_beat),
    .rb_ready       (rb_ready),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  hbu_axil_master axil (
    .core_clk  (core_clk),
    .strobe    (strobe),
    .ctl_phase (ctl_phase),
    .abort     (!ctl_rst_n),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .awaddr    (s_axil_awaddr),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .bresp     (s_axil_bresp),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .araddr    (s_axil_araddr),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp)
  );

  hbu_model model = new();

  // ==========================================================================
  // Random numbers, errors and verdict
  // ==========================================================================
  bit [31:0]   random_state = 32'h2545_F491;
  int unsigned errors       = 0;
  string       test_name    = "workload";

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return (limit == 0) ? 0 : random_word() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  function automatic void verdict();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  int unsigned error_limit = 12;
  bit          trace       = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= error_limit) $display("ERROR edge %0d: %s", edge_count, message);
    if (errors == error_limit) verdict();
  endfunction

  always @(posedge core_clk) begin
    if (edge_count > watchdog) begin
      error($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog));
      verdict();
    end
  end

  // ==========================================================================
  // Reset control
  // ==========================================================================
  // Each change records the edge count at that moment; the first edge that
  // can see it is the next one.
  localparam int CORE_LATENCY = 3;
  localparam int CTL_LATENCY  = 6;
  localparam int SETTLE       = 10;

  // in_ready and rb_req_ready rise at the 73rd or 74th core_clk edge after
  // core_rst_n rises, when the clear that follows a core reset has finished
  localparam int READY_EDGE_FIRST = 73;
  localparam int READY_EDGE_LAST  = 74;

  longint unsigned core_assert_edge  = 0;
  longint unsigned core_release_edge = 0;
  longint unsigned ctl_assert_edge   = 0;
  longint unsigned ctl_release_edge  = 0;
  bit              core_was_low      = 1;
  bit              ctl_was_low       = 1;
  bit              core_recovering   = 1;

  function automatic void set_core_reset(bit asserted);
    if (asserted) begin
      core_assert_edge = edge_count;
      core_was_low     = 1;
      core_recovering  = 1;
    end else begin
      core_release_edge = edge_count;
    end
    core_rst_n = !asserted;
  endfunction

  function automatic void set_ctl_reset(bit asserted);
    if (asserted) begin
      ctl_assert_edge = edge_count;
      ctl_was_low     = 1;
    end else begin
      ctl_release_edge = edge_count;
    end
    ctl_rst_n = !asserted;
  endfunction

  // ==========================================================================
  // Stimulus settings
  // ==========================================================================
  localparam int INGRESS_IDLE    = 0;
  localparam int INGRESS_MANUAL  = 1;
  localparam int INGRESS_IMAGE   = 2;
  localparam int INGRESS_UNIFORM = 3;
  localparam int INGRESS_RANDOM  = 4;

  localparam int READBACK_MANUAL = 0;
  localparam int READBACK_RANDOM = 1;

  int          ingress_mode      = INGRESS_IDLE;
  int unsigned offer_percent     = 100;
  int unsigned lane_percent      = 75;
  int unsigned hold_percent      = 50;
  int unsigned same_bin_percent  = 20;
  int unsigned max_increment     = 255;
  int          traffic_lines [$];
  int unsigned image_base        = 0;
  longint unsigned image_index   = 0;

  int          readback_mode     = READBACK_MANUAL;
  int unsigned request_percent   = 2;
  int unsigned clear_percent     = 50;
  int unsigned rb_ready_percent  = 100;
  bit          rb_ready_hold     = 0;

  // ==========================================================================
  // Monitor state
  // ==========================================================================
  bit              monitor_on        = 0;
  bit              in_taken          = 0;
  bit              request_taken     = 0;
  longint unsigned accepted_atomics  = 0;
  longint unsigned accepted_beats    = 0;
  longint unsigned last_beat_edge    = 0;
  longint unsigned beats_checked     = 0;

  bit              split_active      = 0;
  longint unsigned split_first       = 0;
  int              split_needed      = 0;
  int              split_low         = 0;
  int              splits_checked    = 0;

  bit              rb_outstanding    = 0;
  line_t           rb_expected       = 0;
  int              rb_next_beat      = 0;
  int              rb_line           = 0;
  bit              rb_clear          = 0;
  longint unsigned rb_request_edge   = 0;
  longint unsigned rb_last_edge      = 0;
  bit              rb_rise_check     = 0;
  int              readbacks_checked = 0;
  int              read_clears       = 0;
  bit              rb_previous_open  = 0;
  bit              rb_dropped        = 0;

  bit              command_active    = 0;
  bit              command_check     = 0;
  longint unsigned command_edge      = 0;
  longint unsigned command_done_edge = 0;
  bit [2:0]        command_bits      = 0;
  longint unsigned command_scheduled = 0;
  int              commands_seen     = 0;

  bit              aw_held           = 0;
  bit [11:0]       aw_address        = 0;
  bit              w_held            = 0;
  bit [31:0]       w_data            = 0;
  bit [3:0]        w_strobe          = 0;
  bit              b_expected        = 0;
  bit [1:0]        b_response        = 0;
  longint unsigned b_due             = 0;
  bit              r_expected        = 0;
  bit [11:0]       r_address         = 0;
  bit              r_fixed           = 0;
  bit [31:0]       r_value           = 0;
  bit [1:0]        r_response        = 0;
  longint unsigned r_due             = 0;
  longint unsigned last_aw_edge      = 0;
  longint unsigned last_w_edge       = 0;
  longint unsigned last_ar_edge      = 0;
  longint unsigned last_write_edge   = 0;
  int              axi_writes        = 0;
  int              axi_reads         = 0;
  int              axi_errors_seen   = 0;

  int unsigned     sram_writes_seen  = 0;
  longint unsigned sram_write_edge   = 0;
  int              sram_write_line   = 0;
  bit              sram_logging      = 0;
  longint unsigned sram_write_log [$];

  bit              previous_phase    = 0;
  bit              phase_known       = 0;
  longint unsigned phase_free_after  = 0;
  int              phase_checks      = 0;
  bit [42:0]       previous_axi      = 0;
  int              reset_checks      = 0;
  bit              ready_rise_check  = 0;
  int              ready_rise_checks = 0;
  longint unsigned last_command_edge = 0;

  function automatic bit core_in_reset(longint unsigned sample);
    return !core_rst_n && sample >= core_assert_edge + CORE_LATENCY;
  endfunction

  function automatic bit ctl_in_reset(longint unsigned sample);
    return !ctl_rst_n && sample >= ctl_assert_edge + CTL_LATENCY;
  endfunction

  function automatic bit core_near_reset(longint unsigned sample);
    return !core_rst_n || sample <= core_release_edge + SETTLE;
  endfunction

  function automatic bit ctl_near_reset(longint unsigned sample);
    return !ctl_rst_n || sample <= ctl_release_edge + SETTLE;
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // Runs at each sample point. Every transfer seen here happens at the next
  // core_clk edge, numbered at = edge_count + 1.
  always @(negedge strobe) begin
    monitor_sample();
  end

  function automatic void monitor_sample();
    longint unsigned sample;
    longint unsigned at;
    bit              beat;
    bit              stall;
    bit              request;
    bit              read_done;
    bit [2:0]        commands;
    line_t           snapshot;
    bit [42:0]       axi_outputs;
    bit              both_low;

    sample      = edge_count;
    at          = edge_count + 1;
    axi_outputs = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bresp,
                   s_axil_rvalid, s_axil_rresp, s_axil_rdata};

    // SRAM writes of the edge just passed
    if (hbu_sram_pkg::write_count != sram_writes_seen) begin
      sram_writes_seen = hbu_sram_pkg::write_count;
      sram_write_edge  = sample;
      sram_write_line  = int'(hbu_sram_pkg::write_address);
      if (sram_logging) sram_write_log.push_back(sample);
    end

    if (!monitor_on) begin
      previous_axi   = axi_outputs;
      previous_phase = ctl_phase;
      return;
    end

    // Reset releases as the model sees them
    if (core_rst_n && core_was_low) begin
      model.core_reset();
      core_was_low   = 0;
      rb_outstanding = 0;
      rb_rise_check  = 0;
      rb_dropped     = 0;
      command_active = 0;
      ready_rise_check = 1;
      command_check  = 0;
      split_active   = 0;
    end
    if (core_recovering && core_rst_n && sample > core_release_edge + CORE_LATENCY && in_ready)
      core_recovering = 0;
    if (ctl_rst_n && ctl_was_low) begin
      model.ctl_reset();
      ctl_was_low = 0;
      aw_held     = 0;
      w_held      = 0;
      b_expected  = 0;
      r_expected  = 0;
    end

    // ctl_phase
    both_low = !core_rst_n && !ctl_rst_n;
    if (both_low) phase_free_after = sample + CTL_LATENCY + 2;
    if (both_low && sample >= core_assert_edge + CTL_LATENCY && sample >= ctl_assert_edge + CTL_LATENCY) begin
      if (!ctl_phase) error("ctl_phase low while both resets are in effect");
      phase_checks++;
    end else if (phase_known && sample > phase_free_after) begin
      if (ctl_phase == previous_phase)
        error($sformatf("ctl_phase %0d in two consecutive cycles", ctl_phase));
      phase_checks++;
    end else if (phase_known && !ctl_phase && !previous_phase) begin
      error("ctl_phase low in two consecutive cycles");
    end
    phase_known = 1;

    // AXI outputs move only on ctl_clk edges
    if (axi_outputs != previous_axi && !previous_phase && !core_near_reset(sample) && !ctl_near_reset(sample))
      error($sformatf("AXI outputs changed after a core_clk edge that is no ctl_clk edge: %h to %h",
                      previous_axi, axi_outputs));

    // Ready rules while in reset
    if (core_in_reset(sample)) begin
      if (in_ready) error("in_ready high while the core logic is in reset");
      if (rb_req_ready) error("rb_req_ready high while the core logic is in reset");
      if (rb_valid) error("rb_valid high while the core logic is in reset");
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        error($sformatf("AXI ready high while the core logic is in reset (aw %0d w %0d ar %0d)",
                        s_axil_awready, s_axil_wready, s_axil_arready));
      reset_checks++;
    end
    if (ctl_in_reset(sample)) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        error($sformatf("AXI ready high while the ctl logic is in reset (aw %0d w %0d ar %0d)",
                        s_axil_awready, s_axil_wready, s_axil_arready));
      if (s_axil_bvalid || s_axil_rvalid) error("AXI response valid while the ctl logic is in reset");
      reset_checks++;
    end

    // Ready rise after the clear that follows a core reset
    // A command written after the release runs before the readies rise, so
    // the edge is then not checked.
    if (!core_rst_n || last_command_edge > core_release_edge) ready_rise_check = 0;
    if (ready_rise_check && (in_ready || rb_req_ready)) begin
      if (!in_ready || !rb_req_ready)
        error($sformatf("in_ready %b and rb_req_ready %b apart after the clear that follows a core reset",
                        in_ready, rb_req_ready));
      if (sample < core_release_edge + READY_EDGE_FIRST || sample > core_release_edge + READY_EDGE_LAST)
        error($sformatf("in_ready rose at core_clk edge %0d after core_rst_n rose, expected edge %0d or %0d",
                        sample - core_release_edge, READY_EDGE_FIRST, READY_EDGE_LAST));
      ready_rise_check = 0;
      ready_rise_checks++;
    end

    // Command readiness
    if (command_check && sample == command_edge) begin
      if (in_ready) error("in_ready high in the cycle after the sample edge S of CLEAR or FLUSH");
      if (rb_req_ready) error("rb_req_ready high in the cycle after the sample edge S of CLEAR or FLUSH");
      command_check = 0;
    end
    if (command_active && sample > command_edge && (in_ready || rb_req_ready)) begin
      command_active    = 0;
      command_done_edge = sample;
    end

    // Readback response
    read_done = 0;
    if (rb_outstanding && sample >= rb_request_edge && rb_req_ready && !core_near_reset(sample))
      error("rb_req_ready high while a readback is outstanding");
    if (rb_valid && rb_dropped)
      error($sformatf("rb_valid high again with beat %0d after the core reset dropped the waiting beat", rb_beat));
    if (rb_valid) begin
      if (!rb_outstanding || sample < rb_request_edge) begin
        error("rb_valid high with no readback outstanding");
      end else begin
        if (rb_beat != 2'(rb_next_beat))
          error($sformatf("readback of line %0d: rb_beat %0d, expected %0d", rb_line, rb_beat, rb_next_beat));
        if (rb_data != rb_expected[256 * rb_next_beat +: 256])
          error($sformatf("readback of line %0d beat %0d: expected %h seen %h", rb_line, rb_next_beat,
                          rb_expected[256 * rb_next_beat +: 256], rb_data));
        if (rb_ready) begin
          beats_checked++;
          rb_next_beat++;
          if (rb_next_beat == 4) begin
            rb_outstanding = 0;
            rb_last_edge   = at;
            rb_rise_check  = 1;
            read_done      = 1;
            readbacks_checked++;
            if (rb_clear) read_clears++;
          end
        end
      end
    end else begin
      if (rb_data != 0) error($sformatf("rb_data %h while rb_valid is low", rb_data));
      if (rb_previous_open && !core_near_reset(sample)) error("rb_valid fell before its beat was taken");
      if (rb_previous_open && !core_rst_n) rb_dropped = 1;
    end
    rb_previous_open = rb_valid && !rb_ready;
    if (rb_rise_check && sample == rb_last_edge) begin
      if (!rb_req_ready && !command_active && !core_near_reset(sample) && !model.command_pending())
        error("rb_req_ready low in the cycle after the last beat of a readback was taken");
      rb_rise_check = 0;
    end
    if (rb_outstanding && sample > rb_request_edge + 4000)
      error($sformatf("readback of line %0d not answered in 4000 cycles", rb_line));

    // Ingress beat and stall
    beat  = in_valid != 0 && in_ready;
    stall = in_valid != 0 && !in_ready && !core_in_reset(sample);
    if (beat && core_in_reset(sample)) error("beat accepted while the core logic is in reset");
    in_taken = beat;
    if (beat) begin
      accepted_atomics += $countones(in_valid);
      accepted_beats++;
      last_beat_edge = at;
      // Split beats: up to three further beats may wait behind a split beat,
      // and the fourth is taken no earlier than one edge per part later.
      if (split_active) begin
        split_low++;
        if (split_low == 4) begin
          if (at - split_first < split_needed + 1)
            error($sformatf("beat split in %0d parts, but the fourth beat after it was taken %0d edges later",
                            split_needed + 1, at - split_first));
          split_active = 0;
          splits_checked++;
        end
      end
      if (split_parts(in_valid, in_bin, in_incr) > 1) begin
        split_needed = split_parts(in_valid, in_bin, in_incr) - 1;
        split_active = 1;
        split_first  = at;
        split_low    = 0;
      end
    end

    if (trace && (beat || in_valid != 0))
      $display("TRACE edge %0d in_valid %b in_ready %0d bins %h incr %h", at, in_valid, in_ready, in_bin, in_incr);

    // Readback request
    request = rb_req_valid && rb_req_ready;
    request_taken = request;
    if (request) begin
      if (core_in_reset(sample)) error("readback request accepted while the core logic is in reset");
      if (rb_outstanding) error("readback request accepted while another is outstanding");
    end

    // Model at this edge
    snapshot = model.edge_transfers(at, beat, in_valid, in_bin, in_incr, stall, !core_recovering, read_done,
                                    request, int'(rb_req_line), rb_req_clear, commands);
    if (trace && request) $display("TRACE edge %0d readback line %0d clear %0d", at, rb_req_line, rb_req_clear);
    if (request) begin
      rb_outstanding  = 1;
      rb_expected     = snapshot;
      rb_next_beat    = 0;
      rb_line         = int'(rb_req_line);
      rb_clear        = rb_req_clear;
      rb_request_edge = at;
    end
    if (commands != 0) begin
      commands_seen++;
      command_bits = commands;
      if (commands[CMD_CLEAR] || commands[CMD_FLUSH]) begin
        command_active = 1;
        command_check  = 1;
        command_edge   = at;
      end
    end

    axi_sample(sample, at);

    previous_axi   = axi_outputs;
    previous_phase = ctl_phase;
  endfunction

  // AXI4-Lite handshakes and response timing
  function automatic void axi_sample(longint unsigned sample, longint unsigned at);
    bit [2:0] started;
    if (!ctl_rst_n || ctl_was_low || sample <= ctl_assert_edge + CTL_LATENCY) return;

    // Response timing
    if (b_expected && sample >= b_due && !s_axil_bvalid)
      error($sformatf("bvalid low %0d cycles after the write handshake", sample - last_write_edge));
    if ((!b_expected || sample < b_due) && s_axil_bvalid) error("bvalid high with no write response due");
    if (r_expected && sample >= r_due && !s_axil_rvalid)
      error($sformatf("rvalid low %0d cycles after the read address handshake", sample - last_ar_edge));
    if ((!r_expected || sample < r_due) && s_axil_rvalid) error("rvalid high with no read response due");
    if (!ctl_phase) return;

    // Responses taken at this ctl_clk edge
    if (s_axil_rvalid && s_axil_rready && r_expected && sample >= r_due) begin
      if (s_axil_rresp != r_response)
        error($sformatf("read of %h: rresp %0d, expected %0d", r_address, s_axil_rresp, r_response));
      if (r_fixed && s_axil_rdata != r_value)
        error($sformatf("read of %h: expected %h seen %h", r_address, r_value, s_axil_rdata));
      if (s_axil_rresp != RESP_OKAY) axi_errors_seen++;
      r_expected = 0;
      axi_reads++;
    end
    if (s_axil_bvalid && s_axil_bready && b_expected && sample >= b_due) begin
      if (s_axil_bresp != b_response)
        error($sformatf("write to %h: bresp %0d, expected %0d", aw_address, s_axil_bresp, b_response));
      if (s_axil_bresp != RESP_OKAY) axi_errors_seen++;
      b_expected = 0;
      axi_writes++;
    end

    // Requests taken at this ctl_clk edge; a read sees writes of earlier edges
    if (s_axil_arvalid && s_axil_arready) begin
      if (r_expected) error("read address accepted while a read is open");
      r_expected   = 1;
      r_address    = s_axil_araddr;
      r_fixed      = model.read_is_fixed(s_axil_araddr);
      r_value      = model.fixed_value(s_axil_araddr);
      r_response   = model.mapped(s_axil_araddr) ? RESP_OKAY : RESP_SLVERR;
      r_due        = at + 2;
      last_ar_edge = at;
    end
    if (s_axil_awvalid && s_axil_awready) begin
      if (aw_held || b_expected) error("write address accepted while a write is open");
      aw_held      = 1;
      aw_address   = s_axil_awaddr;
      last_aw_edge = at;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      if (w_held || b_expected) error("write data accepted while a write is open");
      w_held      = 1;
      w_data      = s_axil_wdata;
      w_strobe    = s_axil_wstrb;
      last_w_edge = at;
    end
    if (aw_held && w_held) begin
      started = model.write_register(aw_address, w_data, w_strobe);
      if (started != 0) begin
        last_command_edge = at;
        command_scheduled = model.sample_edge_of(at);
        model.schedule_command(command_scheduled, started);
      end
      b_expected      = 1;
      b_response      = model.write_response(aw_address);
      b_due           = at + 2;
      last_write_edge = at;
      aw_held         = 0;
      w_held          = 0;
    end
  endfunction

  // ==========================================================================
  // Ingress driver
  // ==========================================================================
  function automatic int pick_line();
    if (traffic_lines.size() == 0) return int'(below(LINES));
    return traffic_lines[below(traffic_lines.size())];
  endfunction

  function automatic bit [7:0] image_pixel(longint unsigned index);
    int x;
    int y;
    bit [31:0] noise;
    x = int'(index % 256);
    y = int'((index / 256) % 192);
    noise = 32'(x * 7919 + y * 104729) ^ 32'h9E37_79B9;
    noise ^= noise >> 15;
    noise *= 32'h2C1B_3C6D;
    noise ^= noise >> 12;
    return 8'(((x * 5 + y * 3) / 4) + ((((x >> 5) ^ (y >> 4)) & 3) * 40) + (noise & 15));
  endfunction

  function automatic void image_beat();
    for (int lane = 0; lane < 4; lane++) begin
      in_bin[14 * lane +: 14] = 14'(image_base + image_pixel(image_index + lane));
      in_incr[8 * lane +: 8]  = 1;
    end
    in_valid = 4'hF;
  endfunction

  // Increments of 1 as in the image workload, or drawn from 0 to 255
  bit uniform_any_increment = 0;

  function automatic void uniform_beat();
    for (int lane = 0; lane < 4; lane++) begin
      in_bin[14 * lane +: 14] = 14'(below(BINS));
      in_incr[8 * lane +: 8]  = uniform_any_increment ? 8'(below(256)) : 8'd1;
    end
    in_valid = 4'hF;
  endfunction

  function automatic void random_beat();
    in_valid = 0;
    if (!chance(offer_percent)) return;
    for (int lane = 0; lane < 4; lane++) begin
      in_valid[lane] = chance(lane_percent);
      if (lane > 0 && chance(same_bin_percent))
        in_bin[14 * lane +: 14] = in_bin[14 * below(lane) +: 14];
      else
        in_bin[14 * lane +: 14] = 14'(pick_line() * COUNTERS + int'(below(COUNTERS)));
      in_incr[8 * lane +: 8] = 8'(below(max_increment + 1));
    end
  endfunction

  always @(posedge strobe) begin
    case (ingress_mode)
      INGRESS_IDLE: begin
        in_valid = 0;
      end
      INGRESS_IMAGE: begin
        if (in_taken) image_index += 4;
        image_beat();
      end
      INGRESS_UNIFORM: begin
        uniform_beat();
      end
      INGRESS_RANDOM: begin
        if (in_taken || in_valid == 0 || !chance(hold_percent)) random_beat();
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Readback driver
  // ==========================================================================
  always @(posedge strobe) begin
    if (!rb_ready_hold) rb_ready = chance(rb_ready_percent);
    if (readback_mode == READBACK_RANDOM) begin
      if (request_taken) rb_req_valid = 0;
      if (!rb_req_valid && chance(request_percent)) begin
        rb_req_valid = 1;
        rb_req_line  = 9'(pick_line());
        rb_req_clear = chance(clear_percent);
      end
    end
  end

  // ==========================================================================
  // Common tasks
  // ==========================================================================
  // Every task starts and ends at a drive point.
  task automatic cycles(int count);
    repeat (count) @(posedge strobe);
  endtask

  task automatic wait_in_ready(int limit, string what);
    int waited;
    waited = 0;
    while (waited < limit) begin
      @(negedge strobe);
      if (in_ready) break;
      waited++;
    end
    @(posedge strobe);
    if (waited >= limit) error($sformatf("in_ready still low %0d cycles after %s", limit, what));
  endtask

  task automatic wait_readback(string what);
    int waited;
    waited = 0;
    while ((rb_outstanding || rb_req_valid) && waited < 5000) begin
      @(posedge strobe);
      waited++;
    end
    if (waited >= 5000) error($sformatf("readback not finished %s", what));
  endtask

  task automatic read_back(int line, bit clear);
    int waited;
    wait_readback("before a new request");
    rb_req_valid = 1;
    rb_req_line  = 9'(line);
    rb_req_clear = clear;
    waited = 0;
    do begin
      @(posedge strobe);
      waited++;
    end while (!request_taken && waited < 5000);
    rb_req_valid = 0;
    if (!request_taken) error($sformatf("readback request of line %0d never accepted", line));
    wait_readback($sformatf("for line %0d", line));
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobes = 4'hF,
                           int address_delay = 0, int data_delay = 0);
    bit [1:0] response;
    bit       done;
    axil.write(address, data, strobes, address_delay, data_delay, response, done);
    if (!done && ctl_rst_n) error($sformatf("AXI write to %h not completed", address));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit       done;
    axil.read(address, 0, data, response, done);
    if (!done && ctl_rst_n) error($sformatf("AXI read of %h not completed", address));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value != expected) error($sformatf("%s: register %h expected %h seen %h", what, address, expected, value));
  endtask

  task automatic wait_idle(string where);
    bit [31:0] status;
    int polls;
    stop_traffic();
    wait_readback(where);
    polls = 0;
    do begin
      cycles(4);
      reg_read(REG_STATUS, status);
      polls++;
    end while (!status[STATUS_IDLE] && polls < 80);
    if (status != 32'h4) error($sformatf("STATUS %h %s, expected idle (4)", status, where));
  endtask

  task automatic check_events(string where);
    bit [31:0] value [EVENTS];
    for (int index = 0; index < EVENTS; index++) begin
      reg_read(event_address(index), value[index]);
      if (index != EVT_HITS && index != EVT_UPDATES && !model.event_matches(index, value[index]))
        error($sformatf("%s %s: expected %0d to %0d seen %0d", event_name(index), where,
                        model.event_low[index], model.event_high[index], value[index]));
    end
    if (model.hit_rule_valid && model.event_low[EVT_ATOMICS] == model.event_high[EVT_ATOMICS]) begin
      if (longint'(value[EVT_HITS]) + longint'(value[EVT_UPDATES]) < model.lines_per_beat)
        error($sformatf("EVT_HITS %0d plus EVT_UPDATES %0d under the %0d lines of the beats %s",
                        value[EVT_HITS], value[EVT_UPDATES], model.lines_per_beat, where));
      if (value[EVT_UPDATES] > value[EVT_ATOMICS])
        error($sformatf("EVT_UPDATES %0d over EVT_ATOMICS %0d %s", value[EVT_UPDATES], value[EVT_ATOMICS], where));
    end
  endtask

  task automatic preload(bit [31:0] value);
    wait_idle("before a preload");
    hbu_sram_pkg::preload_value = value;
    hbu_sram_pkg::preload_count++;
    model.preload(value);
    cycles(4);
  endtask

  task automatic start_unit();
    set_core_reset(1);
    set_ctl_reset(1);
    cycles(8);
    monitor_on = 1;
    cycles(12);
    set_core_reset(0);
    set_ctl_reset(0);
    wait_in_ready(200, "the first reset");
    cycles(2);
  endtask

  task automatic read_lines(int first, int count, bit clear);
    for (int line = first; line < first + count; line++) read_back(line, clear);
  endtask

  task automatic read_traffic_lines();
    for (int index = 0; index < traffic_lines.size(); index++) read_back(traffic_lines[index], 0);
  endtask

  function automatic void choose_lines(int count, int banks);
    int line;
    bit taken;
    traffic_lines.delete();
    while (traffic_lines.size() < count) begin
      line  = int'(below(LINES / NUM_BANKS)) * NUM_BANKS + int'(below(banks));
      taken = 0;
      foreach (traffic_lines[index]) if (traffic_lines[index] == line) taken = 1;
      if (!taken) traffic_lines.push_back(line);
    end
  endfunction

  // Offers one beat at this drive point and holds it until taken
  task automatic offer_beat(bit [3:0] valid, bit [55:0] addresses, bit [31:0] increments, output longint unsigned edge_taken);
    int waited;
    ingress_mode = INGRESS_MANUAL;
    in_valid     = valid;
    in_bin       = addresses;
    in_incr      = increments;
    waited       = 0;
    do begin
      @(posedge strobe);
      waited++;
    end while (!in_taken && waited < 2000);
    edge_taken = last_beat_edge;
    in_valid   = 0;
    if (!in_taken) error("beat never accepted");
  endtask

  function automatic bit [55:0] line_bins(int line, int offset0, int offset1, int offset2, int offset3);
    bit [55:0] addresses;
    addresses[13:0]  = 14'(line * COUNTERS + offset0);
    addresses[27:14] = 14'(line * COUNTERS + offset1);
    addresses[41:28] = 14'(line * COUNTERS + offset2);
    addresses[55:42] = 14'(line * COUNTERS + offset3);
    return addresses;
  endfunction

  function automatic bit [31:0] random_increments();
    return random_word();
  endfunction

  // Waits for the sample edge S of the command written last
  task automatic command(bit [2:0] bits, output longint unsigned sample_edge);
    longint unsigned previous_command;
    previous_command = command_scheduled;
    reg_write(REG_CONTROL, 32'(bits));
    if (command_scheduled == previous_command) error($sformatf("CONTROL write %0d scheduled no command", bits));
    sample_edge = command_scheduled;
  endtask

  task automatic wait_command_done(string what);
    int waited;
    waited = 0;
    while (command_active && waited < 3000) begin
      @(posedge strobe);
      waited++;
    end
    if (command_active) error($sformatf("%s: in_ready and rb_req_ready still low after 3000 cycles", what));
  endtask

  // ==========================================================================
  // Helpers of the tests
  // ==========================================================================
  bit axi_loop_run   = 0;
  bit axi_loop_clear = 0;
  bit write_busy     = 0;

  // Offers one readback request at this drive point and holds it until taken
  task automatic offer_request(int line, bit clear, output longint unsigned edge_taken);
    int waited;
    rb_req_valid = 1;
    rb_req_line  = 9'(line);
    rb_req_clear = clear;
    waited       = 0;
    do begin
      @(posedge strobe);
      waited++;
    end while (!request_taken && waited < 5000);
    rb_req_valid = 0;
    edge_taken   = rb_request_edge;
    if (!request_taken) error($sformatf("readback request of line %0d never accepted", line));
  endtask

  task automatic stop_traffic();
    ingress_mode  = INGRESS_IDLE;
    readback_mode = READBACK_MANUAL;
    cycles(1);
    while (rb_req_valid) begin
      if (request_taken) rb_req_valid = 0;
      else @(posedge strobe);
    end
  endtask

  task automatic random_traffic(int unsigned offer, int unsigned lanes, int unsigned requests);
    offer_percent    = offer;
    lane_percent     = lanes;
    request_percent  = requests;
    ingress_mode     = INGRESS_RANDOM;
    readback_mode    = requests > 0 ? READBACK_RANDOM : READBACK_MANUAL;
  endtask

  // Background register traffic that tolerates resets
  task automatic axi_write_loop();
    bit [1:0] response;
    bit       done;
    bit [31:0] data;
    while (axi_loop_run) begin
      if (axi_loop_clear && chance(4)) begin
        axil.write(REG_CONTROL, chance(50) ? 32'h1 : 32'h2, 4'hF, 0, 0, response, done);
      end else begin
        data = 32'(1 + below(16));
        axil.write(chance(80) ? REG_AGE_LIMIT : 12'(below(4096) & 12'hFFC), data, 4'(below(16)),
                   int'(below(3)), int'(below(3)), response, done);
      end
      cycles(int'(below(6)));
    end
  endtask

  task automatic axi_read_loop();
    bit [31:0] data;
    bit [1:0]  response;
    bit        done;
    bit [11:0] address;
    while (axi_loop_run) begin
      case (below(4))
        0:       address = REG_AGE_LIMIT;
        1:       address = REG_ID;
        2:       address = REG_CONFIG;
        default: address = 12'(below(4096));
      endcase
      axil.read(address, int'(below(3)), data, response, done);
      cycles(int'(below(6)));
    end
  endtask

  // An address outside the register map
  function automatic bit [11:0] unmapped_address();
    bit [11:0] address;
    do address = 12'(below(4096)); while (model.mapped(address));
    return address;
  endfunction

  // Holds one reset pattern for exactly length cycles from a random point
  // inside the current cycle
  task automatic pulse_resets(bit core, bit ctl, int length);
    real offset;
    offset = quarter_ns * real'(below(7)) / 4.0;
    #(offset);
    if (core) set_core_reset(1);
    if (ctl) set_ctl_reset(1);
    #(period_ns * length);
    if (core) set_core_reset(0);
    if (ctl) set_ctl_reset(0);
    @(posedge strobe);
  endtask

  // ==========================================================================
  // Latency from ingress to the counter write
  // ==========================================================================
  // One beat per bank on an idle unit, with AGE_LIMIT at its smallest value
  // so that the entry leaves the window as soon as it is folded. The write is
  // the first SRAM write after the beat, seen through the macro model.
  localparam int LATENCY_LIMIT = 13;

  task automatic measure_latency();
    longint unsigned beat_edge;
    longint unsigned latency;
    longint unsigned worst;
    longint unsigned best;
    int line;
    int waited;
    worst = 0;
    best  = '1;
    reg_write(REG_AGE_LIMIT, 1);
    ingress_mode = INGRESS_MANUAL;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      line = int'(below(LINES_PER_BANK)) * NUM_BANKS + bank;
      wait_idle("before a latency beat");
      offer_beat(4'(1 + below(15)), line_bins(line, 0, 9, 18, 27), {4{8'd1}}, beat_edge);
      waited = 0;
      while (sram_write_edge <= beat_edge && waited < 100) begin
        @(posedge strobe);
        waited++;
      end
      if (sram_write_edge <= beat_edge) begin
        error($sformatf("latency: no SRAM write within 100 cycles of the beat on line %0d", line));
        continue;
      end
      if (sram_write_line != line / NUM_BANKS)
        error($sformatf("latency: first SRAM write after the beat on line %0d went to bank line %0d, expected %0d",
                        line, sram_write_line, line / NUM_BANKS));
      latency = sram_write_edge - beat_edge;
      if (latency > worst) worst = latency;
      if (latency < best) best = latency;
    end
    reg_write(REG_AGE_LIMIT, 16);
    wait_idle("after the latency beats");
    $display("FIGURE bin_write_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      error($sformatf("latency from ingress to the counter write is %0d cycles, over %0d", worst, LATENCY_LIMIT));
    $display("CHECK latency: %0d to %0d cycles from the accepting edge to the SRAM write, one beat per bank, AGE_LIMIT 1",
             best, worst);
  endtask

  // Bank rate
  // Thirty-two distinct lines of one bank are offered back to back, so the
  // bank must keep up two updates in every four cycles once its queue has
  // filled (writes at 0, 1, 4, 5 and so on). A bank that waits for credits
  // writes more slowly. Every bank is tried, since each has its own credits.
  localparam int RATE_LINES = 32;

  task automatic measure_bank_rate();
    longint unsigned beat_edge;
    longint unsigned span;
    longint unsigned worst;
    bit [55:0] addresses;
    int first_row;
    int waited;
    worst = 0;
    reg_write(REG_AGE_LIMIT, 1);
    ingress_mode = INGRESS_MANUAL;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      first_row = int'(below(LINES_PER_BANK));
      wait_idle("before the bank rate beats");
      sram_write_log.delete();
      sram_logging = 1;
      for (int beat = 0; beat < RATE_LINES / 4; beat++) begin
        for (int lane = 0; lane < 4; lane++) begin
          int row;
          row = (first_row + 4 * beat + lane) % LINES_PER_BANK;
          addresses[14 * lane +: 14] = 14'((row * NUM_BANKS + bank) * COUNTERS + int'(below(COUNTERS)));
        end
        offer_beat(4'hF, addresses, random_increments(), beat_edge);
      end
      waited = 0;
      while (sram_write_log.size() < RATE_LINES && waited < 500) begin
        @(posedge strobe);
        waited++;
      end
      sram_logging = 0;
      if (sram_write_log.size() < RATE_LINES) begin
        error($sformatf("bank rate: %0d of %0d line writes seen in bank %0d", sram_write_log.size(), RATE_LINES, bank));
        continue;
      end
      span = sram_write_log[RATE_LINES - 1] - sram_write_log[0];
      if (span > worst) worst = span;
      if (span > 2 * (RATE_LINES - 1))
        error($sformatf("bank rate: %0d line writes in bank %0d took %0d cycles from the first, over %0d",
                        RATE_LINES, bank, span, 2 * (RATE_LINES - 1)));
      read_back(first_row * NUM_BANKS + bank, 0);
    end
    reg_write(REG_AGE_LIMIT, 16);
    wait_idle("after the bank rate beats");
    $display("CHECK bank rate: %0d distinct lines of each bank written in at most %0d cycles from the first write",
             RATE_LINES, worst);
  endtask

  // ==========================================================================
  // Image workload
  // ==========================================================================
  task automatic test_workload();
    localparam int HISTOGRAM = 37;
    longint unsigned first;
    longint unsigned figure;
    measure_latency();
    measure_bank_rate();
    image_base   = HISTOGRAM * 256;
    image_index  = 0;
    ingress_mode = INGRESS_IMAGE;
    cycles(300);
    first = accepted_atomics;
    cycles(10000);
    figure = (accepted_atomics - first) * 1000 / 10000;
    ingress_mode = INGRESS_IDLE;
    $display("FIGURE image_atomics_per_kcycle %0d", figure);
    if (figure < 4000) error($sformatf("image workload accepted %0d atomics per 1000 cycles, under 4000", figure));
    wait_idle("after the image workload");
    read_lines(HISTOGRAM * 8, 8, 0);
    check_events("after the image workload");
    $display("CHECK image workload: %0d atomics on bins %0d to %0d, %0d per 1000 cycles over 10000 cycles, 8 lines read back",
             accepted_atomics, image_base, image_base + 255, figure);
  endtask

  // ==========================================================================
  // Uniform workload
  // ==========================================================================
  // The rate is measured with increments of 1 and then with increments drawn
  // from 0 to 255, and the lower of the two is the reported figure.
  localparam int UNIFORM_WARM_UP = 500;
  localparam int UNIFORM_LENGTH  = 20000;

  task automatic uniform_rate(bit any_increment, output longint unsigned figure);
    longint unsigned first;
    uniform_any_increment = any_increment;
    ingress_mode          = INGRESS_UNIFORM;
    cycles(UNIFORM_WARM_UP);
    first = accepted_atomics;
    cycles(UNIFORM_LENGTH);
    figure = (accepted_atomics - first) * 1000 / UNIFORM_LENGTH;
  endtask

  task automatic test_uniform();
    longint unsigned unit_figure;
    longint unsigned any_figure;
    longint unsigned figure;
    uniform_rate(0, unit_figure);
    uniform_rate(1, any_figure);
    ingress_mode = INGRESS_IDLE;
    figure = (any_figure < unit_figure) ? any_figure : unit_figure;
    $display("FIGURE uniform_unit_increment_atomics_per_kcycle %0d", unit_figure);
    $display("FIGURE uniform_any_increment_atomics_per_kcycle %0d", any_figure);
    $display("FIGURE uniform_atomics_per_kcycle %0d", figure);

    // The sign-off's goal judges this figure, and the run raises no error on
    // it, because the bench is also the bank partition's and the gate-level
    // and mutant runs of both levels need every run to pass.
    wait_idle("after the uniform workload");
    for (int index = 0; index < 48; index++) read_back(int'(below(LINES)), index % 4 == 3);
    check_events("after the uniform workload");
    $display("CHECK uniform workload: %0d atomics over %0d bins, per 1000 cycles over %0d cycles %0d with increments of 1 and %0d with increments 0 to 255, 48 lines read back",
             accepted_atomics, BINS, UNIFORM_LENGTH, unit_figure, any_figure);
  endtask

  // ==========================================================================
  // Readback against traffic
  // ==========================================================================
  task automatic test_readback();
    int achieved [11];
    int line;
    int offset;
    int distance_seen;
    longint unsigned beat_edge;
    longint unsigned request_edge;
    foreach (achieved[index]) achieved[index] = 0;
    ingress_mode = INGRESS_MANUAL;

    // Request d cycles after a beat on its line, and beats after a request
    for (int clear = 0; clear < 2; clear++) begin
      for (int distance = -5; distance <= 5; distance++) begin
        line   = int'(below(LINES));
        offset = int'(below(COUNTERS));
        fork
          begin
            cycles(distance < 0 ? -distance : 0);
            offer_beat(4'hF, line_bins(line, offset, (offset + 9) % 32, (offset + 17) % 32, (offset + 30) % 32),
                       random_increments(), beat_edge);
          end
          begin
            cycles(distance > 0 ? distance : 0);
            offer_request(line, clear[0], request_edge);
          end
        join
        distance_seen = int'(request_edge) - int'(beat_edge);
        if (distance_seen == distance) achieved[distance + 5]++;
        wait_readback("of a directed request");
        offer_beat(4'b0101, line_bins(line, offset, offset, offset, offset), random_increments(), beat_edge);
        read_back(line, 0);
      end
    end
    foreach (achieved[index])
      if (achieved[index] != 2) error($sformatf("request %0d cycles after its beat reached only %0d of 2 times",
                                                index - 5, achieved[index]));
    $display("CHECK readback: requests 0 to 5 cycles after a beat on their line and beats 1 to 5 cycles after, with and without clear");

    // Readback right behind a beat, every line
    // The request reaches the bank one cycle behind the line's update, so a
    // missing line lock returns the count from before the beat.
    for (int distance = 0; distance < 2; distance++) begin
      int reached;
      reached = 0;
      for (line = 0; line < LINES; line++) begin
        offset = int'(below(COUNTERS));
        fork
          offer_beat(4'hF, line_bins(line, offset, (offset + 7) % 32, (offset + 13) % 32, (offset + 26) % 32),
                     {8'(1 + below(255)), 8'(1 + below(255)), 8'(1 + below(255)), 8'(1 + below(255))}, beat_edge);
          begin
            cycles(distance);
            offer_request(line, chance(50), request_edge);
          end
        join
        if (request_edge - beat_edge == longint'(distance)) reached++;
        wait_readback("of the line sweep");
      end
      if (reached != LINES)
        error($sformatf("line sweep: request %0d cycles after its beat reached on %0d of %0d lines",
                        distance, reached, LINES));
    end
    $display("CHECK readback: every line read 0 and 1 cycles after a beat on it");

    // Random traffic on six lines of three banks
    choose_lines(6, 3);
    rb_ready_percent = 70;
    clear_percent    = 50;
    same_bin_percent = 30;
    random_traffic(85, 70, 6);
    cycles(3000);
    stop_traffic();
    rb_ready_percent = 100;
    wait_idle("after random readbacks");
    read_traffic_lines();
    check_events("after random readbacks");
    $display("CHECK readback: 3000 cycles of random traffic and READ or READ_CLEAR on 6 lines, rb_ready 70%%");
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================
  task automatic test_commands();
    longint unsigned sample_edge;
    longint unsigned second_edge;
    longint unsigned request_edge;
    longint unsigned beat_edge;
    longint unsigned single;
    longint unsigned merged;
    longint unsigned previous_command;
    bit [31:0] status;
    bit [2:0] bits;
    bit merged_seen;
    int line;

    // CLEAR and FLUSH against traffic
    choose_lines(12, 8);
    rb_ready_percent = 80;
    clear_percent    = 30;
    for (int round = 0; round < 6; round++) begin
      bits = round % 2 == 0 ? 3'b001 : 3'b010;
      random_traffic(90, 75, 4);
      cycles(150 + int'(below(150)));
      command(bits, sample_edge);
      reg_read(REG_STATUS, status);
      if (bits[CMD_CLEAR] && (!status[STATUS_CLEAR_BUSY] || status[STATUS_IDLE]))
        error($sformatf("STATUS %h right after the write response of CLEAR", status));
      wait_command_done("CLEAR or FLUSH against traffic");
      reg_read(REG_STATUS, status);
      if (status[STATUS_CLEAR_BUSY] || status[STATUS_FLUSH_BUSY])
        error($sformatf("STATUS %h after in_ready rose again", status));
    end
    stop_traffic();
    wait_idle("after commands against traffic");
    read_traffic_lines();
    check_events("after commands against traffic");
    $display("CHECK commands: 3 CLEAR and 3 FLUSH against traffic on 12 lines with random readbacks, STATUS busy bits");

    // Merged CLEAR
    command(3'b001, sample_edge);
    wait_command_done("single CLEAR");
    single = command_done_edge - sample_edge;
    command(3'b001, sample_edge);
    command(3'b001, second_edge);
    merged_seen = command_active;
    wait_command_done("merged CLEAR");
    merged = command_done_edge - sample_edge;
    if (!merged_seen) error("second CLEAR reached its sample edge after the first had finished");
    if (merged > single + 16)
      error($sformatf("CLEAR written while CLEAR_BUSY kept the unit busy %0d cycles against %0d for one", merged, single));
    expect_register(REG_STATUS, 32'h4, "STATUS after a merged CLEAR");
    cycles(100);
    expect_register(REG_STATUS, 32'h4, "STATUS 100 cycles after a merged CLEAR");

    // Merged FLUSH behind heavy traffic
    ingress_mode = INGRESS_UNIFORM;
    cycles(300);
    command(3'b010, sample_edge);
    command(3'b010, second_edge);
    wait_command_done("merged FLUSH");
    reg_read(REG_STATUS, status);
    if (status[STATUS_FLUSH_BUSY]) error($sformatf("STATUS %h after a merged FLUSH", status));
    stop_traffic();
    wait_idle("after a merged FLUSH");
    for (int index = 0; index < 16; index++) read_back(int'(below(LINES)), 0);
    $display("CHECK commands: merged CLEAR busy %0d cycles against %0d for one, merged FLUSH behind uniform traffic",
             merged, single);

    // All three bits together on a quiet unit
    random_traffic(90, 75, 0);
    cycles(200);
    stop_traffic();
    wait_idle("before CONTROL 7");
    command(3'b111, sample_edge);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_CLEAR_BUSY]) error($sformatf("STATUS %h after CONTROL 7", status));
    wait_command_done("CONTROL 7");
    wait_idle("after CONTROL 7");
    check_events("after CONTROL 7");
    read_traffic_lines();
    random_traffic(90, 75, 0);
    cycles(100);
    stop_traffic();
    wait_idle("after traffic behind CONTROL 7");
    check_events("after traffic behind CONTROL 7");
    read_traffic_lines();
    $display("CHECK commands: EVENT_CLEAR, FLUSH and CLEAR together, event counters and counts after");

    // Readback outstanding at S
    random_traffic(90, 75, 0);
    cycles(200);
    stop_traffic();
    rb_ready_hold = 1;
    rb_ready      = 0;
    offer_request(traffic_lines[0], 0, request_edge);
    command(3'b001, sample_edge);
    if (!rb_outstanding) error("readback finished before the CLEAR sample edge with rb_ready low");
    cycles(30);
    rb_ready_hold = 0;
    wait_readback("outstanding at the CLEAR sample edge");
    wait_command_done("CLEAR behind a readback");
    read_back(traffic_lines[0], 0);
    $display("CHECK commands: readback outstanding at the CLEAR sample edge returns the counts before the clear");

    // Request offered in the cycle after S
    line = traffic_lines[1];
    traffic_lines.delete();
    traffic_lines.push_back(line);
    random_traffic(100, 100, 0);
    cycles(50);
    previous_command = command_scheduled;
    write_busy = 1;
    fork
      begin
        reg_write(REG_CONTROL, 32'h1);
        write_busy = 0;
      end
    join_none
    while (command_scheduled == previous_command) @(posedge strobe);
    sample_edge = command_scheduled;
    while (edge_count < sample_edge) @(posedge strobe);
    if (edge_count != sample_edge) error("request could not be offered in the cycle after S");
    offer_request(line, 1, request_edge);
    if (request_edge <= sample_edge + 1) error("readback request accepted right after the CLEAR sample edge");
    wait_readback("offered in the cycle after S");
    while (write_busy) @(posedge strobe);
    stop_traffic();
    wait_idle("after a request behind CLEAR");
    read_back(line, 0);
    $display("CHECK commands: READ_CLEAR offered in the cycle after S waits for the CLEAR, accepted %0d cycles after S",
             request_edge - sample_edge);

    // STATUS flags
    expect_register(REG_STATUS, 32'h4, "STATUS of an idle unit");
    offer_beat(4'hF, line_bins(line, 1, 2, 3, 4), random_increments(), beat_edge);
    reg_read(REG_STATUS, status);
    if (status[STATUS_IDLE]) error($sformatf("STATUS %h with an atomic in flight", status));
    wait_idle("after one beat");
    rb_ready_hold = 1;
    rb_ready      = 0;
    offer_request(line, 0, request_edge);
    while (!rb_valid) @(posedge strobe);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_READBACK_BUSY] || status[STATUS_IDLE])
      error($sformatf("STATUS %h with a readback outstanding", status));
    rb_ready_hold = 0;
    wait_idle("after a held readback");
    $display("CHECK commands: STATUS IDLE and READBACK_BUSY");
  endtask

  // ==========================================================================
  // Delta overflow and counter saturation
  // ==========================================================================
  task automatic test_overflow();
    longint unsigned beat_edge;
    bit [31:0] increments;
    bit [55:0] addresses;
    bit [3:0] valid;
    int line;
    int parts_seen [5];
    int parts;
    foreach (parts_seen[index]) parts_seen[index] = 0;
    ingress_mode = INGRESS_MANUAL;

    // Directed beats
    line = int'(below(LINES));
    offer_beat(4'hF, line_bins(line, 3, 3, 3, 3), {8'd255, 8'd255, 8'd255, 8'd255}, beat_edge);
    cycles(10);
    offer_beat(4'hF, line_bins(line, 5, 5, 6, 6), {8'd255, 8'd255, 8'd100, 8'd200}, beat_edge);
    cycles(10);
    offer_beat(4'hF, line_bins(line, 7, 7, 8, 8), {8'd1, 8'd127, 8'd127, 8'd128}, beat_edge);
    cycles(10);
    offer_beat(4'b1010, line_bins(line, 9, 9, 9, 9), {8'd100, 8'd0, 8'd200, 8'd0}, beat_edge);
    cycles(10);
    offer_beat(4'hF, line_bins(line, 10, 11, 10, 11), {8'd200, 8'd56, 8'd55, 8'd200}, beat_edge);
    cycles(10);
    read_back(line, 0);

    // Random beats on two addresses with large increments, back to back
    for (int index = 0; index < 200; index++) begin
      line  = int'(below(LINES));
      valid = 4'(below(15) + 1);
      for (int lane = 0; lane < 4; lane++) begin
        addresses[14 * lane +: 14]       = 14'(line * COUNTERS + int'(below(2)));
        increments[8 * lane +: 8]   = 8'(64 + below(192));
      end
      parts = split_parts(valid, addresses, increments);
      parts_seen[parts]++;
      offer_beat(valid, addresses, increments, beat_edge);
      if (chance(50)) cycles(parts + 5);
      if (index % 20 == 19) read_back(line, 0);
    end
    $display("CHECK overflow: split beats in 1 to 4 parts seen %0d, %0d, %0d, %0d times",
             parts_seen[1], parts_seen[2], parts_seen[3], parts_seen[4]);

    // Deltas that pass 255 and 192 across beats of one line
    line = int'(below(LINES));
    for (int index = 0; index < 60; index++)
      offer_beat(4'hF, line_bins(line, 0, 0, 31, 16), {8'd60, 8'd60, 8'd60, 8'd60 + 8'(index)}, beat_edge);
    read_back(line, 0);
    for (int index = 0; index < 40; index++)
      offer_beat(4'hF, line_bins(line, 1, 2, 3, 4), {8'd97, 8'd96, 8'd191, 8'd192}, beat_edge);
    read_back(line, 1);
    read_back(line, 0);
    $display("CHECK overflow: 8-bit deltas folded past 192 and 255 over 100 beats of one line");

    // 32-bit saturation from preloaded counters
    choose_lines(8, 8);
    max_increment    = 255;
    same_bin_percent = 40;
    preload(32'hFFFF_FF00);
    random_traffic(100, 100, 0);
    cycles(300);
    stop_traffic();
    wait_idle("after traffic on preloaded counters");
    read_traffic_lines();
    for (int index = 0; index < 8; index++) read_back(int'(below(LINES)), 0);
    preload(32'hFFFF_FFFF);
    ingress_mode = INGRESS_MANUAL;
    line = traffic_lines[0];
    offer_beat(4'hF, line_bins(line, 0, 1, 2, 3), {8'd1, 8'd2, 8'd0, 8'd255}, beat_edge);
    read_back(line, 1);
    offer_beat(4'hF, line_bins(line, 0, 0, 2, 3), {8'd1, 8'd2, 8'd0, 8'd255}, beat_edge);
    read_back(line, 0);
    preload(32'h7FFF_FFF0);
    random_traffic(100, 100, 0);
    cycles(100);
    stop_traffic();
    wait_idle("after traffic on counters near bit 31");
    read_traffic_lines();
    // Carry into the upper 24 bits on every bank and counter
    for (int round = 0; round < 2; round++) begin
      bit [7:0] least;
      least = round == 0 ? 8'h80 : 8'h40;
      preload(round == 0 ? 32'hFFFF_FF80 : 32'h1234_56C0);
      ingress_mode = INGRESS_MANUAL;
      traffic_lines.delete();
      for (int bank = 0; bank < NUM_BANKS; bank++) traffic_lines.push_back(int'(below(LINES_PER_BANK)) * NUM_BANKS + bank);
      foreach (traffic_lines[index]) begin
        for (int quarter = 0; quarter < COUNTERS / 4; quarter++) begin
          for (int lane = 0; lane < 4; lane++) increments[8 * lane +: 8] = least + 8'(below(256 - least));
          offer_beat(4'hF, line_bins(traffic_lines[index], 4 * quarter, 4 * quarter + 1, 4 * quarter + 2, 4 * quarter + 3),
                     increments, beat_edge);
        end
      end
      wait_idle("after carries on every counter");
      read_traffic_lines();
    end
    $display("CHECK overflow: carries into counters preloaded to FFFFFF80 and 123456C0 on all 32 counters of every bank");

    // Full exit buffer with large deltas
    // New lines in nearly every beat keep the exit buffer full, so entries
    // sent at an edge are refilled at the same edge. A transfer carries only
    // one or two deltas here, so the run is long enough for every entry to be
    // refilled with most bit patterns.
    preload(32'h0);
    choose_lines(LINES_PER_BANK, NUM_BANKS);
    same_bin_percent = 10;
    hold_percent     = 0;
    random_traffic(100, 100, 0);
    cycles(6000);
    stop_traffic();
    wait_idle("after the full exit buffer");
    read_traffic_lines();
    $display("CHECK overflow: 6000 cycles of large increments on %0d lines of every bank with the exit buffer full",
             LINES_PER_BANK);

    check_events("after the overflow test");
    $display("CHECK overflow: counters preloaded to FFFFFF00, FFFFFFFF and 7FFFFFF0 saturate and clear by READ_CLEAR");
  endtask

  // ==========================================================================
  // Back-pressure on every port
  // ==========================================================================
  task automatic test_backpressure();
    longint unsigned stalls_before;
    choose_lines(16, 8);
    hold_percent          = 30;
    same_bin_percent      = 25;
    rb_ready_percent      = 35;
    clear_percent         = 40;
    axil.bready_percent   = 30;
    axil.rready_percent   = 30;
    axi_loop_run          = 1;
    axi_loop_clear        = 1;
    random_traffic(85, 80, 5);
    fork
      axi_write_loop();
      axi_read_loop();
      begin
        cycles(4000);
        axi_loop_run = 0;
      end
    join
    stop_traffic();
    rb_ready_percent = 100;
    wait_idle("after back-pressure");
    read_traffic_lines();
    check_events("after back-pressure");
    $display("CHECK back-pressure: 4000 cycles, offers changed or dropped while in_ready low, rb_ready 35%%, bready and rready 30%%");
    $display("CHECK back-pressure: %0d AXI error responses among concurrent reads and writes", axi_errors_seen);
  endtask

  // ==========================================================================
  // AXI4-Lite slave and event counters
  // ==========================================================================
  task automatic test_axil();
    bit [31:0] value;
    bit [11:0] address;
    longint unsigned previous_command;
    longint unsigned sample_edge;
    longint unsigned beat_edge;
    bit [1:0] response;
    bit done;
    int same_edge;
    bit [11:0] fixed [12];

    // Every register after reset
    for (int word = 0; word < 14; word++) begin
      address = 12'(4 * word);
      reg_read(address, value);
      if (address == REG_STATUS && value != 32'h4) error($sformatf("STATUS %h after reset", value));
    end
    check_events("after reset");
    foreach (fixed[index]) begin
      case (index)
        0:  address = 12'h014;
        1:  address = 12'h018;
        2:  address = 12'h01C;
        3:  address = 12'h038;
        4:  address = 12'h03C;
        5:  address = 12'h100;
        6:  address = 12'h40C;
        7:  address = 12'h820;
        8:  address = 12'hFFC;
        default: address = unmapped_address();
      endcase
      fixed[index] = address;
      reg_read(address, value);
    end
    foreach (fixed[index]) reg_read(fixed[index] | 12'(below(4)), value);
    for (int word = 0; word < 14; word++) reg_read(12'(4 * word + 1 + below(3)), value);
    $display("CHECK axil: every register and 24 addresses outside the map read, low address bits ignored");

    // AGE_LIMIT values and strobes
    reg_write(REG_AGE_LIMIT, 0);
    expect_register(REG_AGE_LIMIT, 1, "AGE_LIMIT after writing 0");
    reg_write(REG_AGE_LIMIT, 17);
    expect_register(REG_AGE_LIMIT, 16, "AGE_LIMIT after writing 17");
    reg_write(REG_AGE_LIMIT, 5);
    expect_register(REG_AGE_LIMIT, 5, "AGE_LIMIT after writing 5");
    reg_write(REG_AGE_LIMIT, 31);
    expect_register(REG_AGE_LIMIT, 16, "AGE_LIMIT after writing 31");
    reg_write(REG_AGE_LIMIT, 9, 4'b1110);
    expect_register(REG_AGE_LIMIT, 16, "AGE_LIMIT after a write without byte 0");
    reg_write(REG_AGE_LIMIT, 9, 4'b0000);
    expect_register(REG_AGE_LIMIT, 16, "AGE_LIMIT after a write without strobes");
    reg_write(REG_AGE_LIMIT, 9, 4'b0001);
    expect_register(REG_AGE_LIMIT, 9, "AGE_LIMIT after a write of byte 0");
    reg_write(REG_AGE_LIMIT | 12'h003, 12);
    expect_register(REG_AGE_LIMIT, 12, "AGE_LIMIT written at byte address 0x00F");

    // Read-only and unmapped writes
    foreach (fixed[index]) reg_write(fixed[index], 32'h1F, 4'hF);
    for (int word = 0; word < 14; word++) begin
      address = 12'(4 * word);
      if (address != REG_CONTROL && address != REG_AGE_LIMIT) reg_write(address, random_word(), 4'(below(16)));
    end
    expect_register(REG_AGE_LIMIT, 12, "AGE_LIMIT after writes to other addresses");
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    check_events("after writes to read-only registers");

    // CONTROL writes that start no command
    previous_command = command_scheduled;
    reg_write(REG_CONTROL, 32'hFFFF_FFF8);
    reg_write(REG_CONTROL, 32'h7, 4'b1110);
    reg_write(REG_CONTROL, 32'h7, 4'b0000);
    if (command_scheduled != previous_command) error("a CONTROL write without command bits started a command");
    cycles(4);
    if (!in_ready) error("in_ready low after CONTROL writes without command bits");
    expect_register(REG_STATUS, 32'h4, "STATUS after CONTROL writes without command bits");
    $display("CHECK axil: AGE_LIMIT limits and byte strobes, writes to read-only and unmapped addresses, CONTROL without commands");

    // Address and data in either order
    reg_write(REG_AGE_LIMIT, 3, 4'hF, 0, 3);
    if (last_w_edge <= last_aw_edge) error("write data did not follow its address");
    expect_register(REG_AGE_LIMIT, 3, "AGE_LIMIT written address first");
    reg_write(REG_AGE_LIMIT, 4, 4'hF, 3, 0);
    if (last_aw_edge <= last_w_edge) error("write address did not follow its data");
    expect_register(REG_AGE_LIMIT, 4, "AGE_LIMIT written data first");
    reg_write(unmapped_address(), 4, 4'hF, 2, 0);
    reg_write(unmapped_address(), 4, 4'hF, 0, 2);

    // Read and write at the same edge
    same_edge = 0;
    for (int round = 0; round < 4; round++) begin
      axil.align();
      fork
        reg_write(REG_AGE_LIMIT, 32'(6 + round));
        reg_read(REG_AGE_LIMIT, value);
      join
      if (last_ar_edge == last_write_edge) same_edge++;
    end
    if (same_edge != 4) error($sformatf("read and write met at one edge only %0d of 4 times", same_edge));
    expect_register(REG_AGE_LIMIT, 9, "AGE_LIMIT after reads and writes at one edge");
    $display("CHECK axil: address before data, data before address, a read and a write at one edge return the old value");

    // Second transfers offered before the first response
    for (int round = 0; round < 4; round++) begin
      bit [11:0] addresses [2];
      bit [31:0] values [2];
      bit [1:0]  responses [2];
      int        count;
      axil.bready_percent = round < 2 ? 20 : 100;
      axil.rready_percent = round < 2 ? 20 : 100;
      addresses[0] = REG_AGE_LIMIT;
      addresses[1] = round[0] ? unmapped_address() : REG_AGE_LIMIT;
      values[0]    = 32'(2 + round);
      values[1]    = 32'(10 + round);
      fork
        begin
          axil.write_pair(addresses, values, responses, count);
          if (count != 2) error($sformatf("back-to-back writes: %0d of 2 answered", count));
        end
        begin
          bit [31:0] read_values [2];
          int        read_count;
          axil.read_pair(addresses, read_values, read_count);
          if (read_count != 2) error($sformatf("back-to-back reads: %0d of 2 answered", read_count));
        end
      join
    end
    axil.bready_percent = 100;
    axil.rready_percent = 100;
    $display("CHECK axil: second write and read offered before the first response, bready and rready 20%% and 100%%");

    // Second write while the first response is held
    for (int round = 0; round < 3; round++) begin
      bit [11:0] addresses [2];
      bit [31:0] values [2];
      bit [1:0]  responses [2];
      bit [1:0]  expected [2];
      int        count;
      int        early;
      addresses[0] = round == 2 ? unmapped_address() : REG_AGE_LIMIT;
      addresses[1] = round == 1 ? unmapped_address() : REG_AGE_LIMIT;
      values[0]    = 32'(3 + round);
      values[1]    = 32'(11 + round);
      foreach (addresses[index]) expected[index] = model.write_response(addresses[index]);
      axil.write_held(addresses, values, 16, responses, count, early);
      if (count != 2) error($sformatf("write behind a held response: %0d of 2 answered", count));
      if (early != 0)
        error($sformatf("second write taken %0d times while the first response waited for bready", early));
      foreach (responses[index])
        if (responses[index] != expected[index])
          error($sformatf("write %0d behind a held response: bresp %0d, expected %0d", index, responses[index],
                          expected[index]));
      expect_register(REG_AGE_LIMIT, round == 1 ? values[0] : values[1], "AGE_LIMIT after a held write response");
    end
    $display("CHECK axil: second write offered while bready is held low for 16 cycles, responses in order");

    // Random concurrent reads and writes
    axil.bready_percent = 50;
    axil.rready_percent = 50;
    axi_loop_run        = 1;
    axi_loop_clear      = 0;
    fork
      axi_write_loop();
      axi_read_loop();
      begin
        cycles(1500);
        axi_loop_run = 0;
      end
    join
    axil.bready_percent = 100;
    axil.rready_percent = 100;
    $display("CHECK axil: 1500 cycles of concurrent random reads and writes, bready and rready 50%%, %0d error responses",
             axi_errors_seen);

    // Event counters
    reg_write(REG_CONTROL, 32'h4);
    wait_idle("after EVENT_CLEAR");
    check_events("after EVENT_CLEAR");
    choose_lines(4, 4);
    ingress_mode = INGRESS_MANUAL;
    for (int index = 0; index < 30; index++) begin
      in_valid = 4'(below(16));
      for (int lane = 0; lane < 4; lane++) in_bin[14 * lane +: 14] = 14'(pick_line() * COUNTERS + int'(below(2)));
      in_incr = random_word();
      @(posedge strobe);
    end
    in_valid = 0;
    read_back(traffic_lines[0], 0);
    read_back(traffic_lines[1], 1);
    random_traffic(100, 100, 0);
    command(3'b010, sample_edge);
    cycles(40);
    stop_traffic();
    wait_idle("after counted traffic");
    check_events("after counted traffic");
    reg_write(REG_CONTROL, 32'h4);
    check_events("after a second EVENT_CLEAR");
    random_traffic(100, 60, 0);
    cycles(50);
    stop_traffic();
    wait_idle("after traffic behind EVENT_CLEAR");
    check_events("after traffic behind EVENT_CLEAR");
    read_traffic_lines();
    $display("CHECK axil: event counters after EVENT_CLEAR, split beats, stalls during FLUSH and readbacks");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Accesses offered in the first cycle after a reset; the ingress offers in
  // every cycle and the AXI channels named here are free of other traffic.
  task automatic first_cycle_accesses(int line, bit read, bit write, bit [31:0] age);
    longint unsigned edge_taken;
    bit [31:0] value;
    fork
      offer_request(line, 0, edge_taken);
      if (read) reg_read(REG_AGE_LIMIT, value);
      if (write) begin
        reg_write(REG_AGE_LIMIT, age);
        expect_register(REG_AGE_LIMIT, age, "AGE_LIMIT written in the first cycle after a reset");
      end
    join
    wait_readback("offered in the first cycle after a reset");
  endtask

  task automatic reset_in_traffic(bit core, bit ctl, int line, bit [31:0] age);
    axi_loop_run = 1;
    fork
      if (!ctl) axi_write_loop();
      if (ctl) axi_read_loop();
      if (ctl && core) axi_write_loop();
      begin
        cycles(50 + int'(below(350)));
        axi_loop_run  = 0;
        readback_mode = READBACK_MANUAL;
        pulse_resets(core, ctl, 16);
        rb_req_valid  = 0;
        offer_percent = 100;
        first_cycle_accesses(line, 1, ctl, age);
      end
    join
    wait_in_ready(150, "a reset in mid-traffic");
  endtask

  task automatic test_resets();
    int kinds [3];
    bit core;
    bit ctl;
    bit [31:0] value;

    // Core reset alone in mid-traffic
    choose_lines(8, 8);
    rb_ready_percent = 60;
    axi_loop_clear   = 0;
    random_traffic(100, 75, 5);
    reset_in_traffic(1, 0, traffic_lines[0], 0);
    stop_traffic();
    wait_idle("after a core reset");
    read_traffic_lines();
    $display("CHECK resets: core reset alone for 16 cycles in mid-traffic, AGE_LIMIT and AXI responses kept, accesses in the first cycle after it");

    // ctl reset alone in mid-traffic
    reg_write(REG_AGE_LIMIT, 7);
    random_traffic(100, 75, 5);
    reset_in_traffic(0, 1, traffic_lines[1], 13);
    if (last_aw_edge <= ctl_release_edge || last_aw_edge > ctl_release_edge + 11)
      error($sformatf("first write after a ctl reset taken %0d cycles after its release", last_aw_edge - ctl_release_edge));
    stop_traffic();
    wait_idle("after a ctl reset");
    read_traffic_lines();
    check_events("after a ctl reset");
    $display("CHECK resets: ctl reset alone for 16 cycles in mid-traffic, counts and events kept, AXI ready within 4 ctl_clk cycles");

    // Both resets from a random start state
    axi_loop_clear = 1;
    for (int round = 0; round < 3; round++) begin
      rb_ready_percent = 40;
      random_traffic(100, 75, 8);
      reset_in_traffic(1, 1, traffic_lines[2 + round], 32'(2 + round));
      rb_ready_percent = 100;
      stop_traffic();
      wait_idle("after both resets");
      read_traffic_lines();
      check_events("after both resets");
    end
    axi_loop_clear = 0;
    $display("CHECK resets: both resets together for 16 cycles from 3 random states, accesses in the first cycle after");

    // Each cycle of an AXI write
    foreach (kinds[index]) kinds[index] = 0;
    for (int kind = 0; kind < 3; kind++) begin
      core = kind != 1;
      ctl  = kind != 0;
      for (int offset = 0; offset < 6; offset++) begin
        value = 32'(1 + below(15));
        axil.align();
        fork
          reg_write(REG_AGE_LIMIT, value);
          begin
            cycles(2 + offset);
            pulse_resets(core, ctl, 16);
          end
        join
        wait_in_ready(150, "a reset during an AXI write");
        expect_register(REG_AGE_LIMIT, ctl ? 32'd16 : value, "AGE_LIMIT after a reset during its write");
        reg_write(REG_AGE_LIMIT, value + 1);
        expect_register(REG_AGE_LIMIT, value + 1, "AGE_LIMIT written after a reset");
        kinds[kind]++;
      end
    end
    $display("CHECK resets: core, ctl and both asserted in each of 6 cycles of an AXI write, %0d cases",
             kinds[0] + kinds[1] + kinds[2]);

    // Each cycle around a beat and a readback
    choose_lines(1, 8);
    for (int offset = 0; offset < 4; offset++) begin
      longint unsigned beat_edge;
      longint unsigned request_edge;
      ingress_mode = INGRESS_MANUAL;
      fork
        offer_beat(4'hF, line_bins(traffic_lines[0], 0, 1, 2, 3), random_increments(), beat_edge);
        begin
          cycles(1);
          offer_request(traffic_lines[0], offset[0], request_edge);
        end
        begin
          cycles(offset);
          pulse_resets(1, 0, 16);
        end
      join
      wait_in_ready(150, "a core reset around a beat");
      read_back(traffic_lines[0], 0);
    end
    wait_idle("after resets around beats");
    $display("CHECK resets: core reset in each of 4 cycles around a beat and a readback of its line");
  endtask

  // ==========================================================================
  // Core reset asserted under the control reset
  // ==========================================================================
  // The control reset is held while the core reset input falls in a cycle
  // with ctl_phase low, so that the phase is forced high from the next edge.
  // Image traffic keeps in_ready high up to the reset, and readbacks run
  // beside it. On RTL the bench with the bound checks holds phase_spine low
  // for one edge here, as when the assertion resolves differently in the two
  // phase registers.
  task automatic test_reset_race();
    int order;
    image_base = 256 * int'(below(BINS / 256));
    traffic_lines.delete();
    for (int index = 0; index < 8; index++) traffic_lines.push_back(image_base / COUNTERS + index);
    rb_ready_percent = 80;
    clear_percent    = 50;
    for (int round = 0; round < 6; round++) begin
      order            = round % 3;
      ingress_mode     = INGRESS_IMAGE;
      readback_mode    = READBACK_RANDOM;
      request_percent  = 6;
      cycles(60 + int'(below(60)));
      set_ctl_reset(1);
      cycles(2 + int'(below(6)));
      while (ctl_phase) @(posedge strobe);
      set_core_reset(1);
      cycles(16);
      readback_mode = READBACK_MANUAL;
      rb_req_valid  = 0;
      if (order != 2) set_core_reset(0);
      if (order != 1) set_ctl_reset(0);
      cycles(1 + int'(below(3)));
      if (order == 2) set_core_reset(0);
      if (order == 1) set_ctl_reset(0);
      wait_in_ready(150, "a core reset under the control reset");
      cycles(40);
      stop_traffic();
      wait_idle("after a core reset under the control reset");
      read_traffic_lines();
      check_events("after a core reset under the control reset");
    end
    rb_ready_percent = 100;
    $display("CHECK reset race: 6 core resets asserted in a low ctl_phase cycle under the control reset, image traffic and readbacks");
  endtask

  // ==========================================================================
  // Core reset registers parted by one load
  // ==========================================================================
  // An assertion of the core reset close to a ctl_clk edge can be caught by
  // some of its registers at that edge and by the rest one load later. Here
  // the core reset alone falls in a cycle that ends on a ctl_clk edge, beats
  // are offered in nearly every cycle, and a FLUSH write is offered from the
  // cycle after that edge. In the first four rounds a readback request is
  // offered beside it, and in the last four a readback beat waits with
  // rb_ready low. On RTL the bench with the bound checks holds a different
  // set of reset registers over the edge in each round.
  task automatic test_ready_race();
    longint unsigned request_edge;
    choose_lines(8, 8);
    for (int round = 0; round < 8; round++) begin
      random_traffic(100, 75, 0);
      cycles(40 + int'(below(80)));
      if (round >= 4) begin
        rb_ready_hold = 1;
        rb_ready      = 0;
        offer_request(traffic_lines[below(traffic_lines.size())], 0, request_edge);
        while (!rb_valid) @(posedge strobe);
      end
      while (!ctl_phase) @(posedge strobe);
      set_core_reset(1);
      fork
        reg_write(REG_CONTROL, 32'h2);
        begin
          @(posedge strobe);
          if (round < 4) begin
            rb_req_valid = 1;
            rb_req_line  = 9'(traffic_lines[below(traffic_lines.size())]);
            rb_req_clear = 0;
          end
          cycles(15);
          rb_req_valid = 0;
          set_core_reset(0);
        end
      join
      rb_ready_hold = 0;
      wait_in_ready(150, "a core reset with its registers parted");
      stop_traffic();
      wait_idle("after a core reset with its registers parted");
      read_traffic_lines();
      check_events("after a core reset with its registers parted");
    end
    $display("CHECK ready race: 8 core resets asserted in a high ctl_phase cycle, beats and a FLUSH write offered, then a readback request or a waiting beat");
  endtask

  // ==========================================================================
  // Port outputs at the edge where a reset takes effect
  // ==========================================================================
  // Each reset is asserted once in a cycle that ends on a ctl_clk edge and
  // once in a cycle that does not. The edge at which it takes effect is the
  // first ctl_clk edge after its input falls (interface specification,
  // section 6.1). Outputs must hold up to that edge and show the reset from
  // the cycle after it.
  function automatic longint unsigned effect_edge();
    return edge_count + (ctl_phase ? 1 : 2);
  endfunction

  // Beat 0 waits with rb_ready low when the core reset falls
  task automatic readback_across_core_reset(bit phase);
    longint unsigned request_edge;
    longint unsigned effect;
    int line;
    line          = int'(below(LINES));
    rb_ready_hold = 1;
    rb_ready      = 0;
    offer_request(line, 0, request_edge);
    while (!rb_valid) @(posedge strobe);
    cycles(2 + int'(below(3)));
    while (ctl_phase != phase) @(posedge strobe);
    effect = effect_edge();
    set_core_reset(1);
    for (int count = 0; count < 4; count++) begin
      @(negedge strobe);
      if (edge_count < effect) begin
        if (rb_valid !== 1'b1 || rb_beat !== 2'd0)
          error($sformatf("reset_outputs: rb_valid %b, rb_beat %0d in the cycle ending at edge %0d, before the core reset takes effect at edge %0d",
                          rb_valid, rb_beat, edge_count + 1, effect));
      end else begin
        if (rb_valid !== 1'b0 || rb_data !== '0)
          error($sformatf("reset_outputs: rb_valid %b, rb_beat %0d, rb_data %h in the cycle ending at edge %0d, after the core reset took effect at edge %0d",
                          rb_valid, rb_beat, rb_data, edge_count + 1, effect));
        if (in_ready !== 1'b0 || rb_req_ready !== 1'b0)
          error($sformatf("reset_outputs: in_ready %b, rb_req_ready %b in the cycle ending at edge %0d, after the core reset took effect at edge %0d",
                          in_ready, rb_req_ready, edge_count + 1, effect));
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
          error($sformatf("reset_outputs: AXI ready (aw %b w %b ar %b) in the cycle ending at edge %0d, after the core reset took effect at edge %0d",
                          s_axil_awready, s_axil_wready, s_axil_arready, edge_count + 1, effect));
      end
    end
    @(posedge strobe);
    cycles(12);
    set_core_reset(0);
    rb_ready_hold = 0;
    wait_in_ready(150, "a core reset with a readback beat waiting");
    read_back(line, 0);
    $display("CHECK reset outputs: readback beat 0 held, core reset asserted with ctl_phase %0d, rb_valid low from the cycle after edge %0d",
             phase, effect);
  endtask

  // Both AXI responses wait with bready and rready low when a reset falls
  task automatic responses_across_reset(bit core, bit phase);
    longint unsigned effect;
    bit [31:0] value;
    bit        taken;
    string     kind;
    string     outcome;
    kind  = "control";
    if (core) kind = "core";
    value = 32'(1 + below(15));
    axil.open_pair(REG_AGE_LIMIT, value, REG_ID, taken);
    if (!taken) error("reset_outputs: AGE_LIMIT write and ID read not taken");
    while (!(s_axil_bvalid && s_axil_rvalid)) @(posedge strobe);
    cycles(1 + int'(below(3)));
    while (ctl_phase != phase) @(posedge strobe);
    effect = effect_edge();
    if (core) set_core_reset(1);
    else set_ctl_reset(1);
    for (int count = 0; count < 4; count++) begin
      @(negedge strobe);
      if (core || edge_count < effect) begin
        if (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1)
          error($sformatf("reset_outputs: bvalid %b, rvalid %b in the cycle ending at edge %0d, %s reset taking effect at edge %0d",
                          s_axil_bvalid, s_axil_rvalid, edge_count + 1, kind, effect));
      end else begin
        if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
          error($sformatf("reset_outputs: bvalid %b, rvalid %b in the cycle ending at edge %0d, after the control reset took effect at edge %0d",
                          s_axil_bvalid, s_axil_rvalid, edge_count + 1, effect));
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
          error($sformatf("reset_outputs: AXI ready (aw %b w %b ar %b) in the cycle ending at edge %0d, after the control reset took effect at edge %0d",
                          s_axil_awready, s_axil_wready, s_axil_arready, edge_count + 1, effect));
      end
    end
    @(posedge strobe);
    cycles(12);
    if (core) set_core_reset(0);
    else set_ctl_reset(0);

    // A response kept through a core reset is still taken
    if (core) begin
      axil.align();
      axil.bready = 1;
      axil.rready = 1;
      axil.align();
      axil.bready = 0;
      axil.rready = 0;
    end
    wait_in_ready(150, "a reset with AXI responses waiting");
    expect_register(REG_AGE_LIMIT, core ? value : 32'd16, "AGE_LIMIT after a reset with its write response waiting");
    outcome = "kept";
    if (!core) outcome = $sformatf("low from the cycle after edge %0d", effect);
    $display("CHECK reset outputs: AXI write and read responses held, %s reset asserted with ctl_phase %0d, responses %s",
             kind, phase, outcome);
  endtask

  task automatic test_reset_outputs();
    for (int phase = 0; phase < 2; phase++) begin
      readback_across_core_reset(phase[0]);
      responses_across_reset(0, phase[0]);
      responses_across_reset(1, phase[0]);
    end
    wait_idle("after resets with outputs waiting");
  endtask

  // ==========================================================================
  // Readback registers parted by one load
  // ==========================================================================
  // Beat 0 of a line waits with rb_ready low when the core reset alone falls
  // in a cycle that ends on a ctl_clk edge. The line first takes a beat of
  // nonzero increments in beat 0's counters, so that a beat of zeros is
  // told from the line's data. On RTL the bench with the bound checks holds
  // a different set of the readback reset copy and response registers over
  // that edge in each round.
  task automatic test_readback_race();
    longint unsigned beat_edge;
    longint unsigned request_edge;
    int line;

    for (int round = 0; round < 8; round++) begin
      // Line data
      line = int'(below(LINES));
      offer_beat(4'hF, line_bins(line, below(8), below(8), below(8), below(8)),
                 {8'(1 + below(255)), 8'(1 + below(255)), 8'(1 + below(255)), 8'(1 + below(255))}, beat_edge);
      wait_idle("before a readback across a core reset");

      // Beat 0 waiting
      rb_ready_hold = 1;
      rb_ready      = 0;
      offer_request(line, 0, request_edge);
      while (!rb_valid) @(posedge strobe);
      cycles(1 + int'(below(3)));

      // Core reset from a ctl_clk cycle
      while (!ctl_phase) @(posedge strobe);
      set_core_reset(1);
      cycles(16);
      set_core_reset(0);
      rb_ready_hold = 0;
      rb_ready      = 1;

      // Unit after the reset
      wait_in_ready(150, "a core reset with readback registers parted");
      read_back(line, 0);
    end
    wait_idle("after readbacks across core resets");
    $display("CHECK readback race: 8 core resets asserted in a high ctl_phase cycle with beat 0 waiting, line read after each");
  endtask

  // ==========================================================================
  // Directed cases of the second review
  // ==========================================================================
  // ==========================================================================
  // Window exits on a quiet unit
  // ==========================================================================
  // Six lines fill the six entries, each takes 150 and then 30 on one
  // counter 13 cycles later, so each must leave exactly once (interface
  // specification, section 2.7).
  task automatic test_window();
    longint unsigned beat_edge;
    bit [31:0] updates_first;
    bit [31:0] updates_last;
    bit [55:0] addresses [2];
    int lines [6];
    reg_write(REG_AGE_LIMIT, 16);
    ingress_mode = INGRESS_MANUAL;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      for (int index = 0; index < 6; index++) lines[index] = int'(below(LINES / 6)) * 6 + index;
      addresses[0] = 0;
      addresses[1] = 0;
      for (int index = 0; index < 6; index++)
        addresses[index / 4][14 * (index % 4) +: 14] = 14'(lines[index] * COUNTERS + counter);
      reg_read(REG_EVT_UPDATES, updates_first);
      offer_beat(4'hF, addresses[0], {4{8'd150}}, beat_edge);
      offer_beat(4'h3, addresses[1], {4{8'd150}}, beat_edge);
      cycles(11);
      offer_beat(4'hF, addresses[0], {4{8'd30}}, beat_edge);
      offer_beat(4'h3, addresses[1], {4{8'd30}}, beat_edge);
      wait_idle("after six lines on one counter");
      reg_read(REG_EVT_UPDATES, updates_last);
      if (updates_last - updates_first != 6)
        error($sformatf("counter %0d: %0d UPDATE transfers for 6 lines", counter, updates_last - updates_first));
      for (int index = 0; index < 6; index++) read_back(lines[index], 1);
    end
    $display("CHECK window: six lines on each counter position leave once each");
  endtask

  // ==========================================================================
  // CLEAR and FLUSH against an update to an outer bank
  // ==========================================================================
  // Banks 0, 1, 6 and 7 take their transfers through one more spine register.
  // With AGE_LIMIT at 1 a lone beat leaves the window at once, and S is put
  // at every edge from the beat's to one past the latency limit, so it meets
  // the update in the dispatch lane, in the spine register and in the bank's
  // input register, whatever the pipeline lengths. CLEAR must clear the
  // beat and FLUSH must have written it by the edge at which in_ready rises
  // (interface specification, sections 4.3 and 4.4).
  localparam int OUTER_BANKS [4] = '{0, 1, 6, 7};

  task automatic outer_bank_commands();
    longint unsigned beat_edge;
    longint unsigned sample_edge;
    longint unsigned previous_command;
    int achieved [2][4][LATENCY_LIMIT + 2];
    int line;
    int bank;
    int first;
    int wait_slots;
    int beat_delay;
    bit flush;

    foreach (achieved[kind, index, distance]) achieved[kind][index][distance] = 0;
    reg_write(REG_AGE_LIMIT, 1);
    ingress_mode = INGRESS_MANUAL;
    for (int kind = 0; kind < 2; kind++) begin
      flush = kind == 1;
      for (int index = 0; index < 4; index++) begin
        bank = OUTER_BANKS[index];
        for (int distance = 0; distance <= LATENCY_LIMIT + 1; distance++) begin
          line       = int'(below(LINES_PER_BANK)) * NUM_BANKS + bank;
          first      = int'(below(8));
          wait_slots = distance > 5 ? (distance - 4) / 2 : 0;
          beat_delay = 5 + 2 * wait_slots - distance;
          previous_command = command_scheduled;
          axil.align();
          fork
            begin
              cycles(beat_delay);
              offer_beat(4'hF, line_bins(line, first, first + 8, first + 16, first + 24), random_increments(),
                         beat_edge);
            end
            begin
              cycles(2 * wait_slots);
              reg_write(REG_CONTROL, flush ? 32'h2 : 32'h1);
            end
          join
          sample_edge = command_scheduled;
          if (sample_edge != previous_command && sample_edge - beat_edge == longint'(distance))
            achieved[kind][index][distance]++;
          wait_command_done(flush ? "FLUSH behind an update to an outer bank" : "CLEAR behind an update to an outer bank");

          // A write later than the rise of in_ready shows up here as one
          // after command_done_edge, or as no write since the beat.
          if (flush) begin
            cycles(LATENCY_LIMIT + 2);
            if (sram_write_edge <= beat_edge || sram_write_line != line / NUM_BANKS)
              error($sformatf("FLUSH sampled %0d cycles after a beat on line %0d of bank %0d: no counter write of the line",
                              distance, line, bank));
            else if (sram_write_edge > command_done_edge)
              error($sformatf("FLUSH sampled %0d cycles after a beat on line %0d of bank %0d: counter written at edge %0d, in_ready rose at %0d",
                              distance, line, bank, sram_write_edge, command_done_edge));
          end
          read_back(line, 1);
        end
      end
    end
    reg_write(REG_AGE_LIMIT, 16);
    foreach (achieved[kind, index, distance])
      if (achieved[kind][index][distance] != 1)
        error($sformatf("%s of bank %0d: sample edge %0d cycles after the beat not reached",
                        kind ? "FLUSH" : "CLEAR", OUTER_BANKS[index], distance));
    wait_idle("after commands behind outer bank updates");
    $display("CHECK review: CLEAR and FLUSH sampled 0 to %0d cycles after a lone beat on banks 0, 1, 6 and 7, AGE_LIMIT 1",
             LATENCY_LIMIT + 1);
  endtask

  task automatic test_review();
    longint unsigned beat_edge;
    longint unsigned sample_edge;
    longint unsigned previous_command;
    int achieved [16];
    int line;
    int wait_slots;
    int beat_delay;
    bit [31:0] value;

    // CLEAR with an atomic waiting in the window
    foreach (achieved[index]) achieved[index] = 0;
    ingress_mode = INGRESS_MANUAL;
    for (int distance = 0; distance < 16; distance++) begin
      line       = int'(below(LINES));
      wait_slots = distance > 5 ? (distance - 4) / 2 : 0;
      beat_delay = 5 + 2 * wait_slots - distance;
      previous_command = command_scheduled;
      axil.align();
      fork
        begin
          cycles(beat_delay);
          offer_beat(4'hF, line_bins(line, 0, 5, 5, 31), random_increments(), beat_edge);
        end
        begin
          cycles(2 * wait_slots);
          reg_write(REG_CONTROL, 32'h1);
        end
      join
      sample_edge = command_scheduled;
      if (sample_edge != previous_command && sample_edge - beat_edge == longint'(distance)) achieved[distance]++;
      wait_command_done("CLEAR behind an atomic");
      offer_beat(4'b0011, line_bins(line, 5, 6, 0, 0), random_increments(), beat_edge);
      read_back(line, 0);
    end
    foreach (achieved[index])
      if (achieved[index] != 1) error($sformatf("CLEAR sample edge %0d cycles after the beat not reached", index));
    $display("CHECK review: CLEAR sampled 0 to 15 cycles after an atomic on the line clears it, later atomics count from zero");

    outer_bank_commands();

    // Both resets reset the AXI slave
    reg_write(REG_AGE_LIMIT, 3);
    axil.align();
    fork
      reg_write(REG_AGE_LIMIT, 9);
      begin
        cycles(3);
        pulse_resets(1, 1, 16);
      end
    join
    fork
      reg_read(REG_AGE_LIMIT, value);
      begin
        reg_write(REG_AGE_LIMIT, 6);
        expect_register(REG_AGE_LIMIT, 6, "AGE_LIMIT written in the first cycle after both resets");
      end
    join
    if (last_write_edge <= ctl_release_edge) error("write after both resets taken before their release");
    wait_in_ready(150, "both resets");
    $display("CHECK review: both resets together keep the AXI ready outputs low, no write lost after them");

    // AXI ready low while the core alone is in reset
    set_core_reset(1);
    cycles(4);
    fork
      reg_write(REG_AGE_LIMIT, 2);
      reg_read(REG_ID, value);
      begin
        cycles(12);
        set_core_reset(0);
      end
    join
    if (last_aw_edge <= core_release_edge || last_ar_edge <= core_release_edge)
      error("AXI transfer taken while the core logic was in reset");
    expect_register(REG_AGE_LIMIT, 2, "AGE_LIMIT written across a core reset");
    wait_in_ready(150, "a core reset with AXI offers");
    wait_idle("after the review cases");
    $display("CHECK review: AXI ready low while the core alone is in reset, transfers taken after its release");
  endtask

  // ==========================================================================
  // Event counts around EVENT_CLEAR
  // ==========================================================================
  // An EVENT_CLEAR sampled at edge S drops the events of every edge up to
  // and including S and counts those of later edges. Beats, stalls and the
  // last readback beat fall at S - 1, S and S + 1, and the model counts them.
  // Hits and updates fall in cycles that the ports do not show, so each round
  // keeps them after S: up to S a beat only opens an entry on an unused line,
  // no line takes a beat AGE_LIMIT or more cycles after its entry opened, and
  // at most six lines are used. Each entry then leaves after S as one update.
  // Increments of at most 2 over 12 beats keep every delta under 192.
  localparam int ROUND_LINES      = 6;
  localparam int ROUND_AGE        = 16;
  localparam int ROUND_LINE_BEATS = 12;

  int              round_lines [ROUND_LINES];
  bit              round_open  [ROUND_LINES];
  longint unsigned round_start [ROUND_LINES];
  int              round_beats [ROUND_LINES];
  int              round_entries;
  int              placed_events [3][3];
  string           placed_names [3] = '{"beat", "stall", "last readback beat"};

  function automatic bit round_usable(int index, longint unsigned target, bit after_sample);
    if (!round_open[index]) return 1;
    return after_sample && target - round_start[index] < ROUND_AGE && round_beats[index] < ROUND_LINE_BEATS;
  endfunction

  function automatic int round_free_lines();
    int count;
    count = 0;
    foreach (round_open[index]) if (!round_open[index]) count++;
    return count;
  endfunction

  // Beat for the target edge, on one unused line up to S
  function automatic void round_beat(longint unsigned target, bit after_sample);
    int usable [$];
    int index;
    in_valid = 0;
    foreach (round_lines[candidate])
      if (round_usable(candidate, target, after_sample)) usable.push_back(candidate);
    if (usable.size() == 0) return;
    index = usable[below(usable.size())];
    in_valid = 4'(1 + below(15));
    for (int lane = 0; lane < 4; lane++) begin
      if (after_sample) index = usable[below(usable.size())];
      in_bin[14 * lane +: 14] = 14'(round_lines[index] * COUNTERS + int'(below(COUNTERS)));
      in_incr[8 * lane +: 8]  = 8'(below(3));
    end
  endfunction

  // Window entries and hits of an accepted beat
  function automatic int round_accept(longint unsigned edge_taken, bit [3:0] valid, bit [55:0] addresses);
    bit        seen [ROUND_LINES];
    bit [13:0] bin;
    int        hits;
    hits = 0;
    foreach (seen[index]) seen[index] = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!valid[lane]) continue;
      bin = lane_bin(addresses, lane);
      foreach (round_lines[index]) begin
        if (seen[index] || int'(bin[13:5]) != round_lines[index]) continue;
        seen[index] = 1;
        if (round_open[index]) begin
          hits++;
          round_beats[index]++;
        end else begin
          round_open[index]  = 1;
          round_start[index] = edge_taken;
          round_beats[index] = 1;
          round_entries++;
        end
      end
    end
    return hits;
  endfunction

  task automatic expect_event_counts(string where, longint unsigned hits, longint unsigned updates);
    bit [31:0] value;
    longint unsigned expected;
    for (int index = 0; index < EVENTS; index++) begin
      reg_read(event_address(index), value);
      if (index == EVT_HITS) expected = hits;
      else if (index == EVT_UPDATES) expected = updates;
      else expected = model.event_low[index];
      if (index != EVT_HITS && index != EVT_UPDATES && model.event_high[index] != expected)
        error($sformatf("%s %s: model count not exact, %0d to %0d", event_name(index), where,
                        model.event_low[index], model.event_high[index]));
      if (value != 32'(expected))
        error($sformatf("%s %s: expected %0d seen %0d", event_name(index), where, expected, value));
    end
  endtask

  // One EVENT_CLEAR against traffic, with the last readback beat held for
  // S + read_offset
  task automatic event_clear_round(bit [2:0] bits, bit clear_first, int read_offset, int start_delay);
    longint unsigned sample_edge;
    longint unsigned clear_edge;
    longint unsigned target;
    longint unsigned last_scheduled;
    longint unsigned offer_edge;
    bit        sample_known;
    bit        clear_known;
    bit        writes_done;
    bit        offered;
    bit [3:0]  offer_valid;
    bit [55:0] offer_bins;
    int        read_line;
    int        hits;
    int        post_beats;
    int        post_wanted;
    int        cycle;
    int        commands_seen_here;
    string     where;

    wait_idle("before an EVENT_CLEAR round");
    choose_lines(ROUND_LINES, NUM_BANKS);
    foreach (round_lines[index]) begin
      round_lines[index] = traffic_lines[index];
      round_open[index]  = 0;
    end
    do read_line = int'(below(LINES)); while (read_line inside {traffic_lines});
    round_entries = 0;
    hits        = 0;
    post_beats  = 0;
    post_wanted = 6 + int'(below(6));
    case (read_offset)
      -1:      where = $sformatf("after EVENT_CLEAR (CONTROL %0d, last readback beat at S - 1)", bits);
      0:       where = $sformatf("after EVENT_CLEAR (CONTROL %0d, last readback beat at S)", bits);
      default: where = $sformatf("after EVENT_CLEAR (CONTROL %0d, last readback beat at S + %0d)", bits, read_offset);
    endcase
    if (clear_first) where = {where, " behind CLEAR"};

    // Readback up to its last beat
    ingress_mode  = INGRESS_MANUAL;
    rb_ready_hold = 1;
    rb_ready      = 1;
    rb_req_valid  = 1;
    rb_req_line   = 9'(read_line);
    rb_req_clear  = chance(50);
    cycle = 0;
    do begin
      @(posedge strobe);
      cycle++;
      if (request_taken) rb_req_valid = 0;
      rb_ready = rb_next_beat != 3;
    end while ((rb_req_valid || !(rb_next_beat == 3 && rb_valid)) && cycle < 2000);
    if (cycle >= 2000) error($sformatf("%s: readback of line %0d not at its last beat in 2000 cycles", where, read_line));

    // Commands and traffic
    last_scheduled     = command_scheduled;
    commands_seen_here = 0;
    sample_known       = 0;
    clear_known        = !clear_first;
    clear_edge         = 0;
    sample_edge        = 0;
    writes_done        = 0;
    offered            = 0;
    fork
      begin
        if (clear_first) reg_write(REG_CONTROL, 32'h1);
        reg_write(REG_CONTROL, 32'(bits));
        writes_done = 1;
      end
    join_none
    cycle = 0;
    forever begin
      @(posedge strobe);
      cycle++;
      target = edge_count + 1;

      // Sample edges as the monitor schedules them
      if (command_scheduled != last_scheduled) begin
        last_scheduled = command_scheduled;
        commands_seen_here++;
        if (clear_first && commands_seen_here == 1) begin
          clear_edge  = command_scheduled;
          clear_known = 1;
          if (round_entries != 0) error($sformatf("%s: %0d entries open at the CLEAR", where, round_entries));
        end else begin
          sample_edge  = command_scheduled;
          sample_known = 1;
          foreach (round_open[index])
            if (round_open[index] && round_start[index] + ROUND_AGE <= sample_edge)
              error($sformatf("%s: entry of line %0d opened %0d cycles before S", where, round_lines[index],
                              sample_edge - round_start[index]));
        end
      end

      // Outcome of the offer for the edge just passed
      if (offered) begin
        if (in_taken) begin
          int added;
          added = round_accept(offer_edge, offer_valid, offer_bins);
          if (sample_known && offer_edge > sample_edge) begin
            hits += added;
            post_beats++;
          end else if (added != 0) begin
            error($sformatf("%s: beat at edge %0d hit the window before S", where, offer_edge));
          end
        end
        if (sample_known && offer_edge + 1 >= sample_edge && offer_edge <= sample_edge + 1) begin
          if (in_taken) placed_events[0][offer_edge + 1 - sample_edge]++;
          else placed_events[1][offer_edge + 1 - sample_edge]++;
        end
      end

      // FLUSH and CLEAR at S close every entry after EVENT_CLEAR
      if (sample_known && target == sample_edge + 1 && (bits[CMD_FLUSH] || bits[CMD_CLEAR]))
        foreach (round_open[index]) round_open[index] = 0;

      // Last readback beat
      rb_ready = rb_next_beat != 3 || (sample_known && target >= sample_edge + longint'(read_offset));

      // Next offer
      offered = 0;
      in_valid = 0;
      if (clear_known && target > clear_edge && cycle > start_delay && post_beats < post_wanted) begin
        if (sample_known && target > sample_edge) round_beat(target, 1);
        else if (round_free_lines() > (sample_known ? 0 : 2)) round_beat(target, 0);
      end
      if (in_valid != 0) begin
        offered     = 1;
        offer_edge  = target;
        offer_valid = in_valid;
        offer_bins  = in_bin;
      end

      // A round also ends when every line has had its cycles after S
      if (sample_known && target > sample_edge + 2 && in_valid == 0) post_wanted = post_beats;
      if (post_beats >= post_wanted && writes_done && !rb_outstanding) break;
      if (cycle > 2000) begin
        error($sformatf("%s: round not finished in 2000 cycles", where));
        break;
      end
    end
    in_valid      = 0;
    rb_ready_hold = 0;
    rb_ready      = 1;
    if (rb_last_edge + 1 >= sample_edge && rb_last_edge <= sample_edge + 1)
      placed_events[2][rb_last_edge + 1 - sample_edge]++;

    // Every entry leaves after S, one update each
    wait_idle(where);
    expect_event_counts(where, hits, round_entries);
    if (trace)
      $display("TRACE EVENT_CLEAR round: S %0d, readback last beat %0d, %0d entries, %0d hits after S",
               sample_edge, rb_last_edge, round_entries, hits);
  endtask

  task automatic test_events();
    bit [2:0] kinds [4] = '{3'b100, 3'b100, 3'b110, 3'b101};
    reg_write(REG_AGE_LIMIT, ROUND_AGE);
    foreach (placed_events[kind, offset]) placed_events[kind][offset] = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int kind = 0; kind < 4; kind++)
        for (int offset = -1; offset <= 1; offset++)
          event_clear_round(kinds[kind], kind == 1, offset, int'(below(4)));
    foreach (placed_events[kind, offset])
      if (placed_events[kind][offset] == 0)
        error($sformatf("no %s placed at S + %0d", placed_names[kind], offset - 1));
    $display("CHECK events: EVENT_CLEAR alone, behind CLEAR, with FLUSH and with CLEAR, 24 rounds");
    $display("CHECK events: beats at S-1, S, S+1: %0d %0d %0d; stalls: %0d %0d %0d; last readback beats: %0d %0d %0d",
             placed_events[0][0], placed_events[0][1], placed_events[0][2],
             placed_events[1][0], placed_events[1][1], placed_events[1][2],
             placed_events[2][0], placed_events[2][1], placed_events[2][2]);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int seed;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) random_state = 32'h2545_F491;
    axil.seed(random_word());
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("errors=%d", error_limit));
    void'($value$plusargs("watchdog=%d", watchdog));
    trace = $test$plusargs("trace");
    start_unit();
    case (test_name)
      "workload":     test_workload();
      "uniform":      test_uniform();
      "readback":     test_readback();
      "commands":     test_commands();
      "overflow":     test_overflow();
      "backpressure": test_backpressure();
      "axil":         test_axil();
      "resets": begin
        test_resets();
        test_reset_outputs();
      end
      "reset_outputs": test_reset_outputs();
      "readback_race": test_readback_race();
      "events":       test_events();
      "reset_race": begin
        test_reset_race();
        test_ready_race();
      end
      "ready_race":   test_ready_race();
      "review": begin
        test_review();
        test_window();
      end
      default:        error($sformatf("unknown test %s", test_name));
    endcase
    cycles(4);
    $display("CHECK monitor: %0d beats, %0d readbacks (%0d with clear), %0d beats compared, %0d AXI writes, %0d AXI reads",
             accepted_beats, readbacks_checked, read_clears, beats_checked, axi_writes, axi_reads);
    $display("CHECK monitor: %0d ctl_phase cycles, %0d reset cycles, %0d split beats, %0d commands, %0d ready rises after a core reset",
             phase_checks, reset_checks, splits_checked, commands_seen, ready_rise_checks);
    verdict();
  end

endmodule
