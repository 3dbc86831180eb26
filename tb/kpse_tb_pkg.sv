// Testbench reference model

`timescale 1ns/1ps

package kpse_tb_pkg;

  localparam longint COST_MAX = 64'h0000_0000_00FF_FFFF;
  localparam int     MAX_POPS = 256;

  // split codes
  localparam int SP_NONE = 0;
  localparam int SP_QT   = 1;
  localparam int SP_BTH  = 2;
  localparam int SP_BTV  = 3;
  localparam int SP_TTH  = 4;
  localparam int SP_TTV  = 5;

  // register addresses
  localparam int A_CONTROL = 0;
  localparam int A_STATUS  = 1;
  localparam int A_COUNT   = 2;
  localparam int A_LAMBDA  = 3;
  localparam int A_FLAT    = 4;
  localparam int A_GAIN    = 5;
  localparam int A_DIR     = 6;
  localparam int A_BUDGET  = 7;

  localparam logic [15:0] RST_LAMBDA = 16'h0800;
  localparam logic [15:0] RST_FLAT   = 16'h0010;
  localparam logic [15:0] RST_GAIN   = 16'h0004;
  localparam logic [15:0] RST_DIR    = 16'h0008;
  localparam logic [15:0] RST_BUDGET = 16'h06D6;

  function automatic string split_name(int s);
    case (s)
      0: return "NONE";
      1: return "QT";
      2: return "BT_H";
      3: return "BT_V";
      4: return "TT_H";
      5: return "TT_V";
      default: return "?";
    endcase
  endfunction

  function automatic int ilog2(longint v);
    int n = 0;
    while ((64'(1) << (n + 1)) <= v) n++;
    return n;
  endfunction

  function automatic longint sat24(longint v);
    return (v > COST_MAX) ? COST_MAX : v;
  endfunction

  // -------------------------------------------------------------------------
  // Pricing: SATD of one 8x8 block of residuals (row major), Hadamard along
  // rows and columns, (sum |coefficient| + 2) >> 2.
  // -------------------------------------------------------------------------
  function automatic longint satd8x8(int r[64]);
    int t[64];
    int a[8];
    int b[8];
    longint sum = 0;
    // rows
    for (int i = 0; i < 8; i++) begin
      /*verilator unroll_disable*/ for (int j = 0; j < 8; j++) a[j] = r[8 * i + j];
      // three butterfly stages (Sylvester order; the order of the outputs
      // does not change the sum of magnitudes)
      for (int j = 0; j < 4; j++) begin b[j] = a[2*j] + a[2*j+1]; b[j+4] = a[2*j] - a[2*j+1]; end
      /*verilator unroll_disable*/ for (int j = 0; j < 4; j++) begin a[j] = b[2*j] + b[2*j+1]; a[j+4] = b[2*j] - b[2*j+1]; end
      /*verilator unroll_disable*/ for (int j = 0; j < 4; j++) begin b[j] = a[2*j] + a[2*j+1]; b[j+4] = a[2*j] - a[2*j+1]; end
      /*verilator unroll_disable*/ for (int j = 0; j < 8; j++) t[8 * i + j] = b[j];
    end
    // columns
    for (int j = 0; j < 8; j++) begin
      /*verilator unroll_disable*/ for (int i = 0; i < 8; i++) a[i] = t[8 * i + j];
      /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin b[i] = a[2*i] + a[2*i+1]; b[i+4] = a[2*i] - a[2*i+1]; end
      /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin a[i] = b[2*i] + b[2*i+1]; a[i+4] = b[2*i] - b[2*i+1]; end
      /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin b[i] = a[2*i] + a[2*i+1]; b[i+4] = a[2*i] - a[2*i+1]; end
      /*verilator unroll_disable*/ for (int i = 0; i < 8; i++) sum += (b[i] < 0) ? -b[i] : b[i];
    end
    return (sum + 2) >> 2;
  endfunction

  // cost = SATD + ((LAMBDA * rate + 128) >> 8), saturated at 2^24 - 1
  function automatic longint cu_cost(longint satd, int lambda, int rate);
    longint v;
    v = satd + ((longint'(lambda) * longint'(rate) + 128) >>> 8);
    return sat24(v);
  endfunction

  // -------------------------------------------------------------------------
  // Candidates and records
  // -------------------------------------------------------------------------
  typedef struct {
    int     x, y;        // blocks
    int     lw, lh;      // log2 of the size in blocks
    int     depth;
    int     mtd;         // multi-type depth
    int     ttmid;       // 0, or SP_TTH / SP_TTV when the middle child of one
    bit     forced;
    longint s, r;        // allowances: blocks, records
    int     parent;      // record of the parent, -1 for the CTU
    int     psplit;      // split of the parent that pushed it
    int     cidx;        // child index in that split
  } cand_t;

  class rec_c;
    cand_t  c;
    int     idx;
    bit     priced;
    bit     cost_known;
    longint cost;
    longint cost_cycle;     // cycle of the last residual beat
    int     split_mask;     // funded splits (or the forced split)
    int     forced_split;
    bit     present[6][4];  // children that are candidates (forced split)
    int     child_rec[6][4];
    int     abandoned_mask; // removals applied by the follower
    // evaluation, for messages
    longint var_v;
    longint gain[6];
    int     legal_mask;
    int     surv_mask;
    longint s_after, r_after;
    // best tree
    longint best_cost;
    int     best_split;
    // cost weight that the bench's engine gives the CU (abandonment run)
    longint weight;
    // request timing: the cycle it was first seen, the most requests
    // outstanding since the request before it, and the cycles with 20
    longint req_cycle;
    int     out_peak;
    int     full_cycles;
    bit     after_cut;      // the follower applied a removal at this request
    function new();
      /*verilator unroll_disable*/ for (int s = 0; s < 6; s++) begin
        /*verilator unroll_disable*/ for (int k = 0; k < 4; k++) begin
          child_rec[s][k] = -1;
          present[s][k] = 1'b0;
        end
      end
      split_mask = 0;
      abandoned_mask = 0;
      legal_mask = 0;
      surv_mask = 0;
      cost_known = 1'b0;
      priced = 1'b0;
      cost = 0;
      cost_cycle = 0;
      forced_split = 0;
      weight = 1;
      req_cycle = -1;
      out_peak = 0;
      full_cycles = 0;
      after_cut = 1'b0;
    endfunction
  endclass

  class snap_c;   // follower state saved before trial pops
    cand_t  q[$];
    longint cs, cr;
    int     nrec;
  endclass

  function automatic int nchildren(int s);
    case (s)
      SP_QT: return 4;
      SP_BTH, SP_BTV: return 2;
      SP_TTH, SP_TTV: return 3;
      default: return 0;
    endcase
  endfunction

  // shift of a child's share: 1 for a half, 2 for a quarter of the parent
  function automatic int child_r(int s, int k);
    case (s)
      SP_QT: return 2;
      SP_BTH, SP_BTV: return 1;
      default: return (k == 1) ? 1 : 2;
    endcase
  endfunction

  function automatic void child_geom(int px, int py, int plw, int plh, int s, int k,
                                     output int x, output int y, output int lw, output int lh);
    int w = 1 << plw;
    int h = 1 << plh;
    x = px; y = py; lw = plw; lh = plh;
    case (s)
      SP_QT: begin
        lw = plw - 1; lh = plh - 1;
        x = px + (k % 2) * (w / 2);
        y = py + (k / 2) * (h / 2);
      end
      SP_BTH: begin lh = plh - 1; y = py + k * (h / 2); end
      SP_BTV: begin lw = plw - 1; x = px + k * (w / 2); end
      SP_TTH: begin
        lh = (k == 1) ? plh - 1 : plh - 2;
        y = py + ((k == 0) ? 0 : (k == 1) ? h / 4 : 3 * h / 4);
      end
      SP_TTV: begin
        lw = (k == 1) ? plw - 1 : plw - 2;
        x = px + ((k == 0) ? 0 : (k == 1) ? w / 4 : 3 * w / 4);
      end
      default: ;
    endcase
  endfunction

  function automatic bit split_legal(cand_t c, int s);
    int w = 1 << c.lw;   // blocks: W = 8w samples
    int h = 1 << c.lh;
    case (s)
      SP_QT:  return (w == h) && (w >= 2) && (c.mtd == 0);
      SP_BTH: return (h >= 2) && (c.mtd < 3) && !(w == 16 && h <= 8) && (c.ttmid != SP_TTH);
      SP_BTV: return (w >= 2) && (c.mtd < 3) && !(h == 16 && w <= 8) && (c.ttmid != SP_TTV);
      SP_TTH: return (h >= 4) && (w <= 8) && (h <= 8) && (c.mtd < 3);
      SP_TTV: return (w >= 4) && (w <= 8) && (h <= 8) && (c.mtd < 3);
      default: return 1'b0;
    endcase
  endfunction

  // need of a child of a x b blocks (log sizes): blocks and records
  function automatic void child_need(int lw, int lh, output longint nb, output longint nr);
    longint a = longint'(1) << (lw + lh);
    int L = (lw < lh) ? lw : lh;
    nb = a * (1 + L);
    nr = (a >> (2 * L)) * (((longint'(1) << (2 * (L + 1))) - 1) / 3);
  endfunction

  // -------------------------------------------------------------------------
  // One CTU
  // -------------------------------------------------------------------------
  class ctu_model;
    int     number;
    bit     error;
    int     vw, vh;
    int     lambda, flat, gain_thr, dir, budget;
    bit     image_done;
    bit     finalized;
    bit     tree_built;
    longint st_sum[256], st_sq[256], st_gh[256], st_gv[256];

    cand_t  q[$];
    longint carry_s, carry_r;
    rec_c   recs[$];
    bit     search_started;

    // follower statistics
    int     n_removals;
    int     n_removed_entries;
    int     n_nested;            // abandoned splits nested in another abandoned split, both
                                 // applied within two requests
    int     n_nested_qt;         // of which a QT in a QT
    int     n_followed;          // requests followed
    int     rm_p[$], rm_s[$], rm_at[$];
    int     n_qt_removed_children; // QT removals that took a queued child
    int     n_bth_below_lower;   // BT_H removals that took descendants of the popped lower half
    int     n_bth_removals;
    int     n_upper_h;           // BT_H and TT_H removals at depth 0 or 1 that took queued entries
    int     n_root_bth;          // BT_H removals of the CTU itself that took queued entries
    int     n_inexp;             // removals that took children of the candidate in expansion
    int     n_other_kept;        // removals that left another funded split of the parent queued
    string  log_lines[$];

    // tree
    logic [63:0] tree_beats[$];
    longint priced_blocks;
    int     n8x8;

    function new(int number, logic [7:0] tuser, int lambda, int flat, int gain_thr, int dir, int budget);
      this.number = number & 16'hFFFF;
      this.vw = int'(tuser[3:0]) + 1;
      this.vh = int'(tuser[7:4]) + 1;
      this.lambda = lambda;
      this.flat = flat;
      this.gain_thr = gain_thr;
      this.dir = dir & 31;
      this.budget = budget;
      this.error = 1'b0;
      this.image_done = 1'b0;
      this.finalized = 1'b0;
      this.tree_built = 1'b0;
      this.search_started = 1'b0;
      carry_s = 0;
      carry_r = 0;
      n_removals = 0;
      n_removed_entries = 0;
      n_nested = 0;
      n_nested_qt = 0;
      n_followed = 0;
      n_qt_removed_children = 0;
      n_bth_below_lower = 0;
      n_bth_removals = 0;
      n_upper_h = 0;
      n_root_bth = 0;
      n_inexp = 0;
      n_other_kept = 0;
      priced_blocks = 0;
      n8x8 = 0;
    endfunction

    // statistics of the 256 blocks from the 2,048 beats
    function void set_image(logic [79:0] img[2048]);
      /*verilator unroll_disable*/ for (int by = 0; by < 16; by++) begin
        /*verilator unroll_disable*/ for (int bx = 0; bx < 16; bx++) begin
          int p[8][8];
          longint s = 0, sq = 0, gh = 0, gv = 0;
          /*verilator unroll_disable*/ for (int r = 0; r < 8; r++) begin
            logic [79:0] beat;
            beat = img[(8 * by + r) * 16 + bx];
            /*verilator unroll_disable*/ for (int c = 0; c < 8; c++) p[r][c] = int'(beat[10 * c +: 10]);
          end
          /*verilator unroll_disable*/ for (int r = 0; r < 8; r++) begin
            /*verilator unroll_disable*/ for (int c = 0; c < 8; c++) begin
              s += p[r][c];
              sq += longint'(p[r][c]) * p[r][c];
              if (c < 7) gh += (p[r][c+1] > p[r][c]) ? p[r][c+1] - p[r][c] : p[r][c] - p[r][c+1];
              if (r < 7) gv += (p[r+1][c] > p[r][c]) ? p[r+1][c] - p[r][c] : p[r][c] - p[r+1][c];
            end
          end
          st_sum[16 * by + bx] = s;
          st_sq[16 * by + bx] = sq;
          st_gh[16 * by + bx] = gh;
          st_gv[16 * by + bx] = gv;
        end
      end
      image_done = 1'b1;
    endfunction

    function void set_sums(int x, int y, int lw, int lh,
                           output longint s, output longint sq, output longint gh, output longint gv);
      s = 0; sq = 0; gh = 0; gv = 0;
      /*verilator unroll_disable*/ for (int yy = y; yy < y + (1 << lh); yy++) begin
        /*verilator unroll_disable*/ for (int xx = x; xx < x + (1 << lw); xx++) begin
          s += st_sum[16 * yy + xx];
          sq += st_sq[16 * yy + xx];
          gh += st_gh[16 * yy + xx];
          gv += st_gv[16 * yy + xx];
        end
      end
    endfunction

    function longint set_var(int x, int y, int lw, int lh);
      longint s, sq, gh, gv, mean;
      int n;
      set_sums(x, y, lw, lh, s, sq, gh, gv);
      n = 6 + lw + lh;
      mean = s >> n;
      return (sq >> n) - mean * mean;
    endfunction

    function bit is_forced(int x, int y, int lw, int lh);
      return (x + (1 << lw) > vw) || (y + (1 << lh) > vh);
    endfunction

    function cand_t make_child(rec_c p, int s, int k, longint cs, longint cr);
      cand_t c;
      child_geom(p.c.x, p.c.y, p.c.lw, p.c.lh, s, k, c.x, c.y, c.lw, c.lh);
      c.depth = p.c.depth + 1;
      c.mtd = (s == SP_QT) ? 0 : p.c.mtd + 1;
      c.ttmid = ((s == SP_TTH || s == SP_TTV) && k == 1) ? s : 0;
      c.forced = is_forced(c.x, c.y, c.lw, c.lh);
      c.s = cs;
      c.r = cr;
      c.parent = p.idx;
      c.psplit = s;
      c.cidx = k;
      return c;
    endfunction

    // start the search: the CTU is the first candidate
    function void start();
      cand_t c;
      c.x = 0; c.y = 0; c.lw = 4; c.lh = 4;
      c.depth = 0; c.mtd = 0; c.ttmid = 0;
      c.forced = is_forced(0, 0, 4, 4);
      c.s = budget;
      c.r = MAX_POPS;
      c.parent = -1; c.psplit = 0; c.cidx = 0;
      q.delete();
      q.push_back(c);
      carry_s = 0;
      carry_r = 0;
      search_started = 1'b1;
    endfunction

    // evaluation and funding of a non-forced candidate with a legal split
    function void expand_eval(rec_c rc, ref longint S, ref longint R);
      longint ps, psq, pgh, pgv, mean, V;
      longint g[6];
      int order[$];
      int n = 6 + rc.c.lw + rc.c.lh;
      longint grant_s[6], grant_r[6];
      set_sums(rc.c.x, rc.c.y, rc.c.lw, rc.c.lh, ps, psq, pgh, pgv);
      mean = ps >> n;
      V = (psq >> n) - mean * mean;
      rc.var_v = V;
      /*verilator unroll_disable*/ for (int s = 1; s <= 5; s++) begin
        bit ok;
        longint sumc;
        g[s] = 0;
        if (!rc.legal_mask[s]) continue;
        sumc = 0;
        /*verilator unroll_disable*/ for (int k = 0; k < nchildren(s); k++) begin
          int x, y, lw, lh;
          child_geom(rc.c.x, rc.c.y, rc.c.lw, rc.c.lh, s, k, x, y, lw, lh);
          sumc += set_var(x, y, lw, lh) >> child_r(s, k);
        end
        g[s] = V - sumc;
        rc.gain[s] = g[s];
        ok = (V >= longint'(flat));
        if (s == SP_BTH || s == SP_TTH) begin
          if (16 * pgv < longint'(dir) * pgh) ok = 1'b0;
        end else if (s == SP_BTV || s == SP_TTV) begin
          if (16 * pgh < longint'(dir) * pgv) ok = 1'b0;
        end
        if (!(g[s] >= longint'(gain_thr))) ok = 1'b0;
        if (ok) begin
          // insert in rank order: higher gain first, ties to the lower code
          int pos = order.size();
          /*verilator unroll_disable*/ for (int i = 0; i < order.size(); i++)
            if (g[s] > g[order[i]]) begin pos = i; break; end
          order.insert(pos, s);
          rc.surv_mask |= (1 << s);
        end
      end
      // funding in rank order
      for (int i = 0; i < order.size(); i++) begin
        int s = order[i];
        longint min_s = 0, min_r = 0, need_s = 0, need_r = 0;
        /*verilator unroll_disable*/ for (int k = 0; k < nchildren(s); k++) begin
          int x, y, lw, lh;
          longint nb, nr;
          child_geom(rc.c.x, rc.c.y, rc.c.lw, rc.c.lh, s, k, x, y, lw, lh);
          child_need(lw, lh, nb, nr);
          min_s += longint'(1) << (lw + lh);
          min_r += 1;
          need_s += nb;
          need_r += nr;
        end
        if (min_s <= S && min_r <= R) begin
          grant_s[s] = (need_s < S) ? need_s : S;
          grant_r[s] = (need_r < R) ? need_r : R;
          S -= grant_s[s];
          R -= grant_r[s];
          rc.split_mask |= (1 << s);
        end
      end
      // push the children: funded splits in code order, children in child
      // order, so the first child of the lowest funded code is on top
      for (int s = 5; s >= 1; s--) begin
        longint es, er, ash[4], arh[4], area[4], tot_s, tot_r;
        int nc;
        if (!rc.split_mask[s]) continue;
        nc = nchildren(s);
        es = grant_s[s];
        er = grant_r[s];
        /*verilator unroll_disable*/ for (int k = 0; k < nc; k++) begin
          int x, y, lw, lh;
          child_geom(rc.c.x, rc.c.y, rc.c.lw, rc.c.lh, s, k, x, y, lw, lh);
          area[k] = longint'(1) << (lw + lh);
          es -= area[k];
          er -= 1;
        end
        tot_s = 0; tot_r = 0;
        /*verilator unroll_disable*/ for (int k = 0; k < nc; k++) begin
          ash[k] = es >> child_r(s, k);
          arh[k] = er >> child_r(s, k);
          tot_s += ash[k];
          tot_r += arh[k];
        end
        ash[0] += es - tot_s;
        arh[0] += er - tot_r;
        /*verilator unroll_disable*/ for (int k = nc - 1; k >= 0; k--) begin
          rc.present[s][k] = 1'b1;
          q.push_back(make_child(rc, s, k, area[k] + ash[k], 1 + arh[k]));
        end
      end
    endfunction

    function void expand_forced(rec_c rc, ref longint S, ref longint R);
      int s;
      int np = 0;
      int lp;
      longint es, er;
      if (split_legal(rc.c, SP_QT)) s = SP_QT;
      else if (rc.c.y + (1 << rc.c.lh) > vh) s = SP_BTH;
      else s = SP_BTV;
      rc.forced_split = s;
      rc.split_mask = (1 << s);
      /*verilator unroll_disable*/ for (int k = 0; k < nchildren(s); k++) begin
        int x, y, lw, lh;
        child_geom(rc.c.x, rc.c.y, rc.c.lw, rc.c.lh, s, k, x, y, lw, lh);
        rc.present[s][k] = (x < vw) && (y < vh);
        if (rc.present[s][k]) np++;
      end
      lp = ilog2(np);
      es = S >>> lp;
      er = R >>> lp;
      begin
        int first = 1;
        longint fs = S - es * (np - 1);
        longint fr = R - er * (np - 1);
        int ks[$];
        /*verilator unroll_disable*/ for (int k = 0; k < nchildren(s); k++) if (rc.present[s][k]) ks.push_back(k);
        /*verilator unroll_disable*/ for (int i = ks.size() - 1; i >= 0; i--)
          q.push_back(make_child(rc, s, ks[i], (i == 0) ? fs : es, (i == 0) ? fr : er));
      end
      S = 0;
      R = 0;
    endfunction

    // pop the next candidate; returns its record index, or -1 at the end
    function int pop();
      cand_t c;
      rec_c rc;
      longint S, R;
      if (q.size() == 0) return -1;
      if (recs.size() >= MAX_POPS) begin
        q.delete();
        return -1;
      end
      c = q.pop_back();
      c.s += carry_s;
      c.r += carry_r;
      carry_s = 0;
      carry_r = 0;
      rc = new();
      rc.c = c;
      rc.idx = recs.size();
      recs.push_back(rc);
      if (c.parent >= 0) recs[c.parent].child_rec[c.psplit][c.cidx] = rc.idx;
      S = c.s;
      R = c.r;
      if (!c.forced) begin
        rc.priced = 1'b1;
        S -= longint'(1) << (c.lw + c.lh);
        R -= 1;
      end else begin
        R -= 1;
      end
      rc.s_after = S;
      rc.r_after = R;
      if (c.forced) expand_forced(rc, S, R);
      else begin
        /*verilator unroll_disable*/ for (int s = 1; s <= 5; s++) if (split_legal(c, s)) rc.legal_mask |= (1 << s);
        if (rc.legal_mask != 0) expand_eval(rc, S, R);
      end
      carry_s += S;
      carry_r += R;
      return rc.idx;
    endfunction

    function int next_priced();
      int i;
      forever begin
        i = pop();
        if (i < 0) return -1;
        if (recs[i].priced) return i;
      end
    endfunction

    function snap_c save();
      snap_c st = new();
      st.q = q;
      st.cs = carry_s;
      st.cr = carry_r;
      st.nrec = recs.size();
      return st;
    endfunction

    function void restore(snap_c st);
      while (recs.size() > st.nrec) begin
        rec_c rc = recs.pop_back();
        if (rc.c.parent >= 0) recs[rc.c.parent].child_rec[rc.c.psplit][rc.c.cidx] = -1;
      end
      q = st.q;
      carry_s = st.cs;
      carry_r = st.cr;
    endfunction

    // does a queued candidate descend from record P through split s?
    function bit descends(cand_t c, int P, int s);
      int par = c.parent;
      int ps = c.psplit;
      while (par >= 0) begin
        if (par == P && ps == s) return 1'b1;
        ps = recs[par].c.psplit;
        par = recs[par].c.parent;
      end
      return 1'b0;
    endfunction

    function bit rec_descends(int i, int P, int s);
      int par = recs[i].c.parent;
      int ps = recs[i].c.psplit;
      while (par >= 0) begin
        if (par == P && ps == s) return 1'b1;
        ps = recs[par].c.psplit;
        par = recs[par].c.parent;
      end
      return 1'b0;
    endfunction

    function bit rec_is_desc_of(int i, int a);   // i strictly below a
      int par = recs[i].c.parent;
      while (par >= 0) begin
        if (par == a) return 1'b1;
        par = recs[par].c.parent;
      end
      return 1'b0;
    endfunction

    // best cost and split of every record from the costs known so far
    // (records are in pop order, children after parents)
    function void compute_best();
      /*verilator unroll_disable*/ for (int i = recs.size() - 1; i >= 0; i--) begin
        rec_c rc = recs[i];
        bit found = 1'b0;
        longint bc = COST_MAX;
        int bs = 0;
        if (rc.priced) begin
          found = 1'b1;
          bc = rc.cost_known ? rc.cost : COST_MAX;
          bs = 0;
        end
        /*verilator unroll_disable*/ for (int s = 1; s <= 5; s++) begin
          bit all = 1'b1;
          longint sum = 0;
          if (!rc.split_mask[s] || rc.abandoned_mask[s]) continue;
          /*verilator unroll_disable*/ for (int k = 0; k < nchildren(s); k++) begin
            if (!rc.present[s][k]) continue;
            if (rc.child_rec[s][k] < 0) begin all = 1'b0; break; end
            sum = sat24(sum + recs[rc.child_rec[s][k]].best_cost);
          end
          if (!all) continue;
          if (!found || sum < bc) begin
            found = 1'b1;
            bc = sum;
            bs = s;
          end
        end
        if (!found) begin
          bc = COST_MAX;
          bs = 0;
        end
        rc.best_cost = bc;
        rc.best_split = bs;
      end
    endfunction

    // is the subtree of record i complete, with every cost returned before t?
    function bit subtree_complete(int i, longint t);
      int d = recs[i].c.depth;
      /*verilator unroll_disable*/ for (int j = i; j < recs.size(); j++) begin
        if (j > i && recs[j].c.depth <= d) break;
        if (recs[j].priced && !(recs[j].cost_known && recs[j].cost_cycle < t)) return 1'b0;
      end
      // nothing still queued below it
      foreach (q[k]) begin
        int par = q[k].parent;
        while (par >= 0) begin
          if (par == i) return 1'b0;
          par = recs[par].c.parent;
        end
      end
      return 1'b1;
    endfunction

    // an abandonment of split s of record P is eligible at time t: the
    // children before the last are complete and their running sum of best
    // costs reaches P's own cost
    function bit eligible(int P, int s, longint t);
      rec_c pr = recs[P];
      longint sum = 0;
      if (!pr.priced || !pr.cost_known || !(pr.cost_cycle < t)) return 1'b0;
      if (!pr.split_mask[s] || pr.abandoned_mask[s]) return 1'b0;
      /*verilator unroll_disable*/ for (int k = 0; k < nchildren(s) - 1; k++) begin
        int ci = pr.child_rec[s][k];
        if (ci < 0) return 1'b0;
        if (!subtree_complete(ci, t)) return 1'b0;
        sum = sat24(sum + recs[ci].best_cost);
        if (sum >= pr.cost) return 1'b1;
      end
      return 1'b0;
    endfunction

    // apply the removal of split s of record P; returns the entries removed
    function int remove(int P, int s, int last_popped);
      int n = 0;
      bit lower_half = 1'b0;
      bit queued_child = 1'b0;
      bit inexp = 1'b0;
      /*verilator unroll_disable*/ for (int i = q.size() - 1; i >= 0; i--) begin
        if (descends(q[i], P, s)) begin
          if (q[i].parent == P) queued_child = 1'b1;
          if (s == SP_BTH && q[i].parent != P) begin
            // below the popped lower half?
            int c1 = recs[P].child_rec[s][1];
            if (c1 >= 0) begin
              int par = q[i].parent;
              while (par >= 0) begin
                if (par == c1) lower_half = 1'b1;
                par = recs[par].c.parent;
              end
            end
          end
          if (last_popped >= 0 && q[i].parent == last_popped) inexp = 1'b1;
          carry_s += q[i].s;
          carry_r += q[i].r;
          q.delete(i);
          n++;
        end
      end
      recs[P].abandoned_mask |= (1 << s);
      begin
        bit kept = 1'b0;
        foreach (q[i])
          for (int s2 = 1; s2 <= 5; s2++)
            if (s2 != s && recs[P].split_mask[s2] && descends(q[i], P, s2)) kept = 1'b1;
        if (kept) n_other_kept++;
      end
      foreach (rm_p[k]) begin
        if ((rec_descends(P, rm_p[k], rm_s[k]) || rec_descends(rm_p[k], P, s)) &&
            n_followed - rm_at[k] <= 2) begin
          n_nested++;
          if (s == SP_QT && rm_s[k] == SP_QT) n_nested_qt++;
        end
      end
      rm_p.push_back(P);
      rm_s.push_back(s);
      rm_at.push_back(n_followed);
      n_removals++;
      n_removed_entries += n;
      if (s == SP_QT && queued_child) n_qt_removed_children++;
      if (s == SP_BTH) n_bth_removals++;
      if ((s == SP_BTH || s == SP_TTH) && recs[P].c.depth <= 1 && n > 0) n_upper_h++;
      if (s == SP_BTH && recs[P].c.depth == 0 && n > 0) n_root_bth++;
      if (lower_half) n_bth_below_lower++;
      if (inexp) n_inexp++;
      return n;
    endfunction

    // find the innermost eligible split on the path of the candidate on top
    // of the queue; returns 1 and P, s when there is one
    function bit find_eligible(longint t, output int P, output int s);
      int par, ps;
      P = -1; s = 0;
      if (q.size() == 0) return 1'b0;
      compute_best();
      par = q[q.size() - 1].parent;
      ps = q[q.size() - 1].psplit;
      while (par >= 0) begin
        if (eligible(par, ps, t)) begin
          P = par; s = ps;
          return 1'b1;
        end
        ps = recs[par].c.psplit;
        par = recs[par].c.parent;
      end
      return 1'b0;
    endfunction

    function string cand_str(cand_t c);
      return $sformatf("(%0d,%0d %0dx%0d d%0d%s)", c.x, c.y, 8 << c.lw, 8 << c.lh, c.depth,
                       c.forced ? " forced" : "");
    endfunction

    function string rec_str(int i);
      rec_c rc = recs[i];
      string p = (rc.c.parent >= 0) ? $sformatf("#%0d/%s%0d", rc.c.parent, split_name(rc.c.psplit), rc.c.cidx) : "root";
      string g = "";
      if (rc.legal_mask != 0) begin
        g = $sformatf(" var=%0d", rc.var_v);
        for (int s = 1; s <= 5; s++)
          if (rc.legal_mask[s]) g = {g, $sformatf(" %s:%0d%s", split_name(s), rc.gain[s], rc.surv_mask[s] ? "" : "x")};
      end
      return $sformatf("#%0d %s from %s S=%0d R=%0d funded=%b%s%s", i, cand_str(rc.c), p,
                       rc.c.s, rc.c.r, rc.split_mask[5:1], g,
                       rc.cost_known ? $sformatf(" cost=%0d", rc.cost) : "");
    endfunction

    function string state_str();
      string s;
      s = $sformatf("  CTU %0d: %0d popped, carry S=%0d R=%0d, queue (top first):\n", number, recs.size(), carry_s, carry_r);
      /*verilator unroll_disable*/ for (int i = q.size() - 1; i >= 0 && i >= q.size() - 8; i--)
        s = {s, $sformatf("    %s S=%0d R=%0d from #%0d/%s%0d\n", cand_str(q[i]), q[i].s, q[i].r, q[i].parent, split_name(q[i].psplit), q[i].cidx)};
      s = {s, "  last popped:\n"};
      /*verilator unroll_disable*/ for (int i = recs.size() - 1; i >= 0 && i >= recs.size() - 6; i--)
        s = {s, "    ", rec_str(i), "\n"};
      return s;
    endfunction

    function logic [31:0] req_word(int i);
      rec_c rc = recs[i];
      return {2'b00, 16'(number), 3'(rc.c.lh), 3'(rc.c.lw), 4'(rc.c.y), 4'(rc.c.x)};
    endfunction

    // follow one observed request (seen first at cycle t); returns the record
    // index, or -1 with a message
    function int follow(logic [31:0] req, longint t, output string msg);
      snap_c st;
      int i;
      int nrem = 0;
      int P, s;
      int last_popped = recs.size() - 1;
      msg = "";
      forever begin
        st = save();
        i = next_priced();
        if (i >= 0 && req_word(i)[13:0] == req[13:0]) begin
          n_followed++;
          priced_blocks += longint'(1) << (recs[i].c.lw + recs[i].c.lh);
          if (recs[i].c.lw == 0 && recs[i].c.lh == 0) n8x8++;
          return i;
        end
        begin
          string exp_s = (i >= 0) ? cand_str(recs[i].c) : "none (search ended)";
          restore(st);
          if (!find_eligible(t, P, s)) begin
            msg = $sformatf("request %08h (x=%0d y=%0d %0dx%0d) does not follow: model expects %s, and no abandonment explains it\n%s",
                            req, req[3:0], req[7:4], 8 << req[10:8], 8 << req[13:11], exp_s, state_str());
            return -1;
          end
          log_lines.push_back($sformatf("abandon #%0d %s at request %08h", P, split_name(s), req));
          void'(remove(P, s, last_popped));
          nrem++;
        end
      end
    endfunction

    // the CTU's search ended (seen at t): whatever is still queued must be
    // explained by abandonments; returns 1 when it is
    function bit finalize(longint t, output string msg);
      snap_c st;
      int i;
      int P, s;
      int nrem = 0;
      int last_popped = recs.size() - 1;
      msg = "";
      if (finalized) return 1'b1;
      if (error) begin finalized = 1'b1; return 1'b1; end
      if (!search_started) start();
      forever begin
        st = save();
        i = next_priced();
        if (i < 0) begin
          finalized = 1'b1;
          return 1'b1;
        end
        msg = $sformatf("CTU %0d ended, but the model still expects a request for %s, and no abandonment explains its absence\n",
                        number, cand_str(recs[i].c));
        restore(st);
        if (!find_eligible(t, P, s)) begin
          msg = {msg, state_str()};
          return 1'b0;
        end
        msg = "";
        log_lines.push_back($sformatf("abandon #%0d %s at the end of the CTU", P, split_name(s)));
        void'(remove(P, s, last_popped));
        nrem++;
      end
    endfunction

    // scheduler cycles of pop i: an expanded node its statistics words
    // plus 21, a leaf 1
    function int sched_cost(int i);
      if (recs[i].c.forced) return -1;
      if (recs[i].legal_mask == 0) return 1;
      return (1 << (recs[i].c.lw + recs[i].c.lh)) + 21;
    endfunction

    // blocks priced if no split is abandoned; the pop order does not depend
    // on the costs then
    function longint dry_blocks();
      longint n = 0;
      int i;
      start();
      forever begin
        i = pop();
        if (i < 0) break;
        if (recs[i].priced) n += longint'(1) << (recs[i].c.lw + recs[i].c.lh);
      end
      return n;
    endfunction

    function bit all_costs_known();
      foreach (recs[i]) if (recs[i].priced && !recs[i].cost_known) return 1'b0;
      return 1'b1;
    endfunction

    // the tree beats in pre-order
    function void build_tree();
      int stack[$];
      tree_beats.delete();
      if (error) begin
        tree_beats.push_back({3'b000, 1'b1, 16'(number), 24'hFFFFFF, 3'd0, 3'd0, 3'd4, 3'd4, 4'd0, 4'd0});
        tree_built = 1'b1;
        return;
      end
      compute_best();
      stack.push_back(0);
      while (stack.size() > 0) begin
        int i = stack.pop_back();
        rec_c rc = recs[i];
        int s = rc.best_split;
        tree_beats.push_back({3'b000, 1'b0, 16'(number), 24'(rc.best_cost), 3'(s), 3'(rc.c.depth),
                              3'(rc.c.lh), 3'(rc.c.lw), 4'(rc.c.y), 4'(rc.c.x)});
        if (s != 0)
          for (int k = nchildren(s) - 1; k >= 0; k--)
            if (rc.present[s][k]) stack.push_back(rc.child_rec[s][k]);
      end
      tree_built = 1'b1;
    endfunction

  endclass

  function automatic string tree_str(logic [63:0] b);
    return $sformatf("%016h: x=%0d y=%0d %0dx%0d depth=%0d split=%s cost=%0d ctu=%0d err=%0d", b,
                     b[3:0], b[7:4], 8 << b[10:8], 8 << b[13:11], b[16:14], split_name(int'(b[19:17])),
                     b[43:20], b[59:44], b[60]);
  endfunction

  function automatic string req_str(logic [31:0] r);
    return $sformatf("%08h: x=%0d y=%0d %0dx%0d ctu=%0d", r, r[3:0], r[7:4], 8 << r[10:8], 8 << r[13:11], r[29:14]);
  endfunction

endpackage
