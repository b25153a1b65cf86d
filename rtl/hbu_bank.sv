// ============================================================================
// hbu_bank.sv  Bank partition with four SRAM macros
// ============================================================================

module hbu_bank (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [1:0]   dsp_valid,
  input  logic [1:0]   dsp0_op,
  input  logic [5:0]   dsp0_line,
  input  logic [255:0] dsp0_delta,
  input  logic [1:0]   dsp1_op,
  input  logic [5:0]   dsp1_line,
  input  logic [255:0] dsp1_delta,
  output logic         crd_return,
  output logic         rdb_valid,
  output logic [255:0] rdb_data,
  input  logic         clr_start,
  output logic         clr_busy,
  output logic         bank_idle,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Reset capture
  logic rst;

  always_ff @(posedge core_clk) begin
    rst <= ~core_rst_n;
  end

  // Input queue
  logic [3:0]    issue_grant;
  logic [3:0]    retire;
  logic [3:0]    entry_waiting;
  logic [15:0]   entry_older;
  logic [7:0]    entry_op;
  logic [23:0]   entry_line;
  logic [1023:0] entry_delta;
  logic          queue_active;

  hbu_bank_queue u_queue (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .dsp_valid     (dsp_valid),
    .dsp0_op       (dsp0_op),
    .dsp0_line     (dsp0_line),
    .dsp0_delta    (dsp0_delta),
    .dsp1_op       (dsp1_op),
    .dsp1_line     (dsp1_line),
    .dsp1_delta    (dsp1_delta),
    .issue_grant   (issue_grant),
    .retire        (retire),
    .entry_waiting (entry_waiting),
    .entry_older   (entry_older),
    .entry_op      (entry_op),
    .entry_line    (entry_line),
    .entry_delta   (entry_delta),
    .queue_active  (queue_active),
    .crd_return    (crd_return)
  );

  // Issue and port schedule
  logic          beat_hold;
  logic          clear_write;
  logic [5:0]    clear_line;
  logic          read_load;
  logic [3:0]    rmw_slot;
  logic          rmw_update;
  logic          rmw_read;
  logic          pipe_active;
  logic          sram_ce;
  logic          sram_we;
  logic [5:0]    sram_addr;

  hbu_bank_issue u_issue (
    .clk           (core_clk),
    .rst           (rst),
    .entry_waiting (entry_waiting),
    .entry_older   (entry_older),
    .entry_op      (entry_op),
    .entry_line    (entry_line),
    .beat_hold     (beat_hold),
    .clear_busy    (clr_busy),
    .clear_write   (clear_write),
    .clear_line    (clear_line),
    .issue_grant   (issue_grant),
    .retire        (retire),
    .read_load     (read_load),
    .rmw_slot      (rmw_slot),
    .rmw_update    (rmw_update),
    .rmw_read      (rmw_read),
    .pipe_active   (pipe_active),
    .sram_ce       (sram_ce),
    .sram_we       (sram_we),
    .sram_addr     (sram_addr)
  );

  // Read-modify-write
  logic [1023:0] sram_rdata;
  logic [1023:0] sram_wdata;
  logic          rmw_active;

  hbu_bank_rmw u_rmw (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .read_load   (read_load),
    .rmw_slot    (rmw_slot),
    .rmw_update  (rmw_update),
    .rmw_read    (rmw_read),
    .entry_delta (entry_delta),
    .sram_rdata  (sram_rdata),
    .sram_wdata  (sram_wdata),
    .beat_hold   (beat_hold),
    .rmw_active  (rmw_active),
    .rdb_valid   (rdb_valid),
    .rdb_data    (rdb_data)
  );

  // Clear sequencer
  logic clear_busy_next;

  hbu_bank_clear u_clear (
    .clk         (core_clk),
    .rst         (rst),
    .core_rst_n  (core_rst_n),
    .clr_start   (clr_start),
    .pipe_active (pipe_active),
    .clr_busy    (clr_busy),
    .busy_next   (clear_busy_next),
    .clear_write (clear_write),
    .clear_line  (clear_line)
  );

  // Counter array
  // Macro k holds counters k, k+4, ..., k+28 of every line.
  for (genvar k = 0; k < 4; k++) begin : g_macro
    hbu_sram_64x256 u_sram (
      .clk   (core_clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata[256*k +: 256]),
      .rdata (sram_rdata[256*k +: 256])
    );
  end

  // Idle flag
  // An entry stays queued until its write edge, so queue_active also covers
  // the read and write stages.
  always_ff @(posedge core_clk) begin
    bank_idle <= ~(|dsp_valid | clear_busy_next | queue_active | rmw_active);
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
