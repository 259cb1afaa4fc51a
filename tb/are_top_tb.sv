`timescale 1ns/1ps

module are_top_tb;
  import are_tb_pkg::*;

  localparam int FLIT = 544;
  localparam int NLINES = 256;

  localparam int CL_LOAD = 0;
  localparam int CL_PARTIAL = 1;
  localparam int CL_BARRIER = 2;
  localparam int CL_CREDIT = 3;
  localparam int CL_DROP = 4;
  localparam int CL_PAIRED = 5;
  localparam int CL_COPY = 6;

  // cycles from the trigger to the bench seeing a barrier flit placed in the cycle that it is due, which is on
  // the pins 11 cycles after its placement
  localparam int BARRIER_ARRIVE_LATENCY = 15;
  localparam int BARRIER_STEP_LATENCY = 12;

  localparam logic [11:0] A_CTRL = 12'h000;
  localparam logic [11:0] A_TILE = 12'h004;
  localparam logic [11:0] A_EPOCH = 12'h008;
  localparam logic [11:0] A_LINES = 12'h00c;
  localparam logic [11:0] A_APPLY = 12'h010;
  localparam logic [11:0] A_APPLIED = 12'h014;
  localparam logic [11:0] A_STATUS = 12'h018;
  localparam logic [11:0] A_ERR = 12'h01c;
  localparam logic [11:0] A_IRQEN = 12'h020;
  localparam logic [11:0] A_DROPS = 12'h024;
  localparam logic [11:0] A_ACCEPT0 = 12'h028;
  localparam logic [11:0] A_ACCEPT1 = 12'h02c;
  localparam logic [11:0] A_PARKS = 12'h030;
  localparam logic [11:0] A_HOLDS = 12'h034;
  localparam logic [11:0] A_RESULTS = 12'h038;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ports
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  logic link0_rx_valid = 0;
  logic link1_rx_valid = 0;
  logic [FLIT-1:0] link0_rx_flit = '0;
  logic [FLIT-1:0] link1_rx_flit = '0;
  logic link0_ready;
  logic link1_ready;
  logic link0_rx_credit;
  logic link1_rx_credit;
  logic link0_rx_hold;
  logic link1_rx_hold;
  logic link0_tx_valid;
  logic link1_tx_valid;
  logic [FLIT-1:0] link0_tx_flit;
  logic [FLIT-1:0] link1_tx_flit;
  logic link0_tx_credit = 0;
  logic link1_tx_credit = 0;
  logic barrier_arrive = 0;
  logic barrier_done;
  logic axi_awvalid = 0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  are_top dut (.*);

  // link views
  logic [1:0] ready_w;
  logic [1:0] rx_credit_w;
  logic [1:0] rx_hold_w;
  logic [1:0] tx_valid_w;
  logic [FLIT-1:0] tx_flit_w [2];
  assign ready_w = {link1_ready, link0_ready};
  assign rx_credit_w = {link1_rx_credit, link0_rx_credit};
  assign rx_hold_w = {link1_rx_hold, link0_rx_hold};
  assign tx_valid_w = {link1_tx_valid, link0_tx_valid};
  assign tx_flit_w[0] = link0_tx_flit;
  assign tx_flit_w[1] = link1_tx_flit;

  typedef struct {
    logic [FLIT-1:0] flit;
    int cls;
    int line;
    int round_index;
    int gen;
    int partner_index;
    int drop_bit;
    bit owed;
    bit take_credits;
    bit credits_set;
    bit lanes_set;
    int tag;
    int pres;
    int first;
    int holds;
    int held_at;
    bit late;
    int epoch_holds;
    int due;
  } flit_t;

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int errors;
  int cyc;
  realtime last_core_rise;
  realtime last_reg_rise;
  bit monitor_on;
  bit running;
  bit core_window;
  bit offer_while_down;
  bit restarted;
  int progress_cycle;
  int watchdog_cycles;
  int trace_line = -1;

  // applied configuration, as the bench expects it
  int tile;
  int epoch;
  int lines_active;

  // knobs
  int present_pct;
  int send_pct;
  int early_pct;
  int load_pct;
  int gap_min;
  int grant;
  int return_min;
  int return_max;
  int partner_delay_max;
  int credit_flit_after;
  int load_link_mode;
  bit strict;
  bit junk_idle;
  bit host_on;
  bit partners_on;
  bit barriers_on;
  int bar_pct;
  int line_lo;
  int line_hi;
  int data_mode;
  int bar_goal;
  bit hold_partner5_barrier;
  bit partner5_waits;
  int paired_pct;
  int hold_limit;
  bit partner_off [6];
  bit defer_credit [6];
  int release_tag;
  int release_offset;
  int release_at;

  // per line
  int done_cnt [NLINES];
  int gen_cnt [NLINES];
  int seq_goal [NLINES];
  bit load_issued [NLINES];
  bit load_taken [NLINES];
  int load_link [NLINES];
  int egress_round [NLINES];
  int egress_last [NLINES];
  int egress_kind [NLINES][6];
  int psent [NLINES][6];
  int ptaken [NLINES][6];
  int last_taken [NLINES][6][2];
  int take_edge [NLINES][2][7];
  bit line_strict [NLINES];
  logic [31:0] own_part [NLINES][2][7][16];
  logic [31:0] partner_part [NLINES][2][6][16];
  logic [31:0] captured [NLINES][16];

  // per partner
  int share [6] = '{11, 11, 11, 11, 10, 10};
  int pcred [6];
  int powed [6];
  int powed_due [6][$];
  int plast [6];
  int eng_returned [6];
  int owed_basis [6];
  int eng_sent_to [6];
  int eng_taken_from [6];
  int eng_paired_to [6];
  int deferred [6][NLINES];

  // barrier
  int bar_arrivals;
  int bar_done_cnt;
  int bar_egress_num;
  int bar_egress_round;
  int bar_sent [6];
  int bar_taken [6];
  int bar_arrive_at;
  int bar_arrive_cyc [64];
  int bar_taken_cyc [6][64];
  int bar_pin_cyc;
  bit bar_wait_on;
  int bar_wait_count;
  int bar_wait_most;
  int bar_latency_least [2];
  int bar_done_total;

  // router
  flit_t rq [2][$];
  flit_t awaiting [2][$];
  flit_t unanswered [2][$];
  int icred [2];
  int avail [2];
  int tx_pending [2];
  int return_due [2][$];
  bit ready_seen [2];
  int fall_cyc [2];
  int ready_rise_cyc;
  bit tx_stop [2];
  int pulse_from;
  int pulse_to;
  int pulse_cyc [$];
  bit enable_clearing;
  int quiet_cyc;

  // counts since the last core reset
  int n_taken [2];
  int n_taken_load [2];
  int n_holds;
  int n_drops;
  int n_results;
  int n_parkable;
  logic [7:0] exp_err;
  int window_lo;
  int window_hi;
  int window_taken [2];
  int window_demand [2];
  int max_latency;
  int lat_hist [32];
  int tag_holds [48];
  int tag_taken [48];
  int tag_pres [48];
  int order_signature;
  int empty_credit_flits;

  // hold rules seen at the link
  bit prompt;
  int prompt_wait;
  flit_t later [2][$];
  int later_at [2][$];
  int hold_pres_tag;
  int hold_pres [$];
  bit epoch_watch;
  bit resp_log_on;
  int resp_cycle [$];
  int resp_state [$];
  logic [1:0] epoch_links;
  int epoch_old;
  int epoch_new;
  int transit_end;
  int transit_flits;
  int credit_flits [6];
  int credit_carried [6];
  int bar_flits0;
  int last_calm_cyc;
  int tag_resp [48];
  int tag_calm [48];
  bit hold_hist [2][64];
  int epoch_hold_cyc;
  int most_holds;
  int yield_cycles;
  int yield_holds;

  // link-0 egress during a grant stream, keyed by the cycle in which the bench sees a flit or by a decision cycle
  localparam int EG_NONE = 0;
  localparam int EG_SUM = 1;
  localparam int EG_OWED = 2;
  localparam int EG_SIDE = 3;
  localparam int EG_OTHER = 4;
  bit grant_watch;
  int watch_from;
  int watch_to;
  bit yield_at [int];
  int eg_line [int];
  int pipe1_line [int];
  bit pipe1_held [int];
  int pipe0_flits;
  int last_tx0;
  int last_pulse0;
  int eg_kind [int];
  int eg_after [int];
  int res_seen [int];
  bit pulse0 [int];
  int side_due [int];
  bit side_bound [int];

  // credit flits seen at the link
  bit zero_hist [6][64];
  bit sent_hist [6][64];
  int credit_seen [6];

  // fp32 vectors from the model
  logic [31:0] vec_fp32 [0:3*4096];
  localparam int PATTERN_BASE = 64 * 16 + 13 * 16;
  localparam int PATTERN_ROWS = 76;
  localparam int PATTERN_SIZE = 14 * 16;
  localparam int REDUCE_WORDS = PATTERN_BASE + PATTERN_ROWS * PATTERN_SIZE;
  logic [31:0] vec_reduce [0:REDUCE_WORDS];

  logic [31:0] rng_state;
  int n_tiles = 64;
  int n_lanes = 16;
  int n_rounds = 6;
  int n_vectors = 4096;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int urange(input int lo, input int hi);
    if (hi <= lo) begin
      return lo;
    end
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic bit chance(input int pct);
    return int'(rnd() % 100) < pct;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cyc, text);
    if (errors >= 8) begin
      $finish;
    end
  endfunction

  function automatic int partner_of(input int k);
    return tile ^ (1 << k);
  endfunction

  function automatic int link_of(input int k);
    return (k < 3) ? 0 : 1;
  endfunction

  // line data: loaded lanes of every tile, reduced by recursive doubling
  function automatic logic [31:0] hash32(input int a, input int b, input int c, input int d);
    logic [31:0] h;
    h = 32'h9e3779b9 ^ 32'(seed);
    h = (h ^ 32'(a)) * 32'h85ebca6b;
    h = (h ^ (h >> 13) ^ 32'(b)) * 32'hc2b2ae35;
    h = (h ^ (h >> 16) ^ 32'(c)) * 32'h27d4eb2f;
    h = (h ^ (h >> 15) ^ 32'(d)) * 32'h165667b1;
    return h ^ (h >> 16);
  endfunction

  function automatic logic [31:0] special_value(input logic [31:0] h);
    case (h[4:0])
      0: return 32'h00000000;
      1: return 32'h80000000;
      2: return 32'h7f800000;
      3: return 32'hff800000;
      4: return 32'h7fc00000;
      5: return 32'hffc00001;
      6: return 32'h7f800001;
      7: return 32'hff812345;
      8: return 32'h00000001;
      9: return 32'h80000001;
      10: return 32'h007fffff;
      11: return 32'h807fffff;
      12: return 32'h00800000;
      13: return 32'h7f7fffff;
      14: return 32'hff7fffff;
      15: return {h[31], 8'h00, h[27:5]};
      16: return {h[31], 8'hfe, h[27:5]};
      17: return {h[31], 8'h01, h[27:5]};
      default: return {h[31], 8'(8'd120 + h[7:5]), h[27:5]};
    endcase
  endfunction

  // designed lines of the model: tile 45 and its partners load, every other tile loads +0
  function automatic int pattern_row(input int line, input int gen);
    if (data_mode != 3) begin
      return -1;
    end
    return (line + 41 * gen) % PATTERN_ROWS;
  endfunction

  // bench-designed lines: lanes 4s take a round-3 sum that rounds up through bits 10:0 and 26:19 with a zero
  // between them, and lanes 4s+2 take operands of opposite sign that first differ in bit 15 (a subnormal load
  // on even lines, a round-0 pair on odd lines)
  function automatic logic [31:0] designed_value(input int line, input int t, input int lane);
    logic [31:0] h;
    h = hash32(line, 11, t, lane);
    case (lane % 4)
      0: begin
        if (t == tile) begin
          return 32'h3ff807ff;
        end
        return (t == (tile ^ 8)) ? ((line % 2 == 0) ? 32'h33c00000 : 32'h33800000) : 32'h0;
      end
      2: begin
        if (line % 2 == 0) begin
          return (t == tile) ? 32'h0000c001 + 32'(h[9:0]) : 32'h0;
        end
        if (t == tile) begin
          return 32'hbf800000;
        end
        return (t == (tile ^ 1)) ? 32'h3f808000 : 32'h0;
      end
      default: return {h[31], 8'(8'd112 + h[30:27]), h[22:0]};
    endcase
  endfunction

  function automatic logic [31:0] lane_value(input int line, input int gen, input int t, input int lane);
    logic [31:0] h;
    int row;
    if (data_mode == 4) begin
      return designed_value(line, t, lane);
    end
    row = pattern_row(line, gen);
    if (row >= 0) begin
      for (int k = 0; k <= 6; k++) begin
        if (t == ((k == 0) ? 45 : (45 ^ (1 << (k - 1))))) begin
          return vec_reduce[PATTERN_BASE + row * PATTERN_SIZE + 16 * k + lane];
        end
      end
      return 32'h0;
    end
    h = hash32(line, (data_mode == 2) ? 0 : gen, t, lane);
    if (data_mode != 0 && h[31:30] != 0) begin
      return special_value(hash32(h, 7, t, lane));
    end
    return {h[31], 8'(8'd112 + h[30:27]), h[22:0]};
  endfunction

  // loop bounds are variables so that the simulator keeps these loops rolled
  logic [31:0] red_loaded [64][16];
  logic [31:0] red_cur [64][16];
  logic [31:0] red_next [64][16];
  logic [31:0] red_mine [7][16];
  logic [31:0] red_theirs [6][16];

  function automatic void reduce(input int me);
    for (int t = 0; t < n_tiles; t++) begin
      for (int i = 0; i < n_lanes; i++) begin
        red_cur[t][i] = fp32_add(32'h80000000, red_loaded[t][i]);
      end
    end
    for (int i = 0; i < n_lanes; i++) begin
      red_mine[0][i] = red_cur[me][i];
    end
    for (int k = 0; k < n_rounds; k++) begin
      for (int i = 0; i < n_lanes; i++) begin
        red_theirs[k][i] = red_cur[me ^ (1 << k)][i];
      end
      for (int t = 0; t < n_tiles; t++) begin
        for (int i = 0; i < n_lanes; i++) begin
          red_next[t][i] = fp32_add(red_cur[t][i], red_cur[t ^ (1 << k)][i]);
        end
      end
      for (int t = 0; t < n_tiles; t++) begin
        for (int i = 0; i < n_lanes; i++) begin
          red_cur[t][i] = red_next[t][i];
        end
      end
      for (int i = 0; i < n_lanes; i++) begin
        red_mine[k + 1][i] = red_cur[me][i];
      end
    end
  endfunction

  function automatic void ensure_gen(input int line, input int n);
    while (gen_cnt[line] <= n) begin
      for (int t = 0; t < n_tiles; t++) begin
        for (int i = 0; i < n_lanes; i++) begin
          red_loaded[t][i] = lane_value(line, gen_cnt[line], t, i);
        end
      end
      reduce(tile);
      if (tile == 45 && pattern_row(line, gen_cnt[line]) >= 0) begin
        int base;
        base = PATTERN_BASE + pattern_row(line, gen_cnt[line]) * PATTERN_SIZE + 7 * 16;
        for (int k = 0; k <= n_rounds; k++) begin
          for (int i = 0; i < n_lanes; i++) begin
            if (red_mine[k][i] !== vec_reduce[base + 16 * k + i]) begin
              fail($sformatf("designed line %0d: bench P(45, %0d) lane %0d is %08x, the model's %08x",
                             pattern_row(line, gen_cnt[line]), k, i, red_mine[k][i], vec_reduce[base + 16 * k + i]));
            end
          end
        end
      end
      for (int k = 0; k <= n_rounds; k++) begin
        for (int i = 0; i < n_lanes; i++) begin
          own_part[line][gen_cnt[line] & 1][k][i] = red_mine[k][i];
        end
      end
      for (int k = 0; k < n_rounds; k++) begin
        for (int i = 0; i < n_lanes; i++) begin
          partner_part[line][gen_cnt[line] & 1][k][i] = red_theirs[k][i];
        end
      end
      gen_cnt[line]++;
    end
  endfunction

  // flit builders
  function automatic flit_t new_flit(input int cls);
    flit_t f;
    f.flit = '0;
    f.cls = cls;
    f.line = 0;
    f.round_index = 0;
    f.gen = 0;
    f.partner_index = -1;
    f.drop_bit = -1;
    f.owed = 0;
    f.take_credits = 1;
    f.credits_set = 0;
    f.lanes_set = 0;
    f.tag = 0;
    f.pres = 0;
    f.first = -1;
    f.holds = 0;
    f.held_at = 0;
    f.late = 0;
    f.epoch_holds = 0;
    f.due = 0;
    return f;
  endfunction

  function automatic flit_t load_flit_raw(input int line);
    flit_t f;
    f = new_flit(CL_LOAD);
    f.line = line;
    f.gen = done_cnt[line];
    f.take_credits = 0;
    // round, seq and credits of a load are ignored, so they carry noise
    f.flit[31:0] = make_header(1, (data_mode == 0) ? 0 : urange(0, 7), urange(0, 1), line, tile, tile,
                               epoch, urange(0, 7));
    return f;
  endfunction

  function automatic flit_t load_flit(input int line, input int link);
    flit_t f;
    f = load_flit_raw(line);
    load_issued[line] = 1;
    load_taken[line] = 0;
    load_link[line] = link;
    return f;
  endfunction

  function automatic flit_t partial_flit(input int line, input int k, input int n);
    flit_t f;
    f = new_flit(CL_PARTIAL);
    f.line = line;
    f.round_index = k;
    f.gen = n;
    f.partner_index = k;
    f.flit[31:0] = make_header(2, k, n & 1, line, partner_of(k), tile, epoch, 0);
    return f;
  endfunction

  // a partner pairs its partial with this tile's partial that it has parked, so it spends no credit
  function automatic flit_t paired_flit(input int line, input int k, input int n);
    flit_t f;
    f = partial_flit(line, k, n);
    f.cls = CL_PAIRED;
    f.flit[2:0] = 3'd6;
    return f;
  endfunction

  function automatic flit_t barrier_flit(input int k, input int n);
    flit_t f;
    f = new_flit(CL_BARRIER);
    f.lanes_set = 1;
    f.round_index = k;
    f.gen = n;
    f.partner_index = k;
    f.flit[31:0] = make_header(4, k, n & 1, 0, partner_of(k), tile, epoch, 0);
    return f;
  endfunction

  function automatic flit_t credit_flit(input int k, input int credits);
    flit_t f;
    f = new_flit(CL_CREDIT);
    f.lanes_set = 1;
    f.round_index = k;
    f.partner_index = k;
    f.credits_set = 1;
    f.flit[31:0] = make_header(5, k, 0, 0, partner_of(k), tile, epoch, credits);
    return f;
  endfunction

  function automatic void push(input int link, input flit_t f);
    rq[link].push_back(f);
  endfunction

  function automatic void send_partial(input int line, input int k);
    flit_t f;
    if (pcred[k] <= 0) begin
      fail($sformatf("partner %0d has no credit for line %0d", k, line));
      return;
    end
    f = partial_flit(line, k, psent[line][k]);
    pcred[k]--;
    psent[line][k]++;
    push(link_of(k), f);
  endfunction

  function automatic void send_partial_tagged(input int line, input int k, input int tag);
    flit_t f;
    f = partial_flit(line, k, psent[line][k]);
    f.tag = tag;
    pcred[k]--;
    psent[line][k]++;
    push(link_of(k), f);
  endfunction

  function automatic void send_paired(input int line, input int k);
    flit_t f;
    if (egress_round[line] <= k || psent[line][k] != done_cnt[line]) begin
      fail($sformatf("bench: partner %0d cannot pair line %0d before this tile's round-%0d partial", k, line, k));
      return;
    end
    f = paired_flit(line, k, psent[line][k]);
    psent[line][k]++;
    push(link_of(k), f);
  endfunction

  // a partner that has parked this tile's partial returns its credit only when it drains it
  function automatic void release_deferred(input int k);
    for (int l = 0; l < NLINES; l++) begin
      while (deferred[k][l] > 0) begin
        deferred[k][l]--;
        powed_due[k].push_back(cyc + urange(0, partner_delay_max));
      end
    end
  endfunction

  function automatic void release_deferred_line(input int k, input int line);
    if (deferred[k][line] == 0) begin
      fail($sformatf("bench: partner %0d has no partial of line %0d to finish", k, line));
      return;
    end
    deferred[k][line]--;
    powed_due[k].push_back(cyc + urange(0, partner_delay_max));
  endfunction

  function automatic void send_load(input int line, input int link);
    if (load_issued[line]) begin
      fail($sformatf("load of line %0d before its previous result", line));
      return;
    end
    push(link, load_flit(line, link));
  endfunction

  // bench model reset, after a core reset or at the start
  function automatic void model_reset();
    for (int l = 0; l < NLINES; l++) begin
      done_cnt[l] = 0;
      gen_cnt[l] = 0;
      load_issued[l] = 0;
      load_taken[l] = 0;
      load_link[l] = 0;
      egress_round[l] = 0;
      egress_last[l] = 0;
      line_strict[l] = 0;
      for (int k = 0; k < 6; k++) begin
        psent[l][k] = 0;
        ptaken[l][k] = 0;
        last_taken[l][k][0] = 0;
        last_taken[l][k][1] = 0;
        egress_kind[l][k] = 0;
      end
    end
    for (int k = 0; k < 6; k++) begin
      pcred[k] = share[k];
      powed[k] = 0;
      powed_due[k].delete();
      plast[k] = cyc;
      eng_returned[k] = 0;
      owed_basis[k] = 0;
      eng_sent_to[k] = 0;
      eng_taken_from[k] = 0;
      eng_paired_to[k] = 0;
      for (int l = 0; l < NLINES; l++) begin
        deferred[k][l] = 0;
      end
      bar_sent[k] = 0;
      bar_taken[k] = 0;
      for (int c = 0; c < 64; c++) begin
        sent_hist[k][c] = 0;
      end
    end
    bar_arrivals = 0;
    bar_done_cnt = 0;
    bar_egress_num = 0;
    bar_egress_round = 0;
    clear_hold_hist();
    for (int n = 0; n < 2; n++) begin
      n_taken[n] = 0;
      n_taken_load[n] = 0;
      window_taken[n] = 0;
      avail[n] = 0;
      tx_pending[n] = 0;
      return_due[n].delete();
      icred[n] = 0;
    end
    n_holds = 0;
    n_drops = 0;
    n_results = 0;
    n_parkable = 0;
    exp_err = 0;
    order_signature = -1;
  endfunction

  // an APPLY that changes the epoch clears the protocol state, not the counters
  function automatic void model_epoch_reset();
    for (int l = 0; l < NLINES; l++) begin
      done_cnt[l] = 0;
      gen_cnt[l] = 0;
      load_issued[l] = 0;
      load_taken[l] = 0;
      egress_round[l] = 0;
      line_strict[l] = 0;
      seq_goal[l] = 0;
      for (int k = 0; k < 6; k++) begin
        psent[l][k] = 0;
        ptaken[l][k] = 0;
        last_taken[l][k][0] = 0;
        last_taken[l][k][1] = 0;
        egress_kind[l][k] = 0;
      end
    end
    for (int k = 0; k < 6; k++) begin
      pcred[k] = share[k];
      powed[k] = 0;
      powed_due[k].delete();
      plast[k] = cyc;
      eng_returned[k] = 0;
      owed_basis[k] = 0;
      eng_sent_to[k] = 0;
      eng_taken_from[k] = 0;
      eng_paired_to[k] = 0;
      for (int l = 0; l < NLINES; l++) begin
        deferred[k][l] = 0;
      end
      bar_sent[k] = 0;
      bar_taken[k] = 0;
      for (int c = 0; c < 64; c++) begin
        sent_hist[k][c] = 0;
      end
    end
    bar_arrivals = 0;
    bar_done_cnt = 0;
    bar_egress_num = 0;
    bar_egress_round = 0;
    clear_hold_hist();
    order_signature = -1;
  endfunction

  // a held partial goes behind the flits that wait for its link, so the same partner's partial of the next
  // allreduce may be taken before it, never one further ahead
  function automatic bit taken(input int line, input int k, input int gen);
    return last_taken[line][k][gen & 1] >= gen + 1;
  endfunction

  function automatic void note_taken(input flit_t f);
    int k;
    k = f.partner_index;
    if (taken(f.line, k, f.gen) || (f.gen >= 2 && !taken(f.line, k, f.gen - 2))) begin
      fail($sformatf("line %0d partner %0d partial of sequence %0d taken out of order", f.line, k, f.gen));
    end
    ptaken[f.line][k]++;
    last_taken[f.line][k][f.gen & 1] = f.gen + 1;
  endfunction

  // responses
  function automatic void on_taken(input int link, input flit_t f);
    int k;
    k = f.partner_index;
    progress_cycle = cyc;
    if (f.pres >= window_lo && f.pres < window_hi) begin
      window_taken[link]++;
    end
    if (f.tag != 0) begin
      tag_taken[f.tag]++;
      tag_pres[f.tag] = f.pres;
    end
    if (trace_line >= 0 && f.line == trace_line) begin
      $display("cycle %0d link %0d taken class %0d round %0d sequence %0d (presented %0d)", cyc, link, f.cls,
               f.round_index, f.gen, f.pres);
    end
    if (f.cls == CL_DROP) begin
      n_drops++;
      exp_err[f.drop_bit] = 1'b1;
      if (f.owed) begin
        owed_basis[k]++;
      end
      if (f.take_credits && k >= 0) begin
        eng_taken_from[k] += int'(f.flit[31:29]);
      end
      return;
    end
    n_taken[link]++;
    case (f.cls)
      CL_LOAD: begin
        n_taken_load[link]++;
        load_taken[f.line] = 1;
        take_edge[f.line][f.gen & 1][0] = f.pres;
      end
      CL_PARTIAL: begin
        n_parkable++;
        note_taken(f);
        take_edge[f.line][f.gen & 1][k + 1] = f.pres;
        owed_basis[k]++;
        eng_taken_from[k] += int'(f.flit[31:29]);
      end
      CL_PAIRED: begin
        // awaited, so accepted and never parked, and no credit is owed back for it
        n_taken_load[link]++;
        note_taken(f);
        take_edge[f.line][f.gen & 1][k + 1] = f.pres;
        eng_taken_from[k] += int'(f.flit[31:29]);
      end
      CL_BARRIER: begin
        n_taken_load[link]++;
        bar_taken_cyc[k][bar_taken[k] & 63] = cyc;
        bar_taken[k]++;
        eng_taken_from[k] += int'(f.flit[31:29]);
      end
      CL_CREDIT: begin
        n_taken_load[link]++;
        eng_taken_from[k] += int'(f.flit[31:29]);
      end
      CL_COPY: begin
        // parked as the next allreduce's partial and never finished, so no credit is owed for it
        n_parkable++;
      end
      default: ;
    endcase
  endfunction

  function automatic string flit_name(input flit_t f);
    case (f.cls)
      CL_LOAD: return $sformatf("load of line %0d", f.line);
      CL_PARTIAL: return $sformatf("partial of line %0d round %0d", f.line, f.round_index);
      CL_PAIRED: return $sformatf("paired partial of line %0d round %0d", f.line, f.round_index);
      CL_COPY: return $sformatf("copy of the partial of line %0d round %0d sequence %0d", f.line, f.round_index, f.gen);
      CL_BARRIER: return $sformatf("barrier flit of round %0d", f.round_index);
      CL_CREDIT: return $sformatf("credit flit of partner %0d", f.partner_index);
      default: return $sformatf("flit with header %08x", f.flit[31:0]);
    endcase
  endfunction

  function automatic void on_held(input int link, input flit_t f);
    n_holds++;
    progress_cycle = cyc;
    f.holds++;
    f.held_at = f.pres;
    // a router that presents a held flit again within 4 cycles sees at most 6 holds of it, 7 with an epoch change
    if (!f.late) begin
      if (f.holds > most_holds) begin
        most_holds = f.holds;
      end
      if (f.holds > 6 + f.epoch_holds) begin
        fail($sformatf("link %0d: %s held %0d times, each time presented again within 4 cycles (%0d epoch changes among them)",
                       link, flit_name(f), f.holds, f.epoch_holds));
      end
    end
    if (trace_line >= 0 && f.line == trace_line) begin
      $display("cycle %0d link %0d held class %0d round %0d sequence %0d (presented %0d)", cyc, link, f.cls,
               f.round_index, f.gen, f.pres);
    end
    // every hold waits only for the engine's own pipeline, so a flit held this long is held for ever
    if (hold_limit > 0 && cyc - f.first > hold_limit) begin
      dump_state();
      fail($sformatf("link %0d: %s held %0d times over %0d cycles since its first presentation", link,
                     flit_name(f), f.holds, cyc - f.first));
      $finish;
    end
    if (f.tag != 0) begin
      tag_holds[f.tag]++;
    end
    if (strict) begin
      fail($sformatf("link %0d flit held in a contention-free run (line %0d)", link, f.line));
    end
    if ((f.cls == CL_DROP || f.cls == CL_BARRIER || f.cls == CL_CREDIT) && cyc != epoch_hold_cyc) begin
      fail($sformatf("link %0d: a flit that must be taken (class %0d) was held", link, f.cls));
    end
    if (hold_pres_tag != 0 && f.tag == hold_pres_tag) begin
      hold_pres.push_back(f.pres);
    end
    if (prompt && prompt_wait > 0) begin
      later[link].push_back(f);
      later_at[link].push_back(cyc + prompt_wait);
    end else if (prompt) begin
      rq[link].push_front(f);
    end else begin
      rq[link].push_back(f);
    end
  endfunction

  function automatic void clear_hold_hist();
    for (int n = 0; n < 2; n++) begin
      for (int c = 0; c < 64; c++) begin
        hold_hist[n][c] = 0;
      end
    end
  endfunction

  function automatic void check_responses();
    flit_t f [2];
    bit has [2];
    bit held [2];
    bit took [2];
    bit yield;
    bit epoch_now;
    int count [2];

    // drains and owed sends stop while either link has 4 holds in the 16 cycles before
    for (int n = 0; n < 2; n++) begin
      count[n] = 0;
      for (int c = cyc - 16; c < cyc; c++) begin
        count[n] += int'(hold_hist[n][c & 63]);
      end
      hold_hist[n][cyc & 63] = 0;
    end
    yield = count[0] >= 4 || count[1] >= 4;
    if (grant_watch && yield) begin
      yield_at[cyc - 2] = 1;
    end

    for (int n = 0; n < 2; n++) begin
      has[n] = 0;
      held[n] = 0;
      took[n] = 0;
      if (awaiting[n].size() > 0 && awaiting[n][0].due == cyc) begin
        f[n] = awaiting[n].pop_front();
        has[n] = 1;
        if (rx_credit_w[n] && rx_hold_w[n]) begin
          fail($sformatf("link %0d: credit and hold together", n));
          has[n] = 0;
        end else if (!rx_credit_w[n] && !rx_hold_w[n]) begin
          has[n] = 0;
          if (core_window && !ready_w[n]) begin
            unanswered[n].push_back(f[n]);
          end else if (!core_window && !ready_w[n] && f[n].pres + 1 == fall_cyc[n]) begin
            // on the wires while ready was already low: ignored, presented again at the rise
            unanswered[n].push_back(f[n]);
          end else begin
            fail($sformatf("link %0d: no response to the flit presented at cycle %0d", n, f[n].pres));
          end
        end else begin
          held[n] = rx_hold_w[n];
          took[n] = rx_credit_w[n] && f[n].cls != CL_DROP;
        end
      end else if (rx_credit_w[n] || rx_hold_w[n]) begin
        fail($sformatf("link %0d: response without a presentation", n));
      end
    end

    // a flit that must be taken is held only in the cycle of an epoch change
    epoch_now = 0;
    if (epoch_watch && epoch_hold_cyc < 0) begin
      for (int n = 0; n < 2; n++) begin
        if (held[n] && (f[n].cls == CL_DROP || f[n].cls == CL_BARRIER || f[n].cls == CL_CREDIT)) begin
          epoch_now = 1;
        end
      end
      if (epoch_now) begin
        epoch_hold_cyc = cyc;
        epoch_links = {has[1] && held[1], has[0] && held[0]};
      end
    end
    if (resp_log_on && (has[0] || has[1])) begin
      resp_cycle.push_back(cyc);
      resp_state.push_back(int'(has[0]) + 2 * int'(held[0]) + 4 * int'(has[1]) + 8 * int'(held[1]) +
                           16 * int'(has[0] && f[0].tag == 2) + 32 * int'(has[1] && f[1].tag == 2) +
                           64 * int'(yield));
    end
    if (!yield) begin
      last_calm_cyc = cyc;
    end
    for (int n = 0; n < 2; n++) begin
      if (has[n] && f[n].tag != 0) begin
        tag_resp[f[n].tag] = cyc;
        tag_calm[f[n].tag] = last_calm_cyc;
      end
    end

    // while the link yields, a hold can only come from the other link's flit, taken in the same cycle
    if (yield && !epoch_now) begin
      yield_cycles++;
      for (int n = 0; n < 2; n++) begin
        if (held[n]) begin
          yield_holds++;
          if (!took[1 - n]) begin
            fail($sformatf("link %0d: %s held while the links yield (%0d and %0d holds in the 16 cycles before), and link %0d took no flit in that cycle",
                           n, flit_name(f[n]), count[0], count[1], 1 - n));
          end
        end
      end
    end

    // pipe flits of a grant stream, by decision cycle
    if (grant_watch) begin
      if (has[0] && f[0].cls != CL_BARRIER && f[0].cls != CL_CREDIT) begin
        pipe0_flits++;
      end
      if (has[1] && f[1].cls == CL_PAIRED) begin
        pipe1_line[f[1].pres + 1] = f[1].line;
        pipe1_held[f[1].pres + 1] = held[1];
      end
    end

    for (int n = 0; n < 2; n++) begin
      if (has[n]) begin
        icred[n]++;
        if (held[n]) begin
          if (epoch_now) begin
            f[n].epoch_holds++;
          end else begin
            hold_hist[n][cyc & 63] = 1;
          end
          on_held(n, f[n]);
        end else begin
          on_taken(n, f[n]);
        end
      end
    end

    // the change clears the count, and its own holds are not counted
    if (epoch_now) begin
      clear_hold_hist();
      epoch_switch();
    end
  endfunction

  // egress
  function automatic void expect_field(input string what, input int got, input int want);
    if (got != want) begin
      fail($sformatf("%s is %0d, expected %0d", what, got, want));
    end
  endfunction

  function automatic void lanes_zero(input int n, input string what);
    if (tx_flit_w[n][FLIT-1:32] != '0) begin
      fail($sformatf("link %0d: lanes not zero (%s)", n, what));
    end
  endfunction

  function automatic void credit_returned(input int k, input int credits);
    eng_returned[k] += credits;
    pcred[k] += credits;
    if (eng_returned[k] > owed_basis[k]) begin
      fail($sformatf("engine returned %0d credits to partner %0d, owes %0d", eng_returned[k], k, owed_basis[k]));
    end
  endfunction

  function automatic void check_latency(input int line, input int n, input int r, input int edge_seen);
    int latency;
    latency = edge_seen - take_edge[line][n & 1][r] - 2;
    if (latency < 7) begin
      fail($sformatf("line %0d egress %0d after %0d cycles, below the pipeline's 7", line, r, latency));
    end
    if (strict || line_strict[line]) begin
      if (latency != 7) begin
        fail($sformatf("line %0d egress %0d after %0d cycles without contention, expected 7 (sequence %0d, flit at %0d)",
                       line, r, latency, n, take_edge[line][n & 1][r]));
      end
      if (latency > max_latency) begin
        max_latency = latency;
      end
    end
    if (latency < 32) begin
      lat_hist[latency]++;
    end
  endfunction

  function automatic void check_egress_partial(input int n, input logic [31:0] h, input bit paired);
    int r;
    int line;
    int gen;
    r = int'(h[5:3]);
    line = int'(h[14:7]);
    gen = done_cnt[line];
    if (r > 5) begin
      fail($sformatf("partial round %0d", r));
      return;
    end
    expect_field($sformatf("link %0d partial round %0d line %0d egress link", n, r, line), n, link_of(r));
    expect_field("partial dst", int'(h[26:21]), partner_of(r));
    expect_field("partial src", int'(h[20:15]), tile);
    if (line >= lines_active) begin
      fail($sformatf("partial for line %0d at or above the active count", line));
      return;
    end
    expect_field($sformatf("line %0d partial seq", line), int'(h[6]), gen & 1);
    if (egress_round[line] != r) begin
      fail($sformatf("line %0d sent round %0d, expected round %0d", line, r, egress_round[line]));
      return;
    end
    if (r == 0 && !load_taken[line]) begin
      fail($sformatf("line %0d round-0 partial without a load", line));
      return;
    end
    if (r > 0 && !taken(line, r - 1, gen)) begin
      fail($sformatf("line %0d round-%0d partial before partner %0d's partial was taken", line, r, r - 1));
      return;
    end
    for (int i = 0; i < 16; i++) begin
      if (tx_flit_w[n][32 * i + 32 +: 32] != own_part[line][gen & 1][r][i]) begin
        fail($sformatf("line %0d round %0d lane %0d is %08x, expected %08x", line, r, i,
                       tx_flit_w[n][32 * i + 32 +: 32], own_part[line][gen & 1][r][i]));
        break;
      end
    end
    if (data_mode == 2 && r == 1) begin
      for (int i = 0; i < 16; i++) begin
        captured[line][i] = tx_flit_w[n][32 * i + 32 +: 32];
      end
    end
    // an owed send of a line that went owed before the stream, or a sum whose partner credit the replay cannot see
    if (grant_watch && n == 0) begin
      eg_kind[cyc] = (cyc - take_edge[line][gen & 1][r] - 2 > 10) ? EG_OWED : EG_OTHER;
      eg_after[cyc] = 0;
    end
    check_latency(line, gen, r, cyc);
    sent_hist[r][cyc & 63] = 1;
    egress_round[line] = r + 1;
    egress_last[line] = cyc;
    egress_kind[line][r] = paired ? 6 : 2;
    credit_returned(r, int'(h[31:29]));
    if (paired) begin
      // the partner's partial must be parked here, so the partner's line awaits this one in order
      if (!taken(line, r, gen)) begin
        fail($sformatf("line %0d: paired partial of round %0d sent before partner %0d's partial was taken", line, r,
                       r));
      end
      eng_paired_to[r]++;
      return;
    end
    eng_sent_to[r]++;
    if (eng_sent_to[r] > share[r] + eng_taken_from[r]) begin
      fail($sformatf("engine sent partner %0d a partial without one of its credits", r));
    end
    if (defer_credit[r]) begin
      deferred[r][line]++;
    end else begin
      powed_due[r].push_back(cyc + urange(0, partner_delay_max));
    end
  endfunction

  function automatic void check_egress_result(input int n, input logic [31:0] h);
    int line;
    int gen;
    line = int'(h[14:7]);
    gen = done_cnt[line];
    expect_field("result dst", int'(h[26:21]), tile);
    expect_field("result src", int'(h[20:15]), tile);
    expect_field("result credits", int'(h[31:29]), 0);
    if (line >= lines_active || egress_round[line] != 6) begin
      fail($sformatf("result of line %0d before its round-5 partial was taken", line));
      return;
    end
    expect_field($sformatf("line %0d result seq", line), int'(h[6]), gen & 1);
    expect_field($sformatf("line %0d result link", line), n, load_link[line]);
    if (!taken(line, 5, gen)) begin
      fail($sformatf("result of line %0d before partner 5's partial was taken", line));
    end
    for (int i = 0; i < 16; i++) begin
      if (tx_flit_w[n][32 * i + 32 +: 32] != own_part[line][gen & 1][6][i]) begin
        fail($sformatf("line %0d result lane %0d is %08x, expected %08x", line, i,
                       tx_flit_w[n][32 * i + 32 +: 32], own_part[line][gen & 1][6][i]));
        break;
      end
    end
    // A result later than cycle 10 made its line owed at its decision, and its owed send is decided 5 cycles
    // after that at the earliest.
    if (grant_watch && n == 0) begin
      int decided;
      decided = take_edge[line][gen & 1][6] + 1;
      if (decided < watch_from || res_seen.exists(decided)) begin
        eg_kind[cyc] = EG_OTHER;
      end else if (cyc - decided > 11) begin
        eg_kind[cyc] = EG_OWED;
        eg_after[cyc] = decided + 5;
        res_seen[decided] = -1;
      end else begin
        eg_kind[cyc] = EG_SUM;
        res_seen[decided] = cyc;
      end
    end
    check_latency(line, gen, 6, cyc);
    done_cnt[line]++;
    egress_round[line] = 0;
    egress_last[line] = cyc;
    load_issued[line] = 0;
    load_taken[line] = 0;
    n_results++;
  endfunction

  function automatic void check_egress_barrier(input int n, input logic [31:0] h);
    int r;
    r = int'(h[5:3]);
    lanes_zero(n, "barrier");
    if (r > 5) begin
      fail($sformatf("barrier round %0d", r));
      return;
    end
    expect_field("barrier egress link", n, link_of(r));
    if (n == 0) begin
      bar_flits0++;
    end
    expect_field("barrier dst", int'(h[26:21]), partner_of(r));
    expect_field("barrier src", int'(h[20:15]), tile);
    expect_field("barrier line", int'(h[14:7]), 0);
    expect_field("barrier seq", int'(h[6]), bar_egress_num & 1);
    expect_field("barrier round", r, bar_egress_round);
    if (r == 0 && bar_arrivals <= bar_egress_num) begin
      fail("barrier flit without barrier_arrive");
    end
    if (r > 0 && bar_taken[r - 1] <= bar_egress_num) begin
      fail($sformatf("barrier round %0d sent before partner %0d's flit was taken", r, r - 1));
    end
    credit_returned(r, int'(h[31:29]));
    sent_hist[r][cyc & 63] = 1;
    if (grant_watch && n == 0) begin
      eg_kind[cyc] = bar_wait_on ? EG_SIDE : EG_OTHER;
    end
    if (bar_wait_on) begin
      barrier_wait(r);
    end
    bar_pin_cyc = cyc;
    if (r == 5) begin
      bar_egress_num++;
      bar_egress_round = 0;
    end else begin
      bar_egress_round = r + 1;
    end
  endfunction

  // A barrier flit is due 3 cycles after barrier_arrive is on the pin, in the cycle after the pulse reaches the
  // barrier unit, or 2 cycles after the decision of the partner's flit that it follows, but not before the cycle
  // after this tile's flit of the round before was placed. It is placed at the latest 16 cycles later.
  function automatic void barrier_wait(input int r);
    int trigger;
    int latency;
    int wait_cycles;
    bit bound;
    bound = 0;
    if (r == 0) begin
      trigger = bar_arrive_cyc[bar_egress_num & 63];
      latency = BARRIER_ARRIVE_LATENCY;
    end else begin
      trigger = bar_taken_cyc[r - 1][bar_egress_num & 63];
      latency = BARRIER_STEP_LATENCY;
      if (trigger + latency <= bar_pin_cyc + 1) begin
        trigger = bar_pin_cyc + 1 - latency;
        bound = 1;
      end
    end
    wait_cycles = cyc - trigger - latency;
    if (cyc - trigger < bar_latency_least[r == 0 ? 0 : 1]) begin
      bar_latency_least[r == 0 ? 0 : 1] = cyc - trigger;
    end
    bar_wait_count++;
    // placement cycle and due cycle, the latter only a bound when the flit of the round before decides it
    if (grant_watch && r < 3) begin
      side_due[cyc - 12] = cyc - 12 - wait_cycles;
      side_bound[cyc - 12] = bound;
    end
    if (wait_cycles > bar_wait_most) begin
      bar_wait_most = wait_cycles;
    end
    if (wait_cycles < 0 || wait_cycles > 16) begin
      fail($sformatf("barrier flit of round %0d seen %0d cycles after its %s, a wait of %0d cycles (0 to 16)", r,
                     cyc - trigger, r == 0 ? "barrier_arrive" : "partner's flit", wait_cycles));
    end
  endfunction

  function automatic void check_egress_credit(input int n, input logic [31:0] h);
    int k;
    k = int'(h[5:3]);
    lanes_zero(n, "credit flit");
    if (k > 5) begin
      fail($sformatf("credit flit for partner %0d", k));
      return;
    end
    expect_field("credit flit link", n, link_of(k));
    expect_field("credit flit dst", int'(h[26:21]), partner_of(k));
    expect_field("credit flit src", int'(h[20:15]), tile);
    expect_field("credit flit line", int'(h[14:7]), 0);
    // reported once, then counted, so that later faults still show
    if (h[31:29] == 0) begin
      if (empty_credit_flits == 0) begin
        fail($sformatf("credit flit carries no credit (header %08x)", h));
      end
      empty_credit_flits++;
    end
    // Placed 11 cycles before the bench sees it, when credits had been owed for 16 cycles and no flit to the
    // partner had departed in them. The bench counts a credit as owed from the response and as returned when it
    // sees the flit that carries it, 3 cycles after its departure, so its count is never below the engine's.
    for (int c = cyc - 26; c <= cyc - 11; c++) begin
      if (zero_hist[k][c & 63]) begin
        fail($sformatf("credit flit to partner %0d, although nothing was owed to it %0d cycles before", k, cyc - c));
        break;
      end
    end
    for (int c = cyc - 25; c <= cyc - 10; c++) begin
      if (sent_hist[k][c & 63]) begin
        fail($sformatf("credit flit to partner %0d %0d cycles after another flit to it, expected 26 or more", k,
                       cyc - c));
        break;
      end
    end
    credit_seen[k] = cyc;
    credit_flits[k]++;
    credit_carried[k] = int'(h[31:29]);
    sent_hist[k][cyc & 63] = 1;
    credit_returned(k, int'(h[31:29]));
  endfunction

  function automatic void check_egress();
    logic [31:0] h;
    bit swap;
    // A result on link 0 can leave in the cycle of its line's round-5 partial on link 1, when that partial waited
    // three slots and partner 5's partial was accepted 3 cycles after its decision, so link 1 is checked first then.
    swap = tx_valid_w[0] && tx_valid_w[1] && tx_flit_w[0][2:0] == 3'd3 &&
           (tx_flit_w[1][2:0] == 3'd2 || tx_flit_w[1][2:0] == 3'd6) && tx_flit_w[1][5:3] == 3'd5 &&
           tx_flit_w[1][14:7] == tx_flit_w[0][14:7];
    for (int i = 0; i < 2; i++) begin
      int n;
      n = swap ? 1 - i : i;
      if (!tx_valid_w[n]) begin
        // the lanes are free only in the cycle in which the core enters reset
        if (core_window && restarted) begin
          if (cyc != fall_cyc[n]) begin
            lanes_zero(n, $sformatf("%0d cycles after the core entered reset", cyc - fall_cyc[n]));
          end
        end else begin
          lanes_zero(n, "no flit");
        end
        continue;
      end
      progress_cycle = cyc;
      if (core_window && restarted) begin
        fail($sformatf("link %0d sent a flit while the core is in reset", n));
        continue;
      end
      if (!ready_w[n] && !core_window) begin
        // decided before ready fell: the router takes it into reserved buffer and returns no credit
        if (cyc > fall_cyc[n] + 10) begin
          fail($sformatf("link %0d sent a flit %0d cycles after ready fell", n, cyc - fall_cyc[n]));
        end
        // The count reads 0 from the first cycle with ready low, so the last sums are decided in the cycle before
        // it and are seen at most 9 cycles after the fall, a cycle before a barrier or credit flit placed then.
        if (cyc > fall_cyc[n] + 9 && tx_flit_w[n][2:0] != 3'd4 && tx_flit_w[n][2:0] != 3'd5) begin
          fail($sformatf("link %0d sent a sum %0d cycles after ready fell, decided while its egress count was 0", n,
                         cyc - fall_cyc[n]));
        end
        if (quiet_cyc > fall_cyc[n]) begin
          fail($sformatf("link %0d sent a flit after STATUS reported quiet", n));
        end
      end else begin
        if (avail[n] <= 0) begin
          fail($sformatf("link %0d sent a flit without an egress credit", n));
        end
        avail[n]--;
        return_due[n].push_back(cyc + urange(return_min, return_max));
      end
      h = tx_flit_w[n][31:0];
      if (trace_line >= 0 && int'(h[14:7]) == trace_line) begin
        $display("cycle %0d link %0d egress kind %0d round %0d seq %0d credits %0d", cyc, n, h[2:0], h[5:3], h[6],
                 h[31:29]);
      end
      // decided before an epoch change: the old epoch, and no credits once it departs after the change
      // epoch_hold_cyc is 2 cycles after the change's first cycle E, and a flit is seen 3 cycles after it departs
      if (epoch_hold_cyc >= 0 && cyc >= epoch_hold_cyc && cyc <= transit_end && int'(h[28:27]) == epoch_old) begin
        if (cyc >= epoch_hold_cyc + 1 && h[31:29] != 0) begin
          fail($sformatf("link %0d: flit of the old epoch carries %0d credits, departed %0d cycles after the change's first cycle",
                         n, h[31:29], cyc - epoch_hold_cyc));
        end
        if (h[2:0] == 3'd5) begin
          if (cyc >= epoch_hold_cyc + 1) begin
            fail($sformatf("link %0d: credit flit of the old epoch to partner %0d sent, departed %0d cycles after the change's first cycle",
                           n, h[5:3], cyc - epoch_hold_cyc - 1));
          end
          credit_flits[h[5:3]]++;
          credit_carried[h[5:3]] = int'(h[31:29]);
        end
        transit_flits++;
        if (h[2:0] == 3'd3) begin
          n_results++;
        end
        continue;
      end
      expect_field($sformatf("link %0d egress epoch", n), int'(h[28:27]), epoch);
      if (n == 0) begin
        last_tx0 = cyc;
        if (grant_watch) begin
          eg_kind[cyc] = EG_OTHER;
          eg_line[cyc] = int'(h[14:7]);
        end
      end
      case (h[2:0])
        3'd2: check_egress_partial(n, h, 0);
        3'd6: check_egress_partial(n, h, 1);
        3'd3: check_egress_result(n, h);
        3'd4: check_egress_barrier(n, h);
        3'd5: check_egress_credit(n, h);
        default: fail($sformatf("link %0d egress kind %0d", n, h[2:0]));
      endcase
    end
  endfunction

  // router: egress credits
  function automatic void drive_tx_credit();
    logic [1:0] pulse;
    pulse = 0;
    for (int n = 0; n < 2; n++) begin
      while (return_due[n].size() > 0 && return_due[n][0] <= cyc) begin
        void'(return_due[n].pop_front());
        tx_pending[n]++;
      end
      if (tx_stop[n]) begin
        // one credit passes a stopped link 0 at the cycle that the tagged flit's presentation set
        if (n == 0 && cyc == release_at && tx_pending[n] > 0 && ready_w[n] && !core_window) begin
          tx_pending[n]--;
          avail[n]++;
          pulse[n] = 1;
        end
        continue;
      end
      if (tx_pending[n] > 0 && ready_w[n] && !core_window) begin
        tx_pending[n]--;
        avail[n]++;
        pulse[n] = 1;
      end else if (tx_pending[n] > 0 && !ready_w[n] && !core_window) begin
        // returns still due when ready fell; the engine must ignore them
        tx_pending[n]--;
        pulse[n] = 1;
      end
    end
    // a router that pulses link 0 in every cycle of a window, whatever ready shows
    if (cyc >= pulse_from && cyc <= pulse_to) begin
      pulse[0] = 1;
      pulse_cyc.push_back(cyc);
    end
    if (pulse[0]) begin
      last_pulse0 = cyc;
      if (grant_watch) begin
        pulse0[cyc] = ready_w[0];
      end
    end
    link0_tx_credit <= pulse[0];
    link1_tx_credit <= pulse[1];
  endfunction

  // router: ingress
  function automatic void present();
    flit_t f;
    logic [FLIT-1:0] idle;
    logic [1:0] valid;
    logic [FLIT-1:0] flits [2];
    for (int n = 0; n < 2; n++) begin
      idle = '0;
      if (junk_idle) begin
        for (int i = 0; i < 17; i++) begin
          idle[32 * i +: 32] = rnd();
        end
      end
      valid[n] = 0;
      flits[n] = idle;
      if (rq[n].size() > 0 && cyc >= window_lo && cyc < window_hi) begin
        window_demand[n]++;
      end
      if (ready_w[n] && !core_window && icred[n] > 0 && rq[n].size() > 0 && chance(present_pct)) begin
        f = rq[n].pop_front();
        if (!f.lanes_set) begin
          f.lanes_set = 1;
          ensure_gen(f.line, f.gen);
          for (int i = 0; i < n_lanes; i++) begin
            if (f.flit[2:0] == 3'd1) begin
              f.flit[32 * i + 32 +: 32] = lane_value(f.line, f.gen, tile, i);
            end else begin
              f.flit[32 * i + 32 +: 32] = partner_part[f.line][f.gen & 1][f.round_index][i];
            end
          end
        end
        if (!f.credits_set && f.partner_index >= 0) begin
          int c;
          c = (powed[f.partner_index] > 7) ? 7 : powed[f.partner_index];
          if (f.cls == CL_DROP && !f.take_credits) begin
            c = urange(1, 7);
          end else begin
            powed[f.partner_index] -= c;
          end
          f.flit[31:29] = 3'(c);
          f.credits_set = 1;
          plast[f.partner_index] = cyc;
        end
        if (f.holds > 0 && cyc - f.held_at > 4) begin
          f.late = 1;
        end
        f.pres = cyc;
        if (f.tag != 0 && f.tag == release_tag) begin
          release_at = cyc + release_offset;
        end
        if (f.first < 0) begin
          f.first = cyc;
        end
        f.due = cyc + 3;
        awaiting[n].push_back(f);
        icred[n]--;
        valid[n] = 1;
        flits[n] = f.flit;
      end
    end
    // a flit offered while the link is down must be ignored
    if (offer_while_down && !ready_w[0]) begin
      valid[0] = 1;
      flits[0][31:0] = make_header(1, 0, 0, 3, tile, tile, epoch, 0);
      offer_while_down = 0;
    end
    link0_rx_valid <= valid[0];
    link1_rx_valid <= valid[1];
    link0_rx_flit <= flits[0];
    link1_rx_flit <= flits[1];
  endfunction

  // host and partners
  function automatic bit partial_eligible(input int l, input int k);
    int n;
    n = psent[l][k];
    if (n >= seq_goal[l] || pcred[k] <= 0) begin
      return 0;
    end
    if (n > done_cnt[l] + 1) begin
      return 0;
    end
    if (n == done_cnt[l] + 1) begin
      return egress_round[l] > k && chance(early_pct);
    end
    if (chance(early_pct)) begin
      return 1;
    end
    if (k == 0) begin
      return load_taken[l] && cyc - take_edge[l][n & 1][0] >= gap_min;
    end
    return taken(l, k - 1, n) && cyc - take_edge[l][n & 1][k] >= gap_min;
  endfunction

  // hosts of every tile load in one program order, and each partner sends in that order
  int order_line [$];
  int order_gen [$];
  int host_ptr;
  int partner_ptr [6];

  function automatic void build_order();
    int lines [$];
    int most;
    order_line.delete();
    order_gen.delete();
    most = 0;
    for (int l = line_lo; l < line_hi; l++) begin
      if (seq_goal[l] - done_cnt[l] > most) begin
        most = seq_goal[l] - done_cnt[l];
      end
    end
    for (int d = 0; d < most; d++) begin
      lines.delete();
      for (int l = line_lo; l < line_hi; l++) begin
        if (done_cnt[l] + d < seq_goal[l]) begin
          lines.push_back(l);
        end
      end
      // shuffle
      for (int i = lines.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = urange(0, i);
        swap = lines[i];
        lines[i] = lines[j];
        lines[j] = swap;
      end
      foreach (lines[i]) begin
        order_line.push_back(lines[i]);
        order_gen.push_back(done_cnt[lines[i]] + d);
      end
    end
    host_ptr = 0;
    for (int k = 0; k < 6; k++) begin
      partner_ptr[k] = 0;
    end
  endfunction

  function automatic void generate_traffic();
    int signature;
    for (int k = 0; k < 6; k++) begin
      while (powed_due[k].size() > 0 && powed_due[k][0] <= cyc) begin
        void'(powed_due[k].pop_front());
        powed[k]++;
      end
    end
    signature = line_lo * 7919 + line_hi;
    for (int l = line_lo; l < line_hi; l++) begin
      signature = signature * 31 + seq_goal[l];
    end
    if (signature != order_signature) begin
      order_signature = signature;
      build_order();
    end
    if (host_on) begin
      while (host_ptr < order_line.size()) begin
        int l;
        int g;
        l = order_line[host_ptr];
        g = order_gen[host_ptr];
        if (done_cnt[l] > g || (done_cnt[l] == g && load_issued[l])) begin
          host_ptr++;
          continue;
        end
        if (done_cnt[l] == g && chance(load_pct)) begin
          int link;
          case (load_link_mode)
            0: link = l & 1;
            1: link = int'(rnd() & 1);
            default: link = 0;
          endcase
          send_load(l, link);
          host_ptr++;
        end
        break;
      end
    end
    if (partners_on) begin
      for (int k = 0; k < 6; k++) begin
        if (partner_off[k]) begin
          continue;
        end
        while (partner_ptr[k] < order_line.size()) begin
          int l;
          int g;
          l = order_line[partner_ptr[k]];
          g = order_gen[partner_ptr[k]];
          if (psent[l][k] > g) begin
            partner_ptr[k]++;
            continue;
          end
          // this tile's partial already sent: the partner may have parked it and pair its own with it
          if (psent[l][k] == g && g == done_cnt[l] && egress_round[l] > k && paired_pct > 0 &&
              chance(paired_pct)) begin
            send_paired(l, k);
            partner_ptr[k]++;
          end else if (psent[l][k] == g && chance(send_pct) && partial_eligible(l, k)) begin
            send_partial(l, k);
            partner_ptr[k]++;
          end
          break;
        end
      end
    end
    if (barriers_on) begin
      for (int k = 0; k < 6; k++) begin
        int n;
        bit ok;
        n = bar_sent[k];
        ok = n < bar_goal && chance(bar_pct);
        if (n > bar_done_cnt + 1) begin
          ok = 0;
        end
        if (n == bar_done_cnt + 1 && !(bar_egress_num > n - 1 || (bar_egress_num == n - 1 && bar_egress_round > k))) begin
          ok = 0;
        end
        // partner 5's round 5 needs nothing from this tile, so it is held from before this tile arrives
        if (k == 5 && ((hold_partner5_barrier && n >= 1) || partner5_waits)) begin
          ok = 0;
        end
        if (ok) begin
          push(link_of(k), barrier_flit(k, n));
          bar_sent[k]++;
        end
      end
    end
    // credit flits of the partners
    for (int k = 0; k < 6; k++) begin
      if (powed[k] > 0 && cyc - plast[k] >= credit_flit_after) begin
        int c;
        c = (powed[k] > 7) ? 7 : powed[k];
        powed[k] -= c;
        push(link_of(k), credit_flit(k, c));
        plast[k] = cyc;
      end
    end
  endfunction

  // core reset seen at the link: restart the model
  function automatic void link_restart();
    flit_t f;
    flit_t keep [2][$];
    for (int n = 0; n < 2; n++) begin
      while (awaiting[n].size() > 0) begin
        unanswered[n].push_back(awaiting[n].pop_front());
      end
      keep[n] = unanswered[n];
      unanswered[n].delete();
      while (rq[n].size() > 0) begin
        keep[n].push_back(rq[n].pop_front());
      end
    end
    model_reset();
    // flits of the old epoch are presented again and dropped
    for (int n = 0; n < 2; n++) begin
      while (keep[n].size() > 0) begin
        f = keep[n].pop_front();
        f.cls = CL_DROP;
        f.drop_bit = 0;
        f.owed = 0;
        f.take_credits = 0;
        f.credits_set = 1;
        f.lanes_set = 1;
        rq[n].push_back(f);
      end
    end
  endfunction

  function automatic void dump_state();
    $display("queues %0d %0d, awaiting %0d %0d, link credits %0d %0d, egress credits %0d %0d pending %0d %0d",
             rq[0].size(), rq[1].size(), awaiting[0].size(), awaiting[1].size(), icred[0], icred[1], avail[0],
             avail[1], tx_pending[0], tx_pending[1]);
    for (int k = 0; k < 6; k++) begin
      $display("partner %0d: holds %0d, owes %0d (+%0d due), engine returned %0d of %0d, sent to it %0d, took %0d",
               k, pcred[k], powed[k], powed_due[k].size(), eng_returned[k], owed_basis[k], eng_sent_to[k],
               eng_taken_from[k]);
    end
    $display("barrier: arrivals %0d, done %0d, egress barrier %0d round %0d, partners sent %0d %0d %0d %0d %0d %0d, taken %0d %0d %0d %0d %0d %0d",
             bar_arrivals, bar_done_cnt, bar_egress_num, bar_egress_round, bar_sent[0], bar_sent[1], bar_sent[2],
             bar_sent[3], bar_sent[4], bar_sent[5], bar_taken[0], bar_taken[1], bar_taken[2], bar_taken[3],
             bar_taken[4], bar_taken[5]);
    $display("order: %0d items, host at %0d, partners at %0d %0d %0d %0d %0d %0d", order_line.size(), host_ptr,
             partner_ptr[0], partner_ptr[1], partner_ptr[2], partner_ptr[3], partner_ptr[4], partner_ptr[5]);
    for (int l = line_lo; l < line_hi; l++) begin
      if (done_cnt[l] < seq_goal[l] || load_issued[l]) begin
        $display("line %0d: done %0d of %0d, load %0d/%0d link %0d, egress round %0d, sent %0d %0d %0d %0d %0d %0d, taken %0d %0d %0d %0d %0d %0d",
                 l, done_cnt[l], seq_goal[l], load_issued[l], load_taken[l], load_link[l], egress_round[l],
                 psent[l][0], psent[l][1], psent[l][2], psent[l][3], psent[l][4], psent[l][5], ptaken[l][0],
                 ptaken[l][1], ptaken[l][2], ptaken[l][3], ptaken[l][4], ptaken[l][5]);
      end
    end
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < rq[n].size() && i < 6; i++) begin
        $display("link %0d queue %0d: class %0d line %0d round %0d sequence %0d header %08x", n, i, rq[n][i].cls,
                 rq[n][i].line, rq[n][i].round_index, rq[n][i].gen, rq[n][i].flit[31:0]);
      end
    end
  endfunction

  logic [1:0] ready_last;
  logic barrier_done_last;

  always @(posedge core_clk) begin
    cyc++;
    if (monitor_on) begin
      if ($isunknown({link0_ready, link1_ready, link0_rx_credit, link1_rx_credit, link0_rx_hold, link1_rx_hold,
                      link0_tx_valid, link1_tx_valid, link0_tx_flit, link1_tx_flit, barrier_done, irq,
                      axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata,
                      axi_rresp, scan_out})) begin
        fail("an output is unknown after reset");
      end
      if (barrier_done && barrier_done_last) begin
        fail("barrier_done longer than one cycle");
      end
      if (barrier_done) begin
        if (bar_arrivals <= bar_done_cnt) begin
          fail("barrier_done without a barrier in flight");
        end
        if (bar_taken[5] <= bar_done_cnt || bar_taken[4] <= bar_done_cnt) begin
          fail("barrier_done before partners 4 and 5 sent their flits");
        end
        bar_done_cnt++;
        bar_done_total++;
        progress_cycle = cyc;
      end
      barrier_done_last = barrier_done;
    end
    if (running) begin
      for (int n = 0; n < 2; n++) begin
        if (ready_w[n] && !ready_last[n]) begin
          if (core_window) begin
            fail($sformatf("link %0d ready rose before the configuration was applied", n));
          end
          // the router restarts its counts and presents again what got no response
          icred[n] = 4;
          avail[n] = 0;
          return_due[n].delete();
          tx_pending[n] = grant;
          while (unanswered[n].size() > 0) begin
            rq[n].push_front(unanswered[n].pop_back());
          end
          restarted = 0;
          ready_seen[n] = 1;
          ready_rise_cyc = cyc;
        end
        if (!ready_w[n] && ready_last[n]) begin
          fall_cyc[n] = cyc;
          if (core_window) begin
            if (!restarted) begin
              link_restart();
              restarted = 1;
            end
          end else begin
            if (!enable_clearing) begin
              fail($sformatf("link %0d ready fell outside a core reset or an APPLY with ENABLE clear", n));
            end
            icred[n] = 0;
            avail[n] = 0;
            tx_pending[n] = 0;
            while (return_due[n].size() > 0) begin
              void'(return_due[n].pop_front());
              tx_pending[n]++;
            end
          end
          ready_seen[n] = 0;
        end
      end
      check_responses();
      check_egress();
      for (int k = 0; k < 6; k++) begin
        zero_hist[k][cyc & 63] = owed_basis[k] == eng_returned[k];
        sent_hist[k][(cyc + 1) & 63] = 0;
      end
      drive_tx_credit();
      generate_traffic();
      // a router that registers its flit output presents a held flit again one cycle later, in cycle 4
      for (int n = 0; n < 2; n++) begin
        while (later_at[n].size() > 0 && later_at[n][0] <= cyc) begin
          void'(later_at[n].pop_front());
          rq[n].push_front(later[n].pop_front());
        end
      end
      present();
      if (cyc - progress_cycle > 4000) begin
        dump_state();
        fail("no progress for 4000 cycles");
        $finish;
      end
    end
    ready_last = ready_w;
  end

  // handshake outputs change only on their clock's rising edge
  always @(link0_ready, link1_ready, link0_rx_credit, link1_rx_credit, link0_rx_hold, link1_rx_hold,
           link0_tx_valid, link1_tx_valid, barrier_done) begin
    if (monitor_on && $realtime != last_core_rise) begin
      fail("core handshake output changed between core_clk edges");
    end
  end

  always @(axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq) begin
    if (monitor_on && $realtime != last_reg_rise) begin
      fail("register port output changed between reg_clk edges");
    end
  end

  // AXI rules seen from the master
  logic axi_bvalid_last;
  logic axi_rvalid_last;
  logic axi_bready_last;
  logic axi_rready_last;
  logic [33:0] axi_r_last;
  always @(posedge reg_clk) begin
    if (monitor_on && reg_rst_n) begin
      if (axi_awready != axi_wready) begin
        fail("axi_awready and axi_wready differ");
      end
      if ((axi_awvalid && axi_awready) != (axi_wvalid && axi_wready)) begin
        fail("write address and write data taken on different edges");
      end
      if (axi_bvalid_last && !axi_bready_last && !axi_bvalid) begin
        fail("axi_bvalid fell before axi_bready");
      end
      if (axi_rvalid_last && !axi_rready_last && (!axi_rvalid || {axi_rresp, axi_rdata} != axi_r_last)) begin
        fail("read data changed before axi_rready");
      end
    end
    axi_bvalid_last <= axi_bvalid;
    axi_rvalid_last <= axi_rvalid;
    axi_bready_last <= axi_bready;
    axi_rready_last <= axi_rready;
    axi_r_last <= {axi_rresp, axi_rdata};
  end

  // clocks from one timebase
  initial begin
    period_ns = 1.066667;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      last_core_rise = $realtime;
      if (!reg_clk) begin
        last_reg_rise = $realtime;
      end
      reg_clk = ~reg_clk;
      core_clk = 1;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  task automatic at_next_edge();
    @(posedge core_clk);
    #(period_ns * 0.25);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // scripted stimulus moves a quarter period after the edge and samples what that edge launched
  task automatic reg_edge();
    @(posedge reg_clk);
    #(period_ns * 0.25);
  endtask

  // AXI master
  bit axi_abort;
  int axi_bready_delay;

  int reg_cyc;
  int last_aw_edge;
  int last_ar_edge;
  int last_aw_core;
  int aw_total;
  always @(posedge reg_clk) reg_cyc++;

  task automatic axi_write_raw(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               output logic [1:0] resp, output bit done);
    int count;
    done = 0;
    resp = 2'bxx;
    reg_edge();
    axi_awaddr = addr;
    axi_awvalid = 1;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_wvalid = 1;
    axi_bready = (axi_bready_delay == 0);
    count = 0;
    forever begin
      if (axi_awready && axi_wready) begin
        break;
      end
      reg_edge();
      count++;
      if (axi_abort) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_bready = 0;
        return;
      end
      if (count > 300) begin
        fail($sformatf("AXI write to %03x not accepted", addr));
        return;
      end
    end
    // taken on the coming edge
    reg_edge();
    last_aw_edge = reg_cyc;
    last_aw_core = cyc;
    aw_total++;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_awaddr = 12'(rnd());
    axi_wdata = rnd();
    count = 0;
    forever begin
      if (count >= axi_bready_delay) begin
        axi_bready = 1;
      end
      if (axi_bvalid && axi_bready) begin
        break;
      end
      reg_edge();
      count++;
      if (axi_abort) begin
        axi_bready = 0;
        return;
      end
      if (count > 300) begin
        fail($sformatf("AXI write to %03x got no response", addr));
        return;
      end
    end
    resp = axi_bresp;
    reg_edge();
    axi_bready = 0;
    done = 1;
  endtask

  task automatic axi_read_raw(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                              output bit done);
    int count;
    done = 0;
    reg_edge();
    axi_araddr = addr;
    axi_arvalid = 1;
    axi_rready = (axi_bready_delay == 0);
    count = 0;
    forever begin
      if (axi_arready) begin
        break;
      end
      reg_edge();
      count++;
      if (axi_abort) begin
        axi_arvalid = 0;
        axi_rready = 0;
        return;
      end
      if (count > 300) begin
        fail($sformatf("AXI read of %03x not accepted", addr));
        return;
      end
    end
    reg_edge();
    last_ar_edge = reg_cyc;
    axi_arvalid = 0;
    axi_araddr = 12'(rnd());
    count = 0;
    forever begin
      if (count >= axi_bready_delay) begin
        axi_rready = 1;
      end
      if (axi_rvalid && axi_rready) begin
        break;
      end
      reg_edge();
      count++;
      if (axi_abort) begin
        axi_rready = 0;
        return;
      end
      if (count > 300) begin
        fail($sformatf("AXI read of %03x got no data", addr));
        return;
      end
    end
    data = axi_rdata;
    resp = axi_rresp;
    reg_edge();
    axi_rready = 0;
    done = 1;
  endtask

  task automatic wr(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf,
                    input logic [1:0] want = OKAY);
    logic [1:0] resp;
    bit done;
    axi_write_raw(addr, data, strb, resp, done);
    if (done && resp !== want) begin
      fail($sformatf("write of %03x: response %0d, expected %0d", addr, resp, want));
    end
  endtask

  // A case that must watch the cycles around a write posts it here. The writer looks at the falling edge, so a
  // write posted a quarter period after a rising edge starts on the same reg_clk edge as a direct call.
  logic [11:0] bg_addr [4];
  logic [31:0] bg_data [4];
  int bg_posted;
  int bg_written;
  int bg_written_cyc;

  function automatic void post_write(input logic [11:0] addr, input logic [31:0] data);
    bg_addr[bg_posted % 4] = addr;
    bg_data[bg_posted % 4] = data;
    bg_posted++;
  endfunction

  initial begin
    bg_posted = 0;
    bg_written = 0;
    forever begin
      @(negedge core_clk);
      if (bg_written < bg_posted) begin
        wr(bg_addr[bg_written % 4], bg_data[bg_written % 4]);
        bg_written++;
        bg_written_cyc = cyc;
      end
    end
  end

  task automatic rd(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] resp;
    bit done;
    axi_read_raw(addr, data, resp, done);
    if (done && resp !== want) begin
      fail($sformatf("read of %03x: response %0d, expected %0d", addr, resp, want));
    end
  endtask

  task automatic rd_check(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    rd(addr, data);
    if (data !== want) begin
      fail($sformatf("%s (%03x) reads %08x, expected %08x", what, addr, data, want));
    end
  endtask

  function automatic logic [31:0] applied_value(input int t, input int e, input int l, input int en);
    return (32'(en) << 31) | (32'(l) << 16) | (32'(e) << 8) | 32'(t);
  endfunction

  task automatic rd_check_mask(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] want,
                               input string what);
    logic [31:0] data;
    rd(addr, data);
    if ((data & mask) !== want) begin
      fail($sformatf("%s (%03x) reads %08x, expected %08x in the bits of %08x", what, addr, data, want, mask));
    end
  endtask

  // step 1 of an epoch change: APPLY with ENABLE clear, then wait for STATUS quiet
  task automatic quiesce();
    logic [31:0] data;
    bit quiet;
    enable_clearing = 1;
    wr(A_CTRL, 32'd0);
    wr(A_APPLY, 32'd1);
    quiet = 0;
    for (int i = 0; i < 40 && !quiet; i++) begin
      rd(A_STATUS, data);
      quiet = data[4];
    end
    if (!quiet) begin
      fail("STATUS not quiet after APPLY with ENABLE clear");
    end
    quiet_cyc = cyc;
    if (link0_ready || link1_ready) begin
      fail("ready high after APPLY with ENABLE clear");
    end
    rd_check(A_APPLIED, applied_value(tile, epoch, lines_active, 0), "APPLIED with ENABLE clear");
    enable_clearing = 0;
  endtask

  // configuration by the two-step procedure
  task automatic configure(input int t, input int e, input int l, input bit wait_ready = 1);
    if (link0_ready || link1_ready) begin
      quiesce();
    end
    wr(A_TILE, 32'(t));
    wr(A_EPOCH, 32'(e));
    wr(A_LINES, 32'(l));
    wr(A_CTRL, 32'd1);
    wr(A_APPLY, 32'd1);
    if (e != epoch) begin
      model_epoch_reset();
    end
    tile = t;
    epoch = e;
    lines_active = (l > are_pkg::LINES) ? are_pkg::LINES : l;
    repeat (4) reg_edge();
    rd_check(A_APPLIED, applied_value(t, e, lines_active, 1), "APPLIED");
    if (wait_ready) begin
      for (int i = 0; i < 40 && !(link0_ready && link1_ready); i++) begin
        core_cycles(1);
      end
      if (!(link0_ready && link1_ready)) begin
        fail("links not ready after APPLY with ENABLE");
      end
      // APPLY acts on the core edge after its reg_clk edge and ready follows one cycle later, on a reg_clk edge,
      // so the bench sees it an odd number of core cycles after that reg_clk edge
      if ((ready_rise_cyc - last_aw_core) % 2 != 1) begin
        fail($sformatf("ready seen %0d core cycles after the reg_clk edge of the APPLY write",
                       ready_rise_cyc - last_aw_core));
      end
    end
  endtask

  task automatic regenerate_data();
    for (int l = 0; l < NLINES; l++) begin
      gen_cnt[l] = done_cnt[l];
    end
  endtask

  function automatic bit traffic_done();
    for (int n = 0; n < 2; n++) begin
      if (rq[n].size() > 0 || awaiting[n].size() > 0) begin
        return 0;
      end
    end
    for (int l = line_lo; l < line_hi; l++) begin
      if (done_cnt[l] < seq_goal[l] || load_issued[l]) begin
        return 0;
      end
      for (int k = 0; k < 6; k++) begin
        if (psent[l][k] > done_cnt[l]) begin
          return 0;
        end
      end
    end
    if (barriers_on && (bar_done_cnt < bar_goal || bar_egress_num < bar_goal)) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic bit credits_settled();
    for (int k = 0; k < 6; k++) begin
      if (eng_returned[k] != owed_basis[k] || powed[k] != 0 || powed_due[k].size() != 0) begin
        return 0;
      end
    end
    return rq[0].size() == 0 && rq[1].size() == 0 && awaiting[0].size() == 0 && awaiting[1].size() == 0;
  endfunction

  task automatic wait_quiet(input int limit = 20000);
    int start;
    start = cyc;
    while (!traffic_done()) begin
      core_cycles(1);
      if (cyc - start > limit) begin
        fail("traffic did not complete");
        return;
      end
    end
    start = cyc;
    while (!credits_settled()) begin
      core_cycles(1);
      if (cyc - start > 400) begin
        for (int k = 0; k < 6; k++) begin
          $display("partner %0d: engine returned %0d of %0d, partner owes %0d", k, eng_returned[k],
                   owed_basis[k], powed[k]);
        end
        fail("end-to-end credits were not all returned");
        return;
      end
    end
    core_cycles(30);
  endtask

  task automatic check_counters(input bit idle = 1);
    logic [31:0] a0;
    logic [31:0] a1;
    logic [31:0] parks;
    logic [31:0] status;
    rd(A_ACCEPT0, a0);
    rd(A_ACCEPT1, a1);
    rd(A_PARKS, parks);
    rd_check(A_HOLDS, 32'(n_holds), "HOLD_COUNT");
    rd_check(A_DROPS, 32'(n_drops), "DROP_COUNT");
    rd_check(A_RESULTS, 32'(n_results), "RESULT_COUNT");
    rd_check(A_ERR, 32'(exp_err), "ERR_STATUS");
    if (a0 + a1 + parks != 32'(n_taken[0] + n_taken[1])) begin
      fail($sformatf("ACCEPT_COUNT0 %0d + ACCEPT_COUNT1 %0d + PARK_COUNT %0d, expected %0d flits taken",
                     a0, a1, parks, n_taken[0] + n_taken[1]));
    end
    for (int n = 0; n < 2; n++) begin
      logic [31:0] a;
      a = (n == 0) ? a0 : a1;
      if (a > 32'(n_taken[n]) || a < 32'(n_taken_load[n])) begin
        fail($sformatf("ACCEPT_COUNT%0d is %0d, link took %0d flits, %0d of them never parked", n, a,
                       n_taken[n], n_taken_load[n]));
      end
    end
    if (parks > 32'(n_parkable)) begin
      fail($sformatf("PARK_COUNT %0d exceeds the %0d partials taken", parks, n_parkable));
    end
    if (strict && parks != 0) begin
      fail($sformatf("PARK_COUNT %0d in a contention-free run", parks));
    end
    if (idle) begin
      rd_check(A_STATUS, 32'h0000001d, "STATUS when idle");
    end
    $display("counters: accept %0d %0d, park %0d, hold %0d, drop %0d, result %0d", a0, a1, parks, n_holds,
             n_drops, n_results);
  endtask

  task automatic start_traffic_defaults();
    present_pct = 100;
    send_pct = 30;
    early_pct = 0;
    load_pct = 20;
    gap_min = 3;
    grant = 20;
    return_min = 1;
    return_max = 3;
    partner_delay_max = 0;
    credit_flit_after = 20;
    load_link_mode = 0;
    strict = 0;
    junk_idle = 0;
    host_on = 0;
    partners_on = 0;
    barriers_on = 0;
    bar_pct = 20;
    line_lo = 0;
    line_hi = 0;
    data_mode = 0;
    bar_goal = 0;
    hold_partner5_barrier = 0;
    partner5_waits = 0;
    paired_pct = 0;
    hold_limit = 2000;
    prompt = 0;
    prompt_wait = 0;
    hold_pres_tag = 0;
    epoch_watch = 0;
    epoch_hold_cyc = -1;
    release_tag = 0;
    release_offset = 0;
    release_at = -1;
    pulse_from = -1;
    pulse_to = -1;
    for (int k = 0; k < 6; k++) begin
      partner_off[k] = 0;
      defer_credit[k] = 0;
    end
  endtask

  task automatic set_goal(input int lo, input int hi, input int goal);
    line_lo = lo;
    line_hi = hi;
    for (int l = lo; l < hi; l++) begin
      seq_goal[l] = done_cnt[l] + goal;
    end
  endtask

  // the design's own assertions wait for the first reset to take hold: a
  // gate-level run starts from random state, and the reset reaches the
  // partitions through the top's synchronizer
  initial begin
    $assertoff(0, dut);
    core_cycles(4);
    $asserton(0, dut);
  end

  task automatic reset_both();
    // at least 5 edges of reg_clk in reset
    core_rst_n = 0;
    reg_rst_n = 0;
    core_cycles(12);
    #(period_ns * 0.37);
    core_rst_n = 1;
    reg_rst_n = 1;
    core_cycles(12);
  endtask

  task automatic check_vectors();
    logic [31:0] got;
    int bad;
    for (int i = 0; i <= 3 * n_vectors; i++) begin
      vec_fp32[i] = 32'hx;
    end
    $readmemh("tests/cases/fp32_add.hex", vec_fp32);
    $readmemh("tests/cases/allreduce.hex", vec_reduce);
    if (vec_fp32[3 * 4096] !== 32'ha5e0f00d || vec_reduce[REDUCE_WORDS] !== 32'ha5e0f00d) begin
      fail("model vectors in tests/cases are missing or short");
      return;
    end
    bad = 0;
    for (int i = 0; i < n_vectors; i++) begin
      got = fp32_add(vec_fp32[3 * i], vec_fp32[3 * i + 1]);
      if (got !== vec_fp32[3 * i + 2]) begin
        bad++;
        if (bad < 4) begin
          $display("bench adder: %08x + %08x = %08x, model %08x", vec_fp32[3 * i], vec_fp32[3 * i + 1], got,
                   vec_fp32[3 * i + 2]);
        end
      end
    end
    for (int t = 0; t < n_tiles; t++) begin
      for (int i = 0; i < n_lanes; i++) begin
        red_loaded[t][i] = vec_reduce[16 * t + i];
      end
    end
    reduce(45);
    for (int i = 0; i < n_lanes; i++) begin
      for (int k = 0; k <= n_rounds; k++) begin
        if (red_mine[k][i] !== vec_reduce[1024 + 16 * k + i]) begin
          bad++;
        end
      end
      for (int k = 0; k < n_rounds; k++) begin
        if (red_theirs[k][i] !== vec_reduce[1024 + 112 + 16 * k + i]) begin
          bad++;
        end
      end
    end
    if (bad != 0) begin
      fail($sformatf("bench reference differs from the model in %0d vectors", bad));
    end
  endtask

  // contention-free workload: two lines every seven cycles on both links
  task automatic run_workload();
    int pairs;
    int start;
    int even_off [7] = '{0, 3, 6, 9, 12, 15, 18};
    int odd_off [7] = '{2, 5, 8, 11, 14, 17, 20};
    int end_cycle;
    pairs = 300;
    strict = 1;
    grant = 16;
    return_min = 1;
    return_max = 2;
    credit_flit_after = 28;
    data_mode = 3;
    configure(45, 1, are_pkg::LINES);
    set_goal(0, are_pkg::LINES, 0);
    for (int l = 0; l < are_pkg::LINES; l++) begin
      seq_goal[l] = 1000;
    end
    line_lo = 0;
    line_hi = 0;
    core_cycles(30);
    at_next_edge();
    start = cyc + 1;
    window_lo = start + 21;
    window_hi = start + 7 * pairs;
    end_cycle = start + 7 * pairs + 21;
    while (cyc <= end_cycle) begin
      // flits queued now are presented at the next edge
      for (int m = 0; m < pairs; m++) begin
        int t;
        int e;
        int o;
        t = cyc + 1 - start - 7 * m;
        if (t < 0) begin
          break;
        end
        if (t > 20) begin
          continue;
        end
        e = (2 * m) % are_pkg::LINES;
        o = (2 * m + 1) % are_pkg::LINES;
        for (int j = 0; j < 7; j++) begin
          if (t == even_off[j]) begin
            if (j == 0) begin
              send_load(e, 0);
            end else begin
              send_partial(e, j - 1);
            end
          end
          if (t == odd_off[j]) begin
            if (j == 0) begin
              send_load(o, 1);
            end else begin
              send_partial(o, j - 1);
            end
          end
        end
      end
      at_next_edge();
    end
    for (int l = 0; l < are_pkg::LINES; l++) begin
      seq_goal[l] = done_cnt[l] + (load_issued[l] ? 1 : 0);
    end
    line_hi = are_pkg::LINES;
    wait_quiet();
    begin
      real figure;
      int window;
      window = window_hi - window_lo;
      figure = real'(window_taken[0] + window_taken[1]) / real'(2 * window);
      $display("window %0d cycles, link 0 took %0d, link 1 took %0d", window, window_taken[0], window_taken[1]);
      $display("FIGURE flits_per_link_cycle %0.4f", figure);
      if (figure < 1.0) begin
        fail($sformatf("sustained rate %0.4f flit per link per cycle, below 1.0", figure));
      end
    end
  endtask

  // one line at a time, all in order with wide gaps
  task automatic run_single_line(input int line, input int link, input int spacing);
    int at;
    line_strict[line] = 1;
    seq_goal[line] = done_cnt[line] + 1;
    @(posedge core_clk);
    #(period_ns * 0.25);
    send_load(line, link);
    for (int k = 0; k < 6; k++) begin
      at = cyc + spacing;
      while (cyc < at) begin
        @(posedge core_clk);
        #(period_ns * 0.25);
      end
      send_partial(line, k);
    end
  endtask

  task automatic run_latency();
    strict = 1;
    configure(45, 2, 64);
    set_goal(0, 64, 0);
    line_lo = 0;
    line_hi = 64;
    max_latency = 0;
    core_cycles(30);
    run_single_line(3, 0, 12);
    wait_quiet();
    run_single_line(6, 1, 11);
    wait_quiet();
    run_single_line(6, 0, 9);
    wait_quiet();
    $display("FIGURE sum_latency_cycles %0d", max_latency);
    if (max_latency > 10 || max_latency == 0) begin
      fail($sformatf("sum latency %0d cycles", max_latency));
    end
  endtask

  task automatic wait_cycles_quarter(input int count);
    repeat (count) at_next_edge();
  endtask

  task automatic both_egress_one_link(input int a, input int b);
    // line a awaits round 0 (its load was taken), line b is idle and loads on link 1
    int start_edge;
    int seen_a;
    int seen_b;
    send_load(a, 0);
    wait_cycles_quarter(12);
    line_strict[a] = 0;
    line_strict[b] = 0;
    send_partial(a, 0);
    send_load(b, 1);
    start_edge = cyc;
    seen_a = -1;
    seen_b = -1;
    for (int i = 0; i < 20; i++) begin
      at_next_edge();
      if (seen_a < 0 && egress_round[a] == 2) begin
        seen_a = egress_last[a];
      end
      if (seen_b < 0 && egress_round[b] == 1) begin
        seen_b = egress_last[b];
      end
    end
    if (seen_a < 0 || seen_b < 0) begin
      fail("sums of both links for egress link 0 did not leave");
    end else if (!(seen_a - start_edge == 10 && seen_b - start_edge == 11)) begin
      fail($sformatf("sums meeting on egress link 0 left %0d (link 0's) and %0d (link 1's) cycles after their flits, expected 7 and 8",
                     seen_a - start_edge - 3, seen_b - start_edge - 3));
    end
  endtask

  task automatic run_skew();
    junk_idle = 1;
    data_mode = 3;
    configure(45, 3, 48);
    core_cycles(20);
    // both links' sums for one egress link in one cycle
    set_goal(0, 48, 0);
    seq_goal[20] = 1;
    seq_goal[21] = 1;
    partners_on = 1;
    early_pct = 0;
    send_pct = 0;
    at_next_edge();
    both_egress_one_link(20, 21);
    send_pct = 40;
    wait_quiet();
    // random skew with early arrivals and throttled egress credits
    present_pct = 100;
    send_pct = 30;
    early_pct = 25;
    paired_pct = 20;
    load_pct = 30;
    load_link_mode = 1;
    grant = 16;
    return_min = 1;
    return_max = 14;
    partner_delay_max = 12;
    credit_flit_after = 18;
    set_goal(0, 48, 3);
    host_on = 1;
    partners_on = 1;
    window_lo = cyc;
    window_hi = 1 << 30;
    window_taken[0] = 0;
    window_taken[1] = 0;
    window_demand[0] = 0;
    window_demand[1] = 0;
    wait_quiet();
    // cycles in which the router had a flit waiting for the link
    $display("link 0 took %0d flits in %0d cycles with a flit waiting, link 1 %0d in %0d", window_taken[0],
             window_demand[0], window_taken[1], window_demand[1]);
    $display("FIGURE contended_flits_per_link_cycle %0.4f",
             real'(window_taken[0] + window_taken[1]) / real'(window_demand[0] + window_demand[1]));
  endtask

  task automatic run_late();
    junk_idle = 1;
    data_mode = 3;
    configure(45, 0, 40);
    core_cycles(20);
    set_goal(0, 40, 2);
    host_on = 0;
    partners_on = 1;
    early_pct = 100;
    send_pct = 40;
    credit_flit_after = 16;
    partner_delay_max = 6;
    core_cycles(400);
    for (int k = 0; k < 6; k++) begin
      if (pcred[k] != 0) begin
        fail($sformatf("partner %0d still holds %0d credits before the tile loads", k, pcred[k]));
      end
    end
    if (n_parkable < 64) begin
      fail($sformatf("only %0d early partials were taken before the loads", n_parkable));
    end
    early_pct = 30;
    paired_pct = 20;
    host_on = 1;
    load_pct = 10;
    load_link_mode = 1;
    wait_quiet();
  endtask

  task automatic run_gaps();
    int base;
    configure(45, 1, 64);
    core_cycles(20);
    set_goal(0, 64, 0);
    line_lo = 0;
    line_hi = 64;
    // every flit of one line g cycles behind the one before
    for (int g = 1; g <= 6; g++) begin
      int line;
      line = 8 + 2 * g;
      seq_goal[line] = done_cnt[line] + 1;
      line_strict[line] = (g >= 3);
      at_next_edge();
      send_load(line, g & 1);
      for (int k = 0; k < 6; k++) begin
        wait_cycles_quarter(g);
        send_partial(line, k);
      end
      wait_quiet();
      line_strict[line] = 0;
    end
    // a drain right after an accept takes the slot of an incoming load
    begin
      int x;
      int r1_edge;
      x = 40;
      seq_goal[x] = done_cnt[x] + 1;
      at_next_edge();
      send_load(x, 0);
      at_next_edge();
      send_partial(x, 1);
      wait_cycles_quarter(3);
      send_partial(x, 0);
      for (int i = 0; i < 8; i++) begin
        at_next_edge();
        seq_goal[42 + 2 * i] = done_cnt[42 + 2 * i] + 1;
        begin
          flit_t f;
          f = load_flit(42 + 2 * i, 0);
          f.tag = 1;
          push(0, f);
        end
      end
      wait_cycles_quarter(20);
      if (tag_holds[1] != 1) begin
        fail($sformatf("%0d of the loads behind a drain were held, expected 1", tag_holds[1]));
      end
      if (egress_round[x] < 3) begin
        fail("drained partial did not leave");
      end
      partners_on = 1;
      send_pct = 50;
      wait_quiet();
      if (tag_taken[1] != 8) begin
        fail("a held load was not taken when presented again");
      end
    end
    // a round-4 drain meets a link-1 load of another line decided up to 7 cycles after its round 3
    // line 32 + 4o meets a load of line 4o, which differs from it only in bit 5, and line 34 + 4o a load of
    // line (2 + 4o) ^ 16, and since no drain condition names either load both drains leave after the same time
    partners_on = 0;
    for (int o = 1; o <= 7; o++) begin
      int taken [2];
      for (int v = 0; v < 2; v++) begin
        int drain_line;
        int load_line;
        int start;
        drain_line = 32 + 4 * o + 2 * v;
        load_line = (v == 0) ? 4 * o : (2 + 4 * o) ^ 16;
        seq_goal[drain_line] = done_cnt[drain_line] + 1;
        seq_goal[load_line] = done_cnt[load_line] + 1;
        at_next_edge();
        send_load(drain_line, 0);
        for (int k = 0; k < 3; k++) begin
          wait_cycles_quarter(6);
          send_partial(drain_line, k);
        end
        wait_cycles_quarter(6);
        send_partial(drain_line, 4);
        wait_cycles_quarter(10);
        start = cyc;
        send_partial(drain_line, 3);
        wait_cycles_quarter(o);
        send_load(load_line, 1);
        wait_cycles_quarter(30);
        taken[v] = (egress_round[drain_line] == 6) ? egress_last[drain_line] - start : -1;
      end
      $display("round-4 drain with a load %0d cycles behind its round 3: out after %0d and %0d cycles", o,
               taken[0], taken[1]);
      if (taken[0] < 0 || taken[1] < 0) begin
        fail($sformatf("parked round 4 of line %0d or %0d did not drain (load offset %0d)", 32 + 4 * o, 34 + 4 * o, o));
      end else if (taken[0] != taken[1]) begin
        fail($sformatf("round-4 drain of line %0d left %0d cycles after line %0d's at load offset %0d", 32 + 4 * o,
                       taken[0] - taken[1], 34 + 4 * o, o));
      end
    end
    partners_on = 1;
    wait_quiet();
  endtask

  task automatic run_collide();
    flit_t f;
    data_mode = 3;
    configure(45, 2, 64);
    core_cycles(20);
    set_goal(0, 64, 0);
    line_lo = 0;
    line_hi = 64;
    for (int l = 0; l < 64; l++) begin
      seq_goal[l] = 1;
    end
    // two loads on one bank: link 0 wins first, then link 1
    at_next_edge();
    f = load_flit(2, 0);
    f.tag = 2;
    push(0, f);
    f = load_flit(4, 1);
    f.tag = 3;
    push(1, f);
    wait_cycles_quarter(8);
    if (tag_holds[2] != 0 || tag_holds[3] != 1) begin
      fail($sformatf("first bank conflict: link 0 held %0d, link 1 held %0d; link 0 wins after reset",
                     tag_holds[2], tag_holds[3]));
    end
    f = load_flit(6, 0);
    f.tag = 4;
    push(0, f);
    f = load_flit(8, 1);
    f.tag = 5;
    push(1, f);
    wait_cycles_quarter(8);
    if (tag_holds[4] != 1 || tag_holds[5] != 0) begin
      fail($sformatf("second bank conflict: link 0 held %0d, link 1 held %0d; link 1 lost the first",
                     tag_holds[4], tag_holds[5]));
    end
    // two early partials in one cycle: one park port
    pcred[1]--;
    psent[10][1]++;
    f = partial_flit(10, 1, 0);
    f.tag = 6;
    push(0, f);
    pcred[4]--;
    psent[12][4]++;
    f = partial_flit(12, 4, 0);
    f.tag = 7;
    push(1, f);
    wait_cycles_quarter(8);
    if (tag_holds[6] != 0 || tag_holds[7] != 1) begin
      fail($sformatf("first park conflict: link 0 held %0d, link 1 held %0d; link 0 lost the last conflict",
                     tag_holds[6], tag_holds[7]));
    end
    pcred[2]--;
    psent[14][2]++;
    f = partial_flit(14, 2, 0);
    f.tag = 8;
    push(0, f);
    pcred[5]--;
    psent[16][5]++;
    f = partial_flit(16, 5, 0);
    f.tag = 9;
    push(1, f);
    wait_cycles_quarter(8);
    if (tag_holds[8] != 1 || tag_holds[9] != 0) begin
      fail($sformatf("second park conflict: link 0 held %0d, link 1 held %0d; link 1 lost the last conflict",
                     tag_holds[8], tag_holds[9]));
    end
    // both links name one line: round 2 in order, round 3 early
    send_load(20, 0);
    wait_cycles_quarter(4);
    send_partial(20, 0);
    wait_cycles_quarter(4);
    send_partial(20, 1);
    wait_cycles_quarter(4);
    f = partial_flit(20, 2, 0);
    f.tag = 10;
    pcred[2]--;
    psent[20][2]++;
    push(0, f);
    f = partial_flit(20, 3, 0);
    f.tag = 11;
    pcred[3]--;
    psent[20][3]++;
    push(1, f);
    wait_cycles_quarter(8);
    if (tag_holds[10] != 0 || tag_holds[11] != 0) begin
      fail("both links naming one line: a flit was held with the park port free");
    end
    // both sums for egress link 0 in one cycle
    both_egress_one_link(22, 23);
    // a next-sequence partial while the result waits in the egress queue is parked, then drained
    seq_goal[30] = 2;
    seq_goal[31] = 1;
    send_load(30, 1);
    wait_cycles_quarter(4);
    send_load(31, 0);
    wait_cycles_quarter(4);
    for (int k = 0; k < 5; k++) begin
      send_partial(30, k);
      wait_cycles_quarter(4);
      if (k < 2) begin
        send_partial(31, k);
        wait_cycles_quarter(4);
      end
    end
    wait_cycles_quarter(8);
    send_partial(31, 2);
    send_partial(30, 5);
    wait_cycles_quarter(3);
    send_partial_tagged(30, 0, 12);
    wait_cycles_quarter(16);
    if (tag_holds[12] != 0 || tag_taken[12] != 1) begin
      fail("next-sequence partial of an idle line was not parked at once");
    end
    if (done_cnt[30] != 1 || egress_round[31] != 4) begin
      fail("result of line 30 or round 3 of line 31 did not leave");
    end else if (!(egress_last[31] < egress_last[30] && tag_pres[12] + 2 < egress_last[30])) begin
      fail($sformatf("line 30: result at %0d, line 31 round 3 at %0d, next-sequence partial at %0d",
                     egress_last[30], egress_last[31], tag_pres[12]));
    end
    send_load(30, 0);
    wait_cycles_quarter(24);
    if (egress_round[30] != 2) begin
      fail("parked next-sequence partial of line 30 did not drain after the load");
    end
    // round 5 completes a line while the other link parks its next-sequence round 0
    seq_goal[40] = 2;
    send_load(40, 0);
    for (int k = 0; k < 5; k++) begin
      wait_cycles_quarter(4);
      send_partial(40, k);
    end
    wait_cycles_quarter(8);
    send_partial_tagged(40, 5, 13);
    send_partial_tagged(40, 0, 14);
    wait_cycles_quarter(16);
    if (tag_holds[13] != 0 || tag_holds[14] != 0 || tag_pres[13] != tag_pres[14]) begin
      fail("line 40: round 5 and the next round 0 in one cycle were not both taken at once");
    end
    if (done_cnt[40] != 1) begin
      fail("line 40 result did not leave");
    end
    send_load(40, 1);
    wait_cycles_quarter(24);
    if (egress_round[40] != 2) begin
      fail("next-sequence round 0 of line 40, parked as its line completed, did not drain after the load");
    end
    // finish every line with early flits on both links
    host_on = 1;
    partners_on = 1;
    early_pct = 50;
    send_pct = 25;
    load_pct = 15;
    load_link_mode = 1;
    for (int l = 0; l < 64; l++) begin
      seq_goal[l] = 2;
    end
    wait_quiet();
    host_on = 0;
    partners_on = 0;
    early_pct = 0;
    // loads on link 1 with link 1's egress credits withheld: their round-0 partials leave on link 0
    tx_stop[1] = 1;
    configure(45, 3, are_pkg::LINES);
    line_lo = 0;
    line_hi = are_pkg::LINES;
    for (int i = 0; i < 8; i++) begin
      seq_goal[64 + i] = 1;
      f = load_flit(64 + i, 1);
      f.tag = 15;
      push(1, f);
      at_next_edge();
    end
    wait_cycles_quarter(24);
    if (tag_holds[15] != 0 || tag_taken[15] != 8) begin
      fail($sformatf("loads on link 1 without link 1 egress credits: %0d held, %0d of 8 taken", tag_holds[15],
                     tag_taken[15]));
    end
    for (int i = 0; i < 8; i++) begin
      if (egress_round[64 + i] != 1) begin
        fail($sformatf("line %0d: round-0 partial of a link-1 load did not leave on link 0", 64 + i));
      end
    end
    tx_stop[1] = 0;
    finish_lines(64, 72);
    // a round-0 partial parked 0 to 3 cycles before the load of its line on link 1
    for (int d = 0; d < 4; d++) begin
      int l;
      l = 97 + 9 * d;
      seq_goal[l] = done_cnt[l] + 1;
      at_next_edge();
      send_partial(l, 0);
      wait_cycles_quarter(d);
      send_load(l, 1);
      wait_cycles_quarter(24);
      if (egress_round[l] < 2) begin
        fail($sformatf("line %0d: round-0 partial parked %0d cycles before a link-1 load did not drain", l, d));
      end
    end
    finish_lines(97, 125);
    // a drain and a park of the line's next round decided in one cycle
    for (int o = 0; o < 7; o++) begin
      drain_meets_park(2 * o, 0, o);
      drain_meets_park(40 + 2 * o, 1, o);
      drain_meets_park(81 + 2 * o, 2, o);
    end
    // an in-order partial parked after losing its bank to the other link
    for (int i = 0; i < 2; i++) begin
      int l;
      l = 30 + 4 * i;
      seq_goal[l] = done_cnt[l] + 1;
      seq_goal[l + 2] = done_cnt[l + 2] + 1;
      at_next_edge();
      send_load(l, 0);
      wait_cycles_quarter(6);
      send_partial(l, 0);
      wait_cycles_quarter(6);
      send_partial(l, 1);
      send_load(l + 2, 1);
      wait_cycles_quarter(24);
      if (egress_round[l] < 3) begin
        fail($sformatf("line %0d: round-1 partial that met a link-1 load on its bank did not go", l));
      end
    end
    finish_lines(0, are_pkg::LINES);
    // round-0 partials parked above fillers reach every early-arrival entry, then loads on link 1
    round0_park_batch(0, 0);
    round0_park_batch(21, 11);
    round0_park_batch(42, 22);
    round0_park_batch(63, 33);
    round0_park_batch(84, 43);
    round0_park_batch(105, 53);
    park_load_sweep();
  endtask

  // round-0 partials parked with their link-1 load and one cycle before it, above 0 to 57 parked partials, each
  // followed one cycle after the load by a load of the same line on link 0, which is dropped as a busy line's
  // lines 0 to 115 take the two cases of each level and then wait for round 1, and the level rises by an
  // early partial of partners 2 to 5 on one of them, or of partners 1 and 0 on lines 116 to 127, which are
  // loaded only at the end
  task automatic park_load_sweep();
    int fillers;
    int next_filler_line;
    fillers = 0;
    next_filler_line = 116;
    for (int level = 0; level < 58; level++) begin
      for (int d = 0; d < 2; d++) begin
        int l;
        int start;
        flit_t f;
        l = 2 * level + d;
        seq_goal[l] = done_cnt[l] + 1;
        start = cyc;
        while (rq[0].size() != 0 || rq[1].size() != 0 || icred[0] == 0 || icred[1] == 0 || pcred[0] == 0 ||
               share[0] + eng_taken_from[0] - eng_sent_to[0] < 1) begin
          at_next_edge();
          if (cyc - start > 300) begin
            fail($sformatf("park sweep: no partner 0 credit for line %0d", l));
            return;
          end
        end
        at_next_edge();
        f = partial_flit(l, 0, psent[l][0]);
        f.tag = 16;
        pcred[0]--;
        psent[l][0]++;
        push(0, f);
        if (d == 1) begin
          at_next_edge();
        end
        f = load_flit(l, 1);
        f.tag = 17;
        push(1, f);
        // a second load of the line on link 0, ahead of any credit flit, is dropped and must not change the parked
        // partial's load link
        at_next_edge();
        f = as_drop(load_flit_raw(l), 4, 0);
        f.tag = 26;
        rq[0].push_front(f);
        start = cyc;
        while (egress_round[l] < 2 && cyc - start < 80) begin
          at_next_edge();
        end
        if (tag_pres[17] - tag_pres[16] != d || tag_pres[26] - tag_pres[17] != 1) begin
          fail($sformatf("park sweep: line %0d load presented %0d cycles after its round-0 partial, not %0d, and the second load %0d after it, not 1",
                         l, tag_pres[17] - tag_pres[16], d, tag_pres[26] - tag_pres[17]));
        end
        if (egress_round[l] < 2) begin
          fail($sformatf("line %0d: round-0 partial parked %0d cycles before its link-1 load, above %0d parked partials, did not drain",
                         l, d, fillers));
        end
      end
      // one more partial that stays parked
      if (level < 57) begin
        bit placed;
        placed = 0;
        for (int k = 2; k < 6 && !placed; k++) begin
          for (int waiting = 0; waiting <= 2 * level + 1 && !placed && pcred[k] > 0; waiting++) begin
            if (egress_round[waiting] == 2 && psent[waiting][k] == done_cnt[waiting]) begin
              send_partial(waiting, k);
              placed = 1;
            end
          end
        end
        // partner 0 keeps two credits for the next cases, and partner 1 one for the end
        for (int k = 1; k >= 0 && !placed; k--) begin
          if (pcred[k] > 2 - k) begin
            for (int spare = 116; spare <= next_filler_line && spare < 128 && !placed; spare++) begin
              if (psent[spare][k] == done_cnt[spare]) begin
                seq_goal[spare] = done_cnt[spare] + 1;
                send_partial(spare, k);
                placed = 1;
                if (spare == next_filler_line) begin
                  next_filler_line++;
                end
              end
            end
          end
        end
        if (!placed) begin
          fail($sformatf("park sweep: no credit left for a partial above %0d parked ones", fillers));
          return;
        end
        fillers++;
        wait_cycles_quarter(8);
      end
    end
    finish_lines(0, are_pkg::LINES);
  endtask

  task automatic finish_lines(input int lo, input int hi);
    line_lo = lo;
    line_hi = hi;
    host_on = 1;
    partners_on = 1;
    send_pct = 50;
    wait_quiet();
    host_on = 0;
    partners_on = 0;
  endtask

  // case 0: link 0 drains round 2 while link 1 parks round 3; case 1: link 0 drains round 1 while its own
  // round 2 is parked; case 2: link 1 drains round 4 while its own round 5 is parked
  task automatic drain_meets_park(input int l, input int which, input int offset);
    int early;
    int done_before;
    early = (which == 0) ? 2 : ((which == 1) ? 1 : 4);
    done_before = done_cnt[l];
    seq_goal[l] = done_cnt[l] + 1;
    at_next_edge();
    send_load(l, which == 2);
    for (int k = 0; k < early - 1; k++) begin
      wait_cycles_quarter(6);
      send_partial(l, k);
    end
    wait_cycles_quarter(6);
    send_partial(l, early);
    wait_cycles_quarter(6);
    send_partial(l, early - 1);
    wait_cycles_quarter(offset);
    send_partial(l, early + 1);
    wait_cycles_quarter(30);
    if (egress_round[l] < early + 3 && done_cnt[l] == done_before) begin
      fail($sformatf("line %0d: round %0d parked as round %0d drained (offset %0d) did not go", l, early + 1, early,
                     offset));
    end
    finish_lines(l, l + 1);
  endtask

  task automatic round0_park_batch(input int first, input int fillers);
    int count;
    int taken;
    int start;
    for (int l = first; l < first + 11; l++) begin
      seq_goal[l] = done_cnt[l] + 1;
    end
    count = 0;
    for (int k = 1; k < 6; k++) begin
      for (int i = 0; i < share[k] && count < fillers; i++) begin
        send_partial(first + i, k);
        count++;
      end
    end
    start = cyc;
    taken = -1;
    while (taken < fillers && cyc - start < 400) begin
      at_next_edge();
      taken = 0;
      for (int l = first; l < first + 11; l++) begin
        for (int k = 1; k < 6; k++) begin
          taken += ptaken[l][k] - done_cnt[l];
        end
      end
    end
    for (int i = 0; i < 11; i++) begin
      send_partial(first + i, 0);
    end
    wait_cycles_quarter(30);
    for (int i = 0; i < 11; i++) begin
      send_load(first + i, 1);
      wait_cycles_quarter(2);
    end
    wait_cycles_quarter(100);
    for (int i = 0; i < 11; i++) begin
      if (egress_round[first + i] < 2 && done_cnt[first + i] < seq_goal[first + i]) begin
        fail($sformatf("line %0d: round-0 partial parked above %0d others did not drain after its link-1 load",
                       first + i, fillers));
      end
    end
    finish_lines(first, first + 11);
  endtask

  // both hosts load lines 0 to 21 in order, and partner 0 (tile 1) sends its round-0 partials as if its loads of
  // lines 0 to 10 had been held and overtaken
  task automatic run_crossed_lines();
    int start;
    hold_limit = 800;
    configure(0, (epoch + 1) % 4, 22);
    core_cycles(20);
    set_goal(0, 22, 1);
    partner_off[0] = 1;
    defer_credit[0] = 1;
    at_next_edge();
    for (int l = 0; l < 22; l++) begin
      send_load(l, 0);
    end
    for (int l = 11; l < 22; l++) begin
      send_partial(l, 0);
    end
    partners_on = 1;

    // tile 1 sends lines 0 to 10 only with credits that come back, and finishes this tile's partial of a line
    // only after sending its own
    start = cyc;
    for (int l = 0; l < 11; l++) begin
      while (pcred[0] == 0) begin
        at_next_edge();
        if (cyc - start > 4000) begin
          dump_state();
          fail($sformatf("crossed lines: no credit of tile 1 came back for line %0d", l));
          return;
        end
      end
      send_partial(l, 0);
      release_deferred_line(0, l);
    end
    defer_credit[0] = 0;
    wait_quiet();
    for (int l = 0; l < 22; l++) begin
      int want;
      want = (l < 11) ? 2 : 6;
      if (done_cnt[l] != 1) begin
        fail($sformatf("crossed lines: line %0d has %0d results, expected 1", l, done_cnt[l]));
      end
      if (egress_kind[l][0] != want) begin
        fail($sformatf("crossed lines: round-0 partial of line %0d left as kind %0d, expected %0d", l,
                       egress_kind[l][0], want));
      end
    end
    if (eng_paired_to[0] != 11 || eng_sent_to[0] != 11 || owed_basis[0] != 22 || eng_returned[0] != 22) begin
      fail($sformatf("crossed lines: to tile 1 %0d paired and %0d other partials, from it %0d partials, %0d credits returned; expected 11, 11, 22 and 22",
                     eng_paired_to[0], eng_sent_to[0], owed_basis[0], eng_returned[0]));
    end
    $display("crossed lines: 22 results, paired partials to partners 0 to 5: %0d %0d %0d %0d %0d %0d",
             eng_paired_to[0], eng_paired_to[1], eng_paired_to[2], eng_paired_to[3], eng_paired_to[4],
             eng_paired_to[5]);
  endtask

  // the router of link 0 returns no egress credit while its buffer toward tile 1 is full of tile 1's held loads,
  // and that lasts until every load presented to this tile has been taken
  task automatic run_full_loads();
    logic [31:0] parks_before;
    logic [31:0] parks_after;
    int start;
    int owed [$];
    flit_t f;
    hold_limit = 800;
    grant = 16;
    configure(0, (epoch + 1) % 4, are_pkg::LINES);
    core_cycles(20);
    set_goal(0, 64, 0);

    // line 40, loaded on link 0, awaits round 5
    seq_goal[40] = 1;
    at_next_edge();
    send_load(40, 0);
    for (int k = 0; k < 5; k++) begin
      wait_cycles_quarter(8);
      send_partial(40, k);
    end
    start = cyc;
    while (egress_round[40] != 6 || avail[0] != grant) begin
      at_next_edge();
      if (cyc - start > 200) begin
        fail("full loads: line 40 did not reach round 5");
        return;
      end
    end

    // 32 loads, of which the first 16 use up the egress credits
    tx_stop[0] = 1;
    for (int l = 0; l < 32; l++) begin
      seq_goal[l] = 1;
      f = load_flit(l, 0);
      f.tag = 19;
      push(0, f);
    end
    start = cyc;
    while (tag_taken[19] != 32) begin
      at_next_edge();
      if (cyc - start > 600) begin
        dump_state();
        fail($sformatf("full loads: %0d of 32 loads taken in 600 cycles, %0d holds, %0d of %0d link 0 egress credits left",
                       tag_taken[19], tag_holds[19], avail[0], grant));
        $finish;
      end
    end
    wait_cycles_quarter(30);
    if (tag_holds[19] != 0 || avail[0] != 0) begin
      fail($sformatf("full loads: %0d holds of loads, %0d link 0 egress credits unused", tag_holds[19], avail[0]));
    end

    // round 5 of line 40, then tile 1's partials of ten owed lines, all while link 0 has no egress credit
    rd(A_PARKS, parks_before);
    f = partial_flit(40, 5, psent[40][5]);
    f.tag = 18;
    pcred[5]--;
    psent[40][5]++;
    push(1, f);
    wait_cycles_quarter(8);
    for (int l = 0; l < 32 && owed.size() < 10; l++) begin
      if (egress_round[l] == 0) begin
        owed.push_back(l);
        send_partial_tagged(l, 0, 20);
      end
    end
    if (owed.size() != 10) begin
      fail($sformatf("full loads: %0d lines owed, expected at least 10", owed.size()));
      return;
    end
    start = cyc;
    while (tag_taken[18] + tag_taken[20] != 11) begin
      at_next_edge();
      if (cyc - start > 100) begin
        fail("full loads: round 5 of line 40 or partials of owed lines not taken");
        return;
      end
    end
    rd(A_PARKS, parks_after);
    if (tag_holds[18] + tag_holds[20] != 0 || parks_after - parks_before != 10) begin
      fail($sformatf("full loads: %0d holds, PARK_COUNT rose by %0d, expected no hold and 10 parks (the partials for owed lines)",
                     tag_holds[18] + tag_holds[20], parks_after - parks_before));
    end

    // the stall ends: egress credits return, owed sums leave and tile 1 sends its partials
    tx_stop[0] = 0;
    partners_on = 1;
    wait_quiet();
    foreach (owed[i]) begin
      if (egress_kind[owed[i]][0] != 6) begin
        fail($sformatf("full loads: owed round-0 partial of line %0d, with tile 1's partial parked, left as kind %0d, expected 6",
                       owed[i], egress_kind[owed[i]][0]));
      end
    end
    for (int l = 0; l < 32; l++) begin
      if (done_cnt[l] != 1) begin
        fail($sformatf("full loads: line %0d has %0d results, expected 1", l, done_cnt[l]));
      end
    end
    if (done_cnt[40] != 1) begin
      fail("full loads: owed result of line 40 did not leave");
    end
    $display("full loads: 32 loads taken with link 0 stalled, %0d paired partials to tile 1", eng_paired_to[0]);
  endtask

  // a line in order whose partners pair two of its rounds; every sum must leave 7 cycles after its flit
  task automatic paired_line(input int l, input int link, input int a, input int b);
    int start;
    flit_t f;
    line_strict[l] = 1;
    seq_goal[l] = done_cnt[l] + 1;
    at_next_edge();
    send_load(l, link);
    for (int k = 0; k < 6; k++) begin
      start = cyc;
      while (egress_round[l] <= k) begin
        at_next_edge();
        if (cyc - start > 40) begin
          fail($sformatf("paired: line %0d did not send round %0d", l, k));
          return;
        end
      end
      wait_cycles_quarter(2);
      if (k == a || k == b) begin
        f = paired_flit(l, k, psent[l][k]);
        f.tag = 21;
        psent[l][k]++;
        push(link_of(k), f);
      end else begin
        send_partial(l, k);
      end
    end
    start = cyc;
    while (done_cnt[l] != seq_goal[l]) begin
      at_next_edge();
      if (cyc - start > 40) begin
        fail($sformatf("paired: no result of line %0d", l));
        return;
      end
    end
    line_strict[l] = 0;
  endtask

  task automatic run_paired();
    logic [31:0] parks_before;
    logic [31:0] parks_after;
    int start;
    int sent_before;
    configure(45, (epoch + 1) % 4, 64);
    core_cycles(20);
    set_goal(0, 64, 0);
    hold_limit = 800;

    // partner 3 parks this tile's round-3 partials of lines 20 to 30 and keeps their credits until it pairs; this
    // part comes first because the rules without owed lines deadlock here
    partner_off[3] = 1;
    partner_off[4] = 1;
    partner_off[5] = 1;
    defer_credit[3] = 1;
    set_goal(20, 31, 1);
    for (int l = 20; l < 31; l++) begin
      send_load(l, l & 1);
    end
    partners_on = 1;
    start = cyc;
    sent_before = eng_sent_to[3];
    while (eng_sent_to[3] - sent_before != 11) begin
      at_next_edge();
      if (cyc - start > 2000) begin
        fail($sformatf("paired: %0d of 11 round-3 partials sent", eng_sent_to[3] - sent_before));
        return;
      end
    end
    partners_on = 0;
    if (share[3] + eng_taken_from[3] - eng_sent_to[3] != 0) begin
      fail($sformatf("paired: the engine still holds %0d credits of partner 3",
                     share[3] + eng_taken_from[3] - eng_sent_to[3]));
    end

    // line 40: partner 3's partial parked first, then the line reaches round 3 with no credit of partner 3
    seq_goal[40] = 1;
    at_next_edge();
    send_partial_tagged(40, 3, 22);
    wait_cycles_quarter(6);
    send_load(40, 0);
    for (int k = 0; k < 4; k++) begin
      start = cyc;
      while (egress_round[40] <= k) begin
        at_next_edge();
        if (cyc - start > 60) begin
          fail($sformatf("paired: line 40 did not send round %0d%s", k,
                         (k == 3) ? " paired with the parked partial of partner 3" : ""));
          return;
        end
      end
      if (k < 3) begin
        wait_cycles_quarter(2);
        send_partial(40, k);
      end
    end
    if (egress_kind[40][3] != 6 || eng_sent_to[3] - sent_before != 11) begin
      fail($sformatf("paired: owed round 3 of line 40 left as kind %0d after %0d partials (kind 2) to partner 3, expected kind 6 after 11",
                     egress_kind[40][3], eng_sent_to[3] - sent_before));
    end

    // partner 3 pairs lines 20 to 30 and drains this tile's partials, then every line completes
    for (int l = 20; l < 31; l++) begin
      send_paired(l, 3);
    end
    defer_credit[3] = 0;
    release_deferred(3);
    for (int k = 3; k < 6; k++) begin
      partner_off[k] = 0;
    end
    line_lo = 20;
    line_hi = 41;
    partners_on = 1;
    wait_quiet();
    partners_on = 0;

    // paired partials taken in order on both links, the round-5 one included
    rd(A_PARKS, parks_before);
    paired_line(5, 1, 2, 4);
    paired_line(8, 0, 0, 5);
    rd(A_PARKS, parks_after);
    if (tag_holds[21] != 0 || tag_taken[21] != 4 || parks_after != parks_before) begin
      fail($sformatf("paired: of 4 paired partials in order %0d were taken and %0d held, PARK_COUNT rose by %0d",
                     tag_taken[21], tag_holds[21], parks_after - parks_before));
    end
    wait_cycles_quarter(60);
    for (int k = 0; k < 6; k++) begin
      if (eng_returned[k] != owed_basis[k]) begin
        fail($sformatf("paired: %0d credits returned to partner %0d for %0d partials (kind 2) taken", eng_returned[k],
                       k, owed_basis[k]));
      end
    end

    // a paired partial that loses its bank to a load is held, never parked; the loser of one conflict wins the
    // next, so of two such meetings each flit kind loses one
    rd(A_PARKS, parks_before);
    for (int i = 0; i < 2; i++) begin
      int a;
      flit_t f;
      a = 10 + 4 * i;
      seq_goal[a] = done_cnt[a] + 1;
      seq_goal[a + 2] = done_cnt[a + 2] + 1;
      at_next_edge();
      send_load(a, 0);
      start = cyc;
      while (egress_round[a] == 0) begin
        at_next_edge();
        if (cyc - start > 40) begin
          fail($sformatf("paired: line %0d did not send round 0", a));
          return;
        end
      end
      wait_cycles_quarter(2);
      f = paired_flit(a, 0, psent[a][0]);
      f.tag = 23;
      psent[a][0]++;
      push(0, f);
      f = load_flit(a + 2, 1);
      f.tag = 24;
      push(1, f);
      wait_cycles_quarter(16);
    end
    rd(A_PARKS, parks_after);
    if (tag_taken[23] != 2 || tag_holds[23] != 1 || tag_holds[24] != 1 || parks_after != parks_before) begin
      fail($sformatf("paired: paired partials meeting loads on one bank were held %0d times and loads %0d times, expected once each; PARK_COUNT rose by %0d",
                     tag_holds[23], tag_holds[24], parks_after - parks_before));
    end
    finish_lines(10, 17);
  endtask

  // an owed result decided as soon as the rules allow after its round-5 accept: link 0 has no egress credit when
  // the round-5 partial is decided, and one credit comes back 1 to 8 cycles after its presentation
  task automatic run_owed_result();
    int start;
    int latency;
    int owed;
    int earliest;
    flit_t f;
    hold_limit = 800;
    grant = 16;
    configure(0, (epoch + 1) % 4, are_pkg::LINES);
    core_cycles(20);
    set_goal(0, 80, 0);

    // lines 50 to 57, loaded on link 0, reach round 5
    for (int l = 50; l < 58; l++) begin
      seq_goal[l] = 1;
      send_load(l, 0);
    end
    for (int k = 0; k < 5; k++) begin
      start = cyc;
      for (int l = 50; l < 58; l++) begin
        while (egress_round[l] <= k) begin
          at_next_edge();
          if (cyc - start > 400) begin
            fail($sformatf("owed result: line %0d did not send round %0d", l, k));
            return;
          end
        end
      end
      for (int l = 50; l < 58; l++) begin
        send_partial(l, k);
      end
    end
    start = cyc;
    while (!credits_settled() || avail[0] != grant) begin
      at_next_edge();
      if (cyc - start > 400) begin
        fail("owed result: credits did not settle before the stall");
        return;
      end
    end

    // sixteen loads on link 0 use up its egress credits, and none stays owed
    tx_stop[0] = 1;
    for (int l = 60; l < 76; l++) begin
      seq_goal[l] = 1;
      send_load(l, 0);
    end
    start = cyc;
    forever begin
      bit sent;
      sent = 1;
      for (int l = 60; l < 76; l++) begin
        sent &= egress_round[l] == 1;
      end
      if (sent && avail[0] == 0 && credits_settled()) begin
        break;
      end
      at_next_edge();
      if (cyc - start > 600) begin
        dump_state();
        fail($sformatf("owed result: link 0 egress credits not used up by the loads (%0d left)", avail[0]));
        return;
      end
    end

    // round 5 of one line at a time, with one credit released at its offset
    owed = 0;
    earliest = 1000;
    for (int o = 1; o <= 8; o++) begin
      int l;
      l = 49 + o;
      f = partial_flit(l, 5, psent[l][5]);
      f.tag = 25;
      pcred[5]--;
      psent[l][5]++;
      release_tag = 25;
      release_offset = o;
      push(1, f);
      start = cyc;
      while (done_cnt[l] == 0) begin
        at_next_edge();
        if (cyc - start > 100) begin
          fail($sformatf("owed result: no result of line %0d with the credit released %0d cycles after round 5",
                         l, o));
          return;
        end
      end
      latency = egress_last[l] - tag_pres[25] - 2;
      $display("owed result: credit %0d cycles after round 5, result of line %0d after %0d cycles", o, l, latency);
      if (latency > 10) begin
        owed++;
        if (latency < earliest) begin
          earliest = latency;
        end
      end
      wait_cycles_quarter(12);
    end
    release_tag = 0;

    // the values were checked as they left; the case must also have reached owed results sent soon after the accept
    if (tag_holds[25] != 0 || owed < 6 || earliest > 13) begin
      fail($sformatf("owed result: round-5 partials held %0d times, %0d of 8 results owed, the earliest after %0d cycles; expected no hold and owed results sent within 13 cycles",
                     tag_holds[25], owed, earliest));
    end
    tx_stop[0] = 0;
    finish_lines(60, 76);
  endtask

  // line l has sent round 2 and taken partner 2's partial, so its round-3 sum is owed while partner 3 has no credit
  task automatic reach_owed_round3(input int l, input int limit);
    int start;
    start = cyc;
    while (!(egress_round[l] == 3 && taken(l, 2, done_cnt[l]))) begin
      at_next_edge();
      if (cyc - start > limit) begin
        fail($sformatf("owed scan: line %0d did not reach round 3", l));
        return;
      end
    end
  endtask

  // partner 3 finishes one of this tile's parked partials and returns its credit in a credit flit of its own
  function automatic void partner3_credit(input int tag);
    flit_t f;
    for (int l = 0; l < NLINES; l++) begin
      if (deferred[3][l] > 0) begin
        deferred[3][l]--;
        break;
      end
    end
    f = credit_flit(3, 1);
    f.tag = tag;
    push(1, f);
  endfunction

  // cycles from the presentation of a tagged credit flit to the first round-3 partial of lines lo to hi - 1
  task automatic owed_round3_after(input int lo, input int hi, input int tag, output int latency);
    int start;
    int first;
    start = cyc;
    first = -1;
    while (first < 0) begin
      at_next_edge();
      for (int l = lo; l < hi; l++) begin
        if (egress_round[l] == 4 && (first < 0 || egress_last[l] < first)) begin
          first = egress_last[l];
        end
      end
      if (cyc - start > 200) begin
        fail($sformatf("owed scan: no owed round-3 partial of lines %0d to %0d after partner 3's credit", lo, hi - 1));
        latency = -1;
        return;
      end
    end
    latency = first - tag_pres[tag];
  endtask

  // Owed lines at round 3 wait for partner 3's credits. One credit goes to the line at the pick in the first
  // cycle that sees it, with one owed line or with two, because the scan takes an owed line in every cycle
  // and a pick that meets another owed send of partner 3 needs a second credit. An owed line in a later
  // group of the scan must be picked while the earlier group's owed line still waits.
  task automatic run_owed_scan();
    int start;
    int sent_before;
    int alone;
    int two;
    int left;
    int returned_before;
    int returned;
    int depart;
    flit_t f;
    configure(45, (epoch + 1) % 4, 64);
    core_cycles(20);
    set_goal(0, 64, 0);
    hold_limit = 800;

    // partner 3 keeps this tile's 11 credits in parked round-3 partials of lines 0 to 10
    partner_off[3] = 1;
    partner_off[4] = 1;
    partner_off[5] = 1;
    defer_credit[3] = 1;
    set_goal(0, 11, 1);
    for (int l = 0; l < 11; l++) begin
      send_load(l, l & 1);
    end
    partners_on = 1;
    start = cyc;
    sent_before = eng_sent_to[3];
    while (eng_sent_to[3] - sent_before != 11) begin
      at_next_edge();
      if (cyc - start > 2000) begin
        fail($sformatf("owed scan: %0d of 11 round-3 partials sent", eng_sent_to[3] - sent_before));
        return;
      end
    end

    // one owed line and one credit
    set_goal(20, 21, 1);
    send_load(20, 0);
    reach_owed_round3(20, 200);
    wait_cycles_quarter(20);
    partner3_credit(27);
    owed_round3_after(20, 21, 27, alone);

    // two owed lines and one credit
    set_goal(21, 23, 1);
    send_load(21, 1);
    send_load(22, 0);
    reach_owed_round3(21, 200);
    reach_owed_round3(22, 200);
    wait_cycles_quarter(20);
    partner3_credit(28);
    owed_round3_after(21, 23, 28, two);
    $display("owed scan: round 3 left %0d cycles after partner 3's credit with one owed line, %0d with two", alone,
             two);
    if (two != alone) begin
      fail($sformatf("owed scan: with two owed lines round 3 left %0d cycles after partner 3's credit, with one %0d",
                     two, alone));
    end
    left = (egress_round[21] == 3) ? 21 : 22;

    // line 50, in a later scan group than the line left waiting, is owed at round 3 and then paired
    set_goal(50, 51, 1);
    send_load(50, 0);
    reach_owed_round3(50, 200);
    partners_on = 0;
    wait_cycles_quarter(20);
    send_partial_tagged(50, 3, 29);
    start = cyc;
    while (egress_round[50] == 3) begin
      at_next_edge();
      if (cyc - start > 60) begin
        fail($sformatf("owed scan: owed line 50 did not send round 3 paired while line %0d waits for a credit", left));
        break;
      end
    end
    if (egress_round[50] == 4 && egress_kind[50][3] != 6) begin
      fail($sformatf("owed scan: owed round 3 of line 50 left as kind %0d, expected 6", egress_kind[50][3]));
    end
    if (egress_round[left] != 3) begin
      fail($sformatf("owed scan: line %0d sent round 3 without a credit of partner 3", left));
    end

    // The line left waiting takes partner 3's next credit in an owed send that departs a few cycles before an
    // epoch change while enabled, with the one credit owed to partner 3 for a partial dropped by the line check.
    epoch_new = (epoch + 1) % 4;
    wr(A_EPOCH, 32'(epoch_new));
    wait_cycles_quarter(40);
    f = as_drop(partial_flit(100, 3, 0), 3, 1);
    pcred[3]--;
    push(1, f);
    partner3_credit(30);
    start = cyc;
    while (tag_pres[30] < start) begin
      at_next_edge();
      if (cyc - start > 40) begin
        fail("owed scan: partner 3's credit flit was not presented");
        return;
      end
    end
    returned_before = eng_returned[3];
    returned = -1;
    epoch_old = epoch;
    epoch_hold_cyc = -1;
    transit_flits = 0;
    epoch_watch = 1;
    for (int i = 0; i < 40; i++) begin
      push(1, stray_flit());
    end
    while (cyc < tag_pres[30] + 3) begin
      at_next_edge();
    end
    post_write(A_APPLY, 32'd1);
    depart = -1;
    start = cyc;
    while (epoch_hold_cyc < 0 || bg_written < bg_posted || cyc <= transit_end) begin
      at_next_edge();
      // the bench sees a flit 3 cycles after its departure
      if (depart < 0 && egress_round[left] == 4) begin
        depart = egress_last[left] - 3;
        returned = eng_returned[3] - returned_before;
      end
      if (cyc - start > 80) begin
        fail("owed scan: no epoch change seen");
        return;
      end
    end
    epoch_watch = 0;
    $display("owed scan: owed round 3 of line %0d departs %0d cycles after the epoch change's first cycle, carrying %0d credits",
             left, depart - (epoch_hold_cyc - 2), returned);
    if (depart < 0 || depart >= epoch_hold_cyc - 2 || depart < epoch_hold_cyc - 2 - 8) begin
      fail($sformatf("owed scan: the owed send departs %0d cycles after the change's first cycle, the case needs -8 to -1",
                     depart < 0 ? 999 : depart - (epoch_hold_cyc - 2)));
    end else if (returned != 1) begin
      fail($sformatf("owed scan: owed send departing before the epoch change carries %0d credits to partner 3, expected 1",
                     returned));
    end

    // partner 3 drains the parked partials and every line completes
    defer_credit[3] = 0;
    release_deferred(3);
    for (int k = 3; k < 6; k++) begin
      partner_off[k] = 0;
    end
    line_lo = 0;
    line_hi = 51;
    partners_on = 1;
    wait_quiet();
    partners_on = 0;
  endtask

  // Every partner spends its whole share on early rounds of the idle lines first to first + 10, which fills the
  // pool, and each key is then presented twice more, in consecutive cycles on its own link. Both copies must be
  // dropped as duplicates, whichever entry holds the key and whatever that entry's state in the cycle.
  task automatic pool_copies(input int first);
    logic [31:0] parks_before;
    logic [31:0] parks_full;
    logic [31:0] parks_after;
    int start;
    int count;

    for (int k = 0; k < 6; k++) begin
      if (pcred[k] != share[k]) begin
        fail($sformatf("bench: partner %0d holds %0d of its %0d credits before the pool fill", k, pcred[k],
                       share[k]));
      end
    end
    rd(A_PARKS, parks_before);

    // fill, both links at once
    for (int i = 0; i < 11; i++) begin
      for (int k = 0; k < 6; k++) begin
        if (i < share[k]) begin
          send_partial(first + i, k);
        end
      end
    end
    start = cyc;
    count = 0;
    while (count < 64 && cyc - start < 1000) begin
      at_next_edge();
      count = 0;
      for (int i = 0; i < 11; i++) begin
        for (int k = 0; k < 6; k++) begin
          count += ptaken[first + i][k] - done_cnt[first + i];
        end
      end
    end
    wait_cycles_quarter(8);
    rd(A_PARKS, parks_full);
    if (parks_full - parks_before != 32'd64) begin
      fail($sformatf("pool fill at sequence %0d: %0d of 64 early partials parked", done_cnt[first] & 1,
                     parks_full - parks_before));
    end

    // two copies of every key
    for (int i = 0; i < 11; i++) begin
      for (int k = 0; k < 6; k++) begin
        if (i < share[k]) begin
          flit_t f;
          f = as_drop(partial_flit(first + i, k, done_cnt[first + i]), 6, 0);
          push(link_of(k), f);
          push(link_of(k), f);
        end
      end
    end
    start = cyc;
    while ((rq[0].size() > 0 || rq[1].size() > 0 || awaiting[0].size() > 0 || awaiting[1].size() > 0) &&
           cyc - start < 1000) begin
      at_next_edge();
    end
    wait_cycles_quarter(8);
    rd(A_PARKS, parks_after);
    if (parks_after != parks_full) begin
      fail($sformatf("copies of a full pool at sequence %0d: %0d of them parked", done_cnt[first] & 1,
                     parks_after - parks_full));
    end
    rd_check(A_DROPS, 32'(n_drops), "DROP_COUNT after the copies of a full pool");
    rd_check(A_ERR, 32'(exp_err), "ERR_STATUS after the copies of a full pool");
  endtask

  task automatic run_duplicates();
    int first;
    first = 16;
    configure(45, 2, 64);
    core_cycles(20);
    set_goal(first, first + 11, 0);

    // the pool full of either sequence bit
    for (int pass = 0; pass < 2; pass++) begin
      if ((done_cnt[first] & 1) != pass) begin
        fail($sformatf("bench: line %0d at sequence %0d for pass %0d", first, done_cnt[first] & 1, pass));
      end
      pool_copies(first);
      set_goal(first, first + 11, 1);
      finish_lines(first, first + 11);
    end

    // Two more allreduces of the same lines. A drained entry whose key stayed in the duplicate lookup would
    // drop the in-order partial of the same line, round and sequence bit in the second of them.
    set_goal(first, first + 11, 2);
    finish_lines(first, first + 11);
    rd_check(A_DROPS, 32'(n_drops), "DROP_COUNT after the lines of the pool fills ran twice more");
  endtask

  task automatic run_barrier();
    // the router's largest grant, which the engine's count must hold
    grant = 31;
    data_mode = 3;
    configure(45, 3, 32);
    core_cycles(20);
    set_goal(0, 32, 2);
    host_on = 1;
    partners_on = 1;
    early_pct = 20;
    send_pct = 20;
    load_pct = 10;
    barriers_on = 1;
    bar_goal = 4;
    bar_pct = 15;
    hold_partner5_barrier = 1;
    bar_wait_on = 1;
    bar_wait_count = 0;
    bar_wait_most = 0;
    bar_latency_least = '{1000, 1000};
    bar_pin_cyc = cyc;
    for (int b = 0; b < 4; b++) begin
      wait_cycles_quarter(urange(5, 60));
      while (bar_done_cnt < b) begin
        at_next_edge();
      end
      bar_arrive_cyc[bar_arrivals & 63] = cyc;
      barrier_arrive <= 1;
      bar_arrivals++;
      at_next_edge();
      barrier_arrive <= 0;
      if (b == 1) begin
        // the barrier stays in flight until partner 5 sends
        while (bar_egress_num == 1 && bar_egress_round < 2) begin
          at_next_edge();
        end
        // quiet depends on the traffic still running
        rd_check_mask(A_STATUS, 32'h0000000f, 32'h0000000e, "STATUS with a barrier in flight");
        at_next_edge();
        barrier_arrive <= 1;
        at_next_edge();
        barrier_arrive <= 0;
        exp_err[7] = 1'b1;
        wait_cycles_quarter(10);
        hold_partner5_barrier = 0;
      end
    end
    wait_quiet();
    bar_wait_on = 0;
    $display("barrier: %0d barrier flits judged, shortest %0d and %0d cycles from barrier_arrive and from the partner's flit, longest wait %0d cycles",
             bar_wait_count, bar_latency_least[0], bar_latency_least[1], bar_wait_most);
    if (bar_done_cnt != 4) begin
      fail($sformatf("%0d barrier_done pulses for 4 barriers", bar_done_cnt));
    end
    // a fifth barrier waits for partner 5 while every line is idle, so STATUS must not read idle
    host_on = 0;
    partners_on = 0;
    bar_goal = 5;
    hold_partner5_barrier = 1;
    // wait_quiet returns on the clock edge, where the pulse would race the pin register and last two cycles
    at_next_edge();
    bar_arrive_cyc[bar_arrivals & 63] = cyc;
    barrier_arrive <= 1;
    bar_arrivals++;
    at_next_edge();
    barrier_arrive <= 0;
    for (int i = 0; i < 400 && bar_egress_num < 5; i++) begin
      at_next_edge();
    end
    wait_cycles_quarter(8);
    if (bar_egress_num != 5 || bar_done_cnt != 4) begin
      fail("fifth barrier did not reach round 5");
    end
    rd_check_mask(A_STATUS, 32'h0000000f, 32'h0000000e, "STATUS with a barrier in flight and every line idle");
    hold_partner5_barrier = 0;
    wait_quiet();
    if (bar_done_cnt != 5) begin
      fail($sformatf("%0d barrier_done pulses for 5 barriers", bar_done_cnt));
    end
  endtask

  // A barrier around an epoch change while enabled, in three changes. Partner 5's flit decided in E - 2 steps
  // the barrier in E - 1, which completes it. Decided in E - 1, its step in E is overridden, and a pulse on
  // barrier_arrive in E - 2 that meets that barrier belongs to the old epoch and is no overrun. A pulse in
  // E - 1 with no barrier in flight starts a barrier of the new epoch. The change's first cycle E is 4 cycles
  // after the core cycle in which the APPLY write is taken.
  task automatic epoch_barrier_change(input int which);
    int start;
    int change;
    int pulse_at;
    int done_before;
    int aw_before;
    flit_t f;
    configure(9, (epoch + 1) % 4, are_pkg::LINES);
    // off the clock edge, so that each barrier_arrive pulse lasts one cycle
    wait_cycles_quarter(20);

    // a barrier waits at round 5 for partner 5
    if (which < 2) begin
      barriers_on = 1;
      bar_pct = 100;
      bar_goal = 1;
      partner5_waits = 1;
      bar_arrive_cyc[bar_arrivals & 63] = cyc;
      barrier_arrive <= 1;
      bar_arrivals++;
      at_next_edge();
      barrier_arrive <= 0;
      start = cyc;
      while (bar_egress_num < 1 || rq[0].size() + rq[1].size() + awaiting[0].size() + awaiting[1].size() > 0) begin
        at_next_edge();
        if (cyc - start > 400) begin
          fail("epoch barrier: the barrier did not reach round 5");
          return;
        end
      end
      barriers_on = 0;
      partner5_waits = 0;
      wait_cycles_quarter(4);
    end

    epoch_old = epoch;
    epoch_new = (epoch + 1) % 4;
    epoch_hold_cyc = -1;
    transit_flits = 0;
    epoch_watch = 1;
    // an overrun flagged by an earlier case would hide one flagged here
    wr(A_ERR, 32'h000000ff);
    exp_err = '0;
    wr(A_EPOCH, 32'(epoch_new));
    for (int i = 0; i < 40; i++) begin
      push(0, stray_flit());
      push(1, stray_flit());
    end
    done_before = bar_done_total;
    aw_before = aw_total;
    post_write(A_APPLY, 32'd1);
    while (aw_total == aw_before) begin
      @(negedge core_clk);
    end
    change = last_aw_core + 4;

    // partner 5's flit is presented in E - 3 or E - 2, ahead of the flits that wait
    if (which < 2) begin
      f = barrier_flit(5, 0);
      bar_sent[5]++;
      while (cyc < change - 4 + which) begin
        at_next_edge();
      end
      rq[1].push_front(f);
    end
    if (which > 0) begin
      pulse_at = change - 3 + which;
      while (cyc < pulse_at) begin
        at_next_edge();
      end
      barrier_arrive <= 1;
      at_next_edge();
      barrier_arrive <= 0;
    end
    start = cyc;
    while (epoch_hold_cyc < 0 || bg_written < bg_posted || cyc <= transit_end) begin
      at_next_edge();
      // the pulse belongs to the new epoch, so its flits carry it and it completes
      if (which == 2 && epoch_hold_cyc >= 0 && bar_arrivals == 0) begin
        bar_arrive_cyc[0] = pulse_at;
        bar_arrivals = 1;
        barriers_on = 1;
        bar_pct = 100;
        bar_goal = 1;
      end
      if (cyc - start > 60) begin
        fail("epoch barrier: no cycle in which the presented flits were held");
        return;
      end
    end
    if (epoch_hold_cyc - 2 != change) begin
      fail($sformatf("epoch barrier: the change's first cycle is %0d cycles after the APPLY write, expected 4",
                     epoch_hold_cyc - 2 - (change - 4)));
    end
    epoch_watch = 0;
    wait_cycles_quarter(20);
    $display("epoch barrier: %s, %0d barrier_done pulses", which == 0 ? "partner 5 decided in E - 2" :
             which == 1 ? "partner 5 decided in E - 1, barrier_arrive in E - 2" : "barrier_arrive in E - 1",
             bar_done_total - done_before);
    if (which == 0 && bar_done_total - done_before != 1) begin
      fail($sformatf("epoch barrier: %0d barrier_done pulses for a barrier whose last step is in E - 1, expected 1",
                     bar_done_total - done_before));
    end
    if (which == 1) begin
      if (bar_done_total != done_before) begin
        fail("epoch barrier: barrier_done pulsed for a step in the change's first cycle");
      end
      rd_check(A_ERR, 32'(exp_err), "ERR_STATUS after a barrier_arrive in E - 2 that met a barrier in flight");
    end
    if (which < 2) begin
      rd_check(A_STATUS, 32'h0000001d, "STATUS after a barrier cleared by an epoch change");
    end
    wait_quiet();
    barriers_on = 0;
    if (which == 2 && bar_done_total - done_before != 1) begin
      fail($sformatf("epoch barrier: %0d barrier_done pulses for the barrier started in E - 1, expected 1",
                     bar_done_total - done_before));
    end
  endtask

  task automatic run_epoch_barrier();
    hold_limit = 800;
    for (int which = 0; which < 3; which++) begin
      epoch_barrier_change(which);
    end
  endtask

  // Pulses on link0_tx_credit in every cycle from before the APPLY that raises link0_ready until after the
  // rise, with no other grant. A pulse in cycle c is counted when link0_ready is high in c + 2, so the count
  // starts with the pulses from the second cycle before the rise, and the egress census must spend exactly
  // those.
  task automatic run_ready_credit();
    int counted;
    int rise;
    configure(9, (epoch + 1) % 4, 64);
    core_cycles(20);
    quiesce();
    grant = 0;
    pulse_cyc.delete();
    // The window must close in the same cycle whichever process runs first at the edge that ends the write,
    // so the loop leaves in the cycle after the write's last edge.
    post_write(A_CTRL, 32'd1);
    post_write(A_APPLY, 32'd1);
    pulse_from = cyc + 1;
    pulse_to = cyc + 1000;
    // The router model restarts both links' counts when it sees the rise, a cycle after the pins show it, so
    // link 1's grant is given only after that. Given earlier, it was lost and the census stopped on link 1.
    while (!ready_seen[0] || !ready_seen[1] || bg_written < bg_posted || cyc <= bg_written_cyc) begin
      at_next_edge();
      if (cyc - pulse_from > 200) begin
        fail("ready credit: link0_ready did not rise");
        return;
      end
    end
    tx_pending[1] = 20;

    // the bench sees in cycle R what was on the pins in R - 1, and drives its pulses in the cycle it names
    rise = ready_rise_cyc - 1;
    while (cyc < rise + 5) begin
      at_next_edge();
    end
    pulse_to = cyc;
    core_cycles(1);
    counted = 0;
    foreach (pulse_cyc[i]) begin
      if (pulse_cyc[i] + 2 >= rise) begin
        counted++;
      end
    end
    $display("ready credit: %0d pulses from %0d cycles before link0_ready rose to %0d after, %0d of them counted",
             pulse_cyc.size(), rise - pulse_cyc[0], pulse_cyc[$] - rise, counted);
    avail[0] += counted;
    grant = 20;
    egress_census(40);
  endtask

  // dropped flits
  function automatic flit_t as_drop(input flit_t f, input int bit_index, input bit owed);
    // only a drop by the line check takes the credits field; the others are dropped whole
    f.cls = CL_DROP;
    f.drop_bit = bit_index;
    f.owed = owed;
    f.take_credits = (bit_index == 3);
    if (!f.take_credits) begin
      f.credits_set = 0;
    end
    return f;
  endfunction

  task automatic drop_flit(input int link, input flit_t f, input int bit_index, input bit owed);
    push(link, as_drop(f, bit_index, owed));
    wait_cycles_quarter(6);
  endtask

  // Loads on link 0 and paired partials of round 3 on link 1, all of bank 0, meet in every cycle, and the router
  // presents each held flit again at once. The loser of each conflict must be the one that the conflict runs
  // name, else the link without the priority, which passes to the other link after every conflict, whichever
  // link won it. While the links yield, line 41 takes its round 0
  // with partner 1's round 1 parked behind ten other entries, and partner 1's round 1 of the next allreduce,
  // which the partner may send once this tile's round 1 has left, must be parked beside it.
  task automatic run_conflict_runs();
    int start;
    int lines_a [$];
    int lines_b [$];
    int lines_c [$];
    int run_end [2];
    bit judged;
    int run_begin [2];
    int priority_link;
    int conflicts;
    int by_run;
    int both_runs;
    int differs;
    int kept;
    bit run_won;
    int next0;
    int next1;
    bit overtaken;
    bit round0_sent;
    flit_t f;
    localparam int L = 41;
    configure(45, (epoch + 1) % 4, are_pkg::LINES);
    core_cycles(20);
    set_goal(0, are_pkg::LINES, 0);
    hold_limit = 800;
    credit_flit_after = 2;
    for (int i = 0; i < 11; i++) begin
      lines_a.push_back(20 + 2 * i);
      lines_b.push_back(60 + 2 * i);
      lines_c.push_back(106 + 2 * i);
    end

    // Line 41 first completes one allreduce, so that its round 1 parked below holds sequence bit 1 and the
    // next allreduce's round 1 arrives with bit 0. Both orders of the two bits are then met in the lookup.
    seq_goal[L] = done_cnt[L] + 1;
    finish_lines(L, L + 1);

    // lines_a wait for partner 3 with this tile's round-3 partial sent
    foreach (lines_a[i]) begin
      seq_goal[lines_a[i]] = done_cnt[lines_a[i]] + 1;
      send_load(lines_a[i], 0);
    end
    for (int k = 0; k < 4; k++) begin
      start = cyc;
      foreach (lines_a[i]) begin
        while (egress_round[lines_a[i]] <= k) begin
          at_next_edge();
          if (cyc - start > 600) begin
            fail($sformatf("conflict runs: line %0d did not send round %0d", lines_a[i], k));
            return;
          end
        end
      end
      if (k < 3) begin
        foreach (lines_a[i]) begin
          send_partial(lines_a[i], k);
        end
      end
    end
    start = cyc;
    while (!credits_settled()) begin
      at_next_edge();
      if (cyc - start > 400) begin
        fail("conflict runs: credits did not settle");
        return;
      end
    end
    wait_cycles_quarter(8);

    // ten early partials of idle lines take entries 0 to 9, and round 1 of line 41 the next free entry
    for (int i = 0; i < 10; i++) begin
      seq_goal[100 + i / 2] = done_cnt[100 + i / 2] + 1;
      send_partial(100 + i / 2, 4 + i % 2);
      wait_cycles_quarter(3);
    end
    seq_goal[L] = done_cnt[L] + 2;
    send_load(L, 0);
    while (!load_taken[L]) begin
      at_next_edge();
    end
    wait_cycles_quarter(3);
    send_partial(L, 1);
    wait_cycles_quarter(12);

    // both links present in every cycle; partner 0's credits come back in credit flits between the loads
    prompt = 1;
    resp_cycle.delete();
    resp_state.delete();
    resp_log_on = 1;
    next0 = 0;
    next1 = 0;
    overtaken = 0;
    round0_sent = 0;
    start = cyc;
    while (next0 < lines_b.size() || next1 < lines_a.size() + lines_c.size() || rq[0].size() + rq[1].size() > 0 ||
           awaiting[0].size() + awaiting[1].size() > 0 || !overtaken) begin
      if (rq[0].size() == 0 && next0 < lines_b.size()) begin
        if (next0 == 5 && !round0_sent) begin
          round0_sent = 1;
          f = partial_flit(L, 0, psent[L][0]);
          f.tag = 4;
          pcred[0]--;
          psent[L][0]++;
          push(0, f);
        end else begin
          f = load_flit(lines_b[next0], 0);
          f.tag = 2;
          seq_goal[lines_b[next0]] = done_cnt[lines_b[next0]] + 1;
          push(0, f);
          next0++;
        end
      end
      // paired partials, then loads, so that the links still yield when the next round 1 comes
      if (rq[1].size() == 0 && next1 < lines_a.size()) begin
        f = paired_flit(lines_a[next1], 3, psent[lines_a[next1]][3]);
        f.tag = 2;
        psent[lines_a[next1]][3]++;
        push(1, f);
        next1++;
      end else if (rq[1].size() == 0 && next1 < lines_a.size() + lines_c.size()) begin
        f = load_flit(lines_c[next1 - lines_a.size()], 1);
        f.tag = 2;
        seq_goal[lines_c[next1 - lines_a.size()]] = done_cnt[lines_c[next1 - lines_a.size()]] + 1;
        push(1, f);
        next1++;
      end
      // partner 1 has taken round 1 and may already send the next allreduce's round 1
      if (!overtaken && egress_round[L] >= 2) begin
        f = partial_flit(L, 1, psent[L][1]);
        f.tag = 3;
        pcred[1]--;
        psent[L][1]++;
        rq[0].push_front(f);
        overtaken = 1;
      end
      at_next_edge();
      if (cyc - start > 300) begin
        dump_state();
        fail("conflict runs: the flits were not taken");
        break;
      end
    end
    resp_log_on = 0;
    prompt = 0;

    // the priority left by the cases before is not known until a conflict without runs shows it
    priority_link = -1;
    conflicts = 0;
    by_run = 0;
    both_runs = 0;
    differs = 0;
    kept = 0;
    run_won = 0;
    run_end = '{-100, -100};
    run_begin = '{-100, -100};
    judged = 1;
    foreach (resp_cycle[i]) begin
      int r;
      int st;
      bit active [2];
      int expected;
      int priority_loser;
      int loser;
      r = resp_cycle[i];
      st = resp_state[i];
      // a drain or owed send may take a pipe once line 41 has round 1 drainable, unless the links yield
      if (r > tag_resp[4] && !st[6]) begin
        judged = 0;
      end
      if (!judged) begin
        break;
      end
      active[0] = r <= run_end[0];
      active[1] = r <= run_end[1];
      if (st[4] && st[5]) begin
        conflicts++;
        priority_loser = (priority_link < 0) ? -1 : 1 - priority_link;
        if (active[0] && active[1]) begin
          expected = (run_begin[0] < run_begin[1]) ? 1 : 0;
          both_runs++;
        end else if (active[0]) begin
          expected = 1;
        end else if (active[1]) begin
          expected = 0;
        end else begin
          expected = priority_loser;
        end
        if (active[0] || active[1]) begin
          by_run++;
          if (priority_loser >= 0 && expected != priority_loser) begin
            differs++;
          end
        end else if (run_won) begin
          kept++;
        end
        run_won = (active[0] || active[1]) && priority_loser >= 0 && expected != priority_loser;
        if (st[1] == st[3]) begin
          fail($sformatf("conflict runs: cycle %0d, %s held in a bank conflict", r, st[1] ? "both" : "neither"));
          continue;
        end
        loser = st[1] ? 0 : 1;
        if (expected >= 0 && loser != expected) begin
          fail($sformatf("conflict runs: cycle %0d, link %0d held, expected link %0d (runs until %0d and %0d, begun %0d and %0d)",
                         r, loser, expected, run_end[0], run_end[1], run_begin[0], run_begin[1]));
        end
        if (r > run_end[loser]) begin
          run_begin[loser] = r;
        end
        run_end[loser] = r + 4;
        if (priority_link >= 0) begin
          priority_link = 1 - priority_link;
        end else if (!active[0] && !active[1]) begin
          priority_link = loser;
        end
      end else if ((st[1] && st[4]) || (st[3] && st[5])) begin
        fail($sformatf("conflict runs: cycle %0d, a flit held without a conflict", r));
      end
    end
    $display("conflict runs: %0d conflicts, %0d decided by a run, %0d with both links in a run, %0d against the priority, %0d by the priority kept by the winner of such a conflict, most holds of one flit %0d",
             conflicts, by_run, both_runs, differs, kept, most_holds);
    if (both_runs == 0 || differs == 0 || kept == 0) begin
      fail("conflict runs: no conflict in which the runs decide against the priority, none with two runs, or none decided by the priority after it");
    end

    // no drain between line 41's round 0 and the next round 1, so round 1 was still parked when it came
    $display("conflict runs: line %0d round 0 taken at %0d, the next round 1 at %0d, last cycle without the yield %0d",
             L, tag_resp[4], tag_resp[3], tag_calm[3]);
    if (tag_calm[3] > tag_resp[4]) begin
      fail("conflict runs: the links did not yield from line 41's round 0 to the next allreduce's round 1");
    end
    finish_lines(0, are_pkg::LINES);
  endtask

  // Parked rounds 1 and 2 of ten lines become drainable on link 0 while line 60's load waits alone on link 0
  // between their round-0 partials, which are parked or taken but never held, and the router presents each held
  // flit again at once. The load is held by the drains until its link's holds start the yield, and then loads
  // of the same bank on link 1 meet it. Partner 3's credits held back from lines 41 to 51 return in a credit flit
  // at the start of the burst, before any round-3 sum needs one, so every round-3 sum leaves at once and the case
  // decides no owed send.
  task automatic run_hold_bound();
    int start;
    bit met;
    flit_t f;
    configure(45, (epoch + 1) % 4, are_pkg::LINES);
    core_cycles(20);
    set_goal(0, are_pkg::LINES, 0);
    hold_limit = 800;
    most_holds = 0;
    yield_cycles = 0;
    yield_holds = 0;

    // lines 41 to 51 hold six of partner 3's credits, so round 3 of later lines goes owed
    defer_credit[3] = 1;
    for (int l = 41; l < 52; l += 2) begin
      seq_goal[l] = done_cnt[l] + 1;
      send_load(l, 1);
    end
    for (int k = 0; k < 4; k++) begin
      start = cyc;
      for (int l = 41; l < 52; l += 2) begin
        while (egress_round[l] <= k) begin
          at_next_edge();
          if (cyc - start > 600) begin
            dump_state();
            fail($sformatf("hold bound: line %0d did not send round %0d", l, k));
            return;
          end
        end
        if (k < 3) begin
          send_partial(l, k);
        end
      end
    end

    start = cyc;
    while (!credits_settled()) begin
      at_next_edge();
      if (cyc - start > 400) begin
        fail("hold bound: credits did not settle");
        return;
      end
    end

    // lines 0 to 18 (even) wait for partner 0 with rounds 1 and 2 parked
    for (int l = 0; l < 20; l += 2) begin
      seq_goal[l] = done_cnt[l] + 1;
      send_load(l, 0);
    end
    start = cyc;
    for (int l = 0; l < 20; l += 2) begin
      while (!load_taken[l]) begin
        at_next_edge();
        if (cyc - start > 400) begin
          fail($sformatf("hold bound: load of line %0d not taken", l));
          return;
        end
      end
      send_partial(l, 1);
      send_partial(l, 2);
    end
    start = cyc;
    while (rq[0].size() + rq[1].size() + awaiting[0].size() + awaiting[1].size() > 0 || egress_round[18] == 0) begin
      at_next_edge();
      if (cyc - start > 400) begin
        fail("hold bound: the parked rounds were not taken");
        return;
      end
    end
    wait_cycles_quarter(30);

    // the burst
    prompt = 1;
    defer_credit[3] = 0;
    release_deferred(3);
    for (int l = 0; l < 20; l += 2) begin
      if (l == 8) begin
        seq_goal[60] = done_cnt[60] + 1;
        f = load_flit(60, 0);
        f.tag = 5;
        push(0, f);
      end
      send_partial(l, 0);
    end
    met = 0;
    start = cyc;
    while (rq[0].size() + rq[1].size() + awaiting[0].size() + awaiting[1].size() > 0) begin
      // once the load is held for the third time, link 1 presents loads of its bank from the next cycle on
      if (!met && tag_holds[5] == 3) begin
        met = 1;
        for (int l = 62; l < 78; l += 2) begin
          seq_goal[l] = done_cnt[l] + 1;
          send_load(l, 1);
        end
      end
      at_next_edge();
      if (cyc - start > 400) begin
        fail("hold bound: the burst was not taken");
        break;
      end
    end
    prompt = 0;
    $display("hold bound: line 60's load held %0d times; most holds of one flit presented again within 4 cycles %0d (bound 6); %0d cycles of yield with %0d holds in them",
             tag_holds[5], most_holds, yield_cycles, yield_holds);
    if (tag_holds[5] < 4 || yield_holds == 0) begin
      fail($sformatf("hold bound: line 60's load held %0d times and %0d holds during a yield, expected at least 4 and 1",
                     tag_holds[5], yield_holds));
    end
    finish_lines(0, 78);
  endtask

  // Line 70's load on link 0 is held by a drain in each of its first four decisions, and the router presents it
  // again in cycle 4 of each held presentation, so its decisions are 4 cycles apart and its first hold lies at the
  // far end of the 16 cycles before its fifth. The drains come from round-0 partials parked for lines whose loads
  // link 1 presents 4 cycles apart, each drain 3 cycles after its line's load, and the last of them is drainable in
  // the fifth decision, where the window holds four holds, so the load must be taken there and the drain must wait.
  task automatic run_hold_edge();
    localparam int F = 70;
    int lines [5] = '{72, 75, 76, 79, 80};
    int first;
    int start;
    flit_t f;
    configure(45, (epoch + 1) % 4, are_pkg::LINES);
    wait_cycles_quarter(20);
    set_goal(0, are_pkg::LINES, 0);
    hold_limit = 800;
    most_holds = 0;

    // round-0 partials of idle lines, drainable once each line's load is taken
    foreach (lines[i]) begin
      seq_goal[lines[i]] = done_cnt[lines[i]] + 1;
      send_partial(lines[i], 0);
      wait_cycles_quarter(3);
    end
    wait_cycles_quarter(30);

    // link 1's loads from first - 3 on, 4 cycles apart, line 70's load at first; a load decided in cycle t lets
    // its line's parked round 0 drain from t + 3, the cycle of the next decision of line 70's load
    seq_goal[F] = done_cnt[F] + 1;
    prompt = 1;
    prompt_wait = 1;
    hold_pres.delete();
    hold_pres_tag = 33;
    first = cyc + 6;
    start = cyc;
    while (tag_taken[33] == 0) begin
      for (int i = 0; i < 5; i++) begin
        if (cyc + 1 == first - 3 + 4 * i) begin
          send_load(lines[i], 1);
        end
      end
      if (cyc + 1 == first) begin
        f = load_flit(F, 0);
        f.tag = 33;
        push(0, f);
      end
      at_next_edge();
      if (cyc - start > 100) begin
        fail("hold edge: line 70's load was not taken");
        break;
      end
    end
    wait_cycles_quarter(30);
    prompt = 0;
    prompt_wait = 0;
    hold_pres_tag = 0;

    $display("hold edge: line %0d's load presented from cycle %0d, held %0d times at %0d cycles after its first presentation, taken at %0d; round 1 of lines %0d to %0d seen %0d, %0d, %0d, %0d and %0d cycles after it",
             F, first, hold_pres.size(), hold_pres.size() > 0 ? hold_pres[hold_pres.size() - 1] - first : -1,
             tag_pres[33] - first, lines[0], lines[4], egress_last[lines[0]] - first, egress_last[lines[1]] - first,
             egress_last[lines[2]] - first, egress_last[lines[3]] - first, egress_last[lines[4]] - first);
    // four holds in the 16 cycles before the fifth decision stop the drain of that cycle
    if (hold_pres.size() > 4) begin
      fail($sformatf("hold edge: line %0d's load held at its presentation %0d cycles after its first, with 4 holds of link 0 in the 16 cycles before that decision",
                     F, hold_pres[4] - first));
    end else if (hold_pres.size() < 4) begin
      fail($sformatf("hold edge: line %0d's load held %0d times, so the case did not reach the edge of the window",
                     F, hold_pres.size()));
    end
    for (int i = 0; i < hold_pres.size() && i < 4; i++) begin
      if (hold_pres[i] != first + 4 * i) begin
        fail($sformatf("hold edge: hold %0d of line %0d's load at its presentation %0d cycles after the first, expected %0d",
                       i + 1, F, hold_pres[i] - first, 4 * i));
      end
    end
    if (tag_pres[33] != first + 16) begin
      fail($sformatf("hold edge: line %0d's load taken at its presentation %0d cycles after the first, expected 16",
                     F, tag_pres[33] - first));
    end
    // each hold came from the drain of the line loaded 4 cycles before, whose sum left at once
    for (int i = 0; i < 4; i++) begin
      if (egress_round[lines[i]] != 2 || egress_last[lines[i]] != first + 4 * i + 9) begin
        fail($sformatf("hold edge: round 1 of line %0d seen %0d cycles after the first presentation, expected %0d (a drain in the cycle of hold %0d)",
                       lines[i], egress_last[lines[i]] - first, 4 * i + 9, i + 1));
      end
    end
    // the window of the next cycle holds three holds, so line 80's drain goes there
    if (egress_round[lines[4]] != 2 || egress_last[lines[4]] != first + 26) begin
      fail($sformatf("hold edge: round 1 of line %0d seen %0d cycles after the first presentation, expected 26 (a drain in the cycle after the fifth decision)",
                     lines[4], egress_last[lines[4]] - first));
    end
    finish_lines(F, lines[4] + 1);
  endtask

  // With the priority at link 0 and no conflict run, drainable entries on both links meet a partial of each link
  // that must park. Link 0 drains and parks, link 1's partial is held and link 1 does not drain in that cycle, and
  // the priority passes to link 1 once, which the next park-port conflict without a run shows. The entries are
  // made drainable in one cycle (line 91's round 2 taken on link 0 makes its parked round 3 drainable, line 90's
  // load taken on link 1 its parked round 0), and the partials come in the first cycle in which both can drain,
  // 3 cycles later.
  task automatic run_drain_conflict();
    localparam int A = 90;
    localparam int B = 91;
    int start;
    int winner;
    int p0;
    int meet;
    bit ok;
    configure(45, (epoch + 1) % 4, are_pkg::LINES);
    wait_cycles_quarter(20);
    set_goal(0, are_pkg::LINES, 0);
    hold_limit = 800;
    prompt = 1;
    for (int l = A; l < A + 12; l++) begin
      seq_goal[l] = done_cnt[l] + 1;
    end

    // line 91 awaits round 2 with round 3 parked; line 90 is idle with round 0 parked
    send_load(B, 0);
    for (int k = 0; k < 2; k++) begin
      start = cyc;
      while (egress_round[B] <= k) begin
        at_next_edge();
        if (cyc - start > 100) begin
          fail($sformatf("drain conflict: line %0d did not send round %0d", B, k));
          return;
        end
      end
      send_partial(B, k);
    end
    wait_cycles_quarter(6);
    send_partial(B, 3);
    send_partial(A, 0);
    // the credits owed for rounds 0 and 1 leave in credit flits before the case goes on
    wait_cycles_quarter(60);

    // park-port conflicts without a run until one leaves the priority at link 0
    winner = -1;
    for (int i = 0; i < 2 && winner != 1; i++) begin
      send_partial_tagged(A + 2 + 2 * i, 0, 34 + 2 * i);
      send_partial_tagged(A + 3 + 2 * i, 3, 35 + 2 * i);
      wait_cycles_quarter(12);
      if (tag_holds[34 + 2 * i] + tag_holds[35 + 2 * i] != 1) begin
        fail($sformatf("drain conflict: %0d of two partials that met at the park port were held, expected 1",
                       tag_holds[34 + 2 * i] + tag_holds[35 + 2 * i]));
        return;
      end
      winner = (tag_holds[35 + 2 * i] != 0) ? 0 : 1;
    end
    if (winner != 1) begin
      fail("drain conflict: the priority could not be brought to link 0");
      return;
    end

    // both entries drainable from the same decision, and the partials presented so that they are decided in the
    // first cycle of the drains, 3 cycles after that decision
    p0 = cyc + 1;
    meet = p0 + 3;
    send_partial(B, 2);
    send_load(A, 1);
    while (cyc < meet - 1) begin
      at_next_edge();
    end
    send_partial_tagged(A + 6, 0, 38);
    send_partial_tagged(A + 7, 3, 39);
    while (cyc < meet + 7) begin
      at_next_edge();
    end
    send_partial_tagged(A + 8, 1, 40);
    send_partial_tagged(A + 9, 4, 41);
    wait_cycles_quarter(30);
    prompt = 0;

    $display("drain conflict: partials at %0d cycles after the entries became drainable, link 0's held %0d and link 1's %0d times; round 1 of line %0d seen %0d cycles after them, round 4 of line %0d %0d; next park-port conflict: link 0 held %0d, link 1 held %0d times",
             meet - p0, tag_holds[38], tag_holds[39], A, egress_last[A] - meet, B, egress_last[B] - meet,
             tag_holds[40], tag_holds[41]);
    // the drains, from the egress of their sums, which leave at once on idle links
    ok = egress_round[A] == 2 && egress_last[A] == meet + 9;
    if (!ok) begin
      fail($sformatf("drain conflict: round 1 of line %0d seen %0d cycles after the conflict's presentation, expected 9 (link 0's drain in that cycle)",
                     A, egress_last[A] - meet));
    end
    if (egress_round[B] != 5) begin
      fail($sformatf("drain conflict: line %0d's parked round 3 did not drain", B));
    end else if (egress_last[B] != meet + 10) begin
      fail($sformatf("drain conflict: round 4 of line %0d seen %0d cycles after the conflict's presentation, expected 10 (link 1's drain in the cycle after the conflict)",
                     B, egress_last[B] - meet));
    end
    // the park port to link 0 in the same cycle
    if (tag_holds[38] != 0 || tag_pres[38] != meet || tag_holds[39] != 1) begin
      fail($sformatf("drain conflict: link 0's partial held %0d times (taken at %0d), link 1's %0d times; expected link 0 parked at once and link 1 held",
                     tag_holds[38], tag_pres[38] - p0, tag_holds[39]));
    end
    // the priority passed once, to link 1
    if (tag_holds[40] != 1 || tag_holds[41] != 0) begin
      fail($sformatf("drain conflict: in the next park-port conflict link 0 was held %0d times and link 1 %0d times; the priority must be link 1's",
                     tag_holds[40], tag_holds[41]));
    end
    finish_lines(A, A + 12);
  endtask

  // lines lo to hi - 1 have sent their round-k partial
  task automatic sent_round(input int lo, input int hi, input int k, input string what, output bit ok);
    int start;
    start = cyc;
    ok = 1;
    for (int l = lo; l < hi; l++) begin
      while (egress_round[l] <= k) begin
        at_next_edge();
        if (cyc - start > 100) begin
          fail($sformatf("%s: line %0d did not send round %0d", what, l, k));
          ok = 0;
          return;
        end
      end
    end
  endtask

  // Partner 0's round-0 partial is accepted in cycle T and partner 1's round-1 partial, one cycle behind it, is
  // parked in order for the bypass gap in T + 1. The drain candidate read in T + 2 sees the park, so the drain is
  // decided in T + 3, the first cycle that the gap allows, and its round-2 partial is on the pins in T + 10.
  task automatic run_drain_gap();
    localparam int L = 20;
    logic [31:0] parks_before;
    logic [31:0] parks_after;
    int p;
    int n;
    int seen1;
    int seen2;
    bit ok;
    grant = 31;
    credit_flit_after = 1000;
    configure(45, (epoch + 1) % 4, are_pkg::LINES);
    wait_cycles_quarter(20);
    set_goal(0, are_pkg::LINES, 0);
    seq_goal[L] = done_cnt[L] + 1;
    n = done_cnt[L];

    send_load(L, 0);
    sent_round(L, L + 1, 0, "drain gap", ok);
    if (!ok) begin
      return;
    end
    wait_cycles_quarter(10);
    rd(A_PARKS, parks_before);

    // both partials on link 0 in consecutive cycles
    at_next_edge();
    p = cyc + 1;
    send_partial(L, 0);
    send_partial(L, 1);
    seen1 = -1;
    seen2 = -1;
    while (seen2 < 0 && cyc < p + 40) begin
      at_next_edge();
      if (seen1 < 0 && egress_round[L] >= 2) begin
        seen1 = egress_last[L];
      end
      if (seen2 < 0 && egress_round[L] >= 3) begin
        seen2 = egress_last[L];
      end
    end
    rd(A_PARKS, parks_after);

    // the bench sees a flit one cycle after it is on the pins, and T is p + 1
    $display("drain gap: round 1 of line %0d on the pins in T + %0d, round 2 in T + %0d", L, seen1 - p - 2,
             seen2 - p - 2);
    if (take_edge[L][n & 1][1] != p || take_edge[L][n & 1][2] != p + 1 || parks_after - parks_before != 1) begin
      fail($sformatf("drain gap: partials taken at p + %0d and p + %0d with %0d parked, expected p, p + 1 and one park",
                     take_edge[L][n & 1][1] - p, take_edge[L][n & 1][2] - p, parks_after - parks_before));
    end
    if (seen1 != p + 9) begin
      fail($sformatf("drain gap: round 1 of line %0d on the pins in T + %0d, expected T + 7", L, seen1 - p - 2));
    end
    if (seen2 != p + 12) begin
      fail($sformatf("drain gap: round 2 of line %0d on the pins in T + %0d, expected T + 10 (drain decided in T + 3)",
                     L, seen2 < 0 ? 999 : seen2 - p - 2));
    end
    credit_flit_after = 20;
    finish_lines(L, L + 1);
  endtask

  // Lines 0 to 7 on link 0 have partner 1's round-1 partials parked early, and partner 0's round-0 partials come
  // in cycles p0 to p0 + 7. Link 0 then has 16 operations, one in each cycle from p0 + 1 to p0 + 8, because the
  // incoming partial is accepted whenever no drain takes its slot. Later a cycle goes without one only when the
  // drain candidate's line had its round-0 operation two cycles before, once for each round-0 operation from
  // p0 + 7 on (at most 5, since lines 0 to 2 are accepted in p0 + 1 to p0 + 3), or once at the end, when the
  // last entry was made drainable in the cycle before. The last drain is therefore decided by p0 + 22 and its
  // round-2 partial is on the pins by p0 + 29, or p0 + 30 when partner 0's credit flit takes the slot of
  // p0 + 28. A candidate that the gap stops stays the candidate, so no more than two cycles in a row go
  // without an operation, and consecutive link-0 flits are at most 3 cycles apart.
  task automatic run_drain_burst();
    int p0;
    int n;
    int first;
    int last;
    int widest;
    int widest_at;
    int dep1 [8];
    int dep2 [8];
    int link0 [$];
    bit ok;
    grant = 31;
    credit_flit_after = 1000;
    configure(45, (epoch + 1) % 4, are_pkg::LINES);
    wait_cycles_quarter(20);
    set_goal(0, are_pkg::LINES, 0);
    for (int l = 0; l < 8; l++) begin
      seq_goal[l] = done_cnt[l] + 1;
      send_load(l, 0);
    end
    sent_round(0, 8, 0, "drain burst", ok);
    if (!ok) begin
      return;
    end

    // round 1 parked early
    for (int l = 0; l < 8; l++) begin
      send_partial(l, 1);
    end
    wait_cycles_quarter(30);
    for (int l = 0; l < 8; l++) begin
      if (!taken(l, 1, done_cnt[l]) || egress_round[l] != 1) begin
        fail($sformatf("drain burst: partner 1's round-1 partial of line %0d not parked", l));
        return;
      end
    end

    // round 0 in eight consecutive cycles
    at_next_edge();
    p0 = cyc + 1;
    n = done_cnt[0];
    for (int l = 0; l < 8; l++) begin
      send_partial(l, 0);
      dep1[l] = -1;
      dep2[l] = -1;
    end
    first = -1;
    last = -1;
    while (last < 0 && cyc < p0 + 80) begin
      at_next_edge();
      if (last_tx0 == cyc) begin
        link0.push_back(cyc);
      end
      for (int l = 0; l < 8; l++) begin
        if (dep1[l] < 0 && egress_round[l] >= 2) begin
          dep1[l] = egress_last[l];
        end
        if (dep2[l] < 0 && egress_round[l] >= 3) begin
          dep2[l] = egress_last[l];
        end
      end
      last = cyc;
      for (int l = 0; l < 8; l++) begin
        if (dep1[l] < 0 || dep2[l] < 0) begin
          last = -1;
        end
      end
    end
    for (int l = 0; l < 8; l++) begin
      if (take_edge[l][n & 1][1] != p0 + l) begin
        fail($sformatf("drain burst: round 0 of line %0d taken at p0 + %0d, expected p0 + %0d", l,
                       take_edge[l][n & 1][1] - p0, l));
        return;
      end
      if (dep1[l] < 0 || dep2[l] < 0) begin
        fail($sformatf("drain burst: line %0d sent %0d of its round-1 and round-2 partials", l,
                       int'(dep1[l] >= 0) + int'(dep2[l] >= 0)));
        return;
      end
    end

    // the bench sees a flit one cycle after it is on the pins
    first = dep1[0];
    last = dep2[0];
    for (int l = 1; l < 8; l++) begin
      first = (dep1[l] < first) ? dep1[l] : first;
      last = (dep2[l] > last) ? dep2[l] : last;
    end
    widest = 0;
    widest_at = first;
    for (int i = 1; i < link0.size(); i++) begin
      if (link0[i - 1] >= first && link0[i] <= last && link0[i] - link0[i - 1] > widest) begin
        widest = link0[i] - link0[i - 1];
        widest_at = link0[i - 1];
      end
    end
    $display("drain burst: round 2 of lines 0 to 7 on the pins at p0 + %0d %0d %0d %0d %0d %0d %0d %0d, the last at p0 + %0d; link-0 flits at most %0d cycles apart",
             dep2[0] - p0 - 1, dep2[1] - p0 - 1, dep2[2] - p0 - 1, dep2[3] - p0 - 1, dep2[4] - p0 - 1,
             dep2[5] - p0 - 1, dep2[6] - p0 - 1, dep2[7] - p0 - 1, last - p0 - 1, widest);
    if (last - p0 - 1 > 30) begin
      fail($sformatf("drain burst: the last round-2 partial was on the pins at p0 + %0d, expected p0 + 30 at the latest",
                     last - p0 - 1));
    end
    if (widest > 3) begin
      fail($sformatf("drain burst: link 0 sent no flit for %0d cycles after p0 + %0d while entries waited, expected at most 2",
                     widest - 1, widest_at - p0 - 1));
    end
    credit_flit_after = 20;
    finish_lines(0, 8);
  endtask

  // This tile has spent all 11 of partner 0's credits. Partner 0 returns one in the credits field of its partial
  // accepted on link 0 in cycle T, and a load on link 1 decided in T + 1 needs it for its round-0 partial. The
  // counts of T + 1 see the gain through the forward, so that partial leaves at once, 7 cycles after the load.
  task automatic run_credit_forward();
    localparam int A = 30;
    localparam int B = 41;
    flit_t f;
    int start;
    int latency;
    bit ok;
    grant = 31;
    credit_flit_after = 1000;
    configure(45, (epoch + 1) % 4, are_pkg::LINES);
    wait_cycles_quarter(20);
    set_goal(0, are_pkg::LINES, 0);
    for (int l = A; l <= B; l++) begin
      seq_goal[l] = done_cnt[l] + 1;
    end

    // eleven round-0 partials, which partner 0 parks and keeps the credits of
    defer_credit[0] = 1;
    for (int l = A; l < A + 11; l++) begin
      send_load(l, 0);
      wait_cycles_quarter(4);
    end
    sent_round(A, A + 11, 0, "credit forward", ok);
    if (!ok) begin
      return;
    end
    wait_cycles_quarter(10);
    if (share[0] + eng_taken_from[0] - eng_sent_to[0] != 0) begin
      fail($sformatf("credit forward: the engine still holds %0d credits of partner 0",
                     share[0] + eng_taken_from[0] - eng_sent_to[0]));
      return;
    end

    // partner 0 finishes line A's partial, returns its credit with its round-0 partial of line A + 1, and the
    // host's load of line B follows one cycle behind on link 1
    release_deferred_line(0, A);
    wait_cycles_quarter(2);
    send_partial_tagged(A + 1, 0, 42);
    at_next_edge();
    f = load_flit(B, 1);
    f.tag = 43;
    push(1, f);
    start = cyc;
    while (egress_round[B] == 0) begin
      at_next_edge();
      if (cyc - start > 60) begin
        fail($sformatf("credit forward: line %0d did not send round 0", B));
        return;
      end
    end
    latency = egress_last[B] - tag_pres[43] - 2;
    $display("credit forward: partner 0's partial taken with %0d credits in T, the load decided in T + %0d, its round-0 partial on the pins %0d cycles after the load",
             eng_taken_from[0], tag_pres[43] - tag_pres[42], latency);
    if (eng_taken_from[0] != 1 || tag_holds[42] != 0 || tag_holds[43] != 0 || tag_pres[43] != tag_pres[42] + 1) begin
      fail($sformatf("credit forward: partner 0's partial carried %0d credits and was held %0d times, the load held %0d times and decided %0d cycles after it; expected 1, 0, 0 and 1",
                     eng_taken_from[0], tag_holds[42], tag_holds[43], tag_pres[43] - tag_pres[42]));
    end
    if (latency != 7) begin
      fail($sformatf("credit forward: round 0 of line %0d on the pins %0d cycles after its load, expected 7 (partner 0's credit gained in the cycle before)",
                     B, latency));
    end

    defer_credit[0] = 0;
    release_deferred(0);
    credit_flit_after = 20;
    finish_lines(A, B + 1);
  endtask

  // With entries 0 to 44 taken, partner 2's early round-2 partial of an idle line is parked in entry 45. The
  // duplicate lookup must compare that entry's whole round: partner 0's early round-0 partial of the line is
  // parked beside it, and a copy of the round-2 partial is dropped as a duplicate.
  task automatic run_lookup_round();
    localparam int L = 40;
    localparam int FIRST = 16;
    logic [31:0] parks_before;
    logic [31:0] parks_after;
    int fillers [6] = '{2, 11, 1, 11, 10, 10};
    int count;
    flit_t f;
    configure(45, (epoch + 1) % 4, 64);
    wait_cycles_quarter(20);
    set_goal(0, 64, 0);
    rd(A_PARKS, parks_before);

    // early partials of idle lines, three cycles apart, so that each park takes the lowest free entry
    count = 0;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < fillers[k]; i++) begin
        seq_goal[FIRST + i] = done_cnt[FIRST + i] + 1;
        send_partial(FIRST + i, k);
        count++;
        wait_cycles_quarter(3);
      end
    end
    wait_cycles_quarter(10);
    rd(A_PARKS, parks_after);
    if (parks_after - parks_before != 32'(count)) begin
      fail($sformatf("lookup round: %0d of %0d early partials parked", parks_after - parks_before, count));
      return;
    end

    // round 2 into entry 45, then round 0 of the same line and a copy of round 2
    seq_goal[L] = done_cnt[L] + 1;
    send_partial(L, 2);
    wait_cycles_quarter(6);
    send_partial(L, 0);
    wait_cycles_quarter(6);
    rd(A_PARKS, parks_after);
    rd_check(A_DROPS, 32'(n_drops), "DROP_COUNT after a round-0 partial beside a parked round 2 of its line");
    if (parks_after - parks_before != 32'(count + 2)) begin
      fail($sformatf("lookup round: line %0d round 0 not parked beside its round 2 in entry %0d (%0d of %0d parked)",
                     L, count, parks_after - parks_before, count + 2));
    end
    f = as_drop(partial_flit(L, 2, done_cnt[L]), 6, 0);
    push(link_of(2), f);
    wait_cycles_quarter(6);
    rd(A_PARKS, parks_after);
    rd_check(A_DROPS, 32'(n_drops), "DROP_COUNT after a copy of the round-2 partial in entry 45");
    rd_check(A_ERR, 32'(exp_err), "ERR_STATUS after a copy of the round-2 partial in entry 45");
    if (parks_after - parks_before != 32'(count + 2)) begin
      fail($sformatf("lookup round: copy of line %0d round 2 parked", L));
    end

    finish_lines(FIRST, L + 1);
  endtask

  // An owed line pairs its owed partial only with the partner's partial of its own sequence. Line 30 finishes
  // one allreduce, partner 0 then keeps all of this tile's credits, and line 30's next round-0 sum is owed. A
  // copy of partner 0's round-0 partial of the finished allreduce, which the engine takes as the next
  // allreduce's, is parked, and the owed partial must wait for a credit and leave as kind 2.
  task automatic run_owed_copy();
    localparam int L = 30;
    localparam int A = 0;
    logic [31:0] parks_before;
    logic [31:0] parks_after;
    int start;
    bit ok;
    flit_t f;
    configure(45, (epoch + 1) % 4, 64);
    wait_cycles_quarter(20);
    set_goal(0, 64, 0);
    seq_goal[L] = done_cnt[L] + 1;
    finish_lines(L, L + 1);

    // eleven round-0 partials, which partner 0 parks and keeps the credits of
    partner_off[0] = 1;
    defer_credit[0] = 1;
    for (int l = A; l < A + 11; l++) begin
      seq_goal[l] = done_cnt[l] + 1;
      send_load(l, 0);
      wait_cycles_quarter(4);
    end
    sent_round(A, A + 11, 0, "owed copy", ok);
    if (!ok) begin
      return;
    end
    wait_cycles_quarter(10);
    if (share[0] + eng_taken_from[0] - eng_sent_to[0] != 0) begin
      fail($sformatf("owed copy: the engine still holds %0d credits of partner 0",
                     share[0] + eng_taken_from[0] - eng_sent_to[0]));
      return;
    end

    // line L's round 0 is owed, and the copy of its previous round-0 partial is parked
    seq_goal[L] = done_cnt[L] + 1;
    send_load(L, 0);
    wait_cycles_quarter(20);
    if (egress_round[L] != 0) begin
      fail($sformatf("owed copy: line %0d sent round 0 without a credit of partner 0", L));
      return;
    end
    rd(A_PARKS, parks_before);
    f = partial_flit(L, 0, done_cnt[L] - 1);
    f.cls = CL_COPY;
    f.credits_set = 1;
    push(0, f);
    wait_cycles_quarter(40);
    rd(A_PARKS, parks_after);
    if (parks_after - parks_before != 1) begin
      fail($sformatf("owed copy: %0d parks for the copy of line %0d round 0, expected 1", parks_after - parks_before,
                     L));
    end
    if (egress_round[L] != 0) begin
      fail($sformatf("owed copy: line %0d sent round 0 as kind %0d with no credit of partner 0 and only the finished allreduce's partial parked",
                     L, egress_kind[L][0]));
    end

    // partner 0's credits come back, and the owed partial leaves as kind 2
    defer_credit[0] = 0;
    release_deferred(0);
    start = cyc;
    while (egress_round[L] == 0 && cyc - start < 200) begin
      at_next_edge();
    end
    if (egress_round[L] == 0) begin
      fail($sformatf("owed copy: line %0d did not send round 0 after partner 0's credits returned", L));
    end else if (egress_kind[L][0] != 2) begin
      fail($sformatf("owed copy: owed round 0 of line %0d left as kind %0d, expected 2", L, egress_kind[L][0]));
    end
    partner_off[0] = 0;
    finish_lines(A, L + 1);

    // the copy stays parked under the line's next sequence until the epoch changes
    configure(45, (epoch + 1) % 4, 64);
  endtask

  // Partner 0's round-0 partials of eight owed lines are parked in consecutive cycles, so the lines' owed sends
  // pair and follow one another, and an APPLY with ENABLE clear lands among them, one cycle later in each pass.
  // A send picked in the cycle before the APPLY takes effect finds its egress count at 0 and must be dropped.
  // Decided, it would make partner 0's parked partial drainable although this tile's round-0 partial never
  // left, and partner 0 would never finish the line.
  task automatic run_owed_pause();
    localparam int OWED = 11;
    localparam int LAST = 19;
    int p0;
    int apply_at;
    int apply_first;
    int fall;
    int ahead;
    int split;
    int start;
    bit ok;
    grant = 31;
    split = 0;
    for (int pass = 0; pass < 16; pass++) begin
      configure(45, (epoch + 1) % 4, 64);
      wait_cycles_quarter(20);
      set_goal(0, 64, 0);

      // eleven round-0 partials, which partner 0 parks and keeps the credits of
      partner_off[0] = 1;
      defer_credit[0] = 1;
      for (int l = 0; l < OWED; l++) begin
        seq_goal[l] = done_cnt[l] + 1;
        send_load(l, 0);
        wait_cycles_quarter(2);
      end
      sent_round(0, OWED, 0, "owed pause", ok);
      if (!ok) begin
        return;
      end
      if (share[0] + eng_taken_from[0] - eng_sent_to[0] != 0) begin
        fail($sformatf("owed pause: the engine still holds %0d credits of partner 0",
                       share[0] + eng_taken_from[0] - eng_sent_to[0]));
        return;
      end

      // eight lines owed at round 0
      for (int l = OWED; l < LAST; l++) begin
        seq_goal[l] = done_cnt[l] + 1;
        send_load(l, 0);
        wait_cycles_quarter(2);
      end
      wait_cycles_quarter(20);
      for (int l = OWED; l < LAST; l++) begin
        if (egress_round[l] != 0) begin
          fail($sformatf("owed pause: line %0d sent round 0 without a credit of partner 0", l));
          return;
        end
      end
      wr(A_CTRL, 32'd0);

      // The handshake can only fall on a reg_clk edge, so even passes present the partials one core cycle later
      // and every pass moves the write one cycle further from them.
      reg_edge();
      wait_cycles_quarter(1 - pass % 2);
      send_partial_tagged(OWED, 0, 44);
      for (int l = OWED + 1; l < LAST; l++) begin
        send_partial(l, 0);
      end
      repeat (pass / 2) begin
        reg_edge();
      end
      enable_clearing = 1;
      wr(A_APPLY, 32'd1);
      p0 = tag_pres[44];
      apply_at = last_aw_core - p0;
      if (pass == 0) begin
        apply_first = apply_at;
      end
      if (apply_at != apply_first + pass) begin
        fail($sformatf("owed pause: APPLY handshake at p0 + %0d in pass %0d, expected p0 + %0d", apply_at, pass,
                       apply_first + pass));
      end

      // ENABLE set again in the same epoch once both links are down and their decided flits have left
      start = cyc;
      while (ready_seen[0] || ready_seen[1]) begin
        at_next_edge();
        if (cyc - start > 40) begin
          fail("owed pause: ready did not fall after APPLY with ENABLE clear");
          return;
        end
      end
      fall = fall_cyc[0];
      if (fall - last_aw_core != 5) begin
        fail($sformatf("owed pause: ready seen low %0d cycles after the APPLY handshake, expected 5", fall - last_aw_core));
      end
      wait_cycles_quarter(14);

      // Link 0 carries only the owed sends, each in the first slot of its window, so one decided in the cycle
      // before ready fell is seen 6 cycles after the bench sees ready low.
      for (int l = OWED; l < LAST; l++) begin
        if (egress_round[l] > 0 && egress_last[l] > fall + 6) begin
          fail($sformatf("owed pause: round 0 of line %0d left %0d cycles after ready fell, so its owed send was decided with ready low",
                         l, egress_last[l] - fall));
        end
      end
      for (int i = 0; i < LAST - OWED; i++) begin
        if (take_edge[OWED + i][done_cnt[OWED + i] & 1][1] != p0 + i) begin
          fail($sformatf("owed pause: partner 0's partial of line %0d taken from its presentation at p0 + %0d, expected p0 + %0d",
                         OWED + i, take_edge[OWED + i][done_cnt[OWED + i] & 1][1] - p0, i));
        end
      end
      ahead = 0;
      for (int l = OWED; l < LAST; l++) begin
        ahead += int'(egress_round[l] > 0);
      end

      configure(45, epoch, 64);
      enable_clearing = 0;

      // partner 0 must see this tile's round-0 partial of every line whose partial it had parked here
      start = cyc;
      ok = 0;
      while (!ok && cyc - start < 100) begin
        at_next_edge();
        ok = 1;
        for (int l = OWED; l < LAST; l++) begin
          ok &= egress_round[l] > 0;
        end
      end
      for (int l = OWED; l < LAST; l++) begin
        if (egress_round[l] == 0) begin
          fail($sformatf("owed pause: round 0 of line %0d never left, so partner 0 cannot finish the line (APPLY handshake at p0 + %0d)",
                         l, apply_at));
        end
      end
      // the epoch change of the next pass clears the line that cannot finish
      if (!ok) begin
        continue;
      end

      // the other partials of every line
      defer_credit[0] = 0;
      release_deferred(0);
      partner_off[0] = 0;
      finish_lines(0, LAST);
      for (int l = 0; l < LAST; l++) begin
        if (done_cnt[l] != seq_goal[l]) begin
          fail($sformatf("owed pause: line %0d did not finish after the pause", l));
        end
      end
      for (int l = OWED; l < LAST; l++) begin
        if (egress_kind[l][0] != 6) begin
          fail($sformatf("owed pause: round 0 of owed line %0d left as kind %0d, expected a paired partial", l,
                         egress_kind[l][0]));
        end
      end
      $display("owed pause: APPLY handshake at p0 + %0d, ready seen low at p0 + %0d, %0d of %0d paired partials before the pause",
               apply_at, fall - p0, ahead, LAST - OWED);
      split += int'(ahead > 0 && ahead < LAST - OWED);
    end
    if (split == 0) begin
      fail("owed pause: no pass put the APPLY among the owed sends");
    end
  endtask

  // An owed credit goes back in a credit flit placed when it has been owed for 16 cycles with no flit to the
  // partner, 10 cycles before the pins. Credits still owed after a credit flit wait 16 cycles from its departure.
  task automatic run_credit_age();
    flit_t f;
    int seen;
    int start;
    configure(45, (epoch + 1) % 4, 64);
    core_cycles(40);

    // one credit of partner 4, for a partial past the active line count
    pcred[4]--;
    f = as_drop(partial_flit(100, 4, 0), 3, 1);
    f.tag = 6;
    credit_flits[4] = 0;
    push(1, f);
    start = cyc;
    while (credit_flits[4] == 0) begin
      at_next_edge();
      if (cyc - start > 100) begin
        fail("credit age: no credit flit to partner 4");
        return;
      end
    end
    seen = credit_seen[4] - (tag_pres[6] + 3);
    $display("credit age: credit flit to partner 4 seen %0d cycles after the response that made the credit owed", seen);
    if (seen != 27 || credit_carried[4] != 1) begin
      fail($sformatf("credit age: credit flit %0d cycles after the response, carrying %0d; expected 27 and 1", seen,
                     credit_carried[4]));
    end

    // nine credits of partner 3 in consecutive cycles go back as 7, then 2
    credit_flits[3] = 0;
    for (int i = 0; i < 9; i++) begin
      pcred[3]--;
      f = as_drop(partial_flit(100 + i, 3, 0), 3, 1);
      f.tag = (i == 0) ? 7 : 0;
      push(1, f);
    end
    start = cyc;
    while (credit_flits[3] == 0) begin
      at_next_edge();
      if (cyc - start > 100) begin
        fail("credit age: no credit flit to partner 3");
        return;
      end
    end
    seen = credit_seen[3] - (tag_pres[7] + 3);
    if (seen != 27 || credit_carried[3] != 7) begin
      fail($sformatf("credit age: first credit flit to partner 3 %0d cycles after the response, carrying %0d; expected 27 and 7",
                     seen, credit_carried[3]));
    end
    start = credit_seen[3];
    while (credit_flits[3] == 1) begin
      at_next_edge();
      if (cyc - start > 100) begin
        fail("credit age: no second credit flit to partner 3");
        return;
      end
    end
    seen = credit_seen[3] - start;
    $display("credit age: second credit flit to partner 3 seen %0d cycles after the first", seen);
    if (seen != 26 || credit_carried[3] != 2) begin
      fail($sformatf("credit age: second credit flit to partner 3 %0d cycles after the first, carrying %0d; expected 26 and 2",
                     seen, credit_carried[3]));
    end
    wait_cycles_quarter(20);
  endtask

  // Replay of link 0's egress during a grant stream, from the ports alone. A sum decided in cycle T is seen in
  // T + 8 to T + 11, a barrier flit placed in X is seen in X + 12, and a credit pulse driven in c is counted from
  // the decision of c + 3. The results' decisions are known from their partials, those of the owed sends are
  // not. Each path takes a pick or none in every cycle and follows Egress slots, Link credits and the bank rule
  // of Both links, by which link 1's paired partial is held exactly in the cycle of an owed send in its bank. A
  // path ends when a result, an owed send, a hold, a barrier placement or a seen flit disagrees with it, and the
  // check fails when none is left. The bench's view of the hold window tells which picks the yield drops.
  localparam int REPLAY_PATHS = 256;

  int replay_lost [4];
  int replay_owed;

  function automatic int eg_at(input int c);
    return eg_kind.exists(c) ? eg_kind[c] : EG_NONE;
  endfunction

  // A barrier flit is requested from the cycle in which it is due to its placement: 0 not requested, 1
  // requested, 2 either, where the flit of the round before gives only a bound on the due cycle.
  function automatic int side_asked(input int t);
    for (int x = t; x <= t + 40; x++) begin
      if (side_due.exists(x)) begin
        if (x == t || (side_due[x] <= t && !side_bound[x])) begin
          return 1;
        end
        return (side_due[x] <= t) ? 2 : 0;
      end
    end
    return 0;
  endfunction

  function automatic int first_free(input int mask);
    for (int i = 0; i < 4; i++) begin
      if (((mask >> i) & 1) == 0) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic string window_text(input int t);
    string text;
    text = "";
    for (int c = t + 8; c <= t + 12; c++) begin
      case (eg_at(c))
        EG_NONE: text = {text, "-"};
        EG_SUM: text = {text, "r"};
        EG_OWED: text = {text, "o"};
        EG_SIDE: text = {text, "b"};
        default: text = {text, "?"};
      endcase
    end
    return text;
  endfunction

  function automatic int egress_replay(input int g);
    int mask [REPLAY_PATHS];
    int have [REPLAY_PATHS];
    bit pick [REPLAY_PATHS];
    bit asking [REPLAY_PATHS];
    int lost [REPLAY_PATHS][4];
    int next_mask [REPLAY_PATHS];
    int next_have [REPLAY_PATHS];
    bit next_pick [REPLAY_PATHS];
    bit next_asking [REPLAY_PATHS];
    int next_lost [REPLAY_PATHS][4];
    int paths;
    int best;
    int deaths;
    string why;

    // flits that the replay cannot place
    replay_owed = 0;
    foreach (eg_kind[c]) begin
      if (c > watch_to) begin
        continue;
      end
      if (eg_kind[c] == EG_OTHER) begin
        fail($sformatf("egress replay: link 0 flit seen at cycle %0d is neither a result, an owed send nor a judged barrier flit",
                       c));
        return 0;
      end
      replay_owed += int'(eg_kind[c] == EG_OWED);
    end
    if (pipe0_flits != 0) begin
      fail($sformatf("egress replay: %0d flits for pipe 0 on link 0, whose holds the replay does not model", pipe0_flits));
      return 0;
    end

    paths = 1;
    deaths = 0;
    mask[0] = 0;
    have[0] = g;
    pick[0] = 0;
    asking[0] = 0;
    for (int k = 0; k < 4; k++) begin
      lost[0][k] = 0;
    end
    why = "";
    for (int t = watch_from; t <= watch_to - 12; t++) begin
      int n;
      int request;
      bit placed;
      int credit;
      request = side_asked(t);
      placed = eg_at(t + 12) == EG_SIDE;
      credit = (pulse0.exists(t - 2) && pulse0[t - 2]) ? 1 : 0;
      n = 0;
      deaths = 0;
      why = "";
      for (int i = 0; i < paths; i++) begin
        for (int option = 0; option < 4; option++) begin
          int b;
          bit asked;
          int m;
          int h;
          int takes;
          int f;
          int c [4];
          bit send;
          bit waiting;
          bit merged;
          string dead;
          // pick for the next cycle, and whether a barrier flit whose due cycle is a bound is requested yet
          b = option & 1;
          asked = option >= 2;
          if (!((request == 0 && !asked) || (request == 1 && asked) || (request == 2 && (asked || !asking[i])))) begin
            continue;
          end
          m = mask[i];
          h = have[i];
          takes = 0;
          dead = "";
          for (int k = 0; k < 4; k++) begin
            c[k] = lost[i][k];
          end

          // owed send picked in the cycle before, first sum of its cycle, dropped while the links yield
          send = pick[i] && !yield_at.exists(t);
          if (send) begin
            f = first_free(m);
            if (f < 0 || eg_at(t + 8 + f) != EG_OWED) begin
              dead = "the owed send's first free slot holds no owed send";
            end else if (t < eg_after[t + 8 + f]) begin
              dead = "the owed send comes too soon after its line went owed";
            end else if (h - b < 1) begin
              dead = "the owed send finds no credit";
            end else begin
              m = m | (1 << f);
              takes++;
            end
          end

          // The owed send takes pipe 0 and its bank first, so link 1's paired partial of this cycle is held
          // exactly when its line is in the same bank. Nothing else holds it in this stream.
          if (dead == "" && pipe1_line.exists(t)) begin
            bit clash;
            clash = send && f >= 0 && ((eg_line[t + 8 + f] ^ pipe1_line[t]) & 1) == 0;
            if (clash != pipe1_held[t]) begin
              dead = pipe1_held[t] ? "link 1's paired partial held without an owed send in its bank" :
                                     "link 1's paired partial taken in the bank of the owed send";
            end
          end

          // pick for the next cycle: a credit beyond the owed send's, no barrier flit requested
          if (dead == "" && b == 1 && (asked || h < 1 + int'(send))) begin
            dead = "no pick is possible";
          end

          // barrier flit, placed on three credits
          if (dead == "" && placed && h < 3) begin
            dead = $sformatf("barrier flit placed with %0d credits", h);
          end
          if (dead == "" && !placed && asked && h >= 3) begin
            dead = $sformatf("barrier flit due with %0d credits and not placed", h);
          end
          takes += int'(placed);
          waiting = asked && !placed && !pick[i];

          // result of this cycle
          if (dead == "" && res_seen.exists(t)) begin
            f = first_free(m);
            if (!waiting && f >= 0 && h - int'(send) - b >= 1) begin
              if (res_seen[t] != t + 8 + f) begin
                dead = res_seen[t] < 0 ? $sformatf("the result should leave at %0d and went owed", t + 8 + f) :
                                         $sformatf("the result should leave at %0d and left at %0d", t + 8 + f, res_seen[t]);
              end else begin
                m = m | (1 << f);
                takes++;
              end
            end else if (res_seen[t] >= 0) begin
              dead = $sformatf("the result should go owed and left at %0d", res_seen[t]);
            end else if (waiting) begin
              c[0]++;
            end else if (f < 0) begin
              c[1]++;
            end else if (b == 1) begin
              c[2]++;
            end else begin
              c[3]++;
            end
          end

          // the window's first slot leaves it: a flit was seen there exactly when a decision took it
          if (dead == "" && (eg_at(t + 8) != EG_NONE) != ((m & 1) == 1)) begin
            dead = (eg_at(t + 8) != EG_NONE) ? "a flit seen in a slot that no decision took" : "a slot taken and no flit seen";
          end
          if (dead != "") begin
            if (deaths < 3) begin
              why = $sformatf("%s; %0d credits, pick before %0d, pick %0d, barrier flit requested %0d: %s", why, h,
                              pick[i], b, asked, dead);
            end
            deaths++;
            continue;
          end

          m = (m >> 1) | (placed ? 8 : 0);
          h = h - takes + credit;
          merged = 0;
          for (int j = 0; j < n && !merged; j++) begin
            if (next_mask[j] == m && next_have[j] == h && next_pick[j] == b[0] && next_asking[j] == (asked && !placed) &&
                next_lost[j][0] == c[0] &&
                next_lost[j][1] == c[1] && next_lost[j][2] == c[2] && next_lost[j][3] == c[3]) begin
              merged = 1;
            end
          end
          if (merged) begin
            continue;
          end
          if (n == REPLAY_PATHS) begin
            fail($sformatf("egress replay: more than %0d paths at decision %0d, so the replay is undecided",
                           REPLAY_PATHS, t));
            return 0;
          end
          next_mask[n] = m;
          next_have[n] = h;
          next_pick[n] = b[0];
          next_asking[n] = asked && !placed;
          for (int k = 0; k < 4; k++) begin
            next_lost[n][k] = c[k];
          end
          n++;
        end
      end
      if (n == 0) begin
        fail($sformatf("egress replay: at a grant of %0d no dating of the owed sends explains link 0 at decision %0d, whose slots seen from cycle %0d hold %s (r result, o owed send, b barrier flit); %0d ways lost%s",
                       g, t, t + 8, window_text(t), deaths, why));
        return 0;
      end
      paths = n;
      for (int i = 0; i < n; i++) begin
        mask[i] = next_mask[i];
        have[i] = next_have[i];
        pick[i] = next_pick[i];
        asking[i] = next_asking[i];
        for (int k = 0; k < 4; k++) begin
          lost[i][k] = next_lost[i][k];
        end
      end
    end

    // the path that the rules prefer: no loss of credit outside a pick, and none at all above 16
    best = 0;
    for (int i = paths - 1; i >= 0; i--) begin
      if (lost[i][3] == 0 && (g == 16 || lost[i][2] == 0)) begin
        best = i;
      end
    end
    for (int k = 0; k < 4; k++) begin
      replay_lost[k] = lost[best][k];
    end
    return paths;
  endfunction

  // Lines loaded on link 0 wait at round 5, and paired round-5 partials on link 1 send their results on link 0 in
  // every cycle while barriers run. A result that waits past cycle 10 went owed.
  task automatic grant_stream(input int g, input int delay, input bit saturate, output int owed, output int flits);
    int start;
    int results;
    int next;
    int extra;
    int bar_before;
    int released;
    flit_t f;
    grant = g;
    return_min = delay;
    return_max = delay;
    configure(45, (epoch + 1) % 4, are_pkg::LINES);
    core_cycles(20);
    set_goal(0, are_pkg::LINES, 0);
    set_goal(0, 96, 1);
    partner_off[5] = 1;
    for (int l = 0; l < 96; l++) begin
      send_load(l, 0);
    end
    partners_on = 1;
    send_pct = 100;
    start = cyc;
    for (int l = 0; l < 96; l++) begin
      while (egress_round[l] < 6) begin
        at_next_edge();
        if (cyc - start > 3000) begin
          dump_state();
          fail($sformatf("egress grant: line %0d did not reach round 5", l));
          return;
        end
      end
    end
    partners_on = 0;
    start = cyc;
    while (!credits_settled()) begin
      at_next_edge();
      if (cyc - start > 400) begin
        fail("egress grant: credits did not settle");
        return;
      end
    end
    wait_cycles_quarter(10);

    // Partner 0 keeps this tile's credits, so the round-0 partials of the last 4 of 15 more lines go owed for
    // want of a partner credit. Each credit that partner 0 hands back during the stream lets one of them be
    // picked, at whatever room link 0 then has.
    if (!saturate) begin
      defer_credit[0] = 1;
      for (int l = 96; l < 111; l++) begin
        seq_goal[l] = done_cnt[l] + 1;
        send_load(l, 0);
      end
      start = cyc;
      while (egress_round[106] == 0 || rq[0].size() + awaiting[0].size() > 0) begin
        at_next_edge();
        if (cyc - start > 200) begin
          fail("egress grant: the round-0 partials of lines 96 to 106 did not leave");
          return;
        end
      end
      wait_cycles_quarter(20);
      if (egress_round[107] != 0) begin
        fail("egress grant: line 107's round-0 partial left without a credit of partner 0");
      end
    end

    for (int i = 0; i < 32; i++) begin
      lat_hist[i] = 0;
    end
    results = n_results;
    bar_before = bar_flits0;
    barriers_on = 1;
    bar_pct = 100;
    bar_goal = bar_egress_num + 3;
    // the bound on a barrier flit's wait holds while the router returns credits within its obligation
    bar_wait_on = delay <= 2;
    bar_pin_cyc = cyc;
    // Loads of more lines on link 0 send their round-0 partials on link 0 beside the results while partner 0's
    // credits last, so that two sums a cycle queue for link 0's slots and tie up its credits.
    if (saturate) begin
      set_goal(96, are_pkg::LINES, 1);
    end
    next = 0;
    extra = 0;
    released = 0;
    // The replay starts from a full egress count: every link-0 flit seen and its credit counted.
    start = cyc;
    while (avail[0] != grant || tx_pending[0] > 0 || return_due[0].size() > 0 || cyc - last_pulse0 < 3 ||
           cyc - last_tx0 < 12) begin
      at_next_edge();
      if (cyc - start > 100) begin
        fail("egress grant: link 0's egress credits did not return before the stream");
        return;
      end
    end
    eg_kind.delete();
    eg_after.delete();
    res_seen.delete();
    pulse0.delete();
    side_due.delete();
    side_bound.delete();
    watch_from = cyc;
    yield_at.delete();
    eg_line.delete();
    pipe1_line.delete();
    pipe1_held.delete();
    pipe0_flits = 0;
    grant_watch = 1;
    start = cyc;
    while (next < 96) begin
      if (rq[1].size() == 0) begin
        send_paired(next, 5);
        next++;
      end
      if (saturate && rq[0].size() == 0 && 96 + extra < are_pkg::LINES) begin
        send_load(96 + extra, 0);
        extra++;
      end
      if (!saturate && released < 4 && next >= 24 + 20 * released) begin
        release_deferred_line(0, 96 + released);
        released++;
      end
      if (next >= 4 && bar_done_cnt == bar_arrivals && bar_arrivals < bar_goal) begin
        bar_arrive_cyc[bar_arrivals & 63] = cyc;
        barrier_arrive <= 1;
        bar_arrivals++;
      end
      at_next_edge();
      barrier_arrive <= 0;
    end
    bar_goal = bar_arrivals;
    line_lo = 0;
    line_hi = saturate ? are_pkg::LINES : 96;
    if (saturate) begin
      partner_off[5] = 0;
      partners_on = 1;
    end
    wait_quiet();
    grant_watch = 0;
    watch_to = cyc;
    partners_on = 0;
    bar_wait_on = 0;
    barriers_on = 0;
    partner_off[5] = 0;

    // Each result that went owed is judged by the replay of link 0. With the router at its limit, it may miss
    // its egress credit only in the cycle of an owed-send pick, and only at a grant of 16.
    if (delay == 2 && !saturate) begin
      int paths;
      paths = egress_replay(g);
      if (paths > 0) begin
        $display("egress grant: grant %0d, replay of link 0 over decisions %0d to %0d: %0d results owed, %0d while a barrier flit waited, %0d with no free slot, %0d with a free slot and no credit in the cycle of an owed-send pick, %0d with no credit otherwise; %0d owed sends dated, %0d paths",
                 g, watch_from, watch_to - 12, replay_lost[0] + replay_lost[1] + replay_lost[2] + replay_lost[3],
                 replay_lost[0], replay_lost[1], replay_lost[2], replay_lost[3], replay_owed, paths);
        if (replay_lost[3] != 0) begin
          fail($sformatf("egress grant: at a grant of %0d, %0d results found a free slot and no egress credit outside an owed-send pick",
                         g, replay_lost[3]));
        end
        if (g > 16 && replay_lost[2] != 0) begin
          fail($sformatf("egress grant: at a grant of %0d, %0d results lost their egress credit to an owed-send pick",
                         g, replay_lost[2]));
        end
        if (g == 16 && replay_lost[2] == 0) begin
          fail("egress grant: at a grant of 16 no result lost its egress credit to an owed-send pick, so the stream misses the loss");
        end
      end
    end
    owed = 0;
    for (int i = 11; i < 32; i++) begin
      owed += lat_hist[i];
    end
    flits = bar_flits0 - bar_before;
    if (n_results - results != (saturate ? are_pkg::LINES : 96)) begin
      fail($sformatf("egress grant: %0d results for %0d lines", n_results - results, saturate ? are_pkg::LINES : 96));
    end

    // lines 96 to 110 complete once partner 0 returns the rest of its credits
    if (!saturate) begin
      defer_credit[0] = 0;
      release_deferred(0);
      line_lo = 96;
      line_hi = 111;
      partners_on = 1;
      wait_quiet();
      partners_on = 0;
    end
  endtask

  // Egress loss at the least grant, with the router's credit 2 cycles after it registers the flit (its limit),
  // and once 3 cycles after, beyond its obligation. Barrier flits due on link 0 are placed within 16 cycles and
  // every barrier completes, also when loads of more lines saturate link 0's egress.
  task automatic run_egress_grant();
    int owed [5];
    int barriers [5];
    int grants [5] = '{16, 17, 20, 16, 16};
    int delays [5] = '{2, 2, 2, 3, 2};
    bit saturated [5] = '{0, 0, 0, 0, 1};
    for (int i = 0; i < 5; i++) begin
      bar_wait_count = 0;
      bar_wait_most = 0;
      grant_stream(grants[i], delays[i], saturated[i], owed[i], barriers[i]);
      $display("egress grant: grant %0d, credit %0d cycles after the router registers the flit, saturated %0d: %0d results owed, %0d barrier flits on link 0, %0d barrier flits judged, longest wait %0d cycles",
               grants[i], delays[i], saturated[i], owed[i], barriers[i], bar_wait_count, bar_wait_most);
      if (delays[i] <= 2 && bar_wait_count == 0) begin
        fail($sformatf("egress grant: no barrier flit judged at a grant of %0d", grants[i]));
      end
    end
    start_traffic_defaults();
  endtask

  // a flit for another tile: dropped by the destination check, or by the epoch check once the epoch has changed
  function automatic flit_t stray_flit();
    flit_t f;
    f = new_flit(CL_DROP);
    f.drop_bit = 1;
    f.take_credits = 0;
    f.credits_set = 1;
    f.lanes_set = 1;
    f.flit[31:0] = make_header(2, 3, 0, 5, partner_of(3), tile ^ 1, epoch, 0);
    return f;
  endfunction

  function automatic void epoch_switch();
    for (int n = 0; n < 2; n++) begin
      foreach (rq[n][i]) begin
        rq[n][i].cls = CL_DROP;
        rq[n][i].drop_bit = 0;
        rq[n][i].owed = 0;
        rq[n][i].take_credits = 0;
        rq[n][i].credits_set = 1;
        rq[n][i].lanes_set = 1;
      end
      foreach (awaiting[n][i]) begin
        awaiting[n][i].cls = CL_DROP;
        awaiting[n][i].drop_bit = 0;
        awaiting[n][i].owed = 0;
        awaiting[n][i].take_credits = 0;
      end
    end
    model_epoch_reset();
    epoch = epoch_new;
    transit_end = cyc + 9;
  endfunction

  // The epoch changes while ENABLE stays set, with lines active, owed and parked, and loads presented in every
  // cycle on link 0. Every flit of the change's cycle is held, flits decided before it leave with the old epoch
  // and no credits, and the protocol state is cleared whatever the decisions of the cycle before wrote.
  task automatic run_epoch_live();
    int start;
    logic [31:0] data;
    flit_t burst [$];
    hold_limit = 800;
    configure(9, (epoch + 1) % 4, are_pkg::LINES);
    core_cycles(20);

    // lines 44 to 54 (even) park rounds 1 and 2 and wait for round 0, which comes just before the change
    for (int l = 44; l < 56; l += 2) begin
      seq_goal[l] = done_cnt[l] + 1;
      send_load(l, 0);
    end
    start = cyc;
    for (int l = 44; l < 56; l += 2) begin
      while (!load_taken[l]) begin
        at_next_edge();
        if (cyc - start > 400) begin
          fail($sformatf("epoch change: load of line %0d not taken", l));
          return;
        end
      end
      send_partial(l, 1);
      send_partial(l, 2);
      burst.push_back(partial_flit(l, 0, psent[l][0]));
      pcred[0]--;
      psent[l][0]++;
    end

    // a barrier that partner 0 never answers is in flight at the change
    barriers_on = 0;
    at_next_edge();
    bar_arrive_cyc[bar_arrivals & 63] = cyc;
    barrier_arrive <= 1;
    bar_arrivals++;
    at_next_edge();
    barrier_arrive <= 0;

    set_goal(0, 40, 1);
    line_lo = 0;
    line_hi = 40;
    host_on = 1;
    partners_on = 1;
    early_pct = 30;
    send_pct = 50;
    load_pct = 50;
    wait_cycles_quarter(120);
    tx_stop[0] = 1;
    wait_cycles_quarter(60);
    host_on = 0;
    partners_on = 0;
    start = cyc;
    while (rq[0].size() + rq[1].size() + awaiting[0].size() + awaiting[1].size() > 0) begin
      at_next_edge();
      if (cyc - start > 400) begin
        fail("epoch change: the traffic before it was not taken");
        return;
      end
    end
    rd(A_STATUS, data);
    if (data[0]) begin
      fail("epoch change: the engine is idle before the change, so the case clears nothing");
    end

    // loads of idle lines on link 0 and flits for another tile on link 1, in every cycle across the APPLY
    epoch_old = epoch;
    epoch_new = (epoch + 1) % 4;
    epoch_hold_cyc = -1;
    epoch_links = 0;
    transit_flits = 0;
    epoch_watch = 1;
    for (int i = 0; i < 60; i++) begin
      push(0, load_flit(64 + i, 0));
      push(1, stray_flit());
    end
    // link 0's egress credits return, so owed sends and credit flits that carry the credits still owed to
    // partners 0 to 2 are decided before the change and leave after it
    tx_stop[0] = 0;
    wait_cycles_quarter(6);
    wr(A_EPOCH, 32'(epoch_new));

    // Round 0 of lines 44 to 54 goes ahead of the loads. Their twelve parked rounds then drain one a cycle, and
    // entries are still drainable but undrained in E - 1, whose candidates the change must clear.
    while (burst.size() > 0) begin
      rq[0].push_front(burst.pop_back());
    end
    wr(A_APPLY, 32'd1);
    start = cyc;
    while (epoch_hold_cyc < 0) begin
      at_next_edge();
      if (cyc - start > 40) begin
        fail("epoch change: no cycle in which the presented flits were held");
        return;
      end
    end
    $display("epoch change: flits held %0d cycles after the reg_clk edge of the APPLY write, on links %b",
             epoch_hold_cyc - last_aw_core, epoch_links);
    if (epoch_links != 2'b11) begin
      fail($sformatf("epoch change: held on links %b, expected both", epoch_links));
    end

    // every line idle, no entry, and the rest dropped by the epoch check
    start = cyc;
    while (rq[0].size() + rq[1].size() + awaiting[0].size() + awaiting[1].size() > 0 || cyc <= transit_end) begin
      at_next_edge();
      if (cyc - start > 200) begin
        fail("epoch change: the flits of the old epoch were not taken");
        return;
      end
    end
    wait_cycles_quarter(10);
    rd_check(A_STATUS, 32'h0000001d, "STATUS after an epoch change while enabled");
    rd_check(A_APPLIED, applied_value(9, epoch_new, are_pkg::LINES, 1), "APPLIED after an epoch change while enabled");
    $display("epoch change: %0d flits of the old epoch left after the change", transit_flits);
    epoch_watch = 0;

    // every line, those cleared included, runs again in the new epoch from full credit counts
    set_goal(0, 124, 1);
    finish_lines(0, 124);

    // the barrier of the old epoch is gone, and one of the new epoch completes
    if (bar_arrivals != 0 || bar_done_cnt != 0) begin
      fail("epoch change: the bench's barrier state was not cleared");
    end
    barriers_on = 1;
    bar_pct = 100;
    bar_goal = 1;
    at_next_edge();
    bar_arrive_cyc[bar_arrivals & 63] = cyc;
    barrier_arrive <= 1;
    bar_arrivals++;
    at_next_edge();
    barrier_arrive <= 0;
    wait_quiet();
    barriers_on = 0;
    if (bar_done_cnt != 1) begin
      fail($sformatf("epoch change: %0d barrier_done pulses for the new epoch's barrier", bar_done_cnt));
    end
    rd_check(A_ERR, 32'(exp_err), "ERR_STATUS after the new epoch's barrier");
  endtask

  // Egress credit count of link 0: with the router's returns stopped, results of lines waiting at round 5 must
  // take every credit that the router has granted, no more and no fewer.
  task automatic egress_census(input int lines);
    int start;
    set_goal(0, lines, 1);
    partner_off[5] = 1;
    for (int l = 0; l < lines; l++) begin
      send_load(l, 0);
    end
    partners_on = 1;
    send_pct = 100;
    start = cyc;
    for (int l = 0; l < lines; l++) begin
      while (egress_round[l] < 6) begin
        at_next_edge();
        if (cyc - start > 3000) begin
          dump_state();
          fail($sformatf("egress census: line %0d did not reach round 5", l));
          return;
        end
      end
    end
    partners_on = 0;
    start = cyc;
    while (!credits_settled() || tx_pending[0] > 0 || return_due[0].size() > 0) begin
      at_next_edge();
      if (cyc - start > 400) begin
        fail("egress census: credits did not settle");
        return;
      end
    end
    wait_cycles_quarter(10);

    tx_stop[0] = 1;
    for (int l = 0; l < lines; l++) begin
      send_paired(l, 5);
    end
    start = cyc;
    while (rq[1].size() + awaiting[1].size() > 0 || cyc - start < 60) begin
      at_next_edge();
    end
    $display("egress census: link 0 stopped with %0d of the router's credits unspent", avail[0]);
    if (avail[0] != 0) begin
      fail($sformatf("egress census: the engine stopped with %0d of the router's link-0 credits unspent", avail[0]));
    end
    tx_stop[0] = 0;
    line_lo = 0;
    line_hi = lines;
    wait_quiet();
    partner_off[5] = 0;
  endtask

  // Credits owed to the six partners make credit flits due in the cycles before an epoch change while enabled.
  // One that departs before the change's first cycle E leaves with the old epoch and 1 credit, one that departs
  // in E or later is not sent, and its egress credit returns to the count.
  task automatic run_epoch_credit();
    int start;
    int depart;
    int sent_before;
    int dropped_after;
    flit_t f;
    int order [6] = '{0, 3, 1, 4, 2, 5};
    hold_limit = 800;
    configure(9, (epoch + 1) % 4, 64);
    core_cycles(40);
    egress_census(40);

    epoch_old = epoch;
    epoch_new = (epoch + 1) % 4;
    epoch_hold_cyc = -1;
    epoch_links = 0;
    transit_flits = 0;
    wr(A_EPOCH, 32'(epoch_new));
    for (int k = 0; k < 6; k++) begin
      credit_flits[k] = 0;
    end

    // one credit of each partner, for partials past the active line count, 3 cycles apart on each link
    start = cyc;
    foreach (order[i]) begin
      int k;
      k = order[i];
      pcred[k]--;
      f = as_drop(partial_flit(100, k, 0), 3, 1);
      f.tag = 8 + k;
      push(link_of(k), f);
      wait_cycles_quarter(i % 2 == 0 ? 1 : 2);
    end
    for (int i = 0; i < 80; i++) begin
      push(1, stray_flit());
    end
    while (tag_pres[8 + 0] < start || tag_pres[8 + 1] < start || tag_pres[8 + 2] < start ||
           tag_pres[8 + 3] < start || tag_pres[8 + 4] < start || tag_pres[8 + 5] < start) begin
      at_next_edge();
      if (cyc - start > 60) begin
        fail("epoch credit: the partials were not presented");
        return;
      end
    end

    // the change falls on the departure of partner 1, and those of partners 4, 2 and 5 follow
    epoch_watch = 1;
    while (cyc < tag_pres[8 + 0] + 21) begin
      at_next_edge();
    end
    wr(A_APPLY, 32'd1);
    start = cyc;
    while (epoch_hold_cyc < 0) begin
      at_next_edge();
      if (cyc - start > 40) begin
        fail("epoch credit: no cycle in which the presented flits were held");
        return;
      end
    end
    wait_cycles_quarter(20);
    epoch_watch = 0;

    // the bench sees a credit flit 3 cycles after its departure and a response 2 cycles after its decision
    sent_before = 0;
    dropped_after = 0;
    for (int k = 0; k < 6; k++) begin
      depart = tag_pres[8 + k] + 27;
      $display("epoch credit: partner %0d credit flit departs %0d cycles after the change's first cycle, %0d seen",
               k, depart - (epoch_hold_cyc - 2), credit_flits[k]);
      if (depart < epoch_hold_cyc - 2) begin
        sent_before++;
        if (credit_flits[k] != 1 || credit_carried[k] != 1) begin
          fail($sformatf("epoch credit: partner %0d's credit flit departs before the change, %0d seen carrying %0d; expected 1 carrying 1",
                         k, credit_flits[k], credit_carried[k]));
        end
      end else begin
        dropped_after++;
        if (credit_flits[k] != 0) begin
          fail($sformatf("epoch credit: partner %0d's credit flit departs %0d cycles after the change's first cycle and was sent",
                         k, depart - (epoch_hold_cyc - 2)));
        end
      end
    end
    if (sent_before == 0 || dropped_after == 0) begin
      fail($sformatf("epoch credit: %0d credit flits depart before the change and %0d after; the case needs both",
                     sent_before, dropped_after));
    end

    // the unsent credit flits gave their egress credits back
    egress_census(40);
  endtask

  task automatic run_drops();
    flit_t f;
    grant = 16;
    configure(45, 1, 32);
    wr(A_IRQEN, 32'h0000007f);
    core_cycles(20);
    set_goal(0, 32, 0);
    line_lo = 0;
    line_hi = 32;
    seq_goal[4] = 1;
    seq_goal[5] = 1;
    // line 4 in flight, waiting for round 3 from partner 3
    send_load(4, 0);
    for (int k = 0; k < 3; k++) begin
      wait_cycles_quarter(5);
      send_partial(4, k);
    end
    wait_cycles_quarter(14);
    if (irq !== 1'b0) begin
      fail("irq before any drop");
    end
    // epoch
    f = partial_flit(4, 3, 0);
    f.flit[28:27] = 2'(epoch + 1);
    drop_flit(1, f, 0, 0);
    // destination
    f = partial_flit(4, 3, 0);
    f.flit[26:21] = 6'(tile ^ 6'h11);
    drop_flit(1, f, 1, 0);
    // kind: unused kinds, a result, a round on the wrong link, a wrong source, a credit flit on the wrong link
    f = partial_flit(4, 3, 0);
    f.flit[2:0] = 3'd0;
    drop_flit(1, f, 2, 0);
    // a paired partial that its line does not await: a later round, and a line that is idle
    f = paired_flit(4, 4, 0);
    drop_flit(1, f, 2, 0);
    f = paired_flit(6, 0, 0);
    drop_flit(0, f, 2, 0);
    f = partial_flit(4, 3, 0);
    f.flit[2:0] = 3'd7;
    drop_flit(1, f, 2, 0);
    f = partial_flit(4, 3, 0);
    f.flit[2:0] = 3'd3;
    drop_flit(1, f, 2, 0);
    f = partial_flit(4, 3, 0);
    drop_flit(0, f, 2, 0);
    f = partial_flit(4, 3, 0);
    f.flit[20:15] = 6'(partner_of(2));
    drop_flit(1, f, 2, 0);
    f = credit_flit(1, 1);
    drop_flit(1, f, 2, 0);
    f = credit_flit(1, 1);
    f.flit[5:3] = 3'd6;
    drop_flit(0, f, 2, 0);
    f = barrier_flit(4, 0);
    drop_flit(0, f, 2, 0);
    // line at or above the active count
    f = load_flit_raw(40);
    drop_flit(0, f, 3, 0);
    pcred[0]--;
    f = partial_flit(33, 0, 0);
    drop_flit(0, f, 3, 1);
    // load on a busy line
    f = load_flit_raw(4);
    drop_flit(1, f, 4, 0);
    // passed round: partner 1 sends its round-1 partial again
    f = partial_flit(4, 1, 0);
    drop_flit(0, f, 5, 0);
    // passed round: the other sequence on an idle line
    f = partial_flit(6, 0, 1);
    drop_flit(0, f, 5, 0);
    f = partial_flit(7, 3, 1);
    drop_flit(1, f, 5, 0);
    // duplicate: an early round-4 partial twice, while the line waits for round 3
    send_partial(4, 4);
    wait_cycles_quarter(6);
    f = partial_flit(4, 4, 0);
    drop_flit(1, f, 6, 0);
    // duplicate and passed-round barrier flits
    barriers_on = 0;
    f = barrier_flit(2, 0);
    push(0, f);
    bar_sent[2]++;
    wait_cycles_quarter(6);
    f = barrier_flit(2, 0);
    drop_flit(0, f, 6, 0);
    // passed round: a barrier flit of the other sequence with no barrier in flight
    f = barrier_flit(3, 1);
    drop_flit(1, f, 5, 0);
    wait_cycles_quarter(10);
    if (irq !== 1'b1) begin
      fail("irq low with enabled drop flags set");
    end
    rd_check(A_ERR, 32'h0000007f, "ERR_STATUS after the drops");
    rd_check(A_DROPS, 32'(n_drops), "DROP_COUNT after the drops");
    // write-one-to-clear, a few flags at a time
    wr(A_ERR, 32'h0000000f);
    rd_check(A_ERR, 32'h00000070, "ERR_STATUS after clearing bits 3:0");
    exp_err = 8'h70;
    wr(A_IRQEN, 32'h0000000f);
    repeat (3) reg_edge();
    if (irq !== 1'b0) begin
      fail("irq high with no enabled flag set");
    end
    wr(A_IRQEN, 32'h00000020);
    repeat (3) reg_edge();
    if (irq !== 1'b1) begin
      fail("irq low with ERR_STATUS bit 5 enabled");
    end
    wr(A_ERR, 32'h00000000);
    rd_check(A_ERR, 32'h00000070, "ERR_STATUS after writing zero");
    wr(A_ERR, 32'h000000ff);
    exp_err = 0;
    repeat (3) reg_edge();
    if (irq !== 1'b0) begin
      fail("irq high after ERR_STATUS was cleared");
    end
    // lines past the flag table on both links (line 132 has the low bits of the waiting line 4)
    f = load_flit_raw(132);
    drop_flit(0, f, 3, 0);
    pcred[3]--;
    f = partial_flit(132, 3, 0);
    drop_flit(1, f, 3, 1);
    rd_check(A_ERR, 32'h00000008, "ERR_STATUS after flits for lines past the flag table");
    wr(A_ERR, 32'h00000008);
    exp_err = 0;
    // the clear acts on one core edge: sweep a drop across the write, a flag set later must stay
    begin
      int keys [$];
      bit kept [$];
      bit seen_kept;
      bit seen_cleared;
      logic [31:0] data;
      for (int d = 0; d < 16; d++) begin
        flit_t g;
        g = partial_flit(4, 3, 0);
        g.flit[26:21] = 6'(tile ^ 6'h11);
        g = as_drop(g, 1, 0);
        g.tag = 12;
        at_next_edge();
        fork
          begin
            wait_cycles_quarter(d);
            wr(A_ERR, 32'h00000002);
          end
          begin
            // odd and even trials land on either phase of reg_clk
            wait_cycles_quarter(7 + d % 2);
            push(1, g);
          end
        join
        wait_cycles_quarter(8);
        rd(A_ERR, data);
        keys.push_back(tag_pres[12] - last_aw_core);
        kept.push_back(data[1]);
        $display("ERR_STATUS clear sweep: drop presented %0d cycles from the write, flag %0s", keys[$],
                 data[1] ? "kept" : "cleared");
        wr(A_ERR, 32'h00000002);
      end
      exp_err[1] = 1'b0;
      seen_kept = 0;
      seen_cleared = 0;
      foreach (keys[i]) begin
        seen_kept |= kept[i];
        seen_cleared |= !kept[i];
        foreach (keys[j]) begin
          if (keys[i] <= keys[j] && kept[i] && !kept[j]) begin
            fail($sformatf("ERR_STATUS: a drop %0d cycles from the clearing write kept its flag, one at %0d did not",
                           keys[i], keys[j]));
          end
        end
      end
      if (!seen_kept || !seen_cleared) begin
        fail("ERR_STATUS clear sweep did not reach both outcomes");
      end
    end
    // an in-order partial without an egress credit is accepted and its line owed, so a copy is a passed round
    begin
      int count;
      tx_stop[0] = 1;
      core_cycles(4);
      count = avail[0] + 2;
      for (int i = 0; i < count; i++) begin
        send_load(8 + i, 0);
      end
      for (int i = 0; i < 300 && avail[0] != 0; i++) begin
        at_next_edge();
      end
      wait_cycles_quarter(12);
      send_partial_tagged(8, 0, 13);
      while (tag_taken[13] == 0 && tag_holds[13] < 40) begin
        at_next_edge();
      end
      if (tag_holds[13] != 0) begin
        fail("an in-order partial without an egress credit was held");
      end
      $display("line 8: %0d loads sent with %0d link 0 egress credits, round-0 partial taken at %0d", count,
               count - 2, tag_pres[13]);
      f = partial_flit(8, 0, 0);
      f.tag = 14;
      f = as_drop(f, 5, 0);
      push(0, f);
      while (tag_taken[14] == 0 && tag_holds[14] == 0) begin
        at_next_edge();
      end
      wait_cycles_quarter(4);
      if (egress_round[8] != 1) begin
        fail("line 8 went on without an egress credit");
      end
      tx_stop[0] = 0;
      wait_cycles_quarter(40);
      if (egress_round[8] != 2) begin
        fail("owed round-1 partial of line 8 did not leave once egress credits returned");
      end
    end
    // finish line 4 and the barrier
    send_partial(4, 3);
    wait_cycles_quarter(8);
    send_partial(4, 5);
    barriers_on = 1;
    bar_goal = 1;
    bar_pct = 30;
    bar_arrive_cyc[bar_arrivals & 63] = cyc;
    barrier_arrive <= 1;
    bar_arrivals++;
    at_next_edge();
    barrier_arrive <= 0;
    // a passed-round barrier flit after the tile has moved past round 2
    while (bar_egress_round < 4 && bar_egress_num == 0) begin
      at_next_edge();
    end
    if (bar_egress_num == 0) begin
      barriers_on = 0;
      f = barrier_flit(2, 0);
      drop_flit(0, f, 5, 0);
      barriers_on = 1;
    end
    // loads that wait on a busy line are not dropped once it is free
    set_goal(0, 32, 1);
    seq_goal[4] = 1;
    partners_on = 1;
    host_on = 1;
    wait_quiet();
  endtask

  // core reset in test mode, with the synchronizer bypassed and only each level's own register left
  task automatic test_mode_reset();
    int fell;
    at_next_edge();
    core_window = 1;
    test_mode = 1;
    #(period_ns * 0.2);
    core_rst_n = 0;
    fell = 0;
    for (int e = 1; e <= 6; e++) begin
      at_next_edge();
      if (fell == 0 && !link0_ready && !link1_ready) begin
        fell = e;
      end
    end
    if (fell != 2) begin
      fail($sformatf("ready fell on edge %0d after a core reset in test mode, expected the second", fell));
    end
    #(period_ns * 0.2);
    core_rst_n = 1;
    core_cycles(3);
    test_mode = 0;
    core_window = 0;
    rd_check(A_APPLIED, 32'h0, "APPLIED after a core reset in test mode");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    junk_idle = 1;
    configure(45, 1, 48);
    test_mode_reset();
    configure(45, 1, 64);
    wr(A_IRQEN, 32'h00000001);
    core_cycles(20);
    // line 47 stays idle until the load that the reset finds owed
    set_goal(0, 47, 4);
    host_on = 1;
    partners_on = 1;
    early_pct = 20;
    send_pct = 25;
    load_pct = 15;
    load_link_mode = 1;
    core_cycles(300);
    // loads of lines 48 to 57 on both links
    for (int i = 0; i < 5; i++) begin
      send_load(48 + 2 * i, 0);
      send_load(49 + 2 * i, 1);
    end
    begin
      int sent;
      sent = 0;
      for (int i = 0; i < 200 && sent == 0; i++) begin
        at_next_edge();
        for (int l = 48; l < 58; l++) begin
          sent += egress_round[l];
        end
      end
      if (sent == 0) begin
        fail("no round-0 partial of lines 48 to 57 left before the core reset");
      end
    end
    // link 0 returns no egress credit from here on, and once the engine has spent the last one the sum of line
    // 47's load finds none, so the line is owed at round 0 when the core enters reset
    tx_stop[0] = 1;
    begin
      int start;
      start = cyc;
      while (avail[0] > 0 && cyc - start < 600) begin
        at_next_edge();
      end
      if (avail[0] > 0) begin
        fail($sformatf("link 0 kept %0d egress credits before the core reset", avail[0]));
      end
    end
    send_load(47, 1);
    begin
      int start;
      start = cyc;
      while (!load_taken[47] || egress_round[47] != 0 || cyc - take_edge[47][done_cnt[47] & 1][0] <= 20) begin
        at_next_edge();
        if (cyc - start > 600) begin
          break;
        end
      end
      if (!load_taken[47] || egress_round[47] != 0) begin
        fail($sformatf("line 47 not owed at round 0 before the core reset (load taken %0d, round-0 partial sent %0d)",
                       load_taken[47], egress_round[47]));
      end else begin
        $display("core reset: line 47 owed at round 0 for %0d cycles when the core enters reset",
                 cyc - take_edge[47][done_cnt[47] & 1][0]);
      end
    end
    // core reset alone, mid-cycle
    #(period_ns * 0.41);
    core_window = 1;
    core_rst_n = 0;
    host_on = 0;
    partners_on = 0;
    tx_stop[0] = 0;
    core_cycles(2);
    #(period_ns * 0.2);
    // an APPLY while the core is in reset is lost
    wr(A_APPLY, 32'h1);
    core_cycles(3);
    #(period_ns * 0.63);
    core_rst_n = 1;
    core_cycles(5);
    offer_while_down = 1;
    if (link0_ready || link1_ready) begin
      fail("ready high after a core reset");
    end
    // the register side kept its staged values
    rd_check(A_TILE, 32'd45, "TILE after a core reset");
    rd_check(A_LINES, 32'd64, "LINES after a core reset");
    rd_check(A_APPLIED, 32'h0, "APPLIED after a core reset");
    rd_check(A_STATUS, 32'h11, "STATUS after a core reset");
    rd_check(A_DROPS, 32'h0, "DROP_COUNT after a core reset");
    rd_check(A_ACCEPT0, 32'h0, "ACCEPT_COUNT0 after a core reset");
    // APPLY without ENABLE keeps the links down
    wr(A_CTRL, 32'h0);
    wr(A_EPOCH, 32'd2);
    wr(A_APPLY, 32'h1);
    core_cycles(40);
    rd_check(A_APPLIED, applied_value(45, 2, 64, 0), "APPLIED without ENABLE");
    if (link0_ready || link1_ready) begin
      fail("ready high with ENABLE clear");
    end
    rd_check(A_STATUS, 32'h11, "STATUS quiet before the new epoch is enabled");
    // new epoch; the router presents its unanswered flits in the first cycle
    for (int n = 0; n < 2; n++) begin
      if (rq[n].size() == 0) begin
        flit_t f;
        f = credit_flit(3 * n, 1);
        f.cls = CL_DROP;
        f.drop_bit = 0;
        f.take_credits = 0;
        push(n, f);
      end
    end
    core_window = 0;
    configure(45, 2, 48);
    set_goal(0, 48, 2);
    host_on = 1;
    partners_on = 1;
    wait_quiet();
    exp_err[0] = 1'b1;
    if (irq !== 1'b1) begin
      fail("irq low after the old epoch's flits were dropped");
    end
  endtask

  task automatic run_reg_reset();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    configure(45, 3, 40);
    wr(A_IRQEN, 32'h000000ff);
    core_cycles(20);
    set_goal(0, 40, 3);
    host_on = 1;
    partners_on = 1;
    early_pct = 15;
    send_pct = 25;
    load_pct = 15;
    core_cycles(200);
    // a write in flight when the register domain is reset
    fork
      begin
        axi_write_raw(A_IRQEN, 32'h1, 4'hf, resp, done);
      end
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        #(period_ns * 0.3);
        reg_rst_n = 0;
        axi_abort = 1;
      end
    join
    reg_edge();
    axi_abort = 0;
    axi_bready = 0;
    axi_rready = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    for (int i = 0; i < 12; i++) begin
      reg_edge();
      if (i >= 3 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
        fail("register port accepts or responds during its reset");
      end
      if (i == 6) begin
        // the access of the first cycle after the reset, presented while it is still on
        axi_araddr = A_APPLIED;
        axi_arvalid = 1;
        axi_rready = 1;
        axi_awaddr = A_IRQEN;
        axi_awvalid = 1;
        axi_wdata = 32'h0000000f;
        axi_wstrb = 4'hf;
        axi_wvalid = 1;
        axi_bready = 1;
      end
    end
    #(period_ns * 0.7);
    reg_rst_n = 1;
    begin
      bit aw_done;
      bit ar_done;
      bit b_done;
      bit r_done;
      bit aw_take;
      bit ar_take;
      bit b_take;
      bit r_take;
      logic [33:0] read_beat;
      logic [1:0] write_beat;
      int count;
      aw_done = 0;
      ar_done = 0;
      b_done = 0;
      r_done = 0;
      count = 0;
      while (!(b_done && r_done) && count < 20) begin
        aw_take = !aw_done && axi_awvalid && axi_awready && axi_wready;
        ar_take = !ar_done && axi_arvalid && axi_arready;
        b_take = !b_done && axi_bvalid && axi_bready;
        r_take = !r_done && axi_rvalid && axi_rready;
        read_beat = {axi_rresp, axi_rdata};
        write_beat = axi_bresp;
        reg_edge();
        count++;
        if (aw_take) begin
          aw_done = 1;
          axi_awvalid = 0;
          axi_wvalid = 0;
          if (count > 5) begin
            fail($sformatf("write taken %0d reg_clk edges after the reset ended", count));
          end
        end
        if (ar_take) begin
          ar_done = 1;
          axi_arvalid = 0;
          if (count > 5) begin
            fail($sformatf("read taken %0d reg_clk edges after the reset ended", count));
          end
        end
        if (b_take) begin
          b_done = 1;
          axi_bready = 0;
          if (write_beat != OKAY) begin
            fail("write after the register reset did not complete with OKAY");
          end
        end
        if (r_take) begin
          r_done = 1;
          axi_rready = 0;
          if (read_beat !== {OKAY, applied_value(45, 3, 40, 1)}) begin
            fail($sformatf("APPLIED reads %08x after a register reset", read_beat[31:0]));
          end
        end
      end
      if (!(b_done && r_done)) begin
        fail("access in the first cycle after the register reset did not complete");
      end
    end
    if (!(link0_ready && link1_ready)) begin
      fail("links dropped ready during a register reset");
    end
    rd_check(A_IRQEN, 32'h0000000f, "IRQ_ENABLE written after the register reset");
    rd_check(A_CTRL, 32'h0, "CTRL after a register reset");
    rd_check(A_TILE, 32'h0, "TILE after a register reset");
    rd_check(A_EPOCH, 32'h0, "EPOCH after a register reset");
    rd_check(A_LINES, 32'h0, "LINES after a register reset");
    rd_check(A_APPLIED, applied_value(45, 3, 40, 1), "APPLIED after a register reset");
    wait_quiet();
  endtask

  task automatic run_special();
    data_mode = 2;
    configure(45, 0, 16);
    core_cycles(20);
    set_goal(0, 16, 1);
    host_on = 1;
    partners_on = 1;
    early_pct = 20;
    send_pct = 25;
    load_pct = 20;
    load_link_mode = 1;
    wait_quiet();
    begin
      logic [31:0] first [16][16];
      for (int l = 0; l < 16; l++) begin
        for (int i = 0; i < 16; i++) begin
          first[l][i] = captured[l][i];
        end
      end
      // the pair's other tile, by a new epoch
      rd_check(A_STATUS, 32'h0000001d, "STATUS before the epoch change");
      configure(45 ^ 1, 1, 16);
      regenerate_data();
      set_goal(0, 16, 1);
      wait_quiet();
      for (int l = 0; l < 16; l++) begin
        for (int i = 0; i < 16; i++) begin
          if (captured[l][i] !== first[l][i]) begin
            fail($sformatf("line %0d lane %0d: tile 45 sent %08x, tile 44 sent %08x after round 0", l, i,
                           first[l][i], captured[l][i]));
          end
        end
      end
    end
    // designed carry and compare cases of the adder, with the loads of even lines on link 0
    data_mode = 4;
    load_link_mode = 0;
    set_goal(0, 16, 1);
    wait_quiet();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] resp;
    grant = 16;
    // reset values
    rd_check(A_CTRL, 0, "CTRL reset");
    rd_check(A_TILE, 0, "TILE reset");
    rd_check(A_EPOCH, 0, "EPOCH reset");
    rd_check(A_LINES, 0, "LINES reset");
    rd_check(A_APPLY, 0, "APPLY reset");
    rd_check(A_APPLIED, 0, "APPLIED reset");
    rd_check(A_STATUS, 32'h11, "STATUS reset");
    rd_check(A_ERR, 0, "ERR_STATUS reset");
    rd_check(A_IRQEN, 0, "IRQ_ENABLE reset");
    for (logic [11:0] a = A_DROPS; a <= A_RESULTS; a += 4) begin
      rd_check(a, 0, "counter reset");
    end
    // fields and strobes
    wr(A_CTRL, 32'hffffffff);
    rd_check(A_CTRL, 32'h1, "CTRL field");
    wr(A_TILE, 32'hffffffff);
    rd_check(A_TILE, 32'h3f, "TILE field");
    wr(A_EPOCH, 32'hffffffff);
    rd_check(A_EPOCH, 32'h3, "EPOCH field");
    wr(A_LINES, 32'h000000ff);
    rd_check(A_LINES, 32'hff, "LINES field");
    wr(A_LINES, 32'hffffff01, 4'b0010);
    rd_check(A_LINES, 32'h1ff, "LINES with the strobe of byte 1");
    wr(A_LINES, 32'h00000000, 4'b0001);
    rd_check(A_LINES, 32'h100, "LINES with the strobe of byte 0");
    wr(A_TILE, 32'h00000015, 4'b1110);
    rd_check(A_TILE, 32'h3f, "TILE with byte 0 masked");
    wr(A_TILE, 32'h00000015, 4'b0001);
    rd_check(A_TILE, 32'h15, "TILE with the strobe of byte 0");
    wr(A_IRQEN, 32'hffffffff);
    rd_check(A_IRQEN, 32'hff, "IRQ_ENABLE field");
    wr(A_IRQEN, 32'h00000000, 4'b0000);
    rd_check(A_IRQEN, 32'hff, "IRQ_ENABLE with no strobe");
    wr(A_IRQEN, 32'h0);
    // read-only and write-only registers
    wr(A_APPLIED, 32'hffffffff);
    wr(A_STATUS, 32'hffffffff);
    wr(A_DROPS, 32'hffffffff);
    wr(A_RESULTS, 32'hffffffff);
    rd_check(A_APPLIED, 0, "APPLIED after a write");
    rd_check(A_STATUS, 32'h11, "STATUS after a write");
    rd_check(A_DROPS, 0, "DROP_COUNT after a write");
    rd_check(A_RESULTS, 0, "RESULT_COUNT after a write");
    // unmapped and unaligned
    wr(12'h03c, 32'h1, 4'hf, SLVERR);
    wr(12'h800, 32'h1, 4'hf, SLVERR);
    wr(12'hffc, 32'h1, 4'hf, SLVERR);
    rd(12'h03c, data, SLVERR);
    rd(12'h400, data, SLVERR);
    wr(12'h005, 32'h0, 4'hf, SLVERR);
    wr(12'h002, 32'h0, 4'hf, SLVERR);
    rd(12'h007, data, SLVERR);
    rd(12'h01a, data, SLVERR);
    rd_check(A_TILE, 32'h15, "TILE after an unaligned write");
    rd_check(A_CTRL, 32'h1, "CTRL after an unaligned write");
    // response back-pressure
    axi_bready_delay = 3;
    wr(A_EPOCH, 32'h2);
    rd_check(A_EPOCH, 32'h2, "EPOCH with a slow master");
    axi_bready_delay = 0;
    // write address and data in different cycles
    reg_edge();
    axi_awaddr = A_EPOCH;
    axi_awvalid = 1;
    axi_bready = 1;
    repeat (3) begin
      reg_edge();
      if (axi_awready || axi_wready) begin
        fail("write address taken without its data");
      end
    end
    axi_wdata = 32'h1;
    axi_wstrb = 4'hf;
    axi_wvalid = 1;
    while (!(axi_awready && axi_wready)) reg_edge();
    reg_edge();
    axi_awvalid = 0;
    axi_wvalid = 0;
    while (!axi_bvalid) reg_edge();
    reg_edge();
    axi_bready = 0;
    rd_check(A_EPOCH, 32'h1, "EPOCH written with data after the address");
    reg_edge();
    axi_wdata = 32'h3;
    axi_wstrb = 4'hf;
    axi_wvalid = 1;
    axi_bready = 1;
    repeat (3) begin
      reg_edge();
      if (axi_awready || axi_wready) begin
        fail("write data taken without its address");
      end
    end
    axi_awaddr = A_EPOCH;
    axi_awvalid = 1;
    while (!(axi_awready && axi_wready)) reg_edge();
    reg_edge();
    axi_awvalid = 0;
    axi_wvalid = 0;
    while (!axi_bvalid) reg_edge();
    reg_edge();
    axi_bready = 0;
    rd_check(A_EPOCH, 32'h3, "EPOCH written with the address after the data");
    // write and read of one register presented together
    for (int trial = 0; trial < 3; trial++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] got;
      logic [1:0] wresp;
      logic [1:0] rresp;
      bit wdone;
      bit rdone;
      old_value = (trial == 0) ? 32'h3 : ((trial == 1) ? 32'h0 : 32'h2);
      new_value = (trial == 0) ? 32'h0 : ((trial == 1) ? 32'h2 : 32'h1);
      axi_bready_delay = trial;
      fork
        axi_write_raw(A_EPOCH, new_value, 4'hf, wresp, wdone);
        axi_read_raw(A_EPOCH, got, rresp, rdone);
      join
      axi_bready_delay = 0;
      if (!wdone || !rdone || wresp != OKAY || rresp != OKAY) begin
        fail("write and read together did not complete with OKAY");
      end else if (last_ar_edge <= last_aw_edge && got != old_value) begin
        fail($sformatf("read taken with or before a write returned %08x, expected the old %08x", got, old_value));
      end else if (last_ar_edge > last_aw_edge && got != new_value) begin
        fail($sformatf("read taken after a write returned %08x, expected the new %08x", got, new_value));
      end
      $display("write and read together: write taken at reg edge %0d, read at %0d", last_aw_edge, last_ar_edge);
    end
    // APPLY and the applied configuration
    wr(A_TILE, 32'd45);
    wr(A_EPOCH, 32'd2);
    wr(A_LINES, 32'h1ff);
    wr(A_CTRL, 32'h1);
    rd_check(A_APPLIED, 0, "APPLIED before APPLY");
    wr(A_APPLY, 32'h2);
    repeat (4) reg_edge();
    rd_check(A_APPLIED, 0, "APPLIED after writing APPLY bit 1 only");
    if (link0_ready || link1_ready) begin
      fail("ready high before APPLY");
    end
    wr(A_APPLY, 32'h1);
    repeat (4) reg_edge();
    rd_check(A_APPLIED, applied_value(45, 2, are_pkg::LINES, 1), "APPLIED with LINES above the maximum");
    rd_check(A_APPLY, 0, "APPLY reads");
    tile = 45;
    epoch = 2;
    lines_active = are_pkg::LINES;
    core_cycles(4);
    rd_check(A_STATUS, 32'h0000001d, "STATUS when enabled and idle");
    // some traffic, then the counters
    configure(45, 2, 24);
    set_goal(0, 24, 2);
    host_on = 1;
    partners_on = 1;
    early_pct = 20;
    send_pct = 30;
    load_pct = 20;
    wait_quiet();
    check_counters(1);
    // ENABLE cleared and set again in mid-traffic, same epoch
    set_goal(0, 24, 2);
    core_cycles(150);
    quiesce();
    core_cycles(20);
    configure(45, 2, 24);
    wait_quiet();
    // again while idle, with the whole grant of 16 held: a count that wrapped would stop the traffic
    quiesce();
    configure(45, 2, 24);
    set_goal(0, 24, 1);
    wait_quiet();
    check_counters(1);
    // epoch change by the two-step procedure; old-epoch flits are dropped
    host_on = 0;
    partners_on = 0;
    configure(45, 3, 24);
    begin
      flit_t f;
      f = credit_flit(1, 1);
      f.flit[28:27] = 2'd2;
      drop_flit(0, f, 0, 0);
    end
    if (!(link0_ready && link1_ready)) begin
      fail("ready low after an epoch change");
    end
    set_goal(0, 24, 1);
    host_on = 1;
    partners_on = 1;
    wait_quiet();
  endtask

  initial begin
    errors = 0;
    cyc = 0;
    monitor_on = 0;
    running = 0;
    core_window = 0;
    axi_abort = 0;
    axi_bready_delay = 0;
    ready_last = 0;
    barrier_done_last = 0;
    max_latency = 0;
    restarted = 0;
    offer_while_down = 0;
    window_lo = 0;
    window_hi = 0;
    order_signature = 0;
    host_ptr = 0;
    reg_cyc = 0;
    last_aw_edge = 0;
    last_ar_edge = 0;
    enable_clearing = 0;
    quiet_cyc = 0;
    ready_rise_cyc = 0;
    empty_credit_flits = 0;
    last_aw_core = 0;
    last_tx0 = 0;
    last_pulse0 = 0;
    grant_watch = 0;
    for (int n = 0; n < 2; n++) begin
      window_demand[n] = 0;
      ready_seen[n] = 0;
      fall_cyc[n] = 0;
      tx_stop[n] = 0;
    end
    for (int k = 0; k < 6; k++) begin
      partner_ptr[k] = 0;
    end
    for (int i = 0; i < 32; i++) begin
      lat_hist[i] = 0;
    end
    for (int l = 0; l < NLINES; l++) begin
      seq_goal[l] = 0;
      for (int g = 0; g < 2; g++) begin
        for (int r = 0; r < 7; r++) begin
          take_edge[l][g][r] = 0;
        end
      end
    end
    for (int t = 0; t < 48; t++) begin
      tag_holds[t] = 0;
      tag_taken[t] = 0;
      tag_pres[t] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("trace_line=%d", trace_line));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (rng_state == 0) begin
      rng_state = 1;
    end
    watchdog_cycles = 30000;
    tile = 0;
    epoch = 0;
    lines_active = 0;
    start_traffic_defaults();
    model_reset();
    check_vectors();
    reset_both();
    monitor_on = 1;
    progress_cycle = 0;
    if (link0_ready || link1_ready) begin
      fail("ready high before any APPLY");
    end
    running = 1;
    // a run is a list of cases separated by commas, each after the one before
    begin
      string cases [$];
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          cases.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (cases[i]) begin
        if (i > 0) begin
          start_traffic_defaults();
          watchdog_cycles += 30000;
        end
        case_name = cases[i];
        case_runner = runner_of(cases[i]);
        if (case_runner == 0) begin
          fail($sformatf("unknown test %s", cases[i]));
        end
        wait (case_runner == 0);
      end
    end
    check_counters(1);
    if (empty_credit_flits > 1) begin
      fail($sformatf("%0d credit flits in all carried no credit", empty_credit_flits));
    end
    $display("egress latency histogram:");
    for (int i = 0; i < 32; i++) begin
      if (lat_hist[i] != 0) begin
        $display("  %0d cycles: %0d", i, lat_hist[i]);
      end
    end
    if (errors == 0) begin
      $display("cycles %0d", cyc);
      $display("BENCH PASS");
    end
    $finish;
  end

  // case runners
  // The cases are shared out among five processes, because gcc takes far longer than linearly to build one
  // coroutine that inlines every case. The main process names a case and waits until its runner is idle again.
  string case_name;
  int case_runner;

  function automatic int runner_of(input string name);
    case (name)
      "workload", "latency", "skew", "late", "collide", "drops": return 1;
      "duplicates", "conflict_runs", "owed_scan", "special", "egress_grant", "registers": return 2;
      "hold_bound", "core_reset", "epoch_live", "reg_reset", "paired", "hold_edge", "drain_conflict": return 3;
      "gaps", "full_loads", "crossed_lines", "barrier", "credit_age", "epoch_credit", "epoch_barrier",
        "ready_credit", "owed_result": return 4;
      "drain_gap", "drain_burst", "credit_forward", "lookup_round", "owed_copy", "owed_pause": return 5;
      default: return 0;
    endcase
  endfunction

  initial begin
    forever begin
      wait (case_runner == 1);
      case (case_name)
        "workload": run_workload();
        "latency": run_latency();
        "skew": run_skew();
        "late": run_late();
        "collide": run_collide();
        "drops": run_drops();
      endcase
      case_runner = 0;
    end
  end

  initial begin
    forever begin
      wait (case_runner == 2);
      case (case_name)
        "duplicates": run_duplicates();
        "conflict_runs": run_conflict_runs();
        "owed_scan": run_owed_scan();
        "special": run_special();
        "egress_grant": run_egress_grant();
        "registers": run_registers();
      endcase
      case_runner = 0;
    end
  end

  initial begin
    forever begin
      wait (case_runner == 3);
      case (case_name)
        "hold_bound": run_hold_bound();
        "core_reset": run_core_reset();
        "epoch_live": run_epoch_live();
        "reg_reset": run_reg_reset();
        "paired": run_paired();
        "hold_edge": run_hold_edge();
        "drain_conflict": run_drain_conflict();
      endcase
      case_runner = 0;
    end
  end

  initial begin
    forever begin
      wait (case_runner == 4);
      case (case_name)
        "gaps": run_gaps();
        "full_loads": run_full_loads();
        "crossed_lines": run_crossed_lines();
        "barrier": run_barrier();
        "credit_age": run_credit_age();
        "epoch_credit": run_epoch_credit();
        "epoch_barrier": run_epoch_barrier();
        "ready_credit": run_ready_credit();
        "owed_result": run_owed_result();
      endcase
      case_runner = 0;
    end
  end

  initial begin
    forever begin
      wait (case_runner == 5);
      case (case_name)
        "drain_gap": run_drain_gap();
        "drain_burst": run_drain_burst();
        "credit_forward": run_credit_forward();
        "lookup_round": run_lookup_round();
        "owed_copy": run_owed_copy();
        "owed_pause": run_owed_pause();
      endcase
      case_runner = 0;
    end
  end

  // watchdog
  initial begin
    #1;
    while (cyc < watchdog_cycles) begin
      @(posedge core_clk);
    end
    fail("watchdog");
    $finish;
  end

endmodule
