// Source analysis

module kpse_analysis
  import kpse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         src_tvalid,
  output logic         src_tready,
  input  logic [79:0]  src_tdata,
  input  logic [7:0]   src_tuser,
  input  logic         src_tlast,

  input  image_t       image,
  input  logic         image_valid,

  output logic         stats_wr_en,
  output logic         stats_wr_bank,
  output logic [7:0]   stats_wr_addr,
  output logic [127:0] stats_wr_data,

  output ctu_t         ctu,
  output logic         ctu_valid,
  input  logic         ctu_ready,
  input  logic         stats_release,
  input  logic         stats_release_bank,

  output logic         error_seen
);

  localparam int SAMPLES = 8;
  localparam int COLUMNS = 16;
  localparam logic [10:0] LAST_BEAT = 11'd2047;

  // statistics of a block, in the order of the word
  typedef struct packed {
    logic [15:0] gv;
    logic [15:0] gh;
    logic [25:0] sq;
    logic [15:0] sum;
  } block_stats_t;

  // position of a beat in the CTU
  typedef struct packed {
    logic       last;
    logic       parity;
    logic [3:0] block_row;
    logic [2:0] row;
    logic [3:0] column;
  } tag_t;

  // port registers
  logic        in_valid_q;
  logic [79:0] in_data_q;
  logic [7:0]  in_user_q;
  logic        in_last_q;

  // beat order and CTU start
  logic [10:0] beat_q;
  logic        first_beat;
  logic        final_beat;
  logic        in_hold;
  logic        advance;
  logic        claim;
  logic        ctu_end;
  logic        ctu_error;
  logic        beat_parity;
  logic [10:0] beat_next;
  logic        next_first;
  logic        next_final;
  logic [15:0] number_q;
  logic [15:0] number_next;
  logic [1:0]  bank_free_q;
  logic [1:0]  bank_free_next;
  logic [1:0]  bank_release;
  logic        start_ok_q;
  logic        start_ok_next;
  logic        ready_next;

  // row delay line
  logic [79:0] line_q [COLUMNS];
  logic [COLUMNS-1:0] line_write;
  logic [COLUMNS-1:0] line_clock;

  // processed beat
  logic        b1_valid_q;
  tag_t        b1_tag_q;
  logic [9:0]  b1_sample_q [SAMPLES];
  logic [9:0]  b1_above_q [SAMPLES];

  // squares and differences
  logic        e1_valid_q;
  tag_t        e1_tag_q;
  logic [10:0] e1_sum_q [4];
  logic [19:0] e1_square_q [SAMPLES];
  logic [9:0]  e1_hdiff_q [SAMPLES-1];
  logic [9:0]  e1_vdiff_q [SAMPLES];
  logic [19:0] square [SAMPLES];
  logic [9:0]  hdiff [SAMPLES-1];
  logic [9:0]  vdiff [SAMPLES];

  // sums of pairs
  logic        e2_valid_q;
  tag_t        e2_tag_q;
  logic [11:0] e2_sum_q [2];
  logic [20:0] e2_sq_q [4];
  logic [10:0] e2_gh_q [4];
  logic [10:0] e2_gv_q [4];

  // sums of fours
  logic        e3_valid_q;
  tag_t        e3_tag_q;
  logic [12:0] e3_sum_q;
  logic [21:0] e3_sq_q [2];
  logic [11:0] e3_gh_q [2];
  logic [11:0] e3_gv_q [2];

  // row totals and the column base
  logic         e4_valid_q;
  tag_t         e4_tag_q;
  logic [12:0]  e4_sum_q;
  logic [22:0]  e4_sq_q;
  logic [12:0]  e4_gh_q;
  logic [12:0]  e4_gv_q;
  block_stats_t e4_base_q;

  // column partial sums
  block_stats_t partial_q [COLUMNS];
  block_stats_t total;
  logic [COLUMNS-1:0] partial_write;
  logic [COLUMNS-1:0] partial_clock;

  // written word and descriptors
  block_stats_t word_q;
  logic        end_written_q;
  logic        end_parity_q;
  ctu_t        descriptor_q [2];
  logic [1:0]  descriptor_done_q;
  logic        offer_q;

  // Register the port. A first beat that may not start yet stays in the
  // port registers, and src_tready is low behind it.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else if (!in_hold) begin
      in_valid_q <= src_tvalid & src_tready;
    end
  end

  // beat data, qualified by in_valid_q
  always_ff @(posedge clk) begin
    if (!in_hold) begin
      in_data_q <= src_tdata;
      in_user_q <= src_tuser;
      in_last_q <= src_tlast;
    end
  end

  // Order the beats. A CTU ends at src_tlast or at beat 2,047, and is in
  // error unless both come together.
  assign first_beat = beat_q == '0;
  assign final_beat = beat_q == LAST_BEAT;
  assign in_hold = in_valid_q & first_beat & ~start_ok_q;
  assign advance = in_valid_q & (~first_beat | start_ok_q);
  assign claim = advance & first_beat;
  assign ctu_end = final_beat | in_last_q;
  assign ctu_error = final_beat ^ in_last_q;
  assign beat_parity = number_q[0] ^ ~first_beat;

  always_comb begin
    if (!advance) begin
      beat_next = beat_q;
      next_first = first_beat;
      next_final = final_beat;
    end else if (in_last_q) begin
      beat_next = '0;
      next_first = 1'b1;
      next_final = 1'b0;
    end else begin
      beat_next = beat_q + 11'd1;
      next_first = final_beat;
      next_final = beat_q == LAST_BEAT - 11'd1;
    end
  end

  // Track the banks. A CTU takes bank number[0] at its first beat, and the
  // scheduler gives it back with stats_release.
  assign bank_release[0] = stats_release & ~stats_release_bank;
  assign bank_release[1] = stats_release & stats_release_bank;
  assign number_next = number_q + {15'd0, claim};

  always_comb begin
    bank_free_next = bank_free_q | bank_release;
    if (claim) begin
      bank_free_next[number_q[0]] = 1'b0;
    end
  end

  assign start_ok_next = image_valid & ~image.hold & bank_free_next[number_next[0]];

  // Drop src_tready where the next beat to arrive opens a CTU that may not
  // start. A beat after a misplaced src_tlast is already taken when the
  // src_tlast is seen, and waits in the port registers.
  assign ready_next = start_ok_next | ~(next_first | (src_tready & next_final));

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= '0;
      number_q <= '0;
      bank_free_q <= 2'b11;
      start_ok_q <= 1'b0;
      src_tready <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      beat_q <= beat_next;
      number_q <= number_next;
      bank_free_q <= bank_free_next;
      start_ok_q <= start_ok_next;
      src_tready <= ready_next;
      if (advance && ctu_end && ctu_error) begin
        error_seen <= 1'b1;
      end
    end
  end

  // Keep the last row of each block column. Row 7 is never read, so it is
  // not written.
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_line
    assign line_write[column] = advance & (beat_q[3:0] == column) & (beat_q[6:4] != 3'd7);

    kpse_clock_gate u_gate (
      .clk    (clk),
      .enable (rst | line_write[column]),
      .scan_en(scan_en),
      .gclk   (line_clock[column])
    );

    // delay line entry, qualified by the beat's row
    logic [79:0] entry_q;

    always_ff @(posedge line_clock[column]) begin
      entry_q <= in_data_q;
    end

    assign line_q[column] = entry_q;
  end

  // Take the beat and the row above it
  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid_q <= 1'b0;
    end else begin
      b1_valid_q <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b1_tag_q.last <= ctu_end;
      b1_tag_q.parity <= beat_parity;
      b1_tag_q.block_row <= beat_q[10:7];
      b1_tag_q.row <= beat_q[6:4];
      b1_tag_q.column <= beat_q[3:0];
      for (int i = 0; i < SAMPLES; i++) begin
        b1_sample_q[i] <= in_data_q[10*i +: 10];
        b1_above_q[i] <= line_q[beat_q[3:0]][10*i +: 10];
      end
    end
  end

  // Square the samples and take the differences inside the block
  always_comb begin
    for (int i = 0; i < SAMPLES; i++) begin
      square[i] = b1_sample_q[i] * b1_sample_q[i];
      if (b1_tag_q.row == 3'd0) begin
        vdiff[i] = '0;
      end else if (b1_sample_q[i] >= b1_above_q[i]) begin
        vdiff[i] = b1_sample_q[i] - b1_above_q[i];
      end else begin
        vdiff[i] = b1_above_q[i] - b1_sample_q[i];
      end
    end
    for (int i = 0; i < SAMPLES - 1; i++) begin
      if (b1_sample_q[i + 1] >= b1_sample_q[i]) begin
        hdiff[i] = b1_sample_q[i + 1] - b1_sample_q[i];
      end else begin
        hdiff[i] = b1_sample_q[i] - b1_sample_q[i + 1];
      end
    end
  end

  // Sum the row in three adder levels, one a cycle. The samples start a
  // level early, beside the squares.
  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid_q <= 1'b0;
      e2_valid_q <= 1'b0;
      e3_valid_q <= 1'b0;
      e4_valid_q <= 1'b0;
    end else begin
      e1_valid_q <= b1_valid_q;
      e2_valid_q <= e1_valid_q;
      e3_valid_q <= e2_valid_q;
      e4_valid_q <= e3_valid_q;
    end
  end

  // pipeline data, qualified by the valid bits
  always_ff @(posedge clk) begin
    e1_tag_q <= b1_tag_q;
    for (int i = 0; i < 4; i++) begin
      e1_sum_q[i] <= {1'b0, b1_sample_q[2*i]} + {1'b0, b1_sample_q[2*i + 1]};
    end
    e1_square_q <= square;
    e1_hdiff_q <= hdiff;
    e1_vdiff_q <= vdiff;

    e2_tag_q <= e1_tag_q;
    for (int i = 0; i < 4; i++) begin
      e2_sq_q[i] <= {1'b0, e1_square_q[2*i]} + {1'b0, e1_square_q[2*i + 1]};
      e2_gv_q[i] <= {1'b0, e1_vdiff_q[2*i]} + {1'b0, e1_vdiff_q[2*i + 1]};
    end
    for (int i = 0; i < 3; i++) begin
      e2_gh_q[i] <= {1'b0, e1_hdiff_q[2*i]} + {1'b0, e1_hdiff_q[2*i + 1]};
    end
    e2_gh_q[3] <= {1'b0, e1_hdiff_q[6]};
    for (int i = 0; i < 2; i++) begin
      e2_sum_q[i] <= {1'b0, e1_sum_q[2*i]} + {1'b0, e1_sum_q[2*i + 1]};
    end

    e3_tag_q <= e2_tag_q;
    e3_sum_q <= {1'b0, e2_sum_q[0]} + {1'b0, e2_sum_q[1]};
    for (int i = 0; i < 2; i++) begin
      e3_sq_q[i] <= {1'b0, e2_sq_q[2*i]} + {1'b0, e2_sq_q[2*i + 1]};
      e3_gh_q[i] <= {1'b0, e2_gh_q[2*i]} + {1'b0, e2_gh_q[2*i + 1]};
      e3_gv_q[i] <= {1'b0, e2_gv_q[2*i]} + {1'b0, e2_gv_q[2*i + 1]};
    end

    e4_tag_q <= e3_tag_q;
    e4_sum_q <= e3_sum_q;
    e4_sq_q <= {1'b0, e3_sq_q[0]} + {1'b0, e3_sq_q[1]};
    e4_gh_q <= {1'b0, e3_gh_q[0]} + {1'b0, e3_gh_q[1]};
    e4_gv_q <= {1'b0, e3_gv_q[0]} + {1'b0, e3_gv_q[1]};

    // Read the column's partial sums a cycle ahead of the add. The last
    // write to this column was 16 beats earlier, so it has landed.
    if (e3_tag_q.row == 3'd0) begin
      e4_base_q <= '0;
    end else begin
      e4_base_q <= partial_q[e3_tag_q.column];
    end
  end

  // Add the row to its block column
  assign total.sum = e4_base_q.sum + {3'd0, e4_sum_q};
  assign total.sq = e4_base_q.sq + {3'd0, e4_sq_q};
  assign total.gh = e4_base_q.gh + {3'd0, e4_gh_q};
  assign total.gv = e4_base_q.gv + {3'd0, e4_gv_q};

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_partial
    assign partial_write[column] = e4_valid_q & (e4_tag_q.column == column) & (e4_tag_q.row != 3'd7);

    kpse_clock_gate u_gate (
      .clk    (clk),
      .enable (rst | partial_write[column]),
      .scan_en(scan_en),
      .gclk   (partial_clock[column])
    );

    // partial sums, qualified by the row: row 0 starts from zero
    block_stats_t entry_q;

    always_ff @(posedge partial_clock[column]) begin
      entry_q <= total;
    end

    assign partial_q[column] = entry_q;
  end

  // Write the word of a block after its eighth row
  always_ff @(posedge clk) begin
    if (rst) begin
      stats_wr_en <= 1'b0;
      stats_wr_bank <= 1'b0;
      stats_wr_addr <= '0;
      end_written_q <= 1'b0;
      end_parity_q <= 1'b0;
    end else begin
      stats_wr_en <= e4_valid_q & (e4_tag_q.row == 3'd7);
      end_written_q <= e4_valid_q & e4_tag_q.last;
      if (e4_valid_q) begin
        stats_wr_bank <= e4_tag_q.parity;
        stats_wr_addr <= {e4_tag_q.block_row, e4_tag_q.column};
        end_parity_q <= e4_tag_q.parity;
      end
    end
  end

  // word data, qualified by stats_wr_en
  always_ff @(posedge clk) begin
    word_q <= total;
  end

  assign stats_wr_data = {54'd0, word_q};

  // Fill the descriptor of a CTU at its first beat, and mark its error at
  // its end beat. One entry for each bank.
  always_ff @(posedge clk) begin
    if (claim) begin
      descriptor_q[number_q[0]].number <= number_q;
      descriptor_q[number_q[0]].error <= 1'b0;
      descriptor_q[number_q[0]].valid_w <= in_user_q[3:0];
      descriptor_q[number_q[0]].valid_h <= in_user_q[7:4];
      descriptor_q[number_q[0]].lambda <= image.lambda;
      descriptor_q[number_q[0]].flat_threshold <= image.flat_threshold;
      descriptor_q[number_q[0]].gain_threshold <= image.gain_threshold;
      descriptor_q[number_q[0]].dir_threshold <= image.dir_threshold;
      descriptor_q[number_q[0]].eval_budget <= image.eval_budget;
    end
    if (advance && ctu_end) begin
      descriptor_q[beat_parity].error <= ctu_error;
    end
  end

  // Offer the descriptors in CTU order once the last word is written
  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_done_q <= '0;
      offer_q <= 1'b0;
    end else begin
      if (end_written_q) begin
        descriptor_done_q[end_parity_q] <= 1'b1;
      end
      if (ctu_valid && ctu_ready) begin
        descriptor_done_q[offer_q] <= 1'b0;
        offer_q <= ~offer_q;
      end
    end
  end

  assign ctu_valid = descriptor_done_q[offer_q];
  assign ctu = descriptor_q[offer_q];

  // Bank discipline
  start_on_free_bank : assert property (@(posedge clk) disable iff (rst)
    claim |-> bank_free_q[number_q[0]] && !descriptor_done_q[number_q[0]]);
  write_to_taken_bank : assert property (@(posedge clk) disable iff (rst)
    stats_wr_en |-> !bank_free_q[stats_wr_bank]);
  release_taken_bank : assert property (@(posedge clk) disable iff (rst)
    stats_release |-> !bank_free_q[stats_release_bank]);

endmodule
