// ============================================================================
// hbu_ingress.sv  Ingress register, beat split and command sequencer
// ============================================================================

module hbu_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,

  input  logic [3:0]  in_valid,
  input  logic [55:0] in_bin,
  input  logic [31:0] in_incr,
  output logic        in_ready,

  input  logic        rb_req_valid,
  input  logic [8:0]  rb_req_line,
  input  logic        rb_req_clear,
  output logic        rb_req_ready,
  output logic        rb_accept,
  input  logic        rb_busy,

  input  logic        ctl_phase_q,
  input  logic        cmd_clear_ctl,
  input  logic        cmd_flush_ctl,
  input  logic        cmd_evclr_ctl,
  output logic        clear_busy,
  output logic        flush_busy,
  output logic        evt_clear,
  output logic        flush_all,
  output logic        clr_start,
  input  logic        drained,
  input  logic        banks_clr_busy,
  input  logic        stall,

  output logic        ing_valid,
  output logic [3:0]  ing_lane_valid,
  output logic [55:0] ing_bin,
  output logic [31:0] ing_incr,
  output logic        ing_mark,
  output logic [8:0]  ing_mark_line,
  output logic        ing_mark_clear,
  output logic        ingress_empty,

  output logic [2:0]  evt_atomics,
  output logic        evt_beat,
  output logic        evt_stall
);

  localparam int LANES = 4;

  typedef enum logic [2:0] {
    ST_INIT,
    ST_IDLE,
    ST_DRAIN,
    ST_CLEAR_RISE,
    ST_CLEAR_FALL
  } state_t;

  typedef struct packed {
    logic [55:0] bin;
    logic [31:0] incr;
  } data_t;

  typedef struct packed {
    logic       mark;
    logic [8:0] line;
    logic       clear;
  } mark_t;

  // ==========================================================================
  // Command sequencer
  // ==========================================================================

  logic   take_clear;
  logic   take_flush;
  logic   take_evclr;
  state_t state;
  state_t state_next;
  logic   clear_pending;
  logic   flush_pending;
  logic   clear_pending_next;
  logic   flush_pending_next;
  logic   clr_start_next;
  logic   settled;
  logic   drain_done;

  // Commands are ctl_clk flops, so take them only in the cycle ending on a ctl_clk edge
  assign take_clear = cmd_clear_ctl & ctl_phase_q;
  assign take_flush = cmd_flush_ctl & ctl_phase_q;
  assign take_evclr = cmd_evclr_ctl & ctl_phase_q;

  // Everything must look empty for two cycles in a row, which covers a
  // drained input that lags the pipeline by one register.
  assign drain_done = drained & ingress_empty & settled;

  always_comb begin
    state_next         = state;
    clear_pending_next = clear_pending | take_clear;
    flush_pending_next = flush_pending | take_flush;
    clr_start_next     = 1'b0;

    case (state)
      ST_INIT: begin
        if (!banks_clr_busy) begin
          state_next = (clear_pending_next | flush_pending_next) ? ST_DRAIN : ST_IDLE;
        end
      end

      ST_IDLE: begin
        if (clear_pending_next | flush_pending_next) begin
          state_next = ST_DRAIN;
        end
      end

      ST_DRAIN: begin
        if (drain_done) begin
          flush_pending_next = take_flush;
          if (clear_pending_next) begin
            state_next     = ST_CLEAR_RISE;
            clr_start_next = 1'b1;
          end else if (take_flush) begin
            state_next = ST_DRAIN;
          end else begin
            state_next = ST_IDLE;
          end
        end
      end

      ST_CLEAR_RISE: begin
        if (banks_clr_busy) begin
          state_next = ST_CLEAR_FALL;
        end
      end

      ST_CLEAR_FALL: begin
        if (!banks_clr_busy) begin
          clear_pending_next = 1'b0;
          state_next         = flush_pending_next ? ST_DRAIN : ST_IDLE;
        end
      end

      default: begin
        state_next = ST_INIT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= ST_INIT;
      clear_pending <= 1'b0;
      flush_pending <= 1'b0;
      clr_start     <= 1'b0;
      evt_clear     <= 1'b0;
      settled       <= 1'b0;
    end else begin
      state         <= state_next;
      clear_pending <= clear_pending_next;
      flush_pending <= flush_pending_next;
      clr_start     <= clr_start_next;
      evt_clear     <= take_evclr;
      settled       <= drained & ingress_empty;
    end
  end

  assign clear_busy = clear_pending;
  assign flush_busy = flush_pending;
  assign flush_all  = (state == ST_DRAIN);

  // ==========================================================================
  // Ingress register and queue
  // ==========================================================================

  // Beats and markers always enter a four-slot ring, and the ingress
  // register takes the oldest item or, with the ring empty, the one arriving.
  // The late split result then decides only the register's clock enable,
  // the lane masks and the ring pointers, never a wide data select. The
  // ready flops count the ingress register as staying full. Beats alone
  // fill at most three slots, so a readback request always finds one.
  localparam int SLOTS = 4;

  data_t                       head_data;
  mark_t                       head_mark;
  logic                        head_valid;
  logic [LANES-1:0]            head_lanes;
  logic [LANES-1:0]            head_emit;
  data_t [SLOTS-1:0]           slot_data;
  mark_t [SLOTS-1:0]           slot_mark;
  logic [SLOTS-1:0][LANES-1:0] slot_lanes;
  logic [SLOTS-1:0]            read_slot;
  logic [SLOTS-1:0]            write_slot;
  logic [2:0]                  occupancy;
  logic                        in_ready_q;
  logic                        rb_req_ready_q;
  logic                        beat_accept;
  mark_t                       in_mark;

  // Both reset registers gate the readies, so that no transfer is taken
  // while either has caught a reset assertion the other has not.
  assign in_ready     = in_ready_q & ~port_rst & ~rst;
  assign rb_req_ready = rb_req_ready_q & ~port_rst & ~rst;
  assign rb_accept    = rb_req_valid & rb_req_ready;
  assign beat_accept  = in_ready & |in_valid;

  assign in_mark = {1'b1, rb_req_line, rb_req_clear};

  // ==========================================================================
  // Beat split
  // ==========================================================================

  logic [LANES-1:0]            emit_lanes;
  logic [LANES-1:0]            leftover;
  logic [LANES-1:0][13:0]      lane_bin;
  logic [LANES-1:0][9:0]       lane_incr;
  logic [LANES-2:0][LANES-1:0] same;
  logic [LANES-1:0]            overflow;
  logic [LANES-1:0]            pass;
  logic                        fit;

  assign emit_lanes = head_lanes & head_emit;
  assign leftover   = head_lanes & ~head_emit;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_bin[l]  = head_data.bin[14*l +: 14];
      lane_incr[l] = {2'b00, head_data.incr[8*l +: 8]};
    end

    for (int j = 0; j < LANES - 1; j++) begin
      for (int k = 0; k < LANES; k++) begin
        same[j][k] = (j < k) & emit_lanes[j] & emit_lanes[k] & (lane_bin[j] == lane_bin[k]);
      end
    end
  end

  // Lane k overflows when its sum with the earlier lanes of its bin passes
  // 255. Every subset sum is formed in parallel and the same-bin pattern
  // picks one, so the chain is compare, add, select.
  always_comb begin
    logic [9:0] sum01;
    logic [9:0] sum02;
    logic [9:0] sum12;
    logic [9:0] sum03;
    logic [9:0] sum13;
    logic [9:0] sum23;
    logic [9:0] sum012;
    logic [9:0] sum013;
    logic [9:0] sum023;
    logic [9:0] sum123;
    logic [9:0] sum0123;

    sum01   = lane_incr[0] + lane_incr[1];
    sum02   = lane_incr[0] + lane_incr[2];
    sum12   = lane_incr[1] + lane_incr[2];
    sum03   = lane_incr[0] + lane_incr[3];
    sum13   = lane_incr[1] + lane_incr[3];
    sum23   = lane_incr[2] + lane_incr[3];
    sum012  = lane_incr[0] + lane_incr[1] + lane_incr[2];
    sum013  = lane_incr[0] + lane_incr[1] + lane_incr[3];
    sum023  = lane_incr[0] + lane_incr[2] + lane_incr[3];
    sum123  = lane_incr[1] + lane_incr[2] + lane_incr[3];
    sum0123 = lane_incr[0] + lane_incr[1] + lane_incr[2] + lane_incr[3];

    overflow[0] = 1'b0;
    overflow[1] = same[0][1] & (sum01 > 10'd255);

    case ({same[0][2], same[1][2]})
      2'b11:   overflow[2] = sum012 > 10'd255;
      2'b10:   overflow[2] = sum02 > 10'd255;
      2'b01:   overflow[2] = sum12 > 10'd255;
      default: overflow[2] = 1'b0;
    endcase

    case ({same[0][3], same[1][3], same[2][3]})
      3'b111:  overflow[3] = sum0123 > 10'd255;
      3'b110:  overflow[3] = sum013 > 10'd255;
      3'b101:  overflow[3] = sum023 > 10'd255;
      3'b011:  overflow[3] = sum123 > 10'd255;
      3'b100:  overflow[3] = sum03 > 10'd255;
      3'b010:  overflow[3] = sum13 > 10'd255;
      3'b001:  overflow[3] = sum23 > 10'd255;
      default: overflow[3] = 1'b0;
    endcase

    pass[0] = 1'b1;
    pass[1] = ~overflow[1];
    pass[2] = ~overflow[1] & ~overflow[2];
    pass[3] = ~overflow[1] & ~overflow[2] & ~overflow[3];
    fit     = ~|overflow;
  end

  // A beat that does not fit is held one cycle while its prefix mask is
  // registered, then passes in pieces.
  assign ing_valid      = head_valid & fit;
  assign ing_lane_valid = emit_lanes;
  assign ing_bin        = head_data.bin;
  assign ing_incr       = head_data.incr;
  assign ing_mark       = head_mark.mark;
  assign ing_mark_line  = head_mark.line;
  assign ing_mark_clear = head_mark.clear;

  // ==========================================================================
  // Queue update
  // ==========================================================================

  // A request taken with a beat at the same edge goes into the slot after it
  logic                        head_done;
  logic                        head_step;
  logic                        head_take;
  logic                        ring_filled;
  logic                        ring_full;
  logic [SLOTS-1:0]            write_next;
  logic [SLOTS-1:0]            write_beat;
  logic [SLOTS-1:0]            write_marker;
  logic [1:0]                  writes;
  logic                        beat_room;
  logic                        marker_room;
  data_t                       take_data;
  mark_t                       take_mark;
  logic [LANES-1:0]            take_lanes;

  assign head_done   = head_valid & ~stall & fit & ~|leftover;
  assign head_step   = head_valid & ~stall & ~(fit & ~|leftover);
  assign ring_filled = (occupancy != 3'd0);
  assign ring_full   = (occupancy == 3'(SLOTS));
  assign head_take   = (~head_valid | head_done) & (ring_filled | beat_accept | rb_accept);

  always_comb begin
    write_next = {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
    for (int k = 0; k < SLOTS; k++) begin
      write_beat[k]   = beat_accept & write_slot[k];
      write_marker[k] = rb_accept & (beat_accept ? write_next[k] : write_slot[k]);
    end
    writes = 2'(beat_accept) + 2'(rb_accept);

    // Room after this cycle's writes, compared for each number of writes
    // from the occupancy flop alone, so that the handshakes, which arrive
    // late in the ingress budget, only select a result.
    beat_room   = occupancy <= 3'd2;
    marker_room = occupancy <= 3'd3;
    if (beat_accept && rb_accept) begin
      beat_room   = occupancy == 3'd0;
      marker_room = occupancy <= 3'd1;
    end else if (beat_accept || rb_accept) begin
      beat_room   = occupancy <= 3'd1;
      marker_room = occupancy <= 3'd2;
    end

    // Oldest item, bypassing the ring when it is empty
    // Bins and increments are selected by flops only, so the ingress pins
    // reach the wide registers through one multiplexer.
    take_data  = '0;
    take_mark  = '0;
    take_lanes = '0;
    if (ring_filled) begin
      for (int k = 0; k < SLOTS; k++) begin
        take_data  = take_data | (slot_data[k] & {$bits(data_t){read_slot[k]}});
        take_mark  = take_mark | (slot_mark[k] & {$bits(mark_t){read_slot[k]}});
        take_lanes = take_lanes | (slot_lanes[k] & {LANES{read_slot[k]}});
      end
    end else begin
      take_data = {in_bin, in_incr};
      if (beat_accept) begin
        take_lanes = in_valid;
      end else begin
        take_mark = in_mark;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid     <= 1'b0;
      read_slot      <= SLOTS'(1);
      write_slot     <= SLOTS'(1);
      occupancy      <= '0;
      in_ready_q     <= 1'b0;
      rb_req_ready_q <= 1'b0;
    end else begin
      head_valid <= head_take | (head_valid & ~head_done);
      if (head_take) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      case (writes)
        2'd1:    write_slot <= write_next;
        2'd2:    write_slot <= {write_next[SLOTS-2:0], write_next[SLOTS-1]};
        default: write_slot <= write_slot;
      endcase
      occupancy      <= occupancy + 3'(writes) - 3'(head_take);
      in_ready_q     <= (state_next == ST_IDLE) & beat_room;
      rb_req_ready_q <= (state_next == ST_IDLE) & ~rb_busy & ~rb_accept & marker_room;
    end
  end

  // Ring slots
  // The free slot at the write pointer takes the pins in every cycle, and
  // only the small fields depend on whether a beat was taken.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (write_slot[k] && !ring_full) begin
        slot_data[k] <= {in_bin, in_incr};
      end
      if (write_beat[k]) begin
        slot_mark[k]  <= '0;
        slot_lanes[k] <= in_valid;
      end else if (write_marker[k]) begin
        slot_mark[k]  <= in_mark;
        slot_lanes[k] <= '0;
      end
    end
  end

  // Ingress register
  logic head_clk;

  hbu_icg u_head_gate (
    .clk     (clk),
    .en      (head_take),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= take_data;
    head_mark <= take_mark;
  end

  // Split progress: register the prefix, then pass the rest
  always_ff @(posedge clk) begin
    if (head_take) begin
      head_lanes <= take_lanes;
      head_emit  <= '1;
    end else if (head_step) begin
      head_lanes <= fit ? leftover : head_lanes;
      head_emit  <= fit ? '1 : pass;
    end
  end

  // ==========================================================================
  // Sorter occupancy
  // ==========================================================================

  // Mirrors the two sorter stages, which have no reset and no empty flag
  logic [1:0] sort_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      sort_busy <= '0;
    end else if (!stall) begin
      sort_busy <= {sort_busy[0], ing_valid};
    end
  end

  assign ingress_empty = ~head_valid & ~ring_filled & ~|sort_busy;

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_atomics <= '0;
      evt_beat    <= 1'b0;
      evt_stall   <= 1'b0;
    end else begin
      evt_atomics <= beat_accept ? 3'(in_valid[0]) + 3'(in_valid[1]) + 3'(in_valid[2]) + 3'(in_valid[3]) : 3'd0;
      evt_beat    <= beat_accept;
      evt_stall   <= |in_valid & ~in_ready_q;
    end
  end

endmodule
