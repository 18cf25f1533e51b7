// ----------------------------------------------------------------------------
// ohp_pkg.sv  Shared sizes, field positions and codes
// ----------------------------------------------------------------------------

package ohp_pkg;

  // Flit and sideband
  localparam int FLIT_BYTES = 128;
  localparam int FLIT_BITS  = 1024;
  localparam int ODU_BITS   = 9;
  localparam int OH_BYTES   = 14;

  // Pipeline
  localparam int LATENCY    = 8;
  localparam int GCC_STAGES = 4;

  // Context word
  localparam int CTX_PHASE     = 0;
  localparam int CTX_PHASE_OK  = 3;
  localparam int CTX_BIP_INS   = 4;
  localparam int CTX_LEVEL     = 12;
  localparam int CTX_GCC       = 68;
  localparam int LEVELS        = 7;
  localparam int LEVEL_BITS    = 8;
  localparam int GCC_STATE_BITS = 30;

  // Level field: {enable, stat[2:0], bei[3:0]}
  localparam int LVL_BEI    = 0;
  localparam int LVL_STAT   = 4;
  localparam int LVL_ENABLE = 7;

  // Framer state: {consumed[1:0], index[2:0], crc[15:0], ones[2:0], bitpos[2:0], state[2:0]}
  localparam int FR_STATE    = 0;
  localparam int FR_BITPOS   = 3;
  localparam int FR_ONES     = 6;
  localparam int FR_CRC      = 9;
  localparam int FR_INDEX    = 25;
  localparam int FR_CONSUMED = 28;

  localparam logic [2:0] FR_FLAG    = 3'd0;
  localparam logic [2:0] FR_DISCARD = 3'd1;
  localparam logic [2:0] FR_DATA    = 3'd2;
  localparam logic [2:0] FR_NEXT    = 3'd3;
  localparam logic [2:0] FR_FCS     = 3'd4;
  localparam logic [2:0] FR_ABORT   = 3'd5;
  localparam logic [2:0] FR_ABORT_D = 3'd6;

  localparam logic [7:0]  HDLC_FLAG     = 8'h7E;
  localparam logic [15:0] CRC_PRESET    = 16'hFFFF;
  localparam logic [15:0] CRC_POLY_REV  = 16'h8408;

  // Queue slot: {9'b0, discard, written, start, end, count[2:0], bytes[47:0]}
  localparam int SLOT_BITS    = 64;
  localparam int SLOT_COUNT   = 48;
  localparam int SLOT_END     = 51;
  localparam int SLOT_START   = 52;
  localparam int SLOT_WRITTEN = 53;
  localparam int SLOT_DISCARD = 54;

  // Message fields
  localparam int MSG_TYPE   = 62;
  localparam int MSG_ODU    = 53;
  localparam int MSG_LEVEL  = 50;
  localparam int MSG_CHAN   = 52;
  localparam int MSG_END    = 51;
  localparam int MSG_COUNT  = 48;

  localparam logic [1:0] MSG_NONE     = 2'd0;
  localparam logic [1:0] MSG_APS      = 2'd1;
  localparam logic [1:0] MSG_GCC_CONT = 2'd2;
  localparam logic [1:0] MSG_GCC_START = 2'd3;

  // Registers
  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_STATUS      = 16'h0001;
  localparam logic [15:0] REG_COUNTER     = 16'h0010;
  localparam int          COUNTERS        = 8;
  localparam logic [15:0] REG_LEVEL       = 16'h1000;
  localparam logic [15:0] REG_GCC_QUEUE   = 16'h2000;
  localparam logic [15:0] ID_CODE         = 16'h4F48;
  localparam logic [3:0]  ID_VERSION      = 4'd1;

  // Counter order, as in the register map
  localparam int CNT_BAD_SIDEBAND     = 0;
  localparam int CNT_ODU_RANGE        = 1;
  localparam int CNT_MSG_TYPE0        = 2;
  localparam int CNT_MSG_BAD          = 3;
  localparam int CNT_GCC_FULL_DROP    = 4;
  localparam int CNT_GCC_DISCARD      = 5;
  localparam int CNT_GCC_ABORT        = 6;
  localparam int CNT_GCC_SLOT_DISCARD = 7;

  // Clear sweep
  localparam int SWEEP_CYCLES = 256;

endpackage
