module ldpc_unit (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          pipeline_enable,
  input  [1:0]   copy_enable,
  input          copy_select,
  input  [255:0] channel_llr,
  input  [2:0]   read_select_next,
  input  [3:0]   rotate_amount_next,
  input          sign_select_next,
  input  [79:0]  old_message,
  input  [79:0]  new_message,
  input          write_enable,
  input          write_phase,
  input  [1:0]   write_column,
  output [63:0]  partial_min1,
  output [63:0]  partial_min2,
  output [31:0]  partial_index,
  output [47:0]  partial_signs,
  output [63:0]  posterior_signs
);

  genvar g;
  genvar i;

  wire pipeline_clk;

  clock_gate pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // posteriors, column g % 4 of phase g / 4
  wire [767:0] posterior;
  wire [95:0]  writeback;

  generate
    for (g = 0; g < 8; g = g + 1) begin : column
      localparam [2:0] SELECT = g;
      localparam INDEX = g % 4;

      wire write_here = write_enable & (write_phase == SELECT[2]) & (write_column == SELECT[1:0]);
      wire load = copy_enable[SELECT[2]] | write_here;
      wire column_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      (load),
        .reset_n     (rst_n),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
      );

      wire [95:0] channel_value;

      for (i = 0; i < 16; i = i + 1) begin : extend
        wire [3:0] llr = channel_llr[64 * INDEX + 4 * i +: 4];
        assign channel_value[6 * i +: 6] = {{2{llr[3]}}, llr};
      end

      reg [95:0] value;

      always @(posedge column_clk)
        value <= copy_select ? channel_value : writeback;

      assign posterior[96 * g +: 96] = value;
    end
  endgenerate

  // read mux and rotator
  // the selects are registered in every unit and the column select is one-hot, to keep their
  // fanout inside the unit and low
  reg [7:0] read_select;
  reg [3:0] rotate_amount;

  always @(posedge pipeline_clk) begin
    read_select <= 8'd1 << read_select_next;
    rotate_amount <= rotate_amount_next;
  end

  wire [767:0] masked;

  generate
    for (g = 0; g < 8; g = g + 1) begin : mask
      assign masked[96 * g +: 96] = posterior[96 * g +: 96] & {96{read_select[g]}};
    end
  endgenerate

  wire [95:0] selected_a = masked[95:0] | masked[191:96] | masked[287:192] | masked[383:288];
  wire [95:0] selected_b = masked[479:384] | masked[575:480] | masked[671:576] | masked[767:672];
  wire [95:0] selected = selected_a | selected_b;
  wire [95:0] rotate_stage [0:4];

  assign rotate_stage[0] = selected;

  generate
    for (g = 0; g < 4; g = g + 1) begin : rotate
      localparam WIDTH = 6 << g;
      wire [95:0] shifted = {rotate_stage[g][WIDTH - 1:0], rotate_stage[g][95:WIDTH]};
      assign rotate_stage[g + 1] = rotate_amount[g] ? shifted : rotate_stage[g];
    end
  endgenerate

  reg [95:0] rotated;
  reg [79:0] old_value;

  always @(posedge pipeline_clk) begin
    rotated <= rotate_stage[4];
    old_value <= old_message;
  end

  // posterior signs of the finishing phase
  reg sign_select;

  always @(posedge pipeline_clk)
    sign_select <= sign_select_next;

  generate
    for (g = 0; g < 64; g = g + 1) begin : sign
      assign posterior_signs[g] = sign_select ? posterior[384 + 6 * g + 5] : posterior[6 * g + 5];
    end
  endgenerate

  // subtract the old message
  wire [111:0] e_new;

  generate
    for (i = 0; i < 16; i = i + 1) begin : subtract
      wire [5:0] posterior_value = rotated[6 * i +: 6];
      wire [3:0] magnitude = old_value[5 * i +: 4];
      wire       negative = old_value[5 * i + 4];
      wire [6:0] operand = negative ? {3'b000, magnitude} : -{3'b000, magnitude};
      assign e_new[7 * i +: 7] = {posterior_value[5], posterior_value} + operand;
    end
  endgenerate

  // e delay line, stage k + 1 in bits 112k+111..112k
  // each stage holds the complement of the one before (stages 2, 4 and 6 inverted), because
  // the kit's flops have inverting outputs and the shift then needs no inverter
  reg [671:0] e_line;

  always @(posedge pipeline_clk)
    e_line <= {~e_line[559:0], e_new};

  // unit partial minimum over slots 0..2
  reg [63:0] min1_value;
  reg [63:0] min2_value;
  reg [31:0] index_value;

  wire [63:0] min1_new;
  wire [63:0] min2_new;
  wire [31:0] index_new;

  generate
    for (i = 0; i < 16; i = i + 1) begin : minimum
      // q is clamped to -15..15 at the taps, because the update needs the full e
      wire [6:0] e0 = e_line[224 + 7 * i +: 7];
      wire [6:0] e1 = ~e_line[112 + 7 * i +: 7];
      wire [6:0] e2 = e_line[7 * i +: 7];
      wire over0 = e0[6] ? (e0[5:4] != 2'b11) | (e0[3:0] == 4'b0000) : e0[5:4] != 2'b00;
      wire over1 = e1[6] ? (e1[5:4] != 2'b11) | (e1[3:0] == 4'b0000) : e1[5:4] != 2'b00;
      wire over2 = e2[6] ? (e2[5:4] != 2'b11) | (e2[3:0] == 4'b0000) : e2[5:4] != 2'b00;
      wire [3:0] a0 = (e0[6] ? -e0[3:0] : e0[3:0]) | {4{over0}};
      wire [3:0] a1 = (e1[6] ? -e1[3:0] : e1[3:0]) | {4{over1}};
      wire [3:0] a2 = (e2[6] ? -e2[3:0] : e2[3:0]) | {4{over2}};
      wire below10 = a1 < a0;
      wire below20 = a2 < a0;
      wire below21 = a2 < a1;
      wire pick0 = ~below10 & ~below20;
      wire pick1 = below10 & ~below21;

      assign min1_new[4 * i +: 4] = pick0 ? a0 : pick1 ? a1 : a2;
      assign min2_new[4 * i +: 4] = pick0 ? (below21 ? a2 : a1) : pick1 ? (below20 ? a2 : a0) : (below10 ? a1 : a0);
      assign index_new[2 * i +: 2] = pick0 ? 2'd0 : pick1 ? 2'd1 : 2'd2;

      // signs are read in the merge cycle, one stage further down the line
      assign partial_signs[3 * i +: 3] = {~e_line[112 + 7 * i + 6], e_line[224 + 7 * i + 6], ~e_line[336 + 7 * i + 6]};
    end
  endgenerate

  always @(posedge pipeline_clk) begin
    min1_value <= min1_new;
    min2_value <= min2_new;
    index_value <= index_new;
  end

  assign partial_min1 = min1_value;
  assign partial_min2 = min2_value;
  assign partial_index = index_value;

  // add the new message to e from stage 6, clamp to -31..31
  reg [79:0] new_value;

  always @(posedge pipeline_clk)
    new_value <= new_message;

  generate
    for (i = 0; i < 16; i = i + 1) begin : add
      wire [6:0] e = ~e_line[560 + 7 * i +: 7];
      wire [3:0] magnitude = new_value[5 * i +: 4];
      wire       negative = new_value[5 * i + 4];
      wire [6:0] operand = negative ? -{3'b000, magnitude} : {3'b000, magnitude};
      wire [6:0] total = e + operand;
      wire       too_high = ~total[6] & total[5];
      wire       too_low = total[6] & (~total[5] | (total[4:0] == 5'b00000));
      assign writeback[6 * i +: 6] = too_high ? 6'b011111 : too_low ? 6'b100001 : total[5:0];
    end
  endgenerate

endmodule
