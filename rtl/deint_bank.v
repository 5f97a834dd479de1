module deint_bank #(
  parameter       WORDS = 256,
  parameter       FRAME_BITS = 5
) (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             shift,
  input      [6:0]  symbol,
  input             load,
  input             frame_start,
  input             frame_cut,

  output reg [55:0] word,
  output reg        startup,
  output reg        cut_delayed
);

  localparam         FRAMES = WORDS / 8;
  localparam integer LAST = WORDS - 1;

  reg  [7:0]        pointer;
  reg               filled;
  reg               read_cycle;
  reg               write_cycle;
  reg               enable_even;
  reg               enable_odd;
  reg  [6:0]        address;
  reg               select_even;
  reg               select_odd;
  reg  [48:0]       packing;
  reg  [FRAMES-1:0] cut_flags;

  wire [FRAME_BITS-1:0] frame_slot = pointer[FRAME_BITS+2:3];

  // the eighth symbol comes straight from the input register, unregistered, so that a word
  // is written in the cycle after its last symbol is sampled and its read can go one cycle earlier
  wire [63:0]           write_word = {8'd0, symbol, packing};

  // bits 63..56 are written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0]           read_even;
  wire [63:0]           read_odd;
  /* verilator lint_on UNUSEDSIGNAL */

  // pointer and macro control, read in one cycle and write in the next
  always @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 8'd0;
      filled <= 1'b0;
      read_cycle <= 1'b0;
      write_cycle <= 1'b0;
      enable_even <= 1'b0;
      enable_odd <= 1'b0;
    end else begin
      read_cycle <= load;
      write_cycle <= read_cycle;

      if (load) begin
        enable_even <= ~pointer[0];
        enable_odd <= pointer[0];
      end else if (write_cycle) begin
        enable_even <= 1'b0;
        enable_odd <= 1'b0;
      end

      if (write_cycle) begin
        pointer <= (pointer == LAST[7:0]) ? 8'd0 : pointer + 8'd1;
        if (pointer == LAST[7:0])
          filled <= 1'b1;
      end
    end
  end

  // words not yet written since reset read as erasures
  always @(posedge clk) begin
    if (load) begin
      address <= pointer[7:1];
      select_even <= ~pointer[0] & filled;
      select_odd <= pointer[0] & filled;
    end

    if (load && frame_start) begin
      startup <= ~filled;
      cut_delayed <= filled & cut_flags[frame_slot];
    end

    if (write_cycle && pointer[2:0] == 3'd7)
      cut_flags[frame_slot] <= frame_cut;
  end

  // packing
  wire pack_clk;

  clock_gate pack_gate (
    .clk         (clk),
    .enable      (shift),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always @(posedge pack_clk)
    packing <= {symbol, packing[48:7]};

  // macros, even and odd words
  ram_sp_128x64 memory_even (
    .clk   (clk),
    .ce    (enable_even),
    .we    (write_cycle),
    .addr  (address),
    .wdata (write_word),
    .rdata (read_even)
  );

  ram_sp_128x64 memory_odd (
    .clk   (clk),
    .ce    (enable_odd),
    .we    (write_cycle),
    .addr  (address),
    .wdata (write_word),
    .rdata (read_odd)
  );

  // capture right after the bank select
  wire capture_clk;

  clock_gate capture_gate (
    .clk         (clk),
    .enable      (write_cycle),
    .reset_n     (rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk)
    word <= ({56{select_even}} & read_even[55:0]) | ({56{select_odd}} & read_odd[55:0]);

endmodule
