// ============================================================================
// tau_lane_layer2.sv
// Hidden requant, layer 2 serial product, attention
// ============================================================================

module tau_lane_layer2 (
  input  logic                clk,
  input  logic                clk_attention,
  input  logic [31:0]         neuron_sum,
  input  logic [7:0]          weight2,
  input  logic [31:0]         bias2,
  input  logic [4:0]          shift_hidden,
  input  logic [4:0]          shift_attention,
  input  logic                first,
  input  logic                load_hidden,
  input  logic                load_attention,
  output logic [15:0]         attention
);

  localparam logic [31:0] PRODUCT_OFFSET = 32'((1 << 7) + (1 << 7) - (1 << 15));

  // Product rows are 8-bit fields at their own weight, beside the offset
  function automatic logic [9*32-1:0] product_live();
    logic [9*32-1:0] live;
    live = '0;
    for (int r = 0; r < 8; r++) begin
      live[r*32 + r +: 8] = '1;
    end
    live[8*32 +: 32] = PRODUCT_OFFSET;
    return live;
  endfunction

  logic [31:0]      relu;
  logic [7:0]       hidden_next;
  logic [7:0]       hidden;
  logic [7:0]       weight;
  logic [31:0]      bias;
  logic [7:0][31:0] rows;
  logic [1:0][31:0] product;
  logic [1:0][31:0] base;
  logic [1:0][31:0] total;
  logic [31:0]      sum;
  logic [15:0]      attention_next;

  // Hidden value
  assign relu = neuron_sum[31] ? '0 : neuron_sum;

  tau_requant #(
    .IN_BITS    (32),
    .SHIFT_BITS (5),
    .OUT_BITS   (8)
  ) u_requant_hidden (
    .clk    (clk),
    .value  (relu),
    .shift  (shift_hidden),
    .result (hidden_next)
  );

  // The hidden value is zero between neurons, so the sum takes one product
  // for each.
  always_ff @(posedge clk) begin
    hidden <= load_hidden ? hidden_next : '0;
    weight <= weight2;
    bias   <= bias2;
  end

  // Serial product
  tau_lane_rows #(
    .A_BITS (8),
    .B_BITS (8),
    .WIDTH  (32)
  ) u_rows (
    .multiplicand (weight),
    .multiplier   (hidden),
    .rows         (rows)
  );

  tau_lane_csa #(
    .ROWS     (9),
    .WIDTH    (32),
    .OUT_ROWS (2),
    .LIVE     (product_live())
  ) u_csa_product (
    .clk     (clk),
    .rows    ({PRODUCT_OFFSET, rows}),
    .reduced (product)
  );

  // Sum in carry-save form, started from the bias
  assign base = first ? {32'd0, bias} : total;

  tau_lane_csa #(
    .ROWS     (4),
    .WIDTH    (32),
    .OUT_ROWS (2)
  ) u_csa_sum (
    .clk     (clk_attention),
    .rows    ({base, product}),
    .reduced (total)
  );

  always_ff @(posedge clk_attention) begin
    sum <= total[0] + total[1];
  end

  // Attention weight
  tau_requant #(
    .IN_BITS    (32),
    .SHIFT_BITS (5),
    .OUT_BITS   (16)
  ) u_requant_attention (
    .clk    (clk_attention),
    .value  (sum),
    .shift  (shift_attention),
    .result (attention_next)
  );

  always_ff @(posedge clk_attention) begin
    if (load_attention) begin
      attention <= attention_next;
    end
  end

endmodule
