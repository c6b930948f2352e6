// ============================================================================
// tau_result_out.sv
// Result stream output registers
// ============================================================================

module tau_result_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_out,
  input  logic         scan_en,

  // Queue read data, one cycle after the read
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         in_last,
  output logic         out_room,

  // Result stream
  output logic         res_tvalid,
  output logic [255:0] res_tdata,
  output logic         res_tlast,
  input  logic         res_tready
);

  logic         output_valid_q;
  logic         spare_valid_q;
  logic [255:0] spare_data_q;
  logic         spare_last_q;
  logic         output_enable;
  logic         output_clk;
  logic         spare_clk;

  // Reads in flight and held words never exceed two.
  assign out_room = ~((output_valid_q & spare_valid_q) |
                      (output_valid_q & in_valid) |
                      (spare_valid_q & in_valid));

  // res_tready reaches the output registers only through their clock enable.
  assign output_enable = ~output_valid_q | res_tready;

  // ==========================================================================
  // Output registers at the pins
  // ==========================================================================

  tau_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .force_open  (rst_out),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // res_tlast is a control output, so it is reset and never takes the flag of
  // an empty read.
  always_ff @(posedge output_clk) begin
    if (rst_out) begin
      output_valid_q <= 1'b0;
      res_tlast      <= 1'b0;
    end else begin
      output_valid_q <= spare_valid_q | in_valid;
      res_tlast      <= spare_valid_q ? spare_last_q : in_valid & in_last;
    end
  end

  always_ff @(posedge output_clk) begin
    res_tdata <= spare_valid_q ? spare_data_q : in_data;
  end

  assign res_tvalid = output_valid_q;

  // ==========================================================================
  // Spare register
  // ==========================================================================

  tau_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (in_valid),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data_q <= in_data;
    spare_last_q <= in_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid_q <= 1'b0;
    end else if (output_enable) begin
      spare_valid_q <= spare_valid_q & in_valid;
    end else begin
      spare_valid_q <= spare_valid_q | in_valid;
    end
  end

endmodule
