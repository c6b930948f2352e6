// ============================================================================
// tau_lane_scale.sv
// Segment scaler, tile totals and result word
// ============================================================================

// The totals form a ring of sixteen that turns by one place a cycle, so the
// serial scaler always meets the head, and element e sits at the head in
// scaler cycle e. A frame turns the ring twice, so the order holds from one
// item to the next.
module tau_lane_scale (
  input  logic          clk,
  input  logic [tau_pkg::ACC_BITS-1:0] accumulator,
  input  logic [7:0]    scale,
  input  logic          multiply,
  input  logic          restart,
  input  logic [5:0]    shift_out,
  input  logic          shift_result,
  output logic [255:0]  result_data
);

  localparam int ACC_BITS   = tau_pkg::ACC_BITS;
  localparam int TOTAL_BITS = tau_pkg::TOTAL_BITS;
  localparam logic [TOTAL_BITS-1:0] PRODUCT_OFFSET = TOTAL_BITS'((longint'(1) << (ACC_BITS - 1))
                                                    + (longint'(1) << 7)
                                                    - (longint'(1) << (ACC_BITS + 7)));

  logic [7:0]        operand;
  logic [7:0][TOTAL_BITS-1:0]  rows;
  logic [1:0][TOTAL_BITS-1:0]  reduced;
  logic [TOTAL_BITS-1:0]       product_sum;
  logic [TOTAL_BITS-1:0]       product_carry;
  logic [TOTAL_BITS-1:0]       base;
  logic [15:0][TOTAL_BITS-1:0] total;
  logic [15:0]       out_next;

  // Rows and carry-save, zero product outside the scaler cycles
  assign operand = multiply ? scale : '0;

  tau_lane_rows #(
    .A_BITS (ACC_BITS),
    .B_BITS (8),
    .WIDTH  (TOTAL_BITS)
  ) u_rows (
    .multiplicand (accumulator),
    .multiplier   (operand),
    .rows         (rows)
  );

  tau_lane_csa #(
    .ROWS     (9),
    .WIDTH    (TOTAL_BITS),
    .OUT_ROWS (2)
  ) u_csa (
    .rows    ({PRODUCT_OFFSET, rows}),
    .reduced (reduced)
  );

  always_ff @(posedge clk) begin
    product_sum   <= reduced[0];
    product_carry <= reduced[1];
  end

  // Add into the total ring, or restart it at the first segment of a tile
  assign base = restart ? '0 : total[0];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 15; q++) begin
      total[q] <= total[q+1];
    end
    total[15] <= base + product_sum + product_carry;
  end

  // Output requant, one element a cycle into the result word
  tau_requant #(
    .IN_BITS    (TOTAL_BITS),
    .SHIFT_BITS (6),
    .OUT_BITS   (16)
  ) u_requant_out (
    .value  (total[15]),
    .shift  (shift_out),
    .result (out_next)
  );

  always_ff @(posedge clk) begin
    if (shift_result) begin
      result_data <= {out_next, result_data[255:16]};
    end
  end

endmodule
