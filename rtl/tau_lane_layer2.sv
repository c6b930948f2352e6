// ============================================================================
// tau_lane_layer2.sv
// Hidden requant, layer 2 serial product, attention
// ============================================================================

module tau_lane_layer2 (
  input  logic                clk,
  input  logic [31:0]         neuron_sum,
  input  logic [7:0][7:0]     weight2,
  input  logic [31:0]         bias2,
  input  logic [4:0]          shift_hidden,
  input  logic [4:0]          shift_attention,
  input  logic [2:0]          neuron,
  input  logic                first,
  input  logic                load_sum,
  input  logic                load_attention,
  output logic [15:0]         attention
);

  localparam logic [31:0] PRODUCT_OFFSET = 32'((1 << 7) + (1 << 7) - (1 << 15));

  logic [31:0]      relu;
  logic [7:0]       hidden_next;
  logic [7:0]       hidden;
  logic [7:0][31:0] rows;
  logic [31:0]      base;
  logic [1:0][31:0] reduced;
  logic [31:0]      partial_sum;
  logic [31:0]      partial_carry;
  logic [31:0]      sum;
  logic [15:0]      attention_next;

  // Hidden value
  assign relu = neuron_sum[31] ? '0 : neuron_sum;

  tau_requant #(
    .IN_BITS    (32),
    .SHIFT_BITS (5),
    .OUT_BITS   (8)
  ) u_requant_hidden (
    .value  (relu),
    .shift  (shift_hidden),
    .result (hidden_next)
  );

  always_ff @(posedge clk) begin
    hidden <= hidden_next;
  end

  // Serial product, sum kept as a row of the carry-save tree
  tau_lane_rows #(
    .A_BITS (8),
    .B_BITS (8),
    .WIDTH  (32)
  ) u_rows (
    .multiplicand (weight2[neuron]),
    .multiplier   (hidden),
    .rows         (rows)
  );

  assign base = first ? bias2 : sum;

  tau_lane_csa #(
    .ROWS     (10),
    .WIDTH    (32),
    .OUT_ROWS (2)
  ) u_csa (
    .rows    ({base, PRODUCT_OFFSET, rows}),
    .reduced (reduced)
  );

  always_ff @(posedge clk) begin
    partial_sum   <= reduced[0];
    partial_carry <= reduced[1];
  end

  always_ff @(posedge clk) begin
    if (load_sum) begin
      sum <= partial_sum + partial_carry;
    end
  end

  // Attention weight
  tau_requant #(
    .IN_BITS    (32),
    .SHIFT_BITS (5),
    .OUT_BITS   (16)
  ) u_requant_attention (
    .value  (sum),
    .shift  (shift_attention),
    .result (attention_next)
  );

  always_ff @(posedge clk) begin
    if (load_attention) begin
      attention <= attention_next;
    end
  end

endmodule
