// ----------------------------------------------------------------------------
// flit_ingress.sv  Flit input registers, sideband checks, BIP-8 fold
// ----------------------------------------------------------------------------

module flit_ingress
  import ohp_pkg::*;
#(
  parameter int NUM_ODU = 512
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 sweep_done,

  input  logic                 flit_in_valid,
  input  logic [FLIT_BITS-1:0] flit_in_data,
  input  logic [ODU_BITS-1:0]  flit_in_odu,
  input  logic [1:0]           flit_in_row,
  input  logic                 flit_in_row_start,
  input  logic                 flit_in_frame_start,

  // S0
  output logic                 valid_s0,
  output logic [FLIT_BITS-1:0] data_s0,
  output logic [ODU_BITS-1:0]  odu_s0,
  output logic [1:0]           row_s0,
  output logic                 row_start_s0,
  output logic                 frame_start_s0,
  output logic                 read_s0,
  output logic [2:0]           phase_s0,

  // S2
  output logic                 processed_s2,
  output logic                 row_start_s2,
  output logic [1:0]           row_s2,
  output logic [ODU_BITS-1:0]  odu_s2,
  output logic [7:0]           bip_x_s2,

  output logic                 event_bad_sideband,
  output logic                 event_odu_range
);

  localparam int MFAS_BYTE   = 6;
  localparam int GROUP_BYTES = 16;
  localparam int GROUPS      = FLIT_BYTES / GROUP_BYTES;

  // ==========================================================================
  // S0 input registers
  // ==========================================================================

  logic valid_raw_s0;
  logic reset_s0;
  logic ready_s0;

  // Port registers carry no reset and no enable, so every input meets a flop
  // first. The core reset and the sweep state at the sampling edge are
  // applied one step later through reset_s0 and ready_s0.
  always_ff @(posedge clk) begin
    valid_raw_s0   <= flit_in_valid;
    data_s0        <= flit_in_data;
    odu_s0         <= flit_in_odu;
    row_s0         <= flit_in_row;
    row_start_s0   <= flit_in_row_start;
    frame_start_s0 <= flit_in_frame_start;
    reset_s0       <= reset;
    ready_s0       <= sweep_done;
  end

  // ==========================================================================
  // Sideband decode
  // ==========================================================================

  logic checked_s0;
  logic well_formed_s0;
  logic in_range_s0;
  logic processed_s0;

  assign valid_s0       = valid_raw_s0 & ~reset_s0;
  assign checked_s0     = valid_s0 & ready_s0;
  assign well_formed_s0 = frame_start_s0 == (row_start_s0 & (row_s0 == 2'd0));
  assign in_range_s0    = {1'b0, odu_s0} < 10'(NUM_ODU);
  assign processed_s0   = checked_s0 & well_formed_s0 & in_range_s0;
  assign read_s0        = processed_s0 & row_start_s0;

  // MFAS bits 6 to 8
  assign phase_s0 = data_s0[FLIT_BITS-8*MFAS_BYTE-6 -: 3];

  always_ff @(posedge clk) begin
    if (reset) begin
      event_bad_sideband <= 1'b0;
      event_odu_range    <= 1'b0;
    end else begin
      event_bad_sideband <= checked_s0 & ~well_formed_s0;
      event_odu_range    <= checked_s0 & well_formed_s0 & ~in_range_s0;
    end
  end

  // ==========================================================================
  // OPU mask and BIP-8 fold
  // ==========================================================================

  logic [GROUPS-1:0][7:0] fold_s0;
  logic [GROUPS-1:0][7:0] fold_s1;

  // Group sums of the OPU bytes
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      fold_s0[group] = 8'd0;
      for (int lane = 0; lane < GROUP_BYTES; lane++) begin
        if (!(row_start_s0 && (group * GROUP_BYTES + lane < OH_BYTES))) begin
          fold_s0[group] = fold_s0[group] ^ data_s0[FLIT_BITS-1-8*(group*GROUP_BYTES+lane) -: 8];
        end
      end
    end
  end

  // ==========================================================================
  // S1 and S2 control
  // ==========================================================================

  logic                processed_s1;
  logic [7:0]          fold_x_s1;
  logic                row_start_s1;
  logic [1:0]          row_s1;
  logic [ODU_BITS-1:0] odu_s1;

  always_ff @(posedge clk) begin
    if (reset) begin
      processed_s1 <= 1'b0;
      processed_s2 <= 1'b0;
    end else begin
      processed_s1 <= processed_s0;
      processed_s2 <= processed_s1;
    end
  end

  // Second fold
  always_comb begin
    fold_x_s1 = 8'd0;
    for (int group = 0; group < GROUPS; group++) begin
      fold_x_s1 = fold_x_s1 ^ fold_s1[group];
    end
  end

  always_ff @(posedge clk) begin
    fold_s1      <= fold_s0;
    row_start_s1 <= row_start_s0;
    row_s1       <= row_s0;
    odu_s1       <= odu_s0;
    bip_x_s2     <= fold_x_s1;
    row_start_s2 <= row_start_s1;
    row_s2       <= row_s1;
    odu_s2       <= odu_s1;
  end

endmodule
