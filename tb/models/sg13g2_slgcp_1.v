// Simulation model of the kit's latch-based clock gate, for benches that run without the kit's cell models
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latch;

  // The latch is open while the clock is low, so the enable settles before the rising edge
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
