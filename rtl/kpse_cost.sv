// Rate cost

module kpse_cost (
  input  logic        clk,
  input  logic        rst,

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

  logic satd_take;
  logic cost_take;

  assign satd_take = satd_valid & satd_ready;
  assign cost_take = cost_valid & cost_ready;

  // Queue request parities

  logic       parity_q [PARITY_DEPTH];
  logic [4:0] parity_wr_ptr_q;
  logic [4:0] parity_rd_ptr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_wr_ptr_q <= 5'd0;
      parity_rd_ptr_q <= 5'd0;
    end else begin
      if (req_fire) begin
        parity_wr_ptr_q <= parity_wr_ptr_q + 5'd1;
      end
      if (satd_take) begin
        parity_rd_ptr_q <= parity_rd_ptr_q + 5'd1;
      end
    end
  end

  // parity entries, qualified by the pointers
  always_ff @(posedge clk) begin
    if (req_fire) begin
      parity_q[parity_wr_ptr_q] <= req_parity;
    end
  end

  // Hold LAMBDA by parity

  logic [15:0] lambda_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      lambda_q[0] <= 16'd0;
      lambda_q[1] <= 16'd0;
    end else if (lambda_wr) begin
      lambda_q[lambda_parity] <= lambda_value;
    end
  end

  // Register the operands

  logic        operand_valid_q;
  logic [23:0] operand_satd_q;
  logic [15:0] operand_rate_q;
  logic [15:0] operand_lambda_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= satd_take;
    end
  end

  // operands, qualified by operand_valid_q
  always_ff @(posedge clk) begin
    if (satd_take) begin
      operand_satd_q <= satd_value;
      operand_rate_q <= satd_rate;
      operand_lambda_q <= lambda_q[parity_q[parity_rd_ptr_q]];
    end
  end

  // Multiply 8 x 8 bits at a time

  logic        product_valid_q;
  logic [23:0] product_satd_q;
  logic [15:0] product_low_low_q;
  logic [15:0] product_low_high_q;
  logic [15:0] product_high_low_q;
  logic [15:0] product_high_high_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= operand_valid_q;
    end
  end

  // products, qualified by product_valid_q
  always_ff @(posedge clk) begin
    if (operand_valid_q) begin
      product_satd_q <= operand_satd_q;
      product_low_low_q <= {8'd0, operand_lambda_q[7:0]} * {8'd0, operand_rate_q[7:0]};
      product_low_high_q <= {8'd0, operand_lambda_q[7:0]} * {8'd0, operand_rate_q[15:8]};
      product_high_low_q <= {8'd0, operand_lambda_q[15:8]} * {8'd0, operand_rate_q[7:0]};
      product_high_high_q <= {8'd0, operand_lambda_q[15:8]} * {8'd0, operand_rate_q[15:8]};
    end
  end

  // Join the partial products

  logic        partial_valid_q;
  logic [23:0] partial_satd_q;
  logic [23:0] partial_outer_q;
  logic [16:0] partial_middle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= product_valid_q;
    end
  end

  // The outer products do not overlap, so they join by concatenation and
  // take the rounding constant. The middle ones are added apart. Bits below
  // 8 of the outer sum are dropped here, because the middle products shifted
  // by 8 add nothing to them.
  // halves, qualified by partial_valid_q
  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      partial_satd_q <= product_satd_q;
      partial_outer_q <= 24'(({product_high_high_q, product_low_low_q} + 32'd128) >> 8);
      partial_middle_q <= {1'b0, product_low_high_q} + {1'b0, product_high_low_q};
    end
  end

  // Add and saturate

  logic [25:0] cost_sum;
  logic [23:0] cost_result;

  assign cost_sum = 26'(partial_satd_q) + 26'(partial_outer_q) + 26'(partial_middle_q);
  assign cost_result = (cost_sum[25:24] != 2'd0) ? COST_MAX : cost_sum[23:0];

  // Queue the costs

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
      if (partial_valid_q) begin
        cost_wr_ptr_q <= cost_wr_ptr_q + 2'd1;
      end
      if (cost_take) begin
        cost_rd_ptr_q <= cost_rd_ptr_q + 2'd1;
      end
      cost_count_q <= cost_count_q + {2'd0, partial_valid_q} - {2'd0, cost_take};
      held_q <= held_next;
      satd_ready <= held_next < 3'(COST_DEPTH);
    end
  end

  // queue entries, qualified by the pointers
  always_ff @(posedge clk) begin
    if (partial_valid_q) begin
      cost_q[cost_wr_ptr_q] <= cost_result;
    end
  end

  assign cost_valid = cost_count_q != 3'd0;
  assign cost_value = cost_q[cost_rd_ptr_q];

endmodule
