// Kolkwitzia-PSE testbench

`timescale 1ns/1ps

module kpse_tb;

  import kpse_tb_pkg::*;
  import kpse_tb_src_pkg::*;

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         src_tvalid = 1'b0;
  logic         src_tready;
  logic [79:0]  src_tdata = '0;
  logic [7:0]   src_tuser = '0;
  logic         src_tlast = 1'b0;
  logic         req_valid;
  logic         req_ready = 1'b0;
  logic [31:0]  req_data;
  logic         res_valid = 1'b0;
  logic         res_ready;
  logic         res_last = 1'b0;
  logic [191:0] res_data = '0;
  logic         tree_tvalid;
  logic         tree_tready = 1'b0;
  logic [63:0]  tree_tdata;
  logic         tree_tlast;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [15:0]  reg_wdata = '0;
  logic [15:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  kpse dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .src_tvalid (src_tvalid),
    .src_tready (src_tready),
    .src_tdata  (src_tdata),
    .src_tuser  (src_tuser),
    .src_tlast  (src_tlast),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_last   (res_last),
    .res_data   (res_data),
    .tree_tvalid(tree_tvalid),
    .tree_tready(tree_tready),
    .tree_tdata (tree_tdata),
    .tree_tlast (tree_tlast),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // -------------------------------------------------------------------------
  // Run settings
  // -------------------------------------------------------------------------
  string  test;
  int     seed;
  real    period_ns;
  real    reg_phase_ns;
  longint cycle = 0;
  longint reg_cycle = 0;
  bit     finished = 1'b0;

  // prediction engine and back-pressure settings
  localparam int POL_RANDOM  = 0;
  localparam int POL_MODEL   = 1;
  localparam int POL_ABANDON = 2;
  localparam int POL_SUPER   = 3;   // rate (w*h)^2 and additive SATD: no split is ever abandoned
  int pe_policy = POL_RANDOM;
  int pe_lat_min = 64, pe_lat_max = 64;
  int pe_gap_pct = 0;        // res_valid gaps
  int req_stall_pct = 0;     // req_ready low
  int pe_max_jobs = 1000;    // req_ready low while this many requests are outstanding (no limit: a 21st must fail)
  int tree_stall_pct = 0;    // tree_tready low
  int src_gap_pct = 0;       // src_tvalid gaps
  int abandon_variant = 0;
  bit mild_costs = 1'b0;
  bit rate_costs = 1'b0;
  bit scaled_rates = 1'b0;
  int pe_extreme_pct = 0;    // CUs with the largest residuals and rate 65535
  bit verbose = 1'b0;
  bit trace = 1'b0;
  int res_pattern[64];       // residuals of every block under POL_SUPER (all zero unless drawn)

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    // a non-integer phase of reg_clk against clk that differs between runs
    reg_phase_ns = 0.137 + real'((seed * 7919 + test.len() * 131) % 4729) / 1000.0;
  end

  // clocks
  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end
  initial begin
    #(reg_phase_ns + 0.001);
    forever #2.5 reg_clk = ~reg_clk;
  end

  // -------------------------------------------------------------------------
  // End of run
  // -------------------------------------------------------------------------
  function automatic void note(string msg);
    if (!finished) $display("%s", msg);
  endfunction

  function automatic void fail(string msg);
    if (finished) return;
    finished = 1'b1;
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, msg);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void pass();
    if (finished) return;
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endfunction

  // -------------------------------------------------------------------------
  // Register model (host side) and the snapshot lock
  // -------------------------------------------------------------------------
  logic [15:0] exp_reg [0:7];
  real snap_busy_until = 0.0;  // no CTU starts before this time
  bit  snap_write_busy = 1'b0; // a write of a snapshot register is under way
  bit  src_first_pending = 1'b0;
  bit  reg_in_reset = 1'b1;
  bit  main_in_reset = 1'b1;
  real main_release_time = 0.0;
  real reg_release_time = 0.0;
  real reg_req_time = 0.0;     // reg_req raised for the last access
  real reg_ack_time = 0.0;     // reg_ack last rose
  bit  hold_stop = 1'b0;       // CONTROL.HOLD stops the first beat on offer

  function automatic void reg_reset_values();
    exp_reg[A_CONTROL] = 16'h0000;
    exp_reg[A_STATUS]  = 16'h0000;
    exp_reg[A_COUNT]   = 16'h0000;
    exp_reg[A_LAMBDA]  = RST_LAMBDA;
    exp_reg[A_FLAT]    = RST_FLAT;
    exp_reg[A_GAIN]    = RST_GAIN;
    exp_reg[A_DIR]     = RST_DIR;
    exp_reg[A_BUDGET]  = RST_BUDGET;
  endfunction

  initial reg_reset_values();

  function automatic bit is_snap_reg(int a);
    return a >= A_LAMBDA && a <= A_BUDGET;
  endfunction

  // -------------------------------------------------------------------------
  // CTUs in flight (bench view) and counters
  // -------------------------------------------------------------------------
  ctu_model ctus[$];          // CTUs started whose trees are not complete, in order
  int       ctu_no = 0;       // number of the next CTU
  int       trees_done = 0;   // since rst_n
  int       trees_total = 0;  // over the run
  real      tree_done_time[$];
  longint   tree_done_cycle[$];
  longint   ctu_blocks[$];        // blocks priced by each completed CTU
  int       ctus_started = 0;
  bit       error_seen = 1'b0;
  real      error_seen_time = 0.0;
  int       tree_pos = 0;
  logic [63:0] tree_got[$];
  int       n_removals = 0, n_nested = 0, n_nested_qt = 0, n_other_kept = 0, n_qt_rm = 0, n_bth_lower = 0, n_bth_rm = 0, n_inexp = 0;
  int       n_upper_h = 0, n_root_bth = 0;
  int       n_requests = 0;
  int       n_overlap = 0;        // requests sent while CUs of a CTU with another LAMBDA wait for pricing
  bit       check_quadrants = 1'b0;
  bit       check_spacing = 1'b0;
  int       out_peak = 0;         // most requests outstanding since the last request
  int       full_cycles = 0;      // cycles with 20 outstanding since the last request
  longint   held_slack_min = 1 << 30, held_slack_max = -(1 << 30);
  int       spacing_free_limit = 19;
  int       n_pairs_exact = 0, n_pairs_held = 0;
  bit       cut_ctu[int];         // by CTU number: only the requests after a removal are timed
  int       n_cut_timed = 0, n_cut_late = 0, n_cut_untimed = 0;
  longint   sched_span[$], sched_derived[$], sched_total[$];
  int       quad_mask[int];   // by CTU number: quadrants with a request below 64x64

  // vectors of the model run
  bit          vec_on = 1'b0;
  logic [31:0] vec_req [$];
  logic [63:0] vec_tree [$];
  int          vec_req_pos = 0;
  int          vec_tree_pos = 0;

  function automatic ctu_model search_ctu();
    foreach (ctus[i]) if (!ctus[i].finalized) return ctus[i];
    return null;
  endfunction

  function automatic void collect_stats(ctu_model m);
    n_removals += m.n_removals;
    n_nested += m.n_nested;
    n_nested_qt += m.n_nested_qt;
    n_qt_rm += m.n_qt_removed_children;
    n_bth_lower += m.n_bth_below_lower;
    n_bth_rm += m.n_bth_removals;
    n_inexp += m.n_inexp;
    n_upper_h += m.n_upper_h;
    n_root_bth += m.n_root_bth;
    n_other_kept += m.n_other_kept;
  endfunction

  // -------------------------------------------------------------------------
  // Source driver
  // -------------------------------------------------------------------------
  src_ctu src_q[$];
  src_ctu src_cur = null;
  int     src_beat = 0;
  bit     src_present = 1'b0;
  ctu_model src_model = null;
  longint src_first_cycle[int];   // by CTU number: cycle of the first beat
  real    src_first_time = 0.0;   // first beat of the last CTU taken
  real    src_end_time[int];      // by CTU number: time of the last beat
  real    src_accept_time = 0.0;  // last beat taken, and its index
  int     src_accept_beat = -1;
  int     src_refused = 0;        // cycles the beat on offer has waited
  logic   d_src_tvalid = 1'b0;
  logic [79:0] d_src_tdata = '0;
  logic [7:0]  d_src_tuser = '0;
  logic   d_src_tlast = 1'b0;

  function automatic void src_accept();
    src_accept_time = $realtime;
    src_accept_beat = src_beat;
    if (src_beat == 0) begin
      // first beat: the CTU starts with the values in force now
      src_model = new(ctu_no, src_cur.tuser, exp_reg[A_LAMBDA], exp_reg[A_FLAT], exp_reg[A_GAIN],
                      exp_reg[A_DIR], exp_reg[A_BUDGET]);
      src_first_cycle[ctu_no] = cycle;
      src_first_time = $realtime;
      ctu_no = (ctu_no + 1) & 16'hFFFF;
      ctus_started++;
      ctus.push_back(src_model);
      src_first_pending = 1'b0;
    end
    if (src_beat == src_cur.last_beat()) begin
      src_end_time[src_model.number] = $realtime;
      if (src_cur.is_error()) begin
        src_model.error = 1'b1;
        src_model.finalized = 1'b1;
        if (!error_seen) error_seen_time = $realtime;
        error_seen = 1'b1;
      end else begin
        src_model.set_image(src_cur.beat);
      end
      src_cur = null;
      src_model = null;
    end else src_beat++;
    src_present = 1'b0;
  endfunction

  bit src_blocked = 1'b0;
  int src_pause = 0;   // cycles without a beat before the next one is offered

  function automatic void src_next();
    if (src_blocked) begin
      d_src_tvalid = 1'b0;
      return;
    end
    if (!src_present && src_pause > 0) begin
      src_pause--;
      d_src_tvalid = 1'b0;
      return;
    end
    if (!src_present) begin
      if (src_cur == null && src_q.size() > 0) begin
        if (!snap_write_busy && $realtime >= snap_busy_until) begin
          src_cur = src_q.pop_front();
          src_beat = 0;
          src_first_pending = 1'b1;
        end
      end
      if (src_cur != null && (src_beat == 0 || $urandom_range(0, 99) >= src_gap_pct)) begin
        src_present = 1'b1;
        d_src_tdata = src_cur.beat[src_beat];
        d_src_tuser = (src_beat == 0) ? src_cur.tuser : 8'($urandom);
        d_src_tlast = (src_beat == src_cur.tlast_at);
      end
    end
    d_src_tvalid = src_present;
  endfunction

  // -------------------------------------------------------------------------
  // Prediction engine
  // -------------------------------------------------------------------------
  pe_job  pe_q[$];
  bit     pe_present = 1'b0;
  logic   d_res_valid = 1'b0;
  logic   d_res_last = 1'b0;
  logic [191:0] d_res_data = '0;
  int     pe_max_outstanding = 0;
  longint res_stall_cycles = 0;   // res_valid high, res_ready low
  longint res_beats = 0;

  function automatic void pe_policy_of(pe_job j);
    int lw = int'(j.req[10:8]);
    int lh = int'(j.req[13:11]);
    int area = 1 << (lw + lh);
    j.pattern = 1'b0;
    case (pe_policy)
      POL_MODEL: begin
        j.amp = 0;
        j.rate = (area * area > 65535) ? 65535 : area * area;
      end
      POL_SUPER: begin
        // one residual pattern for every block, with a random sign a block,
        // so that a CU's SATD is its area times the pattern's: costs stay
        // super-additive with the rate
        j.amp = 0;
        j.pattern = 1'b1;
        j.rate = (area * area > 65535) ? 65535 : area * area;
      end
      POL_ABANDON: begin
        // cost grows with the longer side: a QT's first two children, or a
        // binary or ternary split's first child, reach the parent's cost
        int side = (lw > lh) ? (1 << lw) : (1 << lh);
        j.amp = 0;
        case (abandon_variant)
          0: j.rate = 64 * side;
          1: j.rate = 64 * side + $urandom_range(0, 8 * side) - 4 * side;
          3: begin
            // additive costs, except that the first child of the first split
            // of a parent with two or more funded splits (and its subtree)
            // costs as much as the parent: that split is abandoned after its
            // first child while the parent's other splits stay queued
            rec_c rc = j.m.recs[j.rec];
            longint w = 1;
            if (rc.c.parent >= 0) begin
              rec_c pr = j.m.recs[rc.c.parent];
              int first = 0;
              for (int k = 5; k >= 1; k--) if (pr.split_mask[k]) first = k;
              w = pr.weight;
              if ($countones(pr.split_mask) >= 2 && rc.c.psplit == first && rc.c.cidx == 0 && !pr.c.forced)
                w = pr.weight * ((longint'(1) << (pr.c.lw + pr.c.lh)) / area);
            end
            rc.weight = w;
            j.rate = (2 * area * w > 65535) ? 65535 : int'(2 * area * w);
          end
          default: j.rate = 10 + area * $urandom_range(20, 40);
        endcase
      end
      default: begin
        // amplitude around a base of the CTU, so that a split wins about as
        // often as it loses; now and then an extreme
        int bases[4] = '{6, 20, 60, 150};
        int base = bases[(int'(j.req[29:14]) * 7 + seed) % 4];
        if (scaled_rates) begin
          // rates over the whole 16-bit range (a scale a CTU), near additive
          int scale = ((int'(j.req[29:14]) * 97 + seed * 31) % 240) + 16;
          int r = area * scale + $urandom_range(0, 2 * scale) - scale;
          j.amp = $urandom_range(0, 8);
          j.rate = (r > 65535) ? 65535 : r;
        end else if (rate_costs) begin
          // the lambda run: the rate term leads and costs are near additive,
          // so a CU priced with another CTU's LAMBDA changes the tree
          j.amp = $urandom_range(0, 2);
          j.rate = 5 + area * $urandom_range(40, 60);
        end else if (mild_costs) begin
          // the workload: costs close to additive, so that few splits are
          // abandoned and the budget is spent
          j.amp = base - base / 5 + $urandom_range(0, 2 * base / 5);
          j.rate = 10 + area * $urandom_range(3, 5);
        end else begin
          case ($urandom_range(0, 39))
            0: j.amp = 0;
            1: j.amp = 1024;
            default: j.amp = base / 2 + $urandom_range(0, base);
          endcase
          case ($urandom_range(0, 49))
            0: j.rate = 65535;
            1: j.rate = 0;
            default: j.rate = 10 + area * $urandom_range(2, 6);
          endcase
        end
      end
    endcase
    j.extreme = 1'b0;
    // the CTU and its halves always, so that a CU's SATD saturates
    if ($urandom_range(0, 99) < pe_extreme_pct || (pe_extreme_pct > 0 && area >= 128)) begin
      j.extreme = 1'b1;
      j.amp = 1024;
      j.rate = 65535;
    end
  endfunction

  function automatic void pe_push(logic [31:0] req, ctu_model m, int rec);
    pe_job j = new();
    j.req = req;
    j.m = m;
    j.rec = rec;
    j.nbeats = 4 << (int'(req[10:8]) + int'(req[13:11]));
    j.beat = 0;
    j.satd = 0;
    j.t_ready = cycle + $urandom_range(pe_lat_min, pe_lat_max);
    pe_policy_of(j);
    pe_q.push_back(j);
    if (pe_q.size() > pe_max_outstanding) pe_max_outstanding = pe_q.size();
    if (pe_q.size() > 20)
      fail($sformatf("%0d requests outstanding (at most 20): request %s", pe_q.size(), req_str(req)));
  endfunction

  function automatic void pe_accept();
    pe_job j = pe_q[0];
    int k = j.beat % 4;
    /*verilator unroll_disable*/ for (int i = 0; i < 16; i++) j.blk[8 * (2 * k + i / 8) + (i % 8)] = j.res[i];
    if (k == 3) j.satd += satd8x8(j.blk);
    j.beat++;
    pe_present = 1'b0;
    if (j.beat == j.nbeats) begin
      rec_c rc = j.m.recs[j.rec];
      rc.cost = cu_cost(j.satd, j.m.lambda, j.rate);
      rc.cost_known = 1'b1;
      rc.cost_cycle = cycle;
      void'(pe_q.pop_front());
    end
  endfunction

  function automatic void pe_next();
    if (!pe_present && pe_q.size() > 0 && cycle + 1 >= pe_q[0].t_ready &&
        $urandom_range(0, 99) >= pe_gap_pct) begin
      pe_job j = pe_q[0];
      bit last = (j.beat == j.nbeats - 1);
      logic [191:0] d;
      /*verilator unroll_disable*/ for (int i = 0; i < 16; i++) begin
        int v;
        int row = 2 * (j.beat % 4) + i / 8;
        int col = i % 8;
        // a bent pattern (the parity of row & col): every Hadamard
        // coefficient is as large as it can be
        if (j.pattern && i == 0 && j.beat % 4 == 0) j.sign = $urandom_range(0, 1) ? 1 : -1;
        if (j.extreme) v = ($countones(row & col) % 2 == 1) ? -1024 : 1023;
        else if (j.pattern) v = j.sign * res_pattern[16 * (j.beat % 4) + i];
        else if (j.amp == 0) v = 0;
        else begin
          v = $urandom_range(0, 2 * j.amp) - j.amp;
          if (v > 1023) v = 1023;
        end
        j.res[i] = v;
        d[11 * i +: 11] = 11'(v);
      end
      d[191:176] = last ? 16'(j.rate) : 16'($urandom);
      pe_present = 1'b1;
      d_res_data = d;
      d_res_last = last;
    end
    d_res_valid = pe_present;
  endfunction

  function automatic void pe_reset();
    pe_q.delete();
    pe_present = 1'b0;
    d_res_valid = 1'b0;
    d_res_last = 1'b0;
  endfunction

  // -------------------------------------------------------------------------
  // Requests
  // -------------------------------------------------------------------------
  bit     req_pending = 1'b0;     // req_valid was high and not taken
  logic [31:0] req_pending_data;
  longint req_first = 0;          // cycle at which the current request was first seen
  logic   d_req_ready = 1'b0;

  function automatic void handle_request(logic [31:0] d, longint tfirst);
    ctu_model m;
    int idx;
    int removals;
    string msg;
    int num = int'(d[29:14]);
    n_requests++;
    if (d[31:30] != 2'b00) fail($sformatf("request %s: reserved bits not 0", req_str(d)));
    m = search_ctu();
    while (m != null && m.number != num) begin
      if (!m.image_done) break;
      if (!m.finalize(tfirst, msg)) fail($sformatf("request for CTU %0d: %s", num, msg));
      m = search_ctu();
    end
    if (m == null || m.number != num) begin
      fail($sformatf("request %s for a CTU that is not in flight (searching %0d)", req_str(d),
                     (m == null) ? -1 : m.number));
      return;
    end
    if (!m.image_done) begin
      fail($sformatf("request %s before the CTU's last beat", req_str(d)));
      return;
    end
    if (!m.search_started) m.start();
    removals = m.n_removals;
    idx = m.follow(d, tfirst, msg);
    if (idx < 0) begin
      fail(msg);
      return;
    end
    m.recs[idx].after_cut = (m.n_removals != removals);
    m.recs[idx].req_cycle = tfirst;
    m.recs[idx].out_peak = (pe_q.size() > out_peak) ? pe_q.size() : out_peak;
    m.recs[idx].full_cycles = full_cycles;
    full_cycles = 0;
    if (vec_on) begin
      logic [31:0] e = (vec_req_pos < vec_req.size()) ? vec_req[vec_req_pos] : 32'hFFFFFFFF;
      if (e == 32'hFFFFFFFF || e[13:0] != d[13:0] || e[31:30] != 0)
        fail($sformatf("request %0d of the case: got %s, the model's vectors give %s", vec_req_pos,
                       req_str(d), (e == 32'hFFFFFFFF) ? "no more requests" : req_str(e)));
      vec_req_pos++;
    end
    if (check_quadrants && (d[10:8] < 3 || d[13:11] < 3)) begin
      int qd = 2 * int'(d[7]) + int'(d[3]);
      if (!quad_mask.exists(num)) quad_mask[num] = 0;
      quad_mask[num] |= (1 << qd);
    end
    // a request of one CTU while CUs of another with another LAMBDA are
    // still to be priced: the snapshot must follow each CU
    if (pe_q.size() > 0 && pe_q[0].m != m && pe_q[0].m.lambda != m.lambda) n_overlap++;
    pe_push(d, m, idx);
    out_peak = pe_q.size();
  endfunction

  // Request spacing against the scheduler cycles of the model's pops. A
  // pair is exact when at most 18 requests were outstanding in the gap: the
  // block's own count may lag a last beat by a cycle, so the 20-request
  // limit cannot have held the later one. A held pair may be later by the
  // cycles with 20 outstanding and a hand-over of at most 4 cycles.
  function automatic void check_request_spacing(ctu_model m);
    int prev = -1, first = -1, last = -1;
    longint derived = 0, total = 0, expanded = 0, leaves = 0, words = 0;
    foreach (m.recs[i]) begin
      int c = m.sched_cost(i);
      if (c < 0) begin
        fail($sformatf("CTU %0d: forced candidate %s in a run that times the scheduler", m.number, m.cand_str(m.recs[i].c)));
        return;
      end
      total += c;
      if (m.recs[i].legal_mask != 0) begin
        expanded++;
        words += c - 21;
      end else leaves++;
    end
    foreach (m.recs[j]) begin
      if (m.recs[j].req_cycle < 0) begin
        fail($sformatf("CTU %0d: pop %0d has no request time", m.number, j));
        return;
      end
      if (cut_ctu.exists(m.number)) begin
        // time the request after a removal against the pop before it
        if (prev >= 0 && m.recs[j].after_cut && m.recs[j].out_peak < spacing_free_limit) begin
          longint gap = m.recs[j].req_cycle - m.recs[prev].req_cycle;
          int want = m.sched_cost(prev);
          n_cut_timed++;
          if (gap != want) begin
            n_cut_late++;
            note($sformatf("CTU %0d: request of pop %0d %0d cycles after pop %0d across a cut, whose scheduler cycles are %0d (%s)",
                           m.number, j, gap, prev, want, m.rec_str(prev)));
          end
        end else if (prev >= 0) n_cut_untimed++;
        prev = j;
        continue;
      end
      if (prev >= 0) begin
        longint gap = m.recs[j].req_cycle - m.recs[prev].req_cycle;
        int want = m.sched_cost(prev);
        if (m.recs[j].out_peak < spacing_free_limit) begin
          n_pairs_exact++;
          if (gap != want)
            fail($sformatf("CTU %0d: request of pop %0d %0d cycles after pop %0d, whose scheduler cycles are %0d (%s)\n%s",
                           m.number, j, gap, prev, want, (want == 1) ? "a leaf" : "an expanded node", m.rec_str(prev)));
        end else begin
          n_pairs_held++;
          if (gap - want - m.recs[j].full_cycles < held_slack_min) held_slack_min = gap - want - m.recs[j].full_cycles;
          if (gap - want - m.recs[j].full_cycles > held_slack_max) held_slack_max = gap - want - m.recs[j].full_cycles;
          if (gap < want || gap > want + m.recs[j].full_cycles + 4)
            fail($sformatf("CTU %0d: request of pop %0d %0d cycles after pop %0d, whose scheduler cycles are %0d, with %0d cycles at 20 outstanding",
                           m.number, j, gap, prev, want, m.recs[j].full_cycles));
        end
        derived += want;
      end else first = j;
      prev = j;
      last = j;
    end
    if (cut_ctu.exists(m.number)) return;
    sched_span.push_back(m.recs[last].req_cycle - m.recs[first].req_cycle);
    sched_derived.push_back(derived);
    sched_total.push_back(total);
    note($sformatf("CTU %0d: %0d pops, %0d expanded (%0d words), %0d leaves: scheduler %0d cycles; requests span %0d cycles, %0d from the pops before the last",
                   m.number, m.recs.size(), expanded, words, leaves, total, m.recs[last].req_cycle - m.recs[first].req_cycle, derived));
  endfunction

  // -------------------------------------------------------------------------
  // Trees
  // -------------------------------------------------------------------------
  bit     tree_pending = 1'b0;
  logic [64:0] tree_pending_data;
  logic   d_tree_tready = 1'b0;

  function automatic string tree_dump(ctu_model m);
    string s = "  expected tree:\n";
    foreach (m.tree_beats[i]) s = {s, $sformatf("    %0d %s\n", i, tree_str(m.tree_beats[i]))};
    s = {s, "  received:\n"};
    foreach (tree_got[i]) s = {s, $sformatf("    %0d %s\n", i, tree_str(tree_got[i]))};
    return s;
  endfunction

  function automatic string rec_dump(ctu_model m);
    string s = "  popped candidates:\n";
    foreach (m.recs[i]) s = {s, "    ", m.rec_str(i), $sformatf(" best=%0d/%s", m.recs[i].best_cost, split_name(m.recs[i].best_split)), "\n"};
    foreach (m.log_lines[i]) s = {s, "    ", m.log_lines[i], "\n"};
    return s;
  endfunction

  function automatic void handle_tree(logic [63:0] d, logic last);
    ctu_model m;
    string msg;
    logic [63:0] e;
    if (ctus.size() == 0) begin
      fail($sformatf("tree beat %s with no CTU in flight", tree_str(d)));
      return;
    end
    m = ctus[0];
    if (tree_pos == 0) begin
      tree_got.delete();
      if (!m.image_done && !m.error) fail($sformatf("tree beat for CTU %0d before its last source beat", m.number));
      if (!m.finalized && !m.finalize(cycle, msg)) fail($sformatf("at the tree of CTU %0d: %s", m.number, msg));
      if (!m.all_costs_known()) fail($sformatf("tree of CTU %0d starts before every requested CU was priced", m.number));
      m.build_tree();
    end
    tree_got.push_back(d);
    if (tree_pos >= m.tree_beats.size()) begin
      fail($sformatf("CTU %0d: tree beat %0d beyond the expected %0d\n%s%s", m.number, tree_pos,
                     m.tree_beats.size(), tree_dump(m), rec_dump(m)));
      return;
    end
    e = m.tree_beats[tree_pos];
    if (d !== e)
      fail($sformatf("CTU %0d tree beat %0d: got %s, expected %s\n%s%s", m.number, tree_pos, tree_str(d),
                     tree_str(e), tree_dump(m), rec_dump(m)));
    if (last !== (tree_pos == m.tree_beats.size() - 1))
      fail($sformatf("CTU %0d tree beat %0d: tree_tlast %0b, expected %0b", m.number, tree_pos, last,
                     tree_pos == m.tree_beats.size() - 1));
    if (vec_on) begin
      logic [63:0] v = (vec_tree_pos < vec_tree.size()) ? vec_tree[vec_tree_pos] : '1;
      logic [63:0] dm = d;
      dm[59:44] = 16'h0;
      if (v !== dm)
        fail($sformatf("tree beat %0d of the case: got %s, the model's vectors give %s", vec_tree_pos,
                       tree_str(d), tree_str(v)));
      vec_tree_pos++;
    end
    tree_pos++;
    if (last) begin
      if (check_quadrants && !m.error && m.vw == 16 && m.vh == 16) begin
        int qm = quad_mask.exists(m.number) ? quad_mask[m.number] : 0;
        if (qm != 15)
          fail($sformatf("CTU %0d: quadrants searched below 64x64: %b (all four expected)", m.number, qm[3:0]));
      end
      collect_stats(m);
      if (check_spacing && !m.error) check_request_spacing(m);
      if (verbose) note($sformatf("%s%s", tree_dump(m), rec_dump(m)));
      note($sformatf("tree of CTU %0d done at cycle %0d: %0d nodes, %0d popped, %0d blocks priced, %0d 8x8, %0d removals%s",
               m.number, cycle, m.tree_beats.size(), m.recs.size(), m.priced_blocks, m.n8x8, m.n_removals,
               m.error ? " (error CTU)" : ""));
      void'(ctus.pop_front());
      tree_pos = 0;
      trees_done++;
      trees_total++;
      tree_done_time.push_back($realtime);
      tree_done_cycle.push_back(cycle);
      ctu_blocks.push_back(m.priced_blocks);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Main clock domain: sample at the rising edge, drive at the falling edge
  // -------------------------------------------------------------------------
  int  rst_low_cycles = 0;
  bit  main_reset_acted = 1'b0;   // the reset has held long enough to judge outputs
  bit  image_wait = 1'b0;         // no register image yet since rst_n
  int  reg_high_cycles = 0;       // reg_clk edges since reg_rst_n was released

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      rst_low_cycles++;
      if (rst_low_cycles >= 4) begin
        main_reset_acted = 1'b1;
        if (src_tready !== 1'b0 || res_ready !== 1'b0 || req_valid !== 1'b0 || tree_tvalid !== 1'b0)
          fail($sformatf("outputs during rst_n: src_tready=%b res_ready=%b req_valid=%b tree_tvalid=%b",
                         src_tready, res_ready, req_valid, tree_tvalid));
      end
      req_pending = 1'b0;
      tree_pending = 1'b0;
      image_wait = 1'b1;
    end else begin
      rst_low_cycles = 0;
    end
    if (rst_n && main_reset_acted && !finished) begin
      bit src_fire, res_fire, req_fire, tree_fire;
      // outputs must be known
      if ($isunknown({src_tready, res_ready, req_valid, tree_tvalid}))
        fail("unknown value on a handshake output");
      // The register side sends no image before its reset synchronizer has
      // seen reg_rst_n high for two edges, so after rst_n src_tready must
      // stay low until then.
      if (image_wait && src_tready === 1'b1) begin
        if (reg_rst_n !== 1'b1)
          fail($sformatf("src_tready high %0.3f ns after rst_n was released, with reg_rst_n still asserted: no register image can have arrived since the reset",
                         $realtime - main_release_time));
        else if (reg_high_cycles < 2)
          fail($sformatf("src_tready high %0.3f ns after rst_n and %0.3f ns after reg_rst_n were released, before the register side left its reset",
                         $realtime - main_release_time, $realtime - reg_release_time));
        image_wait = 1'b0;
      end
      if (src_tvalid && !src_tready) src_refused++;
      else src_refused = 0;
      src_fire = src_tvalid && src_tready;
      res_fire = res_valid && res_ready;
      req_fire = req_valid && req_ready;
      tree_fire = tree_tvalid && tree_tready;
      // valid and data stable until ready
      if (req_pending && (!req_valid || req_data !== req_pending_data))
        fail($sformatf("req_valid or req_data changed before req_ready: was %s, now valid=%b %s",
                       req_str(req_pending_data), req_valid, req_str(req_data)));
      if (tree_pending && (!tree_tvalid || {tree_tlast, tree_tdata} !== tree_pending_data))
        fail($sformatf("tree_tvalid, tree_tdata or tree_tlast changed before tree_tready: was %s, now valid=%b %s",
                       tree_str(tree_pending_data[63:0]), tree_tvalid, tree_str(tree_tdata)));
      if (req_valid && !req_pending) req_first = cycle;
      req_pending = req_valid && !req_ready;
      req_pending_data = req_data;
      tree_pending = tree_tvalid && !tree_tready;
      tree_pending_data = {tree_tlast, tree_tdata};
      if (res_valid && !res_ready) res_stall_cycles++;
      if (res_fire) res_beats++;
      if (res_fire) pe_accept();
      if (pe_q.size() > out_peak) out_peak = pe_q.size();
      if (pe_q.size() >= 20) full_cycles++;
      if (src_fire) src_accept();
      if (trace && req_fire) note($sformatf("cycle %0d request %s (first seen %0d)", cycle, req_str(req_data), req_first));
      if (trace && tree_fire) note($sformatf("cycle %0d tree %s last=%0b", cycle, tree_str(tree_tdata), tree_tlast));
      if (trace && res_fire && res_last) note($sformatf("cycle %0d last residual beat, rate %0d", cycle, res_data[191:176]));
      if (req_fire) handle_request(req_data, req_first);
      if (tree_fire) begin
        if (tree_tdata[63:61] != 3'b000) fail($sformatf("tree beat %s: reserved bits not 0", tree_str(tree_tdata)));
        handle_tree(tree_tdata, tree_tlast);
      end
    end
    // next inputs
    src_next();
    if (rst_n) pe_next();
    else d_res_valid = 1'b0;
    d_req_ready = ($urandom_range(0, 99) >= req_stall_pct) && (pe_q.size() < pe_max_jobs);
    d_tree_tready = ($urandom_range(0, 99) >= tree_stall_pct);
  end

  always @(negedge clk) begin
    src_tvalid <= d_src_tvalid;
    src_tdata <= d_src_tdata;
    src_tuser <= d_src_tuser;
    src_tlast <= d_src_tlast;
    res_valid <= d_res_valid;
    res_data <= d_res_data;
    res_last <= d_res_last;
    req_ready <= d_req_ready;
    tree_tready <= d_tree_tready;
  end

  // -------------------------------------------------------------------------
  // Main reset: drop everything in flight on the bench side
  // -------------------------------------------------------------------------
  // the bench drops its CTUs, requests and trees; the prediction engine is
  // reset with the block
  function automatic void drop_in_flight();
    ctus.delete();
    ctu_no = 0;
    trees_done = 0;
    tree_pos = 0;
    tree_done_time.delete();
    error_seen = 1'b0;
    pe_reset();
    src_cur = null;
    src_model = null;
    src_present = 1'b0;
    src_first_pending = 1'b0;
  endfunction

  task automatic main_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    main_in_reset = 1'b1;
    drop_in_flight();
    src_blocked = 1'b1;
    src_tvalid = 1'b0;
    repeat (cycles - 1) @(negedge clk);
    // the source offers its first beat in the first cycle after the reset:
    // the rising edge before the release prepares it, the falling edge of
    // the release drives it
    src_blocked = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    main_in_reset = 1'b0;
    main_release_time = $realtime;
    #0.01;
    if (src_tvalid !== 1'b1) fail("reset_main: no source beat offered in the first cycle after the reset");
  endtask

  // Both resets from time T, reg_rst_n reg_delay later: rst_n is released
  // after exactly four clk edges and reg_rst_n reg_extra after it. The
  // source keeps offering, so the next CTU waits through the reset.
  task automatic both_reset(real reg_delay, real reg_extra);
    rst_n = 1'b0;
    main_in_reset = 1'b1;
    drop_in_flight();
    fork
      begin
        #(reg_delay);
        reg_rst_n = 1'b0;
        reg_in_reset = 1'b1;
        reg_req = 1'b0;
        reg_reset_values();
      end
      begin
        repeat (4) @(posedge clk);
        #(period_ns * real'($urandom_range(100, 900)) / 1000.0);
        rst_n = 1'b1;
        main_in_reset = 1'b0;
        main_release_time = $realtime;
      end
    join
    #(reg_extra);
    reg_rst_n = 1'b1;
    reg_in_reset = 1'b0;
    reg_release_time = $realtime;
  endtask

  // -------------------------------------------------------------------------
  // Register port: host and monitor
  // -------------------------------------------------------------------------
  int reg_low_cycles = 0;
  bit reg_reset_acted = 1'b0;

  always @(posedge reg_clk) begin
    reg_cycle++;
    if (!reg_rst_n) begin
      reg_low_cycles++;
      if (reg_low_cycles >= 4) begin
        reg_reset_acted = 1'b1;
        if (reg_ack !== 1'b0) fail("reg_ack high during reg_rst_n");
      end
      reg_high_cycles = 0;
    end else begin
      reg_low_cycles = 0;
      reg_high_cycles++;
    end
    if (reg_reset_acted && !finished) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_ack === 1'b0 && reg_rdata !== 16'h0000)
        fail($sformatf("reg_rdata %04h while reg_ack is low (must be 0)", reg_rdata));
    end
  end

  always @(posedge reg_ack) reg_ack_time = $realtime;

  // one access; first_cycle_after_reset lets the acknowledge wait for the
  // reset synchronizer
  task automatic reg_access(input bit wr, input int addr, input logic [15:0] wdata,
                            output logic [15:0] rdata, input int extra_wait = 0);
    int n;
    real t_req, t_ack;
    // a new access may start once reg_ack is low
    n = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      if (++n > 20) fail("reg_ack stays high before an access");
    end
    if (wr && is_snap_reg(addr)) begin
      // no CTU may start near a change of its snapshot registers, unless
      // CONTROL.HOLD stops the first beat on offer
      while (src_first_pending && !hold_stop) @(negedge reg_clk);
      snap_write_busy = 1'b1;
    end else @(negedge reg_clk);
    if (wr && is_snap_reg(addr)) @(negedge reg_clk);
    reg_write = wr;
    reg_addr = 6'(addr);
    reg_wdata = wr ? wdata : 16'($urandom);
    reg_req = 1'b1;
    t_req = $realtime;
    reg_req_time = t_req;
    n = 0;
    do begin
      @(posedge reg_clk);
      n++;
      if (n > 6 + extra_wait) fail($sformatf("no reg_ack %0d reg_clk cycles after reg_req (%s 0x%02h)", n,
                                             wr ? "write" : "read", addr));
    end while (reg_ack !== 1'b1);
    if (n < 3) fail($sformatf("reg_ack %0d reg_clk cycles after reg_req (two to three after it is sampled)", n));
    t_ack = $realtime;
    rdata = reg_rdata;
    @(negedge reg_clk);
    if (reg_ack === 1'b1 && !wr && reg_rdata !== rdata) fail("reg_rdata changed while reg_ack is high");
    reg_req = 1'b0;
    reg_write = $urandom;
    reg_addr = 6'($urandom);
    reg_wdata = 16'($urandom);
    if (wr) begin
      case (addr)
        A_CONTROL: exp_reg[A_CONTROL] = {15'h0, wdata[0]};
        A_LAMBDA, A_FLAT, A_GAIN, A_DIR: exp_reg[addr] = wdata;
        A_BUDGET: if (wdata >= 16'h0100) exp_reg[A_BUDGET] = wdata;
        default: ;
      endcase
      if (is_snap_reg(addr)) begin
        snap_busy_until = t_ack + 160.0;
        snap_write_busy = 1'b0;
      end
    end
    n = 0;
    do begin
      @(posedge reg_clk);
      n++;
      if (n > 4) fail("reg_ack does not fall after reg_req falls");
    end while (reg_ack !== 1'b0);
    if (!wr) check_read(addr, rdata, t_req, t_ack);
  endtask

  function automatic int trees_at(real t);
    int n = 0;
    foreach (tree_done_time[i]) if (tree_done_time[i] <= t) n++;
    return n;
  endfunction

  function automatic void check_read(int addr, logic [15:0] v, real t_req, real t_ack);
    // STATUS and CTU_COUNT are copies from the main domain: they may lag by a
    // round, and read 0 for a round after either reset
    bit fresh = ($realtime - reg_release_time < 600.0) || ($realtime - main_release_time < 600.0);
    if (addr == A_STATUS) begin
      bit synced_min = (!main_in_reset && $realtime - main_release_time > 600.0 && !reg_in_reset &&
                        $realtime - reg_release_time > 600.0);
      if (v[15:2] != 0) fail($sformatf("STATUS %04h: bits 15:2 not 0", v));
      if (synced_min && !v[0]) fail($sformatf("STATUS %04h: SYNCED 0 long after the resets", v));
      if (!fresh && error_seen && error_seen_time < t_req - 400.0 && !v[1])
        fail($sformatf("STATUS %04h: ERROR 0 after a misplaced src_tlast", v));
      if (!fresh && !error_seen && v[1])
        fail($sformatf("STATUS %04h: ERROR 1 with no misplaced src_tlast since rst_n", v));
    end else if (addr == A_COUNT) begin
      int lo = trees_at(t_req - 400.0) & 32'hFFFF;
      int hi = trees_at(t_ack) & 32'hFFFF;
      if (!(int'(v) >= lo && int'(v) <= hi) && !(fresh && v == 0))
        fail($sformatf("CTU_COUNT %0d, expected %0d to %0d (trees completed since rst_n)", v, lo, hi));
    end else if (addr >= 8) begin
      if (v != 0) fail($sformatf("read of unused address 0x%02h returned %04h", addr, v));
    end else begin
      if (v !== exp_reg[addr]) fail($sformatf("register 0x%02h read %04h, expected %04h", addr, v, exp_reg[addr]));
    end
  endfunction

  task automatic reg_wr(int addr, logic [15:0] v);
    logic [15:0] d;
    reg_access(1'b1, addr, v, d);
  endtask

  task automatic reg_rd(int addr, output logic [15:0] v);
    reg_access(1'b0, addr, 16'h0, v);
  endtask

  task automatic reg_check(int addr);
    logic [15:0] v;
    reg_access(1'b0, addr, 16'h0, v);
  endtask

  task automatic reg_check_all();
    /*verilator unroll_disable*/ for (int a = 0; a < 8; a++) reg_check(a);
  endtask

  // reset of the register side alone (cycles of reg_clk); an access in the
  // first reg_clk cycle after the reset ends
  task automatic reg_reset(int cycles, bit access_after);
    logic [15:0] v;
    while (src_first_pending) @(negedge reg_clk);
    snap_busy_until = 1.0e18;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_in_reset = 1'b1;
    reg_req = 1'b0;
    reg_reset_values();
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_in_reset = 1'b0;
    reg_release_time = $realtime;
    // the reset values are in force in the main domain after a round
    snap_busy_until = $realtime + 300.0;
    if (access_after) begin
      // raise reg_req in the first cycle after the reset ends
      reg_write = 1'b0;
      reg_addr = 6'(A_LAMBDA);
      reg_req = 1'b1;
      begin
        int n = 0;
        do begin
          @(posedge reg_clk);
          n++;
          if (n > 10) fail("no reg_ack for an access raised right after reg_rst_n");
        end while (reg_ack !== 1'b1);
      end
      v = reg_rdata;
      @(negedge reg_clk);
      reg_req = 1'b0;
      if (v !== RST_LAMBDA) fail($sformatf("LAMBDA read right after reg_rst_n: %04h, expected reset value %04h", v, RST_LAMBDA));
      while (reg_ack !== 1'b0) @(posedge reg_clk);
    end
  endtask

  // -------------------------------------------------------------------------
  // Run helpers
  // -------------------------------------------------------------------------
  longint watchdog_cycles = 200000;

  initial begin
    // the watchdog is set by the run below; it counts clk cycles
    #1;
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        ctu_model m;
        m = search_ctu();
        fail($sformatf("watchdog: run hung after %0d cycles; %0d CTUs in flight, %0d sent of %0d queued, %0d requests outstanding, tree position %0d%s",
                       cycle, ctus.size(), ctus_started, ctus_started + src_q.size(), pe_q.size(), tree_pos,
                       (m != null && m.search_started) ? {"\n", m.state_str()} : ""));
      end
    end
  end

  task automatic send(int kind, logic [7:0] tuser = 8'hFF, int tlast_at = 2047, int param = 16);
    src_ctu s = new(kind, tuser, tlast_at, param);
    src_q.push_back(s);
  endtask

  // wait until every CTU queued has been sent and its tree received
  task automatic drain_all(int settle = 300);
    while (src_q.size() > 0 || src_cur != null || ctus.size() > 0) @(posedge clk);
    repeat (settle) begin
      @(posedge clk);
      if (req_valid === 1'b1) fail($sformatf("request %s after the last tree", req_str(req_data)));
      if (tree_tvalid === 1'b1) fail($sformatf("tree beat %s after the last tree", tree_str(tree_tdata)));
    end
    if (pe_q.size() != 0) fail($sformatf("%0d requests still outstanding after the last tree", pe_q.size()));
    // the block never waits for a valid before it raises a ready
    if (res_ready !== 1'b1) fail("res_ready low while the block is idle");
    if (exp_reg[A_CONTROL][0] == 1'b0 && src_tready !== 1'b1) fail("src_tready low while the block is idle");
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_trees(int n);
    while (trees_done < n) @(posedge clk);
  endtask

  task automatic wait_synced();
    logic [15:0] v;
    int n = 0;
    do begin
      reg_rd(A_STATUS, v);
      if (++n > 200) fail("STATUS.SYNCED never set");
    end while (!v[0]);
  endtask

  // Power-up with a CTU waiting at the source: rst_n released after exactly
  // four clk edges, reg_rst_n 30 to 60 ns after it. The CTU is taken with
  // the reset values once the first image arrives.
  task automatic power_up_reset();
    real reg_extra = 30.0 + real'($urandom_range(0, 30000)) / 1000.0;
    send(IMG_MULTI, 8'h33);
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    main_in_reset = 1'b0;
    main_release_time = $realtime;
    #(reg_extra);
    reg_rst_n = 1'b1;
    reg_in_reset = 1'b0;
    reg_release_time = $realtime;
    note($sformatf("power-up: rst_n released after four clk edges at %0.3f ns, reg_rst_n %0.3f ns later, a CTU waiting",
                   main_release_time, reg_extra));
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    snap_busy_until = 1.0e18;
    repeat (8) @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    main_in_reset = 1'b0;
    main_release_time = $realtime;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_in_reset = 1'b0;
    reg_release_time = $realtime;
    snap_busy_until = $realtime + 300.0;
  endtask

  function automatic void summary();
    note($sformatf("residual beats held by res_ready: %0d cycles; %0d requests while CUs of a CTU with another LAMBDA were outstanding",
                   res_stall_cycles, n_overlap));
    note($sformatf("summary: %0d CTUs, %0d trees, %0d requests, at most %0d outstanding, %0d removals (%0d QT with queued children, %0d BT_H, %0d BT_H below the lower half, %0d nested (%0d QT in QT), %0d in expansion, %0d leaving another split of the parent queued, %0d BT_H or TT_H at depth 0 or 1, %0d BT_H of the CTU)",
             ctus_started, trees_total, n_requests, pe_max_outstanding, n_removals, n_qt_rm, n_bth_rm,
             n_bth_lower, n_nested, n_nested_qt, n_inexp, n_other_kept, n_upper_h, n_root_bth));
  endfunction

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------
  // Sustained stream at the reset registers with the budget spent: tiles
  // whose search the bench's model prices at 99% of EVAL_BUDGET or more
  localparam int WORKLOAD_CTUS = 8;
  localparam int STEADY_FIRST = 2;

  task automatic run_workload();
    longint n, min_blocks;
    int min_priced;
    watchdog_cycles = 110000;
    pe_policy = POL_SUPER;
    foreach (res_pattern[i]) res_pattern[i] = $urandom_range(0, 400) - 200;
    min_priced = (int'(RST_BUDGET) * 99 + 99) / 100;

    // draw each CTU until the model prices enough blocks
    for (int i = 0; i < WORKLOAD_CTUS; i++) begin
      src_ctu s;
      int tries = 0;
      longint blocks;
      do begin
        ctu_model dry = new(0, 8'hFF, RST_LAMBDA, RST_FLAT, RST_GAIN, RST_DIR, RST_BUDGET);
        s = new(IMG_TILES);
        dry.set_image(s.beat);
        blocks = dry.dry_blocks();
        tries++;
        if (tries > 50) fail("workload: no tile image spends 99% of the budget in 50 draws");
      end while (blocks < min_priced);
      note($sformatf("CTU %0d: %0d blocks in the model after %0d draws", i, blocks, tries));
      src_q.push_back(s);
    end
    drain_all();

    // an engine that keeps res_valid high sees res_ready high
    if (res_stall_cycles * 100 > res_beats)
      fail($sformatf("res_ready low in %0d cycles of %0d residual beats with res_valid high", res_stall_cycles, res_beats));

    // budget spent from the third CTU on
    min_blocks = 1 << 30;
    foreach (ctu_blocks[i]) begin
      note($sformatf("FIGURE ctu_blocks_%0d %0d", i, ctu_blocks[i]));
      if (i >= STEADY_FIRST && ctu_blocks[i] < min_blocks) min_blocks = ctu_blocks[i];
    end
    note($sformatf("FIGURE min_steady_blocks %0d", min_blocks));
    if (ctu_blocks.size() != WORKLOAD_CTUS)
      fail($sformatf("%0d CTUs priced, expected %0d", ctu_blocks.size(), WORKLOAD_CTUS));
    foreach (ctu_blocks[i])
      if (i >= STEADY_FIRST && ctu_blocks[i] < min_priced)
        fail($sformatf("CTU %0d priced %0d blocks, under 99%% of EVAL_BUDGET (%0d)", i, ctu_blocks[i], min_priced));

    // steady state: from the third tree to the last
    n = (tree_done_cycle[WORKLOAD_CTUS - 1] - tree_done_cycle[STEADY_FIRST]) / (WORKLOAD_CTUS - 1 - STEADY_FIRST);
    note($sformatf("FIGURE steady_from_ns %0d", longint'(tree_done_time[STEADY_FIRST])));
    note($sformatf("FIGURE steady_to_ns %0d", longint'(tree_done_time[WORKLOAD_CTUS - 1])));
    note($sformatf("FIGURE ctu_cycles %0d", n));
    if (n > 8000) fail($sformatf("mean cycles between CTU trees %0d > 8000", n));
  endtask

  task automatic run_abandon();
    watchdog_cycles = 150000;
    pe_policy = POL_ABANDON;
    reg_wr(A_FLAT, 16'h0000);
    reg_wr(A_GAIN, 16'h0000);
    // CTU 0: only QT passes the direction check on isotropic detail; the
    // costs make every QT reach its parent's cost with its first two
    // children. The engine takes a request only when it has none (one or
    // two in CTU 1) outstanding, so that an abandonment finds children and
    // their descendants still queued.
    reg_wr(A_DIR, 16'h001F);
    abandon_variant = 0;
    pe_max_jobs = 1;
    pe_lat_min = 8;
    pe_lat_max = 8;
    send(IMG_EXACT);
    wait_trees(1);
    // CTU 1: TT_H first in each 64x64, BT_H first in its top band, BT_V in
    // that band's lower half: nested QT, TT_H and BT_H abandonments
    reg_wr(A_DIR, 16'h0000);
    pe_max_jobs = 2;
    req_stall_pct = 30;
    send(IMG_TTBANDS);
    wait_trees(2);
    // CTU 2 and 3: costs with jitter, requests taken at once, 64 cycles
    req_stall_pct = 0;
    pe_max_jobs = 1000;
    pe_lat_min = 64;
    pe_lat_max = 64;
    abandon_variant = 1;
    send(IMG_TTBANDS);
    wait_trees(3);
    abandon_variant = 2;
    reg_wr(A_FLAT, RST_FLAT);
    reg_wr(A_GAIN, RST_GAIN);
    reg_wr(A_DIR, RST_DIR);
    send(IMG_MULTI);
    wait_trees(4);
    // CTU 4: a parent's first split abandoned while its other funded
    // splits are queued; only the abandoned split may be removed
    abandon_variant = 3;
    pe_max_jobs = 2;
    pe_lat_min = 8;
    pe_lat_max = 8;
    send(IMG_MULTI);
    wait_trees(5);
    // CTU 5: the same costs with a latency of 300 cycles and no limit but
    // the block's: abandonments arrive after the search has left the split
    // and must remove nothing of the parent's other splits
    pe_max_jobs = 1000;
    pe_lat_min = 300;
    pe_lat_max = 300;
    send(IMG_MULTI);
    wait_trees(6);
    // CTU 6: a small sample budget, so that the allowances that a removal
    // passes on decide what the next candidates fund
    abandon_variant = 0;
    pe_max_jobs = 1;
    pe_lat_min = 8;
    pe_lat_max = 8;
    reg_wr(A_FLAT, 16'h0000);
    reg_wr(A_GAIN, 16'h0000);
    reg_wr(A_DIR, 16'h001F);
    reg_wr(A_BUDGET, 16'h0380);
    send(IMG_EXACT);
    wait_trees(7);
    // CTU 7: BT_H of the CTU alone funded; the top half is a leaf whose cost
    // reaches the CTU's, and arrives after the bottom half has pushed its
    // children, so that the abandonment names BT_H at depth 0 and removes them
    reg_wr(A_DIR, 16'h0000);
    reg_wr(A_BUDGET, RST_BUDGET);
    send(IMG_HALVES);
    drain_all();
    if (n_other_kept == 0) fail("no split was abandoned while another split of its parent was queued");
    if (n_qt_rm == 0) fail("no QT was abandoned with children still queued");
    if (n_bth_lower == 0) fail("no BT_H was abandoned with the lower half's descendants queued");
    if (n_nested_qt == 0) fail("no QT abandoned inside an abandoned QT within two requests was seen");
    if (n_upper_h == 0) fail("no BT_H or TT_H of a node at depth 0 or 1 was abandoned with entries queued");
    if (n_root_bth == 0) fail("no BT_H of the CTU was abandoned with entries queued");
  endtask

  task automatic run_lambda();
    watchdog_cycles = 80000;
    rate_costs = 1'b1;
    // (CTUs 1 and 3 have 16 GV = T GH in every node, for the T that they
    // take: every direction check of BT_H and TT_H is decided by equality)
    send(IMG_MULTI);
    send(IMG_RATIO, 8'hFF, 2047, 8);
    send(IMG_SYMM);
    send(IMG_RATIO, 8'hFF, 2047, 20);
    send(IMG_BLOCKS);
    send(IMG_MULTI);
    // while CTU 0 is searched and CTU 1 arrives: values for CTU 2
    while (ctus_started < 2) @(posedge clk);
    wait_cycles(300);
    // (CTU 2 has GH = GV in every node: with DIR 16 every direction check
    // is decided by equality)
    reg_wr(A_LAMBDA, 16'h0300);
    reg_wr(A_FLAT, 16'h0008);
    reg_wr(A_GAIN, 16'h0001);
    reg_wr(A_DIR, 16'h0010);
    reg_wr(A_BUDGET, 16'h0400);
    // while CTU 1 and 2 are in flight: values for CTU 3
    while (ctus_started < 3) @(posedge clk);
    wait_cycles(300);
    reg_wr(A_LAMBDA, 16'h1A00);
    reg_wr(A_FLAT, 16'h0002);
    reg_wr(A_GAIN, 16'h0000);
    reg_wr(A_DIR, 16'h0014);
    reg_wr(A_BUDGET, 16'h0900);
    // CTU 4: a gain threshold above 0x7FFF (compared as an unsigned value)
    // and a lambda that saturates costs
    while (ctus_started < 4) @(posedge clk);
    wait_cycles(300);
    reg_wr(A_LAMBDA, 16'hFFFF);
    reg_wr(A_GAIN, 16'h8800);
    reg_wr(A_FLAT, 16'h0000);
    reg_wr(A_DIR, 16'h0000);
    // CTU 5: the largest residuals and rates on part of the CUs, so that
    // SATD, costs and sums saturate
    while (ctus_started < 5) @(posedge clk);
    wait_cycles(300);
    pe_extreme_pct = 40;
    reg_wr(A_GAIN, 16'h0000);
    drain_all();
    reg_check_all();
  endtask

  // Both resets in mid-operation
  // They come at a random time while a CTU arrives, with values other than
  // the reset values in force. The next CTU waits at the source through the
  // resets and must be searched with the reset values.
  localparam int BOTH_RESETS = 32;

  task automatic both_resets_midway();
    logic [7:0] sizes[4] = '{8'h11, 8'h13, 8'h31, 8'h33};
    note($sformatf("both resets: %0d resets in mid-operation", BOTH_RESETS));
    for (int i = 0; i < BOTH_RESETS; i++) begin
      int beat = $urandom_range(1, 2000);
      int arriving;
      real reg_delay = period_ns * real'($urandom_range(0, 3000)) / 1000.0;
      real reg_extra = 30.0 + real'($urandom_range(0, 30000)) / 1000.0;
      watchdog_cycles = cycle + 20000;

      // write values other than the reset values
      reg_wr(A_LAMBDA, 16'($urandom_range(16'h0900, 16'h2000)));
      reg_wr(A_FLAT, 16'($urandom_range(16'h0011, 16'h0040)));
      reg_wr(A_GAIN, 16'($urandom_range(16'h0005, 16'h0018)));
      reg_wr(A_DIR, 16'($urandom_range(16'h0009, 16'h001F)));
      reg_wr(A_BUDGET, 16'($urandom_range(16'h0100, 16'h06D5)));
      send(IMG_FLAT, 8'h00);
      send(IMG_MULTI, sizes[$urandom_range(0, 3)]);

      // reset at a random beat and phase of the CTU that arrives
      while (!(src_model != null && src_beat >= beat)) @(posedge clk);
      arriving = src_model.number;
      #(period_ns * real'($urandom_range(1, 999)) / 1000.0);
      note($sformatf("both resets %0d: rst_n at %0.3f ns with CTU %0d at beat %0d, reg_rst_n %0.3f ns later and released %0.3f ns after rst_n",
                     i, $realtime, arriving, src_beat, reg_delay, reg_extra));
      both_reset(reg_delay, reg_extra);

      // check the waiting CTU against the reset values
      drain_all();
      if (trees_done != 1) fail($sformatf("both resets %0d: %0d trees after the resets, expected 1", i, trees_done));
      note($sformatf("both resets %0d: CTU 0 taken %0.3f ns after reg_rst_n was released and searched with the reset values",
                     i, src_first_time - reg_release_time));
    end
    reg_check_all();
  endtask

  task automatic run_reset_main();
    logic [15:0] v;
    int first;
    watchdog_cycles = 60000;
    reg_wr(A_LAMBDA, 16'h0600);
    reg_wr(A_DIR, 16'h000C);
    reg_wr(A_BUDGET, 16'h0500);
    // count from the CTU that waited through the power-up
    first = ctu_no;
    send(IMG_MULTI);
    send(IMG_NOISE);
    send(IMG_MIXED);
    send(IMG_MULTI);
    // reset while the run's CTU 1 has requests outstanding and its CTU 2 is
    // arriving
    wait_trees(first + 1);
    while (!(pe_q.size() > 0 && pe_q[0].m.number == first + 1 && src_model != null &&
             src_model.number == first + 2 && src_beat > 100)) begin
      @(posedge clk);
      if (ctus_started > first + 3) fail("reset_main: could not find the moment for the reset");
    end
    note($sformatf("rst_n asserted at cycle %0d: CTU %0d at beat %0d, %0d requests outstanding", cycle, first + 2, src_beat, pe_q.size()));
    // the source keeps offering; CTU 3 and a new one are sent after the
    // reset, and a beat is offered in the first cycle after it ends
    src_q.delete();
    send(IMG_MULTI);
    send(IMG_BLOCKS);
    main_reset(12);
    drain_all();
    if (trees_done != 2) fail($sformatf("%0d trees after rst_n, expected 2", trees_done));
    reg_check(A_LAMBDA);
    reg_check(A_DIR);
    reg_check(A_BUDGET);
    reg_check(A_STATUS);
    reg_check(A_COUNT);
    both_resets_midway();
  endtask

  task automatic run_reset_reg();
    watchdog_cycles = 60000;
    reg_wr(A_LAMBDA, 16'h0400);
    reg_wr(A_FLAT, 16'h0020);
    reg_wr(A_GAIN, 16'h0002);
    reg_wr(A_DIR, 16'h0006);
    reg_wr(A_BUDGET, 16'h0500);
    send(IMG_MULTI);
    send(IMG_MIXED);
    send(IMG_NOISE);
    send(IMG_MULTI);
    // reg_rst_n while CTU 1 arrives and CTU 0 is searched
    while (!(src_model != null && src_model.number == 1 && src_beat > 300)) @(posedge clk);
    note($sformatf("reg_rst_n asserted at cycle %0d", cycle));
    reg_reset(6, 1'b1);
    reg_check_all();
    drain_all();
    reg_check_all();
  endtask

  task automatic run_budget();
    watchdog_cycles = 40000;
    pe_policy = POL_MODEL;
    check_quadrants = 1'b1;
    reg_wr(A_FLAT, 16'h0000);
    reg_wr(A_GAIN, 16'h0000);
    reg_wr(A_DIR, 16'h0000);
    send(IMG_EXACT);
    send(IMG_STRIPES);
    send(IMG_SYMM);
    send(IMG_TTBANDS);
    drain_all();

    // expand a 32x16 whose only funded split is TT_V while the engine holds
    // the previous request, so that the first child (8x16, BT_H only) is
    // pushed after the evaluation rather than popped at once
    watchdog_cycles = 90000;
    check_quadrants = 1'b0;
    reg_wr(A_GAIN, 16'h0010);
    pe_max_jobs = 1;
    send(IMG_TTV);
    drain_all();
  endtask

  task automatic run_partial();
    watchdog_cycles = 60000;
    send(IMG_MULTI, 8'hBF);   // 96 rows
    send(IMG_NOISE, 8'hF9);   // 80 samples wide
    send(IMG_MIXED, 8'hB4);   // 40 x 96
    send(IMG_BLOCKS, 8'h00);  // one 8x8 block
    send(IMG_MULTI, 8'h6E);   // 120 x 56
    send(IMG_RAMP, 8'hFF);
    drain_all();

    // fill the decision unit's event queue
    // The 8x8 CTU's one cost is held for 4,000 cycles, so its events wait
    // while the 8x128 CTU pops 15 forced and 16 priced candidates behind them.
    pe_lat_min = 4000;
    pe_lat_max = 4000;
    send(IMG_NOISE, 8'h00);
    send(IMG_MULTI, 8'hF0);
    drain_all();
  endtask

  // CONTROL.HOLD near CTU boundaries
  // reg_ack rises 4 to 15 ns before the last beat of a flat CTU with one 8x8
  // block valid. Now and then the round that carries HOLD lands in the cycle
  // that takes the next CTU's first beat, and that CTU must still be taken
  // whole with its own snapshot.
  // A CTU that HOLD held starts when the round that clears HOLD lands, so
  // every later boundary would meet the rounds at one phase. A pause early
  // in each CTU, one cycle longer at each boundary, steps the boundary
  // through a whole round (at most 8 reg_clk cycles) at either grade.
  localparam int HOLD_BOUNDARIES = 48;
  localparam int HOLD_STALL_LIMIT = 100;

  task automatic hold_sweep();
    int stopped = 0, taken_whole = 0;
    int stalled = -1, stalled_beat = 0, stalled_cycles = 0;
    real delay, stalled_ahead = 0.0;
    real ahead_min = 1.0e9, ahead_max = -1.0e9;
    real reg_fall = reg_phase_ns + 5.001;
    logic [15:0] lambda = 16'h0800;
    reg_wr(A_BUDGET, 16'h0100);
    reg_wr(A_LAMBDA, lambda);
    delay = reg_ack_time - reg_req_time;
    note($sformatf("HOLD sweep: %0d CTU boundaries, reg_ack %0.1f ns after reg_req", HOLD_BOUNDARIES, delay));
    send(IMG_FLAT, 8'h00);
    for (int i = 0; i < HOLD_BOUNDARIES && stalled < 0; i++) begin
      int last_no, held_no;
      real t_last, t_raise, t_ack, lead, ahead;
      watchdog_cycles = cycle + 8000;

      // shift the boundary against the rounds, with two more CTUs queued
      while (!(src_model != null && src_accept_beat >= 16 && src_accept_beat < 1000)) @(posedge clk);
      src_pause = i;
      while (src_q.size() < 2) send(IMG_FLAT, 8'h00);

      // predict the last beat from a late beat of the CTU in progress, and
      // raise reg_req at the falling edge of reg_clk that puts reg_ack
      // between lead and lead plus one reg_clk period before it
      while (!(src_model != null && src_accept_beat >= 1900 && src_accept_beat < 1950 && src_refused == 0))
        @(posedge clk);
      last_no = src_model.number;
      t_last = src_accept_time + real'(2047 - src_accept_beat) * period_ns;
      lead = 4.0 + real'($urandom_range(0, 6000)) / 1000.0;
      t_raise = reg_fall + 5.0 * $floor((t_last - lead - delay - reg_fall) / 5.0);
      #(t_raise - 2.5 - $realtime);
      reg_wr(A_CONTROL, 16'h0001);
      t_ack = reg_ack_time;

      // wait for HOLD to stop the source at a first beat
      forever begin
        @(posedge clk);
        if (src_first_time > t_ack + 100.0)
          fail($sformatf("CTU %0d taken %0.3f ns after reg_ack of CONTROL.HOLD = 1", ctu_no - 1, src_first_time - t_ack));
        if (src_model != null && src_refused > HOLD_STALL_LIMIT) begin
          stalled = src_model.number;
          stalled_beat = src_beat;
          stalled_cycles = src_refused;
          break;
        end
        if (src_model == null && src_first_pending && $realtime > t_ack + 100.0) break;
      end
      ahead = src_end_time.exists(last_no) ? src_end_time[last_no] - t_ack : -1.0;
      if (ahead < ahead_min) ahead_min = ahead;
      if (ahead > ahead_max) ahead_max = ahead;
      held_no = ctu_no;
      if (stalled >= 0) begin
        stalled_ahead = ahead;
        note($sformatf("HOLD boundary %0d: reg_ack %0.3f ns before the last beat of CTU %0d; CTU %0d stopped at beat %0d, src_tready low for %0d cycles",
                       i, ahead, last_no, stalled, stalled_beat, stalled_cycles));
      end else if (held_no == ((last_no + 1) & 16'hFFFF)) begin
        stopped++;
        note($sformatf("HOLD boundary %0d: reg_ack %0.3f ns before the last beat of CTU %0d; CTU %0d held at its first beat",
                       i, ahead, last_no, held_no));
      end else begin
        taken_whole++;
        note($sformatf("HOLD boundary %0d: reg_ack %0.3f ns before the last beat of CTU %0d; CTU %0d taken whole, CTU %0d held at its first beat",
                       i, ahead, last_no, last_no + 1, held_no));
      end

      // write LAMBDA while HOLD holds, then clear HOLD
      hold_stop = 1'b1;
      lambda = (lambda == 16'h0800) ? 16'h0400 : 16'h0800;
      reg_wr(A_LAMBDA, lambda);
      while ($realtime < snap_busy_until) @(posedge clk);
      if (src_first_time > t_ack + 100.0)
        fail($sformatf("CTU %0d taken %0.3f ns after reg_ack of CONTROL.HOLD = 1", ctu_no - 1, src_first_time - t_ack));
      reg_wr(A_CONTROL, 16'h0000);
      hold_stop = 1'b0;
    end

    // Let a stalled CTU finish after HOLD clears, so that its tree is checked
    // against the snapshot of its first beat before the stall fails the run.
    if (stalled >= 0) begin
      bit pending = 1'b1;
      watchdog_cycles = cycle + 20000;
      while (pending) begin
        @(posedge clk);
        pending = 1'b0;
        foreach (ctus[k]) if (ctus[k].number == stalled) pending = 1'b1;
      end
      fail($sformatf("CTU %0d stopped at beat %0d while CONTROL.HOLD was 1: src_tready low for %0d cycles with src_tvalid high (reg_ack %0.3f ns before the last beat of CTU %0d)",
                     stalled, stalled_beat, stalled_cycles, stalled_ahead, (stalled - 1) & 16'hFFFF));
    end
    src_q.delete();
    watchdog_cycles = cycle + 20000;
    drain_all();
    note($sformatf("HOLD sweep: reg_ack %0.3f to %0.3f ns before the last beat; %0d CTUs held at the boundary, %0d taken whole before HOLD acted",
                   ahead_min, ahead_max, stopped, taken_whole));
    if (stopped == 0 || taken_whole == 0) fail("HOLD sweep: the writes did not straddle the CTU boundary");
  endtask

  task automatic run_regs();
    logic [15:0] v;
    logic [15:0] pats[4] = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    watchdog_cycles = 60000;
    // reset values, STATUS and CTU_COUNT
    reg_check_all();
    wait_synced();
    reg_check(A_STATUS);
    // every read-write register
    foreach (pats[i]) begin
      /*verilator unroll_disable*/ for (int a = 0; a < 8; a++) if (a != A_STATUS && a != A_COUNT) reg_wr(a, pats[i] ^ 16'(a * 16'h1111));
      reg_check_all();
    end
    // EVAL_BUDGET below, at and above 0x0100
    reg_wr(A_BUDGET, 16'h1234); reg_check(A_BUDGET);
    reg_wr(A_BUDGET, 16'h00FF); reg_check(A_BUDGET);
    reg_wr(A_BUDGET, 16'h0100); reg_check(A_BUDGET);
    reg_wr(A_BUDGET, 16'h0000); reg_check(A_BUDGET);
    reg_wr(A_BUDGET, 16'h0101); reg_check(A_BUDGET);
    reg_wr(A_BUDGET, 16'h0080); reg_check(A_BUDGET);
    // read-only and unused addresses
    reg_wr(A_STATUS, 16'hFFFF);
    reg_wr(A_COUNT, 16'hFFFF);
    reg_check(A_STATUS);
    reg_check(A_COUNT);
    /*verilator unroll_disable*/ for (int a = 8; a < 64; a++) begin
      reg_wr(a, 16'($urandom) | 16'h0001);
      reg_check(a);
    end
    reg_check_all();
    // traffic: CTU 0 at the least budget (the root alone), CTU 1 above the
    // reset value with other values
    reg_wr(A_CONTROL, 16'h0000);
    reg_wr(A_LAMBDA, 16'h0123);
    reg_wr(A_FLAT, 16'h0004);
    reg_wr(A_GAIN, 16'h0001);
    reg_wr(A_DIR, 16'h0003);
    reg_wr(A_BUDGET, 16'h0100);
    send(IMG_MULTI);
    send(IMG_NOISE);
    send(IMG_RAMP, 8'h37);
    while (ctus_started < 3) @(posedge clk);
    wait_cycles(200);
    reg_wr(A_BUDGET, 16'h0A00);
    reg_wr(A_LAMBDA, 16'h00C0);
    send(IMG_MIXED);
    // reads of STATUS and CTU_COUNT while trees complete
    while (trees_done < 4) begin
      reg_check(A_COUNT);
      reg_check(A_STATUS);
    end
    // HOLD: no new CTU is taken at the source
    reg_wr(A_CONTROL, 16'h0001);
    reg_check(A_CONTROL);
    #200;
    send(IMG_NOISE);
    begin
      int started = ctus_started;
      repeat (1500) begin
        @(posedge clk);
        if (ctus_started != started) fail("a CTU was taken while CONTROL.HOLD is 1");
      end
      if (!src_first_pending) fail("the source is not offering its first beat");
      reg_wr(A_CONTROL, 16'h0000);
      repeat (400) @(posedge clk);
      if (ctus_started == started) fail("no CTU taken after CONTROL.HOLD cleared");
    end
    drain_all();
    reg_check(A_COUNT);
    reg_check_all();
    hold_sweep();
    reg_check_all();
  endtask

  task automatic run_stalls();
    int kinds[7] = '{IMG_MULTI, IMG_MIXED, IMG_HBANDS, IMG_BLOCKS, IMG_VBANDS, IMG_CHECKER, IMG_SYMM};
    logic [7:0] tusers[7] = '{8'hFF, 8'hDE, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h7F};
    watchdog_cycles = 120000;
    pe_lat_min = 1;
    pe_lat_max = 300;
    pe_gap_pct = 30;
    req_stall_pct = 45;
    tree_stall_pct = 60;
    src_gap_pct = 30;
    scaled_rates = 1'b1;
    reg_wr(A_BUDGET, 16'h0400);
    reg_wr(A_LAMBDA, 16'($urandom));
    foreach (kinds[i]) begin
      if (i > 0) begin
        // a random LAMBDA for each CTU, written while the one before arrives
        while (ctus_started < i) @(posedge clk);
        wait_cycles(100);
        reg_wr(A_LAMBDA, 16'($urandom));
      end
      if (i == 4) begin
        // the tree stream held for 20,000 cycles while three more CTUs
        // arrive, so that the back end fills up
        wait_trees(2);
        tree_stall_pct = 100;
        fork
          begin
            wait_cycles(20000);
            tree_stall_pct = 60;
          end
        join_none
      end
      send(kinds[i], tusers[i]);
    end
    drain_all();
  endtask

  task automatic run_tlast();
    watchdog_cycles = 60000;
    reg_wr(A_BUDGET, 16'h0300);
    reg_check(A_STATUS);
    send(IMG_MULTI);
    send(IMG_NOISE, 8'hFF, 700);   // early src_tlast
    send(IMG_MIXED);
    wait_trees(2);
    reg_check(A_STATUS);
    send(IMG_NOISE, 8'hFF, -1);    // no src_tlast on beat 2,047
    send(IMG_RAMP, 8'hFF, 0);      // src_tlast on the first beat
    send(IMG_BLOCKS);
    drain_all();
    wait_cycles(200);
    reg_check(A_STATUS);
    reg_check(A_COUNT);
    if (!error_seen) fail("no error CTU");
  endtask

  // Scheduler-bound stream: flat 16x16 tiles, whose search expands most of
  // its pops, a one-cycle engine that takes every request, and costs that
  // never abandon, so that the pop order is the model's
  localparam int SCHED_CTUS = 6;

  // Cuts under the same engine: costs that abandon most splits after their
  // first child (a QT after its second), on four images that fund QT,
  // binary and ternary splits. Only the request after each removal is timed.
  task automatic run_sched_cuts();
    int images[4] = '{IMG_TILES16, IMG_EXACT, IMG_TTBANDS, IMG_MULTI};
    int variants[4] = '{0, 0, 0, 3};
    int dirs[4] = '{-1, 31, 0, -1};
    watchdog_cycles = 140000;
    pe_policy = POL_ABANDON;
    for (int k = 0; k < 4; k++) begin
      abandon_variant = variants[k];
      if (dirs[k] < 0) begin
        reg_wr(A_FLAT, RST_FLAT);
        reg_wr(A_GAIN, RST_GAIN);
        reg_wr(A_DIR, RST_DIR);
      end else begin
        reg_wr(A_FLAT, 16'h0000);
        reg_wr(A_GAIN, 16'h0000);
        reg_wr(A_DIR, 16'(dirs[k]));
      end
      cut_ctu[ctu_no] = 1'b1;
      send(images[k]);
      drain_all();
    end
    note($sformatf("requests after a cut: %0d timed, %0d late; %0d other requests of these CTUs not timed", n_cut_timed, n_cut_late, n_cut_untimed));
    note($sformatf("FIGURE cut_timed %0d", n_cut_timed));
    note($sformatf("FIGURE cut_late %0d", n_cut_late));
    if (n_cut_timed == 0) fail("no request was timed after a cut");
    if (n_cut_late > 0) fail($sformatf("%0d of %0d requests after a cut came later than the scheduler cycles of the pop before", n_cut_late, n_cut_timed));
  endtask

  task automatic run_sched();
    longint span = 0, derived = 0, total = 0, period;
    watchdog_cycles = 80000;
    pe_policy = POL_MODEL;
    pe_lat_min = 1;
    pe_lat_max = 1;
    check_spacing = 1'b1;
    repeat (SCHED_CTUS) send(IMG_TILES16);
    drain_all();
    if ($test$plusargs("cuts")) run_sched_cuts();
    if (sched_span.size() != SCHED_CTUS) fail($sformatf("%0d CTUs timed, expected %0d", sched_span.size(), SCHED_CTUS));
    foreach (sched_span[i]) begin
      if (sched_span[i] > span) span = sched_span[i];
      if (sched_total[i] > total) total = sched_total[i];
      if (sched_total[i] > 8000) fail($sformatf("CTU %0d: %0d scheduler cycles > 8000", i, sched_total[i]));
    end
    period = (tree_done_cycle[SCHED_CTUS - 1] - tree_done_cycle[1]) / (SCHED_CTUS - 2);
    note($sformatf("request pairs timed exactly: %0d, with 19 or more outstanding: %0d (later by the full cycles %0d to %0d)", n_pairs_exact, n_pairs_held, held_slack_min, held_slack_max));
    note($sformatf("FIGURE sched_cycles %0d", total));
    note($sformatf("FIGURE sched_span %0d", span));
    note($sformatf("FIGURE sched_ctu_cycles %0d", period));
    if (period > 8000) fail($sformatf("mean cycles between CTU trees %0d > 8000", period));
  endtask

  // cross-check against the vectors of the Python model
  string vec_cases[$] = '{"ctu_textured", "ctu_partial", "ctu_flat"};

  task automatic run_model();
    string list;
    watchdog_cycles = 40000;
    pe_policy = POL_MODEL;
    if ($value$plusargs("cases=%s", list)) begin
      string cur = "";
      vec_cases.delete();
      /*verilator unroll_disable*/ for (int i = 0; i < list.len(); i++) begin
        if (list[i] == ",") begin
          if (cur.len() > 0) vec_cases.push_back(cur);
          cur = "";
        end else cur = {cur, string'(list[i])};
      end
      if (cur.len() > 0) vec_cases.push_back(cur);
    end
    watchdog_cycles = 20000 + 12000 * vec_cases.size();
    foreach (vec_cases[ci]) begin
      logic [79:0] img [0:2047];
      logic [7:0]  cfg [0:0];
      logic [31:0] rq [0:1023];
      logic [63:0] tr [0:1023];
      src_ctu s;
      string base = {"tests/cases/", vec_cases[ci]};
      foreach (img[i]) img[i] = '1;
      foreach (rq[i]) rq[i] = '1;
      foreach (tr[i]) tr[i] = '1;
      cfg[0] = 8'h00;
      img[2047] = {80{1'b1}};
      $readmemh({base, ".image.hex"}, img);
      $readmemh({base, ".cfg.hex"}, cfg);
      $readmemh({base, ".req.hex"}, rq);
      $readmemh({base, ".tree.hex"}, tr);
      if (img[0] === {80{1'b1}} && img[2047] === {80{1'b1}})
        fail($sformatf("model: no vectors in %s.image.hex (the Python model's cases are missing)", base));
      vec_req.delete();
      vec_tree.delete();
      foreach (rq[i]) begin
        if (rq[i] === 32'hFFFFFFFF) break;
        vec_req.push_back(rq[i]);
      end
      foreach (tr[i]) begin
        if (tr[i] === 64'hFFFFFFFFFFFFFFFF) break;
        vec_tree.push_back(tr[i]);
      end
      if (vec_tree.size() == 0) fail($sformatf("model: no tree in %s.tree.hex", base));
      vec_req_pos = 0;
      vec_tree_pos = 0;
      vec_on = 1'b1;
      s = new(IMG_FLAT, cfg[0], 2047);
      foreach (img[i]) s.beat[i] = img[i];
      s.name = vec_cases[ci];
      src_q.push_back(s);
      drain_all(100);
      if (vec_req_pos != vec_req.size())
        fail($sformatf("model case %s: %0d requests, the vectors give %0d", vec_cases[ci], vec_req_pos, vec_req.size()));
      if (vec_tree_pos != vec_tree.size())
        fail($sformatf("model case %s: %0d tree beats, the vectors give %0d", vec_cases[ci], vec_tree_pos, vec_tree.size()));
      note($sformatf("model case %s: %0d requests and %0d tree beats as the vectors give", vec_cases[ci], vec_req_pos, vec_tree_pos));
      vec_on = 1'b0;
    end
  endtask

  initial begin
    #0.002;
    if (test == "reset_main" || test == "partial") power_up_reset();
    else initial_reset();
    case (test)
      "workload":   run_workload();
      "abandon":    run_abandon();
      "lambda":     run_lambda();
      "reset_main": run_reset_main();
      "reset_reg":  run_reset_reg();
      "budget":     run_budget();
      "partial":    run_partial();
      "regs":       run_regs();
      "stalls":     run_stalls();
      "tlast":      run_tlast();
      "model":      run_model();
      "sched":      run_sched();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    summary();
    if (trees_total == 0) fail("no tree received");
    pass();
  end

endmodule
