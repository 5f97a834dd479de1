module ldpc_check_nodes (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [255:0] partial_min1,
  input  [255:0] partial_min2,
  input  [127:0] partial_index,
  input  [191:0] partial_signs,
  input  [1:0]   store_enable,
  input          old_phase,
  input  [1:0]   old_slot,
  input          old_zero,
  input          new_phase,
  input  [1:0]   new_slot,
  output [319:0] old_message,
  output [319:0] new_message
);

  genvar r;
  genvar u;
  genvar p;

  // merge of the unit minima, row r in bits 24r+23..24r as {message signs, index, min2, min1}
  wire [383:0] merged;

  generate
    for (r = 0; r < 16; r = r + 1) begin : merge
      wire [3:0] min1_0 = partial_min1[4 * r +: 4];
      wire [3:0] min1_1 = partial_min1[64 + 4 * r +: 4];
      wire [3:0] min1_2 = partial_min1[128 + 4 * r +: 4];
      wire [3:0] min1_3 = partial_min1[192 + 4 * r +: 4];
      wire [3:0] min2_0 = partial_min2[4 * r +: 4];
      wire [3:0] min2_1 = partial_min2[64 + 4 * r +: 4];
      wire [3:0] min2_2 = partial_min2[128 + 4 * r +: 4];
      wire [3:0] min2_3 = partial_min2[192 + 4 * r +: 4];
      wire [1:0] index_0 = partial_index[2 * r +: 2];
      wire [1:0] index_1 = partial_index[32 + 2 * r +: 2];
      wire [1:0] index_2 = partial_index[64 + 2 * r +: 2];
      wire [1:0] index_3 = partial_index[96 + 2 * r +: 2];

      // units 0 and 1
      wire       take_1 = min1_1 < min1_0;
      wire [3:0] other_1 = min2_1 < min1_0 ? min2_1 : min1_0;
      wire [3:0] other_0 = min2_0 < min1_1 ? min2_0 : min1_1;
      wire [3:0] low_min1 = take_1 ? min1_1 : min1_0;
      wire [3:0] low_min2 = take_1 ? other_1 : other_0;
      wire [2:0] low_index = take_1 ? {1'b1, index_1} : {1'b0, index_0};

      // units 2 and 3
      wire       take_3 = min1_3 < min1_2;
      wire [3:0] other_3 = min2_3 < min1_2 ? min2_3 : min1_2;
      wire [3:0] other_2 = min2_2 < min1_3 ? min2_2 : min1_3;
      wire [3:0] high_min1 = take_3 ? min1_3 : min1_2;
      wire [3:0] high_min2 = take_3 ? other_3 : other_2;
      wire [2:0] high_index = take_3 ? {1'b1, index_3} : {1'b0, index_2};

      // a tie keeps the lower column
      wire       take_high = high_min1 < low_min1;
      wire [3:0] other_high = high_min2 < low_min1 ? high_min2 : low_min1;
      wire [3:0] other_low = low_min2 < high_min1 ? low_min2 : high_min1;
      wire [3:0] min1 = take_high ? high_min1 : low_min1;
      wire [3:0] min2 = take_high ? other_high : other_low;
      wire [3:0] index = take_high ? {1'b1, high_index} : {1'b0, low_index};

      wire [11:0] q_signs = {partial_signs[144 + 3 * r +: 3], partial_signs[96 + 3 * r +: 3], partial_signs[48 + 3 * r +: 3], partial_signs[3 * r +: 3]};
      wire        parity = ^q_signs;

      assign merged[24 * r +: 24] = {q_signs ^ {12{parity}}, index, min2, min1};
    end
  endgenerate

  // four layers of messages per phase, oldest at the head
  // layers 2 and 0 are held inverted, because the kit's flops have inverting outputs and the
  // shift then needs no inverter
  wire [767:0] head;
  wire [767:0] tail;

  generate
    for (p = 0; p < 2; p = p + 1) begin : phase
      wire store_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      (store_enable[p]),
        .reset_n     (rst_n),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
      );

      reg [383:0] layer0;
      reg [383:0] layer1;
      reg [383:0] layer2;
      reg [383:0] layer3;

      always @(posedge store_clk) begin
        layer0 <= ~layer1;
        layer1 <= ~layer2;
        layer2 <= ~layer3;
        layer3 <= merged;
      end

      assign head[384 * p +: 384] = ~layer0;
      assign tail[384 * p +: 384] = layer3;
    end
  endgenerate

  // messages for the slot being read and the slot being written back
  generate
    for (r = 0; r < 16; r = r + 1) begin : row
      wire [23:0] old_entry = old_phase ? head[384 + 24 * r +: 24] : head[24 * r +: 24];
      wire [23:0] new_entry = new_phase ? tail[384 + 24 * r +: 24] : tail[24 * r +: 24];

      for (u = 0; u < 4; u = u + 1) begin : unit
        localparam [1:0] UNIT = u;

        wire [2:0] old_signs = old_entry[12 + 3 * u +: 3];
        wire       old_match = old_entry[11:8] == {UNIT, old_slot};
        wire [3:0] old_magnitude = old_match ? old_entry[7:4] : old_entry[3:0];
        wire       old_negative = old_slot[1] ? old_signs[2] : old_slot[0] ? old_signs[1] : old_signs[0];

        wire [2:0] new_signs = new_entry[12 + 3 * u +: 3];
        wire       new_match = new_entry[11:8] == {UNIT, new_slot};
        wire [3:0] new_magnitude = new_match ? new_entry[7:4] : new_entry[3:0];
        wire       new_negative = new_slot[1] ? new_signs[2] : new_slot[0] ? new_signs[1] : new_signs[0];

        assign old_message[80 * u + 5 * r +: 5] = old_zero ? 5'b00000 : {old_negative, old_magnitude};
        assign new_message[80 * u + 5 * r +: 5] = {new_negative, new_magnitude};
      end
    end
  endgenerate

endmodule
