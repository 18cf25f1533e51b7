// ----------------------------------------------------------------------------
// sram_1r1w_128x64.sv  Wrapper of the 128x64 1R1W register file
// ----------------------------------------------------------------------------

module sram_1r1w_128x64 #(
  parameter bit SAME_CLOCK = 1'b1
) (
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        scan_mode
);

  logic macro_read_enable;
  logic macro_write_enable;

  // Enables held low in test mode so that shifting cannot write the store
  assign macro_read_enable  = read_enable & ~scan_mode;
  assign macro_write_enable = write_enable & ~scan_mode;

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // Read data is undefined for a read of the word written on the same edge
  if (SAME_CLOCK) begin : g_collision_check
    always @(posedge read_clk) begin
      if (!scan_mode)
        assert (!(read_enable && write_enable && read_addr == write_addr));
    end
  end

endmodule
