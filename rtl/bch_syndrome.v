module bch_syndrome (
  input            clk,
  input            rst_n,

  input            beat_valid,
  input      [5:0] beat_index,
  input      [27:0] beat_data,
  input      [5:0] threshold,

  output reg       syndrome_valid,
  output reg [8:0] syndrome_1,
  output reg [8:0] syndrome_3,
  output reg [8:0] syndrome_5
);

  function [8:0] times_alpha;
    input [8:0] value;
    begin
      times_alpha = {value[7:0], 1'b0} ^ (value[8] ? 9'h011 : 9'h000);
    end
  endfunction

  function [8:0] times_power;
    input [8:0]   value;
    input integer exponent;
    integer       step;
    begin
      times_power = value;
      for (step = 0; step < exponent; step = step + 1)
        times_power = times_alpha(times_power);
    end
  endfunction

  // horner step over four bits, position 4g+k weighted by alpha^(i(3-k))
  function [8:0] horner;
    input [8:0]   value;
    input [3:0]   bits;
    input integer order;
    begin
      horner = times_power(value, 4 * order);
      horner = horner ^ (bits[0] ? times_power(9'd1, 3 * order) : 9'd0);
      horner = horner ^ (bits[1] ? times_power(9'd1, 2 * order) : 9'd0);
      horner = horner ^ (bits[2] ? times_power(9'd1, order) : 9'd0);
      horner = horner ^ (bits[3] ? 9'd1 : 9'd0);
    end
  endfunction

  // hard slice
  wire [3:0] sliced;

  lsb_slicer slicer (
    .symbols   (beat_data),
    .threshold (threshold),
    .lsb       (sliced)
  );

  reg [3:0] lsb;
  reg       lsb_valid;
  reg       lsb_first;
  reg       lsb_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      lsb_valid <= 1'b0;
      lsb_first <= 1'b0;
      lsb_last <= 1'b0;
      syndrome_valid <= 1'b0;
    end else begin
      lsb_valid <= beat_valid;
      lsb_first <= beat_valid & (beat_index == 6'd0);
      lsb_last <= beat_valid & (beat_index == 6'd63);
      syndrome_valid <= lsb_last;
    end
  end

  always @(posedge clk) begin
    lsb <= sliced;
  end

  // accumulate
  wire [8:0] base_1 = lsb_first ? 9'd0 : syndrome_1;
  wire [8:0] base_3 = lsb_first ? 9'd0 : syndrome_3;
  wire [8:0] base_5 = lsb_first ? 9'd0 : syndrome_5;

  always @(posedge clk) begin
    if (lsb_valid) begin
      syndrome_1 <= horner(base_1, lsb, 1);
      syndrome_3 <= horner(base_3, lsb, 3);
      syndrome_5 <= horner(base_5, lsb, 5);
    end
  end

endmodule
