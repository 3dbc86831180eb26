// Search scheduler

module kpse_sched
  import kpse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  ctu_t         ctu,
  input  logic         ctu_valid,
  output logic         ctu_ready,
  output logic         stats_release,
  output logic         stats_release_bank,

  output logic         stats_rd_en,
  output logic         stats_rd_bank,
  output logic [7:0]   stats_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 127:74 of a statistics word are 0.
  input  logic [127:0] stats_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         queue_rd_en,
  output logic [6:0]   queue_rd_addr,
  input  logic [63:0]  queue_rd_data,
  output logic         queue_wr_en,
  output logic [6:0]   queue_wr_addr,
  output logic [63:0]  queue_wr_data,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [31:0]  req_data,
  input  logic         res_last_taken,

  output event_t       event_data,
  output logic         event_valid,
  input  logic         event_ready,
  input  abandon_t     abandon,
  input  logic         abandon_valid,

  output logic         lambda_wr,
  output logic         lambda_parity,
  output logic [15:0]  lambda_value,

  input  logic         tree_done,
  input  logic         tree_done_parity
);

  localparam int SLOTS = 4;
  // Candidates reach depth 5 at most, since splits stop at 8x8 and at
  // multi-type depth 3, so a parent on the path lies at depth 0 to 4.
  localparam int LEVELS = 5;
  localparam int ABANDON_SLOTS = 8;
  localparam int LOOP_LIMIT = 5;

  localparam logic [1:0] KIND_LEAF = 2'd0;
  localparam logic [1:0] KIND_EXPAND = 2'd1;
  localparam logic [1:0] KIND_FORCED = 2'd2;

  localparam logic [1:0] CUT_IDLE = 2'd0;
  localparam logic [1:0] CUT_WAIT = 2'd1;
  localparam logic [1:0] CUT_APPLY = 2'd2;
  // Pops stop while this many messages wait, so that the queue of
  // messages cannot fill during a long run of leaf pops.
  localparam int ABANDON_HOLD = 4;

  // One queue entry. It holds the whole grant of its split group, and the
  // child's own share is worked out again when it pops.
  typedef struct packed {
    logic        expands;
    logic        priced;
    logic [8:0]  grant_records;
    logic [15:0] grant_blocks;
    logic [6:0]  base;
    logic [1:0]  present_log2;
    logic        equal_share;
    logic        last;
    logic [1:0]  index;
    logic [2:0]  group;
    logic [1:0]  middle;
    logic [1:0]  mtt;
    logic [2:0]  depth;
    logic [2:0]  log2h;
    logic [2:0]  log2w;
    logic [3:0]  y;
    logic [3:0]  x;
  } entry_t;

  // legal splits, bit code-1
  function automatic logic [4:0] legal_splits(input logic [2:0] log2w, input logic [2:0] log2h,
                                              input logic [1:0] mtt, input logic [1:0] middle);
    logic [4:0] legal;
    legal[0] = log2w == log2h && log2w != 3'd0 && mtt == 2'd0;
    legal[1] = log2h != 3'd0 && mtt != 2'd3 && !(log2w == 3'd4 && log2h != 3'd4) && middle != 2'd1;
    legal[2] = log2w != 3'd0 && mtt != 2'd3 && !(log2h == 3'd4 && log2w != 3'd4) && middle != 2'd2;
    legal[3] = log2h >= 3'd2 && log2w <= 3'd3 && log2h <= 3'd3 && mtt != 2'd3;
    legal[4] = log2w >= 3'd2 && log2w <= 3'd3 && log2h <= 3'd3 && mtt != 2'd3;
    return legal;
  endfunction

  // Allowances are added with a parallel prefix carry, since the default
  // adder of synthesis takes too many levels at 16 bits. Record counts use
  // the low 9 bits.
  function automatic logic [15:0] prefix_sum(input logic [15:0] a, input logic [15:0] b, input logic carry_in);
    logic [15:0] generate_bits;
    logic [15:0] propagate_bits;
    logic [15:0] half_sum;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int level = 0; level < 4; level++) begin
      for (int i = 15; i >= (1 << level); i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - (1 << level)]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - (1 << level)];
      end
    end
    return half_sum ^ {generate_bits[14:0], carry_in};
  endfunction

  // a + b - c, first reduced to two terms
  function automatic logic [15:0] prefix_sum_less(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] partial_sum;
    logic [14:0] partial_carry;
    partial_sum = a ^ b ^ ~c;
    partial_carry = (a[14:0] & b[14:0]) | (a[14:0] & ~c[14:0]) | (b[14:0] & ~c[14:0]);
    return prefix_sum(partial_sum, {partial_carry, 1'b0}, 1'b1);
  endfunction

  function automatic logic [2:0] first_code(input logic [4:0] mask);
    logic [2:0] code;
    code = SPLIT_NONE;
    for (int c = 4; c >= 0; c--) begin
      if (mask[c]) begin
        code = 3'(c + 1);
      end
    end
    return code;
  endfunction

  function automatic logic [4:0] code_bit(input logic [2:0] code);
    return (code == SPLIT_NONE) ? 5'd0 : 5'd1 << (code - 3'd1);
  endfunction

  function automatic logic [2:0] child_count(input logic [2:0] code);
    logic [2:0] count;
    case (code)
      SPLIT_QT: count = 3'd4;
      SPLIT_TT_H: count = 3'd3;
      SPLIT_TT_V: count = 3'd3;
      default: count = 3'd2;
    endcase
    return count;
  endfunction

  function automatic logic [3:0] total_children(input logic [4:0] mask);
    logic [3:0] total;
    total = {1'b0, mask[0], 2'b00} + {2'b00, mask[1], 1'b0} + {2'b00, mask[2], 1'b0};
    total = total + {2'b00, mask[3], mask[3]} + {2'b00, mask[4], mask[4]};
    return total;
  endfunction

  function automatic logic crosses_edge(input logic [3:0] x, input logic [3:0] y,
                                        input logic [2:0] log2w, input logic [2:0] log2h,
                                        input logic [4:0] valid_w, input logic [4:0] valid_h);
    logic [5:0] right;
    logic [5:0] bottom;
    right = {2'b00, x} + (6'd1 << log2w);
    bottom = {2'b00, y} + (6'd1 << log2h);
    return right > {1'b0, valid_w} || bottom > {1'b0, valid_h};
  endfunction

  // child of a split inside the valid area, without grant and base
  function automatic entry_t child_entry(input logic [3:0] x, input logic [3:0] y,
                                         input logic [2:0] log2w, input logic [2:0] log2h,
                                         input logic [2:0] depth, input logic [1:0] mtt,
                                         input logic [2:0] code, input logic [1:0] index);
    entry_t child;
    logic [3:0] half_w;
    logic [3:0] half_h;
    logic [3:0] quarter_w;
    logic [3:0] quarter_h;
    half_w = 4'((5'd1 << log2w) >> 1);
    half_h = 4'((5'd1 << log2h) >> 1);
    quarter_w = 4'((5'd1 << log2w) >> 2);
    quarter_h = 4'((5'd1 << log2h) >> 2);

    child = '0;
    child.x = x;
    child.y = y;
    child.log2w = log2w;
    child.log2h = log2h;
    child.depth = depth + 3'd1;
    child.mtt = mtt + 2'd1;
    child.group = code;
    child.index = index;
    child.priced = 1'b1;
    case (code)
      SPLIT_QT: begin
        child.log2w = log2w - 3'd1;
        child.log2h = log2h - 3'd1;
        child.x = x + (index[0] ? half_w : 4'd0);
        child.y = y + (index[1] ? half_h : 4'd0);
        child.mtt = 2'd0;
        child.last = index == 2'd3;
      end
      SPLIT_BT_H: begin
        child.log2h = log2h - 3'd1;
        child.y = y + (index[0] ? half_h : 4'd0);
        child.last = index == 2'd1;
      end
      SPLIT_BT_V: begin
        child.log2w = log2w - 3'd1;
        child.x = x + (index[0] ? half_w : 4'd0);
        child.last = index == 2'd1;
      end
      SPLIT_TT_H: begin
        child.log2h = log2h - ((index == 2'd1) ? 3'd1 : 3'd2);
        child.y = y + ((index == 2'd0) ? 4'd0 : (index == 2'd1) ? quarter_h : half_h + quarter_h);
        child.middle = (index == 2'd1) ? 2'd1 : 2'd0;
        child.last = index == 2'd2;
      end
      default: begin
        child.log2w = log2w - ((index == 2'd1) ? 3'd1 : 3'd2);
        child.x = x + ((index == 2'd0) ? 4'd0 : (index == 2'd1) ? quarter_w : half_w + quarter_w);
        child.middle = (index == 2'd1) ? 2'd2 : 2'd0;
        child.last = index == 2'd2;
      end
    endcase
    child.expands = legal_splits(child.log2w, child.log2h, child.mtt, child.middle) != 5'd0;
    return child;
  endfunction

  // quadrant of a forced candidate, without index, grant and base
  function automatic entry_t quadrant_entry(input logic [3:0] x, input logic [3:0] y,
                                            input logic [2:0] log2w, input logic [2:0] log2h,
                                            input logic [2:0] depth, input logic [1:0] quadrant,
                                            input logic [4:0] valid_w, input logic [4:0] valid_h);
    entry_t child;
    child = child_entry(x, y, log2w, log2h, depth, 2'd0, SPLIT_QT, quadrant);
    child.equal_share = 1'b1;
    child.priced = !crosses_edge(child.x, child.y, child.log2w, child.log2h, valid_w, valid_h);
    child.expands = child.priced && child.expands;
    return child;
  endfunction

  // quadrant of a forced candidate that lies in the valid area
  function automatic logic [3:0] present_quadrants(input logic [3:0] x, input logic [3:0] y,
                                                   input logic [2:0] log2w, input logic [2:0] log2h,
                                                   input logic [4:0] valid_w, input logic [4:0] valid_h);
    logic [3:0] present;
    logic [4:0] right;
    logic [4:0] bottom;
    right = {1'b0, x} + ((5'd1 << log2w) >> 1);
    bottom = {1'b0, y} + ((5'd1 << log2h) >> 1);
    present[0] = 1'b1;
    present[1] = right < valid_w;
    present[2] = bottom < valid_h;
    present[3] = right < valid_w && bottom < valid_h;
    return present;
  endfunction

  function automatic logic [1:0] next_quadrant(input logic [3:0] present, input logic [1:0] quadrant);
    logic [1:0] next;
    next = quadrant;
    for (int q = 3; q >= 1; q--) begin
      if (present[q] && 2'(q) > quadrant) begin
        next = 2'(q);
      end
    end
    return next;
  endfunction

  // CTU state
  ctu_t        ctu_q;
  logic        ctu_ready_q;
  logic        ctu_take;
  logic        ctu_start;
  logic        ctu_parity;
  logic [4:0]  valid_w;
  logic [4:0]  valid_h;
  logic        searching_q;
  logic        root_pending_q;
  logic [1:0]  busy_q;
  logic        end_pending_q;
  logic        release_pending_q;
  logic        stats_release_q;
  logic        stats_release_bank_q;
  logic        lambda_wr_q;
  logic        engine_idle;
  logic        ctu_end;
  logic        natural_end;
  logic        limit_end;

  // pop
  logic [8:0]  pop_index_q;
  logic [1:0]  top_slot;
  logic        top_valid;
  entry_t      top_entry;
  entry_t      root_entry;
  logic        mask_live;
  logic [2:0]  bypass_code;
  logic [3:0]  bypass_total;
  logic [2:0]  bypass_count;
  logic [4:0]  bypass_rest;
  logic [7:0]  bypass_sp;
  logic [6:0]  bypass_base;
  entry_t      bypass_first [5];
  entry_t      bypass_next [5];
  entry_t      bypass_entry;
  entry_t      second_entry;
  logic        cut_busy;
  logic        cut_ready;
  logic        abandon_full;
  logic        event_free;
  logic        request_free;
  logic        stats_free;
  logic        pop_open;
  logic        bypass_ready;
  logic        bypass_want;
  logic        top_want;
  logic        root_go;
  logic        bypass_go;
  logic        top_go;
  logic        pop_go;
  entry_t      pop_entry;
  logic [1:0]  pop_kind;
  logic        pop_stalled;

  // node pipeline
  /* verilator lint_off UNUSEDSIGNAL */
  // The pop register keeps whole entries; synthesis drops the bits that no
  // later stage reads.
  entry_t      node_q;
  entry_t      forced_node_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  node_kind_q;
  logic [7:0]  node_index_q;
  logic        p1_valid_q;
  entry_t      expanding_node_q;
  logic        expanding_q;
  logic [3:0]  area_log2;
  logic [15:0] area_blocks;
  logic [1:0]  share_shift;
  logic [15:0] minimum_blocks;
  logic [8:0]  minimum_records;
  logic        share_blocks_short;
  logic [9:0]  share_records_diff;

  logic        p2_valid_q;
  logic [1:0]  p2_kind_q;
  logic        p2_first_q;
  logic [2:0]  p2_depth_q;
  logic [1:0]  p2_shift_q;
  logic [15:0] p2_part_blocks_q;
  logic [8:0]  p2_e_records_q;
  logic [1:0]  p2_extra_blocks_q;
  logic [15:0] p2_net_extra_blocks_q;
  logic [8:0]  p2_own_extra_records_q;
  logic [8:0]  p2_net_extra_records_q;
  logic [15:0] p2_grant_blocks_q;
  logic [8:0]  p2_grant_records_q;
  logic [15:0] part_blocks;
  logic [8:0]  part_records;
  logic [1:0]  remainder_blocks;
  logic [1:0]  remainder_records;
  logic [1:0]  extra_blocks;
  logic [1:0]  extra_records;
  logic [15:0] net_extra_blocks;
  logic [8:0]  own_extra_records;
  logic [8:0]  net_extra_records;

  logic        p3_valid_q;
  logic [1:0]  p3_kind_q;
  logic        p3_first_q;
  logic [2:0]  p3_depth_q;
  logic [15:0] p3_own_blocks_q;
  logic [8:0]  p3_own_records_q;
  logic [15:0] p3_net_blocks_q;
  logic [8:0]  p3_net_records_q;
  logic [15:0] p3_grant_blocks_q;
  logic [8:0]  p3_grant_records_q;
  logic        drained;

  // allowances
  logic [15:0] queued_blocks_q;
  logic [8:0]  queued_records_q;
  logic [15:0] carry_blocks_q;
  logic [8:0]  carry_records_q;
  logic [15:0] avail_blocks_q;
  logic [8:0]  avail_records_q;
  logic [15:0] carry_net_blocks;
  logic [15:0] queued_job_blocks;
  logic [15:0] queued_job_held_blocks;
  logic [8:0]  queued_job_records;
  logic [8:0]  queued_job_held_records;

  // path
  logic [7:0]  path_index_q [LEVELS];
  logic [2:0]  path_split_q [LEVELS];
  logic [6:0]  path_base_q [LEVELS];
  logic [15:0] path_below_blocks_q [LEVELS];
  logic [8:0]  path_below_records_q [LEVELS];
  logic [2:0]  path_depth_q;
  logic [15:0] path_below_blocks;

  // statistics reads
  logic        read_start;
  logic        read_issue;
  logic        read_active_q;
  logic [3:0]  read_bx_q;
  logic [3:0]  read_by_q;
  logic        read_row_end;
  logic        read_node_end;
  logic        stats_rd_en_q;
  logic        stats_rd_bank_q;
  logic [7:0]  stats_rd_addr_q;
  logic        tag1_valid_q;
  logic        tag1_first_q;
  logic        tag1_last_q;
  logic [3:0]  tag1_bx_q;
  logic [3:0]  tag1_by_q;
  logic        tag2_valid_q;
  logic        tag2_first_q;
  logic        tag2_last_q;
  logic [3:0]  tag2_bx_q;
  logic [3:0]  tag2_by_q;
  logic        word_valid_q;
  logic        word_first_q;
  logic        word_last_q;
  logic [3:0]  word_bx_q;
  logic [3:0]  word_by_q;
  logic [73:0] word_data_q;
  logic        stats_busy_q;
  logic        cancelled_q;

  // accumulators and prune
  logic [NODE_SETS*106-1:0] sets;
  logic        sets_valid;
  logic        mask_valid;
  logic        mask_next;
  logic [4:0]  funded;
  logic [5*16-1:0] grant_blocks;
  logic [5*9-1:0]  grant_records;
  logic [15:0] leftover_blocks;
  logic [8:0]  leftover_records;

  // funding and pushes
  logic [4:0]  funded_q;
  logic [15:0] grant_blocks_q [5];
  logic [8:0]  grant_records_q [5];
  logic [15:0] leftover_blocks_q;
  logic [8:0]  leftover_records_q;
  logic        funding_pending_q;
  logic        forced_ready_q;
  logic [3:0]  forced_present_q;
  logic [3:0]  forced_priced_q;
  logic [3:0]  forced_expands_q;
  logic [1:0]  forced_log2_q;
  logic [2:0]  forced_count_q;
  logic        job_bypass;
  logic        job_empty;
  logic        job_pending;
  logic        job_forced;
  logic        job_start;
  logic [15:0] job_leftover_blocks;
  logic [8:0]  job_leftover_records;
  logic [3:0]  pending_total;
  logic [7:0]  jump;
  logic [7:0]  sp_jumped;

  // pushes
  logic        push_active_q;
  logic        push_forced_q;
  logic [2:0]  push_code_q;
  logic [1:0]  push_index_q;
  logic [4:0]  push_remaining_q;
  logic [1:0]  push_quadrant_q;
  logic [3:0]  push_present_q;
  logic [2:0]  push_count_q;
  logic [1:0]  push_log2_q;
  logic [6:0]  push_pos_q;
  logic [6:0]  push_low_q;
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t      push_parent_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] push_grant_blocks_q;
  logic [8:0]  push_grant_records_q;
  logic [4:0]  push_first_expands_q;
  logic [4:0]  push_second_expands_q;
  logic [3:0]  push_quadrant_priced_q;
  logic [3:0]  push_quadrant_expands_q;
  logic [4:0]  child_first_expands;
  logic [4:0]  child_second_expands;
  entry_t      forced_quadrant [4];
  entry_t      push_entry;
  entry_t      forced_first;
  entry_t      pending_first;
  entry_t      lead_entry;
  logic [6:0]  lead_pos;
  logic        lead_write;
  logic [2:0]  push_group_count;
  logic        push_cancel;
  logic        push_emit;
  logic        push_more;
  logic        push_cache_write;
  logic [2:0]  push_next_code;
  logic [1:0]  push_next_index;
  logic [4:0]  push_next_remaining;

  // queue
  logic [7:0]  sp_q;
  logic        slot_valid_q [SLOTS];
  logic        slot_clk;
  entry_t      slot_entry_q [SLOTS];
  logic [2:0]  slot_distance [SLOTS];
  logic [6:0]  window_pos [SLOTS];
  logic        window_unwritten [SLOTS];
  logic        window_reading [SLOTS];
  logic        refill_pick;
  logic [6:0]  refill_pos;
  logic        refill1_valid_q;
  logic [6:0]  refill1_pos_q;
  logic        refill2_valid_q;
  logic [6:0]  refill2_pos_q;
  logic        refill_unwritten;
  logic        refill_write;
  logic        queue_rd_en_q;
  logic [6:0]  queue_rd_addr_q;
  logic        queue_wr_en_q;
  logic [6:0]  queue_wr_addr_q;
  entry_t      queue_wr_data_q;

  // abandonment
  abandon_t    abandon_q;
  logic        abandon_valid_q;
  abandon_t    abandon_fifo_q [ABANDON_SLOTS];
  logic [2:0]  abandon_head_q;
  logic [2:0]  abandon_tail_q;
  logic [3:0]  abandon_count_q;
  logic        abandon_push;
  logic        abandon_pop;
  abandon_t    cut_message;
  abandon_t    cut_message_q;
  logic [7:0]  cut_index;
  logic [2:0]  cut_split;
  logic [6:0]  cut_base;
  logic [15:0] cut_below_blocks;
  logic [8:0]  cut_below_records;
  logic [1:0]  cut_state_q;
  logic        cut_match;
  logic        cut_match_q;
  logic [2:0]  cut_level_q;
  logic [6:0]  cut_base_q;
  logic [15:0] cut_below_blocks_q;
  logic [8:0]  cut_below_records_q;
  logic [15:0] cut_removed_blocks_q;
  logic [8:0]  cut_removed_records_q;
  logic [15:0] cut_carry_blocks_q;
  logic [8:0]  cut_carry_records_q;
  logic        cut_apply;

  // outputs
  logic [4:0]  credit_q;
  logic        req_head_valid_q;
  logic [31:0] req_head_data_q;
  logic        req_tail_valid_q;
  logic [31:0] req_tail_data_q;
  logic [31:0] req_new;
  logic        req_push;
  logic        req_take;
  logic        event_valid_q;
  event_t      event_data_q;
  event_t      pop_event;
  event_t      end_event;
  logic        end_go;

  // loop monitor
  logic        loop_active_q;
  logic [3:0]  loop_cycles_q;
  logic        loop_start;
  logic        loop_excused;
  logic        loop_check;
  logic        loop_abort;

  // clock gating
  logic        pop_possible;
  logic        job_possible;
  logic        cut_waiting;
  logic        ctu_clk;
  logic        pop_clk;
  logic        node_clk;
  logic        share_clk;
  logic        below_clk;
  logic        allowance_clk;
  logic        funding_clk;
  logic        job_clk;
  logic        push_clk;
  logic        abandon_clk;
  logic        cut_clk;
  logic        read_clk;
  logic [1:0]  flush_q;
  logic        flushing;
  logic        source_q;
  logic        head_moved_q;
  logic        write_clk;
  logic        message_clk;

  //--------------------------------------------------------------------
  // CTU intake

  assign ctu_take = ctu_valid && ctu_ready_q;
  assign ctu_start = ctu_take && !ctu.error;
  assign ctu_parity = ctu_q.number[0];
  assign valid_w = {1'b0, ctu_q.valid_w} + 5'd1;
  assign valid_h = {1'b0, ctu_q.valid_h} + 5'd1;
  assign engine_idle = !searching_q && !end_pending_q && !release_pending_q && !stats_busy_q && !read_active_q;

  kpse_clock_gate u_ctu_gate (
    .clk    (clk),
    .enable (ctu_take | rst),
    .scan_en(scan_en),
    .gclk   (ctu_clk)
  );

  always_ff @(posedge ctu_clk) begin
    if (rst) begin
      ctu_q <= '0;
    end else begin
      if (ctu_take) begin
        ctu_q <= ctu;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_ready_q <= 1'b0;
      busy_q <= '0;
      lambda_wr_q <= 1'b0;
    end else begin
      ctu_ready_q <= ctu_valid && !ctu_take && engine_idle && !busy_q[ctu.number[0]];
      lambda_wr_q <= ctu_take;
      for (int p = 0; p < 2; p++) begin
        if (ctu_take && ctu.number[0] == 1'(p)) begin
          busy_q[p] <= 1'b1;
        end else if (tree_done && tree_done_parity == 1'(p)) begin
          busy_q[p] <= 1'b0;
        end
      end
    end
  end

  // search and end of a CTU
  assign drained = !p1_valid_q && !p2_valid_q && !p3_valid_q;
  assign natural_end = searching_q && !root_pending_q && sp_q == 8'd0 && !expanding_q && !push_active_q &&
                       !funding_pending_q && !forced_ready_q && drained;
  assign limit_end = searching_q && pop_index_q == 9'(RECORDS) && drained;
  assign ctu_end = natural_end || limit_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      searching_q <= 1'b0;
      root_pending_q <= 1'b0;
      end_pending_q <= 1'b0;
      release_pending_q <= 1'b0;
      stats_release_q <= 1'b0;
      stats_release_bank_q <= 1'b0;
    end else begin
      stats_release_q <= 1'b0;
      if (ctu_start) begin
        searching_q <= 1'b1;
        root_pending_q <= 1'b1;
      end else if (ctu_take) begin
        end_pending_q <= 1'b1;
        release_pending_q <= 1'b1;
      end
      if (root_go) begin
        root_pending_q <= 1'b0;
      end
      if (ctu_end) begin
        searching_q <= 1'b0;
        end_pending_q <= 1'b1;
        release_pending_q <= 1'b1;
      end
      if (end_go) begin
        end_pending_q <= 1'b0;
      end

      // The bank is released once no read of the CTU can still be issued.
      if (release_pending_q && !ctu_take && !stats_busy_q && !read_active_q && !stats_rd_en_q) begin
        release_pending_q <= 1'b0;
        stats_release_q <= 1'b1;
        stats_release_bank_q <= ctu_parity;
      end
    end
  end

  assign ctu_ready = ctu_ready_q;
  assign stats_release = stats_release_q;
  assign stats_release_bank = stats_release_bank_q;
  assign lambda_wr = lambda_wr_q;
  assign lambda_parity = ctu_parity;
  assign lambda_value = ctu_q.lambda;

  //--------------------------------------------------------------------
  // Pop selection

  // top of the queue
  assign top_slot = sp_q[1:0] - 2'd1;
  assign top_valid = sp_q != 8'd0 && slot_valid_q[top_slot];
  assign top_entry = slot_entry_q[top_slot];

  // the CTU itself
  always_comb begin
    root_entry = '0;
    root_entry.log2w = 3'd4;
    root_entry.log2h = 3'd4;
    root_entry.last = 1'b1;
    root_entry.equal_share = 1'b1;
    root_entry.grant_blocks = ctu_q.eval_budget;
    root_entry.grant_records = 9'(RECORDS);
    root_entry.priced = ctu_q.valid_w == 4'hF && ctu_q.valid_h == 4'hF;
    root_entry.expands = root_entry.priced;
  end

  // first and second child of the first funded split, from the prune result
  assign mask_live = mask_valid && !cancelled_q;
  assign bypass_code = first_code(funded);
  assign bypass_total = total_children(funded);
  assign bypass_count = child_count(bypass_code);
  assign bypass_rest = funded & ~code_bit(bypass_code);
  assign bypass_sp = sp_q + {4'd0, bypass_total} - 8'd1;
  assign bypass_base = 7'(sp_q + {4'd0, bypass_total} - {5'd0, bypass_count});

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      bypass_first[c] = child_entry(expanding_node_q.x, expanding_node_q.y, expanding_node_q.log2w,
                                    expanding_node_q.log2h, expanding_node_q.depth, expanding_node_q.mtt,
                                    3'(c + 1), 2'd0);
      bypass_next[c] = child_entry(expanding_node_q.x, expanding_node_q.y, expanding_node_q.log2w,
                                   expanding_node_q.log2h, expanding_node_q.depth, expanding_node_q.mtt,
                                   3'(c + 1), 2'd1);
    end
    bypass_entry = bypass_first[0];
    second_entry = bypass_next[0];
    bypass_entry.grant_blocks = grant_blocks[15:0];
    bypass_entry.grant_records = grant_records[8:0];
    for (int c = 1; c < 5; c++) begin
      if (bypass_code == 3'(c + 1)) begin
        bypass_entry = bypass_first[c];
        second_entry = bypass_next[c];
        bypass_entry.grant_blocks = grant_blocks[16*c +: 16];
        bypass_entry.grant_records = grant_records[9*c +: 9];
      end
    end
    for (int c = 0; c < 5; c++) begin
      child_first_expands[c] = bypass_first[c].expands;
      child_second_expands[c] = bypass_next[c].expands;
    end
    bypass_entry.base = bypass_base;
    second_entry.grant_blocks = bypass_entry.grant_blocks;
    second_entry.grant_records = bypass_entry.grant_records;
    second_entry.base = bypass_base;
  end

  // conditions
  assign cut_busy = cut_apply && cut_match_q;
  assign abandon_full = abandon_count_q >= 4'(ABANDON_HOLD);
  assign event_free = !event_valid_q || event_ready;
  assign request_free = !req_tail_valid_q && credit_q != 5'(MAX_OUTSTANDING);
  assign stats_free = !stats_busy_q || mask_valid;
  assign pop_open = searching_q && pop_index_q != 9'(RECORDS) && !cut_busy && !abandon_full;

  assign bypass_ready = mask_live && funded != 5'd0 && !push_active_q;
  assign job_empty = mask_live && funded == 5'd0 && !cut_busy;

  assign root_go = root_pending_q && pop_open && event_free && (!root_entry.priced || request_free) &&
                   (!root_entry.expands || stats_free);
  assign bypass_want = bypass_ready && pop_open;
  assign bypass_go = bypass_want && event_free && request_free;
  assign top_want = !root_pending_q && pop_open && top_valid && (!expanding_q || job_empty) &&
                    (!top_entry.expands || stats_free);
  assign top_go = top_want && event_free && (!top_entry.priced || request_free);
  assign pop_go = root_go || bypass_go || top_go;
  assign pop_stalled = (bypass_want && !bypass_go) || (top_want && !top_go);

  always_comb begin
    if (root_pending_q) begin
      pop_entry = root_entry;
    end else if (bypass_ready) begin
      pop_entry = bypass_entry;
    end else begin
      pop_entry = top_entry;
    end
    if (pop_index_q == 9'(RECORDS - 1)) begin
      pop_kind = KIND_LEAF;
    end else if (!pop_entry.priced) begin
      pop_kind = KIND_FORCED;
    end else if (pop_entry.expands) begin
      pop_kind = KIND_EXPAND;
    end else begin
      pop_kind = KIND_LEAF;
    end
  end

  // Open the pop registers whenever a pop could go. The terms are free-clock
  // registers, because pop_go itself is too late for the gate's enable.
  assign pop_possible = searching_q && (root_pending_q || mask_live || (top_valid && !expanding_q));

  kpse_clock_gate u_pop_gate (
    .clk    (clk),
    .enable (pop_possible | ctu_start | end_pending_q | req_tail_valid_q | rst),
    .scan_en(scan_en),
    .gclk   (pop_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid_q <= 1'b0;
      expanding_q <= 1'b0;
    end else begin
      p1_valid_q <= pop_go;

      // an expansion holds the pops until its children are in place
      if (pop_go && pop_kind != KIND_LEAF) begin
        expanding_q <= 1'b1;
      end else if (job_start || ctu_end || (cut_apply && cut_match_q)) begin
        expanding_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge pop_clk) begin
    if (rst) begin
      pop_index_q <= '0;
      node_q <= '0;
      node_kind_q <= KIND_LEAF;
      node_index_q <= '0;
      expanding_node_q <= '0;
      forced_node_q <= '0;
    end else begin
      if (ctu_start) begin
        pop_index_q <= '0;
      end else if (pop_go) begin
        pop_index_q <= pop_index_q + 9'd1;
      end
      if (pop_go) begin
        node_q <= pop_entry;
        node_kind_q <= pop_kind;
        node_index_q <= pop_index_q[7:0];
      end
      // Keep a forced node apart, because a cancelled node may still be
      // reading with the expansion register.
      if (pop_go && pop_kind == KIND_EXPAND) begin
        expanding_node_q <= pop_entry;
      end
      if (pop_go && pop_kind == KIND_FORCED) begin
        forced_node_q <= pop_entry;
      end
    end
  end

  //--------------------------------------------------------------------
  // Allowance of the popped node

  // split minimum and share of the node's own group
  always_comb begin
    area_log2 = {1'b0, node_q.log2w} + {1'b0, node_q.log2h};
    area_blocks = 16'd1 << area_log2;
    if (node_q.equal_share) begin
      share_shift = node_q.present_log2;
      minimum_blocks = '0;
      minimum_records = '0;
    end else begin
      case (node_q.group)
        SPLIT_QT: begin
          share_shift = 2'd2;
          minimum_records = 9'd4;
        end
        SPLIT_BT_H, SPLIT_BT_V: begin
          share_shift = 2'd1;
          minimum_records = 9'd2;
        end
        default: begin
          share_shift = (node_q.index == 2'd1) ? 2'd1 : 2'd2;
          minimum_records = 9'd3;
        end
      endcase
      minimum_blocks = area_blocks << share_shift;
    end
    share_blocks_short = node_q.grant_blocks < minimum_blocks;
    share_records_diff = {1'b0, node_q.grant_records} - {1'b0, minimum_records};

    // The first child also takes what the shifts leave of E, a function of
    // the low two bits of E alone, which come early from those of the grant.
    remainder_blocks = node_q.grant_blocks[1:0] - minimum_blocks[1:0];
    remainder_records = node_q.grant_records[1:0] - minimum_records[1:0];
    extra_blocks = '0;
    extra_records = '0;
    if (node_q.index == 2'd0) begin
      if (!node_q.equal_share && (node_q.group == SPLIT_TT_H || node_q.group == SPLIT_TT_V)) begin
        extra_blocks = remainder_blocks - {1'b0, remainder_blocks[1]};
        extra_records = remainder_records - {1'b0, remainder_records[1]};
      end else if (share_shift == 2'd2) begin
        extra_blocks = remainder_blocks;
        extra_records = remainder_records;
      end else if (share_shift == 2'd1) begin
        extra_blocks = {1'b0, remainder_blocks[0]};
        extra_records = {1'b0, remainder_records[0]};
      end
    end

    // The minimum in blocks is the area shifted left, so E >> shift is the
    // grant shifted right less that area, and the own share, which adds the
    // area back, is the shifted grant plus the extra.
    part_blocks = node_q.grant_blocks >> share_shift;
    net_extra_blocks = prefix_sum({14'd0, extra_blocks}, ~(node_q.priced ? area_blocks : 16'd0), 1'b1);
    own_extra_records = {8'd0, !node_q.equal_share} + {7'd0, extra_records};
    net_extra_records = own_extra_records - 9'd1;
  end

  kpse_clock_gate u_node_gate (
    .clk    (clk),
    .enable (p1_valid_q | rst),
    .scan_en(scan_en),
    .gclk   (node_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid_q <= 1'b0;
    end else begin
      p2_valid_q <= p1_valid_q;
    end
  end

  always_ff @(posedge node_clk) begin
    if (rst) begin
      p2_kind_q <= KIND_LEAF;
      p2_first_q <= 1'b0;
      p2_depth_q <= '0;
      p2_shift_q <= '0;
      p2_part_blocks_q <= '0;
      p2_e_records_q <= '0;
      p2_extra_blocks_q <= '0;
      p2_net_extra_blocks_q <= '0;
      p2_own_extra_records_q <= '0;
      p2_net_extra_records_q <= '0;
      p2_grant_blocks_q <= '0;
      p2_grant_records_q <= '0;
    end else begin
      if (p1_valid_q) begin
        p2_kind_q <= node_kind_q;
        p2_first_q <= node_q.index == 2'd0;
        p2_depth_q <= node_q.depth;
        p2_shift_q <= share_shift;
        p2_part_blocks_q <= part_blocks;
        p2_e_records_q <= share_records_diff[8:0];
        p2_extra_blocks_q <= extra_blocks;
        p2_net_extra_blocks_q <= net_extra_blocks;
        p2_own_extra_records_q <= own_extra_records;
        p2_net_extra_records_q <= net_extra_records;
        p2_grant_blocks_q <= node_q.grant_blocks;
        p2_grant_records_q <= node_q.grant_records;
      end
    end
  end

  assign part_records = p2_e_records_q >> p2_shift_q;

  kpse_clock_gate u_share_gate (
    .clk    (clk),
    .enable (p2_valid_q | rst),
    .scan_en(scan_en),
    .gclk   (share_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid_q <= 1'b0;
    end else begin
      p3_valid_q <= p2_valid_q;
    end
  end

  always_ff @(posedge share_clk) begin
    if (rst) begin
      p3_kind_q <= KIND_LEAF;
      p3_first_q <= 1'b0;
      p3_depth_q <= '0;
      p3_own_blocks_q <= '0;
      p3_own_records_q <= '0;
      p3_net_blocks_q <= '0;
      p3_net_records_q <= '0;
      p3_grant_blocks_q <= '0;
      p3_grant_records_q <= '0;
    end else begin
      if (p2_valid_q) begin
        p3_kind_q <= p2_kind_q;
        p3_first_q <= p2_first_q;
        p3_depth_q <= p2_depth_q;
        p3_own_blocks_q <= prefix_sum(p2_part_blocks_q, {14'd0, p2_extra_blocks_q}, 1'b0);
        p3_own_records_q <= part_records + p2_own_extra_records_q;
        p3_net_blocks_q <= prefix_sum(p2_part_blocks_q, p2_net_extra_blocks_q, 1'b0);
        p3_net_records_q <= part_records + p2_net_extra_records_q;
        p3_grant_blocks_q <= p2_grant_blocks_q;
        p3_grant_records_q <= p2_grant_records_q;
      end
    end
  end

  // Queued holds the allowances of every queued entry, so that an
  // abandonment knows what it removes without reading the entries.
  always_comb begin
    if (job_bypass || job_empty) begin
      job_leftover_blocks = leftover_blocks;
      job_leftover_records = leftover_records;
    end else begin
      job_leftover_blocks = leftover_blocks_q;
      job_leftover_records = leftover_records_q;
    end
  end

  // Both leftovers are summed ahead of the late choice between them.
  assign queued_job_blocks = prefix_sum_less(queued_blocks_q, avail_blocks_q, leftover_blocks);
  assign queued_job_held_blocks = prefix_sum_less(queued_blocks_q, avail_blocks_q, leftover_blocks_q);
  assign queued_job_records = 9'(prefix_sum_less(16'(queued_records_q), 16'(avail_records_q), 16'(leftover_records)));
  assign queued_job_held_records = 9'(prefix_sum_less(16'(queued_records_q), 16'(avail_records_q),
                                                      16'(leftover_records_q)));
  assign carry_net_blocks = prefix_sum(carry_blocks_q, p3_net_blocks_q, 1'b0);

  // A job can start only while one of these free-clock flags is set.
  assign job_possible = mask_live || funding_pending_q || forced_ready_q;

  // The cut term is the apply state alone, because cut_match_q sits on a
  // gated clock and must not drive an enable.
  kpse_clock_gate u_allowance_gate (
    .clk    (clk),
    .enable (ctu_start | cut_apply | job_possible | p3_valid_q | rst),
    .scan_en(scan_en),
    .gclk   (allowance_clk)
  );

  always_ff @(posedge allowance_clk) begin
    if (rst || ctu_start) begin
      queued_blocks_q <= '0;
      queued_records_q <= '0;
      carry_blocks_q <= '0;
      carry_records_q <= '0;
    end else if (cut_apply && cut_match_q) begin
      queued_blocks_q <= cut_below_blocks_q;
      queued_records_q <= cut_below_records_q;
      carry_blocks_q <= prefix_sum(cut_carry_blocks_q, cut_removed_blocks_q, 1'b0);
      carry_records_q <= cut_carry_records_q + cut_removed_records_q;
    end else if (job_forced) begin
      queued_blocks_q <= prefix_sum(queued_blocks_q, avail_blocks_q, 1'b0);
      queued_records_q <= queued_records_q + avail_records_q;
    end else if (job_start) begin
      queued_blocks_q <= (job_bypass || job_empty) ? queued_job_blocks : queued_job_held_blocks;
      queued_records_q <= (job_bypass || job_empty) ? queued_job_records : queued_job_held_records;
      carry_blocks_q <= job_leftover_blocks;
      carry_records_q <= job_leftover_records;
    end else if (p3_valid_q) begin
      queued_blocks_q <= prefix_sum(queued_blocks_q, ~p3_own_blocks_q, 1'b1);
      queued_records_q <= queued_records_q - p3_own_records_q;
      if (p3_kind_q == KIND_LEAF) begin
        carry_blocks_q <= carry_net_blocks;
        carry_records_q <= carry_records_q + p3_net_records_q;
      end else begin
        carry_blocks_q <= '0;
        carry_records_q <= '0;
      end
    end
  end

  // S and R of the node in expansion
  kpse_clock_gate u_below_gate (
    .clk    (clk),
    .enable (p3_valid_q | rst),
    .scan_en(scan_en),
    .gclk   (below_clk)
  );

  always_ff @(posedge below_clk) begin
    if (rst) begin
      avail_blocks_q <= '0;
      avail_records_q <= '0;
    end else begin
      if (p3_valid_q && p3_kind_q != KIND_LEAF) begin
        avail_blocks_q <= carry_net_blocks;
        avail_records_q <= carry_records_q + p3_net_records_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forced_ready_q <= 1'b0;
    end else begin
      if (p3_valid_q && p3_kind_q == KIND_FORCED) begin
        forced_ready_q <= 1'b1;
      end else if (job_forced || ctu_end || (cut_apply && cut_match_q)) begin
        forced_ready_q <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------
  // Path of the most recent pop

  assign path_below_blocks = prefix_sum(queued_blocks_q, ~p3_grant_blocks_q, 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      path_depth_q <= '0;
    end else begin
      if (ctu_start) begin
        path_depth_q <= '0;
      end else if (cut_apply && cut_match_q) begin
        path_depth_q <= cut_level_q;
      end else if (p1_valid_q) begin
        path_depth_q <= node_q.depth;
      end
    end
  end

  always_ff @(posedge node_clk) begin
    if (rst) begin
      for (int d = 0; d < LEVELS; d++) begin
        path_index_q[d] <= '0;
        path_split_q[d] <= '0;
        path_base_q[d] <= '0;
      end
    end else begin
      for (int d = 0; d < LEVELS; d++) begin
        if (p1_valid_q && node_q.depth == 3'(d)) begin
          path_index_q[d] <= node_index_q;
        end
        if (p1_valid_q && node_q.depth == 3'(d + 1)) begin
          path_split_q[d] <= node_q.group;
          if (node_q.index == 2'd0) begin
            path_base_q[d] <= node_q.base;
          end
        end
      end
    end
  end

  always_ff @(posedge below_clk) begin
    if (rst) begin
      for (int d = 0; d < LEVELS; d++) begin
        path_below_blocks_q[d] <= '0;
        path_below_records_q[d] <= '0;
      end
    end else begin
      for (int d = 0; d < LEVELS; d++) begin
        // everything below the group is what was queued less the whole group
        if (p3_valid_q && p3_first_q && p3_depth_q == 3'(d + 1)) begin
          path_below_blocks_q[d] <= path_below_blocks;
          path_below_records_q[d] <= queued_records_q - p3_grant_records_q;
        end
      end
    end
  end

  //--------------------------------------------------------------------
  // Statistics reads

  assign read_start = p1_valid_q && node_kind_q == KIND_EXPAND;
  assign read_issue = read_start || read_active_q;
  assign read_row_end = {1'b0, read_bx_q} == (5'd1 << expanding_node_q.log2w) - 5'd1;
  assign read_node_end = read_row_end && {1'b0, read_by_q} == (5'd1 << expanding_node_q.log2h) - 5'd1;

  // The position fields load every cycle, but their source moves only
  // after a read issue and reaches each stage while its valid bit is set.
  // The enable takes p1_valid_q in place of read_start, because node_kind_q
  // sits on a gated clock.
  kpse_clock_gate u_read_gate (
    .clk    (clk),
    .enable (p1_valid_q | read_active_q | tag1_valid_q | tag2_valid_q | word_valid_q | rst),
    .scan_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active_q <= 1'b0;
      stats_rd_en_q <= 1'b0;
      tag1_valid_q <= 1'b0;
      tag1_first_q <= 1'b0;
      tag1_last_q <= 1'b0;
      tag2_valid_q <= 1'b0;
      tag2_first_q <= 1'b0;
      tag2_last_q <= 1'b0;
      word_valid_q <= 1'b0;
      word_first_q <= 1'b0;
      word_last_q <= 1'b0;
      stats_busy_q <= 1'b0;
      cancelled_q <= 1'b0;
    end else begin
      // raster order over the node
      if (read_issue) begin
        if (read_node_end) begin
          read_active_q <= 1'b0;
        end else begin
          read_active_q <= 1'b1;
        end
      end
      stats_rd_en_q <= read_issue;

      // word position travels beside the read
      tag1_valid_q <= read_issue;
      tag1_first_q <= read_start;
      tag1_last_q <= read_node_end;
      tag2_valid_q <= tag1_valid_q;
      tag2_first_q <= tag1_first_q;
      tag2_last_q <= tag1_last_q;
      word_valid_q <= tag2_valid_q;
      word_first_q <= tag2_valid_q && tag2_first_q;
      word_last_q <= tag2_valid_q && tag2_last_q;

      // The accumulators and prune stay with a node from its first read to
      // its mask, also when an abandonment has cancelled its expansion.
      if (read_start) begin
        stats_busy_q <= 1'b1;
      end else if (mask_valid) begin
        stats_busy_q <= 1'b0;
      end
      if (mask_valid) begin
        cancelled_q <= 1'b0;
      end else if (cut_apply && cut_match_q && expanding_q && stats_busy_q) begin
        cancelled_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_bx_q <= '0;
      read_by_q <= '0;
      stats_rd_bank_q <= 1'b0;
      stats_rd_addr_q <= '0;
      tag1_bx_q <= '0;
      tag1_by_q <= '0;
      tag2_bx_q <= '0;
      tag2_by_q <= '0;
      word_bx_q <= '0;
      word_by_q <= '0;
      word_data_q <= '0;
    end else begin
      if (read_issue) begin
        if (read_node_end) begin
          read_bx_q <= '0;
          read_by_q <= '0;
        end else begin
          if (read_row_end) begin
            read_bx_q <= '0;
            read_by_q <= read_by_q + 4'd1;
          end else begin
            read_bx_q <= read_bx_q + 4'd1;
          end
        end
      end
      if (read_issue) begin
        stats_rd_bank_q <= ctu_parity;
        stats_rd_addr_q <= {expanding_node_q.y + read_by_q, expanding_node_q.x + read_bx_q};
      end
      tag1_bx_q <= read_bx_q;
      tag1_by_q <= read_by_q;
      tag2_bx_q <= tag1_bx_q;
      tag2_by_q <= tag1_by_q;
      word_bx_q <= tag2_bx_q;
      word_by_q <= tag2_by_q;
      if (tag2_valid_q) begin
        word_data_q <= stats_rd_data[73:0];
      end
    end
  end

  assign stats_rd_en = stats_rd_en_q;
  assign stats_rd_bank = stats_rd_bank_q;
  assign stats_rd_addr = stats_rd_addr_q;

  kpse_accum u_accum (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .word_valid(word_valid_q),
    .word_first(word_first_q),
    .word_last (word_last_q),
    .word_data (word_data_q),
    .word_bx   (word_bx_q),
    .word_by   (word_by_q),
    .node_log2w(expanding_node_q.log2w),
    .node_log2h(expanding_node_q.log2h),
    .sets      (sets),
    .sets_valid(sets_valid)
  );

  kpse_prune u_prune (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .sets            (sets),
    .sets_valid      (sets_valid),
    .node_log2w      (expanding_node_q.log2w),
    .node_log2h      (expanding_node_q.log2h),
    .node_mtt        (expanding_node_q.mtt),
    .node_middle     (expanding_node_q.middle),
    .node_load       (p1_valid_q | p2_valid_q),
    .node_busy       (stats_busy_q),
    .flat_threshold  (ctu_q.flat_threshold),
    .gain_threshold  (ctu_q.gain_threshold),
    .dir_threshold   (ctu_q.dir_threshold),
    .avail_blocks    (avail_blocks_q),
    .avail_records   (avail_records_q),
    .mask_valid      (mask_valid),
    .mask_next       (mask_next),
    .funded          (funded),
    .grant_blocks    (grant_blocks),
    .grant_records   (grant_records),
    .leftover_blocks (leftover_blocks),
    .leftover_records(leftover_records)
  );

  //--------------------------------------------------------------------
  // Funding and push jobs

  assign job_bypass = bypass_go;
  assign job_pending = funding_pending_q && !push_active_q && !cut_busy;
  assign job_forced = forced_ready_q && !push_active_q && !cut_busy;
  assign job_start = job_bypass || job_empty || job_pending || job_forced;
  assign pending_total = total_children(funded_q);

  always_comb begin
    if (job_bypass) begin
      jump = {4'd0, bypass_total} - 8'd1;
    end else if (job_pending) begin
      jump = {4'd0, pending_total};
    end else if (job_forced) begin
      jump = {5'd0, forced_count_q};
    end else begin
      jump = '0;
    end
    sp_jumped = sp_q + jump;
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      forced_quadrant[q] = quadrant_entry(node_q.x, node_q.y, node_q.log2w, node_q.log2h, node_q.depth, 2'(q),
                                          valid_w, valid_h);
    end
  end

  kpse_clock_gate u_funding_gate (
    .clk    (clk),
    .enable (mask_live | rst),
    .scan_en(scan_en),
    .gclk   (funding_clk)
  );

  always_ff @(posedge funding_clk) begin
    if (rst) begin
      funded_q <= '0;
      for (int c = 0; c < 5; c++) begin
        grant_blocks_q[c] <= '0;
        grant_records_q[c] <= '0;
      end
      leftover_blocks_q <= '0;
      leftover_records_q <= '0;
    end else begin
      if (mask_live) begin
        funded_q <= funded;
        for (int c = 0; c < 5; c++) begin
          grant_blocks_q[c] <= grant_blocks[16*c +: 16];
          grant_records_q[c] <= grant_records[9*c +: 9];
        end
        leftover_blocks_q <= leftover_blocks;
        leftover_records_q <= leftover_records;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      funding_pending_q <= 1'b0;
    end else begin
      // a mask whose children cannot go out at once waits here
      if (ctu_end || (cut_apply && cut_match_q)) begin
        funding_pending_q <= 1'b0;
      end else if (mask_live && !job_bypass && !job_empty) begin
        funding_pending_q <= 1'b1;
      end else if (job_pending) begin
        funding_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge node_clk) begin
    if (rst) begin
      forced_present_q <= '0;
      forced_priced_q <= '0;
      forced_expands_q <= '0;
      forced_log2_q <= '0;
      forced_count_q <= '0;
    end else begin
      // quadrants of a forced node that lie in the valid area
      if (p1_valid_q && node_kind_q == KIND_FORCED) begin
        for (int q = 0; q < 4; q++) begin
          forced_priced_q[q] <= forced_quadrant[q].priced;
          forced_expands_q[q] <= forced_quadrant[q].expands;
        end
        forced_present_q <= present_quadrants(node_q.x, node_q.y, node_q.log2w, node_q.log2h, valid_w, valid_h);
        case (present_quadrants(node_q.x, node_q.y, node_q.log2w, node_q.log2h, valid_w, valid_h))
          4'b1111: begin
            forced_log2_q <= 2'd2;
            forced_count_q <= 3'd4;
          end
          4'b0001: begin
            forced_log2_q <= 2'd0;
            forced_count_q <= 3'd1;
          end
          default: begin
            forced_log2_q <= 2'd1;
            forced_count_q <= 3'd2;
          end
        endcase
      end
    end
  end

  //--------------------------------------------------------------------
  // Pushes: children in stack order, one a cycle, top first

  // An abandonment does not stop a push. The entries that it has
  // still to write below the cut are live, and those above land past the
  // stack pointer, where nothing reads them.
  assign push_cancel = ctu_end;
  assign push_group_count = push_forced_q ? push_count_q : child_count(push_code_q);

  always_comb begin
    if (push_forced_q) begin
      push_entry = quadrant_entry(push_parent_q.x, push_parent_q.y, push_parent_q.log2w, push_parent_q.log2h,
                                  push_parent_q.depth, push_quadrant_q, valid_w, valid_h);
      push_entry.present_log2 = push_log2_q;
      push_entry.grant_blocks = push_grant_blocks_q;
      push_entry.grant_records = push_grant_records_q;
    end else begin
      push_entry = child_entry(push_parent_q.x, push_parent_q.y, push_parent_q.log2w, push_parent_q.log2h,
                               push_parent_q.depth, push_parent_q.mtt, push_code_q, push_index_q);
      push_entry.grant_blocks = grant_blocks_q[0];
      push_entry.grant_records = grant_records_q[0];
      for (int c = 1; c < 5; c++) begin
        if (push_code_q == 3'(c + 1)) begin
          push_entry.grant_blocks = grant_blocks_q[c];
          push_entry.grant_records = grant_records_q[c];
        end
      end
    end
    // flags of the children come from tables set when the job starts
    if (push_forced_q) begin
      push_entry.priced = push_quadrant_priced_q[push_quadrant_q];
      push_entry.expands = push_quadrant_expands_q[push_quadrant_q];
    end else begin
      push_entry.priced = 1'b1;
      push_entry.expands = (push_index_q == 2'd1) ? |(push_second_expands_q & code_bit(push_code_q)) :
                                                    |(push_first_expands_q & code_bit(push_code_q));
    end
    push_entry.index = push_index_q;
    push_entry.last = {1'b0, push_index_q} == push_group_count - 3'd1;
    push_entry.base = push_pos_q + 7'd1 + {5'd0, push_index_q} - {4'd0, push_group_count};
  end

  // The job that starts a push writes its top entry at once, so that the
  // next pop need not wait for the rest of the push.
  always_comb begin
    forced_first = quadrant_entry(forced_node_q.x, forced_node_q.y, forced_node_q.log2w, forced_node_q.log2h,
                                  forced_node_q.depth, 2'd0, valid_w, valid_h);
    forced_first.priced = forced_priced_q[0];
    forced_first.expands = forced_expands_q[0];
    forced_first.index = 2'd0;
    forced_first.last = forced_count_q == 3'd1;
    forced_first.present_log2 = forced_log2_q;
    forced_first.grant_blocks = avail_blocks_q;
    forced_first.grant_records = avail_records_q;
    forced_first.base = sp_q[6:0];
    pending_first = child_entry(expanding_node_q.x, expanding_node_q.y, expanding_node_q.log2w,
                                expanding_node_q.log2h, expanding_node_q.depth, expanding_node_q.mtt,
                                first_code(funded_q), 2'd0);
    pending_first.grant_blocks = grant_blocks_q[0];
    pending_first.grant_records = grant_records_q[0];
    for (int c = 1; c < 5; c++) begin
      if (first_code(funded_q) == 3'(c + 1)) begin
        pending_first.grant_blocks = grant_blocks_q[c];
        pending_first.grant_records = grant_records_q[c];
      end
    end
    pending_first.base = 7'(sp_q + {4'd0, pending_total} - {5'd0, child_count(first_code(funded_q))});
    if (job_bypass) begin
      lead_pos = 7'(bypass_sp - 8'd1);
      lead_entry = second_entry;
    end else if (job_pending) begin
      lead_pos = 7'(sp_q + {4'd0, pending_total} - 8'd1);
      lead_entry = pending_first;
    end else begin
      lead_pos = 7'(sp_q + {5'd0, forced_count_q} - 8'd1);
      lead_entry = forced_first;
    end
  end

  assign lead_write = job_bypass || (job_pending && funded_q != 5'd0) || job_forced;
  assign push_emit = push_active_q && !push_cancel;
  assign push_cache_write = push_emit && {1'b0, push_pos_q} < sp_q && {1'b0, push_pos_q} + 8'd4 >= sp_q &&
                            !(cut_apply && cut_match_q && push_pos_q >= cut_base_q);

  // next child: the next in the group, or the first of the next funded split
  always_comb begin
    push_next_code = push_code_q;
    push_next_index = push_index_q + 2'd1;
    push_next_remaining = push_remaining_q;
    push_more = 1'b1;
    if ({1'b0, push_index_q} + 3'd1 >= push_group_count) begin
      if (push_forced_q || push_remaining_q == 5'd0) begin
        push_more = 1'b0;
      end else begin
        push_next_code = first_code(push_remaining_q);
        push_next_index = 2'd0;
        push_next_remaining = push_remaining_q & ~code_bit(first_code(push_remaining_q));
      end
    end
  end

  kpse_clock_gate u_job_gate (
    .clk    (clk),
    .enable (job_possible | rst),
    .scan_en(scan_en),
    .gclk   (job_clk)
  );

  kpse_clock_gate u_push_gate (
    .clk    (clk),
    .enable (job_possible | push_active_q | rst),
    .scan_en(scan_en),
    .gclk   (push_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      push_active_q <= 1'b0;
      push_pos_q <= '0;
    end else if (push_cancel) begin
      push_active_q <= 1'b0;
    end else if (job_bypass) begin
      push_pos_q <= 7'(bypass_sp - 8'd2);
      if (bypass_count > 3'd2) begin
        push_active_q <= 1'b1;
      end else if (bypass_rest != 5'd0) begin
        push_active_q <= 1'b1;
      end else begin
        push_active_q <= 1'b0;
      end
    end else if (job_pending) begin
      push_active_q <= funded_q != 5'd0;
      push_pos_q <= 7'(sp_q + {4'd0, pending_total} - 8'd2);
    end else if (job_forced) begin
      push_active_q <= forced_count_q != 3'd1;
      push_pos_q <= 7'(sp_q + {5'd0, forced_count_q} - 8'd2);
    end else if (push_active_q) begin
      push_active_q <= push_more;
      push_pos_q <= push_pos_q - 7'd1;
    end
  end

  always_ff @(posedge job_clk) begin
    if (rst) begin
      push_forced_q <= 1'b0;
      push_present_q <= '0;
      push_count_q <= '0;
      push_log2_q <= '0;
      push_low_q <= '0;
      push_parent_q <= '0;
      push_grant_blocks_q <= '0;
      push_grant_records_q <= '0;
      push_first_expands_q <= '0;
      push_second_expands_q <= '0;
      push_quadrant_priced_q <= '0;
      push_quadrant_expands_q <= '0;
    end else if (!push_cancel) begin
      if (job_bypass) begin
        push_forced_q <= 1'b0;
        push_parent_q <= expanding_node_q;
        push_first_expands_q <= child_first_expands;
        push_second_expands_q <= child_second_expands;
        push_low_q <= 7'(sp_q);
      end else if (job_pending) begin
        push_forced_q <= 1'b0;
        push_parent_q <= expanding_node_q;
        push_first_expands_q <= child_first_expands;
        push_second_expands_q <= child_second_expands;
        push_low_q <= 7'(sp_q);
      end else if (job_forced) begin
        push_forced_q <= 1'b1;
        push_parent_q <= forced_node_q;
        push_quadrant_priced_q <= forced_priced_q;
        push_quadrant_expands_q <= forced_expands_q;
        push_present_q <= forced_present_q;
        push_count_q <= forced_count_q;
        push_log2_q <= forced_log2_q;
        push_grant_blocks_q <= avail_blocks_q;
        push_grant_records_q <= avail_records_q;
        push_low_q <= 7'(sp_q);
      end
    end
  end

  always_ff @(posedge push_clk) begin
    if (rst) begin
      push_code_q <= '0;
      push_index_q <= '0;
      push_remaining_q <= '0;
      push_quadrant_q <= '0;
    end else if (!push_cancel) begin
      if (job_bypass) begin
        // the second child goes to the queue top this cycle
        if (bypass_count > 3'd2) begin
          push_code_q <= bypass_code;
          push_index_q <= 2'd2;
          push_remaining_q <= bypass_rest;
        end else if (bypass_rest != 5'd0) begin
          push_code_q <= first_code(bypass_rest);
          push_index_q <= 2'd0;
          push_remaining_q <= bypass_rest & ~code_bit(first_code(bypass_rest));
        end
      end else if (job_pending) begin
        // the first child goes to the queue top this cycle
        push_code_q <= first_code(funded_q);
        push_index_q <= 2'd1;
        push_remaining_q <= funded_q & ~code_bit(first_code(funded_q));
      end else if (job_forced) begin
        // the first quadrant goes to the queue top this cycle
        push_code_q <= SPLIT_QT;
        push_index_q <= 2'd1;
        push_quadrant_q <= next_quadrant(forced_present_q, 2'd0);
      end else if (push_active_q) begin
        push_code_q <= push_next_code;
        push_index_q <= push_next_index;
        push_remaining_q <= push_next_remaining;
        push_quadrant_q <= next_quadrant(push_present_q, push_quadrant_q);
      end
    end
  end

  //--------------------------------------------------------------------
  // Queue: the top four positions in flip-flops, the rest in the memory

  // distance of each slot's window position below the stack pointer
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_distance[s] = {1'b0, sp_q[1:0] - 2'(s) - 2'd1} + 3'd1;
    end
  end

  // refill the highest window position that is neither held, read nor unwritten
  always_comb begin
    refill_pick = 1'b0;
    refill_pos = '0;
    for (int k = SLOTS; k >= 1; k--) begin
      window_pos[k-1] = 7'(sp_q - 8'(k));
      window_unwritten[k-1] = push_active_q && window_pos[k-1] >= push_low_q && window_pos[k-1] <= push_pos_q;
      window_reading[k-1] = (refill1_valid_q && refill1_pos_q == window_pos[k-1]) ||
                            (refill2_valid_q && refill2_pos_q == window_pos[k-1]);
      if (sp_q >= 8'(k) && !slot_valid_q[window_pos[k-1][1:0]] && !window_unwritten[k-1] && !window_reading[k-1]) begin
        refill_pick = 1'b1;
        refill_pos = window_pos[k-1];
      end
    end
  end

  // a returning read lands only if its position is still in the window
  assign refill_unwritten = push_active_q && refill2_pos_q >= push_low_q && refill2_pos_q <= push_pos_q;
  assign refill_write = refill2_valid_q && {1'b0, refill2_pos_q} < sp_q && {1'b0, refill2_pos_q} + 8'd4 >= sp_q &&
                        !slot_valid_q[refill2_pos_q[1:0]] && !refill_unwritten && !(cut_apply && cut_match_q) &&
                        !ctu_end && (!job_start || {1'b0, refill2_pos_q} + 8'd4 >= sp_jumped);

  always_ff @(posedge clk) begin
    if (rst) begin
      sp_q <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid_q[s] <= 1'b0;
      end
    end else if (ctu_start || ctu_end) begin
      sp_q <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid_q[s] <= 1'b0;
      end
    end else begin
      if (cut_apply && cut_match_q) begin
        sp_q <= {1'b0, cut_base_q};
      end else begin
        sp_q <= sp_jumped - {7'd0, top_go};
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (cut_apply && cut_match_q && sp_q - 8'(slot_distance[s]) >= {1'b0, cut_base_q}) begin
          slot_valid_q[s] <= 1'b0;
        end
        if (job_start && {5'd0, slot_distance[s]} + jump > 8'd4) begin
          slot_valid_q[s] <= 1'b0;
        end
        if (top_go && top_slot == 2'(s)) begin
          slot_valid_q[s] <= 1'b0;
        end
        if (refill_write && refill2_pos_q[1:0] == 2'(s)) begin
          slot_valid_q[s] <= 1'b1;
        end
        if (push_cache_write && push_pos_q[1:0] == 2'(s)) begin
          slot_valid_q[s] <= 1'b1;
        end
        if (lead_write && lead_pos[1:0] == 2'(s)) begin
          slot_valid_q[s] <= 1'b1;
        end
      end
    end
  end

  // The slots open for a refill or a push, or for any job, whose lead
  // position comes too late for the enable. One gate serves every slot,
  // because the RTL reading at sign-off maps an array to flip-flops only
  // when all its writes share one clock.
  kpse_clock_gate u_slot_gate (
    .clk    (clk),
    .enable (refill2_valid_q | push_active_q | job_possible | rst),
    .scan_en(scan_en),
    .gclk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_entry_q[s] <= '0;
      end else if (!ctu_start && !ctu_end) begin
        if (refill_write && refill2_pos_q[1:0] == 2'(s)) begin
          slot_entry_q[s] <= entry_t'(queue_rd_data);
        end
        if (push_cache_write && push_pos_q[1:0] == 2'(s)) begin
          slot_entry_q[s] <= push_entry;
        end
        if (lead_write && lead_pos[1:0] == 2'(s)) begin
          slot_entry_q[s] <= lead_entry;
        end
      end
    end
  end

  // Hold the pipeline gates open for two cycles after a reset, so that the
  // write data and message copies settle from their reset values.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q <= '1;
    end else begin
      flush_q <= {flush_q[0], 1'b0};
    end
  end

  assign flushing = |flush_q;

  // The write data follows push_entry, whose registers load only under the
  // job, push, funding and CTU gates or move with push_pos_q. The gate opens
  // in the cycle after any of them, and for a lead write.
  always_ff @(posedge clk) begin
    if (rst) begin
      source_q <= 1'b0;
    end else begin
      source_q <= job_possible || push_active_q || ctu_take;
    end
  end

  kpse_clock_gate u_write_gate (
    .clk    (clk),
    .enable (job_possible | source_q | rst | flushing),
    .scan_en(scan_en),
    .gclk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      queue_wr_data_q <= '0;
    end else begin
      if (lead_write) begin
        queue_wr_data_q <= lead_entry;
      end else begin
        queue_wr_data_q <= push_entry;
      end
    end
  end

  // memory ports
  always_ff @(posedge clk) begin
    if (rst) begin
      refill1_valid_q <= 1'b0;
      refill1_pos_q <= '0;
      refill2_valid_q <= 1'b0;
      refill2_pos_q <= '0;
      queue_rd_en_q <= 1'b0;
      queue_rd_addr_q <= '0;
      queue_wr_en_q <= 1'b0;
      queue_wr_addr_q <= '0;
    end else begin
      refill1_valid_q <= refill_pick && searching_q && !ctu_end;
      refill1_pos_q <= refill_pos;
      refill2_valid_q <= refill1_valid_q;
      refill2_pos_q <= refill1_pos_q;
      queue_rd_en_q <= refill_pick && searching_q && !ctu_end;
      queue_rd_addr_q <= refill_pos;
      queue_wr_en_q <= push_emit || lead_write;
      if (lead_write) begin
        queue_wr_addr_q <= lead_pos;
      end else begin
        queue_wr_addr_q <= push_pos_q;
      end
    end
  end

  assign queue_rd_en = queue_rd_en_q;
  assign queue_rd_addr = queue_rd_addr_q;
  assign queue_wr_en = queue_wr_en_q;
  assign queue_wr_addr = queue_wr_addr_q;
  assign queue_wr_data = queue_wr_data_q;

  //--------------------------------------------------------------------
  // Abandonment

  // Messages of another parity, or arriving outside a search, name no
  // split of the CTU being searched and are dropped on arrival.
  assign abandon_push = abandon_valid_q && searching_q && abandon_q.parity == ctu_parity;
  assign abandon_pop = cut_ready;
  assign cut_message = abandon_fifo_q[abandon_head_q];
  assign cut_apply = cut_state_q == CUT_APPLY;
  // level of the path that the message names
  always_comb begin
    cut_index = path_index_q[0];
    cut_split = path_split_q[0];
    cut_base = path_base_q[0];
    cut_below_blocks = path_below_blocks_q[0];
    cut_below_records = path_below_records_q[0];
    for (int d = 1; d < LEVELS; d++) begin
      if (cut_message_q.depth == 3'(d)) begin
        cut_index = path_index_q[d];
        cut_split = path_split_q[d];
        cut_base = path_base_q[d];
        cut_below_blocks = path_below_blocks_q[d];
        cut_below_records = path_below_records_q[d];
      end
    end
  end

  // A message is matched in a cycle without a pop once the popped nodes
  // have reached the path and the allowances, and no job moves the queue.
  // It is not matched just ahead of a mask, whose pop the apply cycle would
  // otherwise take.
  assign cut_ready = cut_state_q == CUT_WAIT && drained && !mask_valid && !mask_next && !job_start &&
                     !funding_pending_q && !forced_ready_q && !pop_go;

  assign cut_match = cut_message_q.parity == ctu_parity && cut_message_q.depth < path_depth_q &&
                     cut_index == cut_message_q.index && cut_split == cut_message_q.group;

  // The message queue opens on any arriving message. The parity term of
  // abandon_push reads ctu_q, which sits on a gated clock.
  kpse_clock_gate u_abandon_gate (
    .clk    (clk),
    .enable ((abandon_valid_q & searching_q) | rst),
    .scan_en(scan_en),
    .gclk   (abandon_clk)
  );

  assign cut_waiting = cut_state_q == CUT_WAIT;

  kpse_clock_gate u_cut_gate (
    .clk    (clk),
    .enable (cut_waiting | rst),
    .scan_en(scan_en),
    .gclk   (cut_clk)
  );

  always_ff @(posedge abandon_clk) begin
    if (rst) begin
      for (int i = 0; i < ABANDON_SLOTS; i++) begin
        abandon_fifo_q[i] <= '0;
      end
    end else if (!ctu_end && !ctu_start) begin
      if (abandon_push) begin
        abandon_fifo_q[abandon_tail_q] <= abandon_q;
      end
    end
  end

  // The head stays put until it is matched, since only the match pops it,
  // so its copy needs a clock only after the head entry or pointer moved.
  kpse_clock_gate u_message_gate (
    .clk    (clk),
    .enable (head_moved_q | rst | flushing),
    .scan_en(scan_en),
    .gclk   (message_clk)
  );

  always_ff @(posedge message_clk) begin
    if (rst) begin
      cut_message_q <= '0;
    end else begin
      cut_message_q <= cut_message;
    end
  end

  always_ff @(posedge cut_clk) begin
    if (rst) begin
      cut_match_q <= 1'b0;
      cut_level_q <= '0;
      cut_base_q <= '0;
      cut_below_blocks_q <= '0;
      cut_below_records_q <= '0;
      cut_removed_blocks_q <= '0;
      cut_removed_records_q <= '0;
      cut_carry_blocks_q <= '0;
      cut_carry_records_q <= '0;
    end else if (!ctu_end && !ctu_start) begin
      if (cut_ready) begin
        cut_match_q <= cut_match;
        cut_level_q <= cut_message_q.depth;
        cut_base_q <= cut_base;
        cut_below_blocks_q <= cut_below_blocks;
        cut_below_records_q <= cut_below_records;
        cut_removed_blocks_q <= prefix_sum(queued_blocks_q, ~cut_below_blocks, 1'b1);
        cut_removed_records_q <= queued_records_q - cut_below_records;
        cut_carry_blocks_q <= prefix_sum(carry_blocks_q, expanding_q ? avail_blocks_q : 16'd0, 1'b0);
        cut_carry_records_q <= carry_records_q + (expanding_q ? avail_records_q : 9'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abandon_q <= '0;
      abandon_valid_q <= 1'b0;
      abandon_head_q <= '0;
      abandon_tail_q <= '0;
      abandon_count_q <= '0;
      cut_state_q <= CUT_IDLE;
      head_moved_q <= 1'b0;
    end else begin
      abandon_valid_q <= abandon_valid;
      abandon_q <= abandon;
      head_moved_q <= abandon_push || abandon_pop || ctu_start || ctu_end;

      if (ctu_end || ctu_start) begin
        abandon_head_q <= '0;
        abandon_tail_q <= '0;
        abandon_count_q <= '0;
        cut_state_q <= CUT_IDLE;
      end else begin
        if (abandon_push) begin
          abandon_tail_q <= abandon_tail_q + 3'd1;
        end
        if (abandon_pop) begin
          abandon_head_q <= abandon_head_q + 3'd1;
        end
        abandon_count_q <= abandon_count_q + {3'd0, abandon_push} - {3'd0, abandon_pop};

        // Pops go on while a message waits; only a matched cut takes the
        // pop stage, in its apply cycle.
        case (cut_state_q)
          CUT_IDLE: begin
            if (abandon_count_q != 4'd0) begin
              cut_state_q <= CUT_WAIT;
            end
          end
          CUT_WAIT: begin
            if (cut_ready) begin
              cut_state_q <= CUT_APPLY;
            end
          end
          default: begin
            cut_state_q <= CUT_IDLE;
          end
        endcase
      end
    end
  end

  //--------------------------------------------------------------------
  // Requests and events

  assign req_new = {2'b00, ctu_q.number, pop_entry.log2h, pop_entry.log2w, pop_entry.y, pop_entry.x};
  assign req_push = pop_go && pop_entry.priced;
  assign req_take = req_head_valid_q && req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_head_valid_q <= 1'b0;
      req_head_data_q <= '0;
      req_tail_valid_q <= 1'b0;
      credit_q <= '0;
    end else begin
      credit_q <= credit_q + {4'd0, req_push} - {4'd0, res_last_taken};
      if (!req_head_valid_q || req_take) begin
        if (req_tail_valid_q) begin
          req_head_data_q <= req_tail_data_q;
          req_tail_valid_q <= req_push;
        end else begin
          req_head_valid_q <= req_push;
          req_head_data_q <= req_new;
        end
      end else if (req_push) begin
        req_tail_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge pop_clk) begin
    if (rst) begin
      req_tail_data_q <= '0;
    end else begin
      if (!req_head_valid_q || req_take) begin
        if (req_tail_valid_q) begin
          req_tail_data_q <= req_new;
        end
      end else if (req_push) begin
        req_tail_data_q <= req_new;
      end
    end
  end

  assign req_valid = req_head_valid_q;
  assign req_data = req_head_data_q;

  always_comb begin
    pop_event = '0;
    pop_event.parity = ctu_parity;
    pop_event.priced = pop_entry.priced;
    pop_event.last = pop_entry.last;
    pop_event.depth = pop_entry.depth;
    pop_event.group = pop_entry.group;
    pop_event.valid_w = ctu_q.valid_w;
    pop_event.valid_h = ctu_q.valid_h;
    pop_event.number = ctu_q.number;
    end_event = '0;
    end_event.end_ctu = 1'b1;
    end_event.parity = ctu_parity;
    end_event.error = ctu_q.error;
    end_event.valid_w = ctu_q.valid_w;
    end_event.valid_h = ctu_q.valid_h;
    end_event.number = ctu_q.number;
  end

  assign end_go = end_pending_q && event_free && !pop_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid_q <= 1'b0;
    end else begin
      if (pop_go) begin
        event_valid_q <= 1'b1;
      end else if (end_go) begin
        event_valid_q <= 1'b1;
      end else if (event_ready) begin
        event_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge pop_clk) begin
    if (rst) begin
      event_data_q <= '0;
    end else begin
      if (pop_go) begin
        event_data_q <= pop_event;
      end else if (end_go) begin
        event_data_q <= end_event;
      end
    end
  end

  assign event_valid = event_valid_q;
  assign event_data = event_data_q;

  //--------------------------------------------------------------------
  // Loop monitor: from a registered mask to the registered first word of
  // the next expanded node

  // A leaf pop takes the pop stage for its own cycle and a stall is set by
  // the ports, so neither counts against the loop. A mask that meets a
  // stall pushes its first child through the queue a cycle later, and that
  // cycle is the stall's too. A forced node restarts the count when its
  // children go out, because their shares wait for its allowance. A cut
  // ends the measurement in its apply cycle, which takes the pop stage,
  // and a cancelled node keeps the accumulators until its mask.
  assign loop_start = mask_live || job_forced;
  assign loop_excused = (pop_go && pop_kind == KIND_LEAF) || pop_stalled || job_pending;
  assign loop_check = loop_active_q && word_valid_q && word_first_q;
  assign loop_abort = cut_busy || cancelled_q || !searching_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_active_q <= 1'b0;
      loop_cycles_q <= '0;
    end else if (loop_abort || loop_check) begin
      loop_active_q <= 1'b0;
      loop_cycles_q <= '0;
    end else if (loop_start) begin
      loop_active_q <= 1'b1;
      loop_cycles_q <= loop_excused ? 4'd0 : 4'd1;
    end else if (loop_active_q && !loop_excused && loop_cycles_q != 4'hF) begin
      loop_cycles_q <= loop_cycles_q + 4'd1;
    end
  end

  //--------------------------------------------------------------------
  // Assertions

  loop_within_limit: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    loop_check |-> loop_cycles_q <= 4'(LOOP_LIMIT));

  // The entry below the cut stays in its slot when the window held it.
  cut_keeps_next: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cut_apply && cut_match_q && !ctu_end && cut_base_q != 7'd0 && {1'b0, cut_base_q} + 8'd4 > sp_q &&
      slot_valid_q[2'(cut_base_q - 7'd1)] |=> top_valid);

  queue_within_depth: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    sp_q <= 8'(QUEUE_DEPTH));

  // A push writes at most 13 entries after it starts, while the next mask
  // comes at least 6 cycles plus the words and the accumulator and prune
  // latencies after the next pop; the funding registers are reused then.
  push_done_at_mask: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    mask_live |-> !push_active_q);

  allowance_ready_at_sets: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    sets_valid && !cancelled_q |-> drained);

  one_allowance_update: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(job_start && p3_valid_q) && !(cut_apply && cut_match_q && (job_start || p3_valid_q)));

  grant_covers_minimum: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p1_valid_q |-> !share_blocks_short && !share_records_diff[9]);

  depth_within_path: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p1_valid_q |-> node_q.depth <= 3'(LEVELS));

  forced_split_is_quad: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    p1_valid_q && node_kind_q == KIND_FORCED |->
      node_q.log2w == node_q.log2h && node_q.log2w != 3'd0 && node_q.mtt == 2'd0);

  abandon_fifo_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    abandon_push |-> abandon_count_q != 4'(ABANDON_SLOTS) || abandon_pop);

  credits_within_limit: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    credit_q <= 5'(MAX_OUTSTANDING));

  request_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    req_valid && !req_ready |=> req_valid && $stable(req_data));

  event_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    event_valid && !event_ready |=> event_valid && $stable(event_data));

endmodule
