// ===========================================================================
// attn_array.sv : online-softmax attention array, top level
// ===========================================================================

module attn_array (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          key_valid,
  input  logic [511:0]  key_data,
  input  logic [5:0]    key_scale,
  output logic          key_ready,

  input  logic          value_valid,
  input  logic [511:0]  value_data,
  input  logic [5:0]    value_scale,
  output logic          value_ready,

  input  logic          query_valid,
  input  logic [2:0]    query_slot,
  input  logic [255:0]  query_data,
  input  logic [5:0]    query_scale,
  output logic          query_ready,

  output logic          out_valid,
  output logic [255:0]  out_data,
  output logic          out_last,
  input  logic          out_ready,

  input  logic          seq_start,
  input  logic [2:0]    seq_slot,
  input  logic [14:0]   seq_keys,
  output logic          seq_ready,
  output logic          seq_done,

  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [6:0]    ring_id,
  input  logic          ring_in_valid,
  input  logic          ring_in_write,
  input  logic          ring_in_resp,
  input  logic [6:0]    ring_in_id,
  input  logic [3:0]    ring_in_addr,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_write,
  output logic          ring_out_resp,
  output logic [6:0]    ring_out_id,
  output logic [3:0]    ring_out_addr,
  output logic [31:0]   ring_out_data,

  input  logic          scan_en,
  input  logic [36:0]   scan_in,
  output logic [36:0]   scan_out
);

  // ==========================================================================
  // Reset and port enable
  // ==========================================================================

  // rst_n is registered at the pin; the spine takes it one cycle later and
  // the tiles register it once more inside. The ports stay closed for the
  // first eight cycles with rst_n high, which covers that pipeline.
  logic       reset_pin;
  logic       rst;
  logic [2:0] wake_count;
  logic       port_enable;
  logic       ports_open;

  always_ff @(posedge clk) begin
    reset_pin <= rst_n;
    rst       <= ~reset_pin;
  end

  always_ff @(posedge clk) begin
    if (!reset_pin) begin
      wake_count  <= '0;
      port_enable <= 1'b0;
    end else begin
      if (wake_count != 3'd7) begin
        wake_count <= wake_count + 3'd1;
      end
      port_enable <= wake_count >= 3'd5;
    end
  end

  assign ports_open = rst_n & port_enable;

  // ==========================================================================
  // North entry
  // ==========================================================================

  logic         key_accept;
  logic         value_accept;
  logic [511:0] key_column;
  logic [7:0]   key_column_valid;
  logic [511:0] value_column;
  logic [7:0]   value_column_valid;
  logic         key_nan_seen;
  logic [63:0]  value_nan_seen;

  attn_entry u_entry (
    .clk                (clk),
    .key_data           (key_data),
    .key_accept         (key_accept),
    .value_data         (value_data),
    .value_accept       (value_accept),
    .key_column         (key_column),
    .key_column_valid   (key_column_valid),
    .value_column       (value_column),
    .value_column_valid (value_column_valid),
    .key_nan_seen       (key_nan_seen),
    .value_nan_seen     (value_nan_seen)
  );

  // ==========================================================================
  // Query buffer
  // ==========================================================================

  logic        fill_start;
  logic [2:0]  fill_slot;
  logic        fill_valid;
  logic [4:0]  fill_word;
  logic [63:0] fill_data;
  logic        fill_done;
  logic [5:0]  fill_scale;
  logic [3:0]  fill_nan;

  attn_query_buf u_query_buf (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .rst_n_pin   (rst_n),
    .port_enable (ports_open),
    .query_valid (query_valid),
    .query_slot  (query_slot),
    .query_data  (query_data),
    .query_scale (query_scale),
    .query_ready (query_ready),
    .fill_start  (fill_start),
    .fill_slot   (fill_slot),
    .fill_valid  (fill_valid),
    .fill_word   (fill_word),
    .fill_data   (fill_data),
    .fill_done   (fill_done),
    .fill_scale  (fill_scale),
    .fill_nan    (fill_nan)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Tile t stands at side t / 8 (0 west, 1 east), tile row (t / 4) % 2
  // (0 north with query rows 0 and 1, 1 south with rows 2 and 3) and rank
  // t % 4 + 1 from the spine.
  logic [63:0]  tile_key_out        [16];
  logic         tile_key_out_valid  [16];
  logic [63:0]  tile_value_out      [16];
  logic         tile_value_out_valid[16];
  logic [87:0]  tile_score_out      [16];
  logic [1:0]   tile_score_valid    [16];
  logic [33:0]  tile_bcast_out      [16];
  logic [135:0] bcast_launch;

  for (genvar t = 0; t < 16; t++) begin : g_tile
    localparam int SIDE   = t / 8;
    localparam int ROW    = (t / 4) % 2;
    localparam int RANK   = t % 4 + 1;
    localparam int COLUMN = (SIDE == 0) ? 4 - RANK : 3 + RANK;

    logic [63:0] key_in;
    logic        key_in_valid;
    logic [63:0] value_in;
    logic        value_in_valid;
    logic [87:0] score_in;
    logic [33:0] bcast_in;

    if (ROW == 0) begin : g_north
      assign key_in         = key_column[64*COLUMN +: 64];
      assign key_in_valid   = key_column_valid[COLUMN];
      assign value_in       = value_column[64*COLUMN +: 64];
      assign value_in_valid = value_column_valid[COLUMN];
    end else begin : g_south
      assign key_in         = tile_key_out[t-4];
      assign key_in_valid   = tile_key_out_valid[t-4];
      assign value_in       = tile_value_out[t-4];
      assign value_in_valid = tile_value_out_valid[t-4];
    end

    // Zeros enter the score chain at the outer end
    if (RANK == 4) begin : g_outer
      assign score_in = '0;
    end else begin : g_inner
      assign score_in = tile_score_out[t+1];
    end

    // Local row l of tile row ROW is query row 2 ROW + l, channel 2 r + SIDE
    if (RANK == 1) begin : g_first
      assign bcast_in = {bcast_launch[17*(4*ROW + 2 + SIDE) +: 17], bcast_launch[17*(4*ROW + SIDE) +: 17]};
    end else begin : g_rest
      assign bcast_in = tile_bcast_out[t-1];
    end

    attn_tile u_tile (
      .clk             (clk),
      .rst_n           (reset_pin),
      .scan_en         (scan_en),
      .scan_in         (scan_in[2*t +: 2]),
      .scan_out        (scan_out[2*t +: 2]),
      .key_in          (key_in),
      .key_in_valid    (key_in_valid),
      .key_out         (tile_key_out[t]),
      .key_out_valid   (tile_key_out_valid[t]),
      .value_in        (value_in),
      .value_in_valid  (value_in_valid),
      .value_out       (tile_value_out[t]),
      .value_out_valid (tile_value_out_valid[t]),
      .score_in        (score_in),
      .score_out       (tile_score_out[t]),
      .score_out_valid (tile_score_valid[t]),
      .bcast_in        (bcast_in),
      .bcast_out       (tile_bcast_out[t])
    );
  end

  // Spine chains are stitched after placement
  assign scan_out[36:32] = '0;

  // Innermost tiles: west t = 0 (north) and 4 (south), east t = 8 and 12
  logic [351:0] drain_acc;
  logic [43:0]  score_west [4];
  logic [43:0]  score_east [4];

  for (genvar row = 0; row < 4; row++) begin : g_row_score
    assign score_west[row] = tile_score_out[4*(row/2)][44*(row%2) +: 44];
    assign score_east[row] = tile_score_out[8 + 4*(row/2)][44*(row%2) +: 44];
    assign drain_acc[88*row +: 44]      = score_west[row];
    assign drain_acc[88*row + 44 +: 44] = score_east[row];
  end

  // ==========================================================================
  // Edge units and p FIFO
  // ==========================================================================

  logic        group_start;
  logic [5:0]  group_query_scale;
  logic [5:0]  group_key_scale;
  logic        score_valid_north;
  logic        score_valid_south;
  logic [3:0]  result_valid;
  logic [31:0] result_p;
  logic [23:0] result_d;
  logic [63:0] stat_max;
  logic [103:0] stat_sum;

  for (genvar row = 0; row < 4; row++) begin : g_edge
    attn_edge u_edge (
      .clk          (clk),
      .rst          (rst),
      .group_start  (group_start),
      .query_scale  (group_query_scale),
      .key_scale    (group_key_scale),
      .score_valid  ((row < 2) ? score_valid_north : score_valid_south),
      .score_west   (score_west[row]),
      .score_east   (score_east[row]),
      .result_valid (result_valid[row]),
      .p            (result_p[8*row +: 8]),
      .d            (result_d[6*row +: 6]),
      .max_out      (stat_max[16*row +: 16]),
      .sum_out      (stat_sum[26*row +: 26])
    );
  end

  logic        fifo_write;
  logic [55:0] fifo_wr_data;
  logic        fifo_read;
  logic [55:0] fifo_rd_data;
  logic [4:0]  fifo_count;
  logic        fifo_not_empty;

  attn_pfifo #(.DEPTH(24), .WIDTH(56)) u_pfifo (
    .clk       (clk),
    .rst       (rst),
    .write     (fifo_write),
    .wr_data   (fifo_wr_data),
    .read      (fifo_read),
    .rd_data   (fifo_rd_data),
    .count     (fifo_count),
    .not_empty (fifo_not_empty)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        hold;
  logic        drain_valid;
  logic [4:0]  drain_dist;
  logic [3:0]  row_nan;
  logic [63:0] col_nan;
  logic [5:0]  group_value_scale;
  logic        drain_ready;
  logic        group_written;
  logic        busy;
  logic        stall;
  logic [31:0] groups;
  logic [31:0] cycles;
  logic [3:0]  last_nan;

  attn_seq u_seq (
    .clk               (clk),
    .rst               (rst),
    .rst_n_pin         (rst_n),
    .port_enable       (port_enable),
    .hold              (hold),
    .seq_start         (seq_start),
    .seq_slot          (seq_slot),
    .seq_keys          (seq_keys),
    .seq_ready         (seq_ready),
    .seq_done          (seq_done),
    .key_valid         (key_valid),
    .key_scale         (key_scale),
    .key_ready         (key_ready),
    .key_accept        (key_accept),
    .value_valid       (value_valid),
    .value_scale       (value_scale),
    .value_ready       (value_ready),
    .value_accept      (value_accept),
    .key_nan_seen      (key_nan_seen),
    .value_nan_seen    (value_nan_seen),
    .fill_start        (fill_start),
    .fill_slot         (fill_slot),
    .fill_valid        (fill_valid),
    .fill_word         (fill_word),
    .fill_data         (fill_data),
    .fill_done         (fill_done),
    .fill_scale        (fill_scale),
    .fill_nan          (fill_nan),
    .group_start       (group_start),
    .group_query_scale (group_query_scale),
    .group_key_scale   (group_key_scale),
    .score_valid_north (score_valid_north),
    .score_valid_south (score_valid_south),
    .result_valid      (result_valid),
    .result_p          (result_p),
    .result_d          (result_d),
    .fifo_write        (fifo_write),
    .fifo_wr_data      (fifo_wr_data),
    .fifo_read         (fifo_read),
    .fifo_rd_data      (fifo_rd_data),
    .fifo_count        (fifo_count),
    .bcast_launch      (bcast_launch),
    .drain_valid       (drain_valid),
    .drain_dist        (drain_dist),
    .row_nan           (row_nan),
    .col_nan           (col_nan),
    .group_value_scale (group_value_scale),
    .drain_ready       (drain_ready),
    .group_written     (group_written),
    .busy              (busy),
    .stall             (stall),
    .groups            (groups),
    .cycles            (cycles),
    .last_nan          (last_nan)
  );

  // ==========================================================================
  // Normalizer and output buffer
  // ==========================================================================

  // The stream is closed over reset like the ready outputs; out_ready is
  // masked with it so that a hidden beat is never counted as taken.
  logic stream_open;
  logic buffer_out_valid;
  logic out_pending;

  always_ff @(posedge clk) begin
    stream_open <= ports_open;
  end

  assign out_valid = buffer_out_valid & stream_open;

  logic         word_valid;
  logic [6:0]   word_address;
  logic [63:0]  word_data;
  logic         word_last;
  logic [63:0]  group_max;
  logic [103:0] group_sum;
  logic [3:0]   group_nan;

  attn_norm u_norm (
    .clk          (clk),
    .rst          (rst),
    .drain_valid  (drain_valid),
    .drain_dist   (drain_dist),
    .drain_acc    (drain_acc),
    .stat_max     (stat_max),
    .stat_sum     (stat_sum),
    .row_nan      (row_nan),
    .col_nan      (col_nan),
    .value_scale  (group_value_scale),
    .word_valid   (word_valid),
    .word_address (word_address),
    .word_data    (word_data),
    .word_last    (word_last),
    .group_max    (group_max),
    .group_sum    (group_sum),
    .group_nan    (group_nan)
  );

  attn_out_buf u_out_buf (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rst_n_pin     (rst_n),
    .drain_ready   (drain_ready),
    .group_written (group_written),
    .out_pending   (out_pending),
    .out_valid     (buffer_out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_ready     (out_ready & stream_open),
    .word_valid    (word_valid),
    .word_address  (word_address),
    .word_data     (word_data),
    .word_last     (word_last),
    .group_max     (group_max),
    .group_sum     (group_sum),
    .group_nan     (group_nan)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic [31:0] status;
  logic        held;
  logic        hold_after_reset;

  // STATUS.HELD, from release 1.1: HOLD has reached the sequencer, no group
  // runs and seq_ready is low. seq_ready is registered with HOLD low in its
  // term, so once it is low under HOLD it stays low, and no start can be
  // accepted until HOLD clears in this domain. A start accepted in the cycle
  // in which HOLD arrives finds seq_ready still high, so that cycle and the
  // group after it read 0. HOLD counts from the cycle after the spine's
  // reset, so the first snapshot after rst_n shows the reset value of STATUS.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_after_reset <= 1'b0;
    end else begin
      hold_after_reset <= hold;
    end
  end

  assign held   = hold & hold_after_reset & ~busy & ~seq_ready;
  assign status = {24'd0, last_nan, stall, held, out_pending, busy};

  attn_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_id        (ring_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_resp   (ring_in_resp),
    .ring_in_id     (ring_in_id),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_resp  (ring_out_resp),
    .ring_out_id    (ring_out_id),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst            (rst),
    .status         (status),
    .groups         (groups),
    .cycles         (cycles),
    .hold           (hold)
  );

endmodule
