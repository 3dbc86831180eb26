// Reset X check testbench

`timescale 1ns / 1ps

// Clock gate enable samples, shared by the monitors
package reset_xcheck_pkg;
  event sample;
  bit sample_in_reset;
  int gates;
  int gates_unknown;
  int samples_unknown_during;
  int samples_unknown_after;
  string first_gate;
  realtime first_time;
endpackage

// Enable monitor, bound into every clock gate cell
module reset_xcheck_gate (
  input logic enable
);

  import reset_xcheck_pkg::*;

  bit seen_unknown;

  // cut the monitor's own name off its path
  function automatic string parent(string path);
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") return path.substr(0, index - 1);
    end
    return path;
  endfunction

  initial gates++;

  always @(sample) begin
    if ($isunknown(enable)) begin
      if (sample_in_reset) samples_unknown_during++;
      else samples_unknown_after++;
      if (!seen_unknown) gates_unknown++;
      seen_unknown = 1'b1;
      if (first_gate == "") begin
        first_gate = parent($sformatf("%m"));
        first_time = $realtime;
      end
    end
  end

endmodule

module reset_xcheck_tb;

  import reset_xcheck_pkg::*;

  `include "kpse_ports.svh"

  kpse dut (.*);

  // functional clocks
  always #0.5 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  localparam int OUTPUTS = 6;
  localparam int HOLD_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  string names [OUTPUTS] = '{"src_tready", "req_valid", "res_ready", "tree_tvalid", "tree_tlast", "reg_ack"};
  int unknown_during [OUTPUTS];
  int unknown_after [OUTPUTS];
  int high_during [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit main_acted;
  bit reg_acted;
  bit running;
  realtime reg_extra;
  int passed;
  int failed;
  int expected_gates;

  function automatic logic [OUTPUTS-1:0] outputs();
    return {reg_ack, tree_tlast, tree_tvalid, res_ready, req_valid, src_tready};
  endfunction

  // Under rst_n the main domain's ports accept nothing, and under reg_rst_n
  // reg_ack stays low. tree_tlast has no rule of its own.
  function automatic bit low_in_reset(int index);
    return names[index] != "tree_tlast";
  endfunction

  // The main domain needs an image before it takes a CTU, and the register
  // side sends none under reg_rst_n, so src_tready stays low under either
  // reset.
  function automatic bit in_reset(int index);
    case (names[index])
      "reg_ack": return !reg_rst_n;
      "src_tready": return !rst_n || !reg_rst_n;
      default: return !rst_n;
    endcase
  endfunction

  // An output is judged once the reset of its own domain has held for four
  // cycles of its clock.
  function automatic bit judged(int index);
    return (names[index] == "reg_ack") ? reg_acted : main_acted;
  endfunction

  // Sample every control output and every clock gate's enable at each
  // falling edge of clk, the faster clock, once the synchronized resets have
  // acted. The gate model passes CLK & X as an edge, so an enable that stays
  // unknown looks like an open gate and is only seen here.
  always @(negedge clk) begin
    if (running) begin
      automatic logic [OUTPUTS-1:0] value = outputs();
      if (main_acted && reg_acted) begin
        sample_in_reset = !rst_n || !reg_rst_n;
        -> sample;
      end
      for (int index = 0; index < OUTPUTS; index++) begin
        if (!judged(index)) continue;
        if ($isunknown(value[index])) begin
          if (in_reset(index)) unknown_during[index]++;
          else unknown_after[index]++;
          if (first_unknown[index] < 0) first_unknown[index] = $realtime;
        end else if (in_reset(index) && value[index] && low_in_reset(index)) begin
          high_during[index]++;
        end
      end
    end
  end

  initial begin
    passed = 0;
    failed = 0;
    main_acted = 1'b0;
    reg_acted = 1'b0;
    running = 1'b1;
    reg_extra = real'($urandom_range(30000, 60000)) / 1000.0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_during[index] = 0;
      unknown_after[index] = 0;
      high_during[index] = 0;
      first_unknown[index] = -1.0;
    end
    if (!$value$plusargs("clock_gates=%d", expected_gates)) expected_gates = -1;

    // Start from all X with both resets asserted. rst_n is held for the
    // least time allowed and released first, so the main domain runs while
    // the register side is still in reset. The design's assertions see X
    // until both synchronizers fill, so they are held off until then.
    $timeformat(-9, 1, " ns", 0);
    $assertoff(0);
    $display("reset xcheck: both resets low from time 0, rst_n released after %0d clk cycles, reg_rst_n %0.3f ns after it",
             HOLD_CYCLES, reg_extra);
    fork
      begin
        @(negedge clk);
        $display("reset xcheck: %0d of %0d control outputs unknown at %0t, before the resets act",
                 $countbits(outputs(), 1'bx, 1'bz), OUTPUTS, $time);
        $display("reset xcheck: %0d clock gates monitored%s", gates,
                 expected_gates < 0 ? "" : $sformatf(", %0d expected", expected_gates));
      end
      begin
        repeat (HOLD_CYCLES) @(posedge clk);
        main_acted = 1'b1;
        @(negedge clk);
        #0.25;
        rst_n = 1'b1;
        $display("reset xcheck: rst_n released at %0t", $realtime);
        #(reg_extra);
        reg_rst_n = 1'b1;
        $display("reset xcheck: reg_rst_n released at %0t, running %0d clk cycles idle", $realtime, RUN_CYCLES);
      end
      begin
        repeat (HOLD_CYCLES) @(posedge reg_clk);
        reg_acted = 1'b1;
        $asserton(0);
      end
    join
    repeat (RUN_CYCLES) @(posedge clk);
    running = 1'b0;
    $display("reset xcheck: at %0t src_tready=%b req_valid=%b res_ready=%b tree_tvalid=%b tree_tlast=%b reg_ack=%b",
             $time, src_tready, req_valid, res_ready, tree_tvalid, tree_tlast, reg_ack);

    // report each output
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_during[index] == 0 && unknown_after[index] == 0 && high_during[index] == 0) begin
        passed++;
        $display("PASS %s: known in reset and after it, low in reset%s", names[index],
                 low_in_reset(index) ? "" : " (not required)");
      end else begin
        failed++;
        $error("FAIL %s: X or Z in %0d samples in reset and %0d after it (first at %0t), high in %0d samples in reset",
               names[index], unknown_during[index], unknown_after[index], first_unknown[index], high_during[index]);
      end
    end

    // report the clock gate enables
    if (gates == 0) begin
      failed++;
      $error("FAIL clock gate enables: no clock gate found, so no enable was sampled");
    end else if (expected_gates >= 0 && gates != expected_gates) begin
      failed++;
      $error("FAIL clock gate enables: %0d gates monitored, the netlist has %0d", gates, expected_gates);
    end else if (gates_unknown != 0) begin
      failed++;
      $error("FAIL clock gate enables: X or Z at %0d of %0d gates, in %0d samples in reset and %0d after it, first %s at %0t",
             gates_unknown, gates, samples_unknown_during, samples_unknown_after, first_gate, first_time);
    end else begin
      passed++;
      $display("PASS clock gate enables: %0d gates known in reset and after it", gates);
    end
    $display("reset xcheck: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
