// ============================================================================
// hbu_events.sv  Event counters
// ============================================================================

module hbu_events (
  input  logic        clk,
  input  logic        rst,
  input  logic        evt_clear,
  input  logic [2:0]  evt_atomics,
  input  logic        evt_beat,
  input  logic        evt_stall,
  input  logic [2:0]  evt_hits,
  input  logic [1:0]  evt_updates,
  input  logic        evt_read,
  output logic [31:0] count_atomics,
  output logic [31:0] count_beats,
  output logic [31:0] count_stalls,
  output logic [31:0] count_hits,
  output logic [31:0] count_updates,
  output logic [31:0] count_reads
);

  always_ff @(posedge clk) begin
    if (rst || evt_clear) begin
      count_atomics <= '0;
      count_beats   <= '0;
      count_stalls  <= '0;
      count_hits    <= '0;
      count_updates <= '0;
      count_reads   <= '0;
    end else begin
      count_atomics <= count_atomics + 32'(evt_atomics);
      count_beats   <= count_beats + 32'(evt_beat);
      count_stalls  <= count_stalls + 32'(evt_stall);
      count_hits    <= count_hits + 32'(evt_hits);
      count_updates <= count_updates + 32'(evt_updates);
      count_reads   <= count_reads + 32'(evt_read);
    end
  end

endmodule
