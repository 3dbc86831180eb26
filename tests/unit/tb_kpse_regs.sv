// Register port and crossing testbench

`timescale 1ps / 1ps

module tb_kpse_regs;

  import kpse_pkg::*;

  localparam int CLK_HALF = 500;
  localparam int REG_CLK_HALF = 2503;
  localparam int REG_CLK_PERIOD = 2 * REG_CLK_HALF;

  // clocks and reset pins
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #CLK_HALF clk = ~clk;

  initial begin
    #1700;
    forever #REG_CLK_HALF reg_clk = ~reg_clk;
  end

  // register port
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [15:0] reg_rdata;

  // main side
  logic        rst;
  logic        reg_rst;
  image_t      image;
  logic        image_valid;
  logic [15:0] ctu_count = '0;
  logic        error_seen = 1'b0;

  kpse_reset_sync u_rst_sync (
    .clk     (clk),
    .rst_n_in(rst_n),
    .rst     (rst)
  );

  kpse_reset_sync u_reg_rst_sync (
    .clk     (reg_clk),
    .rst_n_in(reg_rst_n),
    .rst     (reg_rst)
  );

  kpse_regs u_regs (
    .reg_clk    (reg_clk),
    .reg_rst    (reg_rst),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .clk        (clk),
    .rst        (rst),
    .image      (image),
    .image_valid(image_valid),
    .ctu_count  (ctu_count),
    .error_seen (error_seen)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // register file model
  logic [15:0] model [8];
  localparam logic [15:0] RESET_VALUES [8] = '{16'h0000, 16'h0000, 16'h0000, 16'h0800,
                                               16'h0010, 16'h0004, 16'h0008, 16'h06D6};

  task automatic model_reset();
    for (int i = 0; i < 8; i++) begin
      model[i] = RESET_VALUES[i];
    end
  endtask

  task automatic model_write(input logic [5:0] address, input logic [15:0] data);
    case (address)
      6'h00: model[0] = {15'd0, data[0]};
      6'h03, 6'h04, 6'h05, 6'h06: model[address] = data;
      6'h07: if (data >= 16'h0100) model[7] = data;
      default: ;
    endcase
  endtask

  function automatic image_t model_image();
    image_t value;
    value.hold = model[0][0];
    value.lambda = model[3];
    value.flat_threshold = model[4];
    value.gain_threshold = model[5];
    value.dir_threshold = model[6][4:0];
    value.eval_budget = model[7];
    return value;
  endfunction

  // Run one access as the host: raise reg_req after a rising edge, and check
  // the acknowledge against the edges at which the block samples reg_req
  task automatic access(input logic write, input logic [5:0] address, input logic [15:0] data,
                        output logic [15:0] read_data);
    int edges;
    @(posedge reg_clk);
    #100;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
      @(negedge reg_clk);
    end while (!reg_ack && edges < 10);
    checks++;
    if (edges < 3 || edges > 4) begin
      fail($sformatf("acknowledge %0d edges after the first sample of reg_req", edges - 1));
    end
    read_data = reg_rdata;
    @(posedge reg_clk);
    #100;
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
      @(negedge reg_clk);
    end while (reg_ack && edges < 10);
    checks++;
    if (edges != 2) begin
      fail($sformatf("acknowledge dropped %0d edges after the first sample of reg_req low", edges - 1));
    end
    if (write) begin
      model_write(address, data);
    end
  endtask

  task automatic write_register(input logic [5:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_check(input logic [5:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    access(1'b0, address, '0, value);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s: address %h read %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic check_register_file(input string what);
    for (int i = 0; i < 8; i++) begin
      if (i != 1 && i != 2) begin
        read_check(6'(i), model[i], what);
      end
    end
  endtask

  // Wait until the main side holds the model image, within a bound
  task automatic expect_image(input int bound_ns, input string what);
    int waited;
    waited = 0;
    while ((image_valid !== 1'b1 || image !== model_image()) && waited < bound_ns) begin
      #1000;
      waited++;
    end
    checks++;
    if (image_valid !== 1'b1 || image !== model_image()) begin
      fail($sformatf("%s: image %h valid %b, expected %h within %0d ns", what, image, image_valid,
                     model_image(), bound_ns));
    end
  endtask

  // reg_rdata is 0 while reg_ack is low, and reg_ack is low in reset
  always @(negedge reg_clk) begin
    if (reg_ack === 1'b0 && reg_rdata !== 16'h0000) begin
      fail($sformatf("reg_rdata %h with reg_ack low", reg_rdata));
    end
    if (reg_rst === 1'b1 && reg_ack !== 1'b0) begin
      fail("reg_ack high in reset");
    end
  end

  // image_valid is 0 from the first edge under rst
  logic rst_seen = 1'b0;

  always @(posedge clk) begin
    rst_seen <= rst;
  end

  always @(negedge clk) begin
    if (rst === 1'b1 && rst_seen === 1'b1 && image_valid !== 1'b0) begin
      fail("image_valid high under rst");
    end
  end

  // Held data monitors. The register side may load a new image only once
  // the main side has acknowledged the last, and the main side may change
  // the held status only in the edge of its acknowledge.
  time image_changed = 0;
  time status_changed = 0;

  always @(u_regs.send_image_q) begin
    image_changed = $time;
  end

  always @(u_regs.status_held_q or u_regs.ctu_count_held_q) begin
    status_changed = $time;
  end

  always @(posedge reg_clk) begin
    if (reg_rst === 1'b0 && u_regs.round_done === 1'b1) begin
      checks++;
      if (u_regs.ack_toggle_q !== u_regs.req_toggle_q && u_regs.handshake_rst !== 1'b1) begin
        fail("register side loads an image that the main side has not acknowledged");
      end
      if (u_regs.sent_q === 1'b1 && $time - status_changed < REG_CLK_PERIOD) begin
        fail("register side copies status that changed less than a cycle ago");
      end
    end
  end

  always @(posedge clk) begin
    if (u_regs.round === 1'b1) begin
      checks++;
      if ($time - image_changed < 2 * CLK_HALF * 2) begin
        fail("main side copies an image that changed less than two cycles ago");
      end
      if (u_regs.req_toggle_q === u_regs.ack_toggle_q) begin
        fail("main side acknowledges a round that the register side has not started");
      end
    end
  end

  // Round timing, outside resets
  time request_time = 0;
  time last_reset = 0;
  int  rounds = 0;
  int  longest_main = 0;
  int  longest_round = 0;

  always @(posedge clk) begin
    if (rst !== 1'b0 || reg_rst !== 1'b0) begin
      last_reset = $time;
    end
  end

  always @(u_regs.req_toggle_q) begin
    if (rst === 1'b0 && reg_rst === 1'b0 && request_time > last_reset + 100000) begin
      int length;
      length = int'(($time - request_time + REG_CLK_PERIOD / 2) / REG_CLK_PERIOD);
      rounds++;
      if (length > longest_round) longest_round = length;
      if (length > 8) begin
        fail($sformatf("round of %0d register cycles, started %0t, last reset %0t", length, request_time, last_reset));
      end
    end
    request_time = $time;
  end

  always @(u_regs.ack_toggle_q) begin
    if (rst === 1'b0 && reg_rst === 1'b0 && request_time > last_reset + 100000) begin
      int length;
      length = int'(($time - request_time + 2 * CLK_HALF - 1) / (2 * CLK_HALF));
      if (length > longest_main) longest_main = length;
      if (length > 6) begin
        fail($sformatf("main side took %0d cycles to acknowledge", length));
      end
    end
  end

  // Main side status sources: zero under rst
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      ctu_count <= '0;
      error_seen <= 1'b0;
    end
  end

  task automatic set_status(input logic [15:0] count, input logic error);
    @(posedge clk);
    ctu_count <= count;
    error_seen <= error;
  endtask

  // Reset pins, asynchronous to both clocks
  task automatic pulse_rst(input int cycles);
    #($urandom_range(1, 997));
    rst_n = 1'b0;
    #(cycles * 2 * CLK_HALF + $urandom_range(0, 999));
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_rst(input int cycles);
    #($urandom_range(1, 4999));
    reg_rst_n = 1'b0;
    #(cycles * REG_CLK_PERIOD + $urandom_range(0, 4999));
    reg_rst_n = 1'b1;
  endtask

  // Random traffic from the host
  task automatic random_writes(input int count);
    for (int i = 0; i < count; i++) begin
      logic [5:0] address;
      address = 6'($urandom_range(0, 9));
      write_register(address, 16'($urandom));
    end
  endtask

  logic [15:0] value;

  initial begin
    model_reset();
    $display("tb_kpse_regs: both resets at power-on");
    #20000;
    rst_n = 1'b1;
    #7000;
    reg_rst_n = 1'b1;

    // Image after the first round
    expect_image(200, "first image");

    // Reset values and the port
    $display("tb_kpse_regs: reset values");
    check_register_file("reset value");
    read_check(6'h02, 16'h0000, "CTU_COUNT after reset");
    read_check(6'h01, 16'h0001, "STATUS after the first round");
    for (int address = 8; address < 64; address++) begin
      read_check(6'(address), 16'h0000, "unused address");
    end

    // Every register
    $display("tb_kpse_regs: register writes");
    write_register(6'h00, 16'hFFFF);
    read_check(6'h00, 16'h0001, "CONTROL bits 15:1");
    write_register(6'h00, 16'hFFFE);
    read_check(6'h00, 16'h0000, "CONTROL HOLD clear");
    for (int address = 3; address < 7; address++) begin
      for (int trial = 0; trial < 4; trial++) begin
        logic [15:0] data;
        data = 16'($urandom);
        write_register(6'(address), data);
        read_check(6'(address), data, "read back");
        expect_image(100, "image after a write");
      end
    end
    write_register(6'h06, 16'hFFE3);
    read_check(6'h06, 16'hFFE3, "DIR_THRESHOLD keeps 16 bits");
    expect_image(100, "DIR_THRESHOLD image bits 4:0");

    $display("tb_kpse_regs: EVAL_BUDGET range");
    write_register(6'h07, 16'h0200);
    read_check(6'h07, 16'h0200, "EVAL_BUDGET 0x0200");
    write_register(6'h07, 16'h00FF);
    read_check(6'h07, 16'h0200, "EVAL_BUDGET 0x00FF ignored");
    write_register(6'h07, 16'h0000);
    read_check(6'h07, 16'h0200, "EVAL_BUDGET 0 ignored");
    write_register(6'h07, 16'h0100);
    read_check(6'h07, 16'h0100, "EVAL_BUDGET 0x0100");
    write_register(6'h07, 16'hFFFF);
    read_check(6'h07, 16'hFFFF, "EVAL_BUDGET 0xFFFF");
    expect_image(100, "EVAL_BUDGET image");

    $display("tb_kpse_regs: read-only and unused addresses");
    write_register(6'h01, 16'hFFFF);
    write_register(6'h02, 16'h1234);
    for (int address = 8; address < 64; address += 5) begin
      write_register(6'(address), 16'hA5A5);
    end
    read_check(6'h01, 16'h0001, "STATUS after a write");
    read_check(6'h02, 16'h0000, "CTU_COUNT after a write");
    check_register_file("after ignored writes");
    for (int address = 8; address < 64; address++) begin
      read_check(6'(address), 16'h0000, "unused address after a write");
    end

    // Status and count from the main side
    $display("tb_kpse_regs: STATUS and CTU_COUNT");
    set_status(16'hBEEF, 1'b0);
    #100000;
    read_check(6'h02, 16'hBEEF, "CTU_COUNT");
    read_check(6'h01, 16'h0001, "STATUS");
    set_status(16'h0042, 1'b1);
    #100000;
    read_check(6'h02, 16'h0042, "CTU_COUNT");
    read_check(6'h01, 16'h0003, "STATUS ERROR");

    // Main reset alone, long enough to read STATUS inside it
    $display("tb_kpse_regs: rst alone, held");
    @(posedge clk);
    #300;
    rst_n = 1'b0;
    #300000;
    read_check(6'h01, 16'h0000, "STATUS under rst");
    read_check(6'h02, 16'h0000, "CTU_COUNT under rst");
    check_register_file("register file under rst");
    rst_n = 1'b1;
    expect_image(100, "image after rst");
    #100000;
    read_check(6'h01, 16'h0001, "STATUS after rst");

    // Register reset alone: reset values, the old image kept until the next round
    $display("tb_kpse_regs: reg_rst alone");
    write_register(6'h03, 16'h1111);
    write_register(6'h07, 16'h2222);
    expect_image(100, "image before reg_rst");
    pulse_reg_rst(6);
    model_reset();
    checks++;
    if (image_valid !== 1'b1) begin
      fail("image_valid dropped by reg_rst");
    end
    expect_image(100, "reset image after reg_rst");
    check_register_file("reset value after reg_rst");

    // An access in the first cycle after the synchronized reg_rst ends
    $display("tb_kpse_regs: access in the first cycle after reg_rst");
    for (int trial = 0; trial < 6; trial++) begin
      logic [15:0] data;
      int edges;
      data = 16'($urandom);
      reg_rst_n = 1'b0;
      repeat (5) @(posedge reg_clk);
      #100;
      reg_rst_n = 1'b1;
      model_reset();
      wait (reg_rst === 1'b0);
      #100;
      reg_req = 1'b1;
      reg_write = trial[0];
      reg_addr = trial[0] ? 6'h04 : 6'h07;
      reg_wdata = data;
      edges = 0;
      do begin
        @(posedge reg_clk);
        edges++;
        @(negedge reg_clk);
      end while (!reg_ack && edges < 10);
      checks++;
      if (edges < 3 || edges > 4) begin
        fail($sformatf("first access after reg_rst acknowledged after %0d edges", edges - 1));
      end
      if (!trial[0] && reg_rdata !== 16'h06D6) begin
        fail($sformatf("first read after reg_rst gave %h", reg_rdata));
      end
      @(posedge reg_clk);
      #100;
      reg_req = 1'b0;
      wait (reg_ack === 1'b0);
      if (trial[0]) begin
        model_write(6'h04, data);
      end
      read_check(6'h04, model[4], "first write after reg_rst");
      expect_image(100, "image after the first access");
    end

    // Both resets together
    $display("tb_kpse_regs: both resets");
    write_register(6'h05, 16'h0BAD);
    fork
      pulse_rst(8);
      pulse_reg_rst(5);
    join
    model_reset();
    expect_image(200, "image after both resets");
    check_register_file("after both resets");

    // Short resets of either domain in mid-traffic, under the monitors
    $display("tb_kpse_regs: resets in mid-traffic");
    for (int trial = 0; trial < 150; trial++) begin
      int kind;
      kind = int'($urandom_range(0, 2));
      if (kind == 0) begin
        fork
          random_writes(3);
          begin
            #($urandom_range(0, 40000));
            pulse_rst(int'($urandom_range(4, 12)));
          end
        join
        expect_image(100, "image after rst in traffic");
      end else if (kind == 1) begin
        random_writes(2);
        pulse_reg_rst(int'($urandom_range(4, 8)));
        model_reset();
        expect_image(100, "image after reg_rst");
        random_writes(1);
        expect_image(100, "image after a write that follows reg_rst");
      end else begin
        random_writes(1);
        fork
          pulse_rst(int'($urandom_range(4, 30)));
          pulse_reg_rst(int'($urandom_range(4, 8)));
        join
        model_reset();
        expect_image(200, "image after both resets in traffic");
      end
      if (trial % 50 == 49) begin
        $display("tb_kpse_regs: %0d reset trials", trial + 1);
        check_register_file("register file after reset trials");
      end
    end

    $display("tb_kpse_regs: %0d rounds timed, longest %0d register cycles, main side %0d cycles",
             rounds, longest_round, longest_main);
    checks++;
    if (rounds < 100) begin
      fail("too few rounds timed");
    end
    $display("tb_kpse_regs: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
