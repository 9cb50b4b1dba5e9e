// ============================================================================
// attn_model_pkg.sv : bit-exact reference model of the array
// ============================================================================

package attn_model_pkg;

  // ==========================================================================
  // Sizes and formats
  // ==========================================================================

  localparam int ROWS          = 4;
  localparam int ELEMENTS      = 64;
  localparam int SLOTS         = 8;
  localparam int SLOT_WORDS    = 32;
  localparam int SLOT_BEATS    = 8;
  localparam int GROUP_BEATS   = 33;
  localparam int MAX_KEYS      = 32768;

  localparam int SHIFT_CLEAR   = 63;
  localparam int SHIFT_MAX     = 44;
  localparam int ACC_BITS      = 44;
  localparam int SUM_BITS      = 26;
  localparam int SIGMA_MAX     = (1 << 27) - 1;
  localparam int SIGMA_MIN     = -(1 << 27);

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;

  typedef logic [511:0]              row_t;
  typedef logic [ROWS-1:0][511:0]    query_t;
  typedef logic [SLOT_WORDS*64-1:0]  slot_t;
  typedef logic [255:0]              beat_t;

  // ==========================================================================
  // E4M3 operands
  // ==========================================================================

  function automatic bit e4m3_is_nan(logic [7:0] code);
    return code[6:0] == 7'h7F;
  endfunction

  // Magnitude in units of 2^-9. NaN codes keep the magnitude of their pattern.
  function automatic int e4m3_magnitude(logic [7:0] code);
    int exponent = int'(code[6:3]);
    int fraction = int'(code[2:0]);
    if (exponent == 0)
      return fraction;
    return (8 + fraction) << (exponent - 1);
  endfunction

  function automatic int e4m3_signed(logic [7:0] code);
    return code[7] ? -e4m3_magnitude(code) : e4m3_magnitude(code);
  endfunction

  function automatic logic [7:0] element(row_t row, int index);
    return row[8*index +: 8];
  endfunction

  function automatic int scale_value(logic [5:0] code);
    return int'($signed(code));
  endfunction

  // ==========================================================================
  // Score, running maximum and p
  // ==========================================================================

  // floor(score x 2^(c-6)) in units of 2^-12, saturated to 28 bits
  function automatic int scaled_score(longint score, int exponent_sum);
    logic signed [127:0] wide = 128'(score);
    int shift = exponent_sum - 6;
    if (shift >= 0)
      wide = wide <<< shift;
    else
      wide = wide >>> (-shift);
    if (wide > 128'sd134217727)
      return SIGMA_MAX;
    if (wide < -128'sd134217728)
      return SIGMA_MIN;
    return int'(wide);
  endfunction

  function automatic int floor_log2_part(int sigma);
    return sigma >>> 12;
  endfunction

  // p = 2^(delta/4096) rounded to E4M3 by the integer thresholds
  function automatic logic [7:0] p_code(int delta);
    int normal_steps [8]    = '{359, 1016, 1607, 2145, 2638, 3093, 3515, 3909};
    int subnormal_steps [7] = '{2397, 5415, 7403, 8889, 10074, 11062, 11907};
    int whole = delta >>> 12;
    int fraction = delta & 4095;
    int count = 0;
    int y;
    if (whole >= -6) begin
      foreach (normal_steps[i])
        if (fraction >= normal_steps[i])
          count++;
      if (count == 8)
        return {1'b0, 4'(8 + whole), 3'd0};
      return {1'b0, 4'(7 + whole), 3'(count)};
    end
    if (whole >= -10) begin
      y = delta + 36864;
      count = (y > -4096) ? 1 : 0;
      foreach (subnormal_steps[i])
        if (y >= subnormal_steps[i])
          count++;
      return (count == 8) ? 8'h08 : 8'(count);
    end
    return 8'h00;
  endfunction

  // ==========================================================================
  // FP32 result of acc / sum x 2^(scale - 9)
  // ==========================================================================

  function automatic logic [31:0] fp32_quotient(longint acc, longint sum, int scale);
    logic [127:0] numerator;
    logic [127:0] quotient;
    logic [127:0] remainder;
    logic [24:0]  significand;
    bit           negative = acc < 0;
    bit           guard;
    bit           sticky;
    longint       magnitude = negative ? -acc : acc;
    int           top = 0;
    int           exponent;
    if (acc == 0)
      return 32'h0000_0000;
    if (sum <= 0)
      return FP32_NAN;
    numerator = 128'(magnitude) << 64;
    quotient  = numerator / 128'(sum);
    remainder = numerator % 128'(sum);
    for (int bit_index = 0; bit_index < 128; bit_index++)
      if (quotient[bit_index])
        top = bit_index;

    // Keep 24 bits, then round to nearest even on the guard and sticky bits
    significand = 25'(quotient >> (top - 23));
    guard  = quotient[top - 24];
    sticky = remainder != 0 || (quotient & ((128'd1 << (top - 24)) - 128'd1)) != 0;
    if (guard && (sticky || significand[0]))
      significand = significand + 25'd1;
    exponent = top - 64 + scale - 9;
    if (significand[24]) begin
      significand = significand >> 1;
      exponent++;
    end
    if (exponent + 127 < 1 || exponent + 127 > 254)
      return FP32_NAN;
    return {negative, 8'(exponent + 127), significand[22:0]};
  endfunction

  // ==========================================================================
  // Query slot layout
  // ==========================================================================

  // Word w holds element w of row r in lane 2r and element 63-w in lane 2r+1
  function automatic logic [63:0] slot_word(query_t queries, int word);
    logic [63:0] value;
    for (int r = 0; r < ROWS; r++) begin
      value[16*r     +: 8] = element(queries[r], word);
      value[16*r + 8 +: 8] = element(queries[r], 63 - word);
    end
    return value;
  endfunction

  function automatic slot_t slot_image(query_t queries);
    slot_t image;
    for (int w = 0; w < SLOT_WORDS; w++)
      image[64*w +: 64] = slot_word(queries, w);
    return image;
  endfunction

  function automatic query_t slot_queries(slot_t image);
    query_t queries;
    for (int w = 0; w < SLOT_WORDS; w++)
      for (int r = 0; r < ROWS; r++) begin
        queries[r][8*w        +: 8] = image[64*w + 16*r     +: 8];
        queries[r][8*(63 - w) +: 8] = image[64*w + 16*r + 8 +: 8];
      end
    return queries;
  endfunction

  // ==========================================================================
  // STATUS.STALL
  // ==========================================================================

  // Flag in cycle n + 1 from the flag and the port signals of cycle n. reset
  // is rst_n low in cycle n - 2, when the sequencer's reset reaches it.
  function automatic bit stall_next(bit stall, bit reset, bit start_accepted, bit key_ready, bit key_valid,
                                    bit value_ready, bit value_valid);
    if (reset)
      return 1'b0;
    if (start_accepted)
      return 1'b0;
    if ((key_ready && !key_valid) || (value_ready && !value_valid))
      return 1'b1;
    return stall;
  endfunction

  // ==========================================================================
  // Group state
  // ==========================================================================

  class attn_group_model;

    int          query_scale;
    int          key_scale;
    int          value_scale;
    int          keys;

    int          running_max [ROWS];
    longint      running_sum [ROWS];
    longint      acc [ROWS][ELEMENTS];
    bit          row_nan [ROWS];
    bit          value_nan [ELEMENTS];

    // signed magnitudes of the queries, in units of 2^-9
    int          query_value [ROWS][ELEMENTS];

    // shift of the last key
    int          last_shift [ROWS];

    function new(query_t queries, int query_scale);
      this.query_scale = query_scale;
      this.keys        = 0;
      for (int r = 0; r < ROWS; r++) begin
        row_nan[r] = 1'b0;
        for (int e = 0; e < ELEMENTS; e++) begin
          query_value[r][e] = e4m3_signed(element(queries[r], e));
          if (e4m3_is_nan(element(queries[r], e)))
            row_nan[r] = 1'b1;
        end
      end
      foreach (value_nan[e])
        value_nan[e] = 1'b0;
    endfunction

    // Key row i and value row i, in order
    function void step(row_t key, int key_scale_in, row_t value, int value_scale_in);
      int key_value [ELEMENTS];
      int value_value [ELEMENTS];
      bit key_nan = 1'b0;
      if (keys == 0) begin
        key_scale   = key_scale_in;
        value_scale = value_scale_in;
      end
      for (int e = 0; e < ELEMENTS; e++) begin
        key_value[e]   = e4m3_signed(element(key, e));
        value_value[e] = e4m3_signed(element(value, e));
        if (e4m3_is_nan(element(key, e)))
          key_nan = 1'b1;
        if (e4m3_is_nan(element(value, e)))
          value_nan[e] = 1'b1;
      end
      if (key_nan)
        foreach (row_nan[r])
          row_nan[r] = 1'b1;

      for (int r = 0; r < ROWS; r++) begin
        longint score = 0;
        int sigma;
        int whole;
        int shift;
        int delta;
        logic [7:0] p;
        longint p_magnitude;

        // exact q.k in units of 2^-18, then scaled
        for (int e = 0; e < ELEMENTS; e++)
          score += longint'(query_value[r][e]) * longint'(key_value[e]);
        sigma = scaled_score(score, query_scale + key_scale);
        whole = floor_log2_part(sigma);

        if (keys == 0) begin
          running_max[r] = whole;
          shift = SHIFT_CLEAR;
        end else if (whole > running_max[r]) begin
          shift = whole - running_max[r];
          if (shift > SHIFT_MAX)
            shift = SHIFT_MAX;
          running_max[r] = whole;
        end else begin
          shift = 0;
        end
        delta = sigma - 4096 * running_max[r];
        p = p_code(delta);
        p_magnitude = longint'(e4m3_magnitude(p));

        if (shift == SHIFT_CLEAR)
          running_sum[r] = p_magnitude;
        else
          running_sum[r] = (running_sum[r] >> shift) + p_magnitude;
        running_sum[r] &= (64'd1 << SUM_BITS) - 1;

        for (int e = 0; e < ELEMENTS; e++) begin
          longint product = p_magnitude * longint'(value_value[e]);
          longint next = (shift == SHIFT_CLEAR) ? product : (acc[r][e] >>> shift) + product;
          // hold the 44-bit register format
          acc[r][e] = (next <<< (64 - ACC_BITS)) >>> (64 - ACC_BITS);
        end

        last_shift[r] = shift;
      end
      keys++;
    endfunction

    function logic [31:0] output_value(int r, int e);
      if (row_nan[r] || value_nan[e])
        return FP32_NAN;
      return fp32_quotient(acc[r][e], running_sum[r], value_scale);
    endfunction

    function logic [63:0] statistics(int r);
      logic [63:0] lane = '0;
      lane[31:0]  = 32'(running_max[r]);
      lane[57:32] = 26'(running_sum[r]);
      lane[63]    = row_nan[r];
      return lane;
    endfunction

    // Beats 0 to 31 carry the outputs, beat 32 the statistics
    function beat_t beat(int index);
      beat_t data;
      if (index == GROUP_BEATS - 1) begin
        for (int r = 0; r < ROWS; r++)
          data[64*r +: 64] = statistics(r);
        return data;
      end
      for (int i = 0; i < 8; i++)
        data[32*i +: 32] = output_value(index / 8, 8 * (index % 8) + i);
      return data;
    endfunction

    function logic [3:0] nan_flags();
      logic [3:0] flags;
      for (int r = 0; r < ROWS; r++)
        flags[r] = row_nan[r];
      return flags;
    endfunction

  endclass

endpackage
