// ----------------------------------------------------------------------------
// ohp_tb.sv  Self-checking top-level testbench of ohp_slice
// ----------------------------------------------------------------------------

module ohp_tb;
  import ohp_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic core_clk = 1'b0;
  logic msg_clk  = 1'b0;
  logic cfg_clk  = 1'b0;
  logic core_rst_n;
  logic msg_rst_n;
  logic cfg_rst_n;

  logic          flit_in_valid;
  logic [1023:0] flit_in_data;
  logic [8:0]    flit_in_odu;
  logic [1:0]    flit_in_row;
  logic          flit_in_row_start;
  logic          flit_in_frame_start;
  logic          flit_out_valid;
  logic [1023:0] flit_out_data;
  logic [8:0]    flit_out_odu;
  logic [1:0]    flit_out_row;
  logic          flit_out_row_start;
  logic          flit_out_frame_start;

  logic          msg_in_valid;
  logic          msg_in_ready;
  logic [63:0]   msg_in_data;

  logic          cfg_req;
  logic          cfg_write;
  logic [15:0]   cfg_addr;
  logic [31:0]   cfg_wdata;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;

  logic          scan_en;
  logic          scan_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  ohp_slice dut (
    .core_clk             (core_clk),
    .msg_clk              (msg_clk),
    .cfg_clk              (cfg_clk),
    .core_rst_n           (core_rst_n),
    .msg_rst_n            (msg_rst_n),
    .cfg_rst_n            (cfg_rst_n),
    .flit_in_valid        (flit_in_valid),
    .flit_in_data         (flit_in_data),
    .flit_in_odu          (flit_in_odu),
    .flit_in_row          (flit_in_row),
    .flit_in_row_start    (flit_in_row_start),
    .flit_in_frame_start  (flit_in_frame_start),
    .flit_out_valid       (flit_out_valid),
    .flit_out_data        (flit_out_data),
    .flit_out_odu         (flit_out_odu),
    .flit_out_row         (flit_out_row),
    .flit_out_row_start   (flit_out_row_start),
    .flit_out_frame_start (flit_out_frame_start),
    .msg_in_valid         (msg_in_valid),
    .msg_in_ready         (msg_in_ready),
    .msg_in_data          (msg_in_data),
    .cfg_req              (cfg_req),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Run settings and clocks
  // ==========================================================================

  string         test_name;
  int            seed;
  real           core_period;
  real           core_half;
  real           msg_half;
  real           cfg_half;
  real           watchdog_ns;

  ohp_scoreboard sb;
  int            num_odu;
  bit [31:0]     id_value;
  int            errors;
  int            case_checks;
  int            case_failures;

  initial begin
    string why;
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_half = core_period / 2.0;

    // msg_clk and cfg_clk drift against core_clk so that their phases sweep
    msg_half = 1.000 + 0.001 * (seed % 3);
    cfg_half = 5.000 - 0.003 * (seed % 4);
    num_odu       = MAX_ODU;
    errors        = 0;
    case_checks   = 0;
    case_failures = 0;
    sb = new(num_odu, core_period);
    if (model_selfcheck(why) != 0) begin
      $display("BENCH FAIL model self-check: %s", why);
      $finish;
    end
  end

  initial begin
    #0.001;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #0.367;
    forever #(msg_half) msg_clk = ~msg_clk;
  end

  initial begin
    #3.141;
    forever #(cfg_half) cfg_clk = ~cfg_clk;
  end

  function automatic void error(string s);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $realtime, s);
  endfunction

  // Check of a reset case, counted for the case's summary line
  function automatic void verify(bit ok, string what);
    case_checks++;
    if (!ok) begin
      case_failures++;
      error(what);
    end
  endfunction

  function automatic int rnd(int n);
    return (n <= 1) ? 0 : int'($urandom % n);
  endfunction

  // ==========================================================================
  // Core clock bookkeeping and core reset edges
  // ==========================================================================

  longint cycle            = 0;
  real    last_core_edge   = 0.0;
  bit     core_rst_prev    = 1'b0;
  longint e1_cycle         = -1000;
  real    core_assert_time = -1.0;
  real    sweep_end_time   = NEVER;
  bit     checks_on        = 1'b0;

  // Driven flit, sampled at the next core_clk edge
  bit     drv_valid = 1'b0;
  flit_t  drv_flit;

  typedef struct {
    flit_t  f;
    longint cyc;
    real    ts;
    bit     pass;
  } in_rec_t;

  in_rec_t in_q [$];
  longint  in_sampled = 0;
  longint  in_dropped = 0;

  initial forever begin
    in_rec_t r;
    @(posedge core_clk);
    cycle++;
    last_core_edge = $realtime;
    if (core_rst_n === 1'b1 && !core_rst_prev)
      e1_cycle = cycle;
    core_rst_prev = (core_rst_n === 1'b1);
    if (drv_valid) begin
      if (core_rst_n !== 1'b1 || cycle <= e1_cycle + 1)
        in_dropped++;
      else begin
        r.f    = drv_flit;
        r.cyc  = cycle;
        r.ts   = $realtime;
        r.pass = (cycle <= e1_cycle + 1 + SWEEP_CYCLES);
        in_q.push_back(r);
        in_sampled++;
      end
    end
  end

  // ==========================================================================
  // Output monitor and scoreboard
  // ==========================================================================

  int     measured_latency = -1;
  longint out_count        = 0;
  flit_t  last_out;
  bit     last_out_valid   = 1'b0;
  longint window_start     = -1;
  longint window_end       = -1;
  longint window_flits     = 0;

  // Watched level fields: third byte of every output field
  bit [11:0] watch_key [$];
  bit [7:0]  watch_log [int][$];

  // Watched APS/PCC bytes of row 4, with the output time
  int        aps_watch_odu = -1;
  bit [31:0] aps_log [$];
  real       aps_log_t [$];

  function automatic flit_t out_flit();
    flit_t o;
    o.data        = flit_out_data;
    o.odu         = flit_out_odu;
    o.row         = flit_out_row;
    o.row_start   = flit_out_row_start;
    o.frame_start = flit_out_frame_start;
    return o;
  endfunction

  function automatic void watch_output(flit_t o);
    int l;
    int key;
    bit [31:0] v;
    if (!o.row_start)
      return;
    foreach (watch_key[i]) begin
      key = watch_key[i];
      if (key[11:3] != o.odu)
        continue;
      l = key[2:0];
      if (level_row(l) == o.row)
        watch_log[key].push_back(byte_of(o.data, level_byte(l) + 2));
    end
    if (o.odu == aps_watch_odu && o.row == 2'd3) begin
      for (int i = 0; i < 4; i++)
        v[31 - 8*i -: 8] = byte_of(o.data, 4 + i);
      aps_log.push_back(v);
      aps_log_t.push_back($realtime);
    end
  endfunction

  initial forever begin
    in_rec_t r;
    flit_t   o;
    int      lat;
    @(negedge core_clk);
    if (checks_on) begin
      if (flit_out_valid === 1'b1) begin
        o = out_flit();
        out_count++;
        if (cycle >= window_start + measured_latency && window_start >= 0 &&
            (window_end < 0 || cycle < window_end + measured_latency))
          window_flits++;
        if (in_q.size() == 0)
          error($sformatf("output flit (ODU %0d row %0d) with no input flit to match", o.odu, o.row + 1));
        else begin
          r = in_q.pop_front();
          lat = cycle - r.cyc;
          if (measured_latency < 0) begin
            measured_latency = lat;
            if (lat != LATENCY)
              error($sformatf("latency is %0d cycles, the specification gives %0d", lat, LATENCY));
          end
          else if (lat != measured_latency)
            error($sformatf("latency %0d cycles for ODU %0d, earlier flits took %0d", lat, r.f.odu,
                            measured_latency));
          sb.check_flit(r.f, o, r.ts, r.pass);
          watch_output(o);
        end
        last_out       = o;
        last_out_valid = 1'b1;
      end
      else if (flit_out_valid !== 1'b0)
        error("flit_out_valid is unknown");
      else if (last_out_valid) begin
        o = out_flit();
        if (o.data != last_out.data || o.odu != last_out.odu || o.row != last_out.row ||
            o.row_start != last_out.row_start || o.frame_start != last_out.frame_start)
          error("output data or sideband changed while flit_out_valid is low");
      end
      while (in_q.size() > 0 && in_q[0].cyc + LATENCY_MAX < cycle) begin
        r = in_q.pop_front();
        error($sformatf("flit of ODU %0d row %0d sampled in cycle %0d never left", r.f.odu, r.f.row + 1, r.cyc));
      end
    end
    if (sb != null)
      sb.advance($realtime - (LATENCY_MAX + 1) * core_period);
  end

  // ==========================================================================
  // Flit generator
  // ==========================================================================

  bit       gen_on;
  int       active [$];
  int       rr;
  int       cur_odu;
  int       burst_left;
  int       burst_rate;
  int       gap_rate;
  int       bad_rate;
  bit       rs4_block;
  flit_t    direct_q  [$];
  int       g_row     [MAX_ODU];
  int       g_k       [MAX_ODU];
  longint   g_last_rs [MAX_ODU];
  bit [7:0] g_mfas    [MAX_ODU];

  initial begin
    gen_on     = 1'b0;
    rr         = 0;
    cur_odu    = -1;
    burst_left = 0;
    burst_rate = 0;
    gap_rate   = 0;
    bad_rate   = 0;
    rs4_block  = 1'b0;
    for (int n = 0; n < MAX_ODU; n++) begin
      g_row[n]     = rnd(4);
      g_k[n]       = 0;
      g_last_rs[n] = -100;
      g_mfas[n]    = 8'(rnd(256));
    end
  end

  function automatic bit eligible(int n);
    if (g_k[n] != 0)
      return 1'b1;
    if (cycle + 1 - g_last_rs[n] < 30)
      return 1'b0;
    if (rs4_block && g_row[n] == 3)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic data_t random_data();
    data_t d;
    for (int i = 0; i < 32; i++)
      d[32*i +: 32] = $urandom;
    return d;
  endfunction

  function automatic flit_t stream_flit(int n);
    flit_t f;
    f.data        = random_data();
    f.odu         = 9'(n);
    f.row         = 2'(g_row[n]);
    f.row_start   = (g_k[n] == 0);
    f.frame_start = (g_k[n] == 0 && g_row[n] == 0);
    if (f.frame_start)
      f.data = with_byte(f.data, 6, g_mfas[n]);
    if (g_k[n] == 29)
      f.data[127:0] = '0;
    if (f.row_start)
      g_last_rs[n] = cycle + 1;
    g_k[n]++;
    if (g_k[n] == 30) begin
      g_k[n] = 0;
      g_row[n]++;
      if (g_row[n] == 4) begin
        g_row[n] = 0;
        g_mfas[n]++;
      end
    end
    return f;
  endfunction

  // A flit that is passed through: malformed sideband, or ODU out of range
  function automatic flit_t bad_flit();
    flit_t f;
    int kind;
    f.data = random_data();
    kind = rnd(num_odu < MAX_ODU ? 5 : 4);
    f.odu = 9'(rnd(MAX_ODU));
    case (kind)
      0: begin
        f.row         = 2'(rnd(4));
        f.row_start   = 1'b0;
        f.frame_start = 1'b1;
      end
      1: begin
        f.row         = 2'(1 + rnd(3));
        f.row_start   = 1'b1;
        f.frame_start = 1'b1;
      end
      2: begin
        f.row         = 2'd0;
        f.row_start   = 1'b1;
        f.frame_start = 1'b0;
      end
      3: begin
        // row start flag missing on a flit whose lane would be overwritten
        f.row         = 2'd3;
        f.row_start   = 1'b0;
        f.frame_start = 1'b1;
      end
      default: begin
        f.odu = 9'(num_odu + rnd(MAX_ODU - num_odu));
        f.row = 2'(rnd(4));
        f.row_start = rnd(2);
        f.frame_start = f.row_start && f.row == 2'd0;
      end
    endcase
    return f;
  endfunction

  function automatic int pick_burst();
    int r;
    if (burst_rate == 0)
      return 1;
    r = rnd(1000);
    if (r < burst_rate / 3)
      return 30;
    if (r < burst_rate)
      return 2 + rnd(7);
    return 1;
  endfunction

  initial forever begin
    int n;
    @(negedge core_clk);
    n = -1;
    if (direct_q.size() > 0) begin
      drv_flit  = direct_q.pop_front();
      drv_valid = 1'b1;
    end
    else if (gen_on && active.size() > 0 && rnd(1000) >= gap_rate) begin
      if (bad_rate > 0 && rnd(1000) < bad_rate) begin
        drv_flit  = bad_flit();
        drv_valid = 1'b1;
      end
      else begin
        if (cur_odu >= 0 && burst_left > 0 && eligible(cur_odu))
          n = cur_odu;
        else begin
          for (int i = 0; i < active.size(); i++) begin
            rr = (rr + 1) % active.size();
            if (eligible(active[rr])) begin
              n = active[rr];
              break;
            end
          end
          burst_left = pick_burst();
        end
        if (n >= 0) begin
          cur_odu = n;
          burst_left--;
          drv_flit  = stream_flit(n);
          drv_valid = 1'b1;
        end
        else
          drv_valid = 1'b0;
      end
    end
    else
      drv_valid = 1'b0;
    flit_in_valid = drv_valid;
    if (drv_valid) begin
      flit_in_data        = drv_flit.data;
      flit_in_odu         = drv_flit.odu;
      flit_in_row         = drv_flit.row;
      flit_in_row_start   = drv_flit.row_start;
      flit_in_frame_start = drv_flit.frame_start;
    end
    else if (rnd(4) == 0) begin
      // idle inputs carry noise that must not matter
      flit_in_data        = random_data();
      flit_in_odu         = 9'(rnd(MAX_ODU));
      flit_in_row         = 2'(rnd(4));
      flit_in_row_start   = rnd(2);
      flit_in_frame_start = rnd(2);
    end
  end

  // ==========================================================================
  // Message port
  // ==========================================================================

  bit [63:0] mq [$];
  longint    mq_id [$];
  bit        msg_finished [longint];
  longint    msg_current_id;
  longint    msg_last_id             = 0;
  longint    msg_pushed              = 0;
  longint    msg_accepted            = 0;
  real       msg_accept_time [longint];
  bit        msg_present             = 1'b0;
  bit [63:0] msg_current;
  int        msg_gap_rate            = 0;
  int        msg_edges_since_release = 0;
  real       last_msg_accept         = 0.0;
  real       last_msg_edge           = 0.0;

  localparam real MSG_SAMPLE_LEAD = 0.02;

  initial forever begin
    @(posedge msg_clk);
    last_msg_edge = $realtime;
    if (msg_rst_n === 1'b1)
      msg_edges_since_release++;
    else
      msg_edges_since_release = 0;
  end

  initial forever begin
    ev_t e;
    @(negedge msg_clk);
    if (!msg_present && mq.size() > 0 && rnd(1000) >= msg_gap_rate) begin
      msg_current    = mq.pop_front();
      msg_current_id = mq_id.pop_front();
      msg_present    = 1'b1;
    end
    msg_in_valid = msg_present;
    msg_in_data  = msg_present ? msg_current : {$urandom, $urandom};

    // Ready is sampled just before the rising edge, because a message reset
    // asserted after the falling edge drops it at once
    #(msg_half - MSG_SAMPLE_LEAD);
    if (!checks_on)
      continue;
    if (msg_rst_n !== 1'b1) begin
      if (msg_in_ready !== 1'b0)
        error("msg_in_ready is high while the message domain is in reset");
      continue;
    end
    if (msg_in_ready === 1'b1 && msg_edges_since_release < 2)
      error($sformatf("msg_in_ready rose at edge %0d after the message reset release",
                      msg_edges_since_release + 1));
    if (msg_present && msg_in_ready === 1'b1) begin
      e.kind = EV_MSG;
      e.t    = $realtime + MSG_SAMPLE_LEAD;
      e.m    = msg_current;
      sb.post(e);
      last_msg_accept = e.t;
      msg_present = 1'b0;
      msg_accepted++;
      msg_finished[msg_current_id]    = 1'b1;
      msg_accept_time[msg_current_id] = e.t;
      msg_last_id = msg_current_id;
    end
  end

  function automatic longint post_msg(bit [63:0] m);
    msg_pushed++;
    mq.push_back(m);
    mq_id.push_back(msg_pushed);
    return msg_pushed;
  endfunction

  function automatic longint post_msg_first(bit [63:0] m);
    msg_pushed++;
    mq.push_front(m);
    mq_id.push_front(msg_pushed);
    return msg_pushed;
  endfunction

  task automatic send_msg(bit [63:0] m);
    longint id;
    id = post_msg(m);
    while (!msg_finished.exists(id))
      @(negedge msg_clk);
  endtask

  task automatic wait_msgs_idle();
    wait (mq.size() == 0 && !msg_present);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit        cfg_busy               = 1'b0;
  bit        cfg_abort              = 1'b0;
  real       last_cfg_edge          = 0.0;
  bit        cfg_req_at_edge        = 1'b0;
  bit        cfg_ack_prev           = 1'b0;
  bit [31:0] cfg_rdata_prev;
  int        cfg_edges_since_assert = 0;
  longint    cfg_accesses           = 0;
  real       last_ack_rise          = -1.0;
  int        ack_rises_in_reset     = 0;

  initial forever begin
    @(posedge cfg_clk);
    last_cfg_edge   = $realtime;
    cfg_req_at_edge = (cfg_req === 1'b1);
    if (cfg_rst_n !== 1'b1)
      cfg_edges_since_assert++;
    else
      cfg_edges_since_assert = 0;
  end

  // Every cfg_ack rise, and those inside a core reset or clear sweep
  initial forever begin
    @(posedge cfg_ack);
    last_ack_rise = $realtime;
    if (checks_on && $realtime >= core_assert_time && $realtime < sweep_end_time)
      ack_rises_in_reset++;
  end

  // Handshake rules
  initial forever begin
    @(negedge cfg_clk);
    if (!checks_on) begin
      cfg_ack_prev = (cfg_ack === 1'b1);
      continue;
    end
    if (cfg_rst_n !== 1'b1 && cfg_edges_since_assert >= 1 && cfg_ack !== 1'b0)
      error("cfg_ack is high while the register port is in reset");
    if (cfg_ack === 1'b1 && !cfg_ack_prev) begin
      if (!cfg_req_at_edge)
        error("cfg_ack rose without a request");
      if (last_cfg_edge > core_assert_time && last_cfg_edge < sweep_end_time)
        error("cfg_ack rose during the core reset or clear sweep");
    end
    if (cfg_ack === 1'b0 && cfg_ack_prev && cfg_req_at_edge && cfg_rst_n === 1'b1)
      error("cfg_ack fell while cfg_req was high");
    if (cfg_ack === 1'b1 && cfg_ack_prev && cfg_rdata !== cfg_rdata_prev)
      error("cfg_rdata changed while cfg_ack was high");
    cfg_ack_prev   = (cfg_ack === 1'b1);
    cfg_rdata_prev = cfg_rdata;
  end

  // One four-phase access; now raises cfg_req at once
  task automatic cfg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, input bit now = 1'b0, input bit check = 1'b1);
    ev_t e;
    real t0;
    bit  done;
    while (cfg_busy)
      @(negedge cfg_clk);
    cfg_busy = 1'b1;
    if (!now)
      @(negedge cfg_clk);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    t0 = $realtime;
    if (check) begin
      e.kind  = EV_CFG_REQ;
      e.t     = t0;
      e.write = write;
      e.addr  = addr;
      e.data  = wdata;
      sb.post(e);
    end
    done  = 1'b0;
    rdata = 32'd0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_abort)
        break;
      if (cfg_ack === 1'b1) begin
        done  = 1'b1;
        rdata = cfg_rdata;
        break;
      end
      if ($realtime - t0 > 20000.0) begin
        error($sformatf("no cfg_ack for %s of %h", write ? "write" : "read", addr));
        break;
      end
    end
    if (done) begin
      cfg_accesses++;
      if (check) begin
        e.kind  = EV_CFG_ACK;
        e.t     = last_cfg_edge;
        e.write = write;
        e.addr  = addr;
        e.data  = rdata;
        sb.post(e);
      end
      cfg_req = 1'b0;
      forever begin
        @(negedge cfg_clk);
        if (cfg_ack !== 1'b1 || cfg_abort)
          break;
        if ($realtime - t0 > 40000.0) begin
          error("cfg_ack did not fall");
          break;
        end
      end
    end
    cfg_req  = 1'b0;
    cfg_busy = 1'b0;
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data, bit now = 1'b0);
    bit [31:0] unused;
    cfg_access(1'b1, addr, data, unused, now);
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data, input bit now = 1'b0);
    cfg_access(1'b0, addr, 32'd0, data, now);
  endtask

  function automatic bit [15:0] level_addr(int n, int l);
    return ADDR_LEVEL + 16'(8*n + l);
  endfunction

  function automatic bit [15:0] queue_addr(int n, int ch);
    return ADDR_QUEUE + 16'(2*n + ch);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Core reset; at_msg_edge places it just after a message is accepted
  task automatic core_reset(real hold_ns, bit at_msg_edge);
    real frac;
    real to_edge;
    int  tries;
    while (cfg_busy)
      @(negedge cfg_clk);
    cfg_busy = 1'b1;
    tries = 0;
    if (at_msg_edge) begin
      // after the output sample of this cycle and before the next core edge
      forever begin
        @(posedge msg_clk);
        tries++;
        frac    = $realtime - last_core_edge;
        to_edge = core_period - frac;
        if ((msg_in_valid === 1'b1 && frac > 0.5 * core_period + 0.02 && to_edge > 0.04) || tries > 2000)
          break;
      end
      if (tries > 2000) begin
        @(negedge core_clk);
        #(0.2 * core_period);
      end
      else
        #(to_edge > 0.4 ? 0.2 : to_edge / 2.0);
    end
    else begin
      @(negedge core_clk);
      #(0.2 * core_period);
    end
    core_reset_assert();
    cfg_busy = 1'b0;
    core_reset_release(hold_ns);
  endtask

  // Core reset at once, whatever the register port is doing
  task automatic core_reset_assert();
    ev_t e;
    core_rst_n       = 1'b0;
    core_assert_time = $realtime;
    sweep_end_time   = NEVER;
    e.kind = EV_CORE_RESET;
    e.t    = $realtime;
    e.t2   = last_core_edge;
    sb.post(e);

    // flits not yet launched are lost
    for (int i = in_q.size() - 1; i >= 0; i--)
      if (in_q[i].cyc + (measured_latency > 0 ? measured_latency : LATENCY) > cycle)
        in_q.delete(i);
  endtask

  task automatic core_reset_release(real hold_ns);
    ev_t e;
    #(hold_ns);
    @(negedge core_clk);
    #(0.25 * core_period);
    core_rst_n = 1'b1;
    sweep_end_time = $realtime + 0.25 * core_period + (2 + SWEEP_CYCLES) * core_period;
    e.kind = EV_CORE_RELEASE;
    e.t    = $realtime;
    e.t2   = sweep_end_time;
    sb.post(e);
  endtask

  task automatic msg_reset_assert();
    ev_t e;
    msg_rst_n = 1'b0;
    e.kind = EV_MSG_RESET;
    e.t    = $realtime;
    e.t2   = last_core_edge;
    sb.post(e);
  endtask

  task automatic msg_reset(real hold_ns);
    @(posedge msg_clk);
    #0.2;
    msg_reset_assert();
    #(hold_ns);
    @(posedge msg_clk);
    #0.3;
    msg_rst_n = 1'b1;
  endtask

  // Register reset; the host side drops its request with it
  task automatic cfg_reset_assert();
    ev_t e;
    cfg_rst_n = 1'b0;
    cfg_abort = 1'b1;
    cfg_req   = 1'b0;
    e.kind = EV_CFG_RESET;
    e.t    = $realtime;
    sb.post(e);
  endtask

  task automatic cfg_reset_release();
    cfg_rst_n = 1'b1;
    cfg_abort = 1'b0;
  endtask

  // ==========================================================================
  // GCC host
  // ==========================================================================

  typedef byte unsigned bytes_t [$];

  function automatic bytes_t random_bytes(int len, int fill = -1);
    bytes_t p;
    for (int i = 0; i < len; i++)
      p.push_back(fill < 0 ? 8'(rnd(256)) : 8'(fill));
    return p;
  endfunction

  // Random payload whose bits and FCS hold no run of five ones, so that the
  // framer inserts no zero
  function automatic bytes_t unstuffed_bytes(int len);
    bytes_t p;
    bit [15:0] fcs;
    int run;
    bit ok;
    do begin
      p = random_bytes(len);
      fcs = hdlc_fcs(p);
      run = 0;
      ok = 1'b1;
      foreach (p[i])
        for (int k = 0; k < 8; k++) begin
          run = p[i][k] ? run + 1 : 0;
          if (run >= 5)
            ok = 1'b0;
        end
      for (int k = 0; k < 16; k++) begin
        run = fcs[k] ? run + 1 : 0;
        if (run >= 5)
          ok = 1'b0;
      end
    end while (!ok);
    return p;
  endfunction

  // Wait until the queue shows a free slot
  task automatic wait_slot(int n, int ch);
    bit [31:0] v;
    for (int tries = 0; tries < 2000; tries++) begin
      reg_read(queue_addr(n, ch), v);
      if (v[1:0] != 2'd0)
        return;
      #(300.0 + rnd(200));
    end
    error($sformatf("ODU %0d GCC%0d queue never freed a slot", n, ch + 1));
  endtask

  // Wait until the queue shows both slots free, and return the register
  task automatic wait_queue_empty(int n, int ch, output bit [31:0] v);
    for (int tries = 0; tries < 2000; tries++) begin
      reg_read(queue_addr(n, ch), v);
      if (v[1:0] == 2'd2)
        return;
      #(300.0 + rnd(200));
    end
    error($sformatf("ODU %0d GCC%0d queue never ran empty", n, ch + 1));
  endtask

  // Send one HDLC frame as GCC messages; split is the largest message, or
  // minus the size of every message
  task automatic send_frame(int n, int ch, bytes_t p, int split, bit paced, int gap_ns = 0);
    int pos;
    int count;
    bit [47:0] bytes;
    sb.host_frame(2*n + ch, p);
    pos = 0;
    while (pos < p.size()) begin
      count = (split < 0) ? -split : 1 + rnd(split);
      if (count > p.size() - pos)
        count = p.size() - pos;
      bytes = '0;
      for (int i = 0; i < count; i++)
        bytes[47 - 8*i -: 8] = p[pos + i];
      if (paced) begin
        wait_slot(n, ch);
      end
      send_msg(gcc_message(pos == 0, n, ch, pos + count == p.size(), count, bytes));
      if (paced)
        #(150.0 + rnd(100));
      if (gap_ns > 0)
        #(gap_ns);
      pos += count;
    end
  endtask

  // A whole frame in one message, known to the receiver
  function automatic bit [63:0] gcc_single(int n, int ch, int len);
    bytes_t p;
    bit [47:0] bytes;
    p = random_bytes(len);
    bytes = '0;
    for (int i = 0; i < len; i++)
      bytes[47 - 8*i -: 8] = p[i];
    sb.host_frame(2*n + ch, p);
    return gcc_message(1'b1, n, ch, 1'b1, len, bytes);
  endfunction

  function automatic int rx_good(int n, int ch);
    return sb.rx[2*n + ch].good;
  endfunction

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic startup();
    bit [31:0] v;
    core_rst_n          = 1'b0;
    msg_rst_n           = 1'b0;
    cfg_rst_n           = 1'b0;
    flit_in_valid       = 1'b0;
    flit_in_data        = '0;
    flit_in_odu         = '0;
    flit_in_row         = '0;
    flit_in_row_start   = 1'b0;
    flit_in_frame_start = 1'b0;
    msg_in_valid        = 1'b0;
    msg_in_data         = '0;
    cfg_req             = 1'b0;
    cfg_write           = 1'b0;
    cfg_addr            = '0;
    cfg_wdata           = '0;
    scan_en             = 1'b0;
    scan_mode           = 1'b0;
    scan_in             = '0;
    core_assert_time    = 0.0;
    #40;
    checks_on = 1'b1;
    @(negedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b1;
    @(negedge msg_clk);
    #0.3;
    msg_rst_n = 1'b1;
    @(negedge core_clk);
    #(0.25 * core_period);
    core_rst_n = 1'b1;
    sweep_end_time = $realtime + 0.25 * core_period + (2 + SWEEP_CYCLES) * core_period;
    #(sweep_end_time - $realtime + 5.0);

    // ID gives NUM_ODU
    cfg_access(1'b0, ADDR_ID, 32'd0, v, 1'b0, 1'b0);
    if (v[31:12] != 20'h4F481 || (v[11:0] != 12'd384 && v[11:0] != 12'd512)) begin
      error($sformatf("ID reads %h", v));
      num_odu = MAX_ODU;
    end
    else
      num_odu = v[11:0];
    id_value = v;
    sb.set_num_odu(num_odu);
    reg_read(ADDR_STATUS, v);
  endtask

  task automatic set_active(int odus [$]);
    active = odus;
    rr = 0;
  endtask

  // Stop traffic and messages, and let every message settle
  task automatic settle();
    bit [31:0] v;
    gen_on = 1'b0;
    wait_msgs_idle();
    #(sb.gcc_bound + 500.0);
    for (int i = 0; i < 8; i++)
      reg_read(ADDR_COUNTER + 16'(i), v);
    reg_read(ADDR_STATUS, v);
    for (int c = 0; c < 2*num_odu; c++)
      if (sb.rx[c].sent.size() != 0)
        reg_read(queue_addr(c / 2, c % 2), v);
  endtask

  task automatic finish();
    bit [31:0] v;
    gen_on = 1'b0;
    wait_msgs_idle();
    while (cfg_busy)
      @(negedge cfg_clk);
    repeat (40)
      @(negedge core_clk);
    sb.advance($realtime);
    sb.final_check($realtime);
    if (in_q.size() != 0)
      error($sformatf("%0d flits still expected at the end", in_q.size()));
    $display("FIGURE latency_cycles %0d", measured_latency);
    $display("STATS flits in %0d out %0d dropped in reset %0d, messages accepted %0d, register accesses %0d",
             in_sampled, out_count, in_dropped, msg_accepted, cfg_accesses);
    if (out_count == 0)
      error("no flit reached the output");
    if (measured_latency < 0 || measured_latency > LATENCY_MAX)
      error($sformatf("latency %0d is outside 0 to %0d", measured_latency, LATENCY_MAX));
    if (sb.errors + errors != 0)
      $display("BENCH FAIL %0d scoreboard mismatches, %0d bench errors", sb.errors, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Random level value, with BEI once-only values often
  function automatic bit [7:0] random_level(bit enable);
    return {enable, 3'(rnd(8)), 4'(rnd(16))};
  endfunction

  task automatic enable_levels(int odus [$], int all_levels);
    foreach (odus[i]) begin
      if (all_levels != 0)
        for (int l = 0; l < LEVELS; l++)
          reg_write(level_addr(odus[i], l), random_level(1'b1));
      else
        reg_write(level_addr(odus[i], rnd(LEVELS)), random_level(1'b1));
    end
  endtask

  function automatic void watch_level(int n, int l);
    watch_key.push_back({9'(n), 3'(l)});
  endfunction

  // ==========================================================================
  // Reset cases
  // ==========================================================================

  // Message reset asserted 0.3 to 1 ns before the rising edge at which an APS
  // write is offered with msg_in_ready high. The write must not be taken at
  // that edge, and is taken after the release.
  task automatic msg_reset_edge_case(int odus [$]);
    longint id;
    real    lead;
    real    edge_time;
    real    release_time;
    int     waited;
    int     first;
    int     first_failed;
    first        = case_checks;
    first_failed = case_failures;
    for (int i = 0; i < 8; i++) begin
      lead = 0.30 + 0.095 * i;
      rs4_block = 1'b1;
      #(40);

      // Falling edge at which the driver offers the write with ready high
      @(posedge msg_clk);
      id = post_msg(aps_message(odus[i % odus.size()], i, $urandom));
      waited = 0;
      forever begin
        #(msg_half + 0.01);
        waited++;
        if ((msg_present && msg_current_id == id && msg_in_ready === 1'b1) || waited >= 1000)
          break;
        @(posedge msg_clk);
      end
      verify(msg_present && msg_current_id == id && msg_in_valid === 1'b1 && msg_in_ready === 1'b1,
             $sformatf("APS write %0d is not offered with msg_in_ready high", i));

      edge_time = last_msg_edge + 2.0 * msg_half;
      #(edge_time - lead - $realtime);
      msg_reset_assert();
      #(0.05);
      verify(msg_in_ready === 1'b0,
             $sformatf("msg_in_ready is %b 50 ps after msg_rst_n fell %0.3f ns before a msg_clk edge",
                       msg_in_ready, lead));
      #(edge_time - MSG_SAMPLE_LEAD - $realtime);
      verify(!(msg_in_valid === 1'b1 && msg_in_ready !== 1'b0),
             $sformatf("APS write taken at the msg_clk edge %0.3f ns after msg_rst_n fell", lead));

      #(3.0 * 2.0 * msg_half - lead);
      msg_rst_n = 1'b1;
      release_time = $realtime;
      #(100);
      rs4_block = 1'b0;
      for (waited = 0; waited < 200 && !msg_finished.exists(id); waited++)
        @(negedge msg_clk);
      verify(msg_finished.exists(id) && msg_accept_time[id] > release_time,
             $sformatf("APS write held over the message reset %0d was not taken after the release", i));
      #(200 + rnd(200));
    end
    $display("STATS message reset before an offered edge: 8 tries, %0d checks, %0d failed",
             case_checks - first, case_failures - first_failed);
  endtask

  // A message offered through a whole message reset that was asserted just
  // after an edge with msg_in_ready high is taken once, at an edge after
  // the release with msg_in_ready high. The first try offers a type-0
  // message, which must move MSG_TYPE0 by one; the second offers a whole
  // GCC frame in one message to the idle channel gcc_odu GCC1, which must be
  // sent once. The port is idle and every earlier message applied before
  // each try, so the counter moves by this message alone.
  task automatic msg_reset_held_case(int gcc_odu);
    bit [31:0] count_first;
    bit [31:0] count_last;
    bit [63:0] m;
    longint    id;
    real       release_time;
    int        good;
    int        first;
    int        first_failed;
    first        = case_checks;
    first_failed = case_failures;
    for (int i = 0; i < 2; i++) begin
      wait_msgs_idle();
      #(sb.gcc_bound + 500.0);
      reg_read(ADDR_COUNTER + 16'(CNT_MSG_TYPE0), count_first);
      good = rx_good(gcc_odu, 0);
      m = (i == 0) ? 64'h0000_0000_0BAD_0001 : gcc_single(gcc_odu, 0, 5);
      rs4_block = 1'b1;
      #(40);
      @(negedge msg_clk);
      verify(msg_in_ready === 1'b1 && !msg_present && mq.size() == 0,
             $sformatf("message port idle with msg_in_ready high before held message %0d", i));
      fork
        msg_reset(30.0);
        begin
          // after the assertion, 0.2 ns past the next rising edge
          #(msg_half + 1.0);
          id = post_msg(m);
        end
      join
      release_time = $realtime;
      #(100);
      rs4_block = 1'b0;
      for (int w = 0; w < 200 && !msg_finished.exists(id); w++)
        @(negedge msg_clk);
      verify(msg_finished.exists(id) && msg_accept_time[id] > release_time,
             $sformatf("message %0d held over the message reset was not taken after the release", i));
      #(sb.gcc_bound + 500.0);
      reg_read(ADDR_COUNTER + 16'(CNT_MSG_TYPE0), count_last);
      if (i == 0)
        verify(count_last - count_first == 32'd1,
               $sformatf("MSG_TYPE0 rose by %0d for one type-0 message held over a message reset",
                         count_last - count_first));
      else begin
        verify(count_last == count_first,
               $sformatf("MSG_TYPE0 rose by %0d for a GCC message held over a message reset",
                         count_last - count_first));
        #(20000);
        verify(rx_good(gcc_odu, 0) - good == 1,
               $sformatf("ODU %0d GCC1 delivered %0d frames for one frame held over a message reset",
                         gcc_odu, rx_good(gcc_odu, 0) - good));
      end
    end
    $display("STATS message held over a message reset: 2 tries, %0d checks, %0d failed",
             case_checks - first, case_failures - first_failed);
  endtask

  // Register reset while the host holds cfg_req high over an acknowledged
  // read of ID
  task automatic cfg_reset_ack_case();
    ev_t       e;
    real       offset;
    bit [31:0] v;
    int        waited;
    int        first;
    int        first_failed;
    first        = case_checks;
    first_failed = case_failures;
    for (int i = 0; i < 6; i++) begin
      offset = 0.3 + 0.85 * i;
      while (cfg_busy)
        @(negedge cfg_clk);
      cfg_busy = 1'b1;
      @(negedge cfg_clk);
      cfg_req   = 1'b1;
      cfg_write = 1'b0;
      cfg_addr  = ADDR_ID;
      cfg_wdata = 32'd0;
      e.kind  = EV_CFG_REQ;
      e.t     = $realtime;
      e.write = 1'b0;
      e.addr  = ADDR_ID;
      e.data  = 32'd0;
      sb.post(e);
      waited = 0;
      do begin
        @(negedge cfg_clk);
        waited++;
      end while (cfg_ack !== 1'b1 && waited < 100);
      verify(cfg_ack === 1'b1, "read of ID not acknowledged");
      if (cfg_ack === 1'b1) begin
        e.kind = EV_CFG_ACK;
        e.t    = last_cfg_edge;
        e.data = cfg_rdata;
        sb.post(e);
        cfg_accesses++;
      end

      // Reset between two rising edges, cfg_req still high
      #(offset);
      verify(cfg_ack === 1'b1, "cfg_ack fell with cfg_req high before cfg_rst_n fell");
      cfg_rst_n = 1'b0;
      e.kind = EV_CFG_RESET;
      e.t    = $realtime;
      sb.post(e);
      #(0.05);
      verify(cfg_ack === 1'b0, $sformatf("cfg_ack is %b 50 ps after cfg_rst_n fell", cfg_ack));
      #(last_cfg_edge + 2.0 * cfg_half - 0.05 - $realtime);
      verify(cfg_ack === 1'b0,
             $sformatf("cfg_ack is %b 50 ps before the first cfg_clk edge after cfg_rst_n fell", cfg_ack));

      @(negedge cfg_clk);
      cfg_req = 1'b0;
      repeat (3)
        @(posedge cfg_clk);
      #(2.0 + 0.5 * i);
      cfg_reset_release();
      cfg_busy = 1'b0;
      reg_read(ADDR_ID, v, 1'b1);
      verify(v == id_value, $sformatf("ID reads %h after the register reset, expected %h", v, id_value));
      #(200 + rnd(200));
    end
    $display("STATS register reset over an acknowledged read: 6 tries, %0d checks, %0d failed",
             case_checks - first, case_failures - first_failed);
  endtask

  // Core reset 2 to 50 ns after cfg_req rises for a LEVEL write or a read of
  // ID. The writes go to ODUs outside the traffic, so that no flit clears the
  // BEI before the read-back.
  task automatic core_reset_access_case(int first_odu);
    bit [31:0] rdata;
    bit [31:0] v;
    bit        write;
    bit        acked_early;
    string     access;
    string     outcome;
    int        n;
    real       offset;
    real       t_req;
    real       t_ack;
    real       frac;
    int        rises;
    int        acked_before [2];
    int        held [2];
    int        first;
    int        first_failed;
    first        = case_checks;
    first_failed = case_failures;
    acked_before = '{0, 0};
    held         = '{0, 0};
    for (int i = 0; i < 25; i++) begin
      offset = 2.0 + 2.0 * i;
      write  = (i % 2 == 0);
      n      = first_odu + i;
      access = write ? "LEVEL write" : "ID read";
      rises  = ack_rises_in_reset;
      fork
        cfg_access(write, write ? level_addr(n, 3) : ADDR_ID, write ? 32'h95 : 32'h0, rdata);
        begin
          wait (cfg_req === 1'b1);
          t_req = $realtime;
          #(offset);
          // Keep the assertion clear of a core_clk edge, so that the flit
          // bookkeeping and the design agree on the first edge in reset
          frac = $realtime - last_core_edge;
          if (frac < 0.05 || frac > core_period - 0.05)
            #(0.1);
          core_reset_assert();
          core_reset_release(40.0);
        end
      join
      t_ack = last_ack_rise;
      if (sweep_end_time > $realtime)
        #(sweep_end_time - $realtime + 5.0);

      acked_early = (t_ack < core_assert_time);
      outcome     = acked_early ? "acknowledged before the reset" : "held over the reset";
      verify(t_ack > t_req, $sformatf("no cfg_ack rise seen for the access %0.0f ns before the core reset", offset));
      verify(ack_rises_in_reset == rises,
             $sformatf("%s acknowledged %0.1f ns after core_rst_n fell, inside the reset or clear sweep",
                       access, t_ack - core_assert_time));
      if (acked_early)
        acked_before[write]++;
      else
        held[write]++;

      reg_read(ADDR_STATUS, v);
      verify(v[0] === 1'b1, $sformatf("STATUS reads %h after the clear sweep", v));
      if (write) begin
        reg_read(level_addr(n, 3), v);
        verify(v == (acked_early ? 32'h0 : 32'h95),
               $sformatf("ODU %0d level 3 reads %h after a core reset %0.0f ns into its write, expected %h (%s)",
                         n, v, offset, acked_early ? 32'h0 : 32'h95, outcome));
      end
      else
        verify(rdata == id_value, $sformatf("ID read over a core reset gives %h", rdata));
      #(100 + rnd(100));
    end

    // The offsets must give both outcomes for both kinds of access
    verify(acked_before[1] > 0 && held[1] > 0,
           $sformatf("LEVEL writes acknowledged before the core reset %0d, held over it %0d",
                     acked_before[1], held[1]));
    verify(acked_before[0] > 0 && held[0] > 0,
           $sformatf("ID reads acknowledged before the core reset %0d, held over it %0d",
                     acked_before[0], held[0]));
    $display("STATS core reset over an access: 25 tries, writes acknowledged before %0d held %0d, reads before %0d held %0d, %0d checks, %0d failed",
             acked_before[1], held[1], acked_before[0], held[0], case_checks - first, case_failures - first_failed);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained one flit per cycle over every ODU
  task automatic test_workload();
    int odus [$];
    longint frames_cycles;
    real flits_per_cycle;
    startup();
    for (int n = 0; n < num_odu; n++)
      odus.push_back(n);
    set_active(odus);
    burst_rate = 60;
    frames_cycles = longint'(3 * 120) * num_odu;
    gen_on = 1'b1;
    @(negedge core_clk);
    window_start = cycle + 1;
    fork
      begin
        enable_levels(odus, 0);
        for (int n = 0; n < num_odu; n += 8)
          reg_write(level_addr(n, rnd(LEVELS)), random_level(1'b1));
      end
      begin
        for (int i = 0; i < 300; i++) begin
          send_msg(aps_message(rnd(num_odu), rnd(8), $urandom));
          #(100.0 + rnd(400));
        end
      end
      begin
        int gcc_odus [$];
        gcc_odus = '{0, 4, 5, 17, num_odu - 1};
        foreach (gcc_odus[i]) begin
          send_frame(gcc_odus[i], 0, random_bytes(1 + rnd(3)), 6, 1'b1);
          send_frame(gcc_odus[i], 1, random_bytes(1 + rnd(3), 255), 6, 1'b1);
        end
      end
    join
    while (cycle < window_start + frames_cycles)
      @(negedge core_clk);
    window_end = cycle;
    gen_on = 1'b0;
    repeat (LATENCY_MAX + 2)
      @(negedge core_clk);
    flits_per_cycle = real'(window_flits) / real'(window_end - window_start);
    $display("FIGURE flits_per_cycle %0.4f", flits_per_cycle);
    if (flits_per_cycle < 0.999)
      error($sformatf("throughput %0.4f flits per cycle under sustained input", flits_per_cycle));
    settle();
  endtask

  // Core reset alone, in mid-traffic
  int background;

  task automatic test_core_reset();
    int odus [$];
    int last;
    bit [31:0] v;
    bit [7:0] late_level;
    int passed;
    startup();
    last = num_odu - 1;
    odus = '{0, 1, 4, 5, 6, 7, 17, 33, 64, 100, 129, 200, 255, 256, 300, 383, last - 3, last - 1, last};
    set_active(odus);
    burst_rate = 100;
    bad_rate = 5;
    gen_on = 1'b1;
    enable_levels(odus, 1);
    for (int i = 0; i < 40; i++)
      void'(post_msg(aps_message(odus[rnd(odus.size())], rnd(8), $urandom)));
    fork
      send_frame(4, 0, random_bytes(30, 8'hFF), 6, 1'b1);
      send_frame(5, 1, random_bytes(20), 6, 1'b1);
      send_frame(last, 0, random_bytes(9), 6, 1'b1);
    join
    #(2000);

    // Reset just after a message edge with the message port busy. Every
    // message of the burst has its own visible effect.
    wait_msgs_idle();
    #(3000);
    for (int i = 0; i < 240; i++) begin
      case (i % 4)
        0: void'(post_msg(aps_message(odus[(i / 4) % odus.size()], (i / 4) / odus.size(), $urandom)));
        1: void'(post_msg(64'(i)));
        2: void'(post_msg(gcc_single(odus[(i / 4) % odus.size()], 0, 1 + rnd(6))));
        default: void'(post_msg(gcc_single(odus[(i / 4) % odus.size()], 1, 1 + rnd(6))));
      endcase
    end
    #(200);
    passed = sb.aps_passed;
    fork
      begin
        core_reset(40.0, 1'b1);
        bad_rate = 100;
        #(300.0 * core_period);
        bad_rate = 5;
      end
      begin
        // a read requested inside the reset is held until the sweep ends
        #(20.0);
        reg_read(level_addr(17, 2), v, 1'b1);
      end
    join
    #(3000);
    wait_msgs_idle();
    #(20000);
    if (sb.aps_passed == passed)
      error("no ODU sent row 4 before row 1 after the core reset");

    // Second reset, with a level write and a GCC message right after it
    #(5000);
    late_level = 8'hB5;
    background = 2;
    fork
      begin
        send_frame(6, 0, random_bytes(25), 6, 1'b1);
        background--;
      end
      begin
        send_frame(7, 1, random_bytes(25, 8'hFF), 6, 1'b1);
        background--;
      end
    join_none
    #(3000);
    core_reset(25.0, 1'b0);
    fork
      reg_write(level_addr(last, 3), {24'hABCDEF, late_level}, 1'b1);
      begin
        bytes_t p;
        p = random_bytes(5);
        sb.host_frame(2*last + 1, p);
        void'(post_msg_first(gcc_message(1'b1, last, 1, 1'b1, 5, {p[0], p[1], p[2], p[3], p[4], 8'h00})));
      end
    join
    reg_read(level_addr(last, 3), v);
    if (v != {24'd0, late_level} && v != {24'd0, level_after(late_level)})
      error($sformatf("level written right after the core reset reads %h", v));
    wait (background == 0);
    #(20000);
    if (rx_good(last, 1) < 1)
      error("frame sent right after the core reset was not received");

    core_reset_access_case(210);
    settle();
  endtask

  // Message reset alone, in mid-traffic
  task automatic test_msg_reset();
    int odus [$];
    int last;
    longint id;
    bit [31:0] v;
    bytes_t p;
    startup();
    last = num_odu - 1;
    odus = '{2, 3, 8, 9, 10, 11, 40, 41, 90, 150, 250, last - 2, last};
    set_active(odus);
    burst_rate = 100;
    gen_on = 1'b1;
    enable_levels(odus, 0);
    fork
      send_frame(8, 0, random_bytes(14), 6, 1'b1);
      send_frame(9, 1, random_bytes(14, 8'hFF), 6, 1'b1);
    join

    // Case: reset discards the queued tail of a frame
    p = random_bytes(24);
    sb.host_frame(2*10, p);
    for (int i = 0; i < 2; i++) begin
      wait_slot(10, 0);
      send_msg(gcc_message(i == 0, 10, 0, 1'b0, 6, {p[6*i], p[6*i+1], p[6*i+2], p[6*i+3], p[6*i+4], p[6*i+5]}));
      #(300);
    end
    rs4_block = 1'b1;
    #(40);
    void'(post_msg(aps_message(11, 3, 32'h1234_5678)));
    void'(post_msg(gcc_message(1'b0, 10, 1, 1'b1, 1, 48'h5A00_0000_0000)));
    id = post_msg(gcc_message(1'b0, 10, 0, 1'b0, 6, {p[12], p[13], p[14], p[15], p[16], p[17]}));
    wait (msg_last_id == id);
    fork
      msg_reset(30.0);
      begin
        // held across the reset, so that it is offered in the first cycle after
        #(10);
        void'(post_msg(aps_message(last, 5, 32'hCAFE_F00D)));
      end
    join
    #(100);
    rs4_block = 1'b0;
    send_msg(gcc_message(1'b0, 10, 0, 1'b1, 6, {p[18], p[19], p[20], p[21], p[22], p[23]}));
    #(200);
    reg_read(queue_addr(10, 0), v);
    reg_read(queue_addr(40, 1), v);
    if (v[8] != 1'b1)
      error("discard flag of an idle channel is clear after the message reset");

    // A continuation after the reset is dropped, a frame start clears the flag
    send_msg(gcc_message(1'b0, 40, 1, 1'b1, 3, 48'h0102_0300_0000));
    #(20000);
    send_frame(10, 0, random_bytes(8), -6, 1'b1);
    send_frame(40, 1, random_bytes(8), -6, 1'b1);
    #(20000);
    if (rx_good(10, 0) != 1 || rx_good(40, 1) != 1)
      error($sformatf("after the message reset ODU 10 GCC1 delivered %0d frames and ODU 40 GCC2 %0d, expected 1 each",
                      rx_good(10, 0), rx_good(40, 1)));

    // Second reset with the port busy
    for (int i = 0; i < 60; i++)
      void'(post_msg(i % 3 == 0 ? 64'(rnd(100)) : aps_message(odus[rnd(odus.size())], rnd(8), $urandom)));
    rs4_block = 1'b1;
    #(60);
    msg_reset(50.0);
    #(100);
    rs4_block = 1'b0;
    mq.delete();
    mq_id.delete();
    #(3000);

    msg_reset_edge_case(odus);
    #(2000);
    msg_reset_held_case(90);
    settle();
  endtask

  // Register port reset alone, in mid-traffic
  task automatic test_cfg_reset();
    int odus [$];
    bit [31:0] v;
    startup();
    odus = '{12, 13, 14, 15, 60, 61, 62, num_odu - 1};
    set_active(odus);
    burst_rate = 100;
    gen_on = 1'b1;
    enable_levels(odus, 0);
    reg_write(level_addr(12, 0), 8'h80 | 8'h3B);
    reg_write(level_addr(13, 6), 8'h80 | 8'h1C);

    for (int round = 0; round < 3; round++) begin
      // A write in flight
      fork
        reg_write(level_addr(12, 0), 8'hC0 | 8'(round), 1'b0);
        begin
          wait (cfg_req === 1'b1);
          @(negedge cfg_clk);
          #(1.0 + round);
          cfg_reset_assert();
        end
      join
      repeat (3)
        @(posedge cfg_clk);
      #(2.0);
      cfg_reset_release();
      reg_read(level_addr(12, 0), v, 1'b1);
      reg_read(level_addr(12, 0), v);
      #(2000);

      // A read in flight
      fork
        reg_read(level_addr(13, 6), v, 1'b0);
        begin
          wait (cfg_req === 1'b1);
          repeat (round + 1)
            @(negedge cfg_clk);
          #(0.5);
          cfg_reset_assert();
        end
      join
      @(posedge cfg_clk);
      #(3.0);
      cfg_reset_release();
      reg_read(ADDR_ID, v, 1'b1);
      reg_write(level_addr(13, 6), 8'h80 | 8'(round * 5), 1'b0);
      reg_read(level_addr(13, 6), v);
      #(2000);

      // Reset while idle, write in the first cycle after
      @(negedge cfg_clk);
      cfg_reset_assert();
      repeat (2)
        @(posedge cfg_clk);
      #(1.5);
      cfg_reset_release();
      reg_write(level_addr(14, 4), 8'h80 | 8'(round * 3), 1'b1);
      reg_read(level_addr(14, 4), v);
      #(3000);
    end

    cfg_reset_ack_case();
    settle();
  endtask

  // Reset cases alone, each in light traffic
  task automatic test_msg_reset_edge();
    int odus [$];
    startup();
    odus = '{2, 3, 8, 9, 40, 41, 90, num_odu - 1};
    set_active(odus);
    burst_rate = 100;
    gen_on = 1'b1;
    for (int i = 0; i < 16; i++)
      void'(post_msg(aps_message(odus[rnd(odus.size())], rnd(8), $urandom)));
    #(1000);
    msg_reset_edge_case(odus);
    #(2000);
    settle();
  endtask

  task automatic test_cfg_reset_ack();
    int odus [$];
    startup();
    odus = '{12, 13, 60, 61, num_odu - 1};
    set_active(odus);
    burst_rate = 100;
    gen_on = 1'b1;
    enable_levels(odus, 0);
    cfg_reset_ack_case();
    #(1000);
    settle();
  endtask

  task automatic test_core_reset_access();
    int odus [$];
    startup();
    odus = '{0, 1, 4, 5, 17, 100, 200, num_odu - 1};
    set_active(odus);
    burst_rate = 100;
    gen_on = 1'b1;
    enable_levels(odus, 0);
    core_reset_access_case(210);
    #(1000);
    settle();
  endtask

  // GCC framing cases
  task automatic test_gcc();
    int odus [$];
    int last;
    bit [31:0] v;
    bytes_t p;
    startup();
    last = num_odu - 1;
    odus = '{4, 5, 6, 17, 100, last};
    set_active(odus);
    gen_on = 1'b1;
    fork
      // 0xFF frames across many ODU frames on interleaved ODUs
      for (int f = 0; f < 3; f++)
        send_frame(4, 0, random_bytes(13 + 11*f, 8'hFF), -6, 1'b1);
      for (int f = 0; f < 3; f++)
        send_frame(4, 1, random_bytes(24 - 5*f, 8'hFF), -6, 1'b1);
      for (int f = 0; f < 3; f++)
        send_frame(5, 0, random_bytes(17 + f, 8'hFF), -6, 1'b1);
      for (int f = 0; f < 2; f++)
        send_frame(5, 1, random_bytes(30, 8'hFF), -5, 1'b1);

      // Two 2-byte frames back to back, then a queue filled to 12 bytes
      begin
        wait_slot(6, 0);
        sb.host_frame(12, '{8'h11, 8'h22});
        sb.host_frame(12, '{8'h33, 8'h44});
        void'(post_msg(gcc_message(1'b1, 6, 0, 1'b1, 2, 48'h1122_0000_0000)));
        send_msg(gcc_message(1'b1, 6, 0, 1'b1, 2, 48'h3344_0000_0000));
        #(20000);
        p = random_bytes(12);
        sb.host_frame(12, p);
        void'(post_msg(gcc_message(1'b1, 6, 0, 1'b0, 6, {p[0], p[1], p[2], p[3], p[4], p[5]})));
        send_msg(gcc_message(1'b0, 6, 0, 1'b1, 6, {p[6], p[7], p[8], p[9], p[10], p[11]}));
        #(50);
        reg_read(queue_addr(6, 0), v);
        #(30000);
        if (rx_good(6, 0) != 3)
          error($sformatf("ODU 6 GCC1 delivered %0d of 3 frames", rx_good(6, 0)));
      end

      // A burst that overflows the queue, then a frame start
      begin
        wait_slot(17, 0);
        send_frame(17, 0, random_bytes(40), 6, 1'b0);
        #(15000);
        send_frame(17, 0, random_bytes(10), -6, 1'b1);
        #(15000);
        if (rx_good(17, 0) != 1)
          error($sformatf("ODU 17 GCC1 delivered %0d frames, expected only the frame after the overflow",
                          rx_good(17, 0)));
      end

      // A pause that empties the queue inside a frame
      begin
        bytes_t p;
        p = random_bytes(20);
        sb.host_frame(35, p);
        send_msg(gcc_message(1'b1, 17, 1, 1'b0, 6, {p[0], p[1], p[2], p[3], p[4], p[5]}));
        #(12000);
        send_msg(gcc_message(1'b0, 17, 1, 1'b0, 6, {p[6], p[7], p[8], p[9], p[10], p[11]}));
        #(2000);
        send_msg(gcc_message(1'b0, 17, 1, 1'b1, 6, {p[12], p[13], p[14], p[15], p[16], p[17]}));
        #(10000);
        send_msg(gcc_message(1'b0, 17, 1, 1'b1, 2, {p[18], p[19], 32'd0}));
        #(5000);
        send_frame(17, 1, random_bytes(7), -6, 1'b1);
        #(15000);
        if (rx_good(17, 1) != 1)
          error($sformatf("ODU 17 GCC2 delivered %0d frames, expected 1", rx_good(17, 1)));
      end

      // A message that ends a frame and finds no free slot. The discard that
      // it starts ends at the channel's next frame-start message, which is
      // sent: first with a whole frame dropped, then with the last part of
      // a frame whose start was queued. The dropped frames are not known to
      // the receiver, so a good FCS on either is an error.
      begin
        bit [31:0] q;
        wait_queue_empty(6, 1, q);
        void'(post_msg(gcc_single(6, 1, 6)));
        void'(post_msg(gcc_single(6, 1, 6)));
        send_msg(gcc_message(1'b1, 6, 1, 1'b1, 6, 48'h0102_0304_0506));
        reg_read(queue_addr(6, 1), q);
        if (q[8] !== 1'b1 || q[1:0] != 2'd0)
          error($sformatf("ODU 6 GCC2 queue reads %h after a whole frame found no slot, expected flag set and no free slot", q));
        wait_queue_empty(6, 1, q);
        if (q[8] !== 1'b1)
          error("ODU 6 GCC2 discard flag cleared before a frame start");
        send_msg(gcc_single(6, 1, 5));
        reg_read(queue_addr(6, 1), q);
        if (q[8] !== 1'b0)
          error("ODU 6 GCC2 discard flag still set after a frame start");
        wait_queue_empty(6, 1, q);
        void'(post_msg(gcc_single(6, 1, 6)));
        void'(post_msg(gcc_message(1'b1, 6, 1, 1'b0, 6, 48'h1112_1314_1516)));
        send_msg(gcc_message(1'b0, 6, 1, 1'b1, 4, 48'h1718_191A_0000));
        reg_read(queue_addr(6, 1), q);
        if (q[8] !== 1'b1 || q[1:0] != 2'd0)
          error($sformatf("ODU 6 GCC2 queue reads %h after a frame end found no slot, expected flag set and no free slot", q));
        wait_queue_empty(6, 1, q);
        send_msg(gcc_single(6, 1, 3));
        #(15000);
        if (rx_good(6, 1) != 5)
          error($sformatf("ODU 6 GCC2 delivered %0d of 5 frames around the full drops", rx_good(6, 1)));
      end

      // Short frames back to back and a stray continuation
      begin
        send_msg(gcc_message(1'b0, 100, 0, 1'b1, 3, 48'hAABB_CC00_0000));
        #(3000);
        for (int f = 0; f < 10; f++)
          send_frame(100, 0, random_bytes(1 + rnd(3)), -6, 1'b1);
        for (int f = 0; f < 6; f++)
          send_frame(100, 1, random_bytes(1 + rnd(2), 8'h7E), -6, 1'b1);
      end

      // Random frames at the last ODU
      for (int f = 0; f < 4; f++)
        send_frame(last, 1, random_bytes(1 + rnd(30)), -6, 1'b1);

      // A frame in slot 1 that opens one bit before a row-4 flit. An underrun
      // abort of seven ones moves the flags of the idle channel by one bit,
      // and a two-byte frame without zero insertion then ends its closing
      // flag at bit 15 of a flit.
      begin
        bytes_t a;
        bytes_t b;
        sb.probe_channel = 2*last;
        void'(post_msg(gcc_message(1'b1, last, 0, 1'b0, 1, 48'h0)));
        send_msg(gcc_message(1'b0, last, 0, 1'b0, 1, 48'h0));
        #(8000);
        a = unstuffed_bytes(2);
        b = random_bytes(3);
        b[0][6] = 1'b0;
        sb.host_frame(2*last, a);
        sb.host_frame(2*last, b);
        void'(post_msg(gcc_message(1'b1, last, 0, 1'b1, 2, {a[0], a[1], 32'd0})));
        send_msg(gcc_message(1'b1, last, 0, 1'b1, 3, {b[0], b[1], b[2], 24'd0}));
        #(20000);
        if (rx_good(last, 0) != 2)
          error($sformatf("ODU %0d GCC1 delivered %0d of 2 frames after the abort", last, rx_good(last, 0)));
        if (sb.probe_hits == 0)
          error($sformatf("bench: no row-4 flit of ODU %0d GCC1 opened at bit 1 of a slot-1 frame", last));
      end
    join
    #(30000);
    if (rx_good(4, 0) != 3 || rx_good(4, 1) != 3 || rx_good(5, 0) != 3 || rx_good(5, 1) != 2)
      error($sformatf("0xFF frames delivered: %0d %0d %0d %0d, expected 3 3 3 2",
                      rx_good(4, 0), rx_good(4, 1), rx_good(5, 0), rx_good(5, 1)));
    if (rx_good(100, 0) != 10 || rx_good(100, 1) != 6 || rx_good(last, 1) != 4)
      error($sformatf("short frames delivered: %0d %0d %0d, expected 10 6 4",
                      rx_good(100, 0), rx_good(100, 1), rx_good(last, 1)));

    // Aborts handed from one framer stage to the next. The framer works four
    // steps per pipeline stage, and a stage that inserts a zero sends three
    // of its own steps and hands the fourth to the next stage. ODU 7 joins
    // the traffic with both channels idle since the clear sweep, so their
    // flags end at steps 7 and 15 of every row-4 flit. A frame-start slot of
    // the bytes FF 7F F8 without a frame end sends its data from step 8 of a
    // row-4 flit; after three inserted zeros its last bit goes out at step 34
    // (step 2 of a stage) with five ones before it, so the stage sends a
    // fourth zero and hands the NEXT step on. GCC1 then finds its queue
    // empty (an underrun), and GCC2 finds a frame-start slot, whose frame is
    // sent after the abort. Each abort is counted once in GCC_ABORT.
    begin
      bit [31:0] count_first;
      bit [31:0] count_last;
      bytes_t    b;
      rs4_block = 1'b1;
      #(100);
      reg_read(ADDR_COUNTER + 16'(CNT_GCC_ABORT), count_first);
      sb.abort_probe_channels = '{2*7, 2*7 + 1};
      odus.push_back(7);
      set_active(odus);
      b = random_bytes(4);
      sb.host_frame(2*7 + 1, b);
      void'(post_msg(gcc_message(1'b1, 7, 0, 1'b0, 3, 48'hFF7F_F800_0000)));
      void'(post_msg(gcc_message(1'b1, 7, 1, 1'b0, 3, 48'hFF7F_F800_0000)));
      send_msg(gcc_message(1'b1, 7, 1, 1'b1, 4, {b[0], b[1], b[2], b[3], 16'd0}));
      #(sb.gcc_bound + 500.0);
      rs4_block = 1'b0;
      #(20000);
      reg_read(ADDR_COUNTER + 16'(CNT_GCC_ABORT), count_last);
      if (count_last - count_first != 32'd2)
        error($sformatf("GCC_ABORT rose by %0d for two aborts after a stage with an inserted zero",
                        count_last - count_first));
      if (rx_good(7, 1) != 1)
        error($sformatf("ODU 7 GCC2 delivered %0d frames after the abort, expected 1", rx_good(7, 1)));
      if (sb.abort_probe_hits != 2)
        error($sformatf("bench: %0d of 2 aborts of ODU 7 came at the first step of a stage after an inserted zero",
                        sb.abort_probe_hits));
    end
    settle();
  endtask

  // Scan mode raised in operation with scan_en low. Only flits of one ODU,
  // none of them a row start, are sampled while it is high, so that only
  // that ODU's BIP-8 values become undefined. The ODU then leaves the traffic,
  // and its row mates in the BIP store are checked for the frames that follow.
  task automatic scan_mode_case(int odu, int keep [$]);
    bit [31:0] v;
    bit [31:0] unused;
    int mate;
    bit [7:0] held;

    for (int i = 1; i < 4; i++) begin
      reg_write(level_addr(odu ^ i, 0), {1'b1, 3'(i), 4'd9});
      reg_write(level_addr(odu ^ i, 6), {1'b1, 3'(7 - i), 4'd11});
    end
    mate = odu ^ 1;
    held = {1'b1, 3'd5, 4'd0};
    reg_write(level_addr(mate, 3), held);
    #(2000);

    // Quiet ports, and the ODU one flit into a row
    gen_on = 1'b0;
    wait_msgs_idle();
    #(200);
    while (cfg_busy)
      @(negedge cfg_clk);
    while (g_k[odu] != 1)
      direct_q.push_back(stream_flit(odu));
    wait (direct_q.size() == 0);
    repeat (LATENCY_MAX + 4)
      @(negedge core_clk);

    @(negedge core_clk);
    scan_mode = 1'b1;

    // A LEVEL write acknowledged in scan mode must not reach the store. It
    // is left out of the scoreboard, which keeps the old value.
    cfg_access(1'b1, level_addr(mate, 3), {24'd0, ~held}, unused, 1'b0, 1'b0);

    // Flits of the ODU across the fall of scan_mode. The first ones read the
    // BIP store while its enables are held low.
    for (int i = 0; i < 16; i++)
      direct_q.push_back(stream_flit(odu));
    wait (direct_q.size() <= 8);
    @(negedge core_clk);
    scan_mode = 1'b0;
    wait (direct_q.size() == 0);
    repeat (LATENCY_MAX + 4)
      @(negedge core_clk);

    set_active(keep);
    gen_on = 1'b1;
    #(5000);
    reg_read(level_addr(mate, 3), v);
    if (v[7:0] != held)
      error($sformatf("LEVEL of ODU %0d level 3 reads %h after a write in scan mode, expected %h", mate, v[7:0], held));
  endtask

  // Level fields, BEI once, register map
  task automatic test_levels();
    int odus [$];
    int last;
    int n;
    bit [31:0] v;
    int seen;
    startup();
    last = num_odu - 1;
    odus = '{20, 21, 22, 23, 24, 25, 26, last};
    set_active(odus);
    burst_rate = 100;
    gen_on = 1'b1;

    // BEI 1 to 8 is sent in exactly one frame
    for (int l = 0; l < LEVELS; l++) begin
      reg_write(level_addr(20, l), {1'b1, 3'(l), 4'd0});
      reg_write(level_addr(21, l), {1'b1, 3'(l), 4'd0});
    end
    for (int l = 0; l < LEVELS; l++) begin
      watch_level(20, l);
      watch_level(21, l);
    end
    for (int l = 0; l < LEVELS; l++)
      reg_write(level_addr(20, l), {1'b1, 3'(l), 4'(1 + l)});
    for (int l = 0; l < LEVELS; l++)
      reg_write(level_addr(21, l), {1'b1, 3'(7 - l), 4'(9 + l)});
    #(30000);
    for (int l = 0; l < LEVELS; l++) begin
      seen = 0;
      foreach (watch_log[{9'd20, 3'(l)}][i])
        if (watch_log[{9'd20, 3'(l)}][i][7:4] == 4'(1 + l))
          seen++;
      if (seen != 1)
        error($sformatf("BEI %0d of ODU 20 level %0d was sent in %0d frames, expected 1", 1 + l, l, seen));
      seen = 0;
      foreach (watch_log[{9'd21, 3'(l)}][i])
        if (watch_log[{9'd21, 3'(l)}][i][7:4] == 4'(9 + l))
          seen++;
      if (seen < 3)
        error($sformatf("BEI/BIAE %0d of ODU 21 level %0d was sent in %0d frames, expected every frame", 9 + l, l, seen));
    end
    for (int l = 0; l < LEVELS; l++) begin
      reg_read(level_addr(20, l), v);
      if (v[3:0] != 4'd0)
        error($sformatf("ODU 20 level %0d BEI reads %0d after it was sent", l, v[3:0]));
    end

    // Disable and STAT
    for (int l = 0; l < LEVELS; l++)
      reg_write(level_addr(22, l), {1'b0, 3'(l), 4'(l)});
    for (int l = 0; l < LEVELS; l++)
      reg_write(level_addr(23, l), {1'b1, 3'(l), 4'(0)});

    // Level writes and GCC appends on the same ODU at once
    fork
      for (int r = 0; r < 12; r++) begin
        for (int l = 0; l < LEVELS; l++)
          reg_write(level_addr(24, l), random_level(rnd(2)));
        #(rnd(500));
      end
      for (int f = 0; f < 8; f++) begin
        send_frame(24, f % 2, random_bytes(2 + rnd(5)), 6, 1'b0);
        #(rnd(300));
        send_frame(24, 1 - f % 2, random_bytes(1 + rnd(5)), 6, 1'b0, 2);
        #(2000 + rnd(3000));
      end
    join
    for (int l = 0; l < LEVELS; l++)
      reg_read(level_addr(24, l), v);

    // Writes at random times against flits of the same ODU
    for (int i = 0; i < 60; i++) begin
      n = odus[rnd(odus.size())];
      reg_write(level_addr(n, rnd(LEVELS)), random_level(rnd(4) != 0));
      #(rnd(300));
    end

    // Scan mode in traffic, after which ODU 20 leaves it
    scan_mode_case(20, '{21, 22, 23, 24, 25, 26, last});

    // Register map
    reg_read(ADDR_ID, v);
    reg_read(ADDR_STATUS, v);
    foreach (odus[i])
      for (int l = 0; l < 8; l++)
        reg_read(level_addr(odus[i], l), v);
    reg_write(level_addr(25, 7), 32'hFF);
    reg_read(level_addr(25, 7), v);
    reg_write(level_addr(25, 2), 32'hFFFF_FF00 | 32'h9A);
    reg_read(level_addr(25, 2), v);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_COUNTER + 3, 32'hFFFF);
    reg_write(queue_addr(25, 1), 32'h3);
    reg_write(16'h3000, 32'h1234);
    reg_read(ADDR_ID, v);
    reg_read(queue_addr(25, 1), v);
    for (int i = 0; i < 8; i++)
      reg_read(ADDR_COUNTER + 16'(i), v);
    reg_read(16'h0002, v);
    reg_read(16'h000F, v);
    reg_read(16'h0018, v);
    reg_read(16'h0FFF, v);
    reg_read(16'h2400, v);
    reg_read(16'h3000, v);
    reg_read(16'h8001, v);
    reg_read(16'hFFFF, v);
    if (num_odu < MAX_ODU) begin
      reg_write(level_addr(num_odu, 0), 32'h85);
      reg_read(level_addr(num_odu, 0), v);
      reg_read(queue_addr(num_odu, 0), v);
    end
    #(10000);
    settle();
  endtask

  // APS/PCC table through the message port
  task automatic test_aps();
    int odus [$];
    int last;
    int n;
    bit [31:0] w;
    real t_acc;
    int ok;
    startup();
    last = num_odu - 1;
    odus = '{0, 1, 17, 18, 128, 129, 300 % num_odu, last};
    set_active(odus);
    burst_rate = 80;
    gen_on = 1'b1;
    foreach (odus[i])
      for (int l = 0; l < 8; l++)
        void'(post_msg(aps_message(odus[i], l, {8'(odus[i]), 8'(l), 16'(rnd(65536))})));
    #(20000);

    // Rapid writes to one entry, and writes against row-4 flits
    for (int r = 0; r < 40; r++) begin
      n = odus[rnd(odus.size())];
      w = $urandom;
      void'(post_msg(aps_message(n, rnd(8), w)));
      if (rnd(3) == 0) begin
        void'(post_msg(aps_message(n, rnd(8), w ^ 32'h0F0F_0F0F)));
        void'(post_msg(aps_message(n, rnd(8), w ^ 32'hFFFF_0000)));
      end
      #(200 + rnd(1500));
    end

    // A value written once must appear within 1 us on the watched ODU
    aps_watch_odu = 17;
    for (int l = 0; l < 8; l++)
      send_msg(aps_message(17, l, 32'hA5A5_0000 | 32'(l)));
    t_acc = last_msg_accept;
    #(20000);
    ok = 0;
    foreach (aps_log[i])
      if (aps_log_t[i] > t_acc + 1000.0 + LATENCY_MAX * core_period && aps_log[i][31:4] == 28'hA5A5_000)
        ok++;
    if (ok < 4)
      error($sformatf("written APS/PCC values seen in %0d row-4 flits of ODU 17", ok));
    settle();
  endtask

  // Malformed sideband, ODU range and bad messages
  task automatic test_sideband();
    int odus [$];
    bit [31:0] v;
    startup();
    odus = '{30, 31, 32, 33, num_odu - 1};
    set_active(odus);
    bad_rate = 60;
    gap_rate = 100;
    gen_on = 1'b1;
    enable_levels(odus, 1);
    for (int i = 0; i < 20; i++) begin
      void'(post_msg({2'd0, 62'(rnd(1 << 30))}));
      void'(post_msg(gcc_message(1'b1, 31, rnd(2), 1'b1, 0, 48'hFFFF_FFFF_FFFF)));
      void'(post_msg(gcc_message(1'b0, 32, rnd(2), rnd(2), 7, 48'h1234_5678_9ABC)));
      if (num_odu < MAX_ODU) begin
        void'(post_msg(aps_message(num_odu + rnd(MAX_ODU - num_odu), rnd(8), $urandom)));
        void'(post_msg(gcc_message(1'b1, num_odu + rnd(MAX_ODU - num_odu), 0, 1'b1, 3, 48'h0)));
      end
      void'(post_msg(aps_message(num_odu - 1, rnd(8), $urandom)));
      #(500);
      reg_read(ADDR_COUNTER + 16'(rnd(4)), v);
    end
    send_frame(33, 0, random_bytes(9), 6, 1'b1);
    #(20000);
    settle();
  endtask

  // Everything at once, with gaps and every reset
  task automatic test_mixed();
    int odus [$];
    bit [31:0] v;
    int n;
    startup();
    for (int i = 0; i < 48; i++)
      odus.push_back(rnd(num_odu));
    odus.push_back(num_odu - 1);
    set_active(odus);
    burst_rate = 150;
    gap_rate = 150;
    bad_rate = 10;
    msg_gap_rate = 300;
    gen_on = 1'b1;
    fork
      for (int i = 0; i < 200; i++) begin
        n = odus[rnd(odus.size())];
        case (rnd(3))
          0: reg_write(level_addr(n, rnd(8)), $urandom);
          1: reg_read(level_addr(n, rnd(8)), v);
          default: reg_read(queue_addr(n, rnd(2)), v);
        endcase
        #(rnd(400));
      end
      for (int i = 0; i < 400; i++) begin
        void'(post_msg(rnd(5) == 0 ? 64'(rnd(7)) : aps_message(odus[rnd(odus.size())], rnd(8), $urandom)));
        #(rnd(200));
      end
      for (int f = 0; f < 6; f++)
        send_frame(odus[f], f % 2, random_bytes(1 + rnd(20), rnd(3) == 0 ? 255 : -1), 6, 1'b1);
    join
    settle();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    watchdog_ns = 2.0e6;
    #1;
    case (test_name)
      "workload":           test_workload();
      "core_reset":         test_core_reset();
      "msg_reset":          test_msg_reset();
      "cfg_reset":          test_cfg_reset();
      "msg_reset_edge":     test_msg_reset_edge();
      "cfg_reset_ack":      test_cfg_reset_ack();
      "core_reset_access":  test_core_reset_access();
      "gcc":                test_gcc();
      "levels":             test_levels();
      "aps":                test_aps();
      "sideband":           test_sideband();
      "mixed":              test_mixed();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    finish();
  end

  initial begin
    #(1.0);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog at %0t in test %s", $realtime, test_name);
    $finish;
  end

endmodule
