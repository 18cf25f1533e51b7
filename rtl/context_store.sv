// ----------------------------------------------------------------------------
// context_store.sv  ODU context macros, host port and clear sweep
// ----------------------------------------------------------------------------

module context_store
  import ohp_pkg::*;
#(
  parameter int NUM_ODU = 512
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_mode,

  // Clear sweep
  output logic                 sweep_active,
  output logic [7:0]           sweep_addr,
  output logic                 sweep_done,

  // Datapath read, S0
  input  logic                 dp_read_s0,
  input  logic [ODU_BITS-1:0]  dp_odu_s0,
  input  logic [1:0]           dp_row_s0,
  input  logic [2:0]           dp_phase_s0,
  output logic [127:0]         context_s2,

  // Datapath write-back fields, S7
  input  logic [7:0]           bip_ins_s7,
  input  logic [LEVELS-1:0]    bei_clear_s7,
  input  logic [59:0]          gcc_state_s7,

  // LEVEL registers
  input  logic                 level_req,
  input  logic                 level_write,
  input  logic [ODU_BITS-1:0]  level_odu,
  input  logic [2:0]           level_index,
  input  logic [7:0]           level_wdata,
  output logic                 level_done,
  output logic [7:0]           level_rdata,

  // Context reads of the GCC append engine
  input  logic                 ctx_req,
  input  logic [ODU_BITS-1:0]  ctx_odu,
  output logic                 ctx_grant,
  output logic                 ctx_valid,
  output logic [127:0]         ctx_data
);

  localparam int BANKS       = NUM_ODU / 128;
  localparam int WORD_BITS   = 128;
  localparam int HALF_BITS   = 64;
  localparam int WRITE_STAGE = 7;

  // ==========================================================================
  // Clear sweep
  // ==========================================================================

  // The sweep is armed by the reset itself, so that its 256 writes take the
  // first 256 edges after the reset falls.
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_addr   <= 8'd0;
      sweep_done   <= 1'b0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'(SWEEP_CYCLES - 1)) begin
        sweep_active <= 1'b0;
        sweep_done   <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Datapath accesses in flight, S1 to S7
  // ==========================================================================

  logic [WRITE_STAGE:1]               track_valid;
  logic [WRITE_STAGE:1][ODU_BITS-1:0] track_odu;
  logic [WRITE_STAGE:1][1:0]          track_row;
  logic [WRITE_STAGE:1][2:0]          track_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[WRITE_STAGE-1:1], dp_read_s0};
    end
  end

  always_ff @(posedge clk) begin
    track_odu   <= {track_odu[WRITE_STAGE-1:1], dp_odu_s0};
    track_row   <= {track_row[WRITE_STAGE-1:1], dp_row_s0};
    track_phase <= {track_phase[WRITE_STAGE-1:1], dp_phase_s0};
  end

  // ==========================================================================
  // Write-back, S7
  // ==========================================================================

  logic                 writeback_valid;
  logic [ODU_BITS-1:0]  writeback_odu;
  logic [1:0]           writeback_row;
  logic                 dp_write_s7;
  logic [WORD_BITS-1:0] dp_write_data;
  logic [WORD_BITS-1:0] dp_write_mask;

  assign writeback_valid = track_valid[WRITE_STAGE];
  assign writeback_odu   = track_odu[WRITE_STAGE];
  assign writeback_row   = track_row[WRITE_STAGE];
  assign dp_write_s7     = writeback_valid & ((writeback_row == 2'd0) | (writeback_row == 2'd3) | (|bei_clear_s7));

  // Row 1 phase and bip_ins, rows 2 and 3 BEI clears, row 4 GCC state
  always_comb begin
    dp_write_data = '0;
    dp_write_mask = '0;
    dp_write_data[CTX_PHASE +: 3]               = track_phase[WRITE_STAGE];
    dp_write_data[CTX_PHASE_OK]                 = 1'b1;
    dp_write_data[CTX_BIP_INS +: 8]             = bip_ins_s7;
    dp_write_data[CTX_GCC +: 2*GCC_STATE_BITS]  = gcc_state_s7;
    if (writeback_row == 2'd0) begin
      dp_write_mask[CTX_PHASE +: 3]   = 3'b111;
      dp_write_mask[CTX_PHASE_OK]     = 1'b1;
      dp_write_mask[CTX_BIP_INS +: 8] = 8'hFF;
    end
    if (writeback_row == 2'd3) begin
      dp_write_mask[CTX_GCC +: 2*GCC_STATE_BITS] = '1;
    end
    for (int level = 0; level < LEVELS; level++) begin
      dp_write_mask[CTX_LEVEL + LEVEL_BITS*level + LVL_BEI +: 4] = {4{bei_clear_s7[level]}};
    end
  end

  // ==========================================================================
  // Host port arbitration
  // ==========================================================================

  logic                level_conflict;
  logic                ctx_conflict;
  logic                level_busy;
  logic                prefer_ctx;
  logic                level_open;
  logic                ctx_open;
  logic                pick_level;
  logic                pick_ctx;
  logic                host_read;
  logic                host_write;
  logic [ODU_BITS-1:0] host_odu;

  // ODU compare against every access in flight
  always_comb begin
    level_conflict = 1'b0;
    ctx_conflict   = 1'b0;
    for (int stage = 1; stage <= WRITE_STAGE; stage++) begin
      level_conflict = level_conflict | (track_valid[stage] & (track_odu[stage] == level_odu));
      ctx_conflict   = ctx_conflict | (track_valid[stage] & (track_odu[stage] == ctx_odu));
    end
  end

  assign level_open = level_req & ~level_busy & ~dp_read_s0 & ~level_conflict & ~(level_write & dp_write_s7);
  assign ctx_open   = ctx_req & ~dp_read_s0 & ~ctx_conflict;
  assign pick_level = level_open & (~ctx_open | ~prefer_ctx);
  assign pick_ctx   = ctx_open & (~level_open | prefer_ctx);
  assign host_read  = pick_ctx | (pick_level & ~level_write);
  assign host_write = pick_level & level_write;
  assign host_odu   = pick_level ? level_odu : ctx_odu;
  assign ctx_grant  = pick_ctx;

  // A level request counts as new only after level_req has fallen, because
  // it stays high for a cycle or more after level_done.
  always_ff @(posedge clk) begin
    if (reset) begin
      level_busy <= 1'b0;
      prefer_ctx <= 1'b0;
    end else begin
      if (pick_level) begin
        level_busy <= 1'b1;
      end else if (!level_req) begin
        level_busy <= 1'b0;
      end
      if (pick_level) begin
        prefer_ctx <= 1'b1;
      end else if (pick_ctx) begin
        prefer_ctx <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  logic [6:0]           read_addr;
  logic [1:0]           read_bank;
  logic [6:0]           write_addr;
  logic [WORD_BITS-1:0] host_write_data;
  logic [WORD_BITS-1:0] host_write_mask;
  logic [WORD_BITS-1:0] write_data;
  logic [WORD_BITS-1:0] write_mask;

  assign read_addr  = dp_read_s0 ? dp_odu_s0[6:0] : host_odu[6:0];
  assign read_bank  = dp_read_s0 ? dp_odu_s0[8:7] : host_odu[8:7];
  assign write_addr = sweep_active ? sweep_addr[6:0] : (dp_write_s7 ? writeback_odu[6:0] : level_odu[6:0]);

  // Host level byte
  always_comb begin
    host_write_data = '0;
    host_write_mask = '0;
    for (int level = 0; level < LEVELS; level++) begin
      host_write_data[CTX_LEVEL + LEVEL_BITS*level +: LEVEL_BITS] = level_wdata;
      host_write_mask[CTX_LEVEL + LEVEL_BITS*level +: LEVEL_BITS] = {LEVEL_BITS{level_index == 3'(level)}};
    end
  end

  always_comb begin
    if (sweep_active) begin
      write_data = '0;
      write_mask = '1;
    end else if (dp_write_s7) begin
      write_data = dp_write_data;
      write_mask = dp_write_mask;
    end else begin
      write_data = host_write_data;
      write_mask = host_write_mask;
    end
  end

  logic [BANKS-1:0][WORD_BITS-1:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read  = (dp_read_s0 & (dp_odu_s0[8:7] == 2'(bank)))
                        | (host_read & (host_odu[8:7] == 2'(bank)));
    assign bank_write = sweep_active
                        | (dp_write_s7 & (writeback_odu[8:7] == 2'(bank)))
                        | (host_write & (level_odu[8:7] == 2'(bank)));

    for (genvar half = 0; half < 2; half++) begin : g_half
      sram_1r1w_128x64 #(
        .SAME_CLOCK (1)
      ) u_sram (
        .read_clk     (clk),
        .read_enable  (bank_read),
        .read_addr    (read_addr),
        .read_data    (bank_data[bank][HALF_BITS*half +: HALF_BITS]),
        .write_clk    (clk),
        .write_enable (bank_write),
        .write_addr   (write_addr),
        .write_data   (write_data[HALF_BITS*half +: HALF_BITS]),
        .write_mask   (write_mask[HALF_BITS*half +: HALF_BITS]),
        .scan_mode    (scan_mode)
      );
    end
  end

  // ==========================================================================
  // Read data, S1 and S2
  // ==========================================================================

  logic                 level_read_s1;
  logic                 ctx_read_s1;
  logic [1:0]           read_bank_s1;
  logic [WORD_BITS-1:0] read_word_s1;
  logic [WORD_BITS-1:0] read_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      level_read_s1 <= 1'b0;
      ctx_read_s1   <= 1'b0;
      level_done    <= 1'b0;
      ctx_valid     <= 1'b0;
    end else begin
      level_read_s1 <= pick_level & ~level_write;
      ctx_read_s1   <= pick_ctx;
      level_done    <= host_write | level_read_s1;
      ctx_valid     <= ctx_read_s1;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_s1 <= read_bank;
  end

  // Bank select
  always_comb begin
    read_word_s1 = bank_data[0];
    for (int bank = 1; bank < BANKS; bank++) begin
      if (read_bank_s1 == 2'(bank)) begin
        read_word_s1 = bank_data[bank];
      end
    end
  end

  // One register serves the datapath and the host. Reads of the two never
  // share an edge, and each consumer takes the word in its one valid cycle.
  always_ff @(posedge clk) begin
    read_word <= read_word_s1;
  end

  assign context_s2  = read_word;
  assign ctx_data    = read_word;
  // level_index is held until level_done
  assign level_rdata = read_word[CTX_LEVEL + LEVEL_BITS*level_index +: LEVEL_BITS];

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Row starts of one ODU are 30 cycles apart or more
  assert property (@(posedge clk) disable iff (reset)
    !(dp_read_s0 && dp_write_s7 && dp_odu_s0 == writeback_odu));

  // Host requests start after the sweep
  assert property (@(posedge clk) disable iff (reset)
    !(sweep_active && (level_req || ctx_req)));

  // One writer per edge
  assert property (@(posedge clk) disable iff (reset)
    !((sweep_active && dp_write_s7) || (sweep_active && host_write) || (dp_write_s7 && host_write)));

  // No host access to an ODU between its datapath read and write-back
  assert property (@(posedge clk) disable iff (reset)
    !(writeback_valid && (host_read || host_write) && host_odu == writeback_odu));

  for (genvar depth = 1; depth <= WRITE_STAGE; depth++) begin : g_host_check
    assert property (@(posedge clk) disable iff (reset)
      !(writeback_valid && $past(host_read || host_write, depth) && $past(host_odu, depth) == writeback_odu));
  end

endmodule
