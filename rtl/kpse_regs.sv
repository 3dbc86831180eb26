// Register port and image crossing

module kpse_regs
  import kpse_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,

  input  logic        clk,
  input  logic        rst,
  output image_t      image,
  output logic        image_valid,
  input  logic [15:0] ctu_count,
  input  logic        error_seen
);

  // register map
  localparam logic [5:0] ADDR_CONTROL = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_CTU_COUNT = 6'h02;
  localparam logic [5:0] ADDR_LAMBDA = 6'h03;
  localparam logic [5:0] ADDR_FLAT_THRESHOLD = 6'h04;
  localparam logic [5:0] ADDR_GAIN_THRESHOLD = 6'h05;
  localparam logic [5:0] ADDR_DIR_THRESHOLD = 6'h06;
  localparam logic [5:0] ADDR_EVAL_BUDGET = 6'h07;

  // reset values
  localparam logic [15:0] RESET_LAMBDA = 16'h0800;
  localparam logic [15:0] RESET_FLAT_THRESHOLD = 16'h0010;
  localparam logic [15:0] RESET_GAIN_THRESHOLD = 16'h0004;
  localparam logic [15:0] RESET_DIR_THRESHOLD = 16'h0008;
  localparam logic [15:0] RESET_EVAL_BUDGET = 16'h06D6;
  localparam logic [15:0] LEAST_EVAL_BUDGET = 16'h0100;

  localparam image_t RESET_IMAGE = '{
    hold:           1'b0,
    lambda:         RESET_LAMBDA,
    flat_threshold: RESET_FLAT_THRESHOLD,
    gain_threshold: RESET_GAIN_THRESHOLD,
    dir_threshold:  RESET_DIR_THRESHOLD[4:0],
    eval_budget:    RESET_EVAL_BUDGET
  };

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_SERVE,
    ACCESS_WAIT
  } access_t;

  // port inputs
  logic        req_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [15:0] wdata_q;

  // access sequence
  access_t     access_q;
  logic        write_strobe;
  logic [15:0] read_value;

  // register file
  logic        hold_q;
  logic [15:0] lambda_q;
  logic [15:0] flat_threshold_q;
  logic [15:0] gain_threshold_q;
  logic [15:0] dir_threshold_q;
  logic [15:0] eval_budget_q;
  logic [1:0]  status_q;
  logic [15:0] ctu_count_q;

  // crossing, register side
  logic        req_toggle_q;
  logic        sent_q;
  logic        ack_seen;
  logic        round_done;
  image_t      send_image_q;

  // crossing, main side
  logic        handshake_rst;
  logic        req_seen;
  logic        ack_toggle_q;
  logic        round;
  logic [4:0]  settle_q;
  logic        settled;
  logic [1:0]  status_held_q;
  logic [15:0] ctu_count_held_q;

  // Register the port
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= reg_req;
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // Sequence an access: write or read, acknowledge, wait for the release
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      access_q <= ACCESS_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (access_q)
        ACCESS_IDLE: begin
          if (req_q) begin
            access_q <= ACCESS_SERVE;
          end
        end
        ACCESS_SERVE: begin
          reg_ack <= 1'b1;
          reg_rdata <= read_value;
          access_q <= ACCESS_WAIT;
        end
        default: begin
          if (!req_q) begin
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            access_q <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  assign write_strobe = (access_q == ACCESS_IDLE) && req_q && write_q;

  // Write the register file
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      hold_q <= 1'b0;
      lambda_q <= RESET_LAMBDA;
      flat_threshold_q <= RESET_FLAT_THRESHOLD;
      gain_threshold_q <= RESET_GAIN_THRESHOLD;
      dir_threshold_q <= RESET_DIR_THRESHOLD;
      eval_budget_q <= RESET_EVAL_BUDGET;
    end else if (write_strobe) begin
      case (addr_q)
        ADDR_CONTROL: begin
          hold_q <= wdata_q[0];
        end
        ADDR_LAMBDA: begin
          lambda_q <= wdata_q;
        end
        ADDR_FLAT_THRESHOLD: begin
          flat_threshold_q <= wdata_q;
        end
        ADDR_GAIN_THRESHOLD: begin
          gain_threshold_q <= wdata_q;
        end
        ADDR_DIR_THRESHOLD: begin
          dir_threshold_q <= wdata_q;
        end
        ADDR_EVAL_BUDGET: begin
          if (wdata_q >= LEAST_EVAL_BUDGET) begin
            eval_budget_q <= wdata_q;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Read the register file
  always_comb begin
    case (addr_q)
      ADDR_CONTROL: read_value = {15'd0, hold_q};
      ADDR_STATUS: read_value = {14'd0, status_q};
      ADDR_CTU_COUNT: read_value = ctu_count_q;
      ADDR_LAMBDA: read_value = lambda_q;
      ADDR_FLAT_THRESHOLD: read_value = flat_threshold_q;
      ADDR_GAIN_THRESHOLD: read_value = gain_threshold_q;
      ADDR_DIR_THRESHOLD: read_value = dir_threshold_q;
      ADDR_EVAL_BUDGET: read_value = eval_budget_q;
      default: read_value = '0;
    endcase
  end

  // Start a round whenever the main side has acknowledged the last one. The
  // image is loaded in the same edge as the toggle, and both hold until the
  // acknowledge returns.
  kpse_sync u_ack_sync (
    .clk(reg_clk),
    .rst(reg_rst),
    .d  (ack_toggle_q),
    .q  (ack_seen)
  );

  assign round_done = ack_seen == req_toggle_q;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_toggle_q <= 1'b0;
      sent_q <= 1'b0;
      status_q <= '0;
      ctu_count_q <= '0;
    end else if (round_done) begin
      req_toggle_q <= ~req_toggle_q;
      sent_q <= 1'b1;
      if (sent_q) begin
        status_q <= status_held_q;
        ctu_count_q <= ctu_count_held_q;
      end
    end
  end

  // Held image, without reset: the request toggle qualifies it, and it must
  // not move under reset while the main side may still copy it
  always_ff @(posedge reg_clk) begin
    if (!reg_rst && round_done) begin
      send_image_q.hold <= hold_q;
      send_image_q.lambda <= lambda_q;
      send_image_q.flat_threshold <= flat_threshold_q;
      send_image_q.gain_threshold <= gain_threshold_q;
      send_image_q.dir_threshold <= dir_threshold_q[4:0];
      send_image_q.eval_budget <= eval_budget_q;
    end
  end

  // The main side of the handshake resets with the register port, not with
  // rst. A reset of ack_toggle_q by rst alone could fake an acknowledge, and
  // the register side would then load a new image while this side copies.
  kpse_reset_sync u_handshake_rst_sync (
    .clk     (clk),
    .rst_n_in(~reg_rst),
    .rst     (handshake_rst)
  );

  kpse_sync u_req_sync (
    .clk(clk),
    .rst(handshake_rst),
    .d  (req_toggle_q),
    .q  (req_seen)
  );

  assign round = ~handshake_rst & (req_seen ^ ack_toggle_q);

  // Acknowledge every round, also under rst, where the image is not taken
  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      ack_toggle_q <= 1'b0;
    end else if (round) begin
      ack_toggle_q <= req_seen;
    end
  end

  // Take no image for 24 clk cycles after rst, at least three reg_clk
  // periods. A register reset asserted together with rst reaches
  // handshake_rst within that time, and rounds sent before it would carry
  // the old image.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q <= '0;
    end else if (!settled) begin
      settle_q <= settle_q + 5'd1;
    end
  end

  assign settled = settle_q == 5'd24;

  // Copy the image. A register reset clears image_valid, so no CTU starts
  // until the reset values arrive.
  always_ff @(posedge clk) begin
    if (rst) begin
      image <= RESET_IMAGE;
      image_valid <= 1'b0;
    end else if (handshake_rst) begin
      image_valid <= 1'b0;
    end else if (round && settled) begin
      image <= send_image_q;
      image_valid <= 1'b1;
    end
  end

  // Status for the register side, without reset: the acknowledge toggle
  // qualifies it. SYNCED is the image_valid that this round leaves.
  always_ff @(posedge clk) begin
    if (round) begin
      status_held_q <= {error_seen & ~rst, ~rst & settled};
      ctu_count_held_q <= ctu_count;
    end
  end

endmodule
