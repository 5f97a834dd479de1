module payload_flush_pair (
  input          rst_n,
  input          frame_done,
  input          lsb_valid,
  input  [5:0]   lsb_index,
  input  [3:0]   lsb_corrected,
  input  [3:0]   idle_corrected,
  input  [3:0]   lsb_flip,
  input          bch_done,
  input          bch_fail,
  input          status_input_error,
  input          status_startup,
  input          ldpc_done,
  input  [191:0] ldpc_decision,
  input          pay_ready
);

  wire clk;
  wire starting;

  formal_clock clock (
    .inputs   ({23'd0, rst_n, frame_done, lsb_valid, lsb_index, lsb_corrected, idle_corrected, lsb_flip, bch_done, bch_fail,
                status_input_error, status_startup, ldpc_done, ldpc_decision, pay_ready}),
    .clk      (clk),
    .starting (starting)
  );

  wire [15:0] pay_data [2];
  wire        pay_valid [2];
  wire        pay_last [2];
  wire [7:0]  pay_status [2];
  wire        count_dropped [2];
  wire        count_sent [2];

  payload_out original (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .frame_done         (frame_done),
    .lsb_valid          (lsb_valid),
    .lsb_index          (lsb_index),
    .lsb_corrected      (lsb_corrected),
    .lsb_flip           (lsb_flip),
    .bch_done           (bch_done),
    .bch_fail           (bch_fail),
    .status_input_error (status_input_error),
    .status_startup     (status_startup),
    .ldpc_done          (ldpc_done),
    .ldpc_decision      (ldpc_decision),
    .pay_ready          (pay_ready),
    .pay_data           (pay_data[0]),
    .pay_valid          (pay_valid[0]),
    .pay_last           (pay_last[0]),
    .pay_status         (pay_status[0]),
    .count_dropped      (count_dropped[0]),
    .count_sent         (count_sent[0])
  );

  payload_out other (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .frame_done         (frame_done),
    .lsb_valid          (lsb_valid),
    .lsb_index          (lsb_index),
    .lsb_corrected      (lsb_valid ? lsb_corrected : idle_corrected),
    .lsb_flip           (lsb_flip),
    .bch_done           (bch_done),
    .bch_fail           (bch_fail),
    .status_input_error (status_input_error),
    .status_startup     (status_startup),
    .ldpc_done          (ldpc_done),
    .ldpc_decision      (ldpc_decision),
    .pay_ready          (pay_ready),
    .pay_data           (pay_data[1]),
    .pay_valid          (pay_valid[1]),
    .pay_last           (pay_last[1]),
    .pay_status         (pay_status[1]),
    .count_dropped      (count_dropped[1]),
    .count_sent         (count_sent[1])
  );

  always_comb begin
    if (starting)
      assume (!rst_n);
  end

  // every output in every cycle
  always_comb begin
    assert (pay_data[0] == pay_data[1]);
    assert (pay_valid[0] == pay_valid[1]);
    assert (pay_last[0] == pay_last[1]);
    assert (pay_status[0] == pay_status[1]);
    assert (count_dropped[0] == count_dropped[1]);
    assert (count_sent[0] == count_sent[1]);
  end

  // info beats shifted into each slot since the last reset, when every slot shifts whatever comes
  reg [5:0] filled [4];

  always @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (!rst_n)
        filled[slot] <= 6'd0;
      else if (original.lsb_info_beat && original.lsb_slot_write == slot && filled[slot] != 6'd58)
        filled[slot] <= filled[slot] + 6'd1;
    end
  end

  // a frame is copied only after its codeword has filled the slot, proved by survivor_98_timing
  always_comb begin
    if (original.copy_now)
      assume (filled[original.lsb_slot_read] == 6'd58);
  end

  // induction invariants: the beats shifted in since the last reset are the same in both copies,
  // every other register is the same in both
  always_comb begin
    assert (original.flip_entry0 == other.flip_entry0);
    assert (original.flip_entry1 == other.flip_entry1);
    assert (original.timer == other.timer);
    assert (original.due_valid == other.due_valid);
    assert (original.due_write == other.due_write);
    assert (original.due_read == other.due_read);
    assert (original.lsb_slot_write == other.lsb_slot_write);
    assert (original.lsb_slot_read == other.lsb_slot_read);
    assert (original.decision == other.decision);
    assert (original.seq == other.seq);
    assert (original.head == other.head);
    assert (original.tail == other.tail);
    assert (original.word_count == other.word_count);
    assert (original.release_delay == other.release_delay);
    assert (original.pending == other.pending);
    assert (original.held == other.held);
    assert (original.sent_pulse == other.sent_pulse);
    assert (original.main_valid == other.main_valid);
    assert (original.main_data == other.main_data);
    assert (original.main_last == other.main_last);
    assert (original.main_status == other.main_status);
    assert (original.skid_valid == other.skid_valid);
    assert (original.skid_data == other.skid_data);
    assert (original.skid_last == other.skid_last);
    assert (original.skid_status == other.skid_status);
  end

  genvar k;
  genvar beat;

  for (k = 0; k < 4; k++) begin : queue
    always_comb begin
      assert (filled[k] <= 6'd58);
      assert (original.due_time[k] == other.due_time[k]);
      assert (original.slot_record[k] == other.slot_record[k]);
    end

    for (beat = 0; beat < 58; beat++) begin : shifted
      always_comb begin
        if (filled[k] > beat)
          assert (original.lsb_slot[k].bits[231 - 4 * beat -: 4] == other.lsb_slot[k].bits[231 - 4 * beat -: 4]);
      end
    end
  end

  for (k = 0; k < 2; k++) begin : buffer
    always_comb begin
      assert (original.out_slot[k].bits == other.out_slot[k].bits);
      assert (original.out_slot[k].status == other.out_slot[k].status);
      assert (original.out_slot[k].full == other.out_slot[k].full);
    end
  end

endmodule
