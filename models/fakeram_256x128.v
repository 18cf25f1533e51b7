// ----------------------------------------------------------------------------
// fakeram_256x128.v  Simulation model of the 256x128 single-port RAM
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];
  integer     word;

  // A write replaces the word and gives no read data
  always @(posedge clk) begin
    rd_out <= {128{1'bx}};
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= {128{1'bx}};
    end
  end

endmodule
