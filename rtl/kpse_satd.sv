// SATD pipeline

module kpse_satd (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic         res_last,
  input  logic [191:0] res_data,
  output logic         res_last_taken,

  output logic         satd_valid,
  input  logic         satd_ready,
  output logic [23:0]  satd_value,
  output logic [15:0]  satd_rate
);

  localparam int RESULT_DEPTH = 8;
  localparam logic [23:0] SATD_MAX = 24'hFFFFFF;

  // flags that follow a column pair down the pipeline
  typedef struct packed {
    logic valid;
    logic first;
    logic block_end;
    logic cu_end;
  } pair_flags_t;

  // A transform value travels as an 8-bit low digit and a signed high
  // digit, the low digit one stage ahead. Each butterfly adds the low digits
  // in one stage and the high digits, with the low digits' carry, in the
  // next, so that no carry ripples through more than nine bits in a cycle.
  typedef struct packed {
    logic signed [4:0] high;
    logic              carry;
    logic [7:0]        low;
  } row_digits_t;

  typedef struct packed {
    logic signed [7:0] high;
    logic              carry;
    logic [7:0]        low;
  } column_digits_t;

  // low digits of a sum or difference, with the carry out on top
  function automatic logic [8:0] low_digit(input logic [7:0] a, input logic [7:0] b, input logic subtract);
    return {1'b0, a} + {1'b0, subtract ? ~b : b} + {8'd0, subtract};
  endfunction

  // high digits of a sum or difference, with the low digits' carry in
  function automatic logic [8:0] high_digit(input logic [8:0] a, input logic [8:0] b, input logic subtract,
                                            input logic carry);
    return a + (subtract ? ~b : b) + {8'd0, carry};
  endfunction

  // carry-save addition of three words, as {carry, sum}
  function automatic logic [45:0] compress3(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c);
    logic [22:0] sum;
    logic [22:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // carry-save addition of four words, as {carry, sum}
  function automatic logic [45:0] compress4(input logic [22:0] a, input logic [22:0] b, input logic [22:0] c,
                                            input logic [22:0] d);
    logic [45:0] first;
    first = compress3(a, b, c);
    return compress3(first[22:0], first[45:23], d);
  endfunction

  logic beat_fire;
  logic result_pop;

  assign beat_fire = res_valid & res_ready;
  assign result_pop = satd_valid & satd_ready;

  // Register the link

  logic               beat_clk;
  logic signed [10:0] beat_q [2][8];
  logic [15:0]        beat_rate_q;
  logic               beat_valid_q;
  logic               beat_last_q;
  logic [1:0]         beat_index_q;
  logic [1:0]         beat_count_q;

  kpse_clock_gate u_beat_gate (
    .clk    (clk),
    .enable (beat_fire | rst),
    .scan_en(scan_en),
    .gclk   (beat_clk)
  );

  // residual rows and rate, qualified by beat_valid_q
  always_ff @(posedge beat_clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 8; c++) begin
        beat_q[r][c] <= res_data[11 * (8 * r + c) +: 11];
      end
    end
    beat_rate_q <= res_data[191:176];
  end

  // count beats within a block, realigned at every last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
      beat_last_q <= 1'b0;
      beat_index_q <= 2'd0;
      beat_count_q <= 2'd0;
    end else begin
      beat_valid_q <= beat_fire;
      beat_last_q <= beat_fire & res_last;
      if (beat_fire) begin
        beat_index_q <= beat_count_q;
        beat_count_q <= res_last ? 2'd0 : beat_count_q + 2'd1;
      end
    end
  end

  assign res_last_taken = beat_last_q;

  // Pace the link

  // CUs whose last beat is taken and whose result is not yet read
  logic [3:0] pending_q;
  logic [3:0] pending_next;

  assign pending_next = pending_q + {3'd0, beat_last_q} - {3'd0, result_pop};

  // Ready drops two results early, because a last beat taken in this cycle
  // and one taken in the next are not yet in pending_q.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 4'd0;
      res_ready <= 1'b0;
    end else begin
      pending_q <= pending_next;
      res_ready <= pending_next <= 4'(RESULT_DEPTH - 2);
    end
  end

  // Transform rows

  // A butterfly of span s pairs lane f, whose bit s is clear, with lane
  // f + s: lane f takes the sum and lane f + s the difference.
  logic        row_clk;
  row_digits_t row_partial_q [2][2][8];
  logic        row_valid_q [2];
  logic        row_last_q [2];
  logic [1:0]  row_index_q [2];
  row_digits_t row_level1 [2][8];
  row_digits_t row_level2 [2][8];
  logic [8:0]  row_high [2][8];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int lane = 0; lane < 8; lane++) begin
        // butterfly 1 on the low digits
        {row_level1[r][lane].carry, row_level1[r][lane].low} =
          low_digit(beat_q[r][lane & 3][7:0], beat_q[r][lane | 4][7:0], lane >= 4);
        row_level1[r][lane].high = 5'(signed'(beat_q[r][lane][10:8]));

        // butterfly 1 on the high digits, 2 on the low digits
        row_level2[r][lane].high = 5'(high_digit(9'(row_partial_q[0][r][lane & 3].high),
                                                 9'(row_partial_q[0][r][lane | 4].high), lane >= 4,
                                                 row_partial_q[0][r][lane].carry));
        {row_level2[r][lane].carry, row_level2[r][lane].low} =
          low_digit(row_partial_q[0][r][lane & 5].low, row_partial_q[0][r][lane | 2].low, (lane & 2) != 0);

        // butterfly 2 on the high digits
        row_high[r][lane] = high_digit(9'(row_partial_q[1][r][lane & 5].high), 9'(row_partial_q[1][r][lane | 2].high),
                                       (lane & 2) != 0, row_partial_q[1][r][lane].carry);
      end
    end
  end

  // One gate serves both row stages, so each may take one idle word after
  // a beat.
  kpse_clock_gate u_row_gate (
    .clk    (clk),
    .enable (beat_valid_q | row_valid_q[0] | rst),
    .scan_en(scan_en),
    .gclk   (row_clk)
  );

  // digits of butterflies 1 and 2, qualified by row_valid_q
  always_ff @(posedge row_clk) begin
    row_partial_q[0] <= row_level1;
    row_partial_q[1] <= row_level2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid_q <= '{default: 1'b0};
      row_last_q <= '{default: 1'b0};
      row_index_q <= '{default: 2'd0};
    end else begin
      row_valid_q[0] <= beat_valid_q;
      row_last_q[0] <= beat_last_q;
      row_index_q[0] <= beat_index_q;
      row_valid_q[1] <= row_valid_q[0];
      row_last_q[1] <= row_last_q[0];
      row_index_q[1] <= row_index_q[0];
    end
  end

  // Fill the transpose buffer

  logic signed [12:0] row_value [2][8];
  logic signed [12:0] coef_cell [8][8];
  logic               row_write;
  logic [1:0]         row_write_index;
  logic               write_dir_q;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int lane = 0; lane < 8; lane++) begin
        row_value[r][lane] = {row_high[r][lane][4:0], row_partial_q[1][r][lane].low};
      end
    end
  end

  assign row_write = row_valid_q[1];
  assign row_write_index = row_index_q[1];

  // The buffer holds the rows after two butterflies. The third pairs
  // neighbouring coefficients, which the column read takes together, so it
  // runs after the read.
  //
  // The buffer alternates direction from block to block. A block written by
  // rows is read by columns, and each column pair read frees the cells that
  // the next block's beat of the same index writes, by columns, at that edge.
  // Cells are clocked in 2x2 groups, only when a beat writes them.
  for (genvar a = 0; a < 4; a++) begin : g_coef_row
    for (genvar b = 0; b < 4; b++) begin : g_coef_col
      logic               group_clk;
      logic               group_write;
      logic signed [12:0] row_coef_q [2][2];

      assign group_write = row_write & (write_dir_q ? row_write_index == 2'(b) : row_write_index == 2'(a));

      kpse_clock_gate u_gate (
        .clk    (clk),
        .enable (group_write | rst),
        .scan_en(scan_en),
        .gclk   (group_clk)
      );

      // row values, qualified by the block read
      always_ff @(posedge group_clk) begin
        for (int m = 0; m < 2; m++) begin
          for (int n = 0; n < 2; n++) begin
            row_coef_q[m][n] <= write_dir_q ? row_value[n][2 * a + m] : row_value[m][2 * b + n];
          end
        end
      end

      for (genvar m = 0; m < 2; m++) begin : g_cell_row
        for (genvar n = 0; n < 2; n++) begin : g_cell_col
          assign coef_cell[2 * a + m][2 * b + n] = row_coef_q[m][n];
        end
      end
    end
  end

  // Read each block by columns

  logic       block_written;
  logic       read_clk;
  logic       read_active_q;
  logic [1:0] read_pair_q;
  logic       read_cu_end_q;
  logic [3:0] read_select_q [8];

  assign block_written = row_write & (row_write_index == 2'd3);

  // Start a four-cycle read as each block completes. The read select is
  // one-hot over direction and pair, in four copies that each serve two rows
  // of the buffer, so its multiplexers need no decoder. Each select line
  // keeps its copies in one vector of four bits, which the placement script
  // leaves to the placer, so the copies lie beside the buffer.
  //
  // write_dir_q and read_active_q stay on the free clock, because they form
  // the enables of the buffer's gates and of the read gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_dir_q <= 1'b0;
      read_active_q <= 1'b0;
    end else if (block_written) begin
      write_dir_q <= ~write_dir_q;
      read_active_q <= 1'b1;
    end else if (read_active_q) begin
      if (read_pair_q == 2'd3) begin
        read_active_q <= 1'b0;
      end
    end
  end

  kpse_clock_gate u_read_gate (
    .clk    (clk),
    .enable (block_written | read_active_q | rst),
    .scan_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_pair_q <= 2'd0;
      read_cu_end_q <= 1'b0;
      read_select_q <= '{default: 4'd0};
    end else if (block_written) begin
      read_pair_q <= 2'd0;
      read_cu_end_q <= row_last_q[1];
      for (int line = 0; line < 8; line++) begin
        read_select_q[line] <= (line == (write_dir_q ? 4 : 0)) ? 4'hF : 4'h0;
      end
    end else if (read_active_q) begin
      read_pair_q <= read_pair_q + 2'd1;
      for (int line = 1; line < 8; line++) begin
        read_select_q[line] <= read_select_q[line - 1];
      end
      read_select_q[0] <= 4'h0;
      if (read_pair_q == 2'd3) begin
        read_select_q <= '{default: 4'd0};
      end
    end
  end

  // Transform columns

  // The column pair is registered as read, in the digits' form. Butterfly 1
  // pairs its two columns, which is the rows' third, and butterflies 2 to 4
  // run down each column with spans 4, 2 and 1.
  logic               column_clk;
  logic signed [12:0] column_input [2][8];
  column_digits_t     col_partial_q [5][2][8];
  column_digits_t     column_level [5][2][8];
  logic [8:0]         column_high [2][8];
  pair_flags_t        col_flags_q [5];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int r = 0; r < 8; r++) begin
        column_input[m][r] = '0;
        for (int p = 0; p < 4; p++) begin
          column_input[m][r] = column_input[m][r] | (read_select_q[p][r / 2] ? coef_cell[r][2 * p + m] : 13'd0);
          column_input[m][r] = column_input[m][r] | (read_select_q[4 + p][r / 2] ? coef_cell[2 * p + m][r] : 13'd0);
        end
      end
    end

    for (int m = 0; m < 2; m++) begin
      for (int lane = 0; lane < 8; lane++) begin
        // the column pair as read
        column_level[0][m][lane].high = 8'(signed'(column_input[m][lane][12:8]));
        column_level[0][m][lane].carry = 1'b0;
        column_level[0][m][lane].low = column_input[m][lane][7:0];

        // butterfly 1 on the low digits
        {column_level[1][m][lane].carry, column_level[1][m][lane].low} =
          low_digit(col_partial_q[0][0][lane].low, col_partial_q[0][1][lane].low, m == 1);
        column_level[1][m][lane].high = col_partial_q[0][m][lane].high;

        // butterfly 1 on the high digits, 2 on the low digits
        column_level[2][m][lane].high = 8'(high_digit(9'(col_partial_q[1][0][lane].high),
                                                      9'(col_partial_q[1][1][lane].high), m == 1,
                                                      col_partial_q[1][m][lane].carry));
        {column_level[2][m][lane].carry, column_level[2][m][lane].low} =
          low_digit(col_partial_q[1][m][lane & 3].low, col_partial_q[1][m][lane | 4].low, lane >= 4);

        // butterfly 2 on the high digits, 3 on the low digits
        column_level[3][m][lane].high = 8'(high_digit(9'(col_partial_q[2][m][lane & 3].high),
                                                      9'(col_partial_q[2][m][lane | 4].high), lane >= 4,
                                                      col_partial_q[2][m][lane].carry));
        {column_level[3][m][lane].carry, column_level[3][m][lane].low} =
          low_digit(col_partial_q[2][m][lane & 5].low, col_partial_q[2][m][lane | 2].low, (lane & 2) != 0);

        // butterfly 3 on the high digits, 4 on the low digits
        column_level[4][m][lane].high = 8'(high_digit(9'(col_partial_q[3][m][lane & 5].high),
                                                      9'(col_partial_q[3][m][lane | 2].high), (lane & 2) != 0,
                                                      col_partial_q[3][m][lane].carry));
        {column_level[4][m][lane].carry, column_level[4][m][lane].low} =
          low_digit(col_partial_q[3][m][lane & 6].low, col_partial_q[3][m][lane | 1].low, (lane & 1) != 0);

        // butterfly 4 on the high digits
        column_high[m][lane] = high_digit(9'(col_partial_q[4][m][lane & 6].high), 9'(col_partial_q[4][m][lane | 1].high),
                                          (lane & 1) != 0, col_partial_q[4][m][lane].carry);
      end
    end
  end

  // One gate serves the five column stages, so each may take idle words
  // after a read.
  kpse_clock_gate u_column_gate (
    .clk    (clk),
    .enable (read_active_q | col_flags_q[0].valid | col_flags_q[1].valid | col_flags_q[2].valid | col_flags_q[3].valid
             | rst),
    .scan_en(scan_en),
    .gclk   (column_clk)
  );

  // column digits, qualified by col_flags_q
  always_ff @(posedge column_clk) begin
    col_partial_q <= column_level;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_flags_q <= '{default: '0};
    end else begin
      col_flags_q[0].valid <= read_active_q;
      col_flags_q[0].first <= read_pair_q == 2'd0;
      col_flags_q[0].block_end <= read_pair_q == 2'd3;
      col_flags_q[0].cu_end <= read_cu_end_q & (read_pair_q == 2'd3);
      col_flags_q[1] <= col_flags_q[0];
      col_flags_q[2] <= col_flags_q[1];
      col_flags_q[3] <= col_flags_q[2];
      col_flags_q[4] <= col_flags_q[3];
    end
  end

  // Join the digits into coefficients

  logic               coef_clk;
  logic signed [16:0] col_coef_q [2][8];
  pair_flags_t        coef_flags_q;

  kpse_clock_gate u_coef_gate (
    .clk    (clk),
    .enable (col_flags_q[4].valid | rst),
    .scan_en(scan_en),
    .gclk   (coef_clk)
  );

  // coefficients, qualified by coef_flags_q
  always_ff @(posedge coef_clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int lane = 0; lane < 8; lane++) begin
        col_coef_q[m][lane] <= {column_high[m][lane], col_partial_q[4][m][lane].low};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_flags_q <= '0;
    end else begin
      coef_flags_q <= col_flags_q[4];
    end
  end

  // Sum the magnitudes

  // A magnitude is the coefficient XOR its sign, plus the sign, so the signs
  // are counted apart and join the sum as one more word. The sums stay in
  // carry-save form, a sum and a carry word, until the block's total is
  // resolved.
  logic        sum4_clk;
  logic [16:0] magnitude [16];
  logic [45:0] quad_words [4];
  logic [4:0]  sign_count;
  logic [18:0] sum4_q [4][2];
  logic [4:0]  sign_count_q;
  pair_flags_t sum4_flags_q;

  always_comb begin
    sign_count = 5'd0;
    for (int m = 0; m < 2; m++) begin
      for (int lane = 0; lane < 8; lane++) begin
        magnitude[8 * m + lane] = col_coef_q[m][lane] ^ {17{col_coef_q[m][lane][16]}};
        sign_count = sign_count + 5'(col_coef_q[m][lane][16]);
      end
    end
    for (int g = 0; g < 4; g++) begin
      quad_words[g] = compress4(23'(magnitude[4 * g]), 23'(magnitude[4 * g + 1]), 23'(magnitude[4 * g + 2]),
                                23'(magnitude[4 * g + 3]));
    end
  end

  kpse_clock_gate u_sum4_gate (
    .clk    (clk),
    .enable (coef_flags_q.valid | rst),
    .scan_en(scan_en),
    .gclk   (sum4_clk)
  );

  // sums of four as sum and carry words, and the sign count, qualified by
  // sum4_flags_q
  always_ff @(posedge sum4_clk) begin
    for (int g = 0; g < 4; g++) begin
      sum4_q[g][0] <= quad_words[g][18:0];
      sum4_q[g][1] <= quad_words[g][41:23];
    end
    sign_count_q <= sign_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum4_flags_q <= '0;
    end else begin
      sum4_flags_q <= coef_flags_q;
    end
  end

  // Sum the pair

  logic        sum16_clk;
  logic [45:0] third_words [3];
  logic [45:0] fourth_words [2];
  logic [45:0] pair_words;
  logic [20:0] sum16_q [2];
  pair_flags_t sum16_flags_q;

  always_comb begin
    third_words[0] = compress3(23'(sum4_q[0][0]), 23'(sum4_q[0][1]), 23'(sum4_q[1][0]));
    third_words[1] = compress3(23'(sum4_q[1][1]), 23'(sum4_q[2][0]), 23'(sum4_q[2][1]));
    third_words[2] = compress3(23'(sum4_q[3][0]), 23'(sum4_q[3][1]), 23'(sign_count_q));
    for (int h = 0; h < 2; h++) begin
      fourth_words[h] = compress3(third_words[h][22:0], third_words[h][45:23], third_words[2][23 * h +: 23]);
    end
    pair_words = compress4(fourth_words[0][22:0], fourth_words[0][45:23], fourth_words[1][22:0], fourth_words[1][45:23]);
  end

  kpse_clock_gate u_sum16_gate (
    .clk    (clk),
    .enable (sum4_flags_q.valid | rst),
    .scan_en(scan_en),
    .gclk   (sum16_clk)
  );

  // pair sum as sum and carry words, qualified by sum16_flags_q
  always_ff @(posedge sum16_clk) begin
    sum16_q[0] <= pair_words[20:0];
    sum16_q[1] <= pair_words[43:23];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum16_flags_q <= '0;
    end else begin
      sum16_flags_q <= sum4_flags_q;
    end
  end

  // Round each block

  // The running sum alternates between two banks from block to block, so a
  // finished total stays put while it is resolved, eight bits a cycle, and
  // the next block accumulates in the other bank.
  logic        acc_clk;
  logic        resolve_clk;
  logic [22:0] block_acc_q [2][2];
  logic [45:0] block_words;
  logic        acc_bank_q;
  logic        resolve_bank_q;
  logic [2:0]  resolve_step_q;
  logic        resolve_cu_end_q;
  logic [1:0]  block_carry_q;
  logic [22:0] resolve_sum;
  logic [22:0] resolve_carry;
  logic [8:0]  resolve_low;
  logic [8:0]  resolve_middle;
  logic [6:0]  resolve_high;
  logic [20:0] block_satd_q;
  logic        block_satd_valid_q;
  logic        block_satd_cu_end_q;

  // The rounding constant enters with the first pair.
  assign block_words = sum16_flags_q.first ? compress3(23'(sum16_q[0]), 23'(sum16_q[1]), 23'd2)
                                           : compress4(block_acc_q[acc_bank_q][0], block_acc_q[acc_bank_q][1],
                                                       23'(sum16_q[0]), 23'(sum16_q[1]));

  kpse_clock_gate u_acc_gate (
    .clk    (clk),
    .enable (sum16_flags_q.valid | rst),
    .scan_en(scan_en),
    .gclk   (acc_clk)
  );

  // running block sums as sum and carry words, qualified by the resolve
  always_ff @(posedge acc_clk) begin
    if (sum16_flags_q.valid) begin
      block_acc_q[acc_bank_q][0] <= block_words[22:0];
      block_acc_q[acc_bank_q][1] <= block_words[45:23];
    end
  end

  // step through the resolve, one bit of resolve_step_q a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_bank_q <= 1'b0;
      resolve_bank_q <= 1'b0;
      resolve_step_q <= 3'd0;
      resolve_cu_end_q <= 1'b0;
      block_satd_valid_q <= 1'b0;
      block_satd_cu_end_q <= 1'b0;
    end else begin
      resolve_step_q <= {resolve_step_q[1:0], sum16_flags_q.valid & sum16_flags_q.block_end};
      if (sum16_flags_q.valid & sum16_flags_q.block_end) begin
        acc_bank_q <= ~acc_bank_q;
        resolve_bank_q <= acc_bank_q;
        resolve_cu_end_q <= sum16_flags_q.cu_end;
      end
      block_satd_valid_q <= resolve_step_q[2];
      block_satd_cu_end_q <= resolve_cu_end_q;
    end
  end

  assign resolve_sum = block_acc_q[resolve_bank_q][0];
  assign resolve_carry = block_acc_q[resolve_bank_q][1];
  assign resolve_low = {1'b0, resolve_sum[7:0]} + {1'b0, resolve_carry[7:0]};
  assign resolve_middle = {1'b0, resolve_sum[15:8]} + {1'b0, resolve_carry[15:8]} + {8'd0, block_carry_q[0]};
  assign resolve_high = resolve_sum[22:16] + resolve_carry[22:16] + {6'd0, block_carry_q[1]};

  kpse_clock_gate u_resolve_gate (
    .clk    (clk),
    .enable ((|resolve_step_q) | rst),
    .scan_en(scan_en),
    .gclk   (resolve_clk)
  );

  // block SATD, bits 2 and up of the total, qualified by block_satd_valid_q
  always_ff @(posedge resolve_clk) begin
    if (resolve_step_q[0]) begin
      block_satd_q[5:0] <= resolve_low[7:2];
      block_carry_q[0] <= resolve_low[8];
    end
    if (resolve_step_q[1]) begin
      block_satd_q[13:6] <= resolve_middle[7:0];
      block_carry_q[1] <= resolve_middle[8];
    end
    if (resolve_step_q[2]) begin
      block_satd_q[20:14] <= resolve_high;
    end
  end

  // Sum the blocks of a CU

  logic        cu_clk;
  logic [23:0] cu_satd_q;
  logic        cu_first_q;
  logic [24:0] cu_total;
  logic [23:0] cu_next;

  assign cu_total = (cu_first_q ? 25'd0 : 25'(cu_satd_q)) + 25'(block_satd_q);
  assign cu_next = cu_total[24] ? SATD_MAX : cu_total[23:0];

  kpse_clock_gate u_cu_gate (
    .clk    (clk),
    .enable (block_satd_valid_q | rst),
    .scan_en(scan_en),
    .gclk   (cu_clk)
  );

  always_ff @(posedge cu_clk) begin
    if (rst) begin
      cu_first_q <= 1'b1;
    end else if (block_satd_valid_q) begin
      cu_first_q <= block_satd_cu_end_q;
    end
  end

  // running CU sum, qualified by cu_first_q
  always_ff @(posedge cu_clk) begin
    if (block_satd_valid_q) begin
      cu_satd_q <= cu_next;
    end
  end

  // Queue the results

  logic [23:0] result_satd_q [RESULT_DEPTH];
  logic [15:0] result_rate_q [RESULT_DEPTH];
  logic [2:0]  rate_wr_ptr_q;
  logic [2:0]  satd_wr_ptr_q;
  logic [2:0]  result_rd_ptr_q;
  logic [3:0]  result_count_q;
  logic        result_push;
  logic        result_clk;
  logic        rate_clk;

  assign result_push = block_satd_valid_q & block_satd_cu_end_q;

  // The rate is queued as its beat is taken and the SATD when the CU's last
  // block is summed, both in CU order.
  always_ff @(posedge clk) begin
    if (rst) begin
      rate_wr_ptr_q <= 3'd0;
      satd_wr_ptr_q <= 3'd0;
      result_rd_ptr_q <= 3'd0;
      result_count_q <= 4'd0;
    end else begin
      if (beat_last_q) begin
        rate_wr_ptr_q <= rate_wr_ptr_q + 3'd1;
      end
      if (result_push) begin
        satd_wr_ptr_q <= satd_wr_ptr_q + 3'd1;
      end
      if (result_pop) begin
        result_rd_ptr_q <= result_rd_ptr_q + 3'd1;
      end
      result_count_q <= result_count_q + {3'd0, result_push} - {3'd0, result_pop};
    end
  end

  // One gate serves each queue. Gates per entry would carry a generate
  // index in their names, and the slice placement would take them for a
  // register column.
  kpse_clock_gate u_rate_gate (
    .clk    (clk),
    .enable (beat_last_q | rst),
    .scan_en(scan_en),
    .gclk   (rate_clk)
  );

  kpse_clock_gate u_result_gate (
    .clk    (clk),
    .enable (result_push | rst),
    .scan_en(scan_en),
    .gclk   (result_clk)
  );

  // queue entries, qualified by the pointers
  always_ff @(posedge rate_clk) begin
    if (beat_last_q) begin
      result_rate_q[rate_wr_ptr_q] <= beat_rate_q;
    end
  end

  always_ff @(posedge result_clk) begin
    if (result_push) begin
      result_satd_q[satd_wr_ptr_q] <= cu_next;
    end
  end

  assign satd_valid = result_count_q != 4'd0;
  assign satd_value = result_satd_q[result_rd_ptr_q];
  assign satd_rate = result_rate_q[result_rd_ptr_q];

endmodule
