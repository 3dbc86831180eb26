// Stand-in top with an unreset acknowledge

// The reset check must fail on this module: reg_ack toggles from its own
// value and no reset ever clears it, so it stays X from an X start. The
// testbench connects by name, so only the ports used here are declared.
module kpse (
  input  logic clk,
  input  logic rst_n,
  input  logic src_tvalid,
  input  logic reg_clk,
  input  logic reg_req,
  output logic src_tready,
  output logic req_valid,
  output logic res_ready,
  output logic tree_tvalid,
  output logic tree_tlast,
  output logic reg_ack
);

  always_ff @(posedge clk) begin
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
