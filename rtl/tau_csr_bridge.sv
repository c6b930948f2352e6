// ============================================================================
// tau_csr_bridge.sv
// Register port crossing from clk_csr into clk
// ============================================================================

module tau_csr_bridge (
  input  logic        clk_csr,
  input  logic        rst_csr,
  input  logic        rst_csr_early,
  input  logic        clk,
  input  logic        rst_bridge,
  input  logic        rst_core,
  input  logic        scan_en,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic        request_wmem,
  input  logic        request_done,
  input  logic [31:0] request_rdata
);

  // Crossing levels and held read data
  logic        req_q;
  logic        live_q;
  logic        ack_q;
  logic [31:0] rdata_q;

  // ==========================================================================
  // Register clock side
  // ==========================================================================

  logic        csr_req_q;
  logic        ack_sync;
  logic [1:0]  csr_settle_q;
  logic        launch;
  logic        finish;
  logic        hold_clk;
  logic        hold_write_q;
  logic [15:0] hold_address_q;
  logic [31:0] hold_data_q;
  logic        rdata_clk;

  // Port input register
  always_ff @(posedge clk_csr) begin
    if (rst_csr) begin
      csr_req_q <= 1'b0;
    end else begin
      csr_req_q <= csr_req;
    end
  end

  // Acknowledge from the core side
  tau_sync u_ack_sync (
    .clk   (clk_csr),
    .reset (rst_csr),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // The synchronizer reads its reset value for two cycles after a reset, so
  // no request is launched until it shows the real acknowledge level. The
  // side is live from then on, and the core side waits for that.
  always_ff @(posedge clk_csr) begin
    if (rst_csr_early) begin
      csr_settle_q <= 2'b00;
    end else begin
      csr_settle_q <= {csr_settle_q[0], 1'b1};
    end
  end

  assign live_q = csr_settle_q[1];
  assign launch = csr_req_q & ~req_q & ~csr_ack & ~ack_sync & live_q;
  assign finish = req_q & ack_sync;

  // Request and acknowledge levels
  // A requester drops csr_req when it sees a csr reset, which this side
  // learns only two edges later, and may raise its next request at once. The
  // acknowledge therefore takes the pin itself once the request is done, and
  // clears while the port register reads low, so an acknowledge for the
  // dropped request never reaches the next one.
  always_ff @(posedge clk_csr) begin
    if (rst_csr_early) begin
      req_q <= 1'b0;
    end else if (launch) begin
      req_q <= 1'b1;
    end else if (finish) begin
      req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_csr) begin
    if (rst_csr_early || !csr_req_q) begin
      csr_ack <= 1'b0;
    end else if (finish || csr_ack) begin
      csr_ack <= csr_req;
    end
  end

  // Held request, stable while req_q is high
  tau_clock_gate u_hold_gate (
    .clk         (clk_csr),
    .enable      (launch),
    .force_open  (rst_csr),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst_csr) begin
      hold_write_q   <= 1'b0;
      hold_address_q <= '0;
      hold_data_q    <= '0;
    end else begin
      hold_write_q   <= csr_we;
      hold_address_q <= csr_addr;
      hold_data_q    <= csr_wdata;
    end
  end

  // Read data, taken when the acknowledge arrives
  tau_clock_gate u_rdata_gate (
    .clk         (clk_csr),
    .enable      (finish),
    .force_open  (rst_csr),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst_csr) begin
      csr_rdata <= '0;
    end else begin
      csr_rdata <= rdata_q;
    end
  end

  // ==========================================================================
  // Core clock side
  // ==========================================================================

  logic        req_sync;
  logic        live_sync;
  logic [1:0]  core_settle_q;
  logic        down_seen_q;
  logic        armed_q;
  logic        pending_q;
  logic        capture;
  logic        capture_clk;
  logic        response_clk;

  // Request from the register clock side
  tau_sync u_req_sync (
    .clk   (clk),
    .reset (rst_bridge),
    .d     (req_q),
    .q     (req_sync)
  );

  tau_sync u_live_sync (
    .clk   (clk),
    .reset (rst_bridge),
    .d     (live_q),
    .q     (live_sync)
  );

  // This side can leave a reset up to two register clock cycles before the
  // register clock side enters it, so a request launched in that window
  // would run here and be launched again after the reset. The side is
  // therefore armed only after the settled live level has been seen low and
  // then high. A request launched before the live level rose is dropped by
  // the register clock reset, so the request level is low by then.
  always_ff @(posedge clk) begin
    if (rst_bridge) begin
      core_settle_q <= 2'b00;
      down_seen_q   <= 1'b0;
      armed_q       <= 1'b0;
    end else begin
      core_settle_q <= {core_settle_q[0], 1'b1};
      if (core_settle_q[1] && !live_sync) begin
        down_seen_q <= 1'b1;
      end
      if (down_seen_q && live_sync) begin
        armed_q <= 1'b1;
      end
    end
  end

  assign capture = req_sync & armed_q & ~pending_q & ~ack_q;

  // Handshake state
  always_ff @(posedge clk) begin
    if (rst_bridge) begin
      pending_q <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      if (capture) begin
        pending_q <= 1'b1;
      end else if (request_valid && request_done) begin
        pending_q <= 1'b0;
      end
      if (request_valid && request_done) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Captured request, taken once at the request edge. The decode of the
  // weight memory's window is captured with the address, which it always
  // matches, so that the core's response logic does not wait on it.
  tau_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .force_open  (rst_bridge),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst_bridge) begin
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
      request_wmem    <= 1'b0;
    end else begin
      request_write   <= hold_write_q;
      request_address <= hold_address_q;
      request_data    <= hold_data_q;
      request_wmem    <= hold_address_q[15:9] == tau_pkg::ADDR_WEIGHT_MEM[15:9];
    end
  end

  // A request waits while the core is in reset and runs after it.
  assign request_valid = pending_q & ~rst_core & ~rst_bridge;

  // Read data, held while the acknowledge is high
  // It has no reset: a csr reset reaches this side up to two clk_csr cycles
  // before the csr side, which may still take an acknowledge that is already
  // on its way, and must then take the data of that request.
  tau_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (request_valid & request_done),
    .force_open  (1'b0),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rdata_q <= request_rdata;
  end

endmodule
