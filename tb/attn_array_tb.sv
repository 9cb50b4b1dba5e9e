// ============================================================================
// attn_array_tb.sv : self-checking testbench of the attention array
// ============================================================================

module attn_array_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import attn_model_pkg::*;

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
  // Run settings and clocks
  // ==========================================================================

  localparam int      RESET_CYCLES      = 64;
  localparam int      RING_RESET_CYCLES = 8;
  localparam int      READY_QUIET       = 8;
  localparam realtime RING_HALF_PERIOD  = 5.0;
  // A snapshot or a CONTROL write is taken as arrived 1.5 times the 160 ns
  // that the interface gives as its largest age.
  localparam realtime SETTLE_NS         = 240.0;

  real     period_ns = 1.176;
  int      seed = 1;
  int      detail_limit = 60;
  string   test_name = "workload";
  realtime ring_phase;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("details=%d", detail_limit));
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(seed));
    ring_phase = 0.1 * real'($urandom_range(45, 1));
    ring_id = 7'($urandom_range(126, 1));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(0.05);
    #(ring_phase);
    forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int       errors = 0;
  int       details = 0;
  longint   cycle = 0;
  event     tick;
  event     ring_tick;

  // counts for the summary
  int       groups_checked = 0;
  int       beats_checked = 0;
  int       ring_checked = 0;
  int       ring_unchecked = 0;
  int       core_resets = 0;
  int       ring_resets = 0;

  // workload figures, for 1,024-key groups
  longint   figure_group_cycles = 0;
  longint   figure_last_beat_cycles = 0;

  function automatic void fail(string text);
    errors++;
    if (details < detail_limit)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    else if (details == detail_limit)
      $display("ERROR further errors are counted but not printed");
    details++;
  endfunction

  function automatic void note(string text);
    $display("NOTE  cycle %0d: %s", cycle, text);
  endfunction

  function automatic string fp32_text(logic [31:0] bits);
    real value;
    int  exponent;
    if (bits[30:23] == 8'hFF)
      return $sformatf("%08h (NaN)", bits);
    value = 1.0 + bits[22:0] / 8388608.0;
    exponent = int'(bits[30:23]) - 127;
    for (; exponent > 0; exponent--)
      value = value * 2.0;
    for (; exponent < 0; exponent++)
      value = value / 2.0;
    if (bits[30:0] == '0)
      value = 0.0;
    return $sformatf("%08h (%s%g)", bits, bits[31] ? "-" : "", value);
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  // ==========================================================================
  // Stimulus queues and policies
  // ==========================================================================

  localparam int START_NORMAL     = 0;
  localparam int START_AFTER_BEAT = 1;
  localparam int START_WITH_BEAT  = 2;
  localparam int START_AFTER_DONE = 3;

  typedef struct packed {
    logic [2:0]   slot;
    logic [255:0] data;
    logic [5:0]   scale;
    int           after_group;
    int           tag;
  } query_beat_t;

  typedef struct packed {
    logic [2:0]   slot;
    logic [14:0]  keys;
    int           ident;
    int           number;
    int           needs_tag;
    int           mode;
    int           delay;
  } group_request_t;

  query_beat_t    query_queue [$];
  group_request_t group_queue [$];
  row_t           key_rows [$];
  logic [5:0]     key_scales [$];
  row_t           value_rows [$];
  logic [5:0]     value_scales [$];

  int  key_valid_pct   = 100;
  int  value_valid_pct = 100;
  int  query_valid_pct = 100;
  int  out_ready_pct   = 100;
  int  start_delay_max = 0;
  bit  key_pause       = 1'b0;
  bit  value_pause     = 1'b0;
  bit  out_pause       = 1'b0;
  bit  stop_groups     = 1'b0;

  int  core_reset_hold  = 0;
  int  scan_hold        = 0;
  int  reset_after_scan = 0;

  // tags and numbers that order loads against groups
  int  next_tag = 1;
  int  tag_taken = 0;
  longint tag_taken_cycle = -1;
  int  slot_tag [SLOTS];
  int  slot_last_group [SLOTS];
  int  groups_queued = 0;
  int  groups_started = 0;
  int  start_wait = 0;
  int  next_ident = 1;
  int  raised_ident = 0;
  longint start_gate = 0;

  // ==========================================================================
  // Checker state
  // ==========================================================================

  // query slots as the array should hold them
  logic [63:0] slot_words [SLOTS][SLOT_WORDS];
  bit          slot_known [SLOTS][SLOT_WORDS];
  logic [5:0]  slot_scale [SLOTS];
  int          slot_beat [SLOTS];
  longint      slot_write_cycle [SLOTS];

  // group in progress
  attn_group_model current;
  int          current_number = -1;
  int          current_keys = 0;
  int          keys_taken = 0;
  int          values_taken = 0;
  longint      start_cycle = 0;
  int          expected_of_current = 0;
  row_t        waiting_keys [$];
  logic [5:0]  waiting_key_scales [$];
  longint      waiting_key_cycles [$];

  // outputs owed, in order
  beat_t           expected_beats [$];
  attn_group_model expected_models [$];
  int              expected_numbers [$];
  longint          expected_starts [$];
  int              expected_keys [$];
  int              beat_index = 0;

  // reset and judging
  bit          judging = 1'b0;
  longint      since_low = 1000;
  longint      last_done_cycle = -10;
  longint      query_quiet_until = -1;
  realtime     core_reset_end_time = -1.0e9;
  bit          previous_out_valid = 1'b0;
  bit          previous_out_taken = 1'b0;
  logic [255:0] previous_out_data;
  logic        previous_out_last;
  longint      last_progress = 0;
  int          groups_since_reset = 0;
  logic [3:0]  last_nan_flags = '0;

  // starts that met the slot's last beat
  longint      r5_before_seen = 0;
  longint      r5_same_seen = 0;

  // ==========================================================================
  // Register ring state
  // ==========================================================================

  localparam int HISTORY_GROUPS = 0;
  localparam int HISTORY_CYCLES = 1;
  localparam int HISTORY_STATUS = 2;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        resp;
    logic [6:0]  id;
    logic [3:0]  addr;
    logic [31:0] data;
  } ring_message_t;

  ring_message_t ring_queue [$];
  ring_message_t ring_after_reset [$];
  int            ring_reset_hold = 0;
  bit            ring_background = 1'b0;
  bit            ring_control_writes = 1'b0;

  logic [31:0]   ring_control = '0;
  logic [31:0]   ring_scratch = '0;
  bit            ring_judging = 1'b0;
  longint        ring_since_low = 1000;
  realtime       ring_reset_end_time = -1.0e9;
  realtime       hold_time = -1.0e9;

  ring_message_t ring_expected;
  int            ring_expected_kind = 0;
  realtime       ring_expected_time;

  // Values that the ring reads from the clk side, with the time span of each.
  // Flat queues are used, since one simulator loses pushes to an array of
  // queues.
  int            history_which [$];
  logic [31:0]   history_value [$];
  realtime       history_from [$];
  realtime       history_until [$];

  localparam realtime NOW_ON = 1.0e15;

  function automatic int history_current(int which);
    for (int i = history_which.size() - 1; i >= 0; i--)
      if (history_which[i] == which && history_until[i] == NOW_ON)
        return i;
    return -1;
  endfunction

  function automatic void history_set(int which, logic [31:0] value);
    int last = history_current(which);
    if (last >= 0 && history_value[last] === value)
      return;
    if (last >= 0)
      history_until[last] = $realtime;
    history_which.push_back(which);
    history_value.push_back(value);
    history_from.push_back($realtime);
    history_until.push_back(NOW_ON);
    while (history_until.size() > 1 && history_until[0] < $realtime - 4.0 * SETTLE_NS) begin
      void'(history_which.pop_front());
      void'(history_value.pop_front());
      void'(history_from.pop_front());
      void'(history_until.pop_front());
    end
  endfunction

  function automatic void history_extend(realtime held_to);
    for (int i = 0; i < history_until.size(); i++)
      if (history_until[i] < held_to)
        history_until[i] = held_to;
  endfunction

  // Time from the end of the newest span that held value to at, or -1
  function automatic realtime history_age(int which, logic [31:0] value, realtime at);
    realtime age = -1.0;
    for (int i = 0; i < history_which.size(); i++)
      if (history_which[i] == which && history_value[i] === value && history_from[i] <= at)
        age = history_until[i] >= at ? 0.0 : at - history_until[i];
    return age;
  endfunction

  // A snapshot reaches the ring through a two-flop synchronizer and is read
  // from the copy after that, so a value answered less than two ring_clk
  // cycles after the clk side took it came too early. Two clk cycles are left
  // for the bench's own timing of the change.
  function automatic bit history_early(int which, logic [31:0] value, logic [31:0] mask, realtime at);
    bit seen = 1'b0;
    for (int i = 0; i < history_which.size(); i++)
      if (history_which[i] == which && (history_value[i] & mask) === (value & mask)
          && history_from[i] <= at - (4.0 * RING_HALF_PERIOD - 2.0 * period_ns))
        seen = 1'b1;
    return !seen;
  endfunction

  // STATUS fields are taken one by one. The array may change two fields a
  // cycle apart where the bench changes them at one edge (OUT_PENDING rises a
  // cycle before BUSY falls at the end of a group), and a snapshot of that
  // cycle holds a pair that the bench never held.
  function automatic bit status_early(logic [31:0] value, realtime at);
    return history_early(HISTORY_STATUS, value, 32'h0000_0001, at) || history_early(HISTORY_STATUS, value, 32'h0000_0002, at)
        || history_early(HISTORY_STATUS, value, 32'h0000_0008, at) || history_early(HISTORY_STATUS, value, 32'h0000_00F0, at)
        || history_early(HISTORY_STATUS, value, 32'hFFFF_FF00, at);
  endfunction

  function automatic bit history_has_any(int which);
    return history_current(which) >= 0;
  endfunction

  function automatic bit history_has(int which, logic [31:0] value, realtime at);
    realtime age = history_age(which, value, at);
    return age >= 0.0 && age <= SETTLE_NS;
  endfunction

  // STATUS is judged only where it has stood still for the settling time
  function automatic bit history_settled(int which, realtime at, output logic [31:0] value);
    int last = history_current(which);
    value = history_value[last];
    return history_from[last] <= at - SETTLE_NS
        && core_reset_end_time <= at - SETTLE_NS && ring_reset_end_time <= at - SETTLE_NS;
  endfunction

  // ==========================================================================
  // STATUS.HELD
  // ==========================================================================

  localparam realtime RING_PERIOD = 2.0 * RING_HALF_PERIOD;
  localparam int      LATENCY_WRITE = 0;
  localparam int      LATENCY_DONE  = 1;
  localparam int      LATENCY_RESET = 2;

  realtime control_write_time    = -1.0e9;
  realtime done_time             = -1.0e9;
  realtime start_time            = -1.0e9;
  realtime core_reset_start_time = -1.0e9;
  bit      held_due_at_reset     = 1'b0;

  // reads of STATUS and what the bench knew when each was answered
  bit      status_polling = 1'b0;
  int      poll_noise_pct = 0;
  bit      read_hold;
  bit      read_running;
  bit      read_late_group;
  bit      read_must_one;
  bit      read_keep_one;
  realtime read_due;

  // a start after a HELD = 1 read is an error until HOLD is cleared
  bit      held_seen = 1'b0;
  realtime held_seen_time = -1.0e9;
  realtime held_one_time = -1.0e9;
  realtime held_zero_time = -1.0e9;
  bit      held_zero_wanted = 1'b0;
  int      held_ones = 0;
  int      held_reads = 0;

  // latency of the first HELD = 1 after each kind of event
  realtime held_wait [3] = '{-1.0, -1.0, -1.0};
  realtime held_latency [3] = '{0.0, 0.0, 0.0};
  realtime held_latency_bound [3] = '{0.0, 0.0, 0.0};
  realtime held_earliest = 1.0e9;

  // seq_ready edges as the monitor samples them
  bit      ready_was_high = 1'b0;
  longint  ready_rise_cycle = -1;
  longint  ready_fall_cycle = -1;

  // HOLD = 1 reaching the sequencer, as the fall of seq_ready shows it
  realtime hold_arrival_time = -1.0e9;
  realtime transfer_grid_time = -1.0e9;
  realtime held_after_arrival = 1.0e9;

  function automatic realtime held_bound(int ring_cycles, int clk_cycles);
    return ring_cycles * RING_PERIOD + clk_cycles * period_ns;
  endfunction

  // A HELD = 1 needs a control transfer after the write and two snapshot
  // copies after its acknowledge. With two-stage synchronizers on every
  // crossing that takes more than 9 ring_clk plus 6 clk cycles, so an
  // earlier 1 must come from a stale copy.
  function automatic realtime held_earliest_bound();
    return held_bound(9, 6);
  endfunction

  // The ring sees the acknowledge of the transfer that brought HOLD on the
  // second ring_clk edge after it and acts on the third. HELD copies from
  // the second snapshot after that, and a snapshot handshake takes six
  // ring_clk cycles, so the first HELD = 1 is answered more than 10 ring_clk
  // cycles after the arrival. One clk cycle is left for the arrival estimate.
  function automatic realtime held_arrival_floor();
    return 10.0 * RING_PERIOD - period_ns;
  endfunction

  function automatic realtime later(realtime a, realtime b);
    return a > b ? a : b;
  endfunction

  // Time from which HELD must read 1, while HOLD stays set and no group runs
  function automatic realtime held_due();
    realtime due;
    if (!ring_control[0])
      return NOW_ON;
    due = control_write_time + held_bound(22, 22);
    if (done_time > control_write_time)
      due = later(due, done_time + held_bound(10, 7));
    if (core_reset_end_time > control_write_time) begin
      if (core_reset_start_time >= control_write_time + held_bound(22, 22))
        due = later(due, core_reset_end_time + held_bound(10, 10));
      else
        due = later(due, core_reset_end_time + held_bound(22, 22));
    end
    return due;
  endfunction

  // Context of a STATUS read, taken at the ring_clk edge that answers it
  function automatic void held_read_context();
    realtime due = held_due();
    read_hold       = ring_control[0];
    read_running    = current != null;
    read_late_group = current != null && start_time > control_write_time;
    read_due        = due;
    read_must_one   = judging && ring_control[0] && !read_running && since_low >= 1 && $realtime >= due;
    read_keep_one   = judging && ring_control[0] && since_low == 0 && held_due_at_reset
                      && control_write_time < core_reset_start_time;
  endfunction

  function automatic void held_record(int kind, realtime latency, realtime bound);
    if (latency - bound > held_latency[kind] - held_latency_bound[kind] || held_latency_bound[kind] == 0.0) begin
      held_latency[kind] = latency;
      held_latency_bound[kind] = bound;
    end
  endfunction

  function automatic void held_judge(logic [31:0] data, realtime at);
    held_reads++;
    if (data[2] !== 1'b1) begin
      if (data[2] !== 1'b0)
        fail($sformatf("ring: STATUS.HELD unknown (%08h)", data));
      if (read_must_one)
        fail($sformatf("ring: STATUS.HELD reads 0 with HOLD set and no group running, %0.1f ns after it was due (%0.1f ns after the last CONTROL write)",
                       at - read_due, at - control_write_time));
      if (read_keep_one)
        fail("ring: STATUS.HELD fell to 0 during rst_n, although it was due before the reset");
      if (at > core_reset_end_time)
        held_zero_wanted = 1'b0;
      held_zero_time = at;
      return;
    end

    held_ones++;
    if (!read_hold)
      fail("ring: STATUS.HELD reads 1 with CONTROL.HOLD clear");
    if (data[0] !== 1'b0)
      fail($sformatf("ring: STATUS.HELD and BUSY both read 1 (%08h)", data));
    if (read_late_group)
      fail($sformatf("ring: STATUS.HELD reads 1 while group %0d runs, which was accepted after the HOLD write", current_number));
    else if (read_running)
      fail("ring: STATUS.HELD reads 1 while a group runs");
    if (start_time > at)
      fail($sformatf("ring: a start was accepted %0.1f ns after a STATUS read that returned HELD = 1", start_time - at));
    if (at - control_write_time <= held_earliest_bound())
      fail($sformatf("ring: STATUS.HELD reads 1 %0.1f ns after a CONTROL write, sooner than a transfer and two snapshots allow",
                     at - control_write_time));
    if (held_zero_wanted && at >= core_reset_end_time + held_bound(10, 10)) begin
      fail("ring: STATUS.HELD did not read 0 after rst_n, so the first snapshot after the reset, loaded before HOLD was back, read as held");
      held_zero_wanted = 1'b0;
    end
    if (hold_arrival_time > control_write_time && hold_arrival_time < at) begin
      if (at - hold_arrival_time < held_arrival_floor())
        fail($sformatf("ring: STATUS.HELD reads 1 %0.1f ns after HOLD reached the sequencer, sooner than two snapshots after its acknowledge allow",
                       at - hold_arrival_time));
      if (at - hold_arrival_time < held_after_arrival)
        held_after_arrival = at - hold_arrival_time;
    end
    if (at - control_write_time < held_earliest)
      held_earliest = at - control_write_time;

    // A 1 read before the first snapshot after rst_n is the old copy, so
    // the reset's latency waits for the 0 that follows the reset.
    if (held_wait[LATENCY_RESET] >= 0.0 && held_zero_time < held_wait[LATENCY_RESET]) begin
      held_seen = 1'b1;
      held_seen_time = at;
      return;
    end

    // latency of the first 1 after each event, where the reads were continuous
    if (status_polling) begin
      if (held_wait[LATENCY_WRITE] >= 0.0 && held_wait[LATENCY_DONE] < 0.0 && held_wait[LATENCY_RESET] < 0.0)
        held_record(LATENCY_WRITE, at - held_wait[LATENCY_WRITE], held_bound(22, 22));
      if (held_wait[LATENCY_DONE] >= 0.0)
        held_record(LATENCY_DONE, at - held_wait[LATENCY_DONE],
                    later(held_bound(10, 7), control_write_time + held_bound(22, 22) - held_wait[LATENCY_DONE]));
      if (held_wait[LATENCY_RESET] >= 0.0)
        held_record(LATENCY_RESET, at - held_wait[LATENCY_RESET], read_due - held_wait[LATENCY_RESET]);
    end
    foreach (held_wait[k])
      held_wait[k] = -1.0;
    held_seen = 1'b1;
    held_seen_time = at;
    held_one_time = at;
  endfunction

  // ==========================================================================
  // STATUS.STALL
  // ==========================================================================

  // The flag as the model gives it, unknown before the first reset and after
  // a scan shift
  localparam int STALL_UNKNOWN = 2;

  int      stall_flag = STALL_UNKNOWN;
  bit      rst_n_last = 1'b1;
  bit      rst_n_before_last = 1'b1;

  // Flag values that a snapshot can take, with the span of each. No snapshot
  // is loaded while the sequencer is in reset, so the last value before it
  // stays open until the reset ends.
  int      stall_value [$];
  realtime stall_from [$];
  realtime stall_until [$];

  // earliest load time of the snapshot that the last read returned
  realtime stall_floor = -1.0e9;

  // the last read, for the cases that expect a value
  realtime stall_read_at = -1.0e9;
  logic    stall_read_value = 1'b0;
  bit      read_first_after_ring_reset;

  // counts for the summary and the cases
  int      stall_reads = 0;
  int      stall_ones = 0;
  int      stall_expects = 0;
  int      stall_first_reads = 0;
  int      stall_reset_sets = 0;
  int      stall_start_checks = 0;
  int      stall_starts_with_done = 0;
  int      stall_starts_after_done = 0;

  // stall cycles of the group in progress and of the last one done
  int      group_key_stalls = 0;
  int      group_early_key_stalls = 0;
  int      group_value_stalls = 0;
  int      finished_key_stalls = 0;
  int      finished_early_key_stalls = 0;
  int      finished_value_stalls = 0;

  function automatic void stall_record(int value);
    int last = stall_value.size() - 1;
    if (last >= 0 && stall_value[last] == value)
      return;
    if (last >= 0)
      stall_until[last] = $realtime;
    stall_value.push_back(value);
    stall_from.push_back($realtime);
    stall_until.push_back(NOW_ON);
    while (stall_until.size() > 1 && stall_until[0] < $realtime - 4.0 * SETTLE_NS) begin
      void'(stall_value.pop_front());
      void'(stall_from.pop_front());
      void'(stall_until.pop_front());
    end
  endfunction

  // Next flag from the port signals sampled now. An unknown flag becomes
  // known where both of its values lead to the same next value.
  function automatic int stall_model_next(bit reset, bit start_accepted);
    bit from_zero;
    bit from_one;
    if (scan_en || (!reset && $isunknown({key_ready, value_ready, seq_ready})))
      return STALL_UNKNOWN;
    from_zero = stall_next(1'b0, reset, start_accepted, key_ready === 1'b1, key_valid, value_ready === 1'b1, value_valid);
    from_one  = stall_next(1'b1, reset, start_accepted, key_ready === 1'b1, key_valid, value_ready === 1'b1, value_valid);
    if (stall_flag == STALL_UNKNOWN)
      return from_zero == from_one ? int'(from_zero) : STALL_UNKNOWN;
    return stall_flag == 1 ? int'(from_one) : int'(from_zero);
  endfunction

  // Earliest time from low to high at which a snapshot could take the value
  // read, or -1
  function automatic realtime stall_earliest(logic value, realtime low, realtime high);
    for (int i = 0; i < stall_value.size(); i++)
      if ((stall_value[i] == STALL_UNKNOWN || (!$isunknown(value) && stall_value[i] == int'(value)))
          && stall_from[i] <= high && stall_until[i] > low)
        return later(stall_from[i], low);
    return -1.0;
  endfunction

  function automatic string stall_span_text(realtime low, realtime high);
    string text = "";
    for (int i = 0; i < stall_value.size(); i++)
      if (stall_from[i] <= high && stall_until[i] > low)
        text = {text, $sformatf(" %s from %0.1f ns", stall_value[i] == STALL_UNKNOWN ? "x" : $sformatf("%0d", stall_value[i]),
                                stall_from[i])};
    return text;
  endfunction

  // STALL comes from the snapshot of the rest of STATUS, so it has the same
  // window: loaded at most SETTLE_NS and at least two ring_clk cycles before
  // the answer. It is also never older than the snapshot of an earlier read.
  // After ring_rst_n the cleared copy reads 0 until the next snapshot.
  function automatic void stall_judge(logic value, realtime at, bit first_after_reset);
    realtime high = at - (4.0 * RING_HALF_PERIOD - 2.0 * period_ns);
    realtime earliest = stall_earliest(value, later(at - SETTLE_NS, stall_floor), high);
    stall_reads++;
    stall_read_at = at;
    stall_read_value = value;
    if (value === 1'b1)
      stall_ones++;
    if (first_after_reset) begin
      stall_first_reads++;
      if (value !== 1'b0)
        fail($sformatf("ring: STATUS.STALL reads %b in the first message answered after ring_rst_n, where the cleared copy reads 0",
                       value));
      return;
    end
    if (earliest >= 0.0) begin
      stall_floor = earliest;
      return;
    end
    if (value === 1'b0 && at - ring_reset_end_time < SETTLE_NS)
      return;
    if (stall_earliest(value, at - SETTLE_NS, high) >= 0.0)
      fail($sformatf("ring: STATUS.STALL reads %b from a snapshot older than an earlier read returned, which was loaded at or after %0.1f ns (flag:%s)",
                     value, stall_floor, stall_span_text(at - SETTLE_NS, high)));
    else
      fail($sformatf("ring: STATUS.STALL reads %b, which the flag did not hold from %0.1f to %0.1f ns (flag:%s)",
                     value, at - SETTLE_NS, high, stall_span_text(at - SETTLE_NS, high)));
  endfunction

  // ==========================================================================
  // Operands
  // ==========================================================================

  localparam int STYLE_NORMAL = 0;
  localparam int STYLE_WIDE   = 1;
  localparam int STYLE_SMALL  = 2;
  localparam int STYLE_LARGE  = 3;
  localparam int STYLE_SPARSE = 4;

  // Class methods are compiled once, where module functions would be
  // copied into every caller.
  class operands;

    static function bit chance(int percent);
      return int'($urandom_range(99, 0)) < percent;
    endfunction

    static function logic [7:0] code(int style);
      logic       sign = 1'($urandom);
      logic [2:0] fraction = 3'($urandom);
      int         exponent;
      case (style)
        STYLE_WIDE:   exponent = $urandom_range(15, 0);
        STYLE_SMALL:  exponent = $urandom_range(2, 0);
        STYLE_LARGE:  exponent = $urandom_range(15, 12);
        STYLE_SPARSE: begin
          if (!chance(15))
            return {sign, 7'd0};
          exponent = $urandom_range(10, 4);
        end
        default: begin
          if (chance(8))
            return {sign, 7'd0};
          exponent = $urandom_range(10, 4);
        end
      endcase
      if (exponent == 15 && fraction == 3'd7)
        fraction = 3'd6;
      return {sign, 4'(exponent), fraction};
    endfunction

    static function row_t row(int style);
      row_t result;
      for (int e = 0; e < ELEMENTS; e++)
        result[8*e +: 8] = code(style);
      return result;
    endfunction

    static function row_t filled(logic [7:0] value);
      row_t result;
      for (int e = 0; e < ELEMENTS; e++)
        result[8*e +: 8] = value;
      return result;
    endfunction

    static function query_t queries(int style);
      query_t result;
      for (int r = 0; r < ROWS; r++)
        result[r] = row(style);
      return result;
    endfunction

    static function query_t uniform(logic [7:0] value);
      query_t result;
      for (int r = 0; r < ROWS; r++)
        result[r] = filled(value);
      return result;
    endfunction

    // Key i has i + 1 elements of 1.0, so with q = 1.0 its score is (i + 1) x 2^c
    static function row_t rising_key(int index);
      row_t result = '0;
      for (int e = 0; e <= index && e < ELEMENTS; e++)
        result[8*e +: 8] = 8'h38;
      return result;
    endfunction

    // Elements 16r to 16r + 15 of the key sum to target[r] in units of 2^-18
    // when row r of the query holds 0x01 there, so with c = 6 sigma is the
    // target itself.
    static function row_t score_key(int target [ROWS]);
      row_t result = '0;
      for (int r = 0; r < ROWS; r++) begin
        int left = target[r] < 0 ? -target[r] : target[r];
        for (int e = 16 * r; e < 16 * r + 16 && left > 0; e++) begin
          logic [7:0] best = 8'h01;
          for (int code = 1; code < 8'h7F; code++)
            if (e4m3_magnitude(8'(code)) <= left)
              best = 8'(code);
          result[8*e +: 8] = {target[r] < 0, best[6:0]};
          left -= e4m3_magnitude(best);
        end
      end
      return result;
    endfunction

    static function logic [5:0] scale(int low, int high);
      return 6'($urandom_range(high - low, 0) + low);
    endfunction

    static function slot_t image(query_t values);
      return slot_image(values);
    endfunction

    static function query_t unpack(slot_t words);
      return slot_queries(words);
    endfunction

  endclass

  // ==========================================================================
  // Model self-check
  // ==========================================================================

  function automatic void model_check(bit condition, string text);
    assert (condition)
    else fail({"model self-check: ", text});
  endfunction

  function automatic void check_model();
    attn_group_model group;
    query_t          queries;
    row_t            key;
    row_t            value;

    // E4M3 magnitudes in units of 2^-9
    model_check(e4m3_magnitude(8'h7E) == 229376, "448 is 229376");
    model_check(e4m3_magnitude(8'h7F) == 245760, "NaN keeps 480");
    model_check(e4m3_magnitude(8'h38) == 512, "1.0 is 512");
    model_check(e4m3_magnitude(8'h01) == 1, "smallest subnormal is 1");
    model_check(e4m3_magnitude(8'h08) == 8, "2^-6 is 8");
    model_check(e4m3_signed(8'h80) == 0, "negative zero");
    model_check(e4m3_is_nan(8'hFF) && e4m3_is_nan(8'h7F) && !e4m3_is_nan(8'h7E), "NaN codes");

    // p at the thresholds of the rounding
    model_check(p_code(0) == 8'h38, "p(0) = 1.0");
    model_check(p_code(3908) == 8'h3F, "p(3908) = 1.875");
    model_check(p_code(3909) == 8'h40, "p(3909) = 2.0");
    model_check(p_code(4095) == 8'h40, "p(4095) = 2.0");
    model_check(p_code(-1) == 8'h38, "p(-1) = 1.0");
    model_check(p_code(358) == 8'h38 && p_code(359) == 8'h39, "p at 359");
    model_check(p_code(-4096) == 8'h30, "p(-4096) = 0.5");
    model_check(p_code(-24576) == 8'h08, "p(-24576) = 2^-6");
    model_check(p_code(-24577) == 8'h08, "p(-24577) rounds up to 2^-6");
    model_check(p_code(2397 - 36864) == 8'h02, "p at the subnormal step 2397");
    model_check(p_code(2396 - 36864) == 8'h01, "p below the subnormal step 2397");
    model_check(p_code(-40960) == 8'h00, "p(-40960), the tie, is 0");
    model_check(p_code(-40959) == 8'h01, "p(-40959) = 2^-9");
    model_check(p_code(-45000) == 8'h00, "p(-45000) = 0");

    // scaled score: floor and saturation
    model_check(scaled_score(64'd262144, 0) == 4096, "score 1.0 gives sigma 4096");
    model_check(scaled_score(-64'd1, 0) == -1, "sigma rounds toward minus infinity");
    model_check(scaled_score(64'd1 << 40, 62) == SIGMA_MAX, "sigma saturates high");
    model_check(scaled_score(-(64'd1 << 40), 62) == SIGMA_MIN, "sigma saturates low");
    model_check(scaled_score(64'd5, -64) == 0 && scaled_score(-64'd5, -64) == -1, "sigma of a tiny score");

    // FP32 of A / l x 2^(sv-9)
    model_check(fp32_quotient(512, 512, 0) == 32'h3B00_0000, "1/1 x 2^-9");
    model_check(fp32_quotient(3, 1536, 9) == 32'h3B00_0000, "3/1536");
    model_check(fp32_quotient(-7, 512, 9) == 32'hBC60_0000, "-7/512");
    model_check(fp32_quotient(0, 777, 3) == 32'h0000_0000, "zero is +0.0");
    model_check(fp32_quotient(1, 3, 9) == 32'h3EAA_AAAB, "1/3 rounds to nearest");
    model_check(fp32_quotient(64'd16777217, 512, 18) == 32'h4B80_0000, "tie to even, down");
    model_check(fp32_quotient(64'd16777219, 512, 18) == 32'h4B80_0002, "tie to even, up");

    // one-key group: l = n(p), A = p.v, output = v x 2^sv
    queries = '0;
    for (int r = 0; r < ROWS; r++)
      queries[r] = operands::filled(8'h38);
    group = new(queries, 0);
    key = '0;
    value = operands::filled(8'h44);
    group.step(key, 6'd0, value, 6'd1);
    model_check(group.running_max[0] == 0 && group.running_sum[0] == 512, "one key: m = 0, l = 512");
    model_check(group.acc[0][5] == 512 * 1536, "one key: A = p.v");
    model_check(group.output_value(3, 63) == 32'h40C0_0000, "one key: output 3.0 x 2");
    model_check(group.statistics(2) == 64'h0000_0200_0000_0000, "one key: statistics lane");

    // the maximum rises every key: key i scores i + 1
    group = new(queries, 0);
    value = operands::filled(8'h38);
    for (int i = 0; i < 4; i++) begin
      key = '0;
      for (int e = 0; e <= i; e++)
        key[8*e +: 8] = 8'h38;
      group.step(key, 6'd0, value, 6'd0);
      model_check(group.running_max[1] == i + 1 && group.last_shift[1] == (i == 0 ? SHIFT_CLEAR : 1),
                  $sformatf("rising maximum at key %0d", i));
    end
    // l = 512 + 256 + 128 + 64 after three halvings
    model_check(group.running_sum[1] == 512 + 256 + 128 + 64, "rising maximum: l halves each key");

    // a first key far below zero still sets m (q 1.0, k -4.0, score -256)
    group = new(queries, 0);
    key = operands::filled(8'hC8);
    group.step(key, 6'd0, value, 6'd0);
    model_check(group.running_max[0] == -256 && group.running_sum[0] == 512, "first key at -256 sets m");

    // STALL flag: the reset, then the start's clear, come before a set
    model_check(stall_next(1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0) == 1'b0, "STALL: the reset clears over a stall");
    model_check(stall_next(1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0) == 1'b0, "STALL: the start clears over a stall");
    model_check(stall_next(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0) == 1'b1, "STALL: key side sets");
    model_check(stall_next(1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0) == 1'b1, "STALL: value side sets");
    model_check(stall_next(1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1) == 1'b1, "STALL: holds while both streams are taken");
    model_check(stall_next(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0) == 1'b0, "STALL: no set while the readies are low");
  endfunction

  // ==========================================================================
  // Drivers on clk
  // ==========================================================================

  always @(negedge clk) begin : drive
    bit present_beat;
    bit beat_goes;

    // scan shift, then reset from the cycle in which scan_en falls
    if (scan_hold > 0) begin
      scan_en = 1'b1;
      scan_in = {5'($urandom), $urandom};
      scan_hold--;
    end else begin
      scan_en = 1'b0;
      scan_in = '0;
      if (reset_after_scan > 0) begin
        core_reset_hold = reset_after_scan;
        reset_after_scan = 0;
      end
    end
    if (core_reset_hold > 0) begin
      rst_n = 1'b0;
      core_reset_hold--;
    end else begin
      rst_n = 1'b1;
    end

    // query beats
    present_beat = query_queue.size() > 0 && groups_started > query_queue[0].after_group && chance(query_valid_pct);
    if (present_beat) begin
      query_valid = 1'b1;
      query_slot  = query_queue[0].slot;
      query_data  = query_queue[0].data;
      query_scale = query_queue[0].scale;
    end else begin
      query_valid = 1'b0;
      query_slot  = 3'($urandom);
      query_data  = {8{$urandom}};
      query_scale = 6'($urandom);
    end
    beat_goes = present_beat && query_ready;

    // start, held high until accepted
    if (seq_start && (group_queue.size() == 0 || group_queue[0].ident != raised_ident))
      seq_start = 1'b0;
    if (!seq_start) begin
      if (group_queue.size() > 0) begin
        case (group_queue[0].mode)
          START_AFTER_BEAT: seq_start = tag_taken >= group_queue[0].needs_tag;
          START_WITH_BEAT:  seq_start = (beat_goes && query_queue[0].tag == group_queue[0].needs_tag)
                                        || tag_taken >= group_queue[0].needs_tag;
          START_AFTER_DONE: seq_start = tag_taken >= group_queue[0].needs_tag && last_done_cycle == cycle;
          default: begin
            if (tag_taken >= group_queue[0].needs_tag && cycle >= start_gate) begin
              if (start_wait >= group_queue[0].delay)
                seq_start = 1'b1;
              else
                start_wait++;
            end
          end
        endcase
      end
      if (seq_start) begin
        seq_slot = group_queue[0].slot;
        seq_keys = group_queue[0].keys;
        raised_ident = group_queue[0].ident;
      end else begin
        seq_slot = 3'($urandom);
        seq_keys = 15'($urandom);
      end
    end

    // key and value rows
    if (key_rows.size() > 0 && !key_pause && chance(key_valid_pct)) begin
      key_valid = 1'b1;
      key_data  = key_rows[0];
      key_scale = key_scales[0];
    end else begin
      key_valid = 1'b0;
      key_data  = {16{$urandom}};
      key_scale = 6'($urandom);
    end
    if (value_rows.size() > 0 && !value_pause && chance(value_valid_pct)) begin
      value_valid = 1'b1;
      value_data  = value_rows[0];
      value_scale = value_scales[0];
    end else begin
      value_valid = 1'b0;
      value_data  = {16{$urandom}};
      value_scale = 6'($urandom);
    end

    out_ready = !out_pause && chance(out_ready_pct);
  end

  // ==========================================================================
  // Monitor and scoreboard on clk
  // ==========================================================================

  function automatic logic [31:0] status_value();
    logic [31:0] status = '0;
    status[0]   = current != null;
    status[1]   = expected_beats.size() > expected_of_current;
    status[3]   = stall_flag == 1;
    status[7:4] = last_nan_flags;
    return status;
  endfunction

  // rst_n or a scan shift abandons every group and output in flight
  function automatic void abandon();
    current = null;
    current_number = -1;
    keys_taken = 0;
    values_taken = 0;
    expected_of_current = 0;
    waiting_keys.delete();
    waiting_key_scales.delete();
    waiting_key_cycles.delete();
    expected_beats.delete();
    expected_models.delete();
    expected_numbers.delete();
    expected_starts.delete();
    expected_keys.delete();
    beat_index = 0;
    query_queue.delete();
    group_queue.delete();
    key_rows.delete();
    key_scales.delete();
    value_rows.delete();
    value_scales.delete();
    groups_queued = groups_started;
    tag_taken = next_tag - 1;
    start_wait = 0;
    foreach (slot_last_group[s])
      if (slot_last_group[s] >= groups_started)
        slot_last_group[s] = groups_started - 1;
    previous_out_valid = 1'b0;
  endfunction

  function automatic void reset_begins();
    abandon();
    core_resets++;
    groups_since_reset = 0;
    last_nan_flags = '0;
    history_set(HISTORY_GROUPS, 32'd0);
    history_set(HISTORY_CYCLES, 32'd0);
    foreach (slot_beat[s]) begin
      slot_beat[s] = 0;
      slot_scale[s] = '0;
      // a write still landing may be cut by the reset
      if (slot_write_cycle[s] >= cycle - 12)
        for (int w = 0; w < SLOT_WORDS; w++)
          slot_known[s][w] = 1'b0;
    end
  endfunction

  function automatic void take_query();
    int s = int'(query_slot);
    int b = slot_beat[s];
    for (int i = 0; i < 4; i++) begin
      slot_words[s][4*b + i] = query_data[64*i +: 64];
      slot_known[s][4*b + i] = 1'b1;
    end
    slot_scale[s] = query_scale;
    slot_beat[s] = (b + 1) % SLOT_BEATS;
    slot_write_cycle[s] = cycle;
    if (query_queue.size() > 0) begin
      tag_taken = query_queue[0].tag;
      void'(query_queue.pop_front());
    end
    tag_taken_cycle = cycle;
    query_quiet_until = cycle + 3;
  endfunction

  function automatic void take_start();
    int     s = int'(seq_slot);
    int     query_exponent;
    query_t queries;
    slot_t  image;
    bit     known = 1'b1;
    if (current != null)
      fail($sformatf("seq_start accepted while group %0d runs", current_number));
    if (held_seen)
      fail($sformatf("seq_start accepted %0.1f ns after STATUS.HELD read 1, with no clearing write or ring_rst_n since",
                     $realtime - held_seen_time));
    start_time = $realtime;
    for (int w = 0; w < SLOT_WORDS; w++) begin
      image[64*w +: 64] = slot_words[s][w];
      known &= slot_known[s][w];
    end
    if (!known)
      fail($sformatf("bench fault: group started on slot %0d, whose contents are not known", s));
    if (tag_taken_cycle == cycle - 1 && group_queue.size() > 0 && group_queue[0].mode == START_AFTER_BEAT)
      r5_before_seen++;
    if (tag_taken_cycle == cycle && group_queue.size() > 0 && group_queue[0].mode == START_WITH_BEAT)
      r5_same_seen++;

    // A stall in the cycle of an accepted start would meet its clear
    if (key_ready !== 1'b0 || value_ready !== 1'b0)
      fail($sformatf("start accepted with key_ready %b and value_ready %b", key_ready, value_ready));
    stall_start_checks++;
    if (last_done_cycle == cycle)
      stall_starts_with_done++;
    else if (last_done_cycle == cycle - 1)
      stall_starts_after_done++;
    group_key_stalls = 0;
    group_early_key_stalls = 0;
    group_value_stalls = 0;

    // The scale is worked out ahead of the constructor call, whose function
    // arguments one simulator passes as zero.
    queries = operands::unpack(image);
    query_exponent = scale_value(slot_scale[s]);
    current = new(queries, query_exponent);
    current_number = groups_started;
    current_keys = int'(seq_keys) + 1;
    keys_taken = 0;
    values_taken = 0;
    expected_of_current = 0;
    start_cycle = cycle;
    groups_started++;
    if (group_queue.size() > 0)
      void'(group_queue.pop_front());
    start_wait = 0;
    query_quiet_until = cycle + SLOT_WORDS;
  endfunction

  function automatic void take_key();
    if (key_rows.size() > 0) begin
      void'(key_rows.pop_front());
      void'(key_scales.pop_front());
    end
    if (current == null || keys_taken >= current_keys) begin
      fail($sformatf("key row accepted outside a group's window (group %0d, %0d of %0d rows taken)",
                     current_number, keys_taken, current_keys));
      return;
    end
    if (cycle <= start_cycle + SLOT_WORDS)
      fail($sformatf("group %0d: key row accepted %0d cycles after the start, before the fill can end",
                     current_number, cycle - start_cycle));
    waiting_keys.push_back(key_data);
    waiting_key_scales.push_back(key_scale);
    waiting_key_cycles.push_back(cycle);
    keys_taken++;
  endfunction

  function automatic void take_value();
    row_t       key;
    logic [5:0] scale;
    longint     key_cycle;
    int         key_exponent;
    int         value_exponent;
    if (value_rows.size() > 0) begin
      void'(value_rows.pop_front());
      void'(value_scales.pop_front());
    end
    if (current == null || values_taken >= current_keys) begin
      fail($sformatf("value row accepted outside a group's window (group %0d, %0d of %0d rows taken)",
                     current_number, values_taken, current_keys));
      return;
    end
    if (waiting_keys.size() == 0) begin
      fail($sformatf("group %0d: value row %0d accepted before its key row", current_number, values_taken));
      return;
    end
    key = waiting_keys.pop_front();
    scale = waiting_key_scales.pop_front();
    key_cycle = waiting_key_cycles.pop_front();
    if (key_cycle >= cycle)
      fail($sformatf("group %0d: value row %0d accepted in the cycle of its key row", current_number, values_taken));
    key_exponent = scale_value(scale);
    value_exponent = scale_value(value_scale);
    current.step(key, key_exponent, value_data, value_exponent);
    values_taken++;

    // the last value row fixes every output of the group
    if (values_taken == current_keys) begin
      for (int k = 0; k < GROUP_BEATS; k++)
        expected_beats.push_back(current.beat(k));
      expected_models.push_back(current);
      expected_numbers.push_back(current_number);
      expected_starts.push_back(start_cycle);
      expected_keys.push_back(current_keys);
      expected_of_current = GROUP_BEATS;
    end
  endfunction

  function automatic void take_done();
    longint cycles;
    if (current == null) begin
      fail("seq_done with no group running");
      return;
    end
    if (values_taken != current_keys) begin
      fail($sformatf("group %0d: seq_done after %0d of %0d value rows", current_number, values_taken, current_keys));
      return;
    end
    cycles = cycle - start_cycle;
    if (current_keys == 1024 && cycles > figure_group_cycles)
      figure_group_cycles = cycles;
    groups_since_reset++;
    last_nan_flags = current.nan_flags();
    history_set(HISTORY_GROUPS, 32'(groups_since_reset));
    history_set(HISTORY_CYCLES, 32'(cycles));
    last_done_cycle = cycle;
    done_time = $realtime;
    finished_key_stalls = group_key_stalls;
    finished_early_key_stalls = group_early_key_stalls;
    finished_value_stalls = group_value_stalls;
    if (ring_control[0])
      held_wait[LATENCY_DONE] = $realtime;
    current = null;
    current_number = -1;
    expected_of_current = 0;
  endfunction

  function automatic void report_beat(logic [255:0] data, logic last);
    attn_group_model model = expected_models[0];
    beat_t           expected = expected_beats[0];
    int              number = expected_numbers[0];
    int              row = beat_index / 8;
    int              wrong = 0;
    string           first = "";
    string           which = "";
    if (beat_index == GROUP_BEATS - 1) begin
      if (!last)
        fail($sformatf("group %0d: statistics beat without out_last", number));
      for (int r = 0; r < ROWS; r++)
        if (data[64*r +: 64] !== expected[64*r +: 64])
          fail($sformatf("group %0d statistics row %0d: expected m %0d l %0d nan %0d, got m %0d l %0d nan %0d, bits 62:58 %b",
                         number, r, $signed(expected[64*r +: 32]), expected[64*r + 32 +: 26], expected[64*r + 63],
                         $signed(data[64*r +: 32]), data[64*r + 32 +: 26], data[64*r + 63], data[64*r + 58 +: 5]));
      return;
    end
    if (last)
      fail($sformatf("group %0d beat %0d: out_last high on a data beat", number, beat_index));
    for (int i = 0; i < 8; i++) begin
      int e = 8 * (beat_index % 8) + i;
      if (data[32*i +: 32] !== expected[32*i +: 32]) begin
        if (wrong == 0)
          first = $sformatf("element %0d expected %s got %s (A %0d)", e, fp32_text(expected[32*i +: 32]),
                            fp32_text(data[32*i +: 32]), model.acc[row][e]);
        which = {which, $sformatf(" %0d", e)};
        wrong++;
      end
    end
    if (wrong > 0)
      fail($sformatf("group %0d beat %0d row %0d: elements%s differ, first %s; row l %0d m %0d nan %0d, sv %0d, %0d keys",
                     number, beat_index, row, which, first, model.running_sum[row], model.running_max[row],
                     model.row_nan[row], model.value_scale, model.keys));
  endfunction

  function automatic void take_output();
    if (expected_beats.size() == 0) begin
      fail($sformatf("output beat with none owed (out_last %0d, data %h)", out_last, out_data));
      return;
    end
    if (out_data !== expected_beats[0] || out_last !== (beat_index == GROUP_BEATS - 1))
      report_beat(out_data, out_last);
    beats_checked++;
    void'(expected_beats.pop_front());
    beat_index++;
    if (beat_index == GROUP_BEATS) begin
      if (expected_keys[0] == 1024 && cycle - expected_starts[0] > figure_last_beat_cycles)
        figure_last_beat_cycles = cycle - expected_starts[0];
      void'(expected_models.pop_front());
      void'(expected_numbers.pop_front());
      void'(expected_starts.pop_front());
      void'(expected_keys.pop_front());
      beat_index = 0;
      groups_checked++;
    end
  endfunction

  always @(posedge clk) begin : monitor
    bit      low;
    bit      quiet;
    bit      hold_settled;
    bit      query_go;
    bit      start_go;
    bit      key_go;
    bit      value_go;
    bit      out_go;

    cycle++;
    low = !rst_n;
    since_low++;

    // a scan shift scrambles every register, so nothing is judged until reset
    if (scan_en && judging) begin
      judging = 1'b0;
      abandon();
      stall_floor = -1.0e9;
      note("scan shift, outputs are not judged until the next reset");
    end

    quiet = judging && since_low >= 1 && since_low <= READY_QUIET;
    hold_settled = $realtime - hold_time > SETTLE_NS;
    query_go = query_valid && query_ready === 1'b1;
    start_go = seq_start && seq_ready === 1'b1;
    key_go   = key_valid && key_ready === 1'b1;
    value_go = value_valid && value_ready === 1'b1;
    out_go   = out_valid === 1'b1 && out_ready;

    if (judging && $isunknown({key_ready, value_ready, query_ready, seq_ready, seq_done, out_valid}))
      fail($sformatf("unknown control output: key_ready %b value_ready %b query_ready %b seq_ready %b seq_done %b out_valid %b",
                     key_ready, value_ready, query_ready, seq_ready, seq_done, out_valid));
    if (judging && out_valid === 1'b1 && $isunknown({out_data, out_last}))
      fail($sformatf("unknown bits in an offered output beat: out_last %b out_data %h", out_last, out_data));

    if (quiet) begin
      // readies, out_valid and seq_done stay low through reset and 8 cycles after
      if (key_ready !== 1'b0 || value_ready !== 1'b0 || query_ready !== 1'b0 || seq_ready !== 1'b0 || out_valid !== 1'b0 || seq_done !== 1'b0)
        fail($sformatf("%0d cycles after rst_n was last low: key_ready %0d value_ready %0d query_ready %0d seq_ready %0d out_valid %0d seq_done %0d",
                       since_low, key_ready, value_ready, query_ready, seq_ready, out_valid, seq_done));
    end else if (judging) begin

      // protocol rules
      if (previous_out_valid && !previous_out_taken && (out_valid !== 1'b1 || out_data !== previous_out_data || out_last !== previous_out_last))
        fail($sformatf("output beat changed before it was taken (out_valid %0d, out_last %0d -> %0d)",
                       out_valid, previous_out_last, out_last));
      if (query_ready === 1'b1 && cycle <= query_quiet_until)
        fail($sformatf("query_ready high %0d cycles after a beat or start", query_quiet_until - cycle));
      if (current != null && seq_done !== 1'b1 && seq_ready === 1'b1)
        fail($sformatf("seq_ready high while group %0d runs (%0d cycles after its start)", current_number, cycle - start_cycle));
      if (hold_settled && ring_control[0] && seq_ready === 1'b1)
        fail("seq_ready high while CONTROL.HOLD is set");
      if (seq_ready === 1'b1 && (key_ready === 1'b1 || value_ready === 1'b1))
        fail($sformatf("seq_ready high with key_ready %b and value_ready %b", key_ready, value_ready));
      if (key_ready === 1'b1 && (current == null || keys_taken >= current_keys))
        fail($sformatf("key_ready high with no key row owed (group %0d, %0d of %0d rows taken)", current_number, keys_taken, current_keys));
      if (value_ready === 1'b1 && (current == null || values_taken >= current_keys))
        fail($sformatf("value_ready high with no value row owed (group %0d, %0d of %0d rows taken)", current_number, values_taken, current_keys));
      if (hold_settled && !ring_control[0] && (current == null || seq_done === 1'b1) && since_low > READY_QUIET + 4 && seq_ready !== 1'b1)
        fail($sformatf("seq_ready low with no group running and HOLD clear (%0d cycles after the last done)",
                       cycle - last_done_cycle));

      // transfers, in the order that a shared cycle needs
      if (query_go)
        take_query();
      if (key_go)
        take_key();
      if (value_go)
        take_value();
      // a start in the cycle of seq_done still leaves BUSY low between groups
      if (seq_done === 1'b1) begin
        take_done();
        history_set(HISTORY_STATUS, status_value());
      end
      if (start_go)
        take_start();
      if (out_go)
        take_output();
      if (query_go || key_go || value_go || out_go || start_go || seq_done === 1'b1)
        last_progress = cycle;
    end

    if (seq_ready === 1'b1 && !ready_was_high)
      ready_rise_cycle = cycle;
    if (seq_ready !== 1'b1 && ready_was_high) begin
      ready_fall_cycle = cycle;

      // Idle with the ports open, only HOLD lowers seq_ready. It falls at
      // the edge after HOLD arrives, and the monitor sees it one edge later.
      if (judging && !start_go && current == null && cycle - start_cycle > 4 && ring_control[0] && since_low > READY_QUIET + 4) begin
        hold_arrival_time = $realtime - 2.0 * period_ns;
        transfer_grid_time = hold_arrival_time;
      end
    end
    ready_was_high = seq_ready === 1'b1;

    previous_out_valid = out_valid === 1'b1;
    previous_out_taken = out_go;
    previous_out_data  = out_data;
    previous_out_last  = out_last;

    // STALL: a snapshot loaded now takes the flag of this cycle
    if (rst_n_before_last)
      stall_record(stall_flag);
    if (current != null && key_ready === 1'b1 && !key_valid) begin
      group_key_stalls++;
      if (keys_taken < current_keys - 1)
        group_early_key_stalls++;
    end
    if (current != null && value_ready === 1'b1 && !value_valid)
      group_value_stalls++;
    if (low && since_low > 1 && stall_flag == 0 && ((key_ready === 1'b1 && !key_valid) || (value_ready === 1'b1 && !value_valid)))
      stall_reset_sets++;
    stall_flag = stall_model_next(!rst_n_before_last, start_go);
    rst_n_before_last = rst_n_last;
    rst_n_last = rst_n;

    history_set(HISTORY_STATUS, status_value());

    if (low) begin
      if (since_low != 1) begin
        held_due_at_reset = ring_control[0] && !(current != null) && $realtime >= held_due();
        core_reset_start_time = $realtime;
      end
      if (since_low != 1 || !judging)
        reset_begins();
      hold_arrival_time = -1.0e9;
      transfer_grid_time = -1.0e9;
      since_low = 0;
      judging = !scan_en;
      if (!judging)
        held_seen = 1'b0;
    end else if (since_low == 1) begin
      core_reset_end_time = $realtime;
      history_extend($realtime);
      // the clk side reloads HOLD from the ring after reset
      if (ring_control[0]) begin
        hold_time = $realtime;
        held_wait[LATENCY_RESET] = $realtime;
        held_zero_wanted = status_polling;
      end
    end
    ->tick;
  end

  // ==========================================================================
  // Register ring driver and monitor
  // ==========================================================================

  function automatic ring_message_t ring_message(bit write, logic [6:0] id, logic [3:0] addr, logic [31:0] data, bit resp = 1'b0);
    ring_message_t message;
    message.valid = 1'b1;
    message.write = write;
    message.resp  = resp;
    message.id    = id;
    message.addr  = addr;
    message.data  = data;
    return message;
  endfunction

  function automatic ring_message_t ring_random_message();
    int pick = $urandom_range(99, 0);
    logic [6:0] other = ring_id + 7'($urandom_range(126, 1));
    if (pick < 30)
      return ring_message(1'b0, ring_id, 4'($urandom_range(4, 0)), $urandom);
    if (pick < 40)
      return ring_message(1'b0, ring_id, 4'($urandom_range(15, 5)), $urandom);
    if (pick < 52)
      return ring_message(1'b1, ring_id, 4'd4, $urandom);
    if (pick < 58)
      return ring_message(1'b1, ring_id, 4'($urandom_range(3, 1)), $urandom);
    if (pick < 62)
      return ring_message(1'b1, ring_id, 4'($urandom_range(15, 5)), $urandom);
    if (pick < 66 && ring_control_writes)
      return ring_message(1'b1, ring_id, 4'd0, 32'($urandom_range(1, 0)));
    if (pick < 80)
      return ring_message(1'($urandom), other, 4'($urandom), $urandom);
    if (pick < 88)
      return ring_message(1'($urandom), ring_id, 4'($urandom), $urandom, 1'b1);
    return '{valid: 1'b0, write: 1'($urandom), resp: 1'($urandom), id: 7'($urandom), addr: 4'($urandom), data: $urandom};
  endfunction

  // Messages that must leave HELD alone: SCRATCH writes, CONTROL reads,
  // CONTROL writes that are not this slice's to answer, and idle cycles
  function automatic ring_message_t ring_noise_message();
    logic [6:0]    other = ring_id + 7'($urandom_range(126, 1));
    ring_message_t message;
    case ($urandom_range(6, 0))
      0:       message = ring_message(1'b1, ring_id, 4'd4, $urandom);
      1:       message = ring_message(1'b0, ring_id, 4'd0, $urandom);
      2:       message = ring_message(1'b1, other, 4'd0, 32'($urandom_range(1, 0)));
      3:       message = ring_message(1'b1, ring_id, 4'd0, 32'($urandom_range(1, 0)), 1'b1);
      4:       message = ring_message(1'b1, ring_id, 4'($urandom_range(3, 1)), $urandom);
      5:       message = ring_message(1'b0, ring_id, 4'($urandom_range(3, 2)), $urandom);
      default: begin
        message = ring_message(1'b1, ring_id, 4'd0, 32'($urandom_range(1, 0)));
        message.valid = 1'b0;
      end
    endcase
    return message;
  endfunction

  always @(negedge ring_clk) begin : ring_drive
    ring_message_t message;
    if (ring_reset_hold > 0) begin
      ring_rst_n = 1'b0;
      ring_reset_hold--;
    end else begin
      if (!ring_rst_n)
        while (ring_after_reset.size() > 0)
          ring_queue.push_front(ring_after_reset.pop_back());
      ring_rst_n = 1'b1;
    end
    if (ring_queue.size() > 0)
      message = ring_queue.pop_front();
    else if (ring_background && chance(70))
      message = ring_random_message();
    else if (status_polling && chance(poll_noise_pct))
      message = ring_noise_message();
    else if (status_polling)
      message = ring_message(1'b0, ring_id, 4'd1, $urandom);
    else
      message = '{valid: 1'b0, write: 1'($urandom), resp: 1'($urandom), id: 7'($urandom), addr: 4'($urandom), data: $urandom};
    ring_in_valid = message.valid;
    ring_in_write = message.write;
    ring_in_resp  = message.resp;
    ring_in_id    = message.id;
    ring_in_addr  = message.addr;
    ring_in_data  = message.data;
  end

  localparam int RING_PLAIN   = 0;
  localparam int RING_GROUPS  = 1;
  localparam int RING_CYCLES  = 2;
  localparam int RING_STATUS  = 3;
  localparam int RING_DROPPED = 4;

  function automatic void ring_compare(ring_message_t got);
    ring_message_t expected = ring_expected;
    logic [31:0]   settled;
    bit            fresh_reset = $realtime - ring_reset_end_time < SETTLE_NS;
    int            which;
    if (ring_expected_kind == RING_DROPPED || !expected.valid) begin
      if (got.valid !== 1'b0)
        fail($sformatf("ring: ring_out_valid high where no message is owed (id %0d addr %0d data %08h, %0d ring cycles after ring_rst_n was last low)",
                       got.id, got.addr, got.data, ring_since_low));
      return;
    end
    if (got.valid !== 1'b1 || got.write !== expected.write || got.resp !== expected.resp || got.id !== expected.id || got.addr !== expected.addr) begin
      fail($sformatf("ring: expected valid 1 write %0d resp %0d id %0d addr %0d, got valid %0d write %0d resp %0d id %0d addr %0d",
                     expected.write, expected.resp, expected.id, expected.addr, got.valid, got.write, got.resp, got.id, got.addr));
      return;
    end
    case (ring_expected_kind)
      RING_PLAIN: begin
        if (got.data !== expected.data)
          fail($sformatf("ring: addr %0d %s: expected data %08h, got %08h", expected.addr, expected.write ? "write" : "read",
                         expected.data, got.data));
        ring_checked++;
      end
      RING_STATUS: begin
        // HELD is judged on its own against CONTROL and the group state
        if (history_settled(HISTORY_STATUS, ring_expected_time, settled)) begin
          if ((got.data & ~32'h4) !== settled)
            fail($sformatf("ring: STATUS expected %08h (HELD aside), got %08h", settled, got.data));
          ring_checked++;
        end else begin
          ring_unchecked++;
        end
        if (!fresh_reset && history_has_any(HISTORY_STATUS) && status_early(got.data, ring_expected_time))
          fail($sformatf("ring: STATUS read %08h sooner than the snapshot handshake allows", got.data));
        held_judge(got.data, ring_expected_time);
        stall_judge(got.data[3], ring_expected_time, read_first_after_ring_reset);
      end
      default: begin
        which = (ring_expected_kind == RING_GROUPS) ? HISTORY_GROUPS : HISTORY_CYCLES;
        if (!fresh_reset && history_early(which, got.data, 32'hffff_ffff, ring_expected_time)
            && history_has(which, got.data, ring_expected_time))
          fail($sformatf("ring: %s read %0d sooner than the snapshot handshake allows",
                         which == HISTORY_GROUPS ? "GROUPS" : "CYCLES", got.data));
        if (!history_has(which, got.data, ring_expected_time) && !(fresh_reset && got.data === 32'd0))
          fail($sformatf("ring: %s read %0d, which the array did not hold in the last %0.0f ns (now %0d; %s)",
                         which == HISTORY_GROUPS ? "GROUPS" : "CYCLES", got.data, SETTLE_NS,
                         history_value[history_current(which)],
                         history_age(which, got.data, ring_expected_time) < 0.0 ? "never held" :
                         $sformatf("last held %0.0f ns before the read", history_age(which, got.data, ring_expected_time))));
        ring_checked++;
      end
    endcase
  endfunction

  always @(posedge ring_clk) begin : ring_monitor
    ring_message_t incoming;
    ring_message_t got;
    bit            low;

    low = !ring_rst_n;
    ring_since_low++;
    incoming = '{valid: ring_in_valid, write: ring_in_write, resp: ring_in_resp, id: ring_in_id, addr: ring_in_addr, data: ring_in_data};
    got      = '{valid: ring_out_valid, write: ring_out_write, resp: ring_out_resp, id: ring_out_id, addr: ring_out_addr, data: ring_out_data};

    if (scan_en && ring_judging)
      ring_judging = 1'b0;
    if (ring_judging)
      ring_compare(got);

    // What the message sampled now must become. ring_rst_n is registered at
    // the pin, so the message of its first low cycle is still answered and
    // those of the later low cycles and the first high one are dropped.
    ring_expected = incoming;
    ring_expected_kind = RING_PLAIN;
    ring_expected_time = $realtime;
    if (ring_since_low == 1) begin
      ring_expected_kind = RING_DROPPED;
    end else if (incoming.valid && !incoming.resp && incoming.id == ring_id) begin
      ring_expected.resp = 1'b1;
      if (incoming.write) begin
        if (incoming.addr == 4'd0) begin
          if (ring_control[0] != incoming.data[0])
            hold_time = $realtime;
          ring_control = incoming.data;
          control_write_time = $realtime;
          held_zero_wanted = 1'b0;
          foreach (held_wait[k])
            held_wait[k] = -1.0;
          if (incoming.data[0])
            held_wait[LATENCY_WRITE] = $realtime;
          else
            held_seen = 1'b0;
        end else if (incoming.addr == 4'd4) begin
          ring_scratch = incoming.data;
        end
      end else begin
        case (incoming.addr)
          4'd0:    ring_expected.data = ring_control;
          4'd1: begin
            ring_expected_kind = RING_STATUS;
            held_read_context();
            read_first_after_ring_reset = ring_since_low == 2;
          end
          4'd2:    ring_expected_kind = RING_GROUPS;
          4'd3:    ring_expected_kind = RING_CYCLES;
          4'd4:    ring_expected.data = ring_scratch;
          default: ring_expected.data = '0;
        endcase
      end
    end

    if (low) begin
      if (ring_since_low != 1 || !ring_judging)
        ring_resets++;
      held_seen = 1'b0;
      held_zero_wanted = 1'b0;
      foreach (held_wait[k])
        held_wait[k] = -1.0;
      hold_arrival_time = -1.0e9;
      transfer_grid_time = -1.0e9;
      ring_control = '0;
      ring_scratch = '0;
      ring_since_low = 0;
      ring_judging = !scan_en;
      hold_time = $realtime;
    end else if (ring_since_low == 1) begin
      ring_reset_end_time = $realtime;
      hold_time = $realtime;
    end
    ->ring_tick;
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_tick);
  endtask

  function automatic bit bench_idle();
    return query_queue.size() == 0 && group_queue.size() == 0 && current == null && expected_beats.size() == 0
        && key_rows.size() == 0 && value_rows.size() == 0 && !seq_start;
  endfunction

  task automatic wait_idle(string where);
    longint limit = cycle + 200000;
    while (!bench_idle() && cycle < limit && cycle - last_progress < 30000)
      @(tick);
    if (!bench_idle())
      fail($sformatf("%s: no progress (queued beats %0d, groups %0d, group running %0d, %0d of %0d keys, %0d values, owed beats %0d)",
                     where, query_queue.size(), group_queue.size(), current != null, keys_taken, current_keys,
                     values_taken, expected_beats.size()));
  endtask

  function automatic void load_slot(int slot, query_t queries, logic [5:0] scale);
    slot_t image = operands::image(queries);
    for (int b = 0; b < SLOT_BEATS; b++) begin
      query_beat_t beat;
      beat.slot  = 3'(slot);
      beat.data  = image[256*b +: 256];
      beat.scale = scale;
      beat.after_group = slot_last_group[slot];
      beat.tag   = next_tag++;
      query_queue.push_back(beat);
    end
    slot_tag[slot] = next_tag - 1;
  endfunction

  function automatic void push_rows(row_t key, logic [5:0] key_scale_code, row_t value, logic [5:0] value_scale_code);
    key_rows.push_back(key);
    key_scales.push_back(key_scale_code);
    value_rows.push_back(value);
    value_scales.push_back(value_scale_code);
  endfunction

  function automatic void push_group(int slot, int keys, int mode = START_NORMAL, int delay = 0);
    group_request_t request;
    request.slot      = 3'(slot);
    request.keys      = 15'(keys - 1);
    request.ident     = next_ident++;
    request.number    = groups_queued++;
    request.needs_tag = slot_tag[slot];
    request.mode      = mode;
    request.delay     = delay;
    group_queue.push_back(request);
    slot_last_group[slot] = request.number;
  endfunction

  // The scale fields after the first row are not used, so they are random
  function automatic void random_rows(int keys, logic [5:0] key_scale_code, logic [5:0] value_scale_code);
    for (int i = 0; i < keys; i++)
      push_rows(operands::row(STYLE_NORMAL), i == 0 ? key_scale_code : 6'($urandom),
                operands::row(STYLE_NORMAL), i == 0 ? value_scale_code : 6'($urandom));
  endfunction

  function automatic void random_group(int slot, int keys, int key_style, int value_style,
                              logic [5:0] key_scale_code, logic [5:0] value_scale_code);
    for (int i = 0; i < keys; i++)
      push_rows(operands::row(key_style), i == 0 ? key_scale_code : 6'($urandom),
                operands::row(value_style), i == 0 ? value_scale_code : 6'($urandom));
    push_group(slot, keys, START_NORMAL, $urandom_range(start_delay_max, 0));
  endfunction

  // Both return once the monitor has seen the reset act
  task automatic core_reset(int length);
    core_reset_hold = length;
    do
      @(tick);
    while (since_low != 0);
  endtask

  task automatic wait_reset_end();
    while (!(rst_n && core_reset_hold == 0 && reset_after_scan == 0 && since_low >= 1))
      @(tick);
  endtask

  task automatic ring_reset(int length);
    ring_reset_hold = length;
    do
      @(ring_tick);
    while (ring_since_low != 0);
  endtask

  task automatic wait_ring_reset_end();
    while (!(ring_rst_n && ring_reset_hold == 0 && ring_since_low >= 1))
      @(ring_tick);
  endtask

  function automatic void ring_write(logic [3:0] addr, logic [31:0] data);
    ring_queue.push_back(ring_message(1'b1, ring_id, addr, data));
  endfunction

  function automatic void ring_read(logic [3:0] addr);
    ring_queue.push_back(ring_message(1'b0, ring_id, addr, $urandom));
  endfunction

  function automatic void ring_read_all();
    for (int addr = 0; addr < 16; addr++)
      ring_read(4'(addr));
  endfunction

  task automatic wait_ring_drained();
    while (ring_queue.size() > 0)
      @(ring_tick);
    wait_ring_cycles(2);
  endtask

  function automatic void set_traffic(int key_pct, int value_pct, int query_pct, int out_pct);
    key_valid_pct   = key_pct;
    value_valid_pct = value_pct;
    query_valid_pct = query_pct;
    out_ready_pct   = out_pct;
  endfunction

  function automatic void load_random_slots(int first, int last, int style, int scale_low, int scale_high);
    for (int s = first; s <= last; s++)
      load_slot(s, operands::queries(style), operands::scale(scale_low, scale_high));
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    set_traffic(100, 100, 100, 100);
    load_random_slots(0, 3, STYLE_NORMAL, -3, 0);
    for (int g = 0; g < 4; g++)
      random_group(g, 1024, STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
    wait_idle("workload");
    ring_read(4'd2);
    ring_read(4'd3);
    ring_read(4'd1);
    wait_ring_drained();
  endtask

  // ==========================================================================
  // Test: random traffic
  // ==========================================================================

  task automatic test_random();
    int styles [5] = '{STYLE_NORMAL, STYLE_WIDE, STYLE_SMALL, STYLE_LARGE, STYLE_SPARSE};
    ring_background = 1'b1;
    start_delay_max = 6;
    load_random_slots(0, 7, STYLE_NORMAL, -4, 1);
    for (int g = 0; g < 18; g++) begin
      int slot = $urandom_range(7, 0);
      int keys;
      int pick = $urandom_range(99, 0);
      if (pick < 35)
        keys = $urandom_range(48, 1);
      else if (pick < 90)
        keys = $urandom_range(400, 49);
      else
        keys = 1024;
      set_traffic($urandom_range(100, 20), $urandom_range(100, 20), $urandom_range(100, 20), $urandom_range(100, 15));
      random_group(slot, keys, styles[$urandom_range(4, 0)], styles[$urandom_range(4, 0)],
                   operands::scale(-7, 1), operands::scale(-8, 8));

      // reload a slot behind the group, and keep two groups queued
      if (chance(60))
        load_slot($urandom_range(7, 0), operands::queries(styles[$urandom_range(4, 0)]), operands::scale(-5, 2));
      while (group_queue.size() > 1)
        @(tick);

      // hold the output stream now and then, so drains wait for a full half
      if (chance(20)) begin
        out_pause = 1'b1;
        wait_cycles($urandom_range(900, 100));
        out_pause = 1'b0;
      end
    end
    wait_idle("random");
    ring_background = 1'b0;
    ring_read_all();
    wait_ring_drained();
  endtask

  // ==========================================================================
  // Test: rst_n alone
  // ==========================================================================

  // Every port is offered a transfer while rst_n is low, so the first cycle
  // after it carries an access on each of them.
  task automatic reset_with_accesses(int reuse_slot);
    core_reset(RESET_CYCLES);
    set_traffic(100, 100, 100, 100);
    load_slot(reuse_slot == 0 ? 1 : 0, operands::queries(STYLE_NORMAL), operands::scale(-3, 0));
    random_group(reuse_slot, $urandom_range(40, 8), STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
    ring_read(4'd4);
    wait_reset_end();
    ring_read(4'd4);
    ring_read(4'd2);
  endtask

  task automatic groups_after_reset(string where);
    for (int g = 0; g < 3; g++) begin
      int slot = 4 + g;
      load_slot(slot, operands::queries(STYLE_NORMAL), operands::scale(-4, 0));
      random_group(slot, $urandom_range(300, 60), STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-3, 3));
    end
    wait_idle(where);
  endtask

  task automatic test_reset_core();
    longint mark;
    ring_background = 1'b1;
    load_random_slots(0, 7, STYLE_NORMAL, -4, 0);
    wait_idle("reset_core loads");
    ring_write(4'd4, 32'hC0DE_0001 ^ $urandom);
    wait_ring_drained();

    // mid-traffic, with outputs owed and the stream held
    set_traffic(80, 70, 100, 100);
    random_group(0, 200, STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
    random_group(1, 300, STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
    while (groups_since_reset < 1)
      @(tick);
    out_pause = 1'b1;
    while (keys_taken < 120)
      @(tick);
    reset_with_accesses(2);
    out_pause = 1'b0;
    groups_after_reset("reset_core mid-traffic");

    // at key 500 of a 1,024-key group
    load_slot(3, operands::queries(STYLE_NORMAL), operands::scale(-3, 0));
    random_group(3, 1024, STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
    while (current == null || keys_taken < 500)
      @(tick);
    reset_with_accesses(2);
    groups_after_reset("reset_core key 500");

    // in the fill, a few cycles after the start
    load_slot(3, operands::queries(STYLE_NORMAL), operands::scale(-3, 0));
    random_group(3, 200, STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
    while (current == null)
      @(tick);
    wait_cycles(12);
    if (keys_taken != 0)
      fail("reset_core: a key row was taken 12 cycles after the start, so the reset missed the fill");
    reset_with_accesses(2);
    groups_after_reset("reset_core fill");

    // in the output stream, after ten beats of a group have been taken
    load_slot(3, operands::queries(STYLE_NORMAL), operands::scale(-3, 0));
    random_group(3, 100, STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
    while (expected_beats.size() == 0 || beat_index < 10)
      @(tick);
    reset_with_accesses(2);
    groups_after_reset("reset_core output stream");

    // in the drain, after the last value row and before seq_done
    load_slot(3, operands::queries(STYLE_NORMAL), operands::scale(-3, 0));
    random_group(3, 256, STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
    while (current == null || values_taken < current_keys)
      @(tick);
    mark = cycle;
    wait_cycles(94);
    if (current == null)
      fail("reset_core: seq_done came within 94 cycles of the last value row, so the reset missed the drain");
    else
      note($sformatf("rst_n in the drain, %0d cycles after the last value row", cycle - mark + 1));
    reset_with_accesses(3);
    groups_after_reset("reset_core drain");

    // started in every cycle of a crossing transfer, counted from a CONTROL
    // write; the offsets span more than one snapshot period (about 70 cycles)
    for (int offset = 0; offset < 76; offset += 2) begin
      set_traffic(90, 90, 100, 90);
      load_slot(offset % 4, operands::queries(STYLE_NORMAL), operands::scale(-3, 0));
      random_group(offset % 4, $urandom_range(120, 30), STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
      @(ring_tick);
      ring_write(4'd0, 32'd0);
      ring_read(4'd2);
      @(ring_tick);
      wait_cycles(offset);
      core_reset(RESET_CYCLES);
      wait_reset_end();
      wait_cycles(30);
    end
    groups_after_reset("reset_core sweep");

    // a slot loaded before the resets keeps its words, and its scale reads 0
    random_group(2, 64, STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
    wait_idle("reset_core kept slot");
    ring_background = 1'b0;
    ring_read_all();
    wait_ring_drained();
  endtask

  // ==========================================================================
  // Test: ring_rst_n alone
  // ==========================================================================

  task automatic test_reset_ring();
    ring_background = 1'b1;
    ring_control_writes = 1'b1;
    load_random_slots(0, 7, STYLE_NORMAL, -4, 0);
    set_traffic(90, 90, 100, 95);

    stop_groups = 1'b0;
    fork
      keep_groups_running();
      ring_reset_sweep();
    join
    wait_idle("reset_ring");
    ring_background = 1'b0;
    wait_ring_cycles(40);
    ring_read_all();
    wait_ring_drained();
  endtask

  task automatic keep_groups_running();
    for (int g = 0; !stop_groups; g++) begin
      random_group(g % 8, $urandom_range(200, 20), STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
      if (chance(40))
        load_slot((g + 3) % 8, operands::queries(STYLE_NORMAL), operands::scale(-4, 0));
      while (group_queue.size() > 1 && !stop_groups)
        @(tick);
    end
  endtask

  // mid-traffic, then started at every ring cycle after a CONTROL write
  task automatic ring_reset_sweep();
    wait_ring_cycles(30);
    ring_reset(RING_RESET_CYCLES);
    wait_ring_reset_end();
    for (int offset = 0; offset < 16; offset++) begin
      ring_background = 1'b0;
      wait_ring_cycles(4);
      ring_write(4'd4, $urandom);
      ring_write(4'd0, 32'(offset % 2));
      ring_read(4'd0);
      wait_ring_cycles(offset);
      ring_after_reset.push_back(ring_message(1'b0, ring_id, 4'd4, $urandom));
      ring_after_reset.push_back(ring_message(1'b0, ring_id, 4'd4, $urandom));
      ring_after_reset.push_back(ring_message(1'b1, ring_id, 4'd4, $urandom));
      ring_after_reset.push_back(ring_message(1'b0, ring_id, 4'd4, $urandom));
      ring_after_reset.push_back(ring_message(1'b0, ring_id, 4'd0, $urandom));
      ring_reset(RING_RESET_CYCLES);
      ring_queue.delete();
      ring_background = 1'b1;
      wait_ring_reset_end();
      wait_ring_cycles(40);
      ring_read_all();
      wait_ring_drained();
    end
    ring_control_writes = 1'b0;
    ring_write(4'd0, 32'd0);
    wait_ring_drained();
    stop_groups = 1'b1;
  endtask

  // ==========================================================================
  // Test: both resets together
  // ==========================================================================

  task automatic test_reset_both();
    ring_background = 1'b1;
    load_random_slots(0, 7, STYLE_NORMAL, -4, 0);
    wait_idle("reset_both loads");

    // together, then ring_rst_n inside rst_n, then rst_n inside ring_rst_n
    for (int round = 0; round < 3; round++) begin
      set_traffic(85, 85, 100, 80);
      ring_write(4'd4, $urandom);
      random_group(round, 400, STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
      random_group(round + 3, 200, STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
      while (current == null || keys_taken < 100 + 150 * round)
        @(tick);
      case (round)
        0: fork
             ring_reset(RING_RESET_CYCLES);
             core_reset(RESET_CYCLES);
           join
        1: begin
             core_reset(RESET_CYCLES);
             wait_cycles(30);
             ring_reset(RING_RESET_CYCLES);
           end
        default: begin
             ring_reset(RING_RESET_CYCLES);
             wait_ring_cycles(2);
             core_reset(RESET_CYCLES);
           end
      endcase
      after_both_resets();
    end

    // both together, started in every eighth cycle of a crossing transfer
    for (int offset = 0; offset < 80; offset += 8) begin
      set_traffic(90, 90, 100, 90);
      random_group(offset % 3, $urandom_range(150, 40), STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
      @(ring_tick);
      ring_write(4'd0, 32'd0);
      @(ring_tick);
      wait_cycles(offset);
      fork
        ring_reset(RING_RESET_CYCLES);
        core_reset(RESET_CYCLES);
      join
      after_both_resets();
    end
    ring_background = 1'b0;
    wait_ring_cycles(40);
    ring_read_all();
    wait_ring_drained();
  endtask

  // Accesses on every port through the end of both resets, then full groups
  task automatic after_both_resets();
    set_traffic(100, 100, 100, 100);
    load_slot(6, operands::queries(STYLE_NORMAL), operands::scale(-3, 0));
    random_group(7, 50, STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
    ring_read(4'd4);
    wait_reset_end();
    wait_ring_reset_end();
    ring_read(4'd4);
    groups_after_reset("reset_both");
    ring_read_all();
    wait_ring_drained();
  endtask

  // ==========================================================================
  // Test: corner operands
  // ==========================================================================

  function automatic void queue_corners();
    query_t queries;
    row_t   key;
    row_t   value;
    logic [7:0] near_nan [14] = '{8'h7E, 8'h7D, 8'h7B, 8'h77, 8'h6F, 8'h5F, 8'h3F,
                                  8'hFE, 8'hFD, 8'hFB, 8'hF7, 8'hEF, 8'hDF, 8'hBF};
    set_traffic(90, 90, 100, 90);
    ring_background = 1'b1;

    // NaN in a query row, in one key row, in one value element
    queries = operands::queries(STYLE_NORMAL);
    queries[2][8*17 +: 8] = 8'h7F;
    load_slot(0, queries, 6'(-3));
    random_group(0, 20, STYLE_NORMAL, STYLE_NORMAL, 6'(-2), 6'd0);
    load_slot(1, operands::queries(STYLE_NORMAL), 6'(-3));
    for (int i = 0; i < 30; i++) begin
      key = operands::row(STYLE_NORMAL);
      value = operands::row(STYLE_NORMAL);
      if (i == 13)
        key[8*40 +: 8] = 8'hFF;
      if (i == 21)
        value[8*5 +: 8] = 8'h7F;
      push_rows(key, 6'(-2), value, 6'd1);
    end
    push_group(1, 30);
    for (int i = 0; i < 12; i++) begin
      value = operands::row(STYLE_NORMAL);
      if (i == 11)
        value[8*62 +: 8] = 8'hFF;
      push_rows(operands::row(STYLE_NORMAL), 6'(-2), value, 6'd1);
    end
    push_group(1, 12);

    // subnormals, 448 and zeros
    load_slot(2, operands::queries(STYLE_SMALL), 6'd6);
    random_group(2, 40, STYLE_SMALL, STYLE_SMALL, 6'd6, 6'(-5));
    load_slot(3, operands::uniform(8'h7E), 6'(-8));
    random_group(3, 40, STYLE_LARGE, STYLE_LARGE, 6'(-8), 6'd0);
    for (int i = 0; i < 8; i++)
      push_rows(operands::filled(8'h7E), 6'(-8), operands::filled(i % 2 ? 8'hFE : 8'h7E), 6'd0);
    push_group(3, 8);
    load_slot(4, operands::uniform(8'h00), 6'd0);
    random_group(4, 25, STYLE_NORMAL, STYLE_NORMAL, 6'd0, 6'd0);
    for (int i = 0; i < 5; i++)
      push_rows(operands::row(STYLE_NORMAL), 6'd0, operands::filled(i % 2 ? 8'h80 : 8'h00), 6'd3);
    push_group(4, 5);

    // every score equal
    load_slot(5, operands::queries(STYLE_NORMAL), 6'(-4));
    key = operands::row(STYLE_NORMAL);
    for (int i = 0; i < 50; i++)
      push_rows(key, 6'(-3), operands::row(STYLE_NORMAL), 6'd2);
    push_group(5, 50);

    // the maximum rising every key, by one (shift 1) and by 64 (shift 44)
    load_slot(6, operands::uniform(8'h38), 6'd0);
    for (int i = 0; i < 64; i++)
      push_rows(operands::rising_key(i), 6'd0, operands::row(STYLE_NORMAL), 6'd0);
    push_group(6, 64);
    for (int i = 0; i < 30; i++)
      push_rows(operands::rising_key(i), 6'd6, operands::row(STYLE_NORMAL), 6'd0);
    push_group(6, 30);

    // every score below -20, and a first key far below the rest
    load_slot(7, operands::uniform(8'h38), 6'd0);
    for (int i = 0; i < 40; i++) begin
      key = '0;
      for (int e = 0; e < ELEMENTS; e++)
        key[8*e +: 8] = chance(50) ? 8'hB8 : 8'hB0;
      push_rows(key, 6'd0, operands::row(STYLE_NORMAL), 6'd0);
    end
    push_group(7, 40);
    push_rows(operands::filled(8'hF0), 6'd0, operands::row(STYLE_NORMAL), 6'd0);
    for (int i = 0; i < 9; i++)
      push_rows(operands::filled(8'hB8), 6'd0, operands::row(STYLE_NORMAL), 6'd0);
    push_group(7, 10);

    // codes one bit away from NaN are numbers in every lane
    load_slot(0, operands::uniform(8'h5F), 6'(-6));
    for (int i = 0; i < 14; i++) begin
      key   = operands::filled(near_nan[i % 14]);
      value = operands::filled(near_nan[(i + 5) % 14]);
      push_rows(key, 6'(-4), value, 6'd0);
    end
    push_group(0, 14);
    load_slot(1, operands::uniform(8'hDF), 6'(-6));
    random_group(1, 10, STYLE_NORMAL, STYLE_NORMAL, 6'(-4), 6'd0);

    // one-key groups
    for (int g = 0; g < 4; g++) begin
      load_slot(g, operands::queries(STYLE_WIDE), operands::scale(-6, 2));
      random_group(g, 1, STYLE_WIDE, STYLE_WIDE, operands::scale(-6, 2), operands::scale(-32, 31));
    end

    // every threshold of p and one below it, the tie at 2^-10, and the ends
    queue_thresholds();

    // extreme scales: saturation high and low, the smallest score, both value scale ends
    load_slot(0, operands::queries(STYLE_LARGE), 6'd31);
    random_group(0, 16, STYLE_LARGE, STYLE_NORMAL, 6'd31, 6'd31);
    load_slot(1, operands::queries(STYLE_NORMAL), 6'd31);
    for (int i = 0; i < 16; i++)
      push_rows(i % 3 ? operands::row(STYLE_NORMAL) : operands::filled(8'hC0), 6'd31, operands::row(STYLE_NORMAL), 6'd31);
    push_group(1, 16);
    load_slot(2, operands::queries(STYLE_SMALL), 6'd32);
    random_group(2, 16, STYLE_SMALL, STYLE_SMALL, 6'd32, 6'd32);
    load_slot(3, operands::queries(STYLE_WIDE), 6'd32);
    random_group(3, 16, STYLE_WIDE, STYLE_WIDE, 6'd32, 6'd32);
    load_slot(4, operands::queries(STYLE_NORMAL), 6'd0);
    random_group(4, 300, STYLE_NORMAL, STYLE_SMALL, 6'(-4), 6'd32);
  endfunction

  function automatic void queue_thresholds();
    int     normal_steps [8]    = '{359, 1016, 1607, 2145, 2638, 3093, 3515, 3909};
    int     subnormal_steps [7] = '{2397, 5415, 7403, 8889, 10074, 11062, 11907};
    int     deltas [$];
    int     target [ROWS];
    query_t queries = '0;
    for (int whole = 0; whole >= -6; whole--)
      foreach (normal_steps[i]) begin
        deltas.push_back(4096 * whole + normal_steps[i]);
        deltas.push_back(4096 * whole + normal_steps[i] - 1);
      end
    foreach (subnormal_steps[i]) begin
      deltas.push_back(subnormal_steps[i] - 36864);
      deltas.push_back(subnormal_steps[i] - 36865);
    end
    deltas.push_back(-40960);
    deltas.push_back(-40959);
    deltas.push_back(-45000);
    deltas.push_back(4095);
    deltas.push_back(0);
    deltas.push_back(-1);
    for (int r = 0; r < ROWS; r++)
      for (int e = 16 * r; e < 16 * r + 16; e++)
        queries[r][8*e +: 8] = 8'h01;
    load_slot(5, queries, 6'd6);

    // key 0 scores zero in every row and sets m = 0, which the rest keep
    push_rows('0, 6'd0, operands::row(STYLE_NORMAL), 6'd0);
    for (int k = 0; k < deltas.size(); k += ROWS) begin
      for (int r = 0; r < ROWS; r++)
        target[r] = deltas[(k + r) % deltas.size()];
      push_rows(operands::score_key(target), 6'($urandom), operands::row(STYLE_NORMAL), 6'($urandom));
    end
    push_group(5, 1 + (deltas.size() + ROWS - 1) / ROWS);
  endfunction

  task automatic test_corners();
    queue_corners();
    wait_idle("corners");
    ring_background = 1'b0;
    ring_read_all();
    wait_ring_drained();
  endtask

  // ==========================================================================
  // Test: the longest group
  // ==========================================================================

  // q 1.75 x k 1.125 = 1.96875 scores 4096 + 3968, so p = 2.0 for every key
  function automatic void queue_long();
    query_t queries = '0;
    row_t   key = '0;
    row_t   value;
    for (int r = 0; r < ROWS; r++)
      queries[r][8*(7*r + 3) +: 8] = (r % 2) ? 8'hBE : 8'h3E;
    key[8*3 +: 8]  = 8'h39;
    key[8*10 +: 8] = 8'hB9;
    key[8*17 +: 8] = 8'h39;
    key[8*24 +: 8] = 8'hB9;
    for (int e = 0; e < ELEMENTS; e++)
      value[8*e +: 8] = (e % 3 == 0) ? 8'hFE : (e % 3 == 1) ? 8'h7E : operands::code(STYLE_NORMAL);
    set_traffic(100, 100, 100, 100);
    load_slot(5, queries, 6'd0);
    for (int i = 0; i < MAX_KEYS; i++)
      push_rows(key, i == 0 ? 6'd0 : 6'($urandom), value, i == 0 ? 6'd3 : 6'($urandom));
    push_group(5, MAX_KEYS);

    // and a group of as many random keys, with gaps in both streams
    load_slot(2, operands::queries(STYLE_NORMAL), 6'(-3));
    random_rows(MAX_KEYS, 6'(-2), 6'(-1));
    push_group(2, MAX_KEYS);
  endfunction

  task automatic test_long();
    queue_long();
    while (groups_started < 2)
      @(tick);
    set_traffic(80, 90, 100, 100);
    wait_idle("long");
    ring_read(4'd3);
    ring_read(4'd1);
    wait_ring_drained();
  endtask

  // ==========================================================================
  // Test: design review cases
  // ==========================================================================

  // Key row `key_at` and value row `value_at` alone are nonzero
  function automatic void single_rows(int slot, int keys, int key_at, int value_at, logic [7:0] key_code);
    for (int i = 0; i < keys; i++) begin
      row_t value = '0;
      if (i == value_at)
        for (int e = 0; e < ELEMENTS; e++)
          value[8*e +: 8] = {1'(e % 2), 4'(4 + e % 7), 3'(e / 8)};
      push_rows(i == key_at ? operands::filled(key_code) : row_t'(0), 6'd0, value, 6'd0);
    end
    push_group(slot, keys);
  endfunction

  function automatic void order_rows();
    for (int i = 0; i < ELEMENTS; i++) begin
      row_t key = '0;
      row_t value;
      key[8*i +: 8] = 8'h38;
      for (int e = 0; e < ELEMENTS; e++)
        value[8*e +: 8] = {1'(e % 3 == 0), 4'(3 + (e + i) % 9), 3'(e % 8)};
      push_rows(key, 6'd0, value, 6'd0);
    end
  endfunction

  task automatic test_review();
    query_t queries;
    int     seen_before;
    set_traffic(100, 100, 100, 100);

    // R1: one nonzero key row and one nonzero value row reach every PE
    queries = operands::uniform(8'h38);
    queries[1] = operands::filled(8'h30);
    queries[3] = operands::filled(8'hB0);
    load_slot(0, queries, 6'd0);
    single_rows(0, 12, 0, 0, 8'h38);
    single_rows(0, 12, 5, 5, 8'h38);
    single_rows(0, 12, 2, 6, 8'h30);
    single_rows(0, 12, 7, 3, 8'hB8);
    wait_idle("review R1");

    // Query words and output beats in element order: key i is 1.0 in
    // element i alone, so key i scores query element i of each row
    load_slot(1, operands::queries(STYLE_NORMAL), 6'd0);
    order_rows();
    push_group(1, ELEMENTS);
    wait_idle("review element order");

    // R5: the last beat of a slot just before, and in, the cycle of its start
    wait_cycles(20);
    for (int variant = 0; variant < 2; variant++) begin
      seen_before = variant == 0 ? r5_before_seen : r5_same_seen;
      load_slot(3, operands::queries(STYLE_NORMAL), operands::scale(-4, 0));
      random_rows(30, 6'(-2), 6'd0);
      push_group(3, 30, variant == 0 ? START_AFTER_BEAT : START_WITH_BEAT);
      wait_idle("review R5");
      if ((variant == 0 ? r5_before_seen : r5_same_seen) == seen_before)
        fail($sformatf("review R5: the start was not accepted %s the slot's last beat", variant == 0 ? "in the cycle after" : "with"));
      wait_cycles(20);
    end

    // R9: the value stream stalls at the end of a group
    load_slot(4, operands::queries(STYLE_NORMAL), 6'(-3));
    random_group(4, 100, STYLE_NORMAL, STYLE_NORMAL, 6'(-2), 6'd1);
    while (current == null || values_taken < 96)
      @(tick);
    value_pause = 1'b1;
    wait_cycles(25);
    value_pause = 1'b0;
    while (current != null && values_taken < 99)
      @(tick);
    value_pause = 1'b1;
    wait_cycles(40);
    value_pause = 1'b0;
    wait_idle("review R9");

    // R10: a scan shift while idle writes no query slot
    for (int s = 0; s < SLOTS; s++)
      load_slot(s, operands::queries(STYLE_NORMAL), operands::scale(-4, 0));
    wait_idle("review R10 loads");
    wait_cycles(30);
    ring_background = 1'b0;
    scan_hold = 24;
    reset_after_scan = RESET_CYCLES;
    while (scan_hold > 0)
      @(tick);
    ring_reset(RING_RESET_CYCLES);
    wait_reset_end();
    wait_ring_reset_end();
    wait_cycles(10);
    for (int s = 0; s < SLOTS; s++)
      random_group(s, 24, STYLE_NORMAL, STYLE_NORMAL, 6'(-2), 6'd0);
    wait_idle("review R10");
  endtask

  // ==========================================================================
  // Test: register ring
  // ==========================================================================

  task automatic test_ring();
    logic [6:0] other;
    int         done_before;
    set_traffic(100, 100, 100, 100);

    // every register and address after reset, then writes and reads back
    ring_read_all();
    wait_ring_drained();
    for (int addr = 0; addr < 16; addr++)
      ring_write(4'(addr), addr == 0 ? 32'd0 : $urandom);
    ring_read_all();
    ring_write(4'd4, 32'hFFFF_FFFF);
    ring_read(4'd4);
    ring_write(4'd4, 32'h0000_0000);
    ring_read(4'd4);
    ring_write(4'd4, 32'hA5A5_5A5A);
    ring_read(4'd4);
    ring_read(4'd4);
    wait_ring_drained();

    // messages for other slices, answered ones and idle cycles pass unchanged
    for (int i = 0; i < 40; i++) begin
      other = ring_id + 7'($urandom_range(126, 1));
      ring_queue.push_back(ring_message(1'($urandom), other, 4'($urandom), $urandom));
      ring_queue.push_back(ring_message(1'($urandom), ring_id, 4'($urandom), $urandom, 1'b1));
      ring_queue.push_back('{valid: 1'b0, write: 1'b1, resp: 1'b0, id: ring_id, addr: 4'd4, data: $urandom});
    end
    ring_read(4'd4);
    wait_ring_drained();

    // HOLD keeps seq_ready low, and the start waits for its release
    load_slot(0, operands::queries(STYLE_NORMAL), 6'(-3));
    wait_idle("ring loads");
    ring_write(4'd0, 32'd1);
    ring_read(4'd0);
    wait_ring_drained();
    wait_cycles(300);
    random_group(0, 40, STYLE_NORMAL, STYLE_NORMAL, 6'(-2), 6'd0);
    wait_cycles(600);
    if (groups_started != 0)
      fail("ring: a group started while CONTROL.HOLD was set");
    ring_write(4'd0, 32'd0);
    wait_idle("ring HOLD release");

    // GROUPS, CYCLES and STATUS after groups, with NaN flags and outputs held
    ring_background = 1'b1;
    for (int g = 0; g < 5; g++) begin
      query_t queries = operands::queries(STYLE_NORMAL);
      if (g == 3)
        queries[1][8*9 +: 8] = 8'hFF;
      load_slot(g, queries, 6'(-3));
      random_group(g, $urandom_range(80, 10), STYLE_NORMAL, STYLE_NORMAL, 6'(-2), 6'd0);
    end
    wait_idle("ring groups");
    ring_background = 1'b0;
    wait_cycles(400);
    ring_read(4'd1);
    ring_read(4'd2);
    ring_read(4'd3);
    wait_ring_drained();

    // STATUS while outputs wait (OUT_PENDING) and while a group runs (BUSY)
    out_pause = 1'b1;
    done_before = groups_since_reset;
    load_slot(1, operands::queries(STYLE_NORMAL), 6'(-3));
    random_group(1, 20, STYLE_NORMAL, STYLE_NORMAL, 6'(-2), 6'd0);
    while (groups_since_reset == done_before)
      @(tick);
    wait_cycles(400);
    ring_read(4'd1);
    wait_ring_drained();
    value_pause = 1'b1;
    random_group(2, 30, STYLE_NORMAL, STYLE_NORMAL, 6'(-2), 6'd0);
    while (current == null)
      @(tick);
    wait_cycles(400);
    ring_read(4'd1);
    wait_ring_drained();
    value_pause = 1'b0;
    out_pause = 1'b0;
    wait_idle("ring status");
    wait_cycles(400);
    ring_read_all();
    wait_ring_drained();
  endtask

  // ==========================================================================
  // Test: STATUS.HELD
  // ==========================================================================

  int race_hits = 0;
  int race_early = 0;
  int race_refused = 0;
  int gap_starts = 0;

  // Waits for a HELD = 1 read answered after the call
  task automatic wait_held(string where);
    realtime from = $realtime;
    while (held_one_time <= from && $realtime < from + 3.0 * held_bound(22, 22) + 2000.0)
      @(ring_tick);
    if (held_one_time <= from)
      fail($sformatf("%s: STATUS.HELD did not read 1 within %0.0f ns", where, $realtime - from));
  endtask

  task automatic write_hold(bit value);
    ring_write(4'd0, 32'(value));
    wait_ring_drained();
  endtask

  // Clears HOLD and checks that a waiting start is taken again
  task automatic release_hold(string where);
    int     started = groups_started;
    bit     waiting = group_queue.size() > 0;
    realtime from;
    write_hold(1'b0);
    from = $realtime;
    if (waiting) begin
      while (groups_started == started && $realtime < from + SETTLE_NS)
        @(tick);
      if (groups_started == started)
        fail($sformatf("%s: no start accepted within %0.0f ns of clearing HOLD", where, SETTLE_NS));
    end
    wait_idle(where);
  endtask

  // HOLD set, HELD read 1, nothing running or waiting
  task automatic hold_at_rest(string where);
    if (group_queue.size() > 0 || current != null)
      release_hold(where);
    write_hold(1'b1);
    wait_held(where);
  endtask

  task automatic queue_small_group(int keys);
    int slot = $urandom_range(7, 0);
    random_group(slot, keys, STYLE_NORMAL, STYLE_NORMAL, operands::scale(-4, -1), operands::scale(-2, 2));
  endtask

  task automatic test_held();
    set_traffic(100, 100, 100, 100);
    load_random_slots(0, 7, STYLE_NORMAL, -4, 0);
    wait_idle("held loads");
    status_polling = 1'b1;
    poll_noise_pct = 15;

    // set while idle, then kept under noise, a repeated write and a clear
    for (int round = 0; round < 10; round++) begin
      wait_ring_cycles($urandom_range(11, 0));
      write_hold(1'b1);
      wait_held("held idle");
      wait_ring_cycles(40);
      if (round % 3 == 1) begin
        write_hold(1'b1);
        wait_held("held written again");
        wait_ring_cycles(10);
      end
      write_hold(1'b0);
      wait_ring_cycles($urandom_range(30, 5));
    end

    // set while a group runs, with a second group waiting behind it
    for (int round = 0; round < 8; round++) begin
      int started_before = groups_started;
      queue_small_group($urandom_range(60, 10));
      queue_small_group($urandom_range(30, 5));
      while (groups_started == started_before)
        @(tick);
      wait_cycles($urandom_range(200, 0));
      write_hold(1'b1);
      wait_held("held after a group");
      wait_ring_cycles(30);
      if (groups_started > started_before + 1 && group_queue.size() == 0)
        note("held: the second group started before HOLD arrived");
      release_hold("held release");
    end

    // race: HOLD arrives in the cycle of an accepted start
    poll_noise_pct = 0;
    held_race_sweep();
    held_transfer_sweep();

    // cleared and set again while a start waits
    for (int gap = 0; gap < 16; gap++) begin
      int started_before;
      hold_at_rest("held gap rest");
      queue_small_group($urandom_range(20, 4));
      wait_ring_cycles($urandom_range(10, 2));
      started_before = groups_started;
      ring_write(4'd0, 32'd0);
      for (int i = 0; i < gap % 8; i++)
        ring_read(4'd1);
      ring_write(4'd0, 32'd1);
      wait_ring_drained();
      wait_ring_cycles(60);
      if (groups_started != started_before)
        gap_starts++;
      while (current != null)
        @(tick);
      wait_held("held gap");
    end
    release_hold("held end");
    if (gap_starts == 0)
      fail("held: no group started between a clear and the next set of HOLD");
    status_polling = 1'b0;
  endtask

  // Each round clears HOLD, takes the rise of seq_ready as a mark, sets HOLD
  // again at once and raises seq_start a fixed number of cycles after the
  // mark. The first round of four measures where seq_ready falls with no
  // start; the next three start one cycle ahead of, in and after the cycle
  // in which HOLD arrives. The crossings drift slowly against each other,
  // so consecutive rounds see nearly the same arrival.
  task automatic held_race_sweep();
    longint anchor;
    longint arrival = -1;
    longint mark;
    int     started_before;
    int     shift;
    hold_at_rest("race rest");
    for (int trial = 0; trial < 64; trial++) begin
      shift = trial % 4;
      if (shift != 0 && arrival < 0)
        continue;
      start_gate = 64'h7FFF_FFFF_FFFF_FFFF;
      if (shift != 0)
        queue_small_group($urandom_range(12, 2));
      started_before = groups_started;
      mark = cycle;
      ring_write(4'd0, 32'd0);
      while (ready_rise_cycle <= mark)
        @(tick);
      anchor = ready_rise_cycle;
      ring_write(4'd0, 32'd1);
      if (shift != 0)
        start_gate = anchor + arrival + shift - 2;
      while (ready_fall_cycle <= anchor)
        @(tick);
      if (shift == 0) begin
        arrival = ready_fall_cycle - anchor - 2;
      end else if (groups_started == started_before) begin
        race_refused++;
        start_gate = 0;
      end else if (start_cycle == anchor + arrival + 1) begin
        race_hits++;
      end else begin
        race_early++;
      end
      start_gate = 0;
      wait_ring_drained();
      while (current != null)
        @(tick);
      wait_held("race");
      hold_at_rest("race rest");
    end
    note($sformatf("race sweep: %0d starts in the cycle of HOLD's arrival, %0d before it, %0d refused",
                   race_hits, race_early, race_refused));
    if (race_hits == 0)
      fail("held race: no start was accepted in the cycle in which HOLD arrived");
  endtask

  // Control request period in ring_clk cycles
  localparam int CONTROL_PERIOD = 6;

  int sweep_rounds = 0;

  // Waits until a message queued now is answered in the given ring_clk cycle
  // of the control handshake. The requests keep the phase of the one that
  // brought the last arrival, which came less than a ring_clk cycle after it.
  task automatic wait_transfer_phase(int phase);
    int edges;
    do begin
      @(ring_tick);
      edges = int'($floor(($realtime - transfer_grid_time) / RING_PERIOD)) + 1;
    end while ((edges + 1) % CONTROL_PERIOD != phase);
  endtask

  // Each round clears HOLD in a stepped cycle of the control handshake, in
  // three of six while a transfer that still carries HOLD = 1 is unanswered.
  // HOLD is set again in the next message, or a stepped number of ring_clk
  // cycles after the clear reaches the sequencer, so that the set also lands
  // in every cycle of the transfer that carries the clear.
  task automatic held_transfer_sweep();
    longint mark;
    release_hold("transfer sweep release");
    hold_at_rest("transfer sweep rest");
    for (int round = 0; round < 7 * CONTROL_PERIOD; round++) begin
      int clear_phase = round % CONTROL_PERIOD;
      int set_delay   = round / CONTROL_PERIOD;
      if (transfer_grid_time < 0.0)
        fail("held transfer sweep: no arrival of HOLD seen to take the handshake phase from");

      // clear in the chosen cycle
      wait_transfer_phase(clear_phase);
      mark = cycle;
      ring_write(4'd0, 32'd0);

      // set in the next message, the clk side may never see the clear
      if (set_delay == CONTROL_PERIOD) begin
        ring_write(4'd0, 32'd1);
        wait_ring_drained();
        wait_held("transfer sweep, set after clear");
        sweep_rounds++;
        continue;
      end

      // set after the clear arrives
      while (ready_rise_cycle <= mark && cycle < mark + 2000)
        @(tick);
      if (ready_rise_cycle <= mark)
        fail("held transfer sweep: seq_ready did not rise after HOLD was cleared");
      wait_ring_cycles(set_delay);
      ring_write(4'd0, 32'd1);
      wait_ring_drained();
      wait_held("transfer sweep");
      sweep_rounds++;
    end
    note($sformatf("transfer sweep: %0d rounds", sweep_rounds));
  endtask

  // ==========================================================================
  // Test: resets with HOLD set
  // ==========================================================================

  task automatic test_held_resets();
    int      started_before;
    realtime from;
    set_traffic(100, 100, 100, 100);
    load_random_slots(0, 7, STYLE_NORMAL, -4, 0);
    wait_idle("held_resets loads");
    status_polling = 1'b1;

    // rst_n alone, idle or with a group running, a start raised through it
    for (int round = 0; round < 8; round++) begin
      if (round % 2 == 0) begin
        hold_at_rest("rst_n rest");
        wait_ring_cycles($urandom_range(9, 0));
      end else begin
        release_hold("rst_n group");
        started_before = groups_started;
        queue_small_group($urandom_range(80, 30));
        while (groups_started == started_before)
          @(tick);
        write_hold(1'b1);
        wait_cycles($urandom_range(150, 0));
      end
      core_reset(RESET_CYCLES);
      queue_small_group($urandom_range(20, 4));
      wait_reset_end();
      wait_held("held after rst_n");
      wait_ring_cycles(20);
      if (current != null)
        fail("held_resets: a group runs after rst_n with HOLD set");
      release_hold("rst_n release");
    end

    // ring_rst_n alone and with rst_n. The first message after it, a HOLD
    // write or a STATUS read, is dropped.
    for (int round = 0; round < 8; round++) begin
      hold_at_rest("ring_rst_n rest");
      queue_small_group($urandom_range(20, 4));
      wait_ring_cycles($urandom_range(9, 0));
      started_before = groups_started;
      if (round % 4 < 2)
        ring_after_reset.push_back(ring_message(1'b1, ring_id, 4'd0, 32'd1));
      else
        ring_after_reset.push_back(ring_message(1'b0, ring_id, 4'd1, $urandom));
      ring_after_reset.push_back(ring_message(1'b0, ring_id, 4'd1, $urandom));
      ring_after_reset.push_back(ring_message(1'b0, ring_id, 4'd0, $urandom));
      if (round % 2 == 0) begin
        ring_reset(RING_RESET_CYCLES);
      end else begin
        fork
          ring_reset(RING_RESET_CYCLES);
          core_reset(RESET_CYCLES);
        join
        queue_small_group($urandom_range(20, 4));
      end
      ring_queue.delete();
      wait_ring_reset_end();
      wait_reset_end();
      from = $realtime;
      while (groups_started == started_before && $realtime < from + SETTLE_NS)
        @(tick);
      if (groups_started == started_before)
        fail($sformatf("held_resets: no start accepted within %0.0f ns of ring_rst_n %s", SETTLE_NS,
                       round % 2 == 0 ? "alone" : "with rst_n"));
      wait_idle("ring_rst_n groups");
    end
    status_polling = 1'b0;
    write_hold(1'b0);
  endtask

  // ==========================================================================
  // Test: STATUS.STALL
  // ==========================================================================

  // Waits until the flag has stood still for the settling time, then checks
  // the next STATUS read against the value that the case gives
  task automatic expect_stall(bit expected, string where);
    realtime from;
    wait_cycles(int'(SETTLE_NS / period_ns) + 8);
    from = $realtime;
    while (stall_read_at <= from && $realtime < from + 20.0 * RING_PERIOD)
      @(ring_tick);
    stall_expects++;
    if (stall_flag != int'(expected))
      fail($sformatf("%s: bench fault, the model gives STALL %0d where the case expects %0d", where, stall_flag, expected));
    if (stall_read_at <= from)
      fail($sformatf("%s: no STATUS read answered within %0.0f ns", where, $realtime - from));
    else if (stall_read_value !== expected)
      fail($sformatf("%s: STATUS.STALL reads %b, expected %0d", where, stall_read_value, expected));
  endtask

  function automatic void stall_group(int keys, int mode = START_NORMAL);
    random_rows(keys, operands::scale(-4, -1), operands::scale(-2, 2));
    push_group($urandom_range(7, 0), keys, mode);
  endfunction

  // Drops key_valid for a number of cycles once the group has taken the
  // given number of key rows, and value_valid likewise
  task automatic pause_keys_at(int taken, int length);
    while (current == null || keys_taken < taken)
      @(tick);
    key_pause = 1'b1;
    wait_cycles(length);
    key_pause = 1'b0;
  endtask

  task automatic pause_values_at(int taken, int length);
    while (current == null || values_taken < taken)
      @(tick);
    value_pause = 1'b1;
    wait_cycles(length);
    value_pause = 1'b0;
  endtask

  // The stall cycles of the last group done against the case
  function automatic void check_group_stalls(string where, bit key_side, bit value_side);
    if ((finished_key_stalls > 0) != key_side || (finished_value_stalls > 0) != value_side)
      fail($sformatf("%s: case not met, the group waited %0d cycles for key rows and %0d for value rows",
                     where, finished_key_stalls, finished_value_stalls));
  endfunction

  task automatic test_stall();
    int with_done;
    int after_done;
    int started;
    set_traffic(100, 100, 100, 100);
    load_random_slots(0, 7, STYLE_NORMAL, -4, 0);
    wait_idle("stall loads");
    status_polling = 1'b1;
    if (groups_started == 0)
      expect_stall(1'b0, "stall after reset");

    // both streams offered whenever ready can be high
    stall_group(120);
    wait_idle("stall offered");
    check_group_stalls("stall offered", 1'b0, 1'b0);
    expect_stall(1'b0, "stall offered");

    // key side alone, then held after seq_done
    stall_group(160);
    pause_keys_at(60, 12);
    wait_idle("stall key side");
    check_group_stalls("stall key side", 1'b1, 1'b0);
    expect_stall(1'b1, "stall key side");
    expect_stall(1'b1, "stall key side, held while idle");

    // cleared by the next accepted start
    stall_group(120);
    wait_idle("stall clear");
    check_group_stalls("stall clear", 1'b0, 1'b0);
    expect_stall(1'b0, "stall cleared by the start");

    // value side alone
    stall_group(160);
    pause_values_at(60, 12);
    wait_idle("stall value side");
    check_group_stalls("stall value side", 1'b0, 1'b1);
    expect_stall(1'b1, "stall value side");

    // value side after the last key row is taken
    stall_group(40);
    pause_values_at(39, 8);
    wait_idle("stall last value");
    check_group_stalls("stall last value", 1'b0, 1'b1);
    expect_stall(1'b1, "stall on the last value row");

    // key side in the last key's cycle alone
    stall_group(40);
    pause_keys_at(39, 6);
    wait_idle("stall last key");
    check_group_stalls("stall last key", 1'b1, 1'b0);
    if (finished_early_key_stalls != 0)
      fail($sformatf("stall last key: case not met, %0d key stalls before the last key", finished_early_key_stalls));
    expect_stall(1'b1, "stall in the last key's cycle");

    // The next start held high and accepted in the cycle of seq_done, after
    // a stalled group and after an offered one. The first group is long, so
    // the raised start meets its stall well ahead of the accepted one.
    with_done = stall_starts_with_done;
    stall_group(300);
    stall_group(60);
    pause_keys_at(20, 5);
    wait_idle("stall start with done");
    check_group_stalls("stall start with done", 1'b0, 1'b0);
    expect_stall(1'b0, "stall start in the cycle of seq_done, after a stall");
    started = groups_started;
    stall_group(60);
    stall_group(60);
    while (groups_started < started + 2)
      @(tick);
    pause_keys_at(20, 5);
    wait_idle("stall start with done, then a stall");
    expect_stall(1'b1, "stall start in the cycle of seq_done, then a stall");
    if (stall_starts_with_done < with_done + 2)
      fail($sformatf("stall: %0d of 2 starts accepted in the cycle of seq_done", stall_starts_with_done - with_done));

    // the next start raised in the cycle after seq_done, both ways
    after_done = stall_starts_after_done;
    stall_group(60);
    stall_group(60, START_AFTER_DONE);
    wait_idle("stall start after done");
    check_group_stalls("stall start after done", 1'b0, 1'b0);
    expect_stall(1'b0, "stall start after seq_done, offered");
    stall_group(60);
    stall_group(60, START_AFTER_DONE);
    pause_keys_at(20, 5);
    wait_idle("stall start after done, first stalled");
    check_group_stalls("stall start after done, first stalled", 1'b0, 1'b0);
    expect_stall(1'b0, "stall start after seq_done, after a stall");
    if (stall_starts_after_done < after_done + 2)
      fail($sformatf("stall: %0d of 2 starts raised in the cycle after seq_done were accepted there",
                     stall_starts_after_done - after_done));

    // A start with neither stream offered: key_ready and value_ready are low
    // in the cycle of the start, so no stall meets the clear
    stall_group(60);
    pause_keys_at(20, 5);
    wait_idle("stall before a quiet start");
    key_pause = 1'b1;
    value_pause = 1'b1;
    stall_group(60);
    while (current == null)
      @(tick);
    wait_cycles(10);
    key_pause = 1'b0;
    value_pause = 1'b0;
    wait_idle("stall quiet start");
    check_group_stalls("stall quiet start", 1'b0, 1'b0);
    expect_stall(1'b0, "stall start with the streams held back");

    // A snapshot loaded in the cycle in which the flag sets. Each group
    // stalls for one cycle, 1 to 64 cycles after a ring_clk edge, a span
    // longer than one snapshot period.
    for (int offset = 0; offset < 64; offset++) begin
      stall_group(100);
      while (current == null || keys_taken < 8)
        @(tick);
      @(ring_tick);
      wait_cycles(offset + 1);
      key_pause = 1'b1;
      wait_cycles(1);
      key_pause = 1'b0;
      wait_idle("stall snapshot sweep");
      check_group_stalls("stall snapshot sweep", 1'b1, 1'b0);
    end
    expect_stall(1'b1, "stall snapshot sweep");
    status_polling = 1'b0;
  endtask

  // ==========================================================================
  // Test: resets and STATUS.STALL
  // ==========================================================================

  // The first message after ring_rst_n is dropped, the second is answered
  // from the cleared copy
  function automatic void status_reads_after_ring_reset();
    ring_after_reset.push_back(ring_message(1'b0, ring_id, 4'd1, $urandom));
    ring_after_reset.push_back(ring_message(1'b0, ring_id, 4'd1, $urandom));
  endfunction

  task automatic test_stall_resets();
    int sets_before;
    int firsts_before;
    set_traffic(100, 100, 100, 100);
    load_random_slots(0, 7, STYLE_NORMAL, -4, 0);
    wait_idle("stall_resets loads");
    status_polling = 1'b1;

    // rst_n alone while idle, with the flag set
    stall_group(80);
    pause_keys_at(30, 6);
    wait_idle("stall_resets idle");
    expect_stall(1'b1, "stall before rst_n");
    core_reset(RESET_CYCLES);
    wait_reset_end();
    expect_stall(1'b0, "stall after rst_n alone");

    // a stalled group after the reset, its start raised through the reset
    core_reset(RESET_CYCLES);
    stall_group(60);
    wait_reset_end();
    pause_keys_at(20, 4);
    wait_idle("stall_resets first group");
    expect_stall(1'b1, "stall in the first group after rst_n");

    // rst_n in mid-group with the flag set, an offered group started after it
    stall_group(300);
    pause_keys_at(40, 6);
    while (keys_taken < 150)
      @(tick);
    core_reset(RESET_CYCLES);
    stall_group(60);
    wait_reset_end();
    wait_idle("stall_resets mid-group");
    expect_stall(1'b0, "stall after rst_n in mid-group");

    // a stall in the first cycle of rst_n low, with the flag clear before it
    stall_group(300);
    while (current == null || keys_taken < 60)
      @(tick);
    sets_before = stall_reset_sets;
    key_pause = 1'b1;
    core_reset(RESET_CYCLES);
    key_pause = 1'b0;
    if (stall_reset_sets == sets_before)
      fail("stall_resets: case not met, no stall in the first cycle of rst_n low");
    wait_reset_end();
    expect_stall(1'b0, "stall after a stall in the first cycle of rst_n");

    // ring_rst_n alone with the flag set in the clk domain: the copy reads 0,
    // the next copy shows the flag again
    stall_group(80);
    pause_values_at(30, 6);
    wait_idle("stall_resets before ring_rst_n");
    expect_stall(1'b1, "stall before ring_rst_n");
    firsts_before = stall_first_reads;
    status_reads_after_ring_reset();
    ring_reset(RING_RESET_CYCLES);
    ring_queue.delete();
    wait_ring_reset_end();
    expect_stall(1'b1, "stall after ring_rst_n alone");
    if (stall_first_reads == firsts_before)
      fail("stall_resets: case not met, no STATUS read answered in the first cycle after ring_rst_n");

    // ring_rst_n in mid-group, the flag set before it and clear before it
    stall_group(300);
    pause_keys_at(40, 6);
    while (keys_taken < 120)
      @(tick);
    status_reads_after_ring_reset();
    ring_reset(RING_RESET_CYCLES);
    ring_queue.delete();
    wait_ring_reset_end();
    wait_idle("stall_resets ring_rst_n mid-group");
    expect_stall(1'b1, "stall after ring_rst_n in mid-group, set before it");
    stall_group(300);
    while (current == null || keys_taken < 120)
      @(tick);
    status_reads_after_ring_reset();
    ring_reset(RING_RESET_CYCLES);
    ring_queue.delete();
    wait_ring_reset_end();
    wait_idle("stall_resets ring_rst_n offered group");
    expect_stall(1'b0, "stall after ring_rst_n in mid-group, clear before it");

    // both resets together in mid-group with the flag set
    stall_group(300);
    pause_keys_at(40, 6);
    while (keys_taken < 120)
      @(tick);
    fork
      ring_reset(RING_RESET_CYCLES);
      core_reset(RESET_CYCLES);
    join
    ring_queue.delete();
    wait_reset_end();
    wait_ring_reset_end();
    expect_stall(1'b0, "stall after both resets in mid-group");
    status_polling = 1'b0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    print_summary();
    if (errors == 0 && bench_idle()) begin
      if (test_name == "workload") begin
        $display("FIGURE group_cycles %0d", figure_group_cycles);
        $display("FIGURE last_beat_cycles %0d", figure_last_beat_cycles);
      end
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void print_summary();
    $display("SUMMARY test %s seed %0d: %0d groups and %0d beats checked, %0d ring answers checked (%0d STATUS reads not settled), %0d core and %0d ring resets, %0d errors, %0d cycles",
             test_name, seed, groups_checked, beats_checked, ring_checked, ring_unchecked, core_resets, ring_resets, errors, cycle);
    if (held_ones > 0)
      $display("SUMMARY HELD: %0d reads, %0d of them 1, the earliest 1 %0.1f ns after a write (floor %0.1f)%s",
               held_reads, held_ones, held_earliest, held_earliest_bound(),
               held_after_arrival < 1.0e9 ? $sformatf(" and %0.1f ns after HOLD arrived (floor %0.1f)", held_after_arrival, held_arrival_floor()) : "");
    else
      $display("SUMMARY HELD: %0d reads, none of them 1", held_reads);
    foreach (held_latency[k])
      if (held_latency_bound[k] > 0.0)
        $display("SUMMARY HELD latency after %s: %0.1f ns, bound %0.1f ns",
                 k == LATENCY_WRITE ? "a HOLD write" : k == LATENCY_DONE ? "seq_done" : "rst_n",
                 held_latency[k], held_latency_bound[k]);
    if (test_name == "held")
      $display("SUMMARY HELD race: %0d starts in the cycle of arrival, %0d before, %0d refused; %0d groups started between a clear and a set",
               race_hits, race_early, race_refused, gap_starts);
    $display("SUMMARY STALL: %0d reads, %0d of them 1, %0d against a case, %0d first reads after ring_rst_n; %0d starts with both stream readies low, %0d in the cycle of seq_done and %0d in the cycle after; %0d stalls in the first cycle of rst_n low",
             stall_reads, stall_ones, stall_expects, stall_first_reads, stall_start_checks, stall_starts_with_done,
             stall_starts_after_done, stall_reset_sets);
    if (!bench_idle())
      $display("ERROR the run ended with work outstanding (%0d beats owed, group running %0d)", expected_beats.size(), current != null);
  endfunction

  initial begin : main
    string test_list [$];
    int    list_start = 0;
    foreach (slot_tag[s]) begin
      slot_tag[s] = 0;
      slot_last_group[s] = -1;
      slot_beat[s] = 0;
      slot_scale[s] = '0;
      slot_write_cycle[s] = -100;
      for (int w = 0; w < SLOT_WORDS; w++)
        slot_known[s][w] = 1'b0;
    end
    history_set(HISTORY_GROUPS, 32'd0);
    history_set(HISTORY_CYCLES, 32'd0);
    history_set(HISTORY_STATUS, 32'd0);
    #(0.01);
    $display("test %s seed %0d period %0.3f ns ring_id %0d", test_name, seed, period_ns, ring_id);
    check_model();

    // both resets from the first cycle
    core_reset_hold = RESET_CYCLES + 16;
    ring_reset_hold = RING_RESET_CYCLES + 2;
    wait_reset_end();
    while (!ring_rst_n)
      @(ring_tick);
    wait_ring_cycles(3);

    // A comma-separated list runs its tests in order, in one run
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(test_name.substr(list_start, i - 1));
        list_start = i + 1;
      end
    foreach (test_list[t])
      case (test_list[t])
        "workload":     test_workload();
        "random":       test_random();
        "reset_core":   test_reset_core();
        "reset_ring":   test_reset_ring();
        "reset_both":   test_reset_both();
        "corners":      test_corners();
        "long":         test_long();
        "review":       test_review();
        "ring":         test_ring();
        "held":         test_held();
        "held_resets":  test_held_resets();
        "stall":        test_stall();
        "stall_resets": test_stall_resets();
        default:        fail($sformatf("unknown test %s", test_list[t]));
      endcase
    wait_idle("end of run");
    finish_run();
  end

  // Watchdog: a cycle limit for the run, and no transfer for 40,000 cycles
  initial begin : watchdog
    longint limit;
    limit = 400000;
    void'($value$plusargs("cycles=%d", limit));
    #1;
    while (cycle < limit && cycle - last_progress < 40000)
      @(tick);
    fail($sformatf("watchdog: %0d cycles, the last transfer in cycle %0d", cycle, last_progress));
    finish_run();
  end

endmodule
