// ============================================================================
// tau_lane_csa.sv
// Registered carry-save reduction tree of full adders
// ============================================================================

// Each level adds rows in groups of three (sum and shifted majority), keeps
// the leftovers, and hands the result to the next level. The reduced rows end
// at a register, and bit L of CUTS places one more register after level L,
// each on its own clock. LIVE marks the bits that can be non-zero, and only
// those bits get a flop.
module tau_lane_csa #(
  parameter int                    ROWS     = 3,
  parameter int                    WIDTH    = 8,
  parameter int                    LEVELS   = 64,
  parameter int                    OUT_ROWS = 2,
  parameter int                    CUTS     = 0,
  parameter int                    CLOCKS   = 1,
  parameter logic [ROWS*WIDTH-1:0] LIVE     = '1
) (
  input  logic [CLOCKS-1:0]              clk,
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  localparam int GROUPS    = ROWS / 3;
  localparam int LEFT      = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFT;

  // Bits of the next level that can be non-zero
  // Every level of the recursion declares this function again, which the
  // linter reports as hiding the copy of the level above.
  /* verilator lint_off VARHIDDEN */
  function automatic logic [NEXT_ROWS*WIDTH-1:0] next_live();
    logic [NEXT_ROWS*WIDTH-1:0] live;
    int                         count;
    live = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < WIDTH; b++) begin
        count = int'(LIVE[3*g*WIDTH + b]) + int'(LIVE[(3*g+1)*WIDTH + b]) + int'(LIVE[(3*g+2)*WIDTH + b]);
        live[2*g*WIDTH + b] = count > 0;
        if (b + 1 < WIDTH) begin
          live[(2*g+1)*WIDTH + b + 1] = count > 1;
        end
      end
    end
    for (int r = 0; r < LEFT; r++) begin
      live[(2*GROUPS+r)*WIDTH +: WIDTH] = LIVE[(3*GROUPS+r)*WIDTH +: WIDTH];
    end
    return live;
  endfunction
  /* verilator lint_on VARHIDDEN */

  localparam logic [NEXT_ROWS*WIDTH-1:0] NEXT_LIVE = next_live();

  if (LEVELS == 0 || ROWS <= 2) begin : g_done

    tau_lane_sparse #(
      .ROWS  (ROWS),
      .WIDTH (WIDTH),
      .LIVE  (LIVE)
    ) u_register (
      .clk (clk[0]),
      .d   (rows),
      .q   (reduced)
    );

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

    if (CUTS[1] && LEVELS > 1 && NEXT_ROWS > 2) begin : g_cut

      logic [NEXT_ROWS-1:0][WIDTH-1:0] held;

      tau_lane_sparse #(
        .ROWS  (NEXT_ROWS),
        .WIDTH (WIDTH),
        .LIVE  (NEXT_LIVE)
      ) u_register (
        .clk (clk[0]),
        .d   (next_rows),
        .q   (held)
      );

      tau_lane_csa #(
        .ROWS     (NEXT_ROWS),
        .WIDTH    (WIDTH),
        .LEVELS   (LEVELS - 1),
        .OUT_ROWS (OUT_ROWS),
        .CUTS     (CUTS >> 1),
        .CLOCKS   (CLOCKS - 1),
        .LIVE     (NEXT_LIVE)
      ) u_next (
        .clk     (clk[CLOCKS-1:1]),
        .rows    (held),
        .reduced (reduced)
      );

    end else begin : g_pass

      tau_lane_csa #(
        .ROWS     (NEXT_ROWS),
        .WIDTH    (WIDTH),
        .LEVELS   (LEVELS - 1),
        .OUT_ROWS (OUT_ROWS),
        .CUTS     (CUTS >> 1),
        .CLOCKS   (CLOCKS),
        .LIVE     (NEXT_LIVE)
      ) u_next (
        .clk     (clk),
        .rows    (next_rows),
        .reduced (reduced)
      );

    end

  end

endmodule
