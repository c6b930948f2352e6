--- a/tb/tau_tb.sv
+++ b/tb/tau_tb.sv
@@ -21,6 +21,10 @@
   localparam int PRINTED_ERRORS = 20;
   localparam int CASE_LINES     = 1 << 18;
 
+  // Weight memory read-back and ID revision
+  localparam logic [15:0] ADDR_WEIGHT_MEMORY = 16'h0800;
+  localparam logic [7:0]  REVISION           = 8'd1;
+
   // Constant loops of the reference model and the generators carry
   // unroll_disable. Unrolled, they made the bench take minutes longer to compile,
   // and every gate-level and mutant run compiles it again.
@@ -134,6 +138,7 @@
   longint      watchdog_ns    = 200000;
   int          errors         = 0;
   int          lanes          = 0;
+  logic [31:0] id_expected    = '0;
   longint      cycle          = 0;
   longint      csr_cycle      = 0;
   logic [63:0] random_state [4];
@@ -161,6 +166,9 @@
   // +csr_trace prints every register acknowledge
   bit csr_trace = 1'b0;
 
+  // +readbacks=0 runs the workload without read-backs in flight
+  int workload_readbacks = 1;
+
   function automatic void finish_run();
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -792,6 +800,20 @@
     return 16'(model * 256 + word * 8 + slice);
   endfunction
 
+  function automatic logic [15:0] weight_memory_address(int model, int word, int slice);
+    return ADDR_WEIGHT_MEMORY | weight_address(model, word, slice);
+  endfunction
+
+  // Slice of a word as the last load of its model wrote it
+  function automatic logic [31:0] stored_slice(int model, int word, int slice);
+    return version_words[model_version[model]][word][32 * slice +: 32];
+  endfunction
+
+  task automatic readback_expect(input int model, input int word, input int slice, input string what);
+    csr_expect(weight_memory_address(model, word, slice), stored_slice(model, word, slice), 32'hffff_ffff,
+               $sformatf("%s, model %0d word %0d slice %0d", what, model, word, slice));
+  endtask
+
   // Load as software does: clear ready, wait for busy to fall, write the words
   // slice by slice, then set ready. Words 18 to 31 are unused and skipped
   // unless asked for.
@@ -1006,7 +1028,8 @@
 
     csr_read(ADDR_ID, value);
     lanes = int'(value[7:0]);
-    if (value[31:8] !== '0 || lanes < 2 || lanes > 5)
+    id_expected = {16'h0, REVISION, value[7:0]};
+    if (value[31:16] !== '0 || value[15:8] !== REVISION || lanes < 2 || lanes > 5)
       fail($sformatf("ID reads %h", value));
     $display("LANES %0d", lanes);
     csr_expect(ADDR_MODEL_CTRL, 32'h0, 32'hffff_ffff, "MODEL_CTRL after reset");
@@ -1051,6 +1074,7 @@
     void'($value$plusargs("dump_user=%d", dump_user));
     csr_trace = $test$plusargs("csr_trace");
     void'($value$plusargs("printed_errors=%d", printed_errors));
+    void'($value$plusargs("readbacks=%d", workload_readbacks));
     /*verilator unroll_disable*/
     for (int s = 0; s < 4; s++)
       random_state[s] = {32'(seed) ^ 32'h9e37_79b9, 32'(s + 1) * 32'h85eb_ca6b} | 64'h1;
@@ -1093,6 +1117,7 @@
       "reset_phase": test_reset_phase();
       "tlast":       test_tlast();
       "vectors":     test_vectors();
+      "readback":    test_readback();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/tau_tb_tests.svh
+++ b/tb/tau_tb_tests.svh
@@ -7,6 +7,25 @@
 // Sustained workload and throughput
 // ----------------------------------------------------------------------------
 
+int     readbacks_running = 0;
+longint readbacks_done    = 0;
+
+// Read-backs cycle through every used slice of both models until the users
+// are done. They start at the first descriptor, so that the measured span
+// starts at the same frame phase with or without them.
+task automatic readbacks_in_flight(input string what);
+  int index;
+  readbacks_running++;
+  index = 0;
+  wait (first_desc_cycle >= 0);
+  while (!core_idle()) begin
+    readback_expect(index / 144, (index / 8) % 18, index % 8, what);
+    index = (index + 1) % 288;
+    readbacks_done++;
+  end
+  readbacks_running--;
+endtask
+
 // Users are taken in order while the ideal time stays within the budget, so
 // the run keeps its length at every LANES.
 task automatic test_workload();
@@ -35,7 +54,13 @@
       model = (u % 3 == 1) ? 1 : 0;
     end
   end
+  if (workload_readbacks != 0)
+    fork
+      readbacks_in_flight("read-back during the workload");
+    join_none
   wait_idle(400000, "workload");
+  wait (readbacks_running == 0);
+  $display("read-backs during the workload %0d", readbacks_done);
 
   measured = last_result_cycle - first_desc_cycle;
   percent  = 100.0 * real'(ideal) / real'(measured);
@@ -475,7 +500,7 @@
     // Normal access after the reset
     csr_write(weight_address(0, 7, (slice + 3) % 7), written);
     csr_expect(weight_address(1, 0, (slice + 3) % 7), written, 32'hffff_ffff, "staging write after a csr reset");
-    csr_expect(ADDR_ID, 32'(lanes), 32'hffff_ffff, "ID after a csr reset");
+    csr_expect(ADDR_ID, id_expected, 32'hffff_ffff, "ID after a csr reset");
   end
   csr_bound_exempt = 1'b0;
 
@@ -540,7 +565,7 @@
     fork
       begin
         csr_access(1'b0, ADDR_ID, '0, value, completed);
-        if (!completed || value !== 32'(lanes))
+        if (!completed || value !== id_expected)
           fail($sformatf("phase %0d: ID read held through a csr reset returned %h", q, value));
       end
       begin
@@ -725,3 +750,244 @@
   foreach (files[f])
     run_case_file(files[f]);
 endtask
+
+// ----------------------------------------------------------------------------
+// Weight memory read-back
+// ----------------------------------------------------------------------------
+
+task automatic readback_model(input int model, input int words, input string what);
+  /*verilator unroll_disable*/
+  for (int w = 0; w < words; w++)
+    for (int k = 0; k < 8; k++)
+      readback_expect(model, w, k, what);
+endtask
+
+// Core reset pin falling a number of clk cycles after the first clk edge
+// that sees csr_req high, so that its entry steps through the read-back one
+// core cycle at a time
+task automatic core_reset_after_request(input int cycles, input int length);
+  @(posedge csr_req);
+  @(posedge clk);
+  repeat (cycles) @(posedge clk);
+  #(period_ns * 0.21);
+  rst_n = 1'b0;
+  repeat (length) @(posedge clk);
+  #(period_ns * 0.37);
+  rst_n = 1'b1;
+endtask
+
+task automatic wait_core_running();
+  repeat (8) @(posedge clk);
+  while (core_in_reset != 4'b0000)
+    @(posedge clk);
+endtask
+
+task automatic test_readback();
+  logic [31:0]  value;
+  logic [255:0] spare;
+  logic [31:0]  expected;
+  bit           completed;
+  bit           held;
+  int           model;
+  int           word;
+  int           slice;
+  longint       span [2];
+
+  watchdog_ns = 150000;
+  csr_expect(ADDR_ID, id_expected, 32'hffff_ffff, "ID with its revision");
+
+  // Every used word of both models after a load
+  step("read-back after a load");
+  load_new_model(0, STYLE_NORMAL);
+  load_new_model(1, STYLE_OTHER);
+  readback_model(0, 18, "read-back after a load");
+  readback_model(1, 18, "read-back after a load");
+  csr_read(weight_memory_address(1, 31, 3), value);
+  /*verilator unroll_disable*/
+  for (int k = 0; k < 8; k++)
+    csr_expect(weight_address(0, 0, k), stored_slice(1, 17, k), 32'hffff_ffff, "staging after read-backs");
+
+  // Model 1 neither ready nor busy, so that a write taken as a commit would land
+  step("writes to the read-back range");
+  csr_write(ADDR_MODEL_CTRL, 32'h1);
+  /*verilator unroll_disable*/
+  for (int k = 0; k < 8; k++)
+    csr_write(weight_memory_address(1, 5, k), random_next(0));
+  csr_expect(ADDR_STATUS, 32'h0, 32'h7, "no error after writes to the read-back range");
+  /*verilator unroll_disable*/
+  for (int k = 0; k < 8; k++) begin
+    csr_expect(weight_address(1, 5, k), stored_slice(1, 17, k), 32'hffff_ffff, "staging after writes to the read-back range");
+    readback_expect(1, 5, k, "word after writes to the read-back range");
+  end
+
+  // Commit, then a read-back of the same word and of its neighbours
+  step("read-back after a commit");
+  /*verilator unroll_disable*/
+  for (int k = 0; k < 8; k++) begin
+    spare[32 * k +: 32] = random_next(0);
+    csr_write(weight_address(1, 20, k), spare[32 * k +: 32]);
+  end
+  csr_expect(ADDR_STATUS, 32'h0, 32'h7, "no error after a commit");
+  /*verilator unroll_disable*/
+  for (int k = 0; k < 8; k++) begin
+    csr_expect(weight_memory_address(1, 20, k), spare[32 * k +: 32], 32'hffff_ffff, "read-back after a commit");
+    readback_expect(0, 17, k, "other model's word after a commit");
+    readback_expect(1, 17, k, "other word after a commit");
+  end
+
+  // Commit to a ready model is dropped
+  step("read-back after a dropped commit");
+  csr_write(ADDR_MODEL_CTRL, 32'h3);
+  csr_expect(ADDR_MODEL_CTRL, 32'h3, 32'h3, "both models ready");
+  /*verilator unroll_disable*/
+  for (int k = 0; k < 8; k++)
+    csr_write(weight_address(1, 20, k), random_next(0));
+  csr_expect(ADDR_STATUS, 32'h4, 32'h7, "commit to a ready model");
+  /*verilator unroll_disable*/
+  for (int k = 0; k < 8; k++)
+    csr_expect(weight_memory_address(1, 20, k), spare[32 * k +: 32], 32'hffff_ffff, "read-back after a dropped commit");
+  csr_write(ADDR_ERROR_CLEAR, 32'h4);
+
+  // Model 0 ready and busy, model 1 ready and idle, then model 0 busy alone
+  step("read-back of a ready and busy model");
+  push_random_user(400, lanes, 0);
+  repeat (800) @(posedge clk);
+  csr_expect(ADDR_STATUS, 32'h100, 32'h307, "busy[0] before the read-backs");
+  readback_model(0, 18, "read-back of a ready and busy model");
+  /*verilator unroll_disable*/
+  for (int w = 0; w < 18; w++)
+    readback_expect(1, w, w % 8, "read-back of a ready model");
+  csr_expect(ADDR_STATUS, 32'h100, 32'h307, "busy[0] after the read-backs");
+  csr_write(ADDR_MODEL_CTRL, 32'h2);
+  /*verilator unroll_disable*/
+  for (int k = 0; k < 8; k++)
+    csr_write(weight_address(0, 10, k), random_next(0));
+  csr_expect(ADDR_STATUS, 32'h104, 32'h307, "commit to a busy model");
+  /*verilator unroll_disable*/
+  for (int k = 0; k < 8; k++)
+    readback_expect(0, 10, k, "read-back after a commit dropped while busy");
+  csr_write(ADDR_ERROR_CLEAR, 32'h4);
+  wait_idle(20000, "user during the read-backs");
+  csr_write(ADDR_MODEL_CTRL, 32'h3);
+  csr_expect(ADDR_MODEL_CTRL, 32'h3, 32'h3, "both models ready again");
+
+  // Core reset entering at each core cycle from the request to past its
+  // acknowledge, with a user in flight at every fourth offset
+  step("core reset at each cycle of a read-back");
+  csr_bound_exempt = 1'b1;
+  /*verilator unroll_disable*/
+  for (int q = 0; q < 32; q++) begin
+    model = q % 2;
+    word  = (5 * q) % 18;
+    slice = (3 * q) % 8;
+    if (q % 4 == 0) begin
+      push_random_user(60, lanes, 1 - model);
+      repeat (300) @(posedge clk);
+    end
+    fork
+      csr_access(1'b0, weight_memory_address(model, word, slice), '0, value, completed);
+      core_reset_after_request(q, 1 + q % 3);
+    join
+    wait_core_running();
+    if (!completed || value !== stored_slice(model, word, slice))
+      fail($sformatf("core reset at offset %0d: read-back of model %0d word %0d slice %0d returned %h, completed %b, stored %h",
+                     q, model, word, slice, value, completed, stored_slice(model, word, slice)));
+  end
+
+  // Request waiting in the core reset, served in the first cycle after it
+  step("read-back in the first cycle after a core reset");
+  /*verilator unroll_disable*/
+  for (int r = 0; r < 8; r++) begin
+    model = r % 2;
+    word  = 17 - r;
+    slice = (r + 5) % 8;
+    @(posedge clk);
+    #(period_ns * 0.2);
+    rst_n = 1'b0;
+    repeat (6) @(posedge clk);
+    fork
+      csr_access(1'b0, weight_memory_address(model, word, slice), '0, value, completed);
+      begin
+        @(posedge csr_req);
+        repeat (r) @(posedge clk);
+        #(period_ns * 0.37);
+        rst_n = 1'b1;
+      end
+    join
+    wait_core_running();
+    if (!completed || value !== stored_slice(model, word, slice))
+      fail($sformatf("release %0d: read-back of model %0d word %0d slice %0d across a core reset returned %h, completed %b, stored %h",
+                     r, model, word, slice, value, completed, stored_slice(model, word, slice)));
+  end
+  csr_bound_exempt = 1'b0;
+  csr_expect(ADDR_MODEL_CTRL, 32'h3, 32'h3, "ready kept through the core resets");
+  csr_expect(ADDR_STATUS, 32'h0, 32'h307, "no error and no busy model after the core resets");
+
+  // Csr reset entering the clk half at each core cycle from the request to
+  // past its acknowledge, with a user in flight. Every third request is held
+  // through the reset and must then be served as a new request.
+  step("csr reset at each cycle of a read-back");
+  push_random_user(100, lanes, 0);
+  repeat (400) @(posedge clk);
+  csr_expect(ADDR_STATUS, 32'h100, 32'h307, "busy[0] before the csr resets");
+  csr_bound_exempt = 1'b1;
+  /*verilator unroll_disable*/
+  for (int p = 0; p < 32; p++) begin
+    model    = p % 2;
+    word     = (7 * p) % 18;
+    slice    = p % 8;
+    expected = stored_slice(model, word, slice);
+    held     = (p % 3 == 2);
+    csr_hold_in_reset = held;
+    fork
+      csr_access(1'b0, weight_memory_address(model, word, slice), '0, value, completed);
+      begin
+        @(posedge csr_req);
+        @(posedge clk);
+        repeat (p) @(posedge clk);
+        #(period_ns * 0.21);
+        rst_csr_n = 1'b0;
+        #(2.5 * real'(1 + p % 2));
+        rst_csr_n = 1'b1;
+      end
+    join
+    csr_hold_in_reset = 1'b0;
+    if (held && !completed)
+      fail($sformatf("csr reset at offset %0d: read-back held through the reset was not served", p));
+    if (completed && value !== expected)
+      fail($sformatf("csr reset at offset %0d: read-back of model %0d word %0d slice %0d returned %h, stored %h",
+                     p, model, word, slice, value, expected));
+
+    // Another word first, so that data left from the cut request shows
+    readback_expect(1 - model, (word + 9) % 18, 7 - slice, "read-back in the first cycle after a csr reset");
+    readback_expect(model, word, slice, "read-back after a csr reset");
+  end
+  csr_bound_exempt = 1'b0;
+  wait_status_idle(0, "user across the csr resets");
+  csr_write(ADDR_MODEL_CTRL, 32'h3);
+  csr_expect(ADDR_MODEL_CTRL, 32'h3, 32'h3, "ready set again after the csr resets");
+  csr_expect(ADDR_STATUS, 32'h0, 32'h7, "no error after the csr resets");
+  wait_idle(20000, "user across the csr resets");
+
+  // Same users without and with read-backs in flight, each from a core reset
+  step("users without and with read-backs in flight");
+  /*verilator unroll_disable*/
+  for (int pass = 0; pass < 2; pass++) begin
+    pulse_core_reset(0.3, 2);
+    repeat (10) @(posedge clk);
+    first_desc_cycle = -1;
+    push_random_user(20, 2 * lanes + 1, 0);
+    push_random_user(10, lanes, 1);
+    push_random_user(30, 2, 0);
+    if (pass == 1)
+      fork
+        readbacks_in_flight("read-back during users");
+      join_none
+    wait_idle(40000, "users for the comparison");
+    wait (readbacks_running == 0);
+    span[pass] = last_result_cycle - first_desc_cycle;
+  end
+  $display("users span %0d cycles without read-backs and %0d with %0d read-backs", span[0], span[1], readbacks_done);
+  if (span[0] != span[1])
+    fail($sformatf("read-backs in flight changed the span of the users from %0d to %0d cycles", span[0], span[1]));
+endtask
