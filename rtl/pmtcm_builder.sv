// ----------------------------------------------------------------------------
// pmtcm_builder.sv  PM and TCM BIP-8, BEI/BIAE and STAT bytes
// ----------------------------------------------------------------------------

module pmtcm_builder
  import ohp_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // S2
  input  logic                          processed_s2,
  input  logic                          row_start_s2,
  input  logic [1:0]                    row_s2,
  input  logic [LEVELS*LEVEL_BITS-1:0]  levels_s2,
  input  logic [7:0]                    bip_ins_s2,

  // S4
  input  logic [7:0]                    prev_s4,

  // S7
  output logic [8*OH_BYTES-1:0]         lane_value_s7,
  output logic [8*OH_BYTES-1:0]         lane_mask_s7,
  output logic [LEVELS-1:0]             bei_clear_s7,
  output logic [7:0]                    next_bip_ins_s7
);

  localparam int FIRST_STAGE = 3;
  localparam int LAST_STAGE  = 7;
  localparam int LANE_BITS   = 8 * OH_BYTES;

  // TCM6 to TCM4 in row 2, TCM3 to PM in row 3
  function automatic logic [1:0] field_row(input int level);
    if (level >= 4) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  // First byte of a level field
  function automatic int field_byte(input int level);
    if (level >= 4) begin
      return 22 - 3 * level;
    end
    return 9 - 3 * level;
  endfunction

  // ==========================================================================
  // Level decode, S2
  // ==========================================================================

  logic [LEVELS-1:0]      insert_s2;
  logic [LEVELS-1:0]      clear_s2;
  logic [LEVELS*7-1:0]    status_s2;

  // BEI/BIAE values 1 to 8 are sent once
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      insert_s2[level] = processed_s2 & row_start_s2 & (row_s2 == field_row(level))
                         & levels_s2[LEVEL_BITS*level + LVL_ENABLE];
      clear_s2[level]  = insert_s2[level] & (levels_s2[LEVEL_BITS*level + LVL_BEI +: 4] >= 4'd1)
                         & (levels_s2[LEVEL_BITS*level + LVL_BEI +: 4] <= 4'd8);
      status_s2[7*level +: 7] = {levels_s2[LEVEL_BITS*level + LVL_BEI +: 4],
                                 levels_s2[LEVEL_BITS*level + LVL_STAT +: 3]};
    end
  end

  // ==========================================================================
  // Carry, S3 to S7
  // ==========================================================================

  logic [LAST_STAGE:FIRST_STAGE][LEVELS-1:0]      insert;
  logic [LAST_STAGE:FIRST_STAGE][LEVELS-1:0]      clear;
  logic [LAST_STAGE:FIRST_STAGE][LEVELS*7-1:0]   status;
  logic [LAST_STAGE:FIRST_STAGE][7:0]             bip_ins;
  logic [LAST_STAGE:5][7:0]                       next_bip_ins;

  always_ff @(posedge clk) begin
    if (reset) begin
      insert <= '0;
      clear  <= '0;
    end else begin
      insert <= {insert[LAST_STAGE-1:FIRST_STAGE], insert_s2};
      clear  <= {clear[LAST_STAGE-1:FIRST_STAGE], clear_s2};
    end
  end

  always_ff @(posedge clk) begin
    status       <= {status[LAST_STAGE-1:FIRST_STAGE], status_s2};
    bip_ins      <= {bip_ins[LAST_STAGE-1:FIRST_STAGE], bip_ins_s2};
    next_bip_ins <= {next_bip_ins[LAST_STAGE-1:5], prev_s4};
  end

  logic [LEVELS-1:0]   insert_s7;
  logic [LEVELS*7-1:0] status_s7;
  logic [7:0]          bip_ins_s7;

  assign insert_s7       = insert[LAST_STAGE];
  assign status_s7       = status[LAST_STAGE];
  assign bip_ins_s7      = bip_ins[LAST_STAGE];
  assign bei_clear_s7    = clear[LAST_STAGE];
  assign next_bip_ins_s7 = next_bip_ins[LAST_STAGE];

  // ==========================================================================
  // Lane bytes, S7
  // ==========================================================================

  // The BDI bit (bit 5 of the third byte) stays out of the mask
  always_comb begin
    lane_value_s7 = '0;
    lane_mask_s7  = '0;
    for (int level = 0; level < LEVELS; level++) begin
      if (insert_s7[level]) begin
        lane_value_s7[LANE_BITS-1-8*(field_byte(level)+1) -: 8] = bip_ins_s7;
        lane_mask_s7[LANE_BITS-1-8*(field_byte(level)+1) -: 8]  = 8'hFF;
        lane_value_s7[LANE_BITS-1-8*(field_byte(level)+2) -: 8] = {status_s7[7*level+3 +: 4], 1'b0,
                                                                    status_s7[7*level +: 3]};
        lane_mask_s7[LANE_BITS-1-8*(field_byte(level)+2) -: 8]  = 8'hF7;
      end
    end
  end

endmodule
