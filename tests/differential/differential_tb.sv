`timescale 1ns/1ps

module differential_tb;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [27:0] sym_data = '0;
  logic        sym_valid = 1'b0;
  logic        sym_sof = 1'b0;
  logic        pay_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire [15:0] pay_data [2];
  wire        pay_valid [2];
  wire        pay_last [2];
  wire [7:0]  pay_status [2];
  wire        reg_ack [2];
  wire [31:0] reg_rdata [2];
  wire [15:0] scan_out [2];

  fec_slice original (
    .clk        (clk),
    .rst_n      (rst_n),
    .sym_data   (sym_data),
    .sym_valid  (sym_valid),
    .sym_sof    (sym_sof),
    .pay_data   (pay_data[0]),
    .pay_valid  (pay_valid[0]),
    .pay_last   (pay_last[0]),
    .pay_status (pay_status[0]),
    .pay_ready  (pay_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[0]),
    .reg_rdata  (reg_rdata[0]),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out[0])
  );

  fec_slice_mutant mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .sym_data   (sym_data),
    .sym_valid  (sym_valid),
    .sym_sof    (sym_sof),
    .pay_data   (pay_data[1]),
    .pay_valid  (pay_valid[1]),
    .pay_last   (pay_last[1]),
    .pay_status (pay_status[1]),
    .pay_ready  (pay_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[1]),
    .reg_rdata  (reg_rdata[1]),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out[1])
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  int unsigned seed;
  longint      cycles;
  longint      cycle = 0;
  longint      compared = 0;
  int          mismatches = 0;
  int          resets = 0;
  int          frames = 0;
  int          sent = 0;
  int          apart = 0;
  bit          judging = 1'b0;

  // frames at 67 to 70 cycles with longer gaps now and then, core resets of 48 to 68 cycles
  int reset_left = 0;
  int beat = -1;
  int since_sof = 1000;
  int gap = 67;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      rst_n <= (reset_left == 1);
    end else if (judging && $urandom_range(0, 2999) == 0) begin
      reset_left <= 48 + $urandom_range(0, 20);
      rst_n <= 1'b0;
      resets <= resets + 1;
    end

    pay_ready <= ($urandom_range(0, 9) != 0);
    since_sof <= since_sof + 1;
    sym_sof <= 1'b0;
    sym_data <= $urandom;
    if (beat >= 0 && beat < 63) begin
      beat <= beat + 1;
      sym_valid <= 1'b1;
    end else if (since_sof >= gap) begin
      beat <= 0;
      since_sof <= 1;
      gap <= ($urandom_range(0, 9) == 0) ? $urandom_range(60, 300) : 67 + $urandom_range(0, 3);
      sym_valid <= 1'b1;
      sym_sof <= 1'b1;
      frames <= frames + 1;
    end else begin
      beat <= -1;
      sym_valid <= 1'b0;
    end
  end

  // every port in every cycle once both domains have left their first reset
  always @(negedge clk) begin
    if (judging) begin
      compared++;
      if (pay_valid[0] && pay_last[0] && pay_ready)
        sent++;
      if (pay_data[0] !== pay_data[1] || pay_valid[0] !== pay_valid[1] || pay_last[0] !== pay_last[1]
          || pay_status[0] !== pay_status[1] || reg_ack[0] !== reg_ack[1] || reg_rdata[0] !== reg_rdata[1]
          || scan_out[0] !== scan_out[1]) begin
        mismatches++;
        if (mismatches <= 5)
          $display("mismatch in cycle %0d: pay_data %h %h, pay_valid %b %b, pay_last %b %b, pay_status %h %h",
                   cycle, pay_data[0], pay_data[1], pay_valid[0], pay_valid[1], pay_last[0], pay_last[1],
                   pay_status[0], pay_status[1]);
      end
`ifdef MUTATED
      if (`MUTATED)
        apart++;
`endif
    end
  end

  // register side: threshold writes, snapshots and counter reads
  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do
      @(posedge reg_clk);
    while (!reg_ack[0]);
    reg_req <= 1'b0;
    repeat (2)
      @(posedge reg_clk);
  endtask

  function automatic logic [31:0] pair(input int low, input int middle, input int high);
    return {10'd0, 6'(high), 2'd0, 6'(middle), 2'd0, 6'(low)};
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 300000;
    void'($urandom(seed));

    repeat (60)
      @(posedge clk);
    rst_n <= 1'b1;
    repeat (10)
      @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    repeat (100)
      @(posedge clk);
    judging = 1'b1;

    while (cycle < cycles) begin
      repeat ($urandom_range(50, 400))
        @(posedge reg_clk);
      case ($urandom_range(0, 4))
        0: access(1'b1, 6'h01, $urandom_range(20, 40));
        1: access(1'b1, 6'h02, pair($urandom_range(2, 7), $urandom_range(8, 13), $urandom_range(14, 20)));
        2: access(1'b1, 6'h03, pair($urandom_range(22, 29), $urandom_range(30, 37), $urandom_range(38, 46)));
        3: access(1'b1, 6'h04, 32'd0);
        default: access(1'b0, 6'(8 + $urandom_range(0, 7)), 32'd0);
      endcase
    end

    $display("differential: %0d cycles, %0d frames, %0d sent, %0d core resets, %0d cycles with the mutated register apart",
             compared, frames, sent, resets, apart);
    $display("differential: %0d cycles compared, %0d mismatching", compared, mismatches);
    $finish;
  end

endmodule
