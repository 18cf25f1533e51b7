// ----------------------------------------------------------------------------
// clock_gate.sv  Latch-based clock gate, behavioral
// ----------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule
