// ============================================================================
// tau_hist_buffer.sv
// History ping-pong port control and bank mux register
// ============================================================================

module tau_hist_buffer (
  input  logic         clk,
  input  logic         scan_en,

  // Loader writes, one-hot by macro
  input  logic [7:0]   write_enable,
  input  logic [7:0]   write_index,
  input  logic [127:0] write_data,

  // Scheduler reads, one item a frame, one-hot by macro
  input  logic         read_valid,
  input  logic [7:0]   read_enable,
  input  logic [7:0]   read_index,
  input  logic         item_load,

  // Macro pins, macro m = 4 * buffer + index[9:8]
  output logic [7:0]   mem_enable,
  output logic [7:0]   mem_write,
  output logic [7:0]   mem_address [8],
  output logic [127:0] mem_write_data,
  input  logic [127:0] mem_read_data [8],

  output logic [127:0] item_data
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS     = 128 / GROUP_BITS;

  // ==========================================================================
  // Macro commands
  // ==========================================================================

  // Reads and writes never meet on one macro, because the loader writes only a free buffer
  // and the scheduler reads only a loaded one.
  for (genvar m = 0; m < 8; m++) begin : g_port
    assign mem_enable[m]  = write_enable[m] | read_enable[m];
    assign mem_write[m]   = write_enable[m];
    assign mem_address[m] = write_enable[m] ? write_index : read_index;
  end

  assign mem_write_data = write_data;

  // ==========================================================================
  // Bank select copies
  // ==========================================================================

  // The one-hot select is captured at the read edge and held until the next read. One copy
  // drives each group of 16 mux bits, so no select net spans the whole item.
  logic             select_clk;
  logic [7:0]       select_q [GROUPS];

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

  // ==========================================================================
  // Bank mux register
  // ==========================================================================

  logic [127:0] item_next;

  always_comb begin
    item_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < 8; m++) begin
        item_next[g*GROUP_BITS +: GROUP_BITS] = item_next[g*GROUP_BITS +: GROUP_BITS] |
          (mem_read_data[m][g*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{select_q[g][m]}});
      end
    end
  end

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
    item_data <= item_next;
  end

endmodule
