// ============================================================================
// tau_lane.sv
// Candidate lane: operands, MLP, pooling, scaling
// ============================================================================

module tau_lane (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [4:0]             frame_cycle,
  input  logic                   item_valid,
  input  logic                   item_active,
  input  logic [127:0]           item_data,
  input  logic [127:0]           cand_data,
  input  logic                   item_model,
  input  logic [1:0]             item_segment,
  input  logic                   item_segment_end,
  input  logic                   item_tile_end,
  input  logic                   item_result_last,
  input  logic [127:0]           w1_chunk,
  input  tau_pkg::model_params_t params0,
  input  tau_pkg::model_params_t params1,
  output logic                   result_valid,
  output logic [255:0]           result_data,
  output logic                   result_last,
  output logic                   result_model,
  input  logic                   result_taken
);

  // ==========================================================================
  // Frame cycle decodes
  // ==========================================================================

  // Registered one cycle ahead from the shared counter, so every decode
  // leaves a flop in the lane. In reset they take the decodes of cycle 0,
  // because the counter leaves reset at 0.
  localparam int MODEL        = 5;
  localparam int SEGMENT      = 3;
  localparam int SEGMENT_END  = 2;
  localparam int TILE_END     = 1;
  localparam int RESULT_LAST  = 0;

  logic [4:0] next_cycle;
  logic [2:0] neuron_next;
  logic [2:0] weight2_next;
  logic [1:0] column_next;

  logic [3:0] phase_operand;
  logic [3:0] phase_chunk;
  logic [3:0] phase_pool;
  logic       load_candidate;
  logic       load_value;
  logic [3:0] load_difference;
  logic [3:0] load_product;
  logic [2:0] bias_neuron;
  logic       neuron_first;
  logic [2:0] weight2_neuron;
  logic       layer2_first;
  logic       load_hidden;
  logic       load_attention;
  logic       load_pool_value;
  logic       pool_multiply_slot;
  logic       pool_restart_slot;
  logic [3:0] read_column;
  logic       scale_read_slot;
  logic       scale_restart_slot;
  logic       result_shift_slot;
  logic       result_done_slot;
  logic       frame_start;
  logic       load_operand_stage;
  logic       load_chunk_stage;
  logic       load_sum_stage;
  logic       load_accumulate_stage;
  logic       load_layer2_stage;
  logic       load_attention_stage;
  logic       load_scale_stage;

  assign next_cycle   = rst ? 5'd0 : frame_cycle + 5'd1;
  assign neuron_next  = 3'((next_cycle - 5'd2) >> 2);
  assign weight2_next = 3'((next_cycle - 5'd9) >> 2);
  assign column_next  = 2'((next_cycle - 5'd17) >> 2);

  always_ff @(posedge clk) begin
    phase_operand         <= 4'b0001 << (next_cycle[1:0] + 2'd1);
    phase_chunk           <= 4'b0001 << next_cycle[1:0];
    phase_pool            <= 4'b0001 << (next_cycle[1:0] + 2'd2);
    load_candidate        <= next_cycle == 5'd31;
    load_value            <= next_cycle == 5'd0;
    for (int k = 0; k < 4; k++) begin
      load_difference[k] <= next_cycle == 5'(30 + k);
      load_product[k]    <= next_cycle == 5'(31 + k);
    end
    bias_neuron           <= neuron_next;
    neuron_first          <= next_cycle[1:0] == 2'd3;
    weight2_neuron        <= weight2_next;
    layer2_first          <= next_cycle == 5'd11;
    load_hidden           <= next_cycle[1:0] == 2'd1;
    load_attention        <= next_cycle == 5'd10;
    load_pool_value       <= next_cycle == 5'd0;
    pool_multiply_slot    <= next_cycle >= 5'd10 && next_cycle <= 5'd13;
    pool_restart_slot     <= next_cycle >= 5'd12 && next_cycle <= 5'd15;
    read_column           <= 4'b0001 << column_next;
    scale_read_slot       <= next_cycle >= 5'd17 || next_cycle == 5'd0;
    scale_restart_slot    <= next_cycle >= 5'd19 || next_cycle <= 5'd2;
    result_shift_slot     <= next_cycle >= 5'd22 || next_cycle <= 5'd5;
    result_done_slot      <= next_cycle == 5'd5;
    frame_start           <= next_cycle == 5'd0;
    load_operand_stage    <= next_cycle == 5'd24;
    load_chunk_stage      <= next_cycle == 5'd31;
    load_sum_stage        <= next_cycle == 5'd1;
    load_accumulate_stage <= next_cycle == 5'd2;
    load_layer2_stage     <= next_cycle == 5'd6;
    load_attention_stage  <= next_cycle == 5'd10;
    load_scale_stage      <= next_cycle == 5'd8;
  end

  // ==========================================================================
  // Item capture and staged control
  // ==========================================================================

  logic         capture_enable;
  logic         capture_clk;
  logic [127:0] item_candidate;
  logic [127:0] item_value;
  logic         operand_live;
  logic [5:0]   operand_info;

  assign capture_enable = frame_start & item_valid & item_active;

  tau_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Far end of the history broadcast: nothing between the ports and the flops
  always_ff @(posedge capture_clk) begin
    item_candidate <= cand_data;
    item_value     <= item_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_live <= 1'b0;
      operand_info <= '0;
    end else if (frame_start) begin
      operand_live <= item_valid & item_active;
      operand_info <= {item_model, item_segment, item_segment_end, item_tile_end, item_result_last};
    end
  end

  always_comb begin
    assert (capture_enable == (frame_start & item_valid & item_active));
  end

  // Each stage loads its item from the stage before while that one still
  // holds it, and gates its own registers with the item's live bit.
  logic       operand_tail_live, chunk_live, reduce_live, sum_live;
  logic       accumulate_live, layer2_live, attention_live, pool_live, scale_live;
  logic       operand_tail_model;
  logic [5:0] chunk_info, reduce_info, sum_info, accumulate_info, layer2_info, attention_info;
  logic [6:0] pool_info, scale_info;
  logic       operand_clk, chunk_clk, reduce_clk, sum_clk;
  logic       accumulate_clk, layer2_clk, attention_clk, pool_clk, scale_clk;
  logic       pool_restart_next;
  logic       total_restart_next;

  tau_lane_stage #(.INFO_BITS(1)) u_stage_operand (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (load_operand_stage),
    .live_in   (operand_live),
    .info_in   (operand_info[MODEL]),
    .live      (operand_tail_live),
    .info      (operand_tail_model),
    .gated_clk (operand_clk)
  );

  tau_lane_stage #(.INFO_BITS(6)) u_stage_chunk (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (load_chunk_stage),
    .live_in   (operand_live),
    .info_in   (operand_info),
    .live      (chunk_live),
    .info      (chunk_info),
    .gated_clk (chunk_clk)
  );

  tau_lane_stage #(.INFO_BITS(6)) u_stage_reduce (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (frame_start),
    .live_in   (chunk_live),
    .info_in   (chunk_info),
    .live      (reduce_live),
    .info      (reduce_info),
    .gated_clk (reduce_clk)
  );

  tau_lane_stage #(.INFO_BITS(6)) u_stage_sum (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (load_sum_stage),
    .live_in   (reduce_live),
    .info_in   (reduce_info),
    .live      (sum_live),
    .info      (sum_info),
    .gated_clk (sum_clk)
  );

  tau_lane_stage #(.INFO_BITS(6)) u_stage_accumulate (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (load_accumulate_stage),
    .live_in   (sum_live),
    .info_in   (sum_info),
    .live      (accumulate_live),
    .info      (accumulate_info),
    .gated_clk (accumulate_clk)
  );

  tau_lane_stage #(.INFO_BITS(6)) u_stage_layer2 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (load_layer2_stage),
    .live_in   (accumulate_live),
    .info_in   (accumulate_info),
    .live      (layer2_live),
    .info      (layer2_info),
    .gated_clk (layer2_clk)
  );

  tau_lane_stage #(.INFO_BITS(6)) u_stage_attention (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (load_attention_stage),
    .live_in   (layer2_live),
    .info_in   (layer2_info),
    .live      (attention_live),
    .info      (attention_info),
    .gated_clk (attention_clk)
  );

  // The operand stage still holds the captured item when the x word loads
  always_ff @(posedge clk) begin
    if (!rst && frame_start) begin
      assert (operand_tail_live == operand_live);
    end
  end

  // Pooling restarts after an item that ended a segment
  always_ff @(posedge clk) begin
    if (rst) begin
      pool_restart_next <= 1'b1;
    end else if (load_chunk_stage && attention_live) begin
      pool_restart_next <= attention_info[SEGMENT_END];
    end
  end

  tau_lane_stage #(.INFO_BITS(7)) u_stage_pool (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (load_chunk_stage),
    .live_in   (attention_live),
    .info_in   ({pool_restart_next, attention_info}),
    .live      (pool_live),
    .info      (pool_info),
    .gated_clk (pool_clk)
  );

  // Totals restart after the segment end that ended a tile
  always_ff @(posedge clk) begin
    if (rst) begin
      total_restart_next <= 1'b1;
    end else if (load_scale_stage && pool_live && pool_info[SEGMENT_END]) begin
      total_restart_next <= pool_info[TILE_END];
    end
  end

  tau_lane_stage #(.INFO_BITS(7)) u_stage_scale (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .load      (load_scale_stage),
    .live_in   (pool_live),
    .info_in   ({total_restart_next, pool_info[5:0]}),
    .live      (scale_live),
    .info      (scale_info),
    .gated_clk (scale_clk)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic [511:0]       x;
  logic [31:0]        neuron_sum;
  logic [15:0]        attention;
  logic [tau_pkg::ACC_BITS-1:0] accumulator;
  logic [7:0][31:0]   bias1;
  logic [7:0]         weight2;
  logic [31:0]        bias2;
  logic               scale_model;
  logic [1:0]         scale_segment;
  logic [3:0]         shift_difference;
  logic [3:0]         shift_product;
  logic [4:0]         shift_hidden;
  logic [4:0]         shift_attention;
  logic [7:0]         scale;
  logic [5:0]         shift_out;

  // Stage copies of the model parameters
  // Each loads inside its own stage window, well before its first use, so
  // the long wires from the model register sets end at a flop in the lane.
  always_ff @(posedge operand_clk) begin
    shift_difference <= operand_tail_model ? params1.shift_diff : params0.shift_diff;
    shift_product    <= operand_tail_model ? params1.shift_prod : params0.shift_prod;
  end

  always_ff @(posedge layer2_clk) begin
    shift_hidden <= layer2_info[MODEL] ? params1.shift_hidden : params0.shift_hidden;
  end

  always_ff @(posedge attention_clk) begin
    shift_attention <= attention_info[MODEL] ? params1.shift_attn : params0.shift_attn;
  end

  assign scale_model   = scale_info[MODEL];
  assign scale_segment = scale_info[SEGMENT +: 2];

  always_ff @(posedge scale_clk) begin
    scale     <= scale_model ? params1.scale[scale_segment] : params0.scale[scale_segment];
    shift_out <= scale_model ? params1.shift_out : params0.shift_out;
  end

  tau_lane_operand u_operand (
    .clk              (operand_clk),
    .item_candidate   (item_candidate),
    .item_value       (item_value),
    .phase            (phase_operand),
    .load_candidate   (load_candidate),
    .load_value       (load_value),
    .load_difference  (load_difference),
    .load_product     (load_product),
    .shift_difference (shift_difference),
    .shift_product    (shift_product),
    .x                (x)
  );

  assign bias1 = sum_info[MODEL] ? params1.bias1 : params0.bias1;

  tau_lane_layer1 u_layer1 (
    .clk_chunk      (chunk_clk),
    .clk_reduce     (reduce_clk),
    .clk_sum        (sum_clk),
    .clk_accumulate (accumulate_clk),
    .clk_neuron     (layer2_clk),
    .w1_chunk       (w1_chunk),
    .x              (x),
    .group          (phase_chunk),
    .neuron         (bias_neuron),
    .bias1          (bias1),
    .first          (neuron_first),
    .neuron_sum     (neuron_sum)
  );

  assign weight2 = layer2_info[MODEL] ? params1.weight2[weight2_neuron] : params0.weight2[weight2_neuron];
  assign bias2   = layer2_info[MODEL] ? params1.bias2 : params0.bias2;

  tau_lane_layer2 u_layer2 (
    .clk             (layer2_clk),
    .clk_attention   (attention_clk),
    .neuron_sum      (neuron_sum),
    .weight2         (weight2),
    .bias2           (bias2),
    .shift_hidden    (shift_hidden),
    .shift_attention (shift_attention),
    .first           (layer2_first),
    .load_hidden     (load_hidden),
    .load_attention  (load_attention),
    .attention       (attention)
  );

  tau_lane_pool u_pool (
    .clk         (pool_clk),
    .x_value     (x[255:128]),
    .load_value  (load_pool_value),
    .attention   (attention),
    .phase       (phase_pool),
    .multiply    (pool_multiply_slot),
    .restart     (pool_restart_slot & pool_info[6]),
    .read_column (read_column),
    .accumulator (accumulator)
  );


  tau_lane_scale u_scale (
    .clk          (scale_clk),
    .accumulator  (accumulator),
    .scale        (scale),
    .multiply     (scale_read_slot & scale_info[SEGMENT_END]),
    .restart      (scale_restart_slot & scale_info[SEGMENT_END] & scale_info[6]),
    .shift_out    (shift_out),
    .shift_result (result_shift_slot & scale_info[TILE_END]),
    .result_data  (result_data)
  );

  // ==========================================================================
  // Result handshake
  // ==========================================================================

  logic result_done;

  assign result_done = result_done_slot & scale_live & scale_info[TILE_END];

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_last  <= 1'b0;
      result_model <= 1'b0;
    end else if (result_done) begin
      result_valid <= 1'b1;
      result_last  <= scale_info[RESULT_LAST];
      result_model <= scale_model;
    end else if (result_taken) begin
      result_valid <= 1'b0;
    end
  end

  // The writer takes every word long before the next one is due
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(result_done && result_valid));
    end
  end

  // ==========================================================================
  // Accumulator read check
  // ==========================================================================

  // No accumulator may be added to or restarted after its segment ended
  // until the scaler has read it.
  logic [15:0] unread;
  logic        pool_add_slot;
  logic [1:0]  add_phase;
  logic [3:0]  read_element;

  assign pool_add_slot = frame_cycle >= 5'd13 && frame_cycle <= 5'd16;
  assign add_phase     = frame_cycle[1:0] - 2'd1;
  assign read_element  = frame_cycle[3:0] - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      unread <= '0;
    end else begin
      if (pool_live && pool_add_slot) begin
        for (int m = 0; m < 4; m++) begin
          assert (!unread[4*m + int'(add_phase)]);
          if (pool_info[SEGMENT_END]) begin
            unread[4*m + int'(add_phase)] <= 1'b1;
          end
        end
      end
      if (scale_live && scale_info[SEGMENT_END] && scale_read_slot) begin
        unread[read_element] <= 1'b0;
      end
    end
  end

endmodule
