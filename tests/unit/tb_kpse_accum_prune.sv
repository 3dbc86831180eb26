// Accumulator and prune unit testbench

module tb_kpse_accum_prune;
  import kpse_pkg::*;

  localparam int SPLITS = 5;
  localparam int ACCUM_LATENCY = 3;
  localparam int RANDOM_NODES_DEFAULT = 3000;

  localparam int MODE_NOISE = 0;
  localparam int MODE_FLAT = 1;
  localparam int MODE_BLOCKS = 2;
  localparam int MODE_RAMP_H = 3;
  localparam int MODE_RAMP_V = 4;
  localparam int MODE_REGIONS = 5;
  localparam int MODE_CHECKER = 6;
  localparam int MODE_HALVES = 7;
  localparam int MODES = 8;

  // first set of each split's children
  localparam int SET_BASE [SPLITS] = '{1, 5, 7, 9, 12};

  typedef struct packed {
    logic [4:0]       funded;
    logic [4:0][15:0] grant_blocks;
    logic [4:0][8:0]  grant_records;
    logic [15:0]      leftover_blocks;
    logic [8:0]       leftover_records;
  } outcome_t;

  // design under test
  logic        clk;
  logic        rst;
  logic        scan_en;
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [73:0] word_data;
  logic [3:0]  word_bx;
  logic [3:0]  word_by;
  logic [2:0]  node_log2w;
  logic [2:0]  node_log2h;
  logic [1:0]  node_mtt;
  logic [1:0]  node_middle;
  logic        node_load;
  logic        node_busy;
  logic [9:0]  node_fields_q;
  logic        node_changed_q;
  logic [15:0] flat_threshold;
  logic [15:0] gain_threshold;
  logic [4:0]  dir_threshold;
  logic [15:0] avail_blocks;
  logic [8:0]  avail_records;

  logic [NODE_SETS*106-1:0] sets;
  logic        sets_valid;
  logic        mask_valid;
  logic [4:0]  funded;
  logic [5*16-1:0] grant_blocks;
  logic [5*9-1:0]  grant_records;
  logic [15:0] leftover_blocks;
  logic [8:0]  leftover_records;

  kpse_accum u_accum (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .word_valid(word_valid),
    .word_first(word_first),
    .word_last (word_last),
    .word_data (word_data),
    .word_bx   (word_bx),
    .word_by   (word_by),
    .node_log2w(node_log2w),
    .node_log2h(node_log2h),
    .sets      (sets),
    .sets_valid(sets_valid)
  );

  kpse_prune u_prune (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sets            (sets),
    .sets_valid      (sets_valid),
    .node_log2w      (node_log2w),
    .node_log2h      (node_log2h),
    .node_mtt        (node_mtt),
    .node_middle     (node_middle),
    .node_load       (node_load),
    .node_busy       (node_busy),
    .flat_threshold  (flat_threshold),
    .gain_threshold  (gain_threshold),
    .dir_threshold   (dir_threshold),
    .avail_blocks    (avail_blocks),
    .avail_records   (avail_records),
    .mask_valid      (mask_valid),
    .mask_next       (),
    .funded          (funded),
    .grant_blocks    (grant_blocks),
    .grant_records   (grant_records),
    .leftover_blocks (leftover_blocks),
    .leftover_records(leftover_records)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // Raise node_load in the cycle the node fields change and in the next,
  // as the scheduler does with its pop stages.
  assign node_load = {node_log2w, node_log2h, node_mtt, node_middle} != node_fields_q || node_changed_q;

  always @(posedge clk) begin
    node_fields_q <= {node_log2w, node_log2h, node_mtt, node_middle};
    node_changed_q <= {node_log2w, node_log2h, node_mtt, node_middle} != node_fields_q;
  end

  // random numbers, the same in every simulator
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // node under test
  int node_lw;
  int node_lh;
  int node_mtt_value;
  int node_middle_value;
  int pixel_mode;
  longint block_sum [16][16];
  longint block_sq [16][16];
  longint block_gh [16][16];
  longint block_gv [16][16];

  // model results
  longint model_sum [NODE_SETS];
  longint model_sq [NODE_SETS];
  longint model_gh;
  longint model_gv;
  longint model_var [NODE_SETS];
  longint model_gain [SPLITS];
  bit     model_legal [SPLITS];
  bit     model_size_ok [SPLITS];
  bit     model_survive [SPLITS];
  int     model_order [SPLITS];
  int     model_order_count;
  longint model_need_blocks [SPLITS];
  longint model_need_records [SPLITS];
  longint model_min_blocks [SPLITS];
  longint model_min_records [SPLITS];
  outcome_t expected;

  // counts
  int checks_failed;
  int nodes_passed;
  int nodes_failed;
  int node_errors;
  int cover_funded [SPLITS];
  int cover_skip_blocks;
  int cover_skip_records;
  int cover_tie;
  int cover_gain_equal;
  int cover_flat_equal;
  int cover_dir_equal;
  int cover_five_survive;
  int cover_partial_blocks;
  int cover_partial_records;
  int cover_size [5][5];

  // rules of the specification
  function automatic bit split_legal(int split, int lw, int lh, int mtt, int middle);
    int width;
    int height;
    width = 8 << lw;
    height = 8 << lh;
    case (split)
      0: return width == height && width >= 16 && mtt == 0;
      1: return height >= 16 && mtt < 3 && !(width == 128 && height <= 64) && middle != 1;
      2: return width >= 16 && mtt < 3 && !(height == 128 && width <= 64) && middle != 2;
      3: return height >= 32 && width <= 64 && height <= 64 && mtt < 3;
      default: return width >= 32 && width <= 64 && height <= 64 && mtt < 3;
    endcase
  endfunction

  function automatic int child_count(int split);
    case (split)
      0: return 4;
      1, 2: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic void child_size(input int split, input int index, input int lw, input int lh,
                                     output int child_lw, output int child_lh);
    case (split)
      0: begin
        child_lw = lw - 1;
        child_lh = lh - 1;
      end
      1: begin
        child_lw = lw;
        child_lh = lh - 1;
      end
      2: begin
        child_lw = lw - 1;
        child_lh = lh;
      end
      3: begin
        child_lw = lw;
        child_lh = (index == 1) ? lh - 1 : lh - 2;
      end
      default: begin
        child_lw = (index == 1) ? lw - 1 : lw - 2;
        child_lh = lh;
      end
    endcase
  endfunction

  function automatic int child_of(int split, int bx, int by, int lw, int lh);
    int width;
    int height;
    width = 1 << lw;
    height = 1 << lh;
    case (split)
      0: return ((by >= height / 2) ? 2 : 0) + ((bx >= width / 2) ? 1 : 0);
      1: return (by >= height / 2) ? 1 : 0;
      2: return (bx >= width / 2) ? 1 : 0;
      3: return (by < height / 4) ? 0 : ((by < 3 * height / 4) ? 1 : 2);
      default: return (bx < width / 4) ? 0 : ((bx < 3 * width / 4) ? 1 : 2);
    endcase
  endfunction

  function automatic bit split_size_ok(int split, int lw, int lh);
    case (split)
      0: return lw >= 1 && lh >= 1;
      1: return lh >= 1;
      2: return lw >= 1;
      3: return lh >= 2;
      default: return lw >= 2;
    endcase
  endfunction

  function automatic longint set_variance(longint sum, longint sq, int log2_samples);
    longint mean;
    mean = sum >> log2_samples;
    return ((sq >> log2_samples) - mean * mean) & 64'hFFFFF;
  endfunction

  // fill one 8x8 block and form its statistics word
  function automatic void make_block(int bx, int by, int base, int other, int slope, int amplitude, int region_split,
                                     int region_value [4]);
    int pixel [8][8];
    longint sum;
    longint sq;
    longint gh;
    longint gv;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        int x;
        int y;
        int value;
        x = 8 * bx + c;
        y = 8 * by + r;
        case (pixel_mode)
          MODE_NOISE: value = random_below(1024);
          MODE_FLAT: value = base;
          MODE_BLOCKS: value = (((bx * 7 + by * 13 + base) % 3) == 0) ? other : base;
          MODE_RAMP_H: value = base + slope * x + random_below(amplitude + 1);
          MODE_RAMP_V: value = base + slope * y + random_below(amplitude + 1);
          MODE_REGIONS: value = region_value[child_of(region_split, bx, by, node_lw, node_lh)] + random_below(amplitude + 1);
          MODE_CHECKER: value = ((x + y) % 2 == 0) ? base : other;
          default: value = ((region_split == 1) ? (by >= (1 << node_lh) / 2) : (bx >= (1 << node_lw) / 2)) ? other : base;
        endcase
        if (value > 1023) begin
          value = 1023;
        end
        pixel[r][c] = value;
      end
    end
    sum = 0;
    sq = 0;
    gh = 0;
    gv = 0;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        sum += pixel[r][c];
        sq += pixel[r][c] * pixel[r][c];
        if (c < 7) begin
          gh += (pixel[r][c+1] > pixel[r][c]) ? pixel[r][c+1] - pixel[r][c] : pixel[r][c] - pixel[r][c+1];
        end
        if (r < 7) begin
          gv += (pixel[r+1][c] > pixel[r][c]) ? pixel[r+1][c] - pixel[r][c] : pixel[r][c] - pixel[r+1][c];
        end
      end
    end
    block_sum[by][bx] = sum;
    block_sq[by][bx] = sq;
    block_gh[by][bx] = gh;
    block_gv[by][bx] = gv;
  endfunction

  function automatic void make_node_pixels();
    int base;
    int other;
    int slope;
    int amplitude;
    int region_split;
    int region_value [4];
    base = random_below(1024);
    other = random_below(1024);
    slope = random_below(8);
    amplitude = random_below(64);
    region_split = random_below(SPLITS);
    if (pixel_mode == MODE_HALVES) begin
      region_split = 1 + random_below(2);
    end
    for (int i = 0; i < 4; i++) begin
      region_value[i] = random_below(960);
    end
    if (pixel_mode == MODE_RAMP_H || pixel_mode == MODE_RAMP_V) begin
      base = random_below(64);
    end
    for (int by = 0; by < (1 << node_lh); by++) begin
      for (int bx = 0; bx < (1 << node_lw); bx++) begin
        make_block(bx, by, base, other, slope, amplitude, region_split, region_value);
      end
    end
  endfunction

  // expected sets, variances, gains and checks
  function automatic void model_node();
    int node_log2;
    node_log2 = node_lw + node_lh;
    for (int j = 0; j < NODE_SETS; j++) begin
      model_sum[j] = 0;
      model_sq[j] = 0;
    end
    model_gh = 0;
    model_gv = 0;
    for (int by = 0; by < (1 << node_lh); by++) begin
      for (int bx = 0; bx < (1 << node_lw); bx++) begin
        model_sum[0] += block_sum[by][bx];
        model_sq[0] += block_sq[by][bx];
        model_gh += block_gh[by][bx];
        model_gv += block_gv[by][bx];
        for (int s = 0; s < SPLITS; s++) begin
          int j;
          j = SET_BASE[s] + child_of(s, bx, by, node_lw, node_lh);
          model_sum[j] += block_sum[by][bx];
          model_sq[j] += block_sq[by][bx];
        end
      end
    end

    model_var[0] = set_variance(model_sum[0], model_sq[0], 6 + node_log2);
    for (int s = 0; s < SPLITS; s++) begin
      longint children;
      model_size_ok[s] = split_size_ok(s, node_lw, node_lh);
      model_legal[s] = split_legal(s, node_lw, node_lh, node_mtt_value, node_middle_value);
      children = 0;
      model_need_blocks[s] = 0;
      model_need_records[s] = 0;
      model_min_blocks[s] = 0;
      model_min_records[s] = child_count(s);
      for (int i = 0; i < child_count(s); i++) begin
        int child_lw;
        int child_lh;
        int shorter;
        longint area;
        child_size(s, i, node_lw, node_lh, child_lw, child_lh);
        if (child_lw < 0 || child_lh < 0) begin
          model_var[SET_BASE[s] + i] = 0;
          continue;
        end
        model_var[SET_BASE[s] + i] = set_variance(model_sum[SET_BASE[s] + i], model_sq[SET_BASE[s] + i], 6 + child_lw + child_lh);
        children += model_var[SET_BASE[s] + i] >> (node_log2 - child_lw - child_lh);
        shorter = (child_lw < child_lh) ? child_lw : child_lh;
        area = longint'(1) << (child_lw + child_lh);
        model_need_blocks[s] += area * (1 + shorter);
        model_need_records[s] += (area >> (2 * shorter)) * (((longint'(1) << (2 * shorter + 2)) - 1) / 3);
        model_min_blocks[s] += area;
      end
      model_gain[s] = model_var[0] - children;
    end
  endfunction

  function automatic void model_decide();
    longint blocks;
    longint records;
    bit taken [SPLITS];
    for (int s = 0; s < SPLITS; s++) begin
      bit direction;
      if (s == 0) begin
        direction = 1'b1;
      end else if (s == 1 || s == 3) begin
        direction = !(16 * model_gv < longint'(dir_threshold) * model_gh);
      end else begin
        direction = !(16 * model_gh < longint'(dir_threshold) * model_gv);
      end
      model_survive[s] = model_legal[s] && model_var[0] >= longint'(flat_threshold) && direction
                         && model_gain[s] >= longint'(gain_threshold);
      taken[s] = 1'b0;
    end

    // rank: gain highest first, ties to the lower code
    model_order_count = 0;
    for (int n = 0; n < SPLITS; n++) begin
      int pick;
      pick = -1;
      for (int s = 0; s < SPLITS; s++) begin
        if (model_survive[s] && !taken[s] && (pick < 0 || model_gain[s] > model_gain[pick])) begin
          pick = s;
        end
      end
      if (pick >= 0) begin
        taken[pick] = 1'b1;
        model_order[model_order_count] = pick;
        model_order_count++;
      end
    end

    // fund in rank order
    expected = '0;
    blocks = longint'(avail_blocks);
    records = longint'(avail_records);
    for (int n = 0; n < model_order_count; n++) begin
      int s;
      s = model_order[n];
      if (model_min_blocks[s] <= blocks && model_min_records[s] <= records) begin
        longint grant_b;
        longint grant_r;
        grant_b = (model_need_blocks[s] < blocks) ? model_need_blocks[s] : blocks;
        grant_r = (model_need_records[s] < records) ? model_need_records[s] : records;
        blocks -= grant_b;
        records -= grant_r;
        expected.funded[s] = 1'b1;
        expected.grant_blocks[s] = 16'(grant_b);
        expected.grant_records[s] = 9'(grant_r);
        cover_funded[s]++;
        if (grant_b < model_need_blocks[s]) begin
          cover_partial_blocks++;
        end
        if (grant_r < model_need_records[s]) begin
          cover_partial_records++;
        end
      end else if (model_min_blocks[s] > blocks) begin
        cover_skip_blocks++;
      end else begin
        cover_skip_records++;
      end
    end
    expected.leftover_blocks = 16'(blocks);
    expected.leftover_records = 9'(records);

    // coverage of the boundaries
    if (model_order_count == 5) begin
      cover_five_survive++;
    end
    for (int n = 1; n < model_order_count; n++) begin
      if (model_gain[model_order[n]] == model_gain[model_order[n-1]]) begin
        cover_tie++;
      end
    end
    for (int s = 0; s < SPLITS; s++) begin
      if (model_survive[s] && model_gain[s] == longint'(gain_threshold)) begin
        cover_gain_equal++;
      end
    end
    for (int s = 0; s < SPLITS; s++) begin
      if (model_legal[s] && model_var[0] == longint'(flat_threshold)) begin
        cover_flat_equal++;
        break;
      end
    end
    if (model_gh != 0 && 16 * model_gv == longint'(dir_threshold) * model_gh) begin
      cover_dir_equal++;
    end
  endfunction

  // comparison with an expectation; returns the number of mismatches
  function automatic int compare_outcome(outcome_t want, string label, bit report);
    outcome_t got;
    int mismatches;
    got.funded = funded;
    for (int s = 0; s < SPLITS; s++) begin
      got.grant_blocks[s] = grant_blocks[16*s +: 16];
      got.grant_records[s] = grant_records[9*s +: 9];
    end
    got.leftover_blocks = leftover_blocks;
    got.leftover_records = leftover_records;
    mismatches = 0;
    if (got.funded != want.funded) begin
      mismatches++;
      if (report) $display("  %s: funded %05b, expected %05b", label, got.funded, want.funded);
    end
    for (int s = 0; s < SPLITS; s++) begin
      if (got.grant_blocks[s] != want.grant_blocks[s] || got.grant_records[s] != want.grant_records[s]) begin
        mismatches++;
        if (report) $display("  %s: split %0d grant %0d blocks %0d records, expected %0d and %0d", label, s + 1,
                             got.grant_blocks[s], got.grant_records[s], want.grant_blocks[s], want.grant_records[s]);
      end
    end
    if (got.leftover_blocks != want.leftover_blocks || got.leftover_records != want.leftover_records) begin
      mismatches++;
      if (report) $display("  %s: leftover %0d blocks %0d records, expected %0d and %0d", label,
                           got.leftover_blocks, got.leftover_records, want.leftover_blocks, want.leftover_records);
    end
    return mismatches;
  endfunction

  function automatic outcome_t current_outcome();
    outcome_t got;
    got.funded = funded;
    for (int s = 0; s < SPLITS; s++) begin
      got.grant_blocks[s] = grant_blocks[16*s +: 16];
      got.grant_records[s] = grant_records[9*s +: 9];
    end
    got.leftover_blocks = leftover_blocks;
    got.leftover_records = leftover_records;
    return got;
  endfunction

  function automatic void fail(string message);
    $display("  node error: %s", message);
    node_errors++;
  endfunction

  function automatic void check_sets();
    for (int j = 0; j < NODE_SETS; j++) begin
      bit meaningful;
      meaningful = (j == 0);
      for (int s = 0; s < SPLITS; s++) begin
        if (j >= SET_BASE[s] && j < SET_BASE[s] + child_count(s) && model_size_ok[s]) begin
          meaningful = 1'b1;
        end
      end
      if (meaningful) begin
        if (longint'(sets[106*j +: 24]) != model_sum[j] || longint'(sets[106*j+24 +: 34]) != model_sq[j]) begin
          fail($sformatf("set %0d holds SUM %0d SQ %0d, expected %0d and %0d", j, sets[106*j +: 24],
                         sets[106*j+24 +: 34], model_sum[j], model_sq[j]));
        end
      end
    end
    if (longint'(sets[58 +: 24]) != model_gh || longint'(sets[82 +: 24]) != model_gv) begin
      fail($sformatf("node gradients %0d %0d, expected %0d %0d", sets[58 +: 24], sets[82 +: 24], model_gh, model_gv));
    end
  endfunction

  function automatic void check_variances();
    for (int j = 0; j < NODE_SETS; j++) begin
      bit meaningful;
      meaningful = (j == 0);
      for (int s = 0; s < SPLITS; s++) begin
        if (j >= SET_BASE[s] && j < SET_BASE[s] + child_count(s) && model_size_ok[s]) begin
          meaningful = 1'b1;
        end
      end
      if (meaningful && longint'(u_prune.var_q[j]) != model_var[j]) begin
        fail($sformatf("set %0d variance %0d, expected %0d", j, u_prune.var_q[j], model_var[j]));
      end
    end
  endfunction

  // one clock, inputs applied and outputs read at the falling edge
  task automatic tick();
    @(negedge clk);
  endtask

  // drive one node and check everything it produces
  int observed_order [SPLITS];
  int observed_order_count;
  outcome_t previous_outcome;
  bit previous_valid;

  task automatic run_node(string label, int gap_percent, int random_gaps);
    int words;
    int count;
    int latency;
    logic [NODE_SETS*106-1:0] sets_seen;
    node_errors = 0;
    words = 1 << (node_lw + node_lh);
    node_log2w = 3'(node_lw);
    node_log2h = 3'(node_lh);
    node_mtt = 2'(node_mtt_value);
    node_middle = 2'(node_middle_value);
    node_busy = 1'b1;

    // words in raster order
    count = 0;
    for (int by = 0; by < (1 << node_lh); by++) begin
      for (int bx = 0; bx < (1 << node_lw); bx++) begin
        while (random_gaps != 0 && random_below(100) < gap_percent) begin
          word_valid = 1'b0;
          word_data = 74'(next_random());
          tick();
        end
        word_valid = 1'b1;
        word_first = (count == 0);
        word_last = (count == words - 1);
        word_bx = 4'(bx);
        word_by = 4'(by);
        word_data = {16'(block_gv[by][bx]), 16'(block_gh[by][bx]), 26'(block_sq[by][bx]), 16'(block_sum[by][bx])};
        count++;
        tick();
      end
    end
    word_valid = 1'b0;
    word_first = 1'b0;
    word_last = 1'b0;

    // sets arrive a fixed time after the last word
    for (int i = 1; i < ACCUM_LATENCY; i++) begin
      if (sets_valid) begin
        fail("sets_valid early");
      end
      tick();
    end
    if (!sets_valid) begin
      fail($sformatf("no sets_valid %0d cycles after the last word", ACCUM_LATENCY));
      while (!sets_valid) begin
        tick();
      end
    end
    if (previous_valid && compare_outcome(previous_outcome, "held outputs", 1'b1) != 0) begin
      fail("outputs changed before the next sets_valid");
    end
    check_sets();
    sets_seen = sets;

    // prune: watch the rank order and the latency
    observed_order_count = 0;
    latency = 0;
    do begin
      tick();
      latency++;
      if (sets_valid) begin
        fail("sets_valid longer than one cycle");
      end
      if (u_prune.fund_step && u_prune.best != '0) begin
        for (int s = 0; s < SPLITS; s++) begin
          if (u_prune.best[s] && observed_order_count < SPLITS) begin
            observed_order[observed_order_count] = s;
            observed_order_count++;
          end
        end
      end
    end while (!mask_valid && latency < 64);
    if (latency != u_prune.PRUNE_LATENCY) begin
      fail($sformatf("mask_valid after %0d cycles, expected %0d", latency, u_prune.PRUNE_LATENCY));
    end
    if (sets !== sets_seen) begin
      fail("sets changed during the prune");
    end
    check_variances();
    if (observed_order_count != model_order_count) begin
      fail($sformatf("%0d splits ranked, expected %0d", observed_order_count, model_order_count));
    end else begin
      for (int n = 0; n < model_order_count; n++) begin
        if (observed_order[n] != model_order[n]) begin
          fail($sformatf("rank %0d is split %0d, expected %0d", n, observed_order[n] + 1, model_order[n] + 1));
        end
      end
    end
    if (compare_outcome(expected, label, 1'b1) != 0) begin
      node_errors++;
    end
    previous_outcome = current_outcome();
    previous_valid = 1'b1;
    tick();
    if (mask_valid) begin
      fail("mask_valid longer than one cycle");
    end
    node_busy = 1'b0;

    if (node_errors == 0) begin
      nodes_passed++;
    end else begin
      nodes_failed++;
      $display("  FAILED %s: %0dx%0d blocks, mtt %0d, middle %0d, mode %0d", label, 1 << node_lw, 1 << node_lh,
               node_mtt_value, node_middle_value, pixel_mode);
    end
  endtask

  // thresholds and allowances, often at a boundary of the node's own values
  function automatic void choose_controls();
    longint total_need;
    int pick;
    total_need = 0;
    for (int s = 0; s < SPLITS; s++) begin
      if (model_legal[s]) begin
        total_need += model_need_blocks[s];
      end
    end

    pick = random_below(10);
    if (pick < 4) begin
      flat_threshold = 16'(random_below(32));
    end else if (pick < 6 && model_var[0] <= 65534) begin
      flat_threshold = 16'(model_var[0] + longint'(random_below(2)));
    end else if (pick < 8) begin
      flat_threshold = 16'(random_below(int'(model_var[0] > 65535 ? 65535 : model_var[0]) + 1));
    end else begin
      flat_threshold = 16'(random_below(65536));
    end

    pick = random_below(10);
    if (pick < 4) begin
      gain_threshold = 16'(random_below(16));
    end else if (pick < 7) begin
      int s;
      s = random_below(SPLITS);
      if (model_gain[s] >= 0 && model_gain[s] <= 65534) begin
        gain_threshold = 16'(model_gain[s] + longint'(random_below(2)));
      end else begin
        gain_threshold = 16'(random_below(16));
      end
    end else if (pick < 9) begin
      gain_threshold = 16'(random_below(int'(model_var[0] > 65535 ? 65535 : model_var[0]) + 1));
    end else begin
      gain_threshold = 16'(random_below(65536));
    end

    dir_threshold = (pixel_mode == MODE_CHECKER && random_below(2) == 0) ? 5'd16 : 5'(random_below(32));

    pick = random_below(10);
    if (pick < 3) begin
      avail_blocks = 16'(random_below(int'(total_need) + (1 << (node_lw + node_lh)) + 1));
    end else if (pick < 5) begin
      avail_blocks = 16'(random_below(2 << (node_lw + node_lh)));
    end else if (pick < 7) begin
      avail_blocks = 16'(65535 - random_below(16));
    end else begin
      avail_blocks = 16'(random_below(4096));
    end

    pick = random_below(10);
    if (pick < 3) begin
      avail_records = 9'(random_below(12));
    end else if (pick < 7) begin
      avail_records = 9'(random_below(257));
    end else begin
      avail_records = 9'd256;
    end
  endfunction

  // hand-worked example: a 64x64 node, top half 100, bottom half 200
  task automatic worked_example(int blocks, int records, logic [4:0] want_funded, int qt_blocks, int qt_records,
                                int bt_blocks, int bt_records, int left_blocks, int left_records);
    outcome_t want;
    node_lw = 3;
    node_lh = 3;
    node_mtt_value = 0;
    node_middle_value = 0;
    pixel_mode = MODE_FLAT;
    for (int by = 0; by < 8; by++) begin
      for (int bx = 0; bx < 8; bx++) begin
        longint value;
        value = (by < 4) ? 100 : 200;
        block_sum[by][bx] = 64 * value;
        block_sq[by][bx] = 64 * value * value;
        block_gh[by][bx] = 0;
        block_gv[by][bx] = 0;
      end
    end
    flat_threshold = 16'd16;
    gain_threshold = 16'd4;
    dir_threshold = 5'd8;
    avail_blocks = 16'(blocks);
    avail_records = 9'(records);
    model_node();
    model_decide();

    want = '0;
    want.funded = want_funded;
    want.grant_blocks[0] = 16'(qt_blocks);
    want.grant_records[0] = 9'(qt_records);
    want.grant_blocks[1] = 16'(bt_blocks);
    want.grant_records[1] = 9'(bt_records);
    want.leftover_blocks = 16'(left_blocks);
    want.leftover_records = 9'(left_records);

    // the model must agree with the hand figures
    if (model_var[0] != 2500 || model_gain[0] != 2500 || model_gain[1] != 2500 || model_gain[2] != 0
        || model_gain[3] != 1250 || model_gain[4] != 0) begin
      $display("  worked example: model gains %0d %0d %0d %0d %0d, variance %0d", model_gain[0], model_gain[1],
               model_gain[2], model_gain[3], model_gain[4], model_var[0]);
      checks_failed++;
    end
    if (model_need_blocks[0] != 192 || model_need_blocks[1] != 192 || model_need_blocks[3] != 160
        || model_need_records[0] != 84 || model_need_records[1] != 84 || model_need_records[3] != 82) begin
      $display("  worked example: model needs differ from the hand figures");
      checks_failed++;
    end
    if (expected != want) begin
      $display("  worked example: model outcome differs from the hand figures");
      checks_failed++;
    end
    expected = want;
    run_node($sformatf("worked example S=%0d R=%0d", blocks, records), 0, 0);
  endtask

  int random_nodes;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("nodes=%d", random_nodes)) begin
      random_nodes = RANDOM_NODES_DEFAULT;
    end
    random_state = 64'h9E3779B97F4A7C15 ^ longint'(seed);
    $display("kpse_accum and kpse_prune: %0d evaluators, prune latency %0d, seed %0d", EVALUATORS,
             u_prune.PRUNE_LATENCY, seed);

    checks_failed = 0;
    nodes_passed = 0;
    nodes_failed = 0;
    previous_valid = 1'b0;
    scan_en = 1'b0;
    word_valid = 1'b0;
    word_first = 1'b0;
    word_last = 1'b0;
    word_data = '0;
    word_bx = '0;
    word_by = '0;
    node_log2w = '0;
    node_log2h = '0;
    node_mtt = '0;
    node_middle = '0;
    node_busy = 1'b0;
    flat_threshold = '0;
    gain_threshold = '0;
    dir_threshold = '0;
    avail_blocks = '0;
    avail_records = '0;

    // reset
    rst = 1'b1;
    repeat (4) tick();
    rst = 1'b0;
    tick();

    // worked example of the budget rules
    $display("worked example");
    worked_example(400, 87, 5'b00011, 192, 84, 192, 3, 16, 0);
    worked_example(1000, 85, 5'b00001, 192, 84, 0, 0, 808, 1);
    worked_example(100, 256, 5'b00001, 100, 84, 0, 0, 0, 172);

    // the checker must catch a wrong expectation
    begin
      outcome_t wrong;
      wrong = expected;
      wrong.grant_blocks[0] = wrong.grant_blocks[0] + 16'd1;
      if (compare_outcome(wrong, "deliberately wrong expectation", 1'b1) == 0) begin
        $display("  checker missed a wrong expectation");
        checks_failed++;
      end else begin
        $display("  checker caught the deliberately wrong expectation, as it must");
      end
    end

    // random nodes of every size
    $display("random nodes: %0d", random_nodes);
    for (int n = 0; n < random_nodes; n++) begin
      node_lw = (n % 25) / 5;
      node_lh = n % 5;
      if (random_below(4) == 0) begin
        node_lw = random_below(5);
        node_lh = random_below(5);
      end
      node_mtt_value = (random_below(2) == 0) ? 0 : random_below(4);
      node_middle_value = (random_below(3) == 0) ? random_below(3) : 0;
      pixel_mode = random_below(MODES);
      make_node_pixels();
      model_node();
      choose_controls();
      model_decide();
      cover_size[node_lw][node_lh]++;
      run_node($sformatf("node %0d", n), random_below(50), random_below(2));
      repeat (random_below(4)) tick();
      if ((n + 1) % 250 == 0) begin
        $display("  %0d nodes, %0d failed", n + 1, nodes_failed);
      end
    end

    // coverage that the run must reach
    $display("coverage: funded %0d %0d %0d %0d %0d, skipped for blocks %0d, for records %0d", cover_funded[0],
             cover_funded[1], cover_funded[2], cover_funded[3], cover_funded[4], cover_skip_blocks, cover_skip_records);
    $display("coverage: ties %0d, gain at threshold %0d, variance at threshold %0d, gradients at threshold %0d",
             cover_tie, cover_gain_equal, cover_flat_equal, cover_dir_equal);
    $display("coverage: five survivors %0d, partial block grants %0d, partial record grants %0d", cover_five_survive,
             cover_partial_blocks, cover_partial_records);
    for (int s = 0; s < SPLITS; s++) begin
      if (cover_funded[s] == 0) begin
        $display("  coverage miss: split %0d never funded", s + 1);
        checks_failed++;
      end
    end
    if (cover_skip_blocks == 0 || cover_skip_records == 0 || cover_tie == 0 || cover_gain_equal == 0
        || cover_flat_equal == 0 || cover_dir_equal == 0 || cover_five_survive == 0 || cover_partial_blocks == 0
        || cover_partial_records == 0) begin
      $display("  coverage miss: a boundary was never reached");
      checks_failed++;
    end
    for (int w = 0; w < 5; w++) begin
      for (int h = 0; h < 5; h++) begin
        if (random_nodes >= 25 && cover_size[w][h] == 0) begin
          $display("  coverage miss: no %0dx%0d node", 1 << w, 1 << h);
          checks_failed++;
        end
      end
    end

    $display("%0d passed, %0d failed", nodes_passed, nodes_failed + checks_failed);
    if (nodes_failed == 0 && checks_failed == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "kpse_accum and kpse_prune checks failed");
    end
  end

endmodule
