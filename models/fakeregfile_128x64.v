// ----------------------------------------------------------------------------
// fakeregfile_128x64.v  Simulation model of the 128x64 1R1W register file
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  reg  [63:0] mem [0:127];
  reg  [63:0] read_word;
  integer     word;

  // Each port records its own edge with nonblocking assignments, so the
  // collision compare does not depend on which port the simulator runs first.
  realtime    read_time;
  reg         read_enable_q;
  reg  [6:0]  read_addr_q;
  realtime    write_time;
  reg         write_enable_q;
  reg  [6:0]  write_addr_q;

  initial begin
    read_time  = -1.0;
    write_time = -2.0;
  end

  // Read port
  always @(posedge rclk) begin
    read_time     <= $realtime;
    read_enable_q <= ren_in;
    read_addr_q   <= raddr_in;
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      read_word <= mem[raddr_in];
    else
      read_word <= {64{1'bx}};
  end

  // Write port
  always @(posedge wclk) begin
    write_time     <= $realtime;
    write_enable_q <= wen_in;
    write_addr_q   <= waddr_in;
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 128; word = word + 1)
        mem[word] <= {64{1'bx}};
    end
  end

  // A read of the word written on the same edge is undefined
  assign rdata_out = (read_time == write_time && read_enable_q === 1'b1 && write_enable_q !== 1'b0
                      && read_addr_q == write_addr_q) ? {64{1'bx}} : read_word;

endmodule
