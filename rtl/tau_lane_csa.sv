// ============================================================================
// tau_lane_csa.sv
// Carry-save reduction tree of full adders
// ============================================================================

// Each level adds rows in groups of three (sum and shifted majority), keeps
// the leftovers, and hands the result to the next level. LEVELS bounds the
// depth so that a caller can place a register part way down the tree.
module tau_lane_csa #(
  parameter int ROWS     = 3,
  parameter int WIDTH    = 8,
  parameter int LEVELS   = 64,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  localparam int GROUPS    = ROWS / 3;
  localparam int LEFT      = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFT;

  if (LEVELS == 0 || ROWS <= 2) begin : g_done

    assign reduced = rows;

  end else begin : g_level

    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // Full adders, one group of three rows each
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a, b, c;
      assign a = rows[3*g];
      assign b = rows[3*g+1];
      assign c = rows[3*g+2];
      assign next_rows[2*g]   = a ^ b ^ c;
      assign next_rows[2*g+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0])
                               | (a[WIDTH-2:0] & c[WIDTH-2:0])
                               | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    // Leftover rows
    for (genvar r = 0; r < LEFT; r++) begin : g_left
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    tau_lane_csa #(
      .ROWS     (NEXT_ROWS),
      .WIDTH    (WIDTH),
      .LEVELS   (LEVELS - 1),
      .OUT_ROWS (OUT_ROWS)
    ) u_next (
      .rows    (next_rows),
      .reduced (reduced)
    );

  end

endmodule
