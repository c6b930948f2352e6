--- a/rtl/tau_control.sv
+++ b/rtl/tau_control.sv
@@ -53,6 +53,12 @@
   logic         load_request;
   logic         load_model;
   logic         load_done;
+  logic         request_wmem;
+  logic         readback_request;
+  logic [5:0]   readback_address;
+  logic [2:0]   readback_slice;
+  logic         readback_valid;
+  logic [31:0]  readback_data;
   logic [1:0]   busy;
 
   tau_csr_bridge u_bridge (
@@ -73,6 +79,7 @@
     .request_write   (request_write),
     .request_address (request_address),
     .request_data    (request_data),
+    .request_wmem    (request_wmem),
     .request_done    (request_done),
     .request_rdata   (request_rdata)
   );
@@ -87,6 +94,7 @@
     .request_write    (request_write),
     .request_address  (request_address),
     .request_data     (request_data),
+    .request_wmem     (request_wmem),
     .request_done     (request_done),
     .request_rdata    (request_rdata),
     .commit_request   (commit_request),
@@ -96,6 +104,11 @@
     .load_request     (load_request),
     .load_model       (load_model),
     .load_done        (load_done),
+    .readback_request (readback_request),
+    .readback_address (readback_address),
+    .readback_slice   (readback_slice),
+    .readback_valid   (readback_valid),
+    .readback_data    (readback_data),
     .busy             (busy),
     .model_ready      (model_ready),
     .hist_tlast_error (hist_tlast_error),
@@ -118,6 +131,11 @@
     .load_request     (load_request),
     .load_model       (load_model),
     .load_done        (load_done),
+    .readback_request (readback_request),
+    .readback_address (readback_address),
+    .readback_slice   (readback_slice),
+    .readback_valid   (readback_valid),
+    .readback_data    (readback_data),
     .params0          (params0),
     .params1          (params1),
     .user_start       (user_start),
--- a/rtl/tau_csr_bridge.sv
+++ b/rtl/tau_csr_bridge.sv
@@ -23,6 +23,7 @@
   output logic        request_write,
   output logic [15:0] request_address,
   output logic [31:0] request_data,
+  output logic        request_wmem,
   input  logic        request_done,
   input  logic [31:0] request_rdata
 );
@@ -214,7 +215,9 @@
     end
   end
 
-  // Captured request, taken once at the request edge
+  // Captured request, taken once at the request edge. The decode of the
+  // weight memory's window is captured with the address, which it always
+  // matches, so that the core's response logic does not wait on it.
   tau_clock_gate u_capture_gate (
     .clk         (clk),
     .enable      (capture),
@@ -228,10 +231,12 @@
       request_write   <= 1'b0;
       request_address <= '0;
       request_data    <= '0;
+      request_wmem    <= 1'b0;
     end else begin
       request_write   <= hold_write_q;
       request_address <= hold_address_q;
       request_data    <= hold_data_q;
+      request_wmem    <= hold_address_q[15:9] == tau_pkg::ADDR_WEIGHT_MEM[15:9];
     end
   end
 
--- a/rtl/tau_pkg.sv
+++ b/rtl/tau_pkg.sv
@@ -25,6 +25,8 @@
   localparam logic [15:0] ADDR_ID          = 16'h0201;
   localparam logic [15:0] ADDR_STATUS      = 16'h0202;
   localparam logic [15:0] ADDR_ERROR_CLEAR = 16'h0203;
+  localparam logic [15:0] ADDR_WEIGHT_MEM  = 16'h0800;
+  localparam logic [7:0]  ID_REVISION      = 8'd1;
 
   // Register set of one model, loaded from words 16 and 17
   typedef struct packed {
--- a/rtl/tau_regs.sv
+++ b/rtl/tau_regs.sv
@@ -14,6 +14,7 @@
   input  logic         request_write,
   input  logic [15:0]  request_address,
   input  logic [31:0]  request_data,
+  input  logic         request_wmem,
   output logic         request_done,
   output logic [31:0]  request_rdata,
 
@@ -24,6 +25,11 @@
   output logic         load_request,
   output logic         load_model,
   input  logic         load_done,
+  output logic         readback_request,
+  output logic [5:0]   readback_address,
+  output logic [2:0]   readback_slice,
+  input  logic         readback_valid,
+  input  logic [31:0]  readback_data,
   input  logic [1:0]   busy,
 
   output logic [1:0]   model_ready,
@@ -38,6 +44,7 @@
   // ==========================================================================
 
   logic       is_weight;
+  logic       is_weight_memory;
   logic       is_model_ctrl;
   logic       is_id;
   logic       is_status;
@@ -45,13 +52,15 @@
   logic [2:0] slice;
   logic       commit_model;
 
-  assign is_weight      = request_address[15:9] == 7'd0;
-  assign is_model_ctrl  = request_address == ADDR_MODEL_CTRL;
-  assign is_id          = request_address == ADDR_ID;
-  assign is_status      = request_address == ADDR_STATUS;
-  assign is_error_clear = request_address == ADDR_ERROR_CLEAR;
-  assign slice          = request_address[2:0];
-  assign commit_model   = request_address[8];
+  // The bridge decodes the weight memory's window as it captures the request.
+  assign is_weight        = request_address[15:9] == 7'd0;
+  assign is_weight_memory = request_wmem;
+  assign is_model_ctrl    = request_address == ADDR_MODEL_CTRL;
+  assign is_id            = request_address == ADDR_ID;
+  assign is_status        = request_address == ADDR_STATUS;
+  assign is_error_clear   = request_address == ADDR_ERROR_CLEAR;
+  assign slice            = request_address[2:0];
+  assign commit_model     = request_address[8];
 
   // ==========================================================================
   // Request sequencing
@@ -63,6 +72,7 @@
   logic       commit_write;
   logic       commit_refused;
   logic       control_write;
+  logic       readback;
   logic [1:0] load_refused;
   logic [1:0] load_todo_q;
   logic [1:0] ready_q;
@@ -75,12 +85,16 @@
   assign commit_write   = request_write & is_weight & (slice == 3'd7);
   assign commit_refused = ready_q[commit_model] | busy[commit_model];
   assign control_write  = request_write & is_model_ctrl;
+  assign readback       = ~request_write & is_weight_memory;
   assign load_refused   = request_data[1:0] & ~ready_q & busy;
 
   // A commit and a model load take a first cycle for their checks, then run
-  // against the weight memory. Every other access ends in its first cycle.
+  // against the weight memory. A read-back ends when its data is valid.
+  // Every other access ends in its first cycle.
   always_comb begin
-    if (!started_q) begin
+    if (readback) begin
+      request_done = request_valid & readback_valid;
+    end else if (!started_q) begin
       request_done = request_valid & ~(commit_write & ~commit_refused) & ~control_write;
     end else if (commit_write) begin
       request_done = request_valid & commit_done;
@@ -105,6 +119,11 @@
   assign load_request   = request_valid & started_q & control_write & (load_todo_q != 2'b00);
   assign load_model     = ~load_todo_q[0];
 
+  // Weight memory read-back, from the first cycle of the request
+  assign readback_request = request_valid & readback;
+  assign readback_address = request_address[8:3];
+  assign readback_slice   = slice;
+
   // ==========================================================================
   // Model ready bits
   // ==========================================================================
@@ -178,10 +197,13 @@
     request_rdata = '0;
     if (is_weight) begin
       request_rdata = staging[32*slice +: 32];
+    end else if (is_weight_memory) begin
+      request_rdata = readback_data;
     end else if (is_model_ctrl) begin
       request_rdata[1:0] = ready_q;
     end else if (is_id) begin
-      request_rdata[7:0] = 8'(LANES);
+      request_rdata[7:0]  = 8'(LANES);
+      request_rdata[15:8] = ID_REVISION;
     end else if (is_status) begin
       request_rdata[2:0] = error_q;
       request_rdata[9:8] = busy;
--- a/rtl/tau_weight_store.sv
+++ b/rtl/tau_weight_store.sv
@@ -21,6 +21,11 @@
   input  logic                   load_request,
   input  logic                   load_model,
   output logic                   load_done,
+  input  logic                   readback_request,
+  input  logic [5:0]             readback_address,
+  input  logic [2:0]             readback_slice,
+  output logic                   readback_valid,
+  output logic [31:0]            readback_data,
 
   output tau_pkg::model_params_t params0,
   output tau_pkg::model_params_t params1,
@@ -89,6 +94,9 @@
   logic [1:0] load_step_q;
   logic       load_read;
   logic       commit_write;
+  logic       readback_read;
+  logic       readback_read_q;
+  logic       readback_valid_q;
   logic       bias_capture;
   logic       layer2_capture;
 
@@ -96,6 +104,24 @@
   assign commit_write = commit_request & port_free;
   assign commit_done  = commit_write;
 
+  // Read-back
+  // The marks of the macro read and of the registered slice are cleared by
+  // both resets, so a read cut by a reset is made again after it rather than
+  // taking the data of an idle cycle.
+  assign readback_read = readback_request & port_free & ~readback_read_q & ~readback_valid_q;
+
+  always_ff @(posedge clk) begin
+    if (rst_core || rst_bridge) begin
+      readback_read_q  <= 1'b0;
+      readback_valid_q <= 1'b0;
+    end else begin
+      readback_read_q  <= readback_read;
+      readback_valid_q <= readback_read_q;
+    end
+  end
+
+  assign readback_valid = readback_valid_q;
+
   // Load steps: 0 reads word 16, 1 takes word 16 and reads word 17 when the
   // port is free, 2 waits to read word 17, 3 takes word 17.
   assign load_read = load_request & port_free & (load_step_q != 2'd3);
@@ -143,13 +169,15 @@
   logic [5:0]   memory_address;
   logic [255:0] read_data;
 
-  assign memory_enable = layer1_read_q | commit_write | load_read;
+  assign memory_enable = layer1_read_q | commit_write | load_read | readback_read;
 
   always_comb begin
     if (layer1_read_q) begin
       memory_address = {layer1_model_q, 1'b0, layer1_word_q};
     end else if (commit_request) begin
       memory_address = commit_address;
+    end else if (readback_request) begin
+      memory_address = readback_address;
     end else begin
       memory_address = {load_model, (load_step_q == 2'd0) ? 5'(WORD_BIAS1) : 5'(WORD_LAYER2)};
     end
@@ -164,6 +192,14 @@
     .read_data  (read_data)
   );
 
+  // The slice is registered beside the macro, because the macro's late read
+  // data leaves no time for the selection and the way to the register port
+  // in one cycle. It holds data only, so it has no reset and takes every
+  // cycle's read data.
+  always_ff @(posedge clk) begin
+    readback_data <= read_data[32*readback_slice +: 32];
+  end
+
   // ==========================================================================
   // Weight broadcast
   // ==========================================================================
