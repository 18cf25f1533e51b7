// ----------------------------------------------------------------------------
// sram_1p_256x128.sv  Wrapper of the 256x128 single-port RAM
// ----------------------------------------------------------------------------

module sram_1p_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         scan_mode
);

  logic macro_enable;
  logic macro_write_enable;

  // Enables held low in test mode so that shifting cannot write the store
  assign macro_enable       = enable & ~scan_mode;
  assign macro_write_enable = enable & write_enable & ~scan_mode;

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (macro_enable),
    .we_in  (macro_write_enable),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
