// ----------------------------------------------------------------------------
// clock_gate.v  Clock gate wrapper mapped onto the kit's ICG
// ----------------------------------------------------------------------------
(* techmap_celltype = "clock_gate" *)
module clock_gate_icg (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
