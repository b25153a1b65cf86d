// ============================================================================
// hbu_bank_issue.sv  Line lock, issue select and port schedule
// ============================================================================

module hbu_bank_issue (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  entry_waiting,
  input  logic [15:0] entry_older,
  input  logic [7:0]  entry_op,
  input  logic [23:0] entry_line,
  input  logic        beat_hold,
  input  logic        clear_busy,
  input  logic        clear_write,
  input  logic [5:0]  clear_line,
  output logic [3:0]  issue_grant,
  output logic [3:0]  retire,
  output logic        read_load,
  output logic [3:0]  rmw_slot,
  output logic        rmw_update,
  output logic        rmw_read,
  output logic        pipe_active,
  output logic        sram_ce,
  output logic        sram_we,
  output logic [5:0]  sram_addr
);

  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_READ   = 2'd1;

  // Lock lookup
  logic [63:0] line_lock;
  logic [3:0]  locked;

  for (genvar e = 0; e < 4; e++) begin : g_lookup
    assign locked[e] = line_lock[entry_line[6*e +: 6]];
  end

  // Oldest ready entry
  // Entries of one line share their lock bit, so the oldest of them is ready
  // whenever a younger one is, and oldest-first selection keeps them in order.
  logic [3:0] ready;
  logic [3:0] pick;
  logic [5:0] pick_line;
  logic [1:0] pick_op;

  assign ready = entry_waiting & ~locked;

  always_comb begin
    pick = ready;
    for (int e = 0; e < 4; e++) begin
      for (int o = 0; o < 4; o++) begin
        if (ready[o] && entry_older[4*o+e]) begin
          pick[e] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    pick_line = '0;
    pick_op   = '0;
    for (int e = 0; e < 4; e++) begin
      pick_line = pick_line | ({6{pick[e]}} & entry_line[6*e +: 6]);
      pick_op   = pick_op   | ({2{pick[e]}} & entry_op[2*e +: 2]);
    end
  end

  // Port schedule
  // The port is closed while the previous issue's write is due, behind a
  // read that still needs the read register for its beats, and during a clear.
  logic       stage1_valid;
  logic [3:0] stage1_slot;
  logic [1:0] stage1_op;
  logic [5:0] stage1_line;
  logic       stage2_valid;
  logic [3:0] stage2_slot;
  logic [1:0] stage2_op;
  logic [5:0] stage2_line;
  logic       issue_open;
  logic       issue;
  logic       rmw_write;

  assign issue_open  = ~rst & ~clear_busy & ~stage2_valid & ~beat_hold
                     & ~(stage1_valid & (stage1_op != OP_UPDATE));
  assign issue       = issue_open & |ready;
  assign issue_grant = {4{issue_open}} & pick;

  // Read and write stages
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_slot <= issue_grant;
    stage1_op   <= pick_op;
    stage1_line <= pick_line;
    stage2_slot <= stage1_slot;
    stage2_op   <= stage1_op;
    stage2_line <= stage1_line;
  end

  assign retire      = {4{stage2_valid}} & stage2_slot;
  assign read_load   = stage1_valid;
  assign rmw_slot    = stage2_slot;
  assign rmw_update  = stage2_valid & (stage2_op == OP_UPDATE);
  assign rmw_read    = stage2_valid & (stage2_op != OP_UPDATE);
  assign rmw_write   = stage2_valid & (stage2_op != OP_READ);
  assign pipe_active = stage1_valid | stage2_valid;

  // Line lock
  // A line is locked from its read edge until its write edge, so the next
  // read of the line comes three edges after the previous one.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (rst) begin
        line_lock[i] <= 1'b0;
      end else if (issue && pick_line == 6'(i)) begin
        line_lock[i] <= 1'b1;
      end else if (stage2_valid && stage2_line == 6'(i)) begin
        line_lock[i] <= 1'b0;
      end
    end
  end

  // SRAM port
  assign sram_we = rmw_write | clear_write;
  assign sram_ce = sram_we | issue;

  always_comb begin
    if (rmw_write) begin
      sram_addr = stage2_line;
    end else if (clear_write) begin
      sram_addr = clear_line;
    end else begin
      sram_addr = pick_line;
    end
  end

endmodule
