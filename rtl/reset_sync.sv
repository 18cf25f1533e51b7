// ----------------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic meta;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      meta  <= 1'b1;
      reset <= 1'b1;
    end else begin
      meta  <= 1'b0;
      reset <= meta;
    end
  end

endmodule
