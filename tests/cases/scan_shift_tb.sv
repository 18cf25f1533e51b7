// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = 16;
  localparam int CYCLES  = 2800;
  localparam int LONGEST = 1400;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic        in_bits  [CHAINS][CYCLES];
  logic        out_bits [CHAINS][CYCLES];

  // All three clock ports carry the one scan clock in shift
  ohp_slice dut (
    .core_clk             (clock),
    .msg_clk              (clock),
    .cfg_clk              (clock),
    .core_rst_n           (1'b1),
    .msg_rst_n            (1'b1),
    .cfg_rst_n            (1'b1),
    .flit_in_valid        (1'b0),
    .flit_in_data         ('0),
    .flit_in_odu          ('0),
    .flit_in_row          ('0),
    .flit_in_row_start    (1'b0),
    .flit_in_frame_start  (1'b0),
    .flit_out_valid       (),
    .flit_out_data        (),
    .flit_out_odu         (),
    .flit_out_row         (),
    .flit_out_row_start   (),
    .flit_out_frame_start (),
    .msg_in_valid         (1'b0),
    .msg_in_ready         (),
    .msg_in_data          ('0),
    .cfg_req              (1'b0),
    .cfg_write            (1'b0),
    .cfg_addr             ('0),
    .cfg_wdata            ('0),
    .cfg_ack              (),
    .cfg_rdata            (),
    .scan_en              (1'b1),
    .scan_mode            (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Shift
  // A bit driven in cycle k is taken at the following rising edge and, on a
  // chain of d flops, is seen at scan_out in cycle k + d.
  initial begin
    int seed;
    seed = 7;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bits[chain][cycle] = scan_out[chain];
        in_bits[chain][cycle]  = $urandom(seed) & 1;
        seed = seed + 1;
        scan_in[chain] = in_bits[chain][cycle];
      end
      #5 clock = 1'b1;
      #5 clock = 1'b0;
    end
    check_chains();
    $finish;
  end

  // Chain length and polarity
  task automatic check_chains();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic invert;
      length = 0;
      for (int delay = 1; delay <= LONGEST && length == 0; delay++) begin
        logic polarity;
        bit matched;
        polarity = out_bits[chain][delay] ^ in_bits[chain][0];
        matched = (polarity !== 1'bx);
        for (int cycle = delay; cycle < CYCLES && matched; cycle++) begin
          if (out_bits[chain][cycle] !== (in_bits[chain][cycle - delay] ^ polarity)) matched = 0;
        end
        if (matched) begin
          length = delay;
          invert = polarity;
        end
      end
      if (length == 0) begin
        $display("chain %2d: pattern not seen at scan_out[%0d]", chain, chain);
        failures++;
      end else begin
        $display("chain %2d: %4d flops, %s, %0d bits compared", chain, length,
                 invert ? "inverted" : "upright", CYCLES - length);
      end
    end
    if (failures == 0) $display("SCAN SHIFT PASSED");
    else $display("SCAN SHIFT FAILED: %0d chains", failures);
  endtask

endmodule
