// Node set variance

module kpse_eval (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [23:0] in_sum,
  input  logic [33:0] in_sq,
  input  logic [3:0]  in_shift,
  output logic        out_valid,
  output logic [19:0] out_var
);

  logic [9:0]  mean;
  logic [19:0] mean_square;

  logic        valid_q;
  logic [9:0]  mean_q;
  logic [19:0] mean_square_q;

  // divide by the sample count
  assign mean = 10'(in_sum >> in_shift);
  assign mean_square = 20'(in_sq >> in_shift);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      mean_q <= '0;
      mean_square_q <= '0;
    end else begin
      valid_q <= in_valid;
      if (in_valid) begin
        mean_q <= mean;
        mean_square_q <= mean_square;
      end
    end
  end

  // Square the mean and subtract in the second cycle. The variance leaves
  // unregistered, because the caller keeps one register for each set.
  assign out_var = mean_square_q - 20'(mean_q * mean_q);
  assign out_valid = valid_q;

endmodule
