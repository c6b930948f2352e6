// ============================================================================
// scan_shift_tb.sv
// Shift patterns through every scan chain of the netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  // ------------------------------------------------------------------------
  // Chain description (generated from the stitch's chain file)
  // ------------------------------------------------------------------------

  `include "scan_chains.svh"

  localparam int CYCLES = MAX_LENGTH + 32;

  // ------------------------------------------------------------------------
  // Design in shift mode
  // ------------------------------------------------------------------------

  logic                shift_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in   = '0;
  wire  [CHAINS-1:0]   scan_out;

  // Both clocks run at the shift period of 10 ns
  always #5 shift_clk = ~shift_clk;

  tau dut (
    .clk       (shift_clk),
    .clk_csr   (shift_clk),
    .rst_n     (1'b1),
    .rst_csr_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  `include "scan_taps.svh"

  // ------------------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------------------

  logic [CYCLES-1:0] pattern [CHAINS];

  function automatic logic [CYCLES-1:0] make_pattern(input int chain);
    logic [31:0]       state;
    logic [CYCLES-1:0] bits;
    state = 32'h9e37_79b9 ^ (32'(chain) * 32'h0101_0101) ^ 32'h1;
    for (int i = 0; i < CYCLES; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      bits[i] = state[0];
    end
    return bits;
  endfunction

  // ------------------------------------------------------------------------
  // Shift and check
  // ------------------------------------------------------------------------

  int output_errors [CHAINS];
  int flop_errors [CHAINS];
  int total_errors;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = make_pattern(k);
      output_errors[k] = 0;
      flop_errors[k]   = 0;
      scan_in[k] = pattern[k][0];
    end

    // After `edges` rising edges, bit edges - LENGTH has reached scan_out,
    // and flop i holds bit edges - 1 - i, inverted i + 1 times. The flops
    // are compared over the last 16 edges, so that a swap of two flops
    // can't hide behind equal bits.
    for (int edges = 1; edges <= CYCLES; edges++) begin
      @(negedge shift_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (edges >= LENGTH[k]) begin
          if (scan_out[k] !== (pattern[k][edges - LENGTH[k]] ^ INVERTED[k])) begin
            if (output_errors[k] < 4)
              $display("chain %0d: scan_out %b after %0d edges, expected %b", k, scan_out[k], edges,
                       pattern[k][edges - LENGTH[k]] ^ INVERTED[k]);
            output_errors[k]++;
          end
        end
        if (edges > CYCLES - 16) begin
          for (int i = 0; i < LENGTH[k]; i++) begin
            if (chain_state[k][i] !== (pattern[k][edges - 1 - i] ^ 1'(i + 1))) begin
              if (flop_errors[k] < 4)
                $display("chain %0d: flop %0d holds %b after %0d edges, expected %b", k, i,
                         chain_state[k][i], edges, pattern[k][edges - 1 - i] ^ 1'(i + 1));
              flop_errors[k]++;
            end
          end
        end
        if (edges < CYCLES)
          scan_in[k] = pattern[k][edges];
      end
    end

    total_errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d  length %6d  inverting %0d  %s", k, LENGTH[k], INVERTED[k],
               output_errors[k] + flop_errors[k] == 0 ? "pass" :
               $sformatf("FAIL (%0d at scan_out, %0d flops)", output_errors[k], flop_errors[k]));
      total_errors += output_errors[k] + flop_errors[k];
    end
    if (total_errors != 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d mismatches", total_errors);
    $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
