// ===========================================================================
// attn_sram.sv : 256 x 64 single-port SRAM wrapper
// ===========================================================================

module attn_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n_pin,
  input  logic        keep_write,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro is disabled during scan shift, so shifting never writes it.
  // It is also disabled while the rst_n pin is low: after a shift every
  // register holds shifted data, and the internal reset passes two registers
  // of its own, so the registers behind the enable take it only at the third
  // edge after the pin falls. The pin itself is clean from the first edge.
  // keep_write lets a write that the owner knows to be its own go on while
  // the pin is low.
  logic chip_enable;

  assign chip_enable = enable & ~scan_en & (rst_n_pin | keep_write);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
