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
  output logic                 core_rst_ctl,
  output logic                 port_rst,
  output logic                 ctl_rst,
  output logic [NUM_BANKS-1:0] bank_rst_n
);

  logic core_sync_n;
  logic ctl_sync_n;

  // Core reset
  hbu_reset_sync u_core_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .bypass    (scan_mode),
    .rst_n_out (core_sync_n)
  );

  // The core reset changes only at ctl_clk edges, where a ctl_clk copy of it
  // changes too. The AXI ready outputs are gated by that copy, so they need
  // no path from a core_clk register inside the AXI output budget.
  always_ff @(posedge core_clk) begin
    if (ctl_phase) begin
      core_rst <= ~core_sync_n;
    end
  end

  always_ff @(posedge ctl_clk) begin
    core_rst_ctl <= ~core_sync_n;
  end

  // A copy of the core reset for the ingress and readback ready outputs,
  // kept through synthesis so that it can sit beside their pins.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (ctl_phase) begin
      port_rst <= ~core_sync_n;
    end
  end

  // Phase divider
  // The phase is forced high only while both synchronizers hold their reset,
  // so that ctl_clk runs at the core rate then and a single reset never
  // moves it. The synchronizer outputs assert at once, which also gives the
  // phase a known value in the first cycle of a power-up reset.
  always_ff @(posedge core_clk) begin
    ctl_phase <= (~core_sync_n & ~ctl_sync_n) | ~ctl_phase;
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
  // every bank gets a separate driver on the spine.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_reset
    logic stage;

    (* keep *)
    always_ff @(posedge core_clk) begin
      stage         <= ~core_rst;
      bank_rst_n[b] <= stage;
    end
  end

endmodule
