module ldpc_decoder (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          llr_word_ready,
  input  [5:0]   llr_word_addr,
  output         llr_read_en,
  output [5:0]   llr_read_addr,
  input  [63:0]  llr_read_data,
  output         ldpc_done,
  output [191:0] ldpc_decision,
  output [8:0]   ldpc_corrected
);

  genvar g;
  genvar i;

  // final alignment of block column c in bits 4c+3..4c, the shift of its last layer pass
  localparam [63:0] FINAL_SHIFT = {4'd4, 4'd11, 4'd5, 4'd7, 4'd5, 4'd14, 4'd10, 4'd14,
                                   4'd6, 4'd14, 4'd8, 4'd9, 4'd12, 4'd9, 4'd2, 4'd1};

  function [3:0] encode;
    input [15:0] one_hot;
    begin
      encode[0] = |(one_hot & 16'haaaa);
      encode[1] = |(one_hot & 16'hcccc);
      encode[2] = |(one_hot & 16'hf0f0);
      encode[3] = |(one_hot & 16'hff00);
    end
  endfunction

  // slot k reads the k-th non-empty column of the unit, column l being empty in layer l
  function [1:0] column_of;
    input [1:0] layer;
    input [1:0] slot;
    begin
      column_of = slot < layer ? slot : slot + 2'd1;
    end
  endfunction

  // rotation from the alignment of the column's previous layer pass, unit u in bits 4u+3..4u
  function [15:0] rotation;
    input       first;
    input [1:0] layer;
    input [1:0] slot;
    begin
      case ({layer, slot})
        4'b0000: rotation = first ? {4'd1, 4'd9, 4'd11, 4'd2} : {4'd12, 4'd15, 4'd3, 4'd0};
        4'b0001: rotation = first ? {4'd4, 4'd0, 4'd9, 4'd7} : {4'd9, 4'd2, 4'd11, 4'd14};
        4'b0010: rotation = first ? {4'd10, 4'd8, 4'd13, 4'd4} : {4'd6, 4'd3, 4'd7, 4'd8};
        4'b0100: rotation = first ? {4'd4, 4'd1, 4'd7, 4'd2} : {4'd13, 4'd3, 4'd14, 4'd1};
        4'b0101: rotation = {4'd12, 4'd10, 4'd11, 4'd2};
        4'b0110: rotation = {4'd4, 4'd6, 4'd14, 4'd7};
        4'b1000: rotation = {4'd2, 4'd9, 4'd12, 4'd8};
        4'b1001: rotation = {4'd5, 4'd7, 4'd11, 4'd2};
        4'b1010: rotation = {4'd6, 4'd7, 4'd11, 4'd1};
        4'b1100: rotation = {4'd1, 4'd4, 4'd6, 4'd7};
        4'b1101: rotation = {4'd15, 4'd10, 4'd2, 4'd14};
        4'b1110: rotation = {4'd11, 4'd4, 4'd10, 4'd0};
        default: rotation = 16'd0;
      endcase
    end
  endfunction

  function [4:0] popcount;
    input [15:0] bits;
    reg [15:0] pairs;
    reg [11:0] quads;
    reg [7:0]  octets;
    integer k;
    begin
      for (k = 0; k < 8; k = k + 1)
        pairs[2 * k +: 2] = bits[2 * k] + bits[2 * k + 1];
      for (k = 0; k < 4; k = k + 1)
        quads[3 * k +: 3] = pairs[4 * k +: 2] + pairs[4 * k + 2 +: 2];
      for (k = 0; k < 2; k = k + 1)
        octets[4 * k +: 4] = quads[6 * k +: 3] + quads[6 * k + 3 +: 3];
      popcount = octets[3:0] + octets[7:4];
    end
  endfunction

  // staging fill, one llr buffer word a cycle
  // the first words of the next codeword can complete before the staging register has been
  // copied, so they wait in pending until their staging word is free
  reg [15:0] pending;
  reg [1:0]  pending_slot;
  reg [15:0] filled;
  reg        staging_full;
  reg        read_enable;
  reg [5:0]  read_address;
  reg        data_valid;
  reg [3:0]  data_column;

  wire        copy_a;
  wire        copy_b;
  wire        copy = copy_a | copy_b;
  wire [15:0] arriving = llr_word_ready ? 16'd1 << llr_word_addr[3:0] : 16'd0;
  wire [15:0] waiting = (pending | arriving) & ~filled;
  wire [15:0] chosen = waiting & (~waiting + 16'd1);
  wire [1:0]  slot = llr_word_ready ? llr_word_addr[5:4] : pending_slot;
  wire [15:0] landing = data_valid ? 16'd1 << data_column : 16'd0;
  wire [15:0] filled_next = copy ? 16'd0 : filled | landing;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 16'd0;
      filled <= 16'd0;
      staging_full <= 1'b0;
      read_enable <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      pending <= (pending | arriving) & ~chosen;
      filled <= filled_next;
      staging_full <= &filled_next;
      read_enable <= |waiting;
      data_valid <= read_enable;
    end
  end

  always @(posedge clk) begin
    pending_slot <= slot;
    read_address <= {slot, encode(chosen)};
    data_column <= read_address[3:0];
  end

  assign llr_read_en = read_enable;
  assign llr_read_addr = read_address;

  wire [1023:0] staging;

  generate
    for (g = 0; g < 16; g = g + 1) begin : staging_word
      wire word_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      (landing[g]),
        .reset_n     (rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      reg [63:0] word;

      always @(posedge word_clk)
        word <= llr_read_data;

      assign staging[64 * g +: 64] = word;
    end
  endgenerate

  // layer loop of 11 cycles, phase a starts its pass in loop cycle 0 and phase b in loop cycle 5
  reg [3:0] loop_cycle;
  reg       boundary_a;
  reg       boundary_b;
  reg       boundary;

  wire [3:0] loop_next = loop_cycle == 4'd10 ? 4'd0 : loop_cycle + 4'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      loop_cycle <= 4'd0;
      boundary_a <= 1'b0;
      boundary_b <= 1'b0;
    end else begin
      loop_cycle <= loop_next;
      boundary_a <= loop_next == 4'd10;
      boundary_b <= loop_next == 4'd4;
    end
  end

  always @(posedge clk)
    boundary <= loop_next == 4'd10 || loop_next == 4'd4;

  // phase state, a copy takes the first boundary of a free phase
  reg       active_a;
  reg       active_b;
  reg [3:0] pass_a;
  reg [3:0] pass_b;

  wire last_a = pass_a == 4'd11;
  wire last_b = pass_b == 4'd11;
  wire finish_a = boundary_a & active_a & last_a;
  wire finish_b = boundary_b & active_b & last_b;

  assign copy_a = boundary_a & staging_full & (~active_a | last_a);
  assign copy_b = boundary_b & staging_full & (~active_b | last_b);

  wire       active_a_next = boundary_a ? copy_a | (active_a & ~last_a) : active_a;
  wire       active_b_next = boundary_b ? copy_b | (active_b & ~last_b) : active_b;
  wire [3:0] pass_a_next = boundary_a ? (copy_a ? 4'd0 : pass_a + 4'd1) : pass_a;
  wire [3:0] pass_b_next = boundary_b ? (copy_b ? 4'd0 : pass_b + 4'd1) : pass_b;

  always @(posedge clk) begin
    if (!rst_n) begin
      active_a <= 1'b0;
      active_b <= 1'b0;
      pass_a <= 4'd0;
      pass_b <= 4'd0;
    end else begin
      active_a <= active_a_next;
      active_b <= active_b_next;
      pass_a <= pass_a_next;
      pass_b <= pass_b_next;
    end
  end

  // stage controls for the next loop cycle
  // slots count modulo 4 from loop cycles 0 and 5 (read), 6 and 0 (new message fetch),
  // 7 and 1 (write)
  wire       read_b = loop_next >= 4'd5;
  wire [1:0] read_slot_next = read_b ? loop_next[1:0] - 2'd1 : loop_next[1:0];
  wire [3:0] read_pass = read_b ? pass_b_next : pass_a_next;
  wire       read_first_next = read_pass < 4'd4;
  wire       fetch_b = loop_next <= 4'd2;
  wire [1:0] fetch_slot_next = fetch_b ? loop_next[1:0] : loop_next[1:0] - 2'd2;
  wire       write_a = loop_next >= 4'd7 && loop_next <= 4'd9;
  wire       write_b = loop_next >= 4'd1 && loop_next <= 4'd3;
  wire [1:0] write_slot_next = write_b ? loop_next[1:0] - 2'd1 : loop_next[1:0] - 2'd3;
  wire [1:0] write_layer = write_b ? pass_b_next[1:0] : pass_a_next[1:0];

  reg        read_phase;
  reg [1:0]  read_slot;
  reg        read_first;
  reg        fetch_phase;
  reg [1:0]  fetch_slot;
  reg        write_enable;
  reg        write_phase;
  reg [1:0]  write_column;
  reg [1:0]  store_enable;
  reg        pipeline_enable;

  wire [2:0]  read_select_next = {read_b, column_of(read_pass[1:0], read_slot_next)};
  wire [15:0] rotate_amount_next = rotation(read_first_next, read_pass[1:0], read_slot_next);

  always @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      store_enable <= 2'b00;
      pipeline_enable <= 1'b0;
    end else begin
      write_enable <= (write_a & active_a_next) | (write_b & active_b_next);
      store_enable <= {loop_next == 4'd10 & active_b_next, loop_next == 4'd5 & active_a_next};
      pipeline_enable <= active_a_next | active_b_next;
    end
  end

  always @(posedge clk) begin
    read_phase <= read_b;
    read_slot <= read_slot_next;
    read_first <= read_first_next;
    fetch_phase <= fetch_b;
    fetch_slot <= fetch_slot_next;
    write_phase <= write_b;
    write_column <= column_of(write_layer, write_slot_next);
  end

  // circulant units and check nodes
  // the unit clocks open on the copy edge too, where the first read selects are loaded
  wire unit_enable = pipeline_enable | copy;

  wire [255:0] partial_min1;
  wire [255:0] partial_min2;
  wire [127:0] partial_index;
  wire [191:0] partial_signs;
  wire [319:0] old_message;
  wire [319:0] new_message;
  wire [255:0] posterior_signs;

  generate
    for (g = 0; g < 4; g = g + 1) begin : unit
      ldpc_unit circulant (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .pipeline_enable    (unit_enable),
        .copy_enable        ({copy_b, copy_a}),
        .copy_select        (boundary),
        .channel_llr        (staging[256 * g +: 256]),
        .read_select_next   (read_select_next),
        .rotate_amount_next (rotate_amount_next[4 * g +: 4]),
        .sign_select_next   (loop_next == 4'd4),
        .old_message        (old_message[80 * g +: 80]),
        .new_message        (new_message[80 * g +: 80]),
        .write_enable       (write_enable),
        .write_phase        (write_phase),
        .write_column       (write_column),
        .partial_min1       (partial_min1[64 * g +: 64]),
        .partial_min2       (partial_min2[64 * g +: 64]),
        .partial_index      (partial_index[32 * g +: 32]),
        .partial_signs      (partial_signs[48 * g +: 48]),
        .posterior_signs    (posterior_signs[64 * g +: 64])
      );
    end
  endgenerate

  ldpc_check_nodes check_nodes (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .partial_min1  (partial_min1),
    .partial_min2  (partial_min2),
    .partial_index (partial_index),
    .partial_signs (partial_signs),
    .store_enable  (store_enable),
    .old_phase     (read_phase),
    .old_slot      (read_slot),
    .old_zero      (read_first),
    .new_phase     (fetch_phase),
    .new_slot      (fetch_slot),
    .old_message   (old_message),
    .new_message   (new_message)
  );

  // channel sign bits of each phase, natural order
  wire [255:0] staging_sign;
  wire [511:0] channel_sign;

  generate
    for (i = 0; i < 256; i = i + 1) begin : sign
      assign staging_sign[i] = staging[4 * i + 3];
    end
  endgenerate

  generate
    for (g = 0; g < 2; g = g + 1) begin : channel
      wire sign_clk;

      clock_gate gate (
        .clk         (clk),
        .enable      (g == 0 ? copy_a : copy_b),
        .reset_n     (rst_n),
        .test_enable (scan_en),
        .gated_clk   (sign_clk)
      );

      reg [255:0] value;

      always @(posedge sign_clk)
        value <= staging_sign;

      assign channel_sign[256 * g +: 256] = value;
    end
  endgenerate

  // decisions of the finishing phase, un-rotated by wiring
  wire [255:0] decision;
  wire [255:0] mismatch;

  generate
    for (g = 0; g < 16; g = g + 1) begin : decision_column
      localparam SHIFT = FINAL_SHIFT[4 * g +: 4];

      wire [15:0] signs = posterior_signs[16 * g +: 16];

      for (i = 0; i < 16; i = i + 1) begin : position
        assign decision[16 * g + i] = signs[(i + 16 - SHIFT) % 16];
      end
    end
  endgenerate

  assign mismatch = decision ^ (boundary_b ? channel_sign[511:256] : channel_sign[255:0]);

  wire capture = finish_a | finish_b;
  wire capture_clk;

  clock_gate capture_gate (
    .clk         (clk),
    .enable      (capture),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  reg [191:0] decision_value;
  reg [79:0]  column_count;

  wire [79:0] column_count_new;

  generate
    for (g = 0; g < 16; g = g + 1) begin : count
      assign column_count_new[5 * g +: 5] = popcount(mismatch[16 * g +: 16]);
    end
  endgenerate

  always @(posedge capture_clk) begin
    decision_value <= decision[191:0];
    column_count <= column_count_new;
  end

  // corrected-bit count over two more cycles
  reg [27:0] quarter_count;
  reg [8:0]  total_count;
  reg        captured;
  reg        counted;
  reg        done;

  wire [27:0] quarter_count_new;
  wire [15:0] half_count;

  generate
    for (g = 0; g < 4; g = g + 1) begin : quarter
      wire [5:0] low = column_count[20 * g +: 5] + column_count[20 * g + 5 +: 5];
      wire [5:0] high = column_count[20 * g + 10 +: 5] + column_count[20 * g + 15 +: 5];
      assign quarter_count_new[7 * g +: 7] = low + high;
    end

    for (g = 0; g < 2; g = g + 1) begin : half
      assign half_count[8 * g +: 8] = quarter_count[14 * g +: 7] + quarter_count[14 * g + 7 +: 7];
    end
  endgenerate

  always @(posedge clk) begin
    quarter_count <= quarter_count_new;
    total_count <= half_count[7:0] + half_count[15:8];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
      counted <= 1'b0;
      done <= 1'b0;
    end else begin
      captured <= capture;
      counted <= captured;
      done <= counted;
    end
  end

  assign ldpc_done = done;
  assign ldpc_decision = decision_value;
  assign ldpc_corrected = total_count;

endmodule
