// ============================================================================
// tau_tb_tests.svh
// Test programs of the top-level testbench
// ============================================================================

// ----------------------------------------------------------------------------
// Sustained workload and throughput
// ----------------------------------------------------------------------------

int     readbacks_running = 0;
longint readbacks_done    = 0;

// Read-backs cycle through every used slice of both models until the users
// are done. They start at the first descriptor, so that the measured span
// starts at the same frame phase with or without them.
task automatic readbacks_in_flight(input string what);
  int index;
  readbacks_running++;
  index = 0;
  wait (first_desc_cycle >= 0);
  while (!core_idle()) begin
    readback_expect(index / 144, (index / 8) % 18, index % 8, what);
    index = (index + 1) % 288;
    readbacks_done++;
  end
  readbacks_running--;
endtask

// Users are taken in order while the ideal time stays within the budget, so
// the run keeps its length at every LANES.
task automatic test_workload();
  int     sizes_c [12] = '{8, 9, 64, 13, 30, 11, 47, 22, 8, 17, 10, 26};
  int     sizes_n [12] = '{50, 137, 60, 500, 123, 77, 91, 211, 311, 64, 402, 55};
  longint budget = 180000;
  longint ideal;
  longint cost;
  longint measured;
  real    percent;
  int     model;

  watchdog_ns = 260000;
  load_new_model(0, STYLE_NORMAL);
  load_new_model(1, STYLE_OTHER);

  ideal = 0;
  model = 0;
  first_desc_cycle = -1;
  /*verilator unroll_disable*/
  for (int u = 0; u < 12; u++) begin
    cost = longint'((sizes_c[u] + lanes - 1) / lanes) * sizes_n[u] * 32;
    if (ideal + cost <= budget) begin
      push_random_user(sizes_n[u], sizes_c[u], model);
      ideal += cost;
      model = (u % 3 == 1) ? 1 : 0;
    end
  end
  if (workload_readbacks != 0)
    fork
      readbacks_in_flight("read-back during the workload");
    join_none
  wait_idle(400000, "workload");
  wait (readbacks_running == 0);
  $display("read-backs during the workload %0d", readbacks_done);

  measured = last_result_cycle - first_desc_cycle;
  percent  = 100.0 * real'(ideal) / real'(measured);
  $display("ideal %0d cycles, measured %0d cycles", ideal, measured);
  $display("FIGURE throughput_pct %0.2f", percent);
  $display("FIGURE cycles %0d", measured);
  if (percent < 95.0)
    fail($sformatf("throughput %0.2f%% is below 95%%", percent));
endtask

// ----------------------------------------------------------------------------
// Gaps on every input, random sink and a full result queue
// ----------------------------------------------------------------------------

task automatic test_stalls();
  longint mark;
  longint held;

  watchdog_ns = 100000;
  load_new_model(0, STYLE_NORMAL);
  load_new_model(1, STYLE_OTHER);

  desc_gap_pct   = 40;
  hist_gap_pct   = 35;
  cand_gap_pct   = 45;
  sink_mode      = SINK_RANDOM;
  sink_stall_pct = 35;

  push_random_user(1, 256, 0);
  push_random_user(20, 7, 1);
  push_random_user(1, 1, 0);
  push_random_user(3, 33, 0);
  push_random_user(40, 5, 1);
  mark = 256 + 7 + 1 + 33 + 5;
  push_random_user(1, 256, 1);
  push_random_user(2, 2, 0);
  push_random_user(1, 64, 0);
  push_random_user(17, 9, 1);
  push_random_user(1, 255, 0);

  // Long stall inside the user of one item and 256 candidates
  step("long stall");
  wait_results(mark + 3, 40000, "before the long stall");
  sink_mode = SINK_STALL;
  repeat (2) @(posedge clk);
  held = results_received;
  repeat (300) @(posedge clk);
  csr_expect(ADDR_STATUS, 32'h200, 32'h207, "STATUS with the sink stalled");
  repeat (4000) @(posedge clk);
  if (res_tvalid !== 1'b1)
    fail("res_tvalid low with results pending and the sink stalled");
  if (held != results_received)
    fail("results counted while the sink was stalled");
  sink_mode = SINK_RANDOM;
  wait_idle(60000, "stalls");
endtask

// ----------------------------------------------------------------------------
// Lengths, segment starts, data and shifts at their limits
// ----------------------------------------------------------------------------

task automatic test_extremes();
  watchdog_ns = 150000;
  load_new_model(0, STYLE_NORMAL);
  load_new_model(1, STYLE_ZERO);
  step("lengths, segment starts and saturation");

  // Lengths and segment starts
  push_user(1, 1, 1, 0, 0, 0, 0);
  push_user(1024, 1, 4, 300, 700, 1023, 0);
  push_user(1, 256, 2, 0, 5, 5, 0);
  push_user(20, 3, 2, 0, 5, 9, 0);
  push_user(20, 2, 3, 7, 7, 3, 0);
  push_user(30, 2, 4, 15, 10, 5, 0);
  push_user(10, 2, 4, 3, 1000, 1023, 0);
  push_user(10, 4, 4, 10, 10, 10, 0);
  push_user(12, 3, 3, 11, 1023, 0, 0);

  // Saturation everywhere, shifts of zero
  push_user(4, 5, 4, 1, 2, 3, 1, DATA_EXTREME);
  push_user(1, 1, 4, 0, 0, 0, 1, DATA_EXTREME);
  push_user(3, 4, 3, 1, 2, 0, 1, DATA_CONSTANT);
  push_user(2, 256, 2, 1, 0, 0, 1, DATA_EXTREME);
  wait_idle(80000, "extremes, first models");

  // INT32 wrap of both layers
  step("INT32 wrap");
  load_new_model(0, STYLE_WRAP1);
  load_new_model(1, STYLE_WRAP2);
  push_random_user(9, 5, 0);
  push_random_user(7, 4, 1);
  push_random_user(3, 2, 0, DATA_EXTREME);
  push_random_user(4, 3, 1, DATA_EXTREME);
  wait_idle(10000, "extremes, INT32 wrap");

  // Hidden sums between 2^26 and 2^28, whose upper bits reach the INT8 range
  step("hidden sums near 2^27");
  load_new_model(0, STYLE_MIDDLE);
  push_random_user(6, 4, 0);
  push_random_user(5, 3, 0, DATA_SMALL);
  wait_idle(10000, "extremes, hidden sums near 2^27");

  // Accumulator bounds and large shifts
  step("large shifts and the 40-bit bound");
  load_new_model(1, STYLE_LARGE);
  push_user(1024, lanes, 1, 0, 0, 0, 1, DATA_CONSTANT);
  push_user(4, 5, 4, 1, 2, 3, 1, DATA_EXTREME);
  push_user(6, 3, 4, 1, 3, 5, 1, DATA_SMALL);
  wait_idle(60000, "extremes, large shifts");

  // Every shift at its maximum
  step("maximum shifts");
  load_new_model(0, STYLE_MAXIMUM);
  push_user(5, 3, 4, 1, 2, 4, 0, DATA_EXTREME);
  push_user(1, 2, 1, 0, 0, 0, 0, DATA_CONSTANT);
  push_user(3, 5, 2, 2, 0, 0, 1, DATA_EXTREME);
  wait_idle(20000, "extremes, maximum shifts");
endtask

// ----------------------------------------------------------------------------
// Design review cases of partial tiles and empty segments
// ----------------------------------------------------------------------------

task automatic test_review();
  watchdog_ns = 80000;
  load_new_model(0, STYLE_NORMAL);
  load_new_model(1, STYLE_OTHER);

  // Partial tile, then a long user
  push_random_user(137, 10, 0);
  push_random_user(60, 64, 0);

  // Tiles of five and one after four
  push_random_user(1, 4, 0);
  push_random_user(1, 5, 0);
  push_random_user(1, 4, 0);
  push_random_user(1, 1, 0);
  push_random_user(50, 4, 1);
  push_random_user(50, 5, 1);
  push_random_user(50, 4, 1);
  push_random_user(50, 1, 1);

  // Empty middle segments, where the carried segment number picks the scale
  push_user(30, 6, 3, 10, 10, 0, 0);
  push_user(25, 5, 4, 5, 12, 12, 1);
  push_user(20, 3, 4, 1, 1, 19, 0);
  push_user(9, 7, 4, 3, 3, 3, 1);
  wait_idle(90000, "review");
endtask

// ----------------------------------------------------------------------------
// Alternating models
// ----------------------------------------------------------------------------

task automatic test_models();
  logic [31:0] pattern [8];
  logic [31:0] control;
  int          v1;

  watchdog_ns = 100000;

  // Staging readback through any weight address
  /*verilator unroll_disable*/
  for (int k = 0; k < 7; k++) begin
    pattern[k] = random_next(0);
    csr_write(weight_address(1, 9, k), pattern[k]);
  end
  /*verilator unroll_disable*/
  for (int k = 0; k < 7; k++)
    csr_expect(weight_address(0, 3 + k, k), pattern[k], 32'hffff_ffff, "staging readback");

  load_new_model(0, STYLE_NORMAL, 32);

  // Model 1, with the low slices of words 16 and 17 written through other addresses
  make_version_task(STYLE_OTHER, v1);
  csr_read(ADDR_MODEL_CTRL, control);
  csr_write(ADDR_MODEL_CTRL, control & ~32'd2);
  wait_status_idle(1, "model 1 load");
  /*verilator unroll_disable*/
  for (int w = 0; w < 32; w++)
    for (int k = 0; k < 8; k++)
      if ((w == 16 || w == 17) && k < 7)
        csr_write(weight_address(0, (w + 5) % 32, k), version_words[v1][w][32 * k +: 32]);
      else
        csr_write(weight_address(1, w, k), version_words[v1][w][32 * k +: 32]);
  csr_read(ADDR_MODEL_CTRL, control);
  csr_write(ADDR_MODEL_CTRL, control | 32'd2);
  csr_expect(ADDR_MODEL_CTRL, 32'h3, 32'h3, "both models ready");
  csr_expect(ADDR_STATUS, 32'h0, 32'h7, "no error from the model loads");
  model_version[1] = v1;

  // Back-to-back users of alternating models
  /*verilator unroll_disable*/
  for (int u = 0; u < 14; u++)
    push_random_user(random_range(0, 1, 24), random_range(0, 1, 9), u % 2);
  wait_idle(40000, "alternating models");

  // New shifts and scales for model 0, then alternate again
  load_new_model(0, STYLE_OTHER, 32);
  /*verilator unroll_disable*/
  for (int u = 0; u < 8; u++)
    push_random_user(random_range(0, 1, 12), random_range(0, 1, 6), (u + 1) % 2);
  wait_idle(20000, "alternating models after a reload");
endtask

// ----------------------------------------------------------------------------
// Model reload during traffic by the ready and busy bits
// ----------------------------------------------------------------------------

task automatic test_reload();
  int          v0;
  int          v1;
  int          v2;
  logic [31:0] control;
  logic [31:0] value;

  watchdog_ns = 100000;
  make_version_task(STYLE_NORMAL, v0);
  make_version_task(STYLE_NORMAL, v1);
  make_version_task(STYLE_OTHER, v2);
  load_model(0, v0);
  load_model(1, v1);

  // A long model 1 user, then users that may start with either version
  push_random_user(200, 8, 1);
  push_user(30, 4, 0, 0, 0, 0, 1, DATA_RANDOM, v2);
  push_user(20, 5, 0, 0, 0, 0, 1, DATA_RANDOM, v2);
  push_user(1, 3, 1, 0, 0, 0, 1, DATA_RANDOM, v2);

  // Status reads during the long user with the sink stalled
  step("status reads with the sink stalled");
  wait (desc_accepted >= 1);
  repeat (600) @(posedge clk);
  sink_mode = SINK_STALL;
  repeat (8)
    csr_expect(ADDR_STATUS, 32'h200, 32'h307, "busy[1] during the long user");

  // Commit to a ready model, which still writes staging slice 7
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++) begin
    value = random_next(0);
    csr_write(weight_address(1, 2, k), value);
  end
  csr_expect(ADDR_STATUS, 32'h204, 32'h307, "commit to a ready model");
  csr_expect(weight_address(0, 0, 7), value, 32'hffff_ffff, "staging slice 7 after a dropped commit");
  csr_write(ADDR_ERROR_CLEAR, 32'h4);
  csr_expect(ADDR_STATUS, 32'h200, 32'h307, "commit error cleared");

  // Commit and ready while busy
  csr_read(ADDR_MODEL_CTRL, control);
  csr_write(ADDR_MODEL_CTRL, control & ~32'd2);
  csr_expect(ADDR_MODEL_CTRL, 32'h1, 32'h3, "ready[1] cleared");
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++)
    csr_write(weight_address(1, 3, k), random_next(0));
  csr_expect(ADDR_STATUS, 32'h204, 32'h307, "commit to a busy model");
  csr_write(ADDR_ERROR_CLEAR, 32'h4);
  csr_write(ADDR_MODEL_CTRL, 32'h3);
  csr_expect(ADDR_MODEL_CTRL, 32'h1, 32'h3, "ready set while busy");
  csr_expect(ADDR_STATUS, 32'h204, 32'h307, "ready set while busy");
  csr_write(ADDR_ERROR_CLEAR, 32'h7);
  csr_expect(ADDR_STATUS, 32'h200, 32'h307, "errors cleared");
  sink_mode = SINK_READY;

  // Reload by the protocol
  step("reload");
  wait_status_idle(1, "reload");
  /*verilator unroll_disable*/
  for (int w = 0; w < 32; w++)
    for (int k = 0; k < 8; k++)
      csr_write(weight_address(1, w, k), version_words[v2][w][32 * k +: 32]);
  csr_read(ADDR_MODEL_CTRL, control);
  csr_write(ADDR_MODEL_CTRL, control | 32'd2);
  csr_expect(ADDR_MODEL_CTRL, 32'h3, 32'h3, "ready[1] after the reload");
  csr_expect(ADDR_STATUS, 32'h0, 32'h7, "no error after the reload");
  model_version[1] = v2;

  push_random_user(15, 6, 1);
  push_random_user(7, 2, 0);
  wait_idle(40000, "reload");
  if (!alt_new_seen)
    fail("no user computed with the reloaded model");
endtask

// ----------------------------------------------------------------------------
// Core reset alone
// ----------------------------------------------------------------------------

task automatic test_core_reset();
  logic [31:0] value;
  logic [31:0] control;
  int          v2;
  bit          loading;

  watchdog_ns = 100000;
  load_new_model(0, STYLE_NORMAL);
  load_new_model(1, STYLE_OTHER);

  // Mid-traffic with the sink stalled and the sources valid
  step("core reset with the sink stalled");
  sink_mode = SINK_STALL;
  push_random_user(100, 20, 0);
  push_random_user(50, 6, 1);
  repeat (4200) @(posedge clk);
  if (res_tvalid !== 1'b1)
    fail("no result held before the core reset");
  push_random_user(40, 5, 0, DATA_RANDOM, 1'b1);
  push_random_user(12, 3, 1, DATA_RANDOM, 1'b1);
  csr_bound_exempt = 1'b1;
  fork
    pulse_core_reset(0.21, 10);
    begin
      repeat (3) @(posedge clk);
      csr_read(ADDR_ID, value);
      if (value[7:0] != 8'(lanes))
        fail($sformatf("ID read across a core reset returned %h", value));
    end
  join
  csr_read(ADDR_STATUS, value);
  csr_bound_exempt = 1'b0;
  csr_expect(ADDR_MODEL_CTRL, 32'h3, 32'h3, "ready kept through a core reset");
  repeat (20) @(posedge clk);
  sink_mode = SINK_READY;
  wait_idle(10000, "users after the first core reset");

  // Busy counts cleared, ready kept, nothing staged
  step("core reset during a user");
  push_random_user(300, 4, 0);
  repeat (1000) @(posedge clk);
  csr_expect(ADDR_STATUS, 32'h100, 32'h307, "busy[0] during a user");
  pulse_core_reset(0.66, 4);
  repeat (8) @(posedge clk);
  csr_expect(ADDR_STATUS, 32'h0, 32'h307, "busy cleared by the core reset");
  csr_expect(ADDR_MODEL_CTRL, 32'h3, 32'h3, "ready kept through a core reset");
  push_random_user(20, 7, 1);
  push_random_user(9, 2, 0);
  wait_idle(10000, "users after the second core reset");

  // Short core resets across a model load
  step("core resets across a model load");
  make_version_task(STYLE_NORMAL, v2);
  csr_read(ADDR_MODEL_CTRL, control);
  csr_write(ADDR_MODEL_CTRL, control & ~32'd2);
  wait_status_idle(1, "load across core resets");
  csr_bound_exempt = 1'b1;
  loading = 1'b1;
  fork
    begin
      /*verilator unroll_disable*/
      for (int w = 0; w < 32; w++)
        for (int k = 0; k < 8; k++)
          csr_write(weight_address(1, w, k), version_words[v2][w][32 * k +: 32]);
      loading = 1'b0;
    end
    begin
      int step;
      step = 0;
      while (loading) begin
        repeat (150 + 37 * (step % 7)) @(posedge clk);
        if (loading)
          pulse_core_reset(0.1 + 0.11 * real'(step % 8), 1 + step % 3);
        step++;
      end
    end
  join
  csr_read(ADDR_MODEL_CTRL, control);
  csr_write(ADDR_MODEL_CTRL, control | 32'd2);
  csr_bound_exempt = 1'b0;
  csr_expect(ADDR_MODEL_CTRL, 32'h3, 32'h3, "ready after the load across core resets");
  csr_expect(ADDR_STATUS, 32'h0, 32'h7, "no error after the load across core resets");
  model_version[1] = v2;
  push_random_user(33, 6, 1);
  push_random_user(5, 3, 0);
  wait_idle(10000, "users after the load across core resets");
endtask

// ----------------------------------------------------------------------------
// One-cycle csr resets around an acknowledge
// ----------------------------------------------------------------------------

task automatic test_csr_reset();
  logic [31:0] value;
  logic [31:0] written;
  logic [31:0] unused;
  bit          completed;
  int          slice;

  watchdog_ns = 100000;
  load_new_model(0, STYLE_NORMAL);
  load_new_model(1, STYLE_NORMAL);

  // A long user in flight during the sweep, and one that waits for ready
  push_random_user(400, 4, 0);
  push_random_user(20, 6, 1);
  wait (desc_accepted >= 1);
  repeat (600) @(posedge clk);

  // Sticky error to be cleared by the first reset
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++)
    csr_write(weight_address(0, 20, k), random_next(0));
  csr_expect(ADDR_STATUS, 32'h104, 32'h307, "commit to a ready model before the sweep");

  step("csr reset sweep");
  csr_bound_exempt = 1'b1;
  /*verilator unroll_disable*/
  for (int p = 0; p < 28; p++) begin
    slice   = p % 7;
    written = random_next(0) | 32'h1;

    // Interrupted request and the reset pulse
    fork
      case (p % 6)
        0: csr_access(1'b1, weight_address(p % 2, p, slice), written, unused, completed);
        1: csr_access(1'b0, ADDR_ID, '0, unused, completed);
        2: csr_access(1'b0, weight_address(0, 1, slice), '0, unused, completed);
        3: csr_access(1'b1, ADDR_ERROR_CLEAR, 32'h7, unused, completed);
        4: csr_access(1'b0, ADDR_MODEL_CTRL, '0, unused, completed);
        default: csr_access(1'b0, ADDR_STATUS, '0, unused, completed);
      endcase
      begin
        @(posedge clk_csr);
        #(0.013 + 0.53 * real'(p));
        rst_csr_n = 1'b0;
        #(2.5);
        rst_csr_n = 1'b1;
      end
    join

    // Read in the first clk_csr cycle after the reset
    csr_read(weight_address(1, 30, slice), value);
    if (value !== 32'h0)
      fail($sformatf("phase %0d: staging slice %0d reads %h after a csr reset", p, slice, value));
    csr_expect(ADDR_MODEL_CTRL, 32'h0, 32'h3, "ready after a csr reset");
    csr_expect(ADDR_STATUS, 32'h0, 32'h7, "sticky errors after a csr reset");

    // Normal access after the reset
    csr_write(weight_address(0, 7, (slice + 3) % 7), written);
    csr_expect(weight_address(1, 0, (slice + 3) % 7), written, 32'hffff_ffff, "staging write after a csr reset");
    csr_expect(ADDR_ID, id_expected, 32'hffff_ffff, "ID after a csr reset");
  end
  csr_bound_exempt = 1'b0;

  // Publish both models again from the weight memory. Model 0 may still be busy
  // with the long user, and setting its ready bit is then dropped.
  step("ready set again");
  csr_read(ADDR_STATUS, value);
  csr_write(ADDR_MODEL_CTRL, 32'h3);
  if (value[8]) begin
    csr_expect(ADDR_MODEL_CTRL, 32'h2, 32'h3, "ready[0] set while busy");
    csr_expect(ADDR_STATUS, 32'h4, 32'h7, "ready[0] set while busy");
    csr_write(ADDR_ERROR_CLEAR, 32'h4);
    wait_status_idle(0, "long user");
    csr_write(ADDR_MODEL_CTRL, 32'h3);
  end
  csr_expect(ADDR_MODEL_CTRL, 32'h3, 32'h3, "ready set again");
  csr_expect(ADDR_STATUS, 32'h0, 32'h7, "no error after ready set again");
  push_random_user(9, 5, 0);
  wait_idle(20000, "csr reset");
endtask

// ----------------------------------------------------------------------------
// Resets at every phase with the sources valid
// ----------------------------------------------------------------------------

task automatic test_reset_phase();
  int          offsets [40];
  logic [31:0] value;
  bit          completed;

  watchdog_ns = 100000;
  load_new_model(0, STYLE_NORMAL);
  load_new_model(1, STYLE_OTHER);

  /*verilator unroll_disable*/
  for (int q = 0; q < 36; q++)
    offsets[q] = q;
  offsets[36] = 190;
  offsets[37] = 260;
  offsets[38] = 300;
  offsets[39] = 345;

  // Core reset at every cycle offset from the start of a user's traffic
  step("core reset sweep");
  push_random_user(6, 3, 0);
  /*verilator unroll_disable*/
  for (int q = 0; q < 40; q++) begin
    push_random_user(6, (q % 5) + 1, q % 2, DATA_RANDOM, 1'b1);
    while (user_requests.size() > 0 || desc_queue.size() > 0)
      @(posedge clk);
    repeat (offsets[q]) @(posedge clk);
    pulse_core_reset(0.05 + 0.9 * real'((q * 37) % 100) / 100.0, 1 + q % 4);
  end
  wait_idle(5000, "user after the last core reset");

  // csr reset at many phases while a request is held through it
  step("csr reset sweep");
  csr_hold_in_reset = 1'b1;
  csr_bound_exempt  = 1'b1;
  /*verilator unroll_disable*/
  for (int q = 0; q < 12; q++) begin
    fork
      begin
        csr_access(1'b0, ADDR_ID, '0, value, completed);
        if (!completed || value !== id_expected)
          fail($sformatf("phase %0d: ID read held through a csr reset returned %h", q, value));
      end
      begin
        @(posedge clk_csr);
        #(0.07 + 0.61 * real'(q));
        rst_csr_n = 1'b0;
        #(2.5 * real'(1 + q % 2));
        rst_csr_n = 1'b1;
      end
    join
  end
  csr_hold_in_reset = 1'b0;
  csr_bound_exempt  = 1'b0;
  csr_write(ADDR_MODEL_CTRL, 32'h3);
  push_random_user(8, 5, 1);
  wait_idle(5000, "user after the csr resets");
endtask

// ----------------------------------------------------------------------------
// tlast errors
// ----------------------------------------------------------------------------

task automatic tlast_case(input int n, input int c, input int hist_mode, input int cand_mode, input logic [31:0] flags,
                          input string what);
  push_user(n, c, 0, 0, 0, 0, c % 2, DATA_RANDOM, -1, 1'b0, hist_mode, cand_mode);
  wait_idle(20000, what);
  csr_expect(ADDR_STATUS, flags, 32'h307, what);
endtask

task automatic test_tlast();
  watchdog_ns = 100000;
  load_new_model(0, STYLE_NORMAL);
  load_new_model(1, STYLE_OTHER);

  // Unmapped and write-only addresses
  csr_expect(ADDR_ERROR_CLEAR, 32'h0, 32'hffff_ffff, "ERROR_CLEAR reads 0");
  csr_write(16'h0204, 32'hffff_ffff);
  csr_expect(16'h0204, 32'h0, 32'hffff_ffff, "unmapped address");
  csr_write(16'hffff, 32'hffff_ffff);
  csr_expect(16'hffff, 32'h0, 32'hffff_ffff, "unmapped address");
  csr_expect(16'h8201, 32'h0, 32'hffff_ffff, "unmapped address");
  csr_expect(16'h0405, 32'h0, 32'hffff_ffff, "unmapped address");
  csr_expect(ADDR_MODEL_CTRL, 32'h3, 32'hffff_ffff, "MODEL_CTRL after unmapped writes");

  tlast_case(12, 5, TLAST_RIGHT, TLAST_RIGHT, 32'h0, "tlast in place");
  tlast_case(10, 3, TLAST_EARLY, TLAST_RIGHT, 32'h1, "history tlast early");
  csr_write(ADDR_ERROR_CLEAR, 32'h1);
  csr_expect(ADDR_STATUS, 32'h0, 32'h7, "history error cleared");
  tlast_case(9, 6, TLAST_RIGHT, TLAST_EARLY, 32'h2, "candidate tlast early");
  csr_write(ADDR_ERROR_CLEAR, 32'h2);
  csr_expect(ADDR_STATUS, 32'h0, 32'h7, "candidate error cleared");
  tlast_case(7, 4, TLAST_MISSING, TLAST_RIGHT, 32'h1, "history tlast late");
  csr_write(ADDR_ERROR_CLEAR, 32'h1);
  tlast_case(5, 5, TLAST_RIGHT, TLAST_MISSING, 32'h2, "candidate tlast late");
  csr_write(ADDR_ERROR_CLEAR, 32'h7);
  csr_expect(ADDR_STATUS, 32'h0, 32'h7, "errors cleared");
  tlast_case(6, 9, TLAST_MISSING, TLAST_EARLY, 32'h3, "both tlast wrong");
  csr_write(ADDR_ERROR_CLEAR, 32'h1);
  csr_expect(ADDR_STATUS, 32'h2, 32'h7, "history error cleared alone");
  csr_write(ADDR_ERROR_CLEAR, 32'h2);
  csr_expect(ADDR_STATUS, 32'h0, 32'h7, "candidate error cleared");
  tlast_case(1, 1, TLAST_MISSING, TLAST_MISSING, 32'h3, "single beats without tlast");
  csr_write(ADDR_ERROR_CLEAR, 32'h3);
  tlast_case(1, 2, TLAST_RIGHT, TLAST_RIGHT, 32'h0, "tlast in place after the errors");
endtask

// ----------------------------------------------------------------------------
// Vectors of the Python model
// ----------------------------------------------------------------------------

// Lines that the file does not reach keep this value
localparam logic [255:0] CASE_EMPTY = {8{32'hdead_beef}};

logic [255:0] case_lines    [CASE_LINES];
logic [255:0] case_expected [256];

task automatic run_case_file(input string path);
  int          handle;
  int          line;
  int          users;
  logic [63:0] descriptor;
  int          n;
  int          c;
  int          segments;
  int          model;
  int          versions [2];
  int          errors_before;
  request_t    request;

  handle = $fopen(path, "r");
  if (handle == 0) begin
    fail($sformatf("vector file %s is missing", path));
    return;
  end
  $fclose(handle);
  /*verilator unroll_disable*/
  for (int i = 0; i < CASE_LINES; i++)
    case_lines[i] = CASE_EMPTY;
  $readmemh(path, case_lines);
  if (case_lines[64] === CASE_EMPTY || case_lines[64][255:32] !== '0) begin
    fail($sformatf("vector file %s has no user count", path));
    return;
  end

  // Weight image through the register port
  /*verilator unroll_disable*/
  for (int m = 0; m < 2; m++) begin
    versions[m] = version_count;
    version_count++;
    /*verilator unroll_disable*/
    for (int w = 0; w < 32; w++)
      version_words[versions[m]][w] = case_lines[32 * m + w];
    decode_version(versions[m]);
    load_model(m, versions[m]);
  end

  users = int'(case_lines[64][31:0]);
  line  = 65;
  errors_before = errors;
  for (int u = 0; u < users; u++) begin
    descriptor = case_lines[line][63:0];
    n          = int'(descriptor[9:0]) + 1;
    c          = int'(descriptor[17:10]) + 1;
    segments   = int'(descriptor[19:18]) + 1;
    model      = int'(descriptor[50]);
    line++;
    for (int i = 0; i < n; i++)
      user_items[i] = case_lines[line + i][127:0];
    line += n;
    for (int k = 0; k < c; k++)
      user_cands[k] = case_lines[line + k][127:0];
    line += c;
    for (int k = 0; k < c; k++)
      case_expected[k] = case_lines[line + k];
    line += c;
    if (case_expected[c - 1] === CASE_EMPTY) begin
      fail($sformatf("%s: user %0d runs past the end of the file", path, u));
      return;
    end

    // Own model against the vectors, then the vectors against the unit
    for (int k = 0; k < c; k++)
      given_results[k] = case_expected[k];
    request.n               = n;
    request.c               = c;
    request.segments        = segments;
    request.st1             = int'(descriptor[29:20]);
    request.st2             = int'(descriptor[39:30]);
    request.st3             = int'(descriptor[49:40]);
    request.model           = model;
    request.kind            = DATA_GIVEN;
    request.alt_version     = -1;
    request.staged          = 1'b0;
    request.hist_tlast_mode = TLAST_RIGHT;
    request.cand_tlast_mode = TLAST_RIGHT;
    request.version         = versions[model];
    request.descriptor      = descriptor;
    user_requests.push_back(request);
    while (user_requests.size() > 0)
      @(posedge clk);
  end
  $display("%s: %0d users, %0d lines, %0d errors before the unit's results", path, users, line, errors - errors_before);
  wait_idle(200000, path);
endtask

task automatic test_vectors();
  string files [$];
  string list;
  int    start;

  watchdog_ns = 150000;
  if ($value$plusargs("cases=%s", list)) begin
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        files.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  end else begin
    files = '{"tests/cases/basic.hex", "tests/cases/models.hex", "tests/cases/extremes.hex"};
  end
  foreach (files[f])
    run_case_file(files[f]);
endtask

// ----------------------------------------------------------------------------
// Weight memory read-back
// ----------------------------------------------------------------------------

task automatic readback_model(input int model, input int words, input string what);
  /*verilator unroll_disable*/
  for (int w = 0; w < words; w++)
    for (int k = 0; k < 8; k++)
      readback_expect(model, w, k, what);
endtask

// Core reset pin falling a number of clk cycles after the first clk edge
// that sees csr_req high, so that its entry steps through the read-back one
// core cycle at a time
task automatic core_reset_after_request(input int cycles, input int length);
  @(posedge csr_req);
  @(posedge clk);
  repeat (cycles) @(posedge clk);
  #(period_ns * 0.21);
  rst_n = 1'b0;
  repeat (length) @(posedge clk);
  #(period_ns * 0.37);
  rst_n = 1'b1;
endtask

task automatic wait_core_running();
  repeat (8) @(posedge clk);
  while (core_in_reset != 4'b0000)
    @(posedge clk);
endtask

task automatic test_readback();
  logic [31:0]  value;
  logic [255:0] spare;
  logic [31:0]  expected;
  bit           completed;
  bit           held;
  int           model;
  int           word;
  int           slice;
  longint       span [2];

  watchdog_ns = 150000;
  csr_expect(ADDR_ID, id_expected, 32'hffff_ffff, "ID with its revision");

  // Every used word of both models after a load
  step("read-back after a load");
  load_new_model(0, STYLE_NORMAL);
  load_new_model(1, STYLE_OTHER);
  readback_model(0, 18, "read-back after a load");
  readback_model(1, 18, "read-back after a load");
  csr_read(weight_memory_address(1, 31, 3), value);
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++)
    csr_expect(weight_address(0, 0, k), stored_slice(1, 17, k), 32'hffff_ffff, "staging after read-backs");

  // Model 1 neither ready nor busy, so that a write taken as a commit would land
  step("writes to the read-back range");
  csr_write(ADDR_MODEL_CTRL, 32'h1);
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++)
    csr_write(weight_memory_address(1, 5, k), random_next(0));
  csr_expect(ADDR_STATUS, 32'h0, 32'h7, "no error after writes to the read-back range");
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++) begin
    csr_expect(weight_address(1, 5, k), stored_slice(1, 17, k), 32'hffff_ffff, "staging after writes to the read-back range");
    readback_expect(1, 5, k, "word after writes to the read-back range");
  end

  // Commit, then a read-back of the same word and of its neighbours
  step("read-back after a commit");
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++) begin
    spare[32 * k +: 32] = random_next(0);
    csr_write(weight_address(1, 20, k), spare[32 * k +: 32]);
  end
  csr_expect(ADDR_STATUS, 32'h0, 32'h7, "no error after a commit");
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++) begin
    csr_expect(weight_memory_address(1, 20, k), spare[32 * k +: 32], 32'hffff_ffff, "read-back after a commit");
    readback_expect(0, 17, k, "other model's word after a commit");
    readback_expect(1, 17, k, "other word after a commit");
  end

  // Commit to a ready model is dropped
  step("read-back after a dropped commit");
  csr_write(ADDR_MODEL_CTRL, 32'h3);
  csr_expect(ADDR_MODEL_CTRL, 32'h3, 32'h3, "both models ready");
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++)
    csr_write(weight_address(1, 20, k), random_next(0));
  csr_expect(ADDR_STATUS, 32'h4, 32'h7, "commit to a ready model");
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++)
    csr_expect(weight_memory_address(1, 20, k), spare[32 * k +: 32], 32'hffff_ffff, "read-back after a dropped commit");
  csr_write(ADDR_ERROR_CLEAR, 32'h4);

  // Model 0 ready and busy, model 1 ready and idle, then model 0 busy alone
  step("read-back of a ready and busy model");
  push_random_user(400, lanes, 0);
  repeat (800) @(posedge clk);
  csr_expect(ADDR_STATUS, 32'h100, 32'h307, "busy[0] before the read-backs");
  readback_model(0, 18, "read-back of a ready and busy model");
  /*verilator unroll_disable*/
  for (int w = 0; w < 18; w++)
    readback_expect(1, w, w % 8, "read-back of a ready model");
  csr_expect(ADDR_STATUS, 32'h100, 32'h307, "busy[0] after the read-backs");
  csr_write(ADDR_MODEL_CTRL, 32'h2);
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++)
    csr_write(weight_address(0, 10, k), random_next(0));
  csr_expect(ADDR_STATUS, 32'h104, 32'h307, "commit to a busy model");
  /*verilator unroll_disable*/
  for (int k = 0; k < 8; k++)
    readback_expect(0, 10, k, "read-back after a commit dropped while busy");
  csr_write(ADDR_ERROR_CLEAR, 32'h4);
  wait_idle(20000, "user during the read-backs");
  csr_write(ADDR_MODEL_CTRL, 32'h3);
  csr_expect(ADDR_MODEL_CTRL, 32'h3, 32'h3, "both models ready again");

  // Core reset entering at each core cycle from the request to past its
  // acknowledge, with a user in flight at every fourth offset
  step("core reset at each cycle of a read-back");
  csr_bound_exempt = 1'b1;
  /*verilator unroll_disable*/
  for (int q = 0; q < 32; q++) begin
    model = q % 2;
    word  = (5 * q) % 18;
    slice = (3 * q) % 8;
    if (q % 4 == 0) begin
      push_random_user(60, lanes, 1 - model);
      repeat (300) @(posedge clk);
    end
    fork
      csr_access(1'b0, weight_memory_address(model, word, slice), '0, value, completed);
      core_reset_after_request(q, 1 + q % 3);
    join
    wait_core_running();
    if (!completed || value !== stored_slice(model, word, slice))
      fail($sformatf("core reset at offset %0d: read-back of model %0d word %0d slice %0d returned %h, completed %b, stored %h",
                     q, model, word, slice, value, completed, stored_slice(model, word, slice)));
  end

  // Request waiting in the core reset, served in the first cycle after it
  step("read-back in the first cycle after a core reset");
  /*verilator unroll_disable*/
  for (int r = 0; r < 8; r++) begin
    model = r % 2;
    word  = 17 - r;
    slice = (r + 5) % 8;
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    fork
      csr_access(1'b0, weight_memory_address(model, word, slice), '0, value, completed);
      begin
        @(posedge csr_req);
        repeat (r) @(posedge clk);
        #(period_ns * 0.37);
        rst_n = 1'b1;
      end
    join
    wait_core_running();
    if (!completed || value !== stored_slice(model, word, slice))
      fail($sformatf("release %0d: read-back of model %0d word %0d slice %0d across a core reset returned %h, completed %b, stored %h",
                     r, model, word, slice, value, completed, stored_slice(model, word, slice)));
  end
  csr_bound_exempt = 1'b0;
  csr_expect(ADDR_MODEL_CTRL, 32'h3, 32'h3, "ready kept through the core resets");
  csr_expect(ADDR_STATUS, 32'h0, 32'h307, "no error and no busy model after the core resets");

  // Csr reset entering the clk half at each core cycle from the request to
  // past its acknowledge, with a user in flight. Every third request is held
  // through the reset and must then be served as a new request.
  step("csr reset at each cycle of a read-back");
  push_random_user(100, lanes, 0);
  repeat (400) @(posedge clk);
  csr_expect(ADDR_STATUS, 32'h100, 32'h307, "busy[0] before the csr resets");
  csr_bound_exempt = 1'b1;
  /*verilator unroll_disable*/
  for (int p = 0; p < 32; p++) begin
    model    = p % 2;
    word     = (7 * p) % 18;
    slice    = p % 8;
    expected = stored_slice(model, word, slice);
    held     = (p % 3 == 2);
    csr_hold_in_reset = held;
    fork
      csr_access(1'b0, weight_memory_address(model, word, slice), '0, value, completed);
      begin
        @(posedge csr_req);
        @(posedge clk);
        repeat (p) @(posedge clk);
        #(period_ns * 0.21);
        rst_csr_n = 1'b0;
        #(2.5 * real'(1 + p % 2));
        rst_csr_n = 1'b1;
      end
    join
    csr_hold_in_reset = 1'b0;
    if (held && !completed)
      fail($sformatf("csr reset at offset %0d: read-back held through the reset was not served", p));
    if (completed && value !== expected)
      fail($sformatf("csr reset at offset %0d: read-back of model %0d word %0d slice %0d returned %h, stored %h",
                     p, model, word, slice, value, expected));

    // Another word first, so that data left from the cut request shows
    readback_expect(1 - model, (word + 9) % 18, 7 - slice, "read-back in the first cycle after a csr reset");
    readback_expect(model, word, slice, "read-back after a csr reset");
  end
  csr_bound_exempt = 1'b0;
  wait_status_idle(0, "user across the csr resets");
  csr_write(ADDR_MODEL_CTRL, 32'h3);
  csr_expect(ADDR_MODEL_CTRL, 32'h3, 32'h3, "ready set again after the csr resets");
  csr_expect(ADDR_STATUS, 32'h0, 32'h7, "no error after the csr resets");
  wait_idle(20000, "user across the csr resets");

  // Same users without and with read-backs in flight, each from a core reset
  step("users without and with read-backs in flight");
  /*verilator unroll_disable*/
  for (int pass = 0; pass < 2; pass++) begin
    pulse_core_reset(0.3, 2);
    repeat (10) @(posedge clk);
    first_desc_cycle = -1;
    push_random_user(20, 2 * lanes + 1, 0);
    push_random_user(10, lanes, 1);
    push_random_user(30, 2, 0);
    if (pass == 1)
      fork
        readbacks_in_flight("read-back during users");
      join_none
    wait_idle(40000, "users for the comparison");
    wait (readbacks_running == 0);
    span[pass] = last_result_cycle - first_desc_cycle;
  end
  $display("users span %0d cycles without read-backs and %0d with %0d read-backs", span[0], span[1], readbacks_done);
  if (span[0] != span[1])
    fail($sformatf("read-backs in flight changed the span of the users from %0d to %0d cycles", span[0], span[1]));
endtask
