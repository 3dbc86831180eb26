// Decision unit

module kpse_decide
  import kpse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  event_t      event_data,
  input  logic        event_valid,
  output logic        event_ready,

  input  logic        cost_valid,
  output logic        cost_ready,
  input  logic [23:0] cost_value,

  output abandon_t    abandon,
  output logic        abandon_valid,

  output logic        record_wr_en,
  output logic        record_wr_bank,
  output logic [7:0]  record_wr_addr,
  output logic [31:0] record_wr_data,

  output logic        done_valid,
  input  logic        done_ready,
  output logic        done_parity,
  output logic [8:0]  done_count,
  output logic        done_error,
  output logic [3:0]  done_valid_w,
  output logic [3:0]  done_valid_h,
  output logic [15:0] done_number
);

  // Records
  //
  //   Bits     Field   Value
  //   [23:0]   COST    best cost of the node's subtree
  //   [28:24]  CODE    6 * (GROUP - 1) + SPLIT, or SPLIT for the CTU
  //   [31:29]  DEPTH   depth in the popped tree, 0 for the CTU
  //
  // GROUP is the split code through which the node was pushed (1 to 5) and
  // SPLIT its best split (0 to 5). A record is written at address pop index
  // of bank parity when its node closes.

  localparam int EVENT_DEPTH = 32;
  localparam int ENDING_DEPTH = 4;
  localparam int LEVELS = DEEPEST + 1;
  // Only a parent needs group fields. A node at the deepest level has no
  // children, and its best cost is its own.
  localparam int PARENT_LEVELS = DEEPEST;
  localparam logic [23:0] COST_MAX = 24'hFFFFFF;

  // event fields kept for every event
  typedef struct packed {
    logic       end_ctu;
    logic       parity;
    logic       priced;
    logic       last;
    logic [2:0] depth;
    logic [2:0] group;
  } step_t;

  // event fields kept for end events
  typedef struct packed {
    logic        error;
    logic [3:0]  valid_w;
    logic [3:0]  valid_h;
    logic [15:0] number;
  } ending_t;

  function automatic logic [4:0] group_base(input logic [2:0] group);
    case (group)
      SPLIT_BT_H: return 5'd6;
      SPLIT_BT_V: return 5'd12;
      SPLIT_TT_H: return 5'd18;
      SPLIT_TT_V: return 5'd24;
      default: return 5'd0;
    endcase
  endfunction

  logic event_take;
  logic head_pop;
  logic head_load;
  logic do_close;
  logic do_open;
  logic do_finish;

  assign event_take = event_valid & event_ready;

  // Queue the events

  logic       head_clk;
  logic       ending_clk;
  logic       event_clk;
  step_t      event_q [EVENT_DEPTH];
  logic [4:0] event_wr_ptr_q;
  logic [4:0] event_rd_ptr_q;
  logic [5:0] event_count_q;
  logic [5:0] event_count_next;
  ending_t    ending_q [ENDING_DEPTH];
  logic [1:0] ending_wr_ptr_q;
  logic [1:0] ending_rd_ptr_q;
  logic [2:0] ending_count_q;
  logic [2:0] ending_count_next;
  step_t      head_q;
  logic       head_valid_q;
  ending_t    ending_head;

  assign head_load = (!head_valid_q | head_pop) & (event_count_q != 6'd0);
  assign event_count_next = event_count_q + {5'd0, event_take} - {5'd0, head_load};
  assign ending_count_next = ending_count_q + {2'd0, event_take & event_data.end_ctu} - {2'd0, do_finish};
  assign ending_head = ending_q[ending_rd_ptr_q];

  // The write pointer, the count and the head drive gate enables, so they
  // stay on the free clock. event_ready rises after reset without a load.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_wr_ptr_q <= 5'd0;
      event_count_q <= 6'd0;
      head_valid_q <= 1'b0;
      event_ready <= 1'b0;
    end else begin
      if (event_take) begin
        event_wr_ptr_q <= event_wr_ptr_q + 5'd1;
      end
      event_count_q <= event_count_next;
      if (head_load) begin
        head_valid_q <= 1'b1;
      end else if (head_pop) begin
        head_valid_q <= 1'b0;
      end
      event_ready <= (event_count_next < 6'(EVENT_DEPTH)) & (ending_count_next < 3'(ENDING_DEPTH));
    end
  end

  // head, qualified by head_valid_q
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= event_q[event_rd_ptr_q];
    end
  end

  kpse_clock_gate u_head_gate (
    .clk    (clk),
    .enable (event_take | head_load | head_pop | rst),
    .scan_en(scan_en),
    .gclk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      event_rd_ptr_q <= 5'd0;
      ending_wr_ptr_q <= 2'd0;
      ending_rd_ptr_q <= 2'd0;
      ending_count_q <= 3'd0;
    end else begin
      if (event_take & event_data.end_ctu) begin
        ending_wr_ptr_q <= ending_wr_ptr_q + 2'd1;
      end
      if (head_load) begin
        event_rd_ptr_q <= event_rd_ptr_q + 5'd1;
      end
      if (do_finish) begin
        ending_rd_ptr_q <= ending_rd_ptr_q + 2'd1;
      end
      ending_count_q <= ending_count_next;
    end
  end

  // Queue entries, qualified by the pointers. One gate serves the whole
  // array, because the RTL reading at sign-off maps an array to flip-flops
  // only when all its writes share one clock.
  kpse_clock_gate u_event_gate (
    .clk    (clk),
    .enable (event_take | rst),
    .scan_en(scan_en),
    .gclk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (event_take) begin
      event_q[event_wr_ptr_q] <= {event_data.end_ctu, event_data.parity, event_data.priced, event_data.last, event_data.depth, event_data.group};
    end
  end

  kpse_clock_gate u_ending_gate (
    .clk    (clk),
    .enable ((event_take & event_data.end_ctu) | rst),
    .scan_en(scan_en),
    .gclk   (ending_clk)
  );

  // end entries, qualified by the pointers
  always_ff @(posedge ending_clk) begin
    if (event_take & event_data.end_ctu) begin
      ending_q[ending_wr_ptr_q] <= {event_data.error, event_data.valid_w, event_data.valid_h, event_data.number};
    end
  end

  // Act on the head event

  logic [2:0] open_count_q;
  logic       pass_q;
  logic [2:0] close_limit;
  logic       need_close;
  logic       free;

  // An event at depth d first closes every open node at depth d or deeper,
  // one a cycle, each followed by a pass to its parent.
  assign close_limit = head_q.end_ctu ? 3'd0 : head_q.depth;
  assign need_close = open_count_q > close_limit;
  assign free = head_valid_q & !pass_q;

  assign do_close = free & need_close;
  assign do_open = free & !need_close & !head_q.end_ctu & (!head_q.priced | cost_valid);
  assign do_finish = free & !need_close & head_q.end_ctu & (!done_valid | done_ready);
  assign cost_ready = free & !need_close & !head_q.end_ctu & head_q.priced;
  assign head_pop = do_open | do_finish;

  // Events open each node directly under an open parent
  open_under_parent : assert property (@(posedge clk) disable iff (rst !== 1'b0) do_open |-> head_q.depth == open_count_q);

  // Stack of open nodes by depth

  logic [7:0]  level_index_q [LEVELS];
  logic [23:0] level_best_q [LEVELS];
  logic        level_best_valid_q [LEVELS];
  logic [2:0]  level_origin_q [LEVELS];
  logic        level_last_q [LEVELS];

  // parent levels only
  logic        level_priced_q [PARENT_LEVELS];
  logic [23:0] level_own_q [PARENT_LEVELS];
  logic [2:0]  level_split_q [PARENT_LEVELS];
  logic [2:0]  level_group_q [PARENT_LEVELS];
  logic [23:0] level_sum_q [PARENT_LEVELS];
  logic        level_abandoned_q [PARENT_LEVELS];

  // Close the deepest node

  // The closing node and its parent are selected by one-hot registers that
  // follow open_count_q, so that no decoder lies before the subtractions.
  // The parent's select is kept in two copies to halve its load.
  logic [2:0]  top;
  logic [2:0]  top_parent;
  logic [2:0]  open_count_next;
  logic [2:0]  top_next;
  logic [LEVELS-1:0] top_select_q;
  logic [PARENT_LEVELS-1:0] parent_select_q [2];
  logic [7:0]  top_index;
  logic        top_best_valid;
  logic [23:0] top_best;
  logic [2:0]  top_split;
  logic [2:0]  top_origin;
  logic        top_last;
  logic [23:0] parent_own;
  logic [23:0] parent_best;
  logic [23:0] parent_sum;
  logic [23:0] final_cost;
  logic [2:0]  final_split;
  logic [4:0]  final_code;

  assign top = open_count_q - 3'd1;
  assign top_parent = (top == 3'd0) ? 3'd0 : top - 3'd1;

  // select the closing node and its parent, as AND-OR multiplexers that
  // never index past the stack
  always_comb begin
    top_index = 8'd0;
    top_best_valid = 1'b0;
    top_best = 24'd0;
    top_split = SPLIT_NONE;
    top_origin = SPLIT_NONE;
    top_last = 1'b0;
    parent_own = 24'd0;
    parent_best = 24'd0;
    parent_sum = 24'd0;
    for (int level = 0; level < LEVELS; level++) begin
      if (top_select_q[level]) begin
        top_index = level_index_q[level];
        top_best_valid = level_best_valid_q[level];
        top_best = level_best_q[level];
        top_origin = level_origin_q[level];
        top_last = level_last_q[level];
      end
    end
    for (int level = 0; level < PARENT_LEVELS; level++) begin
      if (top_select_q[level]) begin
        top_split = level_split_q[level];
      end
      if (parent_select_q[0][level]) begin
        parent_own = level_own_q[level];
        parent_sum = level_sum_q[level];
      end
      if (parent_select_q[1][level]) begin
        parent_best = level_best_q[level];
      end
    end
  end

  // A node with neither its own cost nor a complete group has cost
  // COST_MAX and split 0.
  assign final_cost = top_best_valid ? top_best : COST_MAX;
  assign final_split = top_best_valid ? top_split : SPLIT_NONE;
  assign final_code = (top == 3'd0) ? {2'd0, final_split} : group_base(top_origin) + {2'd0, final_split};

  // Pass the best cost to the parent

  logic        close_clk;
  logic        abandon_clk;
  logic [2:0]  pass_level_q;
  logic [23:0] pass_cost_q;
  logic        pass_last_q;
  logic [23:0] pass_sum_q;
  logic [25:0] pass_own_margin_q;
  logic [25:0] pass_best_margin_q;
  logic [24:0] sum_total;
  logic [23:0] sum_new;
  logic [13:0] own_gap_low;
  logic [12:0] own_gap_high;
  logic [25:0] best_gap;
  logic        pass_abandoned;
  logic        pass_best_valid;
  logic        pass_priced;
  logic [2:0]  pass_group;
  logic [7:0]  pass_index;
  logic        group_open;
  logic        fold;
  logic        abandon_check;
  logic        abandon_now;
  logic        abandon_check_q;
  logic        abandon_borrow_q;

  // select the parent's flags
  always_comb begin
    pass_abandoned = 1'b0;
    pass_best_valid = 1'b0;
    pass_priced = 1'b0;
    pass_group = SPLIT_NONE;
    pass_index = 8'd0;
    for (int level = 0; level < PARENT_LEVELS; level++) begin
      if (pass_level_q == 3'(level)) begin
        pass_abandoned = level_abandoned_q[level];
        pass_best_valid = level_best_valid_q[level];
        pass_priced = level_priced_q[level];
        pass_group = level_group_q[level];
        pass_index = level_index_q[level];
      end
    end
  end

  // The comparisons use the unsaturated sum. Saturation cannot change them,
  // because the own and best costs are never above COST_MAX. The margins
  // from the running sum to the own and best costs are taken at the close,
  // so that each comparison here is one subtraction. The abandonment's
  // subtraction takes its low 13 bits in the pass and its high bits in the
  // cycle after, from the same registers, which no close can change before
  // then.
  assign sum_total = {1'b0, pass_sum_q} + {1'b0, pass_cost_q};
  assign sum_new = sum_total[24] ? COST_MAX : sum_total[23:0];
  assign best_gap = {2'd0, pass_cost_q} - pass_best_margin_q;
  assign group_open = !pass_abandoned;
  assign fold = pass_last_q & group_open & (!pass_best_valid | best_gap[25]);
  assign abandon_check = !pass_last_q & group_open & pass_priced;
  assign own_gap_low = {1'b0, pass_cost_q[12:0]} - {1'b0, pass_own_margin_q[12:0]};
  assign own_gap_high = {2'd0, pass_cost_q[23:13]} - pass_own_margin_q[25:13] - {12'd0, abandon_borrow_q};
  assign abandon_now = abandon_check_q & !own_gap_high[12];

  always_ff @(posedge clk) begin
    if (rst) begin
      abandon_check_q <= 1'b0;
    end else begin
      abandon_check_q <= pass_q & abandon_check;
    end
  end

  // borrow of the low bits, qualified by abandon_check_q
  always_ff @(posedge clk) begin
    abandon_borrow_q <= own_gap_low[13];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_q <= 1'b0;
    end else if (do_close) begin
      pass_q <= top != 3'd0;
    end else begin
      pass_q <= 1'b0;
    end
  end

  // The parent level drives gate enables, so it stays on the free clock.
  always_ff @(posedge clk) begin
    if (do_close) begin
      pass_level_q <= top_parent;
    end
  end

  kpse_clock_gate u_close_gate (
    .clk    (clk),
    .enable (do_close | rst),
    .scan_en(scan_en),
    .gclk   (close_clk)
  );

  // closing child and parent costs, qualified by pass_q
  always_ff @(posedge close_clk) begin
    if (do_close) begin
      pass_cost_q <= final_cost;
      pass_last_q <= top_last;
      pass_sum_q <= parent_sum;
      pass_own_margin_q <= {2'd0, parent_own} - {2'd0, parent_sum};
      pass_best_margin_q <= {2'd0, parent_best} - {2'd0, parent_sum};
    end
  end

  // Update the stack

  logic       stack_clk;
  logic [8:0] pop_count_q;
  logic       ctu_parity_q;

  always_comb begin
    if (do_close) begin
      open_count_next = top;
    end else if (do_open) begin
      open_count_next = head_q.depth + 3'd1;
    end else begin
      open_count_next = open_count_q;
    end
  end

  assign top_next = open_count_next - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_count_q <= 3'd0;
    end else begin
      open_count_q <= open_count_next;
    end
  end

  // The selects load in every cycle, but without a close or an open they
  // already hold the decode of open_count_q - 1, so the gate may stay shut.
  kpse_clock_gate u_stack_gate (
    .clk    (clk),
    .enable (do_close | do_open | do_finish | rst),
    .scan_en(scan_en),
    .gclk   (stack_clk)
  );

  always_ff @(posedge stack_clk) begin
    if (rst) begin
      top_select_q <= '0;
      parent_select_q <= '{default: '0};
      pop_count_q <= 9'd0;
      ctu_parity_q <= 1'b0;
    end else begin
      for (int level = 0; level < LEVELS; level++) begin
        top_select_q[level] <= top_next == 3'(level);
      end
      for (int level = 0; level < PARENT_LEVELS; level++) begin
        for (int copy = 0; copy < 2; copy++) begin
          parent_select_q[copy][level] <= (top_next == 3'd0) ? level == 0 : top_next - 3'd1 == 3'(level);
        end
      end
      if (do_open) begin
        pop_count_q <= pop_count_q + 9'd1;
        ctu_parity_q <= head_q.parity;
      end else if (do_finish) begin
        pop_count_q <= 9'd0;
      end
    end
  end

  logic level_clk;

  // One gate serves every level, because the RTL reading at sign-off maps
  // an array to flip-flops only when all its writes share one clock. Take
  // abandon_check_q in place of abandon_now, which ends in a subtraction;
  // the loads below keep the exact conditions.
  kpse_clock_gate u_level_gate (
    .clk    (clk),
    .enable (do_open | pass_q | abandon_check_q | rst),
    .scan_en(scan_en),
    .gclk   (level_clk)
  );

  // stack levels, qualified by open_count_q
  always_ff @(posedge level_clk) begin
    for (int level = 0; level < LEVELS; level++) begin
      if (do_open && head_q.depth == 3'(level)) begin
        level_index_q[level] <= pop_count_q[7:0];
        level_best_q[level] <= cost_value;
        level_best_valid_q[level] <= head_q.priced;
        level_origin_q[level] <= head_q.group;
        level_last_q[level] <= head_q.last;
      end
    end

    for (int level = 0; level < PARENT_LEVELS; level++) begin
      // An abandonment is marked at its level in the cycle after the pass,
      // still before the next pass can read it. A new group that opens at
      // the level in that cycle clears the mark, since it belongs to the old.
      if (abandon_now && pass_level_q == 3'(level)) begin
        level_abandoned_q[level] <= 1'b1;
      end
      if (do_open && head_q.depth == 3'(level)) begin
        level_priced_q[level] <= head_q.priced;
        level_own_q[level] <= cost_value;
        level_split_q[level] <= SPLIT_NONE;
        level_group_q[level] <= SPLIT_NONE;
      end
      // start a new group at the parent
      if (do_open && head_q.depth == 3'(level + 1) && level_group_q[level] != head_q.group) begin
        level_group_q[level] <= head_q.group;
        level_sum_q[level] <= 24'd0;
        level_abandoned_q[level] <= 1'b0;
      end
      if (pass_q && pass_level_q == 3'(level)) begin
        level_sum_q[level] <= sum_new;
        if (fold) begin
          level_best_q[level] <= sum_new;
          level_best_valid_q[level] <= 1'b1;
          level_split_q[level] <= level_group_q[level];
        end
      end
    end
  end

  // Write records and abandonments

  always_ff @(posedge clk) begin
    if (rst) begin
      record_wr_en <= 1'b0;
      abandon_valid <= 1'b0;
    end else begin
      record_wr_en <= do_close;
      abandon_valid <= abandon_now;
    end
  end

  // record fields, qualified by record_wr_en
  always_ff @(posedge close_clk) begin
    if (do_close) begin
      record_wr_bank <= ctu_parity_q;
      record_wr_addr <= top_index;
      record_wr_data <= {top, final_code, final_cost};
    end
  end

  kpse_clock_gate u_abandon_gate (
    .clk    (clk),
    .enable (pass_q | rst),
    .scan_en(scan_en),
    .gclk   (abandon_clk)
  );

  // message fields, qualified by abandon_valid
  always_ff @(posedge abandon_clk) begin
    if (pass_q) begin
      abandon <= {ctu_parity_q, pass_level_q, pass_index, pass_group};
    end
  end

  // Hand the CTU to the drain

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else if (do_finish) begin
      done_valid <= 1'b1;
    end else if (done_ready) begin
      done_valid <= 1'b0;
    end
  end

  logic done_clk;

  kpse_clock_gate u_done_gate (
    .clk    (clk),
    .enable (do_finish | rst),
    .scan_en(scan_en),
    .gclk   (done_clk)
  );

  // CTU fields, qualified by done_valid
  always_ff @(posedge done_clk) begin
    if (do_finish) begin
      done_parity <= head_q.parity;
      done_count <= ending_head.error ? 9'd0 : pop_count_q;
      done_error <= ending_head.error;
      done_valid_w <= ending_head.valid_w;
      done_valid_h <= ending_head.valid_h;
      done_number <= ending_head.number;
    end
  end

endmodule
