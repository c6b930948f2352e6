// ============================================================================
// tau.sv
// Target attention unit, top level
// ============================================================================

// The lane count comes from the define TAU_LANES where a configuration sets
// it (four in the derivative tau_l4) and is 3 without it.
module tau #(
`ifdef TAU_LANES
  parameter int LANES = `TAU_LANES
`else
  parameter int LANES = 3
`endif
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_csr,
  input  logic         rst_csr_n,

  // Descriptor
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // History stream
  input  logic         hist_tvalid,
  output logic         hist_tready,
  input  logic [127:0] hist_tdata,
  input  logic         hist_tlast,

  // Candidate stream
  input  logic         cand_tvalid,
  output logic         cand_tready,
  input  logic [127:0] cand_tdata,
  input  logic         cand_tlast,

  // Result stream
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [255:0] res_tdata,
  output logic         res_tlast,

  // Register port
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // Scan
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan chains are stitched into the netlist after placement.
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  import tau_pkg::*;

  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_early;
  logic core_reset;
  logic core_ready_reset;
  logic csr_reset_early;
  logic csr_reset;
  logic bridge_reset;

  tau_reset_sync u_reset_core (
    .clk         (clk),
    .reset_n     (rst_n),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  tau_reset_sync u_reset_csr (
    .clk         (clk_csr),
    .reset_n     (rst_csr_n),
    .reset_early (csr_reset_early),
    .reset       (csr_reset)
  );

  // The core half of the bridge needs only the logic reset.
  // verilator lint_off PINCONNECTEMPTY
  tau_reset_sync u_reset_bridge (
    .clk         (clk),
    .reset_n     (rst_csr_n),
    .reset_early (),
    .reset       (bridge_reset)
  );
  // verilator lint_on PINCONNECTEMPTY

  assign core_ready_reset = core_reset_early | core_reset;

  // ==========================================================================
  // Input skid registers
  // ==========================================================================

  logic         desc_out_valid;
  logic [50:0]  desc_out_data;
  logic         desc_out_pop;
  logic         hist_out_valid;
  logic [128:0] hist_out_data;
  logic         hist_out_pop;
  logic         cand_out_valid;
  logic [128:0] cand_out_data;
  logic         cand_out_pop;

  // Descriptor bits 63:51 are reserved and never registered.
  // verilator lint_off UNUSEDSIGNAL
  logic [12:0]  desc_reserved;
  assign desc_reserved = desc_data[63:51];
  // verilator lint_on UNUSEDSIGNAL

  tau_stream_in #(
    .WIDTH (51)
  ) u_desc_in (
    .clk       (clk),
    .rst       (core_reset),
    .rst_ready (core_ready_reset),
    .scan_en   (scan_en),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   (desc_data[50:0]),
    .out_valid (desc_out_valid),
    .out_data  (desc_out_data),
    .out_pop   (desc_out_pop)
  );

  tau_stream_in #(
    .WIDTH (129)
  ) u_hist_in (
    .clk       (clk),
    .rst       (core_reset),
    .rst_ready (core_ready_reset),
    .scan_en   (scan_en),
    .in_valid  (hist_tvalid),
    .in_ready  (hist_tready),
    .in_data   ({hist_tlast, hist_tdata}),
    .out_valid (hist_out_valid),
    .out_data  (hist_out_data),
    .out_pop   (hist_out_pop)
  );

  tau_stream_in #(
    .WIDTH (129)
  ) u_cand_in (
    .clk       (clk),
    .rst       (core_reset),
    .rst_ready (core_ready_reset),
    .scan_en   (scan_en),
    .in_valid  (cand_tvalid),
    .in_ready  (cand_tready),
    .in_data   ({cand_tlast, cand_tdata}),
    .out_valid (cand_out_valid),
    .out_data  (cand_out_data),
    .out_pop   (cand_out_pop)
  );

  // ==========================================================================
  // Descriptor queue and loader
  // ==========================================================================

  logic         queue_valid;
  logic [50:0]  queue_data;
  logic         queue_pop;
  logic         queue_ready;

  tau_desc_queue #(
    .WIDTH (51),
    .DEPTH (4)
  ) u_desc_queue (
    .clk       (clk),
    .rst       (core_reset),
    .scan_en   (scan_en),
    .in_valid  (desc_out_valid),
    .in_ready  (queue_ready),
    .in_data   (desc_out_data),
    .out_valid (queue_valid),
    .out_data  (queue_data),
    .out_pop   (queue_pop)
  );

  assign desc_out_pop = desc_out_valid & queue_ready;

  logic [7:0]                hist_write_enable;
  logic [7:0]                hist_write_index;
  logic [ITEM_BITS-1:0]      hist_write_data;
  logic [1:0]                cand_write_enable;
  logic [CAND_ADDR_BITS-1:0] cand_write_index;
  logic [ITEM_BITS-1:0]      cand_write_data;
  logic [1:0]                buffer_loaded;
  logic [50:0]               buffer_desc [2];
  logic                      buffer_release;
  logic                      buffer_release_index;
  logic                      hist_tlast_error;
  logic                      cand_tlast_error;

  tau_loader u_loader (
    .clk                  (clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .desc_valid           (queue_valid),
    .desc_data            (queue_data),
    .desc_pop             (queue_pop),
    .hist_valid           (hist_out_valid),
    .hist_data            (hist_out_data[127:0]),
    .hist_last            (hist_out_data[128]),
    .hist_pop             (hist_out_pop),
    .cand_valid           (cand_out_valid),
    .cand_data            (cand_out_data[127:0]),
    .cand_last            (cand_out_data[128]),
    .cand_pop             (cand_out_pop),
    .hist_write_enable    (hist_write_enable),
    .hist_write_index     (hist_write_index),
    .hist_write_data      (hist_write_data),
    .cand_write_enable    (cand_write_enable),
    .cand_write_index     (cand_write_index),
    .cand_write_data      (cand_write_data),
    .buffer_loaded        (buffer_loaded),
    .buffer_desc          (buffer_desc),
    .buffer_release       (buffer_release),
    .buffer_release_index (buffer_release_index),
    .hist_tlast_error     (hist_tlast_error),
    .cand_tlast_error     (cand_tlast_error)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  logic [4:0]       frame_cycle;
  logic [1:0]       model_ready;
  logic             user_start;
  logic             user_start_model;
  logic             queue_read;
  logic             token_valid;
  logic [LANES-1:0] token_active;
  logic             token_model;
  logic [1:0]       token_segment;
  logic             token_segment_end;
  logic             token_tile_end;
  logic [LANES-1:0] token_result_last;
  logic             hist_read_valid;
  logic [7:0]       hist_read_enable;
  logic [7:0]       hist_read_index;
  logic             item_load;
  logic             cand_read_valid;
  logic [1:0]       cand_read_enable;
  logic [7:0]       cand_read_index;
  logic [LANES-1:0] cand_load;

  tau_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                  (clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .frame_cycle          (frame_cycle),
    .buffer_loaded        (buffer_loaded),
    .buffer_desc          (buffer_desc),
    .buffer_release       (buffer_release),
    .buffer_release_index (buffer_release_index),
    .model_ready          (model_ready),
    .user_start           (user_start),
    .user_start_model     (user_start_model),
    .queue_read           (queue_read),
    .token_valid          (token_valid),
    .token_active         (token_active),
    .token_model          (token_model),
    .token_segment        (token_segment),
    .token_segment_end    (token_segment_end),
    .token_tile_end       (token_tile_end),
    .token_result_last    (token_result_last),
    .hist_read_valid      (hist_read_valid),
    .hist_read_enable     (hist_read_enable),
    .hist_read_index      (hist_read_index),
    .item_load            (item_load),
    .cand_read_valid      (cand_read_valid),
    .cand_read_enable     (cand_read_enable),
    .cand_read_index      (cand_read_index),
    .cand_load            (cand_load)
  );

  // ==========================================================================
  // History buffer
  // ==========================================================================

  logic [7:0]           hist_mem_enable;
  logic [7:0]           hist_mem_write;
  logic [7:0]           hist_mem_address [8];
  logic [127:0]         hist_mem_write_data;
  logic [127:0]         hist_mem_read_data [8];
  logic [63:0]          hist_mem_address_bus;
  logic [1023:0]        hist_mem_read_bus;
  logic [ITEM_BITS-1:0] item_data;

  tau_hist_buffer u_hist_buffer (
    .clk            (clk),
    .scan_en        (scan_en),
    .write_enable   (hist_write_enable),
    .write_index    (hist_write_index),
    .write_data     (hist_write_data),
    .read_valid     (hist_read_valid),
    .read_enable    (hist_read_enable),
    .read_index     (hist_read_index),
    .item_load      (item_load),
    .mem_enable     (hist_mem_enable),
    .mem_write      (hist_mem_write),
    .mem_address    (hist_mem_address),
    .mem_write_data (hist_mem_write_data),
    .mem_read_data  (hist_mem_read_data),
    .item_data      (item_data)
  );

  for (genvar m = 0; m < 8; m++) begin : g_hist_bus
    assign hist_mem_address_bus[8*m +: 8]   = hist_mem_address[m];
    assign hist_mem_read_data[m]            = hist_mem_read_bus[128*m +: 128];
  end

  // Item i of buffer b is in macro 4b + i[9:8] at address i[7:0].
  tau_sram_256x128 u_hist_mem [7:0] (
    .clk        (clk),
    .enable     (hist_mem_enable),
    .write      (hist_mem_write),
    .address    (hist_mem_address_bus),
    .write_data (hist_mem_write_data),
    .read_data  (hist_mem_read_bus)
  );

  // ==========================================================================
  // Candidate buffer
  // ==========================================================================

  logic [1:0]   cand_mem_enable;
  logic [1:0]   cand_mem_write;
  logic [7:0]   cand_mem_address [2];
  logic [127:0] cand_mem_write_data;
  logic [127:0] cand_mem_read_data [2];
  logic [15:0]  cand_mem_address_bus;
  logic [255:0] cand_mem_read_bus;
  logic [127:0] lane_cand_data [LANES];

  tau_cand_buffer #(
    .LANES (LANES)
  ) u_cand_buffer (
    .clk            (clk),
    .scan_en        (scan_en),
    .write_enable   (cand_write_enable),
    .write_index    (cand_write_index),
    .write_data     (cand_write_data),
    .read_valid     (cand_read_valid),
    .read_enable    (cand_read_enable),
    .read_index     (cand_read_index),
    .lane_load      (cand_load),
    .mem_enable     (cand_mem_enable),
    .mem_write      (cand_mem_write),
    .mem_address    (cand_mem_address),
    .mem_write_data (cand_mem_write_data),
    .mem_read_data  (cand_mem_read_data),
    .cand_data      (lane_cand_data)
  );

  for (genvar b = 0; b < 2; b++) begin : g_cand_bus
    assign cand_mem_address_bus[8*b +: 8] = cand_mem_address[b];
    assign cand_mem_read_data[b]          = cand_mem_read_bus[128*b +: 128];
  end

  tau_sram_256x128 u_cand_mem [1:0] (
    .clk        (clk),
    .enable     (cand_mem_enable),
    .write      (cand_mem_write),
    .address    (cand_mem_address_bus),
    .write_data (cand_mem_write_data),
    .read_data  (cand_mem_read_bus)
  );

  // ==========================================================================
  // Control, register port and weights
  // ==========================================================================

  logic [127:0]  w1_chunk;
  model_params_t params0;
  model_params_t params1;
  logic          user_done;
  logic          user_done_model;

  tau_control #(
    .LANES (LANES)
  ) u_control (
    .clk              (clk),
    .clk_csr          (clk_csr),
    .rst_core         (core_reset),
    .rst_bridge       (bridge_reset),
    .rst_csr          (csr_reset),
    .rst_csr_early    (csr_reset_early | csr_reset),
    .scan_en          (scan_en),
    .csr_req          (csr_req),
    .csr_we           (csr_we),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .frame_cycle      (frame_cycle),
    .token_valid      (token_valid),
    .token_model      (token_model),
    .w1_chunk         (w1_chunk),
    .params0          (params0),
    .params1          (params1),
    .model_ready      (model_ready),
    .user_start       (user_start),
    .user_start_model (user_start_model),
    .user_done        (user_done),
    .user_done_model  (user_done_model),
    .hist_tlast_error (hist_tlast_error),
    .cand_tlast_error (cand_tlast_error)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES*128-1:0] lane_cand_bus;
  logic [LANES-1:0]     lane_result_valid;
  logic [LANES*256-1:0] lane_result_bus;
  logic [255:0]         lane_result_data [LANES];
  logic [LANES-1:0]     lane_result_last;
  logic [LANES-1:0]     lane_result_model;
  logic [LANES-1:0]     lane_result_taken;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_bus
    assign lane_cand_bus[128*l +: 128] = lane_cand_data[l];
    assign lane_result_data[l]         = lane_result_bus[256*l +: 256];
  end

  // Lane l owns candidate tile * LANES + l.
  tau_lane u_lane [LANES-1:0] (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .frame_cycle      (frame_cycle),
    .item_valid       (token_valid),
    .item_active      (token_active),
    .item_data        (item_data),
    .cand_data        (lane_cand_bus),
    .item_model       (token_model),
    .item_segment     (token_segment),
    .item_segment_end (token_segment_end),
    .item_tile_end    (token_tile_end),
    .item_result_last (token_result_last),
    .w1_chunk         (w1_chunk),
    .params0          (params0),
    .params1          (params1),
    .result_valid     (lane_result_valid),
    .result_data      (lane_result_bus),
    .result_last      (lane_result_last),
    .result_model     (lane_result_model),
    .result_taken     (lane_result_taken)
  );

  // ==========================================================================
  // Result path
  // ==========================================================================

  logic                   queue_write_valid;
  logic [RESULT_BITS-1:0] queue_write_data;
  logic                   queue_write_last;
  logic                   out_room;
  logic                   queue_read_valid;
  logic                   queue_read_last;
  logic                   result_mem_enable;
  logic                   result_mem_write;
  logic [5:0]             result_mem_address;
  logic [255:0]           result_mem_write_data;
  logic [255:0]           result_mem_read_data;

  tau_result_writer #(
    .LANES (LANES)
  ) u_result_writer (
    .clk             (clk),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .lane_valid      (lane_result_valid),
    .lane_data       (lane_result_data),
    .lane_last       (lane_result_last),
    .lane_model      (lane_result_model),
    .lane_taken      (lane_result_taken),
    .write_valid     (queue_write_valid),
    .write_data      (queue_write_data),
    .write_last      (queue_write_last),
    .user_done       (user_done),
    .user_done_model (user_done_model)
  );

  tau_result_queue u_result_queue (
    .clk            (clk),
    .rst            (core_reset),
    .scan_en        (scan_en),
    .write_valid    (queue_write_valid),
    .write_data     (queue_write_data),
    .write_last     (queue_write_last),
    .out_room       (out_room),
    .read_valid     (queue_read_valid),
    .read_last      (queue_read_last),
    .read_taken     (queue_read),
    .mem_enable     (result_mem_enable),
    .mem_write      (result_mem_write),
    .mem_address    (result_mem_address),
    .mem_write_data (result_mem_write_data)
  );

  tau_sram_64x256 u_result_mem (
    .clk        (clk),
    .enable     (result_mem_enable),
    .write      (result_mem_write),
    .address    (result_mem_address),
    .write_data (result_mem_write_data),
    .read_data  (result_mem_read_data)
  );

  tau_result_out u_result_out (
    .clk        (clk),
    .rst        (core_reset),
    .rst_out    (core_ready_reset),
    .scan_en    (scan_en),
    .in_valid   (queue_read_valid),
    .in_data    (result_mem_read_data),
    .in_last    (queue_read_last),
    .out_room   (out_room),
    .res_tvalid (res_tvalid),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .res_tready (res_tready)
  );

endmodule
