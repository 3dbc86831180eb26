// Node set accumulators

module kpse_accum
  import kpse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     word_valid,
  input  logic                     word_first,
  input  logic                     word_last,
  input  logic [73:0]              word_data,
  input  logic [3:0]               word_bx,
  input  logic [3:0]               word_by,
  input  logic [2:0]               node_log2w,
  input  logic [2:0]               node_log2h,
  output logic [NODE_SETS*106-1:0] sets,
  output logic                     sets_valid
);

  // The word register is kept in copies, each feeding a run of adjacent
  // sets, so that no word bit drives all fifteen adders.
  localparam int WORD_COPIES = 3;
  localparam int SETS_PER_COPY = (NODE_SETS + WORD_COPIES - 1) / WORD_COPIES;

  logic [4:0]  node_width;
  logic [4:0]  node_height;
  logic [4:0]  column;
  logic [4:0]  row;
  logic        right;
  logic        bottom;
  logic        column_before_quarter;
  logic        column_before_three_quarters;
  logic        row_before_quarter;
  logic        row_before_three_quarters;
  logic [NODE_SETS-1:0] select;

  logic                 word_clk;
  logic [73:0]          word_copy_q [WORD_COPIES];
  logic [NODE_SETS-1:0] select_q;
  logic [NODE_SETS-1:0] restart_q;
  logic                 word_valid_q;
  logic                 word_last_q;
  logic                 sets_valid_q;
  logic                 select_clk;
  logic [NODE_SETS-1:0] select_late_q;
  logic [NODE_SETS-1:0] restart_late_q;
  logic                 word_valid_late_q;
  logic                 word_last_late_q;


  // choose one child of each split type
  assign node_width = 5'd1 << node_log2w;
  assign node_height = 5'd1 << node_log2h;
  assign column = {1'b0, word_bx};
  assign row = {1'b0, word_by};
  assign right = column >= (node_width >> 1);
  assign bottom = row >= (node_height >> 1);
  assign column_before_quarter = column < (node_width >> 2);
  assign column_before_three_quarters = column < ((node_width >> 1) + (node_width >> 2));
  assign row_before_quarter = row < (node_height >> 2);
  assign row_before_three_quarters = row < ((node_height >> 1) + (node_height >> 2));

  assign select[0] = 1'b1;
  assign select[1] = !bottom && !right;
  assign select[2] = !bottom && right;
  assign select[3] = bottom && !right;
  assign select[4] = bottom && right;
  assign select[5] = !bottom;
  assign select[6] = bottom;
  assign select[7] = !right;
  assign select[8] = right;
  assign select[9] = row_before_quarter;
  assign select[10] = !row_before_quarter && row_before_three_quarters;
  assign select[11] = !row_before_three_quarters;
  assign select[12] = column_before_quarter;
  assign select[13] = !column_before_quarter && column_before_three_quarters;
  assign select[14] = !column_before_three_quarters;

  // register the word and its selections
  kpse_clock_gate u_word_gate (
    .clk    (clk),
    .enable (word_valid | rst),
    .scan_en(scan_en),
    .gclk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (rst) begin
      for (int c = 0; c < WORD_COPIES; c++) begin
        word_copy_q[c] <= '0;
      end
      select_q <= '0;
      restart_q <= '0;
    end else begin
      for (int c = 0; c < WORD_COPIES; c++) begin
        word_copy_q[c] <= word_data;
      end
      select_q <= select;
      restart_q <= {NODE_SETS{word_first}};
    end
  end

  // The fields of 16-bit words, SUM, GH and GV, add their low nine bits in
  // the word's cycle and their high bits one cycle later, with the carry of
  // the low bits, so no carry ripples through more than nine full adders.
  // The selections are kept for that cycle, each set keeps the word's high
  // bits, and the sets are valid after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
      word_last_q <= 1'b0;
      word_valid_late_q <= 1'b0;
      word_last_late_q <= 1'b0;
      sets_valid_q <= 1'b0;
    end else begin
      word_valid_q <= word_valid;
      word_last_q <= word_last;
      word_valid_late_q <= word_valid_q;
      word_last_late_q <= word_last_q;
      sets_valid_q <= word_valid_late_q && word_last_late_q;
    end
  end

  // late selections of every set
  kpse_clock_gate u_select_gate (
    .clk    (clk),
    .enable (word_valid_q | rst),
    .scan_en(scan_en),
    .gclk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst) begin
      select_late_q <= '0;
      restart_late_q <= '0;
    end else begin
      if (word_valid_q) begin
        select_late_q <= select_q;
        restart_late_q <= restart_q;
      end
    end
  end

  // Accumulate. A set has two clocks: one runs only when the word adds to
  // the set or restarts it, for SQ and the low bits, and the other in the
  // cycle after, for the high bits, so no adder needs a hold multiplexer. A
  // skewed field keeps its low bits with their carry in bit 9 and its high
  // bits apart.
  for (genvar j = 0; j < NODE_SETS; j++) begin : u_set
    localparam int COPY = j / SETS_PER_COPY;

    logic        word_add;
    logic        late_add;
    logic        set_clk;
    logic        late_clk;
    logic [9:0]  sum_q;
    logic [14:0] sum_high_q;
    logic [6:0]  sum_late_q;
    logic [33:0] sq_q;

    assign word_add = word_valid_q && (select_q[j] || restart_q[j]);
    assign late_add = word_valid_late_q && (select_late_q[j] || restart_late_q[j]);

    kpse_clock_gate u_gate (
      .clk    (clk),
      .enable (rst || word_add),
      .scan_en(scan_en),
      .gclk   (set_clk)
    );

    kpse_clock_gate u_late_gate (
      .clk    (clk),
      .enable (rst || late_add),
      .scan_en(scan_en),
      .gclk   (late_clk)
    );

    always_ff @(posedge set_clk) begin
      if (rst) begin
        sum_q <= '0;
        sum_late_q <= '0;
        sq_q <= '0;
      end else begin
        sum_q <= (restart_q[j] ? 10'd0 : {1'b0, sum_q[8:0]}) + (select_q[j] ? {1'b0, word_copy_q[COPY][8:0]} : 10'd0);
        sum_late_q <= word_copy_q[COPY][15:9];
        sq_q <= (restart_q[j] ? 34'd0 : sq_q) + (select_q[j] ? {8'd0, word_copy_q[COPY][41:16]} : 34'd0);
      end
    end

    always_ff @(posedge late_clk) begin
      if (rst) begin
        sum_high_q <= '0;
      end else begin
        sum_high_q <= (restart_late_q[j] ? 15'd0 : sum_high_q) + (select_late_q[j] ? {8'd0, sum_late_q} : 15'd0)
                      + {14'd0, sum_q[9]};
      end
    end

    assign sets[106*j +: 24] = {sum_high_q, sum_q[8:0]};
    assign sets[106*j+24 +: 34] = sq_q;

    // Only the node's own set carries gradients, because only the direction
    // check reads them. The children's gradient fields read 0.
    if (j == 0) begin : u_gradient
      logic [9:0]  gh_q;
      logic [9:0]  gv_q;
      logic [14:0] gh_high_q;
      logic [14:0] gv_high_q;
      logic [6:0]  gh_late_q;
      logic [6:0]  gv_late_q;

      always_ff @(posedge set_clk) begin
        if (rst) begin
          gh_q <= '0;
          gv_q <= '0;
          gh_late_q <= '0;
          gv_late_q <= '0;
        end else begin
          gh_q <= (restart_q[j] ? 10'd0 : {1'b0, gh_q[8:0]}) + {1'b0, word_copy_q[COPY][50:42]};
          gv_q <= (restart_q[j] ? 10'd0 : {1'b0, gv_q[8:0]}) + {1'b0, word_copy_q[COPY][66:58]};
          gh_late_q <= word_copy_q[COPY][57:51];
          gv_late_q <= word_copy_q[COPY][73:67];
        end
      end

      always_ff @(posedge late_clk) begin
        if (rst) begin
          gh_high_q <= '0;
          gv_high_q <= '0;
        end else begin
          gh_high_q <= (restart_late_q[j] ? 15'd0 : gh_high_q) + {8'd0, gh_late_q} + {14'd0, gh_q[9]};
          gv_high_q <= (restart_late_q[j] ? 15'd0 : gv_high_q) + {8'd0, gv_late_q} + {14'd0, gv_q[9]};
        end
      end

      assign sets[106*j+58 +: 24] = {gh_high_q, gh_q[8:0]};
      assign sets[106*j+82 +: 24] = {gv_high_q, gv_q[8:0]};
    end else begin : u_no_gradient
      assign sets[106*j+58 +: 48] = '0;
    end
  end

  assign sets_valid = sets_valid_q;

endmodule
