// ============================================================================
// hbu_bank_queue.sv  Four-entry bank input queue
// ============================================================================

module hbu_bank_queue (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [1:0]    dsp_valid,
  input  logic [1:0]    dsp0_op,
  input  logic [5:0]    dsp0_line,
  input  logic [255:0]  dsp0_delta,
  input  logic [1:0]    dsp1_op,
  input  logic [5:0]    dsp1_line,
  input  logic [255:0]  dsp1_delta,
  input  logic [3:0]    issue_grant,
  input  logic [3:0]    retire,
  output logic [3:0]    entry_waiting,
  output logic [15:0]   entry_older,
  output logic [7:0]    entry_op,
  output logic [23:0]   entry_line,
  output logic [1023:0] entry_delta,
  output logic          queue_active,
  output logic          crd_return
);

  // Lane select
  logic         capture;
  logic [1:0]   lane_op;
  logic [5:0]   lane_line;
  logic [255:0] lane_delta;

  assign capture    = |dsp_valid;
  assign lane_op    = dsp_valid[0] ? dsp0_op    : dsp1_op;
  assign lane_line  = dsp_valid[0] ? dsp0_line  : dsp1_line;
  assign lane_delta = dsp_valid[0] ? dsp0_delta : dsp1_delta;

  // Lowest free slot
  logic [3:0] entry_valid;
  logic [3:0] entry_issued;
  logic [3:0] free_slot;
  logic [3:0] allocate;

  assign free_slot[0] = ~entry_valid[0];
  assign free_slot[1] = entry_valid[0] & ~entry_valid[1];
  assign free_slot[2] = &entry_valid[1:0] & ~entry_valid[2];
  assign free_slot[3] = &entry_valid[2:0] & ~entry_valid[3];
  assign allocate     = {4{capture}} & free_slot;

  // Entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid  <= '0;
      entry_issued <= '0;
    end else begin
      entry_valid  <= (entry_valid & ~retire) | allocate;
      entry_issued <= (entry_issued & ~retire) | issue_grant;
    end
  end

  assign entry_waiting = entry_valid & ~entry_issued;
  assign queue_active  = |entry_valid;

  // Entry payload
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         entry_clk;
    logic [1:0]   op;
    logic [5:0]   line;
    logic [255:0] delta;

    hbu_icg u_entry_gate (
      .clk     (clk),
      .en      (allocate[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      op    <= lane_op;
      line  <= lane_line;
      delta <= lane_delta;
    end

    assign entry_op[2*e +: 2]        = op;
    assign entry_line[6*e +: 6]      = line;
    assign entry_delta[256*e +: 256] = delta;
  end

  // Age matrix
  // Bit 4*o+e is set when entry o arrived before entry e.
  for (genvar o = 0; o < 4; o++) begin : g_age_row
    for (genvar e = 0; e < 4; e++) begin : g_age_column
      if (o == e) begin : g_self
        assign entry_older[4*o+e] = 1'b0;
      end else begin : g_pair
        logic older;

        always_ff @(posedge clk) begin
          if (allocate[e]) begin
            older <= 1'b1;
          end else if (allocate[o]) begin
            older <= 1'b0;
          end
        end

        assign entry_older[4*o+e] = older;
      end
    end
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (rst) begin
      crd_return <= 1'b0;
    end else begin
      crd_return <= |retire;
    end
  end

endmodule
