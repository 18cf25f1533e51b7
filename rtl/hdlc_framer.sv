// ----------------------------------------------------------------------------
// hdlc_framer.sv  One GCC channel's HDLC framer, pipelined
// ----------------------------------------------------------------------------

module hdlc_framer
  import ohp_pkg::*;
(
  input  logic         clk,
  input  logic         in_valid,
  input  logic [29:0]  in_state,
  input  logic [127:0] in_word,
  output logic         out_valid,
  output logic [15:0]  out_bits,
  output logic [29:0]  out_state,
  output logic [1:0]   out_aborts,
  output logic [1:0]   out_slot_discards
);

  // ==========================================================================
  // Types and sizes
  // ==========================================================================

  localparam int STEPS       = 16;
  localparam int STAGE_STEPS = STEPS / GCC_STAGES;
  localparam int WINDOW_BITS = 16;

  typedef struct packed {
    logic       written;
    logic       start;
    logic       last;
    logic [2:0] count;
  } slot_info_t;

  // Framer state between stages: state, bitpos and index one-hot, the
  // consumed toggles replaced by the head slot and the fill of each slot
  typedef struct packed {
    logic [6:0]  state;
    logic [7:0]  bitpos;
    logic [7:0]  index;
    logic        head;
    logic [1:0]  full;
    logic [15:0] crc;
    logic [2:0]  ones;
  } flow_t;

  // Head slot facts for one stage
  typedef struct packed {
    logic            head;
    logic            head_full;
    logic            head_starts;
    logic            head_skips;
    logic            head_end;
    logic            head_last;
    logic            head_stops;
    logic            other_full;
    logic            other_stops;
    logic [1:0][3:0] window;
  } stage_view_t;

  typedef struct packed {
    flow_t flow;
    logic  bit_value;
    logic  payload;
    logic  clear_ones;
    logic  aborted;
    logic  slot_discard;
  } source_t;

  typedef struct packed {
    flow_t                  flow;
    logic [STAGE_STEPS-1:0] bits;
    logic                   aborted;
    logic                   slot_discard;
  } stage_result_t;

  // ==========================================================================
  // Step and stage functions
  // ==========================================================================

  function automatic logic [7:0] rotate(input logic [7:0] value);
    return {value[6:0], value[7]};
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] value);
    logic [2:0] code;

    code = '0;
    for (int i = 0; i < 8; i++) begin
      code = code | (value[i] ? 3'(i) : 3'd0);
    end
    return code;
  endfunction

  function automatic logic [2:0] ones_after(
    input logic [2:0] ones,
    input logic       payload,
    input logic       bit_value,
    input logic       clear_ones
  );
    logic [2:0] result;

    result = ones;
    if (payload) begin
      result = bit_value ? ones + 3'd1 : 3'd0;
    end else if (clear_ones) begin
      result = 3'd0;
    end
    return result;
  endfunction

  // Steps 2 to 6 for one bit; zero insertion (step 1) and the ones count are
  // applied by the stage. Within four steps the bit position wraps at most
  // once, so only the stage's entry head slot can end or be examined at a
  // flag end, and NEXT after the first step always looks at the other slot.
  function automatic source_t source_step(
    input flow_t       current,
    input stage_view_t view,
    input logic        first_step
  );
    source_t result;
    logic    in_flag;
    logic    in_abort;
    logic    next_stops;
    logic    next_full;
    logic    next_abort;
    logic    next_data;
    logic    fcs_done;
    logic    fcs_bit;
    logic    send_data;
    logic    data_bit;
    logic    data_end;
    logic    flag_end;
    logic    flag_start;
    logic    flag_skip;
    logic    abort_end;
    logic    consume;

    in_flag  = current.state[FR_FLAG] | current.state[FR_DISCARD];
    in_abort = current.state[FR_ABORT] | current.state[FR_ABORT_D];

    // NEXT: continue with the head slot or abort
    next_stops = first_step ? view.head_stops : view.other_stops;
    next_full  = first_step ? view.head_full : view.other_full;
    next_abort = current.state[FR_NEXT] & next_stops;
    next_data  = current.state[FR_NEXT] & ~next_stops;

    // FCS: two bytes, then a flag from bit 0
    fcs_done = current.state[FR_FCS] & current.index[2];
    fcs_bit  = current.state[FR_FCS] & ~current.index[2];

    // Payload bit
    send_data = current.state[FR_DATA] | next_data;
    data_bit  = |(current.bitpos & {2{view.window[current.head]}});
    data_end  = send_data & current.bitpos[7] & view.head_last;

    // Flag end: examine the head slot once
    flag_end   = in_flag & current.bitpos[7];
    flag_start = flag_end & view.head_starts;
    flag_skip  = flag_end & view.head_skips;

    abort_end = in_abort & current.bitpos[6];
    consume   = data_end | flag_skip;

    result.bit_value    = (send_data & data_bit) |
                          (fcs_bit & ~current.crc[0]) |
                          (in_flag & ~current.bitpos[0] & ~current.bitpos[7]) |
                          in_abort | next_abort;
    result.payload      = send_data | fcs_bit;
    result.clear_ones   = fcs_done | flag_start;
    result.aborted      = next_abort;
    result.slot_discard = flag_skip;

    result.flow.state[FR_DATA]    = (send_data & ~data_end) | flag_start;
    result.flow.state[FR_NEXT]    = data_end & ~view.head_end;
    result.flow.state[FR_FCS]     = (data_end & view.head_end) | fcs_bit;
    result.flow.state[FR_FLAG]    = (current.state[FR_FLAG] & ~flag_start) |
                                    fcs_done |
                                    (current.state[FR_ABORT] & abort_end) |
                                    (current.state[FR_DISCARD] & flag_skip & view.head_end);
    result.flow.state[FR_DISCARD] = (current.state[FR_DISCARD] & ~flag_start & ~(flag_skip & view.head_end)) |
                                    (current.state[FR_ABORT_D] & abort_end);
    result.flow.state[FR_ABORT]   = (current.state[FR_ABORT] & ~abort_end) | (next_abort & next_full);
    result.flow.state[FR_ABORT_D] = (current.state[FR_ABORT_D] & ~abort_end) | (next_abort & ~next_full);

    // NEXT to ABORT and the flag after the FCS leave bit 1 next, an abort
    // end leaves bit 0, every other bit moves on by one.
    if (next_abort || fcs_done) begin
      result.flow.bitpos = 8'd2;
    end else if (abort_end) begin
      result.flow.bitpos = 8'd1;
    end else begin
      result.flow.bitpos = rotate(current.bitpos);
    end

    if (data_end || fcs_done || flag_start) begin
      result.flow.index = 8'd1;
    end else if (next_data) begin
      result.flow.index = current.bitpos[7] ? 8'd2 : 8'd1;
    end else if ((current.state[FR_DATA] || fcs_bit) && current.bitpos[7]) begin
      result.flow.index = rotate(current.index);
    end else begin
      result.flow.index = current.index;
    end

    result.flow.head             = current.head ^ consume;
    result.flow.full             = current.full;
    result.flow.full[view.head]  = current.full[view.head] ^ consume;

    if (send_data) begin
      result.flow.crc = (current.crc >> 1) ^ ({16{current.crc[0] ^ data_bit}} & CRC_POLY_REV);
    end else if (fcs_bit) begin
      result.flow.crc = current.crc >> 1;
    end else if (flag_start) begin
      result.flow.crc = CRC_PRESET;
    end else begin
      result.flow.crc = current.crc;
    end

    result.flow.ones = current.ones;
    return result;
  endfunction

  // Four steps. Step 1 inserts a zero after five payload ones, and four steps
  // hold at most one such zero, so step k sends source bit k, or source bit
  // k-1 once the zero has gone out.
  function automatic stage_result_t framer_stage(
    input flow_t       entry,
    input stage_view_t view
  );
    flow_t [STAGE_STEPS:0]        flow;
    source_t [STAGE_STEPS-1:0]    source;
    logic [STAGE_STEPS:0][2:0]    ones;
    logic [STAGE_STEPS-1:0]       stuff;
    logic [STAGE_STEPS-1:0][2:0]  restart;
    logic                         stuffed;
    logic                         behind;
    stage_result_t                result;

    flow[0] = entry;
    for (int u = 0; u < STAGE_STEPS; u++) begin
      source[u] = source_step(flow[u], view, u == 0);
      flow[u+1] = source[u].flow;
    end

    // Ones without the zero; a zero goes out before source bit u
    ones[0] = entry.ones;
    for (int u = 0; u < STAGE_STEPS; u++) begin
      ones[u+1] = ones_after(ones[u], source[u].payload, source[u].bit_value, source[u].clear_ones);
      stuff[u]  = (flow[u].state[FR_DATA] | flow[u].state[FR_NEXT] | flow[u].state[FR_FCS]) &&
                  ones[u] == 3'd5;
    end
    stuffed = |stuff;

    // Ones from the zero to the stage end
    for (int u = 0; u < STAGE_STEPS; u++) begin
      restart[u] = 3'd0;
      for (int v = u; v < STAGE_STEPS - 1; v++) begin
        restart[u] = ones_after(restart[u], source[v].payload, source[v].bit_value, source[v].clear_ones);
      end
    end

    result.bits         = '0;
    result.aborted      = 1'b0;
    result.slot_discard = 1'b0;
    behind              = 1'b0;
    for (int k = 0; k < STAGE_STEPS; k++) begin
      if (stuff[k]) begin
        result.bits[STAGE_STEPS-1-k] = 1'b0;
        behind                       = 1'b1;
      end else if (k > 0 && behind) begin
        result.bits[STAGE_STEPS-1-k] = source[k-1].bit_value;
      end else begin
        result.bits[STAGE_STEPS-1-k] = source[k].bit_value;
      end
      if (k < STAGE_STEPS - 1 || !stuffed) begin
        result.aborted      = result.aborted | source[k].aborted;
        result.slot_discard = result.slot_discard | source[k].slot_discard;
      end
    end

    result.flow      = stuffed ? flow[STAGE_STEPS-1] : flow[STAGE_STEPS];
    result.flow.ones = ones[STAGE_STEPS];
    for (int u = 0; u < STAGE_STEPS; u++) begin
      if (stuff[u]) begin
        result.flow.ones = restart[u];
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Payload windows
  // ==========================================================================

  // Slot payload as a bit stream: position 8*index + bitpos, zero past byte 5
  function automatic logic [63:0] slot_stream(input logic [63:0] slot);
    logic [63:0] stream;

    stream = '0;
    for (int b = 0; b < 6; b++) begin
      stream[8*b +: 8] = slot[SLOT_COUNT-8-8*b +: 8];
    end
    return stream;
  endfunction

  // Bit i of the result is the stream bit at the position p = i modulo 16
  // that lies in [start, start + 15] (modulo 64).
  function automatic logic [WINDOW_BITS-1:0] call_window(
    input logic [63:0] stream,
    input logic [5:0]  start
  );
    logic [WINDOW_BITS-1:0] window;
    logic [1:0]             block;

    for (int i = 0; i < WINDOW_BITS; i++) begin
      block     = start[5:4] + ((4'(i) < start[3:0]) ? 2'd1 : 2'd0);
      window[i] = stream[{block, 4'(i)}];
    end
    return window;
  endfunction

  // Same for a four-bit window out of the 64-bit stream
  function automatic logic [3:0] first_window(
    input logic [63:0] stream,
    input logic [5:0]  start
  );
    logic [3:0] window;
    logic [3:0] block;

    for (int i = 0; i < 4; i++) begin
      block     = start[5:2] + ((2'(i) < start[1:0]) ? 4'd1 : 4'd0);
      window[i] = stream[{block, 2'(i)}];
    end
    return window;
  endfunction

  // Same for a four-bit window out of a call window, from a one-hot bit
  // position and the parity of the byte index
  function automatic logic [3:0] stage_window(
    input logic [WINDOW_BITS-1:0] call,
    input logic [7:0]             bitpos,
    input logic                   odd
  );
    logic [3:0] window;
    logic [3:0] start;
    logic [1:0] block;

    window = '0;
    for (int b = 0; b < 8; b++) begin
      start = {odd, 3'(b)};
      for (int i = 0; i < 4; i++) begin
        block     = start[3:2] + ((2'(i) < start[1:0]) ? 2'd1 : 2'd0);
        window[i] = window[i] | (bitpos[b] & call[{block, 2'(i)}]);
      end
    end
    return window;
  endfunction

  // Entry head slot facts of a stage
  function automatic stage_view_t stage_view(
    input logic             in_data,
    input logic [7:0]       index,
    input logic             head,
    input logic [1:0]       full,
    input slot_info_t [1:0] slot,
    input logic [1:0][3:0]  window
  );
    stage_view_t view;
    logic        head_start;
    logic        other_start;
    logic [2:0]  head_count;
    logic [7:0]  last_byte;
    logic        head_last;

    head_start  = head ? slot[1].start : slot[0].start;
    other_start = head ? slot[0].start : slot[1].start;
    head_count  = head ? slot[1].count : slot[0].count;
    for (int i = 0; i < 8; i++) begin
      last_byte[i] = 3'(i + 1) == head_count;
    end

    // After NEXT the byte index restarts at 0
    head_last = in_data ? |(index & last_byte) : last_byte[0];

    view.head        = head;
    view.head_full   = full[head];
    view.head_starts = full[head] & head_start;
    view.head_skips  = full[head] & ~head_start;
    view.head_end    = head ? slot[1].last : slot[0].last;
    view.head_last   = head_last;
    view.head_stops  = ~full[head] | head_start;
    view.other_full  = full[~head];
    view.other_stops = ~full[~head] | other_start;
    view.window      = window;
    return view;
  endfunction

  // ==========================================================================
  // Stage 1
  // ==========================================================================

  slot_info_t [1:0]                entry_slot;
  logic [1:0][63:0]                entry_stream;
  flow_t                           entry_flow;
  logic [5:0]                      entry_position;
  logic [5:0]                      call_position;
  logic [1:0][3:0]                 entry_window;
  logic [1:0][WINDOW_BITS-1:0]     entry_call_window;
  stage_view_t                     entry_view;
  stage_result_t                   entry_result;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [SLOT_BITS-1:0] slot;

    assign slot                  = in_word[SLOT_BITS*s +: SLOT_BITS];
    assign entry_slot[s].written = slot[SLOT_WRITTEN];
    assign entry_slot[s].start   = slot[SLOT_START];
    assign entry_slot[s].last    = slot[SLOT_END];
    assign entry_slot[s].count   = slot[SLOT_COUNT +: 3];
    assign entry_stream[s]       = slot_stream(slot);
    assign entry_flow.full[s]    = entry_slot[s].written ^ in_state[FR_CONSUMED + s];
  end

  // The unused state code is run as FLAG
  assign entry_flow.state  = (in_state[FR_STATE +: 3] == 3'd7) ? 7'(1 << FR_FLAG) : 7'(1) << in_state[FR_STATE +: 3];
  assign entry_flow.bitpos = 8'd1 << in_state[FR_BITPOS +: 3];
  assign entry_flow.index  = 8'd1 << in_state[FR_INDEX +: 3];
  assign entry_flow.head   = in_state[FR_CONSUMED] ^ in_state[FR_CONSUMED + 1];
  assign entry_flow.crc    = in_state[FR_CRC +: 16];
  assign entry_flow.ones   = in_state[FR_ONES +: 3];

  // A call window covers every payload bit that 16 steps can send from a
  // slot. Only the head slot can continue inside its payload, and it never
  // both continues and restarts within one call, so the other slot and a
  // restarting head are taken from position 0. This relies on the head slot
  // being full in DATA: a slot is entered only when full, and the append
  // engine never writes a full slot.
  always_comb begin
    entry_position = '0;
    if (in_state[FR_STATE +: 3] == FR_DATA) begin
      entry_position = {in_state[FR_INDEX +: 3], in_state[FR_BITPOS +: 3]};
    end else if (in_state[FR_STATE +: 3] == FR_NEXT) begin
      entry_position = {3'd0, in_state[FR_BITPOS +: 3]};
    end
  end

  assign call_position = (in_state[FR_STATE +: 3] == FR_NEXT && entry_slot[entry_flow.head].start) ?
                         6'd0 : entry_position;

  for (genvar s = 0; s < 2; s++) begin : g_entry_window
    assign entry_window[s]      = first_window(entry_stream[s], (entry_flow.head == 1'(s)) ? entry_position : 6'd0);
    assign entry_call_window[s] = call_window(entry_stream[s], (entry_flow.head == 1'(s)) ? call_position : 6'd0);
  end

  assign entry_view   = stage_view(entry_flow.state[FR_DATA], entry_flow.index, entry_flow.head, entry_flow.full,
                                    entry_slot, entry_window);
  assign entry_result = framer_stage(entry_flow, entry_view);

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  logic                        stage_valid        [GCC_STAGES];
  flow_t                       stage_flow         [GCC_STAGES];
  logic [STEPS-1:0]            stage_bits         [GCC_STAGES];
  logic [1:0]                  stage_aborts       [GCC_STAGES];
  logic [1:0]                  stage_slot_discards[GCC_STAGES];
  slot_info_t [1:0]            stage_slot         [GCC_STAGES];
  logic [1:0][WINDOW_BITS-1:0] stage_call_window  [GCC_STAGES-1];

  always_ff @(posedge clk) begin
    stage_valid[0]         <= in_valid;
    stage_flow[0]          <= entry_result.flow;
    stage_bits[0]          <= {entry_result.bits, {(STEPS-STAGE_STEPS){1'b0}}};
    stage_aborts[0]        <= {1'b0, entry_result.aborted};
    stage_slot_discards[0] <= {1'b0, entry_result.slot_discard};
    stage_slot[0]          <= entry_slot;
    stage_call_window[0]   <= entry_call_window;
  end

  // ==========================================================================
  // Stages 2 to GCC_STAGES
  // ==========================================================================

  for (genvar k = 1; k < GCC_STAGES; k++) begin : g_stage
    flow_t           entry;
    logic            odd;
    logic [1:0][3:0] window;
    stage_view_t     view;
    stage_result_t   result;

    // The head slot continues from its bit position in DATA and NEXT, every
    // other window starts at position 0.
    assign entry = stage_flow[k-1];
    assign odd   = entry.state[FR_DATA] & (entry.index[1] | entry.index[3] | entry.index[5] | entry.index[7]);

    for (genvar s = 0; s < 2; s++) begin : g_window
      assign window[s] = (entry.head == 1'(s) && (entry.state[FR_DATA] || entry.state[FR_NEXT])) ?
                         stage_window(stage_call_window[k-1][s], entry.bitpos, odd) :
                         stage_call_window[k-1][s][3:0];
    end

    assign view   = stage_view(entry.state[FR_DATA], entry.index, entry.head, entry.full, stage_slot[k-1], window);
    assign result = framer_stage(entry, view);

    always_ff @(posedge clk) begin
      stage_valid[k]         <= stage_valid[k-1];
      stage_flow[k]          <= result.flow;
      stage_bits[k]          <= stage_bits[k-1] | (STEPS'(result.bits) << (STEPS - STAGE_STEPS*(k+1)));
      stage_aborts[k]        <= stage_aborts[k-1] + 2'(result.aborted);
      stage_slot_discards[k] <= stage_slot_discards[k-1] + 2'(result.slot_discard);
      stage_slot[k]          <= stage_slot[k-1];
    end

    if (k < GCC_STAGES - 1) begin : g_payload
      always_ff @(posedge clk) begin
        stage_call_window[k] <= stage_call_window[k-1];
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign out_valid         = stage_valid[GCC_STAGES-1];
  assign out_bits          = stage_bits[GCC_STAGES-1];
  assign out_aborts        = stage_aborts[GCC_STAGES-1];
  assign out_slot_discards = stage_slot_discards[GCC_STAGES-1];

  // The consumed toggle of a slot is its written toggle when it is empty.
  always_comb begin
    out_state                   = '0;
    out_state[FR_CONSUMED]      = stage_slot[GCC_STAGES-1][0].written ^ stage_flow[GCC_STAGES-1].full[0];
    out_state[FR_CONSUMED + 1]  = stage_slot[GCC_STAGES-1][1].written ^ stage_flow[GCC_STAGES-1].full[1];
    out_state[FR_INDEX +: 3]    = encode(stage_flow[GCC_STAGES-1].index);
    out_state[FR_CRC +: 16]     = stage_flow[GCC_STAGES-1].crc;
    out_state[FR_ONES +: 3]     = stage_flow[GCC_STAGES-1].ones;
    out_state[FR_BITPOS +: 3]   = encode(stage_flow[GCC_STAGES-1].bitpos);
    out_state[FR_STATE +: 3]    = encode({1'b0, stage_flow[GCC_STAGES-1].state});
  end

endmodule
