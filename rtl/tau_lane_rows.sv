// ============================================================================
// tau_lane_rows.sv
// Partial product rows of a signed product
// ============================================================================

// Baugh-Wooley rows: every row is a non-negative field. The sign terms add up
// to the constant 2^(A-1) + 2^(B-1) - 2^(A+B-1), which the caller adds once.
module tau_lane_rows #(
  parameter int A_BITS   = 8,
  parameter int B_BITS   = 8,
  parameter int WIDTH    = 16
) (
  input  logic [A_BITS-1:0]              multiplicand,
  input  logic [B_BITS-1:0]              multiplier,
  output logic [B_BITS-1:0][WIDTH-1:0]   rows
);

  logic [B_BITS-1:0][A_BITS-1:0] fields;

  always_comb begin
    for (int i = 0; i < B_BITS - 1; i++) begin
      fields[i] = {~(multiplicand[A_BITS-1] & multiplier[i]),
                   multiplicand[A_BITS-2:0] & {(A_BITS-1){multiplier[i]}}};
    end
    fields[B_BITS-1] = {multiplicand[A_BITS-1] & multiplier[B_BITS-1],
                        ~(multiplicand[A_BITS-2:0] & {(A_BITS-1){multiplier[B_BITS-1]}})};
  end

  always_comb begin
    for (int i = 0; i < B_BITS; i++) begin
      rows[i] = WIDTH'(fields[i]) << i;
    end
  end

endmodule
