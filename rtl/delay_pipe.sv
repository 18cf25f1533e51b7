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

  localparam int SEGMENT_BITS = 128;
  localparam int SEGMENTS     = (WIDTH + SEGMENT_BITS - 1) / SEGMENT_BITS;

  // Data holds through a reset, so the output keeps its last flit
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic             valid;
    wire  [WIDTH-1:0] data;
    logic             prior_valid;
    logic [WIDTH-1:0] prior_data;
    logic             load;

    if (stage == 0) begin : g_first
      assign prior_valid = in_valid;
      assign prior_data  = in_data;
    end else begin : g_next
      assign prior_valid = g_stage[stage-1].valid;
      assign prior_data  = g_stage[stage-1].data;
    end

    assign load = prior_valid & ~reset;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else begin
        valid <= prior_valid;
      end
    end

    // One clock gate for each segment of the stage. A stage spans the die's
    // height, and a gate for the whole stage left the tree builder one branch
    // of 1,038 sinks that it could not balance (98.8 ps of skew in run f1).
    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
      localparam int LOW  = segment * SEGMENT_BITS;
      localparam int HIGH = (LOW + SEGMENT_BITS < WIDTH ? LOW + SEGMENT_BITS : WIDTH) - 1;

      logic                gated_clk;
      logic [HIGH-LOW:0]   segment_data;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        segment_data <= prior_data[HIGH:LOW];
      end

      assign data[HIGH:LOW] = segment_data;
    end
  end

  assign out_valid = g_stage[STAGES-1].valid;
  assign out_data  = g_stage[STAGES-1].data;

endmodule
