// ============================================================================
// tau_requant.sv
// Shift, round half to even, saturate
// ============================================================================

module tau_requant #(
  parameter int IN_BITS    = 16,
  parameter int SHIFT_BITS = 4,
  parameter int OUT_BITS   = 8
) (
  input  logic [IN_BITS-1:0]    value,
  input  logic [SHIFT_BITS-1:0] shift,
  output logic [OUT_BITS-1:0]   result
);

  localparam logic [OUT_BITS-1:0] MAX_VALUE = {1'b0, {(OUT_BITS-1){1'b1}}};
  localparam logic [OUT_BITS-1:0] MIN_VALUE = {1'b1, {(OUT_BITS-1){1'b0}}};

  logic                      sign;
  logic signed [IN_BITS:0]   shifted;
  logic [IN_BITS-1:0]        quotient;
  logic                      half;
  logic [IN_BITS-1:0]        below_half;
  logic                      sticky;
  logic                      increment;
  logic [IN_BITS-OUT_BITS:0] upper;
  logic                      too_big;
  logic                      too_small;
  logic [OUT_BITS-1:0]       rounded;

  assign sign = value[IN_BITS-1];

  // Quotient and round bit
  // The round bit rides one place below the quotient, so one shifter gives both.
  assign shifted  = $signed({value, 1'b0}) >>> shift;
  assign quotient = shifted[IN_BITS:1];
  assign half     = shifted[0];

  // Bits below the round bit
  always_comb begin
    for (int i = 0; i < IN_BITS; i++) begin
      below_half[i] = int'(shift) > i + 1;
    end
  end

  assign sticky    = |(value & below_half);
  assign increment = half & (sticky | quotient[0]);

  // Saturation
  assign upper     = quotient[IN_BITS-1:OUT_BITS-1];
  assign too_big   = !sign && (|upper);
  assign too_small = sign && !(&upper);
  assign rounded   = quotient[OUT_BITS-1:0] + OUT_BITS'(increment);

  always_comb begin
    if (too_small) begin
      result = MIN_VALUE;
    end else if (too_big || (!sign && rounded[OUT_BITS-1])) begin
      result = MAX_VALUE;
    end else begin
      result = rounded;
    end
  end

endmodule
