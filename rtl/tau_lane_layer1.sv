// ============================================================================
// tau_lane_layer1.sv
// Layer 1: sixteen products a cycle, neuron sums
// ============================================================================

module tau_lane_layer1 #(
  parameter int SPLIT_LEVELS = 5
) (
  input  logic                clk_chunk,
  input  logic                clk_reduce,
  input  logic                clk_sum,
  input  logic                clk_accumulate,
  input  logic [127:0]        w1_chunk,
  input  logic [511:0]        x,
  input  logic [3:0]          group,
  input  logic [2:0]          neuron,
  input  logic [7:0][31:0]    bias1,
  input  logic                first,
  output logic [31:0]         neuron_sum
);

  localparam int WIDTH = 20;
  localparam int ROWS  = 128;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      if (count > 2) begin
        count = (count / 3) * 2 + count % 3;
      end
    end
    return count;
  endfunction

  localparam int SPLIT_ROWS = rows_after(ROWS, SPLIT_LEVELS);

  // The rows leave out the sign constants of the 64 products of a neuron,
  // so each chunk sum is non-negative and below 2^20. Their sum is added to
  // the bias instead.
  localparam logic [31:0] NEURON_OFFSET = 32'(64 * (-(1 << 15) + (1 << 8)));

  logic [127:0]                 chunk;
  logic [127:0]                 operand;
  logic [ROWS-1:0][WIDTH-1:0]   rows;
  logic [SPLIT_ROWS-1:0][WIDTH-1:0] split_rows;
  logic [SPLIT_ROWS-1:0][WIDTH-1:0] split_q;
  logic [1:0][WIDTH-1:0]        reduced;
  logic [WIDTH-1:0]             chunk_sum;
  logic [WIDTH-1:0]             chunk_carry;
  logic [31:0]                  bias;
  logic [31:0]                  bias_q;
  logic [31:0]                  base;

  // Weight chunk input register
  always_ff @(posedge clk_chunk) begin
    chunk <= w1_chunk;
  end

  // Operand group select
  always_comb begin
    operand = '0;
    for (int g = 0; g < 4; g++) begin
      operand |= x[128*g +: 128] & {128{group[g]}};
    end
  end

  // Partial products
  for (genvar k = 0; k < 16; k++) begin : g_product
    tau_lane_rows #(
      .A_BITS (8),
      .B_BITS (8),
      .WIDTH  (WIDTH)
    ) u_rows (
      .multiplicand (chunk[8*k +: 8]),
      .multiplier   (operand[8*k +: 8]),
      .rows         (rows[8*k +: 8])
    );
  end

  // Carry-save, first part
  tau_lane_csa #(
    .ROWS     (ROWS),
    .WIDTH    (WIDTH),
    .LEVELS   (SPLIT_LEVELS),
    .OUT_ROWS (SPLIT_ROWS)
  ) u_csa_first (
    .rows    (rows),
    .reduced (split_rows)
  );

  always_ff @(posedge clk_reduce) begin
    split_q <= split_rows;
  end

  // Carry-save, second part
  tau_lane_csa #(
    .ROWS     (SPLIT_ROWS),
    .WIDTH    (WIDTH),
    .OUT_ROWS (2)
  ) u_csa_second (
    .rows    (split_q),
    .reduced (reduced)
  );

  // Bias of the next neuron
  assign bias = bias1[neuron];

  always_ff @(posedge clk_sum) begin
    chunk_sum   <= reduced[0];
    chunk_carry <= reduced[1];
    bias_q      <= bias + NEURON_OFFSET;
  end

  // Neuron accumulator
  assign base = first ? bias_q : neuron_sum;

  always_ff @(posedge clk_accumulate) begin
    neuron_sum <= base + {12'b0, chunk_sum} + {12'b0, chunk_carry};
  end

endmodule
