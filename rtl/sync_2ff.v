module sync_2ff (
  input  clk,
  input  d,
  output q
);

  (* async_reg = "true" *) reg stage1;
  (* async_reg = "true" *) reg stage2;

  always @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
