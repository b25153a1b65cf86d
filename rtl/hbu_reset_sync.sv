// ============================================================================
// hbu_reset_sync.sv  Asynchronous-assert reset synchronizer
// ============================================================================

module hbu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic bypass,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Test mode takes the reset input directly
  assign rst_n_out = bypass ? rst_n_in : stage[1];

endmodule
