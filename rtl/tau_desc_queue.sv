// ============================================================================
// tau_desc_queue.sv
// Descriptors waiting for a free buffer
// ============================================================================

module tau_desc_queue #(
  parameter int WIDTH = 51,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [PTR_BITS:0]   count_q;
  logic [PTR_BITS-1:0] write_pointer_q;
  logic [PTR_BITS-1:0] read_pointer_q;
  logic                push;
  logic [DEPTH-1:0]    entry_load;
  logic [DEPTH-1:0]    entry_clk;
  logic [WIDTH-1:0]    entry_q [DEPTH];

  assign in_ready  = (count_q != DEPTH[PTR_BITS:0]);
  assign push      = in_valid & in_ready;
  assign out_valid = (count_q != '0);
  assign out_data  = entry_q[read_pointer_q];

  // Occupancy and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q         <= '0;
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
    end else begin
      if (push && !out_pop) begin
        count_q <= count_q + 1'b1;
      end
      if (out_pop && !push) begin
        count_q <= count_q - 1'b1;
      end
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (out_pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
    end
  end

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_load[e] = push & (write_pointer_q == e[PTR_BITS-1:0]);

    tau_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[e]),
      .force_open  (1'b0),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [WIDTH-1:0] data_q;

    always_ff @(posedge entry_clk[e]) begin
      data_q <= in_data;
    end

    assign entry_q[e] = data_q;
  end

endmodule
