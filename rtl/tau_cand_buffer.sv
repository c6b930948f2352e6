// ============================================================================
// tau_cand_buffer.sv
// Candidate ping-pong port control and lane candidate registers
// ============================================================================

module tau_cand_buffer #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         scan_en,

  // Loader writes, one-hot by buffer
  input  logic [1:0]   write_enable,
  input  logic [7:0]   write_index,
  input  logic [127:0] write_data,

  // Scheduler reads, one candidate a cycle at a tile start, one-hot by buffer
  input  logic         read_valid,
  input  logic [1:0]   read_enable,
  input  logic [7:0]   read_index,
  input  logic [LANES-1:0] lane_load,

  // Macro pins, one macro a buffer
  output logic [1:0]   mem_enable,
  output logic [1:0]   mem_write,
  output logic [7:0]   mem_address [2],
  output logic [127:0] mem_write_data,
  input  logic [127:0] mem_read_data [2],

  output logic [127:0] cand_data [LANES]
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS     = 128 / GROUP_BITS;

  // ==========================================================================
  // Macro commands
  // ==========================================================================

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign mem_enable[b]  = write_enable[b] | read_enable[b];
    assign mem_write[b]   = write_enable[b];
    assign mem_address[b] = write_enable[b] ? write_index : read_index;
  end

  assign mem_write_data = write_data;

  // ==========================================================================
  // Buffer select copies and mux
  // ==========================================================================

  // The one-hot select is captured at each read edge, one copy for each group of 16 bits.
  logic         select_clk;
  logic [1:0]   select_q [GROUPS];
  logic [127:0] read_word;

  tau_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (read_valid),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      select_q[g] <= read_enable;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_mux
    assign read_word[g*GROUP_BITS +: GROUP_BITS] =
      (mem_read_data[0][g*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{select_q[g][0]}}) |
      (mem_read_data[1][g*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{select_q[g][1]}});
  end

  // ==========================================================================
  // Lane candidate registers
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic         lane_clk;
    logic [127:0] data_q;

    tau_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load[l]),
      .force_open  (1'b0),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data_q <= read_word;
    end

    assign cand_data[l] = data_q;
  end

endmodule
