// Memory wrapper and clock gate testbench

`timescale 1ps / 1ps

module tb_kpse_mems;

  logic clk = 1'b0;
  int   errors = 0;
  int   checks = 0;

  always #500 clk = ~clk;

  // statistics banks
  logic         stats_wr_en = 1'b0;
  logic         stats_wr_bank = 1'b0;
  logic [7:0]   stats_wr_addr = '0;
  logic [127:0] stats_wr_data = '0;
  logic         stats_rd_en = 1'b0;
  logic         stats_rd_bank = 1'b0;
  logic [7:0]   stats_rd_addr = '0;
  logic [127:0] stats_rd_data;

  kpse_stats_mem u_stats_mem (
    .clk    (clk),
    .wr_en  (stats_wr_en),
    .wr_bank(stats_wr_bank),
    .wr_addr(stats_wr_addr),
    .wr_data(stats_wr_data),
    .rd_en  (stats_rd_en),
    .rd_bank(stats_rd_bank),
    .rd_addr(stats_rd_addr),
    .rd_data(stats_rd_data)
  );

  // record banks
  logic        record_wr_en = 1'b0;
  logic        record_wr_bank = 1'b0;
  logic [7:0]  record_wr_addr = '0;
  logic [31:0] record_wr_data = '0;
  logic        record_rd_en = 1'b0;
  logic        record_rd_bank = 1'b0;
  logic [7:0]  record_rd_addr = '0;
  logic [31:0] record_rd_data;

  kpse_record_mem u_record_mem (
    .clk    (clk),
    .wr_en  (record_wr_en),
    .wr_bank(record_wr_bank),
    .wr_addr(record_wr_addr),
    .wr_data(record_wr_data),
    .rd_en  (record_rd_en),
    .rd_bank(record_rd_bank),
    .rd_addr(record_rd_addr),
    .rd_data(record_rd_data)
  );

  // queue
  logic        queue_rd_en = 1'b0;
  logic [6:0]  queue_rd_addr = '0;
  logic [63:0] queue_rd_data;
  logic        queue_wr_en = 1'b0;
  logic [6:0]  queue_wr_addr = '0;
  logic [63:0] queue_wr_data = '0;

  kpse_queue_mem u_queue_mem (
    .clk    (clk),
    .rd_en  (queue_rd_en),
    .rd_addr(queue_rd_addr),
    .rd_data(queue_rd_data),
    .wr_en  (queue_wr_en),
    .wr_addr(queue_wr_addr),
    .wr_data(queue_wr_data)
  );

  // clock gate against an enabled register
  logic        gate_enable = 1'b0;
  logic        gate_scan_en = 1'b0;
  logic        gated_clk;
  logic [15:0] source_q = '0;
  logic [15:0] gated_q = '0;
  logic [15:0] enabled_q = '0;
  logic        gate_check = 1'b0;

  kpse_clock_gate u_clock_gate (
    .clk    (clk),
    .enable (gate_enable),
    .scan_en(gate_scan_en),
    .gclk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    source_q <= source_q + 16'd1;
    if (gate_enable || gate_scan_en) begin
      enabled_q <= source_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    gated_q <= source_q;
  end

  always @(negedge clk) begin
    if (gate_check) begin
      checks++;
      if (gated_q !== enabled_q) begin
        errors++;
        $display("FAIL clock gate: gated %h, enabled %h", gated_q, enabled_q);
      end
    end
  end

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: read %h, expected %h", what, seen, expected);
    end
  endtask

  // Drive one cycle of the statistics ports, changing inputs at the falling edge
  task automatic stats_cycle(input logic wr, input logic wb, input logic [7:0] wa, input logic [127:0] wd,
                             input logic rd, input logic rb, input logic [7:0] ra);
    @(negedge clk);
    stats_wr_en = wr;
    stats_wr_bank = wb;
    stats_wr_addr = wa;
    stats_wr_data = wd;
    stats_rd_en = rd;
    stats_rd_bank = rb;
    stats_rd_addr = ra;
  endtask

  task automatic record_cycle(input logic wr, input logic wb, input logic [7:0] wa, input logic [31:0] wd,
                              input logic rd, input logic rb, input logic [7:0] ra);
    @(negedge clk);
    record_wr_en = wr;
    record_wr_bank = wb;
    record_wr_addr = wa;
    record_wr_data = wd;
    record_rd_en = rd;
    record_rd_bank = rb;
    record_rd_addr = ra;
  endtask

  task automatic queue_cycle(input logic wr, input logic [6:0] wa, input logic [63:0] wd,
                             input logic rd, input logic [6:0] ra);
    @(negedge clk);
    queue_wr_en = wr;
    queue_wr_addr = wa;
    queue_wr_data = wd;
    queue_rd_en = rd;
    queue_rd_addr = ra;
  endtask

  function automatic logic [127:0] pattern(input int bank, input int address);
    return {4{32'(bank * 32'h0101_0000 + address * 32'h0000_0301 + 32'h5A00_00A5)}};
  endfunction

  logic [127:0] model_stats [2][256];
  logic [31:0]  model_record [2][256];
  logic [63:0]  model_queue [128];

  initial begin
    $display("tb_kpse_mems: start");

    // Fill both statistics banks, one bank written while the other is read
    $display("tb_kpse_mems: statistics banks");
    for (int address = 0; address < 256; address++) begin
      for (int bank = 0; bank < 2; bank++) begin
        model_stats[bank][address] = pattern(bank, address);
        stats_cycle(1'b1, 1'(bank), 8'(address), model_stats[bank][address], 1'b0, 1'b0, 8'd0);
      end
    end
    stats_cycle(1'b0, 1'b0, 8'd0, '0, 1'b0, 1'b0, 8'd0);
    for (int address = 0; address < 256; address++) begin
      stats_cycle(1'b0, 1'b0, 8'd0, '0, 1'b1, 1'(address % 2), 8'(address));
      stats_cycle(1'b1, 1'(1 - address % 2), 8'(255 - address), model_stats[1 - address % 2][255 - address],
                  1'b0, 1'b0, 8'd0);
      check("statistics read", stats_rd_data, model_stats[address % 2][address]);
    end

    // Write the other bank in the cycle of the read
    stats_cycle(1'b1, 1'b1, 8'd7, {4{32'hDEAD_BEEF}}, 1'b1, 1'b0, 8'd9);
    model_stats[1][7] = {4{32'hDEAD_BEEF}};
    stats_cycle(1'b0, 1'b0, 8'd0, '0, 1'b0, 1'b0, 8'd0);
    check("read beside a write", stats_rd_data, model_stats[0][9]);

    // Hold the read data through idle cycles and writes
    for (int cycle = 0; cycle < 5; cycle++) begin
      stats_cycle(1'b1, 1'b0, 8'd9, 128'(cycle), 1'b0, 1'b0, 8'd0);
      check("held read data", stats_rd_data, model_stats[0][9]);
    end
    model_stats[0][9] = 128'd4;

    // Replace a word: an all-ones word overwritten by a sparse one
    stats_cycle(1'b1, 1'b1, 8'd33, '1, 1'b0, 1'b0, 8'd0);
    stats_cycle(1'b1, 1'b1, 8'd33, 128'h1, 1'b0, 1'b0, 8'd0);
    stats_cycle(1'b0, 1'b0, 8'd0, '0, 1'b1, 1'b1, 8'd33);
    stats_cycle(1'b0, 1'b0, 8'd0, '0, 1'b0, 1'b0, 8'd0);
    check("replaced word", stats_rd_data, 128'h1);

    // Record banks
    $display("tb_kpse_mems: record banks");
    for (int address = 0; address < 256; address++) begin
      for (int bank = 0; bank < 2; bank++) begin
        model_record[bank][address] = 32'($urandom);
        record_cycle(1'b1, 1'(bank), 8'(address), model_record[bank][address], 1'b0, 1'b0, 8'd0);
      end
    end
    for (int address = 0; address < 256; address++) begin
      record_cycle(1'b1, 1'(1 - address % 2), 8'(address), ~model_record[1 - address % 2][address],
                   1'b1, 1'(address % 2), 8'(address));
      model_record[1 - address % 2][address] = ~model_record[1 - address % 2][address];
      record_cycle(1'b0, 1'b0, 8'd0, '0, 1'b0, 1'b0, 8'd0);
      check("record read", 128'(record_rd_data), 128'(model_record[address % 2][address]));
    end
    for (int address = 0; address < 256; address++) begin
      record_cycle(1'b0, 1'b0, 8'd0, '0, 1'b1, 1'b1, 8'(address));
      record_cycle(1'b0, 1'b0, 8'd0, '0, 1'b0, 1'b0, 8'd0);
      check("record read after overwrite", 128'(record_rd_data), 128'(model_record[1][address]));
    end
    record_cycle(1'b1, 1'b0, 8'd5, 32'hFFFF_FFFF, 1'b0, 1'b0, 8'd0);
    record_cycle(1'b1, 1'b0, 8'd5, 32'h0000_0100, 1'b0, 1'b0, 8'd0);
    record_cycle(1'b0, 1'b0, 8'd0, '0, 1'b1, 1'b0, 8'd5);
    record_cycle(1'b0, 1'b0, 8'd0, '0, 1'b0, 1'b0, 8'd0);
    check("replaced record", 128'(record_rd_data), 128'h100);

    // Queue: a read and a write of one entry in one cycle read the old entry
    $display("tb_kpse_mems: queue");
    for (int address = 0; address < 128; address++) begin
      model_queue[address] = {32'($urandom), 32'($urandom)};
      queue_cycle(1'b1, 7'(address), model_queue[address], 1'b0, 7'd0);
    end
    for (int address = 0; address < 128; address++) begin
      logic [63:0] fresh;
      fresh = {32'($urandom), 32'($urandom)};
      queue_cycle(1'b1, 7'(address), fresh, 1'b1, 7'(address));
      queue_cycle(1'b0, 7'd0, '0, 1'b0, 7'd0);
      check("queue read beside a write of its entry", 128'(queue_rd_data), 128'(model_queue[address]));
      model_queue[address] = fresh;
      queue_cycle(1'b0, 7'd0, '0, 1'b1, 7'(address));
      queue_cycle(1'b0, 7'd0, '0, 1'b0, 7'd0);
      check("queue read after the write", 128'(queue_rd_data), 128'(model_queue[address]));
    end

    // Clock gate: random enables, then scan_en
    $display("tb_kpse_mems: clock gate");
    @(negedge clk);
    gate_check = 1'b1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk);
      gate_enable = 1'($urandom % 3 == 0);
      gate_scan_en = 1'(cycle >= 300);
    end
    @(negedge clk);
    gate_check = 1'b0;

    // Collide a read and a write on one bank, which the wrapper must reject
    if ($test$plusargs("collide")) begin
      $display("tb_kpse_mems: read and write of bank 0 in one cycle, the bank assertion must stop the run");
      stats_cycle(1'b1, 1'b0, 8'd1, '0, 1'b1, 1'b0, 8'd2);
      stats_cycle(1'b0, 1'b0, 8'd0, '0, 1'b0, 1'b0, 8'd0);
      repeat (3) @(negedge clk);
      $display("tb_kpse_mems: collision not caught");
      errors++;
    end

    $display("tb_kpse_mems: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
