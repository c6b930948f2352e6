// ============================================================================
// tau_lane_sparse.sv
// Register of the live bits of carry-save rows
// ============================================================================

module tau_lane_sparse #(
  parameter int                    ROWS  = 2,
  parameter int                    WIDTH = 8,
  parameter logic [ROWS*WIDTH-1:0] LIVE  = '1
) (
  input  logic                       clk,
  input  logic [ROWS-1:0][WIDTH-1:0] d,
  output logic [ROWS-1:0][WIDTH-1:0] q
);

  localparam int BITS = $countones(LIVE);

  logic [BITS-1:0] held;

  // Bits outside LIVE are zero by construction, so they get no flop
  function automatic logic [BITS-1:0] pack(logic [ROWS*WIDTH-1:0] bits);
    logic [BITS-1:0] packed_bits;
    int              j;
    packed_bits = '0;
    j = 0;
    for (int i = 0; i < ROWS*WIDTH; i++) begin
      if (LIVE[i]) begin
        packed_bits[j] = bits[i];
        j++;
      end
    end
    return packed_bits;
  endfunction

  function automatic logic [ROWS*WIDTH-1:0] unpack(logic [BITS-1:0] packed_bits);
    logic [ROWS*WIDTH-1:0] bits;
    int                    j;
    bits = '0;
    j = 0;
    for (int i = 0; i < ROWS*WIDTH; i++) begin
      if (LIVE[i]) begin
        bits[i] = packed_bits[j];
        j++;
      end
    end
    return bits;
  endfunction

  always_ff @(posedge clk) begin
    held <= pack(d);
  end

  assign q = unpack(held);

endmodule
