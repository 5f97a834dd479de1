module clock_gate (
  input  clk,
  input  enable,
  input  reset_n,
  input  test_enable,
  output gated_clk
);

  // the clock runs while the local reset is asserted, so gated registers see it
  wire gate_open = enable | ~reset_n;

  ICGx1_ASAP7_75t_L icg (
    .CLK  (clk),
    .ENA  (gate_open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
