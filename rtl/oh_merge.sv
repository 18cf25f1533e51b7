// ----------------------------------------------------------------------------
// oh_merge.sv  Overhead lane merge and output registers
// ----------------------------------------------------------------------------

module oh_merge
  import ohp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // S7
  input  logic                   valid_s7,
  input  logic [FLIT_BITS-1:0]   data_s7,
  input  logic [ODU_BITS+3:0]    sideband_s7,
  input  logic [8*OH_BYTES-1:0]  level_value_s7,
  input  logic [8*OH_BYTES-1:0]  level_mask_s7,
  input  logic                   aps_valid_s7,
  input  logic [31:0]            aps_value_s7,
  input  logic                   gcc_valid_s7,
  input  logic [31:0]            gcc_bytes_s7,

  output logic                   flit_out_valid,
  output logic [FLIT_BITS-1:0]   flit_out_data,
  output logic [ODU_BITS-1:0]    flit_out_odu,
  output logic [1:0]             flit_out_row,
  output logic                   flit_out_row_start,
  output logic                   flit_out_frame_start
);

  localparam int LANE_BITS     = 8 * OH_BYTES;
  localparam int SIDEBAND_BITS = ODU_BITS + 4;
  localparam int PIPE_BITS     = FLIT_BITS + SIDEBAND_BITS;

  // ==========================================================================
  // Lane merge, S7
  // ==========================================================================

  logic [LANE_BITS-1:0] lane_value;
  logic [LANE_BITS-1:0] lane_mask;
  logic [LANE_BITS-1:0] lane_merged;

  // GCC in bytes 0 to 3 and APS/PCC in bytes 4 to 7 of row 4
  always_comb begin
    lane_value = level_value_s7;
    lane_mask  = level_mask_s7;
    if (gcc_valid_s7) begin
      lane_value[LANE_BITS-1 -: 32] = gcc_bytes_s7;
      lane_mask[LANE_BITS-1 -: 32]  = '1;
    end
    if (aps_valid_s7) begin
      lane_value[LANE_BITS-33 -: 32] = aps_value_s7;
      lane_mask[LANE_BITS-33 -: 32]  = '1;
    end
    lane_merged = (lane_value & lane_mask) | (data_s7[FLIT_BITS-1 -: LANE_BITS] & ~lane_mask);
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [PIPE_BITS-1:0] pipe_in;
  logic [PIPE_BITS-1:0] pipe_out;

  assign pipe_in = {lane_merged, data_s7[FLIT_BITS-LANE_BITS-1:0], sideband_s7};

  // The last stage, S(LATENCY) counted from the sampling edge, is the output
  // register. Stages between S7 and it are plain delay.
  delay_pipe #(
    .WIDTH  (PIPE_BITS),
    .STAGES (LATENCY - 7)
  ) u_pipe (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (valid_s7),
    .in_data   (pipe_in),
    .out_valid (flit_out_valid),
    .out_data  (pipe_out)
  );

  assign flit_out_data        = pipe_out[PIPE_BITS-1 -: FLIT_BITS];
  assign flit_out_odu         = pipe_out[SIDEBAND_BITS-1 -: ODU_BITS];
  assign flit_out_row         = pipe_out[3:2];
  assign flit_out_row_start   = pipe_out[1];
  assign flit_out_frame_start = pipe_out[0];

endmodule
