// ============================================================================
// hbu_clkrst.sv  Control clock divider and reset distribution
// ============================================================================

module hbu_clkrst #(
  parameter int NUM_BANKS = 8
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 ctl_rst_n,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  output logic                 ctl_clk,
  output logic                 ctl_phase,
  output logic                 core_rst,
  output logic                 port_rst,
  output logic                 window_rst,
  output logic                 dispatch_rst,
  output logic [3:0]           slice_rst,
  output logic                 readback_rst,
  output logic                 events_rst,
  output logic [1:0]           outer_rst,
  output logic                 ctl_rst,
  output logic [NUM_BANKS-1:0] bank_rst_n
);

  logic core_sync_n;
  logic ctl_sync_n;
  logic phase_spine;

  // Core reset
  hbu_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .bypass    (scan_mode),
    .rst_n_out (core_sync_n)
  );

  // core_rst resets the ingress and gates the AXI ready outputs, so the
  // logic that takes commands and the ports that accept them enter reset
  // on one register. It is clocked by ctl_clk, so the AXI outputs need no
  // path from a core_clk register inside their budget. Every register below
  // is kept, because one without the attribute is merged into a kept one of
  // the same inputs.
  (* keep *)
  always_ff @(posedge ctl_clk) begin
    core_rst <= ~core_sync_n;
  end

  // A copy of the core reset for the ingress and readback ready outputs,
  // kept through synthesis so that it can sit beside their pins. The ready
  // outputs are gated by it and by core_rst, so they are low whichever of
  // the two resolves a reset assertion first.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (phase_spine) begin
      port_rst <= ~core_sync_n;
    end
  end

  // Copies of the core reset
  // One register per load group, loaded exactly as core_rst, so that it can
  // be placed beside its loads and no reset net crosses the die in a cycle.
  // Each copy holds its value through its own output.
  localparam int COPIES = 10;

  // Copies on the spine phase: window, dispatcher, slices, readback, east
  // spine registers
  localparam logic [COPIES-1:0] SPINE_COPIES = 10'b10_0111_1111;

  logic [COPIES-1:0] copy_rst;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic rst;
    logic load;

    assign load = SPINE_COPIES[c] ? phase_spine : ctl_phase;

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (load) begin
        rst <= ~core_sync_n;
      end
    end

    assign copy_rst[c] = rst;
  end

  assign {outer_rst, events_rst, readback_rst, slice_rst, dispatch_rst, window_rst} = copy_rst;

  // Phase divider
  // The phase is forced high only while both synchronizers hold their reset,
  // so that ctl_clk runs at the core rate then and a single reset never
  // moves it. The synchronizer outputs assert at once, which also gives the
  // phase a known value in the first cycle of a power-up reset.
  logic phase_next;

  assign phase_next = (~core_sync_n & ~ctl_sync_n) | ~ctl_phase;

  (* keep *)
  always_ff @(posedge core_clk) begin
    ctl_phase <= phase_next;
  end

  // Spine phase
  // Only the copies of the west end (the event counters, the west spine
  // registers and banks 0 to 3) load on ctl_phase. port_rst and every copy
  // from the centre column eastwards load on this second register, so the
  // gate joining the phase and the synchronizer for them can sit beside
  // their loads instead of beside the divider at the west end. It takes the
  // divider's next value, so it equals ctl_phase from the first edge on.
  // Both registers are kept, because synthesis otherwise merges them.
  (* keep *)
  always_ff @(posedge core_clk) begin
    phase_spine <= phase_next;
  end

  hbu_icg u_ctl_gate (
    .clk     (core_clk),
    .en      (ctl_phase),
    .test_en (scan_en),
    .gclk    (ctl_clk)
  );

  // Control reset
  hbu_reset_sync u_ctl_sync (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .bypass    (scan_mode),
    .rst_n_out (ctl_sync_n)
  );

  always_ff @(posedge ctl_clk) begin
    ctl_rst <= ~ctl_sync_n;
  end

  // Bank reset pipeline
  // Each bank has its own register pair, kept through synthesis, so that
  // every bank gets a separate driver on the spine. The pair starts from a
  // copy of core_rst of its own.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_reset
    logic core_rst_copy;
    logic stage;
    logic load;

    assign load = (b >= NUM_BANKS / 2) ? phase_spine : ctl_phase;

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (load) begin
        core_rst_copy <= ~core_sync_n;
      end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      stage         <= ~core_rst_copy;
      bank_rst_n[b] <= stage;
    end
  end

endmodule
