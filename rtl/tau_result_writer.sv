// ============================================================================
// tau_result_writer.sv
// Collects lane result words in lane order
// ============================================================================

module tau_result_writer #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Lane results
  input  logic [LANES-1:0] lane_valid,
  input  logic [255:0]     lane_data [LANES],
  input  logic [LANES-1:0] lane_last,
  input  logic [LANES-1:0] lane_model,
  output logic [LANES-1:0] lane_taken,

  // Queue write
  output logic             write_valid,
  output logic [255:0]     write_data,
  output logic             write_last,

  // Last word of a user written
  output logic             user_done,
  output logic             user_done_model
);

  logic [LANES-1:0] taken_mask_q;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] select;
  logic             select_any;
  logic [255:0]     select_data;
  logic             select_last;
  logic             select_model;

  // Lowest pending lane first. A taken lane stays masked until it drops result_valid.
  assign pending = lane_valid & ~taken_mask_q;

  always_comb begin
    select       = '0;
    select_data  = '0;
    select_last  = 1'b0;
    select_model = 1'b0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (pending[l]) begin
        select       = '0;
        select[l]    = 1'b1;
        select_data  = lane_data[l];
        select_last  = lane_last[l];
        select_model = lane_model[l];
      end
    end
  end

  assign select_any = |pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_mask_q    <= '0;
      lane_taken      <= '0;
      write_valid     <= 1'b0;
      write_last      <= 1'b0;
      user_done       <= 1'b0;
      user_done_model <= 1'b0;
    end else begin
      taken_mask_q    <= lane_valid & (taken_mask_q | select);
      lane_taken      <= select;
      write_valid     <= select_any;
      write_last      <= select_last;
      user_done       <= select_any & select_last;
      user_done_model <= select_model;
    end
  end

  // Write data
  logic data_clk;

  tau_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (select_any),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= select_data;
  end

endmodule
