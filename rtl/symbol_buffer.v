module symbol_buffer (
  input             clk,
  input             rst_n,

  input             in_valid,
  input      [5:0]  in_index,
  input      [27:0] in_data,
  input             in_startup,
  input             in_input_error,
  input      [5:0]  threshold_slice,
  input      [17:0] threshold_inner,
  input      [17:0] threshold_outer,
  output     [5:0]  front_slice,

  input             read_start,
  output     [27:0] read_data,
  output     [5:0]  read_slice,
  output     [17:0] read_inner,
  output     [17:0] read_outer,
  output            read_startup,
  output            read_input_error
);

  function [1:0] following;
    input [1:0] slot;
    begin
      following = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    end
  endfunction

  // slot rotation, the first codeword after reset takes slot 0
  reg  [1:0] write_slot;
  reg  [1:0] read_slot;
  reg        reading;
  reg  [5:0] read_count;

  wire       in_first = in_valid & (in_index == 6'd0);
  wire [1:0] frame_slot = in_first ? following(write_slot) : write_slot;
  wire       read_request = read_start | reading;
  wire [1:0] read_target = read_start ? following(read_slot) : read_slot;
  wire [5:0] read_address = read_start ? 6'd0 : read_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd2;
      read_slot <= 2'd2;
      reading <= 1'b0;
      read_count <= 6'd0;
    end else begin
      if (in_first)
        write_slot <= frame_slot;

      if (read_start) begin
        read_slot <= read_target;
        reading <= 1'b1;
        read_count <= 6'd1;
      end else if (reading) begin
        read_count <= read_count + 6'd1;
        if (read_count == 6'd63)
          reading <= 1'b0;
      end
    end
  end

  // threshold set and codeword status, one entry per slot
  reg [5:0]  entry_slice [0:2];
  reg [17:0] entry_inner [0:2];
  reg [17:0] entry_outer [0:2];
  reg [2:0]  entry_startup;
  reg [2:0]  entry_input_error;

  always @(posedge clk) begin
    if (in_first) begin
      entry_slice[frame_slot] <= threshold_slice;
      entry_inner[frame_slot] <= threshold_inner;
      entry_outer[frame_slot] <= threshold_outer;
      entry_startup[frame_slot] <= in_startup;
      entry_input_error[frame_slot] <= in_input_error;
    end
  end

  // the first beat slices with the value being copied
  assign front_slice = in_first ? threshold_slice : entry_slice[write_slot];
  assign read_slice = entry_slice[read_slot];
  assign read_inner = entry_inner[read_slot];
  assign read_outer = entry_outer[read_slot];
  assign read_startup = entry_startup[read_slot];
  assign read_input_error = entry_input_error[read_slot];

  // macro ports come straight from flops
  reg  [27:0] macro_data;
  wire [27:0] macro_read [0:2];

  genvar m;

  generate
    for (m = 0; m < 3; m = m + 1) begin : macros
      wire      writes = in_valid & (frame_slot == m);
      wire      reads = read_request & (read_target == m);
      reg       enable;
      reg       write;
      reg [5:0] address;

      always @(posedge clk) begin
        if (!rst_n) begin
          enable <= 1'b0;
          write <= 1'b0;
        end else begin
          enable <= writes | reads;
          write <= writes;
        end
      end

      always @(posedge clk) begin
        address <= writes ? in_index : read_address;
      end

      ram_sp_64x28 memory (
        .clk   (clk),
        .ce    (enable),
        .we    (write),
        .addr  (address),
        .wdata (macro_data),
        .rdata (macro_read[m])
      );
    end
  endgenerate

  always @(posedge clk) begin
    macro_data <= in_data;
  end

  assign read_data = macro_read[read_slot];

endmodule
