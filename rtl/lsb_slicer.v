module lsb_slicer (
  input  [27:0] symbols,
  input  [5:0]  threshold,
  output [3:0]  lsb
);

  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
      wire [6:0] value = symbols[7*lane +: 7];
      wire [6:0] magnitude = value[6] ? (7'd0 - value) : value;

      // -64 has magnitude 64 and saturates to 63
      wire [5:0] level = magnitude[6] ? 6'd63 : magnitude[5:0];

      assign lsb[lane] = (level < threshold);
    end
  endgenerate

endmodule
