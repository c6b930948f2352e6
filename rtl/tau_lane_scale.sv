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

  logic [ACC_BITS-1:0]         multiplicand;
  logic [7:0]                  operand;
  logic                        restart_q;
  logic [7:0][TOTAL_BITS-1:0]  rows;
  logic [1:0][TOTAL_BITS-1:0]  reduced;
  logic [TOTAL_BITS-1:0]       product;
  logic [TOTAL_BITS-1:0]       base;
  logic [15:0][TOTAL_BITS-1:0] total;
  logic [15:0]                 out_next;

  // Operands, zero product outside the scaler cycles
  // The scale is gated and registered a cycle ahead because it fans out to
  // every row of the multiplier.
  always_ff @(posedge clk) begin
    multiplicand <= accumulator;
    operand      <= multiply ? scale : '0;
    restart_q    <= restart;
  end

  // Rows and carry-save
  tau_lane_rows #(
    .A_BITS (ACC_BITS),
    .B_BITS (8),
    .WIDTH  (TOTAL_BITS)
  ) u_rows (
    .multiplicand (multiplicand),
    .multiplier   (operand),
    .rows         (rows)
  );

  tau_lane_csa #(
    .ROWS     (9),
    .WIDTH    (TOTAL_BITS),
    .OUT_ROWS (2)
  ) u_csa (
    .clk     (clk),
    .rows    ({PRODUCT_OFFSET, rows}),
    .reduced (reduced)
  );

  // Carry-propagate
  always_ff @(posedge clk) begin
    product <= reduced[0] + reduced[1];
  end

  // Add into the total ring, or restart it at the first segment of a tile
  assign base = restart_q ? '0 : total[0];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 15; q++) begin
      total[q] <= total[q+1];
    end
    total[15] <= base + product;
  end

  // Output requant, one element a cycle into the result word
  tau_requant #(
    .IN_BITS    (TOTAL_BITS),
    .SHIFT_BITS (6),
    .OUT_BITS   (16)
  ) u_requant_out (
    .clk    (clk),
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
