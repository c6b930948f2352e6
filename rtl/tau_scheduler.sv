// ============================================================================
// tau_scheduler.sv
// Frame counter, item tokens and result queue reservation
// ============================================================================

module tau_scheduler #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  output logic [4:0]       frame_cycle,

  // Buffer state
  input  logic [1:0]       buffer_loaded,
  input  logic [50:0]      buffer_desc [2],
  output logic             buffer_release,
  output logic             buffer_release_index,

  // Models and users
  input  logic [1:0]       model_ready,
  output logic             user_start,
  output logic             user_start_model,

  // Result queue words read out
  input  logic             queue_read,

  // Token, held for the whole frame
  output logic             token_valid,
  output logic [LANES-1:0] token_active,
  output logic             token_model,
  output logic [1:0]       token_segment,
  output logic             token_segment_end,
  output logic             token_tile_end,
  output logic [LANES-1:0] token_result_last,

  // Buffer reads
  output logic             hist_read_valid,
  output logic [7:0]       hist_read_enable,
  output logic [7:0]       hist_read_index,
  output logic             item_load,
  output logic             cand_read_valid,
  output logic [1:0]       cand_read_enable,
  output logic [7:0]       cand_read_index,
  output logic [LANES-1:0] cand_load
);

  // Frame slots
  localparam logic [4:0] DECIDE_CYCLE    = 5'd20;
  localparam int         CAND_READ_CYCLE = 25;
  localparam logic [4:0] HIST_READ_CYCLE = 5'd29;
  localparam logic [4:0] TOKEN_CYCLE     = 5'd31;

  localparam logic [8:0] LANE_STEP   = 9'(LANES);
  localparam logic [6:0] QUEUE_WORDS = 7'(tau_pkg::RESULT_WORDS);

  // ==========================================================================
  // Frame counter
  // ==========================================================================

  logic [4:0] frame_cycle_q;
  logic       decide;
  logic       token_load;
  logic       hist_slot;

  // Slot flags are decoded a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_cycle_q <= '0;
      decide        <= 1'b0;
      token_load    <= 1'b0;
      hist_slot     <= 1'b0;
    end else begin
      frame_cycle_q <= frame_cycle_q + 5'd1;
      decide        <= (frame_cycle_q == DECIDE_CYCLE - 5'd1);
      token_load    <= (frame_cycle_q == TOKEN_CYCLE - 5'd1);
      hist_slot     <= (frame_cycle_q == HIST_READ_CYCLE - 5'd1);
    end
  end

  assign frame_cycle = frame_cycle_q;

  // ==========================================================================
  // User and tile state
  // ==========================================================================

  logic       user_active_q;
  logic       compute_pointer_q;
  logic       tile_open_q;
  logic       tile_last_q;
  logic [9:0] next_item_q;
  logic [8:0] base_q;

  // ==========================================================================
  // Next-tile precompute, free-running stages ahead of the decision
  // ==========================================================================

  logic [9:0]  compute_item_final;
  logic [7:0]  compute_cand_final;
  logic        compute_model;
  logic [7:0]  pre_cand_final_q;
  logic        pre_model_q;
  logic        pre_open_tile_end_q;
  logic        pre_first_tile_end_q;
  logic [8:0]  pre_base_q;

  logic [LANES-1:0] tile_mask_q;
  logic [LANES-1:0] tile_last_lane_q;
  logic             tile_final_q;
  logic [2:0]       tile_count_q;
  logic [6:0]       tile_room_q;
  logic [LANES-1:0] tile_mask;
  logic [LANES-1:0] tile_last_lane;
  logic [2:0]       tile_count;
  logic [8:0]       lane_index [LANES];

  // Descriptor fields: item count - 1, candidate count - 1, model
  assign compute_item_final = buffer_desc[compute_pointer_q][9:0];
  assign compute_cand_final = buffer_desc[compute_pointer_q][17:10];
  assign compute_model      = buffer_desc[compute_pointer_q][50];

  // A new descriptor reaches the fit check six cycles after the loader takes it, and the loaded
  // flag can rise four cycles after, so the flag is registered three times for margin. The flag
  // of the compute buffer only rises while that buffer is not in use.
  logic [1:0] loaded_early_q;
  logic [1:0] loaded_q;
  logic       compute_loaded_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_early_q   <= '0;
      loaded_q         <= '0;
      compute_loaded_q <= 1'b0;
    end else begin
      loaded_early_q   <= buffer_loaded;
      loaded_q         <= loaded_early_q;
      compute_loaded_q <= loaded_q[compute_pointer_q];
    end
  end

  always_ff @(posedge clk) begin
    pre_cand_final_q     <= compute_cand_final;
    pre_model_q          <= compute_model;
    pre_open_tile_end_q  <= (next_item_q == compute_item_final);
    pre_first_tile_end_q <= (compute_item_final == 10'd0);
    pre_base_q           <= user_active_q ? (base_q + LANE_STEP) : 9'd0;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_tile_lane
    assign lane_index[l]     = pre_base_q + 9'(l);
    assign tile_mask[l]      = (lane_index[l] <= {1'b0, pre_cand_final_q});
    assign tile_last_lane[l] = (lane_index[l] == {1'b0, pre_cand_final_q});
  end

  always_comb begin
    tile_count = '0;
    for (int l = 0; l < LANES; l++) begin
      tile_count = tile_count + {2'b00, tile_mask_q[l]};
    end
  end

  // A tile that is decided never starts beyond the last candidate, so it is the final tile
  // exactly when one of its lanes holds the last candidate.
  always_ff @(posedge clk) begin
    tile_mask_q      <= tile_mask;
    tile_last_lane_q <= tile_last_lane;
    tile_final_q     <= |tile_last_lane_q;
    tile_count_q     <= tile_count;
    tile_room_q      <= QUEUE_WORDS - {4'd0, tile_count_q};
  end

  // ==========================================================================
  // Decision, once a frame
  // ==========================================================================

  logic [6:0] reserved_q;
  logic       fits_q;
  logic       start_user;
  logic       start_tile;
  logic       continue_tile;
  logic       issue;
  logic       new_tile;
  logic       issue_tile_end;
  logic       issue_last_tile;
  logic       issue_user_end;
  logic [9:0] item_after;

  // A tile starts only when the queue words not yet reserved cover its active lanes. The check
  // is registered a cycle ahead of the decision. Reservations land only just after a decision,
  // so the count can only have fallen since, and the early check is the stricter one.
  always_ff @(posedge clk) begin
    if (rst) begin
      fits_q <= 1'b0;
    end else begin
      fits_q <= (reserved_q <= tile_room_q);
    end
  end

  assign start_user    = ~user_active_q & compute_loaded_q & model_ready[pre_model_q] & fits_q;
  assign start_tile    = user_active_q & ~tile_open_q & fits_q;
  assign continue_tile = user_active_q & tile_open_q;
  assign issue         = start_user | start_tile | continue_tile;
  assign new_tile      = start_user | start_tile;

  assign issue_tile_end  = new_tile ? pre_first_tile_end_q : pre_open_tile_end_q;
  assign issue_last_tile = new_tile ? tile_final_q : tile_last_q;
  assign issue_user_end  = issue_tile_end & issue_last_tile;
  assign item_after      = new_tile ? 10'd1 : (next_item_q + 10'd1);

  // Decision registers, held until the next decision
  logic             dec_valid_q;
  logic             dec_buffer_q;
  logic [tau_pkg::HIST_ADDR_BITS-1:0] dec_item_q;
  logic             dec_first_q;
  logic             dec_tile_end_q;
  logic             dec_user_end_q;
  logic             dec_model_q;
  logic [7:0]       dec_base_q;
  logic [LANES-1:0] dec_mask_q;
  logic [LANES-1:0] dec_last_lane_q;
  logic             decide_clk;

  tau_clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    if (rst) begin
      user_active_q     <= 1'b0;
      compute_pointer_q <= 1'b0;
      tile_open_q       <= 1'b0;
      tile_last_q       <= 1'b0;
      next_item_q       <= '0;
      base_q            <= '0;
      dec_valid_q       <= 1'b0;
      dec_buffer_q      <= 1'b0;
      dec_item_q        <= '0;
      dec_first_q       <= 1'b0;
      dec_tile_end_q    <= 1'b0;
      dec_user_end_q    <= 1'b0;
      dec_model_q       <= 1'b0;
      dec_base_q        <= '0;
      dec_mask_q        <= '0;
      dec_last_lane_q   <= '0;
    end else begin
      dec_valid_q <= issue;

      if (issue) begin
        user_active_q  <= ~issue_user_end;
        tile_open_q    <= ~issue_tile_end;
        next_item_q    <= item_after;
        dec_buffer_q   <= compute_pointer_q;
        dec_item_q     <= new_tile ? 10'd0 : next_item_q;
        dec_first_q    <= new_tile;
        dec_tile_end_q <= issue_tile_end;
        dec_user_end_q <= issue_user_end;
        dec_model_q    <= pre_model_q;
        if (issue_user_end) begin
          compute_pointer_q <= ~compute_pointer_q;
        end
      end

      if (new_tile) begin
        tile_last_q     <= tile_final_q;
        base_q          <= pre_base_q;
        dec_base_q      <= pre_base_q[7:0];
        dec_mask_q      <= tile_mask_q;
        dec_last_lane_q <= tile_last_lane_q;
      end
    end
  end

  // User start pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      user_start       <= 1'b0;
      user_start_model <= 1'b0;
    end else begin
      user_start       <= decide & start_user;
      user_start_model <= pre_model_q;
    end
  end

  // ==========================================================================
  // Result queue reservation
  // ==========================================================================

  // Reserved and released words are kept as running totals, and their difference never
  // exceeds 64. Every update reaches the count two cycles late. The reservation still lands
  // long before the next decision and the first word of the tile, and a late release only
  // delays a tile start.
  logic [2:0] reserve_words_q;
  logic       release_q;
  logic [6:0] reserve_total_q;
  logic [6:0] release_total_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_words_q <= '0;
      release_q       <= 1'b0;
      reserve_total_q <= '0;
      release_total_q <= '0;
      reserved_q      <= '0;
    end else begin
      reserve_words_q <= (decide & new_tile) ? tile_count_q : 3'd0;
      release_q       <= queue_read;
      reserve_total_q <= reserve_total_q + {4'd0, reserve_words_q};
      release_total_q <= release_total_q + {6'd0, release_q};
      reserved_q      <= reserve_total_q - release_total_q;
    end
  end

  // ==========================================================================
  // Segment number of the decided item
  // ==========================================================================

  logic [1:0]  segment_count_code;
  logic [29:0] segment_starts;
  logic [2:0]  segment_started_q;
  logic [2:0]  segment_starts_next_q;
  logic [1:0]  segment;

  // Descriptor fields: segment count - 1, first items of segments 1 to 3
  assign segment_count_code = buffer_desc[dec_buffer_q][19:18];
  assign segment_starts     = buffer_desc[dec_buffer_q][49:20];

  // Start j is used when the segment count is above j. next_item_q holds item + 1 after a decision.
  for (genvar j = 0; j < 3; j++) begin : g_segment_start
    logic       used;
    logic [9:0] start;

    assign used  = (segment_count_code > 2'(j));
    assign start = segment_starts[10*j +: 10];

    always_ff @(posedge clk) begin
      segment_started_q[j]     <= used & (start <= dec_item_q);
      segment_starts_next_q[j] <= used & (start == next_item_q);
    end
  end

  assign segment = {1'b0, segment_started_q[0]} + {1'b0, segment_started_q[1]} + {1'b0, segment_started_q[2]};

  // ==========================================================================
  // Token registers
  // ==========================================================================

  logic token_clk;

  tau_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (token_load),
    .force_open  (rst),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (rst) begin
      token_valid       <= 1'b0;
      token_active      <= '0;
      token_model       <= 1'b0;
      token_segment     <= '0;
      token_segment_end <= 1'b0;
      token_tile_end    <= 1'b0;
      token_result_last <= '0;
    end else begin
      token_valid       <= dec_valid_q;
      token_active      <= dec_mask_q & {LANES{dec_valid_q}};
      token_model       <= dec_model_q;
      token_segment     <= segment;
      token_segment_end <= dec_tile_end_q | (|segment_starts_next_q);
      token_tile_end    <= dec_tile_end_q;
      token_result_last <= dec_last_lane_q & {LANES{dec_valid_q}};
    end
  end

  // The buffer is free once its last item has been read into the bank mux register.
  assign buffer_release       = token_load & dec_valid_q & dec_user_end_q;
  assign buffer_release_index = dec_buffer_q;

  // ==========================================================================
  // Buffer reads
  // ==========================================================================

  logic [4:0]       cand_slot;
  logic [LANES-1:0] cand_read_lane;

  assign cand_slot = frame_cycle_q - 5'(CAND_READ_CYCLE);

  for (genvar l = 0; l < LANES; l++) begin : g_cand_read
    assign cand_read_lane[l] = dec_mask_q[l] & (frame_cycle_q == 5'(CAND_READ_CYCLE + l));
  end

  // Read enables are decoded by macro here, so each macro enable pin sees one gate. The bank
  // of the decided item is decoded in the cycles before its read.
  logic       hist_read;
  logic       cand_read;
  logic [7:0] hist_bank_q;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      hist_bank_q[m] <= ({dec_buffer_q, dec_item_q[9:8]} == 3'(m));
    end
  end

  assign hist_read = dec_valid_q & hist_slot;
  assign cand_read = dec_valid_q & dec_first_q & (|cand_read_lane);

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_read_valid  <= 1'b0;
      hist_read_enable <= '0;
      cand_read_valid  <= 1'b0;
      cand_read_enable <= '0;
    end else begin
      hist_read_valid <= hist_read;
      cand_read_valid <= cand_read;
      for (int m = 0; m < 8; m++) begin
        hist_read_enable[m] <= hist_read & hist_bank_q[m];
      end
      for (int b = 0; b < 2; b++) begin
        cand_read_enable[b] <= cand_read & (dec_buffer_q == 1'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    cand_read_index <= dec_base_q + {3'd0, cand_slot};
  end

  assign hist_read_index = dec_item_q[7:0];
  assign item_load       = token_load & dec_valid_q;

  for (genvar l = 0; l < LANES; l++) begin : g_cand_load
    assign cand_load[l] = dec_valid_q & dec_first_q & dec_mask_q[l] & (frame_cycle_q == 5'(CAND_READ_CYCLE + 2 + l));
  end

endmodule
