// ============================================================================
// tau_stream_in.sv
// Input register and skid register with registered ready
// ============================================================================

module tau_stream_in #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_ready,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             ready_q;
  logic             input_valid_q;
  logic [WIDTH-1:0] input_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             skid_load;
  logic             skid_valid_next;
  logic             input_clk;
  logic             skid_clk;

  // The skid register holds the older beat, so it is the head when valid.
  assign out_valid = skid_valid_q | input_valid_q;
  assign out_data  = skid_valid_q ? skid_data_q : input_data_q;

  assign skid_load       = skid_valid_q ? (out_pop & input_valid_q) : (input_valid_q & ~out_pop);
  assign skid_valid_next = skid_valid_q ? (~out_pop | input_valid_q) : (input_valid_q & ~out_pop);

  // ==========================================================================
  // Input register
  // ==========================================================================

  // The port meets only this register, enabled by the registered ready.
  tau_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ready_q),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data_q <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid_q <= 1'b0;
    end else if (ready_q) begin
      input_valid_q <= in_valid;
    end else if (out_pop & skid_valid_q) begin
      input_valid_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Skid register
  // ==========================================================================

  tau_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= input_data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
    end
  end

  // The ready flop resets one cycle ahead of the logic, so no beat is taken on an edge
  // where the registers behind it are in reset.
  always_ff @(posedge clk) begin
    if (rst_ready) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next;
    end
  end

  assign in_ready = ready_q;

endmodule
