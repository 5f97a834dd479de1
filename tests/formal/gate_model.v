module gate_model (
  input       enable,
  input       reset_n,
  input       test_enable,
  input [3:0] data
);

  wire clk;

  formal_clock clock (
    .inputs   ({249'd0, enable, reset_n, test_enable, data}),
    .clk      (clk),
    .starting ()
  );

  // latch model of the gate, kept as it is
  wire      latch_clk;
  reg [3:0] latch_value;

  clock_gate latch_gate (
    .clk         (clk),
    .enable      (enable),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .gated_clk   (latch_clk)
  );

  always @(posedge latch_clk)
    latch_value <= data;

  // the same gate, turned into an enable by the job
  reg [3:0] enable_value;

`ifdef NEGATIVE
  // enable taken one edge late
  reg open = 1'b0;

  always @(posedge clk)
    open <= enable | ~reset_n | test_enable;

  always @(posedge clk)
    if (open)
      enable_value <= data;
`else
  wire enable_clk;

  clock_gate enable_gate (
    .clk         (clk),
    .enable      (enable),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .gated_clk   (enable_clk)
  );

  always @(posedge enable_clk)
    enable_value <= data;
`endif

  // same start value, then the same value in every solver step
  reg first = 1'b1;

  always @($global_clock)
    first <= 1'b0;

  always @* begin
    if (first)
      assume (latch_value == enable_value);
    else
      assert (latch_value == enable_value);
  end

endmodule
