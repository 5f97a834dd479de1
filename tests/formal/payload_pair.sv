module payload_pair (
  input          rst_n,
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
  input          pay_ready
);

  wire clk;
  wire starting;

  formal_clock clock (
    .inputs   ({27'd0, rst_n, frame_done, lsb_valid, lsb_index, lsb_corrected, lsb_flip, bch_done, bch_fail,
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

  payload_out_mutant mutant (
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

  // induction invariants: the flip records may differ in the beat of an empty entry, every other
  // register is the same in both
  function automatic logic same_entry(input logic [9:0] first, input logic [9:0] second);
    return first[3:0] == second[3:0] && (first[3:0] == 4'd0 || first[9:4] == second[9:4]);
  endfunction

  always_comb begin
    assert (same_entry(original.flip_entry0, mutant.flip_entry0));
    assert (same_entry(original.flip_entry1, mutant.flip_entry1));
    assert (original.timer == mutant.timer);
    assert (original.due_valid == mutant.due_valid);
    assert (original.due_write == mutant.due_write);
    assert (original.due_read == mutant.due_read);
    assert (original.lsb_slot_write == mutant.lsb_slot_write);
    assert (original.lsb_slot_read == mutant.lsb_slot_read);
    assert (original.decision == mutant.decision);
    assert (original.seq == mutant.seq);
    assert (original.head == mutant.head);
    assert (original.tail == mutant.tail);
    assert (original.word_count == mutant.word_count);
    assert (original.release_delay == mutant.release_delay);
    assert (original.pending == mutant.pending);
    assert (original.held == mutant.held);
    assert (original.sent_pulse == mutant.sent_pulse);
    assert (original.main_valid == mutant.main_valid);
    assert (original.main_data == mutant.main_data);
    assert (original.main_last == mutant.main_last);
    assert (original.main_status == mutant.main_status);
    assert (original.skid_valid == mutant.skid_valid);
    assert (original.skid_data == mutant.skid_data);
    assert (original.skid_last == mutant.skid_last);
    assert (original.skid_status == mutant.skid_status);
  end

  genvar k;

  for (k = 0; k < 4; k++) begin : queue
    always_comb begin
      assert (original.due_time[k] == mutant.due_time[k]);
      assert (original.slot_record[k][22:20] == mutant.slot_record[k][22:20]);
      assert (same_entry(original.slot_record[k][9:0], mutant.slot_record[k][9:0]));
      assert (same_entry(original.slot_record[k][19:10], mutant.slot_record[k][19:10]));
      assert (original.lsb_slot[k].bits == mutant.lsb_slot[k].bits);
    end
  end

  for (k = 0; k < 2; k++) begin : buffer
    always_comb begin
      assert (original.out_slot[k].bits == mutant.out_slot[k].bits);
      assert (original.out_slot[k].status == mutant.out_slot[k].status);
      assert (original.out_slot[k].full == mutant.out_slot[k].full);
    end
  end

endmodule
