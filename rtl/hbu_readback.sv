// ============================================================================
// hbu_readback.sv  Readback beat buffer and response port
// ============================================================================

module hbu_readback #(
  parameter int NUM_BANKS = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     rb_accept,
  output logic                     rb_busy,
  output logic                     rb_outstanding,
  input  logic [NUM_BANKS-1:0]     rdb_valid,
  input  logic [256*NUM_BANKS-1:0] rdb_data,
  output logic                     rb_valid,
  output logic [255:0]             rb_data,
  output logic [1:0]               rb_beat,
  input  logic                     rb_ready,
  output logic                     evt_read
);

  // Bank merge
  // Banks drive zero data when not valid, so an OR selects the active one.
  logic         beat_in;
  logic [255:0] beat_data;

  always_comb begin
    beat_data = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      beat_data = beat_data | rdb_data[256*b +: 256];
    end
  end

  assign beat_in = |rdb_valid;

  // Beat bookkeeping
  logic [1:0] arrive_index;
  logic [3:0] filled;
  logic [3:0] filled_arrived;
  logic [3:0] filled_next;
  logic [1:0] beat_after;
  logic [1:0] beat_next;
  logic       take;
  logic       last_take;
  logic       busy_q;
  logic       beats_due;

  logic       out_valid_q;

  assign take      = out_valid_q & rb_ready;
  assign last_take = take & (rb_beat == 2'd3);

  // Busy drops in the cycle the last beat is taken, so that the registered
  // request ready in the ingress rises in the next cycle. The status copy
  // comes straight from the flop, because the AXI slave samples it at the
  // west end and rb_ready arrives late in its budget.
  assign rb_busy        = busy_q & ~last_take;
  assign rb_outstanding = busy_q;

  assign beat_after = rb_beat + 2'd1;
  assign beat_next  = take ? beat_after : rb_beat;

  always_comb begin
    filled_arrived = filled;
    if (beat_in) begin
      filled_arrived[arrive_index] = 1'b1;
    end
    filled_next = filled_arrived;
    if (take) begin
      filled_next[rb_beat] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_index <= '0;
      filled       <= '0;
      rb_beat      <= '0;
      busy_q       <= 1'b0;
      beats_due    <= 1'b0;
      evt_read     <= 1'b0;
    end else begin
      if (beat_in) begin
        arrive_index <= arrive_index + 2'd1;
      end
      if (rb_accept) begin
        beats_due <= 1'b1;
      end else if (beat_in && arrive_index == 2'd3) begin
        beats_due <= 1'b0;
      end
      filled   <= filled_next;
      rb_beat  <= beat_next;
      if (rb_accept) begin
        busy_q <= 1'b1;
      end else if (last_take) begin
        busy_q <= 1'b0;
      end
      evt_read <= last_take;
    end
  end

  // Response registers and port gate
  // out_valid_q and out_data_q clear at the edge after the readback copy
  // rises, as the rest of the readback logic does, and neither samples the
  // asserting reset. The ports are gated by the copy itself, so rb_valid is
  // low and rb_data zero in every cycle in which the readback logic is in
  // reset, and one register decides that cycle for the logic and both ports
  // (interface specification, sections 2.4 and 6.1).
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= filled_next[beat_next];
    end
  end

  assign rb_valid = out_valid_q & ~rst;

  // Beat buffer
  // The slot at the arrival index is clocked in every cycle from the request
  // to its beat, so its gate enable holds no bank valid bit, which comes late
  // from the far banks. It takes zeros until the beat arrives, which no read
  // sees because the slot is not yet filled. The enable ends with the fourth
  // beat, as the wrapped index points at slot 0, which may still hold beat 0
  // under back-pressure.
  logic [255:0] slot_data [4];

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic slot_load;
    logic slot_clk;

    assign slot_load = beats_due && arrive_index == 2'(k);

    hbu_icg u_slot_gate (
      .clk     (clk),
      .en      (slot_load),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [255:0] data_q;

    always_ff @(posedge slot_clk) begin
      data_q <= beat_data;
    end

    assign slot_data[k] = data_q;
  end

  // Response register
  // The beat leaves from a register through the reset gate above, so the
  // readback output budget holds no multiplexer. A beat arriving in the cycle it is due bypasses its slot.
  // The next word is formed for both outcomes of the handshake, the beat
  // held and the beat after it, so that rb_ready, which arrives late in its
  // input budget, only picks one of two words.
  // The arriving data is ORed in by index alone, without the banks' valid
  // bits, which come late from the far banks. This is exact because a bank
  // drives zero data when not valid and a beat never arrives into a filled
  // slot, as one readback is outstanding at a time.
  logic [255:0] held_data;
  logic [255:0] after_data;
  logic         held_arriving;
  logic         after_arriving;

  assign held_arriving  = arrive_index == rb_beat;
  assign after_arriving = arrive_index == beat_after;

  assign held_data  = ({256{filled[rb_beat]}} & slot_data[rb_beat])
                    | ({256{held_arriving}} & beat_data);
  assign after_data = ({256{filled[beat_after]}} & slot_data[beat_after])
                    | ({256{after_arriving}} & beat_data);

  // The data registers clear one cycle after the copy, from a register of
  // its own, so that the copy's net carries only the port gate and the
  // readback logic. The gate covers the cycle between, and the copy is high
  // for at least two cycles.
  logic         rst_delayed;
  logic [255:0] out_data_q;

  always_ff @(posedge clk) begin
    rst_delayed <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_delayed) begin
      out_data_q <= '0;
    end else if (take) begin
      out_data_q <= after_data;
    end else begin
      out_data_q <= held_data;
    end
  end

  assign rb_data = out_data_q & {256{~rst}};

endmodule
