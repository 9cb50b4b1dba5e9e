// =============================================================================
// scan_chain.sv : drives one scan chain and checks its far end
// =============================================================================

`timescale 1ps/1ps

// The chain starts unknown. Its length is the number of shifts until the
// first known bit reaches scan_out, and its polarity is that bit against
// the first one shifted in. Every later bit must then follow the pattern.
// A stuck or cut chain shows a known bit too early and fails the compare.
module scan_chain #(
  parameter int INDEX   = 0,
  parameter int PATTERN = 256,
  parameter int LIMIT   = 8192
) (
  input  logic clk,
  input  logic run,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic failed,
  output int   length,
  output logic inverted
);

  logic [31:0]        lfsr;
  logic [PATTERN-1:0] sent;
  int                 shifts;
  int                 checked;
  logic               rose;

  initial begin
    lfsr     = 32'h1234_5678 ^ (32'h9E37_79B9 * (INDEX + 1));
    scan_in  = lfsr[0];
    sent     = '0;
    sent[0]  = lfsr[0];
    shifts   = 0;
    checked  = 0;
    length   = -1;
    inverted = 1'b0;
    done     = 1'b0;
    failed   = 1'b0;
  end

  // A fall of the clock counts only after a rise, so the clock's first
  // value at time 0 is no shift
  always @(posedge clk) begin
    rose <= 1'b1;
  end

  // Sample after each shift, then present the next bit

  always @(negedge clk) begin
    if (run && rose === 1'b1 && !done) begin
      shifts = shifts + 1;

      if (length < 0) begin
        if (!$isunknown(scan_out)) begin
          length   = shifts;
          inverted = scan_out ^ sent[0];
          checked  = 1;
        end else if (shifts > LIMIT) begin
          $display("chain %0d: no known bit after %0d shifts", INDEX, LIMIT);
          failed = 1'b1;
          done   = 1'b1;
        end
      end else if ($isunknown(scan_out)) begin
        $display("chain %0d: unknown bit %0d of the pattern", INDEX, checked);
        failed = 1'b1;
        done   = 1'b1;
      end else if (scan_out !== (sent[checked] ^ inverted)) begin
        $display("chain %0d: bit %0d of the pattern is %b, %b was shifted in", INDEX, checked, scan_out,
                 sent[checked]);
        failed = 1'b1;
        done   = 1'b1;
      end else begin
        checked = checked + 1;
      end

      if (checked == PATTERN) begin
        done = 1'b1;
      end

      lfsr    = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in = lfsr[0];
      if (shifts < PATTERN) begin
        sent[shifts] = lfsr[0];
      end
    end
  end

endmodule
