// ============================================================================
// attn_tile_gate_tb.sv : tile clock gates and valid flags against ops
// ============================================================================

// ============================================================================
// Gate observations
// ============================================================================

// The probes bind to the kit's clock gate cell, whose module keeps its name
// in the RTL and in the flattened RTL of the mutant runs, where the tile's
// own hierarchy is gone. A probe cannot tell its row from its instance name
// there, so each gate's enable is compared with both rows' expected enables
// and must agree with exactly one of them.
package attn_tile_gate_pkg;

  localparam int GATES = 16;

  int     gates_seen = 0;
  bit     checking = 1'b0;
  longint cycle = 0;
  logic   expected_open [2] = '{1'b0, 1'b0};
  int     checked       [GATES];
  longint differs_at    [GATES][2];

endpackage

module attn_tile_gate_probe (
  input wire CLK,
  input wire ENA
);

  int number;

  initial begin
    number = attn_tile_gate_pkg::gates_seen;
    attn_tile_gate_pkg::gates_seen++;
    if (number < attn_tile_gate_pkg::GATES) begin
      attn_tile_gate_pkg::differs_at[number][0] = -1;
      attn_tile_gate_pkg::differs_at[number][1] = -1;
    end
  end

  always @(posedge CLK) begin
    if (attn_tile_gate_pkg::checking && number < attn_tile_gate_pkg::GATES) begin
      attn_tile_gate_pkg::checked[number]++;
      for (int row = 0; row < 2; row++) begin
        if (ENA !== attn_tile_gate_pkg::expected_open[row] && attn_tile_gate_pkg::differs_at[number][row] < 0)
          attn_tile_gate_pkg::differs_at[number][row] = attn_tile_gate_pkg::cycle;
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L attn_tile_gate_probe gate_probe (.CLK(CLK), .ENA(ENA));

// ============================================================================
// Bench
// ============================================================================

module attn_tile_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] OP_NOP    = 3'd0;
  localparam logic [2:0] OP_LOAD   = 3'd1;
  localparam logic [2:0] OP_ACC    = 3'd2;
  localparam logic [2:0] OP_DLOAD  = 3'd3;
  localparam logic [2:0] OP_DSHIFT = 3'd4;

  localparam int CYCLES       = 3000;
  localparam int RESET_CYCLES = 64;
  localparam int FIRST_CHECK  = 8;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] key_in = '0;
  logic        key_in_valid = 1'b0;
  logic [63:0] value_in = '0;
  logic        value_in_valid = 1'b0;
  logic [87:0] score_in = '0;
  logic [33:0] bcast_in = '0;

  logic [1:0]  scan_out;
  logic [63:0] key_out;
  logic        key_out_valid;
  logic [63:0] value_out;
  logic        value_out_valid;
  logic [87:0] score_out;
  logic [1:0]  score_out_valid;
  logic [33:0] bcast_out;

  attn_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .key_in          (key_in),
    .key_in_valid    (key_in_valid),
    .key_out         (key_out),
    .key_out_valid   (key_out_valid),
    .value_in        (value_in),
    .value_in_valid  (value_in_valid),
    .value_out       (value_out),
    .value_out_valid (value_out_valid),
    .score_in        (score_in),
    .score_out       (score_out),
    .score_out_valid (score_out_valid),
    .bcast_in        (bcast_in),
    .bcast_out       (bcast_out)
  );

  // --------------------------------------------------------------------------
  // Clock and watchdog
  // --------------------------------------------------------------------------

  real period_ns = 1.0;
  int  seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(period_ns * (CYCLES + 200));
    $display("BENCH FAIL watchdog: the run did not end");
    $fatal(1, "watchdog");
  end

  // --------------------------------------------------------------------------
  // History of what was presented, one entry per cycle
  // --------------------------------------------------------------------------

  logic        rst_n_at       [CYCLES];
  logic        key_valid_at   [CYCLES];
  logic        value_valid_at [CYCLES];
  logic [63:0] key_at         [CYCLES];
  logic [63:0] value_at       [CYCLES];
  logic [16:0] bcast_at       [CYCLES][2];

  int errors = 0;
  int cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // The tile registers rst_n at its pin, so its reset acts one cycle after
  // the pin, and leaves one cycle after it.
  function automatic bit in_reset(int at);
    return !rst_n_at[at - 1];
  endfunction

  // Anything presented in cycle n and still in flight is discarded by a
  // reset in any cycle from n on.
  function automatic bit live(int first, int last);
    for (int at = first; at <= last; at++) begin
      if (in_reset(at))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [2:0] op_of(int at, int row);
    return bcast_at[at][row][16:14];
  endfunction

  function automatic logic [1:0] hops_of(int at, int row);
    return bcast_at[at][row][1:0];
  endfunction

  // --------------------------------------------------------------------------
  // Expected outputs
  // --------------------------------------------------------------------------

  // The gated registers of a row take a new value only for ops that write
  // them. ACC and DSHIFT pass the PE's two stages in the two cycles after
  // the pin register (product or neighbour, then the accumulator). A LOAD
  // with hop count 0 writes the query register in the second of them. NOP,
  // DLOAD and a LOAD for farther tiles write nothing. A reset opens every
  // gate.
  function automatic logic gate_open(int at, int row);
    logic enable;
    enable = in_reset(at);
    for (int age = 1; age <= 2; age++) begin
      if ((op_of(at - age, row) == OP_ACC || op_of(at - age, row) == OP_DSHIFT) && live(at - age, at))
        enable = 1'b1;
    end
    if (op_of(at - 2, row) == OP_LOAD && hops_of(at - 2, row) == 2'd0 && live(at - 2, at))
      enable = 1'b1;
    return enable;
  endfunction

  // data and arg of a NOP are not specified
  function automatic logic [16:0] bcast_expected(int at, int row);
    logic [16:0] word;
    word = bcast_at[at - 1][row];
    if (!live(at - 1, at - 1))
      word[16:14] = OP_NOP;
    if (word[16:14] == OP_LOAD) begin
      if (word[1:0] == 2'd0)
        word[16:14] = OP_NOP;
      word[1:0] = word[1:0] - 2'd1;
    end
    return word;
  endfunction

  function automatic bit bcast_matches(logic [16:0] seen, logic [16:0] expected);
    if (expected[16:14] == OP_NOP)
      return seen[16:14] === OP_NOP;
    return seen === expected;
  endfunction

  // key in cycle n gives its score in n + 4, a drain op in n + 3
  function automatic logic score_valid_expected(int at, int row);
    logic valid;
    valid = key_valid_at[at - 4] && live(at - 4, at - 1);
    if ((op_of(at - 3, row) == OP_DLOAD || op_of(at - 3, row) == OP_DSHIFT) && live(at - 3, at - 1))
      valid = 1'b1;
    return valid;
  endfunction

  // --------------------------------------------------------------------------
  // Record, check and predict at every rising edge
  // --------------------------------------------------------------------------

  int gate_open_expected [2];
  int checked_cycles = 0;

  always @(posedge clk) begin
    rst_n_at[cycle]       = rst_n;
    key_valid_at[cycle]   = key_in_valid;
    value_valid_at[cycle] = value_in_valid;
    key_at[cycle]         = key_in;
    value_at[cycle]       = value_in;
    bcast_at[cycle][0]    = bcast_in[16:0];
    bcast_at[cycle][1]    = bcast_in[33:17];

    if (cycle >= FIRST_CHECK) begin
      checked_cycles++;

      if (key_out_valid !== (key_valid_at[cycle - 1] && live(cycle - 1, cycle - 1)))
        fail($sformatf("key_out_valid %b", key_out_valid));
      if (value_out_valid !== (value_valid_at[cycle - 1] && live(cycle - 1, cycle - 1)))
        fail($sformatf("value_out_valid %b", value_out_valid));
      if (key_out !== key_at[cycle - 1])
        fail("key_out is not the key row of the cycle before");
      if (value_out !== value_at[cycle - 1])
        fail("value_out is not the value row of the cycle before");

      for (int row = 0; row < 2; row++) begin
        if (!bcast_matches(bcast_out[17 * row +: 17], bcast_expected(cycle, row)))
          fail($sformatf("row %0d bcast_out %05h, expected %05h", row, bcast_out[17 * row +: 17], bcast_expected(cycle, row)));
        if (score_out_valid[row] !== score_valid_expected(cycle, row))
          fail($sformatf("row %0d score_out_valid %b", row, score_out_valid[row]));
      end
    end

    // expectation for the next cycle, read by the gate probes at its end
    attn_tile_gate_pkg::cycle <= cycle + 1;
    attn_tile_gate_pkg::checking <= cycle + 1 >= FIRST_CHECK;
    if (cycle + 1 >= FIRST_CHECK) begin
      for (int row = 0; row < 2; row++) begin
        attn_tile_gate_pkg::expected_open[row] <= gate_open(cycle + 1, row);
        if (gate_open(cycle + 1, row))
          gate_open_expected[row]++;
      end
    end

    cycle++;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  typedef enum int {IDLE, FILL, STREAM, DRAIN} phase_t;

  phase_t phase      [2];
  int     phase_left [2];
  int     drain_wait [2];
  int     resets = 0;

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  // p is positive and at most 2.0 (0x40)
  function automatic logic [7:0] p_code();
    return 8'($urandom_range(8'h40, 0));
  endfunction

  function automatic logic [5:0] shift_code();
    if (chance(10))
      return 6'd63;
    return 6'($urandom_range(44, 0));
  endfunction

  // One row's ops follow the spine's phases: LOADs back to back, ACCs with
  // gaps, and drain ops at least four cycles apart.
  function automatic logic [16:0] next_op(int row);
    logic [16:0] word;
    word = {OP_NOP, 8'($urandom), 6'($urandom)};
    if (phase_left[row] == 0) begin
      phase[row]      = phase_t'($urandom_range(3, 0));
      phase_left[row] = $urandom_range(40, 4);
    end
    phase_left[row]--;
    if (drain_wait[row] > 0)
      drain_wait[row]--;
    case (phase[row])
      FILL: begin
        word = {OP_LOAD, 8'($urandom), 4'($urandom), 2'($urandom_range(3, 0))};
      end
      STREAM: begin
        if (chance(80))
          word = {OP_ACC, p_code(), shift_code()};
      end
      DRAIN: begin
        if (drain_wait[row] == 0) begin
          word = {chance(25) ? OP_DLOAD : OP_DSHIFT, 8'($urandom), 6'($urandom)};
          drain_wait[row] = $urandom_range(6, 4);
        end
      end
      default: ;
    endcase
    return word;
  endfunction

  // Ops run on for two cycles of rst_n low at the tile and rows for four, as
  // the array delivers them when a reset falls in mid-traffic. Traffic
  // resumes in the first cycle with rst_n high.
  task automatic drive_cycle(int reset_age);
    logic ops_on;
    logic rows_on;
    ops_on  = reset_age < 2;
    rows_on = reset_age < 4;
    key_in         = {$urandom, $urandom};
    value_in       = {$urandom, $urandom};
    score_in       = {24'($urandom), $urandom, $urandom};
    key_in_valid   = rows_on && chance(70);
    value_in_valid = rows_on && chance(70);
    for (int row = 0; row < 2; row++) begin
      logic [16:0] word;
      word = next_op(row);
      if (!ops_on)
        word[16:14] = OP_NOP;
      bcast_in[17 * row +: 17] = word;
    end
  endtask

  initial begin
    int reset_start;
    int reset_length;
    int next_reset;

    phase_left = '{0, 0};
    drain_wait = '{0, 0};
    reset_start  = 0;
    reset_length = RESET_CYCLES;
    next_reset   = $urandom_range(500, 200);
    resets = 1;

    // resets of the minimum length or a little longer, 200 to 500 cycles apart
    @(negedge clk);
    while (cycle < CYCLES - 10) begin
      if (!rst_n && cycle >= reset_start + reset_length) begin
        rst_n = 1'b1;
        next_reset = cycle + $urandom_range(500, 200);
      end else if (rst_n && cycle >= next_reset && cycle < CYCLES - 200) begin
        rst_n = 1'b0;
        reset_start  = cycle;
        reset_length = RESET_CYCLES + (chance(50) ? 0 : $urandom_range(40, 1));
        resets++;
      end
      drive_cycle(rst_n ? -1 : cycle - reset_start);
      @(negedge clk);
    end

    @(posedge clk);
    #(0.01);
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Gate verdict and summary
  // --------------------------------------------------------------------------

  task automatic finish_run();
    int rows_matched [2];

    rows_matched = '{0, 0};
    if (attn_tile_gate_pkg::gates_seen != attn_tile_gate_pkg::GATES)
      fail($sformatf("%0d clock gates probed, expected %0d", attn_tile_gate_pkg::gates_seen, attn_tile_gate_pkg::GATES));

    for (int gate = 0; gate < attn_tile_gate_pkg::GATES && gate < attn_tile_gate_pkg::gates_seen; gate++) begin
      longint first_row0;
      longint first_row1;
      first_row0 = attn_tile_gate_pkg::differs_at[gate][0];
      first_row1 = attn_tile_gate_pkg::differs_at[gate][1];
      if (attn_tile_gate_pkg::checked[gate] != checked_cycles)
        fail($sformatf("gate %0d checked in %0d of %0d cycles", gate, attn_tile_gate_pkg::checked[gate], checked_cycles));
      if (first_row0 < 0 && first_row1 >= 0)
        rows_matched[0]++;
      else if (first_row1 < 0 && first_row0 >= 0)
        rows_matched[1]++;
      else
        fail($sformatf("gate %0d enable differs from row 0 from cycle %0d and from row 1 from cycle %0d",
                       gate, first_row0, first_row1));
    end

    for (int row = 0; row < 2; row++) begin
      if (rows_matched[row] != 8)
        fail($sformatf("%0d gates follow row %0d, expected 8", rows_matched[row], row));
      $display("row %0d: gate open in %0d of %0d checked cycles", row, gate_open_expected[row], checked_cycles);
    end
    $display("%0d resets, %0d cycles checked", resets, checked_cycles);

    if (errors == 0 && resets >= 3) begin
      $display("BENCH PASS");
    end else begin
      if (resets < 3)
        $display("ERROR only %0d resets", resets);
      $display("BENCH FAIL %0d errors", errors);
      $error("attn_tile_gate_tb failed");
    end
    $finish;
  endtask

endmodule
