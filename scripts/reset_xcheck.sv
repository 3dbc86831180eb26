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
  localparam int HOLD_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  string names [OUTPUTS] = '{"src_tready", "req_valid", "res_ready", "tree_tvalid", "tree_tlast", "reg_ack"};
  int unknown_during [OUTPUTS];
  int unknown_after [OUTPUTS];
  int high_during [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit in_reset;
  bit released;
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

  // Sample every control output and every clock gate's enable at each
  // falling edge of clk, the faster clock, once the synchronized resets have
  // acted. The gate model passes CLK & X as an edge, so an enable that stays
  // unknown looks like an open gate and is only seen here.
  always @(negedge clk) begin
    if (in_reset || released) begin
      automatic logic [OUTPUTS-1:0] value = outputs();
      sample_in_reset = in_reset;
      -> sample;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(value[index])) begin
          if (in_reset) unknown_during[index]++;
          else unknown_after[index]++;
          if (first_unknown[index] < 0) first_unknown[index] = $realtime;
        end else if (in_reset && value[index] && low_in_reset(index)) begin
          high_during[index]++;
        end
      end
    end
  end

  initial begin
    passed = 0;
    failed = 0;
    in_reset = 1'b0;
    released = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_during[index] = 0;
      unknown_after[index] = 0;
      high_during[index] = 0;
      first_unknown[index] = -1.0;
    end
    if (!$value$plusargs("clock_gates=%d", expected_gates)) expected_gates = -1;

    // Start from all X with both resets asserted, wait for the two-flop
    // synchronizers and the first synchronous reset edge, then watch. The
    // design's assertions see X until the synchronizers fill, so they are
    // held off until then.
    $timeformat(-9, 1, " ns", 0);
    $assertoff(0);
    $display("reset xcheck: both resets low from time 0, held for %0d reg_clk cycles", HOLD_CYCLES + SETTLE_CYCLES);
    @(negedge clk);
    $display("reset xcheck: %0d of %0d control outputs unknown at %0t, before the resets act",
             $countbits(outputs(), 1'bx, 1'bz), OUTPUTS, $time);
    $display("reset xcheck: %0d clock gates monitored%s", gates,
             expected_gates < 0 ? "" : $sformatf(", %0d expected", expected_gates));
    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    @(posedge clk);
    $asserton(0);
    in_reset = 1'b1;
    repeat (HOLD_CYCLES) @(posedge reg_clk);

    // release both resets and run idle
    @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    in_reset = 1'b0;
    released = 1'b1;
    $display("reset xcheck: resets released at %0t, running %0d clk cycles idle", $time, RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk);
    released = 1'b0;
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
