// ----------------------------------------------------------------------------
// sync_cell.sv  Two-flop synchronizer
// ----------------------------------------------------------------------------

module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta     <= data_in;
    data_out <= meta;
  end

endmodule
