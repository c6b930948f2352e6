// ============================================================================
// tau_loader.sv
// Fills the free ping-pong buffer from the input streams
// ============================================================================

module tau_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Descriptor queue
  input  logic         desc_valid,
  input  logic [50:0]  desc_data,
  output logic         desc_pop,

  // History and candidate skid outputs
  input  logic         hist_valid,
  input  logic [127:0] hist_data,
  input  logic         hist_last,
  output logic         hist_pop,
  input  logic         cand_valid,
  input  logic [127:0] cand_data,
  input  logic         cand_last,
  output logic         cand_pop,

  // Buffer writes
  output logic [7:0]   hist_write_enable,
  output logic [7:0]   hist_write_index,
  output logic [127:0] hist_write_data,
  output logic [1:0]   cand_write_enable,
  output logic [7:0]   cand_write_index,
  output logic [127:0] cand_write_data,

  // Buffer state
  output logic [1:0]   buffer_loaded,
  output logic [50:0]  buffer_desc [2],
  input  logic         buffer_release,
  input  logic         buffer_release_index,

  // Stream errors, one-cycle pulses
  output logic         hist_tlast_error,
  output logic         cand_tlast_error
);

  logic       load_pointer_q;
  logic       loading_q;
  logic [1:0] buffer_busy_q;
  logic [1:0] buffer_loaded_q;
  logic       hist_active_q;
  logic       cand_active_q;
  logic [9:0] hist_count_q;
  logic [7:0] cand_count_q;
  logic [9:0] hist_final_q;
  logic [7:0] cand_final_q;
  logic       take;
  logic       load_done;
  logic       hist_at_final;
  logic       cand_at_final;
  logic       hist_write_valid;
  logic       cand_write_valid;

  // ==========================================================================
  // Descriptor take
  // ==========================================================================

  assign take      = desc_valid & ~buffer_busy_q[load_pointer_q] & ~loading_q;
  assign desc_pop  = take;
  assign load_done = loading_q & ~hist_active_q & ~cand_active_q & ~hist_write_valid & ~cand_write_valid;

  for (genvar b = 0; b < 2; b++) begin : g_buffer_desc
    logic        desc_clk;
    logic [50:0] desc_q;

    tau_clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (take & (load_pointer_q == b[0])),
      .force_open  (1'b0),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      desc_q <= desc_data;
    end

    assign buffer_desc[b] = desc_q;
  end

  // Buffer occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      load_pointer_q  <= 1'b0;
      loading_q       <= 1'b0;
      buffer_busy_q   <= '0;
      buffer_loaded_q <= '0;
    end else begin
      if (take) begin
        loading_q                     <= 1'b1;
        buffer_busy_q[load_pointer_q] <= 1'b1;
      end
      if (load_done) begin
        loading_q                       <= 1'b0;
        buffer_loaded_q[load_pointer_q] <= 1'b1;
        load_pointer_q                  <= ~load_pointer_q;
      end
      if (buffer_release) begin
        buffer_busy_q[buffer_release_index]   <= 1'b0;
        buffer_loaded_q[buffer_release_index] <= 1'b0;
      end
    end
  end

  assign buffer_loaded = buffer_loaded_q;

  // ==========================================================================
  // Beat counting
  // ==========================================================================

  assign hist_pop      = hist_valid & hist_active_q;
  assign cand_pop      = cand_valid & cand_active_q;
  assign hist_at_final = (hist_count_q == hist_final_q);
  assign cand_at_final = (cand_count_q == cand_final_q);

  // Error pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      hist_tlast_error <= 1'b0;
      cand_tlast_error <= 1'b0;
    end else begin
      hist_tlast_error <= hist_pop & (hist_last != hist_at_final);
      cand_tlast_error <= cand_pop & (cand_last != cand_at_final);
    end
  end

  // History counter, clocked on a take or a beat
  logic hist_count_clk;

  tau_clock_gate u_hist_count_gate (
    .clk         (clk),
    .enable      (take | hist_pop),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (hist_count_clk)
  );

  always_ff @(posedge hist_count_clk) begin
    if (rst) begin
      hist_active_q <= 1'b0;
      hist_count_q  <= '0;
      hist_final_q  <= '0;
    end else if (take) begin
      hist_active_q <= 1'b1;
      hist_count_q  <= '0;
      hist_final_q  <= desc_data[9:0];
    end else begin
      hist_active_q <= ~hist_at_final;
      hist_count_q  <= hist_count_q + 10'd1;
    end
  end

  // Candidate counter, clocked on a take or a beat
  logic cand_count_clk;

  tau_clock_gate u_cand_count_gate (
    .clk         (clk),
    .enable      (take | cand_pop),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (cand_count_clk)
  );

  always_ff @(posedge cand_count_clk) begin
    if (rst) begin
      cand_active_q <= 1'b0;
      cand_count_q  <= '0;
      cand_final_q  <= '0;
    end else if (take) begin
      cand_active_q <= 1'b1;
      cand_count_q  <= '0;
      cand_final_q  <= desc_data[17:10];
    end else begin
      cand_active_q <= ~cand_at_final;
      cand_count_q  <= cand_count_q + 8'd1;
    end
  end

  // ==========================================================================
  // Write registers
  // ==========================================================================

  // Write enables are decoded by macro here, so each macro enable pin sees one gate.
  logic hist_write_clk;
  logic cand_write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_write_enable <= '0;
      cand_write_enable <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        hist_write_enable[m] <= hist_pop & ({load_pointer_q, hist_count_q[9:8]} == 3'(m));
      end
      for (int b = 0; b < 2; b++) begin
        cand_write_enable[b] <= cand_pop & (load_pointer_q == 1'(b));
      end
    end
  end

  assign hist_write_valid = |hist_write_enable;
  assign cand_write_valid = |cand_write_enable;

  tau_clock_gate u_hist_write_gate (
    .clk         (clk),
    .enable      (hist_pop),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (hist_write_clk)
  );

  always_ff @(posedge hist_write_clk) begin
    hist_write_index <= hist_count_q[7:0];
    hist_write_data  <= hist_data;
  end

  tau_clock_gate u_cand_write_gate (
    .clk         (clk),
    .enable      (cand_pop),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (cand_write_clk)
  );

  always_ff @(posedge cand_write_clk) begin
    cand_write_index <= cand_count_q;
    cand_write_data  <= cand_data;
  end

endmodule
