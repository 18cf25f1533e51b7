// ----------------------------------------------------------------------------
// delay_pipe.sv  Full-width delay stages, clock-gated by valid
// ----------------------------------------------------------------------------

module delay_pipe #(
  parameter int WIDTH  = 1037,
  parameter int STAGES = 7
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // Data holds through a reset, so the output keeps its last flit
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic             valid;
    logic [WIDTH-1:0] data;
    logic             prior_valid;
    logic [WIDTH-1:0] prior_data;
    logic             load;
    logic             gated_clk;

    if (stage == 0) begin : g_first
      assign prior_valid = in_valid;
      assign prior_data  = in_data;
    end else begin : g_next
      assign prior_valid = g_stage[stage-1].valid;
      assign prior_data  = g_stage[stage-1].data;
    end

    assign load = prior_valid & ~reset;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else begin
        valid <= prior_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      data <= prior_data;
    end
  end

  assign out_valid = g_stage[STAGES-1].valid;
  assign out_data  = g_stage[STAGES-1].data;

endmodule
