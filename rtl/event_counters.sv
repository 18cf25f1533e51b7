// ----------------------------------------------------------------------------
// event_counters.sv  Event counters of the register map
// ----------------------------------------------------------------------------

module event_counters
  import ohp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  event_bad_sideband,
  input  logic                  event_odu_range,
  input  logic                  event_type0,
  input  logic                  event_msg_bad_gcc,
  input  logic                  event_msg_bad_aps,
  input  logic                  event_full_drop,
  input  logic                  event_discard,
  input  logic [2:0]            event_abort,
  input  logic [2:0]            event_slot_discard,

  output logic [32*COUNTERS-1:0] counters
);

  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][2:0]  increment_q;
  logic [COUNTERS-1:0][31:0] count;

  always_comb begin
    increment                       = '0;
    increment[CNT_BAD_SIDEBAND]     = {2'd0, event_bad_sideband};
    increment[CNT_ODU_RANGE]        = {2'd0, event_odu_range};
    increment[CNT_MSG_TYPE0]        = {2'd0, event_type0};
    increment[CNT_MSG_BAD]          = {2'd0, event_msg_bad_gcc} + {2'd0, event_msg_bad_aps};
    increment[CNT_GCC_FULL_DROP]    = {2'd0, event_full_drop};
    increment[CNT_GCC_DISCARD]      = {2'd0, event_discard};
    increment[CNT_GCC_ABORT]        = event_abort;
    increment[CNT_GCC_SLOT_DISCARD] = event_slot_discard;
  end

  // Events are registered once so that the 32-bit add starts at a flop
  always_ff @(posedge clk) begin
    if (reset) begin
      increment_q <= '0;
      count       <= '0;
    end else begin
      increment_q <= increment;
      for (int index = 0; index < COUNTERS; index++) begin
        count[index] <= count[index] + 32'(increment_q[index]);
      end
    end
  end

  assign counters = count;

endmodule
