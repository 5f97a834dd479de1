`timescale 1ns/1ps

module lockstep_tb;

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
  logic [15:0] scan_in = '0;

  wire [15:0] pay_data [2];
  wire        pay_valid [2];
  wire        pay_last [2];
  wire [7:0]  pay_status [2];
  wire        reg_ack [2];
  wire [31:0] reg_rdata [2];
  wire [15:0] scan_out [2];

  fec_slice reference (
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
    .scan_in    (scan_in),
    .scan_out   (scan_out[0])
  );

  fec_slice_gates netlist (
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
    .scan_in    (scan_in),
    .scan_out   (scan_out[1])
  );

  // run settings
  int unsigned seed;
  int          cycles;
  int          drain_cycles = 2000;
  int          report_limit = 20;
  string       frame_file;
  int          frame_count;
  int          reg_drift;
  int          reg_phase;

  localparam int POOL_BEATS = 1 << 16;
  logic [27:0] pool [POOL_BEATS];

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 50000;
    if (!$value$plusargs("frames=%s", frame_file))
      frame_file = "";
    if (!$value$plusargs("frame_count=%d", frame_count))
      frame_count = 0;
    void'($urandom(seed));
    if (frame_count * 64 > POOL_BEATS)
      frame_count = POOL_BEATS / 64;
    if (frame_count > 0)
      $readmemh(frame_file, pool, 0, frame_count * 64 - 1);

    // reg_clk drifts against clk by a few ps per half period, so every phase is visited
    reg_drift = $urandom_range(1, 9);
    if ($urandom_range(0, 1) == 1)
      reg_drift = -reg_drift;
    reg_phase = $urandom_range(100, 9900);
  end

  // clocks
  // clk edges fall on multiples of 500 ps and reg_clk edges never do, so no edge of one clock
  // shares a time step with an edge of the other and the synchronizers resolve alike in both copies
  always #0.5 clk = ~clk;

  longint reg_edge_ps;
  longint reg_last_ps;

  initial begin
    #0;
    reg_last_ps = 0;
    reg_edge_ps = reg_phase;
    forever begin
      if (reg_edge_ps % 500 == 0)
        reg_edge_ps++;
      #(real'(reg_edge_ps - reg_last_ps) / 1000.0);
      reg_clk = ~reg_clk;
      reg_last_ps = reg_edge_ps;
      reg_edge_ps += 5000 + reg_drift;
    end
  end

  // cycle counts and phases
  int  clk_cycle = 0;
  int  reg_cycle = 0;
  bit  judging = 1'b0;
  bit  draining = 1'b0;

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // reset schedule
  // the initial resets start together from the random power-up state; later resets come once
  // alone in each domain and once overlapping, at random points, plus rare extra ones
  int core_reset_left = 0;
  int reg_reset_left = 0;
  int core_reset_count = 0;
  int reg_reset_count = 0;
  int core_reset_at [3];
  int reg_reset_at [3];
  int core_reset_index = 0;
  int reg_reset_index = 0;

  function automatic int core_reset_length();
    return ($urandom_range(0, 2) == 0) ? 48 : 48 + $urandom_range(1, 30);
  endfunction

  function automatic int reg_reset_length();
    return ($urandom_range(0, 2) == 0) ? 6 : 6 + $urandom_range(1, 4);
  endfunction

  initial begin
    #0;
    core_reset_left = core_reset_length() + $urandom_range(0, 40);
    reg_reset_left = reg_reset_length() + $urandom_range(0, 3);
    core_reset_at[0] = cycles * 3 / 10 + $urandom_range(0, cycles / 10);
    reg_reset_at[0] = cycles / 2 + $urandom_range(0, cycles / 10);
    core_reset_at[1] = cycles * 7 / 10 + $urandom_range(0, cycles / 20);
    reg_reset_at[1] = core_reset_at[1] + $urandom_range(0, 60) - 30;
    core_reset_at[2] = 1 << 30;
    reg_reset_at[2] = 1 << 30;
  end

  // core domain stimulus
  int          beat = -1;
  int          since_sof = 1000;
  int          gap = 67;
  int          pool_frame = -1;
  logic [27:0] frame [64];
  int          cut_beat = 0;
  bit          cut_by_sof = 1'b0;
  int          ready_mode = 0;
  int          ready_left = 0;
  int          frames_started = 0;
  int          frames_cut = 0;
  int          frames_early = 0;
  int          frames_after_reset = 0;

  // frames come in order from the pool, which holds an interleaved, noisy transmission, so that the
  // deinterleaved codewords decode; an early frame is junk and does not advance the pool, and now
  // and then a frame is wholly replaced by junk or given extra symbol errors
  task automatic next_frame(input bit early);
    int noise;
    bit junk;
    junk = early || frame_count == 0 || $urandom_range(0, 99) == 0;
    noise = ($urandom_range(0, 7) == 0) ? $urandom_range(1, 20) : 0;
    if (frame_count > 0 && !early)
      pool_frame = (pool_frame + 1) % frame_count;
    for (int j = 0; j < 64; j++) begin
      frame[j] = junk ? 28'($urandom) : pool[pool_frame * 64 + j];
      for (int lane = 0; lane < 4; lane++)
        if ($urandom_range(0, 999) < noise)
          frame[j][7 * lane +: 7] = 7'($urandom);
    end
  endtask

  always @(negedge clk) begin
    scan_in <= 16'($urandom);

    // core resets
    if (core_reset_left > 0) begin
      core_reset_left <= core_reset_left - 1;
      rst_n <= (core_reset_left == 1);
    end else if (judging && !draining && (clk_cycle >= core_reset_at[core_reset_index]
                                          || $urandom_range(0, 39999) == 0)) begin
      if (clk_cycle >= core_reset_at[core_reset_index])
        core_reset_index <= core_reset_index + 1;
      core_reset_left <= core_reset_length();
      rst_n <= 1'b0;
      core_reset_count <= core_reset_count + 1;
    end

    // back-pressure modes: always ready, light, heavy, stalled
    if (draining) begin
      pay_ready <= 1'b1;
    end else begin
      if (ready_left == 0) begin
        ready_mode <= $urandom_range(0, 9);
        ready_left <= $urandom_range(200, 4000);
      end else begin
        ready_left <= ready_left - 1;
      end
      case (ready_mode)
        0, 1, 2, 3: pay_ready <= 1'b1;
        4, 5, 6:    pay_ready <= ($urandom_range(0, 9) != 0);
        7, 8:       pay_ready <= ($urandom_range(0, 1) != 0);
        default:    pay_ready <= ($urandom_range(0, 49) == 0);
      endcase
    end

    // symbol frames
    // spacing mostly 67 to 72 cycles, with idle gaps, early (ignored) and cut frames now and then;
    // when the core reset ends, the frame in progress stops and the next sof comes 0 to 6 cycles later
    since_sof <= since_sof + 1;
    sym_sof <= 1'b0;
    sym_data <= 28'($urandom);
    if (core_reset_left == 1 && judging && !draining) begin
      beat <= -1;
      sym_valid <= 1'b0;
      since_sof <= 0;
      gap <= $urandom_range(0, 6);
      frames_after_reset <= frames_after_reset + 1;
    end else if (beat >= 0 && beat < 63) begin
      beat <= beat + 1;
      sym_data <= frame[beat + 1];
      sym_valid <= 1'b1;
      if (beat + 1 == cut_beat) begin
        sym_valid <= cut_by_sof;
        sym_sof <= cut_by_sof;
        frames_cut <= frames_cut + 1;
      end
    end else if (!draining && since_sof >= gap) begin
      next_frame(gap < 67);
      beat <= 0;
      since_sof <= 1;
      frames_started <= frames_started + 1;
      frames_early <= frames_early + int'(gap < 67);
      cut_beat <= ($urandom_range(0, 59) == 0) ? $urandom_range(1, 63) : 0;
      cut_by_sof <= $urandom_range(0, 1);
      case ($urandom_range(0, 39))
        0:       gap <= $urandom_range(64, 66);
        1, 2:    gap <= $urandom_range(73, 400);
        default: gap <= $urandom_range(67, 72);
      endcase
      sym_valid <= 1'b1;
      sym_sof <= 1'b1;
      sym_data <= frame[0];
    end else begin
      beat <= -1;
      sym_valid <= (!draining && $urandom_range(0, 99) == 0);
    end
  end

  // register master
  // fields stay until reg_ack has been sampled high, and the next request may follow in the next cycle
  int         reg_gap = 0;
  int         reg_wait = 0;
  bit         reg_completing = 1'b0;
  int         reg_writes = 0;
  int         reg_reads = 0;
  int         reg_reads_nonzero = 0;
  int         reg_threshold_writes = 0;
  int         reg_snapshots = 0;
  int         reg_counter_reads = 0;
  int         reg_after_reset = 0;
  int         reg_hangs = 0;
  int         reg_longest_wait = 0;
  int         counter_peak [8] = '{default: 0};

  function automatic logic [31:0] thresholds(input int low, input int middle, input int high);
    return {10'd0, 6'(high), 2'd0, 6'(middle), 2'd0, 6'(low)};
  endfunction

  task automatic next_request();
    int kind;
    kind = $urandom_range(0, 99);
    reg_req <= 1'b1;
    reg_wdata <= $urandom;
    if (kind < 8) begin
      reg_we <= 1'b1;
      reg_addr <= 6'h01;
      if ($urandom_range(0, 19) != 0)
        reg_wdata <= 32'($urandom_range(28, 36));
    end else if (kind < 16) begin
      reg_we <= 1'b1;
      reg_addr <= 6'h02;
      if ($urandom_range(0, 19) != 0)
        reg_wdata <= thresholds($urandom_range(2, 6), $urandom_range(7, 11), $urandom_range(12, 18));
    end else if (kind < 24) begin
      reg_we <= 1'b1;
      reg_addr <= 6'h03;
      if ($urandom_range(0, 19) != 0)
        reg_wdata <= thresholds($urandom_range(20, 28), $urandom_range(29, 36), $urandom_range(37, 46));
    end else if (kind < 38) begin
      reg_we <= 1'b1;
      reg_addr <= 6'h04;
    end else if (kind < 72) begin
      reg_we <= 1'b0;
      reg_addr <= 6'(8 + $urandom_range(0, 7));
    end else if (kind < 86) begin
      reg_we <= 1'b0;
      reg_addr <= 6'($urandom_range(0, 4));
    end else begin
      reg_we <= $urandom_range(0, 1);
      reg_addr <= 6'($urandom);
    end
  endtask

  always @(negedge reg_clk) begin
    // register resets, timed in clk cycles so that they can overlap a core reset
    if (reg_reset_left > 0) begin
      reg_reset_left <= reg_reset_left - 1;
      reg_rst_n <= (reg_reset_left == 1);
    end else if (judging && !draining && (clk_cycle >= reg_reset_at[reg_reset_index]
                                          || $urandom_range(0, 3999) == 0)) begin
      if (clk_cycle >= reg_reset_at[reg_reset_index])
        reg_reset_index <= reg_reset_index + 1;
      reg_reset_left <= reg_reset_length();
      reg_rst_n <= 1'b0;
      reg_reset_count <= reg_reset_count + 1;
    end

    if (reg_completing) begin
      reg_completing <= 1'b0;
      reg_wait <= 0;
      if (reg_we)
        reg_writes <= reg_writes + 1;
      else
        reg_reads <= reg_reads + 1;
      if (reg_we && reg_addr >= 6'h01 && reg_addr <= 6'h03)
        reg_threshold_writes <= reg_threshold_writes + 1;
      if (reg_we && reg_addr == 6'h04)
        reg_snapshots <= reg_snapshots + 1;
      if (!reg_we && reg_addr >= 6'h08 && reg_addr <= 6'h0F)
        reg_counter_reads <= reg_counter_reads + 1;
      if (!draining && $urandom_range(0, 2) == 0) begin
        next_request();
      end else begin
        reg_req <= 1'b0;
        reg_gap <= $urandom_range(0, 30);
      end
    end else if (reg_req) begin
      if (reg_ack[0]) begin
        reg_completing <= 1'b1;
        if (reg_rdata[0] != 0)
          reg_reads_nonzero <= reg_reads_nonzero + 1;
        if (!reg_we && reg_addr[5:3] == 3'd1 && int'(reg_rdata[0]) > counter_peak[reg_addr[2:0]])
          counter_peak[reg_addr[2:0]] <= int'(reg_rdata[0]);
      end
      if (reg_rst_n && reg_reset_left == 0) begin
        reg_wait <= reg_wait + 1;
        if (reg_wait > reg_longest_wait)
          reg_longest_wait <= reg_wait;
        if (reg_wait == 200) begin
          reg_hangs <= reg_hangs + 1;
          $display("lockstep: error, no reg_ack within 200 reg_clk cycles, reg_cycle %0d addr %h we %b",
                   reg_cycle, reg_addr, reg_we);
        end
      end
    end else if (reg_reset_left == 1) begin
      // an idle master starts an access in the first cycle after the register reset ends
      reg_after_reset <= reg_after_reset + 1;
      next_request();
    end else if (!draining) begin
      if (reg_gap > 0)
        reg_gap <= reg_gap - 1;
      else
        next_request();
    end
  end

  // output traffic seen at the reference
  int words_sent = 0;
  int codewords_sent = 0;
  int codewords_clean = 0;
  int codewords_bch_fail = 0;
  int codewords_input_error = 0;
  int codewords_startup = 0;
  int seq_gaps = 0;
  logic [3:0] seq_expected = 4'd0;
  bit seq_known = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      seq_known <= 1'b0;
    if (judging && rst_n && pay_valid[0] && pay_ready) begin
      words_sent <= words_sent + 1;
      if (pay_last[0]) begin
        codewords_sent <= codewords_sent + 1;
        codewords_bch_fail <= codewords_bch_fail + int'(pay_status[0][0]);
        codewords_input_error <= codewords_input_error + int'(pay_status[0][1]);
        codewords_startup <= codewords_startup + int'(pay_status[0][2]);
        codewords_clean <= codewords_clean + int'(pay_status[0][2:0] == 3'b000);
        if (seq_known && pay_status[0][7:4] != seq_expected)
          seq_gaps <= seq_gaps + 1;
        seq_expected <= pay_status[0][7:4] + 4'd1;
        seq_known <= 1'b1;
      end
    end
  end

  // comparison of every output except scan_out, on every negative edge of either clock
  int mismatches = 0;
  int unknowns = 0;
  int clk_compared = 0;
  int reg_compared = 0;
  string first_mismatch = "none";

  function automatic void compare(input string port, input string domain, input int cycle,
                                  input logic [31:0] golden, input logic [31:0] gates);
    string line;
    if (golden === gates && !$isunknown(golden))
      return;
    line = $sformatf("%s at %s cycle %0d (%0.3f ns): reference %h, netlist %h", port, domain, cycle,
                     $realtime, golden, gates);
    if ($isunknown(golden) || $isunknown(gates))
      unknowns++;
    if (mismatches == 0)
      first_mismatch = line;
    mismatches++;
    if (mismatches <= report_limit)
      $display("lockstep: mismatch %s", line);
  endfunction

  task automatic compare_ports(input string domain, input int cycle);
    compare("pay_data", domain, cycle, 32'(pay_data[0]), 32'(pay_data[1]));
    compare("pay_valid", domain, cycle, 32'(pay_valid[0]), 32'(pay_valid[1]));
    compare("pay_last", domain, cycle, 32'(pay_last[0]), 32'(pay_last[1]));
    compare("pay_status", domain, cycle, 32'(pay_status[0]), 32'(pay_status[1]));
    compare("reg_ack", domain, cycle, 32'(reg_ack[0]), 32'(reg_ack[1]));
    compare("reg_rdata", domain, cycle, reg_rdata[0], reg_rdata[1]);
  endtask

  always @(negedge clk) begin
    if (judging) begin
      clk_compared <= clk_compared + 1;
      compare_ports("clk", clk_cycle);
    end
  end

  always @(negedge reg_clk) begin
    if (judging) begin
      reg_compared <= reg_compared + 1;
      compare_ports("reg_clk", reg_cycle);
    end
  end

  // run control
  initial begin
    #1;
    wait (rst_n && reg_rst_n);
    @(negedge clk);
    judging = 1'b1;
    $display("lockstep: seed %0d, both resets released at clk cycle %0d, reg_clk cycle %0d, reg_clk drift %0d ps per half period",
             seed, clk_cycle, reg_cycle, reg_drift);
    wait (clk_cycle >= cycles);
    draining = 1'b1;
    wait (clk_cycle >= cycles + drain_cycles);
    @(negedge reg_clk);
    @(negedge clk);
    $display("lockstep: stimulus %0d frames started, %0d cut, %0d early, %0d started right after a core reset, %0d core resets, %0d register resets",
             frames_started, frames_cut, frames_early, frames_after_reset, core_reset_count, reg_reset_count);
    $display("lockstep: registers %0d writes (%0d threshold, %0d snapshot), %0d reads (%0d counter, %0d nonzero), %0d right after a register reset, longest wait %0d, %0d hangs",
             reg_writes, reg_threshold_writes, reg_snapshots, reg_reads, reg_counter_reads, reg_reads_nonzero,
             reg_after_reset, reg_longest_wait, reg_hangs);
    $display("lockstep: highest counter reads: accepted %0d, cut %0d, ignored %0d, bch corrected %0d, bch failed %0d, ldpc corrected %0d, dropped %0d, sent %0d",
             counter_peak[0], counter_peak[1], counter_peak[2], counter_peak[3], counter_peak[4], counter_peak[5],
             counter_peak[6], counter_peak[7]);
    $display("lockstep: payload %0d words, %0d codewords (%0d clean, %0d bch_fail, %0d input_error, %0d startup), %0d seq gaps",
             words_sent, codewords_sent, codewords_clean, codewords_bch_fail, codewords_input_error,
             codewords_startup, seq_gaps);
    $display("lockstep: first mismatch %s", first_mismatch);
    $display("lockstep: seed %0d, %0d clk and %0d reg_clk cycles compared, %0d mismatching samples, %0d unknown",
             seed, clk_compared, reg_compared, mismatches, unknowns);
    $finish;
  end

endmodule
