module decoder_pair (
  input         clk,
  input         rst_n,
  input         llr_word_ready,
  input  [5:0]  llr_word_addr,
  input  [63:0] llr_read_data
);

  // reset for the first three edges
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 2'd1;
  end

  always_comb begin
    if (age != 2'd3)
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
    port_read_en: assert (read_en[0] == read_en[1]);
    port_read_addr: assert (read_addr[0] == read_addr[1]);
    port_done: assert (done[0] == done[1]);
    if (done[0]) begin
      port_decision: assert (decision[0] == decision[1]);
      port_corrected: assert (corrected[0] == corrected[1]);
    end
  end

`ifdef COVER_ONLY
  // the mutant changes boundary_a, and through it a rotation
  always_comb begin
    cover (!`SAME(boundary_a));
    cover (!`SAME(unit[0].circulant.rotated));
  end
`endif

`ifdef COVER_AFTER_RESET
  // a word lands after a reset in which the mutant acted
  logic acted = 1'b0;

  always_ff @(posedge clk) begin
    if (!`SAME(boundary_a))
      acted <= 1'b1;
  end

  always_comb
    cover (acted && rst_n && original.data_valid);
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
    control_pending: assert (`SAME(pending));
    control_pending_slot: assert (`SAME(pending_slot));
    control_filled: assert (`SAME(filled));
    control_staging_full: assert (`SAME(staging_full));
    control_read_enable: assert (`SAME(read_enable));
    control_read_address: assert (`SAME(read_address));
    control_data_valid: assert (`SAME(data_valid));
    control_data_column: assert (`SAME(data_column));
    control_loop_cycle: assert (`SAME(loop_cycle));
    control_boundary_a: assert (`SAME(boundary_a) ||
                                (cycle == 4'd0 && !active_a && !active_b && !original.staging_full));
    control_boundary_b: assert (`SAME(boundary_b));
    control_boundary: assert (`SAME(boundary));
    control_active_a: assert (`SAME(active_a));
    control_active_b: assert (`SAME(active_b));
    control_pass_a: assert (`SAME(pass_a) || !active_a);
    control_pass_b: assert (`SAME(pass_b));
    control_read_phase: assert (`SAME(read_phase));
    control_read_slot: assert (`SAME(read_slot));
    control_read_first: assert (`SAME(read_first) || !live(0, 2));
    control_fetch_phase: assert (`SAME(fetch_phase));
    control_fetch_slot: assert (`SAME(fetch_slot));
    control_write_enable: assert (`SAME(write_enable));
    control_write_phase: assert (`SAME(write_phase));
    control_write_column: assert (`SAME(write_column) || !live(7, 9));
    control_store_enable: assert (`SAME(store_enable));
    control_pipeline_enable: assert (`SAME(pipeline_enable));
    control_captured: assert (`SAME(captured));
    control_counted: assert (`SAME(counted));
    control_done: assert (`SAME(done));
    control_channel0_value: assert (`SAME(channel[0].value));
    control_channel1_value: assert (`SAME(channel[1].value));
  end

  // decisions and count from the capture to ldpc_done
  always_comb begin
    if (original.captured)
      count_captured: assert (`SAME(decision_value) && `SAME(column_count));
    if (original.counted)
      count_counted: assert (`SAME(decision_value) && `SAME(quarter_count));
    if (original.done)
      count_done: assert (`SAME(decision_value) && `SAME(total_count));
  end

  // schedule of the original, taken as part of the start state
  `define SCHEDULE(label, fact) if (first) assume (fact); else label: assert (fact);

  always_comb begin
    `SCHEDULE(schedule_cycle, cycle <= 4'd10)
    `SCHEDULE(schedule_boundary_a, original.boundary_a == (cycle == 4'd10))
    `SCHEDULE(schedule_boundary_b, original.boundary_b == (cycle == 4'd4))
    `SCHEDULE(schedule_boundary,
              cycle == 4'd0 && !active_a && !active_b || original.boundary == (cycle == 4'd10 || cycle == 4'd4))
    `SCHEDULE(schedule_pass_a, !active_a || pass_a <= 4'd11)
    `SCHEDULE(schedule_pass_b, !active_b || pass_b <= 4'd11)
    `SCHEDULE(schedule_pipeline_enable, original.pipeline_enable == (active_a || active_b))
    `SCHEDULE(schedule_write_enable, original.write_enable == live(7, 9))
    `SCHEDULE(schedule_write_phase, !original.write_enable || original.write_phase == between(cycle, 1, 3))
    `SCHEDULE(schedule_store_enable,
              original.store_enable == {active_b && cycle_b == 4'd5, active_a && cycle_a == 4'd5})
    `SCHEDULE(schedule_read_a,
              !(active_a && cycle_a <= 4'd2) || !original.read_phase && original.read_slot == cycle_a[1:0] &&
              original.read_first == (pass_a < 4'd4))
    `SCHEDULE(schedule_read_b,
              !(active_b && cycle_b <= 4'd2) || original.read_phase && original.read_slot == cycle_b[1:0] &&
              original.read_first == (pass_b < 4'd4))
    `SCHEDULE(schedule_fetch_a, !(active_a && between(cycle_a, 6, 8)) || !original.fetch_phase)
    `SCHEDULE(schedule_fetch_b, !(active_b && between(cycle_b, 6, 8)) || original.fetch_phase)
  end

  // staging words
  for (genvar word = 0; word < 16; word++) begin : staging_check
    always_comb
      staging_same: assert (`SAME(staging_word[word].word));
  end

  // circulant units, each pipeline stage while it holds a read of an active phase
  for (genvar u = 0; u < 4; u++) begin : unit_check
    always_comb begin
      unit_sign_select: assert (`SAME(unit[u].circulant.sign_select));
      unit_read_select: assert (live(0, 2) ? `SAME(unit[u].circulant.read_select) : 1'b1);
      unit_rotate_amount: assert (live(0, 2) ? `SAME(unit[u].circulant.rotate_amount) : 1'b1);
`ifdef STRICT_ROTATED
      unit_rotated: assert (`SAME(unit[u].circulant.rotated));
`else
      unit_rotated: assert (live(1, 3) ? `SAME(unit[u].circulant.rotated) : 1'b1);
`endif
      unit_old_value: assert (live(1, 3) ? `SAME(unit[u].circulant.old_value) : 1'b1);
      unit_min1_value: assert (live(5, 5) ? `SAME(unit[u].circulant.min1_value) : 1'b1);
      unit_min2_value: assert (live(5, 5) ? `SAME(unit[u].circulant.min2_value) : 1'b1);
      unit_index_value: assert (live(5, 5) ? `SAME(unit[u].circulant.index_value) : 1'b1);
      unit_new_value: assert (live(7, 9) ? `SAME(unit[u].circulant.new_value) : 1'b1);

      `SCHEDULE(schedule_sign_select,
                !(active_a || active_b) || original.unit[u].circulant.sign_select == (cycle == 4'd4))
      `SCHEDULE(schedule_read_select_a,
                !(active_a && cycle_a <= 4'd2) || original.unit[u].circulant.read_select[7:4] == 4'd0)
      `SCHEDULE(schedule_read_select_b,
                !(active_b && cycle_b <= 4'd2) || original.unit[u].circulant.read_select[3:0] == 4'd0)
    end

    for (genvar stage = 1; stage <= 6; stage++) begin : stage_check
      always_comb begin
        if (live(stage + 1, stage + 3))
          unit_e_line: assert (original.unit[u].circulant.e_line[112 * (stage - 1) +: 112] ==
                               mutant.unit[u].circulant.e_line[112 * (stage - 1) +: 112]);
      end
    end

    for (genvar c = 0; c < 4; c++) begin : column_check
      always_comb begin
        if (active_a)
          column_a: assert (`SAME(unit[u].circulant.column[c].value));
        if (active_b)
          column_b: assert (`SAME(unit[u].circulant.column[c + 4].value));
      end
    end
  end

`ifdef STRICT_ROTATED
  // the same fact in a second group, where it is assumed only one cycle late
  always_comb
    layer_rotated: assert (`SAME(unit[0].circulant.rotated));

`endif
  // check-node layers stored since the copy, layer 3 the newest
  function automatic logic stored(input logic active, input logic [3:0] local_cycle, input logic [3:0] pass,
                                  input int layer);
    return active && int'(pass) + layer >= (local_cycle <= 4'd5 ? 4 : 3);
  endfunction

  always_comb begin
    if (stored(active_a, cycle_a, pass_a, 0))
      layer_0_0: assert (`SAME(check_nodes.phase[0].layer0));
    if (stored(active_a, cycle_a, pass_a, 1))
      layer_0_1: assert (`SAME(check_nodes.phase[0].layer1));
    if (stored(active_a, cycle_a, pass_a, 2))
      layer_0_2: assert (`SAME(check_nodes.phase[0].layer2));
    if (stored(active_a, cycle_a, pass_a, 3))
      layer_0_3: assert (`SAME(check_nodes.phase[0].layer3));
    if (stored(active_b, cycle_b, pass_b, 0))
      layer_1_0: assert (`SAME(check_nodes.phase[1].layer0));
    if (stored(active_b, cycle_b, pass_b, 1))
      layer_1_1: assert (`SAME(check_nodes.phase[1].layer1));
    if (stored(active_b, cycle_b, pass_b, 2))
      layer_1_2: assert (`SAME(check_nodes.phase[1].layer2));
    if (stored(active_b, cycle_b, pass_b, 3))
      layer_1_3: assert (`SAME(check_nodes.phase[1].layer3));
  end
`endif

endmodule
