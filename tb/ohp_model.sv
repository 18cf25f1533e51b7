// ----------------------------------------------------------------------------
// ohp_model.sv  Reference model and scoreboard for ohp_slice
// ----------------------------------------------------------------------------

package ohp_model_pkg;

  // ==========================================================================
  // Interface constants
  // ==========================================================================

  localparam int FLIT_BYTES   = 128;
  localparam int LATENCY      = 8;
  localparam int LATENCY_MAX  = 12;
  localparam int MAX_ODU      = 512;
  localparam int LEVELS       = 7;
  localparam int SWEEP_CYCLES = 256;

  localparam bit [15:0] ADDR_ID      = 16'h0000;
  localparam bit [15:0] ADDR_STATUS  = 16'h0001;
  localparam bit [15:0] ADDR_COUNTER = 16'h0010;
  localparam bit [15:0] ADDR_LEVEL   = 16'h1000;
  localparam bit [15:0] ADDR_QUEUE   = 16'h2000;

  localparam int CNT_BAD_SIDEBAND     = 0;
  localparam int CNT_ODU_RANGE        = 1;
  localparam int CNT_MSG_TYPE0        = 2;
  localparam int CNT_MSG_BAD          = 3;
  localparam int CNT_GCC_FULL_DROP    = 4;
  localparam int CNT_GCC_DISCARD      = 5;
  localparam int CNT_GCC_ABORT        = 6;
  localparam int CNT_GCC_SLOT_DISCARD = 7;

  localparam real NEVER = 1.0e18;

  typedef bit [1023:0] data_t;

  typedef struct {
    data_t    data;
    bit [8:0] odu;
    bit [1:0] row;
    bit       row_start;
    bit       frame_start;
  } flit_t;

  typedef enum int {
    KIND_PROCESSED,
    KIND_BAD_SIDEBAND,
    KIND_ODU_RANGE
  } kind_t;

  typedef enum int {
    APPEND_OK,
    APPEND_FULL,
    APPEND_DISCARD
  } append_t;

  // ==========================================================================
  // Byte and field helpers
  // ==========================================================================

  function automatic bit [7:0] byte_of(data_t d, int b);
    return d[1023 - 8*b -: 8];
  endfunction

  function automatic data_t with_byte(data_t d, int b, bit [7:0] v);
    d[1023 - 8*b -: 8] = v;
    return d;
  endfunction

  function automatic bit [7:0] fold_bytes(data_t d);
    bit [511:0] h512;
    bit [255:0] h256;
    bit [127:0] h128;
    bit [63:0]  h64;
    bit [31:0]  h32;
    bit [15:0]  h16;
    h512 = d[1023:512] ^ d[511:0];
    h256 = h512[511:256] ^ h512[255:0];
    h128 = h256[255:128] ^ h256[127:0];
    h64  = h128[127:64] ^ h128[63:0];
    h32  = h64[63:32] ^ h64[31:0];
    h16  = h32[31:16] ^ h32[15:0];
    return h16[15:8] ^ h16[7:0];
  endfunction

  // Exclusive OR of the OPU bytes of a flit
  function automatic bit [7:0] opu_xor(flit_t f);
    bit [7:0] x;
    x = fold_bytes(f.data);
    if (f.row_start) begin
      for (int b = 0; b < 14; b++)
        x ^= byte_of(f.data, b);
    end
    return x;
  endfunction

  // Row index (flit_in_row) that carries level l
  function automatic int level_row(int l);
    return (l >= 4) ? 1 : 2;
  endfunction

  // First byte (TTI) of level l in its row-start flit
  function automatic int level_byte(int l);
    case (l)
      6:       return 4;
      5:       return 7;
      4:       return 10;
      3:       return 0;
      2:       return 3;
      1:       return 6;
      default: return 9;
    endcase
  endfunction

  // Second and third byte of a level field
  function automatic bit [15:0] level_bytes(bit [7:0] v, bit [7:0] bip, bit [7:0] in_bip, bit [7:0] in_stat);
    if (!v[7])
      return {in_bip, in_stat};
    return {bip, v[3:0], in_stat[3], v[6:4]};
  endfunction

  // Level value after its field has been inserted
  function automatic bit [7:0] level_after(bit [7:0] v);
    if (v[7] && v[3:0] >= 1 && v[3:0] <= 8)
      v[3:0] = 4'd0;
    return v;
  endfunction

  function automatic bit [15:0] crc_step(bit [15:0] crc, bit b);
    return (crc >> 1) ^ ((crc[0] != b) ? 16'h8408 : 16'h0000);
  endfunction

  // HDLC FCS as sent, low byte first
  function automatic bit [15:0] hdlc_fcs(byte unsigned bytes[$]);
    bit [15:0] crc;
    crc = 16'hFFFF;
    foreach (bytes[i]) begin
      for (int k = 0; k < 8; k++)
        crc = crc_step(crc, bytes[i][k]);
    end
    return ~crc;
  endfunction

  function automatic bit [63:0] gcc_message(bit start, int odu, int ch, bit fend, int count, bit [47:0] bytes);
    return {start ? 2'd3 : 2'd2, 9'(odu), 1'(ch), fend, 3'(count), bytes};
  endfunction

  function automatic bit [63:0] aps_message(int odu, int level, bit [31:0] value);
    return {2'd1, 9'(odu), 3'(level), 18'd0, value};
  endfunction

  // ==========================================================================
  // GCC channel: two-slot queue and HDLC framer
  // ==========================================================================

  localparam bit [2:0] ST_FLAG    = 3'd0;
  localparam bit [2:0] ST_DISCARD = 3'd1;
  localparam bit [2:0] ST_DATA    = 3'd2;
  localparam bit [2:0] ST_NEXT    = 3'd3;
  localparam bit [2:0] ST_FCS     = 3'd4;
  localparam bit [2:0] ST_ABORT   = 3'd5;
  localparam bit [2:0] ST_ABORT_D = 3'd6;

  class gcc_channel;
    bit [2:0]    state;
    bit [2:0]    bitpos;
    bit [2:0]    ones;
    bit [15:0]   crc;
    bit [2:0]    index;
    bit [1:0]    consumed;
    bit [1:0]    written;
    bit [47:0]   slot_bytes [2];
    bit [2:0]    slot_count [2];
    bit [1:0]    slot_start;
    bit [1:0]    slot_end;
    bit          discard;
    int unsigned full_drops;
    int unsigned discards;
    int unsigned aborts;
    int unsigned slot_discards;
    int          pend;

    function gcc_channel copy();
      gcc_channel c;
      c = new();
      c.state         = state;
      c.bitpos        = bitpos;
      c.ones          = ones;
      c.crc           = crc;
      c.index         = index;
      c.consumed      = consumed;
      c.written       = written;
      c.slot_bytes    = slot_bytes;
      c.slot_count    = slot_count;
      c.slot_start    = slot_start;
      c.slot_end      = slot_end;
      c.discard       = discard;
      c.full_drops    = full_drops;
      c.discards      = discards;
      c.aborts        = aborts;
      c.slot_discards = slot_discards;
      c.pend          = pend;
      return c;
    endfunction

    function string key();
      return $sformatf("%0d/%0d/%0d/%h/%0d/%b/%b/%h/%h/%0d/%0d/%b/%b/%b/%0d/%0d/%0d/%0d/%0d",
                       state, bitpos, ones, crc, index, consumed, written,
                       slot_bytes[0], slot_bytes[1], slot_count[0], slot_count[1],
                       slot_start, slot_end, discard,
                       full_drops, discards, aborts, slot_discards, pend);
    endfunction

    function int head();
      return consumed[0] ^ consumed[1];
    endfunction

    function bit full(int s);
      return written[s] != consumed[s];
    endfunction

    function int free_slots();
      return int'(!full(0)) + int'(!full(1));
    endfunction

    function bit [31:0] queue_register();
      return {23'd0, discard, 6'd0, 2'(free_slots())};
    endfunction

    function int counter(int idx);
      case (idx)
        CNT_GCC_FULL_DROP:    return full_drops;
        CNT_GCC_DISCARD:      return discards;
        CNT_GCC_ABORT:        return aborts;
        CNT_GCC_SLOT_DISCARD: return slot_discards;
        default:              return 0;
      endcase
    endfunction

    function append_t append(bit start, bit fend, int count, bit [47:0] bytes);
      int h;
      int t;
      h = head();
      if (!start && discard) begin
        discards++;
        return APPEND_DISCARD;
      end
      if (start)
        discard = 1'b0;
      if (!full(h))
        t = h;
      else if (!full(1 - h))
        t = 1 - h;
      else begin
        full_drops++;
        discard = 1'b1;
        return APPEND_FULL;
      end
      written[t]    = ~written[t];
      slot_bytes[t] = bytes;
      slot_count[t] = 3'(count);
      slot_start[t] = start;
      slot_end[t]   = fend;
      return APPEND_OK;
    endfunction

    // Apply one message word of type 2 or 3
    function append_t apply(bit [63:0] m);
      pend++;
      return append(m[62], m[51], int'(m[50:48]), m[47:0]);
    endfunction

    function bit data_bit();
      int h;
      bit b;
      h = head();
      b = slot_bytes[h][47 - 8*index - (7 - bitpos)];
      crc = crc_step(crc, b);
      ones = b ? ones + 3'd1 : 3'd0;
      bitpos++;
      if (bitpos == 3'd0) begin
        index++;
        if (index == slot_count[h]) begin
          consumed[h] = ~consumed[h];
          index = 3'd0;
          state = slot_end[h] ? ST_FCS : ST_NEXT;
        end
      end
      return b;
    endfunction

    function bit flag_bit();
      int h;
      bit b;
      b = (bitpos != 3'd0 && bitpos != 3'd7);
      bitpos++;
      if (bitpos == 3'd0) begin
        h = head();
        if (full(h)) begin
          if (slot_start[h]) begin
            state = ST_DATA;
            crc   = 16'hFFFF;
            index = 3'd0;
            ones  = 3'd0;
          end
          else begin
            consumed[h] = ~consumed[h];
            slot_discards++;
            if (state == ST_DISCARD && slot_end[h])
              state = ST_FLAG;
          end
        end
      end
      return b;
    endfunction

    function bit step();
      int h;
      bit b;
      if ((state == ST_DATA || state == ST_NEXT || state == ST_FCS) && ones == 3'd5) begin
        ones = 3'd0;
        return 1'b0;
      end
      case (state)
        ST_FLAG, ST_DISCARD:
          return flag_bit();
        ST_ABORT, ST_ABORT_D: begin
          bitpos++;
          if (bitpos == 3'd7) begin
            bitpos = 3'd0;
            state  = (state == ST_ABORT) ? ST_FLAG : ST_DISCARD;
          end
          return 1'b1;
        end
        ST_NEXT: begin
          h = head();
          if (!full(h)) begin
            aborts++;
            state  = ST_ABORT_D;
            bitpos = 3'd1;
            return 1'b1;
          end
          if (slot_start[h]) begin
            aborts++;
            state  = ST_ABORT;
            bitpos = 3'd1;
            return 1'b1;
          end
          state = ST_DATA;
          index = 3'd0;
          return data_bit();
        end
        ST_DATA:
          return data_bit();
        ST_FCS: begin
          if (index == 3'd2) begin
            state  = ST_FLAG;
            bitpos = 3'd0;
            index  = 3'd0;
            ones   = 3'd0;
            return flag_bit();
          end
          b = ~crc[0];
          crc = crc >> 1;
          ones = b ? ones + 3'd1 : 3'd0;
          bitpos++;
          if (bitpos == 3'd0)
            index++;
          return b;
        end
        default:
          return 1'b1;
      endcase
    endfunction

    // Sixteen bits of one frame, first bit sent in [15]
    function bit [15:0] run16();
      bit [15:0] r;
      for (int i = 15; i >= 0; i--)
        r[i] = step();
      return r;
    endfunction
  endclass

  // ==========================================================================
  // HDLC receiver of one channel
  // ==========================================================================

  class byte_frame;
    byte unsigned b[$];
  endclass

  function automatic bit same_bytes(byte unsigned a[$], byte unsigned b[$]);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] != b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  class hdlc_receiver;
    string     name;
    int        ones;
    bit        hunting;
    bit        bits[$];
    byte_frame sent[$];
    int        next_sent;
    int        good;
    int        bad;
    int        aborts;
    int        errors;
    string     last_error;

    function new(string name);
      this.name = name;
      hunting   = 1'b1;
    endfunction

    function void resync();
      hunting = 1'b1;
      ones    = 0;
      bits.delete();
    endfunction

    function void host_frame(byte unsigned payload[$]);
      byte_frame f;
      f = new();
      f.b = payload;
      sent.push_back(f);
    endfunction

    function void close_frame();
      byte unsigned bytes[$];
      byte unsigned payload[$];
      bit [15:0] crc;
      bit [7:0] v;
      int found;
      if (bits.size() == 0)
        return;
      if (bits.size() % 8 != 0 || bits.size() < 24) begin
        bad++;
        return;
      end
      crc = 16'hFFFF;
      for (int i = 0; i < bits.size(); i += 8) begin
        for (int k = 0; k < 8; k++) begin
          v[k] = bits[i + k];
          crc = crc_step(crc, bits[i + k]);
        end
        bytes.push_back(v);
      end
      if (crc != 16'hF0B8) begin
        bad++;
        return;
      end
      good++;
      for (int i = 0; i < bytes.size() - 2; i++)
        payload.push_back(bytes[i]);
      found = -1;
      for (int k = next_sent; k < sent.size(); k++) begin
        if (same_bytes(sent[k].b, payload)) begin
          found = k;
          break;
        end
      end
      if (found < 0) begin
        errors++;
        last_error = $sformatf("%s: frame with a good FCS that the host did not send (%0d bytes, first %h)",
                               name, payload.size(), payload.size() ? payload[0] : 8'h00);
      end
      else
        next_sent = found + 1;
    endfunction

    function void push(bit b);
      if (b) begin
        ones++;
        if (ones >= 7) begin
          if (!hunting)
            aborts++;
          hunting = 1'b1;
          bits.delete();
        end
        else if (!hunting)
          bits.push_back(1'b1);
      end
      else begin
        if (ones == 6) begin
          if (!hunting && bits.size() >= 7) begin
            repeat (7) void'(bits.pop_back());
            close_frame();
          end
          bits.delete();
          hunting = 1'b0;
        end
        else if (ones != 5 && !hunting)
          bits.push_back(1'b0);
        ones = 0;
      end
    endfunction

    function void push16(bit [15:0] v);
      for (int i = 15; i >= 0; i--)
        push(v[i]);
    endfunction
  endclass

  // ==========================================================================
  // Untimed model of the slice
  // ==========================================================================

  class ohp_model;
    int          num_odu;
    bit [2:0]    phase       [MAX_ODU];
    bit          phase_valid [MAX_ODU];
    bit [7:0]    acc         [MAX_ODU];
    bit [7:0]    prev        [MAX_ODU];
    bit [7:0]    ins         [MAX_ODU];
    bit [7:0]    level       [MAX_ODU][8];
    bit [31:0]   aps         [MAX_ODU][8];
    gcc_channel  gcc         [2*MAX_ODU];
    bit [31:0]   counter     [8];
    bit          swept;

    function new(int num_odu);
      this.num_odu = num_odu;
      clear();
    endfunction

    // State at the end of the clear sweep
    function void clear();
      for (int n = 0; n < MAX_ODU; n++) begin
        phase[n]       = 3'd0;
        phase_valid[n] = 1'b0;
        acc[n]         = 8'd0;
        prev[n]        = 8'd0;
        ins[n]         = 8'd0;
        for (int l = 0; l < 8; l++) begin
          level[n][l] = 8'd0;
          aps[n][l]   = 32'd0;
        end
      end
      for (int c = 0; c < 2*MAX_ODU; c++)
        gcc[c] = new();
      foreach (counter[i])
        counter[i] = 32'd0;
      swept = 1'b1;
    endfunction

    function void msg_reset();
      for (int c = 0; c < 2*MAX_ODU; c++)
        gcc[c].discard = 1'b1;
    endfunction

    function kind_t kind(flit_t f);
      if (f.frame_start != (f.row_start && f.row == 2'd0))
        return KIND_BAD_SIDEBAND;
      if (int'(f.odu) >= num_odu)
        return KIND_ODU_RANGE;
      return KIND_PROCESSED;
    endfunction

    function void count_kind(kind_t k);
      if (k == KIND_BAD_SIDEBAND)
        counter[CNT_BAD_SIDEBAND]++;
      if (k == KIND_ODU_RANGE)
        counter[CNT_ODU_RANGE]++;
    endfunction

    function void phase_step(flit_t f);
      if (f.row_start && f.row == 2'd0) begin
        phase[f.odu]       = byte_of(f.data, 6);
        phase_valid[f.odu] = 1'b1;
      end
    endfunction

    // BIP-8 update, returns the bip_ins value in effect for the flit
    function bit [7:0] bip_step(flit_t f);
      bit [7:0] x;
      int n;
      n = f.odu;
      x = opu_xor(f);
      if (f.row_start && f.row == 2'd0) begin
        ins[n]  = prev[n];
        prev[n] = acc[n];
        acc[n]  = x;
      end
      else
        acc[n] ^= x;
      return ins[n];
    endfunction

    function flit_t flit(flit_t f);
      flit_t o;
      kind_t k;
      int n;
      int b;
      bit [7:0] bip;
      bit [15:0] v;
      o = f;
      k = kind(f);
      count_kind(k);
      if (k != KIND_PROCESSED)
        return o;
      n = f.odu;
      phase_step(f);
      bip = bip_step(f);
      if (!f.row_start)
        return o;
      if (f.row == 2'd1 || f.row == 2'd2) begin
        for (int l = 0; l < LEVELS; l++) begin
          if (level_row(l) != f.row)
            continue;
          b = level_byte(l);
          v = level_bytes(level[n][l], bip, byte_of(f.data, b + 1), byte_of(f.data, b + 2));
          o.data = with_byte(o.data, b + 1, v[15:8]);
          o.data = with_byte(o.data, b + 2, v[7:0]);
          level[n][l] = level_after(level[n][l]);
        end
      end
      if (f.row == 2'd3) begin
        for (int ch = 0; ch < 2; ch++) begin
          v = gcc[2*n + ch].run16();
          o.data = with_byte(o.data, 2*ch, v[15:8]);
          o.data = with_byte(o.data, 2*ch + 1, v[7:0]);
        end
        if (phase_valid[n]) begin
          for (int i = 0; i < 4; i++)
            o.data = with_byte(o.data, 4 + i, aps[n][phase[n]][31 - 8*i -: 8]);
        end
      end
      return o;
    endfunction

    function void message(bit [63:0] m);
      int n;
      n = m[61:53];
      case (m[63:62])
        2'd0:
          counter[CNT_MSG_TYPE0]++;
        2'd1: begin
          if (n >= num_odu)
            counter[CNT_MSG_BAD]++;
          else
            aps[n][m[52:50]] = m[31:0];
        end
        default: begin
          if (n >= num_odu || m[50:48] == 3'd0 || m[50:48] == 3'd7)
            counter[CNT_MSG_BAD]++;
          else
            void'(gcc[2*n + m[52]].apply(m));
        end
      endcase
    endfunction

    function bit [31:0] read(bit [15:0] a);
      int n;
      bit [31:0] sum;
      if (a == ADDR_ID)
        return {16'h4F48, 4'h1, 12'(num_odu)};
      if (a == ADDR_STATUS)
        return {31'd0, swept};
      if (a >= ADDR_COUNTER && a < ADDR_COUNTER + 8) begin
        if (a - ADDR_COUNTER < CNT_GCC_FULL_DROP)
          return counter[a - ADDR_COUNTER];
        sum = 32'd0;
        for (int c = 0; c < 2*MAX_ODU; c++)
          sum += gcc[c].counter(a - ADDR_COUNTER);
        return sum;
      end
      if (a >= ADDR_LEVEL && a < ADDR_LEVEL + 16'h1000) begin
        n = (a - ADDR_LEVEL) >> 3;
        if (n < num_odu && a[2:0] != 3'd7)
          return {24'd0, level[n][a[2:0]]};
        return 32'd0;
      end
      if (a >= ADDR_QUEUE && a < ADDR_QUEUE + 16'h0400) begin
        n = (a - ADDR_QUEUE) >> 1;
        if (n < num_odu)
          return gcc[2*n + a[0]].queue_register();
      end
      return 32'd0;
    endfunction

    function void write(bit [15:0] a, bit [31:0] d);
      int n;
      if (a >= ADDR_LEVEL && a < ADDR_LEVEL + 16'h1000) begin
        n = (a - ADDR_LEVEL) >> 3;
        if (n < num_odu && a[2:0] != 3'd7)
          level[n][a[2:0]] = d[7:0];
      end
    endfunction
  endclass

  // ==========================================================================
  // Model self-check
  // ==========================================================================

  function automatic int run_frames(byte_frame frames[$], int split, bit corrupt, output string why);
    gcc_channel   ch;
    hdlc_receiver rx;
    int           f;
    int           pos;
    int           count;
    int           errors;
    bit [47:0]    bytes;
    bit [15:0]    bits;
    ch = new();
    rx = new("selfcheck");
    foreach (frames[i])
      rx.host_frame(frames[i].b);
    f = 0;
    pos = 0;
    for (int frame = 0; frame < 4000; frame++) begin
      while (f < frames.size() && ch.free_slots() > 0) begin
        count = frames[f].b.size() - pos;
        if (count > split)
          count = split;
        bytes = 48'd0;
        for (int i = 0; i < count; i++)
          bytes[47 - 8*i -: 8] = frames[f].b[pos + i];
        void'(ch.append(pos == 0, pos + count == frames[f].b.size(), count, bytes));
        pos += count;
        if (pos == frames[f].b.size()) begin
          f++;
          pos = 0;
        end
      end
      bits = ch.run16();
      if (corrupt && frame == 20)
        bits[3] = ~bits[3];
      rx.push16(bits);
    end
    errors = 0;
    why = "";
    if (rx.errors != 0) begin
      errors++;
      why = rx.last_error;
    end
    if (rx.good != frames.size()) begin
      errors++;
      why = $sformatf("%0d of %0d frames decoded", rx.good, frames.size());
    end
    if (ch.aborts != 0 || ch.full_drops != 0) begin
      errors++;
      why = "abort or drop in a paced stream";
    end
    return errors;
  endfunction

  function automatic int model_selfcheck(output string why);
    byte unsigned  check[$];
    byte_frame     frames[$];
    byte_frame     f;
    gcc_channel    ch;
    hdlc_receiver  rx;
    bit [15:0]     bits;
    string         w;

    // FCS of the standard check string
    check = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (hdlc_fcs(check) != 16'h906E) begin
      why = $sformatf("FCS of 123456789 is %h", hdlc_fcs(check));
      return 1;
    end

    // Idle framer sends flags
    ch = new();
    bits = ch.run16();
    if (bits != 16'h7E7E) begin
      why = $sformatf("idle framer sends %h", bits);
      return 1;
    end

    // Frames round trip through framer and receiver
    for (int i = 0; i < 12; i++) begin
      f = new();
      for (int k = 0; k < 1 + (i * 7) % 41; k++)
        f.b.push_back((i % 3 == 0) ? 8'hFF : 8'((i * 37 + k * 11) ^ (k << 3)));
      frames.push_back(f);
    end
    if (run_frames(frames, 6, 1'b0, w) != 0) begin
      why = {"round trip, six-byte slots: ", w};
      return 1;
    end
    if (run_frames(frames, 2, 1'b0, w) != 0) begin
      why = {"round trip, two-byte slots: ", w};
      return 1;
    end

    // The receiver must reject a corrupted frame
    if (run_frames(frames, 4, 1'b1, w) == 0) begin
      why = "receiver accepted a corrupted stream";
      return 1;
    end

    // An underrun aborts with seven ones and sends no good frame
    ch = new();
    rx = new("selfcheck");
    void'(ch.append(1'b1, 1'b0, 2, 48'h1234_0000_0000));
    for (int i = 0; i < 8; i++)
      rx.push16(ch.run16());
    if (ch.aborts != 1 || rx.aborts != 1 || rx.good != 0 || ch.state != ST_DISCARD) begin
      why = $sformatf("underrun: framer aborts %0d, receiver aborts %0d, good %0d",
                      ch.aborts, rx.aborts, rx.good);
      return 1;
    end
    void'(ch.append(1'b0, 1'b1, 1, 48'h5600_0000_0000));
    for (int i = 0; i < 4; i++)
      rx.push16(ch.run16());
    if (ch.slot_discards != 1 || ch.state != ST_FLAG || rx.good != 0) begin
      why = "discard after underrun";
      return 1;
    end
    // A whole frame that finds no free slot is dropped and sets the discard
    // flag; the next frame-start message clears it and is queued
    ch = new();
    void'(ch.append(1'b1, 1'b1, 2, 48'h0102_0000_0000));
    void'(ch.append(1'b1, 1'b1, 2, 48'h0304_0000_0000));
    if (ch.append(1'b1, 1'b1, 2, 48'h0506_0000_0000) != APPEND_FULL || !ch.discard) begin
      why = "whole frame into a full queue: not dropped, or flag not set";
      return 1;
    end
    for (int i = 0; i < 16; i++)
      void'(ch.run16());
    if (ch.free_slots() != 2 || !ch.discard) begin
      why = "whole frame into a full queue: queue not drained or flag cleared";
      return 1;
    end
    if (ch.append(1'b1, 1'b1, 1, 48'h0700_0000_0000) != APPEND_OK || ch.discard) begin
      why = "frame start after a dropped frame end: not queued, or flag left set";
      return 1;
    end

    // BIP-8 by a column walk over frame 0, inserted in frame 2
    begin
      ohp_model  om;
      flit_t     f;
      flit_t     o;
      bit [7:0]  bip0;
      bit [7:0]  got [3];
      bit [3:0]  bei [3];
      int        col;
      om = new(MAX_ODU);
      om.level[5][0] = 8'hD5;
      bip0 = 8'h00;
      for (int frame = 0; frame < 3; frame++) begin
        for (int row = 0; row < 4; row++) begin
          for (int k = 0; k < 30; k++) begin
            for (int i = 0; i < 32; i++)
              f.data[32*i +: 32] = $urandom;
            if (k == 29)
              f.data[127:0] = '0;
            f.odu         = 9'd5;
            f.row         = 2'(row);
            f.row_start   = (k == 0);
            f.frame_start = (k == 0 && row == 0);
            if (frame == 0) begin
              for (int b = 0; b < FLIT_BYTES; b++) begin
                col = 128*k + b + 1;
                if (col >= 15 && col <= 3824)
                  bip0 ^= byte_of(f.data, b);
              end
            end
            o = om.flit(f);
            if (row == 2 && k == 0) begin
              got[frame] = byte_of(o.data, 10);
              bei[frame] = byte_of(o.data, 11) >> 4;
            end
          end
        end
      end
      if (got[0] != 8'h00 || got[2] != bip0 || bei[0] != 4'd5 || bei[1] != 4'd0 || bei[2] != 4'd0) begin
        why = $sformatf("BIP-8 or BEI: inserted %h %h %h, frame 0 column walk %h, BEI %0d %0d %0d",
                        got[0], got[1], got[2], bip0, bei[0], bei[1], bei[2]);
        return 1;
      end
    end

    why = "";
    return 0;
  endfunction

  // ==========================================================================
  // Timed scoreboard
  // ==========================================================================

  typedef enum int {
    EV_MSG,
    EV_CFG_REQ,
    EV_CFG_ACK,
    EV_CORE_RESET,
    EV_CORE_RELEASE,
    EV_MSG_RESET,
    EV_CFG_RESET
  } ev_kind_t;

  typedef struct {
    real       t;
    real       t2;
    ev_kind_t  kind;
    bit [63:0] m;
    bit        write;
    bit [15:0] addr;
    bit [31:0] data;
  } ev_t;

  typedef struct {
    real       t_acc;
    real       t_force;
    bit [63:0] m;
  } msg_rec_t;

  typedef struct {
    bit [31:0] value;
    int        pend;
  } aps_cand_t;

  typedef struct {
    bit       applied;
    bit [7:0] value;
  } level_cand_t;

  typedef gcc_channel  gcc_channel_q_t [$];
  typedef aps_cand_t   aps_cand_q_t [$];
  typedef level_cand_t level_cand_q_t [$];

  // Status of a message that only moves a counter
  localparam int CM_SURE  = 0;
  localparam int CM_MAYBE = 1;
  localparam int CM_GONE  = 2;

  typedef struct {
    real t_acc;
    real t_force;
    int  counter;
    int  status;
  } count_msg_t;

  typedef struct {
    real ts;
    int  counter;
    int  delta;
  } recent_t;

  class ohp_scoreboard;
    ohp_model      m;
    int            num_odu;
    real           period;
    real           window;
    real           aps_bound;
    real           gcc_bound;
    int            errors;
    int            max_report;
    int            checked_flits;
    int            checked_fields;
    int            checked_reads;
    int            max_candidates;

    level_cand_t   lv       [MAX_ODU][8][$];
    aps_cand_t     aps_c    [MAX_ODU*8][$];
    msg_rec_t      aps_list [MAX_ODU*8][$];
    gcc_channel    gc       [2*MAX_ODU][$];
    msg_rec_t      gcc_list [2*MAX_ODU][$];
    hdlc_receiver  rx       [2*MAX_ODU];
    count_msg_t    cnt_msgs [$];
    recent_t       recent   [$];

    ev_t           ev [$];

    // Level write in flight
    bit            pw_active;
    bit            pw_maybe_lost;
    int            pw_odu;
    int            pw_level;
    bit [7:0]      pw_value;
    real           pw_t_req;

    // Register read in flight
    bit            rd_open;
    bit            rd_valid;
    bit [15:0]     rd_addr;
    real           rd_t_req;
    int            rd_events;
    bit [31:0]     rd_accept [$];
    longint        rd_lo;
    longint        rd_hi;

    // Per ODU state before its last row-start flit
    real           last_rs_ts   [MAX_ODU];
    bit [10:0]     last_rs_lv   [MAX_ODU][$];
    gcc_channel    last_rs_gcc  [2*MAX_ODU][$];

    bit            core_in_reset;
    real           sweep_end;
    real           last_ts;
    int            aps_passed;

    // Channel watched for a row-4 flit that opens in DATA at byte 0, bit 1
    // of slot 1, with bit 6 of that byte at 0
    int            probe_channel;
    int            probe_hits;

    // Channels watched for an abort counted at the first step of a group of
    // four steps (steps 4, 8 and 12 of a row-4 flit) whose group before
    // sent an inserted zero. The framer works four steps per pipeline stage,
    // and a stage that inserts a zero sends only three of its own steps, so
    // this abort is the step that it hands on to the next stage.
    int            abort_probe_channels [$];
    int            abort_probe_hits;

    function new(int num_odu, real period);
      this.num_odu = num_odu;
      this.period  = period;
      window       = LATENCY_MAX * period;
      aps_bound    = 1000.0;
      gcc_bound    = 3000.0;
      max_report   = 20;
      probe_channel = -1;
      probe_hits    = 0;
      abort_probe_hits = 0;
      m = new(num_odu);
      for (int c = 0; c < 2*MAX_ODU; c++)
        rx[c] = new($sformatf("ODU %0d GCC%0d", c / 2, c % 2 + 1));
      reset_state();
      sweep_end = 0.0;
    endfunction

    function void set_num_odu(int n);
      num_odu   = n;
      m.num_odu = n;
    endfunction

    function void fail(string s);
      errors++;
      if (errors <= max_report)
        $display("MISMATCH %0t: %s", $realtime, s);
    endfunction

    function void reset_state();
      gcc_channel z;
      aps_cand_t  a;
      level_cand_t l;
      m.clear();
      for (int n = 0; n < MAX_ODU; n++) begin
        for (int k = 0; k < 8; k++) begin
          lv[n][k].delete();
          l.applied = 1'b0;
          l.value   = 8'd0;
          lv[n][k].push_back(l);
        end
        last_rs_ts[n] = -NEVER;
      end
      for (int s = 0; s < MAX_ODU*8; s++) begin
        aps_c[s].delete();
        a.value = 32'd0;
        a.pend  = aps_list[s].size();
        aps_c[s].push_back(a);
      end
      for (int c = 0; c < 2*MAX_ODU; c++) begin
        gc[c].delete();
        z = new();
        z.pend = gcc_list[c].size();
        gc[c].push_back(z);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Event queue
    // ------------------------------------------------------------------------

    function void post(ev_t e);
      int i;
      i = ev.size();
      while (i > 0 && ev[i - 1].t > e.t)
        i--;
      ev.insert(i, e);
    endfunction

    function void advance(real t);
      while (ev.size() > 0 && ev[0].t < t)
        process(ev.pop_front());
    endfunction

    function real force_time(real t_acc, real bound);
      if (core_in_reset)
        return NEVER;
      return ((t_acc > sweep_end) ? t_acc : sweep_end) + bound;
    endfunction

    function void process(ev_t e);
      case (e.kind)
        EV_MSG:          accept_message(e);
        EV_CFG_REQ:      cfg_request(e);
        EV_CFG_ACK:      cfg_acknowledge(e);
        EV_CORE_RESET:   core_reset(e);
        EV_CORE_RELEASE: core_release(e);
        EV_MSG_RESET:    msg_reset(e);
        EV_CFG_RESET:    cfg_reset(e);
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Messages
    // ------------------------------------------------------------------------

    function void count_message(real t, int counter);
      count_msg_t c;
      c.t_acc   = t;
      c.t_force = force_time(t, gcc_bound);
      c.counter = counter;
      c.status  = CM_SURE;
      cnt_msgs.push_back(c);
    endfunction

    function void accept_message(ev_t e);
      msg_rec_t r;
      int n;
      r.t_acc = e.t;
      r.m     = e.m;
      n       = e.m[61:53];
      case (e.m[63:62])
        2'd0:
          count_message(e.t, CNT_MSG_TYPE0);
        2'd1: begin
          if (n >= num_odu)
            count_message(e.t, CNT_MSG_BAD);
          else begin
            r.t_force = force_time(e.t, aps_bound);
            aps_list[n*8 + e.m[52:50]].push_back(r);
          end
        end
        default: begin
          if (n >= num_odu || e.m[50:48] == 3'd0 || e.m[50:48] == 3'd7)
            count_message(e.t, CNT_MSG_BAD);
          else begin
            r.t_force = force_time(e.t, gcc_bound);
            gcc_list[2*n + e.m[52]].push_back(r);
          end
        end
      endcase
    endfunction

    function void host_frame(int c, byte unsigned payload[$]);
      rx[c].host_frame(payload);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Core reset at e.t, e.t2 the last core_clk edge before it
    function void core_reset(ev_t e);
      aps_cand_t  na [$];
      aps_cand_t  a;
      gcc_channel nq [$];
      gcc_channel z;
      int lo;
      int hi;
      int size;

      // APS table, taken messages are lost and the rest wait
      for (int s = 0; s < MAX_ODU*8; s++) begin
        size = aps_list[s].size();
        na.delete();
        foreach (aps_c[s][i]) begin
          lo = aps_c[s][i].pend;
          while (lo < size && aps_list[s][lo].t_force < e.t)
            lo++;
          hi = lo;
          while (hi < size && !(aps_list[s][hi].t_acc > e.t2))
            hi++;
          for (int cut = lo; cut <= hi; cut++) begin
            a.value = 32'd0;
            a.pend  = cut;
            na.push_back(a);
          end
        end
        aps_c[s] = dedupe_aps(na);
        for (int i = 0; i < size; i++)
          if (aps_list[s][i].t_force >= e.t)
            aps_list[s][i].t_force = NEVER;
      end

      // GCC queues and framers
      for (int c = 0; c < 2*MAX_ODU; c++) begin
        size = gcc_list[c].size();
        nq.delete();
        foreach (gc[c][i]) begin
          lo = gc[c][i].pend;
          while (lo < size && gcc_list[c][lo].t_force < e.t)
            lo++;
          hi = lo;
          while (hi < size && !(gcc_list[c][hi].t_acc > e.t2))
            hi++;
          for (int cut = lo; cut <= hi; cut++) begin
            z = new();
            z.pend = cut;
            nq.push_back(z);
          end
        end
        gc[c] = dedupe_gcc(nq);
        for (int i = 0; i < size; i++)
          if (gcc_list[c][i].t_force >= e.t)
            gcc_list[c][i].t_force = NEVER;
        rx[c].resync();
      end

      // Counter-only messages
      foreach (cnt_msgs[i]) begin
        if (cnt_msgs[i].status == CM_GONE)
          continue;
        if (cnt_msgs[i].t_force < e.t)
          cnt_msgs[i].status = CM_GONE;
        else if (cnt_msgs[i].t_acc > e.t2 && cnt_msgs[i].status == CM_SURE)
          cnt_msgs[i].t_force = NEVER;
        else begin
          cnt_msgs[i].status  = CM_MAYBE;
          cnt_msgs[i].t_force = NEVER;
        end
      end

      // Everything else returns to the swept state
      for (int n = 0; n < MAX_ODU; n++) begin
        for (int k = 0; k < 8; k++) begin
          lv[n][k].delete();
          lv[n][k].push_back('{1'b0, 8'd0});
        end
        last_rs_ts[n] = -NEVER;
      end
      m.phase_valid = '{default: 1'b0};
      m.acc         = '{default: 8'd0};
      m.prev        = '{default: 8'd0};
      m.ins         = '{default: 8'd0};
      m.counter     = '{default: 32'd0};
      recent.delete();
      core_in_reset = 1'b1;

      // An access not yet acknowledged is carried out after the sweep. A
      // write in flight stays pending on the swept value, and a read sees
      // only the state from the reset on.
      if (rd_open && !rd_valid) begin
        rd_t_req  = e.t;
        rd_events = 0;
        rd_accept.delete();
        read_observe(1'b1, e.t);
      end
    endfunction

    // Core reset release, e.t2 the first edge at which flits are processed
    function void core_release(ev_t e);
      core_in_reset = 1'b0;
      sweep_end     = e.t2;
      for (int s = 0; s < MAX_ODU*8; s++)
        foreach (aps_list[s][i])
          if (aps_list[s][i].t_force == NEVER)
            aps_list[s][i].t_force = force_time(aps_list[s][i].t_acc, aps_bound);
      for (int c = 0; c < 2*MAX_ODU; c++)
        foreach (gcc_list[c][i])
          if (gcc_list[c][i].t_force == NEVER)
            gcc_list[c][i].t_force = force_time(gcc_list[c][i].t_acc, gcc_bound);
      foreach (cnt_msgs[i])
        if (cnt_msgs[i].t_force == NEVER)
          cnt_msgs[i].t_force = force_time(cnt_msgs[i].t_acc, gcc_bound);
    endfunction

    // Message reset at e.t, e.t2 the last core_clk edge before it. Messages
    // taken from a FIFO are applied, the rest are discarded, and every discard
    // flag is set.
    function void msg_reset(ev_t e);
      aps_cand_t  na [$];
      aps_cand_t  a;
      gcc_channel nq [$];
      gcc_channel x;
      gcc_channel y;
      int size;
      int rest;
      for (int s = 0; s < MAX_ODU*8; s++) begin
        size = aps_list[s].size();
        if (size == 0)
          continue;
        na.delete();
        foreach (aps_c[s][i]) begin
          a = aps_c[s][i];
          while (a.pend < size && aps_list[s][a.pend].t_force < e.t) begin
            a.value = aps_list[s][a.pend].m[31:0];
            a.pend++;
          end
          na.push_back('{a.value, size});
          for (int j = a.pend; j < size && !(aps_list[s][j].t_acc > e.t2); j++)
            na.push_back('{aps_list[s][j].m[31:0], size});
        end
        aps_c[s] = dedupe_aps(na);
      end

      for (int c = 0; c < 2*MAX_ODU; c++) begin
        size = gcc_list[c].size();
        nq.delete();
        foreach (gc[c][i]) begin
          x = gc[c][i].copy();
          while (x.pend < size && gcc_list[c][x.pend].t_force < e.t)
            void'(x.apply(gcc_list[c][x.pend].m));
          // a message with no core_clk edge after it is still in the FIFO
          rest = 0;
          while (x.pend + rest < size && !(gcc_list[c][x.pend + rest].t_acc > e.t2))
            rest++;
          for (int j = 0; j <= rest; j++) begin
            for (int k = 0; k <= j; k++) begin
              y = x.copy();
              for (int q = 0; q < k; q++)
                void'(y.apply(gcc_list[c][y.pend].m));
              y.discard = 1'b1;
              for (int q = k; q < j; q++) begin
                void'(y.apply(gcc_list[c][y.pend].m));
                y.discard = 1'b1;
              end
              y.pend = size;
              nq.push_back(y);
            end
          end
        end
        gc[c] = dedupe_gcc(nq);
      end

      foreach (cnt_msgs[i]) begin
        if (cnt_msgs[i].status == CM_GONE || cnt_msgs[i].t_force < e.t)
          continue;
        if (cnt_msgs[i].t_acc > e.t2)
          cnt_msgs[i].status = CM_GONE;
        else
          cnt_msgs[i].status = CM_MAYBE;
      end
    endfunction

    // Register port reset: an access in flight loses its acknowledge
    function void cfg_reset(ev_t e);
      if (pw_active)
        pw_maybe_lost = 1'b1;
      if (rd_open && !rd_valid)
        rd_open = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Register accesses
    // ------------------------------------------------------------------------

    function bit is_level(bit [15:0] a, output int n, output int l);
      n = (a - ADDR_LEVEL) >> 3;
      l = a[2:0];
      return a >= ADDR_LEVEL && a < ADDR_LEVEL + 16'h1000 && n < num_odu && l < 7;
    endfunction

    function bit is_queue(bit [15:0] a, output int n, output int c);
      n = (a - ADDR_QUEUE) >> 1;
      c = 2*n + a[0];
      return a >= ADDR_QUEUE && a < ADDR_QUEUE + 16'h0400 && n < num_odu;
    endfunction

    function void cfg_request(ev_t e);
      int n;
      int l;
      if (e.write) begin
        if (pw_maybe_lost)
          fail("bench: a write followed a register reset before a read");
        if (is_level(e.addr, n, l)) begin
          pw_active = 1'b1;
          pw_odu    = n;
          pw_level  = l;
          pw_value  = e.data[7:0];
          pw_t_req  = e.t;
        end
        return;
      end
      rd_open   = 1'b1;
      rd_valid  = 1'b0;
      rd_addr   = e.addr;
      rd_t_req  = e.t;
      rd_events = 0;
      rd_accept.delete();
      read_observe(1'b1, e.t);
    endfunction

    function void cfg_acknowledge(ev_t e);
      level_cand_t nl [$];
      level_cand_t c;
      // A write lost to a register reset is resolved by the next access
      if (pw_active && pw_maybe_lost) begin
        nl.delete();
        foreach (lv[pw_odu][pw_level][i]) begin
          c = lv[pw_odu][pw_level][i];
          nl.push_back('{1'b0, c.value});
          if (!c.applied)
            nl.push_back('{1'b0, pw_value});
        end
        if (rd_open && is_level_addr(rd_addr, pw_odu, pw_level)) begin
          // read sees the lost write only if it was carried out first
          read_observe_lost();
        end
        lv[pw_odu][pw_level] = dedupe_level(nl);
        pw_active     = 1'b0;
        pw_maybe_lost = 1'b0;
      end
      else if (pw_active && e.write) begin
        foreach (lv[pw_odu][pw_level][i]) begin
          if (!lv[pw_odu][pw_level][i].applied)
            lv[pw_odu][pw_level][i].value = pw_value;
          lv[pw_odu][pw_level][i].applied = 1'b0;
        end
        lv[pw_odu][pw_level] = dedupe_level(lv[pw_odu][pw_level]);
        pw_active = 1'b0;
      end
      if (e.write) begin
        if (e.data != 32'd0)
          fail($sformatf("write to %h acknowledged with cfg_rdata %h, expected 0", e.addr, e.data));
        return;
      end
      if (!rd_open)
        return;
      rd_valid = 1'b1;
      read_observe(1'b0, e.t);
      read_finish(e.data, e.t);
    endfunction

    function bit is_level_addr(bit [15:0] a, int n, int l);
      int rn;
      int rl;
      return is_level(a, rn, rl) && rn == n && rl == l;
    endfunction

    function void read_observe_lost();
      foreach (lv[pw_odu][pw_level][i])
        if (!lv[pw_odu][pw_level][i].applied)
          rd_accept.push_back({24'd0, pw_value});
    endfunction

    function void add_accept(bit [31:0] v);
      foreach (rd_accept[i])
        if (rd_accept[i] == v)
          return;
      rd_accept.push_back(v);
    endfunction

    // Values that a GCC channel can show by time t
    function void queue_values(int c, gcc_channel q [$], real t_lo, real t_hi, ref bit [31:0] vals [$]);
      gcc_channel x;
      int size;
      size = gcc_list[c].size();
      foreach (q[i]) begin
        x = q[i].copy();
        while (x.pend < size && gcc_list[c][x.pend].t_force < t_lo)
          void'(x.apply(gcc_list[c][x.pend].m));
        vals.push_back(x.queue_register());
        while (x.pend < size && gcc_list[c][x.pend].t_acc < t_hi) begin
          void'(x.apply(gcc_list[c][x.pend].m));
          vals.push_back(x.queue_register());
        end
      end
    endfunction

    function void gcc_counter_range(int idx, real t_lo, real t_hi, output longint lo, output longint hi);
      gcc_channel x;
      int size;
      int cmin;
      int cmax;
      lo = 0;
      hi = 0;
      for (int c = 0; c < 2*MAX_ODU; c++) begin
        size = gcc_list[c].size();
        cmin = 32'h7FFF_FFFF;
        cmax = 0;
        foreach (gc[c][i]) begin
          x = gc[c][i].copy();
          while (x.pend < size && gcc_list[c][x.pend].t_force < t_lo)
            void'(x.apply(gcc_list[c][x.pend].m));
          if (x.counter(idx) < cmin)
            cmin = x.counter(idx);
          while (x.pend < size && gcc_list[c][x.pend].t_acc < t_hi)
            void'(x.apply(gcc_list[c][x.pend].m));
          if (x.counter(idx) > cmax)
            cmax = x.counter(idx);
        end
        lo += cmin;
        hi += cmax;
      end
    endfunction

    function void message_counter_range(int idx, real t_lo, real t_hi, output longint lo, output longint hi);
      lo = 0;
      hi = 0;
      foreach (cnt_msgs[i]) begin
        if (cnt_msgs[i].counter != idx || cnt_msgs[i].status == CM_GONE)
          continue;
        if (cnt_msgs[i].status == CM_SURE && cnt_msgs[i].t_force < t_lo)
          lo++;
        if (cnt_msgs[i].t_acc < t_hi)
          hi++;
      end
    endfunction

    // Collect what a read can return; at_open for the state at cfg_req
    function void read_observe(bit at_open, real t);
      int n;
      int l;
      int c;
      int idx;
      longint lo;
      longint hi;
      bit [31:0] vals [$];
      if (is_level(rd_addr, n, l)) begin
        foreach (lv[n][l][i])
          add_accept({24'd0, lv[n][l][i].value});
        if (pw_active && pw_maybe_lost && pw_odu == n && pw_level == l)
          read_observe_lost();
        if (at_open && last_rs_ts[n] >= rd_t_req - window) begin
          rd_events++;
          foreach (last_rs_lv[n][i])
            if (last_rs_lv[n][i][10:8] == l)
              add_accept({24'd0, last_rs_lv[n][i][7:0]});
        end
        return;
      end
      if (is_queue(rd_addr, n, c)) begin
        queue_values(c, gc[c], rd_t_req, t, vals);
        if (at_open && last_rs_ts[n] >= rd_t_req - window) begin
          rd_events++;
          queue_values(c, last_rs_gcc[c], rd_t_req, t, vals);
        end
        foreach (vals[i])
          add_accept(vals[i]);
        return;
      end
      if (rd_addr >= ADDR_COUNTER && rd_addr < ADDR_COUNTER + 8) begin
        idx = rd_addr - ADDR_COUNTER;
        if (idx == CNT_BAD_SIDEBAND || idx == CNT_ODU_RANGE) begin
          lo = m.counter[idx];
          if (at_open)
            foreach (recent[i])
              if (recent[i].counter == idx && recent[i].ts >= rd_t_req - window)
                lo -= recent[i].delta;
          hi = m.counter[idx];
        end
        else if (idx == CNT_MSG_TYPE0 || idx == CNT_MSG_BAD)
          message_counter_range(idx, rd_t_req, t, lo, hi);
        else begin
          gcc_counter_range(idx, rd_t_req, t, lo, hi);
          if (at_open)
            foreach (recent[i])
              if (recent[i].counter == idx && recent[i].ts >= rd_t_req - window)
                lo -= recent[i].delta;
        end
        if (at_open) begin
          rd_lo = lo;
          rd_hi = hi;
        end
        else begin
          if (lo < rd_lo)
            rd_lo = lo;
          if (hi > rd_hi)
            rd_hi = hi;
        end
        return;
      end
      add_accept(m.read(rd_addr));
    endfunction

    function void read_finish(bit [31:0] value, real t);
      int n;
      int l;
      int c;
      bit ok;
      gcc_channel nq [$];
      gcc_channel x;
      level_cand_t nl [$];
      int size;
      checked_reads++;
      rd_open = 1'b0;
      if (rd_addr >= ADDR_COUNTER && rd_addr < ADDR_COUNTER + 8) begin
        if (longint'(value) < rd_lo || longint'(value) > rd_hi)
          fail($sformatf("counter %h reads %0d, expected %0d to %0d", rd_addr, value, rd_lo, rd_hi));
        return;
      end
      ok = 1'b0;
      foreach (rd_accept[i])
        if (rd_accept[i] == value)
          ok = 1'b1;
      if (!ok) begin
        fail($sformatf("register %h reads %h, expected one of %p", rd_addr, value, rd_accept));
        return;
      end

      // A read with no flit of that ODU in its window resolves candidates
      if (rd_events != 0)
        return;
      if (is_level(rd_addr, n, l)) begin
        foreach (lv[n][l][i])
          if ({24'd0, lv[n][l][i].value} == value)
            nl.push_back(lv[n][l][i]);
        if (nl.size() != 0)
          lv[n][l] = nl;
      end
      else if (is_queue(rd_addr, n, c)) begin
        size = gcc_list[c].size();
        foreach (gc[c][i]) begin
          x = gc[c][i].copy();
          while (x.pend < size && gcc_list[c][x.pend].t_force < rd_t_req)
            void'(x.apply(gcc_list[c][x.pend].m));
          if (x.queue_register() == value)
            nq.push_back(x.copy());
          while (x.pend < size && gcc_list[c][x.pend].t_acc < t) begin
            void'(x.apply(gcc_list[c][x.pend].m));
            if (x.queue_register() == value)
              nq.push_back(x.copy());
          end
        end
        if (nq.size() != 0)
          gc[c] = dedupe_gcc(nq);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Candidate sets
    // ------------------------------------------------------------------------

    function gcc_channel_q_t dedupe_gcc(gcc_channel q [$]);
      gcc_channel_q_t r;
      string seen [string];
      string k;
      if (q.size() <= 1)
        return q;
      foreach (q[i]) begin
        k = q[i].key();
        if (!seen.exists(k)) begin
          seen[k] = "";
          r.push_back(q[i]);
        end
      end
      if (r.size() > max_candidates)
        max_candidates = r.size();
      return r;
    endfunction

    function aps_cand_q_t dedupe_aps(aps_cand_t q [$]);
      aps_cand_q_t r;
      bit dup;
      foreach (q[i]) begin
        dup = 1'b0;
        foreach (r[j])
          if (r[j].value == q[i].value && r[j].pend == q[i].pend)
            dup = 1'b1;
        if (!dup)
          r.push_back(q[i]);
      end
      return r;
    endfunction

    function level_cand_q_t dedupe_level(level_cand_t q [$]);
      level_cand_q_t r;
      bit dup;
      foreach (q[i]) begin
        dup = 1'b0;
        foreach (r[j])
          if (r[j].value == q[i].value && r[j].applied == q[i].applied)
            dup = 1'b1;
        if (!dup)
          r.push_back(q[i]);
      end
      return r;
    endfunction

    // ------------------------------------------------------------------------
    // Flit check
    // ------------------------------------------------------------------------

    function void note_row_start(int n, real ts);
      last_rs_ts[n] = ts;
      last_rs_lv[n].delete();
      for (int l = 0; l < LEVELS; l++)
        foreach (lv[n][l][i])
          last_rs_lv[n].push_back({3'(l), lv[n][l][i].value});
      last_rs_gcc[2*n]     = gc[2*n];
      last_rs_gcc[2*n + 1] = gc[2*n + 1];
    endfunction

    function void check_level(int n, int l, real ts, bit [7:0] bip, flit_t in, flit_t out);
      level_cand_t nl [$];
      level_cand_t opt [$];
      level_cand_t c;
      bit [15:0] v;
      bit [15:0] got;
      bit [15:0] first;
      int b;
      b = level_byte(l);
      got = {byte_of(out.data, b + 1), byte_of(out.data, b + 2)};
      first = level_bytes(lv[n][l][0].value, bip, byte_of(in.data, b + 1), byte_of(in.data, b + 2));
      foreach (lv[n][l][i]) begin
        c = lv[n][l][i];
        opt.delete();
        if (pw_active && pw_odu == n && pw_level == l && !c.applied && ts >= pw_t_req) begin
          opt.push_back('{1'b1, pw_value});
          opt.push_back(c);
        end
        else
          opt.push_back(c);
        foreach (opt[k]) begin
          v = level_bytes(opt[k].value, bip, byte_of(in.data, b + 1), byte_of(in.data, b + 2));
          if (v == got)
            nl.push_back('{opt[k].applied, level_after(opt[k].value)});
        end
      end
      checked_fields++;
      if (nl.size() == 0) begin
        fail($sformatf("ODU %0d row %0d level %0d bytes %0d,%0d: got %h, expected %h (level value %h, bip_ins %h)",
                       n, l >= 4 ? 2 : 3, l, b + 1, b + 2, got, first, lv[n][l][0].value, bip));
        foreach (lv[n][l][i])
          nl.push_back('{lv[n][l][i].applied, level_after(lv[n][l][i].value)});
      end
      lv[n][l] = dedupe_level(nl);
    endfunction

    function void check_aps(int n, real ts, flit_t in, flit_t out);
      aps_cand_t na [$];
      aps_cand_t a;
      bit [31:0] got;
      bit [31:0] first;
      int s;
      int size;
      for (int i = 0; i < 4; i++)
        got[31 - 8*i -: 8] = byte_of(out.data, 4 + i);
      if (!m.phase_valid[n]) begin
        for (int i = 0; i < 4; i++)
          first[31 - 8*i -: 8] = byte_of(in.data, 4 + i);
        if (got != first)
          fail($sformatf("ODU %0d row 4 APS/PCC before a row-1 flit: got %h, expected the input %h",
                         n, got, first));
        aps_passed++;
        return;
      end
      s = n*8 + m.phase[n];
      size = aps_list[s].size();
      first = 32'd0;
      foreach (aps_c[s][i]) begin
        a = aps_c[s][i];
        while (a.pend < size && aps_list[s][a.pend].t_force < ts) begin
          a.value = aps_list[s][a.pend].m[31:0];
          a.pend++;
        end
        if (i == 0)
          first = a.value;
        if (a.value == got)
          na.push_back(a);
        while (a.pend < size && aps_list[s][a.pend].t_acc < ts + window) begin
          a.value = aps_list[s][a.pend].m[31:0];
          a.pend++;
          if (a.value == got)
            na.push_back(a);
        end
      end
      checked_fields++;
      if (na.size() == 0) begin
        fail($sformatf("ODU %0d row 4 APS/PCC level %0d: got %h, expected %h",
                       n, m.phase[n], got, first));
        return;
      end
      aps_c[s] = dedupe_aps(na);
    endfunction

    // Aborts at step 4, 8 or 12 of the next 16 steps of x whose group of
    // four steps before sent an inserted zero (step 1 of the framer)
    function int aborts_after_zero_group(gcc_channel x);
      gcc_channel y;
      bit zero_in_group;
      bit zero_in_last_group;
      int unsigned aborts_at_step;
      int hits;
      y = x.copy();
      hits = 0;
      zero_in_group = 1'b0;
      zero_in_last_group = 1'b0;
      for (int i = 0; i < 16; i++) begin
        if (i % 4 == 0) begin
          zero_in_last_group = zero_in_group;
          zero_in_group = 1'b0;
        end
        aborts_at_step = y.aborts;
        if ((y.state == ST_DATA || y.state == ST_NEXT || y.state == ST_FCS) && y.ones == 3'd5)
          zero_in_group = 1'b1;
        void'(y.step());
        if (i % 4 == 0 && zero_in_last_group && y.aborts != aborts_at_step)
          hits++;
      end
      return hits;
    endfunction

    // Largest rise of the framer counters at one row-4 flit
    function void note_framer_counts(int c, gcc_channel nq [$]);
      int rise_from [2];
      int rise_to [2];
      int idx [2];
      idx = '{CNT_GCC_ABORT, CNT_GCC_SLOT_DISCARD};
      for (int k = 0; k < 2; k++) begin
        rise_from[k] = 32'h7FFF_FFFF;
        rise_to[k]  = 0;
        foreach (gc[c][i])
          if (gc[c][i].counter(idx[k]) < rise_from[k])
            rise_from[k] = gc[c][i].counter(idx[k]);
        foreach (nq[i])
          if (nq[i].counter(idx[k]) > rise_to[k])
            rise_to[k] = nq[i].counter(idx[k]);
        if (rise_to[k] > rise_from[k])
          recent.push_back('{last_ts, idx[k], rise_to[k] - rise_from[k]});
      end
    endfunction

    function void check_gcc(int n, int ch, real ts, flit_t out);
      gcc_channel nq [$];
      gcc_channel x;
      gcc_channel y;
      bit [15:0] got;
      bit [15:0] bits;
      bit [15:0] first;
      int c;
      int size;
      bit have_first;
      c = 2*n + ch;
      got = {byte_of(out.data, 2*ch), byte_of(out.data, 2*ch + 1)};
      size = gcc_list[c].size();
      have_first = 1'b0;
      foreach (gc[c][i]) begin
        x = gc[c][i].copy();
        while (x.pend < size && gcc_list[c][x.pend].t_force < ts)
          void'(x.apply(gcc_list[c][x.pend].m));
        forever begin
          y = x.copy();
          bits = y.run16();
          if (!have_first) begin
            first = bits;
            have_first = 1'b1;
          end
          if (bits == got) begin
            nq.push_back(y);
            if (c == probe_channel && x.state == ST_DATA && x.head() == 1 && x.index == 3'd0 &&
                x.bitpos == 3'd1 && x.slot_bytes[1][46] == 1'b0)
              probe_hits++;
            foreach (abort_probe_channels[k])
              if (c == abort_probe_channels[k])
                abort_probe_hits += aborts_after_zero_group(x);
          end
          if (x.pend < size && gcc_list[c][x.pend].t_acc < ts + window)
            void'(x.apply(gcc_list[c][x.pend].m));
          else
            break;
        end
      end
      checked_fields++;
      rx[c].push16(got);
      if (rx[c].errors != 0) begin
        fail(rx[c].last_error);
        rx[c].errors = 0;
      end
      if (nq.size() == 0) begin
        fail($sformatf("ODU %0d row 4 GCC%0d bits: got %b, expected %b", n, ch + 1, got, first));
        x = gc[c][0].copy();
        void'(x.run16());
        nq.push_back(x);
      end
      note_framer_counts(c, nq);
      gc[c] = dedupe_gcc(nq);
      if (gc[c].size() > 1000)
        fail($sformatf("bench: ODU %0d GCC%0d has %0d candidate states", n, ch + 1, gc[c].size()));
    endfunction

    // One processed or passed output flit against its input
    function void check_flit(flit_t in, flit_t out, real ts, bit pass_only);
      kind_t k;
      int n;
      bit [7:0] bip;
      data_t mask;
      data_t diff;
      last_ts = ts;
      checked_flits++;
      advance(ts);
      if (out.odu != in.odu || out.row != in.row || out.row_start != in.row_start ||
          out.frame_start != in.frame_start) begin
        fail($sformatf("sideband: got odu %0d row %0d rs %b fs %b, expected odu %0d row %0d rs %b fs %b",
                       out.odu, out.row, out.row_start, out.frame_start,
                       in.odu, in.row, in.row_start, in.frame_start));
        return;
      end
      mask = '1;
      k = pass_only ? KIND_BAD_SIDEBAND : m.kind(in);
      if (!pass_only) begin
        m.count_kind(k);
        if (k != KIND_PROCESSED)
          recent.push_back('{ts, k == KIND_BAD_SIDEBAND ? CNT_BAD_SIDEBAND : CNT_ODU_RANGE, 1});
        while (recent.size() > 0 && recent[0].ts < ts - 4 * window)
          void'(recent.pop_front());
      end
      if (!pass_only && k == KIND_PROCESSED) begin
        n = in.odu;
        if (in.row_start) begin
          note_row_start(n, ts);
          if (rd_open && !rd_valid && (is_level_odu(rd_addr, n) || is_queue_odu(rd_addr, n)))
            rd_events++;
        end
        m.phase_step(in);
        bip = m.bip_step(in);
        if (in.row_start && (in.row == 2'd1 || in.row == 2'd2)) begin
          for (int l = 0; l < LEVELS; l++) begin
            if (level_row(l) != in.row)
              continue;
            check_level(n, l, ts, bip, in, out);
            mask[1023 - 8*(level_byte(l) + 1) -: 16] = 16'h0000;
          end
        end
        if (in.row_start && in.row == 2'd3) begin
          check_gcc(n, 0, ts, out);
          check_gcc(n, 1, ts, out);
          check_aps(n, ts, in, out);
          mask[1023 -: 64] = 64'h0;
        end
        if (in.row_start && rd_open && !rd_valid && (is_level_odu(rd_addr, n) || is_queue_odu(rd_addr, n)))
          read_observe(1'b0, ts);
      end
      diff = (in.data ^ out.data) & mask;
      if (diff != '0) begin
        for (int b = 0; b < FLIT_BYTES; b++) begin
          if (byte_of(diff, b) != 8'h00) begin
            fail($sformatf("ODU %0d row %0d rs %b %s byte %0d: got %h, expected %h (passed through)",
                           in.odu, in.row + 1, in.row_start,
                           pass_only ? "in sweep" : (k == KIND_PROCESSED ? "processed" : "malformed"),
                           b, byte_of(out.data, b), byte_of(in.data, b)));
            break;
          end
        end
      end
    endfunction

    function bit is_level_odu(bit [15:0] a, int n);
      int rn;
      int rl;
      return is_level(a, rn, rl) && rn == n;
    endfunction

    function bit is_queue_odu(bit [15:0] a, int n);
      int rn;
      int rc;
      return is_queue(a, rn, rc) && rn == n;
    endfunction

    // ------------------------------------------------------------------------
    // End of test
    // ------------------------------------------------------------------------

    // Summary; messages past their bound are applied in every candidate
    function void final_check(real now);
      int multi;
      int size;
      multi = 0;
      for (int c = 0; c < 2*MAX_ODU; c++) begin
        size = gcc_list[c].size();
        foreach (gc[c][i])
          while (gc[c][i].pend < size && gcc_list[c][gc[c][i].pend].t_force < now)
            void'(gc[c][i].apply(gcc_list[c][gc[c][i].pend].m));
        gc[c] = dedupe_gcc(gc[c]);
        if (gc[c].size() > 1)
          multi++;
        if (rx[c].sent.size() != 0)
          $display("RECEIVER %s: %0d frames sent by the host, %0d good, %0d bad FCS, %0d aborts",
                   rx[c].name, rx[c].sent.size(), rx[c].good, rx[c].bad, rx[c].aborts);
      end
      $display("SCOREBOARD flits %0d, fields %0d, reads %0d, channels left ambiguous %0d, largest candidate set %0d",
               checked_flits, checked_fields, checked_reads, multi, max_candidates);
    endfunction
  endclass

endpackage
