// ============================================================================
// reset_tb.sv
// Reset from unknown and random register states
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  import tau_pkg::*;

  // ==========================================================================
  // Clocks, reset lengths and latencies
  // ==========================================================================

  localparam realtime CLK_PERIOD     = 0.68;
  localparam realtime CLK_CSR_PERIOD = 2.5;

  localparam int CORE_RESET_CYCLES = 40;
  localparam int CSR_RESET_CYCLES  = 12;

  // Edges of each domain's own clock, edge 1 being the first that samples
  // the reset pin at its new level
  localparam int READY_ENTRY  = 3;
  localparam int LOGIC_ENTRY  = 4;
  localparam int READY_EXIT   = 4;
  localparam int SETTLE_EDGES = 16;

  // Register access bounds in clk_csr cycles. The first access starts in the
  // first clk_csr cycle after both resets, so it may also wait for the core
  // side of the bridge to leave its reset.
  localparam int CSR_BOUND       = 12;
  localparam int CSR_RELEASE     = 8;
  localparam int CSR_FIRST_BOUND = CSR_BOUND + 8;

  localparam realtime WATCHDOG       = 2000.0;
  localparam int      PRINTED_ERRORS = 20;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         clk_csr = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_csr_n = 1'b0;

  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = '0;

  logic         hist_tvalid = 1'b0;
  logic         hist_tready;
  logic [127:0] hist_tdata = '0;
  logic         hist_tlast = 1'b0;

  logic         cand_tvalid = 1'b0;
  logic         cand_tready;
  logic [127:0] cand_tdata = '0;
  logic         cand_tlast = 1'b0;

  logic         res_tvalid;
  logic         res_tready = 1'b1;
  logic [255:0] res_tdata;
  logic         res_tlast;

  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [15:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  tau dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CLK_CSR_PERIOD / 2) clk_csr = ~clk_csr;

  // ==========================================================================
  // Edge counts
  // ==========================================================================

  int errors = 0;
  int id_revision;
  int core_edges = 0;
  int csr_edges = 0;
  int core_release_edge = -1;
  int csr_release_edge = -1;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge clk_csr) csr_edges <= csr_edges + 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINTED_ERRORS) begin
      $error("%t: %s", $realtime, message);
    end
  endfunction

  function automatic string unknown_names(input logic [4:0] values);
    string names [5] = '{"res_tlast", "res_tvalid", "cand_tready", "hist_tready", "desc_ready"};
    string found = "";
    for (int i = 0; i < 5; i++) begin
      if ($isunknown(values[i])) begin
        found = {found, " ", names[i], "=", (values[i] === 1'bz) ? "z" : "x"};
      end
    end
    return found;
  endfunction

  // ==========================================================================
  // Core port checks
  // ==========================================================================

  // Sampled at the falling edge, so every value is the one that the last
  // rising edge gave. Edge counts are those of the rising edges seen so far.
  always @(negedge clk) begin
    logic [4:0] control;
    bit         held;
    control = {desc_ready, hist_tready, cand_tready, res_tvalid, res_tlast};
    if (core_edges >= LOGIC_ENTRY && $isunknown(control)) begin
      fail($sformatf("core edge %0d: unknown control output:%s", core_edges, unknown_names(control)));
    end
    held = core_edges >= READY_ENTRY &&
           (core_release_edge < 0 || core_edges < core_release_edge + READY_EXIT - 1);
    if (held && (desc_ready !== 1'b0 || hist_tready !== 1'b0 || cand_tready !== 1'b0 || res_tvalid !== 1'b0)) begin
      fail($sformatf("core edge %0d: port open in reset (desc_ready %b hist_tready %b cand_tready %b res_tvalid %b)",
                     core_edges, desc_ready, hist_tready, cand_tready, res_tvalid));
    end
    if (core_edges >= LOGIC_ENTRY && res_tvalid !== 1'b0) begin
      fail($sformatf("core edge %0d: res_tvalid %b with no user accepted", core_edges, res_tvalid));
    end
  end

  // ==========================================================================
  // Register port checks
  // ==========================================================================

  always @(negedge clk_csr) begin
    bit held;
    if (csr_edges >= LOGIC_ENTRY && $isunknown(csr_ack)) begin
      fail($sformatf("clk_csr edge %0d: unknown control output: csr_ack=%b", csr_edges, csr_ack));
    end
    held = csr_edges >= READY_ENTRY &&
           (csr_release_edge < 0 || csr_edges < csr_release_edge + READY_EXIT - 1);
    if (held && csr_ack !== 1'b0) begin
      fail($sformatf("clk_csr edge %0d: csr_ack %b in reset", csr_edges, csr_ack));
    end
    if (csr_ack === 1'b1 && $isunknown(csr_rdata)) begin
      fail($sformatf("clk_csr edge %0d: csr_rdata %h unknown while csr_ack is high", csr_edges, csr_rdata));
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic csr_read(input logic [15:0] address, input int bound, output logic [31:0] data);
    int cycles;
    @(negedge clk_csr);
    csr_req  = 1'b1;
    csr_we   = 1'b0;
    csr_addr = address;
    cycles   = 0;
    do begin
      @(negedge clk_csr);
      cycles++;
    end while (csr_ack !== 1'b1 && cycles <= bound);
    if (csr_ack !== 1'b1) begin
      fail($sformatf("read of %h: no csr_ack within %0d clk_csr cycles", address, bound));
      data = 'x;
      csr_req = 1'b0;
      return;
    end
    data    = csr_rdata;
    csr_req = 1'b0;
    cycles  = 0;
    do begin
      @(negedge clk_csr);
      cycles++;
    end while (csr_ack !== 1'b0 && cycles <= CSR_RELEASE);
    if (csr_ack !== 1'b0) begin
      fail($sformatf("read of %h: csr_ack still %b %0d clk_csr cycles after the request fell",
                     address, csr_ack, CSR_RELEASE));
    end
  endtask

  task automatic csr_expect(input logic [15:0] address, input int bound, input logic [31:0] expected,
                            input string name);
    logic [31:0] value;
    csr_read(address, bound, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %h after reset, expected %h", name, value, expected));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    bit scan_hold;
    logic [31:0] identification;
    $timeformat(-9, 3, " ns", 10);
    scan_hold = $test$plusargs("scan_hold");
    $display("reset_tb: scan_en %s during the first half of the reset",
             scan_hold ? "high" : "low");

    // Both resets from time 0, registers unknown or at random values. With
    // scan_en high every clock gate is open whatever its enable.
    scan_en = scan_hold;
    repeat (CORE_RESET_CYCLES / 2) @(negedge clk);
    scan_en = 1'b0;
    repeat (CORE_RESET_CYCLES - CORE_RESET_CYCLES / 2) @(negedge clk);

    // The csr reset ends last, at a falling edge of its clock
    @(negedge clk);
    rst_n = 1'b1;
    core_release_edge = core_edges + 1;
    while (csr_edges < CSR_RESET_CYCLES) @(negedge clk_csr);
    @(negedge clk_csr);
    rst_csr_n = 1'b1;
    csr_release_edge = csr_edges + 1;

    // Access in the first clk_csr cycle after the reset. The lane count is
    // not known to a netlist run, so only its range is checked. The revision
    // is the RTL's.
    id_revision = int'(ID_REVISION);
    csr_read(ADDR_ID, CSR_FIRST_BOUND, identification);
    if ($isunknown(identification) || identification[7:0] < 2 || identification[7:0] > 5
        || identification[15:8] != 8'(id_revision) || identification[31:16] != 16'd0) begin
      fail($sformatf("ID reads %h after reset, expected a lane count of 2 to 5 and revision %0d",
                     identification, id_revision));
    end

    while (core_edges < core_release_edge + SETTLE_EDGES) @(negedge clk);
    if (desc_ready !== 1'b1) begin
      fail($sformatf("desc_ready %b %0d edges after the core reset", desc_ready, SETTLE_EDGES));
    end
    csr_expect(ADDR_STATUS, CSR_BOUND, 32'h0, "STATUS");
    csr_expect(ADDR_MODEL_CTRL, CSR_BOUND, 32'h0, "MODEL_CTRL");
    repeat (SETTLE_EDGES) @(negedge clk);

    if (errors == 0) begin
      $display("RESET PASS (%0d core edges, %0d clk_csr edges)", core_edges, csr_edges);
    end else begin
      $display("RESET FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // The design's own assertions see unknown enables until the logic reset
  // has acted, so they start at that edge of both clocks.
  initial begin
    $assertoff(0, dut);
    wait (core_edges >= LOGIC_ENTRY && csr_edges >= LOGIC_ENTRY);
    $asserton(0, dut);
  end

  initial begin
    #(WATCHDOG);
    $error("watchdog at %0t ns", $realtime);
    $display("RESET FAIL (watchdog)");
    $finish;
  end

endmodule
