// ============================================================================
// hbu_hold_checks.sv  Hold and enable checks at the early clock gates
// ============================================================================

// These checks are bound into the RTL modules and read their internal nets,
// so they belong to the RTL-only bench that lists this file. A register is
// sampled before an edge and judged at the next one.

// Edges at which the races below let the two phase registers and the reset
// copies part, and the copies held over an edge, numbered as in the copy
// check
package hbu_race_pkg;
  bit        window = 1'b0;
  bit [18:0] held   = '0;
endpackage

// ============================================================================
// Dispatch: exit-buffer entries and spine lanes
// ============================================================================

module hbu_dispatch_hold_check #(
  parameter int NUM_BANKS = 8
) (
  input logic                   clk,
  input logic                   rst,
  input logic [7:0]             entry_valid,
  input logic [7:0]             write_en,
  input logic [7:0]             gate_en,
  input logic [1:0]             entry_op    [8],
  input logic [8:0]             entry_line  [8],
  input logic [255:0]           entry_delta [8],
  input logic                   send_first,
  input logic                   send_second,
  input logic                   lane0_load,
  input logic                   lane1_load,
  input logic [1:0]             lane_valid,
  input logic [2*NUM_BANKS-1:0] dsp_valid,
  input logic [1:0]             dsp0_op,
  input logic [5:0]             dsp0_line,
  input logic [255:0]           dsp0_delta,
  input logic [1:0]             dsp1_op,
  input logic [5:0]             dsp1_line,
  input logic [255:0]           dsp1_delta
);

  localparam int ENTRIES = 8;

  logic [266:0] held_payload [ENTRIES];
  logic [ENTRIES-1:0] hold_due = '0;
  logic [1:0]   idle_due    = '0;
  logic [1:0]   zero_due    = '0;
  logic [NUM_BANKS-1:0] lane_bits [2];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_lane_bits
    assign lane_bits[0][b] = dsp_valid[2*b];
    assign lane_bits[1][b] = dsp_valid[2*b+1];
  end

  always @(posedge clk) begin
    logic [1:0]   sends;
    logic [1:0]   loads;
    logic [263:0] lane_payload [2];
    sends           = {send_second, send_first};
    loads           = {lane1_load, lane0_load};
    lane_payload[0] = {dsp0_op, dsp0_line, dsp0_delta};
    lane_payload[1] = {dsp1_op, dsp1_line, dsp1_delta};

    // Judged on the state written at the previous edge
    for (int i = 0; i < ENTRIES; i++) begin
      if (hold_due[i] && entry_valid[i] && {entry_op[i], entry_line[i], entry_delta[i]} != held_payload[i])
        hbu_tb.error($sformatf("dispatch_entry_hold: entry %0d stayed valid without a write, payload changed from %h to %h",
                               i, held_payload[i], {entry_op[i], entry_line[i], entry_delta[i]}));
    end
    for (int k = 0; k < 2; k++) begin
      if (idle_due[k] && (lane_valid[k] || lane_bits[k] != '0))
        hbu_tb.error($sformatf("dispatch_lane%0d_idle: lane %0d valid after an edge without a send (lane_valid %b, bank valid %b)",
                               k, k, lane_valid, lane_bits[k]));
      if (zero_due[k] && lane_payload[k] != '0)
        hbu_tb.error($sformatf("dispatch_lane%0d_idle: lane %0d clocked without a send holds %h, not zeros",
                               k, k, lane_payload[k]));
    end

    // Superset enables, at this edge
    if (!rst) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (write_en[i] && !gate_en[i])
          hbu_tb.error($sformatf("dispatch_entry_gate: entry %0d written with its clock gate closed", i));
      end
      for (int k = 0; k < 2; k++) begin
        if (sends[k] && !loads[k])
          hbu_tb.error($sformatf("dispatch_lane_gate: lane %0d sends with its clock gate closed", k));
      end
    end

    // Due at the next edge
    for (int i = 0; i < ENTRIES; i++) begin
      hold_due[i]     = !rst && !write_en[i];
      held_payload[i] = {entry_op[i], entry_line[i], entry_delta[i]};
    end
    idle_due = rst ? 2'b00 : ~sends;
    zero_due = rst ? 2'b00 : ~sends & loads;
  end

endmodule

// ============================================================================
// Window: exit register delta slots
// ============================================================================

module hbu_window_hold_check (
  input logic          clk,
  input logic          rst,
  input logic          stall,
  input logic [3:0]    exit_valid,
  input logic [3:0]    next_valid,
  input logic [3:0]    slot_load,
  input logic [1023:0] exit_delta
);

  localparam int SLOTS = 4;

  logic [255:0]     held_delta [SLOTS];
  logic [SLOTS-1:0] hold_due = '0;

  always @(posedge clk) begin
    for (int m = 0; m < SLOTS; m++) begin
      if (hold_due[m] && exit_valid[m] && exit_delta[256*m +: 256] != held_delta[m])
        hbu_tb.error($sformatf("window_slot_hold: slot %0d stayed valid without a load, delta changed from %h to %h",
                               m, held_delta[m], exit_delta[256*m +: 256]));
    end

    if (!rst) begin
      for (int m = 0; m < SLOTS; m++) begin
        if (next_valid[m] && !stall && !slot_load[m])
          hbu_tb.error($sformatf("window_slot_gate: slot %0d loaded with its clock gate closed", m));
      end
    end

    for (int m = 0; m < SLOTS; m++) begin
      hold_due[m]   = !rst && !(next_valid[m] && !stall);
      held_delta[m] = exit_delta[256*m +: 256];
    end
  end

endmodule

// ============================================================================
// Dispatch: selection copies
// ============================================================================

// The master selection copy and each slice's copy see the same inputs, so
// their flags and every register that a later cycle reads must agree in
// every cycle out of reset. A copy that parts from the master would steer
// its delta slice from other entries than the op and line bits.
module hbu_dispatch_copy_check #(
  parameter int SLICES    = 4,
  parameter int CARE_BITS = 196
) (
  input logic                 clk,
  input logic                 rst,
  input logic [7:0]           entry_valid,
  input logic [7:0]           pick_first,
  input logic [7:0]           pick_second,
  input logic [7:0][3:0]      free_select,
  input logic [1:0][3:0]      sent_select,
  input logic [CARE_BITS-1:0] care_state,
  input logic [7:0]           slice_valid       [SLICES],
  input logic [7:0]           slice_pick_first  [SLICES],
  input logic [7:0]           slice_pick_second [SLICES],
  input logic [7:0][3:0]      slice_free_select [SLICES],
  input logic [1:0][3:0]      slice_sent_select [SLICES],
  input logic [CARE_BITS-1:0] slice_care_state  [SLICES]
);

  always @(posedge clk) begin
    if (rst === 1'b0) begin
      for (int s = 0; s < SLICES; s++) begin
        if (slice_care_state[s] !== care_state)
          hbu_tb.error($sformatf("dispatch_copy_state: slice %0d copy holds %h, master %h",
                                 s, slice_care_state[s], care_state));
        if ({slice_valid[s], slice_pick_first[s], slice_pick_second[s], slice_free_select[s], slice_sent_select[s]}
            !== {entry_valid, pick_first, pick_second, free_select, sent_select})
          hbu_tb.error($sformatf("dispatch_copy_flags: slice %0d copy valid %b first %b second %b, master %b %b %b",
                                 s, slice_valid[s], slice_pick_first[s], slice_pick_second[s],
                                 entry_valid, pick_first, pick_second));
      end
    end
  end

endmodule

// ============================================================================
// Top: transfers in the spine registers
// ============================================================================

// A transfer held in a spine register of an outer pair is covered by no
// status term but the dispatcher's credits, so the unit must never be seen
// drained while one is held.
module hbu_spine_check (
  input logic       clk,
  input logic       drained_next,
  input logic [3:0] outer_valid [2]
);

  always @(posedge clk) begin
    if (drained_next === 1'b1 && (|outer_valid[0] || |outer_valid[1]))
      hbu_tb.error($sformatf("spine_drained: unit drained with a transfer in a spine register (west %b, east %b)",
                             outer_valid[0], outer_valid[1]));
  end

endmodule

// ============================================================================
// Top: ready outputs behind the array clear
// ============================================================================

// The ingress learns of the banks' clear through two registers, so it must
// wait for their OR to rise and then fall. From the first core reset on, a
// ready output must never be high while a bank is in reset or clearing its
// array.
module hbu_clear_ready_check #(
  parameter int NUM_BANKS = 8
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 in_ready,
  input logic                 rb_req_ready,
  input logic [NUM_BANKS-1:0] clr_busy,
  input logic [NUM_BANKS-1:0] bank_rst_n
);

  logic loaded = 1'b0;

  always @(posedge clk) begin
    if (loaded && (in_ready === 1'b1 || rb_req_ready === 1'b1) && (clr_busy !== '0 || bank_rst_n !== '1))
      hbu_tb.error($sformatf("clear_ready: ready (in %b, rb %b) with clr_busy %b, bank_rst_n %b",
                             in_ready, rb_req_ready, clr_busy, bank_rst_n));
    loaded = loaded | (rst === 1'b1);
  end

endmodule

// ============================================================================
// Top: banks idle at the end of a drain
// ============================================================================

// The drained register takes each bank's idle flag two cycles late. From
// the first core reset on, every bank must be idle when a CLEAR pulses
// clr_start and when a FLUSH ends.
module hbu_drain_check #(
  parameter int NUM_BANKS = 8
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 clr_start,
  input logic                 flush_busy,
  input logic [NUM_BANKS-1:0] bank_idle
);

  logic loaded = 1'b0;
  logic flushing = 1'b0;

  always @(posedge clk) begin
    if (loaded && !rst && (clr_start === 1'b1 || (flushing && flush_busy === 1'b0)) && bank_idle !== '1)
      hbu_tb.error($sformatf("drain_idle: %s with bank_idle %b", clr_start ? "clr_start" : "flush end", bank_idle));
    flushing = flush_busy === 1'b1;
    loaded   = loaded | (rst === 1'b1);
  end

endmodule

// ============================================================================
// Top: core reset copies
// ============================================================================

// Every load group takes the core reset from a register of its own, loaded
// on ctl_phase or on phase_spine as SPINE gives. Each copy must take the
// inverted synchronizer output at exactly the edges that end a cycle with
// its own phase register high, and hold at every other edge. It must also
// equal core_rst in every cycle from the first edge that loads them all,
// the first with both phase registers high (from a random start the spine
// phase can differ from ctl_phase before the first edge). The check is
// bound in hbu_clkrst at the copies' outputs, because the mutant runs
// build this bench on a flattened netlist, where paths into the top's
// instances do not resolve.
module hbu_reset_copy_check #(
  parameter int                COPIES = 19,
  parameter logic [COPIES-1:0] SPINE  = '0
) (
  input logic              clk,
  input logic              ctl_phase,
  input logic              phase_spine,
  input logic              core_sync_n,
  input logic              core_rst,
  input logic [COPIES-1:0] copy_rst
);

  logic              loaded = 1'b0;
  logic [COPIES-1:0] due    = '0;
  logic [COPIES-1:0] expected;

  always @(posedge clk) begin
    logic phase;

    // Judged on the load at the previous edge
    for (int c = 0; c < COPIES; c++) begin
      if (due[c] && !hbu_race_pkg::held[c] && copy_rst[c] !== expected[c])
        hbu_tb.error($sformatf("reset_copy_load: copy %0d holds %b, %b expected from %s",
                               c, copy_rst[c], expected[c], SPINE[c] ? "phase_spine" : "ctl_phase"));
      if (loaded && !hbu_race_pkg::window && copy_rst[c] !== core_rst)
        hbu_tb.error($sformatf("reset_copy: copy %0d holds %b, core_rst %b", c, copy_rst[c], core_rst));
    end

    // Due at the next edge
    for (int c = 0; c < COPIES; c++) begin
      phase       = SPINE[c] ? phase_spine : ctl_phase;
      expected[c] = (phase === 1'b1) ? ~core_sync_n : copy_rst[c];
      due[c]      = (phase === 1'b1 || phase === 1'b0) && expected[c] !== 1'bx;
    end
    loaded = loaded | (ctl_phase === 1'b1 && phase_spine === 1'b1);
  end

endmodule

// The copies from the centre column eastwards load on a second phase
// register, which must equal ctl_phase from the first edge on.
module hbu_phase_copy_check (
  input logic clk,
  input logic ctl_phase,
  input logic phase_spine
);

  logic started = 1'b0;

  always @(posedge clk) begin
    if (started && !hbu_race_pkg::window && phase_spine !== ctl_phase)
      hbu_tb.error($sformatf("phase_copy: spine phase %b, ctl_phase %b", phase_spine, ctl_phase));
    started = 1'b1;
  end

endmodule

// ============================================================================
// Top: transfers against the ingress reset
// ============================================================================

// The ingress registers take core_rst, and the ready outputs are gated by
// port_rst and core_rst. A beat or readback request taken at an edge that
// ends a cycle with core_rst high enters logic that is reset at that edge
// and is lost, so none may be taken there while the reset lasts (interface
// specification, section 4.4).
module hbu_port_reset_check (
  input logic       clk,
  input logic       rst,
  input logic [3:0] in_valid,
  input logic       in_ready,
  input logic       rb_req_valid,
  input logic       rb_req_ready
);

  always @(posedge clk) begin
    if (rst === 1'b1 && in_valid !== 4'd0 && in_ready === 1'b1)
      hbu_tb.error($sformatf("port_reset: beat (in_valid %b) taken at an edge that ends a cycle with core_rst high",
                             in_valid));
    if (rst === 1'b1 && rb_req_valid === 1'b1 && rb_req_ready === 1'b1)
      hbu_tb.error("port_reset: readback request taken at an edge that ends a cycle with core_rst high");
  end

endmodule

// ============================================================================
// Top: core reset assertion racing the phase registers
// ============================================================================

// An assertion of the core reset that meets a ctl_clk edge can be seen by
// ctl_phase and missed by phase_spine. In +test=reset_race the reset falls
// in a cycle with ctl_phase low while the control reset holds, and at the
// next edge both phase registers rise. phase_spine is then forced low from
// the middle of that cycle until just after the following edge, so core_rst,
// a ctl_clk register, and the copies on ctl_phase load at that edge, and
// port_rst and the other copies on phase_spine one edge later. The copy
// checks above allow for the parted copies while the window is open.
module hbu_phase_race (
  input logic clk,
  input logic core_sync_n,
  input logic ctl_sync_n,
  input logic ctl_phase,
  input logic phase_spine,
  input logic core_rst,
  input logic port_rst
);

  bit              enabled  = 1'b0;
  int              injected = 0;
  longint unsigned held_edge;
  logic            taken;
  logic            core_rst_early;

  initial begin
    enabled = $test$plusargs("test=reset_race");
    if (enabled) begin
      @(posedge core_sync_n);
      forever begin
        @(negedge core_sync_n);
        if (ctl_sync_n !== 1'b0 || ctl_phase !== 1'b0) continue;

        // Both phase registers rise at this edge, and no copy has loaded
        @(posedge clk);
        @(negedge clk);
        if (ctl_phase !== 1'b1 || phase_spine !== 1'b1 || port_rst !== 1'b0)
          hbu_tb.error($sformatf("phase_race: ctl_phase %b, phase_spine %b, port_rst %b after the reset edge",
                                 ctl_phase, phase_spine, port_rst));
        hbu_race_pkg::window = 1'b1;
        taken = hbu_clkrst.phase_next;
        force hbu_clkrst.phase_spine = 1'b0;

        // Simulators differ on what a released register holds until its
        // next edge, so the value it took at this edge is forced for an
        // instant before the release.
        @(posedge clk);
        @(posedge hbu_tb.strobe);
        force hbu_clkrst.phase_spine = taken;
        release hbu_clkrst.phase_spine;
        @(negedge clk);
        held_edge      = hbu_tb.edge_count;
        core_rst_early = core_rst;
        if (ctl_phase !== 1'b1 || phase_spine !== 1'b1 || port_rst !== 1'b0)
          hbu_tb.error($sformatf("phase_race: ctl_phase %b, phase_spine %b, port_rst %b after edge %0d, 1 1 0 expected",
                                 ctl_phase, phase_spine, port_rst, held_edge));
        @(negedge clk);
        if (port_rst !== 1'b1)
          hbu_tb.error($sformatf("phase_race: port_rst %b after edge %0d", port_rst, held_edge + 1));
        hbu_race_pkg::window = 1'b0;
        injected++;
        $display("CHECK reset race: phase_spine held low over edge %0d, after it core_rst %b and port_rst 0, both 1 after edge %0d",
                 held_edge, core_rst_early, held_edge + 1);
      end
    end
  end

  final begin
    if (enabled && injected == 0) begin
      hbu_tb.error("phase_race: no core reset asserted under the control reset in a cycle with ctl_phase low");
      $display("BENCH FAIL after %0d errors in test reset_race", hbu_tb.errors);
    end
  end

endmodule

// ============================================================================
// Top: ready outputs against the ingress reset
// ============================================================================

// core_rst resets the ingress, which takes the beats and readback requests
// and carries out the commands written to CONTROL. No ready output may be
// high in a cycle with core_rst high, whichever register gates it, or a
// transfer or CONTROL write is answered and then lost (interface
// specification, sections 4.4 and 6.1).
module hbu_ready_reset_check (
  input logic        clk,
  input logic        rst,
  input logic        ctl_phase,
  input logic        in_ready,
  input logic        rb_req_ready,
  input logic        awvalid,
  input logic        awready,
  input logic [11:0] awaddr,
  input logic        wvalid,
  input logic        wready,
  input logic [31:0] wdata,
  input logic        arready
);

  always @(posedge clk) begin
    if (rst === 1'b1 && (in_ready === 1'b1 || rb_req_ready === 1'b1))
      hbu_tb.error($sformatf("ready_reset: in_ready %b, rb_req_ready %b in a cycle with core_rst high",
                             in_ready, rb_req_ready));
    if (rst === 1'b1 && (awready === 1'b1 || wready === 1'b1 || arready === 1'b1))
      hbu_tb.error($sformatf("ready_reset: AXI ready (aw %b w %b ar %b) in a cycle with core_rst high",
                             awready, wready, arready));
    if (rst === 1'b1 && ctl_phase === 1'b1 && awvalid === 1'b1 && awready === 1'b1)
      hbu_tb.error($sformatf("ready_reset: write address %h taken at a ctl_clk edge that ends a cycle with core_rst high",
                             awaddr));
    if (rst === 1'b1 && ctl_phase === 1'b1 && wvalid === 1'b1 && wready === 1'b1)
      hbu_tb.error($sformatf("ready_reset: write data %h taken at a ctl_clk edge that ends a cycle with core_rst high",
                             wdata));
  end

endmodule

// ============================================================================
// Top: core reset registers parted by one load
// ============================================================================

// Every register of the core reset samples the synchronizer output, which
// asserts at once, so an assertion close to a ctl_clk edge can be caught by
// some of them at that edge and by the rest at the next load. In
// +test=ready_race, and in the rounds that +test=reset_race adds, the core
// reset alone falls in a cycle with ctl_phase high, and one side is held
// over the next edge, in turn: core_rst first, core_rst last, port_rst last
// and port_rst first. The held registers are forced to their old value until
// just after the following load and then take the reset as a late
// resolution would.
module hbu_ready_race (
  input logic clk,
  input logic core_sync_n,
  input logic ctl_sync_n,
  input logic ctl_phase,
  input logic core_rst,
  input logic port_rst
);

  localparam int PATTERNS = 4;

  bit              enabled  = 1'b0;
  int              injected = 0;
  int              pattern;
  longint unsigned held_edge;
  bit              core_held;
  bit [18:0]       held;
  bit              holding  = 1'b0;
  bit              sampled;
  bit              taken;
  string           names [PATTERNS] = '{"core_rst first", "core_rst last", "port_rst last", "port_rst first"};

  // Copies 1 to 10 and the bank copies 11 to 18
  for (genvar c = 0; c < 10; c++) begin : g_copy_hold
    always @(holding) begin
      if (held[c + 1] && holding) begin
        force hbu_clkrst.g_copy[c].rst = 1'b0;
      end else if (held[c + 1]) begin
        force hbu_clkrst.g_copy[c].rst = taken;
        release hbu_clkrst.g_copy[c].rst;
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_hold
    always @(holding) begin
      if (held[b + 11] && holding) begin
        force hbu_clkrst.g_bank_reset[b].core_rst_copy = 1'b0;
      end else if (held[b + 11]) begin
        force hbu_clkrst.g_bank_reset[b].core_rst_copy = taken;
        release hbu_clkrst.g_bank_reset[b].core_rst_copy;
      end
    end
  end

  initial begin
    enabled = $test$plusargs("test=ready_race") || $test$plusargs("test=reset_race");
    if (enabled) begin
      @(posedge core_sync_n);
      forever begin
        @(negedge core_sync_n);
        if (ctl_sync_n !== 1'b1 || ctl_phase !== 1'b1 || core_rst !== 1'b0 || port_rst !== 1'b0) continue;

        // Held side
        pattern = injected % PATTERNS;
        case (pattern)
          0:       {core_held, held} = {1'b0, {19{1'b1}}};
          1:       {core_held, held} = {1'b1, 19'd0};
          2:       {core_held, held} = {1'b0, 19'd1};
          default: {core_held, held} = {1'b1, ~19'd1};
        endcase
        hbu_race_pkg::window = 1'b1;
        hbu_race_pkg::held   = held;
        if (core_held) force hbu_clkrst.core_rst = 1'b0;
        if (held[0]) force hbu_clkrst.port_rst = 1'b0;
        holding = 1'b1;

        // The free side loads at this edge
        @(posedge clk);
        held_edge = hbu_tb.edge_count;
        repeat (2) begin
          @(negedge clk);
          if (core_rst !== !core_held || port_rst !== !held[0])
            hbu_tb.error($sformatf("ready_race: core_rst %b, port_rst %b after edge %0d, %b %b expected",
                                   core_rst, port_rst, hbu_tb.edge_count, !core_held, !held[0]));
        end

        // The held side loads one load later. A force from a variable follows
        // it in Verilator, so taken changes only as the forces are released.
        sampled = ~core_sync_n;
        @(posedge clk);
        @(posedge hbu_tb.strobe);
        taken = sampled;
        if (core_held) begin
          force hbu_clkrst.core_rst = taken;
          release hbu_clkrst.core_rst;
        end
        if (held[0]) begin
          force hbu_clkrst.port_rst = taken;
          release hbu_clkrst.port_rst;
        end
        holding = 1'b0;
        @(negedge clk);
        if (core_rst !== 1'b1 || port_rst !== 1'b1)
          hbu_tb.error($sformatf("ready_race: core_rst %b, port_rst %b after edge %0d", core_rst, port_rst, held_edge + 2));
        hbu_race_pkg::window = 1'b0;
        hbu_race_pkg::held   = '0;
        injected++;
        $display("CHECK ready race: %s, held over edge %0d", names[pattern], held_edge);
      end
    end
  end

  final begin
    if (enabled && injected < PATTERNS) begin
      hbu_tb.error($sformatf("ready_race: %0d of %0d patterns applied", injected, PATTERNS));
      $display("BENCH FAIL after %0d errors in test ready_race", hbu_tb.errors);
    end
  end

endmodule

// ============================================================================
// Top: event counters behind their event registers
// ============================================================================

// The counters must show, one cycle late, what counters fed straight from
// the events would show, and read zero at the edge after a reset or clear
// as those would. The reference is the direct count, zeroed like the
// registered count.
module hbu_event_delay_check (
  input logic             clk,
  input logic             rst,
  input logic             evt_clear,
  input logic [5:0][3:0]  events,
  input logic [5:0][31:0] counts
);

  logic [5:0][31:0] direct;
  logic [5:0][31:0] delayed;
  logic             loaded = 1'b0;

  always @(posedge clk) begin
    if (loaded) begin
      for (int c = 0; c < 6; c++) begin
        if (counts[c] !== delayed[c])
          hbu_tb.error($sformatf("event_delay: counter %0d holds %0d, %0d expected", c, counts[c], delayed[c]));
      end
    end
    for (int c = 0; c < 6; c++) begin
      delayed[c] = (rst || evt_clear) ? 32'd0 : direct[c];
      direct[c]  = (rst || evt_clear) ? 32'd0 : direct[c] + 32'(events[c]);
    end
    loaded = loaded | (rst === 1'b1);
  end

endmodule

// ============================================================================
// Readback: bypass without the banks' valid bits
// ============================================================================

// The response register takes the arriving beat by index alone, so a bank
// must drive zero data whenever its valid is low, and a beat must never
// arrive into a filled slot. Both are judged from the first reset on.
module hbu_readback_beat_check #(
  parameter int NUM_BANKS = 8
) (
  input logic                     clk,
  input logic                     rst,
  input logic [NUM_BANKS-1:0]     rdb_valid,
  input logic [256*NUM_BANKS-1:0] rdb_data,
  input logic                     beat_in,
  input logic [1:0]               arrive_index,
  input logic [3:0]               filled,
  input logic [3:0]               slot_load,
  input logic [1023:0]            slot_data
);

  logic         loaded   = 1'b0;
  logic [3:0]   hold_due = '0;
  logic [255:0] held_beat [4];

  always @(posedge clk) begin
    // Judged on the slots written at the previous edge
    for (int k = 0; k < 4; k++) begin
      if (hold_due[k] && filled[k] === 1'b1 && slot_data[256*k +: 256] !== held_beat[k])
        hbu_tb.error($sformatf("readback_slot_hold: slot %0d stayed filled, beat changed from %h to %h",
                               k, held_beat[k], slot_data[256*k +: 256]));
    end

    if (loaded && rst === 1'b0) begin
      if (beat_in === 1'b1 && slot_load[arrive_index] !== 1'b1)
        hbu_tb.error($sformatf("readback_slot_gate: beat arrives into slot %0d with its clock gate closed (enables %b)",
                               arrive_index, slot_load));
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (rdb_valid[b] !== 1'b1 && rdb_data[256*b +: 256] !== '0)
          hbu_tb.error($sformatf("readback_bank_zero: bank %0d drives %h with rdb_valid %b",
                                 b, rdb_data[256*b +: 256], rdb_valid[b]));
      end
      if (beat_in !== 1'b0 && filled[arrive_index] !== 1'b0)
        hbu_tb.error($sformatf("readback_slot_free: beat arrives into slot %0d, filled %b",
                               arrive_index, filled));
    end

    // Due at the next edge
    for (int k = 0; k < 4; k++) begin
      hold_due[k]  = loaded && rst === 1'b0 && filled[k] === 1'b1;
      held_beat[k] = slot_data[256*k +: 256];
    end
    loaded = loaded | (rst === 1'b1);
  end

endmodule

// ============================================================================
// Readback: response registers parted from the readback copy
// ============================================================================

// The readback copy loads on phase_spine and the response registers at
// every edge, so a core reset assertion close to a ctl_clk edge E can be
// caught by some of them at E and by the rest one load later. In
// +test=readback_race beat 0 waits with rb_ready low when the core reset
// alone falls in a cycle that ends at E, and each round holds another set
// of the copy, the valid register and the data register over E. A held
// response register keeps its value over E and loads normally from E + 1.
// A held copy stays low until just after its next load at E + 2 and then
// takes the reset. From the cycle of the assertion to the one after E + 4,
// a beat offered must be beat 0 with its data from before the reset and
// the copy low, and rb_data must be zero while rb_valid is low (interface
// specification, sections 2.4 and 6.1). The module is bound in hbu_clkrst
// for the reason given at the copy check.
module hbu_readback_race (
  input logic clk,
  input logic core_sync_n,
  input logic ctl_sync_n,
  input logic ctl_phase,
  input logic readback_rst
);

  localparam int PATTERNS      = 8;
  localparam int READBACK_COPY = 7;

  bit              enabled  = 1'b0;
  int              injected = 0;
  int              pattern;
  bit              copy_held;
  bit              valid_held;
  bit              data_held;
  logic            held_valid;
  logic [255:0]    held_data;
  logic [255:0]    waiting_data;
  longint unsigned held_edge;
  bit              sampled;
  bit              taken;
  string           names [PATTERNS] = '{"nothing held", "copy held", "valid held", "copy and valid held",
                                        "data held", "copy and data held", "valid and data held",
                                        "copy, valid and data held"};

  // Ports at one sample point
  function automatic void check_ports();
    longint unsigned ending;
    ending = hbu_tb.edge_count + 1;
    if (hbu_top.rb_valid === 1'b1) begin
      if (readback_rst !== 1'b0)
        hbu_tb.error($sformatf("readback_race, %s: rb_valid high in the cycle ending at edge %0d with the readback copy %b",
                               names[pattern], ending, readback_rst));
      if (hbu_top.rb_beat !== 2'd0 || hbu_top.rb_data !== waiting_data)
        hbu_tb.error($sformatf("readback_race, %s: beat %0d with %h in the cycle ending at edge %0d, beat 0 with %h expected",
                               names[pattern], hbu_top.rb_beat, hbu_top.rb_data, ending, waiting_data));
    end else if (hbu_top.rb_valid === 1'b0) begin
      if (hbu_top.rb_data !== '0)
        hbu_tb.error($sformatf("readback_race, %s: rb_data %h with rb_valid low in the cycle ending at edge %0d",
                               names[pattern], hbu_top.rb_data, ending));
    end else begin
      hbu_tb.error($sformatf("readback_race, %s: rb_valid %b in the cycle ending at edge %0d",
                             names[pattern], hbu_top.rb_valid, ending));
    end
  endfunction

  initial begin
    enabled = $test$plusargs("test=readback_race");
    if (enabled) begin
      @(posedge core_sync_n);
      forever begin
        @(negedge core_sync_n);
        if (ctl_sync_n !== 1'b1 || ctl_phase !== 1'b1 || readback_rst !== 1'b0) continue;
        if (hbu_top.rb_valid !== 1'b1 || hbu_top.rb_ready !== 1'b0 || hbu_top.rb_beat !== 2'd0) continue;

        // Held side
        pattern = injected % PATTERNS;
        {data_held, valid_held, copy_held} = 3'(pattern);
        waiting_data = hbu_top.rb_data;
        held_valid   = hbu_top.u_readback.out_valid_q;
        held_data    = hbu_top.u_readback.out_data_q;
        if (copy_held) begin
          hbu_race_pkg::window = 1'b1;
          hbu_race_pkg::held   = 19'd1 << READBACK_COPY;
          force hbu_clkrst.g_copy[6].rst = 1'b0;
        end
        if (valid_held) force hbu_top.u_readback.out_valid_q = held_valid;
        if (data_held) force hbu_top.u_readback.out_data_q = held_data;

        fork
          begin
            // The free side loads at this edge
            @(posedge clk);
            held_edge = hbu_tb.edge_count;

            // A released register shows its own last load at once in the
            // bench's simulator (Verilator), so the force is kept over the
            // next edge and released just after it; the register then shows
            // its load at that edge. A simulator that keeps a released
            // register's forced value until its next load would hold it one
            // cycle longer.
            @(posedge clk);
            @(posedge hbu_tb.strobe);
            if (valid_held) release hbu_top.u_readback.out_valid_q;
            if (data_held) release hbu_top.u_readback.out_data_q;

            // The copy loads one load later
            @(negedge clk);
            sampled = ~core_sync_n;
            @(posedge clk);
            @(posedge hbu_tb.strobe);
            taken = sampled;
            if (copy_held) begin
              force hbu_clkrst.g_copy[6].rst = taken;
              release hbu_clkrst.g_copy[6].rst;
            end
            @(negedge clk);
            hbu_race_pkg::window = 1'b0;
            hbu_race_pkg::held   = '0;
          end
          repeat (6) begin
            @(negedge hbu_tb.strobe);
            check_ports();
          end
        join
        injected++;
        $display("CHECK readback race: %s over edge %0d, beat 0 waiting", names[pattern], held_edge);
      end
    end
  end

  final begin
    if (enabled && injected < PATTERNS) begin
      hbu_tb.error($sformatf("readback_race: %0d of %0d patterns applied", injected, PATTERNS));
      $display("BENCH FAIL after %0d errors in test readback_race", hbu_tb.errors);
    end
  end

endmodule

// ============================================================================
// Bindings
// ============================================================================

bind hbu_dispatch hbu_dispatch_hold_check #(
  .NUM_BANKS (NUM_BANKS)
) u_hold_check (
  .clk         (clk),
  .rst         (rst),
  .entry_valid (entry_valid),
  .write_en    (write_en),
  .gate_en     (gate_en),
  .entry_op    (entry_op),
  .entry_line  (entry_line),
  .entry_delta (entry_delta),
  .send_first  (send_first),
  .send_second (send_second),
  .lane0_load  (lane0_load),
  .lane1_load  (lane1_load),
  .lane_valid  (lane_valid),
  .dsp_valid   (dsp_valid),
  .dsp0_op     (dsp0_op),
  .dsp0_line   (dsp0_line),
  .dsp0_delta  (dsp0_delta),
  .dsp1_op     (dsp1_op),
  .dsp1_line   (dsp1_line),
  .dsp1_delta  (dsp1_delta)
);

bind hbu_dispatch hbu_dispatch_copy_check #(
  .SLICES    (SLICES),
  .CARE_BITS (CARE_BITS)
) u_copy_check (
  .clk               (clk),
  .rst               (rst),
  .entry_valid       (entry_valid),
  .pick_first        (pick_first),
  .pick_second       (pick_second),
  .free_select       (free_select),
  .sent_select       (sent_select),
  .care_state        (care_state),
  .slice_valid       (slice_valid),
  .slice_pick_first  (slice_pick_first),
  .slice_pick_second (slice_pick_second),
  .slice_free_select (slice_free_select),
  .slice_sent_select (slice_sent_select),
  .slice_care_state  (slice_care_state)
);

bind hbu_window hbu_window_hold_check u_hold_check (
  .clk        (clk),
  .rst        (rst),
  .stall      (stall),
  .exit_valid (exit_valid),
  .next_valid (next_valid),
  .slot_load  ({g_slot[3].slot_load, g_slot[2].slot_load, g_slot[1].slot_load, g_slot[0].slot_load}),
  .exit_delta (exit_delta)
);

bind hbu_top hbu_spine_check u_spine_check (
  .clk          (core_clk),
  .drained_next (drained_next),
  .outer_valid  (outer_valid)
);

// The mutant runs bind this check into a flattened netlist without the
// top's parameters, so the bank count is given as a number.
bind hbu_top hbu_clear_ready_check #(
  .NUM_BANKS (8)
) u_clear_ready_check (
  .clk          (core_clk),
  .rst          (core_rst),
  .in_ready     (in_ready),
  .rb_req_ready (rb_req_ready),
  .clr_busy     (clr_busy),
  .bank_rst_n   (bank_rst_n)
);

bind hbu_top hbu_drain_check #(
  .NUM_BANKS (8)
) u_drain_check (
  .clk        (core_clk),
  .rst        (core_rst),
  .clr_start  (clr_start),
  .flush_busy (flush_busy),
  .bank_idle  (bank_idle)
);

// Copies by number: 0 port, 1 window, 2 dispatch master selection, 3 to 6
// dispatch slice selections, 7 readback, 8 events, 9 and 10 west and east
// spine registers, 11 to 18 bank reset stages. Only 8, 9 and 11 to 14 load
// on ctl_phase.
bind hbu_clkrst hbu_reset_copy_check #(
  .COPIES (19),
  .SPINE  (19'b111_1000_0100_1111_1111)
) u_reset_copy_check (
  .clk         (core_clk),
  .ctl_phase   (ctl_phase),
  .phase_spine (phase_spine),
  .core_sync_n (core_sync_n),
  .core_rst    (core_rst),
  .copy_rst    ({g_bank_reset[7].core_rst_copy, g_bank_reset[6].core_rst_copy,
                 g_bank_reset[5].core_rst_copy, g_bank_reset[4].core_rst_copy,
                 g_bank_reset[3].core_rst_copy, g_bank_reset[2].core_rst_copy,
                 g_bank_reset[1].core_rst_copy, g_bank_reset[0].core_rst_copy,
                 outer_rst, events_rst, readback_rst, slice_rst, dispatch_rst, window_rst, port_rst})
);

bind hbu_clkrst hbu_phase_copy_check u_phase_copy_check (
  .clk         (core_clk),
  .ctl_phase   (ctl_phase),
  .phase_spine (phase_spine)
);

bind hbu_top hbu_port_reset_check u_port_reset_check (
  .clk          (core_clk),
  .rst          (core_rst),
  .in_valid     (in_valid),
  .in_ready     (in_ready),
  .rb_req_valid (rb_req_valid),
  .rb_req_ready (rb_req_ready)
);

bind hbu_clkrst hbu_phase_race u_phase_race (
  .clk         (core_clk),
  .core_sync_n (core_sync_n),
  .ctl_sync_n  (ctl_sync_n),
  .ctl_phase   (ctl_phase),
  .phase_spine (phase_spine),
  .core_rst    (core_rst),
  .port_rst    (port_rst)
);

bind hbu_top hbu_ready_reset_check u_ready_reset_check (
  .clk          (core_clk),
  .rst          (core_rst),
  .ctl_phase    (ctl_phase),
  .in_ready     (in_ready),
  .rb_req_ready (rb_req_ready),
  .awvalid      (s_axil_awvalid),
  .awready      (s_axil_awready),
  .awaddr       (s_axil_awaddr),
  .wvalid       (s_axil_wvalid),
  .wready       (s_axil_wready),
  .wdata        (s_axil_wdata),
  .arready      (s_axil_arready)
);

bind hbu_clkrst hbu_ready_race u_ready_race (
  .clk         (core_clk),
  .core_sync_n (core_sync_n),
  .ctl_sync_n  (ctl_sync_n),
  .ctl_phase   (ctl_phase),
  .core_rst    (core_rst),
  .port_rst    (port_rst)
);

bind hbu_clkrst hbu_readback_race u_readback_race (
  .clk          (core_clk),
  .core_sync_n  (core_sync_n),
  .ctl_sync_n   (ctl_sync_n),
  .ctl_phase    (ctl_phase),
  .readback_rst (readback_rst)
);

// Counters by number: 0 atomics, 1 beats, 2 stalls, 3 hits, 4 updates,
// 5 reads
bind hbu_events hbu_event_delay_check u_delay_check (
  .clk       (clk),
  .rst       (rst),
  .evt_clear (evt_clear),
  .events    ({4'(evt_read), 4'(evt_updates), 4'(evt_hits), 4'(evt_stall), 4'(evt_beat), 4'(evt_atomics)}),
  .counts    ({count_reads, count_updates, count_hits, count_stalls, count_beats, count_atomics})
);

bind hbu_readback hbu_readback_beat_check #(
  .NUM_BANKS (NUM_BANKS)
) u_beat_check (
  .clk          (clk),
  .rst          (rst),
  .rdb_valid    (rdb_valid),
  .rdb_data     (rdb_data),
  .beat_in      (beat_in),
  .arrive_index (arrive_index),
  .filled       (filled),
  .slot_load    ({g_slot[3].slot_load, g_slot[2].slot_load, g_slot[1].slot_load, g_slot[0].slot_load}),
  .slot_data    ({slot_data[3], slot_data[2], slot_data[1], slot_data[0]})
);
