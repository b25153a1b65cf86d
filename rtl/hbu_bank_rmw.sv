// ============================================================================
// hbu_bank_rmw.sv  Read register, saturating adders, readback beats
// ============================================================================

module hbu_bank_rmw (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          read_load,
  input  logic [3:0]    rmw_slot,
  input  logic          rmw_update,
  input  logic          rmw_read,
  input  logic [1023:0] entry_delta,
  input  logic [1023:0] sram_rdata,
  output logic [1023:0] sram_wdata,
  output logic          beat_hold,
  output logic          rmw_active,
  output logic          rdb_valid,
  output logic [255:0]  rdb_data
);

  // Read register
  // One gate per macro, so each quarter sits beside its own macro.
  logic [1023:0] read_line;

  for (genvar k = 0; k < 4; k++) begin : g_read
    logic         read_clk;
    logic [255:0] quarter;

    hbu_icg u_read_gate (
      .clk     (clk),
      .en      (read_load),
      .test_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
      quarter <= sram_rdata[256*k +: 256];
    end

    assign read_line[256*k +: 256] = quarter;
  end

  // Delta select
  logic [255:0] delta;

  always_comb begin
    delta = '0;
    for (int e = 0; e < 4; e++) begin
      delta = delta | ({256{rmw_slot[e]}} & entry_delta[256*e +: 256]);
    end
  end

  // Counter order
  // Macro k holds counters k, k+4, ..., k+28, so each readback position
  // takes its four beats from one macro and its select stays in that
  // macro's channel.
  logic [1023:0] count_line;

  for (genvar c = 0; c < 32; c++) begin : g_order
    assign count_line[32*c +: 32] = read_line[256*(c%4) + 32*(c/4) +: 32];
  end

  // Saturating adders
  // The upper 24 bits are incremented in parallel with the low byte sum and
  // selected by its carry, which keeps the carry chain to eight bits.
  for (genvar c = 0; c < 32; c++) begin : g_counter
    logic [31:0] count;
    logic [8:0]  low_sum;
    logic [23:0] high_next;
    logic        high_full;
    logic [31:0] sum;

    assign count     = count_line[32*c +: 32];
    assign low_sum   = {1'b0, count[7:0]} + {1'b0, delta[8*c +: 8]};
    assign high_next = count[31:8] + 24'd1;
    assign high_full = &count[31:8];

    assign sum = !rmw_update ? '0
               : !low_sum[8] ? {count[31:8], low_sum[7:0]}
               : high_full   ? '1
               : {high_next, low_sum[7:0]};

    assign sram_wdata[256*(c%4) + 32*(c/4) +: 32] = sum;
  end

  // Beat sequence
  logic       beat_run;
  logic [1:0] beat_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_run   <= 1'b0;
      beat_index <= '0;
      rdb_valid  <= 1'b0;
    end else begin
      rdb_valid <= rmw_read | beat_run;
      if (rmw_read) begin
        beat_run   <= 1'b1;
        beat_index <= 2'd1;
      end else if (beat_run) begin
        beat_run   <= beat_index != 2'd3;
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  // Beats 2 and 3 still need the read register, so no read may reload it
  // in the cycle that sends beat 1.
  assign beat_hold  = beat_run & (beat_index == 2'd1);
  assign rmw_active = beat_run | rdb_valid;

  // Beat register
  logic         beat_clk;
  logic         beat_load;
  logic [255:0] beat_next;

  assign beat_load = (rmw_read | beat_run) & ~rst;
  assign beat_next = beat_load ? count_line[256*beat_index +: 256] : '0;

  hbu_icg u_beat_gate (
    .clk     (clk),
    .en      (rmw_read | beat_run | rdb_valid | rst),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    rdb_data <= beat_next;
  end

endmodule
