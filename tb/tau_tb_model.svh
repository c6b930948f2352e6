// ============================================================================
// tau_tb_model.svh
// Bit-exact reference model of the attention unit
// ============================================================================

// ----------------------------------------------------------------------------
// Model versions
// ----------------------------------------------------------------------------

localparam int VERSIONS = 16;

logic [255:0] version_words [VERSIONS][32];
int           version_w1    [VERSIONS][8][64];
int           version_b1    [VERSIONS][8];
int           version_w2    [VERSIONS][8];
int           version_b2    [VERSIONS];
int           version_scale [VERSIONS][4];
int           version_shift [VERSIONS][5];
int           version_count = 0;

localparam int SHIFT_DIFF   = 0;
localparam int SHIFT_PROD   = 1;
localparam int SHIFT_HIDDEN = 2;
localparam int SHIFT_ATTN   = 3;
localparam int SHIFT_OUT    = 4;

// ----------------------------------------------------------------------------
// Per-user data and results
// ----------------------------------------------------------------------------

logic [127:0] user_items   [1024];
logic [127:0] user_cands   [256];
logic [255:0] user_results [256];

int scratch_segment [1024];
bit scratch_end     [1024];
int scratch_value   [1024][16];
int scratch_item    [1024][8];

// ----------------------------------------------------------------------------
// Requantization
// ----------------------------------------------------------------------------

// Inputs never exceed 48 bits, so any shift above 60 rounds to zero.
function automatic longint requant(longint value, int shift, int width);
  longint quotient;
  longint remainder;
  longint half;
  longint result;
  longint top;
  longint bottom;

  if (shift == 0) begin
    result = value;
  end else if (shift > 60) begin
    result = 0;
  end else begin
    quotient  = value >>> shift;
    remainder = value - (quotient <<< shift);
    half      = 64'sd1 <<< (shift - 1);
    result    = quotient;
    if (remainder > half || (remainder == half && quotient[0]))
      result = quotient + 1;
  end

  top    = (64'sd1 <<< (width - 1)) - 1;
  bottom = -(64'sd1 <<< (width - 1));
  if (result > top)
    result = top;
  if (result < bottom)
    result = bottom;
  return result;
endfunction

// ----------------------------------------------------------------------------
// Weight image decode
// ----------------------------------------------------------------------------

function automatic void decode_version(int v);
  logic [255:0] word17;
  int           chunk;
  int           base;

  /*verilator unroll_disable*/
  for (int j = 0; j < 8; j++) begin
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      chunk = 4 * j + i / 16;
      base  = (chunk % 2) * 128 + 8 * (i % 16);
      version_w1[v][j][i] = int'($signed(version_words[v][chunk / 2][base +: 8]));
    end
    version_b1[v][j] = int'($signed(version_words[v][16][32 * j +: 32]));
  end

  word17 = version_words[v][17];
  /*verilator unroll_disable*/
  for (int j = 0; j < 8; j++)
    version_w2[v][j] = int'($signed(word17[8 * j +: 8]));
  version_b2[v] = int'($signed(word17[64 +: 32]));
  /*verilator unroll_disable*/
  for (int s = 0; s < 4; s++)
    version_scale[v][s] = int'($signed(word17[96 + 8 * s +: 8]));

  version_shift[v][SHIFT_DIFF]   = int'(word17[128 +: 4]);
  version_shift[v][SHIFT_PROD]   = int'(word17[136 +: 4]);
  version_shift[v][SHIFT_HIDDEN] = int'(word17[144 +: 5]);
  version_shift[v][SHIFT_ATTN]   = int'(word17[152 +: 5]);
  version_shift[v][SHIFT_OUT]    = int'(word17[160 +: 6]);
endfunction

// ----------------------------------------------------------------------------
// Segment of an item
// ----------------------------------------------------------------------------

function automatic int segment_of(int i, int segments, int st1, int st2, int st3);
  int k;
  k = 0;
  if (segments >= 2 && st1 <= i)
    k++;
  if (segments >= 3 && st2 <= i)
    k++;
  if (segments >= 4 && st3 <= i)
    k++;
  return k;
endfunction

// ----------------------------------------------------------------------------
// One user: user_items and user_cands in, user_results out
// ----------------------------------------------------------------------------

// The candidate and item terms of layer 1 are summed apart and added later.
// Sums wrap modulo 2^32 exactly as the specified INT32 accumulation does.
function automatic void compute_user(int v, int n, int c, int segments, int st1, int st2, int st3);
  int     cand_value [16];
  int     cand_part  [8];
  int     diff       [16];
  int     prod       [16];
  int     hidden     [8];
  longint acc        [16];
  longint total      [16];
  int     sum;
  longint attn;

  // Segments and item terms
  for (int i = 0; i < n; i++)
    scratch_segment[i] = segment_of(i, segments, st1, st2, st3);
  for (int i = 0; i < n; i++)
    scratch_end[i] = (i == n - 1) || (scratch_segment[i + 1] != scratch_segment[i]);
  for (int i = 0; i < n; i++) begin
    /*verilator unroll_disable*/
    for (int e = 0; e < 16; e++)
      scratch_value[i][e] = int'($signed(user_items[i][8 * e +: 8]));
    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++) begin
      sum = 0;
      /*verilator unroll_disable*/
      for (int e = 0; e < 16; e++)
        sum += version_w1[v][j][16 + e] * scratch_value[i][e];
      scratch_item[i][j] = sum;
    end
  end

  for (int k = 0; k < c; k++) begin
    // Candidate terms
    /*verilator unroll_disable*/
    for (int e = 0; e < 16; e++)
      cand_value[e] = int'($signed(user_cands[k][8 * e +: 8]));
    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++) begin
      sum = version_b1[v][j];
      /*verilator unroll_disable*/
      for (int e = 0; e < 16; e++)
        sum += version_w1[v][j][e] * cand_value[e];
      cand_part[j] = sum;
    end
    /*verilator unroll_disable*/
    for (int e = 0; e < 16; e++) begin
      acc[e]   = 0;
      total[e] = 0;
    end

    for (int i = 0; i < n; i++) begin
      // Operands
      /*verilator unroll_disable*/
      for (int e = 0; e < 16; e++) begin
        diff[e] = int'(requant(longint'(cand_value[e] - scratch_value[i][e]), version_shift[v][SHIFT_DIFF], 8));
        prod[e] = int'(requant(longint'(cand_value[e] * scratch_value[i][e]), version_shift[v][SHIFT_PROD], 8));
      end

      // Layer 1
      /*verilator unroll_disable*/
      for (int j = 0; j < 8; j++) begin
        sum = cand_part[j] + scratch_item[i][j];
        /*verilator unroll_disable*/
        for (int e = 0; e < 16; e++)
          sum += version_w1[v][j][32 + e] * diff[e] + version_w1[v][j][48 + e] * prod[e];
        if (sum < 0)
          sum = 0;
        hidden[j] = int'(requant(longint'(sum), version_shift[v][SHIFT_HIDDEN], 8));
      end

      // Layer 2
      sum = version_b2[v];
      /*verilator unroll_disable*/
      for (int j = 0; j < 8; j++)
        sum += version_w2[v][j] * hidden[j];
      attn = requant(longint'(sum), version_shift[v][SHIFT_ATTN], 16);

      // Pooling and segment scaling
      /*verilator unroll_disable*/
      for (int e = 0; e < 16; e++)
        acc[e] += attn * longint'(scratch_value[i][e]);
      if (scratch_end[i]) begin
        /*verilator unroll_disable*/
        for (int e = 0; e < 16; e++) begin
          total[e] += longint'(version_scale[v][scratch_segment[i]]) * acc[e];
          acc[e] = 0;
        end
      end
    end

    // Tile end
    /*verilator unroll_disable*/
    for (int e = 0; e < 16; e++)
      user_results[k][16 * e +: 16] = 16'(requant(total[e], version_shift[v][SHIFT_OUT], 16));
  end
endfunction
