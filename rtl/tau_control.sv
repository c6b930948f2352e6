// ============================================================================
// tau_control.sv
// Register port, register block and weight store
// ============================================================================

module tau_control #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   clk_csr,
  input  logic                   rst_core,
  input  logic                   rst_bridge,
  input  logic                   rst_csr,
  input  logic                   rst_csr_early,
  input  logic                   scan_en,

  input  logic                   csr_req,
  input  logic                   csr_we,
  input  logic [15:0]            csr_addr,
  input  logic [31:0]            csr_wdata,
  output logic                   csr_ack,
  output logic [31:0]            csr_rdata,

  input  logic [4:0]             frame_cycle,
  input  logic                   token_valid,
  input  logic                   token_model,
  output logic [127:0]           w1_chunk,
  output tau_pkg::model_params_t params0,
  output tau_pkg::model_params_t params1,
  output logic [1:0]             model_ready,

  input  logic                   user_start,
  input  logic                   user_start_model,
  input  logic                   user_done,
  input  logic                   user_done_model,
  input  logic                   hist_tlast_error,
  input  logic                   cand_tlast_error
);

  // Core side of the register port
  logic         request_valid;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_data;
  logic         request_done;
  logic [31:0]  request_rdata;

  // Weight memory operations
  logic         commit_request;
  logic [5:0]   commit_address;
  logic [255:0] staging;
  logic         commit_done;
  logic         load_request;
  logic         load_model;
  logic         load_done;
  logic         request_wmem;
  logic         readback_request;
  logic [5:0]   readback_address;
  logic [2:0]   readback_slice;
  logic         readback_valid;
  logic [31:0]  readback_data;
  logic [1:0]   busy;

  tau_csr_bridge u_bridge (
    .clk_csr         (clk_csr),
    .rst_csr         (rst_csr),
    .rst_csr_early   (rst_csr_early),
    .clk             (clk),
    .rst_bridge      (rst_bridge),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_wmem    (request_wmem),
    .request_done    (request_done),
    .request_rdata   (request_rdata)
  );

  tau_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk),
    .rst_bridge       (rst_bridge),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_wmem     (request_wmem),
    .request_done     (request_done),
    .request_rdata    (request_rdata),
    .commit_request   (commit_request),
    .commit_address   (commit_address),
    .staging          (staging),
    .commit_done      (commit_done),
    .load_request     (load_request),
    .load_model       (load_model),
    .load_done        (load_done),
    .readback_request (readback_request),
    .readback_address (readback_address),
    .readback_slice   (readback_slice),
    .readback_valid   (readback_valid),
    .readback_data    (readback_data),
    .busy             (busy),
    .model_ready      (model_ready),
    .hist_tlast_error (hist_tlast_error),
    .cand_tlast_error (cand_tlast_error)
  );

  tau_weight_store u_weight_store (
    .clk              (clk),
    .rst_core         (rst_core),
    .rst_bridge       (rst_bridge),
    .scan_en          (scan_en),
    .frame_cycle      (frame_cycle),
    .token_valid      (token_valid),
    .token_model      (token_model),
    .w1_chunk         (w1_chunk),
    .commit_request   (commit_request),
    .commit_address   (commit_address),
    .commit_data      (staging),
    .commit_done      (commit_done),
    .load_request     (load_request),
    .load_model       (load_model),
    .load_done        (load_done),
    .readback_request (readback_request),
    .readback_address (readback_address),
    .readback_slice   (readback_slice),
    .readback_valid   (readback_valid),
    .readback_data    (readback_data),
    .params0          (params0),
    .params1          (params1),
    .user_start       (user_start),
    .user_start_model (user_start_model),
    .user_done        (user_done),
    .user_done_model  (user_done_model),
    .busy             (busy)
  );

endmodule
