// The Liberty reader leaves out the clock gates' latches, so both gates are modelled here.
module sg13g2_lgcp_1 (
  input  logic CLK,
  input  logic GATE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE;
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
