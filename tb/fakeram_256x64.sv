// ============================================================================
// fakeram_256x64.sv : simulation model of the kit's 256x64 SRAM
// ============================================================================

// A write replaces the addressed word, and a read returns the word held
// before the edge. The kit's own model ORs each write into the old word.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
