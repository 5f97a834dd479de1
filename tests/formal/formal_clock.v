module formal_clock (
  input      [255:0] inputs,
  output reg         clk,
  output             starting
);

  // one core clock cycle is two solver steps
  reg [2:0] age;

  initial begin
    clk = 1'b0;
    age = 3'd0;
  end

  assign starting = age < 3'd5;

  always @($global_clock) begin
    clk <= !clk;
    if (age != 3'd7)
      age <= age + 3'd1;
  end

  // inputs change only on the rising edge, as they would from a register
  always @($global_clock) begin
    if (age != 3'd0 && !$rose(clk))
      assume (inputs == $past(inputs));
  end

endmodule
