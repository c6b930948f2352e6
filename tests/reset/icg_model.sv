// ============================================================================
// icg_model.sv
// Four-state model of the kit's clock gate cell
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // An unknown enable latches as X and gives an unknown gated clock, so a
  // gate that reset has not opened shows in the simulation.
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
