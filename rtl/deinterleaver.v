module deinterleaver (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             beat_valid,
  input      [5:0]  beat_index,
  input      [27:0] beat_data,
  input             beat_erased,

  output reg        out_valid,
  output reg [5:0]  out_index,
  output     [27:0] out_data,
  output            out_startup,
  output            out_input_error
);

  // the read of each word is set up two beats before its last symbol arrives
  wire load = beat_valid & (beat_index[2:0] == 3'd5);
  wire frame_start = (beat_index[5:3] == 3'd0);

  wire [55:0] word [0:3];
  wire [3:0]  startup;
  wire [3:0]  cut_delayed;

  deint_bank #(.WORDS(256), .FRAME_BITS(5)) bank_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .shift       (beat_valid),
    .symbol      (beat_data[6:0]),
    .load        (load),
    .frame_start (frame_start),
    .frame_cut   (beat_erased),
    .word        (word[0]),
    .startup     (startup[0]),
    .cut_delayed (cut_delayed[0])
  );

  deint_bank #(.WORDS(192), .FRAME_BITS(5)) bank_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .shift       (beat_valid),
    .symbol      (beat_data[13:7]),
    .load        (load),
    .frame_start (frame_start),
    .frame_cut   (beat_erased),
    .word        (word[1]),
    .startup     (startup[1]),
    .cut_delayed (cut_delayed[1])
  );

  deint_bank #(.WORDS(128), .FRAME_BITS(4)) bank_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .shift       (beat_valid),
    .symbol      (beat_data[20:14]),
    .load        (load),
    .frame_start (frame_start),
    .frame_cut   (beat_erased),
    .word        (word[2]),
    .startup     (startup[2]),
    .cut_delayed (cut_delayed[2])
  );

  deint_bank #(.WORDS(64), .FRAME_BITS(3)) bank_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .shift       (beat_valid),
    .symbol      (beat_data[27:21]),
    .load        (load),
    .frame_start (frame_start),
    .frame_cut   (beat_erased),
    .word        (word[3]),
    .startup     (startup[3]),
    .cut_delayed (cut_delayed[3])
  );

  // release sequence, first word captured two cycles after its load
  reg first_read;
  reg first_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_read <= 1'b0;
      first_write <= 1'b0;
      out_valid <= 1'b0;
      out_index <= 6'd0;
    end else begin
      first_read <= load & frame_start;
      first_write <= first_read;

      if (first_write) begin
        out_valid <= 1'b1;
        out_index <= 6'd0;
      end else if (out_valid) begin
        out_index <= out_index + 6'd1;
        if (out_index == 6'd63)
          out_valid <= 1'b0;
      end
    end
  end

  // unpack
  wire [2:0] position = out_index[2:0];

  assign out_data = {word[3][7*position +: 7], word[2][7*position +: 7], word[1][7*position +: 7], word[0][7*position +: 7]};
  assign out_startup = |startup;
  assign out_input_error = |cut_delayed;

endmodule
