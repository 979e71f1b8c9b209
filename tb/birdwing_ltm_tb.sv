// Self-checking top-level testbench of birdwing_ltm, one run per +test=NAME
`timescale 1ns/1ps

module birdwing_ltm_tb;

  // register map
  localparam logic [9:0] A_ID       = 10'h000;
  localparam logic [9:0] A_CONTROL  = 10'h004;
  localparam logic [9:0] A_STATUS   = 10'h008;
  localparam logic [9:0] A_GEOMETRY = 10'h00C;
  localparam logic [9:0] A_EPSILON  = 10'h010;
  localparam logic [9:0] A_GAIN     = 10'h014;
  localparam logic [9:0] A_CURVE    = 10'h100;

  // responses, LOST marks a transfer that a reset swallowed
  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] LOST   = 2'd3;

  localparam int LINE_ERROR  = 1;
  localparam int BLANK_ERROR = 2;
  localparam int FRAME_ERROR = 4;

  // images and parameter sets of tests/cases
  localparam int N_IMG = 10;
  localparam int I_SCENE = 0, I_TEX = 1, I_RAMP = 2, I_EDGE = 3, I_FLAT = 4, I_FULL = 5, I_ZERO = 6;
  localparam int I_WIDE = 7, I_TALL = 8, I_LOGEDGE = 9;
  localparam int N_CFG = 5;
  localparam int C_DEFAULT = 0, C_STRONG = 1, C_MAXEPS = 2, C_DARK = 3, C_SCENE = 4;

  localparam int IN_POOL    = 290000;
  localparam int EXP_POOL   = 290000;
  localparam int FILE_WORDS = 262145;
  localparam logic [23:0] NO_WORD = 24'hFFFFFF;
  localparam int FR = 16;
  localparam int MAX_LINES = 520;
  localparam int SLOTS = 64;

  // ports
  logic        clk;
  logic        cfg_clk;
  logic        rst_n;
  logic        cfg_rst_n;
  logic [19:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  wire  [11:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tuser;
  wire         m_axis_tlast;
  logic [9:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready;
  logic [9:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  birdwing_ltm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // bench state

  string  test_name;
  real    period_ns;
  real    half_ns;
  real    quarter_ns;
  longint cyc;
  longint watchdog_at;
  int     errors;
  int     max_errors;
  string  first_error;
  bit     idle_noise;
  bit     lag_random;
  bit     judge_px;
  bit     judge_axi;
  bit     axi_prev_ok;

  // vectors
  logic [19:0] in_pool   [0:IN_POOL-1];
  logic [11:0] exp_pool  [0:EXP_POOL-1];
  logic [23:0] file_buf  [0:FILE_WORDS-1];
  int          in_base   [0:N_IMG-1];
  int          exp_base  [0:N_IMG-1][0:N_CFG-1];
  int          in_used;
  int          exp_used;
  int          cfg_eps   [0:N_CFG-1];
  int          cfg_gain  [0:N_CFG-1];
  int          cfg_knot  [0:N_CFG-1][0:64];
  int          cfg_nknot [0:N_CFG-1];
  bit          cfg_ok    [0:N_CFG-1];

  // register model
  int     seg;
  int     stg_w, stg_h, stg_eps, stg_gain;
  int     stg_knot [0:64];
  int     act_w, act_h, act_eps, act_gain;
  int     act_knot [0:64];
  bit     commit;
  bit     commit_unknown;
  longint commit_copy_at;
  longint commit_clear_at;
  bit     commit_written;
  logic [2:0] flags;
  logic [7:0] fcount;
  longint st_hist_edge [$];
  logic [31:0] st_hist_old [$];

  // transfers posted to the model, one slot per cfg_clk edge
  bit          pw_valid [0:SLOTS-1];
  longint      pw_edge  [0:SLOTS-1];
  logic [9:0]  pw_addr  [0:SLOTS-1];
  logic [31:0] pw_data  [0:SLOTS-1];
  logic [3:0]  pw_strb  [0:SLOTS-1];
  bit          pw_done  [0:SLOTS-1];
  bit          pw_fuzzy [0:SLOTS-1];
  logic [1:0]  pw_exp   [0:SLOTS-1];
  bit          pr_valid [0:SLOTS-1];
  longint      pr_edge  [0:SLOTS-1];
  logic [9:0]  pr_addr  [0:SLOTS-1];
  bit          pr_done  [0:SLOTS-1];
  bit          pr_resolve [0:SLOTS-1];
  logic [1:0]  pr_exp   [0:SLOTS-1];
  logic [31:0] pr_ok    [0:SLOTS-1][0:7];
  int          pr_nok   [0:SLOTS-1];
  bit          aw_busy, b_busy, ar_busy, r_busy;
  longint      last_w_edge, last_r_edge;

  // previous AXI outputs for the protocol monitor
  bit          p_awready, p_bvalid, p_arready, p_rvalid;
  logic [1:0]  p_bresp, p_rresp;
  logic [31:0] p_rdata;

  // slot generator model
  bit     g_have, g_busy, g_flushline;
  int     g_w, g_h, g_lines, g_flush, g_slot, g_period, g_frame;
  longint g_last_start, g_next_flush;

  // frames and scheduled output lines
  int     fr_img   [0:FR-1];
  bit     fr_rot   [0:FR-1];
  bit     fr_must  [0:FR-1];
  int     fr_exp   [0:FR-1];
  int     fr_cfg   [0:FR-1];
  int     fr_w     [0:FR-1];
  int     fr_h     [0:FR-1];
  bit     fr_taint [0:FR-1];
  longint fr_ls    [0:FR-1][0:MAX_LINES-1];

  typedef struct packed {
    longint load0;
    longint ls_row;
    int     frame;
    int     row;
    int     width;
    int     stop;
  } oline_t;
  oline_t oq [$];

  // output statistics
  longint px_checked;
  longint px_unchecked;
  longint lat_min, lat_max, lat_first;
  bit     ppc_open;
  longint ppc_first, ppc_count;
  real    ppc_min;
  longint ppc_lines;

  // pixel driver queue
  typedef struct packed {
    longint     at;
    logic [19:0] data;
    logic       user;
    logic       last;
    int         tag;
  } beat_t;
  beat_t  bq [$];
  longint bq_last;
  int     drv_tag;
  int     seq_fault;

  // whole frames are expanded by the driver
  typedef struct packed {
    longint start;
    longint cut;
    int     img;
    int     rot;
    int     period;
    int     last_gap;
    int     must;
    int     lines;
  } job_t;
  job_t   jobs [$];
  job_t   jb;
  bit     jb_on;
  int     jb_y;
  longint jb_t;

  // frame scheduling
  longint nxt_sof, last_sof, last_drain;

  // tex16 size held in variables, so that Verilator keeps loops over it rolled
  int     tex_w, tex_h;

  // ------------------------------------------------------------------
  // tables

  function automatic string img_name(int i);
    case (i)
      I_SCENE: return "scene512";
      I_TEX:   return "tex16";
      I_RAMP:  return "ramp32x20";
      I_EDGE:  return "edge24x16";
      I_FLAT:  return "flat16";
      I_FULL:  return "full16";
      I_ZERO:  return "zero16";
      I_WIDE:  return "tex512x16";
      I_LOGEDGE: return "logedge";
      default: return "tex16x512";
    endcase
  endfunction

  function automatic int img_width(int i);
    case (i)
      I_SCENE, I_WIDE: return 512;
      I_RAMP:          return 32;
      I_EDGE:          return 24;
      default:         return 16;
    endcase
  endfunction

  function automatic int img_height(int i);
    case (i)
      I_SCENE, I_TALL: return 512;
      I_RAMP:          return 20;
      default:         return 16;
    endcase
  endfunction

  function automatic string cfg_name(int c);
    case (c)
      C_DEFAULT: return "default";
      C_STRONG:  return "strong";
      C_MAXEPS:  return "maxeps";
      C_DARK:    return "dark";
      default:   return "scene";
    endcase
  endfunction

  function automatic bit exp_listed(int i, int c);
    case (i)
      I_SCENE: return c == C_DEFAULT;
      I_TEX:   return c != C_SCENE;
      I_RAMP:  return c == C_DEFAULT || c == C_STRONG;
      I_EDGE:  return c == C_DEFAULT || c == C_DARK;
      I_FLAT:  return c == C_DEFAULT || c == C_MAXEPS;
      I_FULL:  return c == C_DEFAULT || c == C_STRONG;
      I_ZERO:  return c == C_DEFAULT || c == C_MAXEPS;
      I_WIDE:  return c == C_STRONG;
      I_LOGEDGE: return c == C_DEFAULT;
      default: return c == C_DEFAULT || c == C_SCENE;
    endcase
  endfunction

  // flat images give a = 0 for every eps, so their output does not depend on EPSILON
  function automatic bit img_flat(int i);
    return i == I_FLAT || i == I_FULL || i == I_ZERO;
  endfunction

  // ------------------------------------------------------------------
  // reporting

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "bench stopped");
  endfunction

  function automatic void err(string msg);
    errors++;
    if (errors == 1) first_error = msg;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cyc, msg);
  endfunction

  // stops the run at the next clock
  function automatic void die(string reason);
    if (errors >= 30) $display("ERROR cycle %0d: %s", cyc, reason);
    err(reason);
    if (errors < max_errors) errors = max_errors;
  endfunction

  function automatic void note(string msg);
    $display("[%0d] %s", cyc, msg);
  endfunction

  // ------------------------------------------------------------------
  // vector files

  function automatic int read_words(string path);
    int n;
    for (int i = 0; i < FILE_WORDS; i++) file_buf[i] = NO_WORD;
    $readmemh(path, file_buf);
    n = 0;
    while (n < FILE_WORDS && file_buf[n] != NO_WORD) n++;
    for (int i = n; i < FILE_WORDS; i++)
      if (file_buf[i] != NO_WORD) die($sformatf("%s has a gap at line %0d", path, n + 1));
    return n;
  endfunction

  function automatic void load_image(int i);
    int n;
    string path;
    if (in_base[i] >= 0) return;
    path = {"tests/cases/", img_name(i), ".in.hex"};
    n = read_words(path);
    if (n != img_width(i) * img_height(i))
      die($sformatf("%s holds %0d pixels, not %0d", path, n, img_width(i) * img_height(i)));
    if (in_used + n > IN_POOL) die("input pool too small");
    for (int k = 0; k < n; k++) begin
      if (file_buf[k] > 24'hFFFFF) die($sformatf("%s line %0d out of range", path, k + 1));
      in_pool[in_used + k] = file_buf[k][19:0];
    end
    in_base[i] = in_used;
    in_used += n;
  endfunction

  function automatic void load_expect(int i, int c);
    int n;
    string path;
    if (exp_base[i][c] >= 0 || !exp_listed(i, c)) return;
    path = {"tests/cases/", img_name(i), "__", cfg_name(c), ".exp.hex"};
    n = read_words(path);
    if (n != img_width(i) * img_height(i))
      die($sformatf("%s holds %0d pixels, not %0d", path, n, img_width(i) * img_height(i)));
    if (exp_used + n > EXP_POOL) die("expected pool too small");
    for (int k = 0; k < n; k++) begin
      if (file_buf[k] > 24'hFFF) die($sformatf("%s line %0d out of range", path, k + 1));
      exp_pool[exp_used + k] = file_buf[k][11:0];
    end
    exp_base[i][c] = exp_used;
    exp_used += n;
  endfunction

  function automatic void load_config(int c);
    int n;
    string path;
    path = {"tests/cases/", cfg_name(c), ".cfg.hex"};
    n = read_words(path);
    if (n < 19 || n > 67) die($sformatf("%s holds %0d words", path, n));
    cfg_eps[c] = int'(file_buf[0]);
    cfg_gain[c] = int'(file_buf[1]);
    cfg_nknot[c] = n - 2;
    for (int k = 0; k <= 64; k++) cfg_knot[c][k] = (k < n - 2) ? int'(file_buf[k + 2]) : 0;
    if (cfg_eps[c] > 20'hFFFFF || cfg_gain[c] > 255) die($sformatf("%s out of range", path));
    for (int k = 0; k < n - 2; k++)
      if (cfg_knot[c][k] > 4095) die($sformatf("%s knot %0d out of range", path, k));
    cfg_ok[c] = 1;
  endfunction

  // images of a run, with every expectation listed for them
  function automatic void load_sets(int mask);
    for (int i = 0; i < N_IMG; i++)
      if (mask[i]) begin
        load_image(i);
        for (int c = 0; c < N_CFG; c++) load_expect(i, c);
      end
  endfunction

  function automatic int run_images(string name);
    case (name)
      "workload":  return 1 << I_SCENE;
      "small":     return (1 << I_TEX) | (1 << I_FLAT) | (1 << I_FULL) | (1 << I_ZERO) | (1 << I_LOGEDGE);
      "shapes":    return (1 << I_RAMP) | (1 << I_EDGE) | (1 << I_WIDE) | (1 << I_TALL);
      "gating":    return (1 << I_EDGE) | (1 << I_TEX) | (1 << I_FLAT);
      "reset_min": return (1 << I_TEX) | (1 << I_SCENE);
      default:     return (1 << I_TEX) | (1 << I_FULL);
    endcase
  endfunction

  // ------------------------------------------------------------------
  // register model

  function automatic int reset_knot(int k);
    int v;
    v = (k * 4096) / seg;
    return (v > 4095) ? 4095 : v;
  endfunction

  function automatic void staging_reset();
    stg_w = 512;
    stg_h = 512;
    stg_eps = 2560;
    stg_gain = 16;
    for (int k = 0; k <= 64; k++) stg_knot[k] = (k <= seg) ? reset_knot(k) : 0;
  endfunction

  function automatic void active_reset();
    act_w = 512;
    act_h = 512;
    act_eps = 2560;
    act_gain = 16;
    for (int k = 0; k <= 64; k++) act_knot[k] = (k <= seg) ? reset_knot(k) : 0;
  endfunction

  function automatic bit staging_is_active();
    if (stg_w != act_w || stg_h != act_h || stg_eps != act_eps || stg_gain != act_gain) return 0;
    for (int k = 0; k <= seg; k++) if (stg_knot[k] != act_knot[k]) return 0;
    return 1;
  endfunction

  function automatic void copy_staging();
    act_w = stg_w;
    act_h = stg_h;
    act_eps = stg_eps;
    act_gain = stg_gain;
    for (int k = 0; k <= 64; k++) act_knot[k] = stg_knot[k];
  endfunction

  function automatic bit active_is(int c, bit any_eps);
    if (!cfg_ok[c]) return 0;
    if (!any_eps && act_eps != cfg_eps[c]) return 0;
    if (act_gain != cfg_gain[c]) return 0;
    for (int k = 0; k <= seg; k++) if (act_knot[k] != cfg_knot[c][k]) return 0;
    return 1;
  endfunction

  function automatic logic [31:0] status_val();
    return {16'h0, fcount, 5'h0, flags};
  endfunction

  function automatic void status_touch(longint n);
    st_hist_edge.push_back(n);
    st_hist_old.push_back(status_val());
    while (st_hist_edge.size() > 24) begin
      void'(st_hist_edge.pop_front());
      void'(st_hist_old.pop_front());
    end
  endfunction

  function automatic bit curve_addr(logic [9:0] a);
    return a >= A_CURVE && a[1:0] == 2'b00 && int'((a - A_CURVE) >> 2) <= seg;
  endfunction

  // staging value of a register, 0 when unmapped
  function automatic bit reg_value(logic [9:0] a, output logic [31:0] v);
    v = 32'h0;
    if (a[1:0] != 2'b00) return 0;
    case (a)
      A_ID:       v = {16'h4C54, 8'h01, 8'(seg)};
      A_CONTROL:  v = {31'h0, commit};
      A_STATUS:   v = status_val();
      A_GEOMETRY: v = {6'h0, 10'(stg_h), 6'h0, 10'(stg_w)};
      A_EPSILON:  v = 32'(stg_eps);
      A_GAIN:     v = 32'(stg_gain);
      default: begin
        if (!curve_addr(a)) return 0;
        v = 32'(stg_knot[int'((a - A_CURVE) >> 2)]);
      end
    endcase
    return 1;
  endfunction

  function automatic bit staging_addr(logic [9:0] a);
    return a == A_GEOMETRY || a == A_EPSILON || a == A_GAIN || curve_addr(a);
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] d, logic [3:0] strb);
    for (int b = 0; b < 4; b++) if (strb[b]) old[8*b +: 8] = d[8*b +: 8];
    return old;
  endfunction

  // returns 0 for a refused GEOMETRY value
  function automatic bit staging_write(logic [9:0] a, logic [31:0] d, logic [3:0] strb, bit apply);
    logic [31:0] cur, nv;
    int w, h;
    void'(reg_value(a, cur));
    nv = merge(cur, d, strb);
    if (a == A_GEOMETRY) begin
      w = int'(nv[9:0]);
      h = int'(nv[25:16]);
      if (w < 16 || w > 512 || h < 16 || h > 512) return 0;
      if (apply) begin
        stg_w = w;
        stg_h = h;
      end
    end else if (apply) begin
      if (a == A_EPSILON) stg_eps = int'(nv[19:0]);
      else if (a == A_GAIN) stg_gain = int'(nv[7:0]);
      else stg_knot[int'((a - A_CURVE) >> 2)] = int'(nv[11:0]);
    end
    return 1;
  endfunction

  function automatic bit commit_window(longint e, int span);
    return commit_copy_at >= 0 && e >= commit_copy_at && e <= commit_copy_at + span;
  endfunction

  // a read accepted on edge e returns the value from before e
  function automatic void model_read(longint e);
    int s;
    logic [31:0] v;
    s = int'((e >> 1) % SLOTS);
    if (!pr_valid[s] || pr_edge[s] != e) return;
    pr_valid[s] = 0;
    pr_done[s] = 1;
    pr_nok[s] = 1;
    pr_resolve[s] = 0;
    if (!reg_value(pr_addr[s], v)) begin
      pr_exp[s] = SLVERR;
      pr_ok[s][0] = 32'h0;
      return;
    end
    pr_exp[s] = OKAY;
    pr_ok[s][0] = v;
    if (pr_addr[s] == A_CONTROL && (commit_unknown || commit_window(e, 8))) begin
      pr_ok[s][1] = {31'h0, ~commit};
      pr_nok[s] = 2;
      pr_resolve[s] = commit_unknown;
    end
    // STATUS crosses from clk, so a change in the last few clocks may or may not show
    if (pr_addr[s] == A_STATUS)
      for (int i = 0; i < st_hist_edge.size(); i++)
        if (e - st_hist_edge[i] <= 5 && pr_nok[s] < 8) begin
          pr_ok[s][pr_nok[s]] = st_hist_old[i];
          pr_nok[s]++;
        end
  endfunction

  function automatic void model_write(longint e, bit commit_before);
    int s;
    logic [9:0] a;
    logic [31:0] d;
    logic [3:0] strb;
    s = int'((e >> 1) % SLOTS);
    if (!pw_valid[s] || pw_edge[s] != e) return;
    pw_valid[s] = 0;
    pw_done[s] = 1;
    pw_fuzzy[s] = 0;
    a = pw_addr[s];
    d = pw_data[s];
    strb = pw_strb[s];
    if (a[1:0] != 2'b00 || a == A_ID) pw_exp[s] = SLVERR;
    else if (a == A_CONTROL) begin
      pw_exp[s] = OKAY;
      if (strb[0] && d[0]) begin
        if (commit_window(e, 6)) commit_unknown = 1;
        commit = 1;
        commit_written = 1;
      end
    end else if (a == A_STATUS) begin
      pw_exp[s] = OKAY;
      // the clear lands on the next clk edge, after the flags of edge e and before those of e + 1
      if (strb[0] && (flags & d[2:0]) != 3'b000) begin
        status_touch(e);
        flags = flags & ~d[2:0];
      end
    end else if (!staging_addr(a)) pw_exp[s] = SLVERR;
    else if (commit_window(e, 6) || commit_unknown) begin
      // next to a commit clear, so the response decides
      pw_fuzzy[s] = 1;
      pw_exp[s] = OKAY;
    end else if (commit_before) pw_exp[s] = SLVERR;
    else pw_exp[s] = staging_write(a, d, strb, 1) ? OKAY : SLVERR;
  endfunction

  function automatic void void_transfers(longint e);
    int s;
    s = int'((e >> 1) % SLOTS);
    if (pw_valid[s] && pw_edge[s] == e) pw_valid[s] = 0;
    if (pr_valid[s] && pr_edge[s] == e) pr_valid[s] = 0;
  endfunction

  function automatic void model_cfg(longint e, bit rstp, bit rstc);
    bit held;
    if (!rstc) begin
      staging_reset();
      commit = 0;
      commit_unknown = 0;
      commit_clear_at = -1;
      void_transfers(e);
      return;
    end
    held = commit;
    commit_written = 0;
    model_write(e, held);
    if (commit_clear_at == e) begin
      if (!commit_written) commit = 0;
      commit_clear_at = -1;
    end
  endfunction

  // ------------------------------------------------------------------
  // slot generator model

  function automatic void taint_open();
    if (g_frame >= 0) begin
      fr_taint[g_frame % FR] = 1;
      if (g_frame >= 1) fr_taint[(g_frame - 1) % FR] = 1;
    end
  endfunction

  function automatic void raise_flag(int f, longint n);
    if ((flags & 3'(f)) == 3'b000) begin
      status_touch(n);
      flags = flags | 3'(f);
    end
    taint_open();
  endfunction

  function automatic void schedule_row(int row, longint n);
    oline_t o;
    o.load0 = n + 44;
    o.ls_row = fr_ls[g_frame % FR][row];
    o.frame = g_frame;
    o.row = row;
    o.width = g_w;
    o.stop = g_w;
    oq.push_back(o);
  endfunction

  function automatic void start_line(longint n, bit last);
    int y;
    longint p;
    y = g_lines;
    g_lines++;
    fr_ls[g_frame % FR][y] = n;
    if (y == g_h - 1) begin
      p = n - g_last_start;
      g_period = (p > 4095) ? 4095 : int'(p);
      g_next_flush = n + g_period;
    end
    g_last_start = n;
    g_busy = 1;
    g_slot = 0;
    g_flushline = 0;
    if (last) raise_flag(LINE_ERROR, n);
    if (y >= 6) schedule_row(y - 6, n);
  endfunction

  function automatic void start_flush(longint n);
    int y;
    y = g_h + g_flush;
    g_flush++;
    fr_ls[g_frame % FR][y] = n;
    g_next_flush = n + g_period;
    g_busy = 1;
    g_slot = 0;
    g_flushline = 1;
    schedule_row(y - 6, n);
  endfunction

  function automatic int expect_base(int img, int c);
    if (img < 0 || in_base[img] < 0) return -1;
    if (img_width(img) != act_w || img_height(img) != act_h) return -1;
    if (c >= 0 && exp_base[img][c] >= 0) return exp_base[img][c];
    if (img_flat(img) && active_is(C_DEFAULT, 1)) return exp_base[img][C_DEFAULT];
    return -1;
  endfunction

  function automatic void start_frame(longint n, int tag, bit last, bit cfg_edge, bit rstc);
    int f, c;
    if (g_have && !(g_lines == g_h && g_flush == 6)) raise_flag(FRAME_ERROR, n);
    // a first beat on an edge of cfg_rst_n sees COMMIT already cleared
    if (cfg_edge && !rstc) begin
      commit = 0;
      commit_unknown = 0;
      commit_clear_at = -1;
    end else if (commit_unknown) begin
      if (!staging_is_active()) err("bench: COMMIT state unknown at a start of frame with a different staging set");
      commit_unknown = 0;
      commit = 0;
      commit_copy_at = n;
      commit_clear_at = -1;
    end else if (commit) begin
      if (!staging_is_active() && g_frame >= 0) fr_taint[g_frame % FR] = 1;
      copy_staging();
      commit_copy_at = n;
      commit_clear_at = cfg_edge ? n + 2 : n + 1;
    end
    status_touch(n);
    fcount = fcount + 8'd1;
    g_frame++;
    f = g_frame % FR;
    c = -1;
    for (int k = 0; k < N_CFG; k++) if (c < 0 && active_is(k, 0)) c = k;
    fr_img[f] = (tag > 0) ? (tag >> 4) - 1 : -1;
    fr_rot[f] = tag[1];
    fr_must[f] = tag[0];
    fr_cfg[f] = c;
    fr_w[f] = act_w;
    fr_h[f] = act_h;
    fr_exp[f] = expect_base(fr_img[f], c);
    fr_taint[f] = 0;
    if (fr_must[f] && fr_exp[f] < 0)
      err($sformatf("frame %0d (%s) has no expected output under the active set (cfg %0d, %0dx%0d)",
                    g_frame, fr_img[f] >= 0 ? img_name(fr_img[f]) : "?", c, act_w, act_h));
    g_have = 1;
    g_w = act_w;
    g_h = act_h;
    g_lines = 0;
    g_flush = 0;
    start_line(n, last);
  endfunction

  function automatic void core_reset(longint n);
    if (commit_copy_at >= 0 && n > commit_copy_at && n <= commit_copy_at + 4) begin
      commit_unknown = 1;
      commit_clear_at = -1;
    end
    g_have = 0;
    g_busy = 0;
    g_lines = 0;
    g_flush = 0;
    if (flags != 3'b000 || fcount != 8'd0) begin
      status_touch(n);
      flags = 3'b000;
      fcount = 8'd0;
    end
    // every pixel loaded before edge n has been checked, the rest are lost
    oq.delete();
    ppc_open = 0;
    judge_px = 1;
  endfunction

  function automatic void model_clk(longint n, bit rstp, bit rstc, bit cfg_edge,
                                    bit v, logic [19:0] d, bit u, bit l, int tag);
    if (!rstp) begin
      if (!rstc) active_reset();
      core_reset(n);
      return;
    end
    if (g_have && g_lines == g_h && g_flush < 6 && n == g_next_flush) begin
      if (v) err("bench: a beat was scheduled on a flush line start");
      start_flush(n);
    end
    if (v) begin
      if (!g_busy) begin
        if (u) start_frame(n, tag, l, cfg_edge, rstc);
        else if (g_have && g_lines < g_h) start_line(n, l);
        else raise_flag(FRAME_ERROR, n);
      end else if (!g_flushline && g_slot < g_w) begin
        if (u) raise_flag(FRAME_ERROR, n);
        if (l != (g_slot == g_w - 1)) raise_flag(LINE_ERROR, n);
      end else raise_flag(BLANK_ERROR, n);
    end else if (g_busy && !g_flushline && g_slot < g_w) raise_flag(LINE_ERROR, n);
    if (g_busy) begin
      g_slot++;
      if (g_slot == g_w + 6) g_busy = 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // output check, pins after edge n against the schedule

  function automatic void check_outputs(longint n);
    bit ev;
    int c, f, idx, w, h;
    oline_t o;
    logic [11:0] want;
    longint lat;
    real ratio;
    ev = 0;
    c = 0;
    while (oq.size() != 0 && oq[0].load0 + oq[0].stop <= n) begin
      o = oq.pop_front();
      if (o.stop > 0) err($sformatf("bench: output line frame %0d row %0d skipped", o.frame, o.row));
    end
    if (oq.size() != 0 && oq[0].load0 <= n) begin
      o = oq[0];
      c = int'(n - o.load0);
      ev = 1;
      if (c == o.stop - 1) void'(oq.pop_front());
    end
    if (!judge_px) return;
    if (m_axis_tvalid) begin
      if (!ppc_open) begin
        ppc_open = 1;
        ppc_first = n;
        ppc_count = 0;
      end
      ppc_count++;
      if (m_axis_tlast) begin
        ratio = real'(ppc_count) / real'(n - ppc_first + 1);
        if (ratio < ppc_min) ppc_min = ratio;
        ppc_lines++;
        ppc_open = 0;
      end
    end
    if (!ev) begin
      if (m_axis_tvalid) err($sformatf("output valid with no pixel due (tdata %03h tuser %0d tlast %0d)",
                                       m_axis_tdata, m_axis_tuser, m_axis_tlast));
      else if (m_axis_tdata != 12'h0 || m_axis_tuser || m_axis_tlast)
        err($sformatf("idle output not zero: tdata %03h tuser %0d tlast %0d", m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end
    f = o.frame % FR;
    if (!m_axis_tvalid) begin
      err($sformatf("frame %0d pixel (%0d, %0d) missing: tvalid low", o.frame, o.row, c));
      return;
    end
    if (m_axis_tuser != (o.row == 0 && c == 0))
      err($sformatf("frame %0d pixel (%0d, %0d): tuser %0d", o.frame, o.row, c, m_axis_tuser));
    if (m_axis_tlast != (c == o.width - 1))
      err($sformatf("frame %0d pixel (%0d, %0d): tlast %0d", o.frame, o.row, c, m_axis_tlast));
    lat = n + 1 - (o.ls_row + c);
    if (lat_first < 0) lat_first = lat;
    if (lat < lat_min) lat_min = lat;
    if (lat > lat_max) lat_max = lat;
    if (fr_exp[f] >= 0 && !fr_taint[f]) begin
      w = fr_w[f];
      h = fr_h[f];
      idx = fr_rot[f] ? (h - 1 - o.row) * w + (w - 1 - c) : o.row * w + c;
      want = exp_pool[fr_exp[f] + idx];
      if (m_axis_tdata != want)
        err($sformatf("frame %0d %s rotation %0d cfg %0d pixel (%0d, %0d): expected %03h got %03h", o.frame,
                      img_name(fr_img[f]), fr_rot[f], fr_cfg[f], o.row, c, want, m_axis_tdata));
      px_checked++;
    end else begin
      if (fr_must[f]) err($sformatf("frame %0d pixel (%0d, %0d) left unchecked", o.frame, o.row, c));
      px_unchecked++;
    end
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite protocol, outputs after edge e against inputs at e

  function automatic void axi_monitor(longint e);
    bit aw_hs, ar_hs, want_b, want_r, both;
    if (!cfg_rst_n) begin
      judge_axi = 1;
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        err("AXI4-Lite ready or valid high during cfg_rst_n");
    end else if (judge_axi && axi_prev_ok) begin
      both = s_axil_awvalid && s_axil_wvalid;
      aw_hs = p_awready && both;
      want_b = aw_hs || (p_bvalid && !s_axil_bready);
      if (s_axil_bvalid != want_b) err($sformatf("bvalid %0d, expected %0d", s_axil_bvalid, want_b));
      if (p_bvalid && !s_axil_bready && s_axil_bvalid && s_axil_bresp != p_bresp) err("bresp changed while held");
      if (s_axil_awready != s_axil_wready) err("awready and wready differ");
      if (s_axil_awready && !both) err("awready without awvalid and wvalid");
      if (s_axil_awready && s_axil_bvalid) err("write accepted with a response pending");
      if (both && !p_bvalid && !p_awready && !s_axil_awready) err("write not accepted in the cycle it was offered");
      ar_hs = p_arready && s_axil_arvalid;
      want_r = ar_hs || (p_rvalid && !s_axil_rready);
      if (s_axil_rvalid != want_r) err($sformatf("rvalid %0d, expected %0d", s_axil_rvalid, want_r));
      if (p_rvalid && !s_axil_rready && s_axil_rvalid && (s_axil_rdata != p_rdata || s_axil_rresp != p_rresp))
        err("rdata or rresp changed while held");
      if (s_axil_arready && !s_axil_arvalid) err("arready without arvalid");
      if (s_axil_arready && s_axil_rvalid) err("read accepted with a response pending");
      if (s_axil_arvalid && !p_rvalid && !p_arready && !s_axil_arready) err("read not accepted in the cycle it was offered");
    end
    p_awready = s_axil_awready;
    p_bvalid = s_axil_bvalid;
    p_bresp = s_axil_bresp;
    p_arready = s_axil_arready;
    p_rvalid = s_axil_rvalid;
    p_rdata = s_axil_rdata;
    p_rresp = s_axil_rresp;
    axi_prev_ok = judge_axi;
  endfunction

  // ------------------------------------------------------------------
  // per-edge step, a quarter period after each rising clk edge

  function automatic void monitor_step();
    bit cfg_edge;
    cyc++;
    cfg_edge = cfg_clk;
    if (cfg_edge != cyc[0]) die("cfg_clk out of step with clk");
    if (cyc > watchdog_at) die($sformatf("watchdog at cycle %0d", cyc));
    if (seq_fault != 0) die($sformatf("bench sequencing fault %0d", seq_fault));
    if (errors >= max_errors) bench_fail($sformatf("%0d errors, first: %s", errors, first_error));
    if (cfg_edge) begin
      axi_monitor(cyc);
      if (cfg_rst_n) model_read(cyc);
    end
    model_clk(cyc, rst_n, cfg_rst_n, cfg_edge, s_axis_tvalid, s_axis_tdata, s_axis_tuser, s_axis_tlast, drv_tag);
    if (cfg_edge) model_cfg(cyc, rst_n, cfg_rst_n);
    check_outputs(cyc);
  endfunction

  always @(posedge clk) begin
    #(quarter_ns);
    monitor_step();
  end

  // ------------------------------------------------------------------
  // pixel driver, changes inputs on the falling edge

  always @(negedge clk) begin
    beat_t b;
    bit have, u, l;
    logic [19:0] d;
    int tag, x, w;
    longint nx;
    nx = cyc + 1;
    have = 0;
    u = 0;
    l = 0;
    d = 20'h0;
    tag = 0;
    while (bq.size() != 0 && bq[0].at < nx) begin
      b = bq.pop_front();
      seq_fault = 1;
    end
    if (bq.size() != 0 && bq[0].at == nx) begin
      b = bq.pop_front();
      have = 1;
      d = b.data;
      u = b.user;
      l = b.last;
      tag = b.tag;
    end
    if (jb_on && nx >= jb.cut) jb_on = 0;
    if (!jb_on && jobs.size() != 0 && jobs[0].start <= nx) begin
      jb = jobs.pop_front();
      jb_on = 1;
      jb_y = 0;
      jb_t = jb.start;
      if (jb.start < nx && jb.cut > jb.start) seq_fault = 2;
    end
    if (jb_on) begin
      w = img_width(jb.img);
      if (nx >= jb_t && nx < jb_t + w) begin
        x = int'(nx - jb_t);
        if (nx < jb.cut) begin
          if (have) seq_fault = 3;
          have = 1;
          d = in_pixel(jb.img, jb.rot[0], jb_y, x);
          u = (jb_y == 0 && x == 0);
          l = (x == w - 1);
          tag = make_tag(jb.img, jb.rot[0], jb.must[0]);
        end
        if (x == w - 1) begin
          jb_y++;
          if (jb_y == jb.lines) jb_on = 0;
          else jb_t += (jb_y == img_height(jb.img) - 1 && jb.last_gap > 0) ? jb.last_gap : jb.period;
        end
      end
    end
    if (have) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = d;
      s_axis_tuser = u;
      s_axis_tlast = l;
      drv_tag = tag;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = idle_noise ? 20'($urandom) : 20'h0;
      s_axis_tuser = idle_noise ? 1'($urandom) : 1'b0;
      s_axis_tlast = idle_noise ? 1'($urandom) : 1'b0;
      drv_tag = 0;
    end
  end

  function automatic int make_tag(int img, bit rot, bit must);
    return ((img + 1) << 4) | (int'(rot) << 1) | int'(must);
  endfunction

  function automatic logic [19:0] in_pixel(int img, bit rot, int y, int x);
    int w, h;
    w = img_width(img);
    h = img_height(img);
    if (rot) begin
      y = h - 1 - y;
      x = w - 1 - x;
    end
    return in_pool[in_base[img] + y * w + x];
  endfunction

  function automatic void push_beat(longint at, logic [19:0] d, bit u, bit l, int tag);
    beat_t b;
    if (at <= bq_last || at <= cyc + 1) seq_fault = 4;
    b.at = at;
    b.data = d;
    b.user = u;
    b.last = l;
    b.tag = tag;
    bq.push_back(b);
    bq_last = at;
  endfunction

  // nothing queued from edge 'from' on is sent
  function automatic void cancel_beats(longint from);
    while (bq.size() != 0 && bq[bq.size() - 1].at >= from) void'(bq.pop_back());
    bq_last = (bq.size() != 0) ? bq[bq.size() - 1].at : cyc + 1;
    if (jb_on && jb.cut > from) jb.cut = from;
    foreach (jobs[i]) if (jobs[i].cut > from) jobs[i].cut = from;
  endfunction

  // nl lines from s, each period after the last, the last line of the image last_gap after the one before
  function automatic void push_frame(longint s, int img, bit rot, int period, int last_gap, bit must, int nl);
    job_t j;
    if (s <= cyc + 1) seq_fault = 5;
    j.start = s;
    j.cut = 64'h7FFFFFFFFFFFFFFF;
    j.img = img;
    j.rot = int'(rot);
    j.period = period;
    j.last_gap = last_gap;
    j.must = int'(must);
    j.lines = nl;
    jobs.push_back(j);
  endfunction

  // a whole frame at the earliest start (or at), keeps track of when the generator and the output are free
  function automatic longint sched_frame(int img, bit rot, int period, int gap = 0, int last_gap = 0,
                                         bit must = 1, longint at = -1);
    longint s, last, fp, lf;
    int w;
    w = img_width(img);
    s = nxt_sof + gap;
    if (s < cyc + 16) s = cyc + 16;
    if (at >= 0) begin
      if (at < s) seq_fault = 6;
      s = at;
    end
    push_frame(s, img, rot, period, last_gap, must, img_height(img));
    last = s + (img_height(img) - 2) * period + ((last_gap > 0) ? last_gap : period);
    fp = (last_gap > 0) ? last_gap : period;
    if (fp > 4095) fp = 4095;
    lf = last + 6 * fp;
    nxt_sof = lf + w + 6;
    last_drain = lf + 44 + w + 1;
    last_sof = s;
    return s;
  endfunction

  // ------------------------------------------------------------------
  // timing helpers, all return on a falling clk edge

  task automatic wait_until(longint n);
    while (cyc < n) @(negedge clk);
  endtask

  task automatic wait_clocks(int k);
    repeat (k) @(negedge clk);
  endtask

  // the falling edge after a cfg_clk rising edge, where the master drives
  task automatic cfg_step();
    do @(negedge clk); while (cfg_clk != 1'b1);
  endtask

  task automatic wait_drive_point(longint e);
    if (e[0] != 1'b1) seq_fault = 7;
    if (cyc > e) seq_fault = 8;
    while (cyc < e) cfg_step();
  endtask

  function automatic longint cfg_edge_at_or_after(longint n);
    return n[0] ? n : n + 1;
  endfunction

  // rst_n low on edges r to r+len-1
  task automatic core_reset_at(longint r, int len);
    if (cyc >= r - 1) seq_fault = 9;
    wait_until(r - 1);
    rst_n = 1'b0;
    wait_until(r + len - 1);
    rst_n = 1'b1;
  endtask

  // cfg_rst_n low on the cfg_clk edges r, r+2, ... (len of them)
  task automatic cfg_reset_at(longint r, int len);
    if (r[0] != 1'b1) seq_fault = 10;
    if (cyc >= r - 1) seq_fault = 11;
    wait_until(r - 1);
    cfg_rst_n = 1'b0;
    wait_until(r + 2 * len - 1);
    cfg_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // AXI4-Lite master

  function automatic int lag();
    int r;
    if (!lag_random) return 0;
    r = $urandom_range(0, 9);
    return (r < 5) ? 0 : (r < 8) ? 1 : r - 6;
  endfunction

  task automatic write_engine(input logic [9:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              output logic [1:0] resp, output longint hs, input int aw_lag, input int w_lag,
                              input int b_lag, input bit through_reset);
    int step, s;
    bit lost;
    resp = LOST;
    hs = -1;
    lost = 0;
    if (aw_lag < 0) aw_lag = lag();
    if (w_lag < 0) w_lag = lag();
    if (b_lag < 0) b_lag = lag();
    while (aw_busy) cfg_step();
    aw_busy = 1;
    cfg_step();
    step = 0;
    forever begin
      if (!cfg_rst_n && !(through_reset && step == 0)) begin
        lost = 1;
        break;
      end
      if (step >= aw_lag) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = addr;
      end
      if (step >= w_lag) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = strb;
      end
      if (s_axil_awvalid && s_axil_wvalid && s_axil_awready) break;
      step++;
      if (step > 40) begin
        err($sformatf("write to %03h never accepted", addr));
        lost = 1;
        break;
      end
      cfg_step();
    end
    hs = cyc + 2;
    if (!lost) begin
      s = int'((hs >> 1) % SLOTS);
      pw_valid[s] = 1;
      pw_done[s] = 0;
      pw_edge[s] = hs;
      pw_addr[s] = addr;
      pw_data[s] = data;
      pw_strb[s] = strb;
      cfg_step();
      if (!cfg_rst_n) lost = 1;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = 10'($urandom);
    s_axil_wdata = $urandom;
    s_axil_wstrb = 4'($urandom);
    aw_busy = 0;
    if (lost) return;
    while (b_busy) cfg_step();
    b_busy = 1;
    step = 0;
    forever begin
      if (!cfg_rst_n) begin
        lost = 1;
        break;
      end
      if (step >= b_lag) s_axil_bready = 1'b1;
      if (s_axil_bready && s_axil_bvalid) begin
        resp = s_axil_bresp;
        break;
      end
      step++;
      if (step > 40) begin
        err($sformatf("no write response for %03h", addr));
        lost = 1;
        break;
      end
      cfg_step();
    end
    if (!lost) cfg_step();
    s_axil_bready = 1'b0;
    b_busy = 0;
    if (lost) begin
      resp = LOST;
      return;
    end
    s = int'((hs >> 1) % SLOTS);
    if (!pw_done[s] || pw_edge[s] != hs) err($sformatf("bench: write at %0d not modelled", hs));
    else if (pw_fuzzy[s]) begin
      if (resp == OKAY && !staging_write(addr, data, strb, 1)) err($sformatf("refused GEOMETRY write %08h got OKAY", data));
      if (resp != OKAY && resp != SLVERR) err($sformatf("write %03h bresp %0d", addr, resp));
    end else if (resp != pw_exp[s])
      err($sformatf("write %03h data %08h strb %h: bresp %0d, expected %0d", addr, data, strb, resp, pw_exp[s]));
    pw_done[s] = 0;
  endtask

  task automatic read_engine(input logic [9:0] addr, output logic [31:0] data, output logic [1:0] resp,
                             output longint hs, input int ar_lag, input int r_lag, input bit check,
                             input bit through_reset);
    int step, s;
    bit lost, ok;
    resp = LOST;
    data = 32'h0;
    hs = -1;
    lost = 0;
    if (ar_lag < 0) ar_lag = lag();
    if (r_lag < 0) r_lag = lag();
    while (ar_busy) cfg_step();
    ar_busy = 1;
    cfg_step();
    step = 0;
    forever begin
      if (!cfg_rst_n && !(through_reset && step == 0)) begin
        lost = 1;
        break;
      end
      if (step >= ar_lag) begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr = addr;
      end
      if (s_axil_arvalid && s_axil_arready) break;
      step++;
      if (step > 40) begin
        err($sformatf("read of %03h never accepted", addr));
        lost = 1;
        break;
      end
      cfg_step();
    end
    hs = cyc + 2;
    if (!lost) begin
      s = int'((hs >> 1) % SLOTS);
      pr_valid[s] = 1;
      pr_done[s] = 0;
      pr_edge[s] = hs;
      pr_addr[s] = addr;
      cfg_step();
      if (!cfg_rst_n) lost = 1;
    end
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 10'($urandom);
    ar_busy = 0;
    if (lost) return;
    while (r_busy) cfg_step();
    r_busy = 1;
    step = 0;
    forever begin
      if (!cfg_rst_n) begin
        lost = 1;
        break;
      end
      if (step >= r_lag) s_axil_rready = 1'b1;
      if (s_axil_rready && s_axil_rvalid) begin
        resp = s_axil_rresp;
        data = s_axil_rdata;
        break;
      end
      step++;
      if (step > 40) begin
        err($sformatf("no read response for %03h", addr));
        lost = 1;
        break;
      end
      cfg_step();
    end
    if (!lost) cfg_step();
    s_axil_rready = 1'b0;
    r_busy = 0;
    if (lost) begin
      resp = LOST;
      return;
    end
    s = int'((hs >> 1) % SLOTS);
    if (!check) begin
      pr_done[s] = 0;
      return;
    end
    if (!pr_done[s] || pr_edge[s] != hs) begin
      err($sformatf("bench: read at %0d not modelled", hs));
      return;
    end
    if (resp != pr_exp[s]) err($sformatf("read %03h: rresp %0d, expected %0d", addr, resp, pr_exp[s]));
    ok = 0;
    for (int i = 0; i < pr_nok[s]; i++) if (data == pr_ok[s][i]) ok = 1;
    if (!ok) err($sformatf("read %03h: got %08h, expected %08h", addr, data, pr_ok[s][0]));
    if (pr_resolve[s] && ok && addr == A_CONTROL) begin
      commit = data[0];
      commit_unknown = 0;
    end
    pr_done[s] = 0;
  endtask

  // two servers per direction run the transfers, so that a request can queue behind a pending response
  bit          ws_req  [0:1];
  logic [9:0]  ws_addr [0:1];
  logic [31:0] ws_data [0:1];
  logic [3:0]  ws_strb [0:1];
  int          ws_lag  [0:1][0:2];
  bit          ws_thru [0:1];
  logic [1:0]  ws_resp [0:1];
  longint      ws_edge [0:1];
  int          ws_want [0:1];
  longint      ws_want_edge [0:1];
  bit          rs_req  [0:1];
  logic [9:0]  rs_addr [0:1];
  int          rs_lag  [0:1][0:1];
  bit          rs_check [0:1];
  bit          rs_thru [0:1];
  logic [31:0] rs_data [0:1];
  logic [1:0]  rs_resp [0:1];
  longint      rs_edge [0:1];
  int          rs_want [0:1];
  logic [31:0] rs_want_data [0:1];
  logic [31:0] rs_want_mask [0:1];
  longint      rs_want_edge [0:1];
  string       rs_what [0:1];

  task automatic write_server(int i);
    forever begin
      wait (ws_req[i]);
      write_engine(ws_addr[i], ws_data[i], ws_strb[i], ws_resp[i], ws_edge[i], ws_lag[i][0], ws_lag[i][1],
                   ws_lag[i][2], ws_thru[i]);
      if (ws_want[i] >= 0 && ws_resp[i] != 2'(ws_want[i]))
        err($sformatf("write %03h data %08h strb %h: bresp %0d, test expects %0d", ws_addr[i], ws_data[i],
                      ws_strb[i], ws_resp[i], ws_want[i]));
      if (ws_want_edge[i] >= 0 && ws_resp[i] != LOST && ws_edge[i] != ws_want_edge[i])
        err($sformatf("write meant for edge %0d accepted on %0d", ws_want_edge[i], ws_edge[i]));
      ws_req[i] = 0;
    end
  endtask

  task automatic read_server(int i);
    forever begin
      wait (rs_req[i]);
      read_engine(rs_addr[i], rs_data[i], rs_resp[i], rs_edge[i], rs_lag[i][0], rs_lag[i][1], rs_check[i],
                  rs_thru[i]);
      if (rs_want[i] >= 0 && (rs_resp[i] != 2'(rs_want[i]) || ((rs_data[i] ^ rs_want_data[i]) & rs_want_mask[i]) != 0))
        err($sformatf("%s: read %03h got %08h resp %0d, test expects %08h (mask %08h) resp %0d", rs_what[i],
                      rs_addr[i], rs_data[i], rs_resp[i], rs_want_data[i], rs_want_mask[i], rs_want[i]));
      if (rs_want_edge[i] >= 0 && rs_resp[i] != LOST && rs_edge[i] != rs_want_edge[i])
        err($sformatf("read meant for edge %0d accepted on %0d", rs_want_edge[i], rs_edge[i]));
      rs_req[i] = 0;
    end
  endtask

  initial begin
    @(posedge clk);
    fork
      write_server(0);
      write_server(1);
      read_server(0);
      read_server(1);
    join_none
  end

  // lags are in cfg_clk cycles; through_reset keeps the request up across a cfg_rst_n that is ending
  task automatic axi_write(input logic [9:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int aw_lag = -1, input int w_lag = -1,
                           input int b_lag = -1, input bit through_reset = 0, input int want = -1,
                           input longint want_edge = -1);
    int i;
    while (ws_req[0] && ws_req[1]) @(negedge clk);
    i = ws_req[0] ? 1 : 0;
    ws_addr[i] = addr;
    ws_data[i] = data;
    ws_strb[i] = strb;
    ws_lag[i][0] = aw_lag;
    ws_lag[i][1] = w_lag;
    ws_lag[i][2] = b_lag;
    ws_thru[i] = through_reset;
    ws_want[i] = want;
    ws_want_edge[i] = want_edge;
    ws_req[i] = 1;
    // polled rather than waited on, since every wait site costs Verilator a trigger per step
    do @(negedge clk); while (ws_req[i]);
    resp = ws_resp[i];
    last_w_edge = ws_edge[i];
  endtask

  task automatic axi_read(input logic [9:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int ar_lag = -1, input int r_lag = -1, input bit check = 1,
                          input bit through_reset = 0, input int want = -1, input logic [31:0] want_data = 0,
                          input logic [31:0] want_mask = 0, input longint want_edge = -1, input string what = "");
    int i;
    while (rs_req[0] && rs_req[1]) @(negedge clk);
    i = rs_req[0] ? 1 : 0;
    rs_addr[i] = addr;
    rs_lag[i][0] = ar_lag;
    rs_lag[i][1] = r_lag;
    rs_check[i] = check;
    rs_thru[i] = through_reset;
    rs_want[i] = want;
    rs_want_data[i] = want_data;
    rs_want_mask[i] = want_mask;
    rs_want_edge[i] = want_edge;
    rs_what[i] = what;
    rs_req[i] = 1;
    // polled rather than waited on, since every wait site costs Verilator a trigger per step
    do @(negedge clk); while (rs_req[i]);
    data = rs_data[i];
    resp = rs_resp[i];
    last_r_edge = rs_edge[i];
  endtask

  // a transfer accepted exactly on cfg_clk edge t; the request goes up at the drive point after t-4
  task automatic axi_write_at(input longint t, input logic [9:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, output logic [1:0] resp, input bit through_reset = 0);
    wait_drive_point(t - 6);
    axi_write(addr, data, strb, resp, 0, 0, lag(), through_reset, -1, t);
  endtask

  task automatic axi_read_at(input longint t, input logic [9:0] addr, output logic [31:0] data,
                             output logic [1:0] resp, input bit through_reset = 0);
    wait_drive_point(t - 6);
    axi_read(addr, data, resp, 0, lag(), 1, through_reset, -1, 0, 0, t);
  endtask

  task automatic wr(input logic [9:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                    input int want = -1);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp, -1, -1, -1, 0, want);
  endtask

  task automatic rd(input logic [9:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
  endtask

  task automatic rd_expect(input logic [9:0] addr, input logic [31:0] want, input logic [1:0] want_resp = OKAY,
                           input string what = "register");
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp, -1, -1, 1, 0, int'(want_resp), want, 32'hFFFFFFFF, -1, what);
  endtask

  // ------------------------------------------------------------------
  // sequences

  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_clocks(8);
    while (cfg_clk != 1'b0) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    nxt_sof = cyc + 2;
    last_drain = cyc;
    wait_clocks(4);
  endtask

  task automatic read_id();
    logic [31:0] id;
    logic [1:0] resp;
    axi_read(A_ID, id, resp, -1, -1, 0);
    if (resp != OKAY || id[31:8] != 24'h4C5401 || !(id[7:0] == 8'd16 || id[7:0] == 8'd32 || id[7:0] == 8'd64))
      die($sformatf("ID reads %08h resp %0d", id, resp));
    seg = int'(id[7:0]);
    staging_reset();
    active_reset();
    for (int c = 0; c < N_CFG; c++)
      if (cfg_ok[c] && cfg_nknot[c] != seg + 1)
        die($sformatf("%s.cfg.hex has %0d knots for SEGMENTS %0d", cfg_name(c), cfg_nknot[c], seg));
    if (!active_is(C_DEFAULT, 0) || cfg_eps[C_DEFAULT] != 2560) die("default.cfg.hex differs from the reset values");
    note($sformatf("ID %08h, SEGMENTS %0d", id, seg));
  endtask

  task automatic stage_config(int c, int w, int h);
    wr(A_GEOMETRY, {6'h0, 10'(h), 6'h0, 10'(w)});
    wr(A_EPSILON, 32'(cfg_eps[c]));
    wr(A_GAIN, 32'(cfg_gain[c]));
    for (int k = 0; k <= seg; k++) wr(A_CURVE + 10'(4 * k), 32'(cfg_knot[c][k]));
  endtask

  task automatic poll_commit_clear();
    logic [31:0] v;
    longint limit;
    limit = cyc + 400000;
    forever begin
      rd(A_CONTROL, v);
      if (v[0] == 1'b0) break;
      if (cyc > limit) begin
        err("COMMIT never cleared");
        break;
      end
      wait_clocks(16);
    end
  endtask

  // new staging set and COMMIT landing after the current frame started; the next frame waits for the pipeline
  task automatic commit_config(int c, int w, int h);
    if (last_sof >= 0) wait_until(last_sof + 10);
    poll_commit_clear();
    stage_config(c, w, h);
    wr(A_CONTROL, 32'h1);
    if (nxt_sof < last_drain) nxt_sof = last_drain;
  endtask

  task automatic wait_drain();
    wait_until(last_drain + 8);
    if (nxt_sof < cyc) nxt_sof = cyc;
  endtask

  task automatic expect_status(int want_flags, string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(A_STATUS, data, resp, -1, -1, 1, 0, int'(OKAY), 32'(want_flags), 32'h7, -1, what);
  endtask

  task automatic clear_status();
    logic [31:0] v;
    rd(A_STATUS, v);
    for (int b = 0; b < 3; b++)
      if (v[b]) wr(A_STATUS, 32'(1 << b));
    expect_status(0, "after clearing");
  endtask

  task automatic finish_run();
    wait_until(cyc + 8);
    if (bq.size() != 0 || jobs.size() != 0 || jb_on) err("bench: beats left unsent");
    if (oq.size() != 0) err($sformatf("%0d output lines still due at the end", oq.size()));
    note($sformatf("%0d pixels checked, %0d unchecked, %0d output lines", px_checked, px_unchecked, ppc_lines));
    if (px_checked == 0) err("no pixel was checked");
    $display("FIGURE cycles %0d", cyc);
    if (errors != 0) bench_fail($sformatf("%0d errors, first: %s", errors, first_error));
    $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------
  // runs

  // review findings: (1) small, shapes; (2) gating; (3) small; (5) small, gating; (6) small;
  // (7) core_reset; (8) commit; (9) small, shapes

  // run workload: power-up values, two sensor frames, every pixel
  task automatic run_workload();
    logic [31:0] v;
    longint s;
    idle_noise = 0;
    watchdog_at = cyc + 700000;
    wait_clocks(4000);
    s = sched_frame(I_SCENE, 0, 576);
    s = sched_frame(I_SCENE, 1, 576, 0, 0, 1, s + 540 * 576);
    wait_drain();
    expect_status(0, "after two frames");
    rd(A_STATUS, v);
    if (v[15:8] != 8'd2) err($sformatf("FRAME_COUNT %0d after two frames", v[15:8]));
    if (lat_min != lat_max) err($sformatf("latency varies from %0d to %0d", lat_min, lat_max));
    if (px_checked != 2 * 512 * 512) err($sformatf("%0d pixels checked, not %0d", px_checked, 2 * 512 * 512));
    $display("FIGURE pixels_per_clock %0.4f", ppc_min);
    $display("FIGURE latency_clocks %0d", lat_first);
  endtask

  // run small: 16x16 frames back to back under every set, first and last rows included
  task automatic run_small();
    int period, k;
    int ks [$];
    watchdog_at = cyc + 200000;
    commit_config(C_DEFAULT, 16, 16);
    void'(sched_frame(I_TEX, 0, 22));
    void'(sched_frame(I_FLAT, 0, 22));
    void'(sched_frame(I_FULL, 0, 23));
    void'(sched_frame(I_ZERO, 0, 22, 3));
    void'(sched_frame(I_TEX, 1, 30));
    void'(sched_frame(I_FULL, 1, 22));
    // pixels at the luma rounding edges, where one log table entry one off shows
    void'(sched_frame(I_LOGEDGE, 0, 22));
    void'(sched_frame(I_LOGEDGE, 1, 22));
    commit_config(C_STRONG, 16, 16);
    void'(sched_frame(I_TEX, 0, 22));
    void'(sched_frame(I_FULL, 0, 22));
    void'(sched_frame(I_TEX, 1, 25));
    void'(sched_frame(I_FULL, 1, 22, 1));
    commit_config(C_MAXEPS, 16, 16);
    void'(sched_frame(I_TEX, 0, 22));
    void'(sched_frame(I_FLAT, 0, 22));
    void'(sched_frame(I_ZERO, 0, 24));
    void'(sched_frame(I_TEX, 1, 22));
    commit_config(C_DARK, 16, 16);
    void'(sched_frame(I_TEX, 0, 22));
    void'(sched_frame(I_TEX, 1, 22));
    void'(sched_frame(I_TEX, 0, 40, 2));
    // EPSILON 0 on flat images, whose output does not depend on it
    wait_until(last_sof + 10);
    poll_commit_clear();
    stage_config(C_DEFAULT, 16, 16);
    wr(A_EPSILON, 32'h0);
    wr(A_CONTROL, 32'h1);
    if (nxt_sof < last_drain) nxt_sof = last_drain;
    void'(sched_frame(I_FLAT, 0, 22));
    void'(sched_frame(I_FULL, 0, 22));
    void'(sched_frame(I_ZERO, 0, 22));
    commit_config(C_DEFAULT, 16, 16);
    ks = '{0, 1, 2, 3};
    foreach (ks[i]) begin
      k = ks[i];
      period = 22 + int'($urandom_range(0, 10));
      void'(sched_frame(k[0] ? I_FLAT : I_TEX, k[1], period, int'($urandom_range(0, 3))));
    end
    wait_drain();
    expect_status(0, "end of run");
  endtask

  // run shapes: other sizes, minimum and long blanking, geometry limits
  task automatic run_shapes();
    watchdog_at = cyc + 300000;
    commit_config(C_DEFAULT, 32, 20);
    void'(sched_frame(I_RAMP, 0, 38));
    void'(sched_frame(I_RAMP, 1, 38));
    void'(sched_frame(I_RAMP, 0, 300));
    commit_config(C_STRONG, 32, 20);
    void'(sched_frame(I_RAMP, 0, 38));
    void'(sched_frame(I_RAMP, 1, 45));
    commit_config(C_DEFAULT, 24, 16);
    void'(sched_frame(I_EDGE, 0, 30));
    void'(sched_frame(I_EDGE, 1, 30));
    void'(sched_frame(I_EDGE, 0, 1000));
    commit_config(C_DARK, 24, 16);
    void'(sched_frame(I_EDGE, 0, 30));
    // last line 5000 clocks late, so the flush period saturates at 4095
    void'(sched_frame(I_EDGE, 1, 30, 0, 5000));
    commit_config(C_STRONG, 512, 16);
    void'(sched_frame(I_WIDE, 0, 518));
    void'(sched_frame(I_WIDE, 1, 518));
    commit_config(C_DEFAULT, 16, 512);
    void'(sched_frame(I_TALL, 0, 22));
    commit_config(C_SCENE, 16, 512);
    void'(sched_frame(I_TALL, 1, 23));
    wait_drain();
    expect_status(0, "end of run");
  endtask

  // run gating: gates closed by long idle and long blanking, then structure at the left edge
  task automatic run_gating();
    watchdog_at = cyc + 200000;
    commit_config(C_DEFAULT, 24, 16);
    wait_clocks(5000);
    void'(sched_frame(I_EDGE, 0, 30));
    wait_drain();
    wait_clocks(3000);
    void'(sched_frame(I_EDGE, 1, 600));
    wait_drain();
    wait_clocks(2000);
    void'(sched_frame(I_EDGE, 0, 30));
    commit_config(C_DARK, 24, 16);
    wait_clocks(1500);
    void'(sched_frame(I_EDGE, 0, 700));
    commit_config(C_MAXEPS, 16, 16);
    wait_clocks(1500);
    void'(sched_frame(I_TEX, 0, 400));
    void'(sched_frame(I_FLAT, 0, 22));
    wait_drain();
    wait_clocks(1000);
    void'(sched_frame(I_TEX, 1, 22));
    wait_drain();
    expect_status(0, "end of run");
  endtask

  // one frame start whose COMMIT exchange the caller probes; returns the start edge with the given parity
  function automatic longint sof_with_parity(bit on_cfg_edge, int margin);
    longint s;
    s = nxt_sof;
    if (s < cyc + margin) s = cyc + margin;
    if (s[0] != on_cfg_edge) s++;
    return s;
  endfunction

  // run commit: commits in traffic, refused staging writes, the clear exchange, polling
  task automatic run_commit();
    logic [31:0] v;
    logic [1:0] resp;
    longint s, t;
    longint e_clear [0:1];
    bit got [0:15];
    longint at [0:15];
    int n, parity, k;
    int sweep [$];
    watchdog_at = cyc + 200000;
    commit_config(C_DEFAULT, 16, 16);
    void'(sched_frame(I_TEX, 0, 22));
    void'(sched_frame(I_TEX, 1, 22));
    // commit during traffic, the next frame uses the new set from its first pixel
    wait_until(last_sof + 30);
    poll_commit_clear();
    stage_config(C_STRONG, 16, 16);
    void'(sched_frame(I_TEX, 0, 22));
    wait_until(last_sof + 100);
    wr(A_CONTROL, 32'h1);
    if (nxt_sof < last_drain) nxt_sof = last_drain;
    void'(sched_frame(I_FULL, 0, 22));
    void'(sched_frame(I_TEX, 1, 22));
    wait_drain();
    // staging writes while COMMIT is set are refused and change nothing
    stage_config(C_DARK, 16, 16);
    wr(A_CONTROL, 32'h1);
    rd_expect(A_CONTROL, 32'h1);
    wr(A_CONTROL, 32'h0);
    rd_expect(A_CONTROL, 32'h1);
    wr(A_EPSILON, 32'h12345, 4'hF, SLVERR);
    wr(A_GAIN, 32'h7, 4'h1, SLVERR);
    wr(A_GEOMETRY, {6'h0, 10'd20, 6'h0, 10'd20}, 4'hF, SLVERR);
    wr(A_CURVE + 10'(4 * seg), 32'h0, 4'hF, SLVERR);
    wr(A_CURVE, 32'hFFF, 4'h3, SLVERR);
    rd_expect(A_EPSILON, 32'(cfg_eps[C_DARK]));
    rd_expect(A_GAIN, 32'(cfg_gain[C_DARK]));
    rd_expect(A_GEOMETRY, {6'h0, 10'd16, 6'h0, 10'd16});
    rd_expect(A_CURVE, 32'(cfg_knot[C_DARK][0]));
    rd_expect(A_CURVE + 10'(4 * seg), 32'(cfg_knot[C_DARK][seg]));
    wr(A_STATUS, 32'h7);
    rd_expect(A_CONTROL, 32'h1);
    void'(sched_frame(I_TEX, 0, 22));
    poll_commit_clear();
    void'(sched_frame(I_TEX, 1, 22));
    wait_drain();

    // when does COMMIT read 0, for starts on and between cfg_clk edges; a sweep entry is
    // parity * 16 + offset + 4, and the queues keep Verilator from copying the loop bodies
    sweep = '{18, 20, 22, 24, 26, 3, 5, 7, 9};
    n = 0;
    foreach (sweep[j]) begin
      parity = sweep[j] / 16;
      k = sweep[j] % 16 - 4;
      wait_drain();
      poll_commit_clear();
      stage_config(j[0] ? C_STRONG : C_DEFAULT, 16, 16);
      wr(A_CONTROL, 32'h1);
      s = sof_with_parity(parity == 1, 60);
      void'(sched_frame(I_TEX, j[1], 22, 0, 0, 1, s));
      axi_read_at(s + k, A_CONTROL, v, resp);
      at[j] = k;
      got[j] = v[0];
    end
    e_clear[0] = -100;
    e_clear[1] = -100;
    foreach (sweep[j]) if (got[j] && at[j] > e_clear[sweep[j] / 16]) e_clear[sweep[j] / 16] = at[j];
    foreach (sweep[j])
      if (got[j] != (at[j] <= e_clear[sweep[j] / 16]))
        err($sformatf("COMMIT read at start %0d gave %0d, not monotonic around the clear", at[j], got[j]));
    note($sformatf("COMMIT clears on start %0d (start on a cfg_clk edge), start %0d (between)", e_clear[1], e_clear[0]));
    if (e_clear[1] < 0 || e_clear[1] > 4 || e_clear[0] < 0 || e_clear[0] > 4)
      err($sformatf("COMMIT clear %0d and %0d clocks after the start of frame", e_clear[1], e_clear[0]));

    // COMMIT written around the clear: set wins on the clear edge and after
    sweep = '{18, 20, 22, 2, 4, 6};
    foreach (sweep[j]) begin
      parity = sweep[j] / 16;
      k = sweep[j] % 16 - 4;
      wait_drain();
      poll_commit_clear();
      stage_config(C_STRONG, 16, 16);
      wr(A_CONTROL, 32'h1);
      s = sof_with_parity(parity == 1, 60);
      void'(sched_frame(I_TEX, 0, 22, 0, 0, 1, s));
      t = s + e_clear[parity] + k;
      axi_write_at(t, A_CONTROL, 32'h1, 4'h1, resp);
      wait_until(s + 40);
      rd(A_CONTROL, v);
      if (v[0] != (k >= 0))
        err($sformatf("COMMIT written at clear %0d (start on %s edge) reads %0d", k,
                      parity == 1 ? "a cfg_clk" : "a clk-only", v[0]));
      // a surviving COMMIT copies again on the next start
      void'(sched_frame(I_TEX, 1, 22));
      wait_until(last_sof + 40);
      rd_expect(A_CONTROL, 32'h0);
    end

    // staging write around the clear: refused up to and on the clear edge
    foreach (sweep[j]) begin
      parity = sweep[j] / 16;
      k = sweep[j] % 16 - 4;
      wait_drain();
      poll_commit_clear();
      stage_config(C_DEFAULT, 16, 16);
      wr(A_CONTROL, 32'h1);
      s = sof_with_parity(parity == 1, 60);
      void'(sched_frame(I_TEX, 0, 22, 0, 0, 1, s));
      t = s + e_clear[parity] + k;
      axi_write_at(t, A_EPSILON, 32'h0ABCD, 4'hF, resp);
      if (resp != ((k > 0) ? OKAY : SLVERR))
        err($sformatf("staging write at clear %0d (start on %s edge): bresp %0d", k,
                      parity == 1 ? "a cfg_clk" : "a clk-only", resp));
      rd_expect(A_EPSILON, (k > 0) ? 32'h0ABCD : 32'(cfg_eps[C_DEFAULT]));
      wr(A_EPSILON, 32'(cfg_eps[C_DEFAULT]));
    end
    wait_drain();
    expect_status(0, "end of run");
  endtask

  // run core_reset: rst_n alone in traffic, with transfers in flight, and with a half-written staging set
  task automatic run_core_reset();
    logic [31:0] v;
    logic [1:0] resp;
    longint s, r;
    watchdog_at = cyc + 200000;
    commit_config(C_STRONG, 16, 16);
    void'(sched_frame(I_TEX, 0, 22));
    void'(sched_frame(I_FULL, 0, 22));
    // (7) a committed curve survives rst_n in mid-frame, with a write response pending across it
    commit_config(C_DARK, 16, 16);
    s = sched_frame(I_TEX, 0, 24);
    r = s + 9 * 24 + 7;
    cancel_beats(r);
    // a start of frame and a read in the first cycle after the reset
    nxt_sof = r + 6;
    last_drain = r + 6;
    void'(sched_frame(I_TEX, 1, 24, 0, 0, 1, r + 6));
    fork
      core_reset_at(r, 6);
      begin
        logic [1:0] r1;
        wait_until(r - 8);
        axi_write(A_EPSILON, 32'(cfg_eps[C_DARK]), 4'hF, r1, 0, 0, 8);
        if (r1 != OKAY) err("write across rst_n not answered OKAY");
      end
      begin
        logic [31:0] v1;
        logic [1:0] r2;
        wait_until(r + 1);
        axi_read_at(cfg_edge_at_or_after(r + 6) + 2, A_STATUS, v1, r2);
      end
    join
    void'(sched_frame(I_TEX, 0, 22));
    wait_drain();
    expect_status(0, "after rst_n");
    rd(A_STATUS, v);
    if (v[15:8] != 8'd2) err($sformatf("FRAME_COUNT %0d, expected 2 after rst_n", v[15:8]));
    rd_expect(A_CONTROL, 32'h0);
    // COMMIT set before a reset without traffic stays and copies on the next start
    stage_config(C_STRONG, 16, 16);
    wr(A_CONTROL, 32'h1);
    r = cyc + 20;
    core_reset_at(r, 5);
    nxt_sof = r + 5;
    rd_expect(A_CONTROL, 32'h1);
    void'(sched_frame(I_TEX, 0, 22));
    poll_commit_clear();
    void'(sched_frame(I_TEX, 1, 22));
    wait_drain();
    // half-written staging set at the reset, the next frame keeps the committed set
    wr(A_EPSILON, 32'(cfg_eps[C_MAXEPS]));
    for (int k = 0; k <= seg / 2; k++) wr(A_CURVE + 10'(4 * k), 32'(cfg_knot[C_DARK][k]));
    s = sched_frame(I_TEX, 0, 22);
    r = s + 8 * 22 + 3;
    cancel_beats(r);
    core_reset_at(r, 4);
    nxt_sof = r + 4;
    last_drain = r + 4;
    void'(sched_frame(I_TEX, 1, 22));
    void'(sched_frame(I_FULL, 0, 22));
    wait_drain();
    rd_expect(A_EPSILON, 32'(cfg_eps[C_MAXEPS]));
    rd_expect(A_CURVE, 32'(cfg_knot[C_DARK][0]));
    // complete and commit it
    for (int k = seg / 2 + 1; k <= seg; k++) wr(A_CURVE + 10'(4 * k), 32'(cfg_knot[C_DARK][k]));
    wr(A_EPSILON, 32'(cfg_eps[C_DARK]));
    wr(A_GAIN, 32'(cfg_gain[C_DARK]));
    wr(A_CONTROL, 32'h1);
    void'(sched_frame(I_TEX, 0, 22));
    void'(sched_frame(I_TEX, 1, 22));
    wait_drain();
    expect_status(0, "end of run");
    watchdog_at = cyc + 150000;
    reset_sweep();
  endtask

  // rst_n at its minimum on each slot of a line, and the next frame on the first edge after it.
  // Lines 9 and 17 reset in the middle of an output line, 22 and 23 while the bottom rows leave.
  task automatic reset_sweep();
    longint s, r;
    int ys [$];
    ys = '{2, 9, 17, 22, 23};
    foreach (ys[i])
      for (int o = 0; o < 22; o++) begin
        s = sched_frame(I_TEX, o[0], 22);
        r = s + ys[i] * 22 + o;
        cancel_beats(r);
        nxt_sof = r + 4;
        last_drain = r + 4;
        void'(sched_frame(I_TEX, ~o[0], 22, 0, 0, 1, r + 4));
        core_reset_at(r, 4);
        wait_drain();
      end
  endtask

  // run cfg_reset: cfg_rst_n alone in traffic and in transfers
  task automatic run_cfg_reset();
    logic [31:0] v;
    logic [1:0] resp, resp2;
    longint s, r;
    watchdog_at = cyc + 200000;
    commit_config(C_STRONG, 16, 16);
    void'(sched_frame(I_TEX, 0, 22));
    wait_drain();
    // a stray beat sets FRAME_ERROR, which cfg_rst_n must keep
    push_beat(cyc + 20, 20'h12345, 0, 0, 0);
    wait_clocks(40);
    s = sched_frame(I_TEX, 1, 22);
    void'(sched_frame(I_FULL, 0, 22));
    void'(sched_frame(I_TEX, 0, 22));
    // a write and a read wait for their responses when the reset comes
    r = cfg_edge_at_or_after(s + 5 * 22 + 3);
    fork
      begin
        wait_until(r - 20);
        axi_write(A_EPSILON, 32'h777, 4'hF, resp, 0, 0, 30);
        if (resp != LOST) err("write across cfg_rst_n got a response");
      end
      begin
        wait_until(r - 20);
        axi_read(A_GAIN, v, resp2, 0, 30);
        if (resp2 != LOST) err("read across cfg_rst_n got a response");
      end
      cfg_reset_at(r, 3);
      // a transfer in the first cycle after the reset
      begin
        wait_until(r + 1);
        axi_read_at(r + 8, A_GEOMETRY, v, resp, 1);
        if (v != 32'h02000200) err($sformatf("GEOMETRY %08h after cfg_rst_n", v));
      end
    join
    rd_expect(A_EPSILON, 32'd2560);
    rd_expect(A_GAIN, 32'd16);
    for (int k = 0; k <= seg; k++) rd_expect(A_CURVE + 10'(4 * k), 32'(reset_knot(k)));
    rd_expect(A_CONTROL, 32'h0);
    wait_drain();
    expect_status(FRAME_ERROR, "FRAME_ERROR kept through cfg_rst_n");
    rd(A_STATUS, v);
    if (v[15:8] != 8'd4) err($sformatf("FRAME_COUNT %0d, expected 4", v[15:8]));
    wr(A_STATUS, 32'h4);
    // the active set stays strong until the next commit
    void'(sched_frame(I_FULL, 1, 22));
    void'(sched_frame(I_TEX, 1, 22));
    wait_drain();
    // COMMIT pending at the reset: cleared, nothing copied
    stage_config(C_DARK, 16, 16);
    wr(A_CONTROL, 32'h1);
    r = cfg_edge_at_or_after(cyc + 10);
    cfg_reset_at(r, 2);
    rd_expect(A_CONTROL, 32'h0);
    void'(sched_frame(I_TEX, 0, 22));
    // the reset staging set after a commit gives 512x512, so stage a full set first
    commit_config(C_DARK, 16, 16);
    void'(sched_frame(I_TEX, 1, 22));
    void'(sched_frame(I_TEX, 0, 22));
    wait_drain();
    expect_status(0, "end of run");
  endtask

  // partial scene frame of nl lines at the minimum line period, ended by rst_n
  task automatic check_reset_set(int nl);
    longint s, r;
    s = nxt_sof;
    if (s < cyc + 20) s = cyc + 20;
    push_frame(s, I_SCENE, 0, 518, 0, 1, nl);
    r = s + (nl - 1) * 518 + 45 + 512 + 10;
    core_reset_at(r, 4);
    nxt_sof = r + 4;
    last_drain = r + 4;
  endtask

  // run reset_min: minimum resets from a random start and on every clock of the COMMIT exchange
  task automatic run_reset_min();
    longint s, r, rc;
    int k;
    int ks [$];
    logic [31:0] v;
    logic [1:0] resp;
    bit copied;
    logic [31:0] digest;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    watchdog_at = 400000;
    digest = 32'h0;
    for (int i = 0; i < 24; i++) begin
      @(negedge clk);
      digest = {digest[30:0], digest[31]} ^ {m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata,
                                              s_axil_rdata[15:0], s_axil_bvalid};
    end
    note($sformatf("outputs before reset hash to %08h", digest));
    // both together at their minimum, the first frame on the first edge after them. The
    // knot count is taken from the cases here, and read_id checks it against ID.
    while (cfg_clk != 1'b0) @(negedge clk);
    r = cyc + 3;
    s = r + 4;
    seg = cfg_nknot[C_DEFAULT] - 1;
    staging_reset();
    active_reset();
    push_frame(s, I_SCENE, 0, 518, 0, 1, 10);
    fork
      core_reset_at(r, 4);
      cfg_reset_at(r, 2);
    join
    read_id();
    r = s + 9 * 518 + 45 + 512 + 10;
    core_reset_at(r, 4);
    nxt_sof = r + 4;
    last_drain = r + 4;
    // rst_n alone, minimum, mid-frame
    commit_config(C_DEFAULT, 16, 16);
    s = sched_frame(I_TEX, 0, 22);
    r = s + 7 * 22 + 4;
    cancel_beats(r);
    nxt_sof = r + 4;
    last_drain = r + 4;
    void'(sched_frame(I_TEX, 1, 22, 0, 0, 1, r + 4));
    core_reset_at(r, 4);
    // cfg_rst_n alone, minimum, mid-frame
    s = sched_frame(I_TEX, 0, 22);
    cfg_reset_at(cfg_edge_at_or_after(s + 8 * 22), 2);
    void'(sched_frame(I_TEX, 1, 22));
    wait_drain();
    rd_expect(A_GEOMETRY, 32'h02000200);
    expect_status(0, "after minimum resets");

    // rst_n alone on each clock around the COMMIT copy
    ks = '{-1, 0, 1, 2, 3, 4};
    foreach (ks[i]) begin
      k = ks[i];
      note($sformatf("rst_n alone from start of frame %0d", k));
      wait_drain();
      poll_commit_clear();
      stage_config((k % 2 == 0) ? C_STRONG : C_DARK, 16, 16);
      wr(A_CONTROL, 32'h1);
      s = sched_frame(I_TEX, 0, 22);
      r = s + k;
      cancel_beats(r + 4);
      core_reset_at(r, 4);
      nxt_sof = r + 4;
      last_drain = r + 4;
      void'(sched_frame(I_TEX, 1, 22, 1));
      wait_until(last_sof + 30);
      poll_commit_clear();
    end

    // cfg_rst_n alone on each clock around the copy: a start before its first edge copies;
    // a start on that edge is the run sof_reset
    ks = '{-2, -1, 1, 2, 3, 4};
    foreach (ks[i]) begin
      k = ks[i];
      note($sformatf("cfg_rst_n alone from start of frame %0d", k));
      wait_drain();
      poll_commit_clear();
      stage_config(C_DEFAULT, 16, 16);
      wr(A_CONTROL, 32'h1);
      wait_drain();
      void'(sched_frame(I_TEX, 0, 22));
      poll_commit_clear();
      stage_config((k % 2 == 0) ? C_STRONG : C_DARK, 16, 16);
      wr(A_CONTROL, 32'h1);
      wait_drain();
      s = sched_frame(I_TEX, 1, 22, 0, 0, 1, sof_with_parity(k[0] == 1'b0, 40));
      void'(sched_frame(I_TEX, 0, 22));
      rc = s + k;
      if (rc[0] != 1'b1) seq_fault = 12;
      cfg_reset_at(rc, 2);
      rd_expect(A_CONTROL, 32'h0);
      rd_expect(A_GEOMETRY, 32'h02000200);
      wait_drain();
    end

    // both together on each clock around the copy: the active set is back to reset values
    ks = '{-1, 0, 1, 2, 3};
    foreach (ks[i]) begin
      k = ks[i];
      note($sformatf("both resets from start of frame %0d", k));
      wait_drain();
      poll_commit_clear();
      stage_config(C_STRONG, 16, 16);
      wr(A_CONTROL, 32'h1);
      s = sched_frame(I_TEX, 0, 22);
      r = s + k;
      rc = cfg_edge_at_or_after(r);
      cancel_beats(r + 4);
      fork
        core_reset_at(r, 4);
        cfg_reset_at(rc, 2);
      join
      nxt_sof = r + 4;
      last_drain = r + 4;
      rd_expect(A_CONTROL, 32'h0);
      check_reset_set(8);
      wait_clocks(20);
      commit_config(C_DEFAULT, 16, 16);
      void'(sched_frame(I_TEX, 0, 22));
    end
    wait_drain();
    expect_status(0, "end of run");
  endtask

  // run sof_reset: cfg_rst_n against a start of frame with COMMIT set. A first beat on the first
  // edge of the reset copies nothing, one a clock earlier copies the staging set.
  task automatic run_sof_reset();
    longint s;
    watchdog_at = cyc + 100000;
    commit_config(C_DEFAULT, 16, 16);
    void'(sched_frame(I_TEX, 0, 22));

    // first beat on the reset edge
    poll_commit_clear();
    stage_config(C_STRONG, 16, 16);
    wr(A_CONTROL, 32'h1);
    wait_drain();
    s = sched_frame(I_TEX, 1, 22, 0, 0, 1, sof_with_parity(1, 40));
    void'(sched_frame(I_TEX, 0, 22));
    cfg_reset_at(s, 2);
    rd_expect(A_CONTROL, 32'h0);
    rd_expect(A_GEOMETRY, 32'h02000200);
    wait_drain();
    if (!active_is(C_DEFAULT, 0)) err("bench: the set copied on the reset edge");

    // first beat one clock before it
    stage_config(C_DARK, 16, 16);
    wr(A_CONTROL, 32'h1);
    wait_drain();
    s = sched_frame(I_TEX, 0, 22, 0, 0, 1, sof_with_parity(0, 40));
    void'(sched_frame(I_TEX, 1, 22));
    cfg_reset_at(s + 1, 2);
    rd_expect(A_CONTROL, 32'h0);
    rd_expect(A_GEOMETRY, 32'h02000200);
    wait_drain();
    if (!active_is(C_DARK, 0)) err("bench: the set not copied a clock before the reset");
    expect_status(0, "end of run");
  endtask

  // STATUS W1C against a flag set two clocks before to two after the handshake edge, LINE, BLANK
  // and FRAME alike. The clear lands one clock after the handshake, so the flag survives only when
  // set after the handshake edge. Another flag, set long before, goes in the same write and must clear.
  task automatic status_sweep();
    int sweep [$];
    int flag, other, d;
    longint t;
    logic [31:0] v;
    logic [1:0] resp;
    // an entry is flag * 8 + offset + 4, flags LINE 1, BLANK 2, FRAME 4
    sweep = '{10, 11, 12, 13, 14, 18, 19, 20, 21, 22, 34, 35, 36, 37, 38};
    foreach (sweep[i]) begin
      flag = sweep[i] / 8;
      d = sweep[i] % 8 - 4;
      t = cfg_edge_at_or_after(cyc + 1800);
      if (flag == FRAME_ERROR) begin
        other = LINE_ERROR;
        push_bad_frame(t - 1600, 3, 64);
        push_beat(t + d, 20'h0, 0, 0, 0);
        nxt_sof = t + 200;
        last_drain = t + 200;
      end else begin
        other = FRAME_ERROR;
        push_beat(t - 1400, 20'h0, 0, 0, 0);
        push_bad_frame(t + d - 3 * 64 - ((flag == LINE_ERROR) ? 7 : 18), (flag == LINE_ERROR) ? 8 : 9, 64);
        nxt_sof = t + 20 * 64;
        last_drain = nxt_sof + 60;
      end
      wait_until(t - 30);
      expect_status(other, $sformatf("before W1C of %0d", flag));
      axi_write_at(t, A_STATUS, 32'(flag | other), 4'h1, resp);
      wait_drain();
      axi_read(A_STATUS, v, resp);
      if (v[2:0] != ((d > 0) ? 3'(flag) : 3'b000))
        err($sformatf("STATUS %08h after W1C of %0d with the flag set %0d clocks after the handshake", v,
                      flag | other, d));
      wr(A_STATUS, 32'h7);
    end
  endtask

  // run status_race: STATUS W1C on and around the edges that set the flags
  task automatic run_status_race();
    watchdog_at = cyc + 200000;
    commit_config(C_DEFAULT, 16, 16);
    void'(sched_frame(I_TEX, 0, 22));
    wait_drain();
    status_sweep();
    expect_status(0, "end of run");
    void'(sched_frame(I_TEX, 1, 22));
    wait_drain();
  endtask

  // one malformed frame of tex16 at period p; kind picks the fault
  function automatic void push_bad_frame(longint s, int kind, int p);
    int tag;
    longint t;
    bit u, l;
    tag = make_tag(I_TEX, 0, 0);
    t = s;
    for (int y = 0; y < tex_h; y++) begin
      if (y > 0) t += (kind == 5 && y == 5) ? 19 : p;
      for (int x = 0; x < tex_w; x++) begin
        u = (y == 0 && x == 0) || (kind == 6 && y == 4 && x == 7);
        l = (x == 15);
        if (kind == 4 && y == 3) l = (x == 7);
        if (kind == 8 && y == 3 && x == 7) l = 1;
        if (kind == 2 && y == 3) l = 0;
        if (kind == 1 && y == 3 && x >= 14) continue;
        if (kind == 1 && y == 3 && x == 13) l = 1;
        if (kind == 3 && y == 3 && x == 5) continue;
        push_beat(t + x, in_pixel(I_TEX, 0, y, x), u, l, tag);
      end
      if (kind == 9 && y == 3) push_beat(t + 18, 20'h9, 0, 0, tag);
      if (kind == 2 && y == 3) begin
        push_beat(t + 16, 20'h1, 0, 0, tag);
        push_beat(t + 17, 20'h2, 0, 1, tag);
      end
    end
    if (kind == 7)
      for (int x = 0; x < tex_w; x++) push_beat(t + 30 + x, 20'h3, 0, x == tex_w - 1, tag);
  endfunction

  // run malformed: each fault sets its flag, W1C clears it, the next frame is exact
  task automatic run_malformed();
    longint s, r, last;
    int want, kind;
    int kinds [$];
    watchdog_at = cyc + 200000;
    commit_config(C_DEFAULT, 16, 16);
    void'(sched_frame(I_TEX, 0, 22));
    wait_drain();
    expect_status(0, "clean frame");
    // 1 short line, 2 long line, 3 missing beat, 4 tlast misplaced, 5 blanking under six,
    // 6 tuser inside a line, 7 a line beyond HEIGHT
    kinds = '{1, 2, 3, 4, 5, 6, 7};
    foreach (kinds[i]) begin
      kind = kinds[i];
      s = cyc + 20;
      push_bad_frame(s, kind, 64);
      nxt_sof = s + 15 * 64 + 6 * 64 + 22;
      last_drain = nxt_sof + 60;
      wait_drain();
      case (kind)
        2, 5: want = LINE_ERROR | BLANK_ERROR;
        6, 7: want = FRAME_ERROR;
        default: want = LINE_ERROR;
      endcase
      expect_status(want, $sformatf("fault %0d", kind));
      clear_status();
      void'(sched_frame(I_TEX, kind[0], 22));
      wait_drain();
      expect_status(0, $sformatf("frame after fault %0d", kind));
    end
    // a start of frame between flush lines
    s = sched_frame(I_TEX, 0, 40, 0, 0, 0);
    last = s + 15 * 40;
    nxt_sof = last + 2 * 40 + 30;
    void'(sched_frame(I_TEX, 1, 22, 0, 0, 1, nxt_sof));
    wait_drain();
    expect_status(FRAME_ERROR, "start during flush lines");
    clear_status();
    // a lone tuser beat inside a flush line
    s = sched_frame(I_TEX, 0, 40, 0, 0, 0);
    push_beat(s + 15 * 40 + 2 * 40 + 5, 20'h5, 1, 0, 0);
    wait_drain();
    expect_status(BLANK_ERROR, "beat in a flush line");
    clear_status();
    void'(sched_frame(I_TEX, 1, 22));
    wait_drain();
    expect_status(0, "after the flush line fault");
    // beats before any tuser after rst_n
    r = cyc + 10;
    core_reset_at(r, 4);
    for (int x = 0; x < tex_w; x++) push_beat(cyc + 10 + x, 20'h100 + 20'(x), 0, x == tex_w - 1, 0);
    wait_clocks(40);
    expect_status(FRAME_ERROR, "beats before tuser");
    clear_status();
    nxt_sof = cyc;
    void'(sched_frame(I_TEX, 0, 22));
    void'(sched_frame(I_TEX, 1, 22));
    wait_drain();
    expect_status(0, "end of run");
  endtask

  // run axil: register map, strobes, errors, same-edge access, FRAME_COUNT, back-pressure
  task automatic run_axil();
    logic [9:0] odd_addr [$];
    logic [31:0] v, d;
    logic [1:0] resp, resp2;
    logic [9:0] a;
    longint t, s;
    int k;
    watchdog_at = cyc + 200000;
    lag_random = 1;
    odd_addr = '{10'h101, 10'h102, 10'h103, 10'h105, 10'h106, 10'h107, 10'h00D, 10'h011, 10'h015, 10'h006, 10'h009,
                 10'h3FF};
    // reset values
    rd_expect(A_ID, {16'h4C54, 8'h01, 8'(seg)});
    rd_expect(A_CONTROL, 32'h0);
    rd_expect(A_STATUS, 32'h0);
    rd_expect(A_GEOMETRY, 32'h02000200);
    rd_expect(A_EPSILON, 32'd2560);
    rd_expect(A_GAIN, 32'd16);
    for (k = 0; k <= seg; k++) rd_expect(A_CURVE + 10'(4 * k), 32'(reset_knot(k)));
    // unmapped, misaligned, ID
    rd_expect(A_CURVE + 10'(4 * (seg + 1)), 32'h0, SLVERR);
    rd_expect(10'h3FC, 32'h0, SLVERR);
    rd_expect(10'h018, 32'h0, SLVERR);
    rd_expect(10'h0FC, 32'h0, SLVERR);
    rd_expect(10'h00E, 32'h0, SLVERR);
    rd_expect(10'h001, 32'h0, SLVERR);
    rd_expect(10'h102, 32'h0, SLVERR);
    rd_expect(10'h013, 32'h0, SLVERR);
    wr(A_ID, 32'h0, 4'hF, SLVERR);
    wr(10'h018, 32'hFFFFFFFF, 4'hF, SLVERR);
    wr(A_CURVE + 10'(4 * (seg + 1)), 32'h123, 4'hF, SLVERR);
    wr(10'h3FC, 32'h1, 4'hF, SLVERR);
    wr(10'h011, 32'h0, 4'hF, SLVERR);
    wr(10'h00D, 32'h00100010, 4'hF, SLVERR);
    wr(10'h106, 32'h0, 4'hF, SLVERR);
    rd_expect(A_ID, {16'h4C54, 8'h01, 8'(seg)});
    rd_expect(A_EPSILON, 32'd2560);
    rd_expect(A_CURVE, 32'h0);
    // GEOMETRY range
    wr(A_GEOMETRY, {6'h0, 10'd512, 6'h0, 10'd15}, 4'hF, SLVERR);
    wr(A_GEOMETRY, {6'h0, 10'd15, 6'h0, 10'd512}, 4'hF, SLVERR);
    wr(A_GEOMETRY, {6'h0, 10'd513, 6'h0, 10'd16}, 4'hF, SLVERR);
    wr(A_GEOMETRY, {6'h0, 10'd16, 6'h0, 10'd1023}, 4'hF, SLVERR);
    wr(A_GEOMETRY, 32'h0, 4'hF, SLVERR);
    wr(A_GEOMETRY, {6'h3F, 10'd16, 6'h3F, 10'd16}, 4'hF, OKAY);
    rd_expect(A_GEOMETRY, 32'h00100010);
    wr(A_GEOMETRY, 32'h00000200, 4'h3, OKAY);
    wr(A_GEOMETRY, 32'h00000100, 4'h2, OKAY);
    wr(A_GEOMETRY, 32'h02000000, 4'h8, SLVERR);
    wr(A_GEOMETRY, 32'h01000000, 4'h8, OKAY);
    wr(A_GEOMETRY, 32'h00200000, 4'h4, OKAY);
    rd_expect(A_GEOMETRY, 32'h01200100);
    wr(A_GEOMETRY, {6'h0, 10'd16, 6'h0, 10'd16});
    // strobes byte by byte, values from the model
    for (int b = 0; b < tex_w; b++) begin
      wr(A_EPSILON, $urandom, 4'(1 << (b % 4)));
      rd(A_EPSILON, v);
      wr(A_GAIN, $urandom, 4'(1 << (b % 4)));
      rd(A_GAIN, v);
      a = A_CURVE + 10'(4 * int'($urandom_range(0, seg)));
      wr(a, $urandom, 4'($urandom));
      rd(a, v);
      wr(A_GEOMETRY, {6'h0, 10'($urandom_range(16, 512)), 6'h0, 10'($urandom_range(16, 512))}, 4'($urandom));
      rd(A_GEOMETRY, v);
    end
    for (k = 0; k <= seg; k++) wr(A_CURVE + 10'(4 * k), $urandom);
    for (k = 0; k <= seg; k++) rd(A_CURVE + 10'(4 * k), v);
    wr(A_EPSILON, 32'hFFFFFFFF);
    rd_expect(A_EPSILON, 32'h000FFFFF);
    wr(A_GAIN, 32'hFFFFFFFF);
    rd_expect(A_GAIN, 32'h000000FF);
    wr(A_CURVE, 32'hFFFFFFFF);
    rd_expect(A_CURVE, 32'h00000FFF);
    // CONTROL writing 0 or a masked 1 does nothing
    wr(A_CONTROL, 32'hFFFFFFFE);
    wr(A_CONTROL, 32'h1, 4'hE);
    rd_expect(A_CONTROL, 32'h0);
    // read and write of one address on the same edge
    wait_clocks(20);
    t = cfg_edge_at_or_after(cyc + 12);
    fork
      axi_write_at(t, A_EPSILON, 32'h4321, 4'hF, resp);
      axi_read_at(t, A_EPSILON, v, resp2);
    join
    if (v != 32'h000FFFFF) err($sformatf("same-edge read returned %08h", v));
    rd_expect(A_EPSILON, 32'h4321);
    t = cfg_edge_at_or_after(cyc + 12);
    fork
      axi_write_at(t, A_GAIN, 32'h21, 4'hF, resp);
      axi_read_at(t, A_GAIN, v, resp2);
    join
    if (v != 32'hFF) err($sformatf("same-edge read returned %08h", v));
    // address and data in different cycles, both orders
    lag_random = 0;
    begin
      logic [1:0] r3;
      axi_write(A_EPSILON, 32'h11, 4'hF, r3, 0, 3, 0);
      axi_write(A_EPSILON, 32'h22, 4'hF, r3, 4, 0, 0);
      axi_write(A_EPSILON, 32'h33, 4'hF, r3, 1, 2, 5);
    end
    rd_expect(A_EPSILON, 32'h33);
    // back-pressure, the next request waits for the response
    fork
      begin
        logic [1:0] r4;
        axi_write(A_EPSILON, 32'h44, 4'hF, r4, 0, 0, 9);
      end
      begin
        logic [1:0] r5;
        wait_clocks(2);
        axi_write(A_EPSILON, 32'h55, 4'hF, r5, 0, 0, 0);
      end
      begin
        logic [31:0] v2;
        logic [1:0] r6;
        axi_read(A_EPSILON, v2, r6, 1, 10);
      end
      begin
        logic [31:0] v3;
        logic [1:0] r7;
        wait_clocks(2);
        axi_read(A_GAIN, v3, r7, 0, 7);
      end
    join
    rd_expect(A_EPSILON, 32'h55);
    lag_random = 1;
    // misaligned reads over non-zero registers
    wr(A_CURVE, 32'h5A5);
    wr(A_CURVE + 10'h4, 32'hA5A);
    foreach (odd_addr[i]) rd_expect(odd_addr[i], 32'h0, SLVERR);

    // every knot, and the one past the last, with its low address bits set alone and together.
    // The knots hold values with their low bits set, so a misaligned hit cannot read as 0.
    for (k = 0; k <= seg; k++) wr(A_CURVE + 10'(4 * k), 32'((k * 12'h1D3 + 12'h5A7) | 3));
    for (k = 0; k <= seg + 1; k++) begin
      a = A_CURVE + 10'(4 * k);
      for (int low = 1; low < 4; low++) begin
        rd_expect(a | 10'(low), 32'h0, SLVERR, "misaligned CURVE read");
        wr(a | 10'(low), 32'hFFFFFFFF, 4'hF, SLVERR);
      end
      if (k <= seg) rd_expect(a, 32'((k * 12'h1D3 + 12'h5A7) | 3) & 32'hFFF, OKAY, "CURVE after misaligned writes");
    end
    // restore a full 16x16 set
    stage_config(C_DEFAULT, 16, 16);
    wr(A_CONTROL, 32'h1);
    void'(sched_frame(I_TEX, 0, 22));
    wait_drain();
    // STATUS W1C and FRAME_COUNT: 260 lone starts of frame, each cutting the last
    rd(A_STATUS, d);
    s = cyc + 20;
    for (k = 0; k < 260; k++) push_beat(s + 24 * k, 20'h0, 1, 0, 0);
    nxt_sof = s + 24 * 260;
    last_drain = nxt_sof;
    wait_drain();
    rd(A_STATUS, v);
    if (v[15:8] != d[15:8] + 8'd4 || v[2:0] != 3'(FRAME_ERROR | LINE_ERROR)) err($sformatf("STATUS %08h after 260 starts", v));
    wr(A_STATUS, 32'h3);
    expect_status(FRAME_ERROR, "W1C of other bits");
    wr(A_STATUS, 32'h4, 4'h2);
    expect_status(FRAME_ERROR, "W1C without strobe");
    wr(A_STATUS, 32'hFFFFFF04, 4'hF);
    rd_expect(A_STATUS, {16'h0, d[15:8] + 8'd4, 8'h0});
    // the frames after it are exact, and LINE and BLANK clear one at a time
    void'(sched_frame(I_TEX, 0, 22));
    s = cyc + 20;
    wait_drain();
    push_beat(cyc + 10, 20'h0, 1, 0, 0);
    push_beat(cyc + 14, 20'h0, 0, 1, 0);
    push_beat(cyc + 10 + 16, 20'h0, 0, 0, 0);
    nxt_sof = cyc + 10 + 22 * 16 + 22 * 6 + 40;
    last_drain = nxt_sof;
    wait_drain();
    rd(A_STATUS, v);
    wr(A_STATUS, 32'h1);
    rd(A_STATUS, v);
    wr(A_STATUS, 32'h2);
    rd(A_STATUS, v);
    wr(A_STATUS, 32'h4);
    expect_status(0, "all cleared");
    void'(sched_frame(I_TEX, 1, 22));
    wait_drain();
  endtask

  // ------------------------------------------------------------------
  // start

  task automatic init_all();
    cyc = 0;
    watchdog_at = 2000000;
    errors = 0;
    max_errors = 20;
    first_error = "";
    idle_noise = 1;
    lag_random = 1;
    judge_px = 0;
    judge_axi = 0;
    axi_prev_ok = 0;
    in_used = 0;
    exp_used = 0;
    for (int i = 0; i < N_IMG; i++) begin
      in_base[i] = -1;
      for (int c = 0; c < N_CFG; c++) exp_base[i][c] = -1;
    end
    for (int c = 0; c < N_CFG; c++) begin
      cfg_ok[c] = 0;
      cfg_eps[c] = 0;
      cfg_gain[c] = 0;
      cfg_nknot[c] = 0;
      for (int k = 0; k <= 64; k++) cfg_knot[c][k] = 0;
    end
    seg = 32;
    staging_reset();
    active_reset();
    commit = 0;
    commit_unknown = 0;
    commit_copy_at = -1;
    commit_clear_at = -1;
    commit_written = 0;
    flags = 3'b000;
    fcount = 8'd0;
    st_hist_edge.delete();
    st_hist_old.delete();
    for (int s = 0; s < SLOTS; s++) begin
      pw_valid[s] = 0;
      pw_edge[s] = -1;
      pw_addr[s] = 10'h0;
      pw_data[s] = 32'h0;
      pw_strb[s] = 4'h0;
      pw_done[s] = 0;
      pw_fuzzy[s] = 0;
      pw_exp[s] = OKAY;
      pr_valid[s] = 0;
      pr_edge[s] = -1;
      pr_addr[s] = 10'h0;
      pr_done[s] = 0;
      pr_resolve[s] = 0;
      pr_exp[s] = OKAY;
      pr_nok[s] = 0;
      for (int i = 0; i < 8; i++) pr_ok[s][i] = 32'h0;
    end
    aw_busy = 0;
    b_busy = 0;
    ar_busy = 0;
    r_busy = 0;
    for (int i = 0; i < 2; i++) begin
      ws_req[i] = 0;
      rs_req[i] = 0;
      ws_resp[i] = OKAY;
      rs_resp[i] = OKAY;
      rs_data[i] = 32'h0;
      ws_edge[i] = -1;
      rs_edge[i] = -1;
    end
    last_w_edge = -1;
    last_r_edge = -1;
    p_awready = 0;
    p_bvalid = 0;
    p_arready = 0;
    p_rvalid = 0;
    p_bresp = 2'b00;
    p_rresp = 2'b00;
    p_rdata = 32'h0;
    g_have = 0;
    g_busy = 0;
    g_flushline = 0;
    g_w = 512;
    g_h = 512;
    g_lines = 0;
    g_flush = 0;
    g_slot = 0;
    g_period = 0;
    g_frame = -1;
    g_last_start = 0;
    g_next_flush = -1;
    for (int f = 0; f < FR; f++) begin
      fr_img[f] = -1;
      fr_rot[f] = 0;
      fr_must[f] = 0;
      fr_exp[f] = -1;
      fr_cfg[f] = -1;
      fr_w[f] = 0;
      fr_h[f] = 0;
      fr_taint[f] = 0;
      for (int y = 0; y < MAX_LINES; y++) fr_ls[f][y] = 0;
    end
    oq.delete();
    px_checked = 0;
    px_unchecked = 0;
    lat_min = 64'h7FFFFFFFFFFFFFFF;
    lat_max = -1;
    lat_first = -1;
    ppc_open = 0;
    ppc_first = 0;
    ppc_count = 0;
    ppc_min = 1000.0;
    ppc_lines = 0;
    bq.delete();
    bq_last = 0;
    drv_tag = 0;
    seq_fault = 0;
    tex_w = img_width(I_TEX);
    tex_h = img_height(I_TEX);
    jobs.delete();
    jb_on = 0;
    jb_y = 0;
    jb_t = 0;
    nxt_sof = 0;
    last_sof = -1;
    last_drain = 0;
    for (int c = 0; c < N_CFG; c++) load_config(c);
    // inputs
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axis_tdata = 20'h0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axil_awaddr = 10'h0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 10'h0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    clk = 1'b0;
    cfg_clk = 1'b0;
  endtask

  task automatic clock_gen();
    forever begin
      #(half_ns);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(half_ns);
      clk = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.86;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    half_ns = period_ns / 2.0;
    quarter_ns = period_ns / 4.0;
    begin
      int keep;
      keep = max_errors;
      init_all();
      max_errors = keep;
    end
    if (test_name == "reset_min") begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
    end
    load_sets(run_images(test_name));
    fork
      clock_gen();
    join_none
    $display("test %s, clk %0.3f ns", test_name, period_ns);
    // reset_min makes its own power-up from a random state
    if (test_name != "reset_min") begin
      power_up();
      read_id();
    end
    case (test_name)
      "workload":   run_workload();
      "small":      run_small();
      "shapes":     run_shapes();
      "commit":     run_commit();
      "core_reset": run_core_reset();
      "cfg_reset":  run_cfg_reset();
      "reset_min":  run_reset_min();
      "malformed":  run_malformed();
      "axil":       run_axil();
      "gating":     run_gating();
      "sof_reset":  run_sof_reset();
      "status_race": run_status_race();
      default:      bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
