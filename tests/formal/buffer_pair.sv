module buffer_pair (
`ifdef IDLE_READS
  input         clk,
`endif
  input         rst_n,
  input         in_valid,
  input  [5:0]  in_index,
  input  [27:0] in_data,
  input         in_startup,
  input         in_input_error,
  input  [5:0]  threshold_slice,
  input  [17:0] threshold_inner,
  input  [17:0] threshold_outer,
  input         read_start,
  input  [8:0]  locator_0,
  input  [8:0]  locator_1,
  input  [8:0]  locator_2,
  input  [8:0]  locator_3,
  input  [1:0]  locator_degree,
  input         locator_fail
);

`ifdef IDLE_READS
  // one clock, with the reset for the first three edges
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 2'd1;
  end

  always_comb begin
    if (age != 2'd3)
      assume (!rst_n);
  end
`else
  wire clk;
  wire starting;

  formal_clock clock (
    .inputs   ({72'd0, rst_n, in_valid, in_index, in_data, in_startup, in_input_error, threshold_slice,
                threshold_inner, threshold_outer, read_start, locator_0, locator_1, locator_2, locator_3,
                locator_degree, locator_fail}),
    .clk      (clk),
    .starting (starting)
  );

  always_comb begin
    if (starting)
      assume (!rst_n);
  end
`endif

  // read timing of the core, proved from the symbol input by survivor_98_timing
  always_comb begin
    if (read_start) begin
      assume (!chien.searching);
      assume (!(in_valid && original.frame_slot == original.read_target));
    end
  end

  // chien search, shared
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
    .locator_valid  (read_start),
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

  // symbol buffer and reslicer, original and mutant
  wire [5:0]  front_slice [2];
  wire [27:0] read_data [2];
  wire [5:0]  read_slice [2];
  wire [17:0] read_inner [2];
  wire [17:0] read_outer [2];
  wire        read_startup [2];
  wire        read_input_error [2];

  symbol_buffer original (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_index         (in_index),
    .in_data          (in_data),
    .in_startup       (in_startup),
    .in_input_error   (in_input_error),
    .threshold_slice  (threshold_slice),
    .threshold_inner  (threshold_inner),
    .threshold_outer  (threshold_outer),
    .front_slice      (front_slice[0]),
    .read_start       (read_start),
    .read_data        (read_data[0]),
    .read_slice       (read_slice[0]),
    .read_inner       (read_inner[0]),
    .read_outer       (read_outer[0]),
    .read_startup     (read_startup[0]),
    .read_input_error (read_input_error[0])
  );

  symbol_buffer_mutant mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_index         (in_index),
    .in_data          (in_data),
    .in_startup       (in_startup),
    .in_input_error   (in_input_error),
    .threshold_slice  (threshold_slice),
    .threshold_inner  (threshold_inner),
    .threshold_outer  (threshold_outer),
    .front_slice      (front_slice[1]),
    .read_start       (read_start),
    .read_data        (read_data[1]),
    .read_slice       (read_slice[1]),
    .read_inner       (read_inner[1]),
    .read_outer       (read_outer[1]),
    .read_startup     (read_startup[1]),
    .read_input_error (read_input_error[1])
  );

  wire        lsb_valid [2];
  wire [5:0]  lsb_index [2];
  wire [3:0]  lsb_corrected [2];
  wire [3:0]  lsb_flip [2];
  wire        bch_done [2];
  wire        bch_fail [2];
  wire [1:0]  bch_count [2];
  wire        status_input_error [2];
  wire        status_startup [2];
  wire        llr_write_en [2];
  wire [5:0]  llr_write_addr [2];
  wire [63:0] llr_write_mask [2];
  wire [63:0] llr_write_data [2];

  for (genvar copy = 0; copy < 2; copy++) begin : slicing
    reslicer reslice (
      .clk                 (clk),
      .rst_n               (rst_n),
      .flip_valid          (flip_valid),
      .flip_index          (flip_index),
      .flip                (flip),
      .symbols             (read_data[copy]),
      .threshold_slice     (read_slice[copy]),
      .threshold_inner     (read_inner[copy]),
      .threshold_outer     (read_outer[copy]),
      .search_done         (search_done),
      .search_fail         (search_fail),
      .search_count        (search_count),
      .context_startup     (read_startup[copy]),
      .context_input_error (read_input_error[copy]),
      .lsb_valid           (lsb_valid[copy]),
      .lsb_index           (lsb_index[copy]),
      .lsb_corrected       (lsb_corrected[copy]),
      .lsb_flip            (lsb_flip[copy]),
      .bch_done            (bch_done[copy]),
      .bch_fail            (bch_fail[copy]),
      .bch_count           (bch_count[copy]),
      .status_input_error  (status_input_error[copy]),
      .status_startup      (status_startup[copy]),
      .llr_write_en        (llr_write_en[copy]),
      .llr_write_addr      (llr_write_addr[copy]),
      .llr_write_mask      (llr_write_mask[copy]),
      .llr_write_data      (llr_write_data[copy])
    );
  end

  // every output of the reslicer and the symbol buffer, the symbol values under their strobes
  always_comb begin
    assert (front_slice[0] == front_slice[1]);
    assert (lsb_valid[0] == lsb_valid[1]);
    assert (lsb_index[0] == lsb_index[1]);
    assert (lsb_flip[0] == lsb_flip[1]);
    assert (bch_done[0] == bch_done[1]);
    assert (bch_fail[0] == bch_fail[1]);
    assert (bch_count[0] == bch_count[1]);
    assert (status_input_error[0] == status_input_error[1]);
    assert (status_startup[0] == status_startup[1]);
    assert (llr_write_en[0] == llr_write_en[1]);
    assert (llr_write_addr[0] == llr_write_addr[1]);
    assert (llr_write_mask[0] == llr_write_mask[1]);

    if (lsb_valid[0])
      assert (lsb_corrected[0] == lsb_corrected[1]);

    if (llr_write_en[0])
      assert (llr_write_data[0] == llr_write_data[1]);
  end

`ifndef OUTPUTS_ONLY
  // induction invariants: the macro read data may differ while the buffer is idle (with
  // IDLE_READS, macro 1 of the mutant reads in every idle cycle, and what the reslicers register
  // from it may differ outside a search), every other register and every memory word is the same
  always_comb begin
    assert (original.write_slot == mutant.write_slot && original.write_slot != 2'd3);
    assert (original.read_slot == mutant.read_slot && original.read_slot != 2'd3);
    assert (original.reading == mutant.reading);
    assert (original.read_count == mutant.read_count);
    assert (original.macro_data == mutant.macro_data);
    assert (original.entry_startup == mutant.entry_startup);
    assert (original.entry_input_error == mutant.entry_input_error);
`ifdef IDLE_READS
    assert (slicing[0].reslice.slot == slicing[1].reslice.slot);
`endif

    if (chien.searching)
      assert (original.read_count == chien.beat + 6'd1 && original.reading == (chien.beat != 6'd63));
    else
      assert (!original.reading && original.read_count == 6'd0);

`ifdef IDLE_READS
    if (chien.searching && chien.beat != 6'd0)
      assert (chien.flip_valid);
`endif

    if (lsb_valid[0])
      assert (slicing[0].reslice.held == slicing[1].reslice.held);
  end

  for (genvar m = 0; m < 3; m++) begin : slot
    always_comb begin
      assert (original.entry_slice[m] == mutant.entry_slice[m]);
      assert (original.entry_inner[m] == mutant.entry_inner[m]);
      assert (original.entry_outer[m] == mutant.entry_outer[m]);
      assert (original.macros[m].write == mutant.macros[m].write);
      assert (original.macros[m].address == mutant.macros[m].address);

`ifdef IDLE_READS
      if (original.macros[m].enable != mutant.macros[m].enable)
        assert (m == 1 && !original.macros[m].enable);

      if (original.macros[m].write)
        assert (original.macros[m].enable);
`else
      if (original.macros[m].enable != mutant.macros[m].enable)
        assert (!original.macros[m].enable && !original.reading && original.read_slot == m);
`endif

      // no write to the slot in the cycle its read starts
      if (chien.searching && chien.beat == 6'd0 && original.read_slot == m)
        assert (!original.macros[m].write);

`ifdef IDLE_READS
      if (chien.searching && original.read_slot == m)
        assert (original.macros[m].enable);

      if (m != 1 || (chien.flip_valid && original.read_slot == m))
`else
      if (chien.flip_valid && original.read_slot == m)
`endif
        assert (original.macros[m].memory.macro.rd_out == mutant.macros[m].memory.macro.rd_out);
    end

    for (genvar word = 0; word < 64; word++) begin : word_check
      always_comb
        memory_word: assert (original.macros[m].memory.macro.memory[word] == mutant.macros[m].memory.macro.memory[word]);
    end
  end
`endif

endmodule
