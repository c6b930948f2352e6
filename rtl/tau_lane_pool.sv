// ============================================================================
// tau_lane_pool.sv
// Pooling products and segment accumulators
// ============================================================================

// The accumulators form four columns of four, one column per multiplier.
// Every column turns by one place a cycle, so multiplier m always meets the
// head of its column, and element 4m+k sits at the head in phase k. A frame
// of 32 cycles turns each column a whole number of times, so the order holds
// from one item to the next, also across gated frames.
module tau_lane_pool (
  input  logic          clk,
  input  logic [127:0]  x_value,
  input  logic          load_value,
  input  logic [15:0]   attention,
  input  logic [3:0]    phase,
  input  logic          multiply,
  input  logic          restart,
  input  logic [3:0]    read_column,
  output logic [tau_pkg::ACC_BITS-1:0] accumulator
);

  localparam int ACC_BITS = tau_pkg::ACC_BITS;

  localparam logic [23:0] PRODUCT_OFFSET = 24'((1 << 15) + (1 << 7) - (1 << 23));

  logic [127:0]          item_value;
  logic [3:0][7:0]       select;
  logic [3:0][7:0]       operand;
  logic [3:0]            restart_q;
  logic [3:0][23:0]      product;
  logic [3:0][3:0][ACC_BITS-1:0] column;

  // Item copy for the pooling frame
  always_ff @(posedge clk) begin
    if (load_value) begin
      item_value <= x_value;
    end
  end

  // Element select, zero outside the four product cycles
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      select[m] = '0;
      for (int k = 0; k < 4; k++) begin
        select[m] |= item_value[32*m+8*k +: 8] & {8{phase[k] & multiply}};
      end
    end
  end

  // One restart flop per column keeps its fan-out to one adder
  always_ff @(posedge clk) begin
    operand   <= select;
    restart_q <= {4{restart}};
  end

  for (genvar m = 0; m < 4; m++) begin : g_unit

    logic [7:0][23:0]    rows;
    logic [1:0][23:0]    reduced;
    logic [ACC_BITS-1:0] base;

    // Rows and carry-save
    tau_lane_rows #(
      .A_BITS (16),
      .B_BITS (8),
      .WIDTH  (24)
    ) u_rows (
      .multiplicand (attention),
      .multiplier   (operand[m]),
      .rows         (rows)
    );

    tau_lane_csa #(
      .ROWS     (9),
      .WIDTH    (24),
      .OUT_ROWS (2)
    ) u_csa (
      .clk     (clk),
      .rows    ({PRODUCT_OFFSET, rows}),
      .reduced (reduced)
    );

    // Carry-propagate
    always_ff @(posedge clk) begin
      product[m] <= reduced[0] + reduced[1];
    end

    // Accumulate or restart in one cycle, then turn the column
    assign base = restart_q[m] ? '0 : column[m][0];

    always_ff @(posedge clk) begin
      column[m][0] <= column[m][1];
      column[m][1] <= column[m][2];
      column[m][2] <= column[m][3];
      column[m][3] <= base + {{(ACC_BITS-24){product[m][23]}}, product[m]};
    end

  end

  // Scaler read port
  always_comb begin
    accumulator = '0;
    for (int q = 0; q < 4; q++) begin
      accumulator |= column[q][0] & {ACC_BITS{read_column[q]}};
    end
  end

endmodule
