// Scheduler unit testbench

module tb_kpse_sched;
  import kpse_pkg::*;

  timeunit 1ns;
  timeprecision 100ps;

  localparam int PICTURE_FLAT = 0;
  localparam int PICTURE_TEXTURE = 1;
  localparam int PICTURE_BLOCKS = 2;
  localparam int PICTURE_NOISE = 3;
  localparam int PICTURE_SMOOTH = 4;

  localparam int MESSAGE_DEEPEST = 0;
  localparam int MESSAGE_TOP = 1;
  localparam int MESSAGE_MIDDLE = 2;
  localparam int MESSAGE_WRONG_INDEX = 3;
  localparam int MESSAGE_WRONG_SPLIT = 4;
  localparam int MESSAGE_WRONG_PARITY = 5;
  localparam int MESSAGE_TOO_DEEP = 6;

  localparam int EVENT_TIMEOUT = 20000;

  typedef struct {
    string name;
    int    picture;
    int    seed;
    int    valid_w;
    int    valid_h;
    bit    error;
    int    flat;
    int    gain;
    int    dir;
    int    budget;
    int    lambda;
    int    abandon_every;
    bit    bursts;
    bit    timed;
  } ctu_spec_t;

  typedef struct {
    int     x;
    int     y;
    int     log2w;
    int     log2h;
    int     depth;
    int     mtt;
    int     middle;
    int     group;
    int     index;
    bit     last;
    longint own_blocks;
    longint own_records;
    int     base;
  } node_t;

  typedef struct {
    bit end_ctu;
    bit parity;
    bit priced;
    bit last;
    int depth;
    int group;
    bit error;
    int valid_w;
    int valid_h;
    int number;
  } expected_event_t;

  typedef struct {
    int x;
    int y;
    int log2w;
    int log2h;
    int number;
  } expected_request_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // scheduler ports
  ctu_t         ctu;
  logic         ctu_valid;
  logic         ctu_ready;
  logic         stats_release;
  logic         stats_release_bank;
  logic         stats_rd_en;
  logic         stats_rd_bank;
  logic [7:0]   stats_rd_addr;
  logic [127:0] stats_rd_data;
  logic         queue_rd_en;
  logic [6:0]   queue_rd_addr;
  logic [63:0]  queue_rd_data;
  logic         queue_wr_en;
  logic [6:0]   queue_wr_addr;
  logic [63:0]  queue_wr_data;
  logic         req_valid;
  logic         req_ready;
  logic [31:0]  req_data;
  logic         res_last_taken;
  event_t       event_data;
  logic         event_valid;
  logic         event_ready;
  abandon_t     abandon;
  logic         abandon_valid;
  logic         lambda_wr;
  logic         lambda_parity;
  logic [15:0]  lambda_value;
  logic         tree_done;
  logic         tree_done_parity;

  kpse_sched u_dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .ctu               (ctu),
    .ctu_valid         (ctu_valid),
    .ctu_ready         (ctu_ready),
    .stats_release     (stats_release),
    .stats_release_bank(stats_release_bank),
    .stats_rd_en       (stats_rd_en),
    .stats_rd_bank     (stats_rd_bank),
    .stats_rd_addr     (stats_rd_addr),
    .stats_rd_data     (stats_rd_data),
    .queue_rd_en       (queue_rd_en),
    .queue_rd_addr     (queue_rd_addr),
    .queue_rd_data     (queue_rd_data),
    .queue_wr_en       (queue_wr_en),
    .queue_wr_addr     (queue_wr_addr),
    .queue_wr_data     (queue_wr_data),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_data          (req_data),
    .res_last_taken    (res_last_taken),
    .event_data        (event_data),
    .event_valid       (event_valid),
    .event_ready       (event_ready),
    .abandon           (abandon),
    .abandon_valid     (abandon_valid),
    .lambda_wr         (lambda_wr),
    .lambda_parity     (lambda_parity),
    .lambda_value      (lambda_value),
    .tree_done         (tree_done),
    .tree_done_parity  (tree_done_parity)
  );

  // statistics banks and queue memory, read data the cycle after the read
  logic [127:0] stats_mem [2][256];
  logic [63:0]  queue_mem [128];

  always @(posedge clk) begin
    if (stats_rd_en) begin
      stats_rd_data <= stats_mem[stats_rd_bank][stats_rd_addr];
    end
    if (queue_rd_en) begin
      queue_rd_data <= queue_mem[queue_rd_addr];
    end
    if (queue_wr_en) begin
      queue_mem[queue_wr_addr] <= queue_wr_data;
    end
  end

  // checks
  int checks = 0;
  int errors = 0;
  int seed = 1;
  bit trace = 1'b0;
  int break_event = -1;
  int random_ctus = 12;
  bit stalls = 1'b1;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  function automatic int hash(int a, int b, int c);
    int unsigned h;
    h = 32'h9e3779b9 ^ unsigned'(a) * 32'h85ebca6b;
    h = (h ^ (h >> 13)) * 32'hc2b2ae35 ^ unsigned'(b) * 32'h27d4eb2f;
    h = (h ^ (h >> 16)) * 32'h165667b1 ^ unsigned'(c) * 32'h9e3779b1;
    h = h ^ (h >> 15);
    return int'(h & 32'h7fffffff);
  endfunction

  //--------------------------------------------------------------------
  // Pictures and statistics

  longint block_sum [2][256];
  longint block_sq [2][256];
  longint block_gh [2][256];
  longint block_gv [2][256];

  function automatic int sample(int picture, int picture_seed, int row, int column);
    int region;
    int pattern;
    int level;
    int amplitude;
    case (picture)
      PICTURE_FLAT: return 512;
      PICTURE_BLOCKS: return hash(picture_seed, row / 8, column / 8) % 1024;
      PICTURE_NOISE: return hash(picture_seed, row, column) % 1024;
      PICTURE_SMOOTH: return 300 + row + column / 2 + hash(picture_seed, row, column) % 3;
      default: begin
        region = (row / 32) * 4 + column / 32;
        pattern = hash(picture_seed, region, 7) % 6;
        level = 100 + hash(picture_seed, region, 11) % 700;
        amplitude = 4 + hash(picture_seed, region, 13) % 120;
        case (pattern)
          0: return level;
          1: return level + hash(picture_seed, row, column) % amplitude;
          2: return level + (((column / (2 + region % 5)) % 2) != 0 ? amplitude : 0);
          3: return level + (((row / (2 + region % 3)) % 2) != 0 ? amplitude : 0);
          4: return level + ((row % 32) + (column % 32)) * amplitude / 64;
          default: return level + ((column % 32) >= 8 + region % 16 ? amplitude : 0) + hash(picture_seed, row, column) % 5;
        endcase
      end
    endcase
  endfunction

  // The loop bounds are variables so that the simulator keeps the loops.
  int blocks_per_row = 16;
  int block_side = 8;

  function automatic void make_stats(int bank, int picture, int picture_seed);
    int value [8][8];
    longint sum;
    longint sq;
    longint gh;
    longint gv;
    for (int block = 0; block < blocks_per_row * blocks_per_row; block++) begin
      int bx;
      int by;
      bx = block % blocks_per_row;
      by = block / blocks_per_row;
      for (int r = 0; r < block_side; r++) begin
        for (int c = 0; c < block_side; c++) begin
          value[r][c] = sample(picture, picture_seed, block_side * by + r, block_side * bx + c);
        end
      end
      sum = 0;
      sq = 0;
      gh = 0;
      gv = 0;
      for (int r = 0; r < block_side; r++) begin
        for (int c = 0; c < block_side; c++) begin
          sum += value[r][c];
          sq += longint'(value[r][c]) * value[r][c];
          if (c < block_side - 1) begin
            gh += (value[r][c + 1] > value[r][c]) ? value[r][c + 1] - value[r][c] : value[r][c] - value[r][c + 1];
          end
          if (r < block_side - 1) begin
            gv += (value[r + 1][c] > value[r][c]) ? value[r + 1][c] - value[r][c] : value[r][c] - value[r + 1][c];
          end
        end
      end
      block_sum[bank][block] = sum;
      block_sq[bank][block] = sq;
      block_gh[bank][block] = gh;
      block_gv[bank][block] = gv;
      stats_mem[bank][block] = {54'd0, gv[15:0], gh[15:0], sq[25:0], sum[15:0]};
    end
  endfunction

  //--------------------------------------------------------------------
  // Expected search, following the specification's rules

  node_t  model_queue [$];
  longint model_carry_blocks;
  longint model_carry_records;
  int     model_pops;
  int     model_path_index [8];
  int     model_path_split [8];
  int     model_path_base [8];
  int     model_path_depth;
  int     model_bank;
  int     model_number;
  bit     model_active;
  ctu_spec_t model_spec;
  int     model_words;
  int     model_cuts;
  int     model_funded_splits;
  expected_request_t expected_requests [$];
  int     expected_reads [$];

  function automatic bit crosses(node_t n);
    return n.x + (1 << n.log2w) > model_spec.valid_w || n.y + (1 << n.log2h) > model_spec.valid_h;
  endfunction

  function automatic bit legal(node_t n, int code);
    int w;
    int h;
    w = 8 << n.log2w;
    h = 8 << n.log2h;
    case (code)
      1: return w == h && w >= 16 && n.mtt == 0;
      2: return h >= 16 && n.mtt < 3 && !(w == 128 && h <= 64) && n.middle != 4;
      3: return w >= 16 && n.mtt < 3 && !(h == 128 && w <= 64) && n.middle != 5;
      4: return h >= 32 && w <= 64 && h <= 64 && n.mtt < 3;
      default: return w >= 32 && w <= 64 && h <= 64 && n.mtt < 3;
    endcase
  endfunction

  function automatic void children(node_t n, int code, ref node_t kids [$]);
    int w;
    int h;
    node_t kid;
    w = 1 << n.log2w;
    h = 1 << n.log2h;
    kids.delete();
    for (int i = 0; i < ((code == 1) ? 4 : (code >= 4) ? 3 : 2); i++) begin
      kid = n;
      kid.depth = n.depth + 1;
      kid.mtt = (code == 1) ? 0 : n.mtt + 1;
      kid.middle = 0;
      kid.group = code;
      kid.index = i;
      case (code)
        1: begin
          kid.log2w = n.log2w - 1;
          kid.log2h = n.log2h - 1;
          kid.x = n.x + (i % 2) * w / 2;
          kid.y = n.y + (i / 2) * h / 2;
        end
        2: begin
          kid.log2h = n.log2h - 1;
          kid.y = n.y + i * h / 2;
        end
        3: begin
          kid.log2w = n.log2w - 1;
          kid.x = n.x + i * w / 2;
        end
        4: begin
          kid.log2h = (i == 1) ? n.log2h - 1 : n.log2h - 2;
          kid.y = n.y + ((i == 0) ? 0 : (i == 1) ? h / 4 : 3 * h / 4);
          kid.middle = (i == 1) ? 4 : 0;
        end
        default: begin
          kid.log2w = (i == 1) ? n.log2w - 1 : n.log2w - 2;
          kid.x = n.x + ((i == 0) ? 0 : (i == 1) ? w / 4 : 3 * w / 4);
          kid.middle = (i == 1) ? 5 : 0;
        end
      endcase
      kids.push_back(kid);
    end
    for (int i = 0; i < kids.size(); i++) begin
      kids[i].last = i == kids.size() - 1;
    end
  endfunction

  function automatic longint variance(node_t n);
    longint sum;
    longint sq;
    longint mean;
    int shift;
    sum = 0;
    sq = 0;
    for (int by = n.y; by < n.y + (1 << n.log2h); by++) begin
      for (int bx = n.x; bx < n.x + (1 << n.log2w); bx++) begin
        sum += block_sum[model_bank][16 * by + bx];
        sq += block_sq[model_bank][16 * by + bx];
      end
    end
    shift = 6 + n.log2w + n.log2h;
    mean = sum >> shift;
    return (sq >> shift) - mean * mean;
  endfunction

  // what searching a child down to 8x8 costs
  function automatic void child_need(node_t kid, output longint blocks, output longint records);
    longint area;
    int shorter;
    area = longint'(1) << (kid.log2w + kid.log2h);
    shorter = (kid.log2w < kid.log2h) ? kid.log2w : kid.log2h;
    blocks = area * (1 + shorter);
    records = (area >> (2 * shorter)) * ((longint'(1) << (2 * shorter + 2)) - 1) / 3;
  endfunction

  // evaluate and fund, with grants per code and the leftover last
  function automatic void evaluate(node_t n, longint s, longint r, ref longint grant_blocks [6],
                                   ref longint grant_records [6], ref bit funded [6],
                                   output longint left_blocks, output longint left_records);
    longint v;
    longint ghp;
    longint gvp;
    longint gain [6];
    bit survive [6];
    int order [$];
    node_t kids [$];
    v = variance(n);
    ghp = 0;
    gvp = 0;
    for (int by = n.y; by < n.y + (1 << n.log2h); by++) begin
      for (int bx = n.x; bx < n.x + (1 << n.log2w); bx++) begin
        ghp += block_gh[model_bank][16 * by + bx];
        gvp += block_gv[model_bank][16 * by + bx];
      end
    end
    for (int code = 1; code <= 5; code++) begin
      funded[code] = 1'b0;
      grant_blocks[code] = 0;
      grant_records[code] = 0;
      survive[code] = 1'b0;
      if (legal(n, code)) begin
        bit direction;
        children(n, code, kids);
        gain[code] = v;
        foreach (kids[i]) begin
          gain[code] -= variance(kids[i]) >> (n.log2w + n.log2h - kids[i].log2w - kids[i].log2h);
        end
        direction = 1'b1;
        if (code == 2 || code == 4) begin
          direction = !(16 * gvp < longint'(model_spec.dir) * ghp);
        end
        if (code == 3 || code == 5) begin
          direction = !(16 * ghp < longint'(model_spec.dir) * gvp);
        end
        survive[code] = v >= model_spec.flat && direction && gain[code] >= model_spec.gain;
      end
    end
    for (int code = 1; code <= 5; code++) begin
      if (survive[code]) begin
        int at;
        at = order.size();
        for (int i = 0; i < order.size(); i++) begin
          if (gain[code] > gain[order[i]]) begin
            at = i;
            break;
          end
        end
        order.insert(at, code);
      end
    end
    foreach (order[i]) begin
      longint need_blocks;
      longint need_records;
      longint minimum_blocks;
      children(n, order[i], kids);
      need_blocks = 0;
      need_records = 0;
      minimum_blocks = 0;
      foreach (kids[k]) begin
        longint b;
        longint c;
        child_need(kids[k], b, c);
        need_blocks += b;
        need_records += c;
        minimum_blocks += longint'(1) << (kids[k].log2w + kids[k].log2h);
      end
      if (minimum_blocks <= s && kids.size() <= r) begin
        funded[order[i]] = 1'b1;
        grant_blocks[order[i]] = (need_blocks < s) ? need_blocks : s;
        grant_records[order[i]] = (need_records < r) ? need_records : r;
        s -= grant_blocks[order[i]];
        r -= grant_records[order[i]];
      end
    end
    left_blocks = s;
    left_records = r;
  endfunction

  function automatic void model_start(ctu_spec_t spec, int number);
    node_t root;
    model_spec = spec;
    model_number = number;
    model_bank = number % 2;
    model_queue.delete();
    model_carry_blocks = 0;
    model_carry_records = 0;
    model_pops = 0;
    model_path_depth = 0;
    model_cuts = 0;
    model_funded_splits = 0;
    root = '{default: 0};
    root.log2w = 4;
    root.log2h = 4;
    root.last = 1'b1;
    root.own_blocks = spec.budget;
    root.own_records = RECORDS;
    model_queue.push_back(root);
    model_active = 1'b1;
  endfunction

  function automatic bit model_finished();
    return model_queue.size() == 0 || model_pops == RECORDS;
  endfunction

  // one pop: its event, its request, and its expansion
  function automatic expected_event_t model_pop();
    node_t n;
    node_t kids [$];
    expected_event_t expected;
    longint s;
    longint r;
    bit forced;
    n = model_queue.pop_back();
    s = n.own_blocks + model_carry_blocks;
    r = n.own_records + model_carry_records;
    model_carry_blocks = 0;
    model_carry_records = 0;

    model_path_index[n.depth] = model_pops % 256;
    if (n.depth > 0) begin
      model_path_split[n.depth - 1] = n.group;
      if (n.index == 0) begin
        model_path_base[n.depth - 1] = n.base;
      end
    end
    model_path_depth = n.depth;
    model_pops++;

    forced = crosses(n);
    r -= 1;
    if (!forced) begin
      s -= longint'(1) << (n.log2w + n.log2h);
    end
    check(s >= 0 && r >= 0, $sformatf("pop %0d of CTU %0d cannot pay its charge", model_pops - 1, model_number));

    expected = '{default: 0};
    expected.parity = model_number % 2;
    expected.priced = !forced;
    expected.last = n.last;
    expected.depth = n.depth;
    expected.group = n.group;
    expected.valid_w = model_spec.valid_w - 1;
    expected.valid_h = model_spec.valid_h - 1;
    expected.number = model_number;
    if (!forced) begin
      expected_request_t request;
      request.x = n.x;
      request.y = n.y;
      request.log2w = n.log2w;
      request.log2h = n.log2h;
      request.number = model_number;
      expected_requests.push_back(request);
    end

    if (trace) begin
      $display("    model pop %0d: %0dx%0d at (%0d,%0d) depth %0d group %0d index %0d, S %0d R %0d%s", model_pops - 1,
               8 << n.log2w, 8 << n.log2h, n.x, n.y, n.depth, n.group, n.index, s, r, forced ? " forced" : "");
    end
    model_words = 0;
    if (model_pops == RECORDS) begin
      return expected;
    end

    if (forced) begin
      int code;
      node_t present [$];
      int shift;
      model_words = -1;
      code = legal(n, 1) ? 1 : (n.y + (1 << n.log2h) > model_spec.valid_h) ? 2 : 3;
      children(n, code, kids);
      foreach (kids[i]) begin
        if (kids[i].x < model_spec.valid_w && kids[i].y < model_spec.valid_h) begin
          present.push_back(kids[i]);
        end
      end
      shift = (present.size() == 4) ? 2 : (present.size() == 2) ? 1 : 0;
      check(present.size() == (1 << shift), "forced split with 3 present children");
      foreach (present[i]) begin
        present[i].index = i;
        present[i].last = i == present.size() - 1;
        present[i].own_blocks = s >> shift;
        present[i].own_records = r >> shift;
      end
      present[0].own_blocks += s - present.size() * (s >> shift);
      present[0].own_records += r - present.size() * (r >> shift);
      begin
        int base;
        base = model_queue.size();
        for (int i = present.size() - 1; i >= 0; i--) begin
          present[i].base = base;
          model_queue.push_back(present[i]);
        end
      end
      return expected;
    end

    begin
      bit any;
      any = 1'b0;
      for (int code = 1; code <= 5; code++) begin
        any |= legal(n, code);
      end
      if (!any) begin
        model_carry_blocks += s;
        model_carry_records += r;
        return expected;
      end
    end

    begin
      longint grant_blocks [6];
      longint grant_records [6];
      bit funded [6];
      longint left_blocks;
      longint left_records;
      model_words = 1 << (n.log2w + n.log2h);
      for (int by = n.y; by < n.y + (1 << n.log2h); by++) begin
        for (int bx = n.x; bx < n.x + (1 << n.log2w); bx++) begin
          expected_reads.push_back(256 * model_bank + 16 * by + bx);
        end
      end
      evaluate(n, s, r, grant_blocks, grant_records, funded, left_blocks, left_records);
      if (trace) begin
        $display("      funded %0d%0d%0d%0d%0d, left %0d %0d", funded[5], funded[4], funded[3], funded[2], funded[1],
                 left_blocks, left_records);
      end
      model_carry_blocks += left_blocks;
      model_carry_records += left_records;
      for (int code = 5; code >= 1; code--) begin
        if (funded[code]) begin
          longint extra_blocks;
          longint extra_records;
          longint rest_blocks;
          longint rest_records;
          int base;
          model_funded_splits++;
          children(n, code, kids);
          extra_blocks = grant_blocks[code] - (longint'(1) << (n.log2w + n.log2h));
          extra_records = grant_records[code] - kids.size();
          rest_blocks = extra_blocks;
          rest_records = extra_records;
          foreach (kids[i]) begin
            int shift;
            shift = n.log2w + n.log2h - kids[i].log2w - kids[i].log2h;
            kids[i].own_blocks = (longint'(1) << (kids[i].log2w + kids[i].log2h)) + (extra_blocks >> shift);
            kids[i].own_records = 1 + (extra_records >> shift);
            rest_blocks -= extra_blocks >> shift;
            rest_records -= extra_records >> shift;
          end
          kids[0].own_blocks += rest_blocks;
          kids[0].own_records += rest_records;
          base = model_queue.size();
          for (int i = kids.size() - 1; i >= 0; i--) begin
            kids[i].base = base;
            model_queue.push_back(kids[i]);
          end
        end
      end
    end
    return expected;
  endfunction

  // an abandonment as the search rules apply it, between two pops
  function automatic bit model_abandon(abandon_t message);
    int level;
    level = message.depth;
    if (message.parity != model_number % 2 || !model_active) begin
      return 1'b0;
    end
    if (!(level < model_path_depth && model_path_index[level] == message.index &&
          model_path_split[level] == message.group)) begin
      return 1'b0;
    end
    while (model_queue.size() > model_path_base[level]) begin
      node_t n;
      n = model_queue.pop_back();
      model_carry_blocks += n.own_blocks;
      model_carry_records += n.own_records;
    end
    model_path_depth = level;
    model_cuts++;
    return 1'b1;
  endfunction

  // mostly the deepest split on the path, rarely the CTU's own
  function automatic int message_kind(int h);
    case (h % 16)
      0: return MESSAGE_TOP;
      8, 9: return MESSAGE_MIDDLE;
      10: return MESSAGE_WRONG_INDEX;
      11: return MESSAGE_WRONG_SPLIT;
      12: return MESSAGE_WRONG_PARITY;
      13, 14, 15: return MESSAGE_TOO_DEEP;
      default: return MESSAGE_DEEPEST;
    endcase
  endfunction

  function automatic abandon_t make_message(int kind);
    abandon_t message;
    int level;
    message.parity = model_number % 2;
    level = (model_path_depth > 0) ? model_path_depth - 1 : 0;
    case (kind)
      MESSAGE_TOP: level = 0;
      MESSAGE_MIDDLE: level = model_path_depth / 2;
      MESSAGE_TOO_DEEP: level = model_path_depth;
      default: ;
    endcase

    // Only a late message cuts the CTU's own split, so that the search goes on.
    if (kind != MESSAGE_TOO_DEEP && level == 0 && (kind != MESSAGE_TOP || model_pops < 64)) begin
      level = model_path_depth;
    end
    message.depth = 3'(level);
    message.index = 8'(model_path_index[level]);
    message.group = 3'(model_path_split[level]);
    case (kind)
      MESSAGE_WRONG_INDEX: message.index = message.index + 8'd1;
      MESSAGE_WRONG_SPLIT: message.group = (message.group == 3'd5) ? 3'd1 : message.group + 3'd1;
      MESSAGE_WRONG_PARITY: message.parity = !message.parity;
      default: ;
    endcase
    return message;
  endfunction

  //--------------------------------------------------------------------
  // Test list

  ctu_spec_t specs [$];

  function automatic ctu_spec_t spec(string name, int picture, int valid_w, int valid_h,
                                     int flat, int gain, int dir, int budget, int abandon_every);
    ctu_spec_t s;
    s.name = name;
    s.picture = picture;
    s.seed = hash(seed, specs.size(), 3);
    s.valid_w = valid_w;
    s.valid_h = valid_h;
    s.error = 1'b0;
    s.flat = flat;
    s.gain = gain;
    s.dir = dir;
    s.budget = budget;
    s.lambda = 16'h0800 + specs.size();
    s.abandon_every = abandon_every;
    s.bursts = 1'b0;
    s.timed = 1'b0;
    return s;
  endfunction

  function automatic void make_specs();
    ctu_spec_t s;
    specs.push_back(spec("full", PICTURE_TEXTURE, 16, 16, 16, 4, 8, 1750, 0));
    specs.push_back(spec("partial 12x7", PICTURE_TEXTURE, 12, 7, 16, 4, 8, 1750, 0));
    specs.push_back(spec("flat", PICTURE_FLAT, 16, 16, 16, 4, 8, 1750, 0));
    specs.push_back(spec("every split survives", PICTURE_BLOCKS, 16, 16, 0, 0, 0, 1750, 0));
    s = spec("misplaced last beat", PICTURE_NOISE, 16, 16, 16, 4, 8, 1750, 0);
    s.error = 1'b1;
    specs.push_back(s);
    specs.push_back(spec("full with abandonment", PICTURE_TEXTURE, 16, 16, 16, 4, 8, 1750, 5));
    specs.push_back(spec("partial 9x16 with abandonment", PICTURE_TEXTURE, 9, 16, 16, 4, 8, 1750, 4));
    specs.push_back(spec("smallest budget", PICTURE_NOISE, 16, 16, 16, 4, 8, 256, 0));
    specs.push_back(spec("every split, large budget", PICTURE_BLOCKS, 16, 16, 0, 0, 0, 65535, 0));
    specs.push_back(spec("partial 1x1", PICTURE_NOISE, 1, 1, 16, 4, 8, 1750, 0));
    specs.push_back(spec("partial 16x3", PICTURE_TEXTURE, 16, 3, 16, 4, 8, 1750, 0));
    specs.push_back(spec("partial 15x15, every split", PICTURE_BLOCKS, 15, 15, 0, 0, 0, 65535, 0));
    s = spec("noise with abandonment bursts", PICTURE_NOISE, 16, 16, 0, 0, 8, 4000, 3);
    s.bursts = 1'b1;
    specs.push_back(s);
    specs.push_back(spec("smooth", PICTURE_SMOOTH, 16, 16, 4, 1, 8, 1750, 0));
    s = spec("full with abandonment at any time", PICTURE_TEXTURE, 16, 16, 16, 4, 8, 1750, 12);
    s.timed = 1'b1;
    specs.push_back(s);
    s = spec("every split with abandonment at any time", PICTURE_TEXTURE, 16, 16, 0, 0, 0, 3000, 6);
    s.timed = 1'b1;
    specs.push_back(s);
    s = spec("256-pop limit", PICTURE_TEXTURE, 16, 16, 16, 4, 8, 1750, 0);
    s.seed = hash(9, 0, 3);
    specs.push_back(s);
    for (int i = 0; i < random_ctus; i++) begin
      int h;
      h = hash(seed, i, 99);
      s = spec($sformatf("random %0d", i), h % 5, (h >> 3) % 3 == 0 ? 1 + (h >> 5) % 16 : 16,
               (h >> 9) % 3 == 0 ? 1 + (h >> 11) % 16 : 16, (h >> 15) % 40, (h >> 17) % 12,
               (h >> 19) % 24, 256 + (h >> 7) % 4000, (h >> 21) % 2 == 0 ? 0 : 2 + (h >> 22) % 8);
      s.bursts = (h >> 25) % 2;
      s.timed = (h >> 26) % 2;
      s.error = (h >> 27) % 9 == 0;
      specs.push_back(s);
    end
  endfunction

  //--------------------------------------------------------------------
  // Analysis stand-in: fills a bank once it is released, then offers the CTU

  int  bank_state [2];
  int  accepted = 0;
  int  tree_done_number [2];
  int  trees_done = 0;
  int  ends_seen = 0;
  ctu_spec_t accepted_specs [$];

  localparam int BANK_FREE = 0;
  localparam int BANK_FILLED = 1;
  localparam int BANK_SEARCHING = 2;

  int  generation = 0;

  function automatic void clear_banks();
    bank_state[0] = BANK_FREE;
    bank_state[1] = BANK_FREE;
    tree_done_number[0] = -2;
    tree_done_number[1] = -1;
    accepted = 0;
    accepted_specs.delete();
    trees_done = 0;
  endfunction

  initial begin
    ctu = '0;
    ctu_valid = 1'b0;
    forever begin
      int started;
      wait (!rst);
      clear_banks();
      started = generation;
      for (int number = 0; number < specs.size() && started == generation; number++) begin
        int bank;
        bank = number % 2;
        while (bank_state[bank] != BANK_FREE && started == generation) begin
          @(negedge clk);
        end
        if (started != generation) begin
          break;
        end
        make_stats(bank, specs[number].picture, specs[number].seed);
        bank_state[bank] = BANK_FILLED;
        repeat (hash(seed, number, 5) % 4) @(negedge clk);
        @(negedge clk);
        ctu.number = 16'(number);
        ctu.error = specs[number].error;
        ctu.valid_w = 4'(specs[number].valid_w - 1);
        ctu.valid_h = 4'(specs[number].valid_h - 1);
        ctu.lambda = 16'(specs[number].lambda);
        ctu.flat_threshold = 16'(specs[number].flat);
        ctu.gain_threshold = 16'(specs[number].gain);
        ctu.dir_threshold = 5'(specs[number].dir);
        ctu.eval_budget = 16'(specs[number].budget);
        ctu_valid = 1'b1;
        do begin
          @(posedge clk);
        end while (!(ctu_ready && !rst) && started == generation);
        if (started == generation) begin
          check(tree_done_number[bank] == number - 2,
                $sformatf("CTU %0d taken before the tree of CTU %0d was done", number, number - 2));
          bank_state[bank] = BANK_SEARCHING;
          accepted_specs.push_back(specs[number]);
          accepted++;
        end
        @(negedge clk);
        ctu_valid = 1'b0;
        ctu = '0;
      end
      wait (started != generation);
    end
  end

  // lambda, releases and reads
  function automatic void port_step();
    begin
      if (lambda_wr) begin
        check(accepted > 0 && lambda_parity == 1'((accepted - 1) % 2) &&
              lambda_value == 16'(accepted_specs[accepted - 1].lambda),
              "lambda write does not carry the snapshot of the CTU just taken");
      end
      if (stats_rd_en) begin
        int wanted;
        check(bank_state[stats_rd_bank] == BANK_SEARCHING,
              $sformatf("read of bank %0d, which holds no CTU being searched", stats_rd_bank));
        wanted = (expected_reads.size() > 0) ? expected_reads.pop_front() : -1;
        check(256 * int'(stats_rd_bank) + int'(stats_rd_addr) == wanted,
              $sformatf("statistics read of bank %0d address %0d, expected bank %0d address %0d", stats_rd_bank,
                        stats_rd_addr, wanted / 256, wanted % 256));
      end
      if (stats_release) begin
        check(bank_state[stats_release_bank] == BANK_SEARCHING,
              $sformatf("release of bank %0d, which was not searched", stats_release_bank));
        bank_state[stats_release_bank] = BANK_FREE;
      end
    end
  endfunction

  //--------------------------------------------------------------------
  // Prediction engine stand-in

  int request_count = 0;
  int outstanding = 0;
  int max_outstanding = 0;
  int completions [$];

  function automatic void prediction_step();
    begin
      res_last_taken = 1'b0;
      if (completions.size() > 0 && completions[0] <= cycle) begin
        void'(completions.pop_front());
        res_last_taken = 1'b1;
        outstanding--;
      end

      req_ready = !stalls || hash(seed, cycle, 21) % 4 != 0;
      if (req_valid && req_ready) begin
        request_count++;
        outstanding++;
        max_outstanding = (outstanding > max_outstanding) ? outstanding : max_outstanding;
        check(outstanding <= MAX_OUTSTANDING, "more than 20 requests outstanding");
        if (expected_requests.size() == 0) begin
          check(1'b0, $sformatf("request %08h without a priced pop", req_data));
        end else begin
          expected_request_t expected;
          logic [31:0] wanted;
          expected = expected_requests.pop_front();
          wanted = {2'b00, 16'(expected.number), 3'(expected.log2h), 3'(expected.log2w),
                    4'(expected.y), 4'(expected.x)};
          check(req_data == wanted, $sformatf("request %08h, expected %08h", req_data, wanted));
        end
        completions.push_back(cycle + (stalls ? 4 + hash(seed, cycle, 23) % 60 : 8));
      end
    end
  endfunction

  // requests and events keep valid and data until taken
  logic [31:0] held_request;
  event_t      held_event;
  logic        request_waiting = 1'b0;
  logic        event_waiting = 1'b0;

  function automatic void handshake_step();
    begin
      if (request_waiting) begin
        check(req_valid && req_data == held_request, "request dropped or changed before it was taken");
      end
      if (event_waiting) begin
        check(event_valid && event_data == held_event, "event dropped or changed before it was taken");
      end
      request_waiting = req_valid && !req_ready;
      held_request = req_data;
      event_waiting = event_valid && !event_ready;
      held_event = event_data;
    end
  endfunction

  //--------------------------------------------------------------------
  // Decision unit stand-in: checks every event, sends abandonments, frees trees

  int events_seen = 0;
  int event_cycle [$];
  int event_words [$];
  int hold = 0;
  int messages_sent = 0;
  bit event_checked = 1'b0;
  abandon_t pending_messages [$];
  abandon_t applied_queue [$];
  abandon_t queued_messages [$];
  int timed_checked = 0;
  int tree_queue_cycle [$];
  int tree_queue_number [$];
  int searching_number = -1;
  int ctu_pops;
  int search_start;
  int last_event_cycle = 0;

  function automatic void check_event(expected_event_t expected);
    event_t wanted;
    wanted = '0;
    wanted.end_ctu = expected.end_ctu;
    wanted.parity = expected.parity;
    wanted.priced = expected.priced;
    wanted.last = expected.last;
    wanted.depth = 3'(expected.depth);
    wanted.group = 3'(expected.group);
    wanted.error = expected.error;
    wanted.valid_w = 4'(expected.valid_w);
    wanted.valid_h = 4'(expected.valid_h);
    wanted.number = 16'(expected.number);
    if (events_seen == break_event) begin
      wanted.depth = wanted.depth + 3'd1;
    end
    events_seen++;
    check(event_data == wanted,
          $sformatf("event %0d of CTU %0d: end %0d priced %0d last %0d depth %0d group %0d, expected end %0d priced %0d last %0d depth %0d group %0d",
                    ctu_pops, expected.number, event_data.end_ctu, event_data.priced, event_data.last,
                    event_data.depth, event_data.group, wanted.end_ctu, wanted.priced, wanted.last,
                    wanted.depth, wanted.group));
  endfunction

  function automatic void decision_step();
    begin
      abandon_valid = 1'b0;
      tree_done = 1'b0;

      // free the tree of a finished CTU some cycles after its end event
      if (tree_queue_cycle.size() > 0 && tree_queue_cycle[0] <= cycle) begin
        int number;
        void'(tree_queue_cycle.pop_front());
        number = tree_queue_number.pop_front();
        tree_done = 1'b1;
        tree_done_parity = 1'(number % 2);
        tree_done_number[number % 2] = number;
        trees_done++;
      end

      // check a new event against the expected search
      if (event_valid && !event_checked) begin
        event_checked = 1'b1;
        last_event_cycle = cycle;
        if (!model_active && searching_number < int'(accepted) - 1) begin
          searching_number++;
          ctu_pops = 0;
          search_start = cycle;
          if (!accepted_specs[searching_number].error) begin
            model_start(accepted_specs[searching_number], searching_number);
          end
        end
        if (model_active && !model_finished()) begin
          expected_event_t expected;
          expected = model_pop();
          check_event(expected);
          event_cycle.push_back(cycle);
          event_words.push_back(model_words);
          ctu_pops++;

          // abandonment after this pop, with the event held so that it
          // takes effect before the next pop
          if (!model_spec.timed && model_spec.abandon_every != 0 &&
              hash(model_spec.seed, ctu_pops, 31) % model_spec.abandon_every == 0) begin
            int kind;
            kind = message_kind(hash(model_spec.seed, ctu_pops, 37));
            pending_messages.push_back(make_message(kind));
            if (model_spec.bursts && hash(model_spec.seed, ctu_pops, 41) % 2 == 0) begin
              kind = message_kind(hash(model_spec.seed, ctu_pops, 43));
              pending_messages.push_back(make_message(kind));
            end
            hold = 16;
          end
        end else begin
          expected_event_t expected;
          expected = '{default: 0};
          expected.end_ctu = 1'b1;
          expected.parity = searching_number % 2;
          expected.error = accepted_specs[searching_number].error;
          expected.valid_w = accepted_specs[searching_number].valid_w - 1;
          expected.valid_h = accepted_specs[searching_number].valid_h - 1;
          expected.number = searching_number;
          check_event(expected);
          if (model_active) begin
            $display("  CTU %0d (%s): %0d pops, %0d funded splits, %0d of %0d abandonments applied, %0d cycles",
                     searching_number, model_spec.name, model_pops, model_funded_splits, model_cuts,
                     messages_sent, cycle - search_start);
          end else begin
            $display("  CTU %0d (%s): error CTU, end event alone", searching_number,
                     accepted_specs[searching_number].name);
          end
          model_active = 1'b0;
          messages_sent = 0;
          ends_seen++;
          tree_queue_cycle.push_back(cycle + (stalls ? 20 + hash(seed, searching_number, 47) % 600 : 30));
          tree_queue_number.push_back(searching_number);
        end
      end

      // An abandonment at any time takes effect when the scheduler matches
      // it. The model follows and must reach the same decision.
      if (model_active && model_spec.timed && model_spec.abandon_every != 0 && pending_messages.size() == 0 && hold == 0 &&
          hash(model_spec.seed, cycle, 53) % (8 * model_spec.abandon_every) == 0) begin
        pending_messages.push_back(make_message(message_kind(hash(model_spec.seed, cycle, 59))));
      end
      if (u_dut.cut_state_q == 2'd2 && !u_dut.ctu_end && !u_dut.ctu_start) begin
        if (queued_messages.size() == 0) begin
          check(1'b0, "the scheduler matched a message that it never took");
        end else begin
          abandon_t message;
          message = queued_messages.pop_front();
          if (model_spec.timed) begin
            bit applied;
            applied = model_abandon(message);
            check(applied == u_dut.cut_match, $sformatf("the scheduler %0s a message that the rules %0s",
                  u_dut.cut_match ? "applied" : "ignored", applied ? "apply" : "ignore"));
            timed_checked++;
          end
        end
      end
      if (u_dut.ctu_end || u_dut.ctu_start) begin
        queued_messages.delete();
      end
      if (u_dut.abandon_push) begin
        queued_messages.push_back(u_dut.abandon_q);
      end

      // send held messages one a cycle, then let the event go
      if (pending_messages.size() > 0) begin
        abandon = pending_messages[0];
        abandon_valid = 1'b1;
        messages_sent++;
      end
      if (hold > 0) begin
        hold--;
        if (hold == 0) begin
          abandon_t sent [$];
          check(queued_messages.size() == 0, "a message held before a pop was not matched before it");
          sent = applied_queue;
          applied_queue.delete();
          foreach (sent[i]) begin
            void'(model_abandon(sent[i]));
          end
        end
      end else begin
        applied_queue.delete();
      end
      event_ready = hold == 0 && (!stalls || hash(seed, cycle, 29) % 5 != 0);
      if (event_valid && event_ready) begin
        event_checked = 1'b0;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (trace && u_dut.sets_valid) begin
      $display("    scheduler sets: avail %0d %0d", u_dut.avail_blocks_q, u_dut.avail_records_q);
    end
    if (trace && u_dut.loop_check) begin
      $display("    scheduler loop: %0d cycles at %0d", u_dut.loop_cycles_q, cycle);
    end
    if (trace && u_dut.pop_go) begin
      $display("    scheduler pop at %0d: root %0d bypass %0d top %0d kind %0d sp %0d", cycle, u_dut.root_go,
               u_dut.bypass_go, u_dut.top_go, u_dut.pop_kind, u_dut.sp_q);
    end
    if (trace && u_dut.mask_valid) begin
      $display("    scheduler mask: funded %05b left %0d %0d", u_dut.funded, u_dut.leftover_blocks, u_dut.leftover_records);
    end
  end

  // one step of every stand-in in the middle of each cycle, events first
  always @(negedge clk) begin
    if (rst) begin
      event_ready = 1'b0;
      abandon_valid = 1'b0;
      abandon = '0;
      tree_done = 1'b0;
      tree_done_parity = 1'b0;
      req_ready = 1'b0;
      res_last_taken = 1'b0;
    end else begin
      decision_step();
      prediction_step();
      port_step();
      handshake_step();
    end
  end

  // messages go out in order and are applied in the model once all are out
  always @(posedge clk) begin
    if (abandon_valid) begin
      applied_queue.push_back(pending_messages.pop_front());
    end
  end

  //--------------------------------------------------------------------
  // Reset in mid-traffic: every output falls, and the search starts again
  // from CTU 0 with both banks free

  int reset_at = 0;

  function automatic void forget_traffic();
    model_active = 1'b0;
    expected_requests.delete();
    expected_reads.delete();
    completions.delete();
    outstanding = 0;
    pending_messages.delete();
    applied_queue.delete();
    queued_messages.delete();
    hold = 0;
    tree_queue_cycle.delete();
    tree_queue_number.delete();
    searching_number = -1;
    event_checked = 1'b0;
    request_waiting = 1'b0;
    event_waiting = 1'b0;
    messages_sent = 0;
  endfunction

  initial begin
    if ($value$plusargs("reset_at=%d", reset_at) && reset_at > 0) begin
      wait (cycle >= reset_at);
      @(negedge clk);
      $display("  reset at cycle %0d, during CTU %0d", cycle, searching_number);
      rst = 1'b1;
      generation++;
      @(posedge clk);
      repeat (5) begin
        @(negedge clk);
        check(!req_valid && !event_valid && !ctu_ready && !stats_release && !stats_rd_en && !queue_rd_en &&
              !queue_wr_en && !lambda_wr, "an output is active during reset");
      end
      forget_traffic();
      rst = 1'b0;
    end
  end

  //--------------------------------------------------------------------
  // Run

  initial begin
    int pops_total;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("break_event=%d", break_event)) begin
    end
    if ($value$plusargs("random_ctus=%d", random_ctus)) begin
    end
    if ($test$plusargs("trace")) begin
      trace = 1'b1;
    end
    if ($test$plusargs("no_stalls")) begin
      stalls = 1'b0;
    end
    make_specs();
    $display("scheduler testbench: seed %0d, %0d CTUs, %s", seed, specs.size(),
             stalls ? "random stalls" : "no stalls");
    repeat (6) @(posedge clk);
    rst = 1'b0;

    while (trees_done < specs.size()) begin
      @(posedge clk);
      if (cycle - last_event_cycle > EVENT_TIMEOUT) begin
        check(1'b0, $sformatf("no event for %0d cycles, %0d of %0d CTUs ended", EVENT_TIMEOUT, ends_seen,
                              specs.size()));
        break;
      end
    end
    repeat (100) @(posedge clk);

    check(expected_requests.size() == 0, $sformatf("%0d priced pops never sent a request", expected_requests.size()));
    check(expected_reads.size() == 0, $sformatf("%0d statistics words never read", expected_reads.size()));
    check(outstanding == 0 && completions.size() == 0, "requests still outstanding at the end");
    check(bank_state[0] == BANK_FREE && bank_state[1] == BANK_FREE, "a bank was never released");

    // cycles between pops
    pops_total = event_cycle.size();
    begin
      int expanded_extra [$];
      int leaf_gap [$];
      for (int i = 0; i + 1 < pops_total; i++) begin
        if (event_words[i] > 0) begin
          expanded_extra.push_back(event_cycle[i + 1] - event_cycle[i] - event_words[i]);
        end else if (event_words[i] == 0) begin
          leaf_gap.push_back(event_cycle[i + 1] - event_cycle[i]);
        end
      end
      expanded_extra.sort();
      leaf_gap.sort();
      if (expanded_extra.size() > 0 && leaf_gap.size() > 0) begin
        $display("expanded node: W + %0d cycles from its pop to the next (median of %0d nodes)",
                 expanded_extra[expanded_extra.size() / 2], expanded_extra.size());
        $display("leaf pop: %0d cycle to the next pop (median of %0d pops)", leaf_gap[leaf_gap.size() / 2],
                 leaf_gap.size());
      end
    end
    $display("requests %0d, most outstanding %0d, events %0d, abandonments matched at any time %0d", request_count,
             max_outstanding, pops_total + ends_seen, timed_checked);
    $display("checks: %0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
