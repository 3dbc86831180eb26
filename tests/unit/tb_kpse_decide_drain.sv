// Decision and drain testbench

module tb_kpse_decide_drain;
  import kpse_pkg::*;

  localparam int COST_MAX = 'hFFFFFF;
  localparam int LIST_NODES = 256;
  localparam int GEN_NODES = 2048;
  localparam int STACK_NODES = 512;
  localparam int CTUS = 512;
  localparam int NUMBER_BASE = 'hFFF0;

  // Design under test

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  event_t      event_data = '0;
  logic        event_valid = 1'b0;
  logic        event_ready;
  logic        cost_valid = 1'b0;
  logic        cost_ready;
  logic [23:0] cost_value = '0;
  abandon_t    abandon;
  logic        abandon_valid;
  logic        record_wr_en;
  logic        record_wr_bank;
  logic [7:0]  record_wr_addr;
  logic [31:0] record_wr_data;
  logic        record_rd_en;
  logic        record_rd_bank;
  logic [7:0]  record_rd_addr;
  logic [31:0] record_rd_data;
  logic        done_valid;
  logic        done_ready;
  logic        done_parity;
  logic [8:0]  done_count;
  logic        done_error;
  logic [3:0]  done_valid_w;
  logic [3:0]  done_valid_h;
  logic [15:0] done_number;
  logic        tree_tvalid;
  logic        tree_tready = 1'b0;
  logic [63:0] tree_tdata;
  logic        tree_tlast;
  logic        tree_done;
  logic        tree_done_parity;
  logic [15:0] ctu_count;

  always #0.5 clk = ~clk;

  kpse_decide u_decide (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .event_data    (event_data),
    .event_valid   (event_valid),
    .event_ready   (event_ready),
    .cost_valid    (cost_valid),
    .cost_ready    (cost_ready),
    .cost_value    (cost_value),
    .abandon       (abandon),
    .abandon_valid (abandon_valid),
    .record_wr_en  (record_wr_en),
    .record_wr_bank(record_wr_bank),
    .record_wr_addr(record_wr_addr),
    .record_wr_data(record_wr_data),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_parity   (done_parity),
    .done_count    (done_count),
    .done_error    (done_error),
    .done_valid_w  (done_valid_w),
    .done_valid_h  (done_valid_h),
    .done_number   (done_number)
  );

  kpse_record_mem u_record_mem (
    .clk    (clk),
    .wr_en  (record_wr_en),
    .wr_bank(record_wr_bank),
    .wr_addr(record_wr_addr),
    .wr_data(record_wr_data),
    .rd_en  (record_rd_en),
    .rd_bank(record_rd_bank),
    .rd_addr(record_rd_addr),
    .rd_data(record_rd_data)
  );

  kpse_drain u_drain (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done_parity     (done_parity),
    .done_count      (done_count),
    .done_error      (done_error),
    .done_valid_w    (done_valid_w),
    .done_valid_h    (done_valid_h),
    .done_number     (done_number),
    .record_rd_en    (record_rd_en),
    .record_rd_bank  (record_rd_bank),
    .record_rd_addr  (record_rd_addr),
    .record_rd_data  (record_rd_data),
    .tree_tvalid     (tree_tvalid),
    .tree_tready     (tree_tready),
    .tree_tdata      (tree_tdata),
    .tree_tlast      (tree_tlast),
    .tree_done       (tree_done),
    .tree_done_parity(tree_done_parity),
    .ctu_count       (ctu_count)
  );

  // Popped list of the CTU being built, in pop order

  int list_count;
  int list_x [LIST_NODES];
  int list_y [LIST_NODES];
  int list_log_w [LIST_NODES];
  int list_log_h [LIST_NODES];
  int list_depth [LIST_NODES];
  int list_group [LIST_NODES];
  int list_last [LIST_NODES];
  int list_parent [LIST_NODES];
  int list_priced [LIST_NODES];
  int list_cost [LIST_NODES];
  int list_best [LIST_NODES];
  int list_split [LIST_NODES];
  int list_chosen [LIST_NODES];

  // Streams and expectations of every CTU built, in CTU order

  event_t      event_stream [$];
  int          event_ctu [$];
  int          cost_stream [$];
  int          record_stream [$];
  logic [63:0] beat_stream [$];
  bit          beat_last_stream [$];
  bit          beat_planted_stream [$];
  int          abandon_stream [$];
  int          ctus_built = 0;
  int          ctu_record_base [CTUS];
  int          ctu_records [CTUS];
  int          ctu_abandon_base [CTUS];
  int          ctu_abandons [CTUS];
  int          ctu_error [CTUS];
  int          ctu_valid_w [CTUS];
  int          ctu_valid_h [CTUS];

  // Check state

  int errors = 0;
  int checks = 0;
  int planted = 0;
  int planted_caught = 0;
  int abandons_seen = 0;
  int trees_done = 0;
  int dones_taken = 0;
  int beats_taken = 0;
  int bank_ctu [2] = '{-1, -1};
  bit record_written [2][256];
  int pending_abandons [2][$];
  int done_cycle [CTUS];
  int cycle = 0;
  bit fast_sink = 1'b0;
  bit fast_source = 1'b0;
  int slowest_drain = 0;
  int slowest_records = 0;

  function automatic int number_of(int ctu);
    return (NUMBER_BASE + ctu) & 'hFFFF;
  endfunction

  // Split geometry, in units of 8 samples

  function automatic void child_place(input int x, input int y, input int log_w, input int log_h,
                                      input int split, input int k,
                                      output int child_x, output int child_y,
                                      output int child_log_w, output int child_log_h);
    child_x = x;
    child_y = y;
    child_log_w = log_w;
    child_log_h = log_h;
    case (split)
      1: begin
        child_log_w = log_w - 1;
        child_log_h = log_h - 1;
        child_x = x + (k % 2) * (1 << child_log_w);
        child_y = y + (k / 2) * (1 << child_log_h);
      end
      2: begin
        child_log_h = log_h - 1;
        child_y = y + k * (1 << child_log_h);
      end
      3: begin
        child_log_w = log_w - 1;
        child_x = x + k * (1 << child_log_w);
      end
      4: begin
        child_log_h = (k == 1) ? log_h - 1 : log_h - 2;
        child_y = y + ((k == 0) ? 0 : (k == 1) ? (1 << (log_h - 2)) : 3 * (1 << (log_h - 2)));
      end
      default: begin
        child_log_w = (k == 1) ? log_w - 1 : log_w - 2;
        child_x = x + ((k == 0) ? 0 : (k == 1) ? (1 << (log_w - 2)) : 3 * (1 << (log_w - 2)));
      end
    endcase
  endfunction

  function automatic int children_of(int split);
    case (split)
      1: return 4;
      2, 3: return 2;
      default: return 3;
    endcase
  endfunction

  // Hand-written lists

  function automatic int add_root(int priced, int cost);
    list_count = 1;
    list_x[0] = 0;
    list_y[0] = 0;
    list_log_w[0] = 4;
    list_log_h[0] = 4;
    list_depth[0] = 0;
    list_group[0] = $urandom_range(0, 7);
    list_last[0] = $urandom_range(0, 1);
    list_parent[0] = -1;
    list_priced[0] = priced;
    list_cost[0] = cost;
    return 0;
  endfunction

  function automatic int add_child(int parent, int split, int k, int priced, int cost, int last);
    int node;
    node = list_count;
    list_count++;
    child_place(list_x[parent], list_y[parent], list_log_w[parent], list_log_h[parent], split, k,
                list_x[node], list_y[node], list_log_w[node], list_log_h[node]);
    list_depth[node] = list_depth[parent] + 1;
    list_group[node] = split;
    list_last[node] = last;
    list_parent[node] = parent;
    list_priced[node] = priced;
    list_cost[node] = cost;
    return node;
  endfunction

  // Expected results of the list: best costs, abandonments, chosen tree

  function automatic void expect_list(int ctu);
    int valid;
    int best;
    int split;
    int group;
    int total;
    int abandoned;
    int code;
    int last_chosen;
    logic [63:0] word;

    ctu_abandon_base[ctu] = abandon_stream.size();
    for (int i = list_count - 1; i >= 0; i--) begin
      valid = list_priced[i];
      best = list_cost[i];
      split = 0;
      group = -1;
      total = 0;
      abandoned = 0;
      for (int j = i + 1; j < list_count; j++) begin
        if (list_parent[j] == i) begin
          if (list_group[j] != group) begin
            group = list_group[j];
            total = 0;
            abandoned = 0;
          end
          total = (total + list_best[j] > COST_MAX) ? COST_MAX : total + list_best[j];
          if (list_last[j] != 0) begin
            if (abandoned == 0 && (valid == 0 || total < best)) begin
              best = total;
              split = group;
              valid = 1;
            end
          end else if (list_priced[i] != 0 && abandoned == 0 && total >= list_cost[i]) begin
            abandoned = 1;
            abandon_stream.push_back((list_depth[i] << 16) | (i << 8) | group);
          end
        end
      end
      list_best[i] = (valid != 0) ? best : COST_MAX;
      list_split[i] = (valid != 0) ? split : 0;
    end
    ctu_abandons[ctu] = abandon_stream.size() - ctu_abandon_base[ctu];

    ctu_record_base[ctu] = record_stream.size();
    ctu_records[ctu] = list_count;
    last_chosen = 0;
    for (int i = 0; i < list_count; i++) begin
      list_chosen[i] = (i == 0) ? 1 : int'(list_chosen[list_parent[i]] != 0 && list_split[list_parent[i]] == list_group[i]);
      if (list_chosen[i] != 0) begin
        last_chosen = i;
      end
      code = (i == 0) ? list_split[i] : 6 * (list_group[i] - 1) + list_split[i];
      record_stream.push_back((list_depth[i] << 29) | (code << 24) | list_best[i]);
    end
    for (int i = 0; i < list_count; i++) begin
      if (list_chosen[i] != 0) begin
        word = '0;
        word[3:0] = 4'(list_x[i]);
        word[7:4] = 4'(list_y[i]);
        word[10:8] = 3'(list_log_w[i]);
        word[13:11] = 3'(list_log_h[i]);
        word[16:14] = 3'(list_depth[i]);
        word[19:17] = 3'(list_split[i]);
        word[43:20] = 24'(list_best[i]);
        word[59:44] = 16'(number_of(ctu));
        beat_stream.push_back(word);
        beat_last_stream.push_back(i == last_chosen);
        beat_planted_stream.push_back(1'b0);
      end
    end
  endfunction

  // Turn the list into events and costs, and queue its expectations
  function automatic event_t noise_event();
    logic [63:0] noise;
    noise = {$urandom, $urandom};
    return noise[$bits(event_t) - 1:0];
  endfunction

  function automatic void finish_ctu(int valid_w, int valid_h);
    int ctu;
    event_t step;
    ctu = ctus_built;
    ctus_built++;
    ctu_error[ctu] = 0;
    ctu_valid_w[ctu] = valid_w;
    ctu_valid_h[ctu] = valid_h;
    expect_list(ctu);
    for (int i = 0; i < list_count; i++) begin
      step = noise_event();
      step.end_ctu = 1'b0;
      step.parity = 1'(ctu);
      step.priced = 1'(list_priced[i]);
      step.depth = 3'(list_depth[i]);
      if (i != 0) begin
        step.last = 1'(list_last[i]);
        step.group = 3'(list_group[i]);
      end
      event_stream.push_back(step);
      event_ctu.push_back(ctu);
      if (list_priced[i] != 0) begin
        cost_stream.push_back(list_cost[i]);
      end
    end
    step = noise_event();
    step.end_ctu = 1'b1;
    step.parity = 1'(ctu);
    step.error = 1'b0;
    step.valid_w = 4'(valid_w);
    step.valid_h = 4'(valid_h);
    step.number = 16'(number_of(ctu));
    event_stream.push_back(step);
    event_ctu.push_back(ctu);
  endfunction

  function automatic void error_ctu();
    int ctu;
    event_t step;
    logic [63:0] word;
    ctu = ctus_built;
    ctus_built++;
    ctu_error[ctu] = 1;
    ctu_valid_w[ctu] = $urandom_range(0, 15);
    ctu_valid_h[ctu] = $urandom_range(0, 15);
    ctu_records[ctu] = 0;
    ctu_record_base[ctu] = record_stream.size();
    ctu_abandons[ctu] = 0;
    ctu_abandon_base[ctu] = abandon_stream.size();
    step = noise_event();
    step.end_ctu = 1'b1;
    step.parity = 1'(ctu);
    step.error = 1'b1;
    step.valid_w = 4'(ctu_valid_w[ctu]);
    step.valid_h = 4'(ctu_valid_h[ctu]);
    step.number = 16'(number_of(ctu));
    event_stream.push_back(step);
    event_ctu.push_back(ctu);
    word = '0;
    word[10:8] = 3'd4;
    word[13:11] = 3'd4;
    word[43:20] = 24'hFFFFFF;
    word[59:44] = 16'(number_of(ctu));
    word[60] = 1'b1;
    beat_stream.push_back(word);
    beat_last_stream.push_back(1'b1);
    beat_planted_stream.push_back(1'b0);
  endfunction

  // Random searches

  int gen_count;
  int gen_x [GEN_NODES];
  int gen_y [GEN_NODES];
  int gen_log_w [GEN_NODES];
  int gen_log_h [GEN_NODES];
  int gen_depth [GEN_NODES];
  int gen_group [GEN_NODES];
  int gen_last [GEN_NODES];
  int gen_parent [GEN_NODES];
  int gen_priced [GEN_NODES];
  int gen_cost [GEN_NODES];
  int gen_end [GEN_NODES];
  int gen_alive [GEN_NODES];
  int gen_best [GEN_NODES];
  int stack_count;
  int stack_x [STACK_NODES];
  int stack_y [STACK_NODES];
  int stack_log_w [STACK_NODES];
  int stack_log_h [STACK_NODES];
  int stack_depth [STACK_NODES];
  int stack_mtt [STACK_NODES];
  int stack_middle [STACK_NODES];
  int stack_group [STACK_NODES];
  int stack_last [STACK_NODES];
  int stack_parent [STACK_NODES];

  function automatic int random_cost(int area);
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 2) begin
      return COST_MAX;
    end else if (pick < 4) begin
      return COST_MAX - $urandom_range(0, 4000000);
    end else if (pick < 8) begin
      return $urandom_range(0, 50);
    end
    return area * $urandom_range(30, 130) + $urandom_range(0, 99);
  endfunction

  // Spec legality, with sizes in units of 8 samples
  function automatic bit split_legal(int split, int log_w, int log_h, int mtt, int middle);
    int w;
    int h;
    w = 1 << log_w;
    h = 1 << log_h;
    case (split)
      1: return w == h && w >= 2 && mtt == 0;
      2: return h >= 2 && mtt < 3 && !(w == 16 && h <= 8) && middle != 1;
      3: return w >= 2 && mtt < 3 && !(h == 16 && w <= 8) && middle != 2;
      4: return h >= 4 && w <= 8 && h <= 8 && mtt < 3;
      default: return w >= 4 && w <= 8 && h <= 8 && mtt < 3;
    endcase
  endfunction

  function automatic void push_child(int parent, int split, int k, int last, int mtt, int depth,
                                     int x, int y, int log_w, int log_h);
    child_place(x, y, log_w, log_h, split, k, stack_x[stack_count], stack_y[stack_count],
                stack_log_w[stack_count], stack_log_h[stack_count]);
    stack_depth[stack_count] = depth + 1;
    stack_mtt[stack_count] = (split == 1) ? 0 : mtt + 1;
    stack_middle[stack_count] = (k == 1 && split == 4) ? 1 : (k == 1 && split == 5) ? 2 : 0;
    stack_group[stack_count] = split;
    stack_last[stack_count] = last;
    stack_parent[stack_count] = parent;
    stack_count++;
  endfunction

  // Pop candidates depth first, as the scheduler does, expanding each into
  // random legal splits; forced candidates take QT and lose their children
  // outside the valid area.
  function automatic void generate_search(int valid_w, int valid_h, int split_percent, int node_limit);
    int vw;
    int vh;
    int node;
    int x;
    int y;
    int w;
    int h;
    int child_x;
    int child_y;
    int child_log_w;
    int child_log_h;
    int chosen [6];
    int present [4];
    int present_count;
    int seen;
    int forced;
    int mtt;
    int middle;

    vw = valid_w + 1;
    vh = valid_h + 1;
    gen_count = 0;
    stack_count = 1;
    stack_x[0] = 0;
    stack_y[0] = 0;
    stack_log_w[0] = 4;
    stack_log_h[0] = 4;
    stack_depth[0] = 0;
    stack_mtt[0] = 0;
    stack_middle[0] = 0;
    stack_group[0] = 0;
    stack_last[0] = 0;
    stack_parent[0] = -1;
    while (stack_count > 0 && gen_count < GEN_NODES) begin
      stack_count--;
      node = gen_count;
      gen_count++;
      gen_x[node] = stack_x[stack_count];
      gen_y[node] = stack_y[stack_count];
      gen_log_w[node] = stack_log_w[stack_count];
      gen_log_h[node] = stack_log_h[stack_count];
      gen_depth[node] = stack_depth[stack_count];
      gen_group[node] = stack_group[stack_count];
      gen_last[node] = stack_last[stack_count];
      gen_parent[node] = stack_parent[stack_count];
      mtt = stack_mtt[stack_count];
      middle = stack_middle[stack_count];
      x = gen_x[node];
      y = gen_y[node];
      w = 1 << gen_log_w[node];
      h = 1 << gen_log_h[node];
      forced = int'(x + w > vw || y + h > vh);
      gen_priced[node] = 1 - forced;
      gen_cost[node] = (forced != 0) ? 0 : random_cost(w * h);
      if (forced != 0) begin
        present_count = 0;
        for (int k = 0; k < 4; k++) begin
          child_place(x, y, gen_log_w[node], gen_log_h[node], 1, k, child_x, child_y, child_log_w, child_log_h);
          present[k] = int'(child_x < vw && child_y < vh);
          present_count += present[k];
        end
        seen = 0;
        for (int k = 3; k >= 0; k--) begin
          if (present[k] != 0) begin
            push_child(node, 1, k, int'(seen == 0), mtt, gen_depth[node], x, y,
                       gen_log_w[node], gen_log_h[node]);
            seen++;
          end
        end
      end else begin
        for (int split = 1; split <= 5; split++) begin
          chosen[split] = int'(split_legal(split, gen_log_w[node], gen_log_h[node], mtt, middle)
                               && $urandom_range(0, 99) < split_percent
                               && gen_count + stack_count < node_limit);
        end
        for (int split = 5; split >= 1; split--) begin
          if (chosen[split] != 0) begin
            for (int k = children_of(split) - 1; k >= 0; k--) begin
              push_child(node, split, k, int'(k == children_of(split) - 1), mtt,
                         gen_depth[node], x, y, gen_log_w[node], gen_log_h[node]);
            end
          end
        end
      end
    end
  endfunction

  function automatic void kill_subtree(int first, int end_node);
    for (int n = first; n < end_node; n++) begin
      gen_alive[n] = 0;
    end
  endfunction

  // Cut the search as abandonment would: the rest of an abandoned split is
  // never popped, except perhaps its next child with part of its subtree,
  // popped before the abandonment took effect.
  function automatic void abandon_cut(int race_percent);
    int valid;
    int best;
    int group;
    int total;
    int abandoned;
    int cut;

    for (int i = 0; i < gen_count; i++) begin
      gen_alive[i] = 1;
      gen_end[i] = gen_count;
      for (int j = i + 1; j < gen_count; j++) begin
        if (gen_depth[j] <= gen_depth[i]) begin
          gen_end[i] = j;
          break;
        end
      end
    end
    for (int i = gen_count - 1; i >= 0; i--) begin
      valid = gen_priced[i];
      best = gen_cost[i];
      group = -1;
      total = 0;
      abandoned = 0;
      cut = 0;
      for (int j = i + 1; j < gen_end[i]; j++) begin
        if (gen_parent[j] == i && gen_alive[j] != 0) begin
          if (gen_group[j] != group) begin
            group = gen_group[j];
            total = 0;
            abandoned = 0;
            cut = 0;
          end else if (cut == 2) begin
            kill_subtree(j, gen_end[j]);
            continue;
          end else if (cut == 1) begin
            kill_subtree(j + 1 + $urandom_range(0, gen_end[j] - j - 1), gen_end[j]);
            cut = 2;
          end
          total = (total + gen_best[j] > COST_MAX) ? COST_MAX : total + gen_best[j];
          if (gen_last[j] != 0) begin
            if (abandoned == 0 && (valid == 0 || total < best)) begin
              best = total;
              valid = 1;
            end
          end else if (gen_priced[i] != 0 && abandoned == 0 && total >= gen_cost[i]) begin
            abandoned = 1;
            cut = ($urandom_range(0, 99) < race_percent) ? 1 : 2;
          end
        end
      end
      gen_best[i] = (valid != 0) ? best : COST_MAX;
    end
  endfunction

  // Build a random CTU from a search, its abandonments and the record limit
  function automatic void random_ctu(int valid_w, int valid_h, int split_percent, int node_limit,
                                     int race_percent, int pop_limit);
    int map [GEN_NODES];
    generate_search(valid_w, valid_h, split_percent, node_limit);
    abandon_cut(race_percent);
    list_count = 0;
    for (int i = 0; i < gen_count && list_count < pop_limit; i++) begin
      if (gen_alive[i] != 0) begin
        map[i] = list_count;
        list_x[list_count] = gen_x[i];
        list_y[list_count] = gen_y[i];
        list_log_w[list_count] = gen_log_w[i];
        list_log_h[list_count] = gen_log_h[i];
        list_depth[list_count] = gen_depth[i];
        list_group[list_count] = (i == 0) ? $urandom_range(0, 7) : gen_group[i];
        list_last[list_count] = (i == 0) ? $urandom_range(0, 1) : gen_last[i];
        list_parent[list_count] = (i == 0) ? -1 : map[gen_parent[i]];
        list_priced[list_count] = gen_priced[i];
        list_cost[list_count] = gen_cost[i];
        list_count++;
      end
    end
    finish_ctu(valid_w, valid_h);
  endfunction

  // Drivers change signals at the falling edge; monitors sample at the
  // rising edge, where the design does.

  // Events, holding back a CTU until the one before it of its parity has
  // drained
  int  event_next = 0;
  bit  event_taken = 1'b0;

  always @(negedge clk) begin
    if (rst) begin
      event_valid = 1'b0;
      event_taken = 1'b0;
    end else begin
      if (event_taken || !event_valid) begin
        event_valid = 1'b0;
        if (event_next < event_stream.size()
            && (event_ctu[event_next] < 2 || trees_done >= event_ctu[event_next] - 1)
            && (fast_source || $urandom_range(0, 99) < 70)) begin
          event_data = event_stream[event_next];
          event_valid = 1'b1;
          if (event_next == 0 || event_ctu[event_next - 1] != event_ctu[event_next]) begin
            bank_ctu[event_ctu[event_next] % 2] = event_ctu[event_next];
            for (int a = 0; a < ctu_abandons[event_ctu[event_next]]; a++) begin
              pending_abandons[event_ctu[event_next] % 2].push_back(
                abandon_stream[ctu_abandon_base[event_ctu[event_next]] + a]);
            end
          end
          event_next++;
        end
      end
      event_taken = event_valid & event_ready;
    end
  end

  // Costs in pop order
  int cost_next = 0;
  bit cost_taken = 1'b0;

  always @(negedge clk) begin
    if (rst) begin
      cost_valid = 1'b0;
      cost_taken = 1'b0;
    end else begin
      if (cost_taken || !cost_valid) begin
        cost_valid = 1'b0;
        if (cost_next < cost_stream.size() && (fast_source || $urandom_range(0, 99) < 60)) begin
          cost_value = 24'(cost_stream[cost_next]);
          cost_valid = 1'b1;
          cost_next++;
        end
      end
      cost_taken = cost_valid & cost_ready;
    end
  end

  // Tree sink
  always @(negedge clk) begin
    tree_tready = fast_sink || $urandom_range(0, 99) < 55;
  end

  // Check records as they are written
  always @(posedge clk) begin
    int expected;
    int ctu;
    int position;
    cycle++;
    if (!rst && record_wr_en) begin
      if (bank_ctu[record_wr_bank] < 0 || int'(record_wr_addr) >= ctu_records[bank_ctu[record_wr_bank]]) begin
        $display("FAIL: record write to bank %0d address %0d outside the CTU", record_wr_bank, record_wr_addr);
        errors++;
      end else begin
        checks++;
        if (record_written[record_wr_bank][record_wr_addr]) begin
          $display("FAIL: record %0d of bank %0d written twice", record_wr_addr, record_wr_bank);
          errors++;
        end
        record_written[record_wr_bank][record_wr_addr] = 1'b1;
        ctu = bank_ctu[record_wr_bank];
        position = ctu_record_base[ctu] + int'(record_wr_addr);
        expected = record_stream[position];
        if (int'(record_wr_data) != expected) begin
          $display("FAIL: CTU %0d record %0d is %h, expected %h", ctu, record_wr_addr,
                   record_wr_data, expected);
          errors++;
        end
      end
    end
  end

  // Check abandonments against those of the CTU in flight of that parity
  always @(posedge clk) begin
    int message;
    int found;
    if (!rst && abandon_valid) begin
      message = (int'(abandon.depth) << 16) | (int'(abandon.index) << 8) | int'(abandon.group);
      found = -1;
      for (int n = 0; n < pending_abandons[abandon.parity].size(); n++) begin
        if (pending_abandons[abandon.parity][n] == message && found < 0) begin
          found = n;
        end
      end
      if (found < 0) begin
        $display("FAIL: unexpected abandonment: parity %0d depth %0d index %0d split %0d",
                 abandon.parity, abandon.depth, abandon.index, abandon.group);
        errors++;
      end else begin
        checks++;
        abandons_seen++;
        pending_abandons[abandon.parity].delete(found);
      end
    end
  end

  // Check each CTU handed to the drain
  always @(posedge clk) begin
    int ctu;
    if (!rst && done_valid && done_ready) begin
      ctu = dones_taken;
      dones_taken++;
      checks++;
      done_cycle[ctu] = cycle;
      if (done_parity != 1'(ctu) || int'(done_count) != ctu_records[ctu] || int'(done_error) != ctu_error[ctu]
          || int'(done_number) != number_of(ctu)
          || (ctu_error[ctu] == 0 && (int'(done_valid_w) != ctu_valid_w[ctu] || int'(done_valid_h) != ctu_valid_h[ctu]))) begin
        $display("FAIL: CTU %0d handed over as parity %0d count %0d error %0d number %0d size %0d x %0d",
                 ctu, done_parity, done_count, done_error, done_number, done_valid_w, done_valid_h);
        errors++;
      end
      for (int a = 0; a < ctu_records[ctu]; a++) begin
        if (!record_written[ctu % 2][a]) begin
          $display("FAIL: CTU %0d handed over without record %0d", ctu, a);
          errors++;
        end
        record_written[ctu % 2][a] = 1'b0;
      end
      if (pending_abandons[ctu % 2].size() != 0) begin
        $display("FAIL: CTU %0d handed over with %0d abandonments missing", ctu, pending_abandons[ctu % 2].size());
        errors++;
        pending_abandons[ctu % 2].delete();
      end
    end
  end

  // Check the tree stream
  bit show_beats;

  initial begin
    show_beats = $test$plusargs("show_beats");
  end

  always @(posedge clk) begin
    if (!rst && tree_tvalid && tree_tready) begin
      if (show_beats) begin
        $display("beat: CTU %0d x %0d y %0d log_w %0d log_h %0d depth %0d split %0d cost %0d error %0d last %0d",
                 tree_tdata[59:44], tree_tdata[3:0], tree_tdata[7:4], tree_tdata[10:8], tree_tdata[13:11],
                 tree_tdata[16:14], tree_tdata[19:17], tree_tdata[43:20], tree_tdata[60], tree_tlast);
      end
      if (beats_taken >= beat_stream.size()) begin
        $display("FAIL: unexpected tree beat %h", tree_tdata);
        errors++;
      end else begin
        checks++;
        if (beat_planted_stream[beats_taken]) begin
          if (tree_tdata != beat_stream[beats_taken]) begin
            planted_caught++;
            $display("check: planted beat %h against %h flagged as a mismatch", beat_stream[beats_taken], tree_tdata);
          end else begin
            $display("FAIL: planted wrong beat was not flagged");
            errors++;
          end
        end else if (tree_tdata != beat_stream[beats_taken] || tree_tlast != beat_last_stream[beats_taken]) begin
          $display("FAIL: beat %0d is %h last %b, expected %h last %b", beats_taken, tree_tdata, tree_tlast,
                   beat_stream[beats_taken], beat_last_stream[beats_taken]);
          errors++;
        end
      end
      beats_taken++;
    end
  end

  // Count the stalls that the run must reach
  int event_stalls = 0;
  int cost_stalls = 0;
  int done_stalls = 0;
  int tree_stalls = 0;

  always @(posedge clk) begin
    if (!rst) begin
      event_stalls += int'(event_valid && !event_ready);
      cost_stalls += int'(cost_valid && !cost_ready);
      done_stalls += int'(done_valid && !done_ready);
      tree_stalls += int'(tree_tvalid && !tree_tready);
    end
  end

  // Check tree completions and time the drain
  always @(posedge clk) begin
    if (!rst && tree_done) begin
      checks++;
      if (tree_done_parity != 1'(trees_done)) begin
        $display("FAIL: tree %0d done with parity %0d", trees_done, tree_done_parity);
        errors++;
      end
      if (fast_sink && ctu_records[trees_done] > slowest_records) begin
        slowest_records = ctu_records[trees_done];
        slowest_drain = cycle - done_cycle[trees_done];
      end
      trees_done++;
    end
  end

  task automatic wait_trees(int count);
    int waited;
    waited = 0;
    while (trees_done < count && waited < 400000) begin
      @(negedge clk);
      waited++;
    end
    if (trees_done < count) begin
      $display("FAIL: %0d of %0d trees done", trees_done, count);
      errors++;
    end
  endtask

  // Cases

  int root;
  int node;
  int random_ctus;
  int first_event;
  int start_cycle;

  initial begin
    if (!$value$plusargs("random_ctus=%d", random_ctus)) begin
      random_ctus = 60;
    end

    $display("hand: a priced CTU with no split");
    root = add_root(1, 1234);
    finish_ctu(15, 15);

    $display("hand: QT abandoned at its second child with the third popped, BT_H chosen");
    root = add_root(1, 1000);
    node = add_child(root, 1, 0, 1, 400, 0);
    node = add_child(root, 1, 1, 1, 600, 0);
    node = add_child(root, 1, 2, 1, 10, 0);
    void'(add_child(node, 3, 0, 1, 3, 0));
    void'(add_child(node, 3, 1, 1, 4, 1));
    void'(add_child(root, 2, 0, 1, 300, 0));
    void'(add_child(root, 2, 1, 1, 300, 1));
    finish_ctu(15, 15);

    $display("hand: BT_H abandoned at its first child, BT_V chosen");
    root = add_root(1, 500);
    void'(add_child(root, 2, 0, 1, 600, 0));
    node = add_child(root, 3, 0, 1, 100, 0);
    void'(add_child(node, 2, 0, 1, 30, 0));
    void'(add_child(node, 2, 1, 1, 30, 1));
    void'(add_child(root, 3, 1, 1, 100, 1));
    finish_ctu(15, 15);

    $display("hand: ties, own cost against splits and split against split");
    root = add_root(1, 500);
    void'(add_child(root, 2, 0, 1, 200, 0));
    void'(add_child(root, 2, 1, 1, 300, 1));
    void'(add_child(root, 3, 0, 1, 250, 0));
    void'(add_child(root, 3, 1, 1, 250, 1));
    finish_ctu(15, 15);
    root = add_root(1, 1000);
    for (int k = 0; k < 4; k++) begin
      void'(add_child(root, 1, k, 1, 100, int'(k == 3)));
    end
    void'(add_child(root, 2, 0, 1, 200, 0));
    void'(add_child(root, 2, 1, 1, 200, 1));
    void'(add_child(root, 3, 0, 1, 150, 0));
    void'(add_child(root, 3, 1, 1, 250, 1));
    finish_ctu(15, 15);

    $display("hand: saturated sums, abandonment at 2^24 - 1 and a forced CTU whose split costs 2^24 - 1");
    root = add_root(1, 'hFFFFF0);
    void'(add_child(root, 1, 0, 1, 'h800000, 0));
    void'(add_child(root, 1, 1, 1, 'h800000, 0));
    void'(add_child(root, 2, 0, 1, COST_MAX, 0));
    void'(add_child(root, 2, 1, 1, COST_MAX, 1));
    finish_ctu(15, 15);
    root = add_root(0, 0);
    void'(add_child(root, 1, 0, 1, COST_MAX, 1));
    finish_ctu(7, 7);

    $display("hand: forced nodes at a 96 x 48 edge, children skipped at the right");
    random_ctu(11, 5, 0, 400, 0, 256);
    random_ctu(11, 5, 60, 300, 50, 256);

    $display("hand: forced CTU cut by the record limit before its split completes");
    random_ctu(11, 5, 0, 400, 0, 5);

    $display("hand: a CTU in error");
    error_ctu();

    $display("hand: 256 pops, cut at the record limit");
    random_ctu(15, 15, 90, 1500, 0, 256);

    rst = 1'b1;
    repeat (5) @(negedge clk);
    if (event_ready || cost_ready || done_valid || tree_tvalid || record_rd_en || record_wr_en) begin
      $display("FAIL: a valid or ready is high in reset");
      errors++;
    end
    rst = 1'b0;
    wait_trees(ctus_built);
    $display("hand cases: %0d trees, %0d beats, %0d abandonments", trees_done, beats_taken, abandons_seen);

    $display("random: %0d CTUs with back-pressure everywhere", random_ctus);
    for (int n = 0; n < random_ctus; n++) begin
      if (n % 13 == 7) begin
        error_ctu();
      end else if (n % 4 == 0) begin
        random_ctu($urandom_range(0, 15), $urandom_range(0, 15), 45, 600, 40, 256);
      end else begin
        random_ctu(15, 15, $urandom_range(20, 60), 600, 40, 256);
      end
    end
    for (int n = 0; n < random_ctus; n += 20) begin
      wait_trees(ctus_built - random_ctus + ((n + 20 < random_ctus) ? n + 20 : random_ctus));
      $display("random: %0d trees done, %0d abandonments", trees_done, abandons_seen);
    end

    $display("drain pace: four CTUs of up to 256 records with no back-pressure");
    fast_sink = 1'b1;
    fast_source = 1'b1;
    first_event = event_stream.size();
    start_cycle = cycle;
    for (int n = 0; n < 4; n++) begin
      random_ctu(15, 15, 90, 1500, 0, 256);
    end
    wait_trees(ctus_built);
    $display("drain pace: %0d records drained in %0d cycles", slowest_records, slowest_drain);
    $display("decision pace: %0d events decided and drained in %0d cycles", event_stream.size() - first_event,
             cycle - start_cycle);
    if (slowest_records < 200 || slowest_drain > 2 * slowest_records) begin
      $display("FAIL: drain too slow or run too small");
      errors++;
    end

    $display("checker: one planted wrong beat must be flagged");
    fast_sink = 1'b0;
    fast_source = 1'b0;
    root = add_root(1, 77);
    finish_ctu(15, 15);
    beat_stream[beat_stream.size() - 1][25] = ~beat_stream[beat_stream.size() - 1][25];
    beat_planted_stream[beat_planted_stream.size() - 1] = 1'b1;
    planted++;
    wait_trees(ctus_built);

    repeat (20) @(negedge clk);
    if (beats_taken != beat_stream.size() || cost_next != cost_stream.size() || event_next != event_stream.size()) begin
      $display("FAIL: %0d of %0d beats, %0d of %0d costs, %0d of %0d events", beats_taken, beat_stream.size(),
               cost_next, cost_stream.size(), event_next, event_stream.size());
      errors++;
    end
    if (int'(ctu_count) != (ctus_built & 'hFFFF)) begin
      $display("FAIL: ctu_count %0d after %0d trees", ctu_count, ctus_built);
      errors++;
    end
    if (planted_caught != planted) begin
      $display("FAIL: %0d of %0d planted expectations flagged", planted_caught, planted);
      errors++;
    end
    $display("stalls: %0d event, %0d cost, %0d hand-over, %0d tree", event_stalls, cost_stalls, done_stalls,
             tree_stalls);
    if (event_stalls == 0 || cost_stalls == 0 || done_stalls == 0 || tree_stalls == 0 || abandons_seen == 0) begin
      $display("FAIL: the run missed a stall or an abandonment");
      errors++;
    end
    $display("%0d CTUs, %0d records, %0d beats, %0d abandonments, %0d checks, %0d errors",
             ctus_built, record_stream.size(), beats_taken, abandons_seen, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
