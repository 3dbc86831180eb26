// Tree drain

module kpse_drain
  import kpse_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        done_valid,
  output logic        done_ready,
  input  logic        done_parity,
  input  logic [8:0]  done_count,
  input  logic        done_error,
  input  logic [3:0]  done_valid_w,
  input  logic [3:0]  done_valid_h,
  input  logic [15:0] done_number,

  output logic        record_rd_en,
  output logic        record_rd_bank,
  output logic [7:0]  record_rd_addr,
  input  logic [31:0] record_rd_data,

  output logic        tree_tvalid,
  input  logic        tree_tready,
  output logic [63:0] tree_tdata,
  output logic        tree_tlast,

  output logic        tree_done,
  output logic        tree_done_parity,
  output logic [15:0] ctu_count
);

  localparam int BEAT_DEPTH = 4;

  // Only a parent needs a stack level, and no node below depth 5 exists.
  localparam int PARENT_LEVELS = DEEPEST;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_FINISH,
    STATE_LAST
  } state_t;

  // one node of the chosen tree
  typedef struct packed {
    logic [23:0] cost;
    logic [2:0]  split;
    logic [2:0]  depth;
    logic [2:0]  log_h;
    logic [2:0]  log_w;
    logic [3:0]  y;
    logic [3:0]  x;
  } node_t;

  typedef struct packed {
    logic  last;
    node_t node;
  } beat_t;

  // (1 << log_size) >> shift, in units of 8 samples
  function automatic logic [3:0] span(input logic [2:0] log_size, input int shift);
    logic [4:0] size;
    size = 5'd1 << log_size;
    return 4'(size >> shift);
  endfunction

  state_t      state_q;
  logic        ctu_parity_q;
  logic [8:0]  ctu_records_q;
  logic [15:0] ctu_number_q;
  logic [3:0]  valid_w_q;
  logic        take_done;
  logic        last_taken;

  assign done_ready = state_q == STATE_IDLE;
  assign take_done = done_valid & done_ready;
  assign last_taken = tree_tvalid & tree_tready & tree_tlast;

  // Read the records

  logic       read_clk;
  logic [8:0] read_next_q;
  logic       fetch_valid_q;
  logic       record_valid_q;
  logic       place_valid_q;
  logic [2:0] beat_count_q;
  logic [3:0] in_flight;
  logic       issue;
  logic       pipe_empty;

  // Every record in flight may push one beat, so reads stop while the
  // queue could not take them all.
  assign in_flight = 4'(record_rd_en) + 4'(fetch_valid_q) + 4'(record_valid_q) + 4'(place_valid_q);
  assign issue = (state_q == STATE_READ) & (read_next_q != ctu_records_q) & (4'(beat_count_q) + in_flight < 4'(BEAT_DEPTH));
  assign pipe_empty = !record_rd_en & !fetch_valid_q & !record_valid_q & !place_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_rd_en <= 1'b0;
      fetch_valid_q <= 1'b0;
      record_valid_q <= 1'b0;
    end else begin
      record_rd_en <= issue;
      fetch_valid_q <= record_rd_en;
      record_valid_q <= fetch_valid_q;
    end
  end

  // Open the gate for the whole read state and keep issue inside, because
  // issue ends in a compare and a sum.
  kpse_clock_gate u_read_gate (
    .clk    (clk),
    .enable ((state_q == STATE_READ) | take_done | rst),
    .scan_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_next_q <= 9'd0;
    end else if (take_done) begin
      read_next_q <= 9'd0;
    end else if (issue) begin
      read_next_q <= read_next_q + 9'd1;
    end
  end

  // read address, qualified by record_rd_en
  always_ff @(posedge read_clk) begin
    if (issue) begin
      record_rd_bank <= ctu_parity_q;
      record_rd_addr <= read_next_q[7:0];
    end
  end

  // record, qualified by record_valid_q
  logic        record_clk;
  logic [31:0] record_q;

  kpse_clock_gate u_record_gate (
    .clk    (clk),
    .enable (fetch_valid_q | rst),
    .scan_en(scan_en),
    .gclk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (fetch_valid_q) begin
      record_q <= record_rd_data;
    end
  end

  // Stack by depth

  logic [2:0] level_split_q [PARENT_LEVELS];
  logic       level_chosen_q [PARENT_LEVELS];
  logic [2:0] level_group_q [PARENT_LEVELS];
  logic [1:0] level_ordinal_q [PARENT_LEVELS];
  logic [3:0] level_x_q [PARENT_LEVELS];
  logic [3:0] level_y_q [PARENT_LEVELS];
  logic [2:0] level_log_w_q [PARENT_LEVELS];
  logic [2:0] level_log_h_q [PARENT_LEVELS];
  logic       level_right_in_q [PARENT_LEVELS];

  // Decode the record, its ordinal and choice

  logic [23:0] record_cost;
  logic [4:0]  record_code;
  logic [2:0]  record_depth;
  logic [2:0]  record_group;
  logic [4:0]  group_base;
  logic [2:0]  record_split;
  logic [2:0]  parent;
  logic        same_group;
  logic [1:0]  ordinal;
  logic        chosen;

  assign record_cost = record_q[23:0];
  assign record_code = record_q[28:24];
  assign record_depth = record_q[31:29];

  // CODE is 6 * (GROUP - 1) + SPLIT
  always_comb begin
    if (record_code >= 5'd24) begin
      record_group = SPLIT_TT_V;
      group_base = 5'd24;
    end else if (record_code >= 5'd18) begin
      record_group = SPLIT_TT_H;
      group_base = 5'd18;
    end else if (record_code >= 5'd12) begin
      record_group = SPLIT_BT_V;
      group_base = 5'd12;
    end else if (record_code >= 5'd6) begin
      record_group = SPLIT_BT_H;
      group_base = 5'd6;
    end else begin
      record_group = SPLIT_QT;
      group_base = 5'd0;
    end
  end

  assign record_split = 3'(record_code - group_base);
  assign parent = (record_depth == 3'd0) ? 3'd0 : record_depth - 3'd1;

  logic [2:0] parent_group;
  logic [1:0] parent_ordinal;
  logic       parent_right_in;
  logic       parent_chosen;
  logic [2:0] parent_split;

  // select the parent's entry, as an AND-OR multiplexer that never indexes
  // past the stack
  always_comb begin
    parent_group = SPLIT_NONE;
    parent_ordinal = 2'd0;
    parent_right_in = 1'b0;
    parent_chosen = 1'b0;
    parent_split = SPLIT_NONE;
    for (int level = 0; level < PARENT_LEVELS; level++) begin
      if (parent == 3'(level)) begin
        parent_group = level_group_q[level];
        parent_ordinal = level_ordinal_q[level];
        parent_right_in = level_right_in_q[level];
        parent_chosen = level_chosen_q[level];
        parent_split = level_split_q[level];
      end
    end
  end

  // A forced QT parent whose right half lies outside the valid area has
  // children 0 and 2 only. For every other parent the ordinals run on.
  assign same_group = parent_group == record_group;
  always_comb begin
    if (!same_group) begin
      ordinal = 2'd0;
    end else if (record_group == SPLIT_QT && parent_ordinal == 2'd0 && !parent_right_in) begin
      ordinal = 2'd2;
    end else begin
      ordinal = parent_ordinal + 2'd1;
    end
  end

  assign chosen = (record_depth == 3'd0) | (parent_chosen & (parent_split == record_group));

  logic        decode_clk;
  logic [2:0]  place_depth_q;
  logic [PARENT_LEVELS-1:0] place_parent_select_q;
  logic [2:0]  place_group_q;
  logic [1:0]  place_ordinal_q;
  logic        place_chosen_q;
  logic [2:0]  place_split_q;
  logic [23:0] place_cost_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid_q <= 1'b0;
    end else begin
      place_valid_q <= record_valid_q;
    end
  end

  kpse_clock_gate u_decode_gate (
    .clk    (clk),
    .enable (record_valid_q | rst),
    .scan_en(scan_en),
    .gclk   (decode_clk)
  );

  // node fields, qualified by place_valid_q
  always_ff @(posedge decode_clk) begin
    if (record_valid_q) begin
      place_depth_q <= record_depth;
      for (int level = 0; level < PARENT_LEVELS; level++) begin
        place_parent_select_q[level] <= parent == 3'(level);
      end
      place_group_q <= record_group;
      place_ordinal_q <= ordinal;
      place_chosen_q <= chosen;
      place_split_q <= record_split;
      place_cost_q <= record_cost;
    end
  end

  // Place the node

  logic [3:0] parent_x;
  logic [3:0] parent_y;
  logic [2:0] parent_log_w;
  logic [2:0] parent_log_h;
  logic [3:0] node_x;
  logic [3:0] node_y;
  logic [2:0] node_log_w;
  logic [2:0] node_log_h;
  logic       node_right_in;
  node_t      node;

  // select the parent's place, by a one-hot register taken with the record
  always_comb begin
    parent_x = 4'd0;
    parent_y = 4'd0;
    parent_log_w = 3'd0;
    parent_log_h = 3'd0;
    for (int level = 0; level < PARENT_LEVELS; level++) begin
      if (place_parent_select_q[level]) begin
        parent_x = level_x_q[level];
        parent_y = level_y_q[level];
        parent_log_w = level_log_w_q[level];
        parent_log_h = level_log_h_q[level];
      end
    end
  end

  // derive the node's place from its parent's, its group and its ordinal
  always_comb begin
    node_x = parent_x;
    node_y = parent_y;
    node_log_w = parent_log_w;
    node_log_h = parent_log_h;
    if (place_depth_q == 3'd0) begin
      node_x = 4'd0;
      node_y = 4'd0;
      node_log_w = 3'd4;
      node_log_h = 3'd4;
    end else begin
      case (place_group_q)
        SPLIT_QT: begin
          node_log_w = parent_log_w - 3'd1;
          node_log_h = parent_log_h - 3'd1;
          node_x = parent_x + (place_ordinal_q[0] ? span(parent_log_w, 1) : 4'd0);
          node_y = parent_y + (place_ordinal_q[1] ? span(parent_log_h, 1) : 4'd0);
        end
        SPLIT_BT_H: begin
          node_log_h = parent_log_h - 3'd1;
          node_y = parent_y + (place_ordinal_q[0] ? span(parent_log_h, 1) : 4'd0);
        end
        SPLIT_BT_V: begin
          node_log_w = parent_log_w - 3'd1;
          node_x = parent_x + (place_ordinal_q[0] ? span(parent_log_w, 1) : 4'd0);
        end
        SPLIT_TT_H: begin
          node_log_h = (place_ordinal_q == 2'd1) ? parent_log_h - 3'd1 : parent_log_h - 3'd2;
          case (place_ordinal_q)
            2'd0: node_y = parent_y;
            2'd1: node_y = parent_y + span(parent_log_h, 2);
            default: node_y = parent_y + span(parent_log_h, 2) + span(parent_log_h, 1);
          endcase
        end
        default: begin
          node_log_w = (place_ordinal_q == 2'd1) ? parent_log_w - 3'd1 : parent_log_w - 3'd2;
          case (place_ordinal_q)
            2'd0: node_x = parent_x;
            2'd1: node_x = parent_x + span(parent_log_w, 2);
            default: node_x = parent_x + span(parent_log_w, 2) + span(parent_log_w, 1);
          endcase
        end
      endcase
    end
  end

  // Only forced QT nodes use this, and they are aligned to their size, so
  // the OR is the sum. Inside the valid area it is true for every node.
  assign node_right_in = (node_x | span(node_log_w, 1)) <= valid_w_q;

  assign node = '{
    cost: place_cost_q,
    split: place_split_q,
    depth: place_depth_q,
    log_h: node_log_h,
    log_w: node_log_w,
    y: node_y,
    x: node_x
  };

  // stack levels, qualified by the record order
  always_ff @(posedge decode_clk) begin
    for (int level = 0; level < PARENT_LEVELS; level++) begin
      if (record_valid_q && record_depth == 3'(level)) begin
        level_split_q[level] <= record_split;
        level_chosen_q[level] <= chosen;
        level_group_q[level] <= SPLIT_NONE;
      end
      if (record_valid_q && record_depth == 3'(level + 1)) begin
        level_group_q[level] <= record_group;
        level_ordinal_q[level] <= ordinal;
      end
    end
  end

  // One gate serves every level, since each level's place is only 15 bits.
  logic place_clk;

  kpse_clock_gate u_place_gate (
    .clk    (clk),
    .enable (place_valid_q | rst),
    .scan_en(scan_en),
    .gclk   (place_clk)
  );

  // stack places, qualified by the record order
  always_ff @(posedge place_clk) begin
    for (int level = 0; level < PARENT_LEVELS; level++) begin
      if (place_valid_q && place_depth_q == 3'(level)) begin
        level_x_q[level] <= node_x;
        level_y_q[level] <= node_y;
        level_log_w_q[level] <= node_log_w;
        level_log_h_q[level] <= node_log_h;
        level_right_in_q[level] <= node_right_in;
      end
    end
  end

  // Queue the beats

  // A chosen node waits in held_q until the next chosen node or the end of
  // the records shows whether it is the CTU's last.
  node_t      held_q;
  logic       held_valid_q;
  logic       entry_clk;
  beat_t      beat_q [BEAT_DEPTH];
  logic [1:0] beat_wr_ptr_q;
  logic [1:0] beat_rd_ptr_q;
  logic       beat_push;
  beat_t      beat_in;
  logic       beat_pop;
  logic       finish_push;
  logic       out_free;

  assign finish_push = (state_q == STATE_FINISH) & held_valid_q & (beat_count_q != 3'(BEAT_DEPTH));
  assign beat_push = (place_valid_q & place_chosen_q & held_valid_q) | finish_push;
  assign beat_in = '{last: finish_push, node: held_q};
  assign out_free = !tree_tvalid | tree_tready;
  assign beat_pop = out_free & (beat_count_q != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid_q <= 1'b0;
      beat_wr_ptr_q <= 2'd0;
      beat_rd_ptr_q <= 2'd0;
      beat_count_q <= 3'd0;
    end else begin
      if (place_valid_q & place_chosen_q) begin
        held_valid_q <= 1'b1;
      end else if (finish_push) begin
        held_valid_q <= 1'b0;
      end
      if (beat_push) begin
        beat_wr_ptr_q <= beat_wr_ptr_q + 2'd1;
      end
      if (beat_pop) begin
        beat_rd_ptr_q <= beat_rd_ptr_q + 2'd1;
      end
      beat_count_q <= beat_count_q + 3'(beat_push) - 3'(beat_pop);
    end
  end

  // held node, qualified by held_valid_q
  always_ff @(posedge place_clk) begin
    if (place_valid_q & place_chosen_q) begin
      held_q <= node;
    end
  end

  // Leave place_chosen_q out of the enable and keep beat_push inside, so
  // that no gated register drives an enable. One gate serves the whole
  // array, because the RTL reading at sign-off maps an array to flip-flops
  // only when all its writes share one clock.
  kpse_clock_gate u_beat_gate (
    .clk    (clk),
    .enable ((place_valid_q & held_valid_q) | finish_push | rst),
    .scan_en(scan_en),
    .gclk   (entry_clk)
  );

  // queue entries, qualified by the pointers
  always_ff @(posedge entry_clk) begin
    if (beat_push) begin
      beat_q[beat_wr_ptr_q] <= beat_in;
    end
  end

  // Drive the tree stream

  beat_t beat_head;
  logic  load_error;
  logic  tree_clk;

  assign beat_head = beat_q[beat_rd_ptr_q];
  assign load_error = take_done & done_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_tvalid <= 1'b0;
      tree_tlast <= 1'b0;
    end else if (load_error) begin
      tree_tvalid <= 1'b1;
      tree_tlast <= 1'b1;
    end else if (beat_pop) begin
      tree_tvalid <= 1'b1;
      tree_tlast <= beat_head.last;
    end else if (tree_tready) begin
      tree_tvalid <= 1'b0;
    end
  end

  // The enable is wider than the loads, so that neither tree_tready nor
  // the decision unit's gated done_error reaches it. The loads stay inside.
  kpse_clock_gate u_tree_gate (
    .clk    (clk),
    .enable (take_done | (beat_count_q != 3'd0) | rst),
    .scan_en(scan_en),
    .gclk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    if (rst) begin
      tree_tdata <= 64'd0;
    end else if (load_error) begin
      tree_tdata <= {3'd0, 1'b1, done_number, 24'hFFFFFF, SPLIT_NONE, 3'd0, 3'd4, 3'd4, 4'd0, 4'd0};
    end else if (beat_pop) begin
      tree_tdata <= {3'd0, 1'b0, ctu_number_q, beat_head.node};
    end
  end

  // Step through the CTU

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_IDLE;
      tree_done <= 1'b0;
      tree_done_parity <= 1'b0;
    end else begin
      tree_done <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (take_done) begin
            state_q <= done_error ? STATE_LAST : STATE_READ;
          end
        end
        STATE_READ: begin
          if (read_next_q == ctu_records_q && pipe_empty) begin
            state_q <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          // A CTU without a chosen node has no beat to wait for.
          if (finish_push) begin
            state_q <= STATE_LAST;
          end else if (!held_valid_q) begin
            state_q <= STATE_IDLE;
            tree_done <= 1'b1;
            tree_done_parity <= ctu_parity_q;
          end
        end
        default: begin
          if (last_taken) begin
            state_q <= STATE_IDLE;
            tree_done <= 1'b1;
            tree_done_parity <= ctu_parity_q;
          end
        end
      endcase
    end
  end

  // Count a tree as its done pulse leaves, a cycle after its last beat, so
  // that tree_tready does not reach the counter's carry chain.
  logic count_clk;

  kpse_clock_gate u_count_gate (
    .clk    (clk),
    .enable (tree_done | rst),
    .scan_en(scan_en),
    .gclk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      ctu_count <= 16'd0;
    end else if (tree_done) begin
      ctu_count <= ctu_count + 16'd1;
    end
  end

  // CTU fields, qualified by state_q
  always_ff @(posedge read_clk) begin
    if (take_done) begin
      ctu_parity_q <= done_parity;
      ctu_records_q <= done_count;
      ctu_number_q <= done_number;
      valid_w_q <= done_valid_w;
    end
  end

endmodule
