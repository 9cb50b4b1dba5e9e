// =============================================================================
// attn_pe.sv : processing element, q.k and p.v products, accumulator
// =============================================================================

module attn_pe (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               gate_enable,
  input  logic        [7:0]  key,
  input  logic        [7:0]  value,
  input  logic        [6:0]  p,
  input  logic               accumulate,
  input  logic               drain_shift,
  input  logic        [11:0] shift_select,
  input  logic               load,
  input  logic        [7:0]  query_in,
  input  logic signed [43:0] drain_in,
  output logic        [7:0]  query,
  output logic signed [36:0] product,
  output logic signed [43:0] accumulator
);

  // ---------------------------------------------------------------------------
  // E4M3 magnitude as mantissa << exponent
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] mantissa(input logic [6:0] magnitude);
    return {magnitude[6:3] != 4'd0, magnitude[2:0]};
  endfunction

  function automatic logic [3:0] exponent(input logic [3:0] field);
    return (field == 4'd0) ? 4'd0 : field - 4'd1;
  endfunction

  // One-hot select of a four-way logical right shift by 0, step, 2 step
  // or 3 step. An all-zero select gives zero.
  function automatic logic [43:0] shift_stage(input logic [43:0] data,
                                              input logic [3:0]  select,
                                              input int          step);
    logic [43:0] result;
    result = {44{select[0]}} & data;
    result = result | ({44{select[1]}} & (data >> step));
    result = result | ({44{select[2]}} & (data >> (2 * step)));
    result = result | ({44{select[3]}} & (data >> (3 * step)));
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gated_clk;

  attn_clock_gate clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Query register and q.k product
  // ---------------------------------------------------------------------------

  logic              [7:0]  query_q;
  logic              [7:0]  qk_mantissa;
  logic              [4:0]  qk_exponent;
  logic signed       [8:0]  qk_signed;
  logic signed       [36:0] product_q;

  always_ff @(posedge gated_clk) begin
    if (load) begin
      query_q <= query_in;
    end
  end

  assign qk_mantissa = mantissa(query_q[6:0]) * mantissa(key[6:0]);
  assign qk_exponent = exponent(query_q[6:3]) + exponent(key[6:3]);
  assign qk_signed   = (query_q[7] ^ key[7]) ? -$signed({1'b0, qk_mantissa}) : $signed({1'b0, qk_mantissa});

  always_ff @(posedge clk) begin
    product_q <= 37'(qk_signed) <<< qk_exponent;
  end

  assign query   = query_q;
  assign product = product_q;

  // ---------------------------------------------------------------------------
  // p.v product and decoded shift
  // ---------------------------------------------------------------------------

  // p is at most 2.0, so the exact product fits 29 bits. Other ops clear the
  // mantissa, which makes the accumulator add zero and hold.
  logic              [3:0]  p_mantissa;
  logic              [7:0]  pv_mantissa;
  logic              [4:0]  pv_exponent;
  logic signed       [8:0]  pv_signed;
  logic signed       [28:0] pv_q;
  logic              [11:0] select_q;
  logic                     drain_shift_q;

  assign p_mantissa  = accumulate ? mantissa(p) : 4'd0;
  assign pv_mantissa = p_mantissa * mantissa(value[6:0]);
  assign pv_exponent = exponent(p[6:3]) + exponent(value[6:3]);
  assign pv_signed   = value[7] ? -$signed({1'b0, pv_mantissa}) : $signed({1'b0, pv_mantissa});

  always_ff @(posedge gated_clk) begin
    pv_q          <= 29'(pv_signed) <<< pv_exponent;
    select_q      <= shift_select;
    drain_shift_q <= drain_shift;
  end

  // ---------------------------------------------------------------------------
  // Accumulator loop
  // ---------------------------------------------------------------------------

  logic signed [43:0] accumulator_q;
  logic        [43:0] fine;
  logic        [43:0] middle;
  logic        [43:0] coarse;
  logic        [43:0] kept_fine;
  logic        [43:0] kept_middle;
  logic        [43:0] kept;
  logic               sign_fill;
  logic signed [43:0] shifted;
  logic signed [43:0] addend;

  assign fine   = shift_stage(accumulator_q, select_q[3:0], 1);
  assign middle = shift_stage(fine, select_q[7:4], 4);
  assign coarse = shift_stage(middle, select_q[11:8], 16);

  // The sign fill is decoded from the selects beside the data path, which
  // keeps the heavy fanout of the sign bit off the shifter stages.
  assign kept_fine   = shift_stage('1, select_q[3:0], 1);
  assign kept_middle = shift_stage(kept_fine, select_q[7:4], 4);
  assign kept        = shift_stage(kept_middle, select_q[11:8], 16);
  assign sign_fill   = accumulator_q[43] & (select_q[11:8] != 4'd0);
  assign shifted     = coarse | ({44{sign_fill}} & ~kept);

  // drain takes the outer neighbour through the adder, with the shift cleared
  assign addend = drain_shift_q ? drain_in : 44'(pv_q);

  always_ff @(posedge gated_clk) begin
    accumulator_q <= shifted + addend;
  end

  assign accumulator = accumulator_q;

endmodule
