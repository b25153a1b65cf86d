// ============================================================================
// hbu_bank_clear.sv  Array clear sequencer
// ============================================================================

module hbu_bank_clear (
  input  logic       clk,
  input  logic       rst,
  input  logic       core_rst_n,
  input  logic       clr_start,
  input  logic       pipe_active,
  output logic       clr_busy,
  output logic       busy_next,
  output logic       clear_write,
  output logic [5:0] clear_line
);

  // Line counter
  // A clear waits for reads and writes already in flight, so their writes
  // cannot land after the zeros. Nothing issues while clr_busy is high, so a
  // start during a clear merges into it.
  assign clear_write = clr_busy & ~rst & ~pipe_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_line <= '0;
    end else if (clear_write) begin
      clear_line <= clear_line + 6'd1;
    end
  end

  // Busy flag
  // Reset and start are taken straight from the ports, so clr_busy rises in
  // the cycle after either is sampled.
  assign busy_next = ~core_rst_n | clr_start | (clr_busy & ~(clear_write & (&clear_line)));

  always_ff @(posedge clk) begin
    clr_busy <= busy_next;
  end

endmodule
