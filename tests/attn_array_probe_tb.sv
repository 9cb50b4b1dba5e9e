// ============================================================================
// attn_array_probe_tb.sv : group counter, snapshot order and invariant bench
// ============================================================================

module attn_array_probe_tb;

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
  localparam int          TILES             = 16;
  localparam int          BEATS             = 33;
  localparam logic [3:0]  ADDR_STATUS       = 4'd1;
  localparam logic [3:0]  ADDR_GROUPS       = 4'd2;
  localparam logic [3:0]  ADDR_CYCLES       = 4'd3;
  // 1.5 times the largest snapshot age of 160 ns
  localparam realtime     SETTLE_NS         = 240.0;

  real         period_ns = 1.0;
  int          seed = 1;
  string       test_name = "carry";
  logic [31:0] groups_preset = 32'h0001_FFFE;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("groups_preset=%h", groups_preset));
    void'($urandom(seed));
    ring_id = 7'($urandom_range(126, 1));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(0.05 + 0.1 * real'($urandom_range(45, 1)));
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Probe counts
  // ==========================================================================

  // The probes below are bound into the spine, the ring slice and the tiles.
  // Each raises its count at time zero and its check counts as it works.
  int          seq_probes = 0;
  int          ring_probes = 0;
  int          tile_probes = 0;
  int          stall_probes = 0;
  bit          preset_applied = 1'b0;
  longint      written_checked = 0;
  longint      snapshot_checked = 0;
  longint      first_acc_checked = 0;
  longint      drain_ops_checked = 0;
  longint      stall_checked = 0;
  int          stall_resets_set = 0;

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  function automatic logic [7:0] element();
    logic [7:0] code;
    code = 8'($urandom);
    if (code[6:0] == 7'h7F)
      code[0] = 1'b0;
    return code;
  endfunction

  // ==========================================================================
  // Output sink
  // ==========================================================================

  int beats_seen = 0;
  int groups_sent = 0;
  int done_pulses = 0;
  bit sink_judging = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      beats_seen = 0;
    end else if (sink_judging) begin
      if (out_valid === 1'b1 && out_ready) begin
        if (out_last !== (beats_seen == BEATS - 1))
          fail($sformatf("out_last %b on beat %0d", out_last, beats_seen));
        beats_seen++;
        if (beats_seen == BEATS) begin
          beats_seen = 0;
          groups_sent++;
        end
      end
      if (seq_done === 1'b1)
        done_pulses++;
    end
  end

  always @(negedge clk)
    out_ready = ($urandom_range(99) < 80);

  // ==========================================================================
  // Group timing
  // ==========================================================================

  // CYCLES counts from the edge that accepts a start to the edge that samples
  // its seq_done. A start in the cycle of seq_done belongs to the next group.
  longint clk_count = 0;
  longint start_count = 0;
  int     group_cycles = 0;

  always @(posedge clk) begin
    clk_count++;
    if (rst_n && seq_done === 1'b1)
      group_cycles = int'(clk_count - start_count);
    if (rst_n && seq_start && seq_ready === 1'b1)
      start_count = clk_count;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic load_slot(logic [2:0] slot);
    for (int beat = 0; beat < 8; beat++) begin
      @(negedge clk);
      query_valid = 1'b1;
      query_slot  = slot;
      query_scale = 6'($urandom_range(2, 0));
      for (int lane = 0; lane < 32; lane++)
        query_data[8*lane +: 8] = element();
      do
        @(posedge clk);
      while (query_ready !== 1'b1);
      @(negedge clk);
      query_valid = 1'b0;
    end
  endtask

  task automatic send_keys(int count);
    int sent = 0;
    while (sent < count) begin
      @(negedge clk);
      key_valid = ($urandom_range(99) < 75);
      key_scale = 6'($urandom_range(1, 0));
      for (int lane = 0; lane < 64; lane++)
        key_data[8*lane +: 8] = element();
      @(posedge clk);
      if (key_valid && key_ready === 1'b1)
        sent++;
    end
    @(negedge clk);
    key_valid = 1'b0;
  endtask

  task automatic send_values(int count);
    int sent = 0;
    while (sent < count) begin
      @(negedge clk);
      value_valid = ($urandom_range(99) < 75);
      value_scale = 6'($urandom_range(1, 0));
      for (int lane = 0; lane < 64; lane++)
        value_data[8*lane +: 8] = element();
      @(posedge clk);
      if (value_valid && value_ready === 1'b1)
        sent++;
    end
    @(negedge clk);
    value_valid = 1'b0;
  endtask

  task automatic run_group(logic [2:0] slot, int keys);
    int done_before = done_pulses;
    @(negedge clk);
    seq_start = 1'b1;
    seq_slot  = slot;
    seq_keys  = 15'(keys - 1);
    do
      @(posedge clk);
    while (seq_ready !== 1'b1);
    @(negedge clk);
    seq_start = 1'b0;
    fork
      send_keys(keys);
      send_values(keys);
    join
    while (done_pulses == done_before)
      @(posedge clk);
  endtask

  task automatic wait_sent(int groups);
    while (groups_sent < groups)
      @(posedge clk);
  endtask

  // A read leaves the slice one ring_clk cycle after it enters
  task automatic ring_read(logic [3:0] addr, output logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_resp  = 1'b0;
    ring_in_id    = ring_id;
    ring_in_addr  = addr;
    ring_in_data  = $urandom;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    if (ring_out_valid !== 1'b1 || ring_out_resp !== 1'b1 || ring_out_addr !== addr || ring_out_id !== ring_id)
      fail($sformatf("read of address %0d not answered: valid %b resp %b addr %0d id %0d",
                     addr, ring_out_valid, ring_out_resp, ring_out_addr, ring_out_id));
    data = ring_out_data;
  endtask

  task automatic expect_groups(logic [31:0] expected, string where);
    logic [31:0] value;
    #(SETTLE_NS);
    ring_read(ADDR_GROUPS, value);
    if (value !== expected)
      fail($sformatf("GROUPS %h %s, expected %h", value, where, expected));
    else
      $display("GROUPS %h %s", value, where);
  endtask

  // ==========================================================================
  // Snapshot reads
  // ==========================================================================

  logic [3:0]  train_addr [$];
  logic [31:0] train_data [$];
  bit          train_stop = 1'b0;
  int          changes_read = 0;
  int          changes_cycles_first = 0;

  // One read in every ring_clk cycle, CYCLES and GROUPS in turn, until
  // train_stop is set. Each answer is taken one cycle after its message.
  task automatic read_train(bit cycles_first);
    logic [3:0] addr;
    logic [3:0] asked;
    bit         pending;
    addr    = cycles_first ? ADDR_CYCLES : ADDR_GROUPS;
    pending = 1'b0;
    train_addr.delete();
    train_data.delete();
    forever begin
      @(negedge ring_clk);
      if (pending) begin
        if (ring_out_valid !== 1'b1 || ring_out_resp !== 1'b1 || ring_out_addr !== asked || ring_out_id !== ring_id)
          fail($sformatf("read %0d of address %0d not answered: valid %b resp %b addr %0d id %0d",
                         train_addr.size(), asked, ring_out_valid, ring_out_resp, ring_out_addr, ring_out_id));
        train_addr.push_back(asked);
        train_data.push_back(ring_out_data);
      end
      if (train_stop) begin
        ring_in_valid = 1'b0;
        return;
      end
      ring_in_valid = 1'b1;
      ring_in_write = 1'b0;
      ring_in_resp  = 1'b0;
      ring_in_id    = ring_id;
      ring_in_addr  = addr;
      ring_in_data  = $urandom;
      asked   = addr;
      pending = 1'b1;
      addr    = (addr == ADDR_CYCLES) ? ADDR_GROUPS : ADDR_CYCLES;
    end
  endtask

  // STATUS, GROUPS and CYCLES reach the ring as one snapshot, so once a read
  // returns the new snapshot, no later read may return the old one
  task automatic judge_train(logic [31:0] old_groups, logic [31:0] old_cycles,
                             logic [31:0] new_groups, logic [31:0] new_cycles, string where);
    int    first_new = -1;
    bit    is_cycles;
    bit    is_old;
    bit    is_new;
    string name;
    for (int i = 0; i < train_data.size(); i++) begin
      is_cycles = (train_addr[i] == ADDR_CYCLES);
      name      = is_cycles ? "CYCLES" : "GROUPS";
      is_old    = (train_data[i] === (is_cycles ? old_cycles : old_groups));
      is_new    = (train_data[i] === (is_cycles ? new_cycles : new_groups));
      if (!is_old && !is_new)
        fail($sformatf("%s %h in read %0d %s, expected %h before the change or %h after it", name, train_data[i], i, where,
                       is_cycles ? old_cycles : old_groups, is_cycles ? new_cycles : new_groups));
      else if (is_new && !is_old && first_new < 0)
        first_new = i;
      else if (is_old && !is_new && first_new >= 0)
        fail($sformatf("%s %h in read %0d %s is older than %s %h in read %0d", name, train_data[i], i, where,
                       train_addr[first_new] == ADDR_CYCLES ? "CYCLES" : "GROUPS", train_data[first_new], first_new));
    end

    if (first_new < 0) begin
      fail($sformatf("new snapshot not read %s in %0d reads", where, train_data.size()));
    end else begin
      changes_read++;
      if (first_new > 0 && train_addr[first_new] == ADDR_CYCLES && old_cycles !== new_cycles && old_groups !== new_groups)
        changes_cycles_first++;
      $display("SNAPSHOT %s: GROUPS %h, CYCLES %h first read in read %0d of %0d (%s)", where, new_groups, new_cycles,
               first_new, train_data.size(), train_addr[first_new] == ADDR_CYCLES ? "CYCLES" : "GROUPS");
    end
  endtask

  task automatic reset_both();
    fork
      core_reset();
      ring_reset();
    join
    repeat (8) @(posedge clk);
    sink_judging = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // GROUPS is preset just below the carry into bit 17, then counts across it
  task automatic test_carry();
    logic [31:0] base;
    logic [31:0] value;
    reset_both();
    base = preset_applied ? groups_preset : 32'd0;
    load_slot(3'd0);
    for (int group = 1; group <= 3; group++) begin
      run_group(3'd0, $urandom_range(6, 1));
      expect_groups(base + 32'(group), $sformatf("after group %0d", group));
    end
    ring_read(ADDR_CYCLES, value);
    if (value == 32'd0)
      fail("CYCLES reads zero after three groups");
    wait_sent(3);
    core_reset();
    expect_groups(32'd0, "after rst_n");
    run_group(3'd0, 2);
    expect_groups(32'd1, "after a group that follows rst_n");
  endtask

  // Resets of the minimum length land at random points of a group and of the
  // snapshot handshake. A group goes on through a ring reset alone.
  task automatic test_resets();
    int expected;
    int kind;
    bit group_finished;
    reset_both();
    load_slot(3'd1);
    expected = 0;
    for (int round = 0; round < 12; round++) begin
      run_group(3'd1, $urandom_range(4, 1));
      expected++;
      expect_groups(32'(expected), $sformatf("in round %0d", round));

      kind = round % 3;
      group_finished = 1'b0;
      fork
        begin
          run_group(3'd1, $urandom_range(6, 2));
          group_finished = 1'b1;
        end
      join_none
      repeat ($urandom_range(160, 1)) @(negedge clk);
      case (kind)
        0: core_reset();
        1: ring_reset();
        default: fork
          core_reset();
          begin
            #(real'($urandom_range(300, 0)));
            ring_reset();
          end
        join
      endcase

      if (kind == 1) begin
        while (!group_finished)
          @(posedge clk);
        expected++;
      end else begin
        disable fork;
        key_valid   = 1'b0;
        value_valid = 1'b0;
        seq_start   = 1'b0;
        expected    = 0;
      end
      wait (rst_n && ring_rst_n);
      repeat (8) @(posedge clk);
      expect_groups(32'(expected), $sformatf("after the resets of round %0d", round));
    end
  endtask

  // Reads run back to back across each change of the snapshot: a done, a
  // ring reset with the copies at their reset values, and an rst_n. Every
  // kind of change is read once starting on CYCLES and once on GROUPS.
  task automatic test_snapshot();
    logic [31:0] groups_now;
    logic [31:0] cycles_now;
    bit          cycles_first;
    int          groups_run;
    reset_both();
    load_slot(3'd2);
    repeat (2) @(posedge ring_clk);
    groups_now = 32'd0;
    cycles_now = 32'd0;
    groups_run = 0;

    for (int round = 0; round < 8; round++) begin
      // Small and large groups alternate, so that CYCLES changes at every done
      cycles_first = (round % 2 == 0);
      train_stop   = 1'b0;
      fork
        read_train(cycles_first);
        begin
          run_group(3'd2, cycles_first ? $urandom_range(3, 1) : $urandom_range(10, 7));
          #(SETTLE_NS);
          train_stop = 1'b1;
        end
      join
      groups_run++;
      judge_train(groups_now, cycles_now, groups_now + 32'd1, 32'(group_cycles), $sformatf("at the done of round %0d", round));
      groups_now = groups_now + 32'd1;
      cycles_now = 32'(group_cycles);

      // The first message after ring_rst_n rises is dropped, so the train
      // starts one cycle later
      if (round == 1 || round == 2) begin
        ring_reset();
        train_stop = 1'b0;
        fork
          read_train(round == 1);
          begin
            #(SETTLE_NS);
            train_stop = 1'b1;
          end
        join
        judge_train(32'd0, 32'd0, groups_now, cycles_now, $sformatf("after the ring reset of round %0d", round));
      end

      // Each train starts on the ring_clk edge of its rst_n, so the change
      // lands at the same read of both, and one of them reads CYCLES there
      if (round == 4 || round == 6) begin
        wait_sent(groups_run);
        train_stop = 1'b0;
        @(posedge ring_clk);
        fork
          read_train(round == 4);
          begin
            core_reset();
            #(SETTLE_NS);
            train_stop = 1'b1;
          end
        join
        judge_train(groups_now, cycles_now, 32'd0, 32'd0, $sformatf("after the rst_n of round %0d", round));
        groups_now = 32'd0;
        cycles_now = 32'd0;
      end
    end

    $display("SNAPSHOT %0d changes read, %0d first seen on CYCLES", changes_read, changes_cycles_first);
    if (changes_cycles_first == 0)
      fail("no change of the snapshot was first seen on a CYCLES read");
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
    #1;
    if (seq_probes != 0 && seq_probes != 1)
      fail($sformatf("%0d sequencer probes bound, expected 1", seq_probes));
    if (ring_probes != 0 && ring_probes != 1)
      fail($sformatf("%0d ring probes bound, expected 1", ring_probes));
    if (tile_probes != 0 && tile_probes != TILES)
      fail($sformatf("%0d tile probes bound, expected %0d", tile_probes, TILES));
    if (stall_probes != 0 && stall_probes != 1)
      fail($sformatf("%0d stall probes bound, expected 1", stall_probes));
    // A flattened copy of the array, as the mutants run on, has no sequencer,
    // ring or tile module left to bind to. The port checks still run there.
    if (seq_probes == 0)
      $display("NOTE sequencer probe not bound: no GROUPS preset and no WRITE check in this run");
    if (ring_probes == 0)
      $display("NOTE ring probe not bound: no snapshot check in this run");
    if (tile_probes == 0)
      $display("NOTE tile probes not bound: no broadcast op check in this run");
    if (stall_probes == 0)
      $display("NOTE stall probe not bound: no check of the STALL flag in this run");

    case (test_name)
      "carry":    test_carry();
      "resets":   test_resets();
      "snapshot": test_snapshot();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);

    if (seq_probes == 1 && written_checked == 0)
      fail("no group_written seen by the sequencer probe");
    if (ring_probes == 1 && snapshot_checked == 0)
      fail("no snapshot request seen by the ring probe");
    if (tile_probes == TILES && (first_acc_checked == 0 || drain_ops_checked == 0))
      fail("no broadcast op judged by the tile probes");
    if (test_name == "carry" && seq_probes == 1 && !preset_applied)
      fail("GROUPS preset not applied");
    if (stall_probes == 1 && stall_checked == 0)
      fail("STALL flag never judged by the stall probe");
    if (test_name == "resets" && stall_probes == 1 && stall_resets_set == 0)
      fail("no core reset met a set STALL flag");

    $display("SUMMARY test %s seed %0d: %0d done pulses, %0d groups sent, preset %0s, %0d group writes, %0d snapshot cycles, %0d first ACC ops, %0d drain ops, %0d STALL cycles, %0d core resets with STALL set, %0d errors",
             test_name, seed, done_pulses, groups_sent, preset_applied ? "applied" : "not applied",
             written_checked, snapshot_checked, first_acc_checked, drain_ops_checked, stall_checked, stall_resets_set, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

// ============================================================================
// Sequencer probe
// ============================================================================

// Writes the group counter once after the first reset when the run names a
// preset, and holds group_written to the WRITE state, which seq_done relies on.
module attn_array_seq_probe (
  input logic clk,
  input logic rst,
  input logic group_written,
  input logic in_write
);

  logic [31:0] preset;
  bit          preset_wanted;
  bit          preset_done = 1'b0;

  initial begin
    $root.attn_array_probe_tb.seq_probes++;
    preset_wanted = $value$plusargs("groups_preset=%h", preset);
  end

  always @(negedge clk) begin
    if (preset_wanted && !preset_done && rst === 1'b0) begin
      attn_seq.groups = preset;
      preset_done = 1'b1;
      $root.attn_array_probe_tb.preset_applied = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst === 1'b0 && group_written === 1'b1) begin
      assert (in_write === 1'b1)
        else $error("group_written outside the WRITE state");
      $root.attn_array_probe_tb.written_checked++;
    end
  end

endmodule

// ============================================================================
// Stall probe
// ============================================================================

// Follows the STALL flag's definition from the ports and holds the flag
// register to it in every cycle. The sequencer's reset reaches the flag two
// cycles behind the rst_n pin, so in the two cycles after the pin falls the
// flag must still hold, or set on a stall in the pin's first low cycle. A
// snapshot may carry either value there, which no port check can tell apart.
module attn_array_stall_probe (
  input logic clk,
  input logic rst_n_pin,
  input logic seq_start,
  input logic seq_ready,
  input logic key_ready,
  input logic key_valid,
  input logic value_ready,
  input logic value_valid,
  input logic stall
);

  logic       expected = 1'bx;
  logic       next;
  logic       stalled;
  logic [1:0] rst_n_history = 2'bxx;
  int         since_fall = -1;

  initial $root.attn_array_probe_tb.stall_probes++;

  always @(posedge clk) begin
    // Cycles since the pin fell, r being its first low cycle
    if (rst_n_pin === 1'b0 && rst_n_history[0] === 1'b1)
      since_fall = 0;
    else if (since_fall >= 0 && since_fall < 8)
      since_fall++;
    else
      since_fall = -1;

    if (expected !== 1'bx) begin
      assert (stall === expected)
        else begin
          $error("STALL %b, expected %b%s", stall, expected,
                 (since_fall >= 0 && since_fall <= 3) ? $sformatf(" in cycle r + %0d of a core reset", since_fall) : "");
          $root.attn_array_probe_tb.errors++;
        end
      $root.attn_array_probe_tb.stall_checked++;
      if (since_fall == 1 && expected === 1'b1)
        $root.attn_array_probe_tb.stall_resets_set++;
    end

    // Next value, first matching row first
    stalled = (key_ready & ~key_valid) | (value_ready & ~value_valid);
    if (rst_n_history[1] === 1'b0)
      next = 1'b0;
    else if (rst_n_history[1] !== 1'b1)
      next = 1'bx;
    else if ((seq_start & seq_ready) === 1'b1)
      next = 1'b0;
    else if ((seq_start & seq_ready) !== 1'b0)
      next = 1'bx;
    else if (stalled === 1'b1)
      next = 1'b1;
    else if (stalled !== 1'b0)
      next = 1'bx;
    else
      next = expected;

    rst_n_history = {rst_n_history[0], rst_n_pin};
    expected      = next;
  end

endmodule

// ============================================================================
// Ring probe
// ============================================================================

// The ring side copies the snapshot in the first cycle of a request. Every
// later cycle of the request must see the same snapshot data.
module attn_array_ring_probe (
  input logic        ring_clk,
  input logic        ring_rst,
  input logic        request,
  input logic [95:0] data
);

  bit          in_request = 1'b0;
  logic [95:0] held;

  initial $root.attn_array_probe_tb.ring_probes++;

  always @(posedge ring_clk) begin
    if (ring_rst === 1'b1 || request !== 1'b1) begin
      in_request = 1'b0;
    end else if (!in_request) begin
      in_request = 1'b1;
      held = data;
    end else begin
      assert (data === held)
        else $error("snapshot data changed from %h to %h during a request", held, data);
      $root.attn_array_probe_tb.snapshot_checked++;
    end
  end

endmodule

// ============================================================================
// Tile probe
// ============================================================================

// Out of reset, an op other than ACC that carries a nonzero p or shift (a
// LOAD, or the NOP that a LOAD leaves past its last hop) must be followed by
// an ACC with shift code 63, which clears the accumulator, before any drain
// op. Drain ops carry zero p and zero shift.
module attn_array_tile_probe #(
  parameter int ROWS = 2
) (
  input logic                clk,
  input logic                reset,
  input logic [ROWS*3-1:0]   op,
  input logic [ROWS*8-1:0]   data,
  input logic [ROWS*6-1:0]   arg
);

  localparam logic [2:0] OP_ACC    = 3'd2;
  localparam logic [2:0] OP_DLOAD  = 3'd3;
  localparam logic [2:0] OP_DSHIFT = 3'd4;

  bit [ROWS-1:0] clear_pending = '0;

  initial $root.attn_array_probe_tb.tile_probes++;

  always @(posedge clk) begin
    if (reset === 1'b0) begin
      for (int r = 0; r < ROWS; r++) begin
        if (op[3*r +: 3] == OP_ACC) begin
          if (clear_pending[r]) begin
            assert (arg[6*r +: 6] == 6'd63)
              else $error("row %0d: first ACC after a LOAD has shift %0d", r, arg[6*r +: 6]);
            $root.attn_array_probe_tb.first_acc_checked++;
          end
          clear_pending[r] = 1'b0;
        end else if (op[3*r +: 3] == OP_DLOAD || op[3*r +: 3] == OP_DSHIFT) begin
          assert (data[8*r +: 7] == 7'd0 && arg[6*r +: 6] == 6'd0 && !clear_pending[r])
            else $error("row %0d: drain op %0d with p %h, shift %0d, %0s", r, op[3*r +: 3], data[8*r +: 8], arg[6*r +: 6],
                        clear_pending[r] ? "after a LOAD with no ACC between" : "no LOAD pending");
          $root.attn_array_probe_tb.drain_ops_checked++;
        end else if (data[8*r +: 7] != 7'd0 || arg[6*r +: 6] != 6'd0) begin
          clear_pending[r] = 1'b1;
        end
      end
    end
  end

endmodule

bind attn_seq attn_array_seq_probe u_probe (
  .clk           (clk),
  .rst           (rst),
  .group_written (group_written),
  .in_write      (state == WRITE)
);

bind attn_seq attn_array_stall_probe u_stall_probe (
  .clk         (clk),
  .rst_n_pin   (rst_n_pin),
  .seq_start   (seq_start),
  .seq_ready   (seq_ready),
  .key_ready   (key_ready),
  .key_valid   (key_valid),
  .value_ready (value_ready),
  .value_valid (value_valid),
  .stall       (stall)
);

bind attn_ring attn_array_ring_probe u_probe (
  .ring_clk (ring_clk),
  .ring_rst (ring_rst),
  .request  (snapshot_req_ring),
  .data     (snapshot_data)
);

bind attn_tile attn_array_tile_probe #(.ROWS(2)) u_probe (
  .clk   (clk),
  .reset (reset),
  .op    ({g_row[1].op_q, g_row[0].op_q}),
  .data  ({g_row[1].data_q, g_row[0].data_q}),
  .arg   ({g_row[1].arg_q, g_row[0].arg_q})
);
