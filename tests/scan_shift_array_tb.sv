// =============================================================================
// scan_shift_array_tb.sv : scan shift through all 37 chains of the top
// =============================================================================

`timescale 1ps/1ps

module scan_shift_array_tb;

  localparam int CHAINS      = 37;
  localparam int TILE_CHAINS = 32;
  localparam int RING_CHAIN  = 36;
  localparam int PERIOD      = 10000;
  localparam int WORDS       = 256;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              ring_rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              run;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;
  int                length   [CHAINS];
  logic              inverted [CHAINS];
  logic [63:0]       query_words  [WORDS];
  logic [63:0]       output_words [WORDS];
  int                top_flops;
  int                tile_flops;
  int                top_total;
  int                tile_total [16];
  int                enable_errors;
  int                reset_writes;
  int                errors;

  // ---------------------------------------------------------------------------
  // Top in shift mode
  // ---------------------------------------------------------------------------

  attn_array dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .key_valid      (1'b0),
    .key_data       ('0),
    .key_scale      ('0),
    .key_ready      (),
    .value_valid    (1'b0),
    .value_data     ('0),
    .value_scale    ('0),
    .value_ready    (),
    .query_valid    (1'b0),
    .query_slot     ('0),
    .query_data     ('0),
    .query_scale    ('0),
    .query_ready    (),
    .out_valid      (),
    .out_data       (),
    .out_last       (),
    .out_ready      (1'b0),
    .seq_start      (1'b0),
    .seq_slot       ('0),
    .seq_keys       ('0),
    .seq_ready      (),
    .seq_done       (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_id        ('0),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_resp   (1'b0),
    .ring_in_id     ('0),
    .ring_in_addr   ('0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_resp  (),
    .ring_out_id    (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  for (genvar c = 0; c < RING_CHAIN; c++) begin : g_chain
    scan_chain #(.INDEX(c)) chain (
      .clk      (clk),
      .run      (run),
      .scan_in  (scan_in[c]),
      .scan_out (scan_out[c]),
      .done     (done[c]),
      .failed   (failed[c]),
      .length   (length[c]),
      .inverted (inverted[c])
    );
  end

  scan_chain #(.INDEX(RING_CHAIN)) ring_chain (
    .clk      (ring_clk),
    .run      (run),
    .scan_in  (scan_in[RING_CHAIN]),
    .scan_out (scan_out[RING_CHAIN]),
    .done     (done[RING_CHAIN]),
    .failed   (failed[RING_CHAIN]),
    .length   (length[RING_CHAIN]),
    .inverted (inverted[RING_CHAIN])
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks shift at 100 MHz. ring_clk runs a quarter period behind, as
  // no chain mixes the two.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------
  // SRAM contents and enables
  // ---------------------------------------------------------------------------

  // Both SRAMs are filled before the shift and must come out unchanged. The
  // chip enables must stay low at every clock edge of the shift.
  initial begin
    for (int w = 0; w < WORDS; w++) begin
      query_words[w]  = {$urandom(), $urandom()};
      output_words[w] = {$urandom(), $urandom()};
      dut.\u_query_buf.u_sram.u_ram .memory[w] = query_words[w];
      dut.\u_out_buf.u_sram.u_ram .memory[w]   = output_words[w];
    end
  end

  always @(posedge clk) begin
    if (run && scan_en && !(&done)) begin
      if (dut.\u_query_buf.u_sram.u_ram .ce_in !== 1'b0 || dut.\u_out_buf.u_sram.u_ram .ce_in !== 1'b0) begin
        if (enable_errors < 5) begin
          $display("SRAM chip enable not low during the shift at %0t: query %b, output %b", $time,
                   dut.\u_query_buf.u_sram.u_ram .ce_in, dut.\u_out_buf.u_sram.u_ram .ce_in);
        end
        enable_errors++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    enable_errors = 0;
    if (!$value$plusargs("top_flops=%d", top_flops) || !$value$plusargs("tile_flops=%d", tile_flops)) begin
      $fatal(1, "SCAN FAIL: the flip-flops of the netlists are not given (+top_flops=N +tile_flops=N)");
    end
    run = 1'b1;
    wait (&done);
    #(PERIOD);

    // -------------------------------------------------------------------------
    // Reset after the shift
    // -------------------------------------------------------------------------

    // Both resets fall with scan_en, as the integration notes ask, and hold
    // for 64 clk and 8 ring_clk cycles. Every register starts from shifted
    // data, and no SRAM write may follow from it.
    // The last shift leaves the query buffer's write registers in the state
    // that the write guard must bar: a write in flight, with the pin high in
    // its history and the guard's own scan registers clear. +guard_off holds
    // the off-chain register at 0, and must then fail.
    reset_writes = 0;
    @(negedge clk);
    dut.\u_query_buf.writing$_DFFE_PP_ .QN          = 1'b0;
    dut.\u_query_buf.write_word[0]$_DFFE_PP_ .QN    = 1'b1;
    dut.\u_query_buf.write_word[1]$_DFFE_PP_ .QN    = 1'b1;
    dut.\u_query_buf.pin_history[0]$_DFF_P_ .QN     = 1'b0;
    dut.\u_query_buf.pin_history[1]$_DFF_P_ .QN     = 1'b0;
    dut.\u_query_buf.pin_history[2]$_DFF_P_ .QN     = 1'b0;
    dut.\u_query_buf.pin_history[3]$_DFF_P_ .QN     = 1'b0;
    dut.\u_query_buf.shift_recent[0]$_DFF_P_ .QN    = 1'b1;
    dut.\u_query_buf.shift_recent[1]$_DFF_P_ .QN    = 1'b1;
    dut.\u_query_buf.shift_recent[2]$_DFF_P_ .QN    = 1'b1;
    if ($test$plusargs("guard_off")) begin
      force dut.\u_query_buf.shift_seen$_DFF_P_ .QN = 1'b1;
    end
    scan_en    = 1'b0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (64) begin
      @(posedge clk);
      if (dut.\u_query_buf.u_sram.u_ram .ce_in !== 1'b0 && dut.\u_query_buf.u_sram.u_ram .we_in !== 1'b0 ||
          dut.\u_out_buf.u_sram.u_ram .ce_in !== 1'b0 && dut.\u_out_buf.u_sram.u_ram .we_in !== 1'b0) begin
        if (reset_writes < 5) begin
          $display("SRAM write during the reset after the shift at %0t: query ce %b we %b, output ce %b we %b", $time,
                   dut.\u_query_buf.u_sram.u_ram .ce_in, dut.\u_query_buf.u_sram.u_ram .we_in,
                   dut.\u_out_buf.u_sram.u_ram .ce_in, dut.\u_out_buf.u_sram.u_ram .we_in);
        end
        reset_writes++;
      end
    end
    @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (16) @(posedge clk);

    // -------------------------------------------------------------------------
    // Table
    // -------------------------------------------------------------------------

    errors    = 0;
    top_total = 0;
    for (int t = 0; t < 16; t++) begin
      tile_total[t] = 0;
    end
    $display("%5s  %9s  %8s  %6s  %8s  %s", "chain", "clock", "contents", "length", "inverted", "result");
    for (int c = 0; c < CHAINS; c++) begin
      $display("%5d  %9s  %8s  %6d  %8s  %s", c, (c == RING_CHAIN) ? "ring_clk" : "clk",
               (c < TILE_CHAINS) ? $sformatf("tile %0d", c / 2) : "top", length[c],
               inverted[c] ? "yes" : "no", failed[c] ? "FAIL" : "pass");
      errors += failed[c];
      if (c < TILE_CHAINS) begin
        tile_total[c / 2] += (length[c] > 0) ? length[c] : 0;
      end else begin
        top_total += (length[c] > 0) ? length[c] : 0;
      end
    end

    // Every flip-flop must sit on a chain
    $display("top flip-flops on chains %0d, in the netlist %0d", top_total, top_flops);
    if (top_total != top_flops) begin
      errors++;
    end
    for (int t = 0; t < 16; t++) begin
      if (tile_total[t] != tile_flops) begin
        $display("tile %0d chains hold %0d flip-flops, the tile netlist %0d", t, tile_total[t], tile_flops);
        errors++;
      end
    end

    // SRAMs untouched by the shift and the reset after it
    for (int w = 0; w < WORDS; w++) begin
      if (dut.\u_query_buf.u_sram.u_ram .memory[w] !== query_words[w]) begin
        $display("query SRAM word %0d changed during the shift or the reset after it", w);
        errors++;
      end
      if (dut.\u_out_buf.u_sram.u_ram .memory[w] !== output_words[w]) begin
        $display("output SRAM word %0d changed during the shift or the reset after it", w);
        errors++;
      end
    end
    $display("SRAM chip enables high during the shift: %0d edges", enable_errors);
    $display("SRAM writes during the reset after the shift: %0d edges", reset_writes);
    errors += enable_errors + reset_writes;

    if (errors) begin
      $error("SCAN FAIL: %0d errors", errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
