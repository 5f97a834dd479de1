module bch_chien (
  input            clk,
  input            rst_n,
  input            scan_en,

  input            locator_valid,
  input      [8:0] locator_0,
  input      [8:0] locator_1,
  input      [8:0] locator_2,
  input      [8:0] locator_3,
  input      [1:0] locator_degree,
  input            locator_fail,

  output reg       flip_valid,
  output reg [5:0] flip_index,
  output reg [3:0] flip,

  output reg       search_done,
  output           search_fail,
  output     [1:0] search_count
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

  // control
  reg       searching;
  reg [5:0] beat;
  reg [2:0] roots;

  always @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
      beat <= 6'd0;
      flip_valid <= 1'b0;
      search_done <= 1'b0;
    end else begin
      if (locator_valid) begin
        searching <= 1'b1;
        beat <= 6'd0;
      end else if (searching) begin
        beat <= beat + 6'd1;
        if (beat == 6'd63)
          searching <= 1'b0;
      end

      flip_valid <= searching;
      search_done <= flip_valid & (flip_index == 6'd63);
    end
  end

  // term registers, position j evaluates the locator at alpha^(j+256)
  wire search_clk;

  clock_gate search_gate (
    .clk         (clk),
    .enable      (locator_valid | searching),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  reg [8:0] term_0;
  reg [8:0] term_1;
  reg [8:0] term_2;
  reg [8:0] term_3;
  reg [1:0] degree;
  reg       failed;

  always @(posedge search_clk) begin
    if (locator_valid) begin
      term_0 <= locator_0;
      term_1 <= times_power(locator_1, 256);
      term_2 <= times_power(locator_2, 1);
      term_3 <= times_power(locator_3, 257);
      degree <= locator_degree;
      failed <= locator_fail;
    end else begin
      term_1 <= times_power(term_1, 4);
      term_2 <= times_power(term_2, 8);
      term_3 <= times_power(term_3, 12);
    end
  end

  // four positions a cycle
  wire [8:0] sum_0 = term_0 ^ term_1 ^ term_2 ^ term_3;
  wire [8:0] sum_1 = term_0 ^ times_power(term_1, 1) ^ times_power(term_2, 2) ^ times_power(term_3, 3);
  wire [8:0] sum_2 = term_0 ^ times_power(term_1, 2) ^ times_power(term_2, 4) ^ times_power(term_3, 6);
  wire [8:0] sum_3 = term_0 ^ times_power(term_1, 3) ^ times_power(term_2, 6) ^ times_power(term_3, 9);

  always @(posedge clk) begin
    flip_index <= beat;
    flip <= {sum_3 == 9'd0, sum_2 == 9'd0, sum_1 == 9'd0, sum_0 == 9'd0};
  end

  // root count against the degree
  wire [2:0] found = {2'd0, flip[0]} + {2'd0, flip[1]} + {2'd0, flip[2]} + {2'd0, flip[3]};

  always @(posedge clk) begin
    if (!rst_n)
      roots <= 3'd0;
    else if (locator_valid)
      roots <= 3'd0;
    else if (flip_valid)
      roots <= roots + found;
  end

  assign search_fail = failed | (roots != {1'b0, degree});
  assign search_count = search_fail ? 2'd0 : roots[1:0];

endmodule
