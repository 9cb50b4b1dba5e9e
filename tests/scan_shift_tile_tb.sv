// =============================================================================
// scan_shift_tile_tb.sv : scan shift through both chains of the tile netlist
// =============================================================================

`timescale 1ps/1ps

module scan_shift_tile_tb;

  localparam int CHAINS = 2;
  localparam int PERIOD = 10000;

  logic              clk = 1'b0;
  logic              run;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;
  int                length   [CHAINS];
  logic              inverted [CHAINS];
  int                flops;
  int                total;
  int                errors;

  // ---------------------------------------------------------------------------
  // Tile in shift mode
  // ---------------------------------------------------------------------------

  attn_tile dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .key_in          ('0),
    .key_in_valid    (1'b0),
    .key_out         (),
    .key_out_valid   (),
    .value_in        ('0),
    .value_in_valid  (1'b0),
    .value_out       (),
    .value_out_valid (),
    .score_in        ('0),
    .score_out       (),
    .score_out_valid (),
    .bcast_in        ('0),
    .bcast_out       ()
  );

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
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

  // ---------------------------------------------------------------------------
  // Clock and run
  // ---------------------------------------------------------------------------

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "SCAN FAIL: the number of flip-flops in the netlist is not given (+flops=N)");
    end
    run = 1'b1;
    wait (&done);
    #(PERIOD);

    // -------------------------------------------------------------------------
    // Table
    // -------------------------------------------------------------------------

    errors = 0;
    total  = 0;
    $display("%5s  %9s  %6s  %8s  %s", "chain", "clock", "length", "inverted", "result");
    for (int c = 0; c < CHAINS; c++) begin
      $display("%5d  %9s  %6d  %8s  %s", c, "clk", length[c], inverted[c] ? "yes" : "no",
               failed[c] ? "FAIL" : "pass");
      errors += failed[c];
      total  += (length[c] > 0) ? length[c] : 0;
    end
    $display("flip-flops on chains %0d, in the netlist %0d", total, flops);
    if (total != flops) begin
      errors++;
    end

    if (errors) begin
      $error("SCAN FAIL: %0d errors", errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
