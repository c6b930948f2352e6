// ============================================================================
// tau_lane_operand.sv
// Operand stage: difference and product, layer 1 operands
// ============================================================================

// Four shared units take elements 4k..4k+3 in phase k. Each x group is
// written in the four cycles between its last read for the previous item and
// its first read for this one, so the difference and product need no staging
// copy.
module tau_lane_operand (
  input  logic           clk,
  input  logic [127:0]   item_candidate,
  input  logic [127:0]   item_value,
  input  logic [3:0]     phase,
  input  logic           load_candidate,
  input  logic           load_value,
  input  logic [3:0]     load_difference,
  input  logic [3:0]     load_product,
  input  logic [3:0]     shift_difference,
  input  logic [3:0]     shift_product,
  output logic [511:0]   x
);

  localparam logic [15:0] PRODUCT_OFFSET = 16'((1 << 7) + (1 << 7) - (1 << 15));

  logic [3:0][7:0]  select_candidate;
  logic [3:0][7:0]  select_value;
  logic [3:0][7:0]  operand_candidate;
  logic [3:0][7:0]  operand_value;
  logic [3:0][8:0]  difference;
  logic [3:0][15:0] product;
  logic [3:0][7:0]  difference_out;
  logic [3:0][7:0]  product_out;
  logic [127:0]     x_candidate;
  logic [127:0]     x_value;
  logic [127:0]     x_difference;
  logic [127:0]     x_product;

  // Element select
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      select_candidate[m] = '0;
      select_value[m]     = '0;
      for (int k = 0; k < 4; k++) begin
        select_candidate[m] |= item_candidate[32*k+8*m +: 8] & {8{phase[k]}};
        select_value[m]     |= item_value[32*k+8*m +: 8] & {8{phase[k]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_candidate <= select_candidate;
    operand_value     <= select_value;
  end

  for (genvar m = 0; m < 4; m++) begin : g_unit

    logic [7:0][15:0] rows;
    logic [1:0][15:0] reduced;

    // Difference
    always_ff @(posedge clk) begin
      difference[m] <= {operand_candidate[m][7], operand_candidate[m]}
                     - {operand_value[m][7], operand_value[m]};
    end

    tau_requant #(
      .IN_BITS    (9),
      .SHIFT_BITS (4),
      .OUT_BITS   (8)
    ) u_requant_difference (
      .clk    (clk),
      .value  (difference[m]),
      .shift  (shift_difference),
      .result (difference_out[m])
    );

    // Product: rows and carry-save
    tau_lane_rows #(
      .A_BITS (8),
      .B_BITS (8),
      .WIDTH  (16)
    ) u_rows (
      .multiplicand (operand_candidate[m]),
      .multiplier   (operand_value[m]),
      .rows         (rows)
    );

    tau_lane_csa #(
      .ROWS     (9),
      .WIDTH    (16),
      .OUT_ROWS (2)
    ) u_csa (
      .clk     (clk),
      .rows    ({PRODUCT_OFFSET, rows}),
      .reduced (reduced)
    );

    // Product: carry-propagate
    always_ff @(posedge clk) begin
      product[m] <= reduced[0] + reduced[1];
    end

    tau_requant #(
      .IN_BITS    (16),
      .SHIFT_BITS (4),
      .OUT_BITS   (8)
    ) u_requant_product (
      .clk    (clk),
      .value  (product[m]),
      .shift  (shift_product),
      .result (product_out[m])
    );

  end

  // Layer 1 operands
  always_ff @(posedge clk) begin
    if (load_candidate) begin
      x_candidate <= item_candidate;
    end
    if (load_value) begin
      x_value <= item_value;
    end
    for (int k = 0; k < 4; k++) begin
      if (load_difference[k]) begin
        x_difference[32*k +: 32] <= difference_out;
      end
      if (load_product[k]) begin
        x_product[32*k +: 32] <= product_out;
      end
    end
  end

  assign x = {x_product, x_difference, x_value, x_candidate};

endmodule
