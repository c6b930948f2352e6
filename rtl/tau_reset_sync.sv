// ============================================================================
// tau_reset_sync.sv
// Reset synchronizer with early and logic outputs
// ============================================================================

module tau_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset_early,
  output logic reset
);

  logic released;
  logic reset_q;

  // The active-low level is synchronized as it is, so no gate sits before
  // the first stage.
  tau_sync u_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (reset_n),
    .q     (released)
  );

  always_ff @(posedge clk) begin
    reset_q <= ~released;
  end

  assign reset_early = ~released;
  assign reset       = reset_q;

endmodule
