module counter_check (
  input        clk,
  input        rst_n,
  input        scan_en,
  input        count_accepted,
  input        count_cut,
  input        count_ignored,
  input        bch_done,
  input        bch_fail,
  input  [1:0] bch_count,
  input        ldpc_done,
  input  [8:0] ldpc_corrected,
  input        count_dropped,
  input        count_sent,
  input        snapshot_copy,
  input        counter_clear
);

`ifdef COVER
  // reset for the first two edges, so that the trace starts from cleared counters
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 2'd1;
  end

  always_comb begin
    if (age < 2'd2)
      assume (!rst_n);
  end
`endif

  wire [127:0] snapshot;

  error_counters dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .count_accepted (count_accepted),
    .count_cut      (count_cut),
    .count_ignored  (count_ignored),
    .bch_done       (bch_done),
    .bch_fail       (bch_fail),
    .bch_count      (bch_count),
    .ldpc_done      (ldpc_done),
    .ldpc_corrected (ldpc_corrected),
    .count_dropped  (count_dropped),
    .count_sent     (count_sent),
    .snapshot_copy  (snapshot_copy),
    .counter_clear  (counter_clear),
    .snapshot       (snapshot)
  );

  // events of each counter, registered, in register map order
  logic [8:0] event_reference [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++)
        event_reference[k] <= 9'd0;
    end else begin
      event_reference[0] <= {8'd0, count_accepted};
      event_reference[1] <= {8'd0, count_cut};
      event_reference[2] <= {8'd0, count_ignored};
      event_reference[3] <= {7'd0, (bch_done && !bch_fail) ? bch_count : 2'd0};
      event_reference[4] <= {8'd0, bch_done && bch_fail};
      event_reference[5] <= ldpc_done ? ldpc_corrected : 9'd0;
      event_reference[6] <= {8'd0, count_dropped};
      event_reference[7] <= {8'd0, count_sent};
    end
  end

  // controls before the edge
  logic checking = 1'b0;
  logic reset_before;
  logic copy_before;
  logic clear_before;
  logic scan_before;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
    reset_before <= !rst_n;
    copy_before <= snapshot_copy;
    clear_before <= counter_clear;
    scan_before <= scan_en;
  end

  logic [7:0] counted_before;
  logic [7:0] clear_case;
  logic [7:0] carry_case;

  for (genvar k = 0; k < 8; k++) begin : field
    wire [15:0] value = dut.counter[k].value;
    wire [15:0] copied = snapshot[16*k +: 16];

    logic [15:0] value_before;
    logic [8:0]  increment_before;
    logic [15:0] copied_before;

    always_ff @(posedge clk) begin
      value_before <= value;
      increment_before <= event_reference[k];
      copied_before <= copied;
    end

    wire [16:0] sum_before = {1'b0, value_before} + {8'd0, increment_before};
    wire [15:0] saturated_before = sum_before[16] ? 16'hFFFF : sum_before[15:0];

    // the event registers start as the reference does
    always_comb begin
      if (!checking)
        assume (dut.increment[9*k +: 9] == event_reference[k]);
      else
        assert (dut.increment[9*k +: 9] == event_reference[k]);
    end

    // next value of the counter
    always_comb begin
      if (checking) begin
        if (reset_before)
          assert (value == 16'd0);
        else if (clear_before)
          assert (value == {7'd0, increment_before});
        else
          assert (value == saturated_before);
      end
    end

    // snapshot field takes the value before the edge
    always_comb begin
      if (checking) begin
        if (copy_before)
          assert (copied == value_before);
        else if (!scan_before)
          assert (copied == copied_before);
      end
    end

    // an event lands in exactly one of the snapshot and the counter
    always_comb begin
      if (checking && copy_before && clear_before && !reset_before && !sum_before[16])
        assert ({1'b0, copied} + {1'b0, value} == sum_before);
    end

    assign counted_before[k] = increment_before != 9'd0;
    assign clear_case[k] = counted_before[k] && value == {7'd0, increment_before};
    assign carry_case[k] = clear_case[k] && value_before != 16'd0 && copied == value_before;
  end

`ifdef COVER
  // a clear with an event counted at its edge, once also with a count moved to the snapshot
  wire clear_edge = checking && copy_before && clear_before && !reset_before;

  always_comb begin
    cover (clear_edge && clear_case != 8'd0);
    cover (clear_edge && carry_case != 8'd0);
    cover (clear_edge && carry_case[5]);
  end
`endif

endmodule
