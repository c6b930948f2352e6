// ============================================================================
// tau_lane_stage.sv
// Staged item control and clock gate of one stage
// ============================================================================

module tau_lane_stage #(
  parameter int INFO_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic                 live_in,
  input  logic [INFO_BITS-1:0] info_in,
  output logic                 live,
  output logic [INFO_BITS-1:0] info,
  output logic                 gated_clk
);

  logic gate_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= 1'b0;
      info <= '0;
    end else if (load) begin
      live <= live_in;
      info <= info_in;
    end
  end

  assign gate_enable = live;

  tau_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The stage clock follows its own item, never the tile now being issued
  always_comb begin
    assert (gate_enable == live);
  end

endmodule
