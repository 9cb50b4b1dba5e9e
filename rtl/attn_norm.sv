// ===========================================================================
// attn_norm.sv : normalizer, drain results to FP32 output words
// ===========================================================================

module attn_norm (
  input  logic           clk,
  input  logic           rst,

  input  logic           drain_valid,
  input  logic [4:0]     drain_dist,
  input  logic [351:0]   drain_acc,
  input  logic [63:0]    stat_max,
  input  logic [103:0]   stat_sum,
  input  logic [3:0]     row_nan,
  input  logic [63:0]    col_nan,
  input  logic [5:0]     value_scale,

  output logic           word_valid,
  output logic [6:0]     word_address,
  output logic [63:0]    word_data,
  output logic           word_last,
  output logic [63:0]    group_max,
  output logic [103:0]   group_sum,
  output logic [3:0]     group_nan
);

  // ==========================================================================
  // Divider feed
  // ==========================================================================

  // Each drain op is fed as four row pairs, row 0 in the strobe cycle, while
  // drain_acc is held. The west channel of the row goes to one divider and
  // the east channel to the other.
  logic       feeding;
  logic [1:0] feed_count;
  logic       feed_valid;
  logic [1:0] feed_row;

  assign feed_valid = drain_valid | feeding;
  assign feed_row   = drain_valid ? 2'd0 : feed_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      feeding    <= 1'b0;
      feed_count <= 2'd0;
    end else begin
      feeding    <= feed_valid & (feed_row != 2'd3);
      feed_count <= feed_valid ? feed_row + 2'd1 : 2'd0;
    end
  end

  logic [43:0] feed_west;
  logic [43:0] feed_east;
  logic [25:0] feed_sum;

  assign feed_west = drain_acc[88*feed_row +: 44];
  assign feed_east = drain_acc[88*feed_row + 44 +: 44];
  assign feed_sum  = stat_sum[26*feed_row +: 26];

  // ==========================================================================
  // Dividers
  // ==========================================================================

  logic        west_valid;
  logic        east_valid;
  logic [31:0] west_result;
  logic [31:0] east_result;
  logic        result_valid;

  attn_div u_div_west (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (feed_valid),
    .in_acc     (feed_west),
    .in_sum     (feed_sum),
    .in_scale   (value_scale),
    .out_valid  (west_valid),
    .out_result (west_result)
  );

  attn_div u_div_east (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (feed_valid),
    .in_acc     (feed_east),
    .in_sum     (feed_sum),
    .in_scale   (value_scale),
    .out_valid  (east_valid),
    .out_result (east_result)
  );

  assign result_valid = west_valid & east_valid;

  // ==========================================================================
  // Result order
  // ==========================================================================

  // Results leave in feed order, so a count of them gives the distance and
  // row. The first drain op of a group restarts it, by which time the last
  // group's results have long left the dividers.
  logic [6:0] result_count;
  logic [1:0] result_row;
  logic       result_odd;
  logic [3:0] result_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_count <= 7'd0;
    end else if (drain_valid && drain_dist == 5'd0) begin
      result_count <= 7'd0;
    end else if (result_valid) begin
      result_count <= result_count + 7'd1;
    end
  end

  assign result_row  = result_count[1:0];
  assign result_odd  = result_count[2];
  assign result_pair = result_count[6:3];

  // ==========================================================================
  // Pairing
  // ==========================================================================

  // Results of an even distance wait for those of the next odd distance.
  // The west word of a row pair is written as its odd result arrives and
  // the east word four cycles later, when the next odd results cannot yet
  // have arrived. The next even result of that row lands at the earliest at
  // the end of that same cycle, so even_east is still intact when read.
  logic [31:0] even_west [4];
  logic [31:0] even_east [4];

  always_ff @(posedge clk) begin
    if (result_valid && !result_odd) begin
      even_west[result_row] <= west_result;
      even_east[result_row] <= east_result;
    end
  end

  logic [3:0]  east_pending;
  logic [1:0]  east_row    [4];
  logic [3:0]  east_pair   [4];
  logic [31:0] east_result_held [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      east_pending <= 4'd0;
    end else begin
      east_pending <= {east_pending[2:0], result_valid & result_odd};
    end
  end

  always_ff @(posedge clk) begin
    east_row[0]         <= result_row;
    east_pair[0]        <= result_pair;
    east_result_held[0] <= east_result;
    for (int stage = 1; stage < 4; stage++) begin
      east_row[stage]         <= east_row[stage-1];
      east_pair[stage]        <= east_pair[stage-1];
      east_result_held[stage] <= east_result_held[stage-1];
    end
  end

  // ==========================================================================
  // Output words
  // ==========================================================================

  // Word 32 r + e / 2 holds element e in bits 31:0 and e + 1 in bits 63:32.
  // West distance t is element 31 - t, east distance t is element 32 + t.
  logic        west_write;
  logic        east_write;
  logic [1:0]  next_row;
  logic [6:0]  next_address;
  logic [31:0] next_low;
  logic [31:0] next_high;
  logic [5:0]  low_element;
  logic [5:0]  high_element;
  logic        low_nan;
  logic        high_nan;

  assign west_write = result_valid & result_odd;
  assign east_write = east_pending[3];

  always_comb begin
    if (west_write) begin
      next_row     = result_row;
      next_address = {result_row, 1'b0, ~result_pair};
      next_low     = west_result;
      next_high    = even_west[result_row];
    end else begin
      next_row     = east_row[3];
      next_address = {east_row[3], 1'b1, east_pair[3]};
      next_low     = even_east[east_row[3]];
      next_high    = east_result_held[3];
    end
    low_element  = {next_address[4:0], 1'b0};
    high_element = {next_address[4:0], 1'b1};
    low_nan      = row_nan[next_row] | col_nan[low_element];
    high_nan     = row_nan[next_row] | col_nan[high_element];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_last  <= 1'b0;
    end else begin
      word_valid <= west_write | east_write;
      word_last  <= east_write && east_row[3] == 2'd3 && east_pair[3] == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    word_address      <= next_address;
    word_data[31:0]   <= low_nan ? 32'h7FC00000 : next_low;
    word_data[63:32]  <= high_nan ? 32'h7FC00000 : next_high;
  end

  // Statistics are held by the sequencer until group_written
  assign group_max = stat_max;
  assign group_sum = stat_sum;
  assign group_nan = row_nan;

endmodule
