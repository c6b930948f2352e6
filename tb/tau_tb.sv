// ============================================================================
// tau_tb.sv
// Self-checking top-level testbench of the attention unit
// ============================================================================

`timescale 1ns/1ps

module tau_tb;

  import tau_pkg::*;

  // ==========================================================================
  // Limits and latencies
  // ==========================================================================

  // Register access bounds in clk_csr cycles, from the first edge that samples
  // csr_req at a new level to the edge at which csr_ack follows it
  localparam int CSR_BOUND      = 12;
  localparam int CSR_RELEASE    = 8;
  localparam int CSR_TIMEOUT    = 2000;
  localparam int PRINTED_ERRORS = 20;
  localparam int CASE_LINES     = 1 << 18;

  // Weight memory read-back and ID revision
  localparam logic [15:0] ADDR_WEIGHT_MEMORY = 16'h0800;
  localparam logic [7:0]  REVISION           = 8'd1;

  // Constant loops of the reference model and the generators carry
  // unroll_disable. Unrolled, they made the bench take minutes longer to compile,
  // and every gate-level and mutant run compiles it again.

  // Reset latencies in edges of the domain's own clock. The logic behind a port
  // is in reset on edge m when the reset input was low on edge m-3 (two
  // synchronizer flops and one more for the logic reset).
  localparam int LOGIC_RESET_DELAY = 3;

  // Driver modes
  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALL  = 2;

  // Data kinds
  localparam int DATA_RANDOM   = 0;
  localparam int DATA_EXTREME  = 1;
  localparam int DATA_SMALL    = 2;
  localparam int DATA_CONSTANT = 3;
  localparam int DATA_GIVEN    = 4;

  // Model styles
  localparam int STYLE_NORMAL  = 0;
  localparam int STYLE_OTHER   = 1;
  localparam int STYLE_ZERO    = 2;
  localparam int STYLE_LARGE   = 3;
  localparam int STYLE_MAXIMUM = 4;
  localparam int STYLE_WRAP1   = 5;
  localparam int STYLE_WRAP2   = 6;
  localparam int STYLE_MIDDLE  = 7;

  // tlast placements
  localparam int TLAST_RIGHT   = 0;
  localparam int TLAST_EARLY   = 1;
  localparam int TLAST_MISSING = 2;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         clk_csr     = 1'b0;
  logic         rst_csr_n   = 1'b0;
  logic         desc_valid  = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data   = '0;
  logic         hist_tvalid = 1'b0;
  logic         hist_tready;
  logic [127:0] hist_tdata  = '0;
  logic         hist_tlast  = 1'b0;
  logic         cand_tvalid = 1'b0;
  logic         cand_tready;
  logic [127:0] cand_tdata  = '0;
  logic         cand_tlast  = 1'b0;
  logic         res_tvalid;
  logic         res_tready  = 1'b0;
  logic [255:0] res_tdata;
  logic         res_tlast;
  logic         csr_req     = 1'b0;
  logic         csr_we      = 1'b0;
  logic [15:0]  csr_addr    = '0;
  logic [31:0]  csr_wdata   = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic [15:0]  scan_out;

  tau dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .clk_csr     (clk_csr),
    .rst_csr_n   (rst_csr_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .hist_tvalid (hist_tvalid),
    .hist_tready (hist_tready),
    .hist_tdata  (hist_tdata),
    .hist_tlast  (hist_tlast),
    .cand_tvalid (cand_tvalid),
    .cand_tready (cand_tready),
    .cand_tdata  (cand_tdata),
    .cand_tlast  (cand_tlast),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .csr_req     (csr_req),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "tau_tb_model.svh"

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name      = "";
  int unsigned seed           = 1;
  real         period_ns      = 0.68;
  real         csr_offset_ns  = 0.0;
  longint      watchdog_ns    = 200000;
  int          errors         = 0;
  int          lanes          = 0;
  logic [31:0] id_expected    = '0;
  longint      cycle          = 0;
  longint      csr_cycle      = 0;
  logic [63:0] random_state [4];

  function automatic int unsigned random_next(int stream);
    logic [63:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x[63:32];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_next(stream) % unsigned'(high - low + 1));
  endfunction

  // +dump_user=N prints the model words, data and expected results of user N
  int dump_user = -1;

  // +printed_errors=N raises the number of errors printed
  int printed_errors = PRINTED_ERRORS;

  // +csr_trace prints every register acknowledge
  bit csr_trace = 1'b0;

  // +readbacks=0 runs the workload without read-backs in flight
  int workload_readbacks = 1;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish(0);
  endfunction

  // Errors past the first few are counted but not printed
  function automatic void fail(string message);
    errors++;
    if (errors <= printed_errors)
      $display("ERROR %0t ps cycle %0d: %s", $time, cycle, message);
    if (errors == printed_errors)
      $display("ERROR further errors are counted only");
  endfunction

  function automatic void step(string what);
    $display("STEP %0t ps cycle %0d, %0d errors so far: %s", $time, cycle, errors, what);
  endfunction

  // ==========================================================================
  // Stimulus and expected results
  // ==========================================================================

  typedef struct packed {
    logic [255:0] data;
    logic [255:0] alt;
    logic         last;
    logic         has_alt;
    logic [31:0]  user;
    logic [15:0]  candidate;
  } expect_t;

  // Users are generated and computed in one place, the core process, so that
  // the simulator compiles the reference model once rather than at every call.
  typedef struct {
    int          n;
    int          c;
    int          segments;
    int          st1;
    int          st2;
    int          st3;
    int          model;
    int          kind;
    int          alt_version;
    bit          staged;
    int          hist_tlast_mode;
    int          cand_tlast_mode;
    int          version;
    logic [63:0] descriptor;
  } request_t;

  request_t     user_requests [$];
  logic [255:0] given_results [256];

  // Model versions are made there too
  int version_requests [$];
  int version_styles   [$];

  logic [63:0]  desc_queue   [$];
  logic [128:0] hist_queue   [$];
  logic [128:0] cand_queue   [$];
  expect_t      expect_queue [$];

  // Users for after the next core reset, swapped in when its logic reset starts
  logic [63:0]  desc_staged   [$];
  logic [128:0] hist_staged   [$];
  logic [128:0] cand_staged   [$];
  expect_t      expect_staged [$];

  int     user_count        = 0;
  int     desc_gap_pct      = 0;
  int     hist_gap_pct      = 0;
  int     cand_gap_pct      = 0;
  int     sink_mode         = SINK_READY;
  int     sink_stall_pct    = 0;
  int     model_version [2] = '{-1, -1};
  bit     ready_expected [2] = '{1'b0, 1'b0};

  longint desc_accepted     = 0;
  longint hist_accepted     = 0;
  longint cand_accepted     = 0;
  longint results_received  = 0;
  longint users_completed   = 0;
  longint core_resets       = 0;
  longint first_desc_cycle  = -1;
  longint last_result_cycle = -1;
  int     alt_user          = -1;
  int     alt_choice        = -1;
  bit     alt_new_seen      = 1'b0;

  // ==========================================================================
  // Core domain: reset view, port checks, drivers and result monitor
  // ==========================================================================

  logic [7:0] core_rst_samples = '0;
  logic [3:0] core_in_reset    = '1;   // bit d: logic in reset d edges ago
  bit         core_judge       = 1'b0;
  bit         result_rules_on  = 1'b0;
  int         rules_count      = 0;

  function automatic void flush_core();
    desc_queue    = desc_staged;
    hist_queue    = hist_staged;
    cand_queue    = cand_staged;
    expect_queue  = expect_staged;
    desc_staged.delete();
    hist_staged.delete();
    cand_staged.delete();
    expect_staged.delete();
    core_resets++;
  endfunction

  function automatic string element_diff(logic [255:0] got, logic [255:0] want);
    string text;
    text = "";
    /*verilator unroll_disable*/
    for (int e = 0; e < 16; e++)
      if (got[16 * e +: 16] !== want[16 * e +: 16])
        text = {text, $sformatf(" e%0d got %0d want %0d", e, $signed(got[16 * e +: 16]), $signed(want[16 * e +: 16]))};
    return text;
  endfunction

  function automatic void check_result();
    expect_t entry;
    bit      match_old;
    bit      match_new;

    if (expect_queue.size() == 0) begin
      fail($sformatf("result beat with nothing expected: last %b data %h", res_tlast, res_tdata));
      return;
    end
    entry = expect_queue.pop_front();
    results_received++;
    last_result_cycle = cycle;

    if (res_tlast !== entry.last)
      fail($sformatf("user %0d candidate %0d: res_tlast %b, expected %b", entry.user, entry.candidate, res_tlast, entry.last));

    if (entry.has_alt) begin
      if (int'(entry.user) != alt_user) begin
        alt_user   = int'(entry.user);
        alt_choice = -1;
      end
      match_old = (res_tdata === entry.data);
      match_new = (res_tdata === entry.alt);
      if (!match_old && !match_new)
        fail($sformatf("user %0d candidate %0d matches neither the old nor the new model:%s", entry.user, entry.candidate,
                       element_diff(res_tdata, entry.data)));
      else if (alt_choice == 0 && !match_old)
        fail($sformatf("user %0d candidate %0d mixes the old and the new model", entry.user, entry.candidate));
      else if (alt_choice == 1 && !match_new)
        fail($sformatf("user %0d candidate %0d mixes the new and the old model", entry.user, entry.candidate));
      else if (alt_choice == -1 && match_old != match_new)
        alt_choice = match_new ? 1 : 0;
      if (alt_choice == 0 && alt_new_seen)
        fail($sformatf("user %0d uses the old model after a user with the new one", entry.user));
      if (alt_choice == 1)
        alt_new_seen = 1'b1;
    end else if (res_tdata !== entry.data) begin
      fail($sformatf("user %0d candidate %0d result mismatch:%s", entry.user, entry.candidate,
                     element_diff(res_tdata, entry.data)));
    end

    if (entry.last)
      users_completed++;
  endfunction

  always @(posedge clk) begin
    bit desc_held;
    bit hist_held;
    bit cand_held;
    bit entering;

    cycle++;
    while (version_requests.size() > 0)
      generate_version(version_requests.pop_front(), version_styles.pop_front());
    while (user_requests.size() > 0)
      generate_user(user_requests.pop_front());
    core_rst_samples = {core_rst_samples[6:0], rst_n};
    core_in_reset    = {core_in_reset[2:0], !core_rst_samples[LOGIC_RESET_DELAY]};
    entering         = core_in_reset[0] && !core_in_reset[1];
    core_judge       = (cycle >= 8);

    // Control outputs known once the first reset has acted
    if (core_judge) begin
      if ($isunknown(desc_ready) || $isunknown(hist_tready) || $isunknown(cand_tready))
        fail($sformatf("unknown ready: desc %b hist %b cand %b", desc_ready, hist_tready, cand_tready));
      if ($isunknown(res_tvalid) || (res_tvalid === 1'b1 && $isunknown(res_tlast)))
        fail($sformatf("unknown result control: valid %b last %b", res_tvalid, res_tlast));
    end

    // No transfer while the logic behind a port is in reset
    if (core_judge && core_in_reset[0]) begin
      if (desc_valid && desc_ready === 1'b1)
        fail("descriptor accepted on an edge where the core logic is in reset");
      if (hist_tvalid && hist_tready === 1'b1)
        fail("history beat accepted on an edge where the core logic is in reset");
      if (cand_tvalid && cand_tready === 1'b1)
        fail("candidate beat accepted on an edge where the core logic is in reset");
    end
    if (core_judge && core_in_reset[2:0] != 3'b000 && res_tvalid !== 1'b0)
      fail("res_tvalid high in core reset or in the first cycle after it");

    // Transfers
    desc_held = desc_valid && desc_ready !== 1'b1;
    hist_held = hist_tvalid && hist_tready !== 1'b1;
    cand_held = cand_tvalid && cand_tready !== 1'b1;
    if (core_judge && !core_in_reset[0]) begin
      if (desc_valid && desc_ready === 1'b1) begin
        void'(desc_queue.pop_front());
        desc_accepted++;
        if (first_desc_cycle < 0)
          first_desc_cycle = cycle;
      end
      if (hist_tvalid && hist_tready === 1'b1) begin
        void'(hist_queue.pop_front());
        hist_accepted++;
      end
      if (cand_tvalid && cand_tready === 1'b1) begin
        void'(cand_queue.pop_front());
        cand_accepted++;
      end
    end
    if (core_judge && res_tvalid === 1'b1 && res_tready)
      check_result();

    if (entering && core_judge)
      flush_core();

    // Descriptor source
    if (!desc_held || entering) begin
      if (desc_queue.size() > 0 && random_range(1, 0, 99) >= desc_gap_pct) begin
        desc_valid <= 1'b1;
        desc_data  <= desc_queue[0];
      end else begin
        desc_valid <= 1'b0;
        desc_data  <= {random_next(1), random_next(1)};
      end
    end

    // History source
    if (!hist_held || entering) begin
      if (hist_queue.size() > 0 && random_range(1, 0, 99) >= hist_gap_pct) begin
        hist_tvalid <= 1'b1;
        hist_tdata  <= hist_queue[0][127:0];
        hist_tlast  <= hist_queue[0][128];
      end else begin
        hist_tvalid <= 1'b0;
        hist_tdata  <= {random_next(1), random_next(1), random_next(1), random_next(1)};
        hist_tlast  <= random_next(1) % 2 == 0;
      end
    end

    // Candidate source
    if (!cand_held || entering) begin
      if (cand_queue.size() > 0 && random_range(1, 0, 99) >= cand_gap_pct) begin
        cand_tvalid <= 1'b1;
        cand_tdata  <= cand_queue[0][127:0];
        cand_tlast  <= cand_queue[0][128];
      end else begin
        cand_tvalid <= 1'b0;
        cand_tdata  <= {random_next(1), random_next(1), random_next(1), random_next(1)};
        cand_tlast  <= random_next(1) % 2 == 0;
      end
    end

    // Result sink
    case (sink_mode)
      SINK_READY:  res_tready <= 1'b1;
      SINK_RANDOM: res_tready <= random_range(2, 0, 99) >= sink_stall_pct;
      default:     res_tready <= 1'b0;
    endcase

    // Result handshake rules apply from six edges after rst_n rises
    if (!rst_n)
      rules_count = 0;
    else if (rules_count < 6)
      rules_count++;
    result_rules_on <= (rules_count >= 6) && core_judge;
  end

  // ==========================================================================
  // Result handshake assertions
  // ==========================================================================

  property result_valid_held;
    @(posedge clk) disable iff (!result_rules_on || !rst_n)
      (res_tvalid && !res_tready) |=> res_tvalid;
  endproperty

  property result_payload_stable;
    @(posedge clk) disable iff (!result_rules_on || !rst_n)
      (res_tvalid && !res_tready) |=> ($stable(res_tdata) && $stable(res_tlast));
  endproperty

  assert property (result_valid_held)
    else $error("res_tvalid dropped before res_tready");

  assert property (result_payload_stable)
    else $error("res_tdata or res_tlast changed while held");

  // ==========================================================================
  // Register domain: reset view and acknowledge checks
  // ==========================================================================

  logic [7:0] csr_rst_samples = '0;
  logic [3:0] csr_in_reset    = '1;
  bit         csr_bound_exempt = 1'b0;
  bit         csr_hold_in_reset = 1'b0;
  int         csr_latency_max = 0;
  longint     csr_accesses    = 0;

  always @(posedge clk_csr) begin
    csr_cycle++;
    csr_rst_samples = {csr_rst_samples[6:0], rst_csr_n};
    csr_in_reset    = {csr_in_reset[2:0], !csr_rst_samples[LOGIC_RESET_DELAY]};
    if (csr_cycle >= 8) begin
      if ($isunknown(csr_ack))
        fail("csr_ack unknown");
      if ((csr_in_reset[0] || csr_in_reset[1]) && csr_ack !== 1'b0)
        fail("csr_ack high while the register port is in reset");
    end
  end

  // One access by the level handshake, made by a single requester process. The
  // requester drops an open request when it sees rst_csr_n low, as a requester
  // in the same reset domain would.
  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } csr_request_t;

  csr_request_t csr_requests [$];
  logic [31:0]  csr_reply_data      = '0;
  bit           csr_reply_completed = 1'b0;
  event         csr_reply;

  initial begin : requester
    csr_request_t request;
    int           waited;

    forever begin
      @(posedge clk_csr);
      if (csr_requests.size() > 0) begin
        request             = csr_requests.pop_front();
        csr_reply_completed = 1'b0;
        csr_reply_data      = '0;
        waited              = 0;
        csr_req   <= 1'b1;
        csr_we    <= request.write;
        csr_addr  <= request.address;
        csr_wdata <= request.write ? request.data : random_next(3);

        // Acknowledge
        do begin
          @(posedge clk_csr);
          waited++;
        end while (csr_ack !== 1'b1 && waited < CSR_TIMEOUT && (rst_csr_n || csr_hold_in_reset));

        if (!rst_csr_n && !csr_hold_in_reset) begin
          csr_req <= 1'b0;
        end else if (csr_ack !== 1'b1) begin
          fail($sformatf("no csr_ack for address %h after %0d clk_csr cycles", request.address, waited));
          csr_req <= 1'b0;
        end else begin
          csr_reply_data = csr_rdata;
          csr_accesses++;
          if (csr_trace)
            $display("CSR %0t ps: address %h ack after %0d edges, data %h, rst_csr_n %b, reset view %b",
                     $time, request.address, waited, csr_rdata, rst_csr_n, csr_in_reset);
          if (!csr_bound_exempt) begin
            if (waited - 2 > csr_latency_max)
              csr_latency_max = waited - 2;
            if (waited - 2 > CSR_BOUND)
              fail($sformatf("csr_ack for address %h rose %0d clk_csr cycles after the request, bound %0d",
                             request.address, waited - 2, CSR_BOUND));
          end

          // Release
          csr_req <= 1'b0;
          waited = 0;
          do begin
            @(posedge clk_csr);
            waited++;
          end while (csr_ack !== 1'b0 && rst_csr_n && waited < CSR_TIMEOUT);
          if (csr_ack !== 1'b0 && rst_csr_n)
            fail($sformatf("csr_ack stuck high after address %h", request.address));
          else if (!csr_bound_exempt && waited - 2 > CSR_RELEASE)
            fail($sformatf("csr_ack for address %h fell %0d clk_csr cycles after the release, bound %0d",
                           request.address, waited - 2, CSR_RELEASE));
          csr_reply_completed = 1'b1;
        end
        ->csr_reply;
      end
    end
  end

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    csr_requests.push_back({write, address, data});
    @(csr_reply);
    read_data = csr_reply_data;
    completed = csr_reply_completed;
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          completed;
    csr_access(1'b1, address, data, unused, completed);
    if (!completed)
      fail($sformatf("write to %h not completed", address));
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    bit completed;
    csr_access(1'b0, address, '0, data, completed);
    if (!completed)
      fail($sformatf("read of %h not completed", address));
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    csr_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: address %h read %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  function automatic bit core_idle();
    return user_requests.size() == 0 && desc_queue.size() == 0 && hist_queue.size() == 0 && cand_queue.size() == 0 && expect_queue.size() == 0;
  endfunction

  task automatic wait_idle(input longint limit, input string what);
    longint start;
    start = cycle;
    while (!core_idle() && cycle - start < limit)
      @(posedge clk);
    if (!core_idle())
      fail($sformatf("%s: not done after %0d cycles (%0d descriptors, %0d history, %0d candidate beats, %0d results left)",
                     what, limit, desc_queue.size(), hist_queue.size(), cand_queue.size(), expect_queue.size()));
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_results(input longint count, input longint limit, input string what);
    longint start;
    start = cycle;
    while (results_received < count && cycle - start < limit)
      @(posedge clk);
    if (results_received < count)
      fail($sformatf("%s: %0d results after %0d cycles, expected %0d", what, results_received, limit, count));
  endtask

  task automatic wait_status_idle(input int model, input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      csr_read(ADDR_STATUS, status);
      polls++;
    end while (status[8 + model] && polls < 20000);
    if (status[8 + model])
      fail($sformatf("%s: busy[%0d] never cleared", what, model));
  endtask

  // ==========================================================================
  // Models
  // ==========================================================================

  function automatic logic [7:0] extreme_byte();
    case (random_range(0, 0, 6))
      0:       return 8'h80;
      1:       return 8'h7f;
      2:       return 8'h81;
      3:       return 8'hff;
      4:       return 8'h00;
      5:       return 8'h01;
      default: return 8'h7e;
    endcase
  endfunction

  // Reserved bits and unused words hold random values, which the unit must ignore.
  function automatic void generate_version(int v, int style);
    logic [255:0] word16;
    logic [255:0] word17;
    int           scales [4];
    bit           distinct;

    /*verilator unroll_disable*/
    for (int w = 0; w < 32; w++)
      for (int k = 0; k < 8; k++)
        version_words[v][w][32 * k +: 32] = random_next(0);

    // Layer 1 weights
    if (style == STYLE_ZERO || style == STYLE_MAXIMUM)
      for (int w = 0; w < 16; w++)
        for (int b = 0; b < 32; b++)
          version_words[v][w][8 * b +: 8] = (random_next(0) % 2 == 0) ? 8'h80 : 8'h7f;

    // Biases of layer 1
    word16 = version_words[v][16];
    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++) begin
      case (style)
        STYLE_NORMAL:  word16[32 * j +: 32] = 32'(random_range(0, -16384, 16383));
        STYLE_OTHER:   word16[32 * j +: 32] = 32'(random_range(0, -65536, 32767));
        STYLE_LARGE:   word16[32 * j +: 32] = (j % 2 == 0) ? 32'h7ffc_0000 + random_next(0) % 32'h4_0000
                                                           : 32'h4000_0000 + random_next(0) % 32'h200;
        STYLE_WRAP1:   word16[32 * j +: 32] = (j % 2 == 0) ? 32'h7fff_ffff - random_next(0) % 32'h8_0000
                                                           : 32'h8000_0000 + random_next(0) % 32'h8_0000;
        STYLE_WRAP2:   word16[32 * j +: 32] = 32'(random_range(0, -16384, 16383));
        STYLE_MIDDLE:  word16[32 * j +: 32] = 32'h0400_0000 + random_next(0) % 32'h0400_0000;
        default:       word16[32 * j +: 32] = (j % 2 == 0) ? 32'h7fff_ffff - random_next(0) % 32'h1_0000
                                                           : 32'h8000_0000 + random_next(0) % 32'h1_0000;
      endcase
    end
    version_words[v][16] = word16;

    // Layer 2, scales and shifts
    word17 = version_words[v][17];
    do begin
      distinct = 1'b1;
      /*verilator unroll_disable*/
      for (int s = 0; s < 4; s++) begin
        scales[s] = (style == STYLE_ZERO || style == STYLE_MAXIMUM) ? ((random_next(0) % 2 == 0) ? -128 : 127)
                                                                    : random_range(0, -128, 127);
        if (scales[s] == 0)
          distinct = 1'b0;
        /*verilator unroll_disable*/
        for (int t = 0; t < s; t++)
          if (scales[t] == scales[s] && style != STYLE_ZERO && style != STYLE_MAXIMUM)
            distinct = 1'b0;
      end
    end while (!distinct);
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      word17[96 + 8 * s +: 8] = 8'(scales[s]);

    case (style)
      STYLE_NORMAL: begin
        word17[64 +: 32]  = 32'(random_range(0, -2048, 2047));
        word17[128 +: 4]  = 4'(random_range(0, 0, 2));
        word17[136 +: 4]  = 4'(random_range(0, 5, 8));
        word17[144 +: 5]  = 5'(random_range(0, 8, 11));
        word17[152 +: 5]  = 5'(random_range(0, 2, 6));
        word17[160 +: 6]  = 6'(random_range(0, 8, 14));
      end
      STYLE_OTHER: begin
        word17[64 +: 32]  = 32'(random_range(0, -30000, 30000));
        word17[128 +: 4]  = 4'(random_range(0, 1, 4));
        word17[136 +: 4]  = 4'(random_range(0, 3, 10));
        word17[144 +: 5]  = 5'(random_range(0, 6, 13));
        word17[152 +: 5]  = 5'(random_range(0, 0, 9));
        word17[160 +: 6]  = 6'(random_range(0, 5, 20));
      end
      STYLE_ZERO: begin
        word17[64 +: 32]  = (random_next(0) % 2 == 0) ? 32'h7fff_ffff : 32'h8000_0000;
        word17[128 +: 4]  = 4'd0;
        word17[136 +: 4]  = 4'd0;
        word17[144 +: 5]  = 5'd0;
        word17[152 +: 5]  = 5'd0;
        word17[160 +: 6]  = 6'd0;
      end
      STYLE_WRAP1: begin
        word17[64 +: 32]  = 32'(random_range(0, -2048, 2047));
        word17[128 +: 4]  = 4'(random_range(0, 0, 2));
        word17[136 +: 4]  = 4'(random_range(0, 5, 8));
        word17[144 +: 5]  = 5'(random_range(0, 20, 24));
        word17[152 +: 5]  = 5'(random_range(0, 0, 2));
        word17[160 +: 6]  = 6'(random_range(0, 8, 12));
      end
      STYLE_WRAP2: begin
        word17[64 +: 32]  = (random_next(0) % 2 == 0) ? 32'h7fff_ffff - random_next(0) % 32'h4000
                                                      : 32'h8000_0000 + random_next(0) % 32'h4000;
        word17[128 +: 4]  = 4'(random_range(0, 0, 2));
        word17[136 +: 4]  = 4'(random_range(0, 5, 8));
        word17[144 +: 5]  = 5'(random_range(0, 8, 11));
        word17[152 +: 5]  = 5'(random_range(0, 18, 22));
        word17[160 +: 6]  = 6'(random_range(0, 8, 14));
      end
      STYLE_MIDDLE: begin
        word17[64 +: 32]  = 32'(random_range(0, -2048, 2047));
        word17[128 +: 4]  = 4'(random_range(0, 0, 2));
        word17[136 +: 4]  = 4'(random_range(0, 5, 8));
        word17[144 +: 5]  = 5'(random_range(0, 20, 22));
        word17[152 +: 5]  = 5'(random_range(0, 2, 6));
        word17[160 +: 6]  = 6'(random_range(0, 8, 12));
      end
      STYLE_LARGE: begin
        word17[64 +: 32]  = 32'(random_range(0, 20000, 40000));
        word17[128 +: 4]  = 4'd15;
        word17[136 +: 4]  = 4'd15;
        word17[144 +: 5]  = 5'd31;
        word17[152 +: 5]  = 5'd0;
        word17[160 +: 6]  = 6'(random_range(0, 22, 26));
      end
      default: begin
        word17[64 +: 32]  = 32'h7fff_ff00;
        word17[128 +: 4]  = 4'd15;
        word17[136 +: 4]  = 4'd15;
        word17[144 +: 5]  = 5'd31;
        word17[152 +: 5]  = 5'd31;
        word17[160 +: 6]  = 6'd63;
      end
    endcase
    version_words[v][17] = word17;

    decode_version(v);
  endfunction

  task automatic make_version_task(input int style, output int v);
    v = version_count;
    version_count++;
    version_requests.push_back(v);
    version_styles.push_back(style);
    while (version_requests.size() > 0)
      @(posedge clk);
  endtask

  function automatic logic [15:0] weight_address(int model, int word, int slice);
    return 16'(model * 256 + word * 8 + slice);
  endfunction

  function automatic logic [15:0] weight_memory_address(int model, int word, int slice);
    return ADDR_WEIGHT_MEMORY | weight_address(model, word, slice);
  endfunction

  // Slice of a word as the last load of its model wrote it
  function automatic logic [31:0] stored_slice(int model, int word, int slice);
    return version_words[model_version[model]][word][32 * slice +: 32];
  endfunction

  task automatic readback_expect(input int model, input int word, input int slice, input string what);
    csr_expect(weight_memory_address(model, word, slice), stored_slice(model, word, slice), 32'hffff_ffff,
               $sformatf("%s, model %0d word %0d slice %0d", what, model, word, slice));
  endtask

  // Load as software does: clear ready, wait for busy to fall, write the words
  // slice by slice, then set ready. Words 18 to 31 are unused and skipped
  // unless asked for.
  task automatic load_model(input int model, input int v, input int words = 18);
    logic [31:0] control;

    csr_read(ADDR_MODEL_CTRL, control);
    csr_write(ADDR_MODEL_CTRL, control & ~(32'd1 << model));
    ready_expected[model] = 1'b0;
    wait_status_idle(model, "model load");
    /*verilator unroll_disable*/
    for (int w = 0; w < words; w++)
      for (int k = 0; k < 8; k++)
        csr_write(weight_address(model, w, k), version_words[v][w][32 * k +: 32]);
    csr_read(ADDR_MODEL_CTRL, control);
    csr_write(ADDR_MODEL_CTRL, control | (32'd1 << model));
    ready_expected[model] = 1'b1;
    csr_read(ADDR_MODEL_CTRL, control);
    if (control[model] !== 1'b1)
      fail($sformatf("MODEL_CTRL reads %b after loading model %0d", control[1:0], model));
    model_version[model] = v;
  endtask

  task automatic load_new_model(input int model, input int style, input int words = 18);
    int v;
    make_version_task(style, v);
    load_model(model, v, words);
  endtask

  // ==========================================================================
  // Users
  // ==========================================================================

  function automatic logic [127:0] make_beat(int kind, int constant);
    logic [127:0] beat;
    /*verilator unroll_disable*/
    for (int e = 0; e < 16; e++) begin
      case (kind)
        DATA_EXTREME:  beat[8 * e +: 8] = extreme_byte();
        DATA_SMALL:    beat[8 * e +: 8] = 8'(random_range(0, -8, 7));
        DATA_CONSTANT: beat[8 * e +: 8] = 8'(constant);
        default:       beat[8 * e +: 8] = 8'(random_next(0));
      endcase
    end
    return beat;
  endfunction

  function automatic void random_segments(int n, output int segments, output int st1, output int st2, output int st3);
    int starts [3];
    int t;
    segments = random_range(0, 1, 4);
    /*verilator unroll_disable*/
    for (int s = 0; s < 3; s++)
      starts[s] = (n > 1) ? random_range(0, 1, n - 1) : random_range(0, 0, 1023);
    /*verilator unroll_disable*/
    for (int s = 0; s < 3; s++)
      for (int r = 0; r < 2 - s; r++)
        if (starts[r] > starts[r + 1]) begin
          t = starts[r];
          starts[r] = starts[r + 1];
          starts[r + 1] = t;
        end
    st1 = starts[0];
    st2 = starts[1];
    st3 = starts[2];
  endfunction

  function automatic void generate_user(request_t request_in);
    logic [63:0]  descriptor;
    logic [255:0] primary [256];
    expect_t      entry;
    int           v;
    bit           last;
    request_t     request;

    request = request_in;

    // Segments of a user pushed with none given
    if (request.segments <= 0)
      random_segments(request.n, request.segments, request.st1, request.st2, request.st3);

    // Data
    if (request.kind != DATA_GIVEN) begin
      for (int i = 0; i < request.n; i++)
        user_items[i] = make_beat(request.kind, -128);
      for (int k = 0; k < request.c; k++)
        user_cands[k] = make_beat(request.kind, (k % 2 == 0) ? 127 : -128);
    end

    // Expected results
    v = (request.version >= 0) ? request.version : model_version[request.model];
    if (v < 0)
      fail($sformatf("user of model %0d pushed with no model loaded", request.model));
    compute_user(v, request.n, request.c, request.segments, request.st1, request.st2, request.st3);
    if (request.kind == DATA_GIVEN) begin
      for (int k = 0; k < request.c; k++)
        if (user_results[k] !== given_results[k])
          fail($sformatf("user %0d candidate %0d: reference model disagrees with the vectors:%s", user_count, k,
                         element_diff(user_results[k], given_results[k])));
      for (int k = 0; k < request.c; k++)
        user_results[k] = given_results[k];
    end
    for (int k = 0; k < request.c; k++)
      primary[k] = user_results[k];
    if (request.alt_version >= 0)
      compute_user(request.alt_version, request.n, request.c, request.segments, request.st1, request.st2, request.st3);

    // Descriptor
    if (request.kind == DATA_GIVEN)
      descriptor = request.descriptor;
    else
      descriptor = {13'(random_next(0)), 1'(request.model), 10'(request.st3), 10'(request.st2), 10'(request.st1),
                    2'(request.segments - 1), 8'(request.c - 1), 10'(request.n - 1)};
    if (request.staged)
      desc_staged.push_back(descriptor);
    else
      desc_queue.push_back(descriptor);

    if (dump_user == user_count) begin
      for (int w = 0; w < 18; w++)
        $display("DUMP WORD %h", version_words[v][w]);
      $display("DUMP DESC %h", descriptor);
      for (int i = 0; i < request.n; i++)
        $display("DUMP ITEM %h", user_items[i]);
      for (int k = 0; k < request.c; k++)
        $display("DUMP CAND %h", user_cands[k]);
      for (int k = 0; k < request.c; k++)
        $display("DUMP RESULT %h", primary[k]);
    end

    // Streams
    for (int i = 0; i < request.n; i++) begin
      case (request.hist_tlast_mode)
        TLAST_EARLY:   last = (request.n >= 2) ? (i == request.n - 2) : 1'b0;
        TLAST_MISSING: last = 1'b0;
        default:       last = (i == request.n - 1);
      endcase
      if (request.staged)
        hist_staged.push_back({last, user_items[i]});
      else
        hist_queue.push_back({last, user_items[i]});
    end
    for (int k = 0; k < request.c; k++) begin
      case (request.cand_tlast_mode)
        TLAST_EARLY:   last = (request.c >= 2) ? (k == request.c - 2) : 1'b0;
        TLAST_MISSING: last = 1'b0;
        default:       last = (k == request.c - 1);
      endcase
      if (request.staged)
        cand_staged.push_back({last, user_cands[k]});
      else
        cand_queue.push_back({last, user_cands[k]});
    end

    // Results, with the other version beside them where either is allowed
    for (int k = 0; k < request.c; k++) begin
      entry.data      = primary[k];
      entry.alt       = (request.alt_version >= 0) ? user_results[k] : primary[k];
      entry.has_alt   = (request.alt_version >= 0);
      entry.last      = (k == request.c - 1);
      entry.user      = 32'(user_count);
      entry.candidate = 16'(k);
      if (request.staged)
        expect_staged.push_back(entry);
      else
        expect_queue.push_back(entry);
    end
    user_count++;
  endfunction

  function automatic void push_user(int n, int c, int segments, int st1, int st2, int st3, int model,
                                    int kind = DATA_RANDOM, int alt_version = -1, bit staged = 1'b0,
                                    int hist_tlast_mode = TLAST_RIGHT, int cand_tlast_mode = TLAST_RIGHT);
    request_t request;
    request.n               = n;
    request.c               = c;
    request.segments        = segments;
    request.st1             = st1;
    request.st2             = st2;
    request.st3             = st3;
    request.model           = model;
    request.kind            = kind;
    request.alt_version     = alt_version;
    request.staged          = staged;
    request.hist_tlast_mode = hist_tlast_mode;
    request.cand_tlast_mode = cand_tlast_mode;
    request.version         = -1;
    request.descriptor      = '0;
    user_requests.push_back(request);
  endfunction

  function automatic void push_random_user(int n, int c, int model, int kind = DATA_RANDOM, bit staged = 1'b0);
    push_user(n, c, 0, 0, 0, 0, model, kind, -1, staged);
  endfunction

  // ==========================================================================
  // Reset helpers
  // ==========================================================================

  task automatic bring_up();
    logic [31:0] value;

    rst_n     = 1'b0;
    rst_csr_n = 1'b0;
    repeat (12) @(posedge clk_csr);
    #(0.4);
    rst_csr_n = 1'b1;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    csr_read(ADDR_ID, value);
    lanes = int'(value[7:0]);
    id_expected = {16'h0, REVISION, value[7:0]};
    if (value[31:16] !== '0 || value[15:8] !== REVISION || lanes < 2 || lanes > 5)
      fail($sformatf("ID reads %h", value));
    $display("LANES %0d", lanes);
    csr_expect(ADDR_MODEL_CTRL, 32'h0, 32'hffff_ffff, "MODEL_CTRL after reset");
    csr_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after reset");
  endtask

  // rst_n low for some cycles, starting at a fraction of a clk cycle after an
  // edge. Returns once the logic has entered and left the reset.
  task automatic pulse_core_reset(input real fraction, input int length);
    longint resets;
    resets = core_resets;
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    while (core_resets == resets || core_in_reset != 4'b0000)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "tau_tb_tests.svh"

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic void setup_run();
    int unsigned hash;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    hash = 32'h811c_9dc5;
    for (int i = 0; i < test_name.len(); i++)
      hash = (hash ^ 32'(test_name[i])) * 32'h0100_0193;
    seed = hash;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("dump_user=%d", dump_user));
    csr_trace = $test$plusargs("csr_trace");
    void'($value$plusargs("printed_errors=%d", printed_errors));
    void'($value$plusargs("readbacks=%d", workload_readbacks));
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      random_state[s] = {32'(seed) ^ 32'h9e37_79b9, 32'(s + 1) * 32'h85eb_ca6b} | 64'h1;
    /*verilator unroll_disable*/
    for (int s = 0; s < 4; s++)
      repeat (8) void'(random_next(s));
    csr_offset_ns = real'(random_next(3) % 2500) / 1000.0 + 0.0173;
    $display("TEST %s seed %0d period %0.3f ns clk_csr offset %0.3f ns", test_name, seed, period_ns, csr_offset_ns);
  endfunction

  initial begin : run
    setup_run();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(csr_offset_ns);
        forever #1.25 clk_csr = ~clk_csr;
      end
    join_none

    bring_up();
    fork
      begin
        while ($realtime < real'(watchdog_ns))
          #1000;
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":    test_workload();
      "stalls":      test_stalls();
      "extremes":    test_extremes();
      "review":      test_review();
      "models":      test_models();
      "reload":      test_reload();
      "core_reset":  test_core_reset();
      "csr_reset":   test_csr_reset();
      "reset_phase": test_reset_phase();
      "tlast":       test_tlast();
      "vectors":     test_vectors();
      "readback":    test_readback();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    if (!core_idle())
      fail("stimulus or expected results left at the end");
    $display("cycles %0d, users %0d, results %0d, register accesses %0d, longest access %0d clk_csr cycles",
             cycle, users_completed, results_received, csr_accesses, csr_latency_max);
    finish_run();
  end

endmodule
