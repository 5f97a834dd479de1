`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam CORE_RESET_CYCLES = 48;
  localparam REGISTER_RESET_CYCLES = 6;
  localparam FRAME_START = 20;
  localparam FRAME_BEATS = 64;
  localparam WORDS = 27;
  localparam RUN_CYCLES = 700;
  localparam REPORT_LIMIT = 10;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;

  always #0.5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // idle inputs from time zero, every register of the design starts unknown
  reg         rst_n = 1'b0;
  reg  [27:0] sym_data = 28'd0;
  reg         sym_valid = 1'b0;
  reg         sym_sof = 1'b0;
  reg         pay_ready = 1'b1;
  reg         reg_rst_n = 1'b0;
  reg         reg_req = 1'b0;
  reg         reg_we = 1'b0;
  reg  [5:0]  reg_addr = 6'd0;
  reg  [31:0] reg_wdata = 32'd0;
  reg         scan_en = 1'b0;
  reg  [15:0] scan_in = 16'd0;

  wire [15:0] pay_data;
  wire        pay_valid;
  wire        pay_last;
  wire [7:0]  pay_status;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  fec_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .sym_data   (sym_data),
    .sym_valid  (sym_valid),
    .sym_sof    (sym_sof),
    .pay_data   (pay_data),
    .pay_valid  (pay_valid),
    .pay_last   (pay_last),
    .pay_status (pay_status),
    .pay_ready  (pay_ready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  integer errors = 0;
  integer words = 0;
  integer lasts = 0;
  integer acks = 0;
  reg     core_checked = 1'b0;
  reg     register_checked = 1'b0;

  task report(input [8*40-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= REPORT_LIMIT)
        $display("reset_xcheck: %0.1f ns: %0s (pay_valid %b pay_last %b pay_status %b reg_ack %b)",
                 $realtime, what, pay_valid, pay_last, pay_status, reg_ack);
    end
  endtask

  // core outputs, sampled mid-cycle
  always @(negedge clk) begin
    if (core_checked) begin
      if (^{pay_valid, pay_last, pay_status} === 1'bx)
        report("core control output unknown");
      else if (!pay_last && pay_status != 8'd0)
        report("pay_status set without pay_last");
      if (pay_valid === 1'b1) begin
        if (^pay_data === 1'bx)
          report("pay_data unknown while pay_valid");
        words = words + 1;
        if (pay_last === 1'b1)
          lasts = lasts + 1;
      end
    end
  end

  // register port, sampled mid-cycle
  always @(negedge reg_clk) begin
    if (register_checked) begin
      if (^reg_ack === 1'bx)
        report("reg_ack unknown");
      else if (reg_ack && ^reg_rdata === 1'bx)
        report("reg_rdata unknown while reg_ack");
      if (reg_ack === 1'b1)
        acks = acks + 1;
    end
  end

  // both resets together at their minimum lengths
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    core_checked <= 1'b1;
  end

  initial begin
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    @(posedge reg_clk);
    register_checked <= 1'b1;
  end

  // one ID read from the first cycle after the register reset
  initial begin
    wait (reg_rst_n === 1'b1);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= 6'h00;
    @(negedge reg_clk);
    while (reg_ack !== 1'b1)
      @(negedge reg_clk);
    @(posedge reg_clk);
    reg_req <= 1'b0;
  end

  // one frame of nominal symbols, then idle inputs
  function [6:0] level(input integer index);
    case (index % 4)
      0: level = -7'sd48;
      1: level = -7'sd16;
      2: level = 7'sd16;
      default: level = 7'sd48;
    endcase
  endfunction

  integer beat;

  initial begin
    wait (rst_n === 1'b1);
    repeat (FRAME_START) @(posedge clk);
    for (beat = 0; beat < FRAME_BEATS; beat = beat + 1) begin
      sym_valid <= 1'b1;
      sym_sof <= (beat == 0);
      sym_data <= {level(beat + 3), level(beat + 2), level(beat + 1), level(beat)};
      @(posedge clk);
    end
    sym_valid <= 1'b0;
    sym_sof <= 1'b0;
    sym_data <= 28'd0;
  end

  // verdict
  initial begin
    wait (rst_n === 1'b1);
    repeat (RUN_CYCLES) @(posedge clk);
    if (words != WORDS || lasts != 1) begin
      $display("reset_xcheck: saw %0d payload words and %0d last words, expected %0d and 1", words, lasts, WORDS);
      errors = errors + 1;
    end
    if (acks != 1) begin
      $display("reset_xcheck: saw %0d register acknowledges, expected 1", acks);
      errors = errors + 1;
    end
    $display("reset_xcheck: %0d core cycles after reset, %0d payload words, %0d acknowledge", RUN_CYCLES, words, acks);
    if (errors != 0)
      $fatal(1, "reset_xcheck: FAIL, %0d error(s)", errors);
    $display("reset_xcheck: PASS");
    $finish;
  end

endmodule
