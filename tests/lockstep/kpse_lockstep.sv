// Lockstep wrapper

`timescale 1ns/1ps

module kpse (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         src_tvalid,
  output logic         src_tready,
  input  logic [79:0]  src_tdata,
  input  logic [7:0]   src_tuser,
  input  logic         src_tlast,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [31:0]  req_data,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic         res_last,
  input  logic [191:0] res_data,

  output logic         tree_tvalid,
  input  logic         tree_tready,
  output logic [63:0]  tree_tdata,
  output logic         tree_tlast,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [15:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // The bench sees the current design. The release design gets the same
  // inputs and its outputs are only compared.
  kpse_gated u_new (.*);

  logic         old_src_tready;
  logic         old_req_valid;
  logic [31:0]  old_req_data;
  logic         old_res_ready;
  logic         old_tree_tvalid;
  logic [63:0]  old_tree_tdata;
  logic         old_tree_tlast;
  logic         old_reg_ack;
  logic [15:0]  old_reg_rdata;
  logic [8:0]   old_scan_out;

  kpse15 u_old (
    .clk        (clk),
    .rst_n      (rst_n),
    .src_tvalid (src_tvalid),
    .src_tready (old_src_tready),
    .src_tdata  (src_tdata),
    .src_tuser  (src_tuser),
    .src_tlast  (src_tlast),
    .req_valid  (old_req_valid),
    .req_ready  (req_ready),
    .req_data   (old_req_data),
    .res_valid  (res_valid),
    .res_ready  (old_res_ready),
    .res_last   (res_last),
    .res_data   (res_data),
    .tree_tvalid(old_tree_tvalid),
    .tree_tready(tree_tready),
    .tree_tdata (old_tree_tdata),
    .tree_tlast (old_tree_tlast),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (old_reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (old_reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (old_scan_out)
  );

  // comparison state
  longint cycle = 0;
  longint compared_cycles = 0;
  longint mismatches = 0;
  longint x_mismatches = 0;
  int     shown = 0;
  int     total_registers = 0;
  int     total_outputs = 0;
  longint total_bits = 0;
  bit     armed = 1'b0;
  bit     mismatched_register [string];
  string  first_mismatch = "";

  initial begin
    `include "lockstep_sizes.svh"
    $display("lockstep: %0d registers and %0d outputs of the release design, %0d bits, compared at every falling clk edge",
             total_registers, total_outputs, total_bits);
  end

  function automatic void differ(string name, string old_value, string new_value);
    string line;
    mismatches++;
    if (has_unknown(old_value) != has_unknown(new_value)) x_mismatches++;
    mismatched_register[name] = 1'b1;
    line = $sformatf("%s at cycle %0d (%0.3f ns): release %s, current %s", name, cycle, $realtime, old_value, new_value);
    if (first_mismatch == "") first_mismatch = line;
    if (shown < 20) begin
      $display("lockstep: mismatch %s", line);
      shown++;
    end
  endfunction

  function automatic bit has_unknown(string value);
    foreach (value[i])
      if (value[i] inside {"x", "X", "z", "Z"}) return 1'b1;
    return 1'b0;
  endfunction

  // Compare from the first falling edge with both reset pins released.
  // Registers without a reset may hold X until then in one design and a
  // value in the other, because a gated clock with an unknown enable still
  // gives an edge in simulation. Later resets are compared in full.
  always @(negedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && reg_rst_n === 1'b1) armed = 1'b1;
    if (armed) begin
      compared_cycles++;
      `include "lockstep_compare.svh"
    end
  end

  final begin
    $display("lockstep: compared %0d registers and %0d outputs, %0d bits, in %0d cycles of %0d",
             total_registers, total_outputs, total_bits, compared_cycles, cycle);
    if (mismatches == 0) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("lockstep: first mismatch %s", first_mismatch);
      $display("lockstep: %0d mismatches in %0d registers, %0d of them X against a value",
               mismatches, mismatched_register.num(), x_mismatches);
      $display("LOCKSTEP FAIL");
    end
  end

endmodule
