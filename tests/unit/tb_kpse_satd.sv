// Pricing testbench

module tb_kpse_satd;

  localparam int COST_MAX = 24'hFFFFFF;
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_FULL = 1;
  localparam int PHASE_PRESSURE = 2;
  localparam int PHASE_OTHER = 3;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         res_valid = 1'b0;
  logic         res_ready;
  logic         res_last = 1'b0;
  logic [191:0] res_data = '0;
  logic         res_last_taken;
  logic         satd_valid;
  logic         satd_ready;
  logic [23:0]  satd_value;
  logic [15:0]  satd_rate;
  logic         req_fire = 1'b0;
  logic         req_parity = 1'b0;
  logic         lambda_wr = 1'b0;
  logic         lambda_parity = 1'b0;
  logic [15:0]  lambda_value = '0;
  logic         cost_valid;
  logic         cost_ready = 1'b1;
  logic [23:0]  cost_value;

  always #0.5 clk = ~clk;

  kpse_satd u_satd (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_data      (res_data),
    .res_last_taken(res_last_taken),
    .satd_valid    (satd_valid),
    .satd_ready    (satd_ready),
    .satd_value    (satd_value),
    .satd_rate     (satd_rate)
  );

  kpse_cost u_cost (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .req_valid    (req_fire),
    .req_fire     (req_fire),
    .req_parity   (req_parity),
    .lambda_wr    (lambda_wr),
    .lambda_parity(lambda_parity),
    .lambda_value (lambda_value),
    .satd_valid   (satd_valid),
    .satd_ready   (satd_ready),
    .satd_value   (satd_value),
    .satd_rate    (satd_rate),
    .cost_valid   (cost_valid),
    .cost_ready   (cost_ready),
    .cost_value   (cost_value)
  );

  // Expectations, in CU order

  int          expected_satd [$];
  int          expected_rate [$];
  int          expected_cost [$];
  bit          expected_planted [$];
  int          requests [$];
  int          lambda_table [2];
  int          errors = 0;
  int          checks = 0;
  int          planted = 0;
  int          planted_caught = 0;
  int          cus_sent = 0;
  int          lasts_taken = 0;
  int          phase = PHASE_IDLE;
  bit          streaming = 1'b0;
  int          full_rate_stalls = 0;
  int          ready_drops = 0;
  bit          last_pending = 1'b0;
  int          saturated_satd = 0;
  int          saturated_cost = 0;
  int          residual [256][8][8];
  int          hadamard [8][8];

  // Build the sign table of the 8-point Hadamard transform
  initial begin
    for (int u = 0; u < 8; u++) begin
      for (int n = 0; n < 8; n++) begin
        hadamard[u][n] = ($countones(u & n) % 2 == 1) ? -1 : 1;
      end
    end
  end

  function automatic int block_satd(int block);
    int row [8][8];
    int coef;
    int total;
    total = 0;
    for (int r = 0; r < 8; r++) begin
      for (int v = 0; v < 8; v++) begin
        row[r][v] = 0;
        for (int c = 0; c < 8; c++) begin
          row[r][v] += hadamard[v][c] * residual[block][r][c];
        end
      end
    end
    for (int u = 0; u < 8; u++) begin
      for (int v = 0; v < 8; v++) begin
        coef = 0;
        for (int r = 0; r < 8; r++) begin
          coef += hadamard[u][r] * row[r][v];
        end
        total += (coef < 0) ? -coef : coef;
      end
    end
    return (total + 2) >> 2;
  endfunction

  function automatic int random_residual(int mode);
    case (mode)
      0: return $urandom_range(0, 2047) - 1024;
      1: return $urandom_range(0, 32) - 16;
      2: return ($urandom_range(0, 1) == 1) ? 1023 : -1024;
      3: return 0;
      default: return $urandom_range(0, 200) - 100;
    endcase
  endfunction

  // Drive the link

  // Present one beat at a falling edge and return at the falling edge after
  // the rising edge that takes it.
  task automatic put_beat(logic [191:0] data, logic last, bit gaps);
    if (gaps) begin
      while ($urandom_range(0, 99) < 30) begin
        res_valid = 1'b0;
        res_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        @(negedge clk);
      end
    end
    res_valid = 1'b1;
    res_data = data;
    res_last = last;
    forever begin
      if (res_ready) begin
        @(negedge clk);
        break;
      end
      @(negedge clk);
    end
  endtask

  // Send one CU of (1 << log_w) x (1 << log_h) blocks
  task automatic send_cu(int log_w, int log_h, int parity, int rate, int mode, bit plant, bit gaps);
    int blocks;
    int satd;
    int cost;
    int block_mode;
    logic [191:0] data;
    blocks = (1 << log_w) * (1 << log_h);
    satd = 0;
    for (int b = 0; b < blocks; b++) begin
      block_mode = (mode < 0) ? $urandom_range(0, 4) : mode;
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 8; c++) begin
          residual[b][r][c] = random_residual(block_mode);
        end
      end
      satd += block_satd(b);
    end
    if (satd > COST_MAX) begin
      satd = COST_MAX;
      saturated_satd++;
    end
    cost = satd + int'((longint'(lambda_table[parity]) * longint'(rate) + 128) >>> 8);
    if (cost > COST_MAX) begin
      cost = COST_MAX;
      saturated_cost++;
    end
    if (plant) begin
      satd = satd ^ 1;
      planted++;
    end
    expected_satd.push_back(satd);
    expected_rate.push_back(rate);
    expected_cost.push_back(cost);
    expected_planted.push_back(plant);
    requests.push_back(parity);
    cus_sent++;
    for (int b = 0; b < blocks; b++) begin
      for (int k = 0; k < 4; k++) begin
        data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int i = 0; i < 16; i++) begin
          data[11 * i +: 11] = 11'(residual[b][2 * k + i / 8][i % 8]);
        end
        if (b == blocks - 1 && k == 3) begin
          data[191:176] = 16'(rate);
        end
        put_beat(data, b == blocks - 1 && k == 3, gaps);
      end
    end
  endtask

  task automatic write_lambda(int parity, int value);
    res_valid = 1'b0;
    @(negedge clk);
    lambda_wr = 1'b1;
    lambda_parity = 1'(parity);
    lambda_value = 16'(value);
    lambda_table[parity] = value;
    @(negedge clk);
    lambda_wr = 1'b0;
  endtask

  task automatic drain_outputs();
    int wait_cycles;
    wait_cycles = 0;
    while ((expected_cost.size() != 0 || requests.size() != 0) && wait_cycles < 20000) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (expected_cost.size() != 0) begin
      $display("FAIL: %0d costs never came out", expected_cost.size());
      errors++;
    end
  endtask

  function automatic int random_log();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 55) begin
      return 0;
    end else if (pick < 75) begin
      return 1;
    end else if (pick < 88) begin
      return 2;
    end else if (pick < 96) begin
      return 3;
    end
    return 4;
  endfunction

  // Request pulses, one a cycle, in CU order
  always @(negedge clk) begin
    if (requests.size() != 0 && !rst) begin
      req_fire <= 1'b1;
      req_parity <= 1'(requests.pop_front());
    end else begin
      req_fire <= 1'b0;
    end
  end

  // Monitors sample at the rising edge, where the design does; drivers
  // change signals at the falling edge.

  // Check the SATD and cost outputs
  always @(posedge clk) begin
    if (!rst) begin
      if (satd_valid && satd_ready) begin
        if (expected_satd.size() == 0) begin
          $display("FAIL: SATD %0d with none expected", satd_value);
          errors++;
        end else begin
          checks++;
          if (expected_planted[0]) begin
            if (int'(satd_value) != expected_satd[0]) begin
              planted_caught++;
              $display("check: planted SATD expectation %0d against %0d flagged as a mismatch", expected_satd[0], satd_value);
            end else begin
              $display("FAIL: planted wrong SATD expectation was not flagged");
              errors++;
            end
          end else if (int'(satd_value) != expected_satd[0] || int'(satd_rate) != expected_rate[0]) begin
            $display("FAIL: SATD %0d rate %0d, expected %0d rate %0d", satd_value, satd_rate, expected_satd[0], expected_rate[0]);
            errors++;
          end
          void'(expected_satd.pop_front());
          void'(expected_rate.pop_front());
          void'(expected_planted.pop_front());
        end
      end
      if (cost_valid && cost_ready) begin
        if (expected_cost.size() == 0) begin
          $display("FAIL: cost %0d with none expected", cost_value);
          errors++;
        end else begin
          checks++;
          if (int'(cost_value) != expected_cost[0]) begin
            $display("FAIL: cost %0d, expected %0d", cost_value, expected_cost[0]);
            errors++;
          end
          void'(expected_cost.pop_front());
        end
      end
    end
  end

  // Check the last-beat pulse and the link's pace
  bit rst_held = 1'b0;

  always @(posedge clk) begin
    rst_held <= rst;
    if (rst) begin
      last_pending <= 1'b0;
      if (rst_held && (res_ready || satd_ready || res_last_taken)) begin
        $display("FAIL: a ready or the last-beat pulse is high in reset");
        errors++;
      end
    end else begin
      if (res_last_taken !== last_pending) begin
        $display("FAIL: res_last_taken is %b, expected %b", res_last_taken, last_pending);
        errors++;
      end
      if (res_last_taken) begin
        lasts_taken++;
      end
      last_pending <= res_valid & res_ready & res_last;
      if (res_valid && !res_ready) begin
        if (phase == PHASE_FULL && streaming) begin
          full_rate_stalls++;
        end
        ready_drops++;
      end
    end
  end

  // Cost back-pressure, in bursts long enough to fill the pipeline
  int stall_left = 0;

  always @(negedge clk) begin
    if (phase == PHASE_PRESSURE && stall_left == 0 && $urandom_range(0, 99) < 3) begin
      stall_left <= $urandom_range(20, 400);
    end else if (stall_left != 0) begin
      stall_left <= stall_left - 1;
    end
    cost_ready <= !(phase == PHASE_PRESSURE && (stall_left != 0 || $urandom_range(0, 99) < 10));
  end

  int full_rate_cus;
  int pressure_cus;
  int stalls_seen;

  initial begin
    if (!$value$plusargs("full_rate_cus=%d", full_rate_cus)) begin
      full_rate_cus = 400;
    end
    if (!$value$plusargs("pressure_cus=%d", pressure_cus)) begin
      pressure_cus = 300;
    end

    $display("reset: ready low while rst is high");
    repeat (6) @(negedge clk);
    rst = 1'b0;
    write_lambda(0, 16'h0800);
    write_lambda(1, 16'h0123);

    $display("full rate: %0d CUs, res_valid held high", full_rate_cus);
    phase = PHASE_FULL;
    streaming = 1'b1;
    for (int n = 0; n < full_rate_cus; n++) begin
      send_cu(random_log(), random_log(), $urandom_range(0, 1), $urandom_range(0, 65535), -1, 1'b0, 1'b0);
      if (n % 100 == 99) begin
        $display("full rate: %0d CUs sent, %0d stalls", n + 1, full_rate_stalls);
      end
    end
    streaming = 1'b0;
    res_valid = 1'b0;
    drain_outputs();
    if (full_rate_stalls != 0) begin
      $display("FAIL: res_ready dropped %0d times at full rate", full_rate_stalls);
      errors++;
    end else begin
      $display("full rate: no stall over %0d CUs", full_rate_cus);
    end

    $display("8x8 run: 200 CUs of four beats back to back");
    phase = PHASE_FULL;
    streaming = 1'b1;
    for (int n = 0; n < 200; n++) begin
      send_cu(0, 0, n % 2, $urandom_range(0, 65535), -1, 1'b0, 1'b0);
    end
    streaming = 1'b0;
    res_valid = 1'b0;
    drain_outputs();
    if (full_rate_stalls != 0) begin
      $display("FAIL: res_ready dropped at full rate on 8x8 CUs");
      errors++;
    end

    $display("back-pressure: %0d CUs, gaps on the link and stalls on the costs", pressure_cus);
    phase = PHASE_PRESSURE;
    write_lambda(1, $urandom_range(0, 65535));
    stalls_seen = ready_drops;
    for (int n = 0; n < pressure_cus; n++) begin
      send_cu(random_log(), random_log(), $urandom_range(0, 1), $urandom_range(0, 65535), -1, 1'b0, 1'b1);
      if (n % 100 == 99) begin
        $display("back-pressure: %0d CUs sent, ready low in %0d cycles", n + 1, ready_drops - stalls_seen);
      end
    end
    res_valid = 1'b0;
    phase = PHASE_OTHER;
    drain_outputs();
    if (ready_drops == stalls_seen) begin
      $display("FAIL: back-pressure never filled the pipeline");
      errors++;
    end

    $display("saturation: SATD and cost at 2^24 - 1");
    send_cu(4, 4, 0, 100, 2, 1'b0, 1'b0);
    write_lambda(1, 16'hFFFF);
    send_cu(1, 1, 1, 16'hFFFF, 0, 1'b0, 1'b0);
    send_cu(0, 0, 1, 16'hFFFF, 3, 1'b0, 1'b0);
    res_valid = 1'b0;
    drain_outputs();
    if (saturated_satd == 0 || saturated_cost == 0) begin
      $display("FAIL: saturation not reached (SATD %0d, cost %0d)", saturated_satd, saturated_cost);
      errors++;
    end else begin
      $display("saturation: %0d SATD and %0d cost results saturated", saturated_satd, saturated_cost);
    end

    $display("reset in mid-CU, then 50 CUs");
    write_lambda(0, $urandom_range(0, 65535));
    write_lambda(1, $urandom_range(0, 65535));
    fork
      send_cu(3, 2, 0, 7, 0, 1'b0, 1'b0);
    join_none
    repeat (20) @(negedge clk);
    disable fork;
    rst = 1'b1;
    res_valid = 1'b0;
    expected_satd.delete();
    expected_rate.delete();
    expected_cost.delete();
    expected_planted.delete();
    requests.delete();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    lasts_taken = 0;
    cus_sent = 0;
    write_lambda(0, lambda_table[0]);
    write_lambda(1, lambda_table[1]);
    for (int n = 0; n < 50; n++) begin
      send_cu(random_log(), random_log(), $urandom_range(0, 1), $urandom_range(0, 65535), -1, 1'b0, n % 2 == 1);
    end
    res_valid = 1'b0;
    drain_outputs();
    if (lasts_taken != cus_sent) begin
      $display("FAIL: %0d last-beat pulses for %0d CUs", lasts_taken, cus_sent);
      errors++;
    end

    $display("checker: one planted wrong expectation must be flagged");
    send_cu(1, 0, 0, 5, -1, 1'b1, 1'b0);
    res_valid = 1'b0;
    drain_outputs();
    if (planted_caught != planted) begin
      $display("FAIL: %0d of %0d planted expectations flagged", planted_caught, planted);
      errors++;
    end

    repeat (10) @(negedge clk);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
