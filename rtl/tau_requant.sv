// ============================================================================
// tau_requant.sv
// Two-cycle shift, round half to even, saturate
// ============================================================================

// The shift, the round decision and the range check end at a register. The
// increment and the clamp follow combinationally, so the caller registers
// the result one cycle after it presents the value.
module tau_requant #(
  parameter int IN_BITS    = 16,
  parameter int SHIFT_BITS = 4,
  parameter int OUT_BITS   = 8
) (
  input  logic                  clk,
  input  logic [IN_BITS-1:0]    value,
  input  logic [SHIFT_BITS-1:0] shift,
  output logic [OUT_BITS-1:0]   result
);

  localparam logic [OUT_BITS-1:0] MAX_VALUE = {1'b0, {(OUT_BITS-1){1'b1}}};
  localparam logic [OUT_BITS-1:0] MIN_VALUE = {1'b1, {(OUT_BITS-1){1'b0}}};

  logic                      sign;
  logic [OUT_BITS:0]         shifted;
  logic [OUT_BITS-1:0]       quotient;
  logic                      half;
  logic [IN_BITS-1:0]        below_half;
  logic [IN_BITS-1:0]        above_range;
  logic                      sticky;
  logic                      too_big;
  logic                      too_small;
  logic [OUT_BITS-1:0]       quotient_q;
  logic                      increment_q;
  logic                      sign_q;
  logic                      too_big_q;
  logic                      too_small_q;
  logic [OUT_BITS-1:0]       rounded;

  assign sign = value[IN_BITS-1];

  // Quotient and round bit
  // The round bit rides one place below the quotient, so one shifter gives both.
  assign shifted  = (OUT_BITS+1)'($signed({value, 1'b0}) >>> shift);
  assign quotient = shifted[OUT_BITS:1];
  assign half     = shifted[0];

  // Bits below the round bit, and bits above the output range
  // The range is checked on the value itself, beside the shifter.
  always_comb begin
    for (int i = 0; i < IN_BITS; i++) begin
      below_half[i]  = int'(shift) > i + 1;
      above_range[i] = int'(shift) + OUT_BITS - 1 <= i;
    end
  end

  assign sticky    = |(value & below_half);
  assign too_big   = !sign && (|(value & above_range));
  assign too_small = sign && !(&(value | ~above_range));

  always_ff @(posedge clk) begin
    quotient_q  <= quotient;
    increment_q <= half & (sticky | quotient[0]);
    sign_q      <= sign;
    too_big_q   <= too_big;
    too_small_q <= too_small;
  end

  // Round and saturate
  assign rounded = quotient_q + OUT_BITS'(increment_q);

  always_comb begin
    if (too_small_q) begin
      result = MIN_VALUE;
    end else if (too_big_q || (!sign_q && rounded[OUT_BITS-1])) begin
      result = MAX_VALUE;
    end else begin
      result = rounded;
    end
  end

endmodule
