// ============================================================================
// tau_lane_layer1.sv
// Layer 1: sixteen products a cycle, neuron sums
// ============================================================================

module tau_lane_layer1 (
  input  logic                clk_chunk,
  input  logic                clk_reduce,
  input  logic                clk_sum,
  input  logic                clk_accumulate,
  input  logic                clk_neuron,
  input  logic [127:0]        w1_chunk,
  input  logic [511:0]        x,
  input  logic [3:0]          group,
  input  logic [2:0]          neuron,
  input  logic [7:0][31:0]    bias1,
  input  logic                first,
  output logic [31:0]         neuron_sum
);

  localparam int WIDTH      = 20;
  localparam int ROWS       = 128;
  localparam int CHUNK_ROWS = 6;

  // The rows leave out the sign constants of the 64 products of a neuron,
  // so each chunk sum is non-negative and below 2^20. Their sum enters as
  // the carry row of the bias instead.
  localparam logic [31:0] NEURON_OFFSET = 32'(64 * (-(1 << 15) + (1 << 8)));

  // Each product row is an 8-bit field at its own weight
  function automatic logic [ROWS*WIDTH-1:0] row_live();
    logic [ROWS*WIDTH-1:0] live;
    live = '0;
    for (int r = 0; r < ROWS; r++) begin
      live[r*WIDTH + r%8 +: 8] = '1;
    end
    return live;
  endfunction

  logic [127:0]                     chunk;
  logic [127:0]                     operand;
  logic [127:0]                     select;
  logic [ROWS-1:0][WIDTH-1:0]       rows;
  logic [CHUNK_ROWS-1:0][WIDTH-1:0] chunk_rows;
  logic [31:0]                      bias_q;
  logic [1:0][31:0]                 base;
  logic [1:0][31:0]                 total;

  // Weight chunk and its operand group
  always_comb begin
    select = '0;
    for (int g = 0; g < 4; g++) begin
      select |= x[128*g +: 128] & {128{group[g]}};
    end
  end

  always_ff @(posedge clk_chunk) begin
    chunk   <= w1_chunk;
    operand <= select;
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

  // Carry-save, four levels a cycle
  tau_lane_csa #(
    .ROWS     (ROWS),
    .WIDTH    (WIDTH),
    .LEVELS   (8),
    .OUT_ROWS (CHUNK_ROWS),
    .CUTS     (1 << 4),
    .CLOCKS   (2),
    .LIVE     (row_live())
  ) u_csa_chunk (
    .clk     ({clk_sum, clk_reduce}),
    .rows    (rows),
    .reduced (chunk_rows)
  );

  // Bias of the next neuron
  always_ff @(posedge clk_sum) begin
    bias_q <= bias1[neuron];
  end

  // Neuron accumulator, kept in carry-save form
  // The accumulator rows enter the tree last, so the loop is three levels.
  assign base = first ? {NEURON_OFFSET, bias_q} : total;

  tau_lane_csa #(
    .ROWS     (CHUNK_ROWS + 2),
    .WIDTH    (32),
    .OUT_ROWS (2)
  ) u_csa_accumulate (
    .clk     (clk_accumulate),
    .rows    ({base, 32'(chunk_rows[5]), 32'(chunk_rows[4]), 32'(chunk_rows[3]),
               32'(chunk_rows[2]), 32'(chunk_rows[1]), 32'(chunk_rows[0])}),
    .reduced (total)
  );

  always_ff @(posedge clk_neuron) begin
    neuron_sum <= total[0] + total[1];
  end

endmodule
