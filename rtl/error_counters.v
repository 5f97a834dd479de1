module error_counters (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          count_accepted,
  input          count_cut,
  input          count_ignored,
  input          bch_done,
  input          bch_fail,
  input  [1:0]   bch_count,
  input          ldpc_done,
  input  [8:0]   ldpc_corrected,
  input          count_dropped,
  input          count_sent,

  input          snapshot_copy,
  input          counter_clear,
  output [127:0] snapshot
);

  genvar k;

  // events are registered first, since they come from every corner of the block
  reg        accepted_event;
  reg        cut_event;
  reg        ignored_event;
  reg  [1:0] bch_corrected_event;
  reg        bch_failed_event;
  reg  [8:0] ldpc_corrected_event;
  reg        dropped_event;
  reg        sent_event;

  always @(posedge clk) begin
    if (!rst_n) begin
      accepted_event <= 1'b0;
      cut_event <= 1'b0;
      ignored_event <= 1'b0;
      bch_corrected_event <= 2'd0;
      bch_failed_event <= 1'b0;
      ldpc_corrected_event <= 9'd0;
      dropped_event <= 1'b0;
      sent_event <= 1'b0;
    end else begin
      accepted_event <= count_accepted;
      cut_event <= count_cut;
      ignored_event <= count_ignored;
      bch_corrected_event <= (bch_done & ~bch_fail) ? bch_count : 2'd0;
      bch_failed_event <= bch_done & bch_fail;
      ldpc_corrected_event <= ldpc_done ? ldpc_corrected : 9'd0;
      dropped_event <= count_dropped;
      sent_event <= count_sent;
    end
  end

  wire [71:0] increment = {8'd0, sent_event,
                           8'd0, dropped_event,
                           ldpc_corrected_event,
                           8'd0, bch_failed_event,
                           7'd0, bch_corrected_event,
                           8'd0, ignored_event,
                           8'd0, cut_event,
                           8'd0, accepted_event};

  // saturating counter_values; a clear keeps only this edge's increment
  // the next value without clear is kept as a net of its own, so that a change after release
  // can reuse the released logic for it
  wire [127:0] counter_values;

  generate
    for (k = 0; k < 8; k = k + 1) begin : counter
      reg  [15:0] value;
      wire [16:0] sum = {1'b0, value} + {8'd0, increment[9*k +: 9]};
      (* keep *) wire [15:0] counted = !rst_n ? 16'd0 : sum[16] ? 16'hFFFF : sum[15:0];

      always @(posedge clk) begin
        if (counter_clear & rst_n)
          value <= {7'd0, increment[9*k +: 9]};
        else
          value <= counted;
      end

      assign counter_values[16*k +: 16] = value;
    end
  endgenerate

  // snapshot copy, no reset
  wire snapshot_clk;
  reg  [127:0] snapshot_register;

  clock_gate snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_copy),
    .reset_n     (1'b1),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always @(posedge snapshot_clk)
    snapshot_register <= counter_values;

  assign snapshot = snapshot_register;

endmodule
