module syndrome_pair (
  input         rst_n,
  input         beat_valid,
  input  [5:0]  beat_index,
  input  [27:0] beat_data,
  input         beat_erased,
  input  [5:0]  threshold
);

  wire clk;
  wire starting;

  formal_clock clock (
    .inputs   ({213'd0, rst_n, beat_valid, beat_index, beat_data, beat_erased, threshold}),
    .clk      (clk),
    .starting (starting)
  );

  always_comb begin
    if (starting)
      assume (!rst_n);
  end

  // deinterleaver, shared
  wire        codeword_valid;
  wire [5:0]  codeword_index;
  wire [27:0] codeword_data;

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
    .out_startup     (),
    .out_input_error ()
  );

  // syndromes, solver and chien search, original and mutant
  wire       syndrome_valid [2];
  wire [8:0] syndrome_1 [2];
  wire [8:0] syndrome_3 [2];
  wire [8:0] syndrome_5 [2];
  wire       locator_valid [2];
  wire [8:0] locator_0 [2];
  wire [8:0] locator_1 [2];
  wire [8:0] locator_2 [2];
  wire [8:0] locator_3 [2];
  wire [1:0] locator_degree [2];
  wire       locator_fail [2];
  wire       flip_valid [2];
  wire [5:0] flip_index [2];
  wire [3:0] flip [2];
  wire       search_done [2];
  wire       search_fail [2];
  wire [1:0] search_count [2];

  bch_syndrome syndromes_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .beat_valid     (codeword_valid),
    .beat_index     (codeword_index),
    .beat_data      (codeword_data),
    .threshold      (threshold),
    .syndrome_valid (syndrome_valid[0]),
    .syndrome_1     (syndrome_1[0]),
    .syndrome_3     (syndrome_3[0]),
    .syndrome_5     (syndrome_5[0])
  );

  bch_syndrome_mutant syndromes_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .beat_valid     (codeword_valid),
    .beat_index     (codeword_index),
    .beat_data      (codeword_data),
    .threshold      (threshold),
    .syndrome_valid (syndrome_valid[1]),
    .syndrome_1     (syndrome_1[1]),
    .syndrome_3     (syndrome_3[1]),
    .syndrome_5     (syndrome_5[1])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : decoder
    bch_solver solver (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .syndrome_valid (syndrome_valid[copy]),
      .syndrome_1     (syndrome_1[copy]),
      .syndrome_3     (syndrome_3[copy]),
      .syndrome_5     (syndrome_5[copy]),
      .locator_valid  (locator_valid[copy]),
      .locator_0      (locator_0[copy]),
      .locator_1      (locator_1[copy]),
      .locator_2      (locator_2[copy]),
      .locator_3      (locator_3[copy]),
      .locator_degree (locator_degree[copy]),
      .locator_fail   (locator_fail[copy])
    );

    bch_chien chien (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .locator_valid  (locator_valid[copy]),
      .locator_0      (locator_0[copy]),
      .locator_1      (locator_1[copy]),
      .locator_2      (locator_2[copy]),
      .locator_3      (locator_3[copy]),
      .locator_degree (locator_degree[copy]),
      .locator_fail   (locator_fail[copy]),
      .flip_valid     (flip_valid[copy]),
      .flip_index     (flip_index[copy]),
      .flip           (flip[copy]),
      .search_done    (search_done[copy]),
      .search_fail    (search_fail[copy]),
      .search_count   (search_count[copy])
    );
  end

  // outputs towards the symbol buffer and the reslicer, every cycle
  always_comb begin
    assert (locator_valid[0] == locator_valid[1]);
    assert (flip_valid[0] == flip_valid[1]);
    assert (flip_index[0] == flip_index[1]);
    assert (flip[0] == flip[1]);
    assert (search_done[0] == search_done[1]);
    assert (search_fail[0] == search_fail[1]);
    assert (search_count[0] == search_count[1]);
  end

`ifndef OUTPUTS_ONLY
  `define SAME(name) (decoder[0].name == decoder[1].name)

`ifndef ALL_SYNDROMES
  // induction invariants: S5 and the solver registers that carry it may differ outside the cycles
  // in which they are used, every other register is the same in both
  always_comb begin
    if (deinterleave.out_valid && deinterleave.out_index != 6'd0)
      assert (syndromes_original.lsb_valid);

    if (syndromes_original.lsb_last)
      assert (syndromes_original.lsb_valid && !syndromes_original.lsb_first);

    if (syndromes_original.lsb_valid && !syndromes_original.lsb_first)
      assert (syndrome_5[0] == syndrome_5[1]);

    if (syndrome_valid[0])
      assert (syndrome_5[0] == syndrome_5[1]);

    assert (syndromes_original.lsb == syndromes_mutant.lsb);
    assert (syndromes_original.lsb_valid == syndromes_mutant.lsb_valid);
    assert (syndromes_original.lsb_first == syndromes_mutant.lsb_first);
    assert (syndromes_original.lsb_last == syndromes_mutant.lsb_last);
    assert (syndrome_valid[0] == syndrome_valid[1]);
    assert (syndrome_1[0] == syndrome_1[1]);
    assert (syndrome_3[0] == syndrome_3[1]);
  end

  always_comb begin
    if (decoder[0].solver.stage_1)
      assert (`SAME(solver.s5_a));

    if (decoder[0].solver.stage_2)
      assert (`SAME(solver.s5_b) && `SAME(solver.l2_b) && `SAME(solver.zero_b));

    if (decoder[0].solver.stage_3)
      assert (`SAME(solver.s5_c) && `SAME(solver.l2_c) && `SAME(solver.zero_c) && `SAME(solver.l3_product));

    if (locator_valid[0])
      assert (locator_0[0] == locator_0[1] && locator_1[0] == locator_1[1] && locator_2[0] == locator_2[1] &&
              locator_3[0] == locator_3[1] && locator_degree[0] == locator_degree[1] &&
              locator_fail[0] == locator_fail[1]);

    assert (`SAME(solver.stage_1));
    assert (`SAME(solver.stage_2));
    assert (`SAME(solver.stage_3));
    assert (`SAME(solver.s1_a));
    assert (`SAME(solver.s3_a));
    assert (`SAME(solver.s1_square_a));
    assert (`SAME(solver.cube_product));
    assert (`SAME(solver.s3_product));
    assert (`SAME(solver.s1_b));
    assert (`SAME(solver.s1_square_b));
    assert (`SAME(solver.cube_b));
    assert (`SAME(solver.d_b));
    assert (`SAME(solver.s1_c));
    assert (`SAME(solver.d_c));
    assert (`SAME(solver.l1_product));
    assert (`SAME(solver.fifth_product));
  end
`else
  // induction invariants: the mutant may accumulate in cycles where the original does not, so all
  // three syndromes and every solver register may differ outside the cycles in which they are used
  always_comb begin
    if (deinterleave.out_valid && deinterleave.out_index != 6'd0)
      assert (syndromes_original.lsb_valid);

    if (syndromes_original.lsb_last)
      assert (syndromes_original.lsb_valid && !syndromes_original.lsb_first);

    if ((syndromes_original.lsb_valid && !syndromes_original.lsb_first) || syndrome_valid[0])
      assert (syndrome_1[0] == syndrome_1[1] && syndrome_3[0] == syndrome_3[1] && syndrome_5[0] == syndrome_5[1]);

    if (syndromes_original.lsb_valid)
      assert (syndromes_mutant.lsb_valid);

    assert (syndromes_original.lsb == syndromes_mutant.lsb);
    assert (syndromes_original.lsb_first == syndromes_mutant.lsb_first);
    assert (syndromes_original.lsb_last == syndromes_mutant.lsb_last);
    assert (syndrome_valid[0] == syndrome_valid[1]);
  end

  always_comb begin
    if (decoder[0].solver.stage_1)
      assert (`SAME(solver.s1_a) && `SAME(solver.s3_a) && `SAME(solver.s5_a) && `SAME(solver.s1_square_a) &&
              `SAME(solver.cube_product) && `SAME(solver.s3_product));

    if (decoder[0].solver.stage_2)
      assert (`SAME(solver.s1_b) && `SAME(solver.s5_b) && `SAME(solver.s1_square_b) && `SAME(solver.cube_b) &&
              `SAME(solver.d_b) && `SAME(solver.l2_b) && `SAME(solver.zero_b));

    if (decoder[0].solver.stage_3)
      assert (`SAME(solver.s1_c) && `SAME(solver.s5_c) && `SAME(solver.d_c) && `SAME(solver.l2_c) &&
              `SAME(solver.zero_c) && `SAME(solver.l1_product) && `SAME(solver.l3_product) &&
              `SAME(solver.fifth_product));

    if (locator_valid[0])
      assert (locator_0[0] == locator_0[1] && locator_1[0] == locator_1[1] && locator_2[0] == locator_2[1] &&
              locator_3[0] == locator_3[1] && locator_degree[0] == locator_degree[1] &&
              locator_fail[0] == locator_fail[1]);

    assert (`SAME(solver.stage_1));
    assert (`SAME(solver.stage_2));
    assert (`SAME(solver.stage_3));
  end
`endif

  always_comb begin
    assert (`SAME(chien.searching));
    assert (`SAME(chien.beat));
    assert (`SAME(chien.roots));
    assert (`SAME(chien.term_0));
    assert (`SAME(chien.term_1));
    assert (`SAME(chien.term_2));
    assert (`SAME(chien.term_3));
    assert (`SAME(chien.degree));
    assert (`SAME(chien.failed));
  end
`endif

endmodule
