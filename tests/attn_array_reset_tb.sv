// ============================================================================
// attn_array_reset_tb.sv : HOLD and query beats across a core reset
// ============================================================================

module attn_array_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;

  logic          key_valid = 1'b0;
  logic [511:0]  key_data = '0;
  logic [5:0]    key_scale = '0;
  logic          key_ready;

  logic          value_valid = 1'b0;
  logic [511:0]  value_data = '0;
  logic [5:0]    value_scale = '0;
  logic          value_ready;

  logic          query_valid = 1'b0;
  logic [2:0]    query_slot = '0;
  logic [255:0]  query_data = '0;
  logic [5:0]    query_scale = '0;
  logic          query_ready;

  logic          out_valid;
  logic [255:0]  out_data;
  logic          out_last;
  logic          out_ready = 1'b0;

  logic          seq_start = 1'b0;
  logic [2:0]    seq_slot = '0;
  logic [14:0]   seq_keys = '0;
  logic          seq_ready;
  logic          seq_done;

  logic          ring_clk = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic [6:0]    ring_id = 7'h2A;
  logic          ring_in_valid = 1'b0;
  logic          ring_in_write = 1'b0;
  logic          ring_in_resp = 1'b0;
  logic [6:0]    ring_in_id = '0;
  logic [3:0]    ring_in_addr = '0;
  logic [31:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic          ring_out_write;
  logic          ring_out_resp;
  logic [6:0]    ring_out_id;
  logic [3:0]    ring_out_addr;
  logic [31:0]   ring_out_data;

  logic          scan_en = 1'b0;
  logic [36:0]   scan_in = '0;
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Settings and clocks
  // ==========================================================================

  localparam int          RESET_CYCLES      = 64;
  localparam int          RING_RESET_CYCLES = 8;
  localparam int          BOTH_RING_CYCLES  = 30;
  localparam int          HOLD_RESET_CYCLES = 500;
  localparam int          READY_QUIET       = 8;
  localparam int          HELD_CYCLES       = 400;
  localparam int          START_LEAD        = 20;
  localparam int          BEATS             = 33;
  localparam int          SLOT_BEATS        = 8;
  localparam int          KEYS              = 8;
  localparam logic [3:0]  ADDR_CONTROL      = 4'd0;
  // A key scale of -2 keeps the scores within a few log2 units, so that
  // every query word moves p of several keys
  localparam logic [5:0]  KEY_SCALE         = 6'h3E;
  localparam realtime     HOLD_STEADY_NS    = 1100.0;
  // A write of CONTROL reaches seq_ready well within this
  localparam realtime     CONTROL_NS        = 240.0;
  localparam realtime     RELEASE_MARGIN_NS = 200.0;
  localparam int          SWEEP_START       = 125;
  localparam int          SWEEP_PHASES      = 8;

  typedef logic [SLOT_BEATS*256-1:0] image_t;
  typedef logic [256:0]              beat_t;

  real         period_ns = 1.0;
  int          seed = 1;
  string       test_name = "hold_reset";

  // Every process draws from its own generator, so each one that draws is
  // seeded from the plusarg
  function automatic void seed_process(int stream);
    int value = 1;
    void'($value$plusargs("seed=%d", value));
    void'($urandom(value * 8 + stream));
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    seed_process(0);
    ring_id = 7'($urandom_range(126, 1));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    seed_process(1);
    #(0.05 + 0.1 * real'($urandom_range(45, 1)));
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Operands
  // ==========================================================================

  // Nonzero E4M3 codes from 0.5 to 1.875 in magnitude
  function automatic logic [7:0] operand();
    return {1'($urandom), 4'($urandom_range(7, 6)), 3'($urandom)};
  endfunction

  // Nonzero codes from 2^-6 to 15, never NaN
  function automatic logic [7:0] value_element();
    return {1'($urandom), 4'($urandom_range(10, 1)), 3'($urandom)};
  endfunction

  function automatic image_t random_image();
    image_t image;
    for (int lane = 0; lane < SLOT_BEATS * 32; lane++)
      image[8*lane +: 8] = operand();
    return image;
  endfunction

  // Every element differs in value from the same element of the other image
  function automatic image_t other_image(image_t first);
    image_t image;
    for (int lane = 0; lane < SLOT_BEATS * 32; lane++) begin
      image[8*lane +: 8] = operand();
      if (image[8*lane +: 8] == first[8*lane +: 8])
        image[8*lane + 7] = ~image[8*lane + 7];
    end
    return image;
  endfunction

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  longint  cycle = 0;
  int      low_count = 0;
  int      high_count = 0;
  bit      judging = 1'b0;
  longint  reset_low_cycle = -1;
  realtime reset_low_time = 0.0;
  realtime reset_high_time = 0.0;
  longint  query_cycle = -1;
  int      start_count = 0;
  realtime start_time = 0.0;
  int      done_pulses = 0;
  beat_t   received [$];

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      high_count++;
      low_count = 0;
      if (high_count == 1)
        reset_high_time = $realtime;
    end else begin
      low_count++;
      high_count = 0;
      if (low_count == 1) begin
        reset_low_cycle = cycle;
        reset_low_time  = $realtime;
      end
    end

    if (judging && $isunknown({key_ready, value_ready, query_ready, seq_ready, seq_done, out_valid}))
      fail($sformatf("unknown control output: key_ready %b value_ready %b query_ready %b seq_ready %b seq_done %b out_valid %b",
                     key_ready, value_ready, query_ready, seq_ready, seq_done, out_valid));

    // Low from the second cycle of rst_n low through the eighth sampled high
    if (judging && (low_count >= 2 || (high_count >= 1 && high_count <= READY_QUIET)))
      if ({key_ready, value_ready, query_ready, seq_ready, out_valid, seq_done} !== 6'b0)
        fail($sformatf("%0s: key_ready %b value_ready %b query_ready %b seq_ready %b out_valid %b seq_done %b",
                       rst_n ? $sformatf("cycle %0d sampled high after rst_n", high_count) : $sformatf("cycle %0d of rst_n low", low_count),
                       key_ready, value_ready, query_ready, seq_ready, out_valid, seq_done));

    if (query_valid && query_ready === 1'b1)
      query_cycle = cycle;
    if (judging && seq_start && seq_ready === 1'b1) begin
      start_count++;
      start_time = $realtime;
    end
    if (judging && seq_done === 1'b1)
      done_pulses++;
    if (judging && out_valid === 1'b1 && out_ready)
      received.push_back({out_last, out_data});
  end

  initial begin
    seed_process(2);
    forever begin
      @(negedge clk);
      out_ready = ($urandom_range(99) < 80);
    end
  end

  longint ring_cycle = 0;
  longint ring_release_cycle = 0;
  logic   ring_reset_sampled = 1'b0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n && !ring_reset_sampled)
      ring_release_cycle = ring_cycle;
    ring_reset_sampled = ring_rst_n;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  realtime fall_time = 0.0;

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    fall_time = $realtime;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  bit      control_value = 1'b0;
  realtime control_time = 0.0;
  realtime answer_time = 0.0;
  event    write_answered;

  // The slice answers at the ring_clk edge after the message is driven
  task automatic ring_write(logic [3:0] addr, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_resp  = 1'b0;
    ring_in_id    = ring_id;
    ring_in_addr  = addr;
    ring_in_data  = data;
    @(posedge ring_clk);
    answer_time = $realtime;
    -> write_answered;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (ring_out_valid !== 1'b1 || ring_out_resp !== 1'b1 || ring_out_write !== 1'b1 || ring_out_addr !== addr || ring_out_id !== ring_id)
      fail($sformatf("write of address %0d not answered: valid %b resp %b write %b addr %0d id %0d",
                     addr, ring_out_valid, ring_out_resp, ring_out_write, ring_out_addr, ring_out_id));
    if (addr == ADDR_CONTROL) begin
      control_value = data[0];
      control_time  = answer_time;
    end
  endtask

  task automatic send_beat(logic [2:0] slot, logic [255:0] data, logic [5:0] scale);
    @(negedge clk);
    query_valid = 1'b1;
    query_slot  = slot;
    query_data  = data;
    query_scale = scale;
    do
      @(posedge clk);
    while (query_ready !== 1'b1);
    @(negedge clk);
    query_valid = 1'b0;
  endtask

  task automatic load_slot(logic [2:0] slot, image_t image, logic [5:0] scale);
    for (int beat = 0; beat < SLOT_BEATS; beat++)
      send_beat(slot, image[256*beat +: 256], scale);
  endtask

  // ==========================================================================
  // Groups
  // ==========================================================================

  logic [511:0] key_rows [KEYS];
  logic [511:0] value_rows [KEYS];
  logic [5:0]   group_value_scale;

  task automatic new_rows();
    for (int row = 0; row < KEYS; row++)
      for (int lane = 0; lane < 64; lane++) begin
        key_rows[row][8*lane +: 8]   = operand();
        value_rows[row][8*lane +: 8] = value_element();
      end
    group_value_scale = 6'($urandom_range(1, 0));
  endtask

  task automatic send_keys();
    int sent = 0;
    while (sent < KEYS) begin
      @(negedge clk);
      key_valid = ($urandom_range(99) < 75);
      key_data  = key_rows[sent];
      key_scale = KEY_SCALE;
      @(posedge clk);
      if (key_valid && key_ready === 1'b1)
        sent++;
    end
    @(negedge clk);
    key_valid = 1'b0;
  endtask

  task automatic send_values();
    int sent = 0;
    while (sent < KEYS) begin
      @(negedge clk);
      value_valid = ($urandom_range(99) < 75);
      value_data  = value_rows[sent];
      value_scale = group_value_scale;
      @(posedge clk);
      if (value_valid && value_ready === 1'b1)
        sent++;
    end
    @(negedge clk);
    value_valid = 1'b0;
  endtask

  // Rows and done of a start that the monitor has seen accepted
  task automatic stream_group(int done_before);
    @(negedge clk);
    seq_start = 1'b0;
    fork
      send_keys();
      send_values();
    join
    wait (done_pulses > done_before);
  endtask

  // Takes the group's 33 beats and holds out_last to the last of them
  task automatic take_beats(output beat_t beats [BEATS], input string where);
    while (received.size() < BEATS)
      @(posedge clk);
    for (int beat = 0; beat < BEATS; beat++) begin
      beats[beat] = received.pop_front();
      if (beats[beat][256] !== (beat == BEATS - 1))
        fail($sformatf("out_last %b on beat %0d of %s", beats[beat][256], beat, where));
    end
  endtask

  task automatic run_group(logic [2:0] slot, output beat_t beats [BEATS], input string where);
    int starts_before = start_count;
    int done_before = done_pulses;
    @(negedge clk);
    seq_start = 1'b1;
    seq_slot  = slot;
    seq_keys  = 15'(KEYS - 1);
    wait (start_count > starts_before);
    stream_group(done_before);
    take_beats(beats, where);
  endtask

  task automatic reset_both();
    fork
      core_reset(RESET_CYCLES);
      ring_reset();
    join
    repeat (READY_QUIET) @(posedge clk);
    judging = 1'b1;
    control_value = 1'b0;
    control_time  = $realtime;
  endtask

  // ==========================================================================
  // HOLD written during or just before rst_n
  // ==========================================================================

  int hold_during [2] = '{0, 0};
  int hold_before [2] = '{0, 0};
  int ninth_checked = 0;
  int held_released = 0;
  int groups_completed = 0;

  // rst_n low for the given cycles, with the start offered from shortly
  // before the release until it is accepted
  task automatic reset_with_start(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    fall_time = $realtime;
    repeat (cycles - START_LEAD) @(negedge clk);
    seq_start = 1'b1;
    seq_slot  = 3'd0;
    seq_keys  = 15'(KEYS - 1);
    repeat (START_LEAD) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // A write inside rst_n comes offset ns after the pin falls. A write just
  // before the fall lands phase ring_clk cycles into a sweep that starts
  // from a reset of both domains. The transfer of CONTROL to clk repeats
  // within eight ring_clk cycles, so the eight phases meet each of its
  // states.
  task automatic hold_case(bit hold, bit before_fall, realtime offset, int phase);
    string   where;
    realtime answer;
    realtime clear_answer;
    realtime deadline;
    longint  sweep_cycle;
    int      starts_before;
    int      done_before;
    beat_t   beats [BEATS];

    // The other value, held for over 1 us, and the slot idle
    if (before_fall) begin
      reset_both();
      repeat (2) @(posedge ring_clk);
      if (!hold)
        ring_write(ADDR_CONTROL, 32'd1);
      sweep_cycle = ring_release_cycle + longint'(SWEEP_START) + longint'(phase);
      while (ring_cycle < sweep_cycle)
        @(negedge ring_clk);
    end else begin
      if (control_value == hold)
        ring_write(ADDR_CONTROL, 32'(!hold));
      if ($realtime < control_time + HOLD_STEADY_NS)
        #(control_time + HOLD_STEADY_NS - $realtime);
    end
    if ($realtime < control_time + HOLD_STEADY_NS)
      fail($sformatf("HOLD = %0d held only %.1f ns before the case", !hold, $realtime - control_time));
    new_rows();
    starts_before = start_count;
    done_before   = done_pulses;

    if (before_fall) begin
      fork
        ring_write(ADDR_CONTROL, 32'(hold));
        begin
          @(write_answered);
          #3.5;
          reset_with_start(HOLD_RESET_CYCLES);
        end
      join
    end else begin
      fork
        reset_with_start(HOLD_RESET_CYCLES);
        begin
          wait (rst_n === 1'b0);
          #(offset - 10.0);
          ring_write(ADDR_CONTROL, 32'(hold));
        end
      join
    end
    answer = control_time;
    if (before_fall)
      where = $sformatf("HOLD = %0d answered %.1f ns before rst_n fell (phase %0d)", hold, fall_time - answer, phase);
    else
      where = $sformatf("HOLD = %0d answered %.1f ns after rst_n was first sampled low", hold, answer - reset_low_time);

    // Cycles 1 to 8 after the release are judged by the monitor
    repeat (READY_QUIET) @(posedge clk);
    @(posedge clk);
    if (seq_ready !== !hold)
      fail($sformatf("%s: seq_ready %b in the ninth cycle sampled high, expected %b", where, seq_ready, !hold));
    ninth_checked++;

    if (before_fall) begin
      if (fall_time - answer >= 3.0 && fall_time - answer <= 5.0)
        hold_before[hold]++;
      else
        fail($sformatf("%s: not within 3 to 5 ns before the fall", where));
    end else begin
      if (answer > reset_low_time && answer <= reset_high_time - RELEASE_MARGIN_NS)
        hold_during[hold]++;
      else
        fail($sformatf("%s: not inside rst_n at least %.0f ns before the release", where, RELEASE_MARGIN_NS));
    end

    if (hold) begin
      // No start while HOLD is set, then a clear lets it in
      repeat (HELD_CYCLES) @(negedge clk);
      if (start_count != starts_before) begin
        fail($sformatf("%s: start accepted %.1f ns after the release with HOLD set", where, start_time - reset_high_time));
        stream_group(done_before);
        take_beats(beats, where);
        ring_write(ADDR_CONTROL, 32'd0);
        return;
      end
      ring_write(ADDR_CONTROL, 32'd0);
      clear_answer = control_time;
      deadline = clear_answer + CONTROL_NS;
      while (start_count == starts_before && $realtime < deadline)
        @(negedge clk);
      if (start_count == starts_before) begin
        fail($sformatf("%s: start not accepted within %.0f ns of the write that cleared HOLD", where, CONTROL_NS));
        wait (start_count != starts_before);
      end else if (start_time <= clear_answer) begin
        fail($sformatf("%s: start accepted %.1f ns before the write that cleared HOLD", where, clear_answer - start_time));
      end
      held_released++;
      $display("HOLD case %s: start held for %0d cycles, accepted %.1f ns after the clear", where, HELD_CYCLES,
               start_time - clear_answer);
    end else begin
      deadline = reset_high_time + CONTROL_NS;
      while (start_count == starts_before && $realtime < deadline)
        @(negedge clk);
      if (start_count == starts_before) begin
        fail($sformatf("%s: start not accepted within %.0f ns of the release", where, CONTROL_NS));
        wait (start_count != starts_before);
      end
      $display("HOLD case %s: start accepted %.1f ns after the release", where, start_time - reset_high_time);
    end

    stream_group(done_before);
    take_beats(beats, where);
    groups_completed++;
  endtask

  // HOLD = 1 in effect, then both resets fall together and ring_rst_n stays
  // low well past the release of rst_n. HOLD clears in the clk domain while
  // both are low, so seq_ready rises in the ninth cycle sampled high with no
  // control transfer since, and the start is accepted under ring_rst_n.
  int both_checked = 0;

  task automatic hold_both_case();
    int    starts_before;
    int    done_before;
    beat_t beats [BEATS];

    if (control_value != 1'b1)
      ring_write(ADDR_CONTROL, 32'd1);
    #(HOLD_STEADY_NS);
    new_rows();
    starts_before = start_count;
    done_before   = done_pulses;
    fork
      begin
        wait (rst_n === 1'b0);
        ring_rst_n = 1'b0;
        repeat (BOTH_RING_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join_none
    reset_with_start(RESET_CYCLES);
    repeat (READY_QUIET) @(posedge clk);
    @(posedge clk);
    if (ring_rst_n !== 1'b0)
      fail("both resets: ring_rst_n rose before the ninth cycle after rst_n");
    if (seq_ready !== 1'b1)
      fail($sformatf("both resets with HOLD set: seq_ready %b in the ninth cycle sampled high, expected 1", seq_ready));
    while (start_count == starts_before && ring_rst_n === 1'b0)
      @(negedge clk);
    if (start_count == starts_before) begin
      fail("both resets with HOLD set: no start accepted while ring_rst_n was low");
      wait (start_count != starts_before);
    end
    wait (ring_rst_n === 1'b1);
    control_value = 1'b0;
    control_time  = $realtime;
    stream_group(done_before);
    take_beats(beats, "both resets");
    both_checked++;
    $display("HOLD case both resets: start accepted %.1f ns after the release of rst_n", start_time - reset_high_time);
  endtask

  task automatic test_hold_reset();
    int cases = 0;
    reset_both();
    load_slot(3'd0, random_image(), 6'd0);

    hold_case(1'b1, 1'b0, 80.0, 0);
    hold_case(1'b0, 1'b0, 80.0, 0);
    hold_case(1'b1, 1'b0, real'($urandom_range(290, 100)), 0);
    hold_case(1'b0, 1'b0, real'($urandom_range(290, 100)), 0);
    cases += 4;
    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
      hold_case(1'b1, 1'b1, 0.0, phase);
      hold_case(1'b0, 1'b1, 0.0, phase);
      cases += 2;
    end
    hold_both_case();

    $display("SUMMARY test hold_reset seed %0d: writes during rst_n %0d of HOLD = 1 and %0d of HOLD = 0, just before it %0d and %0d, %0d ninth cycles judged, %0d held starts released, %0d groups completed, %0d errors",
             seed, hold_during[1], hold_during[0], hold_before[1], hold_before[0], ninth_checked, held_released,
             groups_completed, errors);
    if (hold_during[1] < 2 || hold_during[0] < 2 || hold_before[1] < SWEEP_PHASES || hold_before[0] < SWEEP_PHASES)
      fail("a write of HOLD during or just before rst_n was not reached");
    if (ninth_checked < cases || held_released < cases / 2 || groups_completed < cases || both_checked != 1)
      fail("not every case reached its checks");
  endtask

  // ==========================================================================
  // Query beat accepted just before rst_n
  // ==========================================================================

  localparam int SPACING = 5;

  int beat_offsets [6] = '{0, 0, 0, 0, 0, 0};
  int beat_spaced [6] = '{0, 0, 0, 0, 0, 0};
  int beats_compared = 0;

  // The eighth beat of a new load is accepted in cycle t and rst_n is first
  // sampled low in cycle t + k. Offered at once, it is accepted four cycles
  // after the seventh, whose last word is then written in cycle t.
  task automatic beat_case(int k, bit spaced, logic [2:0] slot, logic [2:0] reference);
    image_t first;
    image_t second;
    image_t expected;
    beat_t  got [BEATS];
    beat_t  wanted [BEATS];
    int     differ = 0;
    string  where;

    first  = random_image();
    second = other_image(first);
    where  = $sformatf("k = %0d, slot %0d, %0s", k, slot, spaced ? "spaced" : "at once");
    load_slot(slot, first, 6'($urandom_range(3, 1)));
    for (int beat = 0; beat < SLOT_BEATS - 1; beat++)
      send_beat(slot, second[256*beat +: 256], 6'($urandom_range(3, 1)));
    if (spaced)
      repeat (SPACING) @(negedge clk);

    @(negedge clk);
    query_valid = 1'b1;
    query_slot  = slot;
    query_data  = second[256*(SLOT_BEATS-1) +: 256];
    query_scale = 6'($urandom_range(3, 1));
    while (query_ready !== 1'b1)
      @(negedge clk);
    if (k == 0) begin
      rst_n = 1'b0;
      fall_time = $realtime;
    end
    @(negedge clk);
    query_valid = 1'b0;
    for (int wait_cycle = 1; wait_cycle < k; wait_cycle++)
      @(negedge clk);
    if (k > 0) begin
      rst_n = 1'b0;
      fall_time = $realtime;
    end
    repeat (k == 0 ? RESET_CYCLES - 1 : RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    if (reset_low_cycle - query_cycle == longint'(k)) begin
      beat_offsets[k]++;
      if (spaced)
        beat_spaced[k]++;
    end else
      fail($sformatf("%s: beat accepted in cycle %0d and rst_n first low in cycle %0d", where, query_cycle, reset_low_cycle));

    // A beat accepted before the first cycle of rst_n low is kept whole,
    // one accepted in that cycle is discarded
    expected = second;
    if (k == 0)
      expected[256*(SLOT_BEATS-1) +: 256] = first[256*(SLOT_BEATS-1) +: 256];
    repeat (READY_QUIET) @(posedge clk);
    load_slot(reference, expected, 6'd0);

    new_rows();
    run_group(slot, got, where);
    run_group(reference, wanted, $sformatf("the reference of %s", where));
    for (int beat = 0; beat < BEATS; beat++)
      if (got[beat] !== wanted[beat]) begin
        differ++;
        if (differ <= 3)
          fail($sformatf("%s: beat %0d is %h, slot %0d loaded after the reset gives %h", where, beat,
                         got[beat][255:0], reference, wanted[beat][255:0]));
      end
    beats_compared += BEATS;
    if (differ > 0)
      fail($sformatf("%s: %0d of %0d output beats differ from those of slot %0d", where, differ, BEATS, reference));
    else
      $display("BEAT case %s: %0d output beats equal to those of slot %0d", where, BEATS, reference);
  endtask

  task automatic test_beat_reset();
    int          order [$] = '{0, 1, 2, 3, 4, 5, 10, 11, 12, 13, 14};
    logic [2:0]  slot;
    logic [2:0]  reference;
    reset_both();
    order.shuffle();
    foreach (order[i]) begin
      slot      = 3'($urandom_range(7, 0));
      reference = slot + 3'($urandom_range(7, 1));
      beat_case(order[i] % 10, order[i] >= 10, slot, reference);
    end

    $display("SUMMARY test beat_reset seed %0d: cases k = 0 to 5 met %0d %0d %0d %0d %0d %0d times (%0d %0d %0d %0d %0d %0d spaced), %0d beats compared, %0d errors",
             seed, beat_offsets[0], beat_offsets[1], beat_offsets[2], beat_offsets[3], beat_offsets[4], beat_offsets[5],
             beat_spaced[0], beat_spaced[1], beat_spaced[2], beat_spaced[3], beat_spaced[4], beat_spaced[5], beats_compared, errors);
    foreach (beat_offsets[k])
      if (beat_offsets[k] == 0 || (k < 5 && (beat_spaced[k] == 0 || beat_spaced[k] == beat_offsets[k])))
        fail($sformatf("no beat accepted %0d cycles before rst_n fell, both at once and spaced", k));
    if (beats_compared < order.size() * BEATS)
      fail("not every case compared its output beats");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(200_000.0);
    fail("watchdog: run did not finish in 200 us");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    seed_process(3);
    case (test_name)
      "hold_reset": test_hold_reset();
      "beat_reset": test_beat_reset();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
