// ============================================================================
// tau_regs.sv
// Register block behind the register port
// ============================================================================

module tau_regs #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_bridge,
  input  logic         scan_en,

  input  logic         request_valid,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_data,
  input  logic         request_wmem,
  output logic         request_done,
  output logic [31:0]  request_rdata,

  output logic         commit_request,
  output logic [5:0]   commit_address,
  output logic [255:0] staging,
  input  logic         commit_done,
  output logic         load_request,
  output logic         load_model,
  input  logic         load_done,
  output logic         readback_request,
  output logic [5:0]   readback_address,
  output logic [2:0]   readback_slice,
  input  logic         readback_valid,
  input  logic [31:0]  readback_data,
  input  logic [1:0]   busy,

  output logic [1:0]   model_ready,
  input  logic         hist_tlast_error,
  input  logic         cand_tlast_error
);

  import tau_pkg::*;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       is_weight;
  logic       is_weight_memory;
  logic       is_model_ctrl;
  logic       is_id;
  logic       is_status;
  logic       is_error_clear;
  logic [2:0] slice;
  logic       commit_model;
  logic [7:0] id_revision;

  // The bridge decodes the weight memory's window as it captures the request.
  assign is_weight        = request_address[15:9] == 7'd0;
  assign is_weight_memory = request_wmem;
  assign is_model_ctrl    = request_address == ADDR_MODEL_CTRL;
  assign is_id            = request_address == ADDR_ID;
  assign is_status        = request_address == ADDR_STATUS;
  assign is_error_clear   = request_address == ADDR_ERROR_CLEAR;
  assign slice            = request_address[2:0];
  assign commit_model     = request_address[8];

  // ==========================================================================
  // Request sequencing
  // ==========================================================================

  logic       started_q;
  logic       first;
  logic       staging_write;
  logic       commit_write;
  logic       commit_refused;
  logic       control_write;
  logic       readback;
  logic [1:0] load_refused;
  logic [1:0] load_todo_q;
  logic [1:0] ready_q;
  logic [2:0] error_q;
  logic [2:0] error_set;
  logic [2:0] error_clear;

  assign first          = request_valid & ~started_q;
  assign staging_write  = first & request_write & is_weight;
  assign commit_write   = request_write & is_weight & (slice == 3'd7);
  assign commit_refused = ready_q[commit_model] | busy[commit_model];
  assign control_write  = request_write & is_model_ctrl;
  assign readback       = ~request_write & is_weight_memory;
  assign load_refused   = request_data[1:0] & ~ready_q & busy;

  // A commit and a model load take a first cycle for their checks, then run
  // against the weight memory. A read-back ends when its data is valid.
  // Every other access ends in its first cycle.
  always_comb begin
    if (readback) begin
      request_done = request_valid & readback_valid;
    end else if (!started_q) begin
      request_done = request_valid & ~(commit_write & ~commit_refused) & ~control_write;
    end else if (commit_write) begin
      request_done = request_valid & commit_done;
    end else begin
      request_done = request_valid & (load_todo_q == 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_bridge) begin
      started_q <= 1'b0;
    end else if (request_done) begin
      started_q <= 1'b0;
    end else if (first) begin
      started_q <= 1'b1;
    end
  end

  // Weight memory operations
  assign commit_request = request_valid & started_q & commit_write;
  assign commit_address = {commit_model, request_address[7:3]};
  assign load_request   = request_valid & started_q & control_write & (load_todo_q != 2'b00);
  assign load_model     = ~load_todo_q[0];

  // Weight memory read-back, from the first cycle of the request
  assign readback_request = request_valid & readback;
  assign readback_address = request_address[8:3];
  assign readback_slice   = slice;

  // ==========================================================================
  // Model ready bits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_bridge) begin
      ready_q     <= 2'b00;
      load_todo_q <= 2'b00;
    end else if (first && control_write) begin
      ready_q     <= ready_q & request_data[1:0];
      load_todo_q <= request_data[1:0] & ~ready_q & ~busy;
    end else if (load_done) begin
      ready_q[load_model]     <= 1'b1;
      load_todo_q[load_model] <= 1'b0;
    end
  end

  assign model_ready = ready_q;

  // ==========================================================================
  // Sticky errors
  // ==========================================================================

  assign error_set[0] = hist_tlast_error;
  assign error_set[1] = cand_tlast_error;
  assign error_set[2] = first & ((commit_write & commit_refused) | (control_write & (load_refused != 2'b00)));

  assign error_clear = (first & request_write & is_error_clear) ? request_data[2:0] : 3'b000;

  // A set and a clear of one bit in the same cycle leave the bit set.
  always_ff @(posedge clk) begin
    if (rst_bridge) begin
      error_q <= 3'b000;
    end else begin
      error_q <= error_set | (error_q & ~error_clear);
    end
  end

  // ==========================================================================
  // Staging register
  // ==========================================================================

  for (genvar k = 0; k < 8; k++) begin : g_slice
    logic        slice_clk;
    logic [31:0] slice_q;

    tau_clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_write & (slice == 3'(k))),
      .force_open  (rst_bridge),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (rst_bridge) begin
        slice_q <= '0;
      end else begin
        slice_q <= request_data;
      end
    end

    assign staging[32*k +: 32] = slice_q;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The ID revision comes from tie cells that a metal-only fix can rewire
  tau_revision #(
    .VALUE (ID_REVISION)
  ) u_revision (
    .revision (id_revision)
  );

  always_comb begin
    request_rdata = '0;
    if (is_weight) begin
      request_rdata = staging[32*slice +: 32];
    end else if (is_weight_memory) begin
      request_rdata = readback_data;
    end else if (is_model_ctrl) begin
      request_rdata[1:0] = ready_q;
    end else if (is_id) begin
      request_rdata[7:0]  = 8'(LANES);
      request_rdata[15:8] = id_revision;
    end else if (is_status) begin
      request_rdata[2:0] = error_q;
      request_rdata[9:8] = busy;
    end
  end

endmodule
