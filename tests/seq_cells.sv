// =============================================================================
// seq_cells.sv : sequential cell models for netlist simulation
// =============================================================================

`timescale 1ps/1ps

// The outputs change 10 ps after the clock. Without that delay, a flop
// behind a clock gate or a clock buffer samples its neighbour's new value in
// a zero-delay run and the chain skips a bit.
//
// An unknown clock edge (0 to x, x to 1) leaves the output only where the
// data equals it, and an unknown enable of a clock gate gives an unknown
// clock, as the silicon might do either. The first rise that a flop sees is
// taken as a clock edge, because the clock's fall at time 0 can come before
// the model starts to watch it.

// -----------------------------------------------------------------------------
// Scan flip-flop, inverting output
// -----------------------------------------------------------------------------

`define SEQ_CELLS_SCAN_FLOP(name)                                   \
module name (QN, D, SE, SI, CLK);                                   \
  output reg QN;                                                     \
  input      D;                                                      \
  input      SE;                                                     \
  input      SI;                                                     \
  input      CLK;                                                    \
  reg        last_clk;                                               \
  reg        seen;                                                   \
  wire       next = SE ? SI : D;                                     \
  always @(CLK) begin                                                \
    if (CLK === 1'b1 && (last_clk === 1'b0 || seen !== 1'b1))        \
      QN <= #10 ~next;                                               \
    else if ((last_clk === 1'b0 && CLK !== 1'b0) ||                  \
             (last_clk !== 1'b0 && last_clk !== 1'b1 && CLK === 1'b1)) \
      QN <= #10 (QN === ~next) ? QN : 1'bx;                          \
    last_clk = CLK;                                                  \
    seen     = 1'b1;                                                 \
  end                                                                \
endmodule

// -----------------------------------------------------------------------------
// Plain flip-flop, inverting output
// -----------------------------------------------------------------------------

`define SEQ_CELLS_FLOP(name)                                        \
module name (QN, D, CLK);                                           \
  output reg QN;                                                     \
  input      D;                                                      \
  input      CLK;                                                    \
  reg        last_clk;                                               \
  reg        seen;                                                   \
  always @(CLK) begin                                                \
    if (CLK === 1'b1 && (last_clk === 1'b0 || seen !== 1'b1))        \
      QN <= #10 ~D;                                                  \
    else if ((last_clk === 1'b0 && CLK !== 1'b0) ||                  \
             (last_clk !== 1'b0 && last_clk !== 1'b1 && CLK === 1'b1)) \
      QN <= #10 (QN === ~D) ? QN : 1'bx;                             \
    last_clk = CLK;                                                  \
    seen     = 1'b1;                                                 \
  end                                                                \
endmodule

// -----------------------------------------------------------------------------
// Integrated clock gate, latch open while the clock is low
// -----------------------------------------------------------------------------

`define SEQ_CELLS_CLOCK_GATE(name)                                  \
module name (GCLK, ENA, SE, CLK);                                   \
  output GCLK;                                                       \
  input  ENA;                                                        \
  input  SE;                                                         \
  input  CLK;                                                        \
  reg    enable;                                                     \
  always_latch begin                                                 \
    if (CLK === 1'b0)                                                \
      enable = ENA | SE;                                             \
    else if (CLK !== 1'b1 && enable !== (ENA | SE))                  \
      enable = 1'bx;                                                 \
  end                                                                \
  assign GCLK = CLK & enable;                                        \
endmodule

// -----------------------------------------------------------------------------
// Cells of every threshold flavour
// -----------------------------------------------------------------------------

`SEQ_CELLS_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SEQ_CELLS_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SEQ_CELLS_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SEQ_CELLS_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SEQ_CELLS_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SEQ_CELLS_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SEQ_CELLS_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SEQ_CELLS_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SEQ_CELLS_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SEQ_CELLS_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SEQ_CELLS_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SEQ_CELLS_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`SEQ_CELLS_FLOP(DFFHQNx1_ASAP7_75t_L)
`SEQ_CELLS_FLOP(DFFHQNx2_ASAP7_75t_L)
`SEQ_CELLS_FLOP(DFFHQNx3_ASAP7_75t_L)
`SEQ_CELLS_FLOP(DFFHQNx1_ASAP7_75t_R)
`SEQ_CELLS_FLOP(DFFHQNx2_ASAP7_75t_R)
`SEQ_CELLS_FLOP(DFFHQNx3_ASAP7_75t_R)
`SEQ_CELLS_FLOP(DFFHQNx1_ASAP7_75t_SL)
`SEQ_CELLS_FLOP(DFFHQNx2_ASAP7_75t_SL)
`SEQ_CELLS_FLOP(DFFHQNx3_ASAP7_75t_SL)

`SEQ_CELLS_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`SEQ_CELLS_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`SEQ_CELLS_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`SEQ_CELLS_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`SEQ_CELLS_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`SEQ_CELLS_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`SEQ_CELLS_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`SEQ_CELLS_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`SEQ_CELLS_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`SEQ_CELLS_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`SEQ_CELLS_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`SEQ_CELLS_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`SEQ_CELLS_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`SEQ_CELLS_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`SEQ_CELLS_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
