module bch_solver (
  input            clk,
  input            rst_n,
  input            scan_en,

  input            syndrome_valid,
  input      [8:0] syndrome_1,
  input      [8:0] syndrome_3,
  input      [8:0] syndrome_5,

  output reg       locator_valid,
  output reg [8:0] locator_0,
  output reg [8:0] locator_1,
  output reg [8:0] locator_2,
  output reg [8:0] locator_3,
  output reg [1:0] locator_degree,
  output reg       locator_fail
);

  function [16:0] carryless;
    input [8:0] a;
    input [8:0] b;
    integer     i;
    begin
      carryless = 17'd0;
      for (i = 0; i < 9; i = i + 1)
        carryless = carryless ^ (({8'd0, a} << i) & {17{b[i]}});
    end
  endfunction

  // x^9 = x^4 + 1
  function [8:0] reduce;
    input [16:0] value;
    reg   [16:0] work;
    integer      i;
    begin
      work = value;
      for (i = 16; i >= 9; i = i - 1)
        work = work ^ (({16'd0, work[i]} << i) | ({16'd0, work[i]} << (i - 5)) | ({16'd0, work[i]} << (i - 9)));
      reduce = work[8:0];
    end
  endfunction

  function [8:0] square;
    input [8:0] value;
    integer     i;
    reg   [16:0] spread;
    begin
      spread = 17'd0;
      for (i = 0; i < 9; i = i + 1)
        spread[2*i] = value[i];
      square = reduce(spread);
    end
  endfunction

  // every general product takes two stages, the carry-less product and then its reduction
  reg        stage_1;
  reg        stage_2;
  reg        stage_3;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
      stage_3 <= 1'b0;
      locator_valid <= 1'b0;
    end else begin
      stage_1 <= syndrome_valid;
      stage_2 <= stage_1;
      stage_3 <= stage_2;
      locator_valid <= stage_3;
    end
  end

  wire solver_clk;

  clock_gate solver_gate (
    .clk         (clk),
    .enable      (syndrome_valid | stage_1 | stage_2 | stage_3),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  // stage 1: S1^2 S1 and S1^2 S3
  reg [8:0]  s1_a;
  reg [8:0]  s3_a;
  reg [8:0]  s5_a;
  reg [8:0]  s1_square_a;
  reg [16:0] cube_product;
  reg [16:0] s3_product;

  wire [8:0] s1_square = square(syndrome_1);

  always @(posedge solver_clk) begin
    s1_a <= syndrome_1;
    s3_a <= syndrome_3;
    s5_a <= syndrome_5;
    s1_square_a <= s1_square;
    cube_product <= carryless(s1_square, syndrome_1);
    s3_product <= carryless(s1_square, syndrome_3);
  end

  // stage 2: D = S1^3 + S3, L2 = S1^2 S3 + S5
  reg [8:0] s1_b;
  reg [8:0] s5_b;
  reg [8:0] s1_square_b;
  reg [8:0] cube_b;
  reg [8:0] d_b;
  reg [8:0] l2_b;
  reg       zero_b;

  wire [8:0] cube = reduce(cube_product);

  always @(posedge solver_clk) begin
    s1_b <= s1_a;
    s5_b <= s5_a;
    s1_square_b <= s1_square_a;
    cube_b <= cube;
    d_b <= cube ^ s3_a;
    l2_b <= reduce(s3_product) ^ s5_a;
    zero_b <= (s1_a == 9'd0) & (s3_a == 9'd0) & (s5_a == 9'd0);
  end

  // stage 3: S1 D, S1 L2 and S1^5
  reg [8:0]  s1_c;
  reg [8:0]  s5_c;
  reg [8:0]  d_c;
  reg [8:0]  l2_c;
  reg        zero_c;
  reg [16:0] l1_product;
  reg [16:0] l3_product;
  reg [16:0] fifth_product;

  always @(posedge solver_clk) begin
    s1_c <= s1_b;
    s5_c <= s5_b;
    d_c <= d_b;
    l2_c <= l2_b;
    zero_c <= zero_b;
    l1_product <= carryless(s1_b, d_b);
    l3_product <= carryless(s1_b, l2_b);
    fifth_product <= carryless(s1_square_b, cube_b);
  end

  // stage 4: locator and its case
  wire [8:0] l1 = reduce(l1_product);
  wire [8:0] l3 = square(d_c) ^ reduce(l3_product);
  wire       single = (s1_c != 9'd0) & (s5_c == reduce(fifth_product));

  always @(posedge solver_clk) begin
    if (d_c != 9'd0) begin
      locator_0 <= d_c;
      locator_1 <= l1;
      locator_2 <= l2_c;
      locator_3 <= l3;
      if (l3 != 9'd0)
        locator_degree <= 2'd3;
      else if (l2_c != 9'd0)
        locator_degree <= 2'd2;
      else if (l1 != 9'd0)
        locator_degree <= 2'd1;
      else
        locator_degree <= 2'd0;
      locator_fail <= 1'b0;
    end else if (single) begin
      locator_0 <= 9'd1;
      locator_1 <= s1_c;
      locator_2 <= 9'd0;
      locator_3 <= 9'd0;
      locator_degree <= 2'd1;
      locator_fail <= 1'b0;
    end else begin
      locator_0 <= 9'd1;
      locator_1 <= 9'd0;
      locator_2 <= 9'd0;
      locator_3 <= 9'd0;
      locator_degree <= 2'd0;
      locator_fail <= ~zero_c;
    end
  end

endmodule
