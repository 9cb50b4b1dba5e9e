// ===========================================================================
// attn_out_buf.sv : output SRAM halves, statistics and output stream
// ===========================================================================

module attn_out_buf (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           rst_n_pin,

  output logic           drain_ready,
  output logic           group_written,
  output logic           out_pending,

  output logic           out_valid,
  output logic [255:0]   out_data,
  output logic           out_last,
  input  logic           out_ready,

  input  logic           word_valid,
  input  logic [6:0]     word_address,
  input  logic [63:0]    word_data,
  input  logic           word_last,
  input  logic [63:0]    group_max,
  input  logic [103:0]   group_sum,
  input  logic [3:0]     group_nan
);

  // ==========================================================================
  // Halves
  // ==========================================================================

  logic       write_half;
  logic       read_half;
  logic [1:0] half_full;
  logic       group_done;
  logic       stats_taken;

  logic       next_write_half;
  logic       next_read_half;
  logic [1:0] next_half_full;

  assign group_done  = word_valid & word_last;
  assign stats_taken = out_valid & out_ready & out_last;

  always_comb begin
    next_write_half = write_half;
    next_read_half  = read_half;
    next_half_full  = half_full;
    if (stats_taken) begin
      next_half_full[read_half] = 1'b0;
      next_read_half            = ~read_half;
    end
    if (group_done) begin
      next_half_full[write_half] = 1'b1;
      next_write_half            = ~write_half;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_half    <= 1'b0;
      read_half     <= 1'b0;
      half_full     <= 2'd0;
      drain_ready   <= 1'b0;
      out_pending   <= 1'b0;
      group_written <= 1'b0;
    end else begin
      write_half    <= next_write_half;
      read_half     <= next_read_half;
      half_full     <= next_half_full;
      drain_ready   <= ~next_half_full[next_write_half];
      out_pending   <= |next_half_full;
      group_written <= group_done;
    end
  end

  // Statistics
  logic [63:0]  half_max [2];
  logic [103:0] half_sum [2];
  logic [3:0]   half_nan [2];

  always_ff @(posedge clk) begin
    if (group_done) begin
      half_max[write_half] <= group_max;
      half_sum[write_half] <= group_sum;
      half_nan[write_half] <= group_nan;
    end
  end

  // ==========================================================================
  // Stream reads
  // ==========================================================================

  // A beat is read as four words, lane by lane, once the previous beat has
  // been taken and no read is in flight. Beat 32 is the statistics beat,
  // which needs no read. A drain write takes the SRAM and delays the read.
  logic [5:0] beat;
  logic [1:0] lane;
  logic       read_pending;
  logic       read_returned;
  logic       fetch_idle;
  logic       beat_start;
  logic       read_issue;
  logic       stats_load;

  assign fetch_idle = ~out_valid & ~read_pending & ~read_returned & half_full[read_half];
  assign beat_start = fetch_idle & ~beat[5] & (lane == 2'd0);
  assign read_issue = ~word_valid & (beat_start | (lane != 2'd0));
  assign stats_load = fetch_idle & beat[5];

  always_ff @(posedge clk) begin
    if (rst || stats_taken) begin
      beat <= 6'd0;
      lane <= 2'd0;
    end else if (read_issue) begin
      lane <= lane + 2'd1;
      if (lane == 2'd3) begin
        beat <= beat + 6'd1;
      end
    end
  end

  // ==========================================================================
  // SRAM
  // ==========================================================================

  logic [7:0]  sram_address;
  logic [63:0] sram_read_data;

  assign sram_address = word_valid ? {write_half, word_address} : {read_half, beat[4:0], lane};

  attn_sram u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n_pin  (rst_n_pin),
    .keep_write (1'b0),
    .enable     (word_valid | read_issue),
    .write      (word_valid),
    .address    (sram_address),
    .write_data (word_data),
    .read_data  (sram_read_data)
  );

  // ==========================================================================
  // Output beat
  // ==========================================================================

  // Read data is registered straight from the macro, with no logic in front,
  // because its clock-to-output time is known only at the typical corner.
  logic [1:0]  pending_lane;
  logic [1:0]  returned_lane;
  logic [63:0] returned_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending  <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_pending  <= read_issue;
      read_returned <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    pending_lane  <= lane;
    returned_lane <= pending_lane;
    returned_word <= sram_read_data;
  end

  // Statistics lane of row r: m sign-extended, l, and the NaN flag in bit 63
  logic [255:0] stats_beat;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      stats_beat[64*row +: 64] = {half_nan[read_half][row], 5'd0, half_sum[read_half][26*row +: 26],
                                  {16{half_max[read_half][16*row + 15]}}, half_max[read_half][16*row +: 16]};
    end
  end

  always_ff @(posedge clk) begin
    if (stats_load) begin
      out_data <= stats_beat;
    end else if (read_returned) begin
      for (int word = 0; word < 4; word++) begin
        if (returned_lane == 2'(word)) begin
          out_data[64*word +: 64] <= returned_word;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (stats_load) begin
      out_valid <= 1'b1;
      out_last  <= 1'b1;
    end else if (read_returned && returned_lane == 2'd3) begin
      out_valid <= 1'b1;
      out_last  <= 1'b0;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
