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

  // carry-save addition of three words, as {carry, sum}
  function automatic logic [51:0] compress3(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    logic [25:0] sum;
    logic [25:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // carry-save addition of four words, as {carry, sum}
  function automatic logic [51:0] compress4(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c,
                                            input logic [25:0] d);
    logic [51:0] first;
    first = compress3(a, b, c);
    return compress3(first[25:0], first[51:26], d);
  endfunction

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
  logic        start_kept;
  logic        ready_next;

  // row delay line
  logic [79:0] line_q [COLUMNS];
  logic [COLUMNS-1:0] line_write;
  logic [COLUMNS-1:0] line_clock;

  // processed beat
  logic        b1_clk;
  logic        b1_valid_q;
  tag_t        b1_tag_q;
  logic [9:0]  b1_sample_q [SAMPLES];
  logic [9:0]  b1_above_q [SAMPLES];

  // squares and differences
  logic        e1_clk;
  logic        e1_valid_q;
  tag_t        e1_tag_q;
  logic [10:0] e1_sum_q [4];
  logic [22:0] e1_square_q [SAMPLES][2];
  logic [10:0] e1_hdiff_q [SAMPLES-1];
  logic [10:0] e1_vdiff_q [SAMPLES];
  logic [22:0] square_rows [SAMPLES][10];
  logic [22:0] square_words [SAMPLES][6];
  logic [51:0] square_first [SAMPLES][2];
  logic [51:0] square_second [SAMPLES];
  logic [51:0] square_pair [SAMPLES];
  logic [10:0] hdiff [SAMPLES-1];
  logic [10:0] vdiff [SAMPLES];

  // sums of fours, as sum and carry words, and the column's partial sums
  logic         e2_clk;
  logic         e2_valid_q;
  tag_t         e2_tag_q;
  logic [12:0]  e2_sum_q [2];
  logic [22:0]  e2_sq_q [4];
  logic [11:0]  e2_gh_q [4];
  logic [11:0]  e2_gv_q [4];
  logic [2:0]   e2_gh_count_q;
  logic [3:0]   e2_gv_count_q;
  logic [9:0]   gh_magnitude [SAMPLES-1];
  logic [9:0]   gv_magnitude [SAMPLES];
  logic [2:0]   gh_count;
  logic [3:0]   gv_count;
  block_stats_t e2_base_q;
  logic [51:0]  sq_quarters [4];
  logic [51:0]  sq_halves [2];
  logic [51:0]  sum_words;
  logic [51:0]  gh_words [2];
  logic [51:0]  gv_words [2];

  // the block column's new partial sums, as sum and carry words
  logic         e3_clk;
  logic         e3_valid_q;
  tag_t         e3_tag_q;
  logic [15:0]  e3_sum_q [2];
  logic [25:0]  e3_sq_q [2];
  logic [15:0]  e3_gh_q [2];
  logic [15:0]  e3_gv_q [2];
  logic [51:0]  sq_row;
  logic [51:0]  sq_column;
  logic [51:0]  sum_column;
  logic [51:0]  gh_row;
  logic [51:0]  gh_column;
  logic [51:0]  gv_row;
  logic [51:0]  gv_column;

  // Resolve the partial sums eight or nine bits a cycle: digit 0 in e4,
  // digit 1 in e5 and the top of SQ in e6, each with the carry of the digit
  // below.
  logic         e4_clk;
  logic         e4_valid_q;
  tag_t         e4_tag_q;
  logic [7:0]   e4_sum_q [2];
  logic [16:0]  e4_sq_q [2];
  logic [7:0]   e4_gh_q [2];
  logic [7:0]   e4_gv_q [2];
  logic [8:0]   e4_sum_low_q;
  logic [8:0]   e4_gh_low_q;
  logic [8:0]   e4_gv_low_q;
  logic [9:0]   e4_sq_low_q;
  logic [8:0]   sum_digit0;
  logic [8:0]   gh_digit0;
  logic [8:0]   gv_digit0;
  logic [9:0]   sq_digit0;

  logic         e5_clk;
  logic         e5_valid_q;
  tag_t         e5_tag_q;
  logic [7:0]   e5_sq_q [2];
  logic [15:0]  e5_sum_q;
  logic [15:0]  e5_gh_q;
  logic [15:0]  e5_gv_q;
  logic [18:0]  e5_sq_low_q;
  logic [7:0]   sum_digit1;
  logic [7:0]   gh_digit1;
  logic [7:0]   gv_digit1;
  logic [9:0]   sq_digit1;

  logic         e6_clk;
  logic         e6_valid_q;
  tag_t         e6_tag_q;
  logic [15:0]  e6_sum_q;
  logic [15:0]  e6_gh_q;
  logic [15:0]  e6_gv_q;
  logic [7:0]   e6_sq_q [2];
  logic [18:0]  e6_sq_low_q;
  logic [7:0]   sq_digit2;

  // stage clocks after a partial write and after reset
  logic [5:0]   settle_q;
  logic [6:0]   flush_q;
  logic         flush;

  // column partial sums
  block_stats_t partial_q [COLUMNS];
  block_stats_t total;
  logic [COLUMNS-1:0] partial_write;
  logic [COLUMNS-1:0] partial_clock;

  // written word and descriptors
  logic        word_clk;
  logic        descriptor_clk;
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

  // Keep the start allowed for a first beat taken while it was allowed. A
  // HOLD or a lost image landing in the cycle that takes the beat must not
  // hold it, because src_tready has already let it in.
  assign start_kept = start_ok_q & ~claim & src_tvalid & src_tready & next_first;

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
      start_ok_q <= start_ok_next | start_kept;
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

  kpse_clock_gate u_b1_gate (
    .clk    (clk),
    .enable (advance | rst),
    .scan_en(scan_en),
    .gclk   (b1_clk)
  );

  always_ff @(posedge b1_clk) begin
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

  // Row i of a square is p[i] * (4^i + (p >> (i + 1)) * 4^(i + 1)), the
  // products of bit i with the bits above it counted twice. Rows i and i + 5
  // occupy disjoint bits for i from 1 to 4, so ten rows make six words, and
  // each square leaves as a sum and a carry word.
  always_comb begin
    for (int k = 0; k < SAMPLES; k++) begin
      for (int i = 0; i < 10; i++) begin
        square_rows[k][i] = b1_sample_q[k][i] ? (23'(1) << (2 * i)) | (23'(b1_sample_q[k] >> (i + 1)) << (2 * i + 2))
                                              : 23'd0;
      end
      square_words[k][0] = square_rows[k][0];
      square_words[k][1] = square_rows[k][5];
      for (int i = 1; i < 5; i++) begin
        square_words[k][i + 1] = square_rows[k][i] | square_rows[k][i + 5];
      end
      square_first[k][0] = compress3(26'(square_words[k][0]), 26'(square_words[k][1]), 26'(square_words[k][2]));
      square_first[k][1] = compress3(26'(square_words[k][3]), 26'(square_words[k][4]), 26'(square_words[k][5]));
      square_second[k] = compress3(square_first[k][0][25:0], square_first[k][0][51:26], square_first[k][1][25:0]);
      square_pair[k] = compress3(square_second[k][25:0], square_second[k][51:26], square_first[k][1][51:26]);
    end

    // The differences are registered signed. A magnitude is then the
    // difference XOR its sign, plus the sign, and the signs are counted apart
    // and join the sum as one more word.
    for (int i = 0; i < SAMPLES; i++) begin
      if (b1_tag_q.row == 3'd0) begin
        vdiff[i] = '0;
      end else begin
        vdiff[i] = {1'b0, b1_sample_q[i]} - {1'b0, b1_above_q[i]};
      end
    end
    for (int i = 0; i < SAMPLES - 1; i++) begin
      hdiff[i] = {1'b0, b1_sample_q[i + 1]} - {1'b0, b1_sample_q[i]};
    end
  end

  // Sum the rows in carry-save form

  // The words of a sum are each below the sum, so no word overflows its
  // field. The column's partial sums join the row's words in e3, so each
  // digit later adds two words and a carry.
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      sq_quarters[h] = compress4(26'(e1_square_q[2 * h][0]), 26'(e1_square_q[2 * h][1]), 26'(e1_square_q[2 * h + 1][0]),
                                 26'(e1_square_q[2 * h + 1][1]));
    end
    for (int h = 0; h < 2; h++) begin
      sq_halves[h] = compress4(sq_quarters[2 * h][25:0], sq_quarters[2 * h][51:26], sq_quarters[2 * h + 1][25:0],
                               sq_quarters[2 * h + 1][51:26]);
    end
    sum_words = compress4(26'(e1_sum_q[0]), 26'(e1_sum_q[1]), 26'(e1_sum_q[2]), 26'(e1_sum_q[3]));
    gh_count = 3'd0;
    gv_count = 4'd0;
    for (int i = 0; i < SAMPLES - 1; i++) begin
      gh_magnitude[i] = e1_hdiff_q[i][9:0] ^ {10{e1_hdiff_q[i][10]}};
      gh_count = gh_count + 3'(e1_hdiff_q[i][10]);
    end
    for (int i = 0; i < SAMPLES; i++) begin
      gv_magnitude[i] = e1_vdiff_q[i][9:0] ^ {10{e1_vdiff_q[i][10]}};
      gv_count = gv_count + 4'(e1_vdiff_q[i][10]);
    end
    gh_words[0] = compress4(26'(gh_magnitude[0]), 26'(gh_magnitude[1]), 26'(gh_magnitude[2]), 26'(gh_magnitude[3]));
    gh_words[1] = compress3(26'(gh_magnitude[4]), 26'(gh_magnitude[5]), 26'(gh_magnitude[6]));
    gv_words[0] = compress4(26'(gv_magnitude[0]), 26'(gv_magnitude[1]), 26'(gv_magnitude[2]), 26'(gv_magnitude[3]));
    gv_words[1] = compress4(26'(gv_magnitude[4]), 26'(gv_magnitude[5]), 26'(gv_magnitude[6]), 26'(gv_magnitude[7]));

    sq_row = compress4(26'(e2_sq_q[0]), 26'(e2_sq_q[1]), 26'(e2_sq_q[2]), 26'(e2_sq_q[3]));
    sq_column = compress3(sq_row[25:0], sq_row[51:26], e2_base_q.sq);
    sum_column = compress3(26'(e2_sum_q[0]), 26'(e2_sum_q[1]), 26'(e2_base_q.sum));
    gh_row = compress4(26'(e2_gh_q[0]), 26'(e2_gh_q[1]), 26'(e2_gh_q[2]), 26'(e2_gh_q[3]));
    gh_column = compress4(gh_row[25:0], gh_row[51:26], 26'(e2_base_q.gh), 26'(e2_gh_count_q));
    gv_row = compress4(26'(e2_gv_q[0]), 26'(e2_gv_q[1]), 26'(e2_gv_q[2]), 26'(e2_gv_q[3]));
    gv_column = compress4(gv_row[25:0], gv_row[51:26], 26'(e2_base_q.gv), 26'(e2_gv_count_q));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid_q <= 1'b0;
      e2_valid_q <= 1'b0;
      e3_valid_q <= 1'b0;
      e4_valid_q <= 1'b0;
      e5_valid_q <= 1'b0;
      e6_valid_q <= 1'b0;
    end else begin
      e1_valid_q <= b1_valid_q;
      e2_valid_q <= e1_valid_q;
      e3_valid_q <= e2_valid_q;
      e4_valid_q <= e3_valid_q;
      e5_valid_q <= e4_valid_q;
      e6_valid_q <= e5_valid_q;
    end
  end

  // A partial write changes e2_base_q while e1 holds, and the change runs
  // down to word_q, so settle_q keeps each stage's clock on for it. The
  // partial sums also load at every reset edge, and flush_q keeps every
  // stage's clock on for seven cycles after reset, until the pipeline holds.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= '0;
      flush_q <= '1;
    end else begin
      settle_q <= {settle_q[4:0], e6_valid_q};
      flush_q <= {flush_q[5:0], 1'b0};
    end
  end

  assign flush = |flush_q;

  kpse_clock_gate u_e1_gate (
    .clk    (clk),
    .enable (b1_valid_q | flush | rst),
    .scan_en(scan_en),
    .gclk   (e1_clk)
  );

  kpse_clock_gate u_e2_gate (
    .clk    (clk),
    .enable (e1_valid_q | settle_q[0] | flush | rst),
    .scan_en(scan_en),
    .gclk   (e2_clk)
  );

  kpse_clock_gate u_e3_gate (
    .clk    (clk),
    .enable (e2_valid_q | settle_q[1] | flush | rst),
    .scan_en(scan_en),
    .gclk   (e3_clk)
  );

  // pipeline data, qualified by the valid bits
  always_ff @(posedge e1_clk) begin
    e1_tag_q <= b1_tag_q;
    for (int i = 0; i < 4; i++) begin
      e1_sum_q[i] <= {1'b0, b1_sample_q[2*i]} + {1'b0, b1_sample_q[2*i + 1]};
    end
    for (int k = 0; k < SAMPLES; k++) begin
      e1_square_q[k][0] <= square_pair[k][22:0];
      e1_square_q[k][1] <= square_pair[k][48:26];
    end
    e1_hdiff_q <= hdiff;
    e1_vdiff_q <= vdiff;
  end

  // Read the column's partial sums while the row is in e1. The last write
  // to this column was 16 beats earlier, so it has landed.
  always_ff @(posedge e2_clk) begin
    e2_tag_q <= e1_tag_q;
    if (e1_tag_q.row == 3'd0) begin
      e2_base_q <= '0;
    end else begin
      e2_base_q <= partial_q[e1_tag_q.column];
    end
    e2_sum_q[0] <= sum_words[12:0];
    e2_sum_q[1] <= sum_words[38:26];
    for (int h = 0; h < 2; h++) begin
      e2_sq_q[2 * h] <= sq_halves[h][22:0];
      e2_sq_q[2 * h + 1] <= sq_halves[h][48:26];
      e2_gh_q[2 * h] <= gh_words[h][11:0];
      e2_gh_q[2 * h + 1] <= gh_words[h][37:26];
      e2_gv_q[2 * h] <= gv_words[h][11:0];
      e2_gv_q[2 * h + 1] <= gv_words[h][37:26];
    end
    e2_gh_count_q <= gh_count;
    e2_gv_count_q <= gv_count;
  end

  always_ff @(posedge e3_clk) begin
    e3_tag_q <= e2_tag_q;
    e3_sq_q[0] <= sq_column[25:0];
    e3_sq_q[1] <= sq_column[51:26];
    e3_sum_q[0] <= sum_column[15:0];
    e3_sum_q[1] <= sum_column[41:26];
    e3_gh_q[0] <= gh_column[15:0];
    e3_gh_q[1] <= gh_column[41:26];
    e3_gv_q[0] <= gv_column[15:0];
    e3_gv_q[1] <= gv_column[41:26];
  end

  // Resolve the partial sums

  assign sum_digit0 = {1'b0, e3_sum_q[0][7:0]} + {1'b0, e3_sum_q[1][7:0]};
  assign gh_digit0 = {1'b0, e3_gh_q[0][7:0]} + {1'b0, e3_gh_q[1][7:0]};
  assign gv_digit0 = {1'b0, e3_gv_q[0][7:0]} + {1'b0, e3_gv_q[1][7:0]};
  assign sq_digit0 = {1'b0, e3_sq_q[0][8:0]} + {1'b0, e3_sq_q[1][8:0]};

  assign sum_digit1 = e4_sum_q[0] + e4_sum_q[1] + {7'd0, e4_sum_low_q[8]};
  assign gh_digit1 = e4_gh_q[0] + e4_gh_q[1] + {7'd0, e4_gh_low_q[8]};
  assign gv_digit1 = e4_gv_q[0] + e4_gv_q[1] + {7'd0, e4_gv_low_q[8]};
  assign sq_digit1 = {1'b0, e4_sq_q[0][8:0]} + {1'b0, e4_sq_q[1][8:0]} + {9'd0, e4_sq_low_q[9]};

  assign sq_digit2 = e6_sq_q[0] + e6_sq_q[1] + {7'd0, e6_sq_low_q[18]};

  assign total.sum = e6_sum_q;
  assign total.gh = e6_gh_q;
  assign total.gv = e6_gv_q;
  assign total.sq = {sq_digit2, e6_sq_low_q[17:0]};

  kpse_clock_gate u_e4_gate (
    .clk    (clk),
    .enable (e3_valid_q | settle_q[2] | flush | rst),
    .scan_en(scan_en),
    .gclk   (e4_clk)
  );

  kpse_clock_gate u_e5_gate (
    .clk    (clk),
    .enable (e4_valid_q | settle_q[3] | flush | rst),
    .scan_en(scan_en),
    .gclk   (e5_clk)
  );

  kpse_clock_gate u_e6_gate (
    .clk    (clk),
    .enable (e5_valid_q | settle_q[4] | flush | rst),
    .scan_en(scan_en),
    .gclk   (e6_clk)
  );

  // digits and carries, qualified by the valid bits
  always_ff @(posedge e4_clk) begin
    e4_tag_q <= e3_tag_q;
    for (int w = 0; w < 2; w++) begin
      e4_sum_q[w] <= e3_sum_q[w][15:8];
      e4_gh_q[w] <= e3_gh_q[w][15:8];
      e4_gv_q[w] <= e3_gv_q[w][15:8];
      e4_sq_q[w] <= e3_sq_q[w][25:9];
    end
    e4_sum_low_q <= sum_digit0;
    e4_gh_low_q <= gh_digit0;
    e4_gv_low_q <= gv_digit0;
    e4_sq_low_q <= sq_digit0;
  end

  always_ff @(posedge e5_clk) begin
    e5_tag_q <= e4_tag_q;
    for (int w = 0; w < 2; w++) begin
      e5_sq_q[w] <= e4_sq_q[w][16:9];
    end
    e5_sum_q <= {sum_digit1, e4_sum_low_q[7:0]};
    e5_gh_q <= {gh_digit1, e4_gh_low_q[7:0]};
    e5_gv_q <= {gv_digit1, e4_gv_low_q[7:0]};
    e5_sq_low_q <= {sq_digit1, e4_sq_low_q[8:0]};
  end

  always_ff @(posedge e6_clk) begin
    e6_tag_q <= e5_tag_q;
    e6_sum_q <= e5_sum_q;
    e6_gh_q <= e5_gh_q;
    e6_gv_q <= e5_gv_q;
    e6_sq_q <= e5_sq_q;
    e6_sq_low_q <= e5_sq_low_q;
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_partial
    assign partial_write[column] = e6_valid_q & (e6_tag_q.column == column);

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
      end_written_q <= 1'b0;
    end else begin
      stats_wr_en <= e6_valid_q & (e6_tag_q.row == 3'd7);
      end_written_q <= e6_valid_q & e6_tag_q.last;
    end
  end

  kpse_clock_gate u_word_gate (
    .clk    (clk),
    .enable (e6_valid_q | settle_q[5] | flush | rst),
    .scan_en(scan_en),
    .gclk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (rst) begin
      stats_wr_bank <= 1'b0;
      stats_wr_addr <= '0;
      end_parity_q <= 1'b0;
    end else begin
      if (e6_valid_q) begin
        stats_wr_bank <= e6_tag_q.parity;
        stats_wr_addr <= {e6_tag_q.block_row, e6_tag_q.column};
        end_parity_q <= e6_tag_q.parity;
      end
    end
  end

  // word data, qualified by stats_wr_en
  always_ff @(posedge word_clk) begin
    word_q <= total;
  end

  assign stats_wr_data = {54'd0, word_q};

  // Fill the descriptor of a CTU at its first beat, and mark its error at
  // its end beat. One entry for each bank.
  kpse_clock_gate u_descriptor_gate (
    .clk    (clk),
    .enable (claim | (advance & ctu_end) | rst),
    .scan_en(scan_en),
    .gclk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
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
  start_on_free_bank : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    claim |-> bank_free_q[number_q[0]] && !descriptor_done_q[number_q[0]]);
  write_to_taken_bank : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    stats_wr_en |-> !bank_free_q[stats_wr_bank]);
  release_taken_bank : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    stats_release |-> !bank_free_q[stats_release_bank]);

endmodule
