// Node set variance

module kpse_eval (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [23:0] in_sum,
  input  logic [33:0] in_sq,
  input  logic [3:0]  in_shift,
  output logic        out_valid,
  output logic [19:0] out_var
);

  // carry-save addition of three words, as {carry, sum}
  function automatic logic [39:0] compress3(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c);
    logic [19:0] sum;
    logic [19:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [9:0]  mean;
  logic [19:0] mean_square;

  logic        valid_q;
  logic [9:0]  mean_q;
  logic [19:0] mean_square_q;
  logic        data_clk;

  // divide by the sample count
  assign mean = 10'(in_sum >> in_shift);
  assign mean_square = 20'(in_sq >> in_shift);

  // clock the data stages only while a set passes
  kpse_clock_gate u_gate (
    .clk    (clk),
    .enable (in_valid | valid_q | rst),
    .scan_en(scan_en),
    .gclk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (rst) begin
      mean_q <= '0;
      mean_square_q <= '0;
    end else begin
      if (in_valid) begin
        mean_q <= mean;
        mean_square_q <= mean_square;
      end
    end
  end

  // Subtract the squared mean in carry-save form

  // Row i of the square is mean[i] * (4^i + (mean >> (i + 1)) * 4^(i + 1)),
  // the products of bit i with the bits above it counted twice. Rows i and
  // i + 5 occupy disjoint bits for i from 1 to 4, so ten rows make six
  // words. The variance is then mean_square plus the complements of the two
  // words of the square, plus 2, taken modulo 2^20, where it is exact
  // because it is never negative. One of the 2 enters as bit 0 of the last
  // carry word, which is otherwise 0, and the other as the carry into the
  // final add.
  logic [19:0] square_rows [10];
  logic [19:0] square_words [6];
  logic [39:0] first_words [2];
  logic [39:0] second_words;
  logic [39:0] square_sum_words;
  logic [39:0] variance_words;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      square_rows[i] = mean_q[i] ? (20'(1) << (2 * i)) | (20'(mean_q >> (i + 1)) << (2 * i + 2)) : 20'd0;
    end
    square_words[0] = square_rows[0];
    square_words[1] = square_rows[5];
    for (int i = 1; i < 5; i++) begin
      square_words[i + 1] = square_rows[i] | square_rows[i + 5];
    end

    first_words[0] = compress3(square_words[0], square_words[1], square_words[2]);
    first_words[1] = compress3(square_words[3], square_words[4], square_words[5]);
    second_words = compress3(first_words[0][19:0], first_words[0][39:20], first_words[1][19:0]);
    square_sum_words = compress3(second_words[19:0], second_words[39:20], first_words[1][39:20]);
    variance_words = compress3(mean_square_q, ~square_sum_words[19:0], ~square_sum_words[39:20]);
  end

  logic        words_valid_q;
  logic [19:0] variance_sum_q;
  logic [19:0] variance_carry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      words_valid_q <= 1'b0;
    end else begin
      words_valid_q <= valid_q;
    end
  end

  always_ff @(posedge data_clk) begin
    if (rst) begin
      variance_sum_q <= '0;
      variance_carry_q <= '0;
    end else begin
      if (valid_q) begin
        variance_sum_q <= variance_words[19:0];
        variance_carry_q <= variance_words[39:20] | 20'd1;
      end
    end
  end

  // Resolve the variance in the third cycle. It leaves unregistered,
  // because the caller keeps one register for each set.
  assign out_var = variance_sum_q + variance_carry_q + 20'd1;
  assign out_valid = words_valid_q;

endmodule
