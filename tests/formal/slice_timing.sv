module slice_timing (
  input         clk,
  input         rst_n,
  input  [27:0] in_data,
  input         in_valid,
  input         in_sof,
  input  [5:0]  threshold_slice,
  input  [17:0] threshold_inner,
  input  [17:0] threshold_outer,
  input         pay_ready
);

  // reset for the first cycles
  reg [1:0] warmup = 2'd0;

  always @(posedge clk)
    if (warmup != 2'd3)
      warmup <= warmup + 2'd1;

  always_comb begin
    if (warmup != 2'd3)
      assume (!rst_n);
  end

  // symbol input to the release queue, one reset as in the core reset tree
  wire        beat_valid;
  wire [5:0]  beat_index;
  wire [27:0] beat_data;
  wire        beat_erased;
  wire        frame_done;

  sym_input symbol_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_sof         (in_sof),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .beat_erased    (beat_erased),
    .frame_done     (frame_done),
    .count_accepted (),
    .count_cut      (),
    .count_ignored  ()
  );

  wire        codeword_valid;
  wire [5:0]  codeword_index;
  wire [27:0] codeword_data;
  wire        codeword_startup;
  wire        codeword_input_error;

  deinterleaver deinterleave (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .beat_erased     (beat_erased),
    .out_valid       (codeword_valid),
    .out_index       (codeword_index),
    .out_data        (codeword_data),
    .out_startup     (codeword_startup),
    .out_input_error (codeword_input_error)
  );

  wire [5:0]  front_slice;
  wire        locator_valid;
  wire [27:0] buffered_symbols;
  wire [5:0]  buffered_slice;
  wire [17:0] buffered_inner;
  wire [17:0] buffered_outer;
  wire        buffered_startup;
  wire        buffered_input_error;

  symbol_buffer symbols (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (codeword_valid),
    .in_index         (codeword_index),
    .in_data          (codeword_data),
    .in_startup       (codeword_startup),
    .in_input_error   (codeword_input_error),
    .threshold_slice  (threshold_slice),
    .threshold_inner  (threshold_inner),
    .threshold_outer  (threshold_outer),
    .front_slice      (front_slice),
    .read_start       (locator_valid),
    .read_data        (buffered_symbols),
    .read_slice       (buffered_slice),
    .read_inner       (buffered_inner),
    .read_outer       (buffered_outer),
    .read_startup     (buffered_startup),
    .read_input_error (buffered_input_error)
  );

  wire       syndrome_valid;
  wire [8:0] syndrome_1;
  wire [8:0] syndrome_3;
  wire [8:0] syndrome_5;

  bch_syndrome syndromes (
    .clk            (clk),
    .rst_n          (rst_n),
    .beat_valid     (codeword_valid),
    .beat_index     (codeword_index),
    .beat_data      (codeword_data),
    .threshold      (front_slice),
    .syndrome_valid (syndrome_valid),
    .syndrome_1     (syndrome_1),
    .syndrome_3     (syndrome_3),
    .syndrome_5     (syndrome_5)
  );

  wire [8:0] locator_0;
  wire [8:0] locator_1;
  wire [8:0] locator_2;
  wire [8:0] locator_3;
  wire [1:0] locator_degree;
  wire       locator_fail;

  bch_solver solver (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .syndrome_valid (syndrome_valid),
    .syndrome_1     (syndrome_1),
    .syndrome_3     (syndrome_3),
    .syndrome_5     (syndrome_5),
    .locator_valid  (locator_valid),
    .locator_0      (locator_0),
    .locator_1      (locator_1),
    .locator_2      (locator_2),
    .locator_3      (locator_3),
    .locator_degree (locator_degree),
    .locator_fail   (locator_fail)
  );

  wire       flip_valid;
  wire [5:0] flip_index;
  wire [3:0] flip;
  wire       search_done;
  wire       search_fail;
  wire [1:0] search_count;

  bch_chien chien (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .locator_valid  (locator_valid),
    .locator_0      (locator_0),
    .locator_1      (locator_1),
    .locator_2      (locator_2),
    .locator_3      (locator_3),
    .locator_degree (locator_degree),
    .locator_fail   (locator_fail),
    .flip_valid     (flip_valid),
    .flip_index     (flip_index),
    .flip           (flip),
    .search_done    (search_done),
    .search_fail    (search_fail),
    .search_count   (search_count)
  );

  wire        lsb_valid;
  wire [5:0]  lsb_index;
  wire [3:0]  lsb_corrected;
  wire [3:0]  lsb_flip;
  wire        bch_done;
  wire        bch_fail;
  wire [1:0]  bch_count;
  wire        status_input_error;
  wire        status_startup;

  reslicer reslice (
    .clk                 (clk),
    .rst_n               (rst_n),
    .flip_valid          (flip_valid),
    .flip_index          (flip_index),
    .flip                (flip),
    .symbols             (buffered_symbols),
    .threshold_slice     (buffered_slice),
    .threshold_inner     (buffered_inner),
    .threshold_outer     (buffered_outer),
    .search_done         (search_done),
    .search_fail         (search_fail),
    .search_count        (search_count),
    .context_startup     (buffered_startup),
    .context_input_error (buffered_input_error),
    .lsb_valid           (lsb_valid),
    .lsb_index           (lsb_index),
    .lsb_corrected       (lsb_corrected),
    .lsb_flip            (lsb_flip),
    .bch_done            (bch_done),
    .bch_fail            (bch_fail),
    .bch_count           (bch_count),
    .status_input_error  (status_input_error),
    .status_startup      (status_startup),
    .llr_write_en        (),
    .llr_write_addr      (),
    .llr_write_mask      (),
    .llr_write_data      ()
  );

  // the ldpc side does not take part in the release timing
  payload_out payload (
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
    .ldpc_done          (1'b0),
    .ldpc_decision      (192'd0),
    .pay_ready          (pay_ready),
    .pay_data           (),
    .pay_valid          (),
    .pay_last           (),
    .pay_status         (),
    .count_dropped      (),
    .count_sent         ()
  );

  // info beats shifted into each slot since the last reset, when every slot shifts whatever comes
  reg [5:0] filled [4];

  always @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (!rst_n)
        filled[slot] <= 6'd0;
      else if (payload.lsb_info_beat && payload.lsb_slot_write == slot && filled[slot] != 6'd58)
        filled[slot] <= filled[slot] + 6'd1;
    end
  end

  // a frame is copied only after its codeword has filled the slot
  always_comb begin
    if (payload.copy_now)
      assert (filled[payload.lsb_slot_read] == 6'd58);
  end

  // a read starts only after the previous search has ended, and never in a cycle that writes the
  // slot it reads
  always_comb begin
    if (locator_valid) begin
      assert (!chien.searching);
      assert (!(codeword_valid && symbols.frame_slot == symbols.read_target));
    end
  end

`ifndef OUTPUTS_ONLY
  // the invariants below hold from the first reset edge on
  reg settled = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      settled <= 1'b1;

  always_comb begin
    if (!settled)
      assert (warmup == 2'd0 && payload.due_valid == 4'd0);
  end

  // frames in flight, newest first: cycles since the cycle that accepted the sof, and the count of
  // frames accepted since the last reset before it
  localparam int FRAMES = 5;
  localparam int COPIED = 314;

  reg [8:0] age [FRAMES];
  reg [1:0] number [FRAMES];
  reg       live [FRAMES];
  reg [1:0] accepted;
  reg [1:0] accepted_slots;

  always @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 2'd0;
      accepted_slots <= 2'd0;
      for (int f = 0; f < FRAMES; f++)
        live[f] <= 1'b0;
    end else begin
      for (int f = 0; f < FRAMES; f++) begin
        if (symbol_input.start) begin
          if (f == 0) begin
            age[0] <= 9'd1;
            number[0] <= accepted;
            live[0] <= 1'b1;
          end else begin
            age[f] <= age[f - 1] + 9'd1;
            number[f] <= number[f - 1];
            live[f] <= live[f - 1] && age[f - 1] != COPIED;
          end
        end else begin
          age[f] <= age[f] + 9'd1;
          live[f] <= live[f] && age[f] != COPIED;
        end
      end
      if (symbol_input.start) begin
        accepted <= accepted + 2'd1;
        accepted_slots <= (accepted_slots == 2'd2) ? 2'd0 : accepted_slots + 2'd1;
      end
    end
  end

  function automatic logic at(input int cycles);
    at = 1'b0;
    for (int f = 0; f < FRAMES; f++)
      if (live[f] && age[f] == cycles)
        at = 1'b1;
  endfunction

  function automatic logic during(input int low, input int high);
    during = 1'b0;
    for (int f = 0; f < FRAMES; f++)
      if (live[f] && age[f] >= low && age[f] <= high)
        during = 1'b1;
  endfunction

  // position inside a stretch, for the one frame that can be in it
  function automatic int offset(input int low, input int high);
    offset = 0;
    for (int f = 0; f < FRAMES; f++)
      if (live[f] && age[f] >= low && age[f] <= high)
        offset = age[f] - low;
  endfunction

  function automatic logic [1:0] younger(input int cycles);
    younger = 2'd0;
    for (int f = 0; f < FRAMES; f++)
      if (live[f] && age[f] <= cycles)
        younger = younger + 2'd1;
  endfunction

  // symbol buffer slot that frames accepted before the given age have moved the pointer to, the
  // first frame after a reset taking slot 0
  function automatic logic [1:0] slot_after(input int cycles);
    int count;
    count = 0;
    for (int f = 0; f < FRAMES; f++)
      if (live[f] && age[f] <= cycles)
        count++;
    slot_after = 2'((int'(accepted_slots) + 8 - count) % 3);
  endfunction

  // induction invariants: every register of the path is a function of the frames in flight
  always_comb begin
    if (settled) begin
    for (int f = 0; f < FRAMES; f++) begin
      if (live[f]) begin
        assert (age[f] >= 9'd1 && age[f] <= COPIED);
        if (f > 0)
          assert (live[f - 1] && age[f] >= age[f - 1] + 9'd67 && number[f] == number[f - 1] - 2'd1);
        else
          assert (number[0] == accepted - 2'd1);
      end
    end

    assert (symbol_input.active == during(1, 63));
    assert (symbol_input.index == (during(1, 63) ? 6'(offset(1, 63) + 1) : 6'd0));
    assert (symbol_input.spacing == ((live[0] && age[0] < 9'd67) ? 7'(age[0]) : 7'd67));
    assert (symbol_input.frame_done == at(63));

    assert (deinterleave.first_read == at(6));
    assert (deinterleave.first_write == at(7));
    assert (deinterleave.out_valid == during(8, 71));
    assert (deinterleave.out_index == (during(8, 71) ? 6'(offset(8, 71)) : 6'd0));

    assert (accepted_slots != 2'd3);
    assert (symbols.write_slot == slot_after(8));
    assert (symbols.read_slot == slot_after(77));
    assert (symbols.reading == during(78, 140));
    assert (symbols.read_count == (during(78, 140) ? 6'(offset(78, 140) + 1) : 6'd0));

    assert (syndromes.lsb_valid == during(9, 72));
    assert (syndromes.lsb_first == at(9));
    assert (syndromes.lsb_last == at(72));
    assert (syndromes.syndrome_valid == at(73));

    assert (solver.stage_1 == at(74));
    assert (solver.stage_2 == at(75));
    assert (solver.stage_3 == at(76));
    assert (solver.locator_valid == at(77));

    assert (chien.searching == during(78, 141));
    assert (chien.beat == (during(78, 141) ? 6'(offset(78, 141)) : 6'd0));
    assert (chien.flip_valid == during(79, 142));
    if (during(79, 142))
      assert (chien.flip_index == 6'(offset(79, 142)));
    assert (chien.search_done == at(143));

    assert (reslice.lsb_valid == during(80, 143));
    if (during(80, 143))
      assert (reslice.lsb_index == 6'(offset(80, 143)));
    assert (reslice.bch_done == at(144));

    assert (payload.due_write == accepted - younger(63));
    assert (payload.lsb_slot_write == accepted - younger(144));
    assert (payload.due_read == accepted - younger(COPIED));
    assert (payload.lsb_slot_read == payload.due_read);
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : queue
    always_comb begin
      logic held;
      logic [7:0] remaining;
      held = 1'b0;
      remaining = 8'd0;
      for (int f = 0; f < FRAMES; f++) begin
        if (live[f] && age[f] >= 9'd64 && number[f] == entry) begin
          held = 1'b1;
          remaining = 8'(COPIED - age[f]);
        end
      end
      if (settled) begin
        assert (payload.due_valid[entry] == held);
        if (held)
          assert (payload.due_time[entry] == payload.timer + remaining);

        assert (filled[entry] <= 6'd58);
        for (int f = 0; f < FRAMES; f++) begin
          if (live[f] && number[f] == entry && age[f] >= 9'd80)
            assert (filled[entry] >= ((age[f] >= 9'd138) ? 6'd58 : 6'(age[f] - 9'd80)));
        end
      end
    end
  end
`endif

endmodule
