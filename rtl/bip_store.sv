// ----------------------------------------------------------------------------
// bip_store.sv  BIP-8 accumulator store with row forwarding
// ----------------------------------------------------------------------------

module bip_store
  import ohp_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_mode,

  input  logic                sweep_active,
  input  logic [6:0]          sweep_row,

  // S2
  input  logic                processed_s2,
  input  logic                frame_start_s2,
  input  logic [ODU_BITS-1:0] odu_s2,
  input  logic [7:0]          bip_x_s2,

  // S4
  output logic [7:0]          prev_s4
);

  localparam int ROW_BITS     = 64;
  localparam int QUARTER_BITS = 16;

  // ==========================================================================
  // Read, S2
  // ==========================================================================

  logic                processed_s3;
  logic                frame_start_s3;
  logic [ODU_BITS-1:0] odu_s3;
  logic [7:0]          bip_x_s3;
  logic                forward_s2;
  logic                forward_s3;
  logic                read_enable;

  // A read of the row written at the same edge is not issued. The S3 stage
  // takes the row image instead.
  assign forward_s2  = processed_s3 & (odu_s3[ODU_BITS-1:2] == odu_s2[ODU_BITS-1:2]);
  assign read_enable = processed_s2 & ~forward_s2;

  always_ff @(posedge clk) begin
    if (reset) begin
      processed_s3 <= 1'b0;
    end else begin
      processed_s3 <= processed_s2;
    end
  end

  always_ff @(posedge clk) begin
    frame_start_s3 <= frame_start_s2;
    odu_s3         <= odu_s2;
    bip_x_s3       <= bip_x_s2;
    forward_s3     <= forward_s2;
  end

  // ==========================================================================
  // Read-modify-write, S3
  // ==========================================================================

  logic [ROW_BITS-1:0]     read_row;
  logic [ROW_BITS-1:0]     old_row;
  logic [ROW_BITS-1:0]     new_row;
  logic [ROW_BITS-1:0]     row_image;
  logic [QUARTER_BITS-1:0] old_quarter;
  logic [QUARTER_BITS-1:0] new_quarter;
  logic [7:0]              old_prev;
  logic [7:0]              old_acc;
  logic [ROW_BITS-1:0]     quarter_mask;

  assign old_row     = forward_s3 ? row_image : read_row;
  assign old_quarter = old_row[QUARTER_BITS*odu_s3[1:0] +: QUARTER_BITS];
  assign old_prev    = old_quarter[15:8];
  assign old_acc     = old_quarter[7:0];

  // Frame start moves acc into prev and restarts acc
  assign new_quarter = frame_start_s3 ? {old_acc, bip_x_s3} : {old_prev, old_acc ^ bip_x_s3};

  always_comb begin
    new_row      = old_row;
    quarter_mask = '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (odu_s3[1:0] == 2'(quarter)) begin
        new_row[QUARTER_BITS*quarter +: QUARTER_BITS]      = new_quarter;
        quarter_mask[QUARTER_BITS*quarter +: QUARTER_BITS] = '1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (processed_s3) begin
      row_image <= new_row;
    end
    prev_s4 <= old_prev;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic                write_enable;
  logic [6:0]          write_addr;
  logic [ROW_BITS-1:0] write_data;
  logic [ROW_BITS-1:0] write_mask;

  assign write_enable = sweep_active | processed_s3;
  assign write_addr   = sweep_active ? sweep_row : odu_s3[ODU_BITS-1:2];
  assign write_data   = sweep_active ? '0 : new_row;
  assign write_mask   = sweep_active ? '1 : quarter_mask;

  sram_1r1w_128x64 #(
    .SAME_CLOCK (1)
  ) u_sram (
    .read_clk     (clk),
    .read_enable  (read_enable),
    .read_addr    (odu_s2[ODU_BITS-1:2]),
    .read_data    (read_row),
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .scan_mode    (scan_mode)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // No datapath flit during the sweep
  assert property (@(posedge clk) disable iff (reset)
    !(sweep_active && (processed_s2 || processed_s3)));

endmodule
