module reg_sync (
  input              clk,
  input              rst_n,
  input              reg_clk,
  input              reg_rst_n,

  input      [5:0]   register_slice,
  input      [17:0]  register_inner,
  input      [17:0]  register_outer,
  input              threshold_write,
  output             threshold_busy,
  output             threshold_done,
  input              snapshot_write,
  input              snapshot_clear_data,
  output             snapshot_busy,
  output             snapshot_done,
  output reg         snapshot_valid,
  input      [2:0]   counter_index,
  output     [15:0]  counter_data,

  output reg [5:0]   threshold_slice,
  output reg [17:0]  threshold_inner,
  output reg [17:0]  threshold_outer,
  output reg         snapshot_copy,
  output             counter_clear,
  input      [127:0] snapshot
);

  // resets seen from the other domain
  wire core_running;
  wire register_running;

  sync_2ff core_reset_sync (
    .clk (reg_clk),
    .d   (rst_n),
    .q   (core_running)
  );

  sync_2ff register_reset_sync (
    .clk (clk),
    .d   (reg_rst_n),
    .q   (register_running)
  );

  wire core_reset_seen = ~core_running;

  // toggles
  reg  threshold_request;
  reg  threshold_acknowledge;
  reg  snapshot_request;
  reg  snapshot_acknowledge;
  wire threshold_request_core;
  wire threshold_acknowledge_register;
  wire snapshot_request_core;
  wire snapshot_acknowledge_register;

  sync_2ff threshold_request_sync (
    .clk (clk),
    .d   (threshold_request),
    .q   (threshold_request_core)
  );

  sync_2ff threshold_acknowledge_sync (
    .clk (reg_clk),
    .d   (threshold_acknowledge),
    .q   (threshold_acknowledge_register)
  );

  sync_2ff snapshot_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (snapshot_request_core)
  );

  sync_2ff snapshot_acknowledge_sync (
    .clk (reg_clk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_register)
  );

  // register side, thresholds
  // the register domain sends its thresholds again whenever both domains have left reset;
  // new register values are written only while no transfer is in flight
  reg  resend_pending;
  reg  write_pending;
  wire threshold_idle = (threshold_request == threshold_acknowledge_register);
  wire resend_start = resend_pending & threshold_idle & ~core_reset_seen;
  wire threshold_send = (threshold_write & ~core_reset_seen) | resend_start;

  assign threshold_busy = ~threshold_idle | (resend_pending & ~core_reset_seen);
  assign threshold_done = write_pending & (threshold_idle | core_reset_seen);

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      threshold_request <= 1'b0;
      resend_pending <= 1'b1;
      write_pending <= 1'b0;
    end else begin
      if (threshold_send)
        threshold_request <= ~threshold_request;

      if (core_reset_seen)
        resend_pending <= 1'b1;
      else if (resend_start)
        resend_pending <= 1'b0;

      if (threshold_write)
        write_pending <= 1'b1;
      else if (threshold_done)
        write_pending <= 1'b0;
    end
  end

  // register side, snapshot
  reg  snapshot_pending;
  reg  snapshot_sent;
  reg  snapshot_clear;
  wire snapshot_idle = (snapshot_request == snapshot_acknowledge_register);

  assign snapshot_busy = ~snapshot_idle;
  assign snapshot_done = snapshot_pending & (snapshot_idle | core_reset_seen);

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_pending <= 1'b0;
      snapshot_sent <= 1'b0;
      snapshot_valid <= 1'b0;
      snapshot_clear <= 1'b0;
    end else begin
      if (snapshot_write & ~core_reset_seen)
        snapshot_request <= ~snapshot_request;

      if (snapshot_write)
        snapshot_pending <= 1'b1;
      else if (snapshot_done)
        snapshot_pending <= 1'b0;

      if (snapshot_write)
        snapshot_clear <= snapshot_clear_data;

      if (snapshot_write & ~core_reset_seen)
        snapshot_sent <= 1'b1;
      else if (snapshot_idle | core_reset_seen)
        snapshot_sent <= 1'b0;

      if (core_reset_seen)
        snapshot_valid <= 1'b0;
      else if (snapshot_sent & snapshot_idle)
        snapshot_valid <= 1'b1;
    end
  end

  // the snapshot register holds still from its copy until the next snapshot write, and no read
  // can be served while that write is in flight
  wire [15:0] snapshot_field = snapshot[16 * counter_index +: 16];

  assign counter_data = snapshot_valid ? snapshot_field : 16'd0;

  // core side
  // an acknowledge toggle follows its request in every cycle, also in reset, so a reset of
  // either domain leaves both handshakes idle; only a running core takes the transfer
  wire core_active = rst_n & register_running;
  wire threshold_load = core_active & (threshold_request_core != threshold_acknowledge);

  wire snapshot_take = core_active & (snapshot_request_core != snapshot_acknowledge);

  always @(posedge clk) begin
    threshold_acknowledge <= threshold_request_core;
    snapshot_acknowledge <= snapshot_request_core;
  end

  // the clear bit is loaded like the thresholds, and the copy and the clear follow one cycle later
  reg clear_request;

  assign counter_clear = snapshot_copy & clear_request;

  always @(posedge clk) begin
    if (!rst_n) begin
      snapshot_copy <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      snapshot_copy <= snapshot_take;
      if (snapshot_take)
        clear_request <= snapshot_clear;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      threshold_slice <= 6'd32;
      threshold_inner <= {6'd12, 6'd8, 6'd4};
      threshold_outer <= {6'd40, 6'd32, 6'd24};
    end else if (threshold_load) begin
      threshold_slice <= register_slice;
      threshold_inner <= register_inner;
      threshold_outer <= register_outer;
    end
  end

endmodule
