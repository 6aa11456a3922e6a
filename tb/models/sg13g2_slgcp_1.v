// -----------------------------------------------------------------------------
// sg13g2_slgcp_1.v  Behavioural clock gate with scan enable
// -----------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  // Transparent while CLK is low
  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
