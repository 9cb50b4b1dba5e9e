// ===========================================================================
// attn_edge.sv : score scaling, running maximum, p and running sum
// ===========================================================================

module attn_edge (
  input  logic        clk,
  input  logic        rst,
  input  logic        group_start,
  input  logic [5:0]  query_scale,
  input  logic [5:0]  key_scale,
  input  logic        score_valid,
  input  logic [43:0] score_west,
  input  logic [43:0] score_east,
  output logic        result_valid,
  output logic [7:0]  p,
  output logic [5:0]  d,
  output logic [15:0] max_out,
  output logic [25:0] sum_out
);

  // ---------------------------------------------------------------------------
  // Stage 1: capture
  // ---------------------------------------------------------------------------

  // First key marker
  // Reset also sets the marker, so that a score arriving without group_start
  // never merges into the unreset m and l.
  logic first_pending;

  always_ff @(posedge clk) begin
    if (rst)
      first_pending <= 1'b1;
    else if (group_start)
      first_pending <= 1'b1;
    else if (score_valid)
      first_pending <= 1'b0;
  end

  // Scale shift
  // The sum is placed 28 bits up and shifted right by 34 - c. Amounts outside
  // 0 to 72 give the same sigma as the nearer end, so they are clamped.
  logic signed [7:0] shift_wide;
  logic        [6:0] shift_amount;

  always_comb begin
    shift_wide = 8'sd34 - 8'(signed'(query_scale)) - 8'(signed'(key_scale));
    if (shift_wide < 0)
      shift_amount = 7'd0;
    else if (shift_wide > 72)
      shift_amount = 7'd72;
    else
      shift_amount = shift_wide[6:0];
  end

  logic        valid_1;
  logic        first_1;
  logic [43:0] west_1;
  logic [43:0] east_1;
  logic [6:0]  shift_1;

  always_ff @(posedge clk) begin
    if (rst)
      valid_1 <= 1'b0;
    else
      valid_1 <= score_valid;
  end

  always_ff @(posedge clk) begin
    first_1 <= first_pending;
    west_1  <= score_west;
    east_1  <= score_east;
    shift_1 <= shift_amount;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: row score
  // ---------------------------------------------------------------------------

  logic        valid_2;
  logic        first_2;
  logic [44:0] sum_2;
  logic [6:0]  shift_2;

  always_ff @(posedge clk) begin
    if (rst)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  always_ff @(posedge clk) begin
    first_2 <= first_1;
    sum_2   <= {west_1[43], west_1} + {east_1[43], east_1};
    shift_2 <= shift_1;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: scale
  // ---------------------------------------------------------------------------

  logic [27:0] scaled;

  assign scaled = 28'(signed'({sum_2, 28'd0}) >>> shift_2);

  // Range check
  // Bit j marks bit 27 + j of the placed sum differing from its sign. sigma
  // fits when no marked bit lies at or above the shift amount.
  logic [45:0] sign_change;
  logic [45:0] outside;

  assign sign_change = {sum_2, 1'b0} ^ {46{sum_2[44]}};

  always_comb begin
    for (int bit_index = 0; bit_index < 46; bit_index++)
      outside[bit_index] = sign_change[bit_index] & (bit_index >= int'(shift_2));
  end

  logic        valid_3;
  logic        first_3;
  logic [27:0] scaled_3;
  logic        fits_3;
  logic        negative_3;

  always_ff @(posedge clk) begin
    if (rst)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
  end

  always_ff @(posedge clk) begin
    first_3    <= first_2;
    scaled_3   <= scaled;
    fits_3     <= ~|outside;
    negative_3 <= sum_2[44];
  end

  // ---------------------------------------------------------------------------
  // Stage 4: saturate and count
  // ---------------------------------------------------------------------------

  logic [27:0] sigma;

  always_comb begin
    if (fits_3)
      sigma = scaled_3;
    else if (negative_3)
      sigma = 28'h8000000;
    else
      sigma = 28'h7ffffff;
  end

  // Rounding counts
  // The gap m - M is known only after the maximum loop, so a count is formed
  // here for every gap that can need one. For gaps 7 to 10 the thresholds on
  // y = F + 4096 (9 - gap) are moved onto F, and those that y always reaches
  // are folded into the base count.
  logic [11:0] fraction;

  assign fraction = sigma[11:0];

  // Normal mantissa index, 0 to 8
  logic [7:0] normal_reached;
  logic [3:0] normal_count;

  always_comb begin
    normal_reached[0] = fraction >= 12'd359;
    normal_reached[1] = fraction >= 12'd1016;
    normal_reached[2] = fraction >= 12'd1607;
    normal_reached[3] = fraction >= 12'd2145;
    normal_reached[4] = fraction >= 12'd2638;
    normal_reached[5] = fraction >= 12'd3093;
    normal_reached[6] = fraction >= 12'd3515;
    normal_reached[7] = fraction >= 12'd3909;
  end

  always_comb begin
    normal_count = 4'd0;
    for (int step = 0; step < 8; step++)
      normal_count = normal_count + 4'(normal_reached[step]);
  end

  // Subnormal counts for gaps 7 to 10
  logic [3:0] reached_7;
  logic [1:0] reached_8;
  logic [3:0] count_7;
  logic [2:0] count_8;
  logic [1:0] count_9;
  logic       count_10;

  always_comb begin
    reached_7[0] = fraction >= 12'd697;
    reached_7[1] = fraction >= 12'd1882;
    reached_7[2] = fraction >= 12'd2870;
    reached_7[3] = fraction >= 12'd3715;
    reached_8[0] = fraction >= 12'd1319;
    reached_8[1] = fraction >= 12'd3307;
  end

  always_comb begin
    count_7 = 4'd4;
    for (int step = 0; step < 4; step++)
      count_7 = count_7 + 4'(reached_7[step]);
    count_8  = 3'd2 + 3'(reached_8[0]) + 3'(reached_8[1]);
    count_9  = (fraction >= 12'd2397) ? 2'd2 : 2'd1;
    count_10 = fraction != 12'd0;
  end

  logic        valid_4;
  logic        first_4;
  logic [15:0] candidate_4;
  logic [3:0]  normal_count_4;
  logic [3:0]  count_7_4;
  logic [2:0]  count_8_4;
  logic [1:0]  count_9_4;
  logic        count_10_4;

  always_ff @(posedge clk) begin
    if (rst)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;
  end

  always_ff @(posedge clk) begin
    first_4        <= first_3;
    candidate_4    <= sigma[27:12];
    normal_count_4 <= normal_count;
    count_7_4      <= count_7;
    count_8_4      <= count_8;
    count_9_4      <= count_9;
    count_10_4     <= count_10;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: running maximum loop
  // ---------------------------------------------------------------------------

  logic [15:0] running_max;
  logic        rises;

  assign rises = signed'(candidate_4) > signed'(running_max);

  always_ff @(posedge clk) begin
    if (valid_4 && (first_4 || rises))
      running_max <= candidate_4;
  end

  // Shift and gap
  logic signed [16:0] difference;
  logic        [5:0]  shift;
  logic        [3:0]  gap;

  assign difference = signed'({candidate_4[15], candidate_4}) - signed'({running_max[15], running_max});

  always_comb begin
    if (first_4)
      shift = 6'd63;
    else if (difference <= 0)
      shift = 6'd0;
    else if (difference >= 44)
      shift = 6'd44;
    else
      shift = difference[5:0];
  end

  always_comb begin
    if (first_4 || difference >= 0)
      gap = 4'd0;
    else if (difference <= -11)
      gap = 4'd11;
    else
      gap = 4'(-difference);
  end

  logic       valid_5;
  logic [5:0] shift_5;
  logic [3:0] gap_5;
  logic [3:0] normal_count_5;
  logic [3:0] count_7_5;
  logic [2:0] count_8_5;
  logic [1:0] count_9_5;
  logic       count_10_5;

  always_ff @(posedge clk) begin
    if (rst)
      valid_5 <= 1'b0;
    else
      valid_5 <= valid_4;
  end

  always_ff @(posedge clk) begin
    shift_5        <= shift;
    gap_5          <= gap;
    normal_count_5 <= normal_count_4;
    count_7_5      <= count_7_4;
    count_8_5      <= count_8_4;
    count_9_5      <= count_9_4;
    count_10_5     <= count_10_4;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: p and its magnitude
  // ---------------------------------------------------------------------------

  // Code and magnitude
  // For gaps 0 to 6 the code is 8 (7 - gap) + k, so k = 8 carries into the
  // exponent. For gaps 7 to 10 the count is both code and magnitude.
  logic [7:0]  code;
  logic [10:0] magnitude;

  always_comb begin
    if (gap_5 <= 4'd6) begin
      code      = {1'b0, 4'(4'd7 - gap_5), 3'd0} + 8'(normal_count_5);
      magnitude = 11'(5'd8 + 5'(normal_count_5)) << (4'd6 - gap_5);
    end else begin
      case (gap_5)
        4'd7:    code = 8'(count_7_5);
        4'd8:    code = 8'(count_8_5);
        4'd9:    code = 8'(count_9_5);
        4'd10:   code = 8'(count_10_5);
        default: code = 8'd0;
      endcase
      magnitude = 11'(code);
    end
  end

  // The sum loop has its own copy of the shift, because d also drives the
  // write data of the p FIFO.
  logic [10:0] magnitude_6;
  logic [4:0]  sum_shift_6;
  logic        clear_6;
  logic [15:0] max_6;

  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= valid_5;
  end

  always_ff @(posedge clk) begin
    p           <= code;
    d           <= shift_5;
    magnitude_6 <= magnitude;
    sum_shift_6 <= shift_5[4:0];
    clear_6     <= shift_5[5];
    max_6       <= running_max;
  end

  // ---------------------------------------------------------------------------
  // Stage 7: running sum loop
  // ---------------------------------------------------------------------------

  // Shifts of 26 to 31 already empty the 26-bit sum, so only 44 and the first
  // key's code 63 need the clear, and bit 5 of the shift picks out both.
  logic [25:0] running_sum;
  logic [25:0] kept_sum;

  assign kept_sum = clear_6 ? 26'd0 : running_sum >> sum_shift_6;

  always_ff @(posedge clk) begin
    if (result_valid)
      running_sum <= kept_sum + 26'(magnitude_6);
  end

  // Statistics
  always_ff @(posedge clk) begin
    max_out <= max_6;
  end

  assign sum_out = running_sum;

endmodule
