// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real HALF_PERIOD = 5.0;

  `include "kpse_ports.svh"

  kpse dut (.*);

  // Both clocks run at the shift period, in phase. No chain mixes them.
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) reg_clk = ~reg_clk;

  int length [CHAINS];
  bit inverting [CHAINS];
  logic pattern [CHAINS][];
  int cycles;

  // Each chain gets its own maximal-length sequence, so no shift or
  // inversion of it matches itself over the compared window.
  function automatic void fill_pattern(int chain, int count);
    logic [31:0] state = 32'h1234_5678 + 32'h0101_0101 * (chain + 1);
    pattern[chain] = new[count];
    for (int index = 0; index < count; index++) begin
      pattern[chain][index] = state[0];
      state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
    end
  endfunction

  int longest;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int first_known [CHAINS];
  int passed;
  int failed;

  initial begin
    scan_en = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    longest = 0;
    passed = 0;
    failed = 0;

    // read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan shift: no +length%0d", chain);
      end
      inverting[chain] = length[chain] % 2;
      longest = length[chain] > longest ? length[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      first_known[chain] = -1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2 * longest + 16;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      fill_pattern(chain, cycles);
    end
    $display("scan shift: %0d chains, %0d cycles at %0.1f ns, scan_en high", CHAINS, cycles, 2 * HALF_PERIOD);

    // Shift: bit k enters at edge k, and after edge k the chain's output
    // holds bit k - length + 1, inverted once for each flip-flop's QN.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source = cycle - length[chain] + 1;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (source >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][source] ^ inverting[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
        if (cycle + 1 < cycles) begin
          scan_in[chain] = pattern[chain][cycle + 1];
        end
      end
      if (cycle % 1000 == 999) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] > 0 && mismatches[chain] == 0) begin
        passed++;
        $display("PASS chain %0d: %0d flops, %s, %0d bits out as shifted in, first known bit after edge %0d",
                 chain, length[chain], inverting[chain] ? "inverting" : "non-inverting", compared[chain],
                 first_known[chain]);
      end else begin
        failed++;
        $error("FAIL chain %0d: %0d flops, %s, %0d of %0d bits wrong from edge %0d, first known bit after edge %0d",
               chain, length[chain], inverting[chain] ? "inverting" : "non-inverting", mismatches[chain],
               compared[chain], first_mismatch[chain], first_known[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
