// --------------------------------------------------------------------
// mau_cluster_tb.sv
// Self-checking top-level testbench of mau_cluster
// --------------------------------------------------------------------

`timescale 1ns/1ps

module mau_cluster_tb;

  // ------------------------------------------------------------------
  // Constants and types
  // ------------------------------------------------------------------

  localparam int NB        = 12;
  localparam int LATENCY   = 11;
  localparam int RING      = 64;
  localparam int MAX_PRINT = 30;
  localparam int UNSEEN    = -1000000;

  localparam logic [31:0] POLY_A    = 32'h04C1_1DB7;
  localparam logic [31:0] POLY_B    = 32'h1EDC_6F41;
  localparam logic [31:0] ID_VALUE  = 32'h4D43_0100 | 32'(NB);
  localparam logic [31:0] CFG0_MASK = 32'h00FF_1F13;
  localparam logic [31:0] CFG1_MASK = 32'h3F1F_73FF;
  localparam logic [31:0] CTRL_MASK = 32'h0001_07FF;
  localparam logic [7:0]  DEAD      = 8'hEE;

  localparam logic [15:0] A_ID     = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0001;
  localparam logic [15:0] A_STAGE0 = 16'h0004;
  localparam logic [15:0] A_CTRL0  = 16'h0008;
  localparam logic [15:0] A_CMP0   = 16'h0009;
  localparam logic [15:0] A_CTRL1  = 16'h000A;
  localparam logic [15:0] A_CMP1   = 16'h000B;

  localparam int K_NONE = 0;
  localparam int K_CFG0 = 1;
  localparam int K_CFG1 = 2;
  localparam int K_CTRL = 3;
  localparam int K_CMP  = 4;
  localparam int K_WORD = 5;
  localparam int K_LANE = 6;

  // block kinds for coverage
  localparam int KINDS         = 7;
  localparam int KIND_WAY_A    = 0;
  localparam int KIND_WAY_B    = 1;
  localparam int KIND_ACTION   = 2;
  localparam int KIND_STATEFUL = 5;

  localparam int C_IDLE     = 0;
  localparam int C_WAIT_ACK = 1;
  localparam int C_HOLD     = 2;
  localparam int C_WAIT_LOW = 3;

  // clk_cfg edges, in ps
  localparam longint CFG_START_PS  = 1337;
  localparam longint CFG_HALF_PS   = 2500;
  localparam longint CFG_PERIOD_PS = 2 * CFG_HALF_PS;
  localparam longint CFG_FIRST_PS  = CFG_START_PS + CFG_HALF_PS;
  localparam longint PS_NEVER      = 64'h3FFF_FFFF_FFFF_FFFF;

  // Outcome of a register access against the last core reset. The port
  // sees busy high and takes no request from the third or fourth clk_cfg
  // edge after the fall until the reset has ended. A request in flight at
  // the fall is served before the reset or not at all when the port was
  // free as cfg_req rose, or took it by the second clk_cfg edge after the
  // fall and before the rise (REQ_BEFORE), else it may also be served after
  // it (REQ_OPEN). A request raised after the fall is served when the port
  // can take it no earlier than the fourth clk_cfg edge after the fall, or
  // after the seventh clk_core edge after the rise (REQ_NORMAL). It is
  // dropped when the port takes it by the second clk_cfg edge after the
  // fall and the core sees it by the eighth clk_core edge after the rise
  // (REQ_DROPPED), and either in between (REQ_AFTER). The first and last
  // edges that can take a request (req_first_ps, req_last_ps) follow from
  // the previous access alone.
  localparam int REQ_NORMAL  = 0;
  localparam int REQ_BEFORE  = 1;
  localparam int REQ_OPEN    = 2;
  localparam int REQ_DROPPED = 3;
  localparam int REQ_AFTER   = 4;

  typedef struct packed {
    logic        valid;
    logic [47:0] key;
    logic [7:0]  profile;
    logic [15:0] sidx;
    logic [31:0] operand;
  } beat_t;

  typedef struct packed {
    logic         valid;
    logic         hit;
    logic [11:0]  ptr;
    logic [255:0] data;
    logic [31:0]  stateful;
  } result_t;

  typedef struct packed {
    logic [1:0]       exec;
    logic [1:0]       drop;
    logic [1:0][15:0] blocks;
    logic [1:0][7:0]  row;
    logic [1:0][1:0]  lane;
    logic [1:0][31:0] oldv;
    logic [1:0][31:0] newv;
  } effect_t;

  typedef struct packed {
    logic        two;
    logic        zero_ok;
    logic        miss_ok;
    logic [31:0] acc;
    logic [31:0] cycle;
    beat_t       beat;
    logic [15:0] access;
    result_t     first;
    result_t     second;
  } expect_t;

  typedef struct packed {
    logic [3:0]   kind;
    logic [3:0]   block;
    logic [7:0]   row;
    logic [1:0]   lane;
    logic [31:0]  value;
    logic [127:0] word;
    logic [3:0]   word_known;
    logic [4:0]   status_clear;
    logic         role_error;
    logic [3:0]   stage_write;
    logic [31:0]  stage_value;
  } delta_t;

  typedef struct packed {
    logic        we;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [7:0]  hold_ack;
    logic        cancel;
  } request_t;

  // ------------------------------------------------------------------
  // Pins and design
  // ------------------------------------------------------------------

  logic         clk_core;
  logic         clk_cfg;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         scan_en;
  logic [23:0]  scan_in;
  wire  [23:0]  scan_out;

  logic         w_valid;
  logic [47:0]  w_key;
  logic [7:0]   w_profile;
  logic [15:0]  w_sidx;
  logic [31:0]  w_operand;

  wire          e_valid;
  wire          e_hit;
  wire  [11:0]  e_action_ptr;
  wire  [255:0] e_action_data;
  wire  [31:0]  e_stateful;

  logic         cfg_req;
  logic         cfg_we;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;

  mau_cluster dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .w_valid       (w_valid),
    .w_key         (w_key),
    .w_profile     (w_profile),
    .w_sidx        (w_sidx),
    .w_operand     (w_operand),
    .e_valid       (e_valid),
    .e_hit         (e_hit),
    .e_action_ptr  (e_action_ptr),
    .e_action_data (e_action_data),
    .e_stateful    (e_stateful),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  real period_ns;
  real core_high_ns;
  real core_low_ns;
  real core_skew_ns;
  int  period_ps;

  initial begin
    clk_core = 1'b0;
    period_ns = 0.909;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    core_skew_ns = real'(period_ps / 4) / 1000.0;
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  // clk_cfg starts at an odd phase so that its edges drift against clk_core
  initial begin
    clk_cfg = 1'b0;
    #(real'(CFG_START_PS) / 1000.0);
    forever begin
      #(real'(CFG_HALF_PS) / 1000.0) clk_cfg = 1'b1;
      #(real'(CFG_HALF_PS) / 1000.0) clk_cfg = 1'b0;
    end
  end

  // $realtime is copied first, because Verilator 5.046 takes it as whole
  // ns inside a product. The cast rounds to the nearest ps.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // n-th rising edge of clk_cfg strictly after t
  function automatic longint cfg_edge_after(longint t, int n);
    longint k;
    k = 0;
    if (t >= CFG_FIRST_PS) k = (t - CFG_FIRST_PS) / CFG_PERIOD_PS + 1;
    return CFG_FIRST_PS + (k + longint'(n - 1)) * CFG_PERIOD_PS;
  endfunction

  // first rising edge of clk_cfg at or after t
  function automatic longint cfg_edge_from(longint t);
    if (t >= PS_NEVER) return PS_NEVER;
    return cfg_edge_after(t - 1, 1);
  endfunction

  // ------------------------------------------------------------------
  // Reference state
  // ------------------------------------------------------------------

  logic [127:0] mem        [NB][256];
  logic [3:0]   mem_known  [NB][256];
  logic [31:0]  blk_cfg0   [NB];
  logic [31:0]  blk_cfg1   [NB];
  logic [31:0]  salu_ctrl  [2];
  logic [31:0]  salu_cmp   [2];
  logic [4:0]   status;
  logic [31:0]  stage      [4];
  logic [3:0]   stage_known;
  logic [1:0]   alu_prev;

  // access in flight
  bit           pend_write;
  delta_t       pend;
  int           pend_id;
  logic [15:0]  pend_addr;
  logic [31:0]  pend_wdata;
  bit           pend_orphan;
  bit           orphan_either;
  bit           pend_pinned;
  bit           pin_applied;
  bit           pend_read;
  bit           pend_cancel;
  logic [15:0]  read_addr;
  logic [31:0]  read_cand [$];
  bit           read_blind;
  bit           switched [int];

  // the access in flight against the core reset
  longint       req_raise_ps;
  longint       req_first_ps;
  longint       req_last_ps;
  bit           req_classed;
  int           req_class;
  int           req_split;
  bit           drop_write;
  bit           pend_either;
  int           last_class;
  int           results_class [int];
  longint       results_ack_ps [int];
  int           class_count [5];
  int           n_early_ack;

  // core reset pin and register-port state, in ps
  longint       core_fall_ps;
  longint       core_rise_ps;
  longint       port_free_ps;
  longint       cfg_edge_ps;

  // Lanes and staging registers left uncertain by a core reset, with the
  // values they may hold. Staging register l has key -1 - l.
  logic [31:0]  unc_list [int][$];

  // operation log for the reset window
  effect_t      op_log       [RING];
  int           op_log_cycle [RING];
  logic [31:0]  op_log_prior [RING][2][NB];

  // expected east bus by output cycle
  expect_t      ring [RING];

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  int           cyc;
  int           ccyc;
  int           errors;
  int           max_cycles;
  string        test_name;
  string        case_name;
  int           case_errors;

  int           core_reset_request;
  int           rst_left;
  int           c_fall;
  int           c_rise;
  int           cfg_reset_request;
  int           cr_left;
  int           cr_fall;
  int           cr_rise;

  // core reset placed in time against a rise of cfg_ack
  bit           timed_reset_armed  = 1'b0;
  int           timed_reset_offset = 0;
  int           timed_reset_low    = 0;
  int           timed_reset_rise   = 0;
  real          timed_reset_time   = 0.0;

  // every rise of cfg_ack
  int           ack_rises = 0;
  int           ack_log_cycle [$];
  real          ack_log_time [$];
  bit           ack_watch = 1'b0;

  // register port requester
  request_t     cfg_q [$];
  request_t     cur_req;
  int           cstate;
  int           cwait;
  int           chold;
  int           cfg_timeout;
  int           posted;
  int           completed;
  logic [31:0]  results [int];
  bit           aborted [int];
  logic [31:0]  rdata_exp;
  bit           rdata_valid;
  real          req_time;
  real          ack_time;
  bit           req_through_reset;

  // traffic generator
  beat_t        script_q [$];
  bit           pin_q [$];
  bit           script_strict;
  bit           gen_on;
  int           gen_idle_pct;
  int           gen_hit_pct;
  logic [7:0]   gen_profiles [$];
  logic [7:0]   gen_op_profile [2];
  int           gen_op_pct [2];
  int           gen_op_gap [2];
  int           gen_small_pct;
  int           last_op [2];
  // These arrays of queues are indexed by function arguments only, because
  // in Verilator 5.046 a loop index that selects the element mixes them up.
  logic [47:0]  hit_pool  [256][$];
  logic [47:0]  miss_pool [256][$];
  logic [11:0]  ptr_pool  [256][$];
  logic [15:0]  sidx_pool [2][$];
  logic [127:0] plan_word [int];
  bit           ptr_in_turn;
  int           ptr_turn;

  // throughput and latency
  bit           probe_wait;
  int           probe_cycle;
  bit           lat_armed;
  int           latency_seen;
  bit           counting;
  int           window_count;
  int           last_valid_beat;

  // statistics
  int           n_beats;
  int           n_hits;
  int           n_data;
  int           n_ops [2];
  int           n_drops [2];
  int           n_both;
  int           n_dual;
  int           n_demoted;
  int           n_results;
  int           n_reads;
  int           n_writes;
  int           n_switch;
  int           n_refused;
  bit           lane_seen [3][8];
  int           served [NB][KINDS];
  int           req_cycle;
  int           ack_cycle;

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  function automatic void fail(string msg);
    errors++;
    if (errors <= MAX_PRINT) begin
      if (case_name != "") $display("ERROR cycle %0d (case %s): %s", cyc, case_name, msg);
      else $display("ERROR cycle %0d: %s", cyc, msg);
    end
    if (errors == MAX_PRINT) $display("ERROR further errors are counted only");
  endfunction

  function automatic string fmt_result(result_t r);
    return $sformatf("valid %0b hit %0b ptr %03h stateful %08h data %064h",
                     r.valid, r.hit, r.ptr, r.stateful, r.data);
  endfunction

  // ------------------------------------------------------------------
  // Small functions
  // ------------------------------------------------------------------

  function automatic logic [47:0] rand48();
    return {16'($urandom), 32'($urandom)};
  endfunction

  function automatic logic [127:0] rand128();
    return {32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
  endfunction

  function automatic logic [31:0] crc32(logic [47:0] key, logic [31:0] poly);
    logic [31:0] crc;
    logic        feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[31] ^ key[i];
      crc = crc << 1;
      if (feedback) crc = crc ^ poly;
    end
    return crc;
  endfunction

  function automatic logic [7:0] row_of(logic [31:0] c0, logic [31:0] crc_a, logic [31:0] crc_b);
    logic [31:0] crc;
    crc = c0[4] ? crc_b : crc_a;
    return 8'(crc >> c0[12:8]);
  endfunction

  function automatic logic [31:0] alu(logic [2:0] opcode, logic [31:0] old, logic [31:0] operand,
                                      logic [31:0] compare);
    case (opcode)
      3'd0:    return old + operand;
      3'd1:    return old - operand;
      3'd2:    return (old < operand) ? old : operand;
      3'd3:    return (old > operand) ? old : operand;
      3'd4:    return (old == compare) ? operand : old;
      default: return old;
    endcase
  endfunction

  function automatic logic [15:0] blk_addr(int b, int r);
    return 16'h4000 + 16'(16 * b + r);
  endfunction

  function automatic logic [15:0] tbl_addr(int b, int row, int lane);
    return {2'b11, 4'(b), 8'(row), 2'(lane)};
  endfunction

  function automatic logic [15:0] sidx_of(int bank, int row, int lane);
    return {6'(bank), 8'(row), 2'(lane)};
  endfunction

  function automatic int unc_key(int b, int row, int lane);
    return b * 1024 + row * 4 + lane;
  endfunction

  function automatic bit is_stage_addr(logic [15:0] addr);
    return addr[15:14] == 2'b00 && addr[13:2] == 12'd1;
  endfunction

  // UNSEEN for an address that is never uncertain
  function automatic int unc_key_of(logic [15:0] addr);
    if (is_stage_addr(addr)) return -1 - int'(addr[1:0]);
    if (addr[15:14] == 2'b11 && int'(addr[13:10]) < NB) return unc_key(int'(addr[13:10]), int'(addr[9:2]), int'(addr[1:0]));
    return UNSEEN;
  endfunction

  function automatic logic [15:0] unc_addr(int key);
    if (key < 0) return A_STAGE0 + 16'(-1 - key);
    return tbl_addr(key / 1024, (key / 4) % 256, key % 4);
  endfunction

  // configuration words
  function automatic logic [31:0] f_way(logic [7:0] profile, bit hash, int offset);
    return {8'h00, profile, 3'b000, 5'(offset), 3'b000, hash, 2'b00, 2'd1};
  endfunction

  function automatic logic [31:0] f_action(logic [7:0] profile);
    return {8'h00, profile, 14'h0000, 2'd2};
  endfunction

  function automatic logic [31:0] f_state(logic [7:0] profile);
    return {8'h00, profile, 14'h0000, 2'd3};
  endfunction

  function automatic logic [31:0] f_act1(int width, int lane, int bank);
    return {12'h000, 4'(bank), 1'b0, 3'(lane), 2'b00, 2'(width), 8'h00};
  endfunction

  function automatic logic [31:0] f_state1(int owner, int bank);
    return {2'b00, 6'(bank), 3'b000, 1'(owner), 20'h00000};
  endfunction

  function automatic logic [31:0] f_ctrl(logic [7:0] profile, int opcode, bit enable);
    return {15'h0000, enable, 5'h00, 3'(opcode), profile};
  endfunction

  // ------------------------------------------------------------------
  // Reference model: views with and without the access in flight
  // ------------------------------------------------------------------

  function automatic logic [31:0] cfg0_of(int b, bit alt);
    if (alt && pend_write && pend.kind == K_CFG0 && int'(pend.block) == b) return pend.value;
    return blk_cfg0[b];
  endfunction

  function automatic logic [31:0] cfg1_of(int b, bit alt);
    if (alt && pend_write && pend.kind == K_CFG1 && int'(pend.block) == b) return pend.value;
    return blk_cfg1[b];
  endfunction

  function automatic logic [31:0] ctrl_of(int n, bit alt);
    if (alt && pend_write && pend.kind == K_CTRL && int'(pend.block) == n) return pend.value;
    return salu_ctrl[n];
  endfunction

  function automatic logic [31:0] cmp_of(int n, bit alt);
    if (alt && pend_write && pend.kind == K_CMP && int'(pend.block) == n) return pend.value;
    return salu_cmp[n];
  endfunction

  function automatic logic [127:0] word_of(int b, int row, bit alt, output logic [3:0] known);
    logic [127:0] word;
    word = mem[b][row];
    known = mem_known[b][row];
    if (alt && pend_write && int'(pend.block) == b && int'(pend.row) == row) begin
      if (pend.kind == K_WORD) begin
        word = pend.word;
        known = pend.word_known;
      end else if (pend.kind == K_LANE) begin
        word[32 * pend.lane +: 32] = pend.value;
        known[pend.lane] = 1'b1;
      end
    end
    return word;
  endfunction

  // ------------------------------------------------------------------
  // Reference model: one beat
  // ------------------------------------------------------------------

  function automatic void eval_beat(input beat_t bt, input bit alt, input logic [31:0] crc_a,
                                    input logic [31:0] crc_b, output result_t res,
                                    output effect_t eff, output bit unknown,
                                    output logic [NB-1:0] used);
    logic [127:0] word;
    logic [3:0]   known;
    logic [31:0]  c0;
    logic [31:0]  c1;
    logic [31:0]  ctrl;
    logic [31:0]  old;
    logic [7:0]   row;
    logic [63:0]  entry;
    int           part;
    int           lanes;
    int           lane;

    res = '0;
    eff = '0;
    unknown = 1'b0;
    used = '0;
    if (!bt.valid) return;
    res.valid = 1'b1;

    // way compare, first hit
    for (int b = 0; b < NB; b++) begin
      if (res.hit) break;
      c0 = cfg0_of(b, alt);
      if (c0[1:0] != 2'd1 || c0[23:16] != bt.profile) continue;
      c1 = cfg1_of(b, alt);
      row = row_of(c0, crc_a, crc_b);
      word = word_of(b, row, alt, known);
      if (known != 4'hF) begin
        unknown = 1'b1;
        continue;
      end
      for (int e = 0; e < 2; e++) begin
        entry = word[64 * e +: 64];
        if (!res.hit && entry[63] && entry[47:0] == bt.key && c1[entry[62:60]]) begin
          res.hit = 1'b1;
          res.ptr = entry[59:48];
          used[b] = 1'b1;
        end
      end
    end

    // action data
    if (res.hit) begin
      for (int b = 0; b < NB; b++) begin
        c0 = cfg0_of(b, alt);
        if (c0[1:0] != 2'd2 || c0[23:16] != bt.profile) continue;
        c1 = cfg1_of(b, alt);
        if (c1[9:8] == 2'd0) begin
          if (res.ptr[11:10] != c1[17:16]) continue;
          row = res.ptr[9:2];
          part = int'(res.ptr[1:0]);
          lanes = 1;
        end else if (c1[9:8] == 2'd1) begin
          if (res.ptr[11:9] != c1[18:16]) continue;
          row = res.ptr[8:1];
          part = int'(res.ptr[0]);
          lanes = 2;
        end else begin
          if (res.ptr[11:8] != c1[19:16]) continue;
          row = res.ptr[7:0];
          part = 0;
          lanes = 4;
        end
        word = word_of(b, row, alt, known);
        used[b] = 1'b1;
        if (!alt) lane_seen[lanes == 4 ? 2 : lanes - 1][c1[14:12]] = 1'b1;
        for (int j = 0; j < lanes; j++) begin
          if (!known[part * lanes + j]) unknown = 1'b1;
          lane = (int'(c1[14:12]) + j) % 8;
          res.data[32 * lane +: 32] = res.data[32 * lane +: 32] | word[32 * (part * lanes + j) +: 32];
        end
      end
    end

    // stateful ALUs
    for (int n = 0; n < 2; n++) begin
      ctrl = ctrl_of(n, alt);
      if (!ctrl[16] || ctrl[7:0] != bt.profile) continue;
      if (alu_prev[n]) begin
        eff.drop[n] = 1'b1;
        continue;
      end
      eff.exec[n] = 1'b1;
      eff.row[n] = bt.sidx[9:2];
      eff.lane[n] = bt.sidx[1:0];
      // One block at most: the configuration check refuses a shared bank.
      old = '0;
      for (int b = 0; b < NB; b++) begin
        c0 = cfg0_of(b, alt);
        c1 = cfg1_of(b, alt);
        if (c0[1:0] == 2'd3 && int'(c1[20]) == n && c1[29:24] == bt.sidx[15:10]) begin
          eff.blocks[n][b] = 1'b1;
          used[b] = 1'b1;
          word = word_of(b, int'(bt.sidx[9:2]), alt, known);
          if (!known[bt.sidx[1:0]]) unknown = 1'b1;
          old = old | word[32 * bt.sidx[1:0] +: 32];
        end
      end
      eff.oldv[n] = old;
      eff.newv[n] = alu(ctrl[10:8], old, bt.operand, cmp_of(n, alt));
      res.stateful = res.stateful | old;
    end
  endfunction

  function automatic void commit_effect(effect_t eff);
    int slot;
    slot = cyc % RING;
    op_log[slot] = eff;
    op_log_cycle[slot] = cyc;
    for (int n = 0; n < 2; n++) begin
      if (!eff.exec[n]) continue;
      for (int b = 0; b < NB; b++) begin
        if (!eff.blocks[n][b]) continue;
        op_log_prior[slot][n][b] = mem[b][eff.row[n]][32 * eff.lane[n] +: 32];
        mem[b][eff.row[n]][32 * eff.lane[n] +: 32] = eff.newv[n];
      end
    end
    alu_prev = eff.exec;
    if (eff.drop[0]) status[2] = 1'b1;
    if (eff.drop[1]) status[3] = 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // Reference model: register map
  // ------------------------------------------------------------------

  // refused configurations
  function automatic bit refused(int b, logic [31:0] c0, logic [31:0] c1);
    logic [1:0] role;
    role = blk_cfg0[b][1:0];
    if (role != 2'd0 && c0[1:0] != 2'd0 && c0[1:0] != role) return 1'b1;
    if (role == 2'd3 && c0[1:0] == 2'd3 && c1[29:20] != blk_cfg1[b][29:20]) return 1'b1;
    if (c0[1:0] != 2'd3) return 1'b0;
    for (int other = 0; other < NB; other++) begin
      if (other != b && blk_cfg0[other][1:0] == 2'd3 && blk_cfg1[other][29:20] == c1[29:20]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int kind_of(int b);
    case (blk_cfg0[b][1:0])
      2'd1:    return blk_cfg0[b][4] ? KIND_WAY_B : KIND_WAY_A;
      2'd2:    return KIND_ACTION + (blk_cfg1[b][9] ? 2 : int'(blk_cfg1[b][8]));
      2'd3:    return KIND_STATEFUL + int'(blk_cfg1[b][20]);
      default: return -1;
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_WAY_A:      return "way on CRC-A";
      KIND_WAY_B:      return "way on CRC-B";
      KIND_ACTION:     return "32-bit action";
      KIND_ACTION + 1: return "64-bit action";
      KIND_ACTION + 2: return "128-bit action";
      KIND_STATEFUL:   return "stateful of ALU0";
      default:         return "stateful of ALU1";
    endcase
  endfunction

  function automatic delta_t plan_write(logic [15:0] addr, logic [31:0] wdata);
    delta_t      d;
    int          b;
    logic [31:0] value;
    d = '0;
    case (addr[15:14])
      2'b00: begin
        case (int'(addr[13:0]))
          1: d.status_clear = wdata[4:0];
          4, 5, 6, 7: begin
            d.stage_write[addr[1:0]] = 1'b1;
            d.stage_value = wdata;
          end
          8, 10: begin
            d.kind = 4'(K_CTRL);
            d.block = 4'(addr[1]);
            d.value = wdata & CTRL_MASK;
          end
          9, 11: begin
            d.kind = 4'(K_CMP);
            d.block = 4'(addr[1]);
            d.value = wdata;
          end
          default: ;
        endcase
      end
      2'b01: begin
        b = int'(addr[7:4]);
        if (addr[13:8] == 6'd0 && b < NB) begin
          if (addr[3:0] == 4'd0) begin
            value = wdata & CFG0_MASK;
            if (refused(b, value, blk_cfg1[b])) begin
              d.role_error = 1'b1;
            end else begin
              d.kind = 4'(K_CFG0);
              d.block = 4'(b);
              d.value = value;
            end
          end else if (addr[3:0] == 4'd1) begin
            value = wdata & CFG1_MASK;
            if (refused(b, blk_cfg0[b], value)) begin
              d.role_error = 1'b1;
            end else begin
              d.kind = 4'(K_CFG1);
              d.block = 4'(b);
              d.value = value;
            end
          end
        end
      end
      2'b11: begin
        b = int'(addr[13:10]);
        if (b < NB) begin
          d.block = 4'(b);
          d.row = addr[9:2];
          d.lane = addr[1:0];
          if (blk_cfg0[b][1:0] == 2'd3) begin
            d.kind = 4'(K_LANE);
            d.value = wdata;
          end else begin
            d.stage_write[addr[1:0]] = 1'b1;
            d.stage_value = wdata;
            if (addr[1:0] == 2'd3) begin
              d.kind = 4'(K_WORD);
              d.word = {wdata, stage[2], stage[1], stage[0]};
              d.word_known = {1'b1, stage_known[2:0]};
            end
          end
        end
      end
      default: ;
    endcase
    return d;
  endfunction

  function automatic void commit_delta(delta_t d);
    case (int'(d.kind))
      K_CFG0: blk_cfg0[d.block] = d.value;
      K_CFG1: blk_cfg1[d.block] = d.value;
      K_CTRL: salu_ctrl[d.block] = d.value;
      K_CMP:  salu_cmp[d.block] = d.value;
      K_WORD: begin
        mem[d.block][d.row] = d.word;
        mem_known[d.block][d.row] = d.word_known;
        for (int l = 0; l < 4; l++) word_lane_candidates(d, l);
      end
      K_LANE: begin
        mem[d.block][d.row][32 * d.lane +: 32] = d.value;
        mem_known[d.block][d.row][d.lane] = 1'b1;
        if (unc_list.exists(unc_key(d.block, d.row, d.lane))) unc_list.delete(unc_key(d.block, d.row, d.lane));
      end
      default: ;
    endcase
    status = status & ~d.status_clear;
    if (d.role_error) begin
      status[1] = 1'b1;
      n_refused++;
    end
    for (int l = 0; l < 4; l++) begin
      if (d.stage_write[l]) begin
        stage[l] = d.stage_value;
        stage_known[l] = 1'b1;
        if (unc_list.exists(-1 - l)) unc_list.delete(-1 - l);
      end
    end
  endfunction

  // A committed word takes the candidates of a staging register that a
  // core reset left uncertain.
  function automatic void word_lane_candidates(delta_t d, int l);
    int key;
    key = unc_key(int'(d.block), int'(d.row), l);
    if (unc_list.exists(key)) unc_list.delete(key);
    if (!d.word_known[l] && unc_list.exists(-1 - l)) begin
      foreach (unc_list[-1 - l][i]) unc_list[key].push_back(unc_list[-1 - l][i]);
    end
  endfunction

  // the lane or staging register may now also hold value
  function automatic void add_unc(int key, logic [31:0] value);
    logic [31:0] now_value;
    bit          known;
    if (key < 0) begin
      known = stage_known[-1 - key];
      now_value = stage[-1 - key];
      stage_known[-1 - key] = 1'b0;
    end else begin
      known = mem_known[key / 1024][(key / 4) % 256][key % 4];
      now_value = mem[key / 1024][(key / 4) % 256][32 * (key % 4) +: 32];
      mem_known[key / 1024][(key / 4) % 256][key % 4] = 1'b0;
    end
    if (known) begin
      if (unc_list.exists(key)) unc_list.delete(key);
      unc_list[key].push_back(now_value);
    end else if (!unc_list.exists(key)) begin
      return;
    end
    foreach (unc_list[key][i]) if (unc_list[key][i] == value) return;
    unc_list[key].push_back(value);
  endfunction

  // A write that may or may not have been made leaves every place it
  // writes uncertain. Only writes of staging and macro words are modelled.
  function automatic void write_maybe(delta_t d, logic [15:0] addr);
    int key;
    if (d.kind != 4'(K_NONE) && d.kind != 4'(K_WORD) && d.kind != 4'(K_LANE) || d.status_clear != 0 || d.role_error) begin
      fail($sformatf("bench: a write of %04h that may or may not be made is not modelled", addr));
      return;
    end
    for (int l = 0; l < 4; l++) if (d.stage_write[l]) add_unc(-1 - l, d.stage_value);
    if (d.kind == 4'(K_LANE)) add_unc(unc_key(int'(d.block), int'(d.row), int'(d.lane)), d.value);
    if (d.kind == 4'(K_WORD)) begin
      for (int l = 0; l < 4; l++) begin
        key = unc_key(int'(d.block), int'(d.row), l);
        if (d.word_known[l]) begin
          add_unc(key, d.word[32 * l +: 32]);
        end else if (unc_list.exists(-1 - l)) begin
          foreach (unc_list[-1 - l][i]) add_unc(key, unc_list[-1 - l][i]);
        end else begin
          mem_known[d.block][d.row][l] = 1'b0;
          if (unc_list.exists(key)) unc_list.delete(key);
        end
      end
    end
  endfunction

  // returns 0 when the word behind the address is not known
  function automatic bit read_value(input logic [15:0] addr, input bit alt, output logic [31:0] value);
    logic [127:0] word;
    logic [3:0]   known;
    int           b;
    value = '0;
    case (addr[15:14])
      2'b00: begin
        case (int'(addr[13:0]))
          0:          value = ID_VALUE;
          1:          value = {27'd0, status};
          4, 5, 6, 7: begin
            value = stage[addr[1:0]];
            return stage_known[addr[1:0]];
          end
          8, 10:      value = ctrl_of(int'(addr[1]), alt);
          9, 11:      value = cmp_of(int'(addr[1]), alt);
          default:    value = '0;
        endcase
      end
      2'b01: begin
        b = int'(addr[7:4]);
        if (addr[13:8] == 6'd0 && b < NB) begin
          if (addr[3:0] == 4'd0) value = cfg0_of(b, alt);
          if (addr[3:0] == 4'd1) value = cfg1_of(b, alt);
        end
      end
      2'b11: begin
        b = int'(addr[13:10]);
        if (b < NB) begin
          word = word_of(b, int'(addr[9:2]), alt, known);
          value = word[32 * addr[1:0] +: 32];
          return known[addr[1:0]];
        end
      end
      default: ;
    endcase
    return 1'b1;
  endfunction

  function automatic void add_cand(logic [31:0] value);
    foreach (read_cand[i]) if (read_cand[i] == value) return;
    read_cand.push_back(value);
  endfunction

  function automatic void read_sample();
    logic [31:0] value;
    int          key;
    for (int alt = 0; alt < 2; alt++) begin
      if (alt == 1 && !pend_write) break;
      if (read_value(read_addr, alt[0], value)) begin
        add_cand(value);
      end else begin
        key = unc_key_of(read_addr);
        if (unc_list.exists(key)) foreach (unc_list[key][i]) add_cand(unc_list[key][i]);
        else read_blind = 1'b1;
      end
    end
  endfunction

  function automatic void model_reset();
    for (int b = 0; b < NB; b++) begin
      blk_cfg0[b] = '0;
      blk_cfg1[b] = '0;
    end
    salu_ctrl[0] = '0;
    salu_ctrl[1] = '0;
    salu_cmp[0] = '0;
    salu_cmp[1] = '0;
    status = 5'b00001;
    alu_prev = '0;
  endfunction

  // ------------------------------------------------------------------
  // Reference model: register accesses
  // ------------------------------------------------------------------

  function automatic void access_begin(request_t r);
    // an access expected to time out leaves the model unchanged
    if (r.cancel) begin
      if (r.we) n_writes++;
      else n_reads++;
      pend_cancel = 1'b1;
      return;
    end
    if (r.we) begin
      n_writes++;
      if (pend_write) begin
        fail("bench: a write was started while another write is unresolved");
        return;
      end
      pend = plan_write(r.addr, r.wdata);
      pend_write = 1'b1;
      pend_id++;
      pend_addr = r.addr;
      pend_wdata = r.wdata;
    end else begin
      n_reads++;
      pend_read = 1'b1;
      read_addr = r.addr;
      read_cand.delete();
      read_blind = 1'b0;
      read_sample();
    end
  endfunction

  function automatic void resolve_orphan(bit applied);
    if (applied) commit_delta(pend);
    pend_write = 1'b0;
    pend_orphan = 1'b0;
    orphan_either = 1'b0;
  endfunction

  function automatic bit is_config(delta_t d);
    return d.kind == 4'(K_CFG0) || d.kind == 4'(K_CFG1) || d.kind == 4'(K_CTRL) || d.kind == 4'(K_CMP)
           || d.status_clear != 0 || d.role_error;
  endfunction

  // A request in flight at the fall of rst_core_n is not served after the
  // reset when the port was free as cfg_req rose, or when it was taken by
  // the second clk_cfg edge after the fall and before the rise. One that
  // the port can take later waits for the end of the reset.
  function automatic int class_in_flight();
    if (req_last_ps == req_first_ps) return REQ_BEFORE;
    if (req_last_ps <= cfg_edge_after(core_fall_ps, 2) && req_last_ps < core_rise_ps) return REQ_BEFORE;
    return REQ_OPEN;
  endfunction

  // A write in flight at the fall either was made before the reset or is
  // not made. The configuration part of it is cleared by the reset anyway.
  function automatic void class_at_reset();
    delta_t d;
    if (req_classed) begin
      req_class = REQ_OPEN;
      return;
    end
    req_classed = 1'b1;
    req_class = class_in_flight();
    if (!pend_write || pend_either) return;
    d = pend;
    if (is_config(d)) begin
      if (req_class == REQ_OPEN) begin
        fail($sformatf("bench: a configuration write of %04h that may be served after a core reset is not modelled",
                       pend_addr));
      end
      d.kind = 4'(K_NONE);
      d.status_clear = '0;
      d.role_error = 1'b0;
    end
    write_maybe(d, pend_addr);
    pend_write = 1'b0;
    drop_write = 1'b1;
  endfunction

  // n-th rising edge of clk_core after the rise of rst_core_n, which
  // changes a quarter period after an edge
  function automatic longint core_edge_after_rise(int n);
    return core_rise_ps - longint'(period_ps / 4) + longint'(n * period_ps);
  endfunction

  function automatic int class_of_access();
    if (req_raise_ps < core_fall_ps) begin
      if (!req_classed) class_at_reset();
      return req_class;
    end
    if (req_first_ps > cfg_edge_after(core_fall_ps, 3)) return REQ_NORMAL;
    if (core_rise_ps >= PS_NEVER) return REQ_AFTER;
    if (req_first_ps > core_edge_after_rise(7)) return REQ_NORMAL;

    // Busy rises at the fourth clk_core edge after the fall and is seen
    // two clk_cfg edges later, so the port still takes a request at the
    // second clk_cfg edge after the fall. The core sees the request level
    // two clk_core edges after that, or three when a synchronizer
    // resolves late.
    if (req_last_ps <= cfg_edge_after(core_fall_ps, 2) && req_last_ps < core_edge_after_rise(5)) return REQ_DROPPED;
    return REQ_AFTER;
  endfunction

  function automatic void access_end(request_t r, logic [31:0] rdata);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] allowed [$];
    bit          match;
    int          key;
    int          limit;
    int          cls;
    bit          early;
    last_class = REQ_NORMAL;
    if (r.cancel) begin
      if (rdata != 32'd0) begin
        fail($sformatf("%s of %04h held off past the timeout completed with cfg_rdata %08h, expected 0",
                       r.we ? "write" : "read", r.addr, rdata));
      end
      status[4] = 1'b1;
      pend_cancel = 1'b0;
      return;
    end
    cls = class_of_access();
    last_class = cls;
    if (r.we) begin
      if (rdata != 32'd0) fail($sformatf("cfg_rdata %08h after the write of %04h, expected 0", rdata, r.addr));
      if (pend_pinned) begin
        if (!pin_applied) begin
          fail($sformatf("write of %04h acknowledged before the only beat that leaves its target free", r.addr));
          commit_delta(pend);
        end
        pend_write = 1'b0;
        pend_pinned = 1'b0;
        pin_applied = 1'b0;
        return;
      end
      if (pend_orphan) begin
        fail("bench: write completed while an orphaned write is unresolved");
        resolve_orphan(1'b1);
      end
      if (drop_write) begin
        drop_write = 1'b0;
        return;
      end
      case (cls)
        REQ_DROPPED: pend_write = 1'b0;
        REQ_AFTER: begin
          if (is_config(pend) && pend.status_clear == 0 && !pend.role_error && pend.stage_write == 0) begin
            pend_either = 1'b1;
          end else begin
            write_maybe(pend, pend_addr);
            pend_write = 1'b0;
          end
        end
        default: begin
          commit_delta(pend);
          pend_write = 1'b0;
        end
      endcase
      return;
    end

    // A dropped read returns 0, and one in flight at a core reset may also
    // return what was read before the reset. The done of a drop rises at
    // the earliest on the fourth clk_core edge after the rise and takes two
    // clk_cfg edges to cfg_ack, so an earlier cfg_ack answers a read that
    // the core finished before the reset, with its data.
    early = (cls == REQ_BEFORE || cls == REQ_OPEN)
            && cfg_edge_ps < cfg_edge_after(core_rise_ps >= PS_NEVER ? core_fall_ps : core_edge_after_rise(4), 2);
    if (early) n_early_ack++;
    if (cls != REQ_DROPPED) begin
      limit = cls == REQ_BEFORE || early ? req_split : read_cand.size();
      for (int i = 0; i < limit; i++) allowed.push_back(read_cand[i]);
    end
    if (cls != REQ_NORMAL && !early) allowed.push_back(32'd0);
    match = 1'b0;
    foreach (allowed[i]) if (allowed[i] == rdata) match = 1'b1;
    if (!match) begin
      if (read_blind) begin
        fail($sformatf("bench: read of %04h whose value the bench does not know (known %b role %0d)", r.addr,
                       mem_known[r.addr[13:10]][r.addr[9:2]], blk_cfg0[r.addr[13:10]][1:0]));
      end else begin
        fail($sformatf("cfg read of %04h returned %08h, expected %08h%s", r.addr, rdata, allowed[0],
                       allowed.size() > 1 ? $sformatf(" or one of %0d other values", allowed.size() - 1) : ""));
      end
      if (r.addr[15:14] == 2'b11 && int'(r.addr[13:10]) < NB && errors <= MAX_PRINT) begin
        for (int b = 0; b < NB; b++) begin
          if (blk_cfg0[b][1:0] == 2'd3 && blk_cfg1[b][29:20] == blk_cfg1[r.addr[13:10]][29:20]) begin
            $display("      block %0d row %0d holds %032h", b, r.addr[9:2], mem[b][r.addr[9:2]]);
          end
        end
      end
    end

    // a served read of an uncertain lane or staging register settles it
    key = unc_key_of(r.addr);
    if (cls == REQ_NORMAL && key != UNSEEN && unc_list.exists(key)) begin
      if (key < 0 && !stage_known[-1 - key]) begin
        stage[-1 - key] = rdata;
        stage_known[-1 - key] = 1'b1;
        unc_list.delete(key);
      end else if (key >= 0 && !mem_known[r.addr[13:10]][r.addr[9:2]][r.addr[1:0]]) begin
        mem[r.addr[13:10]][r.addr[9:2]][32 * r.addr[1:0] +: 32] = rdata;
        mem_known[r.addr[13:10]][r.addr[9:2]][r.addr[1:0]] = 1'b1;
        unc_list.delete(key);
      end
    end
    pend_read = 1'b0;

    // a configuration write that may have been dropped is settled by a read of it
    if (pend_either && r.addr == pend_addr && cls == REQ_NORMAL) begin
      void'(read_value(r.addr, 1'b0, old_value));
      void'(read_value(r.addr, 1'b1, new_value));
      if (rdata == new_value && rdata != old_value) commit_delta(pend);
      pend_write = 1'b0;
      pend_either = 1'b0;
    end

    // the access after a clk_cfg reset is served only once the orphan has finished
    if (pend_orphan) begin
      if (orphan_either && r.addr == pend_addr) begin
        void'(read_value(r.addr, 1'b0, old_value));
        void'(read_value(r.addr, 1'b1, new_value));
        resolve_orphan(rdata == new_value && rdata != old_value);
      end else if (!orphan_either) begin
        resolve_orphan(1'b1);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Core reset in the model
  // ------------------------------------------------------------------

  function automatic void on_core_reset();
    effect_t eff;
    int      slot;
    int      key;
    int      row;
    int      lane;

    // results in flight are flushed once the synchronized reset acts
    for (int t = cyc + 2; t < cyc + LATENCY; t++) begin
      if (t <= cyc + 4) ring[t % RING].zero_ok = 1'b1;
      else begin
        ring[t % RING] = '0;
        ring[t % RING].cycle = t - LATENCY;
      end
    end

    // operations that may or may not have reached the macro
    for (int t = cyc - LATENCY; t < cyc; t++) begin
      if (t < 0) continue;
      slot = t % RING;
      if (op_log_cycle[slot] != t) continue;
      eff = op_log[slot];
      for (int n = 0; n < 2; n++) begin
        if (!eff.exec[n]) continue;
        row = int'(eff.row[n]);
        lane = int'(eff.lane[n]);
        for (int b = 0; b < NB; b++) begin
          if (!eff.blocks[n][b]) continue;
          key = unc_key(b, row, lane);
          if (!unc_list.exists(key)) unc_list[key].push_back(op_log_prior[slot][n][b]);
          unc_list[key].push_back(eff.newv[n]);
          mem_known[b][row][lane] = 1'b0;
        end
      end
    end

    model_reset();

    // The access in flight is resolved when the pin rises. A configuration
    // write left open by an earlier reset holds the reset value either way.
    if (pend_pinned) fail("bench: core reset with a pinned write in flight");
    if (pend_orphan) fail("bench: core reset with an orphaned write");
    if (pend_cancel) fail("bench: core reset during an access that is expected to time out");
    if (pend_either) begin
      pend_write = 1'b0;
      pend_either = 1'b0;
    end
    if (pend_read) req_split = read_cand.size();
    last_op[0] = UNSEEN;
    last_op[1] = UNSEEN;
  endfunction

  function automatic void on_core_release();
    if (cstate == C_WAIT_ACK && req_raise_ps < core_fall_ps) class_at_reset();
  endfunction

  // ------------------------------------------------------------------
  // Traffic generator
  // ------------------------------------------------------------------

  function automatic beat_t random_idle();
    beat_t b;
    b.valid = 1'b0;
    b.key = rand48();
    b.profile = 8'($urandom);
    b.sidx = 16'($urandom);
    b.operand = $urandom;
    return b;
  endfunction

  function automatic logic [47:0] pick_key(logic [7:0] profile);
    int hits;
    int misses;
    hits = hit_pool[profile].size();
    misses = miss_pool[profile].size();
    if (hits > 0 && (misses == 0 || $urandom_range(99) < 32'(gen_hit_pct))) return hit_pool[profile][$urandom_range(hits - 1)];
    if (misses > 0) return miss_pool[profile][$urandom_range(misses - 1)];
    return rand48();
  endfunction

  function automatic logic [31:0] pick_operand();
    if ($urandom_range(99) < 32'(gen_small_pct)) return 32'($urandom_range(15));
    return $urandom;
  endfunction

  function automatic bit op_profile(int n, logic [7:0] profile);
    logic [31:0] ctrl;
    ctrl = ctrl_of(n, 1'b0);
    if (ctrl[16] && ctrl[7:0] == profile) return 1'b1;
    ctrl = ctrl_of(n, 1'b1);
    return pend_write && ctrl[16] && ctrl[7:0] == profile;
  endfunction

  function automatic beat_t gen_beat();
    beat_t b;
    bit    want [2];
    int    n;
    b = random_idle();
    if (!gen_on) return b;
    if (gen_idle_pct > 0 && $urandom_range(99) < 32'(gen_idle_pct)) return b;
    b.valid = 1'b1;
    for (int i = 0; i < 2; i++) begin
      want[i] = gen_op_pct[i] > 0 && sidx_pool[i].size() > 0 && cyc - last_op[i] >= gen_op_gap[i]
                && $urandom_range(99) < 32'(gen_op_pct[i]);
    end
    if (want[0] && want[1]) want[$urandom_range(1)] = 1'b0;
    if (want[0] || want[1]) begin
      n = want[0] ? 0 : 1;
      b.profile = gen_op_profile[n];
      b.sidx = sidx_pool[n][$urandom_range(sidx_pool[n].size() - 1)];
      b.operand = pick_operand();
    end else if (gen_profiles.size() > 0) begin
      b.profile = gen_profiles[$urandom_range(gen_profiles.size() - 1)];
      b.operand = pick_operand();
    end else begin
      b.valid = 1'b0;
      return b;
    end
    b.key = pick_key(b.profile);

    // a profile shared with an ALU keeps that ALU's spacing
    for (int i = 0; i < 2; i++) begin
      if (op_profile(i, b.profile) && cyc - last_op[i] < gen_op_gap[i]) b.valid = 1'b0;
    end
    return b;
  endfunction

  // ------------------------------------------------------------------
  // East check
  // ------------------------------------------------------------------

  function automatic void check_east();
    result_t got;
    result_t miss;
    expect_t x;
    bit      ok;

    got = {e_valid, e_hit, e_action_ptr, e_action_data, e_stateful};
    x = ring[cyc % RING];
    if (cyc < 5) return;

    miss = '0;
    miss.valid = 1'b1;
    ok = 1'b0;
    if (x.two && x.first != x.second) begin
      if (got == x.second) begin
        ok = 1'b1;
        if (!switched.exists(int'(x.acc))) n_switch++;
        switched[int'(x.acc)] = 1'b1;
      end else if (got == x.first) begin
        if (switched.exists(int'(x.acc))) begin
          fail($sformatf("beat of cycle %0d sees the state before a register write that an earlier beat already saw",
                         x.cycle));
          ok = 1'b1;
        end else begin
          ok = 1'b1;
        end
      end
    end else if (got == x.first) begin
      ok = 1'b1;
    end
    if (!ok && x.zero_ok && got == '0) ok = 1'b1;
    if (!ok && x.miss_ok && got == miss) ok = 1'b1;
    if (!ok && errors < 4) begin
      for (int k = 6; k >= 1; k--) begin
        expect_t y;
        y = ring[(cyc - k) % RING];
        $display("      beat of cycle %0d: valid %0b key %012h profile %02h sidx %04h operand %08h stateful %08h",
                 y.cycle, y.beat.valid, y.beat.key, y.beat.profile, y.beat.sidx, y.beat.operand, y.first.stateful);
      end
    end
    if (!ok) begin
      fail($sformatf("east bus of the beat of cycle %0d (valid %0b key %012h profile %02h sidx %04h operand %08h%s)\n      got      %s\n      expected %s%s",
                     x.cycle, x.beat.valid, x.beat.key, x.beat.profile, x.beat.sidx, x.beat.operand,
                     x.two ? $sformatf(", write of %04h in flight", x.access) : "",
                     fmt_result(got), fmt_result(x.first),
                     (x.two && x.first != x.second) ? $sformatf("\n      or       %s", fmt_result(x.second)) : ""));
    end

    if (got.valid) n_results++;
    if (lat_armed && got.valid) begin
      latency_seen = cyc - probe_cycle;
      lat_armed = 1'b0;
      counting = 1'b1;
    end
    if (counting && got.valid) window_count++;
  endfunction

  // ------------------------------------------------------------------
  // Core domain: reset pin and one beat per cycle
  // ------------------------------------------------------------------

  function automatic void core_reset_pin();
    if (timed_reset_armed && timed_reset_time > 0.0 && $realtime > timed_reset_time && rst_core_n) begin
      core_reset_request = timed_reset_low;
      timed_reset_armed = 1'b0;
      timed_reset_time = 0.0;
    end
    if (rst_core_n && core_reset_request > 0) begin
      rst_core_n = 1'b0;
      c_fall = cyc;
      core_fall_ps = now_ps();
      core_rise_ps = PS_NEVER;
      $display("INFO core reset pin low in cycle %0d", cyc);
      rst_left = core_reset_request;
      core_reset_request = 0;
      on_core_reset();
    end else if (!rst_core_n) begin
      rst_left--;
      if (rst_left <= 0) begin
        rst_core_n = 1'b1;
        c_rise = cyc;
        core_rise_ps = now_ps();
        $display("INFO core reset pin high in cycle %0d", cyc);
        on_core_release();
      end
    end
  endfunction

  function automatic void core_step();
    beat_t       bt;
    bit          scripted;
    bit          pinned;
    bit          ignored;
    logic [31:0] crc_a;
    logic [31:0] crc_b;
    result_t     r0;
    result_t     r1;
    effect_t     e0;
    effect_t     e1;
    bit          u0;
    bit          u1;
    logic [NB-1:0] used0;
    logic [NB-1:0] used1;
    bit          conflict;
    expect_t     x;

    scripted = script_q.size() > 0;
    pinned = 1'b0;
    if (scripted) begin
      bt = script_q.pop_front();
      pinned = pin_q.pop_front();
    end else begin
      bt = gen_beat();
    end

    // the first cycle after a core reset always carries a beat
    if (c_rise >= c_fall && cyc == c_rise + 2) bt.valid = 1'b1;

    ignored = !rst_core_n || (c_rise >= c_fall && cyc - c_rise <= 1);
    x = '0;
    x.cycle = cyc;
    x.acc = pend_id;
    if (ignored) begin
      x.miss_ok = rst_core_n && bt.valid;
    end else begin
      // a pinned write takes effect on the one beat that leaves its target free
      if (pinned) begin
        if (pend_write && pend_pinned && !pin_applied) begin
          commit_delta(pend);
          pend_write = 1'b0;
          pin_applied = 1'b1;
        end else begin
          fail("bench: pinned beat without a pinned write in flight");
        end
      end
      crc_a = crc32(bt.key, POLY_A);
      crc_b = crc32(bt.key, POLY_B);
      eval_beat(bt, 1'b0, crc_a, crc_b, r0, e0, u0, used0);
      r1 = r0;
      e1 = e0;
      u1 = 1'b0;
      if (pend_write && !pend_pinned) eval_beat(bt, 1'b1, crc_a, crc_b, r1, e1, u1, used1);
      conflict = 1'b0;
      if (pend_write && !pend_pinned && pend.kind == K_LANE) begin
        for (int n = 0; n < 2; n++) begin
          if (e0.exec[n] && e0.blocks[n][pend.block] && e0.row[n] == pend.row && e0.lane[n] == pend.lane) conflict = 1'b1;
        end
      end

      // a beat the model cannot predict is turned into a lookup of an unused profile
      if (bt.valid && (u0 || u1 || e0 != e1 || conflict)) begin
        if (scripted && script_strict) begin
          fail($sformatf("bench: scripted beat of cycle %0d cannot be predicted (unknown %0b%0b, diverges %0b)",
                         cyc, u0, u1, e0 != e1 || conflict));
        end
        n_demoted++;
        bt.profile = DEAD;
        eval_beat(bt, 1'b0, crc_a, crc_b, r0, e0, u0, used0);
        r1 = r0;
        e1 = e0;
      end

      commit_effect(e0);
      for (int n = 0; n < 2; n++) begin
        if (e0.exec[n] || e0.drop[n]) last_op[n] = cyc;
        if (e0.exec[n]) n_ops[n]++;
        if (e0.drop[n]) n_drops[n]++;
      end
      if (e0.exec == 2'b11) n_both++;
      x.first = r0;
      x.second = r1;
      x.two = pend_write && !pend_pinned && r0 != r1;
      if (x.two) n_dual++;
      if (bt.valid) begin
        n_beats++;
        last_valid_beat = cyc;
        for (int b = 0; b < NB; b++) if (used0[b]) served[b][kind_of(b)]++;
        if (r0.hit) n_hits++;
        if (r0.data != '0) n_data++;
        if (probe_wait) begin
          probe_wait = 1'b0;
          probe_cycle = cyc;
          lat_armed = 1'b1;
        end
      end
      if (pend_read) read_sample();
    end
    x.beat = bt;
    x.access = pend_addr;
    ring[(cyc + LATENCY) % RING] = x;

    w_valid = bt.valid;
    w_key = bt.key;
    w_profile = bt.profile;
    w_sidx = bt.sidx;
    w_operand = bt.operand;
  endfunction

  initial begin : core_loop
    cyc = 0;
    errors = 0;
    max_cycles = 400000;
    rst_core_n = 1'b0;
    rst_left = 10;
    c_fall = 0;
    c_rise = UNSEEN;
    core_fall_ps = 0;
    core_rise_ps = PS_NEVER;
    core_reset_request = 0;
    scan_en = 1'b0;
    scan_in = '0;
    w_valid = 1'b0;
    w_key = '0;
    w_profile = '0;
    w_sidx = '0;
    w_operand = '0;
    for (int i = 0; i < RING; i++) begin
      ring[i] = '0;
      op_log[i] = '0;
      op_log_cycle[i] = UNSEEN;
    end
    forever begin
      @(posedge clk_core);
      #(core_skew_ns);
      cyc++;
      if (cyc > max_cycles) begin
        $display("BENCH FAIL watchdog at cycle %0d in test %s", cyc, test_name);
        $finish;
      end
      check_east();
      core_reset_pin();
      core_step();
    end
  end

  // ------------------------------------------------------------------
  // Register port requester and checker
  // ------------------------------------------------------------------

  function automatic void cfg_reset_pin();
    if (rst_cfg_n && cfg_reset_request > 0) begin
      rst_cfg_n = 1'b0;
      cr_fall = ccyc;
      $display("INFO clk_cfg reset pin low in clk_cfg cycle %0d (core cycle %0d)", ccyc, cyc);
      cr_left = cfg_reset_request;
      cfg_reset_request = 0;

      // the requester is reset with the port, an accepted access is finished by the core
      port_free_ps = PS_NEVER;
      if (cstate == C_WAIT_ACK) begin
        if (cur_req.we && drop_write) drop_write = 1'b0;
        else if (cur_req.we) pend_orphan = 1'b1;
        else pend_read = 1'b0;
        aborted[completed] = 1'b1;
        results[completed] = '0;
        completed++;
      end else if (cstate != C_IDLE) begin
        completed++;
      end
      // A requester on the port's own synchronized reset may keep cfg_req
      // until that reset acts, two cycles after the pin.
      cstate = C_IDLE;
      if (!req_through_reset) cfg_req = 1'b0;
      rdata_valid = 1'b0;
    end else if (!rst_cfg_n) begin
      cr_left--;
      if (cr_left <= 0) begin
        rst_cfg_n = 1'b1;
        cr_rise = ccyc;
        $display("INFO clk_cfg reset pin high in clk_cfg cycle %0d (core cycle %0d)", ccyc, cyc);
      end
    end
  endfunction

  function automatic void cfg_start();
    if (cfg_q.size() == 0) return;
    cur_req = cfg_q.pop_front();
    cfg_we = cur_req.we;
    cfg_addr = cur_req.addr;
    cfg_wdata = cur_req.wdata;
    cfg_req = 1'b1;
    req_time = $realtime;
    req_cycle = cyc;

    // The port accepts at the first edge that finds it free, and it is
    // free at the latest three clk_cfg edges after cfg_ack fell.
    req_raise_ps = now_ps();
    req_first_ps = cfg_edge_after(req_raise_ps, 1);
    req_last_ps = cfg_edge_from(port_free_ps);
    if (req_last_ps < req_first_ps) req_last_ps = req_first_ps;
    req_classed = 1'b0;
    req_class = REQ_NORMAL;
    req_split = 0;
    drop_write = 1'b0;
    access_begin(cur_req);
    cstate = C_WAIT_ACK;
    cwait = 0;
  endfunction

  function automatic void cfg_scramble();
    cfg_we = 1'($urandom);
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
  endfunction

  function automatic void cfg_step();
    logic        ack;
    logic [31:0] rdata;
    ack = cfg_ack;
    rdata = cfg_rdata;

    if (!rst_cfg_n || (cr_rise >= cr_fall && ccyc < cr_rise + 2)) begin
      if (ccyc >= cr_fall + 3 && ack) fail("cfg_ack high while the register port is in reset");
      if (ccyc >= cr_fall + 2) cfg_req = 1'b0;
      return;
    end

    if (rdata_valid && cstate != C_WAIT_LOW && !(cstate == C_WAIT_ACK && ack) && rdata != rdata_exp) begin
      fail($sformatf("cfg_rdata changed to %08h without a completed access, held %08h", rdata, rdata_exp));
      rdata_exp = rdata;
    end

    case (cstate)
      C_IDLE: begin
        if (ack) fail("cfg_ack high without a request");
        cfg_start();
      end
      C_WAIT_ACK: begin
        if (!ack) begin
          cwait++;
          if (cwait > cfg_timeout) begin
            $display("BENCH FAIL register access to %04h not acknowledged in %0d clk_cfg cycles (test %s)",
                     cur_req.addr, cfg_timeout, test_name);
            $finish;
          end
        end else begin
          ack_time = $realtime;
          ack_cycle = cyc;
          access_end(cur_req, rdata);
          results[completed] = rdata;
          results_class[completed] = last_class;
          results_ack_ps[completed] = cfg_edge_ps;
          class_count[last_class]++;
          rdata_exp = rdata;
          rdata_valid = 1'b1;
          if (cur_req.hold_ack > 0) begin
            chold = int'(cur_req.hold_ack);
            cstate = C_HOLD;
          end else begin
            cfg_req = 1'b0;
            cstate = C_WAIT_LOW;
          end
          cfg_scramble();
        end
      end
      C_HOLD: begin
        if (!ack) fail("cfg_ack fell while cfg_req was high");
        chold--;
        if (chold <= 0) begin
          cfg_req = 1'b0;
          cstate = C_WAIT_LOW;
        end
      end
      default: begin
        if (ack) begin
          fail("cfg_ack still high in the cycle after cfg_req fell");
        end else begin
          port_free_ps = cfg_edge_ps + 3 * CFG_PERIOD_PS;
          completed++;
          cstate = C_IDLE;
          cfg_start();
        end
      end
    endcase
  endfunction

  initial begin : cfg_loop
    ccyc = 0;
    rst_cfg_n = 1'b0;
    cr_left = 6;
    cr_fall = 0;
    cr_rise = UNSEEN;
    cfg_reset_request = 0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cstate = C_IDLE;
    req_through_reset = 1'b0;
    cfg_timeout = 3000;
    posted = 0;
    completed = 0;
    rdata_valid = 1'b0;
    rdata_exp = '0;
    port_free_ps = PS_NEVER;
    cfg_edge_ps = 0;
    forever begin
      @(posedge clk_cfg);
      cfg_edge_ps = now_ps();
      #(1.0);
      ccyc++;
      cfg_reset_pin();
      cfg_step();
    end
  end

  // A reset placed after the rise takes its time from the rise itself, so
  // that the offset does not depend on the latency of the access.
  always @(posedge cfg_ack) begin
    ack_rises++;
    ack_log_cycle.push_back(cyc);
    ack_log_time.push_back($realtime);
    if (ack_watch && !cfg_req) fail("cfg_ack rose while cfg_req was low");
    if (timed_reset_armed && timed_reset_offset >= 1 && ack_rises == timed_reset_rise) begin
      timed_reset_time = $realtime + real'(timed_reset_offset - 1) * real'(period_ps) / 1000.0;
    end
  end

  // ------------------------------------------------------------------
  // Test support: time and register port
  // ------------------------------------------------------------------

  // Loops in tasks are kept rolled, because unrolled loops around the
  // register-port tasks make the generated C++ too large to compile.

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_cfg_cycles(int n);
    repeat (n) @(posedge clk_cfg);
  endtask

  task automatic wait_script();
    while (script_q.size() > 0) @(posedge clk_core);
    wait_cycles(2);
  endtask

  task automatic drain();
    gen_on = 1'b0;
    wait_script();
    wait_cycles(LATENCY + 4);
  endtask

  task automatic cfg_post(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output int ticket,
                          input int hold = 0, input bit cancel = 1'b0);
    request_t r;
    r.we = we;
    r.addr = addr;
    r.wdata = wdata;
    r.hold_ack = 8'(hold);
    r.cancel = cancel;
    ticket = posted;
    posted++;
    cfg_q.push_back(r);
  endtask

  task automatic cfg_wait(input int ticket, output logic [31:0] rdata);
    while (completed <= ticket) @(posedge clk_cfg);
    rdata = results[ticket];
  endtask

  task automatic cfg_write(logic [15:0] addr, logic [31:0] wdata);
    int          ticket;
    logic [31:0] rdata;
    cfg_post(1'b1, addr, wdata, ticket);
    cfg_wait(ticket, rdata);
  endtask

  task automatic cfg_read(input logic [15:0] addr, output logic [31:0] rdata);
    int ticket;
    cfg_post(1'b0, addr, '0, ticket);
    cfg_wait(ticket, rdata);
  endtask

  // checked by the model, the value is not needed
  task automatic cfg_check(logic [15:0] addr);
    logic [31:0] rdata;
    cfg_read(addr, rdata);
  endtask

  task automatic expect_read(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] rdata;
    cfg_read(addr, rdata);
    if (rdata !== expected) fail($sformatf("%s: read %04h gave %08h, expected %08h", what, addr, rdata, expected));
  endtask

  // A read that may be dropped after a core reset returns 0 instead.
  task automatic expect_read_or_drop(input logic [15:0] addr, input logic [31:0] expected, input string what,
                                     output bit served);
    logic [31:0] rdata;
    int          ticket;
    cfg_post(1'b0, addr, '0, ticket);
    cfg_wait(ticket, rdata);
    served = rdata === expected;
    if (!served && !(results_class[ticket] != REQ_NORMAL && rdata === 32'd0)) begin
      fail($sformatf("%s: read %04h gave %08h, expected %08h%s", what, addr, rdata, expected,
                     results_class[ticket] != REQ_NORMAL ? " or 0" : ""));
    end
  endtask

  task automatic core_reset(int low_cycles);
    core_reset_request = low_cycles;
    while (core_reset_request > 0 || !rst_core_n) @(posedge clk_core);
  endtask

  // Busy falls at the ninth clk_core edge after the rise of rst_core_n and
  // the port sees it low by the fifth clk_cfg edge after the rise. A
  // request raised from now on is taken at its first clk_cfg edge and
  // served.
  task automatic wait_after_core_reset();
    while (core_reset_request > 0 || !rst_core_n || cfg_edge_after(now_ps(), 1) < cfg_edge_after(core_rise_ps, 5)) begin
      @(posedge clk_cfg);
    end
  endtask

  task automatic cfg_reset(int low_cycles);
    cfg_reset_request = low_cycles;
    while (cfg_reset_request > 0 || !rst_cfg_n) @(posedge clk_cfg);
  endtask

  // ------------------------------------------------------------------
  // Test support: configuration and tables
  // ------------------------------------------------------------------

  // role, owner or stateful bank via off
  task automatic set_block(int b, logic [31:0] c0, logic [31:0] c1);
    logic [1:0] role;
    role = blk_cfg0[b][1:0];
    if (role != 2'd0 && (c0[1:0] != role || (role == 2'd3 && c1[29:20] != blk_cfg1[b][29:20]))) begin
      cfg_write(blk_addr(b, 0), blk_cfg0[b] & ~32'h3);
    end
    cfg_write(blk_addr(b, 1), c1);
    cfg_write(blk_addr(b, 0), c0);
  endtask

  task automatic block_off(int b);
    cfg_write(blk_addr(b, 0), 32'h0);
  endtask

  // stateful blocks take one lane at a time through their ALU
  task automatic load_word(int b, int row, logic [127:0] word);
    if (blk_cfg0[b][1:0] == 2'd3) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 4; l++) cfg_write(tbl_addr(b, row, l), word[32 * l +: 32]);
      return;
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < 3; l++) begin
      if (!stage_known[l] || stage[l] != word[32 * l +: 32]) begin
        if ($urandom_range(3) == 0) cfg_write(A_STAGE0 + 16'(l), word[32 * l +: 32]);
        else cfg_write(tbl_addr(b, row, l), word[32 * l +: 32]);
      end
    end
    cfg_write(tbl_addr(b, row, 3), word[127:96]);
  endtask

  function automatic void plan_row(int b, int row, bit random_fill);
    int key;
    key = b * 256 + row;
    if (plan_word.exists(key)) return;
    if (mem_known[b][row] == 4'hF) plan_word[key] = mem[b][row];
    else plan_word[key] = random_fill ? rand128() : '0;
  endfunction

  task automatic flush_plan();
    int keys [$];
    /*verilator unroll_disable*/
    foreach (plan_word[k]) keys.push_back(k);
    /*verilator unroll_disable*/
    foreach (keys[i]) load_word(keys[i] / 256, keys[i] % 256, plan_word[keys[i]]);
    plan_word.delete();
  endtask

  function automatic int pick_version(logic [7:0] mask);
    int allowed [$];
    for (int v = 0; v < 8; v++) if (mask[v]) allowed.push_back(v);
    if (allowed.size() == 0) return $urandom_range(7);
    return allowed[$urandom_range(allowed.size() - 1)];
  endfunction

  function automatic logic [11:0] pick_ptr(logic [7:0] profile);
    if (ptr_pool[profile].size() == 0) return 12'($urandom);
    if (ptr_in_turn) begin
      ptr_turn++;
      return ptr_pool[profile][ptr_turn % ptr_pool[profile].size()];
    end
    return ptr_pool[profile][$urandom_range(ptr_pool[profile].size() - 1)];
  endfunction

  function automatic void way_list(logic [7:0] profile, ref int ways [$]);
    ways.delete();
    for (int b = 0; b < NB; b++) begin
      if (blk_cfg0[b][1:0] == 2'd1 && blk_cfg0[b][23:16] == profile) ways.push_back(b);
    end
  endfunction

  // Keys are drawn until their rows in every way of the profile fall in
  // the chosen row sets, so that no lookup reads a word the bench has not
  // written. Ways with one hash and offset share one row set.
  task automatic plan_ways(logic [7:0] profile, int rows_per_way, int nhit, int nmiss, int decoy_pct = 8);
    int          ways [$];
    bit          chosen [NB][256];
    logic [7:0]  rows [NB];
    logic [47:0] key;
    logic [31:0] crc_a;
    logic [31:0] crc_b;
    logic [63:0] entry;
    int          hits;
    int          misses;
    int          tries;
    int          start;
    int          first;
    int          w;
    int          k;
    int          row;
    bit          ok;
    bit          placed;
    bit          decoy;

    way_list(profile, ways);
    if (ways.size() == 0) return;
    first = $urandom_range(ways.size() - 1);
    /*verilator unroll_disable*/
    for (int b = 0; b < NB; b++) for (int r = 0; r < 256; r++) chosen[b][r] = 1'b0;
    /*verilator unroll_disable*/
    foreach (ways[i]) begin
      ok = 1'b0;
      /*verilator unroll_disable*/
      for (int j = 0; j < i; j++) begin
        if (!ok && blk_cfg0[ways[j]][12:8] == blk_cfg0[ways[i]][12:8] && blk_cfg0[ways[j]][4] == blk_cfg0[ways[i]][4]) begin
          /*verilator unroll_disable*/
          for (int r = 0; r < 256; r++) chosen[ways[i]][r] = chosen[ways[j]][r];
          ok = 1'b1;
        end
      end
      if (!ok) begin
        /*verilator unroll_disable*/
        for (int r = 0; r < rows_per_way; r++) chosen[ways[i]][$urandom_range(255)] = 1'b1;
      end
      /*verilator unroll_disable*/
      for (int r = 0; r < 256; r++) if (chosen[ways[i]][r]) plan_row(ways[i], r, 1'b0);
    end

    hits = 0;
    misses = 0;
    tries = 0;
    while ((hits < nhit || misses < nmiss) && tries < 300000) begin
      tries++;
      key = rand48();
      crc_a = crc32(key, POLY_A);
      crc_b = crc32(key, POLY_B);
      ok = 1'b1;
      /*verilator unroll_disable*/
      foreach (ways[i]) begin
        rows[i] = row_of(blk_cfg0[ways[i]], crc_a, crc_b);
        if (!chosen[ways[i]][rows[i]]) ok = 1'b0;
      end
      if (!ok) continue;
      if (hits < nhit) begin
        start = (hits + first) % ways.size();
        placed = 1'b0;
        decoy = $urandom_range(99) < 32'(decoy_pct);
        /*verilator unroll_disable*/
        for (int j = 0; j < ways.size() && !placed; j++) begin
          w = ways[(start + j) % ways.size()];
          row = int'(rows[(start + j) % ways.size()]);
          k = w * 256 + row;
          /*verilator unroll_disable*/
          for (int e = 0; e < 2 && !placed; e++) begin
            if (plan_word[k][64 * e + 63]) continue;
            entry = {1'b1, 3'(pick_version(blk_cfg1[w][7:0])), pick_ptr(profile), key};
            if (decoy) begin
              if (blk_cfg1[w][7:0] != 8'hFF && $urandom_range(1) == 1) begin
                /*verilator unroll_disable*/
                for (int v = 0; v < 8; v++) if (!blk_cfg1[w][v]) entry[62:60] = 3'(v);
              end else begin
                entry[63] = 1'b0;
              end
            end
            plan_word[k][64 * e +: 64] = entry;
            placed = 1'b1;
          end
        end
        if (placed) begin
          hits++;
          if (decoy) miss_pool[profile].push_back(key);
          else hit_pool[profile].push_back(key);
        end
      end else begin
        misses++;
        miss_pool[profile].push_back(key);
      end
    end
    if (hits < nhit) $display("INFO profile %02h: %0d of %0d entries placed", profile, hits, nhit);
  endtask

  function automatic bit action_row(int b, logic [11:0] ptr, output int row);
    logic [31:0] c1;
    c1 = blk_cfg1[b];
    row = 0;
    if (c1[9:8] == 2'd0) begin
      row = int'(ptr[9:2]);
      return ptr[11:10] == c1[17:16];
    end
    if (c1[9:8] == 2'd1) begin
      row = int'(ptr[8:1]);
      return ptr[11:9] == c1[18:16];
    end
    row = int'(ptr[7:0]);
    return ptr[11:8] == c1[19:16];
  endfunction

  // With every_block set, rows of blocks whose bank differs are filled too,
  // so that a block answering a pointer it must not answer shows its data.
  function automatic void plan_actions(logic [7:0] profile, bit every_block = 1'b0);
    int row;
    foreach (ptr_pool[profile][i]) begin
      for (int b = 0; b < NB; b++) begin
        if (blk_cfg0[b][1:0] != 2'd2 || blk_cfg0[b][23:16] != profile) continue;
        if (action_row(b, ptr_pool[profile][i], row) || every_block) plan_row(b, row, 1'b1);
      end
    end
  endfunction

  function automatic void add_ptrs(logic [7:0] profile, int base, int count, int stride);
    for (int i = 0; i < count; i++) ptr_pool[profile].push_back(12'(base + i * stride));
  endfunction

  function automatic logic [127:0] small_word(int small_pct);
    logic [127:0] word;
    word = rand128();
    for (int l = 0; l < 4; l++) if ($urandom_range(99) < 32'(small_pct)) word[32 * l +: 32] = 32'($urandom_range(15));
    return word;
  endfunction

  // fresh values for stateful rows, written now or by the next flush
  function automatic void plan_state(int b, int row, int small_pct);
    plan_word[b * 256 + row] = small_word(small_pct);
  endfunction

  function automatic void add_sidx(int n, int bank, int row);
    for (int l = 0; l < 4; l++) sidx_pool[n].push_back(sidx_of(bank, row, l));
  endfunction

  function automatic void clear_pools();
    for (int p = 0; p < 256; p++) begin
      hit_pool[p].delete();
      miss_pool[p].delete();
      ptr_pool[p].delete();
    end
    sidx_pool[0].delete();
    sidx_pool[1].delete();
  endfunction

  // finds the way word holding a key, -1 when there is none
  function automatic int find_entry(logic [7:0] profile, logic [47:0] key, output int row, output int e);
    logic [31:0] crc_a;
    logic [31:0] crc_b;
    logic [63:0] entry;
    crc_a = crc32(key, POLY_A);
    crc_b = crc32(key, POLY_B);
    row = 0;
    e = 0;
    for (int b = 0; b < NB; b++) begin
      if (blk_cfg0[b][1:0] != 2'd1 || blk_cfg0[b][23:16] != profile) continue;
      row = int'(row_of(blk_cfg0[b], crc_a, crc_b));
      if (mem_known[b][row] != 4'hF) continue;
      for (e = 0; e < 2; e++) begin
        entry = mem[b][row][64 * e +: 64];
        if (entry[47:0] == key && entry[63]) return b;
      end
    end
    return -1;
  endfunction

  // clears the valid bit of a hit key's entry
  task automatic delete_key(logic [7:0] profile, int index);
    logic [47:0]  key;
    logic [127:0] word;
    int           b;
    int           row;
    int           e;
    key = hit_pool[profile][index];
    b = find_entry(profile, key, row, e);
    if (b < 0) return;
    word = mem[b][row];
    word[64 * e + 63] = 1'b0;
    hit_pool[profile].delete(index);
    miss_pool[profile].push_back(key);
    load_word(b, row, word);
  endtask

  // new entries in known rows
  task automatic install_keys(logic [7:0] profile, int count);
    int           ways [$];
    logic [47:0]  key;
    logic [31:0]  crc_a;
    logic [31:0]  crc_b;
    logic [127:0] word;
    int           rows [NB];
    int           done;
    int           tries;
    bit           ok;
    way_list(profile, ways);
    if (ways.size() == 0) return;
    done = 0;
    tries = 0;
    while (done < count && tries < 300000) begin
      tries++;
      key = rand48();
      crc_a = crc32(key, POLY_A);
      crc_b = crc32(key, POLY_B);
      ok = 1'b1;
      /*verilator unroll_disable*/
      foreach (ways[i]) begin
        rows[i] = int'(row_of(blk_cfg0[ways[i]], crc_a, crc_b));
        if (mem_known[ways[i]][rows[i]] != 4'hF) ok = 1'b0;
      end
      if (!ok) continue;
      ok = 1'b0;
      /*verilator unroll_disable*/
      foreach (ways[i]) begin
        word = mem[ways[i]][rows[i]];
        /*verilator unroll_disable*/
        for (int e = 0; e < 2 && !ok; e++) begin
          if (word[64 * e + 63]) continue;
          word[64 * e +: 64] = {1'b1, 3'(pick_version(blk_cfg1[ways[i]][7:0])), pick_ptr(profile), key};
          ok = 1'b1;
          hit_pool[profile].push_back(key);
          load_word(ways[i], rows[i], word);
          done++;
        end
        if (ok) break;
      end
    end
  endtask

  // moves an entry to another way, as software does for a cuckoo move
  task automatic move_key(logic [7:0] profile, int index);
    int           ways [$];
    logic [47:0]  key;
    logic [31:0]  crc_a;
    logic [31:0]  crc_b;
    logic [127:0] word;
    logic [63:0]  entry;
    int           b;
    int           row;
    int           e;
    int           target_row;
    way_list(profile, ways);
    key = hit_pool[profile][index];
    b = find_entry(profile, key, row, e);
    if (b < 0) return;
    entry = mem[b][row][64 * e +: 64];
    crc_a = crc32(key, POLY_A);
    crc_b = crc32(key, POLY_B);
    /*verilator unroll_disable*/
    foreach (ways[i]) begin
      if (ways[i] == b) continue;
      target_row = int'(row_of(blk_cfg0[ways[i]], crc_a, crc_b));
      if (mem_known[ways[i]][target_row] != 4'hF) continue;
      word = mem[ways[i]][target_row];
      /*verilator unroll_disable*/
      for (int t = 0; t < 2; t++) begin
        if (word[64 * t + 63]) continue;
        word[64 * t +: 64] = entry;
        word[64 * t + 62 -: 3] = 3'(pick_version(blk_cfg1[ways[i]][7:0]));
        load_word(ways[i], target_row, word);
        word = mem[b][row];
        word[64 * e + 63] = 1'b0;
        load_word(b, row, word);
        return;
      end
    end
  endtask

  // reads back every lane and staging register that a core reset left uncertain
  task automatic settle_uncertain();
    int keys [$];
    /*verilator unroll_disable*/
    foreach (unc_list[k]) keys.push_back(k);
    /*verilator unroll_disable*/
    foreach (keys[i]) cfg_check(unc_addr(keys[i]));
  endtask

  // ------------------------------------------------------------------
  // Test support: scripted beats
  // ------------------------------------------------------------------

  function automatic beat_t mk_idle();
    return random_idle();
  endfunction

  function automatic beat_t mk_look(logic [7:0] profile);
    beat_t b;
    b = random_idle();
    b.valid = 1'b1;
    b.profile = profile;
    b.key = pick_key(profile);
    return b;
  endfunction

  function automatic beat_t mk_op(logic [7:0] profile, int bank, int row, int lane, logic [31:0] operand);
    beat_t b;
    b = mk_look(profile);
    b.sidx = sidx_of(bank, row, lane);
    b.operand = operand;
    return b;
  endfunction

  function automatic void put(beat_t b);
    script_q.push_back(b);
    pin_q.push_back(1'b0);
  endfunction

  function automatic void put_pinned(beat_t b);
    script_q.push_back(b);
    pin_q.push_back(1'b1);
  endfunction

  function automatic void put_idle(int n);
    for (int i = 0; i < n; i++) put(mk_idle());
  endfunction

  // filler beats that carry no operation: idle beats or lookups
  function automatic void put_fill(int n, logic [7:0] profile);
    for (int i = 0; i < n; i++) begin
      if ($urandom_range(1) == 1) put(mk_look(profile));
      else put(mk_idle());
    end
  endfunction

  // ------------------------------------------------------------------
  // Test support: register map sweep
  // ------------------------------------------------------------------

  task automatic sweep_registers();
    logic [31:0] keep;
    expect_read(A_ID, ID_VALUE, "ID");
    cfg_write(A_ID, 32'hFFFF_FFFF);
    expect_read(A_ID, ID_VALUE, "ID after a write");
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      cfg_write(A_STAGE0 + 16'(i), $urandom);
      cfg_check(A_STAGE0 + 16'(i));
    end
    keep = salu_ctrl[0];
    cfg_write(A_CTRL0, 32'hFFFF_FFFF);
    expect_read(A_CTRL0, CTRL_MASK, "SALU0_CTRL unused bits");
    cfg_write(A_CTRL0, keep);
    keep = salu_ctrl[1];
    cfg_write(A_CTRL1, 32'hFFFE_F8FF);
    cfg_check(A_CTRL1);
    cfg_write(A_CTRL1, keep);
    keep = salu_cmp[0];
    cfg_write(A_CMP0, 32'hA5C3_0F96);
    cfg_check(A_CMP0);
    cfg_write(A_CMP0, keep);
    keep = salu_cmp[1];
    cfg_write(A_CMP1, 32'h5A3C_F069);
    cfg_check(A_CMP1);
    cfg_write(A_CMP1, keep);

    // unmapped, reserved and absent blocks
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      logic [15:0] addr;
      case (i)
        0: addr = 16'h0002;
        1: addr = 16'h0003;
        2: addr = 16'h000C;
        3: addr = 16'h3FFF;
        4: addr = 16'h8000 | 16'($urandom_range(16'h3FFF));
        5: addr = blk_addr(NB + $urandom_range(15 - NB), $urandom_range(1));
        6: addr = blk_addr($urandom_range(NB - 1), 2 + $urandom_range(13));
        default: addr = tbl_addr(NB + $urandom_range(15 - NB), $urandom_range(255), $urandom_range(3));
      endcase
      cfg_write(addr, $urandom);
      cfg_check(addr);
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < 4; l++) cfg_check(A_STAGE0 + 16'(l));

    // block registers keep only their fields
    /*verilator unroll_disable*/
    for (int b = 0; b < NB; b++) begin
      cfg_check(blk_addr(b, 0));
      cfg_check(blk_addr(b, 1));
    end
  endtask

  // Writes of ones to the other global addresses and to those one bit
  // away from STATUS leave every STATUS bit set; only STATUS clears them.
  task automatic sweep_status();
    logic [15:0] addr;
    cfg_write(blk_addr(0, 0), f_way(8'hC0, 1'b0, 0));
    cfg_write(blk_addr(0, 0), f_action(8'hC0));
    cfg_write(blk_addr(0, 0), 32'h0);
    cfg_write(A_CTRL0, f_ctrl(8'hC0, 0, 1'b1));
    cfg_write(A_CTRL1, f_ctrl(8'hC1, 0, 1'b1));
    put(mk_op(8'hC0, 63, 0, 0, 1));
    put(mk_op(8'hC0, 63, 0, 0, 1));
    put(mk_op(8'hC1, 63, 0, 0, 1));
    put(mk_op(8'hC1, 63, 0, 0, 1));
    put_idle(4);
    wait_script();
    cfg_write(A_CTRL0, 32'h0);
    cfg_write(A_CTRL1, 32'h0);
    expect_read(A_STATUS, 32'hF, "STATUS with every bit set");
    /*verilator unroll_disable*/
    for (int i = 0; i < 31; i++) begin
      if (i < 16) addr = 16'(i);
      else if (i < 30) addr = A_STATUS ^ (16'h1 << (i - 14));
      else addr = 16'hC001;
      if (addr == A_STATUS) continue;
      cfg_write(addr, 32'hFFFF_FFFF);
      expect_read(A_STATUS, 32'hF, $sformatf("STATUS after a write of ones to %04h", addr));
      if (addr[15:14] != 2'b11) cfg_check(addr);
    end
    cfg_write(A_CTRL0, 32'h0);
    cfg_write(A_CMP0, 32'h0);
    cfg_write(A_CTRL1, 32'h0);
    cfg_write(A_CMP1, 32'h0);
    /*verilator unroll_disable*/
    for (int l = 0; l < 4; l++) cfg_check(A_STAGE0 + 16'(l));

    // one bit at a time
    cfg_write(A_STATUS, 32'h0);
    expect_read(A_STATUS, 32'hF, "STATUS after a write of 0");
    cfg_write(A_STATUS, 32'h4);
    expect_read(A_STATUS, 32'hB, "STATUS after clearing SALU0_SPACING");
    cfg_write(A_STATUS, 32'hFFFF_FFF1);
    expect_read(A_STATUS, 32'hA, "STATUS after clearing CORE_RESET");
    cfg_write(A_STATUS, 32'h8);
    expect_read(A_STATUS, 32'h2, "STATUS after clearing SALU1_SPACING");
    cfg_write(A_STATUS, 32'h2);
    expect_read(A_STATUS, 32'h0, "STATUS after clearing ROLE_ERROR");
  endtask

  // Block registers at addresses that a decode ignoring one bit would
  // reach: bits [13:8] set, or a register number above 1. The values would
  // change the lookups if they landed.
  task automatic sweep_block_aliases(int phase);
    logic [15:0] addr;
    logic [31:0] value;
    int          reg_index;
    /*verilator unroll_disable*/
    for (int b = 0; b < NB; b++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 4; i++) begin
        if (i < 2) begin
          reg_index = i;
          addr = blk_addr(b, i) | (16'h0100 << ((phase + 3 * i + b) % 6));
        end else begin
          reg_index = 2 + (2 * phase + i - 2) % 14;
          addr = blk_addr(b, reg_index);
        end
        if (reg_index % 2 == 0) value = blk_cfg0[b] ^ 32'h00FF_1F10;
        else value = blk_cfg1[b] ^ 32'h0F1F_73FF;
        cfg_write(addr, value);
        cfg_check(addr);
      end
      cfg_check(blk_addr(b, 0));
      cfg_check(blk_addr(b, 1));
    end
    cfg_check(A_STATUS);
  endtask

  // ------------------------------------------------------------------
  // Test: workload
  // ------------------------------------------------------------------

  task automatic test_workload();
    int          stream;
    int          rows [$];
    int          row;
    real         rate;
    logic [31:0] rdata;

    // roles
    set_block(0, f_way(8'h11, 1'b0, 0), 32'h0000_00FF);
    set_block(1, f_way(8'h11, 1'b1, 5), 32'h0000_003F);
    set_block(2, f_way(8'h22, 1'b1, 0), 32'h0000_00FF);
    set_block(3, f_way(8'h44, 1'b0, 24), 32'h0000_00F0);
    set_block(4, f_action(8'h11), f_act1(0, 0, 0));
    set_block(5, f_action(8'h11), f_act1(1, 7, 1));
    set_block(6, f_action(8'h11), f_act1(2, 6, 4));
    set_block(7, f_action(8'h22), f_act1(3, 2, 1));
    set_block(8, f_action(8'h44), f_act1(1, 3, 2));
    cfg_write(blk_addr(9, 1), f_state1(0, 5));
    cfg_write(blk_addr(10, 1), f_state1(0, 6));
    cfg_write(blk_addr(11, 1), f_state1(1, 9));

    // action pointers
    add_ptrs(8'h11, 4 * $urandom_range(100), 8, 1);
    add_ptrs(8'h11, 12'h200 + 2 * $urandom_range(100), 6, 1);
    add_ptrs(8'h11, 12'h400 + $urandom_range(200), 6, 3);
    add_ptrs(8'h11, 12'h800, 2, 12'h700);
    add_ptrs(8'h22, 12'h100 + $urandom_range(200), 8, 5);
    add_ptrs(8'h22, 12'hE00, 1, 1);
    add_ptrs(8'h44, 12'h400 + $urandom_range(400), 8, 7);

    plan_ways(8'h11, 24, 32, 12);
    plan_ways(8'h22, 16, 16, 6);
    plan_ways(8'h44, 12, 12, 6);
    plan_actions(8'h11);
    plan_actions(8'h22);
    plan_actions(8'h44);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 3; j++) begin
        row = $urandom_range(255);
        plan_state(9 + j, row, 30);
        add_sidx(j / 2, j == 2 ? 9 : 5 + j, row);
        rows.push_back(row);
      end
    end
    add_sidx(0, 7, 3);
    add_sidx(1, 10, 77);
    flush_plan();
    cfg_write(blk_addr(9, 0), f_state(8'h22));
    cfg_write(blk_addr(10, 0), f_state(8'h00));
    cfg_write(blk_addr(11, 0), f_state(8'h33));
    cfg_write(A_CTRL0, f_ctrl(8'h22, 0, 1'b1));
    cfg_write(A_CTRL1, f_ctrl(8'h33, 3, 1'b1));

    // back-to-back stream
    gen_profiles = '{8'h11, 8'h11, 8'h11, 8'h44};
    gen_op_profile[0] = 8'h22;
    gen_op_profile[1] = 8'h33;
    gen_op_pct[0] = 45;
    gen_op_pct[1] = 35;
    gen_op_gap[0] = 2;
    gen_op_gap[1] = 2;
    gen_idle_pct = 0;
    gen_hit_pct = 75;
    gen_small_pct = 20;
    stream = 4500;
    wait_cycles(LATENCY + 10);
    probe_wait = 1'b1;
    gen_on = 1'b1;
    wait_cycles(150);

    // register traffic riding the stream
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      cfg_check(tbl_addr(9, rows[3 * $urandom_range(5)], $urandom_range(3)));
      cfg_check(tbl_addr(11, rows[3 * $urandom_range(5) + 2], $urandom_range(3)));
    end
    install_keys(8'h11, 3);
    install_keys(8'h44, 1);
    delete_key(8'h11, $urandom_range(hit_pool[8'h11].size() - 1));
    move_key(8'h11, $urandom_range(hit_pool[8'h11].size() - 1));
    cfg_write(A_CTRL1, f_ctrl(8'h33, 2, 1'b1));
    /*verilator unroll_disable*/
    for (int b = 0; b < NB; b++) cfg_check(blk_addr(b, 0));
    plan_word[6 * 256 + int'(ptr_pool[8'h11][14][7:0])] = rand128();
    flush_plan();
    cfg_write(tbl_addr(10, rows[7], 1), $urandom);
    delete_key(8'h22, 0);
    cfg_check(A_STATUS);
    while (cyc < probe_cycle + stream) @(posedge clk_core);
    gen_on = 1'b0;
    drain();
    counting = 1'b0;

    rate = real'(window_count) / real'(last_valid_beat - probe_cycle + 1);
    $display("INFO stream of %0d beats from cycle %0d, %0d results", last_valid_beat - probe_cycle + 1, probe_cycle,
             window_count);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    $display("FIGURE key_to_result_cycles %0d", latency_seen);
    if (latency_seen != LATENCY) fail($sformatf("key to result took %0d cycles, expected %0d", latency_seen, LATENCY));
    if (rate < 1.0) fail($sformatf("stream delivered %0.3f results per cycle", rate));

    cfg_read(A_STATUS, rdata);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) cfg_check(tbl_addr(10, rows[7], i));
  endtask

  // ------------------------------------------------------------------
  // Test support: saved configuration
  // ------------------------------------------------------------------

  logic [31:0] saved_cfg0 [NB];
  logic [31:0] saved_cfg1 [NB];
  logic [31:0] saved_ctrl [2];
  logic [31:0] saved_cmp  [2];

  function automatic void save_config();
    for (int b = 0; b < NB; b++) begin
      saved_cfg0[b] = blk_cfg0[b];
      saved_cfg1[b] = blk_cfg1[b];
    end
    for (int n = 0; n < 2; n++) begin
      saved_ctrl[n] = salu_ctrl[n];
      saved_cmp[n] = salu_cmp[n];
    end
  endfunction

  task automatic restore_config();
    /*verilator unroll_disable*/
    for (int b = 0; b < NB; b++) begin
      if (saved_cfg1[b] != blk_cfg1[b] || saved_cfg0[b] != blk_cfg0[b]) set_block(b, saved_cfg0[b], saved_cfg1[b]);
    end
    /*verilator unroll_disable*/
    for (int n = 0; n < 2; n++) begin
      if (saved_cmp[n] != salu_cmp[n]) cfg_write(n == 0 ? A_CMP0 : A_CMP1, saved_cmp[n]);
      if (saved_ctrl[n] != salu_ctrl[n]) cfg_write(n == 0 ? A_CTRL0 : A_CTRL1, saved_ctrl[n]);
    end
  endtask

  // ------------------------------------------------------------------
  // Test support: stateful scripts
  // ------------------------------------------------------------------

  // n operations on the targets in turn, with fill beats between them
  function automatic void op_run(logic [7:0] profile, logic [15:0] targets [$], int n, int min_fill,
                                 int max_fill, logic [7:0] fill_profile, int small_pct = 50);
    logic [31:0] operand;
    for (int i = 0; i < n; i++) begin
      operand = ($urandom_range(99) < 32'(small_pct)) ? 32'($urandom_range(15)) : $urandom;
      put(mk_op(profile, int'(targets[i % targets.size()][15:10]), int'(targets[i % targets.size()][9:2]),
                int'(targets[i % targets.size()][1:0]), operand));
      put_fill($urandom_range(max_fill, min_fill), fill_profile);
    end
  endfunction

  function automatic void op_list(logic [7:0] profile, logic [15:0] target, logic [31:0] operands [$], int fill,
                                  logic [7:0] fill_profile);
    foreach (operands[i]) begin
      put(mk_op(profile, int'(target[15:10]), int'(target[9:2]), int'(target[1:0]), operands[i]));
      put_fill(fill, fill_profile);
    end
  endfunction

  // ------------------------------------------------------------------
  // Test: stateful
  // ------------------------------------------------------------------

  task automatic test_stateful();
    int          rows [$];
    int          owner [6];
    int          bank [6];
    logic [15:0] targets [$];
    logic [31:0] operands [$];
    logic [31:0] rdata;
    int          ticket;

    // ALU0 owns banks 5 to 8, ALU1 banks 5 and 6
    rows = '{3, 9, 10, 77, 200};
    owner = '{0, 0, 0, 0, 1, 1};
    bank = '{5, 6, 7, 8, 5, 6};
    /*verilator unroll_disable*/
    for (int b = 0; b < 6; b++) begin
      cfg_write(blk_addr(b, 1), f_state1(owner[b], bank[b]));
      /*verilator unroll_disable*/
      foreach (rows[i]) plan_state(b, rows[i], 60);
    end
    /*verilator unroll_disable*/
    for (int b = 9; b < 11; b++) foreach (rows[i]) plan_state(b, rows[i], 60);
    set_block(6, f_way(8'h50, 1'b1, 8), 32'h0000_00FF);
    set_block(7, f_action(8'h50), f_act1(1, 7, 0));
    set_block(8, f_way(8'h71, 1'b0, 16), 32'h0000_00FF);
    add_ptrs(8'h50, $urandom_range(400), 6, 3);
    plan_ways(8'h50, 8, 10, 4);
    plan_ways(8'h71, 8, 8, 4);
    plan_actions(8'h50);
    flush_plan();
    /*verilator unroll_disable*/
    for (int b = 0; b < 6; b++) cfg_write(blk_addr(b, 0), f_state(8'($urandom)));
    /*verilator unroll_disable*/
    for (int b = 0; b < 6; b++) begin
      cfg_check(blk_addr(b, 0));
      cfg_check(blk_addr(b, 1));
    end
    cfg_write(A_CTRL0, f_ctrl(8'h50, 0, 1'b1));
    cfg_write(A_CTRL1, f_ctrl(8'h60, 0, 1'b1));
    script_strict = 1'b1;

    // add chains on one word
    targets = '{sidx_of(5, 9, 1)};
    op_run(8'h50, targets, 8, 1, 1, 8'h71);
    op_run(8'h50, targets, 8, 1, 3, 8'h71);
    targets = '{sidx_of(5, 9, 1), sidx_of(5, 10, 1), sidx_of(5, 9, 2)};
    op_run(8'h50, targets, 12, 1, 2, 8'h71);
    wait_script();

    // one row in two banks
    targets = '{sidx_of(5, 9, 0), sidx_of(6, 9, 0)};
    op_run(8'h50, targets, 12, 1, 1, 8'h71);
    op_run(8'h50, targets, 8, 1, 3, 8'h71);
    targets = '{sidx_of(6, 200, 3), sidx_of(7, 200, 3), sidx_of(5, 200, 3), sidx_of(8, 200, 3)};
    op_run(8'h50, targets, 12, 1, 2, 8'h71);
    targets = '{sidx_of(1, 9, 0), sidx_of(5, 9, 3), sidx_of(1, 9, 0)};
    op_run(8'h50, targets, 6, 1, 1, 8'h71);
    wait_script();

    // shared bank refused on BLK_CFG0
    targets = '{sidx_of(7, 9, 0), sidx_of(7, 10, 1), sidx_of(8, 9, 0), sidx_of(5, 3, 2)};
    cfg_write(blk_addr(9, 0), 32'h005A_0A10);
    cfg_write(blk_addr(9, 1), f_state1(0, 7));
    cfg_write(blk_addr(10, 0), 32'h005B_0300);
    cfg_write(blk_addr(10, 1), f_state1(1, 5));
    op_run(8'h50, targets, 100, 1, 2, 8'h71);
    cfg_write(blk_addr(9, 0), f_state(8'h5A));
    expect_read(blk_addr(9, 0), 32'h005A_0A10, "BLK_CFG0 after a refused stateful role on a shared bank");
    expect_read(A_STATUS, 32'h3, "STATUS after a refused stateful role on a shared bank");
    cfg_write(A_STATUS, 32'h2);
    cfg_write(blk_addr(10, 0), f_state(8'h5B) | 32'h0000_1F10);
    expect_read(blk_addr(10, 0), 32'h005B_0300, "BLK_CFG0 after a refused stateful role of ALU1");
    cfg_check(A_STATUS);
    cfg_write(A_STATUS, 32'h2);
    wait_script();
    /*verilator unroll_disable*/
    for (int l = 0; l < 4; l++) begin
      cfg_check(tbl_addr(9, 9, l));
      cfg_check(tbl_addr(2, 9, l));
    end

    // same bank, other ALU
    cfg_write(blk_addr(10, 1), f_state1(1, 7));
    cfg_write(blk_addr(10, 0), f_state(8'h5B));
    expect_read(blk_addr(10, 0), f_state(8'h5B), "BLK_CFG0 of a stateful block of ALU1 on a bank of ALU0");
    cfg_check(A_STATUS);
    cfg_write(A_CTRL1, f_ctrl(8'h50, 0, 1'b1));
    targets = '{sidx_of(7, 9, 0), sidx_of(7, 10, 1), sidx_of(7, 9, 0), sidx_of(5, 9, 0)};
    op_run(8'h50, targets, 12, 1, 2, 8'h71);
    wait_script();
    cfg_write(A_CTRL1, f_ctrl(8'h60, 0, 1'b1));

    // refused bank or owner
    targets = '{sidx_of(7, 10, 2), sidx_of(8, 10, 2), sidx_of(9, 10, 2), sidx_of(8, 3, 0)};
    op_run(8'h50, targets, 200, 1, 2, 8'h71);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      case (i)
        0: cfg_write(blk_addr(3, 1), f_state1(0, 7));
        1: cfg_write(blk_addr(3, 1), f_state1(0, 5) | 32'h0000_00FF);
        2: cfg_write(blk_addr(3, 1), f_state1(1, 8));
        default: cfg_write(blk_addr(3, 1), f_state1(1, 9));
      endcase
      expect_read(blk_addr(3, 1), f_state1(0, 8), "BLK_CFG1 after a refused bank or owner");
      expect_read(A_STATUS, 32'h3, "STATUS after a refused bank or owner");
      cfg_write(A_STATUS, 32'h2);
    end
    cfg_write(blk_addr(4, 1), f_state1(0, 5));
    cfg_check(blk_addr(4, 1));
    cfg_check(A_STATUS);
    cfg_write(A_STATUS, 32'h2);
    wait_script();
    /*verilator unroll_disable*/
    for (int l = 0; l < 4; l++) cfg_check(tbl_addr(3, 10, l));

    // other fields, then a free bank through off
    cfg_write(blk_addr(3, 1), f_state1(0, 8) | 32'h0003_52A5);
    cfg_write(blk_addr(3, 0), f_state(8'h3C) | 32'h0000_1F10);
    cfg_write(blk_addr(3, 1), f_state1(0, 9));
    expect_read(blk_addr(3, 1), f_state1(0, 8) | 32'h0003_52A5, "BLK_CFG1 after a refused move to a free bank");
    expect_read(A_STATUS, 32'h3, "STATUS after a refused move to a free bank");
    cfg_write(A_STATUS, 32'h2);
    set_block(3, f_state(8'h3C) | 32'h0000_1F10, f_state1(0, 9));
    expect_read(blk_addr(3, 1), f_state1(0, 9), "BLK_CFG1 after a move to a free bank through off");
    cfg_check(blk_addr(3, 0));
    cfg_check(A_STATUS);
    targets = '{sidx_of(8, 10, 2), sidx_of(9, 10, 2), sidx_of(9, 9, 1)};
    op_run(8'h50, targets, 9, 1, 2, 8'h71);
    wait_script();

    // owner change through off
    cfg_write(blk_addr(3, 0), f_state(8'h3C) & ~32'h3);
    cfg_write(blk_addr(3, 1), f_state1(1, 8));
    cfg_write(blk_addr(3, 0), f_state(8'h3C));
    expect_read(blk_addr(3, 1), f_state1(1, 8), "BLK_CFG1 after a move to ALU1 through off");
    expect_read(blk_addr(3, 0), f_state(8'h3C), "BLK_CFG0 after a move to ALU1 through off");
    cfg_check(A_STATUS);
    targets = '{sidx_of(8, 10, 2), sidx_of(8, 9, 1)};
    op_run(8'h60, targets, 6, 1, 2, 8'h71);
    op_run(8'h50, targets, 4, 1, 2, 8'h71);
    wait_script();
    set_block(3, f_state(8'h3C), f_state1(0, 8));
    cfg_check(blk_addr(3, 1));
    cfg_check(A_STATUS);

    // off blocks stay out
    block_off(2);
    cfg_write(blk_addr(9, 0), f_state(8'h5A));
    expect_read(blk_addr(9, 0), f_state(8'h5A), "BLK_CFG0 of a stateful block on a bank left free");
    targets = '{sidx_of(7, 9, 0), sidx_of(7, 10, 1)};
    op_run(8'h50, targets, 6, 1, 2, 8'h71);
    wait_script();
    block_off(9);
    cfg_write(blk_addr(2, 0), f_state(8'h11));
    cfg_check(blk_addr(2, 0));
    cfg_check(A_STATUS);
    /*verilator unroll_disable*/
    for (int l = 0; l < 4; l++) begin
      cfg_check(tbl_addr(2, 9, l));
      cfg_check(tbl_addr(9, 9, l));
    end

    // lane write between operations
    cfg_write(tbl_addr(2, 9, 3), 32'h0000_00F0);
    cfg_check(tbl_addr(2, 9, 3));
    ops_spaced(30, 2, 1'b0);
    pend_pinned = 1'b1;
    cfg_post(1'b1, tbl_addr(2, 9, 3), 32'h0000_0300, ticket);
    ops_spaced(20, 2, 1'b0);
    put(mk_op(8'h50, 7, 3, 3, 32'd1));
    put_fill(1, 8'h71);
    put_pinned(mk_idle());
    put_fill(1, 8'h71);
    put(mk_op(8'h50, 7, 9, 3, 32'd1));
    put_fill(1, 8'h71);
    put(mk_op(8'h50, 7, 9, 3, 32'd1));
    put_fill(40, 8'h71);
    expect_done(ticket, "lane write between operations on its word");
    wait_script();
    cfg_read(tbl_addr(2, 9, 3), rdata);
    if (rdata !== 32'h0000_0302) fail($sformatf("lane write then two adds gave %08h, expected 00000302", rdata));

    // other lanes left unchanged
    cfg_write(tbl_addr(2, 10, 1), 32'h0000_1100);
    cfg_write(tbl_addr(3, 10, 1), 32'h0000_0022);
    put(mk_op(8'h50, 7, 10, 0, 32'd1));
    put_fill(8, 8'h71);
    wait_script();
    for (int l = 0; l < 4; l++) begin
      cfg_check(tbl_addr(2, 10, l));
      cfg_check(tbl_addr(3, 10, l));
    end

    // spacing drops
    put(mk_op(8'h50, 5, 3, 0, 1));
    put(mk_op(8'h50, 5, 3, 0, 2));
    put(mk_op(8'h50, 5, 3, 0, 4));
    put_fill(3, 8'h71);
    /*verilator unroll_disable*/
    for (int i = 0; i < 7; i++) put(mk_op(8'h50, 5, 3, 1, 32'(i + 1)));
    put_fill(2, 8'h71);
    put(mk_op(8'h50, 63, 3, 0, 5));
    put(mk_op(8'h50, 5, 3, 2, 6));
    put_fill(2, 8'h71);
    wait_script();
    cfg_check(A_STATUS);
    cfg_write(A_STATUS, 32'h4);
    cfg_check(A_STATUS);
    put(mk_op(8'h60, 5, 3, 0, 1));
    put(mk_op(8'h60, 5, 3, 0, 2));
    put_fill(2, 8'h71);
    put(mk_op(8'h60, 6, 3, 0, 1));
    put(mk_op(8'h50, 6, 3, 0, 1));
    put(mk_op(8'h60, 6, 3, 0, 1));
    put(mk_op(8'h50, 6, 3, 0, 1));
    put_fill(2, 8'h71);
    wait_script();
    cfg_check(A_STATUS);
    cfg_write(A_STATUS, 32'hF);
    cfg_check(A_STATUS);

    // both ALUs on one beat
    cfg_write(A_CTRL1, f_ctrl(8'h50, 0, 1'b1));
    targets = '{sidx_of(5, 9, 2), sidx_of(6, 10, 3), sidx_of(7, 9, 0), sidx_of(5, 77, 1)};
    op_run(8'h50, targets, 16, 1, 2, 8'h71);
    wait_script();
    cfg_write(A_CTRL1, f_ctrl(8'h60, 0, 1'b1));

    // counter subtract through zero
    cfg_write(A_CTRL0, f_ctrl(8'h50, 1, 1'b1));
    cfg_write(tbl_addr(0, 10, 2), 32'd3);
    operands = '{1, 1, 1, 1, 1, 1};
    op_list(8'h50, sidx_of(5, 10, 2), operands, 1, 8'h71);
    wait_script();
    expect_read(tbl_addr(0, 10, 2), 32'hFFFF_FFFD, "counter after six decrements from 3");
    targets = '{sidx_of(5, 10, 0), sidx_of(6, 10, 0)};
    op_run(8'h50, targets, 10, 1, 2, 8'h71, 100);
    wait_script();

    // compare-and-set against the compare register
    cfg_write(A_CTRL0, f_ctrl(8'h50, 4, 1'b1));
    cfg_write(A_CMP0, 32'd5);
    cfg_write(tbl_addr(0, 77, 0), 32'd5);
    operands = '{5, 9, 7, 5};
    op_list(8'h50, sidx_of(5, 77, 0), operands, 1, 8'h71);
    wait_script();
    expect_read(tbl_addr(0, 77, 0), 32'd9, "compare-and-set chain");
    cfg_write(A_CMP0, 32'd9);
    operands = '{3, 5, 9};
    op_list(8'h50, sidx_of(5, 77, 0), operands, 2, 8'h71);
    wait_script();
    cfg_check(tbl_addr(0, 77, 0));

    // minimum, maximum, no operation
    /*verilator unroll_disable*/
    for (int opcode = 2; opcode < 8; opcode++) begin
      cfg_write(A_CTRL0, f_ctrl(8'h50, opcode, 1'b1));
      cfg_write(A_CTRL1, f_ctrl(8'h60, 9 - opcode, 1'b1));
      targets = '{sidx_of(5, 3, 3), sidx_of(7, 77, 2), sidx_of(5, 3, 3)};
      op_run(8'h50, targets, 9, 1, 2, 8'h71, 70);
      targets = '{sidx_of(6, 200, 1), sidx_of(5, 200, 1)};
      op_run(8'h60, targets, 6, 1, 2, 8'h71, 70);
      wait_script();
    end

    // disabled ALU
    cfg_write(A_CTRL0, f_ctrl(8'h50, 0, 1'b0));
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) put(mk_op(8'h50, 5, 9, 0, 7));
    put_fill(2, 8'h71);
    wait_script();
    cfg_check(A_STATUS);

    // register accesses between operations
    cfg_write(A_CTRL0, f_ctrl(8'h50, 0, 1'b1));
    cfg_write(tbl_addr(1, 9, 0), 32'h1000_0000);
    targets = '{sidx_of(6, 9, 0)};
    op_run(8'h50, targets, 3, 1, 1, 8'h71);
    wait_script();
    cfg_check(tbl_addr(1, 9, 0));
    cfg_check(tbl_addr(4, 9, 0));

    // random operations
    script_strict = 1'b0;
    /*verilator unroll_disable*/
    foreach (rows[i]) begin
      add_sidx(0, 5, rows[i]);
      add_sidx(0, 6, rows[i]);
      add_sidx(0, 7, rows[i]);
      add_sidx(0, 8, rows[i]);
      add_sidx(1, 5, rows[i]);
      add_sidx(1, 6, rows[i]);
      add_sidx(1, 7, rows[i]);
    end
    add_sidx(0, 40, 1);
    add_sidx(1, 9, 1);
    gen_profiles = '{8'h71, 8'h50};
    gen_op_profile[0] = 8'h50;
    gen_op_profile[1] = 8'h60;
    gen_op_pct[0] = 60;
    gen_op_pct[1] = 50;
    gen_idle_pct = 15;
    gen_small_pct = 50;
    gen_on = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      wait_cycles(150);
      cfg_write(A_CTRL0, f_ctrl(8'h50, $urandom_range(4), 1'b1));
      cfg_write(A_CMP1, 32'($urandom_range(15)));
      cfg_write(A_CTRL1, f_ctrl(8'h60, $urandom_range(4), 1'b1));
      cfg_check(tbl_addr($urandom_range(5), rows[$urandom_range(4)], $urandom_range(3)));
      cfg_write(tbl_addr($urandom_range(5), rows[$urandom_range(4)], $urandom_range(3)), 32'($urandom_range(15)));
      cfg_check(tbl_addr(10, rows[$urandom_range(4)], $urandom_range(3)));
    end
    drain();
    /*verilator unroll_disable*/
    foreach (rows[i]) for (int b = 0; b < 6; b++) cfg_check(tbl_addr(b, rows[i], i % 4));
    /*verilator unroll_disable*/
    foreach (rows[i]) cfg_check(tbl_addr(10, rows[i], i % 4));
    cfg_check(A_STATUS);
  endtask

  // ------------------------------------------------------------------
  // Test: stateful_regs
  // ------------------------------------------------------------------

  // ALU0 operations one or two beats apart, so that no beat has both
  // neighbours free of them
  function automatic void dense_ops(int cycles, logic [15:0] targets [$], int min_fill, int max_fill,
                                    bit idle_only, bit alu1_fill);
    int t;
    int last1;
    int fill;
    logic [15:0] target;
    t = 0;
    last1 = -10;
    while (t < cycles) begin
      target = targets[$urandom_range(targets.size() - 1)];
      put(mk_op(8'h50, int'(target[15:10]), int'(target[9:2]), int'(target[1:0]), 32'($urandom_range(15))));
      t++;
      fill = $urandom_range(max_fill, min_fill);
      for (int g = 0; g < fill; g++) begin
        if (alu1_fill && t - last1 >= 2 && $urandom_range(1) == 1) begin
          put(mk_op(8'h60, 1, $urandom_range(7), $urandom_range(3), 32'($urandom_range(15))));
          last1 = t;
        end else if (idle_only || $urandom_range(1) == 1) begin
          put(mk_idle());
        end else begin
          put(mk_look(8'h70));
        end
        t++;
      end
    end
  endfunction

  function automatic void put_looks(int n, logic [7:0] profile);
    for (int i = 0; i < n; i++) put(mk_look(profile));
  endfunction

  task automatic expect_pending(int ticket, string what);
    while (script_q.size() > 20) @(posedge clk_core);
    if (completed > ticket) fail($sformatf("%s completed although no beat left its target free", what));
  endtask

  task automatic expect_done(int ticket, string what);
    while (completed <= ticket && script_q.size() > 0) @(posedge clk_core);
    if (completed <= ticket) fail($sformatf("%s did not complete while the traffic left its target free", what));
  endtask

  // last operation before a gap
  function automatic void put_dense_op(logic [15:0] targets [$]);
    logic [15:0] target;
    target = targets[$urandom_range(targets.size() - 1)];
    put(mk_op(8'h50, int'(target[15:10]), int'(target[9:2]), int'(target[1:0]), 32'($urandom_range(15))));
  endfunction

  function automatic int known_row(int b);
    for (int r = 0; r < 256; r++) if (mem_known[b][r] == 4'hF) return r;
    return -1;
  endfunction

  task automatic test_stateful_regs();
    logic [15:0]  targets [$];
    logic [127:0] word;
    int           ticket;
    int           ticket2;
    int           row;

    // ALU0 owns banks 1 and 2, ALU1 bank 1
    cfg_write(blk_addr(0, 1), f_state1(0, 1));
    cfg_write(blk_addr(1, 1), f_state1(1, 1));
    cfg_write(blk_addr(6, 1), f_state1(0, 2));
    /*verilator unroll_disable*/
    for (int r = 0; r < 8; r++) begin
      plan_state(0, r, 50);
      plan_state(1, r, 50);
      plan_state(6, r, 50);
    end
    /*verilator unroll_disable*/
    for (int r = 0; r < 4; r++) plan_row(5, r, 1'b1);
    set_block(2, f_way(8'h70, 1'b0, 3), 32'h0000_00FF);
    set_block(3, f_action(8'h70), f_act1(0, 4, 0));
    set_block(4, f_way(8'h60, 1'b1, 12), 32'h0000_00FF);
    add_ptrs(8'h70, $urandom_range(12'h300), 8, 2);
    plan_ways(8'h70, 8, 10, 4);
    plan_ways(8'h60, 8, 8, 4);
    plan_actions(8'h70);
    flush_plan();
    cfg_write(blk_addr(0, 0), f_state(8'h50));
    cfg_write(blk_addr(1, 0), f_state(8'h60));
    cfg_write(blk_addr(6, 0), f_state(8'h70));
    cfg_write(A_CTRL0, f_ctrl(8'h50, 0, 1'b1));
    cfg_write(A_CTRL1, f_ctrl(8'h60, 0, 1'b1));
    script_strict = 1'b1;
    /*verilator unroll_disable*/
    for (int r = 0; r < 8; r++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 4; l++) begin
        if (!(r == 2 && l == 3)) targets.push_back(sidx_of(1, r, l));
        targets.push_back(sidx_of(2, r, l));
      end
    end

    // write held, then the first gap
    dense_ops(700, targets, 1, 2, 1'b0, 1'b1);
    wait_cycles(40);
    cfg_post(1'b1, tbl_addr(0, 2, 3), 32'hC0DE_0001, ticket);
    expect_pending(ticket, "stateful write under operations every two or three beats");
    put_dense_op(targets);
    put_fill(3, 8'h70);
    dense_ops(300, targets, 1, 2, 1'b0, 1'b1);
    expect_done(ticket, "stateful write after a three-beat gap");
    wait_script();

    // read held by idle, idle, operation
    dense_ops(600, targets, 2, 2, 1'b1, 1'b0);
    wait_cycles(40);
    cfg_post(1'b0, tbl_addr(0, 2, 3), '0, ticket);
    expect_pending(ticket, "stateful read under an operation every three beats");
    put_dense_op(targets);
    put_idle(3);
    dense_ops(300, targets, 2, 2, 1'b1, 1'b0);
    expect_done(ticket, "stateful read after three idle beats");
    wait_script();

    // riding an ALU1 operation
    dense_ops(600, targets, 1, 2, 1'b0, 1'b1);
    wait_cycles(40);
    cfg_post(1'b1, tbl_addr(0, 2, 3), 32'hC0DE_0002, ticket);
    expect_pending(ticket, "stateful write before the ALU1 beat");
    put_dense_op(targets);
    put(mk_look(8'h70));
    put(mk_op(8'h60, 1, 5, 0, 32'd3));
    put(mk_look(8'h70));
    dense_ops(300, targets, 1, 2, 1'b0, 1'b1);
    expect_done(ticket, "stateful write riding an ALU1 operation");
    wait_script();
    targets.push_back(sidx_of(1, 2, 3));
    dense_ops(40, targets, 1, 2, 1'b0, 1'b1);
    wait_script();
    targets.delete(targets.size() - 1);

    // ALU1 words are free under ALU0 operations
    dense_ops(600, targets, 1, 2, 1'b0, 1'b0);
    wait_cycles(40);
    cfg_post(1'b1, tbl_addr(1, 6, 1), 32'hC0DE_0003, ticket);
    expect_done(ticket, "ALU1 write under ALU0 operations");
    dense_ops(300, targets, 1, 2, 1'b0, 1'b0);
    cfg_post(1'b0, tbl_addr(1, 6, 1), '0, ticket);
    expect_done(ticket, "ALU1 read under ALU0 operations");
    wait_script();

    // ALU1 on every beat
    /*verilator unroll_disable*/
    for (int i = 0; i < 500; i++) put(mk_op(8'h60, 1, $urandom_range(7), $urandom_range(3), 32'($urandom_range(15))));
    wait_cycles(40);
    cfg_post(1'b1, tbl_addr(0, 4, 1), 32'hC0DE_0004, ticket);
    expect_done(ticket, "ALU0 write under ALU1 beats");
    /*verilator unroll_disable*/
    for (int i = 0; i < 300; i++) put(mk_op(8'h60, 1, $urandom_range(7), $urandom_range(3), 32'($urandom_range(15))));
    cfg_post(1'b0, tbl_addr(6, 3, 2), '0, ticket);
    cfg_post(1'b1, blk_addr(9, 1), $urandom, ticket2);
    expect_done(ticket2, "ALU0 read and configuration write under ALU1 beats");
    wait_script();
    cfg_check(A_STATUS);
    cfg_write(A_STATUS, 32'hF);

    // ALU1 on every other beat
    /*verilator unroll_disable*/
    for (int i = 0; i < 300; i++) begin
      put(mk_op(8'h60, 1, $urandom_range(7), $urandom_range(3), 32'($urandom_range(15))));
      put(mk_look(8'h70));
    end
    wait_cycles(20);
    cfg_post(1'b1, tbl_addr(0, 5, 0), 32'hC0DE_0005, ticket);
    cfg_post(1'b0, tbl_addr(6, 5, 0), '0, ticket2);
    expect_done(ticket2, "register accesses under ALU1 every other beat");
    wait_script();
    cfg_write(A_STATUS, 32'hF);
    cfg_check(A_STATUS);

    // way word waits, staging does not
    row = known_row(2);
    word = mem[2][row];
    word[63:0] = {1'b1, 3'd2, 12'h123, rand48()};
    // The commit waits about 750 cycles, inside the access timeout.
    put_looks(600, 8'h70);
    wait_cycles(20);
    /*verilator unroll_disable*/
    for (int l = 0; l < 3; l++) begin
      cfg_post(1'b1, tbl_addr(2, row, l), word[32 * l +: 32], ticket);
      expect_done(ticket, "staging write under traffic of the block's profile");
      put_looks(100, 8'h70);
    end
    cfg_post(1'b1, tbl_addr(2, row, 3), word[127:96], ticket);
    expect_pending(ticket, "way word write under traffic of the block's profile");
    put(mk_look(8'h60));
    put_looks(300, 8'h70);
    expect_done(ticket, "way word write after a beat of another profile");
    wait_script();

    // action word waits
    row = known_row(3);
    put_looks(600, 8'h70);
    wait_cycles(20);
    cfg_post(1'b0, tbl_addr(3, row, 1), '0, ticket);
    expect_pending(ticket, "action word read under traffic of the block's profile");
    put(mk_idle());
    put_looks(300, 8'h70);
    expect_done(ticket, "action word read after an idle beat");
    wait_script();

    // accesses that take any beat
    put_looks(900, 8'h70);
    wait_cycles(20);
    cfg_post(1'b0, tbl_addr(5, 1, 2), '0, ticket);
    expect_done(ticket, "off block read");
    cfg_post(1'b1, tbl_addr(5, 2, 3), $urandom, ticket);
    expect_done(ticket, "off block write");
    cfg_post(1'b1, blk_addr(2, 1), 32'h0000_00F7, ticket);
    expect_done(ticket, "configuration write");
    cfg_post(1'b0, blk_addr(3, 1), '0, ticket);
    expect_done(ticket, "configuration read");
    cfg_post(1'b0, tbl_addr(0, 2, 3), '0, ticket);
    expect_done(ticket, "stateful read without operations");
    wait_script();
    /*verilator unroll_disable*/
    for (int l = 0; l < 4; l++) cfg_check(tbl_addr(5, 2, l));
  endtask

  // ------------------------------------------------------------------
  // Test support: single entries
  // ------------------------------------------------------------------

  // a key whose rows are known in every way of the profile and whose
  // listed slots (block, entry) are free
  function automatic logic [47:0] free_key(logic [7:0] profile, int blocks [$], int entries [$]);
    int          ways [$];
    logic [47:0] key;
    logic [31:0] crc_a;
    logic [31:0] crc_b;
    int          row;
    bit          ok;
    way_list(profile, ways);
    for (int tries = 0; tries < 400000; tries++) begin
      key = rand48();
      crc_a = crc32(key, POLY_A);
      crc_b = crc32(key, POLY_B);
      ok = 1'b1;
      foreach (ways[i]) if (mem_known[ways[i]][row_of(blk_cfg0[ways[i]], crc_a, crc_b)] != 4'hF) ok = 1'b0;
      foreach (blocks[i]) begin
        row = int'(row_of(blk_cfg0[blocks[i]], crc_a, crc_b));
        if (mem_known[blocks[i]][row] != 4'hF || mem[blocks[i]][row][64 * entries[i] + 63]) ok = 1'b0;
      end
      if (ok) return key;
    end
    fail($sformatf("bench: no free key found for profile %02h", profile));
    return key;
  endfunction

  task automatic put_entry(int b, logic [47:0] key, int e, logic [63:0] entry);
    logic [127:0] word;
    int           row;
    row = int'(row_of(blk_cfg0[b], crc32(key, POLY_A), crc32(key, POLY_B)));
    word = mem[b][row];
    word[64 * e +: 64] = entry;
    load_word(b, row, word);
  endtask

  function automatic logic [63:0] mk_entry(bit valid, int version, logic [11:0] ptr, logic [47:0] key);
    return {valid, 3'(version), ptr, key};
  endfunction

  function automatic void put_key_looks(logic [7:0] profile, logic [47:0] keys [$], int rounds);
    beat_t b;
    for (int r = 0; r < rounds; r++) begin
      foreach (keys[i]) begin
        b = mk_look(profile);
        b.key = keys[i];
        put(b);
      end
    end
  endfunction

  // a pointer that block b answers
  function automatic logic [11:0] ptr_for(int b);
    logic [31:0] c1;
    c1 = blk_cfg1[b];
    if (c1[9:8] == 2'd0) return {c1[17:16], 10'($urandom)};
    if (c1[9:8] == 2'd1) return {c1[18:16], 9'($urandom)};
    return {c1[19:16], 8'($urandom)};
  endfunction

  // ------------------------------------------------------------------
  // Test: tables
  // ------------------------------------------------------------------

  task automatic test_tables();
    logic [47:0]  key;
    logic [47:0]  keys [$];
    logic [127:0] word;
    int           blocks [$];
    int           entries [$];
    int           b;
    int           row;
    int           e;

    set_block(0, f_way(8'h11, 1'b0, 0), 32'h0000_00FF);
    set_block(1, f_way(8'h11, 1'b1, 4), 32'h0000_00FF);
    set_block(2, f_way(8'h11, 1'b0, 0), 32'h0000_00FF);
    set_block(3, f_way(8'h22, 1'b1, 24), 32'h0000_000F);
    set_block(4, f_action(8'h11), f_act1(2, 0, 0));
    set_block(5, f_action(8'h22), f_act1(0, 4, 0));
    set_block(6, f_way(8'h33, 1'b0, 11), 32'h0000_00FF);
    set_block(7, f_action(8'h33), f_act1(1, 5, 0));
    add_ptrs(8'h11, $urandom_range(200), 8, 1);
    add_ptrs(8'h22, $urandom_range(12'h300), 8, 4);
    add_ptrs(8'h33, $urandom_range(12'h100), 8, 2);
    plan_ways(8'h11, 16, 20, 8);
    plan_ways(8'h22, 16, 12, 6);
    plan_ways(8'h33, 16, 12, 6);
    plan_actions(8'h11);
    plan_actions(8'h22);
    plan_actions(8'h33);
    flush_plan();
    gen_profiles = '{8'h11, 8'h22, 8'h33};
    gen_idle_pct = 10;
    gen_hit_pct = 70;
    gen_on = 1'b1;

    // first hit: lowest block, then entry 0
    blocks = '{2, 0};
    entries = '{0, 1};
    key = free_key(8'h11, blocks, entries);
    put_entry(2, key, 0, mk_entry(1'b1, 0, pick_ptr(8'h11), key));
    put_entry(0, key, 1, mk_entry(1'b1, 1, pick_ptr(8'h11), key));
    keys.push_back(key);
    blocks = '{1, 2};
    entries = '{0, 1};
    key = free_key(8'h11, blocks, entries);
    put_entry(1, key, 0, mk_entry(1'b1, 2, pick_ptr(8'h11), key));
    put_entry(2, key, 1, mk_entry(1'b1, 3, pick_ptr(8'h11), key));
    keys.push_back(key);
    blocks = '{0, 0};
    entries = '{0, 1};
    key = free_key(8'h11, blocks, entries);
    row = int'(row_of(blk_cfg0[0], crc32(key, POLY_A), crc32(key, POLY_B)));
    word = mem[0][row];
    word[63:0] = mk_entry(1'b1, 4, pick_ptr(8'h11), key);
    word[127:64] = mk_entry(1'b1, 5, pick_ptr(8'h11), key);
    load_word(0, row, word);
    keys.push_back(key);
    blocks = '{0, 1};
    entries = '{0, 1};
    key = free_key(8'h11, blocks, entries);
    put_entry(0, key, 0, mk_entry(1'b0, 6, pick_ptr(8'h11), key));
    put_entry(1, key, 1, mk_entry(1'b1, 7, pick_ptr(8'h11), key));
    keys.push_back(key);
    put_key_looks(8'h11, keys, 6);
    wait_script();
    /*verilator unroll_disable*/
    foreach (keys[i]) hit_pool[8'h11].push_back(keys[i]);

    // entry delete and restore
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      key = hit_pool[8'h33][i];
      b = find_entry(8'h33, key, row, e);
      if (b < 0) continue;
      keys = '{key};
      word = mem[b][row];
      word[64 * e + 63] = 1'b0;
      load_word(b, row, word);
      put_key_looks(8'h33, keys, 4);
      wait_script();
      word[64 * e + 63] = 1'b1;
      load_word(b, row, word);
      put_key_looks(8'h33, keys, 4);
      wait_script();
    end
    delete_key(8'h33, 0);

    // version mask under traffic
    keys.delete();
    /*verilator unroll_disable*/
    for (int v = 0; v < 8; v++) begin
      blocks = '{3};
      entries = '{v % 2};
      key = free_key(8'h22, blocks, entries);
      put_entry(3, key, v % 2, mk_entry(1'b1, v, pick_ptr(8'h22), key));
      keys.push_back(key);
    end
    put_key_looks(8'h22, keys, 12);
    cfg_write(blk_addr(3, 1), 32'h0000_00F0);
    put_key_looks(8'h22, keys, 12);
    cfg_write(blk_addr(3, 1), 32'h0000_0081);
    put_key_looks(8'h22, keys, 4);
    wait_script();
    /*verilator unroll_disable*/
    foreach (keys[i]) hit_pool[8'h22].push_back(keys[i]);

    // cuckoo moves under traffic
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) move_key(8'h11, $urandom_range(hit_pool[8'h11].size() - 1));
    install_keys(8'h11, 2);
    install_keys(8'h33, 2);

    // readback
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      b = i % 2 == 0 ? $urandom_range(3) : 4 + $urandom_range(1);
      row = known_row(b);
      if (row >= 0) for (int l = 0; l < 4; l++) cfg_check(tbl_addr(b, row, l));
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < 4; l++) cfg_check(A_STAGE0 + 16'(l));
    wait_cycles(200);

    // table load after a core reset
    keys.delete();
    blocks.delete();
    entries.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) keys.push_back(free_key(8'h11, blocks, entries));
    save_config();
    core_reset(5);
    wait_cycles(4);

    // the first access may be dropped, so it is a read
    cfg_check(A_STATUS);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      key = keys[i];
      row = int'(row_of(saved_cfg0[0], crc32(key, POLY_A), crc32(key, POLY_B)));
      word = rand128();
      word[63:0] = mk_entry(1'b1, $urandom_range(7), pick_ptr(8'h11), key);
      word[127] = 1'b0;
      load_word(0, row, word);
      /*verilator unroll_disable*/
      for (int l = 0; l < 4; l++) cfg_check(tbl_addr(0, row, l));
      hit_pool[8'h11].push_back(key);
    end
    restore_config();
    wait_cycles(600);
    cfg_check(A_STATUS);
  endtask

  // ------------------------------------------------------------------
  // Test: config
  // ------------------------------------------------------------------

  // Block b takes kind (b + p) mod 7 in phase p, so that over the seven
  // phases every block serves every kind.
  task automatic test_config();
    logic [7:0]  profile;
    logic [31:0] c0;
    logic [31:0] c1;
    int          kind;
    int          found;
    int          other;
    int          owner;
    logic [5:0]  bank;
    logic [31:0] kept;
    bit          seen [NB][KINDS];

    /*verilator unroll_disable*/
    for (int b = 0; b < NB; b++) for (int k = 0; k < KINDS; k++) seen[b][k] = 1'b0;
    sweep_status();
    sweep_registers();
    ptr_in_turn = 1'b1;

    /*verilator unroll_disable*/
    for (int phase = 0; phase < KINDS; phase++) begin
      profile = 8'h80 + 8'(phase);

      // next kind through off
      /*verilator unroll_disable*/
      for (int b = 0; b < NB; b++) begin
        kind = (b + phase) % KINDS;
        if (blk_cfg0[b][1:0] != 2'd0) cfg_write(blk_addr(b, 0), blk_cfg0[b] & ~32'h3);
        if (kind <= KIND_WAY_B) begin
          c0 = f_way(profile, kind == KIND_WAY_B, 3 * phase + 2);
          c1 = (b % 4 == 0) ? 32'h0000_00FE : 32'h0000_00FF;
        end else if (kind < KIND_STATEFUL) begin
          c0 = f_action(profile);
          c1 = f_act1(kind - KIND_ACTION, (3 * b + phase) % 8, (b + 5 * phase) % 16);
        end else begin
          c0 = f_state(profile);
          c1 = f_state1(kind - KIND_STATEFUL, 10 + b);
          /*verilator unroll_disable*/
          for (int r = 0; r < 2; r++) plan_state(b, 16 * r + b, 40);
          flush_plan();
        end
        cfg_write(blk_addr(b, 1), c1);
        cfg_write(blk_addr(b, 0), c0);
        seen[b][kind] = 1'b1;
      end
      cfg_write(A_CTRL0, f_ctrl(8'h90 + 8'(phase), phase % 5, 1'b1));
      cfg_write(A_CTRL1, f_ctrl(8'hA0 + 8'(phase), (phase + 1) % 5, 1'b1));
      cfg_write(A_CMP0, 32'd3);
      cfg_write(A_CMP1, 32'd4);

      // tables of this phase
      gen_on = 1'b0;
      wait_cycles(LATENCY + 2);
      clear_pools();
      /*verilator unroll_disable*/
      for (int b = 0; b < NB; b++) begin
        if (blk_cfg0[b][1:0] == 2'd2) begin
          ptr_pool[profile].push_back(ptr_for(b));
          ptr_pool[profile].push_back(ptr_for(b));
        end
        if (blk_cfg0[b][1:0] == 2'd3) begin
          add_sidx(int'(blk_cfg1[b][20]), 10 + b, b);
          add_sidx(int'(blk_cfg1[b][20]), 10 + b, 16 + b);
        end
      end
      ptr_pool[profile].push_back(12'hFFF);
      plan_ways(profile, 12, 20, 6);
      plan_actions(profile);
      flush_plan();
      gen_profiles = '{profile};
      gen_op_profile[0] = 8'h90 + 8'(phase);
      gen_op_profile[1] = 8'hA0 + 8'(phase);
      gen_op_pct[0] = 30;
      gen_op_pct[1] = 30;
      gen_idle_pct = 5;
      gen_hit_pct = 80;
      gen_on = 1'b1;
      wait_cycles(300);

      // refused role changes
      /*verilator unroll_disable*/
      for (int r = 1; r < 4; r++) begin
        found = -1;
        /*verilator unroll_disable*/
        for (int b = 0; b < NB; b++) if (found < 0 && blk_cfg0[b][1:0] == 2'(r)) found = b;
        /*verilator unroll_disable*/
        for (int role = 1; role < 4; role++) begin
          if (role == r) continue;
          cfg_write(blk_addr(found, 0), (blk_cfg0[found] & ~32'h3) | 32'(role) | 32'h0000_0F00);
          cfg_check(blk_addr(found, 0));
          cfg_check(A_STATUS);
        end
        cfg_write(A_STATUS, 32'h2);
        cfg_check(A_STATUS);
      end

      // refused owner and shared bank
      /*verilator unroll_disable*/
      for (int b = 0; b < NB; b++) begin
        if (blk_cfg0[b][1:0] != 2'd3) continue;
        c1 = blk_cfg1[b];
        cfg_write(blk_addr(b, 1), c1 ^ 32'h0010_0000);
        cfg_check(blk_addr(b, 1));
        cfg_write(blk_addr(b, 1), c1 ^ 32'h0010_00FF);
        cfg_check(blk_addr(b, 1));
        /*verilator unroll_disable*/
        for (other = 0; other < NB; other++) begin
          if (other == b || blk_cfg0[other][1:0] != 2'd3) continue;
          cfg_write(blk_addr(b, 1), (c1 & ~32'h3F00_0000) | (blk_cfg1[other] & 32'h3F00_0000));
          cfg_check(blk_addr(b, 1));
          cfg_check(A_STATUS);
          cfg_write(blk_addr(b, 1), c1);
        end
        cfg_write(A_STATUS, 32'h2);
        cfg_check(A_STATUS);
      end

      // field changes of active blocks
      /*verilator unroll_disable*/
      for (int b = 0; b < NB; b++) begin
        if (blk_cfg0[b][1:0] == 2'd1) begin
          cfg_write(blk_addr(b, 1), blk_cfg1[b] ^ 32'h0000_0003);
          cfg_write(blk_addr(b, 0), blk_cfg0[b]);
        end
        if (blk_cfg0[b][1:0] == 2'd2) cfg_write(blk_addr(b, 1), blk_cfg1[b] ^ 32'h0000_5000);
        if (blk_cfg0[b][1:0] == 2'd3) cfg_write(blk_addr(b, 1), blk_cfg1[b] ^ 32'h0000_30F0);
      end

      // off and back under traffic
      found = -1;
      /*verilator unroll_disable*/
      for (int b = 0; b < NB; b++) if (found < 0 && blk_cfg0[b][1:0] == 2'd1) found = b;
      c0 = blk_cfg0[found];
      cfg_write(blk_addr(found, 0), c0 & ~32'h3);
      wait_cycles(40);
      cfg_write(blk_addr(found, 0), c0);
      /*verilator unroll_disable*/
      for (int b = 0; b < NB; b++) cfg_check(blk_addr(b, 1));
      sweep_block_aliases(phase);
      wait_cycles(300);
    end

    drain();

    // shared stateful bank, every block and bank bit
    // The second pass takes the other owner and the complement of the bank,
    // so that every bank bit of every block is compared at both values.
    save_config();
    /*verilator unroll_disable*/
    for (int b = 0; b < NB; b++) if (blk_cfg0[b][1:0] != 2'd0) cfg_write(blk_addr(b, 0), blk_cfg0[b] & ~32'h3);
    cfg_write(A_STATUS, 32'h2);
    /*verilator unroll_disable*/
    for (int e = 0; e < NB; e++) begin
      /*verilator unroll_disable*/
      for (int pass = 0; pass < 2; pass++) begin
        owner = (e + pass) % 2;
        bank = (e % 2 == 0 ? 6'h2A : 6'h15) ^ 6'(e);
        if (pass == 1) bank = ~bank;
        other = (e + 1 + 5 * pass) % NB;
        set_block(e, f_state(8'hB0), f_state1(owner, int'(bank)));

        // same owner and bank
        kept = blk_cfg0[other];
        cfg_write(blk_addr(other, 1), f_state1(owner, int'(bank)));
        cfg_write(blk_addr(other, 0), f_state(8'hB1));
        expect_read(blk_addr(other, 0), kept, $sformatf("block %0d made stateful on ALU%0d bank %0d of block %0d",
                                                          other, owner, bank, e));
        expect_status(32'h2, 32'h2, $sformatf("block %0d on ALU%0d bank %0d of block %0d", other, owner, bank, e));
        cfg_write(A_STATUS, 32'h2);
        expect_status(32'h2, 32'h0, "ROLE_ERROR after its clear");

        // one bank bit away
        /*verilator unroll_disable*/
        for (int j = 0; j < 6; j++) begin
          cfg_write(blk_addr(other, 1), f_state1(owner, int'(bank ^ (6'h1 << j))));
          cfg_write(blk_addr(other, 0), f_state(8'hB1));
          expect_read(blk_addr(other, 0), f_state(8'hB1), $sformatf("block %0d on ALU%0d bank %0d beside bank %0d of block %0d",
                                                                   other, owner, bank ^ (6'h1 << j), bank, e));
          expect_status(32'h2, 32'h0, $sformatf("block %0d on ALU%0d bank %0d beside bank %0d of block %0d",
                                                other, owner, bank ^ (6'h1 << j), bank, e));
          block_off(other);
        end

        // other owner
        cfg_write(blk_addr(other, 1), f_state1(1 - owner, int'(bank)));
        cfg_write(blk_addr(other, 0), f_state(8'hB1));
        expect_read(blk_addr(other, 0), f_state(8'hB1), $sformatf("block %0d on ALU%0d bank %0d of block %0d on ALU%0d",
                                                                 other, 1 - owner, bank, e, owner));
        expect_status(32'h2, 32'h0, $sformatf("block %0d on ALU%0d bank %0d of block %0d on ALU%0d",
                                              other, 1 - owner, bank, e, owner));
        block_off(other);
        block_off(e);
      end
    end
    restore_config();
    /*verilator unroll_disable*/
    for (int b = 0; b < NB; b++) begin
      expect_read(blk_addr(b, 0), saved_cfg0[b], $sformatf("block %0d BLK_CFG0 after the bank sweep", b));
      expect_read(blk_addr(b, 1), saved_cfg1[b], $sformatf("block %0d BLK_CFG1 after the bank sweep", b));
    end

    /*verilator unroll_disable*/
    for (int b = 0; b < NB; b++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < KINDS; k++) begin
        if (!seen[b][k]) fail($sformatf("bench: block %0d never was a %s block", b, kind_name(k)));
        else if (served[b][k] == 0) fail($sformatf("bench: block %0d never served a beat as a %s block", b, kind_name(k)));
      end
    end
    sweep_registers();
  endtask

  // ------------------------------------------------------------------
  // Test: lanes
  // ------------------------------------------------------------------

  task automatic test_lanes();
    int          width [NB];
    int          lane [NB];
    int          bank [NB];
    logic [7:0]  profile;
    logic [11:0] low;
    int          bits;
    int          kind;

    // widths, start lanes and banks
    width = '{0, 2, 2, 2, 1, 0, 1, 2, 0, 1, 0, 2};
    lane  = '{0, 5, 6, 7, 7, 7, 0, 4, 6, 1, 2, 3};
    bank  = '{0, 1, 2, 3, 4, 3, 5, 0, 0, 1, 2, 12};
    set_block(0, f_way(8'h11, 1'b1, 7), 32'h0000_00FF);
    /*verilator unroll_disable*/
    for (int b = 1; b < NB; b++) set_block(b, f_action(8'h11), f_act1(width[b], lane[b], bank[b]));
    /*verilator unroll_disable*/
    for (int b = 1; b < NB; b++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) ptr_pool[8'h11].push_back(ptr_for(b));
    end
    ptr_pool[8'h11].push_back(12'hD55);
    ptr_in_turn = 1'b1;
    plan_ways(8'h11, 24, 48, 6, 0);
    plan_actions(8'h11);
    flush_plan();
    gen_profiles = '{8'h11};
    gen_idle_pct = 5;
    gen_hit_pct = 85;
    gen_on = 1'b1;
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 4; phase++) begin
      if (phase > 0) begin
        /*verilator unroll_disable*/
        for (int b = 1; b < NB; b++) cfg_write(blk_addr(b, 1), f_act1(width[b], (lane[b] + 3 * phase) % 8, bank[b]));
      end
      wait_cycles(600);
    end
    drain();
    /*verilator unroll_disable*/
    for (int w = 0; w < 3; w++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 8; l++) begin
        if (!lane_seen[w][l]) fail($sformatf("bench: no %0d-bit result placed at lane %0d", 32 << w, l));
      end
    end

    // Bank compare: every value of the pointer's bank bits against every
    // block, with data in the row that a block ignoring its bank would
    // read. The two 128-bit phases give each block both values of each
    // bank bit.
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 4; phase++) begin
      kind = KIND_ACTION + (phase < 2 ? phase : 2);
      bits = 2 + kind - KIND_ACTION;
      profile = 8'h12 + 8'(phase);
      cfg_write(blk_addr(0, 0), f_way(profile, phase[0], 3 + 4 * phase));
      /*verilator unroll_disable*/
      for (int b = 1; b < NB; b++) begin
        lane[b] = (b + 3 * phase) % 8;
        bank[b] = (5 * b + 3 * phase) % 16;
        if (phase == 3) bank[b] = ~(5 * b + 6) & 15;
        bank[b] = (bank[b] & ((1 << bits) - 1)) | ($urandom_range(15) & ~((1 << bits) - 1) & 15);
        cfg_write(blk_addr(b, 1), f_act1(kind - KIND_ACTION + (phase == 3 ? 1 : 0), lane[b], bank[b]));
        cfg_write(blk_addr(b, 0), f_action(profile));
        served[b][kind] = 0;
      end
      low = 12'($urandom);
      /*verilator unroll_disable*/
      for (int prefix = 0; prefix < (1 << bits); prefix++) begin
        ptr_pool[profile].push_back(12'(prefix << (12 - bits)) | (low & 12'((1 << (12 - bits)) - 1)));
      end
      plan_ways(profile, 48, 3 << bits, 6, 0);
      plan_actions(profile, 1'b1);
      flush_plan();
      gen_profiles = '{profile};
      gen_on = 1'b1;
      wait_cycles(300 + 40 * (1 << bits));
      drain();
      /*verilator unroll_disable*/
      for (int b = 1; b < NB; b++) begin
        if (served[b][kind] == 0) fail($sformatf("bench: block %0d never answered as a %s block of bank %0h",
                                                 b, kind_name(kind), bank[b]));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Test: core_reset
  // ------------------------------------------------------------------

  // word of block b with a new entry for key
  function automatic logic [127:0] word_with_key(int b, logic [47:0] key, output int row);
    logic [127:0] word;
    row = int'(row_of(blk_cfg0[b], crc32(key, POLY_A), crc32(key, POLY_B)));
    word = mem[b][row];
    if (!word[63]) word[63:0] = mk_entry(1'b1, $urandom_range(7), pick_ptr(8'h11), key);
    else word[127:64] = mk_entry(1'b1, $urandom_range(7), pick_ptr(8'h11), key);
    return word;
  endfunction

  task automatic stage_word(logic [127:0] word, int b, int row);
    /*verilator unroll_disable*/
    for (int l = 0; l < 3; l++) begin
      if ($urandom_range(1) == 1) cfg_write(A_STAGE0 + 16'(l), word[32 * l +: 32]);
      else cfg_write(tbl_addr(b, row, l), word[32 * l +: 32]);
    end
  endtask

  task automatic test_core_reset();
    logic [47:0]  key;
    logic [47:0]  keys [$];
    logic [127:0] word;
    logic [127:0] old_word;
    logic [31:0]  old_stage;
    logic [31:0]  rdata;
    bit           served;
    int           blocks [$];
    int           entries [$];
    int           row;
    int           ticket;

    set_block(0, f_way(8'h11, 1'b0, 0), 32'h0000_00FF);
    set_block(1, f_way(8'h11, 1'b1, 9), 32'h0000_00FF);
    set_block(2, f_action(8'h11), f_act1(2, 6, 0));
    set_block(5, f_action(8'h11), f_act1(0, 1, 0));
    cfg_write(blk_addr(3, 1), f_state1(0, 2));
    cfg_write(blk_addr(4, 1), f_state1(1, 3));
    /*verilator unroll_disable*/
    for (int r = 0; r < 6; r++) begin
      plan_state(3, r, 40);
      plan_state(4, r, 40);
      add_sidx(0, 2, r);
      add_sidx(1, 3, r);
    end
    add_ptrs(8'h11, $urandom_range(200), 8, 1);
    plan_ways(8'h11, 16, 20, 8);
    plan_actions(8'h11);
    flush_plan();
    cfg_write(blk_addr(3, 0), f_state(8'h22));
    cfg_write(blk_addr(4, 0), f_state(8'h33));
    cfg_write(A_CTRL0, f_ctrl(8'h22, 0, 1'b1));
    cfg_write(A_CTRL1, f_ctrl(8'h33, 1, 1'b1));
    cfg_write(A_CMP0, 32'd7);
    save_config();
    gen_profiles = '{8'h11};
    gen_op_profile[0] = 8'h22;
    gen_op_profile[1] = 8'h33;
    gen_op_pct[0] = 40;
    gen_op_pct[1] = 40;
    gen_idle_pct = 0;
    gen_on = 1'b1;
    wait_cycles(200);

    // reset between staging and commit
    key = free_key(8'h11, blocks, entries);
    word = word_with_key(0, key, row);
    stage_word(word, 0, row);
    core_reset(6);
    while (cyc < c_rise + 2) @(posedge clk_core);
    expect_read_or_drop(A_STATUS, 32'h1, "STATUS in the first access after a core reset", served);
    wait_after_core_reset();
    if (!served) expect_read(A_STATUS, 32'h1, "STATUS after a read dropped by a core reset");
    /*verilator unroll_disable*/
    for (int b = 0; b < NB; b++) begin
      expect_read(blk_addr(b, 0), 32'h0, "BLK_CFG0 after a core reset");
      expect_read(blk_addr(b, 1), 32'h0, "BLK_CFG1 after a core reset");
    end
    expect_read(A_CTRL0, 32'h0, "SALU0_CTRL after a core reset");
    expect_read(A_CMP0, 32'h0, "SALU0_COMPARE after a core reset");
    expect_read(A_CTRL1, 32'h0, "SALU1_CTRL after a core reset");
    /*verilator unroll_disable*/
    for (int l = 0; l < 3; l++) expect_read(A_STAGE0 + 16'(l), word[32 * l +: 32], "staging after a core reset");
    settle_uncertain();
    cfg_write(tbl_addr(0, row, 3), word[127:96]);
    /*verilator unroll_disable*/
    for (int l = 0; l < 4; l++) expect_read(tbl_addr(0, row, l), word[32 * l +: 32], "word committed after a core reset");
    hit_pool[8'h11].push_back(key);
    restore_config();
    wait_cycles(300);
    cfg_write(A_STATUS, 32'h1);
    expect_read(A_STATUS, 32'h0, "STATUS after clearing CORE_RESET");

    // Reset while a commit waits. No beat left the way free before the
    // reset, so the commit was not made, and it is dropped after it.
    gen_op_pct[0] = 0;
    gen_op_pct[1] = 0;
    wait_cycles(20);
    key = free_key(8'h11, blocks, entries);
    word = word_with_key(0, key, row);
    stage_word(word, 0, row);
    if (mem_known[0][row] != 4'hF || !stage_known[3]) fail("bench: way word or STAGE3 not known before the commit");
    old_word = mem[0][row];
    old_stage = stage[3];
    cfg_post(1'b1, tbl_addr(0, row, 3), word[127:96], ticket);
    wait_cycles(60);
    if (completed > ticket) fail("way word commit completed while every beat had the block's profile");
    core_reset(5);
    cfg_wait(ticket, rdata);
    if (results_class[ticket] != REQ_BEFORE) fail("bench: the held commit was not accepted before the core reset");
    wait_after_core_reset();
    expect_word(0, row, old_word, "commit held off until a core reset");

    // The reset empties the beat in P3 before it reaches the register
    // file, so the commit can be inserted at the fourth clk_core edge after
    // the fall. Its STAGE3 write there stands, its macro write one edge
    // later is not made.
    cfg_read(A_STAGE0 + 16'd3, rdata);
    if (rdata !== old_stage && rdata !== word[127:96]) begin
      fail($sformatf("STAGE3 after a commit held off until a core reset reads %08h, expected %08h or %08h", rdata,
                     old_stage, word[127:96]));
    end
    if (rdata === word[127:96]) $display("INFO commit held off until a core reset wrote STAGE3, and not the word");

    // software repeats the commit, which writes the staged word
    cfg_write(tbl_addr(0, row, 3), word[127:96]);
    expect_word(0, row, word, "commit repeated after a core reset");
    hit_pool[8'h11].push_back(key);
    restore_config();
    gen_op_pct[0] = 40;
    gen_op_pct[1] = 40;
    wait_cycles(300);

    // reset during accesses
    cfg_post(1'b0, blk_addr(2, 1), '0, ticket);
    wait_cycles($urandom_range(20, 2));
    core_reset(4);
    cfg_wait(ticket, rdata);
    if (!stage_known[1]) fail("bench: STAGE1 not known before the staging write");
    old_stage = stage[1];
    cfg_post(1'b1, A_STAGE0 + 16'd1, 32'h5EED_0001, ticket);
    wait_cycles($urandom_range(20, 2));
    core_reset(4);
    cfg_wait(ticket, rdata);
    wait_after_core_reset();
    cfg_read(A_STAGE0 + 16'd1, rdata);
    if (rdata !== 32'h5EED_0001 && (rdata !== old_stage || results_class[ticket] == REQ_NORMAL)) begin
      fail($sformatf("staging write across a core reset: STAGE1 reads %08h, expected 5eed0001%s", rdata,
                     results_class[ticket] == REQ_NORMAL ? "" : $sformatf(" or %08h", old_stage)));
    end
    settle_uncertain();
    restore_config();
    wait_cycles(200);

    // two resets, then a table load
    keys.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) keys.push_back(free_key(8'h11, blocks, entries));
    core_reset(4);
    wait_cycles(3);
    core_reset(6);
    wait_after_core_reset();
    settle_uncertain();
    /*verilator unroll_disable*/
    foreach (keys[i]) begin
      row = int'(row_of(saved_cfg0[1], crc32(keys[i], POLY_A), crc32(keys[i], POLY_B)));
      word = rand128();
      word[127:64] = mk_entry(1'b1, $urandom_range(7), pick_ptr(8'h11), keys[i]);
      word[63] = 1'b0;
      load_word(1, row, word);
      hit_pool[8'h11].push_back(keys[i]);
    end
    restore_config();
    wait_cycles(400);

    // reset with the west bus idle
    drain();
    core_reset(4);
    wait_cycles(20);
    cfg_check(A_STATUS);
    restore_config();
    gen_on = 1'b1;
    wait_cycles(200);
    cfg_write(A_STATUS, 32'hF);
    cfg_check(A_STATUS);

    // requests against the reset pin, with the west bus idle
    drain();
    reset_lane_write();
    reset_request_edges();
    reset_request_wait();
  endtask

  // ------------------------------------------------------------------
  // Test: core_reset, a stateful lane write across a core reset
  // ------------------------------------------------------------------

  localparam int LW_BLOCK = 9;
  localparam int LW_BANK  = 13;
  localparam int LW_ROW   = 77;

  localparam logic [127:0] LW_STAGED = 128'hD000_0000_C000_0000_B000_0000_A000_0000;

  int lw_made [4][2];
  int lw_kept [4][2];

  // The row is loaded through staging while the block is off, and the
  // staging registers then take values of their own.
  task automatic lane_write_setup(logic [127:0] base);
    if (mem_known[LW_BLOCK][LW_ROW] != 4'hF || mem[LW_BLOCK][LW_ROW] != base) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < 4; l++) cfg_write(tbl_addr(LW_BLOCK, LW_ROW, l), base[32 * l +: 32]);
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < 4; l++) begin
      if (!stage_known[l] || stage[l] != LW_STAGED[32 * l +: 32]) cfg_write(A_STAGE0 + 16'(l), LW_STAGED[32 * l +: 32]);
    end
    cfg_write(blk_addr(LW_BLOCK, 1), f_state1(0, LW_BANK));
    cfg_write(blk_addr(LW_BLOCK, 0), f_state(8'h00));
  endtask

  // One write of lane into the stateful word, raised on a free port at a
  // clk_cfg edge of the given parity, with rst_core_n falling step core
  // cycles after 0.5 ns from the rise of cfg_req.
  task automatic lane_write_round(input int lane, input int parity, input int step, output bit after_ack,
                                  output int phase_ps, output real fall_ns);
    logic [127:0] base;
    logic [127:0] got;
    logic [127:0] got_stage;
    logic [31:0]  value;
    logic [31:0]  rdata;
    logic [31:0]  suffix;
    int           ticket;
    int           first;

    suffix = lane == 3 ? 32'd1 : 32'd0;
    base = {32'h4444_0000 | suffix, 32'h3333_0000 | suffix, 32'h2222_0000 | suffix, 32'h1111_0000 | suffix};
    value = 32'h5EED_0000 | suffix;
    lane_write_setup(base);

    // raise cfg_req at the next edge of the parity
    wait_port_idle();
    wait_cfg_cycles(4);
    while (ccyc % 2 == parity) @(posedge clk_cfg);
    first = ack_rises;
    cfg_post(1'b1, tbl_addr(LW_BLOCK, LW_ROW, lane), value, ticket);
    while (cstate != C_WAIT_ACK) @(posedge clk_core);
    if (req_last_ps != req_first_ps) fail("bench: lane write raised while the port may be busy");
    phase_ps = int'((req_first_ps - longint'(core_low_ns * 1000.0)) % longint'(period_ps));

    // core reset of five cycles
    timed_reset_offset = 0;
    timed_reset_low = 5;
    timed_reset_time = real'(req_raise_ps + 500 + longint'(step * period_ps)) / 1000.0;
    timed_reset_armed = 1'b1;
    while (timed_reset_armed || !rst_core_n) @(posedge clk_core);
    fall_ns = real'(core_fall_ps - req_raise_ps) / 1000.0;
    cfg_wait(ticket, rdata);
    if (ack_rises - first != 1) fail($sformatf("cfg_ack rose %0d times for one lane write across a core reset", ack_rises - first));
    after_ack = core_fall_ps > results_ack_ps[ticket];
    if (!after_ack && results_class[ticket] != REQ_BEFORE) fail("bench: lane write not taken as in flight at the core reset");

    // read back once the reset can drop no request
    wait_after_core_reset();
    /*verilator unroll_disable*/
    for (int l = 0; l < 4; l++) begin
      cfg_read(tbl_addr(LW_BLOCK, LW_ROW, l), rdata);
      got[32 * l +: 32] = rdata;
    end
    /*verilator unroll_disable*/
    for (int l = 0; l < 4; l++) begin
      cfg_read(A_STAGE0 + 16'(l), rdata);
      got_stage[32 * l +: 32] = rdata;
    end
    if (ack_rises - first != 9) fail($sformatf("cfg_ack rose %0d times for 9 accesses", ack_rises - first));

    // the addressed lane is old or new, everything else is unchanged
    /*verilator unroll_disable*/
    for (int l = 0; l < 4; l++) begin
      if (l != lane && got[32 * l +: 32] !== base[32 * l +: 32]) begin
        fail($sformatf("lane %0d write, reset %.1f ns after cfg_req: lane %0d reads %08h, expected %08h", lane, fall_ns, l,
                       got[32 * l +: 32], base[32 * l +: 32]));
      end
      if (got_stage[32 * l +: 32] !== LW_STAGED[32 * l +: 32]) begin
        fail($sformatf("lane %0d write, reset %.1f ns after cfg_req: STAGE%0d reads %08h, expected %08h", lane, fall_ns, l,
                       got_stage[32 * l +: 32], LW_STAGED[32 * l +: 32]));
      end
    end
    if (got[32 * lane +: 32] === value) begin
      lw_made[lane][parity]++;
    end else if (got[32 * lane +: 32] === base[32 * lane +: 32] && !after_ack) begin
      lw_kept[lane][parity]++;
    end else begin
      fail($sformatf("lane %0d write, reset %.1f ns after cfg_req%s: lane reads %08h, expected %08h%s", lane, fall_ns,
                     after_ack ? " and after cfg_ack" : "", got[32 * lane +: 32], value,
                     after_ack ? "" : $sformatf(" or %08h", base[32 * lane +: 32])));
    end
  endtask

  // The two parities of the clk_cfg edge give the two phases against
  // clk_core, about half a core cycle apart, which drift slowly.
  task automatic reset_lane_write();
    bit  after_ack;
    int  past [2];
    int  rounds;
    int  phase_ps;
    int  phase_low [2];
    int  phase_high [2];
    int  switch_step [2];
    real fall_ns;
    real last_ns;
    int  made;
    int  kept;

    case_start("core_reset_lane_write");
    cfg_write(A_CTRL0, 32'h0);
    cfg_write(A_CTRL1, 32'h0);
    ack_watch = 1'b1;
    rounds = 0;
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 4; lane++) begin
      past = '{0, 0};
      switch_step = '{-1, -1};
      phase_low = '{period_ps, period_ps};
      phase_high = '{-1, -1};
      last_ns = 0.0;
      /*verilator unroll_disable*/
      for (int step = 0; step < 60 && (past[0] < 2 || past[1] < 2); step++) begin
        /*verilator unroll_disable*/
        for (int parity = 0; parity < 2; parity++) begin
          made = lw_made[lane][parity];
          lane_write_round(lane, parity, step, after_ack, phase_ps, fall_ns);
          if (lw_made[lane][parity] > made && switch_step[parity] < 0) switch_step[parity] = step;
          if (after_ack) past[parity]++;
          if (phase_ps < phase_low[parity]) phase_low[parity] = phase_ps;
          if (phase_ps > phase_high[parity]) phase_high[parity] = phase_ps;
          if (fall_ns > last_ns) last_ns = fall_ns;
          rounds++;
        end
      end
      /*verilator unroll_disable*/
      for (int parity = 0; parity < 2; parity++) begin
        $display("INFO lane %0d, cfg_req sampled %0d to %0d ps after a clk_core edge: made from reset %0d, %0d made, %0d not made",
                 lane, phase_low[parity], phase_high[parity], switch_step[parity], lw_made[lane][parity],
                 lw_kept[lane][parity]);
        if (past[parity] < 2) fail("bench: the core reset never fell after cfg_ack of the lane write");
      end
      $display("INFO lane %0d: core reset from 0.5 to %.1f ns after cfg_req in steps of one clk_core cycle", lane, last_ns);
    end
    ack_watch = 1'b0;
    made = 0;
    kept = 0;
    foreach (lw_made[l, p]) begin
      made += lw_made[l][p];
      kept += lw_kept[l][p];
    end
    $display("INFO core reset across a stateful lane write: %0d reset moments, write made %0d, not made %0d",
             rounds, made, kept);
    if (kept == 0 || made == 0) fail("bench: the lane write was not seen both made and not made");
    case_end();
  endtask

  // ------------------------------------------------------------------
  // Test: core_reset, requests raised at clk_cfg edges around the pin
  // ------------------------------------------------------------------

  // A write of SALU0_COMPARE is raised on a free port before the pin falls,
  // in reset or after the rise. Dropped, or served before the reset, it
  // leaves the reset value 0.
  task automatic reset_request_edges();
    logic [31:0] value;
    logic [31:0] rdata;
    int          ticket;
    int          cls;
    int          seen [5];
    int          low;
    int          lead;
    int          late_drops;
    string       text;

    case_start("core_reset_request_edges");
    ack_watch = 1'b1;
    foreach (seen[c]) seen[c] = 0;
    late_drops = 0;

    // resets of 4 to 12 cycles, cfg_req 0 to 5 clk_cfg edges after the
    // pin, and last six with cfg_req ahead of the pin
    /*verilator unroll_disable*/
    for (int round = 0; round < 60; round++) begin
      low = round < 54 ? 4 + round / 6 : 4 + round % 3;
      lead = round < 54 ? round % 6 : -1;
      value = $urandom | 32'h1;
      wait_port_idle();
      wait_cfg_cycles(4);
      if (lead >= 0) begin
        // pin first, then cfg_req lead clk_cfg edges later
        core_reset_request = low;
        repeat (lead) @(posedge clk_cfg);
        cfg_post(1'b1, A_CMP0, value, ticket);
      end else begin
        // cfg_req first, then the pin
        cfg_post(1'b1, A_CMP0, value, ticket);
        while (cstate != C_WAIT_ACK) @(posedge clk_core);
        wait_cycles(1 + 3 * (round - 54));
        core_reset_request = low;
      end
      cfg_wait(ticket, rdata);
      while (core_reset_request > 0 || !rst_core_n) @(posedge clk_core);
      cls = results_class[ticket];
      if (cls == REQ_OPEN) fail("bench: SALU0_COMPARE write raised while the port may be busy");
      seen[cls]++;
      if (cls == REQ_DROPPED && req_first_ps > core_rise_ps) late_drops++;
      text = $sformatf("SALU0_COMPARE write raised %.1f ns from the fall of rst_core_n (%0d cycles low), first sampled %.1f ns from the rise",
                       real'(req_raise_ps - core_fall_ps) / 1000.0, low, real'(req_first_ps - core_rise_ps) / 1000.0);
      wait_after_core_reset();
      cfg_read(A_CMP0, rdata);
      case (cls)
        REQ_NORMAL:  if (rdata !== value) fail($sformatf("%s: reads %08h, expected %08h", text, rdata, value));
        REQ_AFTER:   if (rdata !== value && rdata !== 32'd0) fail($sformatf("%s: reads %08h, expected %08h or 0", text, rdata, value));
        default:     if (rdata !== 32'd0) fail($sformatf("%s: reads %08h, expected 0", text, rdata));
      endcase
    end
    ack_watch = 1'b0;
    $display("INFO requests around the core reset pin: in flight %0d, dropped %0d (%0d accepted after the rise), dropped or served %0d, served %0d",
             seen[REQ_BEFORE], seen[REQ_DROPPED], late_drops, seen[REQ_AFTER], seen[REQ_NORMAL]);
    if (seen[REQ_BEFORE] == 0 || late_drops == 0 || seen[REQ_DROPPED] == late_drops || seen[REQ_AFTER] == 0
        || seen[REQ_NORMAL] == 0) begin
      fail("bench: requests around the core reset pin did not reach every case of the rule");
    end
    case_end();
  endtask

  // ------------------------------------------------------------------
  // Test: core_reset, requests that wait through a core reset
  // ------------------------------------------------------------------

  // Round trips of free-port reads in clk_cfg cycles, two from the round
  // before and two from the current one
  int wait_trip_before [2];
  int wait_trip_after [2];

  // outcomes of the raised request
  int wait_trials;
  int wait_bound_dropped;
  int wait_bound_served;
  int wait_held;
  int wait_later;
  int wait_estimates;
  int wait_two_edges;
  int wait_latest_low;
  int wait_latest_high;
  int wait_probes [6];
  int wait_taken [6];

  function automatic int cfg_parity(longint edge_ps);
    return int'(((edge_ps - CFG_FIRST_PS) / CFG_PERIOD_PS) % 2);
  endfunction

  // clk_cfg edge edge_ps counted from t: 1 is the first edge after t
  function automatic int cfg_edges_from(longint t, longint edge_ps);
    return int'((edge_ps - cfg_edge_after(t, 1)) / CFG_PERIOD_PS) + 1;
  endfunction

  // A read raised on a free port so that the edge that takes it has the
  // given parity. Its round trip is kept for the next acceptance estimate.
  task automatic timed_read(input logic [15:0] addr, input int parity, input int slot, output logic [31:0] rdata);
    longint first_ps;
    int     ticket;
    int     trip;

    wait_port_idle();
    wait_cfg_cycles(3);
    if (cfg_parity(now_ps()) == parity) @(posedge clk_cfg);
    cfg_post(1'b0, addr, '0, ticket);
    while (cstate != C_WAIT_ACK) @(posedge clk_core);
    first_ps = req_first_ps;
    if (req_last_ps != req_first_ps) fail("bench: timing read raised while the port may be busy");
    cfg_wait(ticket, rdata);

    trip = int'((results_ack_ps[ticket] - first_ps) / CFG_PERIOD_PS);
    if (trip < 5 || trip > 7) fail($sformatf("read of %04h on a free port took %0d clk_cfg cycles to cfg_ack, expected 5 to 7", addr, trip));
    wait_trip_after[slot] = trip;
  endtask

  // One request raised step clk_cfg edges after an edge of the given
  // parity. rst_core_n falls for low cycles within one clk_core period
  // from 0.05 ns after that edge, or from 2.5 ns after it when late_fall is
  // set. The request is a write of a compare register (then read back) or
  // a read of STATUS (then a write and a read of the compare register).
  task automatic wait_round(input int low, input int step, input bit late_fall, input int parity,
                            input bit write_first);
    logic [15:0] cmp_addr;
    logic [31:0] value;
    logic [31:0] probe_data;
    logic [31:0] cmp_data;
    logic [31:0] status_data;
    longint      first_ps;
    longint      ack_ps;
    int          ticket;
    int          first_ack;
    int          requests;
    int          from_fall;
    int          first_edge;
    int          ack_edge;
    int          trip_low;
    int          trip_high;
    int          low_edge;
    int          high_edge;
    bit          served;
    bit          dropped;
    string       text;

    cmp_addr = wait_trials % 2 == 1 ? A_CMP1 : A_CMP0;
    value = {4'hC, 12'(wait_trials), 16'($urandom)};
    requests = write_first ? 3 : 4;

    // core reset just after a clk_cfg edge
    wait_port_idle();
    wait_cfg_cycles(2);
    if (cfg_parity(now_ps()) != parity) @(posedge clk_cfg);
    first_ack = ack_rises;
    timed_reset_offset = 0;
    timed_reset_low = low;
    timed_reset_time = $realtime + (late_fall ? 2.5 : 0.05);
    timed_reset_armed = 1'b1;

    // request raised 1 ns after a later edge
    repeat (step) @(posedge clk_cfg);
    if (write_first) cfg_post(1'b1, cmp_addr, value, ticket);
    else cfg_post(1'b0, A_STATUS, '0, ticket);
    while (cstate != C_WAIT_ACK) @(posedge clk_core);
    first_ps = req_first_ps;
    if (req_last_ps != req_first_ps || timed_reset_armed || req_raise_ps <= core_fall_ps) begin
      fail("bench: request of core_reset_wait not raised on a free port after the fall of rst_core_n");
    end
    cfg_wait(ticket, probe_data);
    ack_ps = results_ack_ps[ticket];
    while (!rst_core_n) @(posedge clk_core);

    // read back once the port takes every request at its first edge
    wait_after_core_reset();
    if (!write_first) cfg_write(cmp_addr, value);
    timed_read(cmp_addr, 0, 0, cmp_data);
    timed_read(A_STATUS, 1, 1, status_data);

    // edges counted from the fall and from the rise of rst_core_n
    from_fall = cfg_edges_from(core_fall_ps, first_ps);
    first_edge = cfg_edges_from(core_rise_ps, first_ps);
    ack_edge = cfg_edges_from(core_rise_ps, ack_ps);
    text = $sformatf("%s raised for clk_cfg edge %0d after the fall of rst_core_n (%0d cycles low, edge %0d from the rise)",
                     write_first ? $sformatf("write of %04h", cmp_addr) : "read of STATUS", from_fall, low, first_edge);

    if (ack_rises - first_ack != requests) begin
      fail($sformatf("%s: cfg_ack rose %0d times for %0d requests", text, ack_rises - first_ack, requests));
    end
    if (status_data !== 32'h1) fail($sformatf("%s: STATUS reads %08h afterwards, expected 00000001", text, status_data));
    if (write_first) begin
      served = cmp_data === value;
      dropped = cmp_data === 32'd0;
    end else begin
      served = probe_data === 32'h1;
      dropped = probe_data === 32'd0;
      if (cmp_data !== value) fail($sformatf("%s: compare register reads %08h after a later write, expected %08h", text, cmp_data, value));
    end

    // The acceptance edge lies a round trip before cfg_ack. The round trip
    // of free-port reads just before and just after the request gives it
    // to one edge, or to two when the clk_cfg phases differ by a cycle.
    trip_low = wait_trip_before[0];
    trip_high = wait_trip_before[0];
    foreach (wait_trip_before[i]) begin
      if (wait_trip_before[i] < trip_low) trip_low = wait_trip_before[i];
      if (wait_trip_before[i] > trip_high) trip_high = wait_trip_before[i];
      if (wait_trip_after[i] < trip_low) trip_low = wait_trip_after[i];
      if (wait_trip_after[i] > trip_high) trip_high = wait_trip_after[i];
    end
    low_edge = ack_edge - trip_high;
    high_edge = ack_edge - trip_low;
    if (low_edge < first_edge) low_edge = first_edge;
    wait_trip_before = wait_trip_after;

    // dropped only if the port may have taken it by the third edge after the fall
    wait_trials++;
    if (from_fall <= 3) begin
      if (served) wait_bound_served++;
      else if (dropped) wait_bound_dropped++;
      else if (write_first) fail($sformatf("%s: compare register reads %08h, expected %08h or 0", text, cmp_data, value));
      else fail($sformatf("%s: returned %08h, expected 00000001 or 0", text, probe_data));
      if (!served) return;
    end else if (!served) begin
      if (write_first) fail($sformatf("%s: not served, compare register reads %08h, expected %08h", text, cmp_data, value));
      else fail($sformatf("%s: not served, returned %08h, expected 00000001", text, probe_data));
      return;
    end

    // served exactly, and taken after the rise by the fifth edge when it waited
    if (high_edge < first_edge) begin
      fail($sformatf("%s: cfg_ack at edge %0d from the rise, sooner than a round trip of %0d clk_cfg cycles", text, ack_edge,
                     trip_low));
    end
    if (from_fall <= 3 && high_edge < 1) return;
    if (ack_ps <= core_rise_ps) fail($sformatf("%s: cfg_ack rose while the core was in reset", text));
    if (high_edge < 1) fail($sformatf("%s: taken at edge %0d to %0d from the rise, while the core was in reset", text, low_edge, high_edge));
    if (first_edge <= 4) begin
      if (low_edge > 5) fail($sformatf("%s: taken at edge %0d to %0d from the rise, after the fifth", text, low_edge, high_edge));
      if (from_fall >= 4) wait_held++;
      if (low_edge > wait_latest_low) wait_latest_low = low_edge;
      if (high_edge > wait_latest_high) wait_latest_high = high_edge;
    end else begin
      if (low_edge > first_edge) fail($sformatf("%s: taken at edge %0d to %0d from the rise, after the first edge that sampled it", text, low_edge, high_edge));
      wait_later++;
    end
    wait_estimates++;
    if (high_edge != low_edge) wait_two_edges++;
  endtask

  // A write raised for the fourth clk_cfg edge after the fall, and a
  // clk_cfg reset whose pin falls just after edge limit - 2 from the rise
  // of rst_core_n. That reset acts at edge limit + 1 and cfg_req is held
  // until then, so the write is made only if the port took it by edge
  // limit.
  task automatic wait_probe(input int low, input bit late_fall, input int parity, input int limit);
    logic [15:0] cmp_addr;
    logic [31:0] value;
    logic [31:0] rdata;
    longint      probe_ps;
    int          ticket;

    cmp_addr = limit == 5 ? A_CMP1 : A_CMP0;
    value = {4'hD, 12'(wait_probes[4] + wait_probes[5]), 16'($urandom)};

    // core reset and the write inside it
    wait_port_idle();
    wait_cfg_cycles(2);
    if (cfg_parity(now_ps()) != parity) @(posedge clk_cfg);
    timed_reset_offset = 0;
    timed_reset_low = low;
    timed_reset_time = $realtime + (late_fall ? 2.5 : 0.05);
    timed_reset_armed = 1'b1;
    repeat (3) @(posedge clk_cfg);
    cfg_post(1'b1, cmp_addr, value, ticket);
    while (cstate != C_WAIT_ACK) @(posedge clk_core);
    if (req_last_ps != req_first_ps || timed_reset_armed || cfg_edges_from(core_fall_ps, req_first_ps) != 4) begin
      fail("bench: probe write not raised for the fourth clk_cfg edge after the fall on a free port");
    end

    // clk_cfg reset just after edge limit - 2
    while (!rst_core_n) @(posedge clk_core);
    if (req_first_ps >= core_rise_ps) fail("bench: probe write raised after the rise of rst_core_n");
    probe_ps = cfg_edge_after(core_rise_ps, limit - 2);
    while (now_ps() < probe_ps) @(posedge clk_cfg);
    if (completed > ticket) fail($sformatf("write of %04h waiting through a core reset acknowledged by clk_cfg edge %0d after the rise", cmp_addr, limit - 2));
    req_through_reset = 1'b1;
    orphan_either = 1'b1;
    cfg_reset(4);
    req_through_reset = 1'b0;
    cfg_read(cmp_addr, rdata);
    orphan_either = 1'b0;

    wait_probes[limit]++;
    if (rdata === value) wait_taken[limit]++;
    else if (rdata !== 32'd0) fail($sformatf("probe write of %04h: reads %08h, expected %08h or 0", cmp_addr, rdata, value));
    if (limit >= 5 && rdata !== value) begin
      fail($sformatf("write of %04h raised in a core reset of %0d cycles not taken by clk_cfg edge %0d after the rise", cmp_addr, low, limit));
    end
  endtask

  // Resets of 4 and 5 cycles end before the third clk_cfg edge after the
  // fall, and the longer ones hold requests for about 5, 21 and 67 edges.
  // Requests are raised at the first edges after the fall, at every eighth
  // edge, at the last edges before the rise and at the first after it.
  task automatic reset_request_wait();
    logic [31:0] rdata;
    int          lengths [5];
    int          last;
    string       latest;

    case_start("core_reset_wait");
    ack_watch = 1'b1;
    lengths = '{4, 5, 30, 115, 370};
    wait_trials = 0;
    wait_bound_dropped = 0;
    wait_bound_served = 0;
    wait_held = 0;
    wait_later = 0;
    wait_estimates = 0;
    wait_two_edges = 0;
    wait_latest_low = -1000;
    wait_latest_high = -1000;
    foreach (wait_probes[i]) begin
      wait_probes[i] = 0;
      wait_taken[i] = 0;
    end
    timed_read(A_STATUS, 0, 0, rdata);
    timed_read(A_STATUS, 1, 1, rdata);
    wait_trip_before = wait_trip_after;

    /*verilator unroll_disable*/
    foreach (lengths[i]) begin
      last = (lengths[i] * period_ps + 3500) / int'(CFG_PERIOD_PS) + 6;
      /*verilator unroll_disable*/
      for (int phase = 0; phase < 4; phase++) begin
        /*verilator unroll_disable*/
        for (int step = phase / 2; step <= last; step++) begin
          if (step > 6 && step < last - 10 && step % 8 != 0) continue;
          wait_round(lengths[i], step, phase / 2 == 1, phase % 2, (step + phase) % 2 == 0);
        end
      end
    end
    ack_watch = 1'b0;

    // clk_cfg reset probes of the acceptance edge
    /*verilator unroll_disable*/
    for (int i = 2; i < 5; i++) begin
      /*verilator unroll_disable*/
      for (int phase = 0; phase < 4; phase++) begin
        wait_probe(lengths[i], phase / 2 == 1, phase % 2, 4);
        wait_probe(lengths[i], phase / 2 == 1, phase % 2, 5);
      end
    end

    latest = wait_taken[5] < wait_probes[5] ? "after 5" : wait_taken[4] < wait_probes[4] ? "5" : "4 or earlier";
    $display("INFO core_reset_wait: %0d requests, %0d first sampled within the drop bound (%0d dropped, %0d served), %0d waited and were served, %0d raised after the hold, latest acceptance after the rise from cfg_ack at clk_cfg edge %0d to %0d (%0d of %0d estimates to one edge), clk_cfg reset probes taken by edge 4 in %0d of %0d and by edge 5 in %0d of %0d, latest acceptance edge %s",
             wait_trials, wait_bound_dropped + wait_bound_served, wait_bound_dropped, wait_bound_served, wait_held,
             wait_later, wait_latest_low, wait_latest_high, wait_estimates - wait_two_edges, wait_estimates,
             wait_taken[4], wait_probes[4], wait_taken[5], wait_probes[5], latest);
    if (wait_bound_dropped == 0 || wait_bound_served == 0 || wait_held == 0 || wait_later == 0 || wait_taken[4] == 0
        || wait_taken[4] == wait_probes[4]) begin
      fail("bench: requests inside core resets did not reach every case of the rule");
    end
    case_end();
  endtask

  // ------------------------------------------------------------------
  // Test: cfg_reset
  // ------------------------------------------------------------------

  task automatic test_cfg_reset();
    logic [31:0] rdata;
    int          ticket;

    cfg_write(blk_addr(0, 1), f_state1(0, 1));
    /*verilator unroll_disable*/
    for (int r = 0; r < 6; r++) plan_state(0, r, 40);
    set_block(1, f_way(8'h70, 1'b0, 6), 32'h0000_00FF);
    set_block(2, f_action(8'h70), f_act1(1, 2, 0));
    add_ptrs(8'h70, $urandom_range(12'h100), 6, 3);
    plan_ways(8'h70, 12, 14, 6);
    plan_actions(8'h70);
    flush_plan();
    cfg_write(blk_addr(0, 0), f_state(8'h50));
    cfg_write(A_CTRL0, f_ctrl(8'h50, 0, 1'b1));
    /*verilator unroll_disable*/
    for (int r = 0; r < 5; r++) add_sidx(0, 1, r);
    gen_profiles = '{8'h70};
    gen_op_profile[0] = 8'h50;
    gen_op_pct[0] = 100;
    gen_idle_pct = 0;
    gen_on = 1'b1;
    wait_cycles(100);

    // reset during a held write
    cfg_post(1'b1, tbl_addr(0, 5, 2), 32'hFACE_0001, ticket);
    wait_cfg_cycles(10);
    if (completed > ticket) fail("stateful write completed under operations every other beat");
    cfg_reset(5);
    cfg_post(1'b0, blk_addr(1, 0), '0, ticket);
    wait_cycles(150);
    if (completed > ticket) fail("request after a clk_cfg reset completed while the core still held the old access");
    gen_op_pct[0] = 0;
    cfg_wait(ticket, rdata);
    expect_read(tbl_addr(0, 5, 2), 32'hFACE_0001, "held write finished after a clk_cfg reset");
    gen_op_pct[0] = 100;
    wait_cycles(60);

    // reset during a held read
    cfg_post(1'b0, tbl_addr(0, 4, 1), '0, ticket);
    wait_cfg_cycles(10);
    cfg_reset(4);
    cfg_post(1'b0, blk_addr(2, 1), '0, ticket);
    wait_cycles(100);
    if (completed > ticket) fail("request after a clk_cfg reset completed while the core still held a read");
    gen_op_pct[0] = 0;
    cfg_wait(ticket, rdata);
    gen_op_pct[0] = 100;
    wait_cycles(60);

    // reset without an access
    cfg_reset(4);
    expect_read(A_ID, ID_VALUE, "ID in the first access after a clk_cfg reset");
    wait_cycles(50);

    // reset during a short access
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      orphan_either = 1'b1;
      cfg_post(1'b1, A_CMP1, $urandom, ticket);
      wait_cfg_cycles($urandom_range(4));
      cfg_reset(4);
      cfg_check(A_CMP1);
      orphan_either = 1'b0;
      wait_cycles($urandom_range(40));
    end

    // reset while cfg_ack is high
    cfg_post(1'b0, blk_addr(2, 1), '0, ticket, 8);
    while (cstate != C_HOLD) @(posedge clk_cfg);
    cfg_reset(4);
    cfg_check(blk_addr(1, 1));
    cfg_post(1'b1, A_CMP0, 32'h0BAD_CAFE, ticket, 5);
    cfg_wait(ticket, rdata);
    cfg_check(A_CMP0);
    wait_cycles(100);
  endtask

  // ------------------------------------------------------------------
  // Test: busy_release
  // ------------------------------------------------------------------

  // A stateful read is held off by operations every other beat and a
  // clk_cfg reset drops its request level, so the core still holds it. A
  // lane-3 write to block 5 is then posted and waits for busy.
  task automatic post_write_behind_held_read(input int row, input logic [31:0] old_value,
                                             output logic [31:0] value, output int ticket);
    int read_ticket;

    // read held off by operations every other beat
    cfg_write(blk_addr(0, 1), f_state1(0, 1));
    cfg_write(blk_addr(0, 0), f_state(8'h44));
    cfg_write(A_CTRL0, f_ctrl(8'h44, 0, 1'b1));
    wait_cycles(20);
    cfg_post(1'b0, tbl_addr(0, 3, 1), '0, read_ticket);
    wait_cfg_cycles(10);
    if (completed > read_ticket) fail("stateful read completed under operations every other beat");

    // clk_cfg reset drops the request level
    cfg_reset(4);

    // write that waits for busy
    value = $urandom;
    if (value == old_value) value = ~value;
    cfg_post(1'b1, tbl_addr(5, row, 3), value, ticket);
    while (cstate != C_WAIT_ACK) @(posedge clk_cfg);
  endtask

  // A core reset ends the held access, and busy falls at the ninth clk_core
  // edge after rst_core_n rises. The waiting write must be accepted by the
  // third clk_cfg edge after that. Acceptance is seen through a second
  // clk_cfg reset. Its pin falls just after the first edge that samples
  // busy low, it acts from the fourth edge, and cfg_req is held until then,
  // so the write reaches the core only if the third took it.
  // A last case keeps the core in reset long enough for a core that lets
  // busy fall during the reset to accept the write and drop it. The write
  // must stay unacknowledged until busy falls after the reset and must then
  // be made.
  task automatic test_busy_release();
    logic [127:0] word;
    logic [31:0]  value;
    logic [31:0]  rdata;
    real          busy_fall;
    real          sample_edge;
    int           edge_ps;
    int           in_window;
    int           row;
    int           ticket;

    row = $urandom_range(255);
    word = rand128();
    load_word(5, row, word);

    /*verilator unroll_disable*/
    for (int r = 0; r < 4; r++) add_sidx(0, 2, r);
    gen_op_profile[0] = 8'h44;
    gen_op_pct[0] = 100;
    gen_idle_pct = 0;
    gen_on = 1'b1;
    in_window = 0;

    // Six consecutive core edges span more than one clk_cfg period, so at
    // least one offset puts a clk_cfg edge in the core cycle after busy falls.
    /*verilator unroll_disable*/
    for (int offset = 1; offset <= 6; offset++) begin
      case_name = $sformatf("busy_release offset %0d", offset);
      post_write_behind_held_read(row, word[127:96], value, ticket);
      word[127:96] = value;

      // core reset at this offset
      @(posedge clk_cfg);
      repeat (offset) @(posedge clk_core);
      core_reset_request = 4;
      wait (!rst_core_n);
      wait (rst_core_n);
      repeat (9) @(posedge clk_core);
      busy_fall = $realtime;
      if (completed > ticket) fail("write waiting on busy acknowledged before busy fell");

      // first clk_cfg edge after busy falls
      do @(posedge clk_cfg); while ($realtime <= busy_fall);
      sample_edge = $realtime;
      edge_ps = int'((sample_edge - busy_fall) * 1000.0);
      if (edge_ps <= period_ps) in_window++;
      $display("INFO %s: first clk_cfg edge %0d ps after busy fell", case_name, edge_ps);

      // second clk_cfg reset, then read the word back
      req_through_reset = 1'b1;
      orphan_either = 1'b1;
      cfg_reset(4);
      req_through_reset = 1'b0;
      cfg_read(tbl_addr(5, row, 3), rdata);
      orphan_either = 1'b0;
      if (rdata !== value) begin
        fail($sformatf("write waiting on busy not accepted by the third clk_cfg edge after busy fell (%0d ps to the first), lane 3 reads %08h, expected %08h",
                       edge_ps, rdata, value));
      end
      wait_cycles(20);
    end

    // Busy falls at the fourth clk_core edge after the pin falls on a core
    // that does not hold it through the reset, and the clk_cfg side then
    // accepts within three clk_cfg edges (18.6 ns), so 32 cycles low
    // (29.1 ns) put that acceptance inside the reset.
    case_name = "busy_release long core reset";
    post_write_behind_held_read(row, word[127:96], value, ticket);
    word[127:96] = value;
    @(posedge clk_cfg);
    core_reset_request = 32;
    wait (!rst_core_n);
    wait (rst_core_n);
    repeat (9) @(posedge clk_core);
    if (completed > ticket) begin
      fail("write waiting through a core reset acknowledged before busy fell at the ninth clk_core edge after rst_core_n rose");
    end
    cfg_wait(ticket, rdata);
    cfg_read(tbl_addr(5, row, 3), rdata);
    if (rdata !== value) begin
      fail($sformatf("write waiting through a core reset not made after it, lane 3 reads %08h, expected %08h", rdata, value));
    end
    case_name = "";

    if (in_window == 0) fail("bench: no offset put a clk_cfg edge in the core cycle after busy fell");
    gen_op_pct[0] = 0;
  endtask

  // ------------------------------------------------------------------
  // Test: random
  // ------------------------------------------------------------------

  task automatic test_random();
    logic [7:0]  profiles [3];
    bit          pair_hash [3][2];
    int          pair_offset [3][2];
    logic [31:0] c0;
    logic [31:0] c1;
    int          p;
    int          role;
    int          b;
    int          row;
    int          ways [$];
    int          rows [NB][4];
    bit          state_block [NB];

    profiles = '{8'h21, 8'h22, 8'h23};
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 2; j++) begin
        pair_hash[i][j] = 1'($urandom);
        pair_offset[i][j] = $urandom_range(24);
      end
    end

    // random roles and unused fields
    /*verilator unroll_disable*/
    for (b = 0; b < NB; b++) begin
      role = $urandom_range(9);
      role = role < 4 ? 1 : role < 7 ? 2 : role < 9 ? 3 : 0;
      p = $urandom_range(2);
      c1 = $urandom & CFG1_MASK;
      if (role == 1) begin
        c0 = f_way(profiles[p], pair_hash[p][b % 2], pair_offset[p][b % 2]);
        c1[7:0] = 8'($urandom) | 8'h81;
      end else if (role == 2) begin
        c0 = f_action(profiles[p]) | ($urandom & 32'h0000_1F10);
        c1[19:8] = f_act1($urandom_range(3), $urandom_range(7), $urandom_range(3))[19:8];
      end else begin
        c0 = {8'h00, 8'($urandom), 3'b000, 5'($urandom), 3'b000, 1'($urandom), 2'b00, 2'(role)};
        c1[29:20] = f_state1($urandom_range(1), $urandom_range(3))[29:20];
      end
      state_block[b] = role == 3;
      if (role == 3) begin
        cfg_write(blk_addr(b, 1), c1);
        /*verilator unroll_disable*/
        for (int r = 0; r < 4; r++) begin
          rows[b][r] = $urandom_range(255);
          plan_state(b, rows[b][r], 50);
        end
      end else begin
        set_block(b, c0, c1);
      end
    end

    // tables
    /*verilator unroll_disable*/
    for (b = 0; b < NB; b++) begin
      if (blk_cfg0[b][1:0] == 2'd2) begin
        ptr_pool[blk_cfg0[b][23:16]].push_back(ptr_for(b));
        ptr_pool[blk_cfg0[b][23:16]].push_back(ptr_for(b));
      end
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      ptr_pool[profiles[i]].push_back(12'($urandom));
      plan_ways(profiles[i], 16, 14, 6);
      plan_actions(profiles[i]);
    end
    flush_plan();

    // stateful blocks and ALUs
    gen_op_profile[0] = $urandom_range(1) ? 8'h22 : 8'h31;
    gen_op_profile[1] = $urandom_range(1) ? 8'h23 : 8'h32;
    /*verilator unroll_disable*/
    for (b = 0; b < NB; b++) begin
      if (state_block[b]) begin
        c0 = {8'h00, 8'($urandom), 3'b000, 5'($urandom), 3'b000, 1'($urandom), 2'b00, 2'd3};
        cfg_write(blk_addr(b, 0), c0);
        /*verilator unroll_disable*/
        for (int r = 0; r < 4; r++) add_sidx(int'(blk_cfg1[b][20]), int'(blk_cfg1[b][29:24]), rows[b][r]);
      end
    end
    add_sidx(0, 50, 1);
    add_sidx(1, 51, 2);
    cfg_write(A_CMP0, 32'($urandom_range(15)));
    cfg_write(A_CMP1, 32'($urandom_range(15)));
    cfg_write(A_CTRL0, f_ctrl(gen_op_profile[0], $urandom_range(7), 1'b1));
    cfg_write(A_CTRL1, f_ctrl(gen_op_profile[1], $urandom_range(7), 1'b1));

    gen_profiles = '{8'h21, 8'h22, 8'h23};
    gen_op_pct[0] = 35;
    gen_op_pct[1] = 35;
    gen_op_gap[0] = 2 + $urandom_range(1);
    gen_op_gap[1] = 2;
    gen_idle_pct = 10;
    gen_hit_pct = 70;
    gen_small_pct = 50;
    gen_on = 1'b1;

    // register accesses under traffic
    /*verilator unroll_disable*/
    for (int i = 0; i < 70; i++) begin
      b = $urandom_range(NB - 1);
      p = $urandom_range(2);
      case ($urandom_range(11))
        0: begin
          row = known_row(b);
          if (row >= 0) cfg_check(tbl_addr(b, row, $urandom_range(3)));
        end
        1: begin
          cfg_check(blk_addr(b, $urandom_range(1)));
          cfg_check(16'($urandom_range(11)));
        end
        2: install_keys(profiles[p], 1);
        3: if (hit_pool[profiles[p]].size() > 2) delete_key(profiles[p], $urandom_range(hit_pool[profiles[p]].size() - 1));
        4: if (hit_pool[profiles[p]].size() > 0) move_key(profiles[p], $urandom_range(hit_pool[profiles[p]].size() - 1));
        5: if (blk_cfg0[b][1:0] == 2'd1) cfg_write(blk_addr(b, 1), blk_cfg1[b] ^ (32'h1 << $urandom_range(7)));
        6: begin
          if (blk_cfg0[b][1:0] == 2'd2) cfg_write(blk_addr(b, 1), blk_cfg1[b] ^ (32'h1000 << $urandom_range(2)));
          if (blk_cfg0[b][1:0] == 2'd3) begin
            cfg_write(blk_addr(b, 1), (blk_cfg1[b] & ~32'h3F10_0000) | f_state1($urandom_range(1), $urandom_range(3)));
          end
        end
        7: if (blk_cfg0[b][1:0] != 2'd0) cfg_write(blk_addr(b, 0), blk_cfg0[b] ^ 32'h3);
        8: if (blk_cfg0[b][1:0] != 2'd0) begin
          c0 = blk_cfg0[b];
          cfg_write(blk_addr(b, 0), c0 & ~32'h3);
          wait_cycles($urandom_range(30));
          cfg_write(blk_addr(b, 0), c0);
        end
        9: begin
          cfg_write(p == 1 ? A_CTRL1 : A_CTRL0, f_ctrl(gen_op_profile[p == 1], $urandom_range(7), 1'b1));
          cfg_write(p == 1 ? A_CMP1 : A_CMP0, 32'($urandom_range(15)));
        end
        10: if (blk_cfg0[b][1:0] == 2'd3) cfg_write(tbl_addr(b, rows[b][$urandom_range(3)], $urandom_range(3)), 32'($urandom_range(15)));
        default: begin
          cfg_check(A_STATUS);
          cfg_write(A_STATUS, 32'h2);
        end
      endcase
      wait_cycles($urandom_range(60));
    end
    drain();
    /*verilator unroll_disable*/
    for (b = 0; b < NB; b++) begin
      if (blk_cfg0[b][1:0] == 2'd3) for (int r = 0; r < 4; r++) cfg_check(tbl_addr(b, rows[b][r], r));
    end
    cfg_check(A_STATUS);
  endtask

  // ------------------------------------------------------------------
  // Test: models
  // ------------------------------------------------------------------

  function automatic void case_start(string name);
    case_name = name;
    case_errors = errors;
    $display("INFO case %s", name);
  endfunction

  function automatic void case_end();
    if (errors == case_errors) $display("INFO case %s passed", case_name);
    else $display("INFO case %s failed with %0d errors", case_name, errors - case_errors);
    case_name = "";
  endfunction

  // ALU0 operations on rows 8 to 15 of bank 0 at a fixed spacing
  function automatic void ops_spaced(int n, int spacing, bit idle_only);
    for (int i = 0; i < n; i++) begin
      put(mk_op(8'h50, 0, 8 + $urandom_range(7), $urandom_range(3), 32'($urandom_range(15))));
      if (idle_only) put_idle(spacing - 1);
      else put_fill(spacing - 1, 8'h70);
    end
  endfunction

  task automatic wait_req_raised();
    while (cstate != C_WAIT_ACK) @(posedge clk_core);
  endtask

  task automatic test_models();
    logic [127:0] word;
    logic [127:0] old_word;
    logic [127:0] got;
    logic [31:0]  rdata;
    longint       commit_ack_ps;
    int           made;
    int           kept;
    int           ticket;
    int           ticket2;
    int           row;
    int           latency;
    int           advance;
    int           met;
    int           ended;

    cfg_write(blk_addr(0, 1), f_state1(0, 0));
    cfg_write(blk_addr(1, 1), f_state1(0, 1));
    cfg_write(blk_addr(4, 1), f_state1(1, 0));
    /*verilator unroll_disable*/
    for (int r = 0; r < 16; r++) begin
      plan_state(0, r, 50);
      plan_state(1, r, 50);
      plan_state(4, r, 50);
    end
    /*verilator unroll_disable*/
    for (int r = 0; r < 8; r++) plan_row(3, r, 1'b1);
    set_block(2, f_way(8'h70, 1'b0, 5), 32'h0000_00FF);
    set_block(5, f_action(8'h70), f_act1(1, 3, 0));
    add_ptrs(8'h70, $urandom_range(12'h1F0), 6, 2);
    plan_ways(8'h70, 10, 10, 4);
    plan_actions(8'h70);
    flush_plan();
    cfg_write(blk_addr(0, 0), f_state(8'h50));
    cfg_write(blk_addr(1, 0), f_state(8'h50));
    cfg_write(blk_addr(4, 0), f_state(8'h60));
    cfg_write(A_CTRL0, f_ctrl(8'h50, 0, 1'b1));
    cfg_write(A_CTRL1, f_ctrl(8'h60, 0, 1'b1));
    save_config();
    script_strict = 1'b1;

    // pipeline counterexamples P1 to P5
    case_start("salu_bypass_two_apart");
    put(mk_op(8'h50, 0, 4, 0, 32'd5));
    put(mk_op(8'h50, 0, 4, 0, 32'd7));
    put(mk_op(8'h50, 0, 4, 0, 32'd9));
    put_fill(6, 8'h70);
    case_start("salu_bypass_older_entry");
    put(mk_op(8'h50, 0, 4, 1, 32'd3));
    put_idle(1);
    put(mk_op(8'h50, 1, 4, 1, 32'd4));
    put_idle(1);
    put(mk_op(8'h50, 0, 4, 1, 32'd6));
    put_fill(6, 8'h70);
    case_start("salu_bypass_newest");
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      put(mk_op(8'h50, 0, 5, 1, 32'(i + 1)));
      put_fill(1, 8'h70);
    end
    put_fill(6, 8'h70);
    case_start("salu_bypass_bank");
    put(mk_op(8'h50, 0, 6, 2, 32'd11));
    put_idle(2);
    put(mk_op(8'h50, 1, 6, 2, 32'd13));
    put_idle(1);
    put(mk_op(8'h50, 0, 6, 2, 32'd17));
    put_fill(6, 8'h70);
    case_start("salu_write_deferred");
    put(mk_op(8'h50, 0, 7, 3, 32'd2));
    put_idle(3);
    put(mk_op(8'h50, 0, 7, 3, 32'd4));
    put_fill(3, 8'h70);
    put(mk_op(8'h50, 0, 7, 0, 32'd6));
    put_fill(3, 8'h70);
    put(mk_op(8'h50, 0, 9, 1, 32'd8));
    put_fill(6, 8'h70);
    wait_script();
    /*verilator unroll_disable*/
    for (int l = 0; l < 4; l++) begin
      cfg_check(tbl_addr(0, 4, l));
      cfg_check(tbl_addr(1, 4, l));
    end

    // P6: idle, idle, operation
    case_start("salu_access_before_op");
    ops_spaced(30, 2, 1'b0);
    cfg_post(1'b1, tbl_addr(0, 4, 2), 32'hA11C_E006, ticket);
    ops_spaced(10, 2, 1'b1);
    put_idle(1);
    ops_spaced(40, 2, 1'b0);
    expect_pending(ticket, "stateful write before idle, idle, operation");
    put(mk_op(8'h50, 0, 10, 0, 32'd1));
    put_fill(3, 8'h70);
    ops_spaced(40, 2, 1'b0);
    expect_done(ticket, "stateful write after idle, idle, operation");
    wait_script();

    // P7: read pending after an add
    case_start("salu_access_after_op");
    ops_spaced(30, 2, 1'b0);
    cfg_post(1'b0, tbl_addr(0, 4, 2), '0, ticket);
    ops_spaced(20, 2, 1'b1);
    put(mk_op(8'h50, 0, 4, 0, 32'd1));
    put_idle(1);
    put(mk_op(8'h50, 0, 4, 1, 32'd2));
    put_idle(2);
    ops_spaced(40, 2, 1'b0);
    expect_pending(ticket, "stateful read after an operation");
    put(mk_op(8'h50, 0, 11, 0, 32'd1));
    put_fill(3, 8'h70);
    ops_spaced(40, 2, 1'b0);
    expect_done(ticket, "stateful read at the first gap");
    wait_script();

    // P8: lane write between two adds
    case_start("salu_lane_write_then_op");
    ops_spaced(30, 2, 1'b0);
    pend_pinned = 1'b1;
    cfg_post(1'b1, tbl_addr(0, 7, 1), 32'hA11C_E008, ticket);
    ops_spaced(30, 2, 1'b0);
    put(mk_op(8'h50, 0, 7, 1, 32'd5));
    put(mk_look(8'h70));
    put_pinned(mk_idle());
    put(mk_look(8'h70));
    put(mk_op(8'h50, 0, 7, 0, 32'd6));
    put_idle(1);
    put(mk_op(8'h50, 0, 7, 1, 32'd7));
    put_idle(1);
    ops_spaced(30, 2, 1'b0);
    expect_done(ticket, "stateful lane write on its only free beat");
    wait_script();
    /*verilator unroll_disable*/
    for (int l = 0; l < 4; l++) cfg_check(tbl_addr(0, 7, l));

    // P9: starved access
    case_start("salu_access_starved");
    ops_spaced(200, 3, 1'b1);
    wait_cycles(30);
    cfg_post(1'b0, tbl_addr(0, 7, 1), '0, ticket);
    expect_pending(ticket, "stateful read under an operation every third beat");
    put(mk_op(8'h50, 0, 12, 0, 32'd1));
    put_idle(3);
    ops_spaced(60, 3, 1'b1);
    expect_done(ticket, "stateful read after a gap of three beats");
    wait_script();

    // H1: clk_cfg reset after cfg_req
    gen_profiles = '{8'h70};
    gen_idle_pct = 10;
    gen_on = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      case_start("cfg_reset_after_req");
      if (i % 2 == 0) begin
        orphan_either = 1'b1;
        cfg_post(1'b1, A_CMP1, $urandom, ticket);
      end else begin
        cfg_post(1'b0, tbl_addr(3, i, 2), '0, ticket);
      end
      while (cstate != C_WAIT_ACK) @(posedge clk_cfg);
      cfg_reset(4);
      cfg_post(1'b0, blk_addr(5, 1), '0, ticket2);
      cfg_wait(ticket2, rdata);
      cfg_check(A_CMP1);
      orphan_either = 1'b0;
      cfg_check(blk_addr(2, 0));
    end

    // H2, H3: core reset after done. The commit is made before the reset
    // or not at all, and the next two writes are served once each.
    made = 0;
    kept = 0;
    /*verilator unroll_disable*/
    for (int delay = 4; delay < 64; delay += 3) begin
      case_start($sformatf("core_reset_after_done, reset %0d cycles after cfg_req", delay));
      row = delay % 8;
      word = rand128();
      if (mem_known[3][row] != 4'hF) fail("bench: word not known before the commit");
      old_word = mem[3][row];
      /*verilator unroll_disable*/
      for (int l = 0; l < 3; l++) cfg_write(A_STAGE0 + 16'(l), word[32 * l +: 32]);
      cfg_post(1'b1, tbl_addr(3, row, 3), word[127:96], ticket);
      wait_req_raised();
      wait_cycles(delay);
      core_reset(4);
      cfg_wait(ticket, rdata);
      commit_ack_ps = results_ack_ps[ticket];
      cfg_post(1'b1, tbl_addr(3, (row + 1) % 8, 0), $urandom, ticket);
      cfg_post(1'b1, tbl_addr(3, (row + 1) % 8, 3), $urandom, ticket);
      cfg_wait(ticket, rdata);
      wait_after_core_reset();
      /*verilator unroll_disable*/
      for (int l = 0; l < 4; l++) begin
        cfg_read(tbl_addr(3, row, l), rdata);
        got[32 * l +: 32] = rdata;
      end
      if (got == word) begin
        made++;
      end else if (got == old_word && core_fall_ps > commit_ack_ps) begin
        fail($sformatf("commit acknowledged before a core reset reads %032h, expected %032h", got, word));
      end else if (got == old_word) begin
        kept++;
      end else begin
        fail($sformatf("table write around a core reset: word reads %032h, expected the staged %032h or the old %032h",
                       got, word, old_word));
      end
      /*verilator unroll_disable*/
      for (int l = 0; l < 4; l++) cfg_check(tbl_addr(3, (row + 1) % 8, l));
      cfg_check(A_STATUS);
      cfg_write(A_STATUS, 32'h1);
    end
    $display("INFO core_reset_after_done: commit made before the reset %0d times, not made %0d times", made, kept);
    if (made == 0 || kept == 0) fail("bench: core_reset_after_done did not reach both outcomes");

    // H6: core reset after a read
    /*verilator unroll_disable*/
    for (int delay = 4; delay < 64; delay += 3) begin
      case_start($sformatf("core_reset_after_read, reset %0d cycles after cfg_req", delay));
      if (delay % 2 == 0) cfg_post(1'b0, tbl_addr(3, delay % 8, delay % 4), '0, ticket);
      else cfg_post(1'b0, A_STAGE0 + 16'(delay % 4), '0, ticket);
      wait_req_raised();
      wait_cycles(delay);
      core_reset(4);
      cfg_wait(ticket, rdata);
      cfg_check(A_ID);
    end

    // H2 once more: the core reset falls on the edge that raises cfg_ack,
    // so the core may leave reset while it still sees the finished access.
    case_start("core_reset_at_ack");
    made = 0;
    kept = 0;
    /*verilator unroll_disable*/
    for (int l = 0; l < 4; l++) cfg_write(A_STAGE0 + 16'(l), {12'hACC, 4'(l), 16'($urandom)});

    // The aim takes the shortest of four accesses, because an access that
    // finishes just after a clk_cfg edge takes one clk_cfg period more as
    // the two clocks drift, and would move the aim past cfg_ack.
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      cfg_post(1'b0, A_STAGE0 + 16'(i), '0, ticket);
      cfg_wait(ticket, rdata);
      if (i == 0 || ack_cycle - req_cycle < latency) latency = ack_cycle - req_cycle;
    end
    met = 0;
    ended = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 72; i++) begin
      advance = 10 - i % 12;
      if (i % 2 == 1) cfg_post(1'b1, A_STAGE0 + 16'(i % 4), {12'hACC, 4'(i % 4), 16'($urandom)}, ticket, (i / 36) * 3);
      else cfg_post(1'b0, A_STAGE0 + 16'(i % 4), '0, ticket, (i / 36) * 3);
      cfg_post(1'b0, A_STAGE0 + 16'((i + 1) % 4), '0, ticket2);
      wait_req_raised();
      while (cyc < req_cycle + latency - advance) @(posedge clk_core);
      core_reset(4 + (i / 12) % 3);
      cfg_wait(ticket, rdata);
      if (ack_cycle >= c_fall + 2 && ack_cycle <= c_rise + 4) met++;
      if (ack_cycle >= c_fall + 2 && ack_cycle >= c_rise && ack_cycle <= c_rise + 3) ended++;

      // the model checks the read data, which is 0 only for a dropped read
      cfg_wait(ticket2, rdata);
      if (results_class[ticket2] == REQ_NORMAL) made++;
      else if (rdata === 32'd0) kept++;
      cfg_check(A_STATUS);
    end
    $display("INFO %0d of 72 core resets met cfg_ack, %0d ended within two cycles of it, access latency %0d cycles",
             met, ended, latency);
    $display("INFO access after the reset: %0d served for certain, %0d dropped", made, kept);
    if (ended < 4) fail($sformatf("bench: only %0d core resets ended at cfg_ack", ended));
    cfg_write(A_STATUS, 32'h1);
    restore_config();
    gen_on = 1'b0;
    wait_cycles(LATENCY + 2);

    // H4, H5: clk_cfg reset during a held access
    case_start("cfg_reset_during_access");
    ops_spaced(300, 3, 1'b0);
    wait_cycles(40);
    cfg_post(1'b1, tbl_addr(0, 6, 3), 32'hA11C_E004, ticket);
    wait_cfg_cycles(10);
    if (completed > ticket) fail("stateful write completed under an operation every third beat");
    cfg_reset(4);
    cfg_post(1'b0, blk_addr(5, 1), '0, ticket2);
    wait_cycles(100);
    if (completed > ticket2) fail("request after a clk_cfg reset completed while the core still held the old access");
    expect_pending(ticket2, "request behind a held access");
    put(mk_op(8'h50, 0, 13, 0, 32'd1));
    put_fill(3, 8'h70);
    ops_spaced(60, 3, 1'b0);
    expect_done(ticket2, "request behind a held access after the gap");
    wait_script();
    expect_read(tbl_addr(0, 6, 3), 32'hA11C_E004, "held write finished after a clk_cfg reset");
  endtask

  // ------------------------------------------------------------------
  // Test: hazards
  // ------------------------------------------------------------------

  localparam int  TIMEOUT_CYCLES = 1024;
  localparam real CFG_PERIOD_NS  = 5.0;

  int offset_hits [int];
  int cfg_cycle_counts [int];
  int round_touched [4];
  int hazard_step = 0;

  function automatic bit in_list(int value, int list [$]);
    foreach (list[i]) if (list[i] == value) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void count_cycles(int n);
    if (!cfg_cycle_counts.exists(n)) cfg_cycle_counts[n] = 0;
    cfg_cycle_counts[n]++;
  endfunction

  task automatic wait_port_idle();
    while (cfg_q.size() > 0 || cstate != C_IDLE) @(posedge clk_cfg);
  endtask

  task automatic expect_word(int b, int row, logic [127:0] expected, string what);
    logic [31:0] rdata;
    /*verilator unroll_disable*/
    for (int l = 0; l < 4; l++) begin
      cfg_read(tbl_addr(b, row, l), rdata);
      if (rdata !== expected[32 * l +: 32]) begin
        fail($sformatf("%s: lane %0d of block %0d row %0d reads %08h, expected %08h", what, l, b, row, rdata,
                       expected[32 * l +: 32]));
      end
    end
  endtask

  task automatic expect_status(logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] rdata;
    cfg_read(A_STATUS, rdata);
    if ((rdata & mask) !== expected) begin
      fail($sformatf("%s: STATUS is %08h, expected %08h under mask %08h", what, rdata, expected, mask));
    end
  endtask

  // ALU0 operations on even beats with idle odd beats, up to a given cycle
  function automatic int ops_even_until(int last_cycle, int bank, int row, int lane, logic [31:0] operand);
    int n;
    n = 0;
    while (cyc + script_q.size() < last_cycle) begin
      put(mk_op(8'h50, bank, row, lane, operand));
      put_idle(1);
      n++;
    end
    return n;
  endfunction

  // The access is posted on an idle port, so the next request raised is its own.
  task automatic post_raised(input bit we, input logic [15:0] addr, input logic [31:0] wdata, input bit cancel,
                             output int ticket, output int raised);
    wait_port_idle();
    cfg_post(we, addr, wdata, ticket, 0, cancel);
    while (cstate != C_WAIT_ACK) @(posedge clk_core);
    raised = req_cycle;
  endtask

  task automatic expect_cancelled(int ticket, int raised, string what);
    int waited;
    while (completed <= ticket && cyc < raised + TIMEOUT_CYCLES + 150) @(posedge clk_core);
    if (completed <= ticket) begin
      fail($sformatf("%s: no cfg_ack %0d cycles after cfg_req although the traffic still held the access off",
                     what, cyc - raised));
      return;
    end
    waited = ack_cycle - raised;
    $display("INFO %s: cfg_ack %0d core cycles after cfg_req", what, waited);
    if (waited < TIMEOUT_CYCLES) fail($sformatf("%s: access ended after %0d cycles, before the timeout", what, waited));
    if (script_q.size() == 0) fail($sformatf("bench: %s: the traffic ended before the access did", what));
  endtask

  task automatic expect_served(int ticket, int raised, string what);
    logic [31:0] rdata;
    cfg_wait(ticket, rdata);
    $display("INFO %s: cfg_ack %0d core cycles after cfg_req", what, ack_cycle - raised);
  endtask

  // ------------------------------------------------------------------
  // Case 1: core reset of 4 to 6 cycles, the shortest allowed, around
  // the rise of cfg_ack
  // ------------------------------------------------------------------

  // Write A to STAGE0, then write and read B in STAGE1 and read A back,
  // with a core reset placed offset core cycles from the rise of A's
  // cfg_ack. Offsets from 1 on are taken from the rise itself, earlier ones
  // from a predicted rise cfg_cycles clk_cfg cycles after the request.
  task automatic ack_reset_round(input int offset, input int low, input int cfg_cycles, output int reached,
                                 output int measured);
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] rdata;
    int          ticket_a;
    int          ticket_write_b;
    int          ticket_read_b;
    int          ticket_read_a;
    int          first;
    real         edge_time;

    value_a = $urandom;
    value_b = $urandom;
    if (value_b == value_a || value_b == stage[1]) value_b = value_b ^ 32'h0101_0101;
    wait_port_idle();
    first = ack_rises;
    cfg_post(1'b1, A_STAGE0, value_a, ticket_a);
    cfg_post(1'b1, A_STAGE0 + 16'd1, value_b, ticket_write_b);
    cfg_post(1'b0, A_STAGE0 + 16'd1, '0, ticket_read_b);
    cfg_post(1'b0, A_STAGE0, '0, ticket_read_a);
    while (cstate != C_WAIT_ACK) @(posedge clk_core);
    edge_time = req_time - 1.0;

    timed_reset_offset = offset;
    timed_reset_low = low;
    timed_reset_rise = first + 1;
    timed_reset_time = 0.0;
    if (offset < 1) timed_reset_time = edge_time + CFG_PERIOD_NS * real'(cfg_cycles) + real'(offset - 1) * real'(period_ps) / 1000.0;
    timed_reset_armed = 1'b1;
    while (timed_reset_armed || !rst_core_n) @(posedge clk_core);
    cfg_wait(ticket_read_a, rdata);

    reached = c_fall - ack_log_cycle[first];
    measured = 0;
    if (reached >= 1) measured = int'((ack_log_time[first] - edge_time) / CFG_PERIOD_NS);

    $display("INFO core reset of %0d cycles aimed at %0d, fell %0d cycles from cfg_ack of A", low, offset, reached);
    if (ack_rises - first != 4) begin
      fail($sformatf("%0d rises of cfg_ack for 4 accesses, core reset %0d cycles from cfg_ack of A", ack_rises - first,
                     reached));
    end

    // A write or read that the reset may have dropped is checked by the
    // model, which allows the old value or 0 for it.
    if (results_class[ticket_write_b] == REQ_NORMAL && results_class[ticket_read_b] == REQ_NORMAL
        && results[ticket_read_b] !== value_b) begin
      fail($sformatf("STAGE1 read %08h, expected B %08h (A %08h), core reset of %0d cycles %0d cycles from cfg_ack of A",
                     results[ticket_read_b], value_b, value_a, low, reached));
    end
    if (results_class[ticket_a] == REQ_NORMAL && results_class[ticket_read_a] == REQ_NORMAL
        && results[ticket_read_a] !== value_a) begin
      fail($sformatf("STAGE0 read %08h, expected A %08h (B %08h), core reset of %0d cycles %0d cycles from cfg_ack of A",
                     results[ticket_read_a], value_a, value_b, low, reached));
    end
    for (int t = ticket_a; t <= ticket_read_a; t++) if (results_class[t] != REQ_NORMAL) round_touched[t - ticket_a]++;
    wait_after_core_reset();
    expect_status(32'hFFFF_FFFF, 32'h1, $sformatf("core reset %0d cycles from cfg_ack", reached));
    cfg_write(A_STATUS, 32'h1);
    restore_config();
  endtask

  task automatic case_reset_after_ack();
    logic [31:0] rdata;
    int          choices [$];
    int          ticket;
    int          first;
    int          reached;
    int          measured;
    int          rounds;
    int          best;
    bit          hit;
    real         edge_time;
    string       text;

    case_start("handshake_reset_after_ack");
    save_config();
    gen_profiles = '{8'h31};
    gen_idle_pct = 10;
    gen_hit_pct = 80;
    gen_on = 1'b1;

    // clk_cfg cycles from cfg_req to cfg_ack without a reset
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      wait_port_idle();
      first = ack_rises;
      cfg_post(1'b1, A_STAGE0, $urandom, ticket);
      while (cstate != C_WAIT_ACK) @(posedge clk_core);
      edge_time = req_time - 1.0;
      cfg_wait(ticket, rdata);
      count_cycles(int'((ack_log_time[first] - edge_time) / CFG_PERIOD_NS));
    end

    // offsets from 12 cycles after the rise down to 4 before it
    rounds = 0;
    /*verilator unroll_disable*/
    for (int offset = 12; offset >= -4; offset--) begin
      hit = 1'b0;
      /*verilator unroll_disable*/
      for (int attempt = 0; attempt < 12 && !hit; attempt++) begin
        choices.delete();
        /*verilator unroll_disable*/
        for (int k = 0; k < 3 && choices.size() < cfg_cycle_counts.size(); k++) begin
          best = -1;
          foreach (cfg_cycle_counts[n]) begin
            if (!in_list(n, choices) && (best < 0 || cfg_cycle_counts[n] > cfg_cycle_counts[best])) best = n;
          end
          choices.push_back(best);
        end
        ack_reset_round(offset, 4 + rounds % 3, choices[attempt % choices.size()], reached, measured);
        rounds++;
        if (measured > 0) count_cycles(measured);
        if (!offset_hits.exists(reached)) offset_hits[reached] = 0;
        offset_hits[reached]++;
        hit = reached == offset;
      end
      if (!hit) fail($sformatf("bench: no core reset fell %0d cycles from the rise of cfg_ack in 12 rounds", offset));
    end
    text = "";
    foreach (offset_hits[d]) text = {text, $sformatf(" %0d:%0d", d, offset_hits[d])};
    $display("INFO %0d rounds, core reset offsets from the rise of cfg_ack (offset:rounds)%s", rounds, text);
    $display("INFO accesses that the core reset may have dropped: write A %0d, write B %0d, read B %0d, read A %0d",
             round_touched[0], round_touched[1], round_touched[2], round_touched[3]);
    gen_on = 1'b0;
    wait_cycles(LATENCY + 4);
    case_end();
  endtask

  // ------------------------------------------------------------------
  // Case 2: configuration write in a continuous lookup stream
  // ------------------------------------------------------------------

  // The stream takes every hit key in turn, so that the few lookups between
  // cfg_req and cfg_ack reach every entry that the write can change.
  task automatic write_mid_stream(logic [15:0] addr, logic [31:0] value, string what);
    logic [47:0] keys [$];
    logic [31:0] rdata;
    int          dual;
    int          switches;
    int          ticket;
    dual = n_dual;
    switches = n_switch;
    keys = hit_pool[8'h31];
    keys.shuffle();
    put_key_looks(8'h31, keys, 8);
    wait_cycles(40);
    cfg_post(1'b1, addr, value, ticket);
    cfg_wait(ticket, rdata);
    if (script_q.size() == 0) fail($sformatf("bench: %s: the lookup stream ran dry during the write", what));
    put_key_looks(8'h31, keys, 2);
    wait_script();
    wait_cycles(LATENCY + 2);
    $display("INFO %s: %0d lookups could see either configuration", what, n_dual - dual);
    if (n_dual == dual) begin
      fail($sformatf("bench: %s changed the result of no lookup", what));
    end else if (n_switch == switches) begin
      fail($sformatf("%s: no lookup between cfg_req and cfg_ack showed the new configuration", what));
    end
  endtask

  // Offset 28 leaves four row bits, so the rows of the new hash are 0 to
  // 15, which the setup has filled.
  task automatic case_config_mid_stream();
    logic [15:0] addr [13];
    logic [31:0] value [13];
    string       what [13];
    int          group [13];
    string       title [5];

    title = '{"action width and start lane", "way version mask", "way profile", "action profile",
              "way hash and offset"};
    group = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 3, 3, 4};
    addr  = '{16'h4021, 16'h4021, 16'h4021, 16'h4021, 16'h4001, 16'h4011, 16'h4001, 16'h4011,
              16'h4010, 16'h4010, 16'h4020, 16'h4020, 16'h4000};
    value = '{32'h0000_61A5, 32'h0000_2000, 32'h0000_723C, 32'h0000_2000, 32'h0000_000F, 32'h0000_00F0,
              32'h0000_00FF, 32'h0000_00FF, 32'h0032_0311, 32'h0031_0311, 32'h0033_0002, 32'h0031_0002,
              32'h0031_1C11};
    what  = '{"action block 2 to 64 bits at lane 6", "action block 2 back to 32 bits at lane 2",
              "action block 2 to 128 bits at lane 7", "action block 2 back from 128 bits",
              "version mask of way block 0 to 0F", "version mask of way block 1 to F0",
              "version mask of way block 0 back to FF", "version mask of way block 1 back to FF",
              "way block 1 to profile 32", "way block 1 back to profile 31",
              "action block 2 to profile 33", "action block 2 back to profile 31",
              "way block 0 to CRC-B at offset 28"};
    gen_hit_pct = 85;
    /*verilator unroll_disable*/
    for (int i = 0; i < 13; i++) begin
      if (i == 0 || group[i] != group[i - 1]) case_start({"config_mid_stream, ", title[group[i]]});
      write_mid_stream(addr[i], value[i], what[i]);
      if (i == 12) write_mid_stream(blk_addr(0, 0), f_way(8'h31, 1'b0, 24), "way block 0 back to CRC-A at offset 24");
      if (i == 12 || group[i + 1] != group[i]) case_end();
    end
  endtask

  // ------------------------------------------------------------------
  // Case 3: stateful lane write among operations on the same word
  // ------------------------------------------------------------------

  task automatic case_lane_write_traffic();
    logic [127:0] word;
    logic [31:0]  rdata;
    int           ticket;
    int           adds;

    case_start("stateful_lane_write_traffic");
    word = mem[4][20];
    cfg_read(tbl_addr(4, 20, 0), rdata);
    if (rdata !== word[31:0]) fail($sformatf("lane 0 of block 4 row 20 reads %08h, expected %08h", rdata, word[31:0]));
    put(mk_op(8'h50, 3, 20, 1, 32'd10));
    put_fill(12, 8'h31);
    wait_script();
    cfg_write(tbl_addr(4, 20, 0), 32'h0);
    word[63:32] = word[63:32] + 32'd10;
    word[31:0] = 32'h0;
    expect_word(4, 20, word, "read, add to lane 1, write of lane 0");
    case_end();

    // The write can ride only the middle one of three beats between two
    // adds, so the adds on each side are two beats away from it.
    case_start("stateful_lane_write_traffic, adds around the write");
    cfg_write(tbl_addr(4, 20, 0), 32'h0000_CAFE);
    adds = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 150; i++) begin
      put(mk_op(8'h50, 3, 20, 1, 32'd10));
      put_fill(1, 8'h31);
      adds++;
    end
    wait_cycles(40);
    pend_pinned = 1'b1;
    cfg_post(1'b1, tbl_addr(4, 20, 0), 32'h0, ticket);
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) begin
      put(mk_op(8'h50, 3, 20, 1, 32'd10));
      put_fill(1, 8'h31);
      adds++;
    end
    expect_pending(ticket, "lane 0 write under adds to lane 1 every other beat");
    put(mk_op(8'h50, 3, 20, 1, 32'd10));
    adds++;
    put_fill(1, 8'h31);
    put_pinned(mk_idle());
    put_fill(1, 8'h31);
    /*verilator unroll_disable*/
    for (int i = 0; i < 100; i++) begin
      put(mk_op(8'h50, 3, 20, 1, 32'd10));
      put_fill(1, 8'h31);
      adds++;
    end
    put_fill(8, 8'h31);
    expect_done(ticket, "lane 0 write at the one free beat between adds");
    wait_script();
    word[63:32] = word[63:32] + 32'(10 * adds);
    expect_word(4, 20, word, $sformatf("lane 0 write among %0d adds of 10 to lane 1", adds));
    case_end();
  endtask

  // ------------------------------------------------------------------
  // Case 4: owner and bank of an active stateful block
  // ------------------------------------------------------------------

  task automatic case_owner_bank_change();
    logic [127:0] word;
    logic [31:0]  base;
    logic [31:0]  value [5];
    string        what [5];
    int           adds;
    int           empty;

    base = f_state1(0, 4);
    value[0] = f_state1(1, 4);
    value[1] = f_state1(0, 7);
    value[2] = f_state1(1, 7) | 32'h0000_00C3;
    value[3] = base | 32'h0000_52C3;
    value[4] = base;
    what = '{"owner change", "bank change", "owner, bank and mask change", "change of other fields", "restore"};
    case_start("stateful_owner_bank_change");
    cfg_write(A_STATUS, 32'h1F);
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++) begin
      cfg_write(blk_addr(5, 1), value[i]);
      expect_read(blk_addr(5, 1), i < 3 ? base : value[i], {"BLK_CFG1 of a stateful block after the ", what[i]});
      expect_status(32'hFFFF_FFFF, i < 3 ? 32'h2 : 32'h0, {"after the ", what[i], " of a stateful block"});
      cfg_write(A_STATUS, 32'h2);
    end
    case_end();

    // Bank 7 has no block of ALU0, so its operations read 0 unless the
    // refused change reached the pipeline.
    case_start("stateful_owner_bank_change, under traffic");
    word = mem[5][30];
    adds = 0;
    empty = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 200; i++) begin
      if (i % 3 == 2) begin
        put(mk_op(8'h50, 7, 30, 2, 32'd1));
        empty++;
      end else begin
        put(mk_op(8'h50, 4, 30, 2, 32'd1));
        adds++;
      end
      put_fill(2, 8'h31);
    end
    wait_cycles(100);
    cfg_write(blk_addr(5, 1), f_state1(0, 7));
    expect_read(blk_addr(5, 1), base, "BLK_CFG1 after a refused bank change under traffic");
    expect_status(32'hFFFF_FFFF, 32'h2, "after a bank change under traffic");
    cfg_write(A_STATUS, 32'h2);
    cfg_write(blk_addr(5, 1), f_state1(1, 4));
    expect_read(blk_addr(5, 1), base, "BLK_CFG1 after a refused owner change under traffic");
    expect_status(32'hFFFF_FFFF, 32'h2, "after an owner change under traffic");
    cfg_write(A_STATUS, 32'h2);
    if (script_q.size() == 0) fail("bench: the operations ended before the refused writes");
    wait_script();
    word[95:64] = word[95:64] + 32'(adds);
    expect_word(5, 30, word, $sformatf("bank 4 after %0d adds of 1 and %0d on bank 7 around refused changes", adds,
                                       empty));
    case_end();

    case_start("stateful_owner_bank_change, through off");
    cfg_write(blk_addr(5, 0), f_state(8'h00) & ~32'h3);
    cfg_write(blk_addr(5, 1), f_state1(1, 4));
    expect_read(blk_addr(5, 1), f_state1(1, 4), "BLK_CFG1 owner change of an off block");
    cfg_write(blk_addr(5, 1), f_state1(1, 7));
    expect_read(blk_addr(5, 1), f_state1(1, 7), "BLK_CFG1 bank change of an off block");
    expect_status(32'hFFFF_FFFF, 32'h0, "after owner and bank changes of an off block");
    cfg_write(blk_addr(5, 0), f_state(8'h00));
    expect_read(blk_addr(5, 0), f_state(8'h00), "BLK_CFG0 stateful again under ALU1");
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      put(mk_op(8'h60, 7, 30, 2, 32'd3));
      put_fill(2, 8'h31);
    end
    put(mk_op(8'h50, 7, 30, 2, 32'd1));
    put_fill(12, 8'h31);
    wait_script();
    word[95:64] = word[95:64] + 32'd18;
    expect_word(5, 30, word, "block 5 after six adds of 3 by ALU1 on bank 7");
    set_block(5, f_state(8'h00), base);
    expect_read(blk_addr(5, 1), base, "BLK_CFG1 back to ALU0 bank 4 through off");
    expect_status(32'hFFFF_FFFF, 32'h0, "after the moves through off");
    case_end();
  endtask

  // ------------------------------------------------------------------
  // Case 5: register access held off past the timeout
  // ------------------------------------------------------------------

  task automatic case_access_timeout();
    logic [31:0] rdata;
    logic [31:0] value;
    int          ticket;
    int          raised;
    int          adds;

    case_start("access_timeout, stateful read");
    cfg_write(A_STATUS, 32'h1F);
    void'(ops_even_until(cyc + 60, 5, 40, 1, 32'd1));
    post_raised(1'b0, tbl_addr(7, 40, 1), '0, 1'b1, ticket, raised);
    void'(ops_even_until(raised + 1700, 5, 40, 1, 32'd1));
    expect_cancelled(ticket, raised, "stateful read under an operation every other beat");
    cfg_wait(ticket, rdata);
    expect_status(32'h10, 32'h10, "ACCESS_TIMEOUT after the stateful read");
    cfg_write(A_STATUS, 32'h10);
    expect_status(32'h10, 32'h0, "ACCESS_TIMEOUT after its clear");

    // Operations in flight while the enable changes cannot be predicted, so
    // the model turns them into lookups of an unused profile.
    script_strict = 1'b0;
    cfg_write(A_CTRL0, f_ctrl(8'h50, 0, 1'b0));
    script_strict = 1'b1;
    if (script_q.size() < 100) fail("bench: the stream ended before ALU0 was disabled");
    post_raised(1'b0, tbl_addr(7, 40, 1), '0, 1'b0, ticket, raised);
    expect_served(ticket, raised, "stateful read retried with ALU0 disabled");
    if (results[ticket] !== mem[7][40][63:32]) begin
      fail($sformatf("retried stateful read gave %08h, expected %08h", results[ticket], mem[7][40][63:32]));
    end
    if (script_q.size() == 0) fail("bench: the stream ended before the retried read");
    expect_status(32'h10, 32'h0, "ACCESS_TIMEOUT after the retried read");
    wait_script();
    cfg_write(A_CTRL0, f_ctrl(8'h50, 0, 1'b1));
    case_end();

    case_start("access_timeout, stateful write");
    value = mem[7][40][63:32];
    adds = ops_even_until(cyc + 60, 5, 40, 1, 32'd1);
    post_raised(1'b1, tbl_addr(7, 40, 1), 32'hDEAD_0001, 1'b1, ticket, raised);
    adds += ops_even_until(raised + 1700, 5, 40, 1, 32'd1);
    expect_cancelled(ticket, raised, "stateful write under an operation every other beat");
    cfg_wait(ticket, rdata);
    wait_script();
    cfg_read(tbl_addr(7, 40, 1), rdata);
    if (rdata !== value + 32'(adds)) begin
      fail($sformatf("lane after a cancelled write and %0d adds of 1 reads %08h, expected %08h", adds, rdata,
                     value + 32'(adds)));
    end
    expect_status(32'h10, 32'h10, "ACCESS_TIMEOUT after the stateful write");
    cfg_write(A_STATUS, 32'h10);
    void'(ops_even_until(cyc + 400, 5, 40, 1, 32'd1));
    script_strict = 1'b0;
    cfg_write(A_CTRL0, f_ctrl(8'h50, 0, 1'b0));
    script_strict = 1'b1;
    post_raised(1'b1, tbl_addr(7, 40, 1), 32'h0000_5EED, 1'b0, ticket, raised);
    expect_served(ticket, raised, "stateful write retried with ALU0 disabled");
    if (script_q.size() == 0) fail("bench: the stream ended before the retried write");
    wait_script();
    expect_read(tbl_addr(7, 40, 1), 32'h0000_5EED, "lane after the retried write");
    expect_status(32'h10, 32'h0, "ACCESS_TIMEOUT after the retried write");
    cfg_write(A_CTRL0, f_ctrl(8'h50, 0, 1'b1));
    case_end();
  endtask

  task automatic case_access_timeout_limit();
    logic [31:0] rdata;
    int          ticket;
    int          raised;
    int          row;

    case_start("access_timeout, waits under the limit");
    void'(ops_even_until(cyc + 60, 5, 40, 1, 32'd1));
    post_raised(1'b0, tbl_addr(7, 40, 1), '0, 1'b0, ticket, raised);
    void'(ops_even_until(raised + 600, 5, 40, 1, 32'd1));
    put_idle(8);
    expect_served(ticket, raised, "stateful read after 600 cycles of operations");
    if (ack_cycle - raised < 600) fail("stateful read served while the operations still held it off");
    if (results[ticket] !== mem[7][40][63:32]) begin
      fail($sformatf("stateful read after 600 cycles gave %08h, expected %08h", results[ticket], mem[7][40][63:32]));
    end
    void'(ops_even_until(cyc + 60, 5, 40, 1, 32'd1));
    post_raised(1'b1, tbl_addr(7, 40, 3), 32'h0000_0950, 1'b0, ticket, raised);
    void'(ops_even_until(raised + 950, 5, 40, 1, 32'd1));
    put_idle(8);
    expect_served(ticket, raised, "stateful write after 950 cycles of operations");
    wait_script();
    expect_read(tbl_addr(7, 40, 3), 32'h0000_0950, "lane 3 after the write held 950 cycles");
    expect_status(32'h10, 32'h0, "ACCESS_TIMEOUT after accesses held under the limit");
    case_end();

    case_start("access_timeout, way table read");
    row = known_row(3);
    if (mem[3][row][95:64] == 32'h0) plan_word[3 * 256 + row] = {mem[3][row][127:96], 32'h0BAD_F00D, mem[3][row][63:0]};
    flush_plan();
    put_looks(60, 8'h35);
    post_raised(1'b0, tbl_addr(3, row, 2), '0, 1'b1, ticket, raised);
    while (cyc + script_q.size() < raised + 1700) put(mk_look(8'h35));
    expect_cancelled(ticket, raised, "way table read under lookups of its profile on every beat");
    cfg_wait(ticket, rdata);
    expect_status(32'h10, 32'h10, "ACCESS_TIMEOUT after the way table read");
    cfg_write(A_STATUS, 32'h10);
    cfg_write(blk_addr(3, 0), f_way(8'h36, 1'b0, 5));
    post_raised(1'b0, tbl_addr(3, row, 2), '0, 1'b0, ticket, raised);
    expect_served(ticket, raised, "way table read retried with the block on another profile");
    if (results[ticket] !== mem[3][row][95:64]) begin
      fail($sformatf("retried way table read gave %08h, expected %08h", results[ticket], mem[3][row][95:64]));
    end
    if (script_q.size() == 0) fail("bench: the lookups ended before the retried read");
    cfg_write(blk_addr(3, 0), f_way(8'h35, 1'b0, 5));
    wait_script();
    expect_status(32'h10, 32'h0, "ACCESS_TIMEOUT after the retried way table read");
    case_end();
  endtask

  // ------------------------------------------------------------------
  // Case 6: operations on a bank that no block of the ALU holds
  // ------------------------------------------------------------------

  task automatic case_empty_bank();
    logic [127:0] held;
    logic [127:0] word;
    logic [127:0] other;
    int           spacing [4];

    // bank 9 belongs to ALU1 only
    case_start("stateful_empty_bank");
    cfg_write(A_STATUS, 32'h1F);
    held = mem[6][0];
    word = mem[4][0];
    spacing = '{2, 3, 4, 10};
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 3; j++) begin
        put(mk_op(8'h50, 9, 0, 0, 32'd5));
        put_fill(spacing[i] - 1, 8'h31);
      end
      put_fill(12, 8'h31);
    end
    wait_script();
    expect_word(6, 0, held, "ALU1 block on bank 9 after ALU0 adds on bank 9");
    expect_word(4, 0, word, "ALU0 block on bank 3 after ALU0 adds on bank 9");
    expect_status(32'hFFFF_FFFF, 32'h0, "after ALU0 adds on bank 9");
    case_end();

    case_start("stateful_empty_bank, existing bank two beats later");
    put(mk_op(8'h50, 9, 0, 0, 32'd5));
    put_fill(1, 8'h31);
    put(mk_op(8'h50, 3, 0, 0, 32'd7));
    put_fill(1, 8'h31);
    put(mk_op(8'h50, 9, 0, 0, 32'd5));
    put_fill(1, 8'h31);
    put(mk_op(8'h50, 3, 0, 0, 32'd7));
    put_fill(12, 8'h31);
    wait_script();
    word[31:0] = word[31:0] + 32'd14;
    expect_word(4, 0, word, "bank 3 after adds interleaved with bank 9");
    case_end();

    case_start("stateful_empty_bank, spacing");
    other = mem[4][1];
    put(mk_op(8'h50, 9, 1, 0, 32'd5));
    put(mk_op(8'h50, 3, 1, 1, 32'd7));
    put_fill(12, 8'h31);
    wait_script();
    expect_status(32'h4, 32'h4, "SALU0_SPACING after an operation one beat behind a bank 9 add");
    expect_word(4, 1, other, "bank 3 row 1 after a dropped add");
    cfg_write(A_STATUS, 32'h4);
    case_end();
  endtask

  task automatic test_hazards();
    ack_watch = 1'b1;

    // stateful blocks: ALU0 banks 3, 4 and 5, ALU1 bank 9
    cfg_write(blk_addr(4, 1), f_state1(0, 3));
    cfg_write(blk_addr(5, 1), f_state1(0, 4));
    cfg_write(blk_addr(6, 1), f_state1(1, 9));
    cfg_write(blk_addr(7, 1), f_state1(0, 5));
    plan_state(4, 0, 50);
    plan_state(4, 1, 50);
    plan_state(4, 20, 0);
    plan_state(5, 30, 0);
    plan_state(6, 0, 0);
    plan_state(7, 40, 0);

    // lookup tables, with rows 0 to 15 of blocks 0 and 2 known
    /*verilator unroll_disable*/
    for (int r = 0; r < 16; r++) begin
      plan_row(0, r, 1'b0);
      plan_row(2, r, 1'b1);
    end
    set_block(0, f_way(8'h31, 1'b0, 24), 32'h0000_00FF);
    set_block(1, f_way(8'h31, 1'b1, 3), 32'h0000_00FF);
    set_block(2, f_action(8'h31), f_act1(0, 2, 0));
    set_block(3, f_way(8'h35, 1'b0, 5), 32'h0000_00FF);
    add_ptrs(8'h31, 0, 16, 1);
    add_ptrs(8'h35, 12'h100, 4, 1);
    plan_ways(8'h31, 24, 32, 8);
    plan_ways(8'h35, 8, 8, 4);
    plan_actions(8'h31);
    flush_plan();
    /*verilator unroll_disable*/
    for (int b = 4; b < 8; b++) cfg_write(blk_addr(b, 0), f_state(8'h00));
    cfg_write(A_CTRL0, f_ctrl(8'h50, 0, 1'b1));
    cfg_write(A_CTRL1, f_ctrl(8'h60, 0, 1'b1));
    script_strict = 1'b1;

    hazard_step = 1;
    wait (hazard_step == 8);
    ack_watch = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // One process per test
  // ------------------------------------------------------------------

  // Each test runs in its own process, so that the simulator compiles
  // it as a function of its own rather than as one very large one.
  event test_start;
  bit   test_finished;

  initial begin : run_workload
    @(test_start);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : run_stateful
    @(test_start);
    if (test_name == "stateful") begin
      test_stateful();
      test_finished = 1'b1;
    end
  end

  initial begin : run_stateful_regs
    @(test_start);
    if (test_name == "stateful_regs") begin
      test_stateful_regs();
      test_finished = 1'b1;
    end
  end

  initial begin : run_tables
    @(test_start);
    if (test_name == "tables") begin
      test_tables();
      test_finished = 1'b1;
    end
  end

  initial begin : run_config
    @(test_start);
    if (test_name == "config") begin
      test_config();
      test_finished = 1'b1;
    end
  end

  initial begin : run_lanes
    @(test_start);
    if (test_name == "lanes") begin
      test_lanes();
      test_finished = 1'b1;
    end
  end

  initial begin : run_core_reset
    @(test_start);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin : run_cfg_reset
    @(test_start);
    if (test_name == "cfg_reset") begin
      test_cfg_reset();
      test_finished = 1'b1;
    end
  end

  initial begin : run_busy_release
    @(test_start);
    if (test_name == "busy_release") begin
      test_busy_release();
      test_finished = 1'b1;
    end
  end

  initial begin : run_models
    @(test_start);
    if (test_name == "models") begin
      test_models();
      test_finished = 1'b1;
    end
  end

  initial begin : run_hazards
    @(test_start);
    if (test_name == "hazards") begin
      test_hazards();
      test_finished = 1'b1;
    end
  end

  // Each case of the hazards test runs in a process of its own. Built as
  // one process, the cases took 24 minutes to compile.
  initial begin : run_hazard_1
    wait (hazard_step == 1);
    case_reset_after_ack();
    hazard_step = 2;
  end

  initial begin : run_hazard_2
    wait (hazard_step == 2);
    case_config_mid_stream();
    hazard_step = 3;
  end

  initial begin : run_hazard_3
    wait (hazard_step == 3);
    case_lane_write_traffic();
    hazard_step = 4;
  end

  initial begin : run_hazard_4
    wait (hazard_step == 4);
    case_owner_bank_change();
    hazard_step = 5;
  end

  initial begin : run_hazard_5
    wait (hazard_step == 5);
    case_access_timeout();
    hazard_step = 6;
  end

  initial begin : run_hazard_6
    wait (hazard_step == 6);
    case_access_timeout_limit();
    hazard_step = 7;
  end

  initial begin : run_hazard_7
    wait (hazard_step == 7);
    case_empty_bank();
    hazard_step = 8;
  end

  initial begin : run_random
    @(test_start);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------

  task automatic print_summary();
    $display("INFO beats %0d hits %0d with data %0d results %0d", n_beats, n_hits, n_data, n_results);
    $display("INFO operations %0d/%0d dropped %0d/%0d both %0d", n_ops[0], n_ops[1], n_drops[0], n_drops[1], n_both);
    $display("INFO register reads %0d writes %0d, refused %0d, beats with two outcomes %0d, switches seen %0d, demoted %0d",
             n_reads, n_writes, n_refused, n_dual, n_switch, n_demoted);
    $display("INFO accesses against core resets: served %0d, in flight kept or dropped %0d, in flight open %0d, dropped %0d, dropped or served %0d",
             class_count[REQ_NORMAL], class_count[REQ_BEFORE], class_count[REQ_OPEN], class_count[REQ_DROPPED],
             class_count[REQ_AFTER]);
    $display("INFO reads finished before a core reset and acknowledged after it: %0d", n_early_ack);
  endtask

  initial begin : main
    int seed;
    logic [31:0] rdata;

    // known start for every variable
    for (int b = 0; b < NB; b++) begin
      for (int r = 0; r < 256; r++) begin
        mem[b][r] = '0;
        mem_known[b][r] = 4'h0;
      end
    end
    for (int l = 0; l < 4; l++) stage[l] = '0;
    stage_known = 4'h0;
    model_reset();
    pend_write = 1'b0;
    pend = '0;
    pend_id = 0;
    pend_addr = '0;
    pend_wdata = '0;
    pend_orphan = 1'b0;
    orphan_either = 1'b0;
    pend_pinned = 1'b0;
    pin_applied = 1'b0;
    pend_read = 1'b0;
    pend_cancel = 1'b0;
    pend_either = 1'b0;
    drop_write = 1'b0;
    req_raise_ps = 0;
    req_first_ps = 0;
    req_last_ps = 0;
    req_classed = 1'b0;
    req_class = REQ_NORMAL;
    req_split = 0;
    last_class = REQ_NORMAL;
    for (int c = 0; c < 5; c++) class_count[c] = 0;
    n_early_ack = 0;
    read_addr = '0;
    read_blind = 1'b0;
    script_strict = 1'b0;
    gen_on = 1'b0;
    gen_idle_pct = 0;
    gen_hit_pct = 70;
    gen_op_pct[0] = 0;
    gen_op_pct[1] = 0;
    gen_op_gap[0] = 2;
    gen_op_gap[1] = 2;
    gen_op_profile[0] = DEAD;
    gen_op_profile[1] = DEAD;
    gen_small_pct = 20;
    ptr_in_turn = 1'b0;
    ptr_turn = 0;
    last_op[0] = UNSEEN;
    last_op[1] = UNSEEN;
    probe_wait = 1'b0;
    probe_cycle = 0;
    lat_armed = 1'b0;
    latency_seen = -1;
    counting = 1'b0;
    window_count = 0;
    last_valid_beat = 0;
    n_beats = 0;
    n_hits = 0;
    n_data = 0;
    n_ops[0] = 0;
    n_ops[1] = 0;
    n_drops[0] = 0;
    n_drops[1] = 0;
    n_both = 0;
    n_dual = 0;
    n_demoted = 0;
    n_results = 0;
    n_reads = 0;
    n_writes = 0;
    n_switch = 0;
    n_refused = 0;
    for (int w = 0; w < 3; w++) for (int l = 0; l < 8; l++) lane_seen[w][l] = 1'b0;
    for (int b = 0; b < NB; b++) for (int k = 0; k < KINDS; k++) served[b][k] = 0;
    req_cycle = 0;
    ack_cycle = 0;

    test_finished = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // power-up reset of both domains
    while (!rst_core_n || !rst_cfg_n) @(posedge clk_core);
    wait_cycles(4);
    expect_read(A_STATUS, 32'h1, "STATUS after power-up");

    case (test_name)
      "workload", "stateful", "stateful_regs", "tables", "config", "lanes", "core_reset", "cfg_reset", "busy_release",
      "random", "models", "hazards": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_finished = 1'b1;
      end
    endcase
    -> test_start;
    while (!test_finished) @(posedge clk_core);

    drain();
    wait_cfg_cycles(4);
    if (cfg_q.size() > 0 || cstate != C_IDLE) fail("register accesses still queued at the end");
    if (pend_write || pend_read || pend_cancel) fail("a register access is unresolved at the end");
    print_summary();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
