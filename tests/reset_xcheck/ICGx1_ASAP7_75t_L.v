module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  // enable latch, open while the clock is low
  reg open;

  always @(CLK or ENA or SE) begin
    if (CLK == 1'b0)
      open <= ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
