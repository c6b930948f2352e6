// ============================================================================
// tau_result_queue.sv
// Result queue pointers, tlast flags and read scheduling
// ============================================================================

module tau_result_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Writer
  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic         write_last,

  // Output stage
  input  logic         out_room,
  output logic         read_valid,
  output logic         read_last,

  // One pulse for every word read out of the macro
  output logic         read_taken,

  // Macro pins
  output logic         mem_enable,
  output logic         mem_write,
  output logic [5:0]   mem_address,
  output logic [255:0] mem_write_data
);

  logic [5:0]  write_pointer_q;
  logic [5:0]  read_pointer_q;
  logic [6:0]  count_q;
  logic        read_go;
  logic [63:0] last_flags_q;

  // Writes have priority. The reservation rule keeps a free word for every write.
  assign read_go    = ~write_valid & (count_q != 7'd0) & out_room;
  assign read_taken = read_go;

  assign mem_enable     = write_valid | read_go;
  assign mem_write      = write_valid;
  assign mem_address    = write_valid ? write_pointer_q : read_pointer_q;
  assign mem_write_data = write_data;

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      read_valid      <= 1'b0;
    end else begin
      read_valid <= read_go;
      if (write_valid) begin
        write_pointer_q <= write_pointer_q + 6'd1;
      end
      if (read_go) begin
        read_pointer_q <= read_pointer_q + 6'd1;
      end
      if (write_valid) begin
        count_q <= count_q + 7'd1;
      end
      if (read_go) begin
        count_q <= count_q - 7'd1;
      end
    end
  end

  // A write into a full queue would overwrite an unread result: the
  // scheduler's reservation must rule it out.
  no_overflow : assert property (@(posedge clk) disable iff (rst)
    !(write_valid && count_q == 7'd64));

  // tlast flags beside the macro
  logic flags_clk;

  tau_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (write_valid),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    last_flags_q[write_pointer_q] <= write_last;
  end

  // Sampled at the read edge, so it lines up with the macro read data
  always_ff @(posedge clk) begin
    read_last <= last_flags_q[read_pointer_q];
  end

endmodule
