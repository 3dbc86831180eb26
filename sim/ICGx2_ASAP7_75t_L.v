// Clock gate cell model

module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Keep the latch and the AND as plain combinational logic with blocking
  // assignments. The gated edge then rises in the same evaluation as CLK,
  // and registers on GCLK sample the same values as registers on CLK.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
