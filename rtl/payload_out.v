module payload_out (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          frame_done,

  input          lsb_valid,
  input  [5:0]   lsb_index,
  input  [3:0]   lsb_corrected,
  input  [3:0]   lsb_flip,
  input          bch_done,
  input          bch_fail,
  input          status_input_error,
  input          status_startup,

  input          ldpc_done,
  input  [191:0] ldpc_decision,

  input          pay_ready,
  output [15:0]  pay_data,
  output         pay_valid,
  output         pay_last,
  output [7:0]   pay_status,

  output         count_dropped,
  output         count_sent
);

  // frame_done comes in cycle T+1 and the frame is copied to the output buffer in cycle T+252,
  // so its first word is on the port in T+254 and its last in T+280
  localparam [7:0] RELEASE_DELAY = 8'd251;
  localparam       LSB_BITS = 232;
  localparam       FRAME_BITS = 421;

  genvar s;
  genvar g;

  // release timer
  reg  [7:0]  timer;
  reg  [7:0]  due_time [0:3];
  reg  [3:0]  due_valid;
  reg  [1:0]  due_write;
  reg  [1:0]  due_read;

  wire [7:0]  due_head = due_time[due_read];
  wire        copy_now = due_valid[due_read] & (due_head == timer);

  always @(posedge clk) begin
    if (!rst_n) begin
      timer <= 8'd0;
      due_valid <= 4'd0;
      due_write <= 2'd0;
      due_read <= 2'd0;
    end else begin
      timer <= timer + 8'd1;

      if (frame_done) begin
        due_valid[due_write] <= 1'b1;
        due_write <= due_write + 2'd1;
      end

      if (copy_now) begin
        due_valid[due_read] <= 1'b0;
        due_read <= due_read + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (frame_done)
      due_time[due_write] <= timer + RELEASE_DELAY;
  end

  // lsb information bits, four codeword slots
  reg  [1:0] lsb_slot_write;
  reg  [1:0] lsb_slot_read;
  wire       lsb_info_beat = lsb_valid & (lsb_index <= 6'd57);
  wire [4*LSB_BITS-1:0] lsb_slot_bits;

  generate
    for (s = 0; s < 4; s = s + 1) begin : lsb_slot
      localparam [1:0] SLOT = s;
      wire gated_clk;
      reg  [LSB_BITS-1:0] bits;

      clock_gate gate (
        .clk         (clk),
        .enable      (lsb_info_beat & (lsb_slot_write == SLOT)),
        .reset_n     (rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      // beats arrive in order, so after 58 shifts beat g sits at bits 4g+3..4g
      always @(posedge gated_clk)
        bits <= {lsb_corrected, bits[LSB_BITS-1:4]};

      assign lsb_slot_bits[LSB_BITS * s +: LSB_BITS] = bits;
    end
  endgenerate

  // flips to undo on bch_fail
  // a failed search found fewer roots than the locator degree (at most 3), so at most two
  // positions were flipped and two entries of {beat, mask} are enough
  reg  [9:0]  flip_entry0;
  reg  [9:0]  flip_entry1;
  reg  [22:0] slot_record [0:3];

  always @(posedge clk) begin
    if (!rst_n) begin
      flip_entry0 <= 10'd0;
      flip_entry1 <= 10'd0;
      lsb_slot_write <= 2'd0;
    end else if (bch_done) begin
      flip_entry0 <= 10'd0;
      flip_entry1 <= 10'd0;
      lsb_slot_write <= lsb_slot_write + 2'd1;
    end else if (lsb_info_beat & (|lsb_flip)) begin
      if (flip_entry0[3:0] == 4'd0)
        flip_entry0 <= {lsb_index, lsb_flip};
      else if (flip_entry1[3:0] == 4'd0)
        flip_entry1 <= {lsb_index, lsb_flip};
    end
  end

  // per slot: {startup, input_error, bch_fail, entry1, entry0}, entries kept only when failed
  always @(posedge clk) begin
    if (bch_done)
      slot_record[lsb_slot_write] <= {status_startup, status_input_error, bch_fail,
                                  bch_fail ? {flip_entry1, flip_entry0} : 20'd0};
  end

  // ldpc decisions
  wire          decision_clk;
  reg  [191:0]  decision;

  clock_gate decision_gate (
    .clk         (clk),
    .enable      (ldpc_done),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always @(posedge decision_clk)
    decision <= ldpc_decision;

  // frame assembly
  wire [228:0] lsb_read_bits = lsb_slot_bits[LSB_BITS * lsb_slot_read +: 229];
  wire [22:0]  read_record = slot_record[lsb_slot_read];
  wire [9:0]   restore0 = read_record[9:0];
  wire [9:0]   restore1 = read_record[19:10];
  wire [228:0] restore_mask;

  generate
    for (g = 0; g < 229; g = g + 1) begin : restore_bit
      localparam integer BEAT_NUMBER = g / 4;
      localparam [5:0]   BEAT = BEAT_NUMBER[5:0];
      localparam         LANE = g % 4;
      assign restore_mask[g] = ((restore0[9:4] == BEAT) & restore0[LANE]) |
                               ((restore1[9:4] == BEAT) & restore1[LANE]);
    end
  endgenerate

  reg  [3:0] seq;
  wire [FRAME_BITS-1:0] frame_bits = {decision, lsb_read_bits ^ restore_mask};
  wire [7:0]            frame_status = {seq, 1'b0, read_record[22:20]};

  always @(posedge clk) begin
    if (!rst_n) begin
      lsb_slot_read <= 2'd0;
      seq <= 4'd0;
    end else if (copy_now) begin
      lsb_slot_read <= lsb_slot_read + 2'd1;
      seq <= seq + 4'd1;
    end
  end

  // output buffer of two frames
  // a frame is copied into a free slot in T+252 and kept or dropped in T+254, when the last-word
  // transfers up to cycle T+253 are known from sent_pulse
  wire [1:0]  slot_full;
  reg         head;
  reg         tail;
  reg  [4:0]  word_count;
  reg  [1:0]  release_delay;
  reg         pending;
  reg  [1:0]  held;
  reg         sent_pulse;

  wire [FRAME_BITS*2-1:0] out_slot_bits;
  wire [15:0]             out_slot_status;

  wire in_valid = slot_full[head];
  wire in_last = (word_count == 5'd26);
  wire in_ready;
  wire consume = in_valid & in_ready;
  wire vacate = consume & in_last;
  wire tail_free = ~slot_full[tail] | (vacate & (head == tail));
  wire copy_in = copy_now & tail_free;

  wire decide = release_delay[1];
  wire drop_now = (held == 2'd2) & ~sent_pulse;
  wire confirm = decide & ~drop_now;
  wire cancel = decide & drop_now & pending;

  generate
    for (s = 0; s < 2; s = s + 1) begin : out_slot
      localparam SLOT = s;
      wire gated_clk;
      wire load = copy_in & (tail == SLOT[0]);
      wire shift = consume & (head == SLOT[0]);
      reg  [FRAME_BITS-1:0] bits;
      reg  [7:0]            status;
      reg                   full;

      clock_gate gate (
        .clk         (clk),
        .enable      (load | shift),
        .reset_n     (rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      // a slot can take the next frame on the edge where its last word leaves
      always @(posedge gated_clk) begin
        bits <= load ? frame_bits : {16'd0, bits[FRAME_BITS-1:16]};
        status <= load ? frame_status : status;
      end

      always @(posedge clk) begin
        if (!rst_n)
          full <= 1'b0;
        else if (load)
          full <= 1'b1;
        else if ((vacate & (head == SLOT[0])) | (cancel & (tail == SLOT[0])))
          full <= 1'b0;
      end

      assign slot_full[s] = full;
      assign out_slot_bits[FRAME_BITS * s +: FRAME_BITS] = bits;
      assign out_slot_status[8 * s +: 8] = status;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      tail <= 1'b0;
      word_count <= 5'd0;
      release_delay <= 2'd0;
      pending <= 1'b0;
      held <= 2'd0;
    end else begin
      release_delay <= {release_delay[0], copy_now};
      held <= held - {1'b0, sent_pulse} + {1'b0, confirm};

      if (copy_in)
        pending <= 1'b1;
      else if (decide)
        pending <= 1'b0;

      if (confirm)
        tail <= ~tail;

      if (consume) begin
        word_count <= in_last ? 5'd0 : word_count + 5'd1;
        if (in_last)
          head <= ~head;
      end
    end
  end

  // skid buffer, zero fields outside a valid last word
  wire [15:0]           head_word = out_slot_bits[FRAME_BITS * head +: 16];
  wire [7:0]            head_status = out_slot_status[8 * head +: 8];
  wire [15:0]           in_data = in_valid ? head_word : 16'd0;
  wire                  in_tail = in_valid & in_last;
  wire [7:0]            in_status = in_tail ? head_status : 8'd0;

  reg         main_valid;
  reg  [15:0] main_data;
  reg         main_last;
  reg  [7:0]  main_status;
  reg         skid_valid;
  reg  [15:0] skid_data;
  reg         skid_last;
  reg  [7:0]  skid_status;

  // pay_ready from the pin only steers these registers, which sit beside the payload pins
  wire main_free = pay_ready | ~main_valid;

  assign in_ready = ~skid_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      main_last <= 1'b0;
      main_status <= 8'd0;
      skid_valid <= 1'b0;
      sent_pulse <= 1'b0;
    end else begin
      sent_pulse <= main_valid & main_last & pay_ready;

      if (main_free) begin
        main_valid <= skid_valid | in_valid;
        main_last <= skid_valid ? skid_last : in_tail;
        main_status <= skid_valid ? skid_status : in_status;
        skid_valid <= 1'b0;
      end else if (consume) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (main_free)
      main_data <= skid_valid ? skid_data : in_data;
  end

  always @(posedge clk) begin
    if (~main_free & consume) begin
      skid_data <= in_data;
      skid_last <= in_tail;
      skid_status <= in_status;
    end
  end

  assign pay_data = main_data;
  assign pay_valid = main_valid;
  assign pay_last = main_last;
  assign pay_status = main_status;

  assign count_dropped = decide & drop_now;
  assign count_sent = sent_pulse;

endmodule
