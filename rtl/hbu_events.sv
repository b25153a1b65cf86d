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

  // Event registers
  // Events are registered before their adders, because their sources lie
  // in the middle of the die and the counters at the west end. A clear
  // drops the registered events too, so it removes the same events as
  // without this stage.
  logic [2:0] pending_atomics;
  logic       pending_beat;
  logic       pending_stall;
  logic [2:0] pending_hits;
  logic [1:0] pending_updates;
  logic       pending_read;

  always_ff @(posedge clk) begin
    if (rst || evt_clear) begin
      pending_atomics <= '0;
      pending_beat    <= 1'b0;
      pending_stall   <= 1'b0;
      pending_hits    <= '0;
      pending_updates <= '0;
      pending_read    <= 1'b0;
    end else begin
      pending_atomics <= evt_atomics;
      pending_beat    <= evt_beat;
      pending_stall   <= evt_stall;
      pending_hits    <= evt_hits;
      pending_updates <= evt_updates;
      pending_read    <= evt_read;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst || evt_clear) begin
      count_atomics <= '0;
      count_beats   <= '0;
      count_stalls  <= '0;
      count_hits    <= '0;
      count_updates <= '0;
      count_reads   <= '0;
    end else begin
      count_atomics <= count_atomics + 32'(pending_atomics);
      count_beats   <= count_beats + 32'(pending_beat);
      count_stalls  <= count_stalls + 32'(pending_stall);
      count_hits    <= count_hits + 32'(pending_hits);
      count_updates <= count_updates + 32'(pending_updates);
      count_reads   <= count_reads + 32'(pending_read);
    end
  end

endmodule
