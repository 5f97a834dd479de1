module decoder_pair (
  input         rst_n,
  input         llr_word_ready,
  input  [5:0]  llr_word_addr,
  input  [63:0] llr_read_data
);

  wire clk;
  wire starting;

  formal_clock clock (
    .inputs   ({184'd0, rst_n, llr_word_ready, llr_word_addr, llr_read_data}),
    .clk      (clk),
    .starting (starting)
  );

  always_comb begin
    if (starting)
      assume (!rst_n);
  end

  wire         read_en [2];
  wire [5:0]   read_addr [2];
  wire         done [2];
  wire [191:0] decision [2];
  wire [8:0]   corrected [2];

  ldpc_decoder original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .llr_word_ready (llr_word_ready),
    .llr_word_addr  (llr_word_addr),
    .llr_read_en    (read_en[0]),
    .llr_read_addr  (read_addr[0]),
    .llr_read_data  (llr_read_data),
    .ldpc_done      (done[0]),
    .ldpc_decision  (decision[0]),
    .ldpc_corrected (corrected[0])
  );

  ldpc_decoder_mutant mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .llr_word_ready (llr_word_ready),
    .llr_word_addr  (llr_word_addr),
    .llr_read_en    (read_en[1]),
    .llr_read_addr  (read_addr[1]),
    .llr_read_data  (llr_read_data),
    .ldpc_done      (done[1]),
    .ldpc_decision  (decision[1]),
    .ldpc_corrected (corrected[1])
  );

  // same start state, datapath free
  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  `define SAME(name) (original.name == mutant.name)

  always_comb begin
    if (first) begin
      assume (`SAME(pending));
      assume (`SAME(pending_slot));
      assume (`SAME(filled));
      assume (`SAME(staging_full));
      assume (`SAME(read_enable));
      assume (`SAME(read_address));
      assume (`SAME(data_valid));
      assume (`SAME(data_column));
      assume (`SAME(loop_cycle));
      assume (`SAME(boundary_a));
      assume (`SAME(boundary_b));
      assume (`SAME(boundary));
      assume (`SAME(active_a));
      assume (`SAME(active_b));
      assume (`SAME(pass_a));
      assume (`SAME(pass_b));
      assume (`SAME(read_phase));
      assume (`SAME(read_slot));
      assume (`SAME(read_first));
      assume (`SAME(fetch_phase));
      assume (`SAME(fetch_slot));
      assume (`SAME(write_enable));
      assume (`SAME(write_phase));
      assume (`SAME(write_column));
      assume (`SAME(store_enable));
      assume (`SAME(pipeline_enable));
      assume (`SAME(decision_value));
      assume (`SAME(column_count));
      assume (`SAME(quarter_count));
      assume (`SAME(total_count));
      assume (`SAME(captured));
      assume (`SAME(counted));
      assume (`SAME(done));
      assume (`SAME(channel[0].value));
      assume (`SAME(channel[1].value));
      assume (`SAME(check_nodes.phase[0].layer0));
      assume (`SAME(check_nodes.phase[0].layer1));
      assume (`SAME(check_nodes.phase[0].layer2));
      assume (`SAME(check_nodes.phase[0].layer3));
      assume (`SAME(check_nodes.phase[1].layer0));
      assume (`SAME(check_nodes.phase[1].layer1));
      assume (`SAME(check_nodes.phase[1].layer2));
      assume (`SAME(check_nodes.phase[1].layer3));
    end
  end

  for (genvar word = 0; word < 16; word++) begin : staging_start
    always_comb begin
      if (first)
        assume (`SAME(staging_word[word].word));
    end
  end

  for (genvar u = 0; u < 4; u++) begin : unit_start
    always_comb begin
      if (first) begin
        assume (`SAME(unit[u].circulant.read_select));
        assume (`SAME(unit[u].circulant.rotate_amount));
        assume (`SAME(unit[u].circulant.rotated));
        assume (`SAME(unit[u].circulant.old_value));
        assume (`SAME(unit[u].circulant.sign_select));
        assume (`SAME(unit[u].circulant.e_line));
        assume (`SAME(unit[u].circulant.min1_value));
        assume (`SAME(unit[u].circulant.min2_value));
        assume (`SAME(unit[u].circulant.index_value));
        assume (`SAME(unit[u].circulant.new_value));
      end
    end

    for (genvar c = 0; c < 8; c++) begin : column_start
      always_comb begin
        if (first)
          assume (`SAME(unit[u].circulant.column[c].value));
      end
    end
  end

  // ports as the slice reads them, the decisions and count only with ldpc_done
  always_comb begin
    assert (read_en[0] == read_en[1]);
    assert (read_addr[0] == read_addr[1]);
    assert (done[0] == done[1]);
    if (done[0]) begin
      assert (decision[0] == decision[1]);
      assert (corrected[0] == corrected[1]);
    end
  end

`ifdef COVER_ONLY
  // the mutant changes boundary_a, and through it a rotation
  always_comb begin
    cover (!`SAME(boundary_a));
    cover (!`SAME(unit[0].circulant.rotated));
  end
`endif

`ifndef OUTPUTS_ONLY
  // loop cycle of each phase, counted from the cycle of its first read
  wire [3:0] cycle = original.loop_cycle;
  wire [3:0] cycle_a = cycle;
  wire [3:0] cycle_b = cycle >= 4'd5 ? cycle - 4'd5 : cycle + 4'd6;
  wire       active_a = original.active_a;
  wire       active_b = original.active_b;
  wire [3:0] pass_a = original.pass_a;
  wire [3:0] pass_b = original.pass_b;

  function automatic logic between(input logic [3:0] value, input int low, input int high);
    return value >= 4'(low) && value <= 4'(high);
  endfunction

  function automatic logic live(input int low, input int high);
    return (active_a && between(cycle_a, low, high)) || (active_b && between(cycle_b, low, high));
  endfunction

  // control, the same in both except where the reset of boundary_a or a free pass_a can show
  always_comb begin
    assert (`SAME(pending));
    assert (`SAME(pending_slot));
    assert (`SAME(filled));
    assert (`SAME(staging_full));
    assert (`SAME(read_enable));
    assert (`SAME(read_address));
    assert (`SAME(data_valid));
    assert (`SAME(data_column));
    assert (`SAME(loop_cycle));
    assert (`SAME(boundary_a) || (cycle == 4'd0 && !active_a && !active_b && !original.staging_full));
    assert (`SAME(boundary_b));
    assert (`SAME(boundary));
    assert (`SAME(active_a));
    assert (`SAME(active_b));
    assert (`SAME(pass_a) || !active_a);
    assert (`SAME(pass_b));
    assert (`SAME(read_phase));
    assert (`SAME(read_slot));
    assert (`SAME(read_first) || !live(0, 2));
    assert (`SAME(fetch_phase));
    assert (`SAME(fetch_slot));
    assert (`SAME(write_enable));
    assert (`SAME(write_phase));
    assert (`SAME(write_column) || !live(7, 9));
    assert (`SAME(store_enable));
    assert (`SAME(pipeline_enable));
    assert (`SAME(captured));
    assert (`SAME(counted));
    assert (`SAME(done));
    assert (`SAME(channel[0].value));
    assert (`SAME(channel[1].value));
  end

  // decisions and count from the capture to ldpc_done
  always_comb begin
    if (original.captured)
      assert (`SAME(decision_value) && `SAME(column_count));
    if (original.counted)
      assert (`SAME(decision_value) && `SAME(quarter_count));
    if (original.done)
      assert (`SAME(decision_value) && `SAME(total_count));
  end

  // schedule of the original, taken as part of the start state
  `define SCHEDULE(fact) if (first) assume (fact); else assert (fact);

  always_comb begin
    `SCHEDULE(cycle <= 4'd10)
    `SCHEDULE(original.boundary_a == (cycle == 4'd10))
    `SCHEDULE(original.boundary_b == (cycle == 4'd4))
    `SCHEDULE(cycle == 4'd0 && !active_a && !active_b || original.boundary == (cycle == 4'd10 || cycle == 4'd4))
    `SCHEDULE(!active_a || pass_a <= 4'd11)
    `SCHEDULE(!active_b || pass_b <= 4'd11)
    `SCHEDULE(original.pipeline_enable == (active_a || active_b))
    `SCHEDULE(original.write_enable == live(7, 9))
    `SCHEDULE(!original.write_enable || original.write_phase == between(cycle, 1, 3))
    `SCHEDULE(original.store_enable == {active_b && cycle_b == 4'd5, active_a && cycle_a == 4'd5})
    `SCHEDULE(!(active_a && cycle_a <= 4'd2) || !original.read_phase && original.read_slot == cycle_a[1:0] &&
              original.read_first == (pass_a < 4'd4))
    `SCHEDULE(!(active_b && cycle_b <= 4'd2) || original.read_phase && original.read_slot == cycle_b[1:0] &&
              original.read_first == (pass_b < 4'd4))
    `SCHEDULE(!(active_a && between(cycle_a, 6, 8)) || !original.fetch_phase)
    `SCHEDULE(!(active_b && between(cycle_b, 6, 8)) || original.fetch_phase)
  end

  // staging words
  for (genvar word = 0; word < 16; word++) begin : staging_check
    always_comb
      assert (`SAME(staging_word[word].word));
  end

  // circulant units, each pipeline stage while it holds a read of an active phase
  for (genvar u = 0; u < 4; u++) begin : unit_check
    always_comb begin
      assert (`SAME(unit[u].circulant.sign_select));
      assert (live(0, 2) ? `SAME(unit[u].circulant.read_select) : 1'b1);
      assert (live(0, 2) ? `SAME(unit[u].circulant.rotate_amount) : 1'b1);
      assert (live(1, 3) ? `SAME(unit[u].circulant.rotated) : 1'b1);
      assert (live(1, 3) ? `SAME(unit[u].circulant.old_value) : 1'b1);
      assert (live(5, 5) ? `SAME(unit[u].circulant.min1_value) : 1'b1);
      assert (live(5, 5) ? `SAME(unit[u].circulant.min2_value) : 1'b1);
      assert (live(5, 5) ? `SAME(unit[u].circulant.index_value) : 1'b1);
      assert (live(7, 9) ? `SAME(unit[u].circulant.new_value) : 1'b1);

      `SCHEDULE(!(active_a || active_b) || original.unit[u].circulant.sign_select == (cycle == 4'd4))
      `SCHEDULE(!(active_a && cycle_a <= 4'd2) || original.unit[u].circulant.read_select[7:4] == 4'd0)
      `SCHEDULE(!(active_b && cycle_b <= 4'd2) || original.unit[u].circulant.read_select[3:0] == 4'd0)
    end

    for (genvar stage = 1; stage <= 6; stage++) begin : stage_check
      always_comb begin
        if (live(stage + 1, stage + 3))
          assert (original.unit[u].circulant.e_line[112 * (stage - 1) +: 112] ==
                  mutant.unit[u].circulant.e_line[112 * (stage - 1) +: 112]);
      end
    end

    for (genvar c = 0; c < 4; c++) begin : column_check
      always_comb begin
        if (active_a)
          assert (`SAME(unit[u].circulant.column[c].value));
        if (active_b)
          assert (`SAME(unit[u].circulant.column[c + 4].value));
      end
    end
  end

  // check-node layers stored since the copy, layer 3 the newest
  function automatic logic stored(input logic active, input logic [3:0] local_cycle, input logic [3:0] pass,
                                  input int layer);
    return active && int'(pass) + layer >= (local_cycle <= 4'd5 ? 4 : 3);
  endfunction

  always_comb begin
    if (stored(active_a, cycle_a, pass_a, 0))
      assert (`SAME(check_nodes.phase[0].layer0));
    if (stored(active_a, cycle_a, pass_a, 1))
      assert (`SAME(check_nodes.phase[0].layer1));
    if (stored(active_a, cycle_a, pass_a, 2))
      assert (`SAME(check_nodes.phase[0].layer2));
    if (stored(active_a, cycle_a, pass_a, 3))
      assert (`SAME(check_nodes.phase[0].layer3));
    if (stored(active_b, cycle_b, pass_b, 0))
      assert (`SAME(check_nodes.phase[1].layer0));
    if (stored(active_b, cycle_b, pass_b, 1))
      assert (`SAME(check_nodes.phase[1].layer1));
    if (stored(active_b, cycle_b, pass_b, 2))
      assert (`SAME(check_nodes.phase[1].layer2));
    if (stored(active_b, cycle_b, pass_b, 3))
      assert (`SAME(check_nodes.phase[1].layer3));
  end
`endif

endmodule
