// Self-checking top-level testbench of Penola-DSC
`timescale 1ns/1ps

module penola_dsc_tb;

  localparam int LANES = 8;
  localparam longint ONE = 64'd4194304;
  localparam longint DELAY_MAX = 64'd2147483648;
  localparam int HISTORY_LIMIT = 3584;
  localparam int HISTORY_BAND = 64;
  localparam int SPECTRUM_WINDOW = 1536;
  localparam int RST_CYCLES = 2048;
  localparam int PRST_CYCLES = 16;
  localparam int ROT_LATENCY = 7;
  localparam int APB_LIMIT = 32;
  localparam int COMMIT_LEAD = 31;
  localparam bit [31:0] ID_VALUE = {16'hD5C0, 8'h0A, 8'(LANES)};

  // Register kinds
  localparam int K_INVALID = 0;
  localparam int K_ID = 1;
  localparam int K_BSTATUS = 2;
  localparam int K_INFRAME = 3;
  localparam int K_SWITCH = 4;
  localparam int K_CONTROL = 5;
  localparam int K_SHD = 6;
  localparam int K_SHR = 7;
  localparam int K_ACCEL = 8;
  localparam int K_PHASE = 9;
  localparam int K_ACTIVE = 10;
  localparam int K_STATUS = 11;
  localparam int K_DEFER = 12;
  localparam int K_DROP = 13;
  localparam int K_FINDEX = 14;
  localparam int K_UDELAY = 15;
  localparam int K_TABLE = 16;

  // Expected responses
  localparam int R_OK = 0;
  localparam int R_ERR = 1;
  localparam int R_ANY = 2;

  // Lane register offsets
  localparam bit [11:0] O_CONTROL = 12'h000;
  localparam bit [11:0] O_SHD = 12'h004;
  localparam bit [11:0] O_SHR = 12'h008;
  localparam bit [11:0] O_ACCEL = 12'h00C;
  localparam bit [11:0] O_PHASE = 12'h010;
  localparam bit [11:0] O_ACTIVE = 12'h014;
  localparam bit [11:0] O_STATUS = 12'h018;
  localparam bit [11:0] O_DEFER = 12'h01C;
  localparam bit [11:0] O_DROP = 12'h020;
  localparam bit [11:0] O_FINDEX = 12'h024;
  localparam bit [11:0] O_UDELAY = 12'h028;
  localparam bit [11:0] O_TABLE = 12'h400;

  // Design ports
  logic                  clk = 1'b0;
  logic                  pclk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  presetn = 1'b1;
  logic [16*LANES-1:0]   sample_data = '0;
  logic [LANES-1:0]      sample_valid = '0;
  wire  [16*LANES-1:0]   frame_data;
  wire  [LANES-1:0]      frame_valid;
  wire  [LANES-1:0]      frame_start;
  wire  [LANES-1:0]      frame_replay;
  logic [32*LANES-1:0]   spectrum_data = '0;
  logic [LANES-1:0]      spectrum_valid = '0;
  logic [LANES-1:0]      spectrum_first = '0;
  logic [LANES-1:0]      spectrum_replay = '0;
  wire  [32*LANES-1:0]   rotated_data;
  wire  [LANES-1:0]      rotated_valid;
  wire  [LANES-1:0]      rotated_first;
  logic                  epoch = 1'b0;
  logic [15:0]           apb_addr = '0;
  logic                  apb_sel = 1'b0;
  logic                  apb_enable = 1'b0;
  logic                  apb_write = 1'b0;
  logic [31:0]           apb_wdata = '0;
  wire  [31:0]           apb_rdata;
  wire                   apb_ready;
  wire                   apb_slverr;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [15:0]           scan_in = '0;
  wire  [15:0]           scan_out;

  penola_dsc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .sample_data     (sample_data),
    .sample_valid    (sample_valid),
    .frame_data      (frame_data),
    .frame_valid     (frame_valid),
    .frame_start     (frame_start),
    .frame_replay    (frame_replay),
    .spectrum_data   (spectrum_data),
    .spectrum_valid  (spectrum_valid),
    .spectrum_first  (spectrum_first),
    .spectrum_replay (spectrum_replay),
    .rotated_data    (rotated_data),
    .rotated_valid   (rotated_valid),
    .rotated_first   (rotated_first),
    .epoch           (epoch),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Types
  typedef struct packed {
    int     index;
    int     delay;
    bit     replay;
    bit     normal;
    longint m;
  } item_t;

  typedef struct packed {
    bit [15:0] addr;
    bit        wr;
    bit [31:0] data;
  } xfer_t;

  typedef struct packed {
    longint m;
    longint rate;
    bit     pend;
    int     pend_j;
    longint pend_d;
    longint pend_r;
  } model_t;

  // Configuration
  int      lanes_n = LANES;
  string   test_name;
  int      seed;
  real     period_ns;
  real     pclk_ns;
  int      max_errors;
  bit      verbose;

  // Time and verdict
  longint  cyc = 0;
  longint  pcyc = 0;
  int      errors = 0;
  bit      running = 1'b0;
  longint  check_from = 64'h7fffffffffffffff;
  bit      finished = 1'b0;

  // Random streams
  longint unsigned seed_base;
  longint unsigned rs_drive;
  longint unsigned rs_test;
  longint unsigned rs_apb;
  longint unsigned rs_fb [LANES];

  // Reset tracking (clk cycles and pclk cycles)
  bit      in_rst = 1'b1;
  longint  rst_fall_t = -64'sd1000000;
  longint  rst_rise_t = -64'sd1000000;
  longint  rst_rise_p = -64'sd1000000;
  longint  rel_t = 64'sd1000000000;
  int      gen = 0;

  // Sample stream
  int      valid_mode = 0;
  int      vphase = 0;
  bit [6:0] vhist = '0;
  longint  beat_time [$];
  int      nb_acc = 0;
  int      stop_after_beat = -1;
  bit      inject_after_rst = 1'b0;

  // Slots
  bit      phase_known = 1'b0;
  longint  slot_phase = 0;

  // Epoch driver
  bit      ep_req = 1'b0;
  int      ep_mode = 0;
  longint  ep_arg = 0;
  int      ep_hold = 0;
  bit      ep_prev = 1'b0;
  longint  last_epoch_t = -64'sd1000000;
  int      sw_j = 0;
  bit      sw_seen = 1'b0;
  int      sw_j_prev = 0;
  bit      sw_seen_prev = 1'b0;
  int      last_switch = 0;

  // Delay model and frame plan per lane
  model_t  mdl [LANES];
  bit      pend_alt [LANES];
  longint  pend_alt_d [LANES];
  longint  pend_alt_r [LANES];
  int      next_k [LANES];
  int      d_prev [LANES];
  item_t   plan [LANES][8];
  int      plan_head [LANES];
  int      plan_cnt [LANES];
  int      n_alt [LANES];
  item_t   alt_item [LANES][4][4];
  int      alt_len [LANES][4];
  model_t  alt_mdl [LANES][4];
  int      alt_dused [LANES][4];
  bit      alt_defer [LANES][4];
  bit [1:0] alt_sat [LANES][4];
  bit      dec_due [LANES];
  longint  dec_t [LANES];
  bit      lane_lost [LANES];
  bit      rot_lost [LANES];

  // Status and counters per lane
  bit [5:0] st_bits [LANES];
  longint  st_set_t [LANES][6];
  int      defers [LANES];
  int      defers_prev [LANES];
  longint  defers_t [LANES];
  int      drops [LANES];
  int      drops_prev [LANES];
  longint  drops_t [LANES];
  longint  m_hist [LANES][4];
  int      m_hist_n [LANES];

  // Frames sent, for FRAME_INDEX and USED_DELAY
  longint  fs_t [LANES][4];
  int      fs_k [LANES][4];
  int      fs_d [LANES][4];
  bit      fs_norm [LANES][4];
  int      fs_n [LANES];

  // Frame monitor
  bit      fr_active [LANES];
  int      fr_beat [LANES];
  longint  fr_t0 [LANES];
  bit      fr_rep [LANES];
  int      fr_ncand [LANES];
  item_t   fr_cand [LANES][4];
  bit [3:0] fr_alive [LANES];
  bit      fr_resolved [LANES];
  bit      fr_from_plan [LANES];
  item_t   fr_item [LANES];
  string   fr_why [LANES];
  longint  fr_last_start [LANES];

  // Filterbank model
  longint  fbq_end [LANES][64];
  bit      fbq_rep [LANES][64];
  int      fbq_index [LANES][64];
  int      fbq_head [LANES];
  int      fbq_cnt [LANES];
  bit      fb_active [LANES];
  int      fb_ch [LANES];
  longint  fb_deadline [LANES];
  longint  fb_last_deadline [LANES];
  longint  fb_start [LANES];
  bit      fb_start_set [LANES];
  bit      fb_rep [LANES];
  int      fb_index [LANES];
  int      fb_inject [LANES];
  bit      fb_hold [LANES];
  int      fb_pvalid = 90;
  int      fb_lat_max = 900;
  bit      fb_junk = 1'b1;

  // Spectrum side of the design
  bit      sp_seen_first [LANES];
  bit      sp_active [LANES];
  int      sp_ch [LANES];
  bit      sp_drop [LANES];
  bit      sp_rep [LANES];
  bit [31:0] sp_slope [LANES];
  int      sp_sid [LANES];
  int      sp_index [LANES];
  bit [1:0] sp_mask [LANES][4];
  bit [31:0] sq_val [LANES][16];
  int      sq_head [LANES];
  int      sq_cnt [LANES];

  // Expected rotated outputs, by cycle
  bit      ex_v [LANES][16];
  bit      ex_first [LANES][16];
  bit [31:0] ex_rot [LANES][16];
  bit [31:0] ex_pass [LANES][16];
  int      ex_sid [LANES][16];
  int      ex_index [LANES][16];
  longint  lat_in [LANES][16];
  int      lat_head [LANES];
  int      lat_cnt [LANES];
  int      lat_max = -1;
  int      lane_lat_min [LANES];
  int      lane_lat_max [LANES];

  // Rotated spectra since rst_n, for the frame order and the skew between lanes
  localparam int SKEW_LIMIT = 8;
  bit      order_check = 1'b1;
  bit      skew_check = 1'b1;
  int      rot_count [LANES];
  int      skew_max = 0;
  int      order_checked = 0;

  // Rotation activity, for table access responses
  longint  iv_s [LANES][2];
  longint  iv_e [LANES][2];
  bit      iv_open [LANES][2];
  bit      iv_sure [LANES][2];
  int      iv_w [LANES];

  // Channels at table index 512 on one lane, driven to full scale
  int      wrap_lane = -1;
  int      wrap_checked = 0;

  // Register model
  bit [31:0] tbl [LANES][256];
  bit      tbl_known [LANES][256];
  bit [31:0] sh_delay [LANES];
  bit [31:0] sh_rate [LANES];
  bit      ctrl [LANES];
  bit      ctrl_prev [LANES];
  longint  ctrl_ts [LANES];
  longint  ctrl_te [LANES];
  bit [31:0] unk_a [int];
  bit [31:0] unk_b [int];

  // APB transfer in flight
  bit      ap_open = 1'b0;
  bit [15:0] ap_addr = '0;
  bit      ap_wr = 1'b0;
  bit      ap_enable_bit = 1'b0;
  int      ap_len_max = 0;
  int      ap_len_clk_max = 0;
  int      nb_at_setup = 0;

  // Back-to-back transfers
  int      b2b_percent = 50;
  bit      b2b_force = 1'b0;
  bit      prev_err = 1'b0;
  bit      prev_wr = 1'b0;
  int      prev_kind = K_INVALID;
  int      prev_key = -1;
  int      b2b_count = 0;
  int      b2b_after_err = 0;
  int      b2b_table_after_reg = 0;
  int      b2b_read_after_write = 0;
  int      ap_started = 0;
  int      b2b_port = 0;
  bit      port_ended = 1'b0;
  xfer_t   chain_q [$];

  // Statistics
  int      frames_checked = 0;
  int      replays_checked = 0;
  int      rotated_checked = 0;
  int      steps_taken = 0;
  int      steps_deferred = 0;
  int      defers_forced = 0;
  int      steps_forced = 0;
  int      band_cases = 0;
  longint  need_max = 0;
  longint  need_above = 64'sd1000000;
  longint  need_below = -64'sd1000000;
  longint  b2b_sum = 0;
  int      b2b_cnt = 0;
  int      races_seen = 0;
  int      quad_count [LANES][4];
  int      apb_count = 0;

  // ---------------------------------------------------------------
  // Utilities

  function automatic longint unsigned smix(longint unsigned z);
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [31:0] rnd_drive();
    rs_drive = rs_drive + 64'h9E3779B97F4A7C15;
    return 32'(smix(rs_drive));
  endfunction

  function automatic bit [31:0] rnd_test();
    rs_test = rs_test + 64'h9E3779B97F4A7C15;
    return 32'(smix(rs_test));
  endfunction

  function automatic bit [31:0] rnd_apb();
    rs_apb = rs_apb + 64'h9E3779B97F4A7C15;
    return 32'(smix(rs_apb));
  endfunction

  function automatic bit [31:0] rnd_fb(int n);
    rs_fb[n] = rs_fb[n] + 64'h9E3779B97F4A7C15;
    return 32'(smix(rs_fb[n]));
  endfunction

  function automatic int urange(bit [31:0] r, int lo, int hi);
    return lo + int'(r % 32'(hi - lo + 1));
  endfunction

  function automatic bit [7:0] sample_value(int n, longint s);
    longint unsigned h;
    h = smix(seed_base ^ (longint'(gen) << 52) ^ (longint'(n) << 44) ^ s);
    return h[7:0];
  endfunction

  function automatic longint q22(real x);
    if (x >= 0.0)
      return longint'($floor(x * 4194304.0 + 0.5));
    return -longint'($floor(-x * 4194304.0 + 0.5));
  endfunction

  function automatic string fix(longint v);
    real r;
    r = real'(v) / 4194304.0;
    return $sformatf("%0.6f", r);
  endfunction

  task automatic fail(input string msg);
    errors = errors + 1;
    if (errors <= max_errors)
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cyc, msg);
    if (errors >= max_errors && !finished) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic note(input string msg);
    if (verbose)
      $display("[%0d] %s", cyc, msg);
  endtask

  // ---------------------------------------------------------------
  // Rotation reference

  function automatic bit [15:0] sat16(longint v);
    if (v > 32767)
      return 16'h7FFF;
    if (v < -32768)
      return 16'h8000;
    return 16'(v);
  endfunction

  function automatic bit [31:0] rotate(int n, bit [31:0] x, bit [31:0] slope, int ch);
    bit [31:0] acc;
    bit [9:0]  p;
    bit [31:0] w;
    longint    ct, st, c, s, xr, xi, re, im;
    acc = 32'(longint'(ch) * longint'(slope));
    p = acc[31:22];
    w = tbl[n][p[7:0]];
    ct = longint'(w[15:0]);
    st = longint'(w[31:16]);
    case (p[9:8])
      2'd0: begin c = ct;  s = st;  end
      2'd1: begin c = -st; s = ct;  end
      2'd2: begin c = -ct; s = -st; end
      default: begin c = st; s = -ct; end
    endcase
    xr = longint'($signed(x[15:0]));
    xi = longint'($signed(x[31:16]));
    re = (xr * c + xi * s + 16384) >>> 15;
    im = (xi * c - xr * s + 16384) >>> 15;
    return {sat16(im), sat16(re)};
  endfunction

  function automatic bit [9:0] table_index(int n, int ch);
    bit [31:0] acc;
    acc = 32'(longint'(ch) * longint'(sp_slope[n]));
    return acc[31:22];
  endfunction

  function automatic bit [31:0] table_word(int i, bit perturb);
    real a;
    int  c, s;
    a = 2.0 * 3.14159265358979323846 * real'(i) / 1024.0;
    c = int'($floor(32768.0 * $cos(a) + 0.5));
    s = int'($floor(32768.0 * $sin(a) + 0.5));
    if (perturb) begin
      c = c ^ int'(rnd_test() & 32'h1F);
      s = s ^ int'(rnd_test() & 32'h1F);
    end
    return {16'(s), 16'(c)};
  endfunction

  // ---------------------------------------------------------------
  // Delay model

  function automatic int floor_delay(longint m);
    if (m >= DELAY_MAX)
      return 512;
    return int'(m >>> 22);
  endfunction

  // Advances the model to index k, returns saturation events in sat
  function automatic model_t advance(model_t h, int k, output bit [1:0] sat);
    longint sum;
    sat = 2'b00;
    if (h.pend && h.pend_j == k) begin
      if (h.pend_d > DELAY_MAX) begin
        h.m = DELAY_MAX;
        sat[1] = 1'b1;
      end else begin
        h.m = h.pend_d;
      end
      h.rate = h.pend_r;
      h.pend = 1'b0;
    end else begin
      sum = h.m + h.rate;
      if (sum < 0) begin
        h.m = 0;
        sat[0] = 1'b1;
      end else if (sum > DELAY_MAX) begin
        h.m = DELAY_MAX;
        sat[1] = 1'b1;
      end else begin
        h.m = sum;
      end
    end
    return h;
  endfunction

  function automatic item_t mk_item(int k, int d, bit replay, bit normal, longint m);
    item_t it;
    it.index = k;
    it.delay = d;
    it.replay = replay;
    it.normal = normal;
    it.m = m;
    return it;
  endfunction

  task automatic add_alt(int n, item_t items [4], int len, model_t h, int dused, bit defer, bit [1:0] sat);
    int a;
    a = n_alt[n];
    if (a >= 4) begin
      fail($sformatf("lane %0d: bench holds at most four alternatives", n));
      return;
    end
    for (int i = 0; i < 4; i++)
      alt_item[n][a][i] = items[i];
    alt_len[n][a] = len;
    alt_mdl[n][a] = h;
    alt_dused[n][a] = dused;
    alt_defer[n][a] = defer;
    alt_sat[n][a] = sat;
    n_alt[n] = a + 1;
  endtask

  task automatic plan_push(int n, item_t it);
    if (plan_cnt[n] >= 8) begin
      fail($sformatf("lane %0d: bench plan overflow", n));
      return;
    end
    plan[n][(plan_head[n] + plan_cnt[n]) & 7] = it;
    plan_cnt[n] = plan_cnt[n] + 1;
  endtask

  function automatic item_t plan_pop(int n);
    item_t it;
    it = plan[n][plan_head[n]];
    plan_head[n] = (plan_head[n] + 1) & 7;
    plan_cnt[n] = plan_cnt[n] - 1;
    return it;
  endfunction

  task automatic set_status(int n, int b, longint t);
    if (!st_bits[n][b])
      st_set_t[n][b] = t;
    st_bits[n][b] = 1'b1;
  endtask

  task automatic apply_alt(int n, int a, longint t);
    mdl[n] = alt_mdl[n][a];
    d_prev[n] = alt_dused[n][a];
    if (alt_sat[n][a][0])
      set_status(n, 0, t);
    if (alt_sat[n][a][1])
      set_status(n, 1, t);
    if (alt_defer[n][a]) begin
      set_status(n, 2, t);
      defers_prev[n] = defers[n];
      defers_t[n] = t;
      if (defers[n] < 65535)
        defers[n] = defers[n] + 1;
      steps_deferred = steps_deferred + 1;
    end else if (alt_len[n][a] == 4) begin
      steps_taken = steps_taken + 1;
    end
    for (int i = 0; i < alt_len[n][a]; i++)
      plan_push(n, alt_item[n][a][i]);
    m_hist[n][m_hist_n[n] & 3] = alt_mdl[n][a].m;
    m_hist_n[n] = m_hist_n[n] + 1;
    if (!mdl[n].pend)
      pend_alt[n] = 1'b0;
    n_alt[n] = 0;
    note($sformatf("lane %0d index %0d: M %s D_used %0d %s", n, alt_item[n][a][alt_len[n][a]-1].index,
                   fix(alt_mdl[n][a].m), alt_dused[n][a],
                   alt_defer[n][a] ? "deferred" : (alt_len[n][a] == 4 ? "step" : "")));
  endtask

  // Decides frame next_k at cycle 64 of the slot of the previous normal frame
  task automatic decide(int n, longint t);
    model_t h [2];
    model_t r;
    int     nh, k, dn;
    bit [1:0] sat;
    longint need;
    item_t  items [4];
    k = next_k[n];
    h[0] = mdl[n];
    nh = 1;
    if (mdl[n].pend && mdl[n].pend_j < k)
      fail($sformatf("lane %0d: switch index %0d is behind index %0d", n, mdl[n].pend_j, k));
    if (mdl[n].pend && mdl[n].pend_j == k && pend_alt[n]) begin
      h[1] = mdl[n];
      h[1].pend_d = pend_alt_d[n];
      h[1].pend_r = pend_alt_r[n];
      nh = 2;
    end
    n_alt[n] = 0;
    for (int i = 0; i < nh; i++) begin
      r = advance(h[i], k, sat);
      dn = floor_delay(r.m);
      if (dn == d_prev[n]) begin
        items[0] = mk_item(k, dn, k < 3, 1'b1, r.m);
        add_alt(n, items, 1, r, dn, 1'b0, sat);
      end else begin
        need = 2 * longint'(nb_acc) - (512 * longint'(k - 3) - longint'(dn));
        if (need > need_max)
          need_max = need;
        note($sformatf("lane %0d index %0d: step %0d to %0d, history need %0d", n, k, d_prev[n], dn, need));
        if (need <= HISTORY_LIMIT + HISTORY_BAND) begin
          items[0] = mk_item(k - 3, dn, 1'b1, 1'b0, 0);
          items[1] = mk_item(k - 2, dn, 1'b1, 1'b0, 0);
          items[2] = mk_item(k - 1, dn, 1'b1, 1'b0, 0);
          items[3] = mk_item(k, dn, 1'b0, 1'b1, r.m);
          add_alt(n, items, 4, r, dn, 1'b0, sat);
        end
        if (need >= HISTORY_LIMIT - HISTORY_BAND) begin
          items[0] = mk_item(k, d_prev[n], 1'b0, 1'b1, r.m);
          add_alt(n, items, 1, r, d_prev[n], 1'b1, sat);
        end
        if (need > HISTORY_LIMIT + HISTORY_BAND) begin
          defers_forced = defers_forced + 1;
          if (need < need_above) need_above = need;
        end else if (need < HISTORY_LIMIT - HISTORY_BAND) begin
          steps_forced = steps_forced + 1;
          if (need > need_below) need_below = need;
        end
        else
          band_cases = band_cases + 1;
      end
    end
    next_k[n] = k + 1;
    if (n_alt[n] == 1)
      apply_alt(n, 0, t);
  endtask

  // Frames that a lane may send next: the plan head or the first item of each alternative
  function automatic int next_candidates(int n, output item_t c [4]);
    if (plan_cnt[n] > 0) begin
      c[0] = plan[n][plan_head[n]];
      return 1;
    end
    for (int a = 0; a < n_alt[n]; a++)
      c[a] = alt_item[n][a][0];
    return n_alt[n];
  endfunction

  // Cycle of the beat that carries the last sample of a normal frame, or -1 if not yet received
  function automatic longint ready_time(item_t it);
    longint s_last, b, bt;
    int     bi;
    s_last = 512 * longint'(it.index) - longint'(it.delay) + 511;
    if (s_last < 0)
      return -64'sd1000000;
    b = s_last >>> 1;
    if (b >= longint'(nb_acc))
      return -1;
    bi = int'(b);
    bt = beat_time[bi];
    return bt;
  endfunction

  // ---------------------------------------------------------------
  // Reset of the clk domain as the model sees it

  task automatic model_clear(int n);
    mdl[n] = '0;
    pend_alt[n] = 1'b0;
    next_k[n] = 0;
    d_prev[n] = 0;
    plan_head[n] = 0;
    plan_cnt[n] = 0;
    n_alt[n] = 0;
    dec_due[n] = 1'b0;
    lane_lost[n] = 1'b0;
    rot_lost[n] = 1'b0;
    st_bits[n] = '0;
    defers[n] = 0;
    defers_prev[n] = 0;
    drops[n] = 0;
    drops_prev[n] = 0;
    m_hist_n[n] = 0;
    fs_n[n] = 0;
    fr_active[n] = 1'b0;
    fr_last_start[n] = -64'sd1000000;
    sp_seen_first[n] = 1'b0;
    sp_active[n] = 1'b0;
    sq_cnt[n] = 0;
    sq_head[n] = 0;
    lat_cnt[n] = 0;
    lat_head[n] = 0;
    rot_count[n] = 0;
    for (int e = 0; e < 16; e++)
      ex_v[n][e] = 1'b0;
    for (int i = 0; i < 2; i++)
      iv_open[n][i] = 1'b0;
    sh_delay[n] = '0;
    sh_rate[n] = '0;
    ctrl[n] = 1'b0;
    ctrl_prev[n] = 1'b0;
  endtask

  task automatic enter_reset(longint t);
    in_rst = 1'b1;
    rst_fall_t = t;
    for (int n = 0; n < lanes_n; n++) begin
      if (fr_active[n])
        fb_push(n, t, fr_rep[n], -1);
      for (int i = 0; i < 2; i++)
        if (iv_open[n][i]) begin
          iv_open[n][i] = 1'b0;
          iv_e[n][i] = t;
        end
      ctrl_ts[n] = t;
      ctrl_te[n] = t;
      model_clear(n);
      for (int o = 0; o < 12'h400; o += 4)
        if (unk_a.exists(((n + 1) << 12) + o)) begin
          unk_a.delete(((n + 1) << 12) + o);
          unk_b.delete(((n + 1) << 12) + o);
        end
    end
    phase_known = 1'b0;
    sw_seen = 1'b0;
    sw_seen_prev = 1'b0;
    note("rst_n asserted");
  endtask

  task automatic leave_reset(longint t);
    in_rst = 1'b0;
    rel_t = t;
    rst_rise_t = t;
    rst_rise_p = pcyc;
    gen = gen + 1;
    beat_time.delete();
    nb_acc = 0;
    for (int n = 0; n < lanes_n; n++) begin
      if (fb_active[n] || fbq_cnt[n] != 0)
        fail($sformatf("lane %0d: bench filterbank still returns spectra of frames from before the reset", n));
      fb_active[n] = 1'b0;
      fbq_cnt[n] = 0;
      fb_start_set[n] = 1'b0;
      plan_push(n, mk_item(0, 0, 1'b1, 1'b1, 0));
      next_k[n] = 1;
      m_hist[n][0] = 0;
      m_hist_n[n] = 1;
    end
    note("rst_n released");
  endtask

  // ---------------------------------------------------------------
  // Filterbank queue

  task automatic fb_push(int n, longint t, bit rep, int index);
    if (fbq_cnt[n] >= 64) begin
      fail($sformatf("lane %0d: bench filterbank queue overflow", n));
      return;
    end
    fbq_end[n][(fbq_head[n] + fbq_cnt[n]) & 63] = t;
    fbq_rep[n][(fbq_head[n] + fbq_cnt[n]) & 63] = rep;
    fbq_index[n][(fbq_head[n] + fbq_cnt[n]) & 63] = index;
    fbq_cnt[n] = fbq_cnt[n] + 1;
  endtask

  // ---------------------------------------------------------------
  // Frame monitor

  task automatic record_sent(int n, item_t it, longint t);
    int w;
    w = fs_n[n] & 3;
    fs_t[n][w] = t;
    fs_k[n][w] = it.index;
    fs_d[n][w] = it.delay;
    fs_norm[n][w] = it.normal;
    fs_n[n] = fs_n[n] + 1;
  endtask

  task automatic resolve_frame(int n, int c);
    item_t it;
    bit [31:0] slope;
    if (!fr_from_plan[n])
      apply_alt(n, c, fr_t0[n]);
    it = plan_pop(n);
    fr_item[n] = it;
    fr_resolved[n] = 1'b1;
    record_sent(n, it, fr_t0[n]);
    if (it.normal) begin
      dec_due[n] = 1'b1;
      dec_t[n] = fr_t0[n] + 64;
    end
    slope = 32'(2 * (it.m - (longint'(it.delay) << 22)));
    if (sq_cnt[n] >= 8) begin
      set_status(n, 4, fr_t0[n]);
      note($sformatf("lane %0d: slope of frame %0d lost, queue full", n, it.index));
    end else begin
      sq_val[n][(sq_head[n] + sq_cnt[n]) & 15] = slope;
      sq_cnt[n] = sq_cnt[n] + 1;
    end
  endtask

  task automatic frame_begin(int n, longint t, bit rep);
    item_t  c [4];
    int     nc;
    longint rt;
    nc = next_candidates(n, c);
    fr_active[n] = 1'b1;
    fr_t0[n] = t;
    fr_rep[n] = rep;
    fr_beat[n] = 0;
    fr_resolved[n] = 1'b0;
    fr_from_plan[n] = (plan_cnt[n] > 0);
    fr_ncand[n] = nc;
    fr_alive[n] = '0;
    fr_why[n] = "";
    if (fr_last_start[n] == t - 256) begin
      if (n == 0) begin
        b2b_sum = b2b_sum + 256;
        b2b_cnt = b2b_cnt + 1;
      end
    end
    fr_last_start[n] = t;
    if (nc == 0) begin
      fail($sformatf("lane %0d: frame_start with no frame due (next index %0d)", n, next_k[n]));
      lane_lost[n] = 1'b1;
      return;
    end
    for (int i = 0; i < nc; i++) begin
      fr_cand[n][i] = c[i];
      fr_alive[n][i] = 1'b1;
      if (c[i].replay != rep) begin
        fr_alive[n][i] = 1'b0;
        if (fr_why[n] == "")
          fr_why[n] = $sformatf("frame_replay %0b, expected %0b for frame %0d at delay %0d",
                                rep, c[i].replay, c[i].index, c[i].delay);
      end else if (c[i].normal) begin
        rt = ready_time(c[i]);
        if (rt == -1 || t - rt < 8) begin
          fr_alive[n][i] = 1'b0;
          if (fr_why[n] == "")
            fr_why[n] = $sformatf("frame %0d at delay %0d sent before its last sample (beat at cycle %0d)",
                                  c[i].index, c[i].delay, rt);
        end
      end
    end
    if (fr_alive[n] == 0) begin
      fail($sformatf("lane %0d: frame start rejected: %s", n, fr_why[n]));
      lane_lost[n] = 1'b1;
      return;
    end
    if ($countones(fr_alive[n]) == 1)
      for (int i = 0; i < nc; i++)
        if (fr_alive[n][i])
          resolve_frame(n, i);
  endtask

  task automatic frame_beat(int n, bit [15:0] d, longint t);
    longint s;
    bit [7:0] lo, hi;
    int     beat;
    beat = fr_beat[n];
    for (int i = 0; i < fr_ncand[n]; i++) begin
      if (!fr_alive[n][i])
        continue;
      s = 512 * longint'(fr_cand[n][i].index) - longint'(fr_cand[n][i].delay) + 2 * longint'(beat);
      lo = (s >= 0) ? sample_value(n, s) : d[7:0];
      hi = (s + 1 >= 0) ? sample_value(n, s + 1) : d[15:8];
      if ($isunknown(d) || d !== {hi, lo}) begin
        fr_alive[n][i] = 1'b0;
        if (fr_why[n] == "" || i == 0)
          fr_why[n] = $sformatf("frame %0d at delay %0d%s beat %0d: samples %0d and %0d expected %02x %02x, seen %02x %02x",
                                fr_cand[n][i].index, fr_cand[n][i].delay, fr_cand[n][i].replay ? " (replay)" : "",
                                beat, s, s + 1, lo, hi, d[7:0], d[15:8]);
      end
    end
    if (fr_alive[n] == 0) begin
      fail($sformatf("lane %0d: frame started at cycle %0d: %s", n, fr_t0[n], fr_why[n]));
      lane_lost[n] = 1'b1;
      return;
    end
    if (!fr_resolved[n]) begin
      if ($countones(fr_alive[n]) == 1) begin
        for (int i = 0; i < fr_ncand[n]; i++)
          if (fr_alive[n][i])
            resolve_frame(n, i);
      end else if (beat >= 48) begin
        fail($sformatf("lane %0d: bench cannot tell the expected frames apart", n));
        for (int i = 0; i < fr_ncand[n]; i++)
          if (fr_alive[n][i] && !fr_resolved[n])
            resolve_frame(n, i);
      end
    end
  endtask

  // A slot in which the lane sends nothing
  task automatic idle_slot(int n, longint t);
    item_t  c [4];
    int     nc, keep;
    bit [3:0] alive;
    longint rt;
    string  why;
    nc = next_candidates(n, c);
    if (nc == 0)
      return;
    alive = '0;
    why = "";
    for (int i = 0; i < nc; i++) begin
      alive[i] = 1'b1;
      if (!c[i].normal) begin
        alive[i] = 1'b0;
        why = $sformatf("replay of frame %0d at delay %0d is waiting", c[i].index, c[i].delay);
      end else begin
        rt = ready_time(c[i]);
        if (rt != -1 && t - rt >= 40) begin
          alive[i] = 1'b0;
          why = $sformatf("frame %0d at delay %0d is overdue (last beat at cycle %0d)", c[i].index, c[i].delay, rt);
        end
      end
    end
    if (alive == 0) begin
      fail($sformatf("lane %0d: idle slot at cycle %0d: %s", n, t, why));
      lane_lost[n] = 1'b1;
      return;
    end
    if (plan_cnt[n] == 0 && nc > 1 && alive != {4{1'b1}} >> (4 - nc)) begin
      // drop alternatives that this idle slot rules out
      keep = 0;
      for (int i = 0; i < nc; i++)
        if (alive[i]) begin
          if (keep != i) begin
            for (int j = 0; j < 4; j++)
              alt_item[n][keep][j] = alt_item[n][i][j];
            alt_len[n][keep] = alt_len[n][i];
            alt_mdl[n][keep] = alt_mdl[n][i];
            alt_dused[n][keep] = alt_dused[n][i];
            alt_defer[n][keep] = alt_defer[n][i];
            alt_sat[n][keep] = alt_sat[n][i];
          end
          keep = keep + 1;
        end
      n_alt[n] = keep;
      if (keep == 1)
        apply_alt(n, 0, t);
    end
  endtask

  task automatic frame_end(int n, longint t);
    fr_active[n] = 1'b0;
    fb_push(n, t, fr_rep[n], fr_resolved[n] ? fr_item[n].index : -1);
    if (fr_resolved[n]) begin
      frames_checked = frames_checked + 1;
      if (fr_item[n].replay)
        replays_checked = replays_checked + 1;
    end
  endtask

  task automatic monitor_frames(longint t);
    bit fv, fs, fr;
    bit [15:0] d;
    for (int n = 0; n < lanes_n; n++) begin
      if (in_rst) begin
        if (frame_valid[n] !== 1'b0)
          fail($sformatf("lane %0d: frame_valid is %b during rst_n", n, frame_valid[n]));
        continue;
      end
      if ($isunknown(frame_valid[n])) begin
        fail($sformatf("lane %0d: frame_valid is unknown", n));
        continue;
      end
      if (frame_start[n] !== 1'b0 && frame_valid[n] !== 1'b1)
        fail($sformatf("lane %0d: frame_start %b without frame_valid", n, frame_start[n]));
      if (lane_lost[n])
        continue;
      fv = frame_valid[n];
      fs = frame_start[n];
      fr = frame_replay[n];
      d = frame_data[16*n +: 16];
      if (fr_active[n]) begin
        if (!fv) begin
          fail($sformatf("lane %0d: frame from cycle %0d ends after %0d beats", n, fr_t0[n], fr_beat[n]));
          fr_active[n] = 1'b0;
          lane_lost[n] = 1'b1;
          continue;
        end
        if (frame_start[n] !== 1'b0)
          fail($sformatf("lane %0d: frame_start on beat %0d of the frame from cycle %0d", n, fr_beat[n], fr_t0[n]));
        if (frame_replay[n] !== fr_rep[n])
          fail($sformatf("lane %0d: frame_replay changes within the frame from cycle %0d", n, fr_t0[n]));
        frame_beat(n, d, t);
        fr_beat[n] = fr_beat[n] + 1;
        if (fr_beat[n] == 256)
          frame_end(n, t);
      end else if (fv) begin
        if (frame_start[n] !== 1'b1) begin
          fail($sformatf("lane %0d: frame_valid without frame_start", n));
          lane_lost[n] = 1'b1;
          continue;
        end
        if ($isunknown(frame_replay[n]))
          fail($sformatf("lane %0d: frame_replay unknown", n));
        if ((t - slot_phase) % 256 != 0)
          fail($sformatf("lane %0d: frame_start at cycle %0d is %0d cycles off the slot boundary", n, t,
                         (t - slot_phase) % 256));
        frame_begin(n, t, fr);
        if (!lane_lost[n]) begin
          frame_beat(n, d, t);
          fr_beat[n] = 1;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Spectrum side

  function automatic int ctrl_state(int n, longint t);
    if (ap_open && ap_wr && ap_addr[15:12] == 4'(n + 1) && ap_addr[11:2] == 10'(O_CONTROL >> 2) &&
        ap_enable_bit != ctrl[n])
      return 2;
    if (t <= ctrl_te[n] + 2 && ctrl[n] != ctrl_prev[n])
      return 2;
    return int'(ctrl[n]);
  endfunction

  task automatic iv_begin(int n, longint t, bit sure);
    int w;
    w = iv_w[n];
    iv_s[n][w] = t;
    iv_open[n][w] = 1'b1;
    iv_sure[n][w] = sure;
    iv_w[n] = 1 - w;
  endtask

  task automatic iv_end(int n, longint t);
    for (int i = 0; i < 2; i++)
      if (iv_open[n][i]) begin
        iv_open[n][i] = 1'b0;
        iv_e[n][i] = t;
      end
  endtask

  task automatic spectrum_beat(int n, longint t, bit first, bit rep, bit [31:0] data);
    int e, en, c;
    bit [31:0] quadrant;
    if (first) begin
      if (sp_active[n])
        iv_end(n, t);
      sp_seen_first[n] = 1'b1;
      sp_active[n] = 1'b1;
      sp_ch[n] = 0;
      sp_rep[n] = rep;
      sp_index[n] = fb_index[n];
      if (sq_cnt[n] == 0) begin
        sp_drop[n] = 1'b1;
        drops_prev[n] = drops[n];
        drops_t[n] = t;
        if (drops[n] < 65535)
          drops[n] = drops[n] + 1;
        set_status(n, 3, t);
        note($sformatf("lane %0d: spectrum dropped, slope queue empty", n));
      end else begin
        sp_drop[n] = 1'b0;
        sp_slope[n] = sq_val[n][sq_head[n]];
        sq_head[n] = (sq_head[n] + 1) & 15;
        sq_cnt[n] = sq_cnt[n] - 1;
      end
      en = ctrl_state(n, t);
      sp_sid[n] = (sp_sid[n] + 1) & 3;
      sp_mask[n][sp_sid[n]] = (en == 2) ? 2'b11 : (en == 1 ? 2'b10 : 2'b01);
      if (en != 0)
        iv_begin(n, t, en == 1 && !rep && !sp_drop[n]);
      if (!sp_drop[n] && !rep && !rot_lost[n]) begin
        if (lat_cnt[n] < 16) begin
          lat_in[n][(lat_head[n] + lat_cnt[n]) & 15] = t;
          lat_cnt[n] = lat_cnt[n] + 1;
        end
      end
    end
    if (!sp_seen_first[n] || !sp_active[n])
      return;
    c = sp_ch[n];
    if (!sp_drop[n] && !sp_rep[n] && !rot_lost[n]) begin
      e = int'((t + ROT_LATENCY) & 15);
      ex_v[n][e] = 1'b1;
      ex_first[n][e] = (c == 0);
      ex_pass[n][e] = data;
      ex_sid[n][e] = sp_sid[n];
      ex_index[n][e] = sp_index[n];
      if (sp_mask[n][sp_sid[n]][1]) begin
        ex_rot[n][e] = rotate(n, data, sp_slope[n], c);
        quadrant = 32'(longint'(c) * longint'(sp_slope[n]));
        quad_count[n][quadrant[31:30]] = quad_count[n][quadrant[31:30]] + 1;
        if (data == 32'h8000_8000 && quadrant[31:22] == 10'd512 && tbl[n][0] == 32'hFE01_FE01)
          wrap_checked = wrap_checked + 1;
        if (!tbl_known[n][0])
          fail($sformatf("lane %0d: bench enabled rotation with an unknown table", n));
      end else begin
        ex_rot[n][e] = data;
      end
    end
    sp_ch[n] = c + 1;
    if (sp_ch[n] == 256) begin
      sp_active[n] = 1'b0;
      iv_end(n, t);
    end
  endtask

  // The m-th rotated spectrum since rst_n must come from frame m + 2, because frames 0 to 2 are replays
  task automatic check_order(int n, int index);
    order_checked = order_checked + 1;
    if (index != rot_count[n] + 2)
      fail($sformatf("lane %0d: rotated spectrum %0d belongs to frame %0d, expected frame %0d", n,
                     rot_count[n], index, rot_count[n] + 2));
  endtask

  task automatic check_skew();
    int lo, hi;
    lo = rot_count[0];
    hi = rot_count[0];
    for (int n = 1; n < lanes_n; n++) begin
      if (rot_count[n] < lo) lo = rot_count[n];
      if (rot_count[n] > hi) hi = rot_count[n];
    end
    if (hi - lo <= skew_max)
      return;
    skew_max = hi - lo;
    if (order_check && skew_check && skew_max > SKEW_LIMIT)
      fail($sformatf("lanes are %0d rotated spectra apart, more than %0d", skew_max, SKEW_LIMIT));
  endtask

  task automatic monitor_rotated(longint t);
    int e, sid;
    bit [1:0] m;
    bit [31:0] d;
    int lat;
    e = int'(t & 15);
    for (int n = 0; n < lanes_n; n++) begin
      if (in_rst) begin
        if (rotated_valid[n] !== 1'b0)
          fail($sformatf("lane %0d: rotated_valid is %b during rst_n", n, rotated_valid[n]));
        ex_v[n][e] = 1'b0;
        continue;
      end
      if ($isunknown(rotated_valid[n])) begin
        fail($sformatf("lane %0d: rotated_valid is unknown", n));
        ex_v[n][e] = 1'b0;
        continue;
      end
      if (rotated_first[n] !== 1'b0 && rotated_valid[n] !== 1'b1)
        fail($sformatf("lane %0d: rotated_first %b without rotated_valid", n, rotated_first[n]));
      if (rotated_valid[n] === 1'b1 && rotated_first[n] === 1'b1) begin
        rot_count[n] = rot_count[n] + 1;
        if (order_check && !rot_lost[n] && ex_v[n][e] && ex_first[n][e])
          check_order(n, ex_index[n][e]);
      end
      if (rot_lost[n]) begin
        ex_v[n][e] = 1'b0;
        continue;
      end
      if (rotated_valid[n] !== ex_v[n][e]) begin
        fail($sformatf("lane %0d: rotated_valid %b, expected %b (7 cycles after the channel)", n,
                       rotated_valid[n], ex_v[n][e]));
        rot_lost[n] = 1'b1;
      end else if (ex_v[n][e]) begin
        d = rotated_data[32*n +: 32];
        if (rotated_first[n] !== ex_first[n][e])
          fail($sformatf("lane %0d: rotated_first %b, expected %b", n, rotated_first[n], ex_first[n][e]));
        sid = ex_sid[n][e];
        m = sp_mask[n][sid];
        if ($isunknown(d) || d !== ex_rot[n][e])
          m[1] = 1'b0;
        if ($isunknown(d) || d !== ex_pass[n][e])
          m[0] = 1'b0;
        if (m == 2'b00) begin
          fail($sformatf("lane %0d: rotated_data %08x, expected %08x (%s, input %08x)", n, d,
                         sp_mask[n][sid][1] ? ex_rot[n][e] : ex_pass[n][e],
                         sp_mask[n][sid][1] ? "rotated" : "unchanged", ex_pass[n][e]));
          rot_lost[n] = 1'b1;
        end else begin
          sp_mask[n][sid] = m;
          rotated_checked = rotated_checked + 1;
        end
        if (rotated_first[n] === 1'b1 && lat_cnt[n] > 0) begin
          lat = int'(t - lat_in[n][lat_head[n]]);
          lat_head[n] = (lat_head[n] + 1) & 15;
          lat_cnt[n] = lat_cnt[n] - 1;
          if (lat > lat_max) lat_max = lat;
          if (lat < lane_lat_min[n]) lane_lat_min[n] = lat;
          if (lat > lane_lat_max[n]) lane_lat_max[n] = lat;
        end
      end
      ex_v[n][e] = 1'b0;
    end
    if (!in_rst)
      check_skew();
  endtask

  // ---------------------------------------------------------------
  // Drivers

  function automatic bit choose_valid(longint t);
    bit v;
    if (valid_mode == 0) begin
      v = 1'b0;
    end else if (!in_rst && t - rel_t < 2) begin
      v = 1'b1;
    end else if (!in_rst && t - rel_t < 8) begin
      v = 1'b0;
    end else begin
      v = (vphase != 7);
      if (valid_mode == 2 && (rnd_drive() % 12) == 0)
        v = 1'b0;
    end
    if (stop_after_beat >= 0 && nb_acc > stop_after_beat)
      v = 1'b0;
    if (vhist == 7'h7F)
      v = 1'b0;
    vhist = {vhist[5:0], v};
    vphase = (vphase + 1) & 7;
    return v;
  endfunction

  task automatic epoch_event(longint t);
    int j;
    j = (nb_acc >> 8) + 3;
    for (int n = 0; n < lanes_n; n++) begin
      mdl[n].pend = 1'b1;
      mdl[n].pend_j = j;
      mdl[n].pend_d = longint'(sh_delay[n]);
      mdl[n].pend_r = longint'($signed(sh_rate[n]));
      pend_alt[n] = 1'b0;
      if (unk_a.exists(((n + 1) << 12) + O_SHD) || unk_a.exists(((n + 1) << 12) + O_SHR))
        fail($sformatf("lane %0d: bench issued an epoch with an unknown shadow register", n));
    end
    sw_j_prev = sw_j;
    sw_seen_prev = sw_seen;
    sw_j = j;
    sw_seen = 1'b1;
    last_switch = j;
    last_epoch_t = t;
    note($sformatf("epoch: input frame %0d arriving, switch index %0d", nb_acc >> 8, j));
  endtask

  task automatic drive_epoch(longint t, bit v_now);
    bit go, e;
    e = 1'b0;
    if (ep_hold > 0) begin
      e = 1'b1;
      ep_hold = ep_hold - 1;
    end
    if (ep_req && !ep_prev && !in_rst && t - rel_t >= 8) begin
      case (ep_mode)
        0: go = 1'b1;
        1: go = phase_known && ((t - slot_phase) % 256 == ep_arg);
        2: go = v_now && longint'(nb_acc) == ep_arg;
        default: go = !v_now && longint'(nb_acc) == ep_arg;
      endcase
      if (go) begin
        e = 1'b1;
        ep_hold = 2;
        ep_req = 1'b0;
        epoch_event(t);
      end
    end
    ep_prev = e;
    epoch = e;
  endtask

  task automatic drive_samples(longint t, bit v_now);
    bit accept;
    bit [31:0] r;
    accept = v_now && !in_rst && t - rel_t >= 2;
    for (int n = 0; n < lanes_n; n++) begin
      sample_valid[n] = v_now;
      if (accept) begin
        sample_data[16*n +: 16] = {sample_value(n, 2 * longint'(nb_acc) + 1), sample_value(n, 2 * longint'(nb_acc))};
      end else begin
        r = rnd_drive();
        sample_data[16*n +: 16] = r[15:0];
      end
    end
    if (accept) begin
      beat_time.push_back(t);
      nb_acc = nb_acc + 1;
    end
  endtask

  function automatic bit [31:0] channel_value(int n);
    bit [31:0] r, x;
    r = rnd_fb(n);
    x = rnd_fb(n);
    case (r[3:0])
      4'd0: x[15:0] = 16'h8000;
      4'd1: x[15:0] = 16'h7FFF;
      4'd2: x[31:16] = 16'h8000;
      4'd3: x[31:16] = 16'h7FFF;
      4'd4: x = 32'h80008000;
      4'd5: x = 32'h7FFF7FFF;
      default: ;
    endcase
    return x;
  endfunction

  task automatic drive_spectrum(int n, longint t);
    bit v, f, rp, go;
    bit [31:0] d, r;
    longint slack;
    v = 1'b0;
    f = 1'b0;
    rp = 1'b0;
    r = rnd_fb(n);
    d = r;
    if (!in_rst && t - rel_t < 2 && inject_after_rst) begin
      // junk channel 0 in the first two cycles after rst_n, which the design must ignore
      spectrum_valid[n] = 1'b1;
      spectrum_first[n] = 1'b1;
      spectrum_replay[n] = 1'b0;
      spectrum_data[32*n +: 32] = d;
      return;
    end
    if (!fb_active[n] && !fb_hold[n]) begin
      if (fb_inject[n] > 0 && !in_rst && t - rel_t >= 8) begin
        fb_inject[n] = fb_inject[n] - 1;
        fb_active[n] = 1'b1;
        fb_ch[n] = 0;
        fb_rep[n] = 1'b0;
        fb_index[n] = -1;
        fb_deadline[n] = t + 600;
      end else if (fbq_cnt[n] > 0) begin
        if (!fb_start_set[n]) begin
          fb_start[n] = fbq_end[n][fbq_head[n]] + 1 + longint'(urange(rnd_fb(n), 0, fb_lat_max));
          fb_start_set[n] = 1'b1;
        end
        if (t >= fb_start[n]) begin
          fb_active[n] = 1'b1;
          fb_ch[n] = 0;
          fb_rep[n] = fbq_rep[n][fbq_head[n]];
          fb_index[n] = fbq_index[n][fbq_head[n]];
          // a frame cut short by rst_n ends less than a frame after the one before it
          fb_deadline[n] = fbq_end[n][fbq_head[n]] + SPECTRUM_WINDOW;
          if (fb_deadline[n] < fb_last_deadline[n] + 256)
            fb_deadline[n] = fb_last_deadline[n] + 256;
          fb_last_deadline[n] = fb_deadline[n];
          fbq_head[n] = (fbq_head[n] + 1) & 63;
          fbq_cnt[n] = fbq_cnt[n] - 1;
          fb_start_set[n] = 1'b0;
        end
      end
    end
    if (fb_active[n]) begin
      slack = fb_deadline[n] - (t + longint'(256 - fb_ch[n]) - 1);
      if (slack < 0)
        fail($sformatf("lane %0d: bench filterbank missed its window", n));
      go = (slack <= 0) || (urange(rnd_fb(n), 0, 99) < fb_pvalid);
      if (go) begin
        v = 1'b1;
        f = (fb_ch[n] == 0);
        rp = fb_rep[n];
        d = channel_value(n);
        if (n == wrap_lane && !f && sp_active[n] && !sp_drop[n] && !sp_rep[n] && table_index(n, sp_ch[n]) == 10'd512)
          d = 32'h8000_8000;
        fb_ch[n] = fb_ch[n] + 1;
        if (fb_ch[n] == 256)
          fb_active[n] = 1'b0;
      end
    end
    if (!v && fb_junk) begin
      f = r[20] & r[21] & r[22];
      rp = r[23];
    end
    spectrum_valid[n] = v;
    spectrum_first[n] = f;
    spectrum_replay[n] = rp;
    spectrum_data[32*n +: 32] = d;
    if (v && !in_rst && t - rel_t >= 2)
      spectrum_beat(n, t, f, rp, d);
  endtask

  // ---------------------------------------------------------------
  // Per-cycle work on the falling edge of clk: outputs seen here are those sampled at the next rising edge,
  // and inputs driven here are sampled at that edge.

  task automatic tick();
    longint t;
    bit v_now;
    t = cyc;
    if (rst_n !== 1'b1 && !in_rst)
      enter_reset(t);
    else if (rst_n === 1'b1 && in_rst)
      leave_reset(t);

    // outputs
    if (t >= check_from) begin
      if (!in_rst && !phase_known)
        for (int n = 0; n < lanes_n; n++)
          if (frame_valid[n] === 1'b1 && frame_start[n] === 1'b1 && !fr_active[n] && !phase_known) begin
            phase_known = 1'b1;
            slot_phase = t;
            note($sformatf("slot phase learned at cycle %0d", t));
          end
      monitor_frames(t);
      monitor_rotated(t);
      if (!in_rst && phase_known && (t - slot_phase) % 256 == 0)
        for (int n = 0; n < lanes_n; n++)
          if (!lane_lost[n] && !(fr_active[n] && fr_t0[n] == t))
            idle_slot(n, t);
    end

    // decisions
    for (int n = 0; n < lanes_n; n++)
      if (!in_rst && dec_due[n] && t >= dec_t[n]) begin
        dec_due[n] = 1'b0;
        decide(n, t);
      end

    // inputs
    v_now = choose_valid(t);
    drive_epoch(t, v_now);
    drive_samples(t, v_now);
    for (int n = 0; n < lanes_n; n++)
      drive_spectrum(n, t);
    scan_in = 16'(rnd_drive());
  endtask

  always @(posedge clk)
    cyc <= cyc + 1;

  always @(posedge pclk)
    pcyc <= pcyc + 1;

  always @(negedge clk)
    if (running && !finished)
      tick();

  // Setup phases seen at the ports right after an access phase that ended
  always @(posedge pclk) begin
    if (port_ended && apb_sel === 1'b1 && apb_enable === 1'b0)
      b2b_port = b2b_port + 1;
    port_ended = presetn === 1'b1 && apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1;
  end

  // APB outputs during presetn
  always @(negedge pclk)
    if (running && !finished && cyc >= check_from && presetn !== 1'b1)
      if (apb_ready !== 1'b0 || apb_slverr !== 1'b0)
        fail($sformatf("apb_ready %b and apb_slverr %b during presetn", apb_ready, apb_slverr));

  // ---------------------------------------------------------------
  // APB master

  // A chained transfer starts its setup phase in the cycle right after the previous access phase
  task automatic apb_xfer(input bit [15:0] addr, input bit wr, input bit [31:0] wdata, input bit chained,
                          output bit [31:0] rdata, output bit err, output bit done,
                          output longint ts, output longint te, output longint ps);
    int k;
    done = 1'b0;
    err = 1'b0;
    rdata = '0;
    if (!chained)
      @(negedge pclk);
    ts = cyc;
    ps = pcyc;
    te = cyc;
    if (presetn !== 1'b1)
      return;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = wr;
    apb_addr = addr;
    apb_wdata = wr ? wdata : rnd_apb();
    ap_open = 1'b1;
    ap_addr = addr;
    ap_wr = wr;
    ap_enable_bit = wdata[0];
    ap_started = ap_started + 1;
    nb_at_setup = nb_acc;
    @(negedge pclk);
    k = 1;
    apb_enable = 1'b1;
    forever begin
      if (presetn !== 1'b1)
        break;
      if (apb_ready === 1'b1) begin
        rdata = apb_rdata;
        err = apb_slverr;
        done = 1'b1;
        if ($isunknown(apb_slverr))
          fail($sformatf("apb_slverr unknown at the end of a transfer to %04x", addr));
        break;
      end
      if (apb_ready !== 1'b0)
        fail($sformatf("apb_ready is %b in an access phase", apb_ready));
      if (k >= APB_LIMIT) begin
        fail($sformatf("transfer to %04x did not end within %0d pclk cycles", addr, APB_LIMIT));
        break;
      end
      @(negedge pclk);
      k = k + 1;
    end
    te = cyc;
    ap_open = 1'b0;
    if (done) begin
      apb_count = apb_count + 1;
      if (k > ap_len_max) ap_len_max = k;
      if (int'(te - ts) > ap_len_clk_max) ap_len_clk_max = int'(te - ts);
    end
  endtask

  // Address decode
  function automatic int decode(bit [15:0] addr, output int n, output int w);
    bit [15:0] a;
    bit [11:0] o;
    a = addr & 16'hFFFC;
    n = 0;
    w = 0;
    if (a[15:12] == 0) begin
      case (a[11:0])
        12'h000: return K_ID;
        12'h004: return K_BSTATUS;
        12'h008: return K_INFRAME;
        12'h00C: return K_SWITCH;
        default: return K_INVALID;
      endcase
    end
    n = int'(a[15:12]) - 1;
    if (n >= LANES)
      return K_INVALID;
    o = a[11:0];
    if (o >= O_TABLE && o < 12'h800) begin
      w = int'((o - O_TABLE) >> 2);
      return K_TABLE;
    end
    case (o)
      O_CONTROL: return K_CONTROL;
      O_SHD: return K_SHD;
      O_SHR: return K_SHR;
      O_ACCEL: return K_ACCEL;
      O_PHASE: return K_PHASE;
      O_ACTIVE: return K_ACTIVE;
      O_STATUS: return K_STATUS;
      O_DEFER: return K_DEFER;
      O_DROP: return K_DROP;
      O_FINDEX: return K_FINDEX;
      O_UDELAY: return K_UDELAY;
      default: return K_INVALID;
    endcase
  endfunction

  // Whether the clk domain may answer a transfer: 0 surely out of reset, 1 surely in reset, 2 either
  function automatic int clk_class(longint ts, longint te, longint ps);
    if (!in_rst && rst_rise_t < ts - 16) begin
      if (ps - rst_rise_p > 8)
        return 0;
      return 2;
    end
    if (in_rst && rst_fall_t <= ts - 24)
      return 1;
    return 2;
  endfunction

  // Whether a table access must fail, must work, or may do either
  function automatic int table_class(int n, longint ts, longint te);
    bit any_overlap, sure_cover, c_sure0;
    if (ctrl[n] && ctrl_te[n] + 2 < ts)
      return R_ERR;
    c_sure0 = !ctrl[n] && ctrl_te[n] + 12 < ts;
    any_overlap = 1'b0;
    sure_cover = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (iv_open[n][i] || iv_e[n][i] != 0 || iv_s[n][i] != 0) begin
        if (iv_s[n][i] <= te + 10 && (iv_open[n][i] || iv_e[n][i] >= ts - 10))
          any_overlap = 1'b1;
        if (iv_sure[n][i] && iv_s[n][i] <= ts - 2 && (iv_open[n][i] || iv_e[n][i] >= te + 2))
          sure_cover = 1'b1;
      end
    end
    if (sure_cover)
      return R_ERR;
    if (c_sure0 && !any_overlap)
      return R_OK;
    return R_ANY;
  endfunction

  function automatic bit [31:0] model_value(int kind, int n, int w);
    case (kind)
      K_CONTROL: return {31'b0, ctrl[n]};
      K_SHD: return sh_delay[n];
      K_SHR: return sh_rate[n];
      K_TABLE: return tbl[n][w];
      default: return '0;
    endcase
  endfunction

  task automatic model_set(int kind, int n, int w, bit [31:0] v, longint ts, longint te);
    case (kind)
      K_CONTROL: begin
        // a write of the same enable changes nothing and opens no window
        if (v[0] != ctrl[n]) begin
          ctrl_prev[n] = ctrl[n];
          ctrl[n] = v[0];
          ctrl_ts[n] = ts;
          ctrl_te[n] = te;
        end
      end
      K_SHD: sh_delay[n] = v;
      K_SHR: sh_rate[n] = v;
      K_TABLE: begin
        tbl[n][w] = v;
        tbl_known[n][w] = 1'b1;
      end
      default: ;
    endcase
  endtask

  function automatic bit writable(int kind);
    return kind == K_CONTROL || kind == K_SHD || kind == K_SHR || kind == K_TABLE;
  endfunction

  // Whether a read value agrees with the model, allowing for what may change during the transfer
  function automatic bit read_ok(int kind, int n, int w, bit [31:0] d, longint ts, longint te, output string exp);
    bit [31:0] v;
    int lo, hi, idx;
    bit any;
    model_t ahead;
    bit [1:0] sat;
    exp = "";
    case (kind)
      K_ID: begin
        exp = $sformatf("%08x", ID_VALUE);
        return d == ID_VALUE;
      end
      K_BSTATUS: begin
        exp = "bit 0 set only out of reset";
        if (d[31:1] != 0)
          return 1'b0;
        if (!in_rst && rst_rise_t < ts - 40)
          return d[0] == 1'b1;
        if (in_rst && rst_fall_t < ts - 16)
          return d[0] == 1'b0;
        return 1'b1;
      end
      K_INFRAME: begin
        lo = (nb_at_setup - 8) >>> 8;
        if (lo < 0) lo = 0;
        hi = nb_acc >> 8;
        exp = $sformatf("%0d to %0d", lo, hi);
        if (rst_rise_t >= ts - 40)
          return d[31:16] == 0;
        return d[31:16] == 0 && int'(d[15:0]) >= lo && int'(d[15:0]) <= hi;
      end
      K_SWITCH: begin
        exp = $sformatf("seen %0b index %0d", sw_seen, sw_j);
        if (d[31:17] != 0)
          return 1'b0;
        if (rst_rise_t >= ts - 40)
          return 1'b1;
        if (d[16] == sw_seen && (!sw_seen || int'(d[15:0]) == (sw_j & 16'hFFFF)))
          return 1'b1;
        if (last_epoch_t >= ts - 8 && d[16] == sw_seen_prev && (!sw_seen_prev || int'(d[15:0]) == (sw_j_prev & 16'hFFFF)))
          return 1'b1;
        return 1'b0;
      end
      K_CONTROL, K_SHD, K_SHR, K_TABLE: begin
        v = model_value(kind, n, w);
        exp = $sformatf("%08x", v);
        if (kind == K_TABLE && !tbl_known[n][w])
          return 1'b1;
        return d == v;
      end
      K_ACCEL, K_PHASE: begin
        exp = "0";
        return d == 0;
      end
      K_ACTIVE: begin
        any = (n_alt[n] > 0 || pend_alt[n] || rst_rise_t >= ts - 300);
        exp = "M of a recent index";
        if (any)
          return 1'b1;
        for (int i = 0; i < 4 && i < m_hist_n[n]; i++)
          if (longint'(d) == m_hist[n][(m_hist_n[n] - 1 - i) & 3])
            return 1'b1;
        // The design may compute the next index as soon as it commits the frame before it, which can be
        // in the slot before the one whose cycle 64 the bench takes as the decision.
        ahead = advance(mdl[n], next_k[n], sat);
        if (longint'(d) == ahead.m && ready_time(mk_item(next_k[n] - 1, d_prev[n], 1'b0, 1'b1, 0)) != -1)
          return 1'b1;
        return 1'b0;
      end
      K_STATUS: begin
        exp = $sformatf("%02x", st_bits[n]);
        if (d[31:6] != 0)
          return 1'b0;
        for (int b = 0; b < 6; b++) begin
          if (st_bits[n][b] && st_set_t[n][b] < ts - 300 && !d[b])
            return 1'b0;
          if (!st_bits[n][b] && d[b] && !(b <= 2 && rst_rise_t < ts && quiet_pending(n)))
            return 1'b0;
        end
        return 1'b1;
      end
      K_DEFER: begin
        exp = $sformatf("%0d", defers[n]);
        if (d[31:16] != 0)
          return 1'b0;
        if (int'(d[15:0]) == defers[n])
          return 1'b1;
        if (defers_t[n] >= ts - 300 && int'(d[15:0]) == defers_prev[n])
          return 1'b1;
        return quiet_pending(n) && int'(d[15:0]) == defers[n] + 1;
      end
      K_DROP: begin
        exp = $sformatf("%0d", drops[n]);
        if (d[31:16] != 0)
          return 1'b0;
        if (int'(d[15:0]) == drops[n])
          return 1'b1;
        return drops_t[n] >= ts - 16 && int'(d[15:0]) == drops_prev[n];
      end
      K_FINDEX, K_UDELAY: begin
        exp = "";
        any = 1'b0;
        if (kind == K_FINDEX && d[31:16] != 0)
          return 1'b0;
        if (kind == K_UDELAY && d[31:10] != 0)
          return 1'b0;
        // the latest frame started before the transfer, and every one started during it
        for (int i = 0; i < 4 && i < fs_n[n]; i++) begin
          idx = (fs_n[n] - 1 - i) & 3;
          if (kind == K_FINDEX && !fs_norm[n][idx])
            continue;
          v = (kind == K_FINDEX) ? 32'(fs_k[n][idx]) & 32'hFFFF : 32'(fs_d[n][idx]);
          exp = {exp, $sformatf(" %0d", v)};
          if (d == v)
            return 1'b1;
          if (fs_t[n][idx] < ts - 300) begin
            any = 1'b1;
            break;
          end
        end
        if (!any && d == 0)
          return 1'b1;
        return 1'b0;
      end
      default: return 1'b1;
    endcase
  endfunction

  // A step decision or saturation that the design may already have taken ahead of the model
  function automatic bit quiet_pending(int n);
    model_t r;
    bit [1:0] sat;
    if (n_alt[n] > 1)
      return 1'b1;
    if (dec_due[n])
      return 1'b1;
    r = advance(mdl[n], next_k[n], sat);
    return sat != 0 || floor_delay(r.m) != d_prev[n];
  endfunction

  // One register access, checked against the model
  task automatic reg_access_do(input bit [15:0] addr, input bit wr, input bit [31:0] wdata, input bit chained,
                            output bit [31:0] rdata, output bit err, output bit done);
    longint ts, te, ps;
    int kind, n, w, want, cls, key;
    string exp;
    bit [31:0] cur;
    bit refused;
    kind = decode(addr, n, w);
    key = int'(addr & 16'hFFFC);
    // The lane refuses a table access while rotate_enable is set, and a reset can only refuse it too
    refused = kind == K_TABLE && ctrl[n] && ctrl_te[n] + 2 < cyc;
    apb_xfer(addr, wr, wdata, chained, rdata, err, done, ts, te, ps);
    if (done)
      count_chain(chained, kind, key, wr, err);
    if (!done) begin
      // abandoned by presetn: the crossing may still finish the write on the clk side
      if (wr && writable(kind))
        mark_unknown(key, kind, n, w, wdata);
      return;
    end
    cls = 0;
    if (kind == K_INVALID)
      want = R_ERR;
    else if (kind == K_ID || kind == K_BSTATUS)
      want = R_OK;
    else begin
      cls = clk_class(ts, te, ps);
      if (cls == 1 || refused)
        want = R_ERR;
      else if (cls == 2)
        want = R_ANY;
      else if (kind == K_TABLE)
        want = table_class(n, ts, te);
      else
        want = R_OK;
    end
    if (want == R_OK && err)
      fail($sformatf("%s %04x ended with apb_slverr, expected OKAY", wr ? "write to" : "read of", addr));
    if (want == R_ERR && !err)
      fail($sformatf("%s %04x ended OKAY, expected apb_slverr", wr ? "write to" : "read of", addr));
    if (wr) begin
      if (kind == K_STATUS || kind == K_DEFER || kind == K_DROP) begin
        if (!err)
          model_write(key, kind, n, w, wdata, ts, te);
        return;
      end
      if (!writable(kind) || refused)
        return;
      if (cls == 2) begin
        // near a reset edge: a failed write may still have landed, and a reset may clear one that worked,
        // except in a table, which keeps its contents through rst_n
        if (!err && kind == K_TABLE)
          model_write(key, kind, n, w, wdata, ts, te);
        else
          mark_unknown(key, kind, n, w, wdata);
        return;
      end
      if (!err)
        model_write(key, kind, n, w, wdata, ts, te);
      return;
    end
    if (err)
      return;
    if ($isunknown(rdata)) begin
      fail($sformatf("read of %04x returned unknown bits %08x", addr, rdata));
      return;
    end
    if (unk_a.exists(key)) begin
      if (rdata != unk_a[key] && rdata != unk_b[key])
        fail($sformatf("read of %04x returned %08x, expected %08x or %08x", addr, rdata, unk_a[key], unk_b[key]));
      else
        model_set(kind, n, w, rdata, ts, te);
      unk_a.delete(key);
      unk_b.delete(key);
      return;
    end
    if (!read_ok(kind, n, w, rdata, ts, te, exp))
      fail($sformatf("read of %04x returned %08x, expected %s", addr, rdata, exp));
  endtask

  task automatic count_chain(bit chained, int kind, int key, bit wr, bit err);
    if (chained) begin
      b2b_count = b2b_count + 1;
      if (prev_err)
        b2b_after_err = b2b_after_err + 1;
      if (kind == K_TABLE && prev_kind != K_TABLE && prev_kind != K_INVALID)
        b2b_table_after_reg = b2b_table_after_reg + 1;
      if (!wr && prev_wr && key == prev_key)
        b2b_read_after_write = b2b_read_after_write + 1;
    end
    prev_err = err;
    prev_wr = wr;
    prev_kind = kind;
    prev_key = key;
  endtask

  // Register accesses go through one server process, so the checking code exists once
  bit        req_valid = 1'b0;
  bit [15:0] req_addr;
  bit        req_wr;
  bit [31:0] req_wdata;
  bit [31:0] rsp_rdata;
  bit        rsp_err;
  bit        rsp_done;
  bit        rsp_chained;

  task automatic reg_access(input bit [15:0] addr, input bit wr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit err, output bit done);
    while (req_valid)
      @(posedge pclk);
    req_addr = addr;
    req_wr = wr;
    req_wdata = wdata;
    req_valid = 1'b1;
    wait (req_valid == 1'b0);
    rdata = rsp_rdata;
    err = rsp_err;
    done = rsp_done;
  endtask

  // The response goes back in the last cycle of the access phase, so that a caller's next request can
  // take the following cycle as its setup phase
  initial begin : register_server
    bit [31:0] r;
    bit e, d, chained;
    chained = 1'b0;
    forever begin
      wait (req_valid == 1'b1);
      reg_access_do(req_addr, req_wr, req_wdata, chained, r, e, d);
      rsp_rdata = r;
      rsp_err = e;
      rsp_done = d;
      rsp_chained = chained;
      req_valid = 1'b0;
      chained = 1'b0;
      if (presetn === 1'b1)
        @(negedge pclk);
      if (d && req_valid && presetn === 1'b1 && (b2b_force || urange(rnd_apb(), 0, 99) < b2b_percent)) begin
        chained = 1'b1;
      end else begin
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_addr = 16'(rnd_apb());
        apb_write = rnd_apb() & 1;
      end
    end
  end

  task automatic mark_unknown(int key, int kind, int n, int w, bit [31:0] v);
    bit [31:0] cur;
    if (unk_a.exists(key)) begin
      // a third candidate: keep the two the bench can still tell apart by a read
      unk_b[key] = v;
      return;
    end
    cur = model_value(kind, n, w);
    unk_a[key] = cur;
    unk_b[key] = v;
  endtask

  task automatic model_write(int key, int kind, int n, int w, bit [31:0] v, longint ts, longint te);
    if (unk_a.exists(key)) begin
      unk_a.delete(key);
      unk_b.delete(key);
    end
    case (kind)
      K_SHD, K_SHR: begin
        // a write that met an epoch may be copied before or after it
        if (mdl[n].pend && last_epoch_t >= ts - 4 && last_epoch_t <= te && last_switch == mdl[n].pend_j) begin
          if (pend_alt[n])
            fail($sformatf("lane %0d: bench allows one shadow write to meet an epoch", n));
          pend_alt[n] = 1'b1;
          pend_alt_d[n] = (kind == K_SHD) ? longint'(v) : mdl[n].pend_d;
          pend_alt_r[n] = (kind == K_SHR) ? longint'($signed(v)) : mdl[n].pend_r;
          races_seen = races_seen + 1;
          note($sformatf("lane %0d: shadow write met the epoch at cycle %0d", n, last_epoch_t));
        end
        model_set(kind, n, w, v, ts, te);
      end
      K_STATUS: begin
        for (int b = 0; b < 6; b++)
          if (v[b])
            st_bits[n][b] = 1'b0;
      end
      K_DEFER: begin
        defers[n] = 0;
        defers_prev[n] = 0;
      end
      K_DROP: begin
        drops[n] = 0;
        drops_prev[n] = 0;
      end
      default: model_set(kind, n, w, v, ts, te);
    endcase
  endtask

  task automatic wr32(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] r;
    bit e, d;
    reg_access(addr, 1'b1, data, r, e, d);
  endtask

  task automatic rd32(input bit [15:0] addr, output bit [31:0] data);
    bit e, d;
    reg_access(addr, 1'b0, 32'h0, data, e, d);
  endtask

  task automatic rd_check(input bit [15:0] addr);
    bit [31:0] r;
    rd32(addr, r);
  endtask

  task automatic wr_resp(input bit [15:0] addr, input bit [31:0] data, output bit err);
    bit [31:0] r;
    bit d;
    reg_access(addr, 1'b1, data, r, err, d);
  endtask

  task automatic rd_resp(input bit [15:0] addr, output bit [31:0] data, output bit err);
    bit d;
    reg_access(addr, 1'b0, 32'h0, data, err, d);
  endtask

  function automatic bit [15:0] lane_addr(int n, bit [11:0] off);
    return 16'((n + 1) << 12) | 16'(off);
  endfunction

  // Back-to-back transfers

  task automatic chain_add(bit [15:0] addr, bit wr, bit [31:0] data);
    xfer_t x;
    x.addr = addr;
    x.wr = wr;
    x.data = data;
    chain_q.push_back(x);
  endtask

  // Runs the queued transfers with no idle cycle between them, each checked like any other
  task automatic chain_run();
    bit [31:0] r;
    bit e, d, d_prev;
    b2b_force = 1'b1;
    d_prev = 1'b0;
    for (int i = 0; i < chain_q.size(); i++) begin
      reg_access(chain_q[i].addr, chain_q[i].wr, chain_q[i].data, r, e, d);
      if (i > 0 && d_prev && d && !rsp_chained)
        fail($sformatf("bench: transfer %0d of a chain, to %04x, did not follow at once", i, chain_q[i].addr));
      d_prev = d;
    end
    b2b_force = 1'b0;
    chain_q.delete();
  endtask

  // Every read-write word of lane n written and read back at once, then restored; table accesses
  // right behind register accesses; transfers right behind apb_slverr
  task automatic chain_lane(int n);
    bit [11:0] rw [4];
    bit [15:0] a, t;
    bit [31:0] old, x;
    int kind, nn, w;
    rw = '{O_SHD, O_SHR, O_ACCEL, O_PHASE};
    chain_add(16'h0000, 1'b0, 32'h0);
    foreach (rw[i]) begin
      a = lane_addr(n, rw[i]);
      kind = decode(a, nn, w);
      old = model_value(kind, n, 0);
      x = old ^ (rnd_test() | 32'h1);
      chain_add(a, 1'b1, x);
      chain_add(a, 1'b0, 32'h0);
      chain_add(a, 1'b1, old);
      chain_add(a, 1'b0, 32'h0);
    end

    // table behind register, both ways
    w = urange(rnd_test(), 0, 255);
    t = lane_addr(n, O_TABLE + 12'(4 * w));
    old = tbl[n][w];
    x = tbl_known[n][w] ? old ^ 32'h0001_0001 : rnd_test();
    chain_add(lane_addr(n, O_CONTROL), 1'b1, (rnd_test() & 32'hFFFF_FFFE) | 32'(ctrl[n]));
    chain_add(t, 1'b1, x);
    chain_add(t, 1'b0, 32'h0);
    chain_add(lane_addr(n, O_CONTROL), 1'b0, 32'h0);
    chain_add(t, 1'b0, 32'h0);
    chain_add(16'h0004, 1'b0, 32'h0);
    chain_add(t, 1'b1, tbl_known[n][w] ? old : x);
    chain_add(t, 1'b0, 32'h0);

    // behind apb_slverr
    chain_add(lane_addr(n, 12'h02C), 1'b0, 32'h0);
    chain_add(lane_addr(n, O_SHD), 1'b0, 32'h0);
    chain_add(lane_addr(n, 12'h3F0), 1'b1, rnd_test());
    chain_add(lane_addr(n, O_STATUS), 1'b1, 32'h0);
    chain_add(lane_addr(n, O_STATUS), 1'b0, 32'h0);
    chain_add(lane_addr(LANES, O_CONTROL), 1'b1, rnd_test());
    chain_add(lane_addr(n, O_ACTIVE), 1'b1, rnd_test());
    chain_add(lane_addr(n, O_ACTIVE), 1'b0, 32'h0);
    chain_add(16'h0010, 1'b0, 32'h0);
    chain_add(16'h0008, 1'b0, 32'h0);
    chain_add(lane_addr(n, O_UDELAY), 1'b0, 32'h0);
    chain_run();
  endtask

  // ---------------------------------------------------------------
  // Test helpers

  task automatic wait_clk(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_pclk(int n);
    repeat (n) @(posedge pclk);
  endtask

  task automatic wait_input_frame(int j);
    while ((nb_acc >> 8) < j)
      @(posedge clk);
  endtask

  task automatic wait_index(int n, int k);
    while (next_k[n] < k)
      @(posedge clk);
  endtask

  task automatic set_lane(int n, real delay, real rate);
    wr32(lane_addr(n, O_SHD), 32'(q22(delay)));
    wr32(lane_addr(n, O_SHR), 32'(q22(rate)));
  endtask

  task automatic epoch_request(int mode, longint arg);
    ep_mode = mode;
    ep_arg = arg;
    ep_req = 1'b1;
    while (ep_req)
      @(posedge clk);
    // keep later shadow writes clear of the copy
    wait_clk(24);
  endtask

  task automatic load_table(int n, bit perturb);
    for (int i = 0; i < 256; i++)
      wr32(lane_addr(n, O_TABLE + 12'(4 * i)), table_word(i, perturb));
  endtask

  task automatic set_rotation(int n, bit en);
    wr32(lane_addr(n, O_CONTROL), {31'b0, en});
  endtask

  // Both resets from the start, at their minimum lengths
  task automatic bring_up();
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    check_from = 8;
    running = 1'b1;
    fork
      begin
        repeat (PRST_CYCLES) @(posedge pclk);
        #(pclk_ns / 4.0);
        presetn = 1'b1;
      end
      begin
        @(posedge clk);
        #(period_ns / 4.0);
        repeat (RST_CYCLES) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
      end
    join
    // accesses within 8 pclk cycles of the release may still be refused
    wait_pclk(10);
  endtask

  // rst_n low for len clk periods, changing a quarter period after a rising edge
  task automatic pulse_rst(int len);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (len) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // rst_n falling 0.2 ns after a clk edge, as a reset from another clock can
  task automatic cut_rst(int len);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (len) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic pulse_prst(int len);
    @(posedge pclk);
    #(pclk_ns / 4.0);
    presetn = 1'b0;
    repeat (len) @(posedge pclk);
    #(pclk_ns / 4.0);
    presetn = 1'b1;
  endtask

  // Stops the samples and waits until frames and spectra have drained
  task automatic drain();
    bit busy;
    valid_mode = 0;
    wait_clk(600);
    for (int i = 0; i < 40; i++) begin
      busy = 1'b0;
      for (int n = 0; n < lanes_n; n++)
        if (fr_active[n] || fb_active[n] || fbq_cnt[n] != 0 || sp_active[n])
          busy = 1'b1;
      if (!busy)
        break;
      wait_clk(200);
    end
    wait_clk(40);
  endtask

  task automatic quiet_check();
    for (int n = 0; n < lanes_n; n++) begin
      rd_check(lane_addr(n, O_STATUS));
      rd_check(lane_addr(n, O_DEFER));
      rd_check(lane_addr(n, O_DROP));
      rd_check(lane_addr(n, O_FINDEX));
      rd_check(lane_addr(n, O_UDELAY));
      rd_check(lane_addr(n, O_ACTIVE));
    end
  endtask

  task automatic report_latency();
    int spread, lo, hi;
    lo = 1000000;
    hi = -1;
    for (int n = 0; n < lanes_n; n++)
      if (lane_lat_max[n] >= 0) begin
        if (lane_lat_min[n] < lo) lo = lane_lat_min[n];
        if (lane_lat_max[n] > hi) hi = lane_lat_max[n];
      end
    if (hi < 0)
      return;
    spread = hi - lo;
    $display("FIGURE spectrum_latency_cycles %0d", hi);
    $display("FIGURE lane_latency_spread_cycles %0d", spread);
  endtask

  task automatic finish_run();
    finished = 1'b1;
    $display("summary: %0d frames checked (%0d replays), %0d rotated channels, %0d steps taken, %0d deferred",
             frames_checked, replays_checked, rotated_checked, steps_taken, steps_deferred);
    $display("summary: history need up to %0d, %0d steps inside the tolerance band, %0d APB transfers (longest %0d pclk)",
             need_max, band_cases, apb_count, ap_len_max);
    for (int n = 0; n < lanes_n; n++)
      if (quad_count[n][0] + quad_count[n][1] + quad_count[n][2] + quad_count[n][3] > 0)
        $display("summary: lane %0d rotated channels by quadrant %0d %0d %0d %0d", n,
                 quad_count[n][0], quad_count[n][1], quad_count[n][2], quad_count[n][3]);
    if (order_check)
      $display("summary: %0d rotated spectra in frame order, lanes up to %0d spectra apart", order_checked, skew_max);
    $display("summary: %0d back-to-back transfers (%0d setup phases at the ports), %0d behind apb_slverr, %0d table accesses behind a register, %0d reads right after a write to the same word",
             b2b_count, b2b_port, b2b_after_err, b2b_table_after_reg, b2b_read_after_write);
    if (defers_forced > 0 || steps_forced > 0)
      $display("summary: nearest history need taken below the band %0d, deferred above it %0d", need_below, need_above);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL: %0d errors", errors);
    $fatal(1, "BENCH FAIL");
  endtask

  // Fails if a test did not reach the case it exists for
  task automatic require(bit cond, input string what);
    if (!cond)
      fail($sformatf("test did not reach its case: %s", what));
  endtask

  // ---------------------------------------------------------------
  // Tests

  localparam longint RATE_24 = 64'sd174762;

  task automatic wr_rate(int n, longint raw);
    wr32(lane_addr(n, O_SHR), 32'(raw));
  endtask

  task automatic wait_all_past(int k);
    for (int n = 0; n < lanes_n; n++)
      wait_index(n, k);
  endtask

  task automatic wait_frames_started();
    while (!phase_known)
      @(posedge clk);
  endtask

  // Sustained workload: 7 beats in 8, a step every 24 frames on every lane, rotation on
  task automatic test_workload();
    real    d0 [LANES];
    int     k_end;
    real    mean;
    d0 = '{37.31, 101.72, 205.25, 250.94, 333.13, 411.66, 77.52, 459.21};
    bring_up();
    valid_mode = 1;
    wait_clk(100);
    for (int n = 0; n < lanes_n; n++) begin
      wr32(lane_addr(n, O_SHD), 32'(q22(d0[n] + 0.125 * n)));
      wr_rate(n, (n % 2 == 0) ? RATE_24 : -RATE_24);
    end
    epoch_request(0, 0);
    for (int n = 0; n < lanes_n; n++) begin
      load_table(n, 1'b0);
      set_rotation(n, 1'b1);
    end
    chain_lane(0);
    chain_lane(5);
    k_end = next_k[0] + 50;
    wait_index(0, k_end);
    drain();
    quiet_check();
    require(steps_taken >= 2 * LANES, "steps on every lane");
    mean = b2b_cnt > 0 ? real'(b2b_sum) / real'(b2b_cnt) : 0.0;
    if (b2b_cnt > 0 && b2b_sum == 256 * longint'(b2b_cnt))
      $display("FIGURE frame_cycles 256");
    else
      $display("FIGURE frame_cycles %0.3f", mean);
    require(b2b_cnt > 100, "frames back to back on lane 0");
    report_latency();
    require(lat_max >= 0, "rotated spectra on every lane");
  endtask

  // Steps to delays that are not multiples of 8, every 24 frames
  task automatic test_unaligned_step();
    int j, d, dl [LANES];
    bring_up();
    valid_mode = 1;
    for (int n = 0; n < lanes_n; n++)
      dl[n] = 0;
    wait_clk(300);
    j = (nb_acc >> 8) + 1;
    for (int e = 0; e < 4; e++) begin
      for (int n = 0; n < lanes_n; n++) begin
        do
          d = urange(rnd_test(), 1, 511);
        while (d % 8 == 0 || (d - dl[n]) % 8 == 0);
        dl[n] = d;
        wr32(lane_addr(n, O_SHD), 32'(longint'(d) << 22) | (rnd_test() & 32'h003F_FFFF));
        wr32(lane_addr(n, O_SHR), e == 3 ? 32'(q22(n % 2 ? 0.01 : -0.01)) : 32'h0);
      end
      wait_input_frame(j + 24 * e);
      epoch_request(0, 0);
      rd_check(16'h000C);
      chain_lane(2 * e + 1);
    end
    wait_all_past(last_switch + 20);

    // an input pause empties a slot just before the frame that takes an unaligned step
    j = (nb_acc >> 8) + 1;
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 13.6 + 0.01 * n, 0.0);
    wait_input_frame(j);
    epoch_request(0, 0);
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 45.3 + 2.0 * n, 0.0);
    wait_input_frame(j + 24);
    epoch_request(0, 0);
    while (nb_acc < 256 * (last_switch - 1) + 128)
      @(posedge clk);
    valid_mode = 0;
    wait_clk(420);
    valid_mode = 1;
    wait_all_past(last_switch + 4);

    // input stops right after the last sample of a frame at delay 13
    j = (nb_acc >> 8) + 1;
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 13.0, 0.0);
    wait_input_frame(j + 24);
    epoch_request(0, 0);
    stop_after_beat = 256 * (last_switch + 6) + 249;
    wait_clk(6000);
    for (int n = 0; n < lanes_n; n++)
      require(fs_n[n] > 0 && fs_k[n][(fs_n[n] - 1) & 3] == last_switch + 6,
              $sformatf("lane %0d sends the frame that ends at the last beat", n));
    drain();
    stop_after_beat = -1;
    quiet_check();
    require(steps_taken >= 4 * LANES, "a step per epoch on every lane");
  endtask

  // Epoch strobe at slot cycle c
  task automatic epoch_at_slot(int c);
    epoch_request(1, c);
    rd_check(16'h000C);
  endtask

  task automatic epoch_meeting_write(int c, bit [15:0] addr, bit [31:0] v, int lead);
    longint te, half;
    int races_before;
    races_before = races_seen;
    half = lead;
    wait_frames_started();
    // first slot cycle c at least 200 cycles ahead
    te = slot_phase + ((cyc - slot_phase + 200) / 256 + 1) * 256 + c;
    fork
      begin
        while (cyc < te - 8)
          @(posedge clk);
        epoch_request(1, c);
      end
      begin
        while (cyc < te - half)
          @(posedge clk);
        wr32(addr, v);
      end
    join
    require(races_seen > races_before, "shadow write meeting the epoch");
  endtask

  // A step on one lane only, then epochs that every lane must switch at the same index
  task automatic test_one_lane_step();
    int j;
    bring_up();
    valid_mode = 1;
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 150.5, 0.0);
    wait_frames_started();
    epoch_at_slot(252);
    j = last_switch - 3;
    load_table(0, 1'b0);
    load_table(3, 1'b0);
    set_rotation(0, 1'b1);
    set_rotation(3, 1'b1);
    chain_lane(0);
    chain_lane(4);

    // lane 0 alone
    wr32(lane_addr(0, O_SHD), 32'(q22(173.25)));
    wait_input_frame(j + 16);
    epoch_at_slot(253);
    j = last_switch - 3;

    // every lane, while lane 0 still lags
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, n == 0 ? 173.98 : 150.98, 0.04);
    wait_input_frame(j + 16);
    epoch_at_slot(254);
    j = last_switch - 3;

    // every lane, and a shadow write on lane 3 that meets the strobe
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, n == 0 ? 140.75 : 120.75, 0.0);
    wait_input_frame(j + 16);
    epoch_meeting_write(255, lane_addr(3, O_SHD), 32'(q22(131.5)), 6);
    rd_check(16'h000C);
    j = last_switch - 3;

    // the last slot cycle once more, the write further ahead of the strobe
    wait_input_frame(j + 16);
    epoch_meeting_write(252, lane_addr(5, O_SHD), 32'(q22(127.5)), 12);
    wait_all_past(last_switch + 6);
    drain();
    quiet_check();
    for (int n = 0; n < lanes_n; n++) begin
      rd_check(lane_addr(n, O_SHD));
      rd_check(lane_addr(n, O_SHR));
    end
    $display("FIGURE lane_spectrum_skew %0d", skew_max);
  endtask

  // Sine table access with rotation enabled and disabled, during traffic
  task automatic test_table_access();
    bit err;
    bit [31:0] r;
    int w, ok;
    bring_up();
    valid_mode = 2;
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 60.3 + 7.7 * n, (n % 2) ? 0.013 : -0.011);
    epoch_request(0, 0);
    load_table(0, 1'b0);
    load_table(1, 1'b1);
    set_rotation(0, 1'b1);
    set_rotation(1, 1'b1);
    wait_clk(2500);

    // enabled: every table access fails and changes nothing, other registers answer
    for (int i = 0; i < 6; i++) begin
      w = urange(rnd_test(), 0, 255);
      wr_resp(lane_addr(0, O_TABLE + 12'(4 * w)), rnd_test(), err);
      require(err, "table write refused while rotating");
      rd_resp(lane_addr(1, O_TABLE + 12'(4 * w)), r, err);
      require(err, "table read refused while rotating");
      rd_check(lane_addr(0, O_SHD));
      rd_check(lane_addr(1, O_CONTROL));
      rd_check(16'h0000);
      rd_check(lane_addr(0, O_SHR));
    end
    chain_lane(0);
    chain_lane(1);

    // disabled: refused until the last rotated spectrum has passed, then it works
    set_rotation(0, 1'b0);
    ok = 0;
    for (int i = 0; i < 60 && !ok; i++) begin
      rd_resp(lane_addr(0, O_TABLE + 12'(4 * i)), r, err);
      if (!err)
        ok = 1;
    end
    require(ok, "table readable once rotation is idle");
    chain_lane(0);
    chain_lane(2);
    for (int i = 0; i < 24; i++) begin
      w = urange(rnd_test(), 0, 255);
      wr32(lane_addr(0, O_TABLE + 12'(4 * w)), table_word(w, 1'b1));
      rd_check(lane_addr(0, O_TABLE + 12'(4 * w)));
    end
    for (int i = 0; i < 8; i++) begin
      w = urange(rnd_test(), 0, 255);
      wr32(lane_addr(2, O_TABLE + 12'(4 * w)), rnd_test());
      rd_check(lane_addr(2, O_TABLE + 12'(4 * w)));
    end

    // enabled again, with the new words
    set_rotation(0, 1'b1);
    wait_clk(2500);
    rd_resp(lane_addr(0, O_TABLE), r, err);
    require(err, "table read refused after rotation is enabled again");
    for (int i = 0; i < 256; i += 37)
      if (i != 0) begin
        rd_resp(lane_addr(2, O_TABLE + 12'(4 * i)), r, err);
        if (!err && tbl_known[2][i] && r != tbl[2][i])
          fail($sformatf("lane 2 table word %0d reads %08x, expected %08x", i, r, tbl[2][i]));
      end
    drain();
    quiet_check();
    set_rotation(1, 1'b0);
    wait_clk(40);
    for (int i = 0; i < 256; i += 5)
      rd_check(lane_addr(1, O_TABLE + 12'(4 * i)));
  endtask

  // presetn in each pclk cycle of a transfer, then an access in the first cycle after it
  task automatic test_presetn_transfer();
    int len, interrupted;
    bit [15:0] a, b;
    bit [31:0] r;
    bring_up();
    valid_mode = 1;
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 20.5 + 3.0 * n, 0.0);
    epoch_request(0, 0);
    for (int i = 0; i < 4; i++) begin
      wr32(lane_addr(i, O_SHR), rnd_test());
      rd_check(lane_addr(i, O_SHR));
    end
    len = ap_len_max;
    interrupted = 0;
    for (int off = 0; off <= len + 1; off++)
      for (int kind = 0; kind < 2; kind++) begin
        a = lane_addr(off % LANES, O_SHR);
        b = lane_addr((off + 3) % LANES, kind ? O_SHR : O_SHD);
        if (kind)
          a = lane_addr(off % LANES, O_SHD);
        fork
          begin
            if (kind == 0)
              wr32(a, rnd_test());
            else
              rd_check(a);
          end
          begin
            while (!ap_open)
              @(posedge pclk);
            repeat (off) @(posedge pclk);
            if (ap_open)
              interrupted = interrupted + 1;
            pulse_prst(PRST_CYCLES);
          end
        join
        // first cycle after the release
        if (off % 2)
          wr32(b, rnd_test());
        else
          rd_check(b);
        rd_check(a);
        rd_check(b);
      end
    require(interrupted >= len, "presetn inside transfers");

    // presetn in each cycle of the second of two back-to-back transfers
    interrupted = 0;
    for (int off = 0; off <= len + 1; off++) begin
      int first;
      a = lane_addr(off % LANES, O_SHR);
      first = ap_started;
      fork
        begin
          chain_add(lane_addr((off + 1) % LANES, O_SHD), 1'b0, 32'h0);
          chain_add(a, 1'b1, rnd_test());
          chain_add(a, 1'b0, 32'h0);
          chain_run();
        end
        begin
          while (ap_started < first + 2)
            @(posedge pclk);
          repeat (off) @(posedge pclk);
          if (ap_open)
            interrupted = interrupted + 1;
          pulse_prst(PRST_CYCLES);
        end
      join
      rd_check(a);
    end
    require(interrupted >= len, "presetn inside back-to-back transfers");
    chain_lane(2);
    for (int n = 0; n < lanes_n; n++) begin
      rd_check(lane_addr(n, O_SHD));
      rd_check(lane_addr(n, O_SHR));
      rd_check(lane_addr(n, O_CONTROL));
    end
    rd_check(16'h0000);
    drain();
    quiet_check();
  endtask

  // Steps shortly after other steps, the second one large; deferred frames keep their whole residual
  task automatic test_deferral();
    int  j0, span;
    real m0;
    int  gap [LANES];
    real x [LANES];
    real r [LANES];
    real load [LANES];
    bring_up();
    valid_mode = 1;
    for (int n = 0; n < lanes_n; n++) begin
      load_table(n, 1'b0);
      if (n == 0)
        wr32(lane_addr(0, O_TABLE), 32'hFE01_FE01);
      set_rotation(n, 1'b1);
    end

    // Lane 0's word 0 holds 65,025 in both halves. Its frames deferred from delay 2 to 512 have the
    // slope 0xFF00_0000, so channel 128 lands on table index 512, where c = s = -65,025. The bench
    // drives that channel with -32768 - j32768, whose real part must saturate to 0x7FFF.
    wrap_lane = 0;

    // a small step 1, 2, 3, 8 or 13 frames before a large one: up to 512 on lanes 0 to 3, the
    // 99.995 case on lanes 4 and 5, up on lane 6 and down on lane 7
    gap = '{1, 3, 8, 13, 1, 3, 1, 2};
    x = '{2.0, 2.0, 2.0, 2.0, 100.0, 100.0, 2.0, 480.0};
    r = '{0.01, 0.01, 0.01, 0.01, 0.01, 0.01, 0.01, -0.01};
    load = '{512.0, 512.0, 512.0, 512.0, 99.995, 99.995, 400.3, 3.25};
    span = 20;
    for (int n = 0; n < lanes_n; n++) begin
      m0 = x[n] - r[n] * real'(span - gap[n]) + r[n] / 2.0;
      set_lane(n, m0, r[n]);
    end
    j0 = (nb_acc >> 8) + 1;
    wait_input_frame(j0);
    epoch_request(0, 0);
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, load[n], (n == 4 || n == 5) ? r[n] : 0.0);
    wait_input_frame(j0 + span);
    epoch_request(0, 0);
    wait_all_past(last_switch + 14);

    // a step at every index, up and then down, so residuals of many samples of either sign come through
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 200.5 + 10.0 * n, 1.01);
    wait_input_frame(last_switch - 3 + 16);
    epoch_request(0, 0);
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 260.5 + 10.0 * n, -1.01);
    wait_input_frame(last_switch - 3 + 16);
    epoch_request(0, 0);
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 150.5 + 5.0 * n, 0.0);
    wait_input_frame(last_switch - 3 + 16);
    epoch_request(0, 0);
    wait_all_past(last_switch + 6);
    drain();
    quiet_check();
    require(defers_forced > 0, "a step deferred outside the tolerance band");
    require(wrap_checked > 0, "a full-scale channel at table index 512 with word 0 above 1.0");
    for (int n = 0; n < lanes_n; n++)
      require(defers[n] > 0, $sformatf("a deferred step on lane %0d", n));

    chain_lane(4);
    chain_lane(7);

    // counters clear on a write, status on a write of ones
    for (int n = 0; n < lanes_n; n++) begin
      wr32(lane_addr(n, O_DEFER), 32'h0);
      rd_check(lane_addr(n, O_DEFER));
      wr32(lane_addr(n, O_STATUS), 32'h0000_0004);
      rd_check(lane_addr(n, O_STATUS));
    end
  endtask

  // rst_n alone in mid-traffic, with spectra still returning; accesses during it and in its first cycle
  task automatic test_rst_mid_traffic();
    bit err;
    bring_up();
    valid_mode = 2;
    load_table(0, 1'b0);
    load_table(1, 1'b0);
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 30.3 + 11.1 * n, (n % 2) ? 0.045 : -0.045);
    epoch_request(0, 0);
    set_rotation(0, 1'b1);
    set_rotation(1, 1'b1);
    wait_clk(5000);
    while (!(fr_active[0] && fr_beat[0] == 100))
      @(posedge clk);
    inject_after_rst = 1'b1;
    fork
      pulse_rst(RST_CYCLES);
      begin
        wait_clk(60);
        wr_resp(lane_addr(0, O_TABLE + 12'h014), 32'hDEAD_BEEF, err);
        require(err, "table write refused during rst_n");
        rd_check(lane_addr(0, O_SHD));
        rd_check(16'h0000);
        rd_check(16'h0004);
        rd_check(16'h0008);
        rd_check(lane_addr(1, O_CONTROL));
        chain_lane(1);
      end
    join

    // first cycle after rst_n
    wr32(lane_addr(2, O_SHD), 32'h0123_4567);
    wait_pclk(12);
    rd_check(lane_addr(2, O_SHD));
    rd_check(lane_addr(0, O_TABLE + 12'h014));
    rd_check(16'h0004);
    wait_clk(1200);
    chain_lane(3);
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 41.7 + 9.3 * n, (n % 2) ? -0.045 : 0.045);
    epoch_request(0, 0);
    set_rotation(0, 1'b1);
    set_rotation(1, 1'b1);
    wait_all_past(last_switch + 14);

    // rst_n once more, between the edge that commits lane 0's next normal frame and the edge after it
    rst_after_commit(0);
    wait_all_past(6);
    drain();
    quiet_check();
    require(rotated_checked > 0, "rotated spectra after rst_n");
  endtask

  // A lane commits the frame of the next slot at the edge that ends cycle 224 of the current slot, 31
  // edges before the edge that launches its frame_start. The reset falls only where the model is sure
  // that a normal frame follows the one being sent.
  task automatic rst_after_commit(int n);
    item_t  c [4];
    longint start, rt;
    bit     sure;
    sure = 1'b0;
    for (int tries = 0; tries < 16 && !sure; tries++) begin
      wait_frames_started();
      start = slot_phase + ((cyc + COMMIT_LEAD + 8 - slot_phase) / 256 + 1) * 256;
      while (cyc < start - COMMIT_LEAD - 2)
        @(posedge clk);
      #(period_ns * 0.75);
      if (next_candidates(n, c) == 1 && c[0].normal && !c[0].replay && fr_active[n] && fr_t0[n] == start - 256) begin
        rt = ready_time(c[0]);
        sure = rt != -1 && start - rt >= 40;
      end
      if (!sure)
        wait_clk(200);
    end
    require(sure, $sformatf("a normal frame on lane %0d committed in back-to-back slots", n));
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // Both resets together, then each reset in each cycle of a transfer between the clocks
  task automatic test_resets_together();
    int len, lenc, w;
    bit [15:0] a;
    bit [31:0] r;
    bit err;
    bring_up();
    valid_mode = 1;
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 12.6 + 5.0 * n, 0.02);
    epoch_request(0, 0);
    wait_clk(2500);

    // both at their minimum lengths in mid-traffic
    fork
      pulse_rst(RST_CYCLES);
      pulse_prst(PRST_CYCLES);
    join
    wait_pclk(12);
    rd_check(16'h0004);
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 22.6 + 3.0 * n, -0.02);
    epoch_request(0, 0);
    wait_clk(2500);
    len = ap_len_max;
    lenc = ap_len_clk_max;
    for (int i = 0; i < 8; i++)
      wr32(lane_addr(0, O_TABLE + 12'(4 * i)), rnd_test());
    for (int i = 16; i <= 16 + len + 1; i++)
      wr32(lane_addr(0, O_TABLE + 12'(4 * i)), rnd_test());
    for (int i = 64; i <= 64 + lenc + 1; i++)
      wr32(lane_addr(0, O_TABLE + 12'(4 * i)), rnd_test());

    // presetn in each pclk cycle of a table write
    for (int off = 0; off <= len + 1; off++) begin
      w = 16 + off;
      fork
        wr32(lane_addr(0, O_TABLE + 12'(4 * w)), rnd_test());
        begin
          while (!ap_open)
            @(posedge pclk);
          repeat (off) @(posedge pclk);
          pulse_prst(PRST_CYCLES);
        end
      join
      rd_check(lane_addr(0, O_TABLE + 12'(4 * w)));
      rd_check(lane_addr(0, O_TABLE + 12'(4 * w)));
    end

    // rst_n in each clk cycle of a transfer, counted from its setup phase: a read of a table word,
    // a table write that the lane refuses while rotating, a read of an unlisted lane offset, and a
    // table write that the lane takes. The write is cut from before its setup phase to after its end.
    // To save run time the other three start at cycle 6, a few cycles before the acknowledge rises.
    valid_mode = 0;
    wr32(16'h2740, 32'h1234_090A);
    for (int access = 0; access < 4; access++)
      for (int off = (access == 3) ? 0 : 6; off <= lenc + ((access == 3) ? 1 : 0); off++) begin
        w = 64 + off;
        a = (access == 3) ? lane_addr(0, O_TABLE + 12'(4 * w)) : (access == 2 ? 16'h6100 : 16'h2740);
        if (access == 1) begin
          set_rotation(1, 1'b1);
          wait_clk(4);
        end
        fork
          if (access == 0 || access == 2)
            rd_resp(a, r, err);
          else
            wr_resp(a, access == 1 ? 32'hA5A5_5A5A : rnd_test(), err);
          begin
            wait (ap_open);
            @(posedge pclk);
            repeat (off) @(posedge clk);
            cut_rst(RST_CYCLES);
          end
        join
        rd_resp(a, r, err);
        wait_pclk(10);
        rd_check(a);
        rd_check(lane_addr(0, O_SHD));
      end
    for (int i = 0; i < 8; i++)
      rd_check(lane_addr(0, O_TABLE + 12'(4 * i)));

    // traffic again after the last one
    valid_mode = 1;
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 7.3 + 2.0 * n, 0.0);
    epoch_request(0, 0);
    chain_lane(0);
    chain_lane(6);
    wait_all_past(last_switch + 4);
    drain();
    quiet_check();
  endtask

  // The delay driven past 0 and 512 by the rate
  task automatic test_saturation();
    real d0 [LANES];
    real r0 [LANES];
    // Lanes step every 10 frames here and lane 3 at consecutive indices, far more often than once in
    // 24 frames, so the bound on the skew between lanes does not apply and only the frame order is checked.
    skew_check = 1'b0;
    bring_up();
    valid_mode = 2;
    load_table(1, 1'b0);
    load_table(5, 1'b0);
    set_rotation(1, 1'b1);
    set_rotation(5, 1'b1);
    d0 = '{3.7, 2.2, 0.6, 5.9, 508.3, 510.9, 511.6, 700.0};
    r0 = '{-0.1, -0.09, -0.5, -2.0, 0.1, 0.09, 1.5, 0.0};
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, d0[n], r0[n]);
    epoch_request(0, 0);
    wait_all_past(last_switch + 44);
    drain();
    quiet_check();
    for (int n = 0; n < 4; n++)
      require(st_bits[n][0], $sformatf("lane %0d saturated at 0", n));
    for (int n = 4; n < 7; n++)
      require(st_bits[n][1], $sformatf("lane %0d saturated at 512", n));
    chain_lane(1);
    chain_lane(3);

    // held at the ends with rate 0, then the flags clear
    valid_mode = 1;
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, n < 4 ? 0.0 : 512.0, 0.0);
    epoch_request(0, 0);
    wait_all_past(last_switch + 3);
    drain();
    for (int n = 0; n < lanes_n; n++) begin
      wr32(lane_addr(n, O_STATUS), 32'h0000_0003);
      rd_check(lane_addr(n, O_STATUS));
      rd_check(lane_addr(n, O_ACTIVE));
    end
    quiet_check();
  endtask

  // Epochs in the last cycles of an input frame at integer delay 512
  task automatic test_late_epoch();
    int j;
    longint target;
    bring_up();
    valid_mode = 2;
    for (int n = 0; n < lanes_n; n++)
      wr32(lane_addr(n, O_SHD), 32'h8000_0000);
    epoch_request(0, 0);
    for (int i = 0; i < 4; i++) begin
      j = last_switch - 3 + 16;
      for (int n = 0; n < lanes_n; n++)
        wr32(lane_addr(n, O_SHD), (i % 2 == 0) ? 32'(q22(505.5 - 0.25 * n)) : 32'h8000_0000);
      wait_input_frame(j);
      target = 256 * longint'(j) + 253 + i;
      epoch_request(2, target);
      require(last_switch == j + 3 + (i == 3 ? 1 : 0), "switch index from the beat's frame");
      rd_check(16'h000C);
    end
    chain_lane(5);
    wait_all_past(last_switch + 4);
    drain();
    quiet_check();
  endtask

  // Register map, reserved words, errors, clearing, ID
  task automatic test_registers();
    bit [31:0] r;
    bit err;
    bit [15:0] bad [$];
    // injected spectra are dropped and lane 7's filterbank stops, so frame order and skew do not hold here
    order_check = 1'b0;
    fork
      bring_up();
      begin
        // the clk domain is still in reset here
        wait (presetn === 1'b1);
        wait_pclk(20);
        rd_check(16'h0000);
        rd_check(16'h0004);
        rd_check(16'h0008);
        rd_check(lane_addr(0, O_CONTROL));
        wr32(lane_addr(1, O_SHD), 32'h1234_5678);
        wr32(lane_addr(1, O_TABLE + 12'h020), 32'h1234_5678);
      end
    join
    wait_pclk(12);

    // ID and the ignored address bits
    for (int i = 0; i < 4; i++)
      rd_check(16'(i));
    rd_check(16'h0004);
    rd_check(16'h000C);
    rd_check(lane_addr(1, O_SHD));

    // spectra with an empty slope queue are dropped and counted
    fb_inject[5] = 2;
    wait_clk(1400);
    rd_check(lane_addr(5, O_DROP));
    rd_check(lane_addr(5, O_STATUS));
    require(drops[5] == 2, "two dropped spectra");
    wr32(lane_addr(5, O_DROP), 32'hFFFF_FFFF);
    rd_check(lane_addr(5, O_DROP));
    wr32(lane_addr(5, O_STATUS), 32'h0000_0037);
    rd_check(lane_addr(5, O_STATUS));
    wr32(lane_addr(5, O_STATUS), 32'h0000_0008);
    rd_check(lane_addr(5, O_STATUS));

    // read-write registers and reserved words
    for (int n = 0; n < lanes_n; n++) begin
      wr32(lane_addr(n, O_CONTROL), 32'hFFFF_FFFE);
      rd_check(lane_addr(n, O_CONTROL));
      wr32(lane_addr(n, O_CONTROL) | 16'h0003, 32'hFFFF_FFFF);
      rd_check(lane_addr(n, O_CONTROL));
      wr32(lane_addr(n, O_CONTROL), 32'h0);
      rd_check(lane_addr(n, O_CONTROL) | 16'h0002);
      for (int i = 0; i < 2; i++) begin
        wr32(lane_addr(n, O_SHD), rnd_test());
        wr32(lane_addr(n, O_SHR), rnd_test());
        rd_check(lane_addr(n, O_SHD));
        rd_check(lane_addr(n, O_SHR) | 16'h0001);
      end
      wr32(lane_addr(n, O_ACCEL), rnd_test());
      wr32(lane_addr(n, O_PHASE), rnd_test());
      rd_check(lane_addr(n, O_ACCEL));
      rd_check(lane_addr(n, O_PHASE));
      wr32(lane_addr(n, O_TABLE + 12'h3FC), rnd_test());
      rd_check(lane_addr(n, O_TABLE + 12'h3FC));
      chain_lane(n);
    end

    // read-only registers ignore writes
    wr32(16'h0000, 32'h0);
    wr32(16'h0004, 32'h0);
    wr32(16'h0008, 32'hFFFF);
    wr32(16'h000C, 32'hFFFF);
    rd_check(16'h0000);
    rd_check(16'h0004);
    rd_check(16'h0008);
    rd_check(16'h000C);
    for (int n = 0; n < lanes_n; n += 3) begin
      wr32(lane_addr(n, O_ACTIVE), 32'h1234_5678);
      wr32(lane_addr(n, O_FINDEX), 32'h1234);
      wr32(lane_addr(n, O_UDELAY), 32'h123);
      rd_check(lane_addr(n, O_ACTIVE));
      rd_check(lane_addr(n, O_FINDEX));
      rd_check(lane_addr(n, O_UDELAY));
    end

    // unlisted addresses and lanes at or above LANES
    bad = '{16'h0010, 16'h0014, 16'h0400, 16'h0800, 16'h0FFC,
            lane_addr(0, 12'h02C), lane_addr(3, 12'h030), lane_addr(5, 12'h3FC),
            lane_addr(6, 12'h800), lane_addr(7, 12'hFFC), lane_addr(2, 12'h100)};
    for (int n = LANES; n < 15; n++) begin
      bad.push_back(lane_addr(n, O_CONTROL));
      bad.push_back(lane_addr(n, O_TABLE));
    end
    foreach (bad[i]) begin
      rd_resp(bad[i], r, err);
      wr_resp(bad[i], rnd_test(), err);
    end

    // live registers during traffic
    valid_mode = 1;
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 70.1 + 13.0 * n, n == 6 ? -40.0 : 0.0);
    wr32(lane_addr(6, O_SHD), 32'(q22(0.5)));
    epoch_request(0, 0);
    rd_check(16'h000C);
    wait_all_past(last_switch + 4);
    chain_lane(6);
    for (int n = 0; n < lanes_n; n++) begin
      rd_check(16'h0008);
      rd_check(lane_addr(n, O_FINDEX));
      rd_check(lane_addr(n, O_UDELAY));
      rd_check(lane_addr(n, O_ACTIVE));
      rd_check(lane_addr(n, O_STATUS));
    end
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 70.1 + 13.0 * n, 0.0);
    wait_input_frame(last_switch - 3 + 16);
    epoch_request(0, 0);
    wait_all_past(last_switch + 2);
    drain();
    quiet_check();
    require(st_bits[6][0], "lane 6 saturated at 0");
    wr32(lane_addr(6, O_STATUS), 32'h0000_0001);
    rd_check(lane_addr(6, O_STATUS));

    // slope queue overflow when spectra stop coming back
    valid_mode = 1;
    fb_hold[7] = 1'b1;
    wait_index(7, next_k[7] + 11);
    wait_clk(400);
    require(st_bits[7][4], "slope queue overflow");
    rd_check(lane_addr(7, O_STATUS));
  endtask

  // An epoch after 4,094 input frames, so the switch index and the frame indices need bit 12
  task automatic test_long_count();
    bring_up();
    valid_mode = 1;
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 33.5 + 17.0 * n, 0.0);
    epoch_request(0, 0);
    chain_lane(6);
    wait_input_frame(4090);
    for (int n = 0; n < lanes_n; n++)
      set_lane(n, 58.25 + 17.0 * n, 0.0);
    wait_input_frame(4094);
    epoch_request(0, 0);
    require(last_switch >= 4096, "switch index above 4,095");
    rd_check(16'h000C);
    rd_check(16'h0008);
    wait_all_past(last_switch + 4);
    rd_check(16'h000C);
    drain();
    quiet_check();
    require(steps_taken >= LANES, "a step on every lane at the late switch index");
  endtask


  // ---------------------------------------------------------------
  // Start

  initial begin : clock_core
    realtime next;
    wait (period_ns > 0.0);
    next = 0.0;
    forever begin
      next = next + period_ns / 2.0;
      #(next - $realtime);
      clk = ~clk;
    end
  end

  initial begin : clock_apb
    realtime next;
    wait (pclk_ns > 0.0);
    next = real'(seed % 17) * 0.7;
    forever begin
      next = next + pclk_ns / 2.0;
      #(next - $realtime);
      pclk = ~pclk;
    end
  end

  initial begin : main
    // a run-time bound keeps the simulator from unrolling the per-lane loops
    lanes_n = LANES;
    period_ns = 0.0;
    pclk_ns = 0.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 10;
    verbose = $test$plusargs("verbose");
    begin
      real p;
      if (!$value$plusargs("period_ns=%f", p))
        p = 7.8125;
      if (!$value$plusargs("pclk_ns=%f", pclk_ns))
        pclk_ns = 20.0;
      period_ns = p;
    end
    seed_base = smix(64'(seed) * 64'h2545F4914F6CDD1D + 64'h1234567);
    rs_drive = seed_base ^ 64'h1111;
    rs_test = seed_base ^ 64'h2222;
    rs_apb = seed_base ^ 64'h3333;
    for (int n = 0; n < lanes_n; n++) begin
      rs_fb[n] = seed_base ^ (64'h4444 + 64'(n) * 64'h10001);
      lane_lat_min[n] = 1000000;
      lane_lat_max[n] = -1;
      for (int q = 0; q < 4; q++)
        quad_count[n][q] = 0;
      fbq_head[n] = 0;
      fbq_cnt[n] = 0;
      fb_active[n] = 1'b0;
      fb_start_set[n] = 1'b0;
      fb_last_deadline[n] = 0;
      fb_inject[n] = 0;
      fb_hold[n] = 1'b0;
      sp_sid[n] = 0;
      iv_w[n] = 0;
      for (int i = 0; i < 2; i++) begin
        iv_s[n][i] = 0;
        iv_e[n][i] = 0;
        iv_open[n][i] = 1'b0;
        iv_sure[n][i] = 1'b0;
      end
      for (int i = 0; i < 256; i++) begin
        tbl[n][i] = '0;
        tbl_known[n][i] = 1'b0;
      end
      ctrl_ts[n] = 0;
      ctrl_te[n] = 0;
      model_clear(n);
    end
    vphase = int'(seed_base[2:0]);
    $display("penola_dsc_tb: test %s, seed %0d, clk %0.4f ns, pclk %0.3f ns", test_name, seed, period_ns, pclk_ns);
    case (test_name)
      "workload": test_workload();
      "unaligned_step": test_unaligned_step();
      "one_lane_step": test_one_lane_step();
      "table_access": test_table_access();
      "presetn_transfer": test_presetn_transfer();
      "deferral": test_deferral();
      "rst_mid_traffic": test_rst_mid_traffic();
      "resets_together": test_resets_together();
      "saturation": test_saturation();
      "late_epoch": test_late_epoch();
      "registers": test_registers();
      "long_count": test_long_count();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (order_check)
      require(order_checked > 0, "rotated spectra checked for frame order");
    require(b2b_after_err > 0 && b2b_table_after_reg > 0 && b2b_read_after_write > 0,
            "back-to-back transfers of each kind");
    require(b2b_port >= b2b_count, "back-to-back setup phases at the ports");
    finish_run();
  end

  // Watchdog
  initial begin : watchdog
    longint limit_ns;
    if (!$value$plusargs("limit_us=%d", limit_ns))
      limit_ns = $test$plusargs("test=long_count") ? 11000 : 2500;
    limit_ns = limit_ns * 1000;
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: test still running after %0d ns", limit_ns));
    finish_run();
  end

endmodule

