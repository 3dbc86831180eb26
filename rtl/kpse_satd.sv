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

  // Transform rows, butterflies 1 and 2

  logic               row_clk;
  logic signed [11:0] row_level1 [2][8];
  logic signed [12:0] row_level2 [2][8];
  logic signed [12:0] row_partial_q [2][8];
  logic               row_valid_q;
  logic               row_last_q;
  logic [1:0]         row_index_q;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 4; i++) begin
        row_level1[r][i] = 12'(beat_q[r][i]) + 12'(beat_q[r][i + 4]);
        row_level1[r][i + 4] = 12'(beat_q[r][i]) - 12'(beat_q[r][i + 4]);
      end
      for (int g = 0; g < 8; g += 4) begin
        for (int i = 0; i < 2; i++) begin
          row_level2[r][g + i] = 13'(row_level1[r][g + i]) + 13'(row_level1[r][g + i + 2]);
          row_level2[r][g + i + 2] = 13'(row_level1[r][g + i]) - 13'(row_level1[r][g + i + 2]);
        end
      end
    end
  end

  kpse_clock_gate u_row_gate (
    .clk    (clk),
    .enable (beat_valid_q | rst),
    .scan_en(scan_en),
    .gclk   (row_clk)
  );

  // partial row sums, qualified by row_valid_q
  always_ff @(posedge row_clk) begin
    row_partial_q <= row_level2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid_q <= 1'b0;
      row_last_q <= 1'b0;
      row_index_q <= 2'd0;
    end else begin
      row_valid_q <= beat_valid_q;
      row_last_q <= beat_last_q;
      row_index_q <= beat_index_q;
    end
  end

  // Finish the rows into the transpose buffer

  logic signed [13:0] row_coef [2][8];
  logic signed [13:0] coef_cell [8][8];
  logic               write_dir_q;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 8; i += 2) begin
        row_coef[r][i] = 14'(row_partial_q[r][i]) + 14'(row_partial_q[r][i + 1]);
        row_coef[r][i + 1] = 14'(row_partial_q[r][i]) - 14'(row_partial_q[r][i + 1]);
      end
    end
  end

  // The buffer alternates direction from block to block. A block written by
  // rows is read by columns, and each column pair read frees the cells that
  // the next block's beat of the same index writes, by columns, at that edge.
  // Cells are clocked in 2x2 groups, only when a beat writes them.
  for (genvar a = 0; a < 4; a++) begin : g_coef_row
    for (genvar b = 0; b < 4; b++) begin : g_coef_col
      logic               group_clk;
      logic               group_write;
      logic signed [13:0] row_coef_q [2][2];

      assign group_write = row_valid_q & (write_dir_q ? row_index_q == 2'(b) : row_index_q == 2'(a));

      kpse_clock_gate u_gate (
        .clk    (clk),
        .enable (group_write | rst),
        .scan_en(scan_en),
        .gclk   (group_clk)
      );

      // row coefficients, qualified by the block read
      always_ff @(posedge group_clk) begin
        for (int m = 0; m < 2; m++) begin
          for (int n = 0; n < 2; n++) begin
            row_coef_q[m][n] <= write_dir_q ? row_coef[n][2 * a + m] : row_coef[m][2 * b + n];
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
  logic       read_active_q;
  logic [1:0] read_pair_q;
  logic       read_dir_q;
  logic       read_cu_end_q;

  assign block_written = row_valid_q & (row_index_q == 2'd3);

  // start a four-cycle read as each block completes
  always_ff @(posedge clk) begin
    if (rst) begin
      write_dir_q <= 1'b0;
      read_active_q <= 1'b0;
      read_pair_q <= 2'd0;
      read_dir_q <= 1'b0;
      read_cu_end_q <= 1'b0;
    end else if (block_written) begin
      write_dir_q <= ~write_dir_q;
      read_active_q <= 1'b1;
      read_pair_q <= 2'd0;
      read_dir_q <= write_dir_q;
      read_cu_end_q <= row_last_q;
    end else if (read_active_q) begin
      read_pair_q <= read_pair_q + 2'd1;
      if (read_pair_q == 2'd3) begin
        read_active_q <= 1'b0;
      end
    end
  end

  // Transform columns, butterfly 1

  logic               col_clk;
  logic signed [13:0] col_input [2][8];
  logic signed [14:0] col_level1 [2][8];
  logic signed [14:0] col_partial_q [2][8];
  pair_flags_t        col_flags_q;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int r = 0; r < 8; r++) begin
        col_input[m][r] = read_dir_q ? coef_cell[2 * read_pair_q + m][r] : coef_cell[r][2 * read_pair_q + m];
      end
      for (int i = 0; i < 4; i++) begin
        col_level1[m][i] = 15'(col_input[m][i]) + 15'(col_input[m][i + 4]);
        col_level1[m][i + 4] = 15'(col_input[m][i]) - 15'(col_input[m][i + 4]);
      end
    end
  end

  kpse_clock_gate u_col_gate (
    .clk    (clk),
    .enable (read_active_q | rst),
    .scan_en(scan_en),
    .gclk   (col_clk)
  );

  // partial column sums, qualified by col_flags_q
  always_ff @(posedge col_clk) begin
    col_partial_q <= col_level1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_flags_q <= '0;
    end else begin
      col_flags_q.valid <= read_active_q;
      col_flags_q.first <= read_pair_q == 2'd0;
      col_flags_q.block_end <= read_pair_q == 2'd3;
      col_flags_q.cu_end <= read_cu_end_q & (read_pair_q == 2'd3);
    end
  end

  // Transform columns, butterflies 2 and 3

  logic               coef_clk;
  logic signed [15:0] col_level2 [2][8];
  logic signed [16:0] col_level3 [2][8];
  logic signed [16:0] col_coef_q [2][8];
  pair_flags_t        coef_flags_q;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int g = 0; g < 8; g += 4) begin
        for (int i = 0; i < 2; i++) begin
          col_level2[m][g + i] = 16'(col_partial_q[m][g + i]) + 16'(col_partial_q[m][g + i + 2]);
          col_level2[m][g + i + 2] = 16'(col_partial_q[m][g + i]) - 16'(col_partial_q[m][g + i + 2]);
        end
      end
      for (int i = 0; i < 8; i += 2) begin
        col_level3[m][i] = 17'(col_level2[m][i]) + 17'(col_level2[m][i + 1]);
        col_level3[m][i + 1] = 17'(col_level2[m][i]) - 17'(col_level2[m][i + 1]);
      end
    end
  end

  kpse_clock_gate u_coef_gate (
    .clk    (clk),
    .enable (col_flags_q.valid | rst),
    .scan_en(scan_en),
    .gclk   (coef_clk)
  );

  // coefficients, qualified by coef_flags_q
  always_ff @(posedge coef_clk) begin
    col_coef_q <= col_level3;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_flags_q <= '0;
    end else begin
      coef_flags_q <= col_flags_q;
    end
  end

  // Take magnitudes

  logic        abs_clk;
  logic [16:0] abs_q [16];
  pair_flags_t abs_flags_q;

  kpse_clock_gate u_abs_gate (
    .clk    (clk),
    .enable (coef_flags_q.valid | rst),
    .scan_en(scan_en),
    .gclk   (abs_clk)
  );

  // The most negative coefficient, -65536, negates to itself, which read
  // unsigned is its magnitude.
  // magnitudes, qualified by abs_flags_q
  always_ff @(posedge abs_clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int i = 0; i < 8; i++) begin
        abs_q[8 * m + i] <= col_coef_q[m][i][16] ? 17'(-col_coef_q[m][i]) : 17'(col_coef_q[m][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abs_flags_q <= '0;
    end else begin
      abs_flags_q <= coef_flags_q;
    end
  end

  // Sum the magnitudes

  logic        sum4_clk;
  logic        sum16_clk;
  logic [18:0] sum4_q [4];
  logic [20:0] sum16_q;
  pair_flags_t sum4_flags_q;
  pair_flags_t sum16_flags_q;

  kpse_clock_gate u_sum4_gate (
    .clk    (clk),
    .enable (abs_flags_q.valid | rst),
    .scan_en(scan_en),
    .gclk   (sum4_clk)
  );

  // sums of four, qualified by sum4_flags_q
  always_ff @(posedge sum4_clk) begin
    for (int g = 0; g < 4; g++) begin
      sum4_q[g] <= 19'(abs_q[4 * g]) + 19'(abs_q[4 * g + 1]) + 19'(abs_q[4 * g + 2]) + 19'(abs_q[4 * g + 3]);
    end
  end

  kpse_clock_gate u_sum16_gate (
    .clk    (clk),
    .enable (sum4_flags_q.valid | rst),
    .scan_en(scan_en),
    .gclk   (sum16_clk)
  );

  // pair sum, qualified by sum16_flags_q
  always_ff @(posedge sum16_clk) begin
    sum16_q <= 21'(sum4_q[0]) + 21'(sum4_q[1]) + 21'(sum4_q[2]) + 21'(sum4_q[3]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum4_flags_q <= '0;
      sum16_flags_q <= '0;
    end else begin
      sum4_flags_q <= abs_flags_q;
      sum16_flags_q <= sum4_flags_q;
    end
  end

  // Round each block

  logic [22:0] block_acc_q;
  logic [22:0] block_total;
  logic [20:0] block_satd_q;
  logic        block_satd_valid_q;
  logic        block_satd_cu_end_q;

  assign block_total = block_acc_q + 23'(sum16_q);

  // The rounding constant enters with the first pair, so that each cycle
  // has one add.
  // block sums, qualified by sum16_flags_q and block_satd_valid_q
  always_ff @(posedge clk) begin
    if (sum16_flags_q.valid) begin
      if (sum16_flags_q.first) begin
        block_acc_q <= 23'(sum16_q) + 23'd2;
      end else begin
        block_acc_q <= block_total;
      end
      if (sum16_flags_q.block_end) begin
        block_satd_q <= block_total[22:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_satd_valid_q <= 1'b0;
      block_satd_cu_end_q <= 1'b0;
    end else begin
      block_satd_valid_q <= sum16_flags_q.valid & sum16_flags_q.block_end;
      block_satd_cu_end_q <= sum16_flags_q.cu_end;
    end
  end

  // Sum the blocks of a CU

  logic [23:0] cu_satd_q;
  logic        cu_first_q;
  logic [24:0] cu_total;
  logic [23:0] cu_next;

  assign cu_total = (cu_first_q ? 25'd0 : 25'(cu_satd_q)) + 25'(block_satd_q);
  assign cu_next = cu_total[24] ? SATD_MAX : cu_total[23:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      cu_first_q <= 1'b1;
    end else if (block_satd_valid_q) begin
      cu_first_q <= block_satd_cu_end_q;
    end
  end

  // running CU sum, qualified by cu_first_q
  always_ff @(posedge clk) begin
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

  // queue entries, qualified by the pointers
  always_ff @(posedge clk) begin
    if (beat_last_q) begin
      result_rate_q[rate_wr_ptr_q] <= beat_rate_q;
    end
    if (result_push) begin
      result_satd_q[satd_wr_ptr_q] <= cu_next;
    end
  end

  assign satd_valid = result_count_q != 4'd0;
  assign satd_value = result_satd_q[result_rd_ptr_q];
  assign satd_rate = result_rate_q[result_rd_ptr_q];

endmodule
