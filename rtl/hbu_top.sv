// ============================================================================
// hbu_top.sv  Histogram atomic unit top level
// ============================================================================

module hbu_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  output logic         ctl_phase,

  input  logic [3:0]   in_valid,
  input  logic [55:0]  in_bin,
  input  logic [31:0]  in_incr,
  output logic         in_ready,

  input  logic         rb_req_valid,
  input  logic [8:0]   rb_req_line,
  input  logic         rb_req_clear,
  output logic         rb_req_ready,
  output logic         rb_valid,
  output logic [255:0] rb_data,
  output logic [1:0]   rb_beat,
  input  logic         rb_ready,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  localparam int NUM_BANKS = 8;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // The core reset is held in one register per load group, and core_rst
  // itself serves the ingress and the AXI ready gating.
  logic                 ctl_clk;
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

  hbu_clkrst #(.NUM_BANKS(NUM_BANKS)) u_clkrst (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ctl_rst_n  (ctl_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .ctl_clk    (ctl_clk),
    .ctl_phase  (ctl_phase),
    .core_rst     (core_rst),
    .port_rst     (port_rst),
    .window_rst   (window_rst),
    .dispatch_rst (dispatch_rst),
    .slice_rst    (slice_rst),
    .readback_rst (readback_rst),
    .events_rst   (events_rst),
    .outer_rst    (outer_rst),
    .ctl_rst      (ctl_rst),
    .bank_rst_n (bank_rst_n)
  );

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic        cmd_clear_ctl;
  logic        cmd_flush_ctl;
  logic        cmd_evclr_ctl;
  logic [4:0]  age_limit;
  logic        clear_busy;
  logic        flush_busy;
  logic        status_idle;
  logic        rb_busy;
  logic        rb_outstanding;
  logic [31:0] count_atomics;
  logic [31:0] count_beats;
  logic [31:0] count_stalls;
  logic [31:0] count_hits;
  logic [31:0] count_updates;
  logic [31:0] count_reads;

  hbu_csr #(.NUM_BANKS(NUM_BANKS)) u_csr (
    .clk            (ctl_clk),
    .rst            (ctl_rst),
    .core_rst       (core_rst),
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
    .cmd_clear_ctl  (cmd_clear_ctl),
    .cmd_flush_ctl  (cmd_flush_ctl),
    .cmd_evclr_ctl  (cmd_evclr_ctl),
    .age_limit      (age_limit),
    .clear_busy     (clear_busy),
    .flush_busy     (flush_busy),
    .idle           (status_idle),
    .rb_busy        (rb_outstanding),
    .count_atomics  (count_atomics),
    .count_beats    (count_beats),
    .count_stalls   (count_stalls),
    .count_hits     (count_hits),
    .count_updates  (count_updates),
    .count_reads    (count_reads)
  );

  // ==========================================================================
  // Ingress, sort and window
  // ==========================================================================

  logic          rb_accept;
  logic          evt_clear;
  logic          flush_all;
  logic          clr_start;
  logic          drained;
  logic          banks_clr_busy;
  logic          stall;
  logic          ingress_empty;
  logic [2:0]    evt_atomics;
  logic          evt_beat;
  logic          evt_stall;

  logic          ing_valid;
  logic [3:0]    ing_lane_valid;
  logic [55:0]   ing_bin;
  logic [31:0]   ing_incr;
  logic          ing_mark;
  logic [8:0]    ing_mark_line;
  logic          ing_mark_clear;

  logic          srt_valid;
  logic [3:0]    srt_lane_valid;
  logic [55:0]   srt_bin;
  logic [31:0]   srt_incr;
  logic          srt_mark;
  logic [8:0]    srt_mark_line;
  logic          srt_mark_clear;

  logic [3:0]    exit_valid;
  logic [7:0]    exit_op;
  logic [35:0]   exit_line;
  logic [1023:0] exit_delta;
  logic          exit_push;
  logic [3:0]    buf_free;
  logic          window_empty;
  logic [2:0]    evt_hits;

  hbu_ingress u_ingress (
    .clk            (core_clk),
    .rst            (core_rst),
    .port_rst       (port_rst),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_bin         (in_bin),
    .in_incr        (in_incr),
    .in_ready       (in_ready),
    .rb_req_valid   (rb_req_valid),
    .rb_req_line    (rb_req_line),
    .rb_req_clear   (rb_req_clear),
    .rb_req_ready   (rb_req_ready),
    .rb_accept      (rb_accept),
    .rb_busy        (rb_busy),
    .ctl_phase_q    (ctl_phase),
    .cmd_clear_ctl  (cmd_clear_ctl),
    .cmd_flush_ctl  (cmd_flush_ctl),
    .cmd_evclr_ctl  (cmd_evclr_ctl),
    .clear_busy     (clear_busy),
    .flush_busy     (flush_busy),
    .evt_clear      (evt_clear),
    .flush_all      (flush_all),
    .clr_start      (clr_start),
    .drained        (drained),
    .banks_clr_busy (banks_clr_busy),
    .stall          (stall),
    .ing_valid      (ing_valid),
    .ing_lane_valid (ing_lane_valid),
    .ing_bin        (ing_bin),
    .ing_incr       (ing_incr),
    .ing_mark       (ing_mark),
    .ing_mark_line  (ing_mark_line),
    .ing_mark_clear (ing_mark_clear),
    .ingress_empty  (ingress_empty),
    .evt_atomics    (evt_atomics),
    .evt_beat       (evt_beat),
    .evt_stall      (evt_stall)
  );

  hbu_sort4 u_sort4 (
    .clk            (core_clk),
    .stall          (stall),
    .ing_valid      (ing_valid),
    .ing_lane_valid (ing_lane_valid),
    .ing_bin        (ing_bin),
    .ing_incr       (ing_incr),
    .ing_mark       (ing_mark),
    .ing_mark_line  (ing_mark_line),
    .ing_mark_clear (ing_mark_clear),
    .srt_valid      (srt_valid),
    .srt_lane_valid (srt_lane_valid),
    .srt_bin        (srt_bin),
    .srt_incr       (srt_incr),
    .srt_mark       (srt_mark),
    .srt_mark_line  (srt_mark_line),
    .srt_mark_clear (srt_mark_clear)
  );

  hbu_window u_window (
    .clk            (core_clk),
    .rst            (window_rst),
    .scan_en        (scan_en),
    .age_limit      (age_limit),
    .flush_all      (flush_all),
    .srt_valid      (srt_valid),
    .srt_lane_valid (srt_lane_valid),
    .srt_bin        (srt_bin),
    .srt_incr       (srt_incr),
    .srt_mark       (srt_mark),
    .srt_mark_line  (srt_mark_line),
    .srt_mark_clear (srt_mark_clear),
    .buf_free       (buf_free),
    .stall          (stall),
    .exit_valid     (exit_valid),
    .exit_op        (exit_op),
    .exit_line      (exit_line),
    .exit_delta     (exit_delta),
    .exit_push      (exit_push),
    .window_empty   (window_empty),
    .evt_hits       (evt_hits)
  );

  // ==========================================================================
  // Dispatch and readback
  // ==========================================================================

  logic [2*NUM_BANKS-1:0]   dsp_valid;
  logic [1:0]               dsp0_op;
  logic [5:0]               dsp0_line;
  logic [255:0]             dsp0_delta;
  logic [1:0]               dsp1_op;
  logic [5:0]               dsp1_line;
  logic [255:0]             dsp1_delta;
  logic [NUM_BANKS-1:0]     crd_return;
  logic                     dispatch_empty;
  logic [1:0]               evt_updates;
  logic [NUM_BANKS-1:0]     rdb_valid;
  logic [256*NUM_BANKS-1:0] rdb_data;
  logic                     evt_read;

  hbu_dispatch #(.NUM_BANKS(NUM_BANKS)) u_dispatch (
    .clk            (core_clk),
    .rst            (dispatch_rst),
    .slice_rst      (slice_rst),
    .scan_en        (scan_en),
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

  hbu_readback #(.NUM_BANKS(NUM_BANKS)) u_readback (
    .clk            (core_clk),
    .rst            (readback_rst),
    .scan_en        (scan_en),
    .rb_accept      (rb_accept),
    .rb_busy        (rb_busy),
    .rb_outstanding (rb_outstanding),
    .rdb_valid      (rdb_valid),
    .rdb_data       (rdb_data),
    .rb_valid       (rb_valid),
    .rb_data        (rb_data),
    .rb_beat        (rb_beat),
    .rb_ready       (rb_ready),
    .evt_read       (evt_read)
  );

  // ==========================================================================
  // Event counters
  // ==========================================================================

  hbu_events u_events (
    .clk           (core_clk),
    .rst           (events_rst),
    .evt_clear     (evt_clear),
    .evt_atomics   (evt_atomics),
    .evt_beat      (evt_beat),
    .evt_stall     (evt_stall),
    .evt_hits      (evt_hits),
    .evt_updates   (evt_updates),
    .evt_read      (evt_read),
    .count_atomics (count_atomics),
    .count_beats   (count_beats),
    .count_stalls  (count_stalls),
    .count_hits    (count_hits),
    .count_updates (count_updates),
    .count_reads   (count_reads)
  );

  // ==========================================================================
  // Unit status
  // ==========================================================================

  logic [NUM_BANKS-1:0] clr_busy;
  logic [NUM_BANKS-1:0] clr_busy_q;
  logic [NUM_BANKS-1:0] bank_idle;
  logic [NUM_BANKS-1:0] bank_idle_q;
  logic                 drained_next;

  // Each bank's idle and clear-busy flags are registered beside its pins.
  // A bank's idle flag then reaches the drained register two cycles late,
  // so the drain rests on the credits at home while a transfer is in a bank.
  always_ff @(posedge core_clk) begin
    clr_busy_q  <= clr_busy;
    bank_idle_q <= bank_idle;
  end

  // The west and east halves are kept apart, so that each half's gate sits
  // on its own side of the column.
  (* keep *) logic clr_busy_west;
  (* keep *) logic clr_busy_east;
  (* keep *) logic idle_west;
  (* keep *) logic idle_east;

  assign clr_busy_west = |clr_busy_q[NUM_BANKS/2-1:0];
  assign clr_busy_east = |clr_busy_q[NUM_BANKS-1:NUM_BANKS/2];
  assign idle_west     = &bank_idle_q[NUM_BANKS/2-1:0];
  assign idle_east     = &bank_idle_q[NUM_BANKS-1:NUM_BANKS/2];

  // The other terms are one cycle late. Each stays low until its work has
  // passed on to a stage whose own term is low.
  assign drained_next = ingress_empty & window_empty & dispatch_empty & idle_west & idle_east & ~rb_busy;

  always_ff @(posedge core_clk) begin
    drained        <= drained_next;
    banks_clr_busy <= clr_busy_west | clr_busy_east;
  end

  assign status_idle = drained & ~clear_busy & ~flush_busy;

  // ==========================================================================
  // Spine registers of the outer pairs
  // ==========================================================================

  // The outer pairs take the lanes one edge later. A transfer held here has
  // no status flag of its own: its credit is out until the bank returns it,
  // and that alone keeps dispatch_empty low. Each lane register is clocked
  // only for a transfer to one of its pair's banks, and a bank reads the
  // lanes only under a valid flag.
  logic [3:0]   outer_valid [2];
  logic [1:0]   outer_dsp0_op    [2];
  logic [5:0]   outer_dsp0_line  [2];
  logic [255:0] outer_dsp0_delta [2];
  logic [1:0]   outer_dsp1_op    [2];
  logic [5:0]   outer_dsp1_line  [2];
  logic [255:0] outer_dsp1_delta [2];

  for (genvar side = 0; side < 2; side++) begin : g_outer
    localparam int PAIR = side ? NUM_BANKS / 2 - 1 : 0;

    logic [3:0] pair_valid;
    logic       lane0_load;
    logic       lane1_load;
    logic       lane0_clk;
    logic       lane1_clk;

    assign pair_valid = dsp_valid[4*PAIR +: 4];
    assign lane0_load = pair_valid[0] | pair_valid[2];
    assign lane1_load = pair_valid[1] | pair_valid[3];

    always_ff @(posedge core_clk) begin
      if (outer_rst[side]) begin
        outer_valid[side] <= '0;
      end else begin
        outer_valid[side] <= pair_valid;
      end
    end

    hbu_icg u_lane0_gate (
      .clk     (core_clk),
      .en      (lane0_load),
      .test_en (scan_en),
      .gclk    (lane0_clk)
    );

    hbu_icg u_lane1_gate (
      .clk     (core_clk),
      .en      (lane1_load),
      .test_en (scan_en),
      .gclk    (lane1_clk)
    );

    logic [1:0]   lane0_op;
    logic [5:0]   lane0_line;
    logic [255:0] lane0_delta;
    logic [1:0]   lane1_op;
    logic [5:0]   lane1_line;
    logic [255:0] lane1_delta;

    always_ff @(posedge lane0_clk) begin
      {lane0_op, lane0_line, lane0_delta} <= {dsp0_op, dsp0_line, dsp0_delta};
    end

    always_ff @(posedge lane1_clk) begin
      {lane1_op, lane1_line, lane1_delta} <= {dsp1_op, dsp1_line, dsp1_delta};
    end

    assign outer_dsp0_op[side]    = lane0_op;
    assign outer_dsp0_line[side]  = lane0_line;
    assign outer_dsp0_delta[side] = lane0_delta;
    assign outer_dsp1_op[side]    = lane1_op;
    assign outer_dsp1_line[side]  = lane1_line;
    assign outer_dsp1_delta[side] = lane1_delta;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  hbu_bank u_bank0 (
    .core_clk   (core_clk),
    .core_rst_n (bank_rst_n[0]),
    .dsp_valid  (outer_valid[0][1:0]),
    .dsp0_op    (outer_dsp0_op[0]),
    .dsp0_line  (outer_dsp0_line[0]),
    .dsp0_delta (outer_dsp0_delta[0]),
    .dsp1_op    (outer_dsp1_op[0]),
    .dsp1_line  (outer_dsp1_line[0]),
    .dsp1_delta (outer_dsp1_delta[0]),
    .crd_return (crd_return[0]),
    .rdb_valid  (rdb_valid[0]),
    .rdb_data   (rdb_data[255:0]),
    .clr_start  (clr_start),
    .clr_busy   (clr_busy[0]),
    .bank_idle  (bank_idle[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  hbu_bank u_bank1 (
    .core_clk   (core_clk),
    .core_rst_n (bank_rst_n[1]),
    .dsp_valid  (outer_valid[0][3:2]),
    .dsp0_op    (outer_dsp0_op[0]),
    .dsp0_line  (outer_dsp0_line[0]),
    .dsp0_delta (outer_dsp0_delta[0]),
    .dsp1_op    (outer_dsp1_op[0]),
    .dsp1_line  (outer_dsp1_line[0]),
    .dsp1_delta (outer_dsp1_delta[0]),
    .crd_return (crd_return[1]),
    .rdb_valid  (rdb_valid[1]),
    .rdb_data   (rdb_data[511:256]),
    .clr_start  (clr_start),
    .clr_busy   (clr_busy[1]),
    .bank_idle  (bank_idle[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  hbu_bank u_bank2 (
    .core_clk   (core_clk),
    .core_rst_n (bank_rst_n[2]),
    .dsp_valid  (dsp_valid[5:4]),
    .dsp0_op    (dsp0_op),
    .dsp0_line  (dsp0_line),
    .dsp0_delta (dsp0_delta),
    .dsp1_op    (dsp1_op),
    .dsp1_line  (dsp1_line),
    .dsp1_delta (dsp1_delta),
    .crd_return (crd_return[2]),
    .rdb_valid  (rdb_valid[2]),
    .rdb_data   (rdb_data[767:512]),
    .clr_start  (clr_start),
    .clr_busy   (clr_busy[2]),
    .bank_idle  (bank_idle[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  hbu_bank u_bank3 (
    .core_clk   (core_clk),
    .core_rst_n (bank_rst_n[3]),
    .dsp_valid  (dsp_valid[7:6]),
    .dsp0_op    (dsp0_op),
    .dsp0_line  (dsp0_line),
    .dsp0_delta (dsp0_delta),
    .dsp1_op    (dsp1_op),
    .dsp1_line  (dsp1_line),
    .dsp1_delta (dsp1_delta),
    .crd_return (crd_return[3]),
    .rdb_valid  (rdb_valid[3]),
    .rdb_data   (rdb_data[1023:768]),
    .clr_start  (clr_start),
    .clr_busy   (clr_busy[3]),
    .bank_idle  (bank_idle[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  hbu_bank u_bank4 (
    .core_clk   (core_clk),
    .core_rst_n (bank_rst_n[4]),
    .dsp_valid  (dsp_valid[9:8]),
    .dsp0_op    (dsp0_op),
    .dsp0_line  (dsp0_line),
    .dsp0_delta (dsp0_delta),
    .dsp1_op    (dsp1_op),
    .dsp1_line  (dsp1_line),
    .dsp1_delta (dsp1_delta),
    .crd_return (crd_return[4]),
    .rdb_valid  (rdb_valid[4]),
    .rdb_data   (rdb_data[1279:1024]),
    .clr_start  (clr_start),
    .clr_busy   (clr_busy[4]),
    .bank_idle  (bank_idle[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  hbu_bank u_bank5 (
    .core_clk   (core_clk),
    .core_rst_n (bank_rst_n[5]),
    .dsp_valid  (dsp_valid[11:10]),
    .dsp0_op    (dsp0_op),
    .dsp0_line  (dsp0_line),
    .dsp0_delta (dsp0_delta),
    .dsp1_op    (dsp1_op),
    .dsp1_line  (dsp1_line),
    .dsp1_delta (dsp1_delta),
    .crd_return (crd_return[5]),
    .rdb_valid  (rdb_valid[5]),
    .rdb_data   (rdb_data[1535:1280]),
    .clr_start  (clr_start),
    .clr_busy   (clr_busy[5]),
    .bank_idle  (bank_idle[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  hbu_bank u_bank6 (
    .core_clk   (core_clk),
    .core_rst_n (bank_rst_n[6]),
    .dsp_valid  (outer_valid[1][1:0]),
    .dsp0_op    (outer_dsp0_op[1]),
    .dsp0_line  (outer_dsp0_line[1]),
    .dsp0_delta (outer_dsp0_delta[1]),
    .dsp1_op    (outer_dsp1_op[1]),
    .dsp1_line  (outer_dsp1_line[1]),
    .dsp1_delta (outer_dsp1_delta[1]),
    .crd_return (crd_return[6]),
    .rdb_valid  (rdb_valid[6]),
    .rdb_data   (rdb_data[1791:1536]),
    .clr_start  (clr_start),
    .clr_busy   (clr_busy[6]),
    .bank_idle  (bank_idle[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  hbu_bank u_bank7 (
    .core_clk   (core_clk),
    .core_rst_n (bank_rst_n[7]),
    .dsp_valid  (outer_valid[1][3:2]),
    .dsp0_op    (outer_dsp0_op[1]),
    .dsp0_line  (outer_dsp0_line[1]),
    .dsp0_delta (outer_dsp0_delta[1]),
    .dsp1_op    (outer_dsp1_op[1]),
    .dsp1_line  (outer_dsp1_line[1]),
    .dsp1_delta (outer_dsp1_delta[1]),
    .crd_return (crd_return[7]),
    .rdb_valid  (rdb_valid[7]),
    .rdb_data   (rdb_data[2047:1792]),
    .clr_start  (clr_start),
    .clr_busy   (clr_busy[7]),
    .bank_idle  (bank_idle[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[35:32]),
    .scan_out   (scan_out[35:32])
  );

  // Top chains are stitched after synthesis
  assign scan_out[3:0] = '0;

  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[3:0];

endmodule
