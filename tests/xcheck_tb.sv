// =============================================================================
// xcheck_tb.sv : four-state run of attn_array from an unknown state
// =============================================================================

`timescale 1ps/1ps

// Every register starts unknown, and so does the data of every stream
// outside its transfers. After both resets the control outputs must be known
// in every cycle, through one group and a few ring messages. The write and
// response bits of an idle ring message are driven low, as the previous
// slice sends them, because the slice forwards idle messages unchanged.
module xcheck_tb;

  localparam int CLK_PERIOD   = 1000;
  localparam int RING_PERIOD  = 10000;
  localparam int RESET_CYCLES = 64;
  localparam int RING_RESET   = 8;
  localparam int KEYS         = 2;
  localparam int TIMEOUT      = 4000;
  localparam int CHECKS       = 11;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          key_valid = 1'b0;
  logic [511:0]  key_data = 'x;
  logic [5:0]    key_scale = 'x;
  logic          key_ready;
  logic          value_valid = 1'b0;
  logic [511:0]  value_data = 'x;
  logic [5:0]    value_scale = 'x;
  logic          value_ready;
  logic          query_valid = 1'b0;
  logic [2:0]    query_slot = 'x;
  logic [255:0]  query_data = 'x;
  logic [5:0]    query_scale = 'x;
  logic          query_ready;
  logic          out_valid;
  logic [255:0]  out_data;
  logic          out_last;
  logic          out_ready = 1'bx;
  logic          seq_start = 1'b0;
  logic [2:0]    seq_slot = 'x;
  logic [14:0]   seq_keys = 'x;
  logic          seq_ready;
  logic          seq_done;
  logic          ring_clk = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic [6:0]    ring_id = 7'h2A;
  logic          ring_in_valid = 1'b0;
  logic          ring_in_write = 1'b0;
  logic          ring_in_resp = 1'b0;
  logic [6:0]    ring_in_id = 'x;
  logic [3:0]    ring_in_addr = 'x;
  logic [31:0]   ring_in_data = 'x;
  logic          ring_out_valid;
  logic          ring_out_write;
  logic          ring_out_resp;
  logic [6:0]    ring_out_id;
  logic [3:0]    ring_out_addr;
  logic [31:0]   ring_out_data;
  logic [36:0]   scan_out;

  attn_array dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .key_valid      (key_valid),
    .key_data       (key_data),
    .key_scale      (key_scale),
    .key_ready      (key_ready),
    .value_valid    (value_valid),
    .value_data     (value_data),
    .value_scale    (value_scale),
    .value_ready    (value_ready),
    .query_valid    (query_valid),
    .query_slot     (query_slot),
    .query_data     (query_data),
    .query_scale    (query_scale),
    .query_ready    (query_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_ready      (out_ready),
    .seq_start      (seq_start),
    .seq_slot       (seq_slot),
    .seq_keys       (seq_keys),
    .seq_ready      (seq_ready),
    .seq_done       (seq_done),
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
    .scan_en        (1'b0),
    .scan_in        ('x),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PERIOD / 3);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Checked outputs
  // ---------------------------------------------------------------------------

  // Each output is sampled at the falling edge of its clock from the cycle
  // in which it must be known: the flip-flop outputs that the specification
  // holds low in reset from the second reset cycle, the rest once reset ends.
  // The answer to the STATUS read must carry every bit known, the flags of
  // the clk domain (BUSY, OUT_PENDING, HELD, STALL) included.
  string names [CHECKS] = '{"key_ready", "value_ready", "query_ready", "seq_ready", "seq_done", "out_valid",
                            "out_last", "ring_out_valid", "ring_out_write", "ring_out_resp",
                            "STATUS read data"};
  int    first_unknown [CHECKS];
  int    unknown_count [CHECKS];
  int    checked_count [CHECKS];
  int    clk_cycle;
  int    ring_cycle;
  int    rst_low_cycles;
  int    ring_low_cycles;
  logic  core_awake;
  logic  ring_awake;
  logic  ring_finished;

  task automatic sample(int index, logic unknown, int cycle);
    checked_count[index]++;
    if (unknown) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = cycle;
      end
      unknown_count[index]++;
    end
  endtask

  initial begin
    for (int i = 0; i < CHECKS; i++) begin
      first_unknown[i] = -1;
      unknown_count[i] = 0;
      checked_count[i] = 0;
    end
    clk_cycle       = 0;
    ring_cycle      = 0;
    rst_low_cycles  = 0;
    ring_low_cycles = 0;
    core_awake      = 1'b0;
    ring_awake      = 1'b0;
    ring_finished   = 1'b0;
  end

  always @(posedge clk) begin
    clk_cycle++;
    if (!rst_n) begin
      rst_low_cycles++;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low_cycles++;
    end
  end

  always @(negedge clk) begin
    if (rst_low_cycles >= 2) begin
      sample(0, $isunknown(key_ready), clk_cycle);
      sample(1, $isunknown(value_ready), clk_cycle);
      sample(2, $isunknown(query_ready), clk_cycle);
      sample(3, $isunknown(seq_ready), clk_cycle);
      sample(4, $isunknown(seq_done), clk_cycle);
      sample(5, $isunknown(out_valid), clk_cycle);
    end
    if (core_awake) begin
      sample(6, $isunknown(out_last), clk_cycle);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_low_cycles >= 2) begin
      sample(7, $isunknown(ring_out_valid), ring_cycle);
    end
    if (ring_awake) begin
      sample(8, $isunknown(ring_out_write), ring_cycle);
      sample(9, $isunknown(ring_out_resp), ring_cycle);
      if (ring_out_valid === 1'b1 && ring_out_write === 1'b0 && ring_out_resp === 1'b1 &&
          ring_out_id === ring_id && ring_out_addr === 4'd1) begin
        sample(10, $isunknown(ring_out_data), ring_cycle);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // E4M3 1.0 in every element keeps each result known and far from the
  // format's edges.
  localparam logic [7:0] ONE = 8'h38;

  int beats_taken;
  int groups_done;

  always @(posedge clk) begin
    if (core_awake && out_valid === 1'b1 && out_ready === 1'b1) begin
      beats_taken++;
    end
    if (core_awake && seq_done === 1'b1) begin
      groups_done++;
    end
  end

  task automatic clk_wait(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic load_slot(logic [2:0] slot);
    for (int beat = 0; beat < 8; beat++) begin
      query_valid = 1'b1;
      query_slot  = slot;
      query_data  = {32{ONE}};
      query_scale = 6'd0;
      do @(posedge clk); while (query_ready !== 1'b1);
      @(negedge clk);
      query_valid = 1'b0;
      query_slot  = 'x;
      query_data  = 'x;
      query_scale = 'x;
    end
  endtask

  task automatic stream_keys(int count);
    for (int row = 0; row < count; row++) begin
      key_valid = 1'b1;
      key_data  = {64{ONE}};
      key_scale = 6'd0;
      do @(posedge clk); while (key_ready !== 1'b1);
      @(negedge clk);
      key_valid = 1'b0;
      key_data  = 'x;
      key_scale = 'x;
    end
  endtask

  task automatic stream_values(int count);
    for (int row = 0; row < count; row++) begin
      value_valid = 1'b1;
      value_data  = {64{ONE}};
      value_scale = 6'd0;
      do @(posedge clk); while (value_ready !== 1'b1);
      @(negedge clk);
      value_valid = 1'b0;
      value_data  = 'x;
      value_scale = 'x;
    end
  endtask

  task automatic ring_send(logic write, logic [6:0] id, logic [3:0] address, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_resp  = 1'b0;
    ring_in_id    = id;
    ring_in_addr  = address;
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_resp  = 1'b0;
    ring_in_id    = 'x;
    ring_in_addr  = 'x;
    ring_in_data  = 'x;
  endtask

  // Ring reset for its minimum length, then a read of STATUS, a write of
  // SCRATCH and a message for another slice
  initial begin
    repeat (RING_RESET) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_awake = 1'b1;
    repeat (20) @(negedge ring_clk);
    ring_send(1'b0, ring_id, 4'd1, 'x);
    ring_send(1'b1, ring_id, 4'd4, 32'h5A5A_0001);
    ring_send(1'b0, ring_id + 7'd1, 4'd2, 32'h0000_0000);
    repeat (4) @(negedge ring_clk);
    ring_finished = 1'b1;
  end

  // Core reset for its minimum length, then one group of two keys
  initial begin
    beats_taken = 0;
    groups_done = 0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n      = 1'b1;
        out_ready  = 1'b1;
        core_awake = 1'b1;
        clk_wait(16);

        load_slot(3'd0);

        seq_start = 1'b1;
        seq_slot  = 3'd0;
        seq_keys  = 15'(KEYS - 1);
        do @(posedge clk); while (seq_ready !== 1'b1);
        @(negedge clk);
        seq_start = 1'b0;
        seq_slot  = 'x;
        seq_keys  = 'x;

        fork
          stream_keys(KEYS);
          stream_values(KEYS);
        join

        while (beats_taken < 33 || !ring_finished) begin
          @(negedge clk);
        end
        clk_wait(16);
      end
      begin
        clk_wait(TIMEOUT);
        $display("the group did not finish within %0d cycles: %0d beats taken", TIMEOUT, beats_taken);
      end
    join_any
    disable fork;
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Table
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    int errors;
    errors = 0;
    $display("%24s  %8s  %8s  %18s", "output", "samples", "unknown", "first unknown");
    for (int i = 0; i < CHECKS; i++) begin
      $display("%24s  %8d  %8d  %18s", names[i], checked_count[i], unknown_count[i],
               (first_unknown[i] < 0) ? "-" : $sformatf("%s cycle %0d", (i >= 7) ? "ring_clk" : "clk",
                                                        first_unknown[i]));
      if (unknown_count[i] > 0 || checked_count[i] == 0) begin
        errors++;
      end
    end
    $display("beats taken %0d, groups done %0d", beats_taken, groups_done);
    if (beats_taken != 33 || groups_done != 1) begin
      errors++;
    end
    if (errors) begin
      $error("XCHECK FAIL: %0d errors", errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endtask

endmodule
