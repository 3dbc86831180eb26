// Stand-in top with an unreset acknowledge

// The reset check must fail on this module: reg_ack toggles from its own
// value and no reset ever clears it, so it stays X from an X start. The
// testbench connects by name, so only the ports used here are declared.
// The main outputs sit behind a clock gate whose enable is known after
// reset, so that the check's enable sampling passes here.
module kpse (
  input  logic clk,
  input  logic rst_n,
  input  logic src_tvalid,
  input  logic reg_clk,
  input  logic reg_req,
  input  logic scan_en,
  output logic src_tready,
  output logic req_valid,
  output logic res_ready,
  output logic tree_tvalid,
  output logic tree_tlast,
  output logic reg_ack
);

  logic gated_clk;

  kpse_clock_gate u_gate (
    .clk    (clk),
    .enable (src_tvalid | !rst_n),
    .scan_en(scan_en),
    .gclk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      {src_tready, req_valid, res_ready, tree_tvalid, tree_tlast} <= '0;
    end else begin
      {src_tready, req_valid, res_ready, tree_tvalid, tree_tlast} <= {src_tvalid, 1'b0, 1'b1, 1'b0, 1'b0};
    end
  end

  always_ff @(posedge reg_clk) begin
    reg_ack <= reg_ack ^ reg_req;
  end

endmodule
