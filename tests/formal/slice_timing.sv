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
  wire        llr_write_en;
  wire [5:0]  llr_write_addr;
  wire [63:0] llr_write_mask;
  wire [63:0] llr_write_data;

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
    .llr_write_en        (llr_write_en),
    .llr_write_addr      (llr_write_addr),
    .llr_write_mask      (llr_write_mask),
    .llr_write_data      (llr_write_data)
  );

  wire         ldpc_done;
  wire [191:0] ldpc_decision;

`ifdef DECODER
  wire        llr_word_ready;
  wire [5:0]  llr_word_addr;
  wire        llr_read_en;
  wire [5:0]  llr_read_addr;
  wire [63:0] llr_read_data;

  llr_buffer llr_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_en       (llr_write_en),
    .write_addr     (llr_write_addr),
    .write_mask     (llr_write_mask),
    .write_data     (llr_write_data),
    .llr_word_ready (llr_word_ready),
    .llr_word_addr  (llr_word_addr),
    .llr_read_en    (llr_read_en),
    .llr_read_addr  (llr_read_addr),
    .llr_read_data  (llr_read_data)
  );

  ldpc_decoder ldpc (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .llr_word_ready (llr_word_ready),
    .llr_word_addr  (llr_word_addr),
    .llr_read_en    (llr_read_en),
    .llr_read_addr  (llr_read_addr),
    .llr_read_data  (llr_read_data),
    .ldpc_done      (ldpc_done),
    .ldpc_decision  (ldpc_decision),
    .ldpc_corrected ()
  );
`else
  // the ldpc side does not take part in the release timing
  assign ldpc_done = 1'b0;
  assign ldpc_decision = 192'd0;
`endif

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
    .ldpc_done          (ldpc_done),
    .ldpc_decision      (ldpc_decision),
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

`ifdef DECODER
  // the decision register takes ldpc_decision while the reset is asserted, so a copy must come
  // after an ldpc_done since the last reset
  reg decision_loaded = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      decision_loaded <= 1'b0;
    else if (ldpc_done)
      decision_loaded <= 1'b1;
  end

  always_comb begin
    if (payload.copy_now)
      decision_copy: assert (decision_loaded);
  end

`ifdef COVER_ONLY
  // a copy after a decode, on back-to-back frames without a later reset to keep the search short
  always_comb begin
    if (warmup == 2'd3)
      assume (rst_n && in_valid && in_sof == !symbol_input.active);
    cover (payload.copy_now && decision_loaded);
  end
`endif
`endif

`ifdef LLR_MUTANT
  // the mutated reslicer and a second llr buffer on the same inputs and the same decoder reads
  localparam int MIN_RESET = 4;

  wire        mutated_lsb_valid;
  wire [5:0]  mutated_lsb_index;
  wire [3:0]  mutated_lsb_corrected;
  wire [3:0]  mutated_lsb_flip;
  wire        mutated_bch_done;
  wire        mutated_bch_fail;
  wire [1:0]  mutated_bch_count;
  wire        mutated_input_error;
  wire        mutated_startup;
  wire        mutated_write_en;
  wire [5:0]  mutated_write_addr;
  wire [63:0] mutated_write_mask;
  wire [63:0] mutated_write_data;

  reslicer_mutant mutant_reslice (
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
    .lsb_valid           (mutated_lsb_valid),
    .lsb_index           (mutated_lsb_index),
    .lsb_corrected       (mutated_lsb_corrected),
    .lsb_flip            (mutated_lsb_flip),
    .bch_done            (mutated_bch_done),
    .bch_fail            (mutated_bch_fail),
    .bch_count           (mutated_bch_count),
    .status_input_error  (mutated_input_error),
    .status_startup      (mutated_startup),
    .llr_write_en        (mutated_write_en),
    .llr_write_addr      (mutated_write_addr),
    .llr_write_mask      (mutated_write_mask),
    .llr_write_data      (mutated_write_data)
  );

  wire        mutated_word_ready;
  wire [5:0]  mutated_word_addr;
  wire [63:0] mutated_read_data;

  llr_buffer mutant_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_en       (mutated_write_en),
    .write_addr     (mutated_write_addr),
    .write_mask     (mutated_write_mask),
    .write_data     (mutated_write_data),
    .llr_word_ready (mutated_word_ready),
    .llr_word_addr  (mutated_word_addr),
    .llr_read_en    (llr_read_en),
    .llr_read_addr  (llr_read_addr),
    .llr_read_data  (mutated_read_data)
  );

  // consecutive reset cycles before this one, up to MIN_RESET
  reg [2:0] reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (rst_n)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'(MIN_RESET))
      reset_cycles <= reset_cycles + 3'd1;
  end

  // the core reset is held for at least 48 cycles, and the proof needs MIN_RESET of them
  always_comb begin
    if (rst_n)
      assume (reset_cycles == 3'd0 || reset_cycles == 3'(MIN_RESET));
  end

  // every port of the reslicer but llr_write_en, and every output of the llr buffer
  always_comb begin
    mutant_port_lsb: assert (mutated_lsb_valid == lsb_valid && mutated_lsb_index == lsb_index &&
                             mutated_lsb_corrected == lsb_corrected &&
                             mutated_lsb_flip == lsb_flip);
    mutant_port_status: assert (mutated_bch_done == bch_done && mutated_bch_fail == bch_fail &&
                                mutated_bch_count == bch_count &&
                                mutated_input_error == status_input_error &&
                                mutated_startup == status_startup);
    mutant_port_write: assert (mutated_write_addr == llr_write_addr &&
                               mutated_write_mask == llr_write_mask &&
                               mutated_write_data == llr_write_data);
    mutant_port_ready: assert (mutated_word_ready == llr_word_ready);
    mutant_port_word: assert (mutated_word_addr == llr_word_addr);
    mutant_port_read: assert (mutated_read_data == llr_read_data);
  end
`endif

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
`ifdef DECODER
  // decoder side of each frame: copied into a phase, which phase, and the age at its last boundary
  localparam int STAGED = 148;

  reg       copied [FRAMES];
  reg       phase_b [FRAMES];
  reg [8:0] finish [FRAMES];

  function automatic logic taken(input int f);
    return ldpc.copy && live[f] && !copied[f] && age[f] >= 9'(STAGED);
  endfunction

  always @(posedge clk) begin
    for (int f = 0; f < FRAMES; f++) begin
      if (symbol_input.start) begin
        if (f == 0) begin
          copied[0] <= 1'b0;
        end else begin
          copied[f] <= copied[f - 1] || taken(f - 1);
          phase_b[f] <= taken(f - 1) ? ldpc.copy_b : phase_b[f - 1];
          finish[f] <= taken(f - 1) ? age[f - 1] + 9'd132 : finish[f - 1];
        end
      end else begin
        copied[f] <= copied[f] || taken(f);
        phase_b[f] <= taken(f) ? ldpc.copy_b : phase_b[f];
        finish[f] <= taken(f) ? age[f] + 9'd132 : finish[f];
      end
    end
  end

  // cycles to the next boundary of a phase, and to the first boundary at which it can take a
  // codeword
  function automatic logic [3:0] to_boundary(input logic [3:0] target);
    return ldpc.loop_cycle <= target ? target - ldpc.loop_cycle : target + 4'd11 - ldpc.loop_cycle;
  endfunction

  function automatic logic [8:0] until_free(input logic active, input logic [3:0] pass,
                                            input logic [3:0] target);
    return 9'(to_boundary(target)) + (active ? 9'd11 * 9'(4'd11 - pass) : 9'd0);
  endfunction

  // llr words of a frame: word w is ready at age 85 + 4w, read one cycle later, lands one more
  // cycle later and is in filled after that
  function automatic logic [15:0] first_words(input logic [8:0] count);
    return count >= 9'd16 ? 16'hffff : (16'd1 << count[3:0]) - 16'd1;
  endfunction

  function automatic logic [15:0] word_mask(input logic valid, input logic [3:0] word);
    return valid ? 16'd1 << word : 16'd0;
  endfunction

  logic        filling;
  logic [8:0]  fill_age;
  logic        staged;
  logic [15:0] arrived;
  logic [15:0] reading;
  logic [15:0] landing;
  logic [8:0]  free_a;
  logic [8:0]  free_b;
  logic [8:0]  free;
  logic        held_a;
  logic        held_b;

  always_comb begin
    filling = 1'b0;
    fill_age = 9'd0;
    staged = 1'b0;
    held_a = 1'b0;
    held_b = 1'b0;
    for (int f = 0; f < FRAMES; f++) begin
      if (live[f] && age[f] >= 9'd85 && age[f] < 9'(STAGED)) begin
        filling = 1'b1;
        fill_age = age[f];
      end
      if (live[f] && !copied[f] && age[f] >= 9'(STAGED))
        staged = 1'b1;
      if (live[f] && copied[f] && age[f] <= finish[f]) begin
        if (phase_b[f])
          held_b = 1'b1;
        else
          held_a = 1'b1;
      end
    end
    arrived = filling ? first_words((fill_age - 9'd82) >> 2) : 16'd0;
    reading = word_mask(ldpc.read_enable, ldpc.read_address[3:0]);
    landing = word_mask(ldpc.data_valid, ldpc.data_column);
    free_a = until_free(ldpc.active_a, ldpc.pass_a, 4'd10);
    free_b = until_free(ldpc.active_b, ldpc.pass_b, 4'd4);
    free = free_b < free_a ? free_b : free_a;
  end

  // layer loop and llr words
  always_comb begin
    if (settled) begin
      decoder_loop_cycle: assert (ldpc.loop_cycle <= 4'd10);
      decoder_loop_boundary_a: assert (ldpc.boundary_a == (ldpc.loop_cycle == 4'd10));
      decoder_loop_boundary_b: assert (ldpc.boundary_b == (ldpc.loop_cycle == 4'd4));
      decoder_loop_pass_a: assert (!ldpc.active_a || ldpc.pass_a <= 4'd11);
      decoder_loop_pass_b: assert (!ldpc.active_b || ldpc.pass_b <= 4'd11);

      decoder_llr_write: assert (reslice.llr_write_en == during(81, 144));
      if (during(81, 144)) begin
        decoder_llr_address: assert (reslice.llr_write_addr[3:0] == 4'(offset(81, 144) / 4));
        decoder_llr_last: assert (reslice.llr_write_mask[48] == (offset(81, 144) % 4 == 3));
      end
      decoder_llr_ready: assert (llr_store.llr_word_ready ==
                                 (during(85, 145) && offset(85, 145) % 4 == 0));
      if (llr_store.llr_word_ready)
        decoder_llr_word: assert (llr_store.llr_word_addr[3:0] == 4'(offset(85, 145) / 4));
    end
  end

  // staging words of the frame being filled, held back while the one before waits for a phase
  always_comb begin
    if (settled) begin
      decoder_staging_full: assert (ldpc.staging_full == &ldpc.filled);
      decoder_staging_frame: assert (ldpc.staging_full == staged);
      if (staged) begin
        decoder_staging_held: assert (ldpc.filled == 16'hffff && ldpc.pending == arrived);
        decoder_staging_held_idle: assert (!ldpc.read_enable && !ldpc.data_valid);
      end else if (!filling) begin
        decoder_staging_empty: assert (ldpc.filled == 16'd0 && ldpc.pending == 16'd0);
        decoder_staging_empty_idle: assert (!ldpc.read_enable && !ldpc.data_valid);
      end else begin
        decoder_staging_words: assert ((ldpc.filled | ldpc.pending | reading | landing) == arrived);
        decoder_staging_pending: assert ((ldpc.filled & ldpc.pending) == 16'd0);
        decoder_staging_reading: assert (((ldpc.filled | ldpc.pending) & reading) == 16'd0);
        decoder_staging_landing: assert (((ldpc.filled | ldpc.pending | reading) & landing) ==
                                         16'd0);
        if (fill_age == 9'd93)
          decoder_staging_drain_1: assert ((ldpc.pending & ~16'h0002) == 16'd0);
        if (fill_age == 9'd94)
          decoder_staging_drain_2: assert ((ldpc.pending & ~16'h0004) == 16'd0);
        if (fill_age >= 9'd95)
          decoder_staging_drained: assert (ldpc.pending == 16'd0);
        if (fill_age == 9'd96)
          decoder_staging_gap: assert (!ldpc.read_enable);
        if (fill_age >= 9'd97) begin
          decoder_staging_filled: assert (ldpc.filled == first_words((fill_age - 9'd84) >> 2));
          decoder_staging_read: assert (ldpc.read_enable ==
                                        (fill_age <= 9'd146 && fill_age[1:0] == 2'd2));
          if (ldpc.read_enable)
            decoder_staging_read_word: assert (ldpc.read_address[3:0] ==
                                               4'((fill_age - 9'd86) >> 2));
          decoder_staging_land: assert (ldpc.data_valid ==
                                        (fill_age <= 9'd147 && fill_age[1:0] == 2'd3));
          if (ldpc.data_valid)
            decoder_staging_land_word: assert (ldpc.data_column == 4'((fill_age - 9'd87) >> 2));
        end
      end
    end
  end

  // a staged codeword is copied by age 158, because the older of the two frames before it has
  // finished by then, and a phase holds its frame until the frame's last boundary
  for (genvar f = 0; f < FRAMES; f++) begin : frame_check
    always_comb begin
      if (settled && live[f]) begin
        if (!copied[f] && age[f] >= 9'd100)
          decoder_waiting: assert (10'(age[f]) + 10'(free) <= 10'd158);

        if (copied[f]) begin
          decoder_finish: assert (finish[f] >= 9'd280 && finish[f] <= 9'd290 &&
                                  age[f] + 9'd132 > finish[f]);
          if (age[f] <= finish[f] && phase_b[f])
            phase_b_remaining: assert (ldpc.active_b &&
                                       finish[f] == age[f] + until_free(1'b1, ldpc.pass_b, 4'd4));
          if (age[f] <= finish[f] && !phase_b[f])
            phase_a_remaining: assert (ldpc.active_a &&
                                       finish[f] == age[f] + until_free(1'b1, ldpc.pass_a, 4'd10));
          if (age[f] == finish[f] + 9'd1)
            decoder_captured: assert (ldpc.captured);
          if (age[f] == finish[f] + 9'd2)
            decoder_counted: assert (ldpc.counted);
          if (age[f] == finish[f] + 9'd3)
            decoder_done: assert (ldpc.done);
          if (age[f] >= finish[f] + 9'd4)
            decoder_loaded: assert (decision_loaded);
        end
      end
    end

    for (genvar other = f + 1; other < FRAMES; other++) begin : pair_check
      always_comb begin
        if (settled && live[f] && copied[f] && age[f] <= finish[f] &&
            live[other] && copied[other] && age[other] <= finish[other])
          phase_unique: assert (phase_b[other] != phase_b[f]);
      end
    end
  end

  // every active phase holds a frame
  always_comb begin
    if (settled) begin
      decoder_active_a: assert (ldpc.active_a == held_a);
      decoder_active_b: assert (ldpc.active_b == held_b);
    end
  end
`ifdef LLR_MUTANT
  // quarters of each llr word that only the mutant wrote since the original last wrote them
  reg [3:0] stale [64];

  always @(posedge clk) begin
    for (int word = 0; word < 64; word++)
      for (int quarter = 0; quarter < 4; quarter++)
        if (reslice.llr_write_addr == word && reslice.llr_write_mask[16 * quarter])
          stale[word][quarter] <= !reslice.llr_write_en;
  end

  function automatic logic [63:0] quarter_mask(input logic [1:0] quarter);
    return {{16{quarter == 2'd3}}, {16{quarter == 2'd2}}, {16{quarter == 2'd1}},
            {16{quarter == 2'd0}}};
  endfunction

  function automatic logic [63:0] stale_bits(input logic [5:0] word);
    return {{16{stale[word][3]}}, {16{stale[word][2]}}, {16{stale[word][1]}}, {16{stale[word][0]}}};
  endfunction

  // stale quarters of a slot, quarter q of word w in bit 4w + q
  function automatic logic [63:0] slot_stale(input logic [1:0] slot);
    for (int word = 0; word < 16; word++)
      slot_stale[4 * word +: 4] = stale[{slot, 4'(word)}];
  endfunction

  // quarters that a frame has written, the first at age 81
  function automatic logic [63:0] written(input logic [8:0] cycles);
    return cycles >= 9'd145 ? {64{1'b1}} : (64'd1 << (cycles - 9'd81)) - 64'd1;
  endfunction

  function automatic logic [1:0] number_in(input int low, input int high);
    number_in = 2'd0;
    for (int f = 0; f < FRAMES; f++)
      if (live[f] && age[f] >= low && age[f] <= high)
        number_in = number[f];
  endfunction

  // the index registers settle three cycles into a reset, and a shorter reset is excluded, so
  // the write port is known in every cycle but the first three of a reset
  logic       quiet;
  logic [1:0] next_slot;
  logic [1:0] fill_number;

  always_comb begin
    quiet = reset_cycles == 3'd0 || reset_cycles == 3'(MIN_RESET);
    next_slot = accepted - younger(144);
    fill_number = number_in(85, STAGED - 1);
  end

  // the two memories differ only in stale quarters
  for (genvar slot = 0; slot < 4; slot++) begin : mutant_slot_check
    for (genvar word = 16 * slot; word < 16 * slot + 16; word++) begin : word_check
      always_comb
        mutant_memory: assert (((llr_store.memory.macro.memory[word] ^
                                 mutant_store.memory.macro.memory[word]) &
                                ~stale_bits(word)) == 64'd0);
    end
  end

  always_comb begin
    mutant_state: assert (mutant_reslice.slot == reslice.slot &&
                          mutant_reslice.held == reslice.held);
    mutant_mask_shape: assert (reslice.llr_write_mask ==
                               {{16{reslice.llr_write_mask[48]}}, {16{reslice.llr_write_mask[32]}},
                                {16{reslice.llr_write_mask[16]}}, {16{reslice.llr_write_mask[0]}}});
  end

  // write port of the original, also in the idle cycles where the mutant writes
  always_comb begin
    if (!settled)
      mutant_start: assert (reset_cycles == 3'd0 && !ldpc.read_enable);
    if (settled) begin
      if (reset_cycles != 3'd0)
        mutant_reset_empty: assert (accepted == 2'd0 && !during(1, COPIED));
      mutant_slot: assert (reslice.slot == accepted - younger(143));
      if (reset_cycles != 3'd1)
        mutant_flip_index: assert (chien.flip_index ==
                                   (during(79, 142) ? 6'(offset(79, 142)) : 6'd0));
      if (reset_cycles != 3'd1 && reset_cycles != 3'd2)
        mutant_lsb_index: assert (reslice.lsb_index ==
                                  (during(80, 143) ? 6'(offset(80, 143)) : 6'd0));
      if (quiet) begin
        mutant_write_mask: assert (reslice.llr_write_mask ==
                                   quarter_mask(during(81, 144) ? 2'(offset(81, 144)) : 2'd0));
        mutant_write_addr: assert (reslice.llr_write_addr ==
                                   (during(81, 144) ?
                                    {number_in(81, 144), 4'(offset(81, 144) / 4)} :
                                    {next_slot, 4'd0}));
      end
    end
  end

  // every quarter that a frame has written stays clean until its words are read
  for (genvar f = 0; f < FRAMES; f++) begin : mutant_frame_check
    always_comb begin
      if (settled && live[f] && age[f] >= 9'd82 && age[f] < 9'(STAGED))
        mutant_clean: assert ((slot_stale(number[f]) & written(age[f])) == 64'd0);
    end
  end

  // the decoder reads only written words of the frame being filled
  always_comb begin
    if (settled) begin
      if (llr_store.llr_word_ready)
        mutant_ready_slot: assert (llr_store.llr_word_addr[5:4] == number_in(85, 145));
      if (filling && fill_age >= 9'd86)
        mutant_pending_slot: assert (ldpc.pending_slot == fill_number);
      if (ldpc.read_enable) begin
        mutant_read_slot: assert (filling && ldpc.read_address[5:4] == fill_number);
        mutant_read_apart: assert (reslice.llr_write_en ||
                                   reslice.llr_write_addr != ldpc.read_address);
        mutant_read_clean: assert (stale[ldpc.read_address] == 4'd0);
      end
    end
  end
`endif
`endif
`endif

endmodule
