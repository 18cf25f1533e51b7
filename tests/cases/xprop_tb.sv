// ----------------------------------------------------------------------------
// xprop_tb.sv  Control outputs known after reset, four-state
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES   = 400;

  logic core_clk = 1'b0;
  logic msg_clk  = 1'b0;
  logic cfg_clk  = 1'b0;
  logic core_rst_n;
  logic msg_rst_n;
  logic cfg_rst_n;
  wire  flit_out_valid;
  wire  msg_in_ready;
  wire  cfg_ack;

  // Every data input is held at 0, and every register starts at X.
  ohp_slice dut (
    .core_clk             (core_clk),
    .msg_clk              (msg_clk),
    .cfg_clk              (cfg_clk),
    .core_rst_n           (core_rst_n),
    .msg_rst_n            (msg_rst_n),
    .cfg_rst_n            (cfg_rst_n),
    .flit_in_valid        (1'b0),
    .flit_in_data         ('0),
    .flit_in_odu          ('0),
    .flit_in_row          ('0),
    .flit_in_row_start    (1'b0),
    .flit_in_frame_start  (1'b0),
    .flit_out_valid       (flit_out_valid),
    .flit_out_data        (),
    .flit_out_odu         (),
    .flit_out_row         (),
    .flit_out_row_start   (),
    .flit_out_frame_start (),
    .msg_in_valid         (1'b0),
    .msg_in_ready         (msg_in_ready),
    .msg_in_data          ('0),
    .cfg_req              (1'b0),
    .cfg_write            (1'b0),
    .cfg_addr             ('0),
    .cfg_wdata            ('0),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (),
    .scan_en              (1'b0),
    .scan_mode            (1'b0),
    .scan_in              ('0),
    .scan_out             ()
  );

  // Clocks at their functional periods
  always #0.5 core_clk = ~core_clk;
  always #1.0 msg_clk  = ~msg_clk;
  always #5.0 cfg_clk  = ~cfg_clk;

  // Reset, then watch the control outputs at every core_clk edge. With
  // +skip_reset the resets are never asserted, which must fail.
  initial begin
    int unknown;
    unknown = 0;
    core_rst_n = $test$plusargs("skip_reset") ? 1'b1 : 1'b0;
    msg_rst_n  = core_rst_n;
    cfg_rst_n  = core_rst_n;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    msg_rst_n  = 1'b1;
    cfg_rst_n  = 1'b1;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      if ($isunknown(flit_out_valid) || $isunknown(msg_in_ready) || $isunknown(cfg_ack)) begin
        if (unknown < 5) begin
          $display("cycle %0d after reset: flit_out_valid=%b msg_in_ready=%b cfg_ack=%b",
                   cycle, flit_out_valid, msg_in_ready, cfg_ack);
        end
        unknown++;
      end
    end
    if (unknown == 0) $display("XPROP PASSED: control outputs known for %0d cycles after reset", RUN_CYCLES);
    else $display("XPROP FAILED: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
