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

  // Edge records for read and write collisions
  /* verilator lint_off BLKSEQ */
  realtime    read_edge_time;
  reg         read_edge_enable;
  reg  [6:0]  read_edge_addr;
  realtime    write_edge_time;
  reg         write_edge_enable;
  reg  [6:0]  write_edge_addr;
  realtime    read_word_time;
  realtime    collision_time;

  initial begin
    read_edge_time  = -1.0;
    write_edge_time = -1.0;
    read_word_time  = -2.0;
    collision_time  = -3.0;
  end

  // Read port
  // Both ports note their edges, so a collision is found whichever port the
  // simulator evaluates first.
  always @(posedge rclk) begin
    read_edge_time   = $realtime;
    read_edge_enable = ren_in;
    read_edge_addr   = raddr_in;
    read_word_time  <= $realtime;
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      if (write_edge_time == $realtime && write_edge_enable !== 1'b0 && write_edge_addr == raddr_in)
        read_word <= {64{1'bx}};
      else
        read_word <= mem[raddr_in];
    end else begin
      read_word <= {64{1'bx}};
    end
  end

  // Write port
  always @(posedge wclk) begin
    write_edge_time   = $realtime;
    write_edge_enable = wen_in;
    write_edge_addr   = waddr_in;
    if (read_edge_time == $realtime && read_edge_enable === 1'b1 && wen_in !== 1'b0 && read_edge_addr == waddr_in)
      collision_time = $realtime;
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 128; word = word + 1)
        mem[word] <= {64{1'bx}};
    end
  end

  /* verilator lint_on BLKSEQ */

  assign rdata_out = (collision_time == read_word_time) ? {64{1'bx}} : read_word;

endmodule
