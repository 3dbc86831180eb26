// Rate cost

module kpse_cost (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic        req_fire,
  input  logic        req_parity,

  input  logic        lambda_wr,
  input  logic        lambda_parity,
  input  logic [15:0] lambda_value,

  input  logic        satd_valid,
  output logic        satd_ready,
  input  logic [23:0] satd_value,
  input  logic [15:0] satd_rate,

  output logic        cost_valid,
  input  logic        cost_ready,
  output logic [23:0] cost_value
);

  localparam int PARITY_DEPTH = 32;
  localparam int COST_DEPTH = 4;
  localparam logic [23:0] COST_MAX = 24'hFFFFFF;

  // carry-save addition of three words, as {carry, sum}
  function automatic logic [65:0] compress3(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [32:0] sum;
    logic [32:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // carry-save addition of four words, as {carry, sum}
  function automatic logic [65:0] compress4(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c,
                                            input logic [32:0] d);
    logic [65:0] first;
    first = compress3(a, b, c);
    return compress3(first[32:0], first[65:33], d);
  endfunction

  logic satd_take;
  logic cost_take;

  assign satd_take = satd_valid & satd_ready;
  assign cost_take = cost_valid & cost_ready;

  // Queue request parities

  logic       parity_clk;
  logic       parity_q [PARITY_DEPTH];
  logic [4:0] parity_wr_ptr_q;
  logic [4:0] parity_rd_ptr_q;

  // Open the gate on the request alone and keep req_fire inside, because
  // req_ready arrives late from outside the block.
  kpse_clock_gate u_parity_gate (
    .clk    (clk),
    .enable (req_valid | rst),
    .scan_en(scan_en),
    .gclk   (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    if (rst) begin
      parity_wr_ptr_q <= 5'd0;
    end else if (req_fire) begin
      parity_wr_ptr_q <= parity_wr_ptr_q + 5'd1;
    end
  end

  // parity entries, qualified by the pointers
  always_ff @(posedge parity_clk) begin
    if (req_fire) begin
      parity_q[parity_wr_ptr_q] <= req_parity;
    end
  end

  // Hold LAMBDA by parity

  logic        lambda_clk;
  logic [15:0] lambda_q [2];

  kpse_clock_gate u_lambda_gate (
    .clk    (clk),
    .enable (lambda_wr | rst),
    .scan_en(scan_en),
    .gclk   (lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    if (rst) begin
      lambda_q[0] <= 16'd0;
      lambda_q[1] <= 16'd0;
    end else if (lambda_wr) begin
      lambda_q[lambda_parity] <= lambda_value;
    end
  end

  // Register the operands

  logic        operand_clk;
  logic        operand_valid_q;
  logic [23:0] operand_satd_q;
  logic [15:0] operand_rate_q [2];
  logic [15:0] operand_lambda_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= satd_take;
    end
  end

  kpse_clock_gate u_operand_gate (
    .clk    (clk),
    .enable (satd_take | rst),
    .scan_en(scan_en),
    .gclk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (rst) begin
      parity_rd_ptr_q <= 5'd0;
    end else if (satd_take) begin
      parity_rd_ptr_q <= parity_rd_ptr_q + 5'd1;
    end
  end

  // Operands, qualified by operand_valid_q. LAMBDA is kept once for each
  // byte of the rate, and the rate once for each byte of LAMBDA, so that no
  // operand bit drives more than eight partial product bits.
  always_ff @(posedge operand_clk) begin
    if (satd_take) begin
      operand_satd_q <= satd_value;
      for (int copy = 0; copy < 2; copy++) begin
        operand_rate_q[copy] <= satd_rate;
        operand_lambda_q[copy] <= lambda_q[parity_q[parity_rd_ptr_q]];
      end
    end
  end

  // Multiply in carry-save form

  // The cost is bits 32 to 8 of LAMBDA * rate + 128 + 256 * SATD, since the
  // SATD term adds nothing below bit 8. The products of LAMBDA with each byte
  // of the rate are compressed to sum and carry words, the words of the whole
  // are compressed in the next cycle, and no carry ripples before then.
  logic [32:0] partial_rows [2][8];
  logic [65:0] row_words [2][2];
  logic [65:0] byte_words [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < 8; j++) begin
        partial_rows[b][j] = 33'({operand_lambda_q[b][15:8] & {8{operand_rate_q[1][8 * b + j]}},
                                  operand_lambda_q[b][7:0] & {8{operand_rate_q[0][8 * b + j]}}}) << j;
      end
      for (int h = 0; h < 2; h++) begin
        row_words[b][h] = compress4(partial_rows[b][4 * h], partial_rows[b][4 * h + 1], partial_rows[b][4 * h + 2],
                                    partial_rows[b][4 * h + 3]);
      end
      byte_words[b] = compress4(row_words[b][0][32:0], row_words[b][0][65:33], row_words[b][1][32:0],
                                row_words[b][1][65:33]);
    end
  end

  logic        byte_clk;
  logic        byte_valid_q;
  logic [23:0] byte_satd_q;
  logic [23:0] byte_words_q [2][2];

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_valid_q <= 1'b0;
    end else begin
      byte_valid_q <= operand_valid_q;
    end
  end

  kpse_clock_gate u_byte_gate (
    .clk    (clk),
    .enable (operand_valid_q | rst),
    .scan_en(scan_en),
    .gclk   (byte_clk)
  );

  // products by rate byte as sum and carry words, qualified by byte_valid_q
  always_ff @(posedge byte_clk) begin
    if (operand_valid_q) begin
      byte_satd_q <= operand_satd_q;
      for (int b = 0; b < 2; b++) begin
        byte_words_q[b][0] <= byte_words[b][23:0];
        byte_words_q[b][1] <= byte_words[b][56:33];
      end
    end
  end

  // Compress the whole

  logic [65:0] low_words;
  logic [65:0] product_words;

  assign low_words = compress3(33'(byte_words_q[0][0]), 33'(byte_words_q[0][1]), {1'b0, byte_words_q[1][0], 8'd0});
  assign product_words = compress4(low_words[32:0], low_words[65:33], {1'b0, byte_words_q[1][1], 8'd0},
                                   {1'b0, byte_satd_q, 8'd128});

  logic        product_clk;
  logic        product_valid_q;
  logic [32:0] product_sum_q;
  logic [32:0] product_carry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= byte_valid_q;
    end
  end

  kpse_clock_gate u_product_gate (
    .clk    (clk),
    .enable (byte_valid_q | rst),
    .scan_en(scan_en),
    .gclk   (product_clk)
  );

  // sum and carry words, qualified by product_valid_q
  always_ff @(posedge product_clk) begin
    if (byte_valid_q) begin
      product_sum_q <= product_words[32:0];
      product_carry_q <= product_words[65:33];
    end
  end

  // Resolve in four pieces

  // The piece of bits 8 to 0 gives its carry out. Each piece above is added
  // for a carry in of 0 and of 1, and the next cycle selects them in turn.
  logic        piece_clk;
  logic        piece_valid_q;
  logic [9:0]  base_piece;
  logic [8:0]  upper_piece [3][2];
  logic [1:0]  base_q;
  logic [8:0]  piece_q [3][2];

  assign base_piece = {1'b0, product_sum_q[8:0]} + {1'b0, product_carry_q[8:0]};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < 2; c++) begin
        upper_piece[k][c] = {1'b0, product_sum_q[8 * k + 9 +: 8]} + {1'b0, product_carry_q[8 * k + 9 +: 8]} + 9'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      piece_valid_q <= 1'b0;
    end else begin
      piece_valid_q <= product_valid_q;
    end
  end

  kpse_clock_gate u_piece_gate (
    .clk    (clk),
    .enable (product_valid_q | rst),
    .scan_en(scan_en),
    .gclk   (piece_clk)
  );

  // bit 8 and the carry, and the pieces above for either carry, qualified by
  // piece_valid_q
  always_ff @(posedge piece_clk) begin
    if (product_valid_q) begin
      base_q <= base_piece[9:8];
      piece_q <= upper_piece;
    end
  end

  // Select the pieces and saturate

  logic [8:0]  chosen_piece [3];
  logic [23:0] cost_result;

  always_comb begin
    chosen_piece[0] = piece_q[0][base_q[1]];
    chosen_piece[1] = piece_q[1][chosen_piece[0][8]];
    chosen_piece[2] = piece_q[2][chosen_piece[1][8]];
  end

  assign cost_result = chosen_piece[2][7] ? COST_MAX
                                          : {chosen_piece[2][6:0], chosen_piece[1][7:0], chosen_piece[0][7:0], base_q[0]};

  // Queue the costs

  logic        entry_clk;
  logic [23:0] cost_q [COST_DEPTH];
  logic [1:0]  cost_wr_ptr_q;
  logic [1:0]  cost_rd_ptr_q;
  logic [2:0]  cost_count_q;
  logic [2:0]  held_q;
  logic [2:0]  held_next;

  // results taken from the SATD unit and not yet handed on
  assign held_next = held_q + {2'd0, satd_take} - {2'd0, cost_take};

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_wr_ptr_q <= 2'd0;
      cost_rd_ptr_q <= 2'd0;
      cost_count_q <= 3'd0;
      held_q <= 3'd0;
      satd_ready <= 1'b0;
    end else begin
      if (piece_valid_q) begin
        cost_wr_ptr_q <= cost_wr_ptr_q + 2'd1;
      end
      if (cost_take) begin
        cost_rd_ptr_q <= cost_rd_ptr_q + 2'd1;
      end
      cost_count_q <= cost_count_q + {2'd0, piece_valid_q} - {2'd0, cost_take};
      held_q <= held_next;
      satd_ready <= held_next < 3'(COST_DEPTH);
    end
  end

  // Queue entries, qualified by the pointers. One gate serves the whole
  // array, because the RTL reading at sign-off maps an array to flip-flops
  // only when all its writes share one clock.
  kpse_clock_gate u_cost_gate (
    .clk    (clk),
    .enable (piece_valid_q | rst),
    .scan_en(scan_en),
    .gclk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (piece_valid_q) begin
      cost_q[cost_wr_ptr_q] <= cost_result;
    end
  end

  assign cost_valid = cost_count_q != 3'd0;
  assign cost_value = cost_q[cost_rd_ptr_q];

endmodule
