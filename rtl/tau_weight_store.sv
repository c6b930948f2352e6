// ============================================================================
// tau_weight_store.sv
// Weight memory, weight broadcast and model register sets
// ============================================================================

module tau_weight_store (
  input  logic                   clk,
  input  logic                   rst_core,
  input  logic                   rst_bridge,
  input  logic                   scan_en,

  input  logic [4:0]             frame_cycle,
  input  logic                   token_valid,
  input  logic                   token_model,
  output logic [127:0]           w1_chunk,

  input  logic                   commit_request,
  input  logic [5:0]             commit_address,
  input  logic [255:0]           commit_data,
  output logic                   commit_done,
  input  logic                   load_request,
  input  logic                   load_model,
  output logic                   load_done,
  input  logic                   readback_request,
  input  logic [5:0]             readback_address,
  input  logic [2:0]             readback_slice,
  output logic                   readback_valid,
  output logic [31:0]            readback_data,

  output tau_pkg::model_params_t params0,
  output tau_pkg::model_params_t params1,

  input  logic                   user_start,
  input  logic                   user_start_model,
  input  logic                   user_done,
  input  logic                   user_done_model,
  output logic [1:0]             busy
);

  import tau_pkg::*;

  // ==========================================================================
  // Layer 1 read schedule
  // ==========================================================================

  // Word w of the model of the token of frame f is read in cycle 2w-2
  // (cycle 30 of frame f for word 0), its low chunk is broadcast in cycle 2w
  // and its high chunk in cycle 2w+1 of frame f+1. The model and valid bit
  // are taken in cycle 29, while the token of frame f is still presented.
  logic       schedule_valid_q;
  logic       schedule_model_q;
  logic       frame_end;
  logic       next_valid;
  logic       next_model;
  logic       layer1_read_q;
  logic       layer1_model_q;
  logic [3:0] layer1_word_q;
  logic       low_phase_q;
  logic       high_phase_q;

  assign frame_end  = frame_cycle == 5'd29;
  assign next_valid = frame_end ? token_valid : schedule_valid_q;
  assign next_model = frame_end ? token_model : schedule_model_q;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      schedule_valid_q <= 1'b0;
      schedule_model_q <= 1'b0;
      layer1_read_q    <= 1'b0;
      layer1_model_q   <= 1'b0;
      layer1_word_q    <= 4'd0;
      low_phase_q      <= 1'b0;
      high_phase_q     <= 1'b0;
    end else begin
      if (frame_end) begin
        schedule_valid_q <= token_valid;
        schedule_model_q <= token_model;
      end
      layer1_read_q  <= frame_cycle[0] & next_valid;
      layer1_model_q <= next_model;
      layer1_word_q  <= frame_cycle[4:1] + 4'd2;
      low_phase_q    <= layer1_read_q;
      high_phase_q   <= low_phase_q;
    end
  end

  // ==========================================================================
  // Register port access
  // ==========================================================================

  // The port uses the cycles without a layer 1 read and waits in a core
  // reset.
  logic       port_free;
  logic [1:0] load_step_q;
  logic       load_read;
  logic       commit_write;
  logic       readback_read;
  logic       readback_read_q;
  logic       readback_valid_q;
  logic       bias_capture;
  logic       layer2_capture;

  assign port_free    = ~layer1_read_q & ~rst_core;
  assign commit_write = commit_request & port_free;
  assign commit_done  = commit_write;

  // Read-back
  // The marks of the macro read and of the registered slice are cleared by
  // both resets, so a read cut by a reset is made again after it rather than
  // taking the data of an idle cycle.
  assign readback_read = readback_request & port_free & ~readback_read_q & ~readback_valid_q;

  always_ff @(posedge clk) begin
    if (rst_core || rst_bridge) begin
      readback_read_q  <= 1'b0;
      readback_valid_q <= 1'b0;
    end else begin
      readback_read_q  <= readback_read;
      readback_valid_q <= readback_read_q;
    end
  end

  assign readback_valid = readback_valid_q;

  // Load steps: 0 reads word 16, 1 takes word 16 and reads word 17 when the
  // port is free, 2 waits to read word 17, 3 takes word 17.
  assign load_read = load_request & port_free & (load_step_q != 2'd3);

  always_ff @(posedge clk) begin
    if (rst_core || rst_bridge || !load_request) begin
      load_step_q <= 2'd0;
    end else begin
      case (load_step_q)
        2'd0: begin
          if (port_free) begin
            load_step_q <= 2'd1;
          end
        end
        2'd1: begin
          if (port_free) begin
            load_step_q <= 2'd3;
          end else begin
            load_step_q <= 2'd2;
          end
        end
        2'd2: begin
          if (port_free) begin
            load_step_q <= 2'd3;
          end
        end
        default: begin
          load_step_q <= 2'd0;
        end
      endcase
    end
  end

  // The model register sets are kept through every reset, so their loads
  // are held off in any reset cycle.
  assign bias_capture   = load_request & (load_step_q == 2'd1) & ~rst_core & ~rst_bridge;
  assign layer2_capture = load_request & (load_step_q == 2'd3) & ~rst_core & ~rst_bridge;
  assign load_done      = layer2_capture;

  // ==========================================================================
  // Weight memory
  // ==========================================================================

  logic         memory_enable;
  logic [5:0]   memory_address;
  logic [255:0] read_data;

  assign memory_enable = layer1_read_q | commit_write | load_read | readback_read;

  always_comb begin
    if (layer1_read_q) begin
      memory_address = {layer1_model_q, 1'b0, layer1_word_q};
    end else if (commit_request) begin
      memory_address = commit_address;
    end else if (readback_request) begin
      memory_address = readback_address;
    end else begin
      memory_address = {load_model, (load_step_q == 2'd0) ? 5'(WORD_BIAS1) : 5'(WORD_LAYER2)};
    end
  end

  tau_sram_64x256 u_weight_mem (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (commit_write),
    .address    (memory_address),
    .write_data (commit_data),
    .read_data  (read_data)
  );

  // The slice is registered beside the macro, because the macro's late read
  // data leaves no time for the selection and the way to the register port
  // in one cycle. It holds data only, so it has no reset and takes every
  // cycle's read data.
  always_ff @(posedge clk) begin
    readback_data <= read_data[32*readback_slice +: 32];
  end

  // ==========================================================================
  // Weight broadcast
  // ==========================================================================

  // The broadcast and the high chunk hold data only, so they have no reset.
  logic         high_clk;
  logic         broadcast_clk;
  logic [127:0] high_chunk_q;

  tau_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (low_phase_q),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_chunk_q <= read_data[255:128];
  end

  tau_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (low_phase_q | high_phase_q),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    if (low_phase_q) begin
      w1_chunk <= read_data[127:0];
    end else begin
      w1_chunk <= high_chunk_q;
    end
  end

  // ==========================================================================
  // Model register sets
  // ==========================================================================

  model_params_t params [2];

  for (genvar m = 0; m < 2; m++) begin : g_model
    logic         bias_clk;
    logic         layer2_clk;
    logic [255:0] bias_q;
    logic [151:0] layer2_q;

    tau_clock_gate u_bias_gate (
      .clk         (clk),
      .enable      (bias_capture & (load_model == 1'(m))),
      .force_open  (1'b0),
      .test_enable (scan_en),
      .gated_clk   (bias_clk)
    );

    always_ff @(posedge bias_clk) begin
      bias_q <= read_data;
    end

    tau_clock_gate u_layer2_gate (
      .clk         (clk),
      .enable      (layer2_capture & (load_model == 1'(m))),
      .force_open  (1'b0),
      .test_enable (scan_en),
      .gated_clk   (layer2_clk)
    );

    // Word 17 fields, reserved bits left out
    always_ff @(posedge layer2_clk) begin
      layer2_q <= {read_data[165:160], read_data[156:152], read_data[148:144], read_data[139:136], read_data[131:0]};
    end

    assign params[m].bias1        = bias_q;
    assign params[m].weight2      = layer2_q[63:0];
    assign params[m].bias2        = layer2_q[95:64];
    assign params[m].scale        = layer2_q[127:96];
    assign params[m].shift_diff   = layer2_q[131:128];
    assign params[m].shift_prod   = layer2_q[135:132];
    assign params[m].shift_hidden = layer2_q[140:136];
    assign params[m].shift_attn   = layer2_q[145:141];
    assign params[m].shift_out    = layer2_q[151:146];
  end

  assign params0 = params[0];
  assign params1 = params[1];

  // ==========================================================================
  // Busy counters
  // ==========================================================================

  // At most six users of one model are in flight (four lane frames, the
  // result write and the next start), so four bits do not wrap.
  for (genvar m = 0; m < 2; m++) begin : g_busy
    logic       started;
    logic       finished;
    logic [3:0] users_q;

    assign started  = user_start & (user_start_model == 1'(m));
    assign finished = user_done & (user_done_model == 1'(m));

    always_ff @(posedge clk) begin
      if (rst_core) begin
        users_q <= 4'd0;
      end else if (started && !finished) begin
        users_q <= users_q + 4'd1;
      end else if (finished && !started) begin
        users_q <= users_q - 4'd1;
      end
    end

    assign busy[m] = users_q != 4'd0;

    no_wrap : assert property (@(posedge clk) disable iff (rst_core)
      !(started && !finished && users_q == 4'd15) && !(finished && !started && users_q == 4'd0));
  end

endmodule
