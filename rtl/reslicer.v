module reslicer (
  input             clk,
  input             rst_n,

  input             flip_valid,
  input      [5:0]  flip_index,
  input      [3:0]  flip,
  input      [27:0] symbols,
  input      [5:0]  threshold_slice,
  input      [17:0] threshold_inner,
  input      [17:0] threshold_outer,

  input             search_done,
  input             search_fail,
  input      [1:0]  search_count,
  input             context_startup,
  input             context_input_error,

  output reg        lsb_valid,
  output reg [5:0]  lsb_index,
  output reg [3:0]  lsb_corrected,
  output reg [3:0]  lsb_flip,

  output reg        bch_done,
  output reg        bch_fail,
  output reg [1:0]  bch_count,
  output reg        status_input_error,
  output reg        status_startup,

  output reg        llr_write_en,
  output reg [5:0]  llr_write_addr,
  output reg [63:0] llr_write_mask,
  output reg [63:0] llr_write_data
);

  // slice again with the codeword's own threshold, then apply the search's flips
  wire [3:0] sliced;

  lsb_slicer slicer (
    .symbols   (symbols),
    .threshold (threshold_slice),
    .lsb       (sliced)
  );

  reg [27:0] held;
  reg [1:0]  slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      lsb_valid <= 1'b0;
      bch_done <= 1'b0;
      llr_write_en <= 1'b0;
      slot <= 2'd0;
    end else begin
      lsb_valid <= flip_valid;
      bch_done <= search_done;
      llr_write_en <= lsb_valid;
      if (lsb_valid && lsb_index == 6'd63)
        slot <= slot + 2'd1;
    end
  end

  always @(posedge clk) begin
    lsb_index <= flip_index;
    lsb_corrected <= sliced ^ flip;
    lsb_flip <= flip;
    held <= symbols;
  end

  always @(posedge clk) begin
    if (search_done) begin
      bch_fail <= search_fail;
      bch_count <= search_count;
      status_input_error <= context_input_error;
      status_startup <= context_startup;
    end
  end

  // channel llr from the pair that the corrected lsb selects
  wire [15:0] llr;

  genvar lane;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
      wire [6:0]  value = held[7*lane +: 7];
      wire [6:0]  magnitude = value[6] ? (7'd0 - value) : value;
      wire [5:0]  level = magnitude[6] ? 6'd63 : magnitude[5:0];
      wire [17:0] pair = lsb_corrected[lane] ? threshold_inner : threshold_outer;
      wire [1:0]  steps = {1'b0, level >= pair[5:0]} + {1'b0, level >= pair[11:6]} + {1'b0, level >= pair[17:12]};
      wire [3:0]  size = (value == 7'd0) ? 4'd0 : {1'b0, steps, 1'b1};
      wire        positive = ~value[6] & (value != 7'd0);

      assign llr[4*lane +: 4] = positive ? (4'd0 - size) : size;
    end
  endgenerate

  // one block column per word, four llrs a beat under the mask
  always @(posedge clk) begin
    llr_write_addr <= {slot, lsb_index[5:2]};
    llr_write_mask <= {{16{lsb_index[1:0] == 2'd3}}, {16{lsb_index[1:0] == 2'd2}}, {16{lsb_index[1:0] == 2'd1}}, {16{lsb_index[1:0] == 2'd0}}};
    llr_write_data <= {4{llr}};
  end

endmodule
