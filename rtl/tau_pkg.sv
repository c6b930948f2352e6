// ============================================================================
// tau_pkg.sv
// Shared types and constants of the attention unit
// ============================================================================

package tau_pkg;

  // Memory sizes
  localparam int ITEM_BITS      = 128;
  localparam int RESULT_BITS    = 256;
  localparam int HIST_ADDR_BITS = 10;
  localparam int CAND_ADDR_BITS = 8;
  localparam int RESULT_WORDS   = 64;

  // Arithmetic widths
  localparam int ACC_BITS   = 40;
  localparam int TOTAL_BITS = 48;

  // Weight memory word map of one model
  localparam int WORD_BIAS1  = 16;
  localparam int WORD_LAYER2 = 17;

  // Register map
  localparam logic [15:0] ADDR_MODEL_CTRL  = 16'h0200;
  localparam logic [15:0] ADDR_ID          = 16'h0201;
  localparam logic [15:0] ADDR_STATUS      = 16'h0202;
  localparam logic [15:0] ADDR_ERROR_CLEAR = 16'h0203;
  localparam logic [15:0] ADDR_WEIGHT_MEM  = 16'h0800;
  localparam logic [7:0]  ID_REVISION      = 8'd1;

  // Register set of one model, loaded from words 16 and 17
  typedef struct packed {
    logic [7:0][31:0] bias1;
    logic [7:0][7:0]  weight2;
    logic [31:0]      bias2;
    logic [3:0][7:0]  scale;
    logic [3:0]       shift_diff;
    logic [3:0]       shift_prod;
    logic [4:0]       shift_hidden;
    logic [4:0]       shift_attn;
    logic [5:0]       shift_out;
  } model_params_t;

endpackage
