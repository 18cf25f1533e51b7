// ----------------------------------------------------------------------------
// aps_inserter.sv  APS/PCC table, message engine and row 4 read
// ----------------------------------------------------------------------------

module aps_inserter
  import ohp_pkg::*;
#(
  parameter int NUM_ODU = 512
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_mode,

  input  logic                sweep_active,
  input  logic [7:0]          sweep_addr,
  input  logic                sweep_done,

  // S2
  input  logic                row4_s2,
  input  logic [ODU_BITS-1:0] odu_s2,
  input  logic [2:0]          phase_s2,
  input  logic                phase_valid_s2,

  // S7
  output logic                row4_s7,
  output logic                aps_valid_s7,
  output logic [31:0]         aps_value_s7,

  // APS FIFO
  input  logic                fifo_valid,
  input  logic [63:0]         fifo_data,
  output logic                fifo_pop,

  output logic                event_msg_bad
);

  localparam int MACROS      = NUM_ODU / 128;
  localparam int WORD_BITS   = 128;
  localparam int FIRST_STAGE = 3;
  localparam int LAST_STAGE  = 7;

  // ==========================================================================
  // Datapath read, S2
  // ==========================================================================

  logic [MACROS-1:0] dp_read;
  logic [7:0]        dp_addr;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_dp_read
    assign dp_read[macro] = row4_s2 & phase_valid_s2 & (odu_s2[8:7] == 2'(macro));
  end

  assign dp_addr = {odu_s2[6:0], phase_s2[2]};

  // ==========================================================================
  // Engine
  // ==========================================================================

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_LOAD,
    ENGINE_WRITE
  } engine_state_t;

  engine_state_t          engine_state;
  logic [ODU_BITS-1:0]    engine_odu;
  logic [2:0]             engine_level;
  logic [31:0]            engine_value;
  logic [WORD_BITS-1:0]   engine_word;
  logic [WORD_BITS-1:0]   engine_read_word;
  logic [MACROS-1:0]      engine_select;
  logic                   engine_blocked;
  logic                   engine_read;
  logic                   engine_write;
  logic                   message_ok;
  logic [7:0]             engine_addr;
  logic                   unused_fifo_bits;

  logic [MACROS-1:0][WORD_BITS-1:0] read_data;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_engine_select
    assign engine_select[macro] = engine_odu[8:7] == 2'(macro);
  end

  assign engine_blocked = |(dp_read & engine_select);
  assign engine_read    = (engine_state == ENGINE_READ) & ~engine_blocked;
  assign engine_write   = (engine_state == ENGINE_WRITE) & ~engine_blocked;
  assign engine_addr    = {engine_odu[6:0], engine_level[2]};

  // Type and reserved bits
  assign unused_fifo_bits = ^{fifo_data[MSG_TYPE +: 2], fifo_data[MSG_LEVEL-1:32]};

  // Messages wait in the FIFO until the sweep has ended. The next message is
  // taken in the cycle of a write, so a message costs three macro cycles.
  assign fifo_pop   = sweep_done & fifo_valid & ((engine_state == ENGINE_IDLE) | engine_write);
  assign message_ok = {1'b0, fifo_data[MSG_ODU +: ODU_BITS]} < 10'(NUM_ODU);

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_state  <= ENGINE_IDLE;
      event_msg_bad <= 1'b0;
    end else begin
      event_msg_bad <= fifo_pop & ~message_ok;
      case (engine_state)
        ENGINE_IDLE: begin
          if (fifo_pop && message_ok) begin
            engine_state <= ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          if (engine_read) begin
            engine_state <= ENGINE_LOAD;
          end
        end
        ENGINE_LOAD: begin
          engine_state <= ENGINE_WRITE;
        end
        default: begin
          if (fifo_pop && message_ok) begin
            engine_state <= ENGINE_READ;
          end else if (engine_write) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      engine_odu   <= fifo_data[MSG_ODU +: ODU_BITS];
      engine_level <= fifo_data[MSG_LEVEL +: 3];
      engine_value <= fifo_data[31:0];
    end
  end

  // Lane update on the word read
  always_comb begin
    engine_read_word = read_data[0];
    for (int macro = 1; macro < MACROS; macro++) begin
      if (engine_select[macro]) begin
        engine_read_word = read_data[macro];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (engine_level[1:0] == 2'(lane)) begin
        engine_read_word[32*lane +: 32] = engine_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_LOAD) begin
      engine_word <= engine_read_word;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic       enable;
    logic       write_enable;
    logic [7:0] addr;

    assign enable       = sweep_active | dp_read[macro] | ((engine_read | engine_write) & engine_select[macro]);
    assign write_enable = sweep_active | (engine_write & engine_select[macro]);
    assign addr         = sweep_active ? sweep_addr : (dp_read[macro] ? dp_addr : engine_addr);

    sram_1p_256x128 u_sram (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write_enable),
      .addr         (addr),
      .write_data   (sweep_active ? '0 : engine_word),
      .read_data    (read_data[macro]),
      .scan_mode    (scan_mode)
    );
  end

  // ==========================================================================
  // Datapath value, S3 to S7
  // ==========================================================================

  logic                 read_s3;
  logic [1:0]           macro_s3;
  logic [1:0]           lane_s3;
  logic [WORD_BITS-1:0] word_s3;

  logic [LAST_STAGE:FIRST_STAGE] row4;
  logic [LAST_STAGE:4]           value_valid;
  logic [LAST_STAGE:4][31:0]     value;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_s3     <= 1'b0;
      row4        <= '0;
      value_valid <= '0;
    end else begin
      read_s3     <= |dp_read;
      row4        <= {row4[LAST_STAGE-1:FIRST_STAGE], row4_s2};
      value_valid <= {value_valid[LAST_STAGE-1:4], read_s3};
    end
  end

  always_ff @(posedge clk) begin
    macro_s3 <= odu_s2[8:7];
    lane_s3  <= phase_s2[1:0];
  end

  // Macro and lane select
  always_comb begin
    word_s3 = read_data[0];
    for (int macro = 1; macro < MACROS; macro++) begin
      if (macro_s3 == 2'(macro)) begin
        word_s3 = read_data[macro];
      end
    end
  end

  always_ff @(posedge clk) begin
    value <= {value[LAST_STAGE-1:4], word_s3[32*lane_s3 +: 32]};
  end

  assign row4_s7      = row4[LAST_STAGE];
  assign aps_valid_s7 = value_valid[LAST_STAGE];
  assign aps_value_s7 = value[LAST_STAGE];

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The engine rests while the sweep clears the table
  assert property (@(posedge clk) disable iff (reset)
    !sweep_active || (engine_state == ENGINE_IDLE && !fifo_pop));

endmodule
