module reg_block (
  input             reg_clk,
  input             reg_rst_n,

  input             request,
  input             write,
  input      [5:0]  address,
  input      [31:0] write_data,
  output reg        acknowledge,
  output reg [31:0] read_data,

  output reg [5:0]  register_slice,
  output reg [17:0] register_inner,
  output reg [17:0] register_outer,
  output            threshold_write,
  input             threshold_busy,
  input             threshold_done,
  output            snapshot_write,
  input             snapshot_busy,
  input             snapshot_done,
  input             snapshot_valid,
  output     [2:0]  counter_index,
  input      [15:0] counter_data
);

  localparam [31:0] ID_VALUE = 32'hFEC50001;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] WAIT_THRESHOLD = 3'd1;
  localparam [2:0] WAIT_SNAPSHOT = 3'd2;
  localparam [2:0] ACK = 3'd3;
  localparam [2:0] HOLD = 3'd4;

  reg [2:0] state;

  // address decode
  wire threshold_address = (address == 6'h01) | (address == 6'h02) | (address == 6'h03);
  wire snapshot_address = (address == 6'h04);
  wire counter_address = (address[5:3] == 3'b001);

  wire accept = (state == IDLE) & request;
  wire threshold_access = accept & write & threshold_address;
  wire snapshot_access = accept & write & snapshot_address;
  wire direct_access = accept & ~(write & (threshold_address | snapshot_address));

  assign threshold_write = threshold_access & ~threshold_busy;
  assign snapshot_write = snapshot_access & ~snapshot_busy;
  assign counter_index = address[2:0];

  // read values
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (address == 6'h00)
      read_value = ID_VALUE;
    if (address == 6'h01)
      read_value[5:0] = register_slice;
    if (address == 6'h02)
      read_value[21:0] = {register_inner[17:12], 2'd0, register_inner[11:6], 2'd0, register_inner[5:0]};
    if (address == 6'h03)
      read_value[21:0] = {register_outer[17:12], 2'd0, register_outer[11:6], 2'd0, register_outer[5:0]};
    if (snapshot_address)
      read_value[0] = snapshot_valid;
    if (counter_address)
      read_value[15:0] = counter_data;
  end

  // transfer control
  // the pins are registered on the way in, so the request seen in the cycle after reg_ack still
  // belongs to the finished transfer and is skipped (HOLD)
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      read_data <= 32'd0;
    end else begin
      acknowledge <= 1'b0;
      read_data <= 32'd0;

      case (state)
        IDLE: begin
          if (direct_access) begin
            acknowledge <= 1'b1;
            read_data <= write ? 32'd0 : read_value;
            state <= ACK;
          end
          if (threshold_write)
            state <= WAIT_THRESHOLD;
          if (snapshot_write)
            state <= WAIT_SNAPSHOT;
        end

        WAIT_THRESHOLD: begin
          if (threshold_done) begin
            acknowledge <= 1'b1;
            state <= ACK;
          end
        end

        WAIT_SNAPSHOT: begin
          if (snapshot_done) begin
            acknowledge <= 1'b1;
            state <= ACK;
          end
        end

        ACK: begin
          state <= HOLD;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // threshold registers
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      register_slice <= 6'd32;
      register_inner <= {6'd12, 6'd8, 6'd4};
      register_outer <= {6'd40, 6'd32, 6'd24};
    end else if (threshold_write) begin
      if (address == 6'h01)
        register_slice <= write_data[5:0];
      if (address == 6'h02)
        register_inner <= {write_data[21:16], write_data[13:8], write_data[5:0]};
      if (address == 6'h03)
        register_outer <= {write_data[21:16], write_data[13:8], write_data[5:0]};
    end
  end

endmodule
