// ----------------------------------------------------------------------------
// gcc_framer.sv  GCC queues, append engine and two channel framers
// ----------------------------------------------------------------------------

module gcc_framer
  import ohp_pkg::*;
#(
  parameter int NUM_ODU = 512
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic         sweep_active,
  input  logic [7:0]   sweep_addr,
  input  logic         sweep_done,
  input  logic         msg_reset_core,
  // datapath
  input  logic         dp_valid_s0,
  input  logic [8:0]   dp_odu_s0,
  input  logic [59:0]  dp_state_s2,
  output logic [31:0]  dp_bytes_s7,
  output logic [59:0]  dp_state_s7,
  // context reads
  output logic         ctx_req,
  output logic [8:0]   ctx_odu,
  input  logic         ctx_grant,
  input  logic         ctx_valid,
  input  logic [127:0] ctx_data,
  // GCC FIFO
  input  logic         fifo_valid,
  input  logic [63:0]  fifo_data,
  output logic         fifo_pop,
  // GCC_QUEUE register read
  input  logic         queue_req,
  input  logic [8:0]   queue_odu,
  input  logic         queue_channel,
  output logic         queue_done,
  output logic [8:0]   queue_rdata,
  // events
  output logic         event_type0,
  output logic         event_msg_bad,
  output logic         event_full_drop,
  output logic         event_discard,
  output logic [2:0]   event_abort,
  output logic [2:0]   event_slot_discard
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int BANKS     = (NUM_ODU + 255) / 256;
  localparam int BANK_BITS = 1;
  localparam int WORD_BITS = 2 * SLOT_BITS;

  function automatic logic [BANK_BITS-1:0] bank_of(input logic odu_top);
    return (BANKS > 1) ? BANK_BITS'(odu_top) : '0;
  endfunction

  // ==========================================================================
  // Append engine
  // ==========================================================================

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_FETCH,
    ENGINE_DECIDE,
    ENGINE_WRITE
  } engine_state_t;

  engine_state_t        engine_state;
  logic                 job_read;
  logic [8:0]           job_odu;
  logic                 job_channel;
  logic                 job_start;
  logic [SLOT_BITS-1:0] job_slot;
  logic                 ctx_wait;
  logic                 consumed_ready;
  logic [1:0]           consumed;
  logic                 word_pending;
  logic                 word_read;
  logic                 word_ready;
  logic [WORD_BITS-1:0] word;
  logic                 reset_flag;
  logic                 job_reset;
  logic                 queue_served;
  logic [WORD_BITS-1:0] new_word;
  logic                 word_write;
  logic [WORD_BITS-1:0] queue_read_data [2][BANKS];

  // Message decode
  logic [1:0] message_type;
  logic [8:0] message_odu;
  logic [2:0] message_count;
  logic       message_bad;
  logic       take_query;
  logic       take_message;

  assign message_type  = fifo_data[MSG_TYPE +: 2];
  assign message_odu   = fifo_data[MSG_ODU +: 9];
  assign message_count = fifo_data[MSG_COUNT +: 3];
  assign message_bad   = 32'(message_odu) >= NUM_ODU || message_count == 3'd0 || message_count == 3'd7;

  // A register read goes first, and no message is taken before the sweep ends.
  assign take_query   = engine_state == ENGINE_IDLE && sweep_done && queue_req && !queue_served;
  assign take_message = engine_state == ENGINE_IDLE && sweep_done && fifo_valid && !take_query;
  assign fifo_pop     = take_message;

  // Queue state of the job
  logic       head;
  logic [1:0] full;
  logic       tail;
  logic       tail_free;
  logic       discard_flag;
  logic       drop_discard;
  logic       drop_full;
  logic [1:0] free_slots;

  assign head         = consumed[0] ^ consumed[1];
  assign full[0]      = word[SLOT_WRITTEN] ^ consumed[0];
  assign full[1]      = word[SLOT_BITS + SLOT_WRITTEN] ^ consumed[1];
  assign tail         = full[head] ? ~head : head;
  assign tail_free    = ~full[tail];
  assign discard_flag = reset_flag | word[SLOT_DISCARD];
  assign drop_discard = discard_flag & ~job_start;
  assign drop_full    = ~drop_discard & ~tail_free;
  assign free_slots   = 2'(~full[0]) + 2'(~full[1]);

  // The message goes into the tail slot with its written toggle inverted. A
  // frame start clears the discard flag, and a message that finds no free
  // slot sets it.
  always_comb begin
    new_word = word;
    for (int slot = 0; slot < 2; slot++) begin
      if (tail_free && tail == 1'(slot)) begin
        new_word[SLOT_BITS*slot +: SLOT_BITS]  = job_slot;
        new_word[SLOT_BITS*slot + SLOT_WRITTEN] = ~word[SLOT_BITS*slot + SLOT_WRITTEN];
      end
    end
    new_word[SLOT_DISCARD] = drop_full;
  end

  assign word_write = engine_state == ENGINE_WRITE;

  // Datapath access to a bank in S0
  logic [BANK_BITS-1:0] dp_bank;
  logic [BANK_BITS-1:0] job_bank;

  assign dp_bank  = bank_of(dp_odu_s0[8]);
  assign job_bank = bank_of(job_odu[8]);

  logic job_access;
  logic job_blocked;

  assign job_blocked = dp_valid_s0 && dp_bank == job_bank;
  assign job_access  = !job_blocked && ((engine_state == ENGINE_FETCH && word_pending) || word_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_state    <= ENGINE_IDLE;
      ctx_req         <= 1'b0;
      ctx_wait        <= 1'b0;
      consumed_ready  <= 1'b0;
      word_pending    <= 1'b0;
      word_read       <= 1'b0;
      word_ready      <= 1'b0;
      queue_served    <= 1'b0;
      queue_done      <= 1'b0;
      event_type0     <= 1'b0;
      event_msg_bad   <= 1'b0;
      event_full_drop <= 1'b0;
      event_discard   <= 1'b0;
    end else begin
      queue_done      <= 1'b0;
      event_type0     <= 1'b0;
      event_msg_bad   <= 1'b0;
      event_full_drop <= 1'b0;
      event_discard   <= 1'b0;
      word_read       <= job_access && !word_write;
      if (!queue_req) begin
        queue_served <= 1'b0;
      end

      case (engine_state)
        ENGINE_IDLE: begin
          if (take_query) begin
            engine_state <= ENGINE_FETCH;
            ctx_req      <= 1'b1;
            ctx_wait     <= 1'b1;
            word_pending <= 1'b1;
          end else if (take_message) begin
            if (message_type == MSG_NONE) begin
              event_type0 <= 1'b1;
            end else if (message_bad) begin
              event_msg_bad <= 1'b1;
            end else begin
              engine_state <= ENGINE_FETCH;
              ctx_req      <= 1'b1;
              ctx_wait     <= 1'b1;
              word_pending <= 1'b1;
            end
          end
        end
        ENGINE_FETCH: begin
          if (ctx_grant) begin
            ctx_req <= 1'b0;
          end
          if (ctx_valid && ctx_wait) begin
            ctx_wait       <= 1'b0;
            consumed_ready <= 1'b1;
          end
          if (job_access) begin
            word_pending <= 1'b0;
          end
          if (word_read) begin
            word_ready <= 1'b1;
          end
          if (consumed_ready && word_ready) begin
            engine_state   <= job_read ? ENGINE_IDLE : ENGINE_DECIDE;
            consumed_ready <= 1'b0;
            word_ready     <= 1'b0;
            queue_done     <= job_read;
            queue_served   <= job_read;
          end
        end
        ENGINE_DECIDE: begin
          event_discard   <= drop_discard;
          event_full_drop <= drop_full;
          engine_state    <= drop_discard ? ENGINE_IDLE : ENGINE_WRITE;
        end
        default: begin
          if (!job_blocked) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  // Job fields
  always_ff @(posedge clk) begin
    if (take_query) begin
      job_read    <= 1'b1;
      job_odu     <= queue_odu;
      job_channel <= queue_channel;
    end else if (take_message) begin
      job_read    <= 1'b0;
      job_odu     <= message_odu;
      job_channel <= fifo_data[MSG_CHAN];
      job_start   <= message_type == MSG_GCC_START;
      job_slot    <= {{(SLOT_BITS-SLOT_START-1){1'b0}}, message_type == MSG_GCC_START, fifo_data[SLOT_END:0]};
    end
    if (ctx_valid && ctx_wait) begin
      consumed <= ctx_data[CTX_GCC + GCC_STATE_BITS*job_channel + FR_CONSUMED +: 2];
    end
    if (word_read) begin
      word <= job_channel ? queue_read_data[1][job_bank] : queue_read_data[0][job_bank];
    end
  end

  assign ctx_odu     = job_odu;
  assign queue_rdata = {discard_flag, 6'd0, free_slots};

  // ==========================================================================
  // Reset discard flags
  // ==========================================================================

  // One flag per ODU and channel, set while the message domain is in reset.
  // A job sees the flag as it was when the job was taken. A frame start
  // clears its flag only if no message reset has come since then, because
  // the reset may have removed the continuations behind it.
  logic [NUM_ODU-1:0] reset_discard [2];

  always_ff @(posedge clk) begin
    if (take_message) begin
      job_reset <= msg_reset_core;
    end else begin
      job_reset <= job_reset | msg_reset_core;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset) begin
        reset_discard[c] <= '0;
      end else if (msg_reset_core) begin
        reset_discard[c] <= '1;
      end else if (engine_state == ENGINE_DECIDE && job_start && !job_reset && job_channel == 1'(c)) begin
        reset_discard[c][job_odu] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_query) begin
      reset_flag <= reset_discard[queue_channel][queue_odu];
    end else if (take_message) begin
      reset_flag <= reset_discard[fifo_data[MSG_CHAN]][message_odu];
    end
  end

  // ==========================================================================
  // Queue macros
  // ==========================================================================

  for (genvar c = 0; c < 2; c++) begin : g_channel
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic       dp_hit;
      logic       job_hit;
      logic       enable;
      logic       write_enable;
      logic [7:0] addr;

      assign dp_hit       = dp_valid_s0 && dp_bank == BANK_BITS'(b);
      assign job_hit      = job_access && job_channel == 1'(c) && job_bank == BANK_BITS'(b);
      assign enable       = sweep_active || dp_hit || job_hit;
      assign write_enable = sweep_active || (job_hit && word_write);
      assign addr         = sweep_active ? sweep_addr : dp_hit ? dp_odu_s0[7:0] : job_odu[7:0];

      sram_1p_256x128 u_queue (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_enable),
        .addr         (addr),
        .write_data   (sweep_active ? '0 : new_word),
        .read_data    (queue_read_data[c][b]),
        .scan_mode    (scan_mode)
      );
    end
  end

  // ==========================================================================
  // Datapath: queue words in S2, framers S3 to S6, results in S7
  // ==========================================================================

  logic                 valid_s1;
  logic [BANK_BITS-1:0] bank_s1;
  logic [3:0]           valid_pipe;
  logic [WORD_BITS-1:0] word_s2 [2];
  logic                 valid_s2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s1   <= 1'b0;
      valid_s2   <= 1'b0;
      valid_pipe <= '0;
    end else begin
      valid_s1   <= dp_valid_s0 && !sweep_active;
      valid_s2   <= valid_s1;
      valid_pipe <= {valid_pipe[2:0], valid_s2};
    end
  end

  always_ff @(posedge clk) begin
    bank_s1 <= dp_bank;
    if (valid_s1) begin
      word_s2[0] <= queue_read_data[0][bank_s1];
      word_s2[1] <= queue_read_data[1][bank_s1];
    end
  end

  logic [1:0]        framer_valid;
  logic [1:0][15:0]  framer_bits;
  logic [1:0][29:0]  framer_state;
  logic [1:0][1:0]   framer_aborts;
  logic [1:0][1:0]   framer_slot_discards;

  for (genvar c = 0; c < 2; c++) begin : g_framer
    hdlc_framer u_framer (
      .clk               (clk),
      .in_valid          (valid_s2),
      .in_state          (dp_state_s2[GCC_STATE_BITS*c +: GCC_STATE_BITS]),
      .in_word           (word_s2[c]),
      .out_valid         (framer_valid[c]),
      .out_bits          (framer_bits[c]),
      .out_state         (framer_state[c]),
      .out_aborts        (framer_aborts[c]),
      .out_slot_discards (framer_slot_discards[c])
    );
  end

  // The framers carry no reset, so a flit lost in a core reset is masked by
  // the valid pipe here.
  logic valid_s6;

  assign valid_s6 = valid_pipe[3];

  always_ff @(posedge clk) begin
    dp_bytes_s7 <= {framer_bits[0], framer_bits[1]};
    dp_state_s7 <= {framer_state[1], framer_state[0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_abort        <= '0;
      event_slot_discard <= '0;
    end else begin
      event_abort        <= valid_s6 ? 3'(framer_aborts[0]) + 3'(framer_aborts[1]) : 3'd0;
      event_slot_discard <= valid_s6 ? 3'(framer_slot_discards[0]) + 3'(framer_slot_discards[1]) : 3'd0;
    end
  end

  // The framer valids follow the valid pipe outside a reset.
  always_ff @(posedge clk) begin
    if (!reset && valid_s6) begin
      assert (&framer_valid);
    end
  end

endmodule
