// ===========================================================================
// attn_div.sv : pipelined FP32 divider of accumulator by row sum
// ===========================================================================

module attn_div (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [43:0] in_acc,
  input  logic [25:0] in_sum,
  input  logic [5:0]  in_scale,
  output logic        out_valid,
  output logic [31:0] out_result
);

  // Radix-2 SRT, three digits a stage, 27 digits in all
  localparam int STEPS    = 3;
  localparam int STAGES   = 9;
  localparam int QUOTIENT = STEPS * STAGES;
  localparam int WIDTH    = 28;

  // Valid flags of the input, two normalize, digit, quotient and rounding
  // stages
  logic [STAGES+4:0] valid_chain;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_chain <= '0;
      out_valid   <= 1'b0;
    end else begin
      valid_chain <= {valid_chain[STAGES+3:0], in_valid};
      out_valid   <= valid_chain[STAGES+4];
    end
  end

  // ==========================================================================
  // Input
  // ==========================================================================

  logic [43:0] input_acc;
  logic [25:0] input_sum;
  logic [5:0]  input_scale;

  always_ff @(posedge clk) begin
    input_acc   <= in_acc;
    input_sum   <= in_sum;
    input_scale <= in_scale;
  end

  // ==========================================================================
  // Normalize, first half
  // ==========================================================================

  // Both operands are shifted until their top bit is set, the coarse steps
  // here and the fine ones in the next stage, to keep the select nets of the
  // shifters apart.
  logic [43:0] acc_magnitude;
  logic [43:0] acc_coarse;
  logic [1:0]  acc_coarse_zeros;
  logic [25:0] sum_coarse;
  logic [1:0]  sum_coarse_zeros;

  always_comb begin
    acc_magnitude = input_acc[43] ? 44'd0 - input_acc : input_acc;

    acc_coarse       = acc_magnitude;
    acc_coarse_zeros = 2'd0;
    if (acc_coarse[43:12] == 32'd0) begin
      acc_coarse          = acc_coarse << 32;
      acc_coarse_zeros[1] = 1'b1;
    end
    if (acc_coarse[43:28] == 16'd0) begin
      acc_coarse          = acc_coarse << 16;
      acc_coarse_zeros[0] = 1'b1;
    end

    sum_coarse       = input_sum;
    sum_coarse_zeros = 2'd0;
    if (sum_coarse[25:10] == 16'd0) begin
      sum_coarse          = sum_coarse << 16;
      sum_coarse_zeros[1] = 1'b1;
    end
    if (sum_coarse[25:18] == 8'd0) begin
      sum_coarse          = sum_coarse << 8;
      sum_coarse_zeros[0] = 1'b1;
    end
  end

  logic        coarse_sign;
  logic        coarse_zero;
  logic [43:0] coarse_acc;
  logic [1:0]  coarse_acc_zeros;
  logic [25:0] coarse_sum;
  logic [1:0]  coarse_sum_zeros;
  logic [5:0]  coarse_scale;

  always_ff @(posedge clk) begin
    coarse_sign      <= input_acc[43];
    coarse_zero      <= input_acc == 44'd0;
    coarse_acc       <= acc_coarse;
    coarse_acc_zeros <= acc_coarse_zeros;
    coarse_sum       <= sum_coarse;
    coarse_sum_zeros <= sum_coarse_zeros;
    coarse_scale     <= input_scale;
  end

  // ==========================================================================
  // Normalize, second half
  // ==========================================================================

  logic [43:0] dividend;
  logic [3:0]  dividend_fine_zeros;
  logic [25:0] divisor_shifted;
  logic [2:0]  divisor_fine_zeros;

  always_comb begin
    dividend            = coarse_acc;
    dividend_fine_zeros = 4'd0;
    if (dividend[43:36] == 8'd0) begin
      dividend               = dividend << 8;
      dividend_fine_zeros[3] = 1'b1;
    end
    if (dividend[43:40] == 4'd0) begin
      dividend               = dividend << 4;
      dividend_fine_zeros[2] = 1'b1;
    end
    if (dividend[43:42] == 2'd0) begin
      dividend               = dividend << 2;
      dividend_fine_zeros[1] = 1'b1;
    end
    if (!dividend[43]) begin
      dividend               = dividend << 1;
      dividend_fine_zeros[0] = 1'b1;
    end

    divisor_shifted    = coarse_sum;
    divisor_fine_zeros = 3'd0;
    if (divisor_shifted[25:22] == 4'd0) begin
      divisor_shifted       = divisor_shifted << 4;
      divisor_fine_zeros[2] = 1'b1;
    end
    if (divisor_shifted[25:24] == 2'd0) begin
      divisor_shifted       = divisor_shifted << 2;
      divisor_fine_zeros[1] = 1'b1;
    end
    if (!divisor_shifted[25]) begin
      divisor_shifted       = divisor_shifted << 1;
      divisor_fine_zeros[0] = 1'b1;
    end
  end

  // The biased exponent is 127 + 9 for the value scale offset, plus the
  // divisor's shift and the value scale, less the dividend's shift. The
  // dividend's part is left to the first digit stage, off the shifter's path.
  logic        start_sign;
  logic        start_zero;
  logic [24:0] start_remainder;
  logic [18:0] start_ahead;
  logic [25:0] start_divisor;
  logic [7:0]  start_base;
  logic [5:0]  start_zeros;

  always_ff @(posedge clk) begin
    start_sign      <= coarse_sign;
    start_zero      <= coarse_zero;
    start_remainder <= dividend[43:19];
    start_ahead     <= dividend[18:0];
    start_divisor   <= divisor_shifted;
    start_base      <= 8'd136 + {3'd0, coarse_sum_zeros, divisor_fine_zeros}
                     + {{2{coarse_scale[5]}}, coarse_scale};
    start_zeros     <= {coarse_acc_zeros, dividend_fine_zeros};
  end

  // ==========================================================================
  // Digit stages
  // ==========================================================================

  // The quotient is floor(dividend x 2^8 / divisor), 27 bits, with the
  // dividend's top bit at 43 and the divisor's at 25. The partial remainder
  // starts as dividend bits 43:19 and takes in one more bit of
  // {dividend[18:0], 8'b0} at each step. It is kept as sum and carry, and
  // stays within [-divisor, divisor). The digit of each step, -1, 0 or 1,
  // comes from the top four bits of the doubled remainder (units of 2^25):
  // 1 at 0 and above, 0 at -1, -1 below. Carry-save steps need no carry
  // chain, which is what lets three of them share a stage.
  function automatic logic [2*WIDTH+1:0] digit_step(
    input logic [WIDTH-1:0] sum,
    input logic [WIDTH-1:0] carry,
    input logic             next_bit,
    input logic [25:0]      divisor
  );
    logic [WIDTH:0]   doubled_sum;
    logic [WIDTH:0]   doubled_carry;
    logic [3:0]       estimate;
    logic             plus;
    logic             minus;
    logic [WIDTH-1:0] multiple;
    logic [WIDTH-1:0] new_sum;
    logic [WIDTH-2:0] majority;

    doubled_sum   = {sum, next_bit};
    doubled_carry = {carry, 1'b0};
    estimate      = doubled_sum[WIDTH:WIDTH-3] + doubled_carry[WIDTH:WIDTH-3];
    plus          = ~estimate[3];
    minus         = estimate[3] & (estimate != 4'b1111);
    multiple      = ({WIDTH{plus}} & ~{2'd0, divisor}) | ({WIDTH{minus}} & {2'd0, divisor});
    new_sum       = doubled_sum[WIDTH-1:0] ^ doubled_carry[WIDTH-1:0] ^ multiple;
    majority      = (doubled_sum[WIDTH-2:0] & doubled_carry[WIDTH-2:0])
                  | (doubled_sum[WIDTH-2:0] & multiple[WIDTH-2:0])
                  | (doubled_carry[WIDTH-2:0] & multiple[WIDTH-2:0]);
    return {new_sum, majority, plus, plus, minus};
  endfunction

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int DONE      = STEPS * stage;
    localparam int AHEAD_IN  = (19 - DONE > 0) ? 19 - DONE : 0;
    localparam int AHEAD_OUT = (19 - DONE - STEPS > 0) ? 19 - DONE - STEPS : 0;
    localparam int DIGITS    = DONE + STEPS;

    logic [WIDTH-1:0]  in_sum_vector;
    logic [WIDTH-1:0]  in_carry_vector;
    logic [25:0]       in_divisor;
    logic [7:0]        in_exponent;
    logic              in_sign;
    logic              in_zero;
    logic [DIGITS-1:0] in_plus;
    logic [DIGITS-1:0] in_minus;
    logic [STEPS-1:0]  next_bits;

    logic [WIDTH-1:0]  sum_vector;
    logic [WIDTH-1:0]  carry_vector;
    logic [25:0]       divisor;
    logic [7:0]        exponent;
    logic              sign;
    logic              zero;
    logic [DIGITS-1:0] plus_digits;
    logic [DIGITS-1:0] minus_digits;

    // Stage inputs
    if (stage == 0) begin : g_first
      assign in_sum_vector   = {3'd0, start_remainder};
      assign in_carry_vector = '0;
      assign in_divisor      = start_divisor;
      assign in_exponent     = start_base - {2'd0, start_zeros};
      assign in_sign         = start_sign;
      assign in_zero         = start_zero;
      assign next_bits       = start_ahead[18 -: STEPS];
    end else begin : g_next
      assign in_sum_vector   = g_stage[stage-1].sum_vector;
      assign in_carry_vector = g_stage[stage-1].carry_vector;
      assign in_divisor      = g_stage[stage-1].divisor;
      assign in_exponent     = g_stage[stage-1].exponent;
      assign in_sign         = g_stage[stage-1].sign;
      assign in_zero         = g_stage[stage-1].zero;
      if (AHEAD_IN >= STEPS) begin : g_bits
        assign next_bits = g_stage[stage-1].g_ahead.ahead[AHEAD_IN-1 -: STEPS];
      end else if (AHEAD_IN > 0) begin : g_last_bits
        assign next_bits = {g_stage[stage-1].g_ahead.ahead, {(STEPS-AHEAD_IN){1'b0}}};
      end else begin : g_zero_bits
        assign next_bits = '0;
      end
    end

    if (stage == 0) begin : g_no_digits
      assign in_plus  = '0;
      assign in_minus = '0;
    end else begin : g_digits
      assign in_plus  = {g_stage[stage-1].plus_digits, {STEPS{1'b0}}};
      assign in_minus = {g_stage[stage-1].minus_digits, {STEPS{1'b0}}};
    end

    // Steps
    logic [WIDTH-1:0] step_sum;
    logic [WIDTH-1:0] step_carry;
    logic [STEPS-1:0] step_plus;
    logic [STEPS-1:0] step_minus;

    always_comb begin
      step_sum      = in_sum_vector;
      step_carry    = in_carry_vector;
      for (int step = 0; step < STEPS; step++) begin
        {step_sum, step_carry, step_plus[STEPS-1-step], step_minus[STEPS-1-step]} =
          digit_step(step_sum, step_carry, next_bits[STEPS-1-step], in_divisor);
      end
    end

    always_ff @(posedge clk) begin
      sum_vector   <= step_sum;
      carry_vector <= step_carry;
      divisor      <= in_divisor;
      exponent     <= in_exponent;
      sign         <= in_sign;
      zero         <= in_zero;
      plus_digits  <= in_plus | {{DONE{1'b0}}, step_plus};
      minus_digits <= in_minus | {{DONE{1'b0}}, step_minus};
    end

    // Dividend bits still to come
    if (AHEAD_OUT > 0) begin : g_ahead
      logic [AHEAD_OUT-1:0] ahead;

      if (stage == 0) begin : g_from_start
        always_ff @(posedge clk) begin
          ahead <= start_ahead[AHEAD_OUT-1:0];
        end
      end else begin : g_from_stage
        always_ff @(posedge clk) begin
          ahead <= g_stage[stage-1].g_ahead.ahead[AHEAD_OUT-1:0];
        end
      end
    end
  end

  // ==========================================================================
  // Quotient
  // ==========================================================================

  // A negative final remainder takes one from the quotient and the divisor
  // back into the remainder, so the sticky bit tests the remainder against
  // minus the divisor in that case.
  localparam int LAST = STAGES - 1;

  logic [WIDTH-1:0] final_remainder;
  logic [QUOTIENT-1:0] quotient_low;
  logic [QUOTIENT-1:0] quotient_high;
  logic             remainder_negative;

  always_comb begin
    final_remainder    = g_stage[LAST].sum_vector + g_stage[LAST].carry_vector;
    remainder_negative = final_remainder[WIDTH-1];
    quotient_low       = g_stage[LAST].plus_digits + ~g_stage[LAST].minus_digits;
    quotient_high      = g_stage[LAST].plus_digits - g_stage[LAST].minus_digits;
  end

  logic [QUOTIENT-1:0] quotient;
  logic                quotient_sticky;
  logic [7:0]  quotient_exponent;
  logic        quotient_sign;
  logic        quotient_zero;

  always_ff @(posedge clk) begin
    quotient          <= remainder_negative ? quotient_low : quotient_high;
    quotient_sticky   <= remainder_negative
                       ? final_remainder != {WIDTH{1'b0}} - {2'd0, g_stage[LAST].divisor}
                       : final_remainder != {WIDTH{1'b0}};
    quotient_exponent <= g_stage[LAST].exponent;
    quotient_sign     <= g_stage[LAST].sign;
    quotient_zero     <= g_stage[LAST].zero;
  end

  // ==========================================================================
  // Rounding
  // ==========================================================================

  // A quotient below 2^26 has its leading one at bit 25 and one bit less of
  // exponent. A carry out of the fraction leaves it zero and raises the
  // exponent. Every result is a normal number for l of at least 512.
  logic        high;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;

  always_comb begin
    high     = quotient[QUOTIENT-1];
    fraction = high ? quotient[QUOTIENT-2 -: 23] : quotient[QUOTIENT-3 -: 23];
    guard    = high ? quotient[QUOTIENT-25] : quotient[QUOTIENT-26];
    sticky   = quotient_sticky | (high ? |quotient[QUOTIENT-26:0] : |quotient[QUOTIENT-27:0]);
  end

  logic        round_sign;
  logic        round_zero;
  logic [7:0]  round_exponent;
  logic [22:0] round_fraction;
  logic        round_up;

  always_ff @(posedge clk) begin
    round_sign     <= quotient_sign;
    round_zero     <= quotient_zero;
    round_exponent <= quotient_exponent - {7'd0, ~high};
    round_fraction <= fraction;
    round_up       <= guard & (sticky | fraction[0]);
  end

  logic [23:0] rounded;
  logic [7:0]  result_exponent;
  logic [31:0] result;

  always_comb begin
    rounded         = {1'b0, round_fraction} + {23'd0, round_up};
    result_exponent = round_exponent + {7'd0, rounded[23]};
    if (round_zero) begin
      result = 32'd0;
    end else begin
      result = {round_sign, result_exponent, rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    out_result <= result;
  end

endmodule
