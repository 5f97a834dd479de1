module crossing_check #(
  parameter CLK_EDGES = 2
) (
  input          clk,
  input          reg_clk,
  input          rst_n,
  input          reg_rst_n,
  input  [5:0]   register_slice,
  input  [17:0]  register_inner,
  input  [17:0]  register_outer,
  input          threshold_write,
  input          snapshot_write,
  input          snapshot_clear_data,
  input  [2:0]   counter_index,
  input  [127:0] snapshot
);

  wire         threshold_busy;
  wire         threshold_done;
  wire         snapshot_busy;
  wire         snapshot_done;
  wire         snapshot_valid;
  wire [15:0]  counter_data;
  wire [5:0]   threshold_slice;
  wire [17:0]  threshold_inner;
  wire [17:0]  threshold_outer;
  wire         snapshot_copy;
  wire         counter_clear;

  reg_sync crossing (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .register_slice      (register_slice),
    .register_inner      (register_inner),
    .register_outer      (register_outer),
    .threshold_write     (threshold_write),
    .threshold_busy      (threshold_busy),
    .threshold_done      (threshold_done),
    .snapshot_write      (snapshot_write),
    .snapshot_clear_data (snapshot_clear_data),
    .snapshot_busy       (snapshot_busy),
    .snapshot_done       (snapshot_done),
    .snapshot_valid      (snapshot_valid),
    .counter_index       (counter_index),
    .counter_data        (counter_data),
    .threshold_slice     (threshold_slice),
    .threshold_inner     (threshold_inner),
    .threshold_outer     (threshold_outer),
    .snapshot_copy       (snapshot_copy),
    .counter_clear       (counter_clear),
    .snapshot            (snapshot)
  );

  // left undriven here, the job script connects them to reg_sync's own nets
  wire probe_core_running;
  wire probe_snapshot_clear;

  // clock edges in solver steps
  reg clk_before = 1'b1;
  reg reg_clk_before = 1'b1;
  reg started = 1'b0;

  wire clk_rise = clk & ~clk_before;
  wire reg_rise = reg_clk & ~reg_clk_before;

  // values before the step, as the flops sample them
  wire [48:0]  register_inputs = {reg_rst_n, register_slice, register_inner, register_outer, threshold_write,
                                  snapshot_write, snapshot_clear_data, counter_index};
  wire [128:0] core_inputs = {rst_n, snapshot};

  reg [48:0]  register_inputs_before;
  reg [128:0] core_inputs_before;
  reg         running_before;
  reg         clear_flop_before;
  reg         copy_before;
  reg         clear_before;

  always @($global_clock) begin
    started <= 1'b1;
    clk_before <= clk;
    reg_clk_before <= reg_clk;
    register_inputs_before <= register_inputs;
    core_inputs_before <= core_inputs;
    running_before <= probe_core_running;
    clear_flop_before <= probe_snapshot_clear;
    copy_before <= snapshot_copy;
    clear_before <= counter_clear;
  end

  wire register_reset_before = ~register_inputs_before[48];
  wire write_before = register_inputs_before[4];
  wire data_before = register_inputs_before[3];

  // inputs change only at their own clock edge, as they would from a register
  always @* begin
    if (started) begin
      if (!reg_rise)
        assume (register_inputs == register_inputs_before);
      if (!clk_rise)
        assume (core_inputs == core_inputs_before);
    end
  end

  // reg_block issues a snapshot write only while the handshake is idle
  always @* begin
    if (snapshot_write)
      assume (!snapshot_busy);
  end

  // a register reset is held for one register edge, three core edges that flush the request
  // synchronizer and the acknowledge, and two register edges that flush the way back; the first
  // one, with the core reset beside it, starts the run from any state
  reg [2:0] reset_stage = 3'd0;
  reg       ready = 1'b0;

  always @($global_clock) begin
    if (reg_rst_n)
      reset_stage <= 3'd0;
    else if ((reset_stage == 3'd0 || reset_stage == 3'd4 || reset_stage == 3'd5) && reg_rise && register_reset_before)
      reset_stage <= reset_stage + 3'd1;
    else if ((reset_stage == 3'd1 || reset_stage == 3'd2 || reset_stage == 3'd3) && clk_rise)
      reset_stage <= reset_stage + 3'd1;

    if (reset_stage == 3'd6)
      ready <= 1'b1;
  end

  always @* begin
    if (!ready)
      assume (!rst_n);
    if (!started)
      assume (!reg_rst_n);
    else if (reg_rst_n && register_reset_before)
      assume (reset_stage == 3'd6);
  end

`ifdef RATIO
  // at least CLK_EDGES rising edges of clk between two rising edges of reg_clk
  reg [3:0] clk_edges = 4'd0;
  reg       reg_edge_seen = 1'b0;

  always @($global_clock) begin
    if (reg_rise) begin
      clk_edges <= 4'd0;
      reg_edge_seen <= 1'b1;
    end else if (clk_rise && clk_edges != 4'd15) begin
      clk_edges <= clk_edges + 4'd1;
    end
  end

  always @* begin
    if (reg_rise && reg_edge_seen)
      assume (clk_edges >= CLK_EDGES);
  end
`endif

  // ghost of the snapshot request: its clear bit, a register reset since the last write, a clear
  // not yet used, and a write not yet taken by the core; a take is the core edge that loads
  // snapshot_copy and clear_request, and the copy and the clear follow at the next one
  wire reset_edge = reg_rise & register_reset_before;
  wire write_edge = reg_rise & ~register_reset_before & write_before & running_before;
  wire take = clk_rise & snapshot_copy;
  wire copy = clk_rise & copy_before;

  reg ghost_clear = 1'b0;
  reg ghost_reset = 1'b1;
  reg credit = 1'b0;
  reg write_pending = 1'b0;
  reg pending_at_reset = 1'b0;

  always @($global_clock) begin
    if (reset_edge) begin
      ghost_clear <= 1'b0;
      ghost_reset <= 1'b1;
      credit <= 1'b0;
      pending_at_reset <= write_pending & ~take;
    end else if (write_edge) begin
      ghost_clear <= data_before;
      ghost_reset <= 1'b0;
      credit <= data_before;
      pending_at_reset <= 1'b0;
    end else if (take) begin
      credit <= 1'b0;
      pending_at_reset <= 1'b0;
    end

    if (write_edge)
      write_pending <= 1'b1;
    else if (take)
      write_pending <= 1'b0;
  end

  // clear flop as the last two core edges before the take sampled it
  reg seen_first;
  reg seen_second;

  always @($global_clock) begin
    if (clk_rise) begin
      seen_first <= clear_flop_before;
      seen_second <= seen_first;
    end
  end

  // properties with both clocks free
  always @* begin
    if (counter_clear)
      assert (snapshot_copy);

    if (ready && take) begin
      assert (counter_clear == ghost_clear);
      if (ghost_reset)
        assert (!counter_clear);
      if (counter_clear)
        assert (credit);
      if (!ghost_reset)
        assert (clear_flop_before == seen_first && seen_first == seen_second);
      if (ghost_reset)
        assert (pending_at_reset);
    end
  end

`ifdef RATIO
  // properties that rest on the clock ratio
  always @* begin
    if (ready && take)
      assert (!ghost_reset);
    if (ready && copy)
      assert (clear_before == ghost_clear);
    if (ready && copy_before && !clk_rise)
      assert (snapshot_busy);
  end
`endif

`ifdef COVER
  always @*
    cover (ready && take && counter_clear && !ghost_reset);

  // reachable only with both clocks free
`ifndef RATIO
  always @* begin
    cover (ready && copy && clear_before && ghost_reset);
    cover (ready && copy_before && !clk_rise && !snapshot_busy);
    cover (ready && copy && clear_before != ghost_clear);
  end
`endif
`endif

endmodule
