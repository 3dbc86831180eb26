// Reset synchronizer

module kpse_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  // The chain makes the reset, so it has none of its own. The pin feeds the
  // first stage directly, to keep a plain chain for the crossing check.
  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], rst_n_in};
  end

  assign rst = ~stage_q[1];

endmodule
