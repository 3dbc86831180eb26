// Split checks, ranking and funding

module kpse_prune
  import kpse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [NODE_SETS*106-1:0] sets,
  input  logic                     sets_valid,
  // The node size must be stable from the node's first word, as kpse_accum
  // needs it, because the evaluators' shift is registered from it.
  input  logic [2:0]               node_log2w,
  input  logic [2:0]               node_log2h,
  input  logic [1:0]               node_mtt,
  input  logic [1:0]               node_middle,
  // The node fields may change only in a cycle with node_load and the one
  // before it. The set-0 sums, the thresholds and the node's variance may
  // change only while node_busy is set, at least six cycles before the mask.
  input  logic                     node_load,
  input  logic                     node_busy,
  input  logic [15:0]              flat_threshold,
  input  logic [15:0]              gain_threshold,
  input  logic [4:0]               dir_threshold,
  input  logic [15:0]              avail_blocks,
  input  logic [8:0]               avail_records,
  output logic                     mask_valid,
  // the mask comes in the next cycle
  output logic                     mask_next,
  output logic [4:0]               funded,
  output logic [5*16-1:0]          grant_blocks,
  output logic [5*9-1:0]           grant_records,
  output logic [15:0]              leftover_blocks,
  output logic [8:0]               leftover_records
);

  // mask_valid follows sets_valid by the EVAL_CYCLES issue cycles, 2 more
  // until the last variance is registered, 3 for the children's sums, 1 for
  // the checks and the ranking, 5 for the funding, one rank a cycle, and 1
  // to restore the allowance's scale.
  localparam int VARIANCE_DELAY = 2;
  localparam int PRUNE_LATENCY = EVAL_CYCLES + 12;
  localparam int FUND_FIRST = EVAL_CYCLES + 6;
  localparam int FUND_LAST = EVAL_CYCLES + 10;
  localparam int SPLITS = 5;

  localparam int SPLIT_QT_INDEX = 0;
  localparam int SPLIT_BT_H_INDEX = 1;
  localparam int SPLIT_BT_V_INDEX = 2;
  localparam int SPLIT_TT_H_INDEX = 3;
  localparam int SPLIT_TT_V_INDEX = 4;

  // samples of each set, as a drop from the node's log2
  localparam logic [1:0] SHIFT_DROP [NODE_SETS] = '{
    2'd0, 2'd2, 2'd2, 2'd2, 2'd2, 2'd1, 2'd1, 2'd1, 2'd1, 2'd2, 2'd1, 2'd2, 2'd2, 2'd1, 2'd2
  };

  localparam logic [8:0] MIN_RECORDS [SPLITS] = '{9'd4, 9'd2, 9'd2, 9'd3, 9'd3};

  // child needs, indexed by {log2 width, log2 height} in blocks
  typedef logic [63:0][10:0] blocks_table_t;
  typedef logic [63:0][8:0] records_table_t;

  function automatic blocks_table_t make_blocks_table();
    blocks_table_t table_value;
    table_value = '0;
    for (int w = 0; w <= 4; w++) begin
      for (int h = 0; h <= 4; h++) begin
        int shorter;
        shorter = (w < h) ? w : h;
        table_value[8*w+h] = 11'((1 << (w + h)) * (shorter + 1));
      end
    end
    return table_value;
  endfunction

  function automatic records_table_t make_records_table();
    records_table_t table_value;
    table_value = '0;
    for (int w = 0; w <= 4; w++) begin
      for (int h = 0; h <= 4; h++) begin
        int shorter;
        int longer;
        shorter = (w < h) ? w : h;
        longer = (w < h) ? h : w;
        table_value[8*w+h] = 9'((1 << (longer - shorter)) * ((1 << (2 * shorter + 2)) - 1) / 3);
      end
    end
    return table_value;
  endfunction

  // carry-save addition of three words, as {carry, sum}
  function automatic logic [57:0] compress3(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    logic [28:0] sum;
    logic [28:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // carry-save addition of four words, as {carry, sum}
  function automatic logic [57:0] compress4(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c,
                                            input logic [28:0] d);
    logic [57:0] first;
    first = compress3(a, b, c);
    return compress3(first[28:0], first[57:29], d);
  endfunction

  localparam blocks_table_t CHILD_BLOCKS = make_blocks_table();
  localparam records_table_t CHILD_RECORDS = make_records_table();

  // sequencing
  logic       active_q;
  logic [4:0] phase_q;
  logic       mask_valid_q;
  logic       issue;
  logic [4:0] group;
  logic       fund_step;

  // evaluators
  logic [23:0] set_sum [NODE_SETS];
  logic [33:0] set_sq [NODE_SETS];
  logic [23:0] node_gh;
  logic [23:0] node_gv;
  logic [23:0] node_gh_q;
  logic [23:0] node_gv_q;
  logic [3:0]  node_shift_q;
  logic [3:0]  set_shift [NODE_SETS];

  logic        eval_in_valid [EVALUATORS];
  logic [23:0] eval_sum [EVALUATORS];
  logic [33:0] eval_sq [EVALUATORS];
  logic [3:0]  eval_shift [EVALUATORS];
  logic        eval_out_valid [EVALUATORS];
  logic [19:0] eval_var [EVALUATORS];

  logic [19:0] var_q [NODE_SETS];

  // node constants
  logic [15:0] flat_q;
  logic [15:0] gain_q;
  logic [4:0]  dir_q;

  logic [2:0]  width_less_1;
  logic [2:0]  width_less_2;
  logic [2:0]  height_less_1;
  logic [2:0]  height_less_2;
  logic [SPLITS-1:0] legal;
  logic [10:0] need_blocks [SPLITS];
  logic [8:0]  need_records [SPLITS];

  logic [SPLITS-1:0] legal_q;
  logic [10:0] need_blocks_q [SPLITS];
  logic [2:0]  scale_q;
  logic [4:0]  need_scaled_q [SPLITS];
  logic [15:0] fit_mask_q;
  logic [8:0]  need_records_q [SPLITS];

  // features
  logic [28:0] gh_rows [5];
  logic [28:0] gv_rows [5];
  logic [57:0] gh_words;
  logic [57:0] gv_words;
  logic [57:0] weighted_gh_words;
  logic [57:0] weighted_gv_words;
  logic [28:0] weighted_gh_words_q [2];
  logic [28:0] weighted_gv_words_q [2];
  logic [28:0] weighted_gh_q;
  logic [28:0] weighted_gv_q;
  logic [28:0] dir_h_level;
  logic [28:0] dir_v_level;
  logic [2:0]  dir_h_parts_q;
  logic [2:0]  dir_v_parts_q;
  logic        dir_h_ok_q;
  logic        dir_v_ok_q;
  logic        flat_ok_q;
  logic [11:0] gain_low;
  logic [11:0] gain_low_q;
  logic [20:0] gain_limit_q;
  logic [57:0] child_words [SPLITS];
  logic [19:0] child_words_q [SPLITS][2];
  logic [10:0] child_low [SPLITS];
  logic [10:0] child_low_q [SPLITS];
  logic [9:0]  child_high_q [SPLITS][2];
  logic [19:0] child_var_q [SPLITS];

  // ranking and funding
  logic [SPLITS-1:0] dir_ok;
  logic [SPLITS-1:0] gain_ok;
  logic [SPLITS-1:0] survive;
  logic [SPLITS-1:0] ahead [SPLITS];
  logic [SPLITS-1:0] survive_q;
  logic [SPLITS-1:0] ahead_q [SPLITS];
  logic [SPLITS-1:0] pending;
  logic [SPLITS-1:0] best;
  logic              fit_blocks;
  logic [SPLITS-1:0] take;
  logic [10:0] blocks_high;
  logic [10:0] blocks_high_less;
  logic        blocks_high_zero;
  logic [15:0] blocks_whole;
  logic [5:0]  blocks_low_q;
  logic [15:0] leftover_blocks_q;
  logic [5:0]  blocks_difference [SPLITS];
  logic [SPLITS-1:0] exhausted;
  logic [9:0]  records_difference [SPLITS];
  logic [15:0] blocks_after [SPLITS];
  logic [8:0]  records_after [SPLITS];
  logic [10:0] blocks_grant [SPLITS];
  logic [8:0]  records_grant [SPLITS];
  logic [15:0] blocks_next;
  logic [8:0]  records_next;

  logic [15:0] blocks_q;
  logic [8:0]  records_q;
  logic [SPLITS-1:0] remaining_q;
  logic [SPLITS-1:0] funded_q;
  logic [10:0] grant_blocks_q [SPLITS];
  logic [8:0]  grant_records_q [SPLITS];

  // gated clocks
  logic        funding_clk;
  logic        variance_clk;
  logic [4:0]  flush_q;
  logic        flushing;
  logic        size_clk;
  logic        feature_clk;
  logic        child_clk;

  // count the phases of one node
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      phase_q <= '0;
      mask_valid_q <= 1'b0;
    end else begin
      mask_valid_q <= mask_next;
      if (sets_valid) begin
        active_q <= 1'b1;
        phase_q <= 5'd1;
      end else if (active_q) begin
        if (phase_q == 5'(PRUNE_LATENCY - 1)) begin
          active_q <= 1'b0;
          phase_q <= '0;
        end else begin
          phase_q <= phase_q + 5'd1;
        end
      end
    end
  end

  // Hold the pipeline gates open for five cycles after a reset, the depth of
  // the longest pipeline, so that each stage settles from its reset value.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q <= '1;
    end else begin
      flush_q <= {flush_q[3:0], 1'b0};
    end
  end

  assign flushing = |flush_q;

  assign issue = sets_valid || (active_q && phase_q < 5'(EVAL_CYCLES));
  assign group = sets_valid ? 5'd0 : phase_q;
  assign fund_step = active_q && !sets_valid && phase_q >= 5'(FUND_FIRST) && phase_q <= 5'(FUND_LAST);

  // unpack the sets
  always_comb begin
    for (int j = 0; j < NODE_SETS; j++) begin
      set_sum[j] = sets[106*j +: 24];
      set_sq[j] = sets[106*j+24 +: 34];
    end
  end

  assign node_gh = sets[58 +: 24];
  assign node_gv = sets[82 +: 24];

  // Register the node's shift ahead of sets_valid, which the first issue
  // cycle needs, to keep the size adder out of the evaluators' input path.
  kpse_clock_gate u_size_gate (
    .clk    (clk),
    .enable (node_load | rst | flushing),
    .scan_en(scan_en),
    .gclk   (size_clk)
  );

  always_ff @(posedge size_clk) begin
    if (rst) begin
      node_shift_q <= '0;
    end else begin
      node_shift_q <= 4'd6 + {1'b0, node_log2w} + {1'b0, node_log2h};
    end
  end

  always_comb begin
    for (int j = 0; j < NODE_SETS; j++) begin
      set_shift[j] = node_shift_q - {2'd0, SHIFT_DROP[j]};
    end
  end

  // issue set k * EVALUATORS + e to evaluator e in cycle k
  always_comb begin
    for (int e = 0; e < EVALUATORS; e++) begin
      eval_in_valid[e] = 1'b0;
      eval_sum[e] = '0;
      eval_sq[e] = '0;
      eval_shift[e] = '0;
      for (int k = 0; k < EVAL_CYCLES; k++) begin
        if (k * EVALUATORS + e < NODE_SETS && issue && group == 5'(k)) begin
          eval_in_valid[e] = 1'b1;
          eval_sum[e] = set_sum[k*EVALUATORS+e];
          eval_sq[e] = set_sq[k*EVALUATORS+e];
          eval_shift[e] = set_shift[k*EVALUATORS+e];
        end
      end
    end
  end

  for (genvar e = 0; e < EVALUATORS; e++) begin : u_eval
    kpse_eval u_unit (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (scan_en),
      .in_valid (eval_in_valid[e]),
      .in_sum   (eval_sum[e]),
      .in_sq    (eval_sq[e]),
      .in_shift (eval_shift[e]),
      .out_valid(eval_out_valid[e]),
      .out_var  (eval_var[e])
    );
  end

  // register each variance in the cycle after its issue cycle
  kpse_clock_gate u_variance_gate (
    .clk    (clk),
    .enable ((active_q & phase_q >= 5'(VARIANCE_DELAY) & phase_q < 5'(VARIANCE_DELAY + EVAL_CYCLES)) | rst),
    .scan_en(scan_en),
    .gclk   (variance_clk)
  );

  always_ff @(posedge variance_clk) begin
    if (rst) begin
      for (int j = 0; j < NODE_SETS; j++) begin
        var_q[j] <= '0;
      end
    end else begin
      for (int j = 0; j < NODE_SETS; j++) begin
        if (active_q && !sets_valid && eval_out_valid[j % EVALUATORS]
            && phase_q == 5'(j / EVALUATORS + VARIANCE_DELAY)) begin
          var_q[j] <= eval_var[j % EVALUATORS];
        end
      end
    end
  end

  // hold the thresholds of the node
  kpse_clock_gate u_funding_gate (
    .clk    (clk),
    .enable (sets_valid | fund_step | mask_next | rst),
    .scan_en(scan_en),
    .gclk   (funding_clk)
  );

  always_ff @(posedge funding_clk) begin
    if (rst) begin
      flat_q <= '0;
      gain_q <= '0;
      dir_q <= '0;
    end else if (sets_valid) begin
      flat_q <= flat_threshold;
      gain_q <= gain_threshold;
      dir_q <= dir_threshold;
    end
  end

  // check legality and look up the needs
  assign width_less_1 = node_log2w - 3'd1;
  assign width_less_2 = node_log2w - 3'd2;
  assign height_less_1 = node_log2h - 3'd1;
  assign height_less_2 = node_log2h - 3'd2;

  always_comb begin
    legal[SPLIT_QT_INDEX] = node_log2w == node_log2h && node_log2w >= 3'd1 && node_mtt == 2'd0;
    legal[SPLIT_BT_H_INDEX] = node_log2h >= 3'd1 && node_mtt != 2'd3 && !(node_log2w == 3'd4 && node_log2h <= 3'd3) && node_middle != 2'd1;
    legal[SPLIT_BT_V_INDEX] = node_log2w >= 3'd1 && node_mtt != 2'd3 && !(node_log2h == 3'd4 && node_log2w <= 3'd3) && node_middle != 2'd2;
    legal[SPLIT_TT_H_INDEX] = node_log2h >= 3'd2 && node_log2w <= 3'd3 && node_log2h <= 3'd3 && node_mtt != 2'd3;
    legal[SPLIT_TT_V_INDEX] = node_log2w >= 3'd2 && node_log2w <= 3'd3 && node_log2h <= 3'd3 && node_mtt != 2'd3;

    need_blocks[SPLIT_QT_INDEX] = {CHILD_BLOCKS[{width_less_1, height_less_1}][8:0], 2'd0};
    need_blocks[SPLIT_BT_H_INDEX] = {CHILD_BLOCKS[{node_log2w, height_less_1}][9:0], 1'b0};
    need_blocks[SPLIT_BT_V_INDEX] = {CHILD_BLOCKS[{width_less_1, node_log2h}][9:0], 1'b0};
    need_blocks[SPLIT_TT_H_INDEX] = {CHILD_BLOCKS[{node_log2w, height_less_2}][9:0], 1'b0} + CHILD_BLOCKS[{node_log2w, height_less_1}];
    need_blocks[SPLIT_TT_V_INDEX] = {CHILD_BLOCKS[{width_less_2, node_log2h}][9:0], 1'b0} + CHILD_BLOCKS[{width_less_1, node_log2h}];

    need_records[SPLIT_QT_INDEX] = {CHILD_RECORDS[{width_less_1, height_less_1}][6:0], 2'd0};
    need_records[SPLIT_BT_H_INDEX] = {CHILD_RECORDS[{node_log2w, height_less_1}][7:0], 1'b0};
    need_records[SPLIT_BT_V_INDEX] = {CHILD_RECORDS[{width_less_1, node_log2h}][7:0], 1'b0};
    need_records[SPLIT_TT_H_INDEX] = {CHILD_RECORDS[{node_log2w, height_less_2}][7:0], 1'b0} + CHILD_RECORDS[{node_log2w, height_less_1}];
    need_records[SPLIT_TT_V_INDEX] = {CHILD_RECORDS[{width_less_2, node_log2h}][7:0], 1'b0} + CHILD_RECORDS[{width_less_1, node_log2h}];
  end

  // Every need of a node of 2^a blocks, a >= 2, is a multiple of 2^(a - 2),
  // and at most 16 times it, so the funding runs on the allowance divided
  // by that scale, and needs of five bits. The bits divided off never
  // change until the allowance is spent.
  always_ff @(posedge size_clk) begin
    if (rst) begin
      legal_q <= '0;
      scale_q <= '0;
      fit_mask_q <= '0;
      for (int s = 0; s < SPLITS; s++) begin
        need_blocks_q[s] <= '0;
        need_records_q[s] <= '0;
        need_scaled_q[s] <= '0;
      end
    end else begin
      legal_q <= legal;
      if ({1'b0, node_log2w} + {1'b0, node_log2h} >= 4'd2) begin
        scale_q <= 3'({1'b0, node_log2w} + {1'b0, node_log2h} - 4'd2);
        fit_mask_q <= ~16'd3;
      end else begin
        scale_q <= 3'd0;
        fit_mask_q <= ~((16'd1 << ({1'b0, node_log2w} + {1'b0, node_log2h})) - 16'd1);
      end
      for (int s = 0; s < SPLITS; s++) begin
        need_blocks_q[s] <= need_blocks[s];
        need_records_q[s] <= need_records[s];
        need_scaled_q[s] <= 5'(need_blocks_q[s] >> scale_q);
      end
    end
  end

  // Copy the gradients beside the unit, weight them in carry-save form,
  // then add and compare. Each step is registered, since the checks are
  // needed only after the children's sums.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      gh_rows[k] = dir_q[k] ? 29'(node_gh_q) << k : 29'd0;
      gv_rows[k] = dir_q[k] ? 29'(node_gv_q) << k : 29'd0;
    end
    gh_words = compress3(gh_rows[0], gh_rows[1], gh_rows[2]);
    gv_words = compress3(gv_rows[0], gv_rows[1], gv_rows[2]);
    weighted_gh_words = compress4(gh_words[28:0], gh_words[57:29], gh_rows[3], gh_rows[4]);
    weighted_gv_words = compress4(gv_words[28:0], gv_words[57:29], gv_rows[3], gv_rows[4]);
  end

  // Compare the weighted gradients in two halves, above and below bit 14,
  // and join the halves in the next cycle.
  assign dir_h_level = {1'b0, node_gv_q, 4'd0};
  assign dir_v_level = {1'b0, node_gh_q, 4'd0};

  // Subtract the gain threshold in two halves, the low half's borrow
  // registered between them.
  assign gain_low = {1'b0, var_q[0][10:0]} - {1'b0, gain_q[10:0]};

  kpse_clock_gate u_feature_gate (
    .clk    (clk),
    .enable (node_busy | rst | flushing),
    .scan_en(scan_en),
    .gclk   (feature_clk)
  );

  always_ff @(posedge feature_clk) begin
    if (rst) begin
      node_gh_q <= '0;
      node_gv_q <= '0;
      weighted_gh_words_q <= '{default: '0};
      weighted_gv_words_q <= '{default: '0};
      weighted_gh_q <= '0;
      weighted_gv_q <= '0;
      dir_h_parts_q <= '0;
      dir_v_parts_q <= '0;
      dir_h_ok_q <= 1'b0;
      dir_v_ok_q <= 1'b0;
      flat_ok_q <= 1'b0;
      gain_low_q <= '0;
      gain_limit_q <= '0;
    end else begin
      node_gh_q <= node_gh;
      node_gv_q <= node_gv;
      weighted_gh_words_q[0] <= weighted_gh_words[28:0];
      weighted_gh_words_q[1] <= weighted_gh_words[57:29];
      weighted_gv_words_q[0] <= weighted_gv_words[28:0];
      weighted_gv_words_q[1] <= weighted_gv_words[57:29];
      weighted_gh_q <= weighted_gh_words_q[0] + weighted_gh_words_q[1];
      weighted_gv_q <= weighted_gv_words_q[0] + weighted_gv_words_q[1];
      dir_h_parts_q <= {dir_h_level[28:14] > weighted_gh_q[28:14], dir_h_level[28:14] == weighted_gh_q[28:14],
                        dir_h_level[13:0] >= weighted_gh_q[13:0]};
      dir_v_parts_q <= {dir_v_level[28:14] > weighted_gv_q[28:14], dir_v_level[28:14] == weighted_gv_q[28:14],
                        dir_v_level[13:0] >= weighted_gv_q[13:0]};
      dir_h_ok_q <= dir_h_parts_q[2] | (dir_h_parts_q[1] & dir_h_parts_q[0]);
      dir_v_ok_q <= dir_v_parts_q[2] | (dir_v_parts_q[1] & dir_v_parts_q[0]);
      flat_ok_q <= var_q[0] >= {4'd0, flat_q};
      gain_low_q <= gain_low;
      gain_limit_q <= {{1'b0, var_q[0][19:11]} - {5'd0, gain_q[15:11]} - {9'd0, gain_low_q[11]}, gain_low_q[10:0]};
    end
  end

  // Sum the children's variances, each scaled by its share of the node, in
  // carry-save form, then add the two words ten bits a cycle
  always_comb begin
    child_words[SPLIT_QT_INDEX] = compress4(29'(var_q[1][19:2]), 29'(var_q[2][19:2]), 29'(var_q[3][19:2]),
                                           29'(var_q[4][19:2]));
    child_words[SPLIT_BT_H_INDEX] = {29'(var_q[6][19:1]), 29'(var_q[5][19:1])};
    child_words[SPLIT_BT_V_INDEX] = {29'(var_q[8][19:1]), 29'(var_q[7][19:1])};
    child_words[SPLIT_TT_H_INDEX] = compress3(29'(var_q[9][19:2]), 29'(var_q[10][19:1]), 29'(var_q[11][19:2]));
    child_words[SPLIT_TT_V_INDEX] = compress3(29'(var_q[12][19:2]), 29'(var_q[13][19:1]), 29'(var_q[14][19:2]));
  end

  always_comb begin
    for (int s = 0; s < SPLITS; s++) begin
      child_low[s] = {1'b0, child_words_q[s][0][9:0]} + {1'b0, child_words_q[s][1][9:0]};
    end
  end

  // The variances change in phases 2 to 4 and the sums settle four cycles
  // later, well inside the active phases.
  kpse_clock_gate u_child_gate (
    .clk    (clk),
    .enable (active_q | rst | flushing),
    .scan_en(scan_en),
    .gclk   (child_clk)
  );

  always_ff @(posedge child_clk) begin
    if (rst) begin
      for (int s = 0; s < SPLITS; s++) begin
        child_words_q[s] <= '{default: '0};
        child_low_q[s] <= '0;
        child_high_q[s] <= '{default: '0};
        child_var_q[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SPLITS; s++) begin
        child_words_q[s][0] <= child_words[s][19:0];
        child_words_q[s][1] <= child_words[s][48:29];
        child_low_q[s] <= child_low[s];
        child_high_q[s][0] <= child_words_q[s][0][19:10];
        child_high_q[s][1] <= child_words_q[s][1][19:10];
        child_var_q[s] <= {child_high_q[s][0] + child_high_q[s][1] + {9'd0, child_low_q[s][10]}, child_low_q[s][9:0]};
      end
    end
  end

  // Rank by the children's sum, lowest first, which is the gain highest
  // first because every split shares the node's variance. The gain check
  // G >= threshold is the sum against the node's variance less the threshold.
  // The checks and the pairwise ranks are registered before the funding,
  // which reads them for each rank.
  always_comb begin
    dir_ok[SPLIT_QT_INDEX] = 1'b1;
    dir_ok[SPLIT_BT_H_INDEX] = dir_h_ok_q;
    dir_ok[SPLIT_BT_V_INDEX] = dir_v_ok_q;
    dir_ok[SPLIT_TT_H_INDEX] = dir_h_ok_q;
    dir_ok[SPLIT_TT_V_INDEX] = dir_v_ok_q;

    for (int s = 0; s < SPLITS; s++) begin
      gain_ok[s] = !gain_limit_q[20] && {1'b0, child_var_q[s]} <= gain_limit_q;
    end

    survive = legal_q & dir_ok & gain_ok & {SPLITS{flat_ok_q}};

    // compare each pair once; a tie ranks the lower code first
    for (int t = 0; t < SPLITS; t++) begin
      ahead[t] = '0;
    end
    for (int t = 0; t < SPLITS; t++) begin
      for (int s = t + 1; s < SPLITS; s++) begin
        ahead[t][s] = child_var_q[t] <= child_var_q[s];
        ahead[s][t] = !ahead[t][s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      survive_q <= '0;
    end else begin
      survive_q <= survive;
    end
  end

  always_ff @(posedge child_clk) begin
    if (rst) begin
      ahead_q <= '{default: '0};
    end else begin
      ahead_q <= ahead;
    end
  end

  always_comb begin
    pending = remaining_q & survive_q;
    for (int s = 0; s < SPLITS; s++) begin
      best[s] = pending[s];
      for (int t = 0; t < SPLITS; t++) begin
        if (pending[t] && ahead_q[t][s]) begin
          best[s] = 1'b0;
        end
      end
    end
  end

  // Fund the best pending split if its minimum fits. blocks_q holds the
  // scaled allowance: its low five bits take the scaled need, and its high
  // bits take the borrow by selecting their decrement.
  assign blocks_high = blocks_q[15:5];
  assign blocks_high_less = blocks_high - 11'd1;
  assign blocks_high_zero = blocks_high == 11'd0;
  assign blocks_whole = (blocks_q << scale_q) | 16'(blocks_low_q);

  always_comb begin
    fit_blocks = |(blocks_q & fit_mask_q);

    for (int s = 0; s < SPLITS; s++) begin
      take[s] = best[s] && fit_blocks && records_q >= MIN_RECORDS[s];

      blocks_difference[s] = {1'b0, blocks_q[4:0]} - {1'b0, need_scaled_q[s]};
      records_difference[s] = {1'b0, records_q} - {1'b0, need_records_q[s]};
      exhausted[s] = blocks_difference[s][5] && blocks_high_zero;
      if (exhausted[s]) begin
        blocks_after[s] = 16'd0;
        blocks_grant[s] = blocks_whole[10:0];
      end else begin
        blocks_after[s] = {blocks_difference[s][5] ? blocks_high_less : blocks_high, blocks_difference[s][4:0]};
        blocks_grant[s] = need_blocks_q[s];
      end
      records_after[s] = records_difference[s][9] ? 9'd0 : records_difference[s][8:0];
      records_grant[s] = records_difference[s][9] ? records_q : need_records_q[s];
    end

    blocks_next = (take == '0) ? blocks_q : 16'd0;
    records_next = (take == '0) ? records_q : 9'd0;
    for (int s = 0; s < SPLITS; s++) begin
      if (take[s]) begin
        blocks_next = blocks_next | blocks_after[s];
        records_next = records_next | records_after[s];
      end
    end
  end

  always_ff @(posedge funding_clk) begin
    if (rst) begin
      blocks_q <= '0;
      blocks_low_q <= '0;
      records_q <= '0;
      remaining_q <= '0;
      funded_q <= '0;
      for (int s = 0; s < SPLITS; s++) begin
        grant_blocks_q[s] <= '0;
        grant_records_q[s] <= '0;
      end
    end else if (sets_valid) begin
      blocks_q <= avail_blocks >> scale_q;
      blocks_low_q <= 6'(avail_blocks & ((16'd1 << scale_q) - 16'd1));
      records_q <= avail_records;
      remaining_q <= '1;
      funded_q <= '0;
      for (int s = 0; s < SPLITS; s++) begin
        grant_blocks_q[s] <= '0;
        grant_records_q[s] <= '0;
      end
    end else if (fund_step) begin
      blocks_q <= blocks_next;
      if ((take & exhausted) != '0) begin
        blocks_low_q <= '0;
      end
      records_q <= records_next;
      remaining_q <= remaining_q & ~best;
      funded_q <= funded_q | take;
      for (int s = 0; s < SPLITS; s++) begin
        if (take[s]) begin
          grant_blocks_q[s] <= blocks_grant[s];
          grant_records_q[s] <= records_grant[s];
        end
      end
    end
  end

  // restore the allowance's scale once the funding is done, and hold it
  always_ff @(posedge funding_clk) begin
    if (rst) begin
      leftover_blocks_q <= '0;
    end else if (active_q && !sets_valid && phase_q == 5'(PRUNE_LATENCY - 1)) begin
      leftover_blocks_q <= blocks_whole;
    end
  end

  // outputs
  assign mask_next = active_q && !sets_valid && phase_q == 5'(PRUNE_LATENCY - 1);
  assign mask_valid = mask_valid_q;
  assign funded = funded_q;
  assign leftover_blocks = leftover_blocks_q;
  assign leftover_records = records_q;

  always_comb begin
    for (int s = 0; s < SPLITS; s++) begin
      grant_blocks[16*s +: 16] = {5'd0, grant_blocks_q[s]};
      grant_records[9*s +: 9] = grant_records_q[s];
    end
  end

endmodule
