// ============================================================================
// tau_cand_buffer.sv
// Candidate ping-pong port control and lane candidate registers
// ============================================================================

module tau_cand_buffer #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         scan_en,

  // Loader writes
  input  logic         write_valid,
  input  logic         write_buffer,
  input  logic [7:0]   write_index,
  input  logic [127:0] write_data,

  // Scheduler reads, one candidate a cycle at a tile start
  input  logic         read_valid,
  input  logic         read_buffer,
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

  // ==========================================================================
  // Macro commands
  // ==========================================================================

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic write_hit;
    logic read_hit;

    assign write_hit      = write_valid & (write_buffer == b[0]);
    assign read_hit       = read_valid & (read_buffer == b[0]);
    assign mem_enable[b]  = write_hit | read_hit;
    assign mem_write[b]   = write_hit;
    assign mem_address[b] = write_hit ? write_index : read_index;
  end

  assign mem_write_data = write_data;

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
      data_q <= mem_read_data[read_buffer];
    end

    assign cand_data[l] = data_q;
  end

endmodule
