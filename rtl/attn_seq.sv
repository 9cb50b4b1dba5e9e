// ===========================================================================
// attn_seq.sv : group sequencer, stream credits and broadcast launch
// ===========================================================================

module attn_seq (
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_n_pin,
  input  logic          port_enable,
  input  logic          hold,

  // Core sequencer
  input  logic          seq_start,
  input  logic [2:0]    seq_slot,
  input  logic [14:0]   seq_keys,
  output logic          seq_ready,
  output logic          seq_done,

  // Key and value streams
  input  logic          key_valid,
  input  logic [5:0]    key_scale,
  output logic          key_ready,
  output logic          key_accept,
  input  logic          value_valid,
  input  logic [5:0]    value_scale,
  output logic          value_ready,
  output logic          value_accept,
  input  logic          key_nan_seen,
  input  logic [63:0]   value_nan_seen,

  // Fill
  output logic          fill_start,
  output logic [2:0]    fill_slot,
  input  logic          fill_valid,
  input  logic [4:0]    fill_word,
  input  logic [63:0]   fill_data,
  input  logic          fill_done,
  input  logic [5:0]    fill_scale,
  input  logic [3:0]    fill_nan,

  // Edge units
  output logic          group_start,
  output logic [5:0]    group_query_scale,
  output logic [5:0]    group_key_scale,
  output logic          score_valid_north,
  output logic          score_valid_south,
  input  logic [3:0]    result_valid,
  input  logic [31:0]   result_p,
  input  logic [23:0]   result_d,

  // p FIFO
  output logic          fifo_write,
  output logic [55:0]   fifo_wr_data,
  output logic          fifo_read,
  input  logic [55:0]   fifo_rd_data,
  input  logic [4:0]    fifo_count,

  // Broadcast launch, channel 2r + side
  output logic [135:0]  bcast_launch,

  // Drain and normalizer
  output logic          drain_valid,
  output logic [4:0]    drain_dist,
  output logic [3:0]    row_nan,
  output logic [63:0]   col_nan,
  output logic [5:0]    group_value_scale,
  input  logic          drain_ready,
  input  logic          group_written,

  // Status
  output logic          busy,
  output logic          stall,
  output logic [31:0]   groups,
  output logic [31:0]   cycles,
  output logic [3:0]    last_nan
);

  // ==========================================================================
  // Broadcast ops
  // ==========================================================================

  localparam logic [2:0] OP_NOP    = 3'd0;
  localparam logic [2:0] OP_LOAD   = 3'd1;
  localparam logic [2:0] OP_ACC    = 3'd2;
  localparam logic [2:0] OP_DLOAD  = 3'd3;
  localparam logic [2:0] OP_DSHIFT = 3'd4;

  localparam int FIFO_DEPTH = 24;

  // Cycles from the fill's last word to the first key, so that every query
  // register has its byte before the first key reaches the outer tiles
  localparam int FILL_SETTLE = 4;

  // Cycles from the last value row to the first drain op. The last ACC op
  // leaves the spine two cycles after the value is accepted; the margin keeps
  // the drain clear of the accumulate pipeline in the outer south PEs.
  localparam int ACC_SETTLE = 8;

  // ==========================================================================
  // Group state
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    SETTLE,
    STREAM,
    FLUSH,
    DRAIN,
    WRITE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [15:0] keys_left;
  logic [15:0] values_left;
  logic [3:0]  wait_count;
  logic [4:0]  drain_count;
  logic [1:0]  drain_phase;
  logic        first_key;
  logic        first_value;
  logic        start_accept;
  logic        key_nan_group;
  logic [3:0]  query_nan_group;

  assign start_accept = seq_start & seq_ready;
  assign key_accept   = key_valid & key_ready;
  assign value_accept = value_valid & value_ready;
  assign fill_start   = start_accept;
  assign fill_slot    = seq_slot;
  assign busy         = state != IDLE;

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_accept) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (fill_done) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (wait_count >= FILL_SETTLE[3:0]) begin
          state_next = STREAM;
        end
      end
      STREAM: begin
        if (values_left == 16'd0) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (wait_count >= ACC_SETTLE[3:0] && drain_ready) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_count == 5'd31 && drain_phase == 2'd3) begin
          state_next = WRITE;
        end
      end
      WRITE: begin
        if (group_written) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Wait counter for SETTLE and FLUSH
  always_ff @(posedge clk) begin
    if (rst || state_next != state) begin
      wait_count <= '0;
    end else if (wait_count != 4'hf) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  // Group parameters and flags
  always_ff @(posedge clk) begin
    if (rst) begin
      keys_left       <= '0;
      values_left     <= '0;
      first_key       <= 1'b0;
      first_value     <= 1'b0;
      key_nan_group   <= 1'b0;
      query_nan_group <= '0;
      col_nan         <= '0;
    end else begin
      if (start_accept) begin
        keys_left       <= {1'b0, seq_keys} + 16'd1;
        values_left     <= {1'b0, seq_keys} + 16'd1;
        first_key       <= 1'b1;
        first_value     <= 1'b1;
        key_nan_group   <= 1'b0;
        query_nan_group <= '0;
        col_nan         <= '0;
      end else begin
        if (key_accept) begin
          keys_left <= keys_left - 16'd1;
          first_key <= 1'b0;
        end
        if (value_accept) begin
          values_left <= values_left - 16'd1;
          first_value <= 1'b0;
        end
        if (key_nan_seen) begin
          key_nan_group <= 1'b1;
        end
        if (fill_done) begin
          query_nan_group <= fill_nan;
        end
        col_nan <= col_nan | value_nan_seen;
      end
    end
  end

  assign row_nan = query_nan_group | {4{key_nan_group}};

  // Scales of the group
  always_ff @(posedge clk) begin
    if (fill_done) begin
      group_query_scale <= fill_scale;
    end
    if (key_accept && first_key) begin
      group_key_scale <= key_scale;
    end
    if (value_accept && first_value) begin
      group_value_scale <= value_scale;
    end
  end

  // Edge units restart when the fill completes
  assign group_start = fill_done;

  // ==========================================================================
  // Stream credits
  // ==========================================================================

  // Each accepted key holds a credit until its value row pops the FIFO entry,
  // so the FIFO can always take every key in flight.
  logic [4:0]  credits_used;
  logic [4:0]  credits_next;
  logic [4:0]  fifo_count_next;
  logic [15:0] keys_left_next;
  logic [15:0] values_left_next;
  logic        ports_open;

  assign credits_next     = credits_used + {4'd0, key_accept} - {4'd0, value_accept};
  assign fifo_count_next  = fifo_count + {4'd0, fifo_write} - {4'd0, fifo_read};
  assign keys_left_next   = keys_left - {15'd0, key_accept};
  assign values_left_next = values_left - {15'd0, value_accept};
  assign ports_open       = rst_n_pin & port_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_used <= '0;
    end else if (start_accept) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_next;
    end
  end

  // Ready outputs, straight from flip-flops
  always_ff @(posedge clk) begin
    key_ready   <= ports_open & (state_next == STREAM) & (keys_left_next != 16'd0) & (credits_next < 5'(FIFO_DEPTH)) & !start_accept;
    value_ready <= ports_open & (state_next == STREAM) & (values_left_next != 16'd0) & (fifo_count_next != 5'd0) & !start_accept;
    seq_ready   <= ports_open & (state_next == IDLE) & !hold & !start_accept;
  end

  // ==========================================================================
  // Score valids and FIFO write
  // ==========================================================================

  // A key accepted in cycle t reaches the spine from the north tiles in t+8
  // and from the south tiles in t+9.
  logic [8:0] key_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_pipe <= '0;
    end else begin
      key_pipe <= {key_pipe[7:0], key_accept};
    end
  end

  assign score_valid_north = key_pipe[7];
  assign score_valid_south = key_pipe[8];

  // North results wait one cycle for the south rows
  logic [27:0] north_result;

  always_ff @(posedge clk) begin
    north_result <= {result_p[15:8], result_d[11:6], result_p[7:0], result_d[5:0]};
  end

  assign fifo_write   = result_valid[2];
  assign fifo_wr_data = {result_p[31:24], result_d[23:18], result_p[23:16], result_d[17:12], north_result};
  assign fifo_read    = value_accept;

  // ==========================================================================
  // Broadcast launch
  // ==========================================================================

  // North rows (channels 0 to 3) launch directly. South rows (channels 4 to 7)
  // pass a staging register, because their values reach the south tiles one
  // cycle later through the north tiles. Drain ops launch on every channel at
  // once, since the accumulators are then idle.
  logic [67:0] south_stage;
  logic [67:0] north_next;
  logic [67:0] south_next;
  logic        drain_issue;
  logic [2:0]  drain_op;
  logic [1:0]  load_hops;

  assign drain_issue = (state == DRAIN) && (drain_phase == 2'd0);
  assign drain_op    = (drain_count == 5'd0) ? OP_DLOAD : OP_DSHIFT;
  assign load_hops   = 2'd3 - fill_word[4:3];

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      north_next[17*channel +: 17] = {OP_NOP, 14'd0};
      south_next[17*channel +: 17] = {OP_NOP, 14'd0};
      if (value_accept) begin
        north_next[17*channel +: 17] = {OP_ACC, fifo_rd_data[14*(channel/2) + 6 +: 8], fifo_rd_data[14*(channel/2) +: 6]};
        south_next[17*channel +: 17] = {OP_ACC, fifo_rd_data[14*(channel/2 + 2) + 6 +: 8], fifo_rd_data[14*(channel/2 + 2) +: 6]};
      end else if (fill_valid) begin
        north_next[17*channel +: 17] = {OP_LOAD, fill_data[8*channel +: 8], 4'd0, load_hops};
        south_next[17*channel +: 17] = {OP_LOAD, fill_data[8*(channel + 4) +: 8], 4'd0, load_hops};
      end else if (drain_issue) begin
        north_next[17*channel +: 17] = {drain_op, 14'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_launch <= '0;
      south_stage  <= '0;
    end else begin
      bcast_launch[67:0] <= north_next;
      south_stage        <= south_next;
      if (drain_issue) begin
        bcast_launch[135:68] <= {4{drain_op, 14'd0}};
      end else begin
        bcast_launch[135:68] <= south_stage;
      end
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  // One op every four cycles. The op is presented one cycle after it issues,
  // the innermost tiles show its result three cycles later and hold it until
  // the next op's result, four cycles in all.
  logic [3:0] drain_pipe;
  logic [4:0] dist_pipe [4];

  always_ff @(posedge clk) begin
    if (rst || state != DRAIN) begin
      drain_count <= '0;
      drain_phase <= '0;
    end else begin
      drain_phase <= drain_phase + 2'd1;
      if (drain_phase == 2'd3) begin
        drain_count <= drain_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_pipe <= '0;
    end else begin
      drain_pipe <= {drain_pipe[2:0], drain_issue};
    end
  end

  always_ff @(posedge clk) begin
    dist_pipe[0] <= drain_count;
    dist_pipe[1] <= dist_pipe[0];
    dist_pipe[2] <= dist_pipe[1];
    dist_pipe[3] <= dist_pipe[2];
  end

  assign drain_valid = drain_pipe[3];
  assign drain_dist  = dist_pipe[3];

  // ==========================================================================
  // Done and status
  // ==========================================================================

  always_ff @(posedge clk) begin
    seq_done <= ports_open & (state == WRITE) & group_written;
  end

  logic [31:0] group_cycles;

  // STATUS.STALL, from release 1.4: a stream port was ready and not offered
  // in some cycle of the group. key_ready and value_ready are low while
  // seq_ready is high, so the clear never meets a set in one cycle.
  always_ff @(posedge clk) begin
    if (rst || start_accept) begin
      stall <= 1'b0;
    end else if ((key_ready && !key_valid) || (value_ready && !value_valid)) begin
      stall <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      groups       <= '0;
      cycles       <= '0;
      group_cycles <= '0;
      last_nan     <= '0;
    end else begin
      if (start_accept) begin
        group_cycles <= 32'd2;
      end else if (busy) begin
        group_cycles <= group_cycles + 32'd1;
      end
      if (state == WRITE && group_written) begin
        groups   <= groups + 32'd1;
        cycles   <= group_cycles;
        last_nan <= row_nan;
      end
    end
  end

endmodule
