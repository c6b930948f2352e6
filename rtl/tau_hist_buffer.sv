// ============================================================================
// tau_hist_buffer.sv
// History ping-pong port control and bank mux register
// ============================================================================

module tau_hist_buffer (
  input  logic         clk,
  input  logic         scan_en,

  // Loader writes
  input  logic         write_valid,
  input  logic         write_buffer,
  input  logic [9:0]   write_index,
  input  logic [127:0] write_data,

  // Scheduler reads, one item a frame
  input  logic         read_valid,
  input  logic         read_buffer,
  input  logic [9:0]   read_index,
  input  logic         item_load,

  // Macro pins, macro m = 4 * buffer + index[9:8]
  output logic [7:0]   mem_enable,
  output logic [7:0]   mem_write,
  output logic [7:0]   mem_address [8],
  output logic [127:0] mem_write_data,
  input  logic [127:0] mem_read_data [8],

  output logic [127:0] item_data
);

  // ==========================================================================
  // Macro commands
  // ==========================================================================

  // Reads and writes never meet on one macro, because the loader writes only a free buffer
  // and the scheduler reads only a loaded one.
  for (genvar m = 0; m < 8; m++) begin : g_port
    localparam logic       BUFFER = m[2];
    localparam logic [1:0] BANK   = m[1:0];

    logic write_hit;
    logic read_hit;
    logic write_buffer_hit;

    assign write_buffer_hit = write_valid & (write_buffer == BUFFER);
    assign write_hit        = write_buffer_hit & (write_index[9:8] == BANK);
    assign read_hit         = read_valid & (read_buffer == BUFFER) & (read_index[9:8] == BANK);
    assign mem_enable[m]    = write_hit | read_hit;
    assign mem_write[m]     = write_hit;
    assign mem_address[m]   = write_buffer_hit ? write_index[7:0] : read_index[7:0];
  end

  assign mem_write_data = write_data;

  // ==========================================================================
  // Bank mux register
  // ==========================================================================

  // This register drives the item input of every lane in one hop and must not be pipelined.
  logic item_clk;

  tau_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (item_load),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk) begin
    item_data <= mem_read_data[{read_buffer, read_index[9:8]}];
  end

endmodule
