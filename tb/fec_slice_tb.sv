`timescale 1ns/1ps

module fec_slice_tb;

  localparam int STIM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 4096;
  localparam int SCHED_DEPTH = 8192;
  localparam int REGS_DEPTH = 2048;
  localparam int SNAPSHOT_DEPTH = 4096;
  localparam int EPOCH_DEPTH = 4096;

  localparam int WORDS = 27;
  localparam int LATENCY = 280;
  localparam int RELEASE_DELAY = 254;
  localparam int FIRST_BEAT_DELAY = 9;
  localparam int FRAME_BEATS = 64;
  localparam int MIN_SPACING = 67;
  localparam int ACCEPT_AFTER_RESET = 4;
  localparam int STARTUP_FRAMES = 32;
  localparam int CORE_RESET_MIN = 48;
  localparam int REG_RESET_MIN = 6;
  localparam int OUTPUT_RESET_GRACE = 6;
  localparam int REQUEST_BOUND = 8;
  localparam int RESEND_BOUND = 12;
  localparam int REQUEST_ABANDON = 200;
  localparam int OWN_GAP = 12;
  localparam int LONG_RESET = 400;
  localparam int MAX_ERRORS = 40;
  localparam real SYNC_SETTLE_NS = 40.0;

  localparam logic [31:0] ID_VALUE = 32'hFEC50001;
  localparam logic [31:0] SLICE_DEFAULT = 32'h00000020;
  localparam logic [31:0] INNER_DEFAULT = 32'h000C0804;
  localparam logic [31:0] OUTER_DEFAULT = 32'h00282018;
  localparam logic [31:0] SLICE_MASK = 32'h0000003F;
  localparam logic [31:0] PAIR_MASK = 32'h003F3F3F;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_REGISTER_RESET = 8'h02;
  localparam logic [7:0] OP_SNAPSHOT = 8'h03;
  localparam logic [7:0] OP_CLEAR = 8'h04;

  // bus job kinds
  localparam logic [7:0] JOB_CASE_WRITE = 8'd1;
  localparam logic [7:0] JOB_SNAPSHOT_WRITE = 8'd2;
  localparam logic [7:0] JOB_SNAPSHOT_READ = 8'd3;
  localparam logic [7:0] JOB_FINAL_WRITE = 8'd4;
  localparam logic [7:0] JOB_FINAL_READ = 8'd5;
  localparam logic [7:0] JOB_CHECK_READ = 8'd6;
  localparam logic [7:0] JOB_OWN_SNAPSHOT = 8'd7;
  localparam logic [7:0] JOB_OWN_COUNTER = 8'd8;
  localparam logic [7:0] JOB_IGNORED_WRITE = 8'd9;
  localparam logic [7:0] JOB_SWEEP_WRITE = 8'd10;
  localparam logic [7:0] JOB_CLEAR_WRITE = 8'd11;
  localparam logic [7:0] JOB_CLEAR_READ = 8'd12;
  localparam logic [7:0] JOB_CLEAR_DROP = 8'd13;
  localparam logic [7:0] JOB_CLEAR_VALID = 8'd14;

  // counter clear rounds of regs.hex
  localparam int ROUND_SNAPSHOT = 0;
  localparam int ROUND_PAIR = 1;
  localparam int ROUND_REGISTER_HELD = 2;
  localparam int ROUND_REGISTER_DROPPED = 3;
  localparam int ROUND_REGISTER_IDLE = 4;
  localparam int ROUND_CORE = 5;
  localparam int ROUND_PROBE = 6;
  localparam int ROUND_ALIGNED = 7;
  localparam int SECTIONS = 8;
  localparam longint SATURATED = 64'hFFFF;

  typedef struct packed {
    logic [31:0] due;
    logic [7:0]  kind;
    logic        write;
    logic [5:0]  address;
    logic [31:0] data;
    logic [15:0] tag;
  } bus_job;

  // run options
  string test_name;
  string case_dir;
  int unsigned seed;
  real clk_period;
  real reg_period = 10.0;
  real reg_phase = 3.37;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [27:0] sym_data = '0;
  logic        sym_valid = 1'b0;
  logic        sym_sof = 1'b0;
  wire  [15:0] pay_data;
  wire         pay_valid;
  wire         pay_last;
  wire  [7:0]  pay_status;
  logic        pay_ready = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  fec_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_sof(sym_sof),
    .pay_data(pay_data),
    .pay_valid(pay_valid),
    .pay_last(pay_last),
    .pay_status(pay_status),
    .pay_ready(pay_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [31:0]  info [0:5];
  logic [31:0]  stim [0:STIM_DEPTH-1];
  logic [87:0]  sched [0:SCHED_DEPTH-1];
  logic [111:0] regs [0:REGS_DEPTH-1];
  logic [535:0] expect_main [0:EXPECT_DEPTH-1];
  logic [535:0] expect_alt [0:EXPECT_DEPTH-1];
  logic [15:0]  counters_final [0:7];
  logic [15:0]  snapshots [0:SNAPSHOT_DEPTH-1];
  int stim_count;
  int expect_count;
  int regs_count;
  int sched_count;
  int snapshot_count;
  int end_cycle;
  bit case_loaded = 1'b0;

  // errors
  int error_count = 0;
  string first_error = "";
  bit finishing = 1'b0;

  function automatic string counter_name(input int index);
    case (index)
      0: return "FRAMES_ACCEPTED";
      1: return "FRAMES_CUT";
      2: return "FRAMES_IGNORED";
      3: return "BCH_CORRECTED";
      4: return "BCH_FAILED";
      5: return "LDPC_CORRECTED";
      6: return "FRAMES_DROPPED";
      default: return "FRAMES_SENT";
    endcase
  endfunction

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  task automatic report_error(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("error: %s", message);
    if (error_count >= MAX_ERRORS) begin
      $display("error: stopping after %0d errors", error_count);
      finish_run();
    end
  endtask

  // clocks
  longint core_cycle = 0;
  longint reg_edge = 0;
  longint case_origin = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(reg_phase);
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  always @(posedge reg_clk)
    reg_edge <= reg_edge + 1;

  function automatic real core_edge_time(input longint c);
    return (c + case_origin + 0.5) * clk_period;
  endfunction

  function automatic real reg_edge_time(input longint e);
    return reg_phase + e * reg_period;
  endfunction

  function automatic longint core_cycle_at(input real t);
    return longint'($floor(t / clk_period - 0.5)) - case_origin;
  endfunction

  function automatic longint case_cycle();
    return core_cycle - case_origin;
  endfunction

  // case loading
  // the cases sit beside the bench's own tb folder, so a patched copy of the sources, built from
  // the repository root, runs its own cases
  function automatic string source_root();
    string path;
    int slashes;
    path = `__FILE__;
    slashes = 0;
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == "/") begin
        slashes++;
        if (slashes == 2)
          return path.substr(0, i - 1);
      end
    return (slashes == 1) ? "." : "..";
  endfunction

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string names [8];
    names = '{"info.hex", "stim.hex", "sched.hex", "regs.hex", "expect.hex", "expect_alt.hex",
              "counters.hex", "snapshots.hex"};
    foreach (names[i]) begin
      if (!file_present({case_dir, "/", names[i]})) begin
        report_error($sformatf("case file %s/%s is missing", case_dir, names[i]));
        finish_run();
      end
    end
    $readmemh({case_dir, "/info.hex"}, info);
    stim_count = info[0];
    expect_count = info[1];
    regs_count = info[2];
    sched_count = info[3];
    snapshot_count = info[4];
    end_cycle = info[5];
    if (stim_count > STIM_DEPTH || expect_count > EXPECT_DEPTH || regs_count + 1 > REGS_DEPTH
        || sched_count > SCHED_DEPTH || 8 * snapshot_count > SNAPSHOT_DEPTH) begin
      report_error($sformatf("case %s is larger than the bench arrays", case_dir));
      finish_run();
    end
    $readmemh({case_dir, "/stim.hex"}, stim, 0, stim_count - 1);
    if (sched_count > 0)
      $readmemh({case_dir, "/sched.hex"}, sched, 0, sched_count - 1);
    $readmemh({case_dir, "/regs.hex"}, regs, 0, regs_count);
    if (expect_count > 0) begin
      $readmemh({case_dir, "/expect.hex"}, expect_main, 0, expect_count - 1);
      $readmemh({case_dir, "/expect_alt.hex"}, expect_alt, 0, expect_count - 1);
    end
    $readmemh({case_dir, "/counters.hex"}, counters_final);
    $readmemh({case_dir, "/snapshots.hex"}, snapshots, 0, (snapshot_count > 0 ? 8 * snapshot_count : 8) - 1);
    if (regs[regs_count][79:72] != OP_END)
      report_error($sformatf("regs.hex of %s does not end with an end line", case_dir));
    case_loaded = 1'b1;
    $display("case %s: %0d cycles, %0d codewords, %0d register ops, %0d sofs, %0d snapshots",
             case_dir, stim_count, expect_count, regs_count, sched_count, snapshot_count);
  endtask

  function automatic logic [31:0] stim_at(input longint c);
    if (c >= 0 && c < stim_count)
      return stim[c];
    return 32'hC0000000;
  endfunction

  function automatic bit ready_at(input longint c);
    logic [31:0] word;
    word = stim_at(c);
    return word[30];
  endfunction

  // record fields
  function automatic int record_index(input logic [535:0] record);
    return int'(record[519:504]);
  endfunction

  function automatic longint record_last(input logic [535:0] record);
    return longint'(record[503:472]);
  endfunction

  function automatic int record_state(input logic [535:0] record);
    return int'(record[471:468]);
  endfunction

  function automatic int record_choice(input logic [535:0] record);
    return int'(record[467:464]);
  endfunction

  function automatic int record_flags(input logic [535:0] record);
    return int'(record[463:460]);
  endfunction

  function automatic int record_tx(input logic [535:0] record);
    return int'($signed(record[535:520]));
  endfunction

  // core reset history
  bit core_in_reset = 1'b1;
  longint core_reset_start = 0;
  longint core_release = -1;
  int core_epoch = -1;
  longint reset_starts [$];
  longint reset_releases [$];
  real last_core_reset_time = 0.0;
  real last_core_release_time = -1.0;

  function automatic bit core_quiet_window(input longint c);
    if (core_in_reset && c >= core_reset_start + OUTPUT_RESET_GRACE)
      return 1'b1;
    return 1'b0;
  endfunction

  // core reset as seen by the register side: 0 out, 1 surely in, 2 unknown
  function automatic int core_reset_seen(input real from_time, input real to_time);
    int state;
    real start_time;
    real end_time;
    state = 0;
    foreach (reset_starts[i]) begin
      start_time = core_edge_time(reset_starts[i]);
      if (i < reset_releases.size())
        end_time = core_edge_time(reset_releases[i]);
      else
        end_time = 1.0e30;
      if (to_time < start_time || from_time > end_time + SYNC_SETTLE_NS)
        continue;
      if (from_time >= start_time + SYNC_SETTLE_NS && to_time <= end_time)
        state = (state == 0) ? 1 : state;
      else
        state = 2;
    end
    return state;
  endfunction

  // input rules
  bit     input_in_frame = 1'b0;
  longint input_sof = 0;
  longint input_last_accept = -1;
  int     input_frames = 0;
  int     input_cut_kind = 0;
  int     input_cut_beat = 0;
  int     input_sched_position = -1;
  int     sched_next = 0;
  bit     epoch_cut [0:EPOCH_DEPTH-1];
  longint epoch_sof [0:EPOCH_DEPTH-1];
  longint accept_cycles [$];
  longint cut_cycles [$];
  longint ignored_cycles [$];

  task automatic check_sched(input longint c, input int outcome, input int frame);
    logic [87:0] line;
    if (c >= stim_count)
      return;
    if (sched_next >= sched_count) begin
      report_error($sformatf("cycle %0d: sym_sof with outcome %0d has no line in sched.hex", c, outcome));
      return;
    end
    line = sched[sched_next];
    if (longint'(line[87:56]) != c || int'(line[55:48]) != outcome
        || (outcome == 1 && int'(line[31:16]) != frame))
      report_error($sformatf("cycle %0d: sym_sof read by the input rules as outcome %0d frame %0d, sched.hex line %0d says cycle %0d outcome %0d frame %0d",
                             c, outcome, frame, sched_next, line[87:56], line[55:48], line[31:16]));
    if (outcome == 1)
      input_sched_position = sched_next;
    sched_next++;
  endtask

  task automatic frame_finished();
    logic [87:0] line;
    epoch_cut[input_frames - 1] = (input_cut_kind != 0);
    if (input_sched_position >= 0) begin
      line = sched[input_sched_position];
      if (int'(line[47:40]) != input_cut_beat || int'(line[39:32]) != input_cut_kind)
        report_error($sformatf("frame %0d (sof %0d): cut at beat %0d kind %0d by the input rules, sched.hex says beat %0d kind %0d",
                               input_frames - 1, input_sof, input_cut_beat, input_cut_kind, line[47:40], line[39:32]));
    end
    input_sched_position = -1;
    input_in_frame = 1'b0;
  endtask

  task automatic track_input(input longint c);
    bit sof;
    int beat;
    sof = sym_sof && sym_valid;

    if (!rst_n) begin
      if (sof)
        check_sched(c, 3, 0);
      input_in_frame = 1'b0;
      return;
    end

    if (input_in_frame) begin
      beat = int'(c - input_sof);
      if (input_cut_kind == 0 && (!sym_valid || sym_sof)) begin
        input_cut_kind = sym_valid ? 2 : 1;
        input_cut_beat = beat;
        cut_cycles.push_back(c);
        if (sof)
          check_sched(c, 4, 0);
      end else if (sof) begin
        check_sched(c, 3, 0);
      end
      if (beat == FRAME_BEATS - 1)
        frame_finished();
      return;
    end

    if (!sof)
      return;
    if (c < core_release + ACCEPT_AFTER_RESET) begin
      check_sched(c, 3, 0);
    end else if (input_last_accept < 0 || c - input_last_accept >= MIN_SPACING) begin
      if (input_frames >= EPOCH_DEPTH) begin
        report_error("too many frames in one epoch for the bench arrays");
        return;
      end
      input_sched_position = -1;
      check_sched(c, 1, input_frames);
      epoch_sof[input_frames] = c;
      epoch_cut[input_frames] = 1'b0;
      input_frames++;
      input_in_frame = 1'b1;
      input_sof = c;
      input_last_accept = c;
      input_cut_kind = 0;
      input_cut_beat = 0;
      accept_cycles.push_back(c);
    end else begin
      check_sched(c, 2, 0);
      ignored_cycles.push_back(c);
    end
  endtask

  // output side
  bit          out_prev_valid = 1'b0;
  bit          out_prev_ready = 1'b0;
  logic [15:0] out_prev_data = '0;
  bit          out_prev_last = 1'b0;
  logic [7:0]  out_prev_status = '0;
  int          out_words = 0;
  logic [15:0] out_buffer [0:WORDS-1];
  longint      out_cycles [0:WORDS-1];
  int          expect_next = 0;
  bit          judge_core = 1'b0;
  bit          reset_flushed = 1'b1;
  longint      epoch_transfers [$];
  longint      epoch_transfer_indices [$];
  int          variant_seen [0:EXPECT_DEPTH-1];
  longint      record_transfer [0:EXPECT_DEPTH-1];
  int          frames_sent = 0;
  int          frames_dropped = 0;
  int          latency_frames = 0;
  int          latency_worst = 0;
  longint      first_frame_end = -1;
  longint      last_frame_end = -1;
  int          frame_ends = 0;

  function automatic int epoch_of_cycle(input longint c);
    int epoch;
    epoch = -1;
    foreach (reset_releases[i])
      if (reset_releases[i] <= c)
        epoch = i;
    return epoch;
  endfunction

  function automatic int held_at(input longint release_cycle, input int index);
    int held;
    held = 0;
    foreach (epoch_transfers[i])
      if (epoch_transfer_indices[i] < index && epoch_transfers[i] >= release_cycle)
        held++;
    return held;
  endfunction

  function automatic bit ready_window(input longint from_cycle, input longint to_cycle);
    for (longint c = from_cycle; c <= to_cycle; c++)
      if (!ready_at(c))
        return 1'b0;
    return 1'b1;
  endfunction

  // threshold ops seen on the bus, for narrowing choice 2
  real threshold_first_time [0:REGS_DEPTH-1];
  real threshold_done_time [0:REGS_DEPTH-1];
  int  threshold_kind [0:REGS_DEPTH-1];
  int  threshold_line [0:REGS_DEPTH-1];
  int  threshold_ops = 0;

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string variant_name(input int variant);
    case (variant)
      0: return "old set seen";
      1: return "new set seen";
      2: return "both sets give the same port data";
      default: return "no match";
    endcase
  endfunction

  function automatic bit record_matches(input logic [535:0] record, input logic [7:0] status);
    if (record[439:432] != status)
      return 1'b0;
    for (int w = 0; w < WORDS; w++)
      if (record[16 * w +: 16] != out_buffer[w])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string record_difference(input logic [535:0] record, input logic [7:0] status);
    for (int w = 0; w < WORDS; w++)
      if (record[16 * w +: 16] != out_buffer[w])
        return $sformatf("word %0d expected %04h got %04h", w, record[16 * w +: 16], out_buffer[w]);
    if (record[439:432] != status)
      return $sformatf("pay_status expected %02h got %02h", record[439:432], status);
    return "no difference";
  endfunction

  task automatic skip_record(input int i, input string reason);
    logic [535:0] record;
    longint last;
    int flags;
    int held;
    longint next_reset;
    record = expect_main[i];
    last = record_last(record);
    flags = record_flags(record);
    if ((flags & 3) == 0) begin
      report_error($sformatf("codeword %0d (release %0d, T %0d) never left the port (%s)",
                             record_tx(record), record_index(record), last, reason));
      return;
    end
    if ((flags & 2) != 0) begin
      next_reset = -1;
      foreach (reset_starts[k])
        if (next_reset < 0 && reset_starts[k] > last - FRAME_BEATS + 1)
          next_reset = reset_starts[k];
      if (next_reset < 0 || next_reset > last + RELEASE_DELAY)
        report_error($sformatf("codeword %0d (T %0d) is marked lost, but no core reset came between its sof and its release",
                               record_tx(record), last));
      return;
    end
    held = held_at(last + RELEASE_DELAY, record_index(record));
    if (held < 2)
      report_error($sformatf("codeword %0d (release %0d, T %0d) is marked dropped, but only %0d frames were held at cycle %0d",
                             record_tx(record), record_index(record), last, held, last + RELEASE_DELAY));
    frames_dropped++;
  endtask

  task automatic narrow_choice(input int i, output bit allow_main, output bit allow_alt);
    int choice;
    int state_before;
    int state_after;
    int op;
    real first_beat_time;
    choice = record_choice(expect_main[i]);
    allow_main = (choice == 0 || choice == 2);
    allow_alt = (choice == 1 || choice == 2);
    if (choice != 2)
      return;
    state_before = record_state(expect_main[i]);
    state_after = record_state(expect_alt[i]);
    if (state_after != state_before + 1)
      return;
    op = state_after - 1;
    if (op >= threshold_ops || threshold_kind[op] != 1)
      return;
    first_beat_time = core_edge_time(record_last(expect_main[i]) - FRAME_BEATS + 1 + FIRST_BEAT_DELAY);
    if (first_beat_time + clk_period < threshold_first_time[op])
      allow_alt = 1'b0;
    else if (threshold_done_time[op] > 0.0 && first_beat_time - clk_period > threshold_done_time[op])
      allow_main = 1'b0;
  endtask

  task automatic sweep_frame_complete(input longint c, input logic [7:0] status);
    bit zero;
    longint last;
    int seq;
    logic [7:0] expected_status;
    logic [15:0] expected_word;
    zero = sweep_zero.pop_front();
    last = sweep_last.pop_front();
    seq = sweep_seq.pop_front();
    expected_status = {4'(seq), 1'b0, 1'b1, 1'b0, zero ? 1'b0 : erasure_fail};
    sweep_frames_checked++;
    if (status != expected_status && (zero || erasure_known))
      report_error($sformatf("sweep codeword T %0d (%s slicer threshold): pay_status %02h, expected %02h",
                             last, slice_name(zero), status, expected_status));
    if (status[7:4] != expected_status[7:4] || status[3:1] != expected_status[3:1])
      report_error($sformatf("sweep codeword T %0d: pay_status %02h, expected seq and flags of %02h", last, status, expected_status));
    for (int w = 0; w < WORDS; w++) begin
      expected_word = zero ? 16'h0000 : erasure_words[w];
      if ((zero || erasure_known) && out_buffer[w] != expected_word) begin
        report_error($sformatf("sweep codeword T %0d (%s slicer threshold in the core expected): word %0d expected %04h got %04h",
                               last, slice_name(zero), w, expected_word, out_buffer[w]));
        break;
      end
    end
    for (int w = 0; w < WORDS; w++)
      if (out_cycles[w] != last + RELEASE_DELAY + w) begin
        report_error($sformatf("sweep codeword T %0d: word %0d in cycle %0d, expected %0d", last, w, out_cycles[w],
                               last + RELEASE_DELAY + w));
        break;
      end
    epoch_transfers.push_back(c);
    epoch_transfer_indices.push_back(seq);
    frames_sent++;
  endtask

  task automatic frame_complete(input longint c, input logic [7:0] status);
    logic [535:0] record;
    longint last;
    int i;
    int held;
    bit allow_main;
    bit allow_alt;
    bit main_ok;
    bit alt_ok;
    bit own_condition;
    bit model_condition;
    int previous;

    while (expect_next < expect_count && (record_flags(expect_main[expect_next]) & 3) != 0) begin
      skip_record(expect_next, "skipped");
      expect_next++;
    end
    if (expect_next >= expect_count && sweep_zero.size() != 0) begin
      sweep_frame_complete(c, status);
      return;
    end
    if (expect_next >= expect_count) begin
      report_error($sformatf("cycle %0d: a frame with status %02h left the port, but no codeword is expected", c, status));
      return;
    end
    i = expect_next;
    expect_next++;
    record = expect_main[i];
    last = record_last(record);

    // data against the model
    narrow_choice(i, allow_main, allow_alt);
    main_ok = allow_main && record_matches(expect_main[i], status);
    alt_ok = allow_alt && record_matches(expect_alt[i], status);
    if (main_ok && alt_ok && expect_main[i] != expect_alt[i])
      variant_seen[i] = 2;
    else if (main_ok)
      variant_seen[i] = 0;
    else if (alt_ok)
      variant_seen[i] = 1;
    else begin
      variant_seen[i] = -1;
      report_error($sformatf("codeword %0d (release %0d, T %0d, last word cycle %0d): %s",
                             record_tx(record), record_index(record), last, c,
                             allow_main ? record_difference(expect_main[i], status)
                                        : record_difference(expect_alt[i], status)));
    end

    // status bits from the input rules
    if (record_choice(record) == 2)
      $display("note: codeword %0d (first beat cycle %0d) between a threshold change and its certain cycle: %s, %s",
               record_tx(record), last - FRAME_BEATS + 1 + FIRST_BEAT_DELAY,
               (allow_main && allow_alt) ? "either allowed" : "narrowed by the handshake", variant_name(variant_seen[i]));
    if (status[7:4] != 4'(record_index(record)))
      report_error($sformatf("codeword %0d: seq %0d, expected %0d", record_tx(record), status[7:4], record_index(record) % 16));
    if (epoch_of_cycle(last - FRAME_BEATS + 1) == core_epoch && record_index(record) < input_frames) begin
      if (epoch_sof[record_index(record)] != last - FRAME_BEATS + 1)
        report_error($sformatf("codeword %0d: T %0d in expect.hex, the input rules give frame %0d T %0d",
                               record_tx(record), last, record_index(record), epoch_sof[record_index(record)] + FRAME_BEATS - 1));
      if (status[2] != (record_index(record) < STARTUP_FRAMES))
        report_error($sformatf("codeword %0d (release %0d): startup bit %0d", record_tx(record), record_index(record), status[2]));
      begin
        bit cut_seen;
        int source;
        cut_seen = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          source = record_index(record) - STARTUP_FRAMES + 8 * lane;
          if (source >= 0 && epoch_cut[source])
            cut_seen = 1'b1;
        end
        if (status[1] != cut_seen)
          report_error($sformatf("codeword %0d (release %0d): input_error bit %0d, the input rules give %0d",
                                 record_tx(record), record_index(record), status[1], cut_seen));
      end
    end
    if (status[3] != 1'b0)
      report_error($sformatf("codeword %0d: reserved status bit 3 set", record_tx(record)));

    // drop rule and latency
    held = held_at(last + RELEASE_DELAY, record_index(record));
    if (held >= 2)
      report_error($sformatf("codeword %0d (release %0d) left the port, but %0d earlier frames were held at its release cycle %0d",
                             record_tx(record), record_index(record), held, last + RELEASE_DELAY));
    if (out_cycles[0] < last + RELEASE_DELAY)
      report_error($sformatf("codeword %0d: first word in cycle %0d, before its release cycle %0d",
                             record_tx(record), out_cycles[0], last + RELEASE_DELAY));
    previous = epoch_transfers.size();
    own_condition = ready_window(last + RELEASE_DELAY - 4, last + LATENCY)
                    && (previous == 0 || epoch_transfers[previous - 1] < last + RELEASE_DELAY);
    model_condition = (record_flags(record) & 4) != 0;
    if (model_condition && !ready_window(last + RELEASE_DELAY, last + LATENCY))
      report_error($sformatf("codeword %0d: latency flag set in expect.hex although pay_ready is low inside cycles %0d..%0d",
                             record_tx(record), last + RELEASE_DELAY, last + LATENCY));
    if (own_condition || model_condition) begin
      latency_frames++;
      if (c - last > latency_worst)
        latency_worst = int'(c - last);
      for (int w = 0; w < WORDS; w++)
        if (out_cycles[w] != last + RELEASE_DELAY + w) begin
          report_error($sformatf("codeword %0d (T %0d): word %0d in cycle %0d, expected %0d (frame latency %0d, specified %0d)",
                                 record_tx(record), last, w, out_cycles[w], last + RELEASE_DELAY + w,
                                 c - last, LATENCY));
          break;
        end
    end

    epoch_transfers.push_back(c);
    epoch_transfer_indices.push_back(record_index(record));
    record_transfer[i] = c;
    frames_sent++;
    if (first_frame_end < 0)
      first_frame_end = c;
    last_frame_end = c;
    frame_ends++;
  endtask

  task automatic flush_after_reset(input longint c);
    if (out_words != 0)
      $display("note: cycle %0d: core reset cut a frame after %0d words", c, out_words);
    out_words = 0;
    while (expect_next < expect_count
           && record_last(expect_main[expect_next]) - FRAME_BEATS + 1 < core_reset_start) begin
      skip_record(expect_next, $sformatf("core reset at cycle %0d", core_reset_start));
      expect_next++;
    end
    epoch_transfers.delete();
    epoch_transfer_indices.delete();
    reset_flushed = 1'b1;
  endtask

  task automatic monitor_output(input longint c);
    bit ready;
    ready = pay_ready;
    if (!judge_core) begin
      out_prev_valid = 1'b0;
      return;
    end

    if (pay_status != 8'h00 && !(pay_valid && pay_last))
      report_error($sformatf("cycle %0d: pay_status %02h without pay_valid and pay_last", c, pay_status));

    if (out_prev_valid && !out_prev_ready && !core_in_reset
        && (!pay_valid || pay_data != out_prev_data || pay_last != out_prev_last || pay_status != out_prev_status))
      report_error($sformatf("cycle %0d: payload changed while pay_valid was high and pay_ready low (valid %0d data %04h last %0d, was %04h %0d)",
                             c, pay_valid, pay_data, pay_last, out_prev_data, out_prev_last));

    if (core_quiet_window(c) && pay_valid)
      report_error($sformatf("cycle %0d: pay_valid high during core reset (asserted in cycle %0d)", c, core_reset_start));

    if (core_in_reset && !reset_flushed && c >= core_reset_start + OUTPUT_RESET_GRACE)
      flush_after_reset(c);

    if (out_words > 0 && ready && !pay_valid && !core_in_reset)
      report_error($sformatf("cycle %0d: gap inside a frame after word %0d while pay_ready is high", c, out_words - 1));

    if (pay_valid && ready) begin
      if (out_words >= WORDS) begin
        report_error($sformatf("cycle %0d: more than %0d words without pay_last", c, WORDS));
        out_words = 0;
      end
      out_buffer[out_words] = pay_data;
      out_cycles[out_words] = c;
      out_words++;
      if (pay_last) begin
        if (out_words != WORDS)
          report_error($sformatf("cycle %0d: pay_last on word %0d", c, out_words - 1));
        else
          frame_complete(c, pay_status);
        out_words = 0;
      end
    end

    out_prev_valid = pay_valid;
    out_prev_ready = ready;
    out_prev_data = pay_data;
    out_prev_last = pay_last;
    out_prev_status = pay_status;
  endtask

  // bench-driven reset sweep after the case
  bit          sweep_active = 1'b0;
  longint      sweep_core_reset_from = -1;
  longint      sweep_core_reset_to = -1;
  longint      sweep_frames [$];
  longint      sweep_reg_reset_edge = -1;
  int          sweep_reg_reset_length = 0;
  longint      present_not_before = -1;
  bit          sweep_zero [$];
  longint      sweep_last [$];
  int          sweep_seq [$];
  logic [15:0] erasure_words [0:WORDS-1];
  bit          erasure_fail = 1'b0;
  bit          erasure_known = 1'b0;
  int          sweep_frames_checked = 0;
  int          sweep_iterations = 0;
  real         sweep_done_time = 0.0;
  int          sweep_done_latency = 0;
  int          prefix_beats = 0;

  task automatic prefix_core_step();
    rst_n = 1'b1;
    pay_ready = ($urandom_range(0, 9) < 7);
    sym_data = 28'($urandom);
    if (prefix_beats > 0) begin
      sym_valid = ($urandom_range(0, 63) != 0);
      sym_sof = ($urandom_range(0, 127) == 0);
      prefix_beats--;
    end else if ($urandom_range(0, 19) == 0) begin
      sym_valid = 1'b1;
      sym_sof = 1'b1;
      prefix_beats = 63;
    end else begin
      sym_valid = ($urandom_range(0, 7) == 0);
      sym_sof = ($urandom_range(0, 15) == 0);
    end
  endtask

  function automatic logic [31:0] sweep_stim(input longint c);
    logic [31:0] word;
    word = 32'hC0000000;
    if (c >= sweep_core_reset_from && c < sweep_core_reset_to)
      word[31] = 1'b0;
    foreach (sweep_frames[i])
      if (c >= sweep_frames[i] && c < sweep_frames[i] + FRAME_BEATS) begin
        word[28] = 1'b1;
        word[29] = (c == sweep_frames[i]);
        word[27:0] = 28'($urandom);
      end
    return word;
  endfunction

  // core stimulus
  task automatic apply_stim(input longint c);
    logic [31:0] word;
    bit reset_before;
    word = (c >= stim_count) ? sweep_stim(c) : stim_at(c);
    reset_before = core_in_reset;
    sym_data = word[27:0];
    sym_valid = word[28];
    sym_sof = word[29];
    pay_ready = word[30];
    rst_n = word[31];

    if (!rst_n && !reset_before) begin
      core_in_reset = 1'b1;
      core_reset_start = c;
      reset_flushed = 1'b0;
      reset_starts.push_back(c);
      last_core_reset_time = core_edge_time(c);
      writes_at_reset = threshold_writes_done;
      core_reset_noted();
    end
    if (c == 0 && !rst_n)
      reset_starts.push_back(0);
    if (rst_n && reset_before) begin
      if (c - core_reset_start < CORE_RESET_MIN)
        report_error($sformatf("stim.hex holds rst_n low for %0d cycles from cycle %0d, below the minimum %0d",
                               c - core_reset_start, core_reset_start, CORE_RESET_MIN));
      core_in_reset = 1'b0;
      core_release = c;
      core_epoch++;
      reset_releases.push_back(c);
      last_core_release_time = core_edge_time(c);
      input_frames = 0;
      input_last_accept = -1;
      input_in_frame = 1'b0;
      accept_cycles.delete();
      cut_cycles.delete();
      ignored_cycles.delete();
      core_release_noted();
    end
  endtask

  task automatic core_step();
    longint c;
    c = case_cycle();
    if (!case_loaded || finishing)
      return;
    if (c < 0) begin
      prefix_core_step();
      return;
    end
    apply_stim(c);
    track_input(c);
    if (c >= OUTPUT_RESET_GRACE)
      judge_core = 1'b1;
    monitor_output(c);
  endtask

  always @(negedge clk)
    core_step();

  // register side
  bus_job case_jobs [$];
  bus_job own_jobs [$];
  bus_job bus_current;
  bit     bus_busy = 1'b0;
  longint bus_first_edge = -1;
  real    bus_first_time = 0.0;
  longint bus_presented_edge = 0;
  bit     bus_late_reported = 1'b0;
  bit     last_ack = 1'b0;
  bit     judge_reg = 1'b0;
  int     op_next = 0;
  int     reg_reset_left = 0;
  longint reg_reset_edge = -1;
  longint reg_release_edge = -1;
  bit     reg_in_reset = 1'b0;
  int     jobs_done = 0;
  int     reads_in_core_reset = 0;
  int     request_worst = 0;
  int     write_worst = 0;
  bit     own_traffic = 1'b1;
  bit     protocol_exercise = 1'b0;
  int     protocol_rounds = 0;
  bit     initial_reads_queued = 1'b0;
  real    core_reset_read_due = -1.0;
  real    core_release_access_due = -1.0;
  logic [31:0] threshold_register [1:3];
  int     threshold_writes_done = 0;
  int     snapshot_reads [0:SNAPSHOT_DEPTH-1];
  longint snapshot_op_cycle [0:SNAPSHOT_DEPTH/8-1];
  int     snapshots_taken = 0;
  int     final_reads [0:7];
  int     final_reads_done = 0;
  bit     final_requested = 1'b0;
  int     snapshot_valid_state = 0;
  real    snapshot_valid_time = 0.0;
  real    own_snapshot_first = 0.0;
  real    own_snapshot_done = 0.0;
  bit     own_snapshot_usable = 1'b0;

  initial begin
    threshold_register[1] = SLICE_DEFAULT;
    threshold_register[2] = INNER_DEFAULT;
    threshold_register[3] = OUTER_DEFAULT;
  end

  // bit 0 of SNAPSHOT write data is the clear bit, the other bits are ignored
  function automatic logic [31:0] snapshot_data(input bit clear);
    return ($urandom & 32'hFFFFFFFE) | 32'(clear);
  endfunction

  function automatic bus_job make_job(input logic [7:0] kind, input bit write, input logic [5:0] address,
                                      input logic [31:0] data, input int tag);
    bus_job job;
    job.due = 32'hFFFFFFFF;
    job.kind = kind;
    job.write = write;
    job.address = address;
    job.data = data;
    job.tag = 16'(tag);
    return job;
  endfunction

  task automatic core_reset_noted();
    core_reset_read_due = last_core_reset_time + SYNC_SETTLE_NS;
    if (sweep_active)
      return;
    if (bus_busy)
      $display("note: core reset at cycle %0d: %s to %02h in flight since reg edge %0d (%0d core cycles), %0d threshold writes done",
               core_reset_start, access_name(bus_current.write), bus_current.address, bus_presented_edge,
               core_cycle_at(last_core_reset_time) - core_cycle_at(reg_edge_time(bus_presented_edge)), threshold_writes_done);
    else
      $display("note: core reset at cycle %0d: bus idle, %0d threshold writes done", core_reset_start, threshold_writes_done);
  endtask

  task automatic core_release_noted();
    core_release_access_due = last_core_release_time;
  endtask

  function automatic real next_op_time();
    if (op_next >= regs_count)
      return 1.0e30;
    return core_edge_time(longint'(regs[op_next][111:80]));
  endfunction

  function automatic bit own_allowed(input longint e);
    if (!own_traffic || bus_busy || case_jobs.size() != 0 || reg_in_reset || reg_reset_left > 0 || final_requested)
      return 1'b0;
    if (next_op_time() < reg_edge_time(e + OWN_GAP))
      return 1'b0;
    return 1'b1;
  endfunction

  // snapshot valid as the register side must show it: 0, 1 or 2 (unknown)
  function automatic int expected_snapshot_valid(input real from_time, input real to_time);
    int state;
    state = snapshot_valid_state;
    if (last_core_reset_time > snapshot_valid_time) begin
      if (from_time >= last_core_reset_time + SYNC_SETTLE_NS)
        state = 0;
      else if (to_time >= last_core_reset_time)
        state = 2;
    end
    return state;
  endfunction

  task automatic start_op(input longint e);
    logic [111:0] op;
    op = regs[op_next];
    case (op[79:72])
      OP_WRITE: begin
        threshold_kind[threshold_ops] = 1;
        threshold_line[threshold_ops] = op_next;
        threshold_first_time[threshold_ops] = 0.0;
        threshold_done_time[threshold_ops] = 0.0;
        case_jobs.push_back(make_job(JOB_CASE_WRITE, 1'b1, op[69:64], op[63:32], threshold_ops));
        case_jobs[case_jobs.size() - 1].due = op[111:80];
        threshold_ops++;
      end
      OP_REGISTER_RESET: begin
        threshold_kind[threshold_ops] = 2;
        threshold_line[threshold_ops] = op_next;
        threshold_first_time[threshold_ops] = reg_edge_time(e);
        threshold_done_time[threshold_ops] = 0.0;
        threshold_ops++;
        if (int'(op[63:32]) < REG_RESET_MIN)
          report_error($sformatf("regs.hex op %0d holds reg_rst_n low for %0d cycles, below the minimum %0d",
                                 op_next, op[63:32], REG_RESET_MIN));
        if (int'(op[63:32]) > reg_reset_left)
          reg_reset_left = int'(op[63:32]);
        note_reset_coverage("register", e);
      end
      OP_SNAPSHOT: begin
        snapshot_op_cycle[snapshots_taken] = longint'(op[111:80]);
        case_jobs.push_back(make_job(JOB_SNAPSHOT_WRITE, 1'b1, 6'h04, snapshot_data(1'b0), snapshots_taken));
        case_jobs[case_jobs.size() - 1].due = op[111:80];
        for (int i = 0; i < 8; i++)
          case_jobs.push_back(make_job(JOB_SNAPSHOT_READ, 1'b0, 6'(8 + i), $urandom, 8 * snapshots_taken + i));
        snapshots_taken++;
      end
      default: ;
    endcase
    op_next++;
  endtask

  task automatic note_reset_coverage(input string domain, input longint e);
    if (sweep_active)
      return;
    if (bus_busy)
      $display("note: %s reset at reg edge %0d (core cycle %0d): %s to %02h in flight for %0d edges, %0d threshold writes done",
               domain, e, core_cycle_at(reg_edge_time(e)), access_name(bus_current.write),
               bus_current.address, e - bus_presented_edge, threshold_writes_done);
    else
      $display("note: %s reset at reg edge %0d (core cycle %0d): bus idle, %0d threshold writes done",
               domain, e, core_cycle_at(reg_edge_time(e)), threshold_writes_done);
  endtask

  function automatic logic [31:0] threshold_mask(input logic [5:0] address);
    return (address == 6'h01) ? SLICE_MASK : PAIR_MASK;
  endfunction

  task automatic counter_range(input int index, input longint from_cycle, input longint to_cycle,
                               output int low, output int high);
    longint last;
    int amount_low;
    int amount_high;
    int a;
    int b;
    low = 0;
    high = 0;
    case (index)
      0: foreach (accept_cycles[i]) begin
           if (accept_cycles[i] + 8 < from_cycle) low++;
           if (accept_cycles[i] <= to_cycle) high++;
         end
      1: foreach (cut_cycles[i]) begin
           if (cut_cycles[i] + 8 < from_cycle) low++;
           if (cut_cycles[i] <= to_cycle) high++;
         end
      2: foreach (ignored_cycles[i]) begin
           if (ignored_cycles[i] + 8 < from_cycle) low++;
           if (ignored_cycles[i] <= to_cycle) high++;
         end
      default: begin
        for (int i = 0; i < expect_count; i++) begin
          last = record_last(expect_main[i]);
          if (last - FRAME_BEATS + 1 < core_release)
            continue;
          case (index)
            3: begin a = int'(expect_main[i][443:440]); b = int'(expect_alt[i][443:440]); end
            4: begin a = int'(expect_main[i][447:444]); b = int'(expect_alt[i][447:444]); end
            5: begin a = int'(expect_main[i][459:448]); b = int'(expect_alt[i][459:448]); end
            default: begin a = 1; b = 1; end
          endcase
          if (record_choice(expect_main[i]) == 1)
            a = b;
          else if (record_choice(expect_main[i]) == 0)
            b = a;
          amount_low = (a < b) ? a : b;
          amount_high = (a < b) ? b : a;
          case (index)
            3, 4: begin
              if (last + 90 < from_cycle) low += amount_low;
              if (last + 11 <= to_cycle) high += amount_high;
            end
            5: begin
              if (last + 242 < from_cycle) low += amount_low;
              if (last + 93 <= to_cycle) high += amount_high;
            end
            6: if ((record_flags(expect_main[i]) & 1) != 0) begin
              if (last + RELEASE_DELAY + 4 < from_cycle) low++;
              if (last + RELEASE_DELAY - 2 <= to_cycle) high++;
            end
            default: if ((record_flags(expect_main[i]) & 3) == 0) begin
              if (i < expect_next && record_transfer[i] + 8 < from_cycle) low++;
              if (i < expect_next ? record_transfer[i] <= to_cycle : last + LATENCY <= to_cycle) high++;
            end
          endcase
        end
      end
    endcase
    if (low > 16'hFFFF) low = 16'hFFFF;
    if (high > 16'hFFFF) high = 16'hFFFF;
  endtask

  task automatic job_done(input longint e, input logic [31:0] data);
    real done_time;
    int latency;
    int expected_state;
    int low;
    int high;
    logic [31:0] expected;
    done_time = reg_edge_time(e);
    latency = int'(e - bus_first_edge);
    if (latency > request_worst)
      request_worst = latency;
    jobs_done++;
    sweep_done_time = done_time;
    sweep_done_latency = latency;

    case (bus_current.kind)
      JOB_CASE_WRITE: begin
        logic [111:0] op;
        int k;
        k = int'(bus_current.tag);
        op = regs[threshold_line[k]];
        threshold_done_time[k] = done_time;
        if (latency > write_worst)
          write_worst = latency;
        if (bus_current.address >= 6'h01 && bus_current.address <= 6'h03) begin
          threshold_register[bus_current.address] = bus_current.data & threshold_mask(bus_current.address);
          threshold_writes_done++;
        end
        if (op[31:0] != 0 && done_time > core_edge_time(longint'(op[31:0])))
          report_error($sformatf("threshold write of regs.hex line %0d (cycle %0d, presented at %0d) acknowledged at core cycle %0d, after cycle %0d from which the model takes it as certain",
                                 threshold_line[k], op[111:80], core_cycle_at(threshold_first_time[k]),
                                 core_cycle_at(done_time), op[31:0]));
        if (own_traffic && bus_current.address >= 6'h01 && bus_current.address <= 6'h03)
          own_jobs.push_front(make_job(JOB_CHECK_READ, 1'b0, bus_current.address, $urandom, 0));
      end
      JOB_SWEEP_WRITE: begin
        if (bus_current.address >= 6'h01 && bus_current.address <= 6'h03) begin
          threshold_register[bus_current.address] = bus_current.data & threshold_mask(bus_current.address);
          threshold_writes_done++;
        end
      end
      JOB_SNAPSHOT_WRITE, JOB_FINAL_WRITE, JOB_OWN_SNAPSHOT, JOB_CLEAR_WRITE, JOB_CLEAR_DROP: begin
        expected_state = core_reset_seen(bus_first_time, done_time);
        if (expected_state == 0) begin
          snapshot_valid_state = 1;
        end else if (expected_state == 1) begin
          snapshot_valid_state = 0;
        end else begin
          snapshot_valid_state = 2;
        end
        // stamp the state with the present time, half a reg_clk before the acknowledging edge, so a
        // core reset that starts in between still counts as clearing it
        snapshot_valid_time = $realtime;
        if (bus_current.kind == JOB_OWN_SNAPSHOT) begin
          own_snapshot_first = bus_first_time;
          own_snapshot_done = done_time;
          own_snapshot_usable = (expected_state == 0);
        end
        if ((bus_current.kind == JOB_SNAPSHOT_WRITE || bus_current.kind == JOB_FINAL_WRITE) && expected_state != 0)
          report_error($sformatf("reg edge %0d: case snapshot taken while the core may be in reset", e));
        if (bus_current.kind == JOB_FINAL_WRITE) begin
          final_write_first = bus_first_time;
          final_write_done = done_time;
        end
        if (bus_current.kind == JOB_CLEAR_WRITE || bus_current.kind == JOB_CLEAR_DROP) begin
          clear_first[bus_current.tag] = bus_first_time;
          clear_done[bus_current.tag] = done_time;
          clear_first_edge[bus_current.tag] = bus_first_edge;
          clear_done_edge[bus_current.tag] = e;
          clear_acked[bus_current.tag] = 1'b1;
        end
      end
      JOB_CLEAR_READ: begin
        clear_reads[bus_current.tag] = data;
      end
      JOB_CLEAR_VALID: begin
        clear_valid = data;
      end
      JOB_SNAPSHOT_READ: begin
        snapshot_reads[bus_current.tag] = int'(data);
        if (own_traffic && bus_current.address == 6'h0F)
          own_jobs.push_front(make_job(JOB_CHECK_READ, 1'b0, 6'h04, $urandom, 0));
        if (data[31:16] != 16'h0000)
          report_error($sformatf("reg edge %0d: counter read %02h returned %08h, upper bits set", e, bus_current.address, data));
      end
      JOB_FINAL_READ: begin
        final_reads[bus_current.tag] = int'(data);
        final_reads_done++;
        if (data[31:16] != 16'h0000)
          report_error($sformatf("final counter read %02h returned %08h, upper bits set", bus_current.address, data));
      end
      JOB_OWN_COUNTER: begin
        if (own_snapshot_usable && expected_snapshot_valid(bus_first_time, done_time) == 1) begin
          counter_range(int'(bus_current.address) - 8, core_cycle_at(own_snapshot_first), core_cycle_at(own_snapshot_done) + 1,
                        low, high);
          if (int'(data) < low || int'(data) > high)
            report_error($sformatf("own snapshot at core cycles %0d..%0d: %s read %0d, expected %0d..%0d",
                                   core_cycle_at(own_snapshot_first), core_cycle_at(own_snapshot_done),
                                   counter_name(int'(bus_current.address) - 8), data, low, high));
        end
      end
      JOB_CHECK_READ: begin
        expected_state = 1;
        case (bus_current.address)
          6'h00: expected = ID_VALUE;
          6'h01, 6'h02, 6'h03: expected = threshold_register[bus_current.address];
          6'h04: begin
            expected_state = expected_snapshot_valid(bus_first_time, done_time);
            expected = (expected_state == 1) ? 32'h1 : 32'h0;
            if (expected_state == 2)
              expected_state = 0;
            else
              expected_state = 1;
          end
          6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F: begin
            expected = 32'h0;
            expected_state = (expected_snapshot_valid(bus_first_time, done_time) == 0
                              || core_reset_seen(bus_first_time, done_time) == 1) ? 1 : 0;
          end
          default: expected = 32'h0;
        endcase
        if (expected_state == 1 && data != expected)
          report_error($sformatf("reg edge %0d (core cycle %0d): read of %02h returned %08h, expected %08h",
                                 e, core_cycle_at(done_time), bus_current.address, data, expected));
        if (expected_state == 1 && core_reset_seen(bus_first_time, bus_first_time) == 1
            && (bus_current.address == 6'h04 || bus_current.address >= 6'h08))
          reads_in_core_reset++;
        if (bus_current.address == 6'h04 && data[31:1] != 0)
          report_error($sformatf("reg edge %0d: SNAPSHOT read %08h, only bit 0 may be set", e, data));
      end
      default: ;
    endcase
  endtask

  task automatic queue_own_jobs(input longint e);
    real t;
    t = reg_edge_time(e);

    if (!initial_reads_queued && core_release >= 0 && reg_release_edge >= 0
        && e > reg_release_edge + RESEND_BOUND + 4 && t > last_core_release_time + 100.0) begin
      initial_reads_queued = 1'b1;
      own_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, 6'h00, $urandom, 0));
      own_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, 6'h01, $urandom, 0));
      own_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, 6'h02, $urandom, 0));
      own_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, 6'h03, $urandom, 0));
      own_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, 6'h04, $urandom, 0));
      own_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, 6'h08, $urandom, 0));
      own_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, 6'h05, $urandom, 0));
    end

    // counter reads while the core is in reset, then a snapshot right after it
    if (core_reset_read_due > 0.0 && t >= core_reset_read_due) begin
      core_reset_read_due = -1.0;
      if (core_in_reset) begin
        own_jobs.push_front(make_job(JOB_CHECK_READ, 1'b0, 6'h0D, $urandom, 0));
        own_jobs.push_front(make_job(JOB_CHECK_READ, 1'b0, 6'h04, $urandom, 0));
        own_jobs.push_front(make_job(JOB_OWN_SNAPSHOT, 1'b1, 6'h04, snapshot_data(1'b0), 0));
        own_jobs.push_front(make_job(JOB_CHECK_READ, 1'b0, 6'h08, $urandom, 0));
        own_jobs.push_front(make_job(JOB_CHECK_READ, 1'b0, 6'h04, $urandom, 0));
      end
    end
    if (core_release_access_due > 0.0 && t >= core_release_access_due) begin
      core_release_access_due = -1.0;
      own_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, 6'h04, $urandom, 0));
      own_jobs.push_back(make_job(JOB_OWN_SNAPSHOT, 1'b1, 6'h04, snapshot_data(1'b0), 0));
      for (int i = 0; i < 8; i++)
        own_jobs.push_back(make_job(JOB_OWN_COUNTER, 1'b0, 6'(8 + i), $urandom, 0));
      own_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, 6'h01, $urandom, 0));
      own_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, 6'h02, $urandom, 0));
      own_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, 6'h03, $urandom, 0));
    end

    // register port exercise between case operations
    if (protocol_exercise && own_jobs.size() == 0 && initial_reads_queued && own_allowed(e)
        && next_op_time() > reg_edge_time(e + 40) && protocol_rounds < 64) begin
      logic [5:0] unmapped;
      protocol_rounds++;
      unmapped = (protocol_rounds % 2 == 0) ? 6'(5 + $urandom_range(0, 2)) : 6'(16 + $urandom_range(0, 47));
      own_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, unmapped, $urandom, 0));
      own_jobs.push_back(make_job(JOB_IGNORED_WRITE, 1'b1, unmapped, $urandom, 0));
      own_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, unmapped, $urandom, 0));
      own_jobs.push_back(make_job(JOB_IGNORED_WRITE, 1'b1, 6'h00, $urandom, 0));
      own_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, 6'h00, $urandom, 0));
      own_jobs.push_back(make_job(JOB_IGNORED_WRITE, 1'b1, 6'(8 + $urandom_range(0, 7)), $urandom, 0));
      own_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, 6'(1 + $urandom_range(0, 2)), $urandom, 0));
      if (protocol_rounds % 4 == 1) begin
        own_jobs.push_back(make_job(JOB_OWN_SNAPSHOT, 1'b1, 6'h04, snapshot_data(1'b0), 0));
        for (int i = 0; i < 8; i++)
          own_jobs.push_back(make_job(JOB_OWN_COUNTER, 1'b0, 6'(8 + i), $urandom, 0));
        own_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, 6'h04, $urandom, 0));
      end
    end
  endtask

  task automatic drive_idle_bus();
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 6'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic present_job(input bus_job job, input longint e);
    bus_current = job;
    bus_busy = 1'b1;
    bus_presented_edge = e;
    bus_first_edge = -1;
    bus_late_reported = 1'b0;
    reg_req = 1'b1;
    reg_we = job.write;
    reg_addr = job.address;
    reg_wdata = job.write ? job.data : $urandom;
    if (job.kind == JOB_CASE_WRITE && threshold_first_time[job.tag] == 0.0)
      threshold_first_time[job.tag] = reg_edge_time(e);
    if (job.due != 32'hFFFFFFFF && reg_edge_time(e - 1) > core_edge_time(longint'(job.due)))
      $display("note: register op due at cycle %0d presented at core cycle %0d, the port was busy with the previous op",
               job.due, core_cycle_at(reg_edge_time(e)));
  endtask

  // a threshold or snapshot write that meets the core surely in reset is answered without the handshake
  bit bus_at_once = 1'b0;

  function automatic int request_bound(input longint first_edge);
    real first_time;
    real release_time;
    first_time = reg_edge_time(first_edge);
    if (bus_at_once)
      return 4;
    release_time = reg_edge_time(reg_release_edge);
    if (last_core_release_time > release_time)
      release_time = last_core_release_time;
    if (first_time < release_time + (RESEND_BOUND + REQUEST_BOUND) * reg_period)
      return RESEND_BOUND + REQUEST_BOUND;
    return REQUEST_BOUND;
  endfunction

  // random traffic before the case starts, outputs not judged
  bit prefix_acked = 1'b0;

  task automatic prefix_reg_step(input longint e, input bit ack);
    reg_rst_n = 1'b1;
    if (reg_req && ack) begin
      prefix_acked = 1'b1;
      return;
    end
    if (reg_req && !prefix_acked && e - bus_first_edge < 30)
      return;
    prefix_acked = 1'b0;
    if (reg_req) begin
      drive_idle_bus();
      return;
    end
    if (reg_edge_time(e + 25) < core_edge_time(0) && $urandom_range(0, 2) == 0) begin
      reg_req = 1'b1;
      reg_we = 1'($urandom);
      reg_addr = 6'($urandom_range(0, 15));
      reg_wdata = $urandom;
      bus_first_edge = e;
    end else
      drive_idle_bus();
  endtask

  task automatic reg_step();
    longint e;
    bit ack;
    logic [31:0] rdata;
    e = reg_edge;
    if (!case_loaded || finishing)
      return;
    ack = reg_ack;
    rdata = reg_rdata;

    if (reg_edge_time(e) < core_edge_time(0)) begin
      prefix_reg_step(e, ack);
      return;
    end

    // case operations that are due
    while (op_next < regs_count && reg_edge_time(e) >= next_op_time())
      start_op(e);
    if (e == sweep_reg_reset_edge && sweep_reg_reset_length > reg_reset_left)
      reg_reset_left = sweep_reg_reset_length;

    // register reset
    if (reg_reset_left > 0) begin
      if (!reg_in_reset) begin
        reg_reset_edge = e;
        writes_at_reset = threshold_writes_done;
      end
      reg_in_reset = 1'b1;
      reg_rst_n = 1'b0;
      reg_reset_left--;
      threshold_register[1] = SLICE_DEFAULT;
      threshold_register[2] = INNER_DEFAULT;
      threshold_register[3] = OUTER_DEFAULT;
      snapshot_valid_state = 0;
      snapshot_valid_time = reg_edge_time(e);
    end else begin
      if (reg_in_reset) begin
        reg_release_edge = e;
        if (threshold_ops > 0 && threshold_kind[threshold_ops - 1] == 2)
          threshold_done_time[threshold_ops - 1] = reg_edge_time(e) + RESEND_BOUND * reg_period;
        if (own_traffic) begin
          own_jobs.push_front(make_job(JOB_CHECK_READ, 1'b0, 6'h04, $urandom, 0));
          own_jobs.push_front(make_job(JOB_CHECK_READ, 1'b0, 6'h03, $urandom, 0));
          own_jobs.push_front(make_job(JOB_CHECK_READ, 1'b0, 6'h02, $urandom, 0));
          own_jobs.push_front(make_job(JOB_CHECK_READ, 1'b0, 6'h01, $urandom, 0));
        end
      end
      reg_in_reset = 1'b0;
      reg_rst_n = 1'b1;
    end
    if (reg_reset_edge >= 0 && e >= reg_reset_edge + 3)
      judge_reg = 1'b1;

    // port rules
    if (judge_reg) begin
      if (!ack && rdata != 32'h0)
        report_error($sformatf("reg edge %0d: reg_rdata %08h without reg_ack", e, rdata));
      if (ack && last_ack)
        report_error($sformatf("reg edge %0d: reg_ack high for two cycles", e));
      if (ack && !bus_busy)
        report_error($sformatf("reg edge %0d: reg_ack without a request", e));
      if (ack && reg_in_reset && e >= reg_reset_edge + 3)
        report_error($sformatf("reg edge %0d: reg_ack during register reset", e));
      if (ack && !reg_in_reset && reg_release_edge >= 0 && e == reg_release_edge && e - reg_reset_edge >= 3)
        report_error($sformatf("reg edge %0d: reg_ack in the first cycle after register reset", e));
    end
    last_ack = ack;

    // transactions
    if (bus_busy && ack && judge_reg) begin
      if (bus_first_edge < 0)
        report_error($sformatf("reg edge %0d: request acknowledged before the register side left reset", e));
      else
        job_done(e, rdata);
      bus_busy = 1'b0;
      return;
    end

    // a master may withdraw its request while the register domain is in reset
    if (bus_busy && reg_in_reset && bus_current.kind == JOB_CLEAR_DROP) begin
      bus_busy = 1'b0;
      drive_idle_bus();
      return;
    end

    // a request held through a register reset is timed again from the release
    if (bus_busy) begin
      if (!reg_in_reset && reg_release_edge == e) begin
        bus_first_edge = e;
        bus_first_time = reg_edge_time(e);
        bus_at_once = 1'b0;
      end else if (!reg_in_reset && bus_first_edge < 0) begin
        bus_first_edge = e;
        bus_first_time = reg_edge_time(e);
        bus_at_once = 1'b0;
      end else if (reg_in_reset)
        ;
      else if (!bus_late_reported && e - bus_first_edge > request_bound(bus_first_edge)) begin
        bus_late_reported = 1'b1;
        report_error($sformatf("reg edge %0d: %s of %02h not acknowledged within %0d cycles (presented from edge %0d)",
                               e, access_name(bus_current.write), bus_current.address,
                               request_bound(bus_first_edge), bus_first_edge));
      end
      if (bus_first_edge >= 0 && e - bus_first_edge > REQUEST_ABANDON) begin
        report_error($sformatf("reg edge %0d: request to %02h abandoned", e, bus_current.address));
        bus_busy = 1'b0;
        drive_idle_bus();
      end
      return;
    end

    queue_own_jobs(e);
    if (case_jobs.size() != 0 && e >= present_not_before)
      present_job(case_jobs.pop_front(), e);
    else if (own_jobs.size() != 0 && own_allowed(e))
      present_job(own_jobs.pop_front(), e);
    else
      drive_idle_bus();

    if (bus_busy && !reg_in_reset) begin
      bus_first_edge = e;
      bus_first_time = reg_edge_time(e);
    end
    bus_at_once = bus_busy && bus_current.write && bus_current.address >= 6'h01 && bus_current.address <= 6'h04
                  && core_reset_seen(reg_edge_time(e), reg_edge_time(e) + SYNC_SETTLE_NS) == 1;
  endtask

  always @(negedge reg_clk)
    reg_step();

  // end of run
  int adjust_low [0:7];
  int adjust_high [0:7];

  // codewords that showed the other threshold set change 0x0B to 0x0D, and one whose two sets
  // give the same port data may have counted either
  task automatic adjust_counters(input int i, input bit bch, input bit ldpc);
    int difference [3:5];
    difference[3] = int'(expect_alt[i][443:440]) - int'(expect_main[i][443:440]);
    difference[4] = int'(expect_alt[i][447:444]) - int'(expect_main[i][447:444]);
    difference[5] = int'(expect_alt[i][459:448]) - int'(expect_main[i][459:448]);
    if (record_choice(expect_main[i]) != 2 || variant_seen[i] < 1)
      return;
    for (int k = 3; k <= 5; k++) begin
      if ((k < 5 && !bch) || (k == 5 && !ldpc))
        continue;
      if (variant_seen[i] == 1) begin
        adjust_low[k] += difference[k];
        adjust_high[k] += difference[k];
      end else if (difference[k] < 0)
        adjust_low[k] += difference[k];
      else
        adjust_high[k] += difference[k];
    end
  endtask

  task automatic final_checks();
    int expected;
    longint at;
    int epoch;

    // records left over
    while (expect_next < expect_count) begin
      skip_record(expect_next, "end of run");
      expect_next++;
    end
    if (out_words != 0)
      report_error($sformatf("%0d words of an unfinished frame at the end of the run", out_words));
    if (snapshots_taken != snapshot_count)
      report_error($sformatf("%0d snapshot operations taken, info.hex gives %0d", snapshots_taken, snapshot_count));
    if (sched_next != sched_count)
      report_error($sformatf("%0d sym_sof lines of sched.hex never seen on the input", sched_count - sched_next));

    // case snapshots
    for (int s = 0; s < snapshots_taken; s++) begin
      at = snapshot_op_cycle[s];
      epoch = epoch_of_cycle(at);
      for (int k = 0; k < 8; k++) begin
        adjust_low[k] = 0;
        adjust_high[k] = 0;
      end
      for (int i = 0; i < expect_count; i++)
        if (epoch_of_cycle(record_last(expect_main[i]) - FRAME_BEATS + 1) == epoch)
          adjust_counters(i, record_last(expect_main[i]) + 90 <= at, record_last(expect_main[i]) + 242 <= at);
      for (int k = 0; k < 8; k++) begin
        expected = int'(snapshots[8 * s + k]);
        if (snapshot_reads[8 * s + k] < expected + adjust_low[k] || snapshot_reads[8 * s + k] > expected + adjust_high[k])
          report_error($sformatf("snapshot %0d (cycle %0d): %s read %0d, expected %0d",
                                 s, at, counter_name(k), snapshot_reads[8 * s + k], expected + adjust_low[k]));
      end
    end

    // final counters, against the model and against what the bench saw
    for (int k = 0; k < 8; k++) begin
      adjust_low[k] = 0;
      adjust_high[k] = 0;
    end
    for (int i = 0; i < expect_count; i++)
      if (epoch_of_cycle(record_last(expect_main[i]) - FRAME_BEATS + 1) == core_epoch)
        adjust_counters(i, 1'b1, 1'b1);
    if (test_name == "counter_clear")
      clear_final_checks();
    else for (int k = 0; k < 8; k++) begin
      expected = int'(counters_final[k]);
      if (final_reads[k] < expected + adjust_low[k] || final_reads[k] > expected + adjust_high[k]) begin
        if (adjust_low[k] == adjust_high[k])
          report_error($sformatf("final %s read %0d, expected %0d", counter_name(k), final_reads[k], expected + adjust_low[k]));
        else
          report_error($sformatf("final %s read %0d, expected %0d..%0d", counter_name(k), final_reads[k],
                                 expected + adjust_low[k], expected + adjust_high[k]));
      end
    end
    if (int'(counters_final[0]) != accept_cycles.size() || int'(counters_final[1]) != cut_cycles.size()
        || int'(counters_final[2]) != ignored_cycles.size())
      report_error($sformatf("counters.hex gives accepted %0d cut %0d ignored %0d, the input rules give %0d %0d %0d",
                             counters_final[0], counters_final[1], counters_final[2],
                             accept_cycles.size(), cut_cycles.size(), ignored_cycles.size()));
    begin
      int sent;
      int dropped;
      sent = 0;
      dropped = 0;
      for (int i = 0; i < expect_count; i++) begin
        if (epoch_of_cycle(record_last(expect_main[i]) - FRAME_BEATS + 1) != core_epoch)
          continue;
        if (record_transfer[i] >= 0)
          sent++;
        if ((record_flags(expect_main[i]) & 1) != 0)
          dropped++;
      end
      if (int'(counters_final[6]) != dropped || int'(counters_final[7]) != sent)
        report_error($sformatf("counters.hex gives dropped %0d sent %0d, the port showed %0d %0d",
                               counters_final[6], counters_final[7], dropped, sent));
    end
  endtask

  // reset sweep
  int writes_at_reset = 0;

  function automatic string reset_name(input int kind);
    if (kind == 0)
      return "core";
    if (kind == 1)
      return "register";
    return "core and register";
  endfunction

  function automatic string slice_name(input bit zero);
    if (zero)
      return "zero";
    return "nonzero";
  endfunction

  task automatic sweep_wait_case(input longint c);
    while (case_cycle() < c)
      @(negedge clk);
  endtask

  task automatic sweep_wait_time(input real t);
    while ($realtime < t)
      @(negedge clk);
  endtask

  task automatic sweep_wait_bus();
    int limit;
    limit = 0;
    do begin
      @(negedge reg_clk);
      limit++;
    end while ((bus_busy || case_jobs.size() != 0) && limit < 400);
    if (limit >= 400)
      report_error("sweep: register request still pending after 400 cycles");
  endtask

  task automatic sweep_access(input logic [7:0] kind, input bit write, input logic [5:0] address, input logic [31:0] data);
    case_jobs.push_back(make_job(kind, write, address, data, 0));
    sweep_wait_bus();
  endtask

  task automatic sweep_snapshot();
    case_jobs.push_back(make_job(JOB_OWN_SNAPSHOT, 1'b1, 6'h04, snapshot_data(1'b0), 0));
    for (int i = 0; i < 8; i++)
      case_jobs.push_back(make_job(JOB_OWN_COUNTER, 1'b0, 6'(8 + i), $urandom, 0));
    case_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, 6'h04, $urandom, 0));
    sweep_wait_bus();
  endtask

  task automatic sweep_frame(input longint sof, input int seq);
    sweep_frames.push_back(sof);
    sweep_zero.push_back(threshold_register[1][5:0] == 6'd0);
    sweep_last.push_back(sof + FRAME_BEATS - 1);
    sweep_seq.push_back(seq);
  endtask

  // first frame whose first deinterleaved beat comes after the given time
  function automatic longint sof_after(input real t, input longint earliest);
    longint sof;
    sof = core_cycle_at(t) + 2 - FIRST_BEAT_DELAY;
    if (sof < earliest)
      sof = earliest;
    if (sof < case_cycle() + 2)
      sof = case_cycle() + 2;
    return sof;
  endfunction

  task automatic clean_core_reset();
    longint from_cycle;
    from_cycle = case_cycle() + 2;
    sweep_core_reset_from = from_cycle;
    sweep_core_reset_to = from_cycle + CORE_RESET_MIN;
    sweep_wait_time(core_edge_time(from_cycle + CORE_RESET_MIN) + (RESEND_BOUND + 1) * reg_period);
  endtask

  // kind 0 core reset, 1 register reset, 2 both; transfer 0 threshold write, 1 snapshot write;
  // offset in core cycles for kind 0 and in reg_clk cycles otherwise
  task automatic sweep_iteration(input int kind, input int transfer, input int offset, input int prior);
    longint e0;
    longint reset_cycle;
    longint earliest;
    longint sof;
    real release_time;
    real settle_time;
    int since_reset;
    int latency;
    logic [31:0] value;
    string unit;
    string transfer_name;

    sweep_iterations++;
    if (kind == 1)
      clean_core_reset();

    // earlier writes set the toggle state of the handshake
    for (int p = 0; p < prior; p++) begin
      if (kind == 0)
        value = (transfer == 1 && p == prior - 1) ? 32'h0 : 32'(20 + 8 * p);
      else
        value = 32'h0;
      sweep_access(JOB_SWEEP_WRITE, 1'b1, 6'h01, value);
    end
    since_reset = threshold_writes_done - writes_at_reset;

    // transfer and reset, placed against the transfer's first edge
    e0 = reg_edge + 3;
    present_not_before = e0;
    if (transfer == 0)
      case_jobs.push_back(make_job(JOB_SWEEP_WRITE, 1'b1, 6'h01, 32'h0, 0));
    else
      case_jobs.push_back(make_job(JOB_OWN_SNAPSHOT, 1'b1, 6'h04, snapshot_data(1'b0), 0));
    earliest = 0;
    if (kind == 0) begin
      reset_cycle = core_cycle_at(reg_edge_time(e0)) + offset;
      sweep_core_reset_from = reset_cycle;
      sweep_core_reset_to = reset_cycle + CORE_RESET_MIN;
      release_time = core_edge_time(reset_cycle + CORE_RESET_MIN);
      earliest = reset_cycle + CORE_RESET_MIN + ACCEPT_AFTER_RESET;
    end else begin
      sweep_reg_reset_edge = e0 + offset;
      sweep_reg_reset_length = REG_RESET_MIN;
      release_time = reg_edge_time(e0 + offset + REG_RESET_MIN);
      if (kind == 2) begin
        reset_cycle = core_cycle_at(reg_edge_time(e0 + offset)) + 1;
        sweep_core_reset_from = reset_cycle;
        sweep_core_reset_to = reset_cycle + CORE_RESET_MIN;
        if (core_edge_time(reset_cycle + CORE_RESET_MIN) > release_time)
          release_time = core_edge_time(reset_cycle + CORE_RESET_MIN);
        earliest = reset_cycle + CORE_RESET_MIN + ACCEPT_AFTER_RESET;
      end
    end
    sweep_wait_bus();
    latency = sweep_done_latency;
    present_not_before = -1;
    settle_time = release_time + RESEND_BOUND * reg_period;
    if (sweep_done_time > settle_time)
      settle_time = sweep_done_time;
    sweep_wait_time(release_time + reg_period);

    // the core must slice with what the registers read back
    sof = sof_after(settle_time, earliest);
    sweep_frame(sof, 0);
    sweep_access(JOB_CHECK_READ, 1'b0, 6'h01, $urandom);
    sweep_access(JOB_CHECK_READ, 1'b0, 6'h04, $urandom);
    if (kind != 0) begin
      sweep_access(JOB_CHECK_READ, 1'b0, 6'h02, $urandom);
      sweep_access(JOB_CHECK_READ, 1'b0, 6'h03, $urandom);
    end
    if (kind == 0)
      unit = "core cycles";
    else
      unit = "reg_clk cycles";
    if (transfer == 0)
      transfer_name = "threshold";
    else
      transfer_name = "snapshot";
    $display("sweep %0d: %s reset %0d %s after a %s write was presented, %0d threshold writes since the last reset: acknowledged after %0d cycles, SLICE %0d",
             sweep_iterations, reset_name(kind), offset, unit, transfer_name, since_reset, latency, threshold_register[1]);

    // both handshakes work again
    // the checked frame takes its threshold set at its first deinterleaved beat, so the next
    // write is held until that beat has passed
    sweep_wait_case(sof + FIRST_BEAT_DELAY + 2);
    if (transfer == 1)
      sweep_snapshot();
    value = (threshold_register[1][5:0] == 6'd0) ? 32'd24 : 32'd0;
    sweep_access(JOB_SWEEP_WRITE, 1'b1, 6'h01, value);
    sweep_frame(sof_after(sweep_done_time, sof + MIN_SPACING), 1);
    sweep_access(JOB_CHECK_READ, 1'b0, 6'h01, $urandom);
    sweep_wait_case(sweep_frames[sweep_frames.size() - 1] + FRAME_BEATS - 1 + LATENCY + 4);
  endtask

  // a long core reset: accesses inside it are answered at once and leave the snapshot invalid
  task automatic sweep_long_core_reset();
    longint from_cycle;
    sweep_iterations++;
    sweep_access(JOB_SWEEP_WRITE, 1'b1, 6'h01, 32'd28);
    from_cycle = case_cycle() + 2;
    sweep_core_reset_from = from_cycle;
    sweep_core_reset_to = from_cycle + LONG_RESET;
    sweep_wait_time(core_edge_time(from_cycle) + SYNC_SETTLE_NS);
    sweep_access(JOB_CHECK_READ, 1'b0, 6'h08, $urandom);
    sweep_access(JOB_OWN_SNAPSHOT, 1'b1, 6'h04, snapshot_data(1'b0));
    sweep_access(JOB_CHECK_READ, 1'b0, 6'h04, $urandom);
    sweep_access(JOB_SWEEP_WRITE, 1'b1, 6'h01, 32'd0);
    sweep_access(JOB_CHECK_READ, 1'b0, 6'h01, $urandom);
    if (case_cycle() >= from_cycle + LONG_RESET)
      report_error("sweep: accesses inside the long core reset did not finish inside it");
    $display("sweep %0d: accesses inside a core reset of %0d cycles", sweep_iterations, LONG_RESET);
    sweep_frame(sof_after(core_edge_time(from_cycle + LONG_RESET) + RESEND_BOUND * reg_period,
                          from_cycle + LONG_RESET + ACCEPT_AFTER_RESET), 0);
    sweep_wait_case(sweep_frames[sweep_frames.size() - 1] + FRAME_BEATS - 1 + LATENCY + 4);
  endtask

  task automatic run_sweep();
    int count;
    logic [5:0] state_slice [0:REGS_DEPTH];
    int states;
    sweep_active = 1'b1;
    own_traffic = 1'b0;
    own_jobs.delete();
    // slicer threshold of every threshold state of the case
    state_slice[0] = 6'd32;
    states = 1;
    for (int i = 0; i < regs_count; i++) begin
      if (regs[i][79:72] == OP_WRITE) begin
        state_slice[states] = (regs[i][71:64] == 8'h01) ? regs[i][37:32] : state_slice[states - 1];
        states++;
      end else if (regs[i][79:72] == OP_REGISTER_RESET) begin
        state_slice[states] = 6'd32;
        states++;
      end
    end

    // every codeword released by the first eight frames after a core reset is built from erasures,
    // and with a nonzero slicer threshold its port data does not depend on the thresholds
    for (int i = 0; i < expect_count && !erasure_known; i++) begin
      if (record_index(expect_main[i]) >= 8 || (record_flags(expect_main[i]) & 3) != 0)
        continue;
      if (record_choice(expect_main[i]) != 1 && state_slice[record_state(expect_main[i])] != 0) begin
        for (int w = 0; w < WORDS; w++)
          erasure_words[w] = expect_main[i][16 * w +: 16];
        erasure_fail = expect_main[i][432];
        erasure_known = 1'b1;
      end else if (record_choice(expect_main[i]) != 0 && state_slice[record_state(expect_alt[i])] != 0) begin
        for (int w = 0; w < WORDS; w++)
          erasure_words[w] = expect_alt[i][16 * w +: 16];
        erasure_fail = expect_alt[i][432];
        erasure_known = 1'b1;
      end
    end
    if (!erasure_known)
      report_error("sweep: no record gives the erasure codeword with default thresholds");
    count = 0;
    if (test_name == "reset_core") begin
      sweep_long_core_reset();
      for (int transfer = 0; transfer < 2; transfer++)
        for (int offset = -8; offset <= 64; offset += 4) begin
          sweep_iteration(0, transfer, offset, 1 + count % 2);
          count++;
        end
    end else if (test_name == "reset_reg") begin
      for (int transfer = 0; transfer < 2; transfer++)
        for (int offset = 0; offset < 8; offset++)
          for (int prior = 1; prior <= 2; prior++)
            sweep_iteration(1, transfer, offset, prior);
    end else begin
      for (int transfer = 0; transfer < 2; transfer++)
        for (int offset = 0; offset < 8; offset++) begin
          sweep_iteration(2, transfer, offset, 1 + count % 2);
          count++;
        end
    end
    if (sweep_zero.size() != 0)
      report_error($sformatf("sweep: %0d codewords never left the port", sweep_zero.size()));
  endtask

  // counter clear run: known_low and known_high bound each counter's count since the core reset
  // at its last clear edge
  longint      known_low [0:7];
  longint      known_high [0:7];
  longint      noclear_last [0:7];
  bit          clear_plan_done = 1'b0;
  logic [31:0] clear_reads [0:7];
  logic [31:0] clear_valid = '0;
  real         clear_first [0:1];
  real         clear_done [0:1];
  longint      clear_first_edge [0:1];
  longint      clear_done_edge [0:1];
  bit          clear_acked [0:1];
  real         final_write_first = 0.0;
  real         final_write_done = 0.0;
  int          section = 0;
  int          section_reads [0:SECTIONS-1];
  int          section_wrong [0:SECTIONS-1];
  string       section_first [0:SECTIONS-1];
  int          section_phases [0:SECTIONS-1];
  int          section_copies [0:SECTIONS-1];
  bit          phase_seen [0:SECTIONS-1][0:MIN_SPACING-1];
  int          near_copy [0:SECTIONS-1][0:7];
  int          pair_rounds [0:3];
  int          pair_between [0:3];
  int          register_outcomes [0:1];
  int          saturated_clears = 0;

  // LDPC increment edge less the copy delay, as cycles from a codeword's last beat to the first
  // edge of the SNAPSHOT write, narrowed by the probes from the LDPC window of event_bounds less
  // the least copy delay. The two decoding phases take codewords in turn, so the offset is kept for
  // even and odd codewords apart.
  localparam longint OFFSET_FIRST = 40;
  localparam longint OFFSET_LAST = 250;
  longint      edge_offset_low [0:1] = '{OFFSET_FIRST, OFFSET_FIRST};
  longint      edge_offset_high [0:1] = '{OFFSET_LAST, OFFSET_LAST};
  int          probes = 0;

  function automatic string section_name(input int index);
    case (index)
      1: return "clear under traffic with the output flowing";
      2: return "clear under traffic with the output stalled";
      3: return "snapshot without clear";
      4: return "two SNAPSHOT writes back to back";
      5: return "register reset during a SNAPSHOT write with clear";
      6: return "core reset during a SNAPSHOT write with clear";
      7: return "clear at saturation";
      default: return "final snapshot";
    endcase
  endfunction

  function automatic string pair_name(input int order);
    return $sformatf("(%s, %s)", order[1] ? "clear" : "no clear", order[0] ? "clear" : "no clear");
  endfunction

  function automatic longint saturate(input longint value);
    if (value < 0)
      return 0;
    if (value > SATURATED)
      return SATURATED;
    return value;
  endfunction

  function automatic longint larger(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint smaller(input longint a, input longint b);
    return (a < b) ? a : b;
  endfunction

  // count since the core reset at a copy edge in cycles from_cycle to to_cycle, unsaturated: low
  // holds the events that surely came before from_cycle, high those that may have come by to_cycle
  task automatic event_bounds(input int index, input longint from_cycle, input longint to_cycle,
                              output longint low, output longint high);
    longint last;
    longint first_edge;
    longint last_edge;
    longint a;
    longint b;
    low = 0;
    high = 0;
    case (index)
      0: foreach (accept_cycles[i]) begin
           if (accept_cycles[i] + 8 < from_cycle) low++;
           if (accept_cycles[i] <= to_cycle) high++;
         end
      1: foreach (cut_cycles[i]) begin
           if (cut_cycles[i] + 8 < from_cycle) low++;
           if (cut_cycles[i] <= to_cycle) high++;
         end
      2: foreach (ignored_cycles[i]) begin
           if (ignored_cycles[i] + 8 < from_cycle) low++;
           if (ignored_cycles[i] <= to_cycle) high++;
         end
      default: begin
        for (int i = 0; i < expect_count; i++) begin
          last = record_last(expect_main[i]);
          if (last - FRAME_BEATS + 1 < core_release)
            continue;
          case (index)
            3: begin a = expect_main[i][443:440]; b = expect_alt[i][443:440]; first_edge = last + 11; last_edge = last + 90; end
            4: begin a = expect_main[i][447:444]; b = expect_alt[i][447:444]; first_edge = last + 11; last_edge = last + 90; end
            5: begin a = expect_main[i][459:448]; b = expect_alt[i][459:448]; first_edge = last + 93; last_edge = last + 242; end
            6: begin
              a = (record_flags(expect_main[i]) & 1) != 0;
              b = a;
              first_edge = last + RELEASE_DELAY - 2;
              last_edge = last + RELEASE_DELAY + 4;
            end
            default: begin
              a = record_transfer[i] >= 0;
              b = a;
              first_edge = record_transfer[i];
              last_edge = record_transfer[i] + 8;
            end
          endcase
          if (record_choice(expect_main[i]) == 1)
            a = b;
          else if (record_choice(expect_main[i]) == 0)
            b = a;
          if (last_edge < from_cycle) low += smaller(a, b);
          if (first_edge <= to_cycle) high += larger(a, b);
        end
      end
    endcase
  endtask

  // cycles in which the copy of a SNAPSHOT write can fall: the core takes it at least two clk cycles
  // after the request toggle, and the acknowledge comes back through a two-flop synchronizer
  function automatic longint copy_from(input int slot);
    return core_cycle_at(clear_first[slot]) + 2;
  endfunction

  function automatic longint copy_to(input int slot);
    return core_cycle_at(clear_done[slot] - reg_period);
  endfunction

  task automatic clear_miss(input string message);
    section_wrong[section]++;
    if (section_first[section] == "")
      section_first[section] = message;
  endtask

  // a quiet round has no counter event near its copy, so the bounds give one value
  task automatic quiet_check(input longint from_cycle, input longint to_cycle, input string what);
    longint low;
    longint high;
    for (int k = 0; k < 8; k++) begin
      event_bounds(k, from_cycle, to_cycle, low, high);
      if (low != high)
        report_error($sformatf("%s: %s may count %0d..%0d at a quiet round, the case puts an event near the copy",
                               what, counter_name(k), low, high));
    end
  endtask

  // one counter read of a snapshot with or without clear
  task automatic account_read(input int index, input bit clear, input logic [31:0] data,
                              input longint from_cycle, input longint to_cycle, input string what);
    longint low;
    longint high;
    event_bounds(index, from_cycle, to_cycle, low, high);
    account_value(index, clear, data, low, high, from_cycle, to_cycle, what);
  endtask

  task automatic account_value(input int index, input bit clear, input logic [31:0] data, input longint low,
                               input longint high, input longint from_cycle, input longint to_cycle, input string what);
    longint least;
    longint most;
    longint value;
    least = saturate(low - known_high[index]);
    most = saturate(high - known_low[index]);
    value = longint'(data[15:0]);
    section_reads[section]++;
    if (data[31:16] != 16'h0000 || value < least || value > most) begin
      if (least == most)
        clear_miss($sformatf("%s (copy in cycles %0d..%0d): %s read %0d, expected %0d",
                             what, from_cycle, to_cycle, counter_name(index), data, least));
      else
        clear_miss($sformatf("%s (copy in cycles %0d..%0d): %s read %0d, expected %0d..%0d",
                             what, from_cycle, to_cycle, counter_name(index), data, least, most));
      // go on as if the counter had done what was asked, so the next rounds are judged on their own
      if (clear) begin
        known_low[index] = low;
        known_high[index] = high;
        noclear_last[index] = -1;
      end
      return;
    end
    if (clear && least == SATURATED)
      saturated_clears++;
    if (!clear && noclear_last[index] > value)
      clear_miss($sformatf("%s: %s read %0d after %0d with no clear between", what, counter_name(index), value,
                           noclear_last[index]));
    if (clear) begin
      known_low[index] = larger(known_low[index] + value, low);
      known_high[index] = (value == SATURATED) ? high : smaller(known_high[index] + value, high);
      noclear_last[index] = -1;
    end else begin
      if (value != SATURATED)
        known_low[index] = larger(known_low[index], low - value);
      known_high[index] = smaller(known_high[index], high - value);
      noclear_last[index] = value;
    end
  endtask

  // the first write of a pair takes a copy with clear that is never read
  task automatic account_unread(input int index, input longint from_cycle, input longint to_cycle);
    longint low;
    longint high;
    event_bounds(index, from_cycle, to_cycle, low, high);
    known_low[index] = larger(known_low[index], low);
    known_high[index] = larger(known_low[index], high);
    noclear_last[index] = -1;
  endtask

  task automatic clear_wait_bus(input string what);
    int limit;
    limit = 0;
    do begin
      @(negedge reg_clk);
      limit++;
    end while ((bus_busy || case_jobs.size() != 0) && limit < 400);
    if (limit >= 400)
      report_error($sformatf("%s: register requests still pending after 400 cycles", what));
  endtask

  function automatic longint edge_from(input real t);
    longint e;
    e = longint'($ceil((t - reg_phase) / reg_period));
    if (reg_edge_time(e) < t)
      e++;
    return e;
  endfunction

  task automatic queue_write(input logic [7:0] kind, input bit clear, input int slot);
    clear_acked[slot] = 1'b0;
    case_jobs.push_back(make_job(kind, 1'b1, 6'h04, snapshot_data(clear), slot));
  endtask

  task automatic queue_reads(input bit valid);
    for (int k = 0; k < 8; k++)
      case_jobs.push_back(make_job(JOB_CLEAR_READ, 1'b0, 6'(8 + k), $urandom, k));
    if (valid)
      case_jobs.push_back(make_job(JOB_CLEAR_VALID, 1'b0, 6'h04, $urandom, 0));
  endtask

  task automatic check_valid(input logic [31:0] expected, input string what);
    if (clear_valid != expected)
      clear_miss($sformatf("%s: SNAPSHOT read %08h, expected %08h", what, clear_valid, expected));
  endtask

  // frame phase of a copy: cycles from the last accepted sof to the write's first edge
  task automatic note_phase(input longint from_cycle, input longint to_cycle);
    longint sof;
    longint low;
    longint high;
    sof = -1;
    foreach (accept_cycles[i])
      if (accept_cycles[i] <= from_cycle)
        sof = accept_cycles[i];
    section_copies[section]++;
    if (sof >= 0 && from_cycle - sof < MIN_SPACING && !phase_seen[section][from_cycle - sof]) begin
      phase_seen[section][from_cycle - sof] = 1'b1;
      section_phases[section]++;
    end
    for (int k = 0; k < 8; k++) begin
      event_bounds(k, from_cycle, to_cycle, low, high);
      if (low != high)
        near_copy[section][k]++;
    end
  endtask

  // a register reset during a SNAPSHOT write with clear: the copy was taken before the core saw the
  // reset, or not at all, and the counts read afterwards show which
  task automatic register_outcome(input longint copy_first, input longint copy_last, input int slot,
                                  input bit later_clear, input string what);
    longint low_copy;
    longint high_copy;
    longint low;
    longint high;
    longint taken [0:7];
    longint earlier [0:7];
    bit match_before;
    bit match_taken;
    bit differ;
    match_before = 1'b1;
    match_taken = 1'b1;
    differ = 1'b0;
    for (int k = 0; k < 8; k++) begin
      event_bounds(k, copy_first, copy_last, low_copy, high_copy);
      event_bounds(k, copy_from(slot), copy_to(slot), low, high);
      if (low_copy != high_copy || low != high || known_low[k] != known_high[k])
        report_error($sformatf("%s: %s is not exact around the interrupted write, the case puts an event near it", what, counter_name(k)));
      taken[k] = low_copy;
      earlier[k] = known_low[k];
      section_reads[section]++;
      if (longint'(clear_reads[k]) != saturate(low - earlier[k]))
        match_before = 1'b0;
      if (longint'(clear_reads[k]) != saturate(low - taken[k]))
        match_taken = 1'b0;
      if (saturate(low - earlier[k]) != saturate(low - taken[k]))
        differ = 1'b1;
    end
    if (!differ)
      report_error($sformatf("%s: no counter counted before the interrupted write, so its two outcomes read the same", what));
    if (!match_before && !match_taken) begin
      string reads;
      string expected_before;
      string expected_taken;
      reads = "";
      expected_before = "";
      expected_taken = "";
      for (int k = 0; k < 8; k++) begin
        event_bounds(k, copy_from(slot), copy_to(slot), low, high);
        reads = {reads, $sformatf(" %0d", clear_reads[k][15:0])};
        expected_before = {expected_before, $sformatf(" %0d", saturate(low - earlier[k]))};
        expected_taken = {expected_taken, $sformatf(" %0d", saturate(low - taken[k]))};
      end
      for (int k = 0; k < 8; k++)
        clear_miss($sformatf("%s: counters read%s, expected%s (no copy before the reset) or%s (copy with clear before it)",
                             what, reads, expected_before, expected_taken));
    end else begin
      register_outcomes[match_taken ? 1 : 0]++;
      $display("note: %s: %s", what, match_taken ? "the copy with clear was taken before the core saw the reset"
                                                 : "no copy was taken before the core saw the reset");
    end
    for (int k = 0; k < 8; k++) begin
      event_bounds(k, copy_from(slot), copy_to(slot), low, high);
      if (later_clear) begin
        known_low[k] = low;
        known_high[k] = low;
      end else if (match_taken || (!match_before && !match_taken)) begin
        known_low[k] = taken[k];
        known_high[k] = taken[k];
      end
      noclear_last[k] = -1;
    end
  endtask

  function automatic bit epoch_record(input int i);
    return record_last(expect_main[i]) - FRAME_BEATS + 1 >= core_release;
  endfunction

  function automatic int record_class(input int i);
    return record_index(expect_main[i]) % 2;
  endfunction

  // first reg_clk edge from the given one whose core cycle is an offset after the last beat of a
  // codeword: for a probe the middle of the wider class's range or one more, for the aligned clear
  // an offset that the probes fixed
  task automatic aligned_edge(input longint from_edge, input bit aligned, output longint e, output int record,
                              output int class_index, output longint offset);
    longint c;
    longint candidate [0:3];
    int candidate_class [0:3];
    int candidates;
    int wider;
    wider = (edge_offset_high[1] - edge_offset_low[1] > edge_offset_high[0] - edge_offset_low[0]) ? 1 : 0;
    candidates = 0;
    for (int k = 0; k < 2; k++) begin
      if (aligned && edge_offset_low[k] == edge_offset_high[k]) begin
        candidate[candidates] = edge_offset_low[k];
        candidate_class[candidates] = k;
        candidates++;
      end
      if (!aligned && k == wider)
        for (int step = 0; step < 2; step++)
          if ((edge_offset_low[k] + edge_offset_high[k] + 1) / 2 + step <= edge_offset_high[k]) begin
            candidate[candidates] = (edge_offset_low[k] + edge_offset_high[k] + 1) / 2 + step;
            candidate_class[candidates] = k;
            candidates++;
          end
    end
    e = from_edge;
    record = -1;
    class_index = 0;
    offset = 0;
    for (int tries = 0; tries < 400 && record < 0; tries++) begin
      c = core_cycle_at(reg_edge_time(e));
      for (int i = 0; i < expect_count && record < 0; i++)
        for (int n = 0; n < candidates && record < 0; n++)
          if (epoch_record(i) && record_class(i) == candidate_class[n] && record_last(expect_main[i]) + candidate[n] == c) begin
            record = i;
            class_index = candidate_class[n];
            offset = candidate[n];
          end
      if (record < 0)
        e++;
    end
  endtask

  // LDPC count since the core reset of the codewords whose increment comes before a copy whose
  // write has its first edge in the given cycle
  task automatic counted_before(input longint first_cycle, output longint total, output bit exact);
    longint last;
    int class_index;
    total = 0;
    exact = 1'b1;
    for (int i = 0; i < expect_count; i++) begin
      if (!epoch_record(i))
        continue;
      last = record_last(expect_main[i]);
      class_index = record_class(i);
      if (last + edge_offset_high[class_index] < first_cycle)
        total += longint'(expect_main[i][459:448]);
      else if (last + edge_offset_low[class_index] < first_cycle)
        exact = 1'b0;
    end
  endtask

  // a read without clear shows which codewords' LDPC increments came before the copy
  task automatic narrow_offset(input longint first_cycle, input logic [31:0] data, input string what);
    longint target;
    longint sum;
    longint bound;
    int prefix_first;
    int prefix_last;
    int position;
    int counted;
    int uncounted;
    int index [$];
    if (data[15:0] == 16'hFFFF || known_low[5] != known_high[5])
      return;
    target = longint'(data[15:0]) + known_low[5];
    for (int i = 0; i < expect_count; i++)
      if (epoch_record(i))
        index.push_back(i);
    sum = 0;
    prefix_first = -1;
    prefix_last = -1;
    for (position = 0; position <= index.size(); position++) begin
      if (sum == target) begin
        if (prefix_first < 0)
          prefix_first = position;
        prefix_last = position;
      end
      if (position < index.size())
        sum += longint'(expect_main[index[position]][459:448]);
    end
    if (prefix_first < 0) begin
      report_error($sformatf("%s: LDPC_CORRECTED read %0d matches no set of finished codewords", what, data[15:0]));
      return;
    end
    probes++;

    // codewords finish in arrival order, so the counted ones are the first of the epoch; the last
    // counted and the first uncounted codeword of each class bound that class's offset
    for (int k = 0; k < 2; k++) begin
      counted = -1;
      uncounted = -1;
      for (position = 0; position < index.size(); position++)
        if (record_class(index[position]) == k) begin
          if (position < prefix_first)
            counted = index[position];
          else if (position >= prefix_last && uncounted < 0)
            uncounted = index[position];
        end
      if (counted >= 0) begin
        bound = first_cycle - 1 - record_last(expect_main[counted]);
        if (bound < edge_offset_high[k])
          edge_offset_high[k] = bound;
      end
      if (uncounted >= 0) begin
        bound = first_cycle - record_last(expect_main[uncounted]);
        if (bound > edge_offset_low[k])
          edge_offset_low[k] = bound;
      end
    end
    $display("note: %s: LDPC increment at %0d..%0d cycles after the last beat of even codewords and %0d..%0d of odd ones, less the copy delay",
             what, edge_offset_low[0], edge_offset_high[0], edge_offset_low[1], edge_offset_high[1]);
    for (int k = 0; k < 2; k++)
      if (edge_offset_low[k] > edge_offset_high[k]) begin
        report_error($sformatf("%s: LDPC increments of %s codewords keep no single offset from the last beat", what,
                               k ? "odd" : "even"));
        edge_offset_low[k] = OFFSET_FIRST;
        edge_offset_high[k] = OFFSET_LAST;
      end
  endtask

  task automatic clear_round(input longint cycle, input logic [31:0] data);
    int kind;
    bit clear;
    bit second;
    int offset;
    bit sweep;
    bit quiet;
    longint e;
    longint reset_start;
    longint release_cycle;
    longint low;
    longint high;
    longint offset_cycles;
    int class_index;
    bit exact;
    int record;
    logic [31:0] word;
    string what;
    kind = int'(data[3:0]);
    clear = data[4];
    second = data[5];
    offset = int'(data[11:8]);
    section = int'(data[23:16]) % SECTIONS;
    sweep = data[24];
    quiet = data[25];

    // each round starts on the first reg_clk edge at or after its cycle
    while (bus_busy || case_jobs.size() != 0)
      @(negedge reg_clk);
    e = edge_from(core_edge_time(cycle));
    if (e <= reg_edge) begin
      if (kind != ROUND_PROBE)
        $display("note: counter clear round of cycle %0d starts late, at core cycle %0d", cycle,
                 core_cycle_at(reg_edge_time(reg_edge + 1)));
      e = reg_edge + 1;
    end
    // a probe splits the wider offset range, the aligned clear uses an offset the probes fixed
    if (kind == ROUND_PROBE || kind == ROUND_ALIGNED) begin
      aligned_edge(e, kind == ROUND_ALIGNED, e, record, class_index, offset_cycles);
      if (record < 0) begin
        report_error($sformatf("counter clear round of cycle %0d: no reg_clk edge at the LDPC increment offset (even %0d..%0d, odd %0d..%0d)",
                               cycle, edge_offset_low[0], edge_offset_high[0], edge_offset_low[1], edge_offset_high[1]));
        e = reg_edge + 1;
      end
    end
    while (reg_edge < e - 1)
      @(negedge reg_clk);
    present_not_before = e;
    what = $sformatf("%s, round at cycle %0d", section_name(section), core_cycle_at(reg_edge_time(e)));

    case (kind)
      ROUND_SNAPSHOT: begin
        queue_write(JOB_CLEAR_WRITE, clear, 0);
        queue_reads(!sweep);
        clear_wait_bus(what);
        if (quiet)
          quiet_check(copy_from(0), copy_to(0), what);
        if (sweep && clear)
          note_phase(copy_from(0), copy_to(0));
        for (int k = 0; k < 8; k++)
          account_read(k, clear, clear_reads[k], copy_from(0), copy_to(0), what);
        if (!sweep)
          check_valid(32'h1, what);
      end

      ROUND_PAIR: begin
        queue_write(JOB_CLEAR_WRITE, clear, 0);
        queue_write(JOB_CLEAR_WRITE, second, 1);
        queue_reads(1'b1);
        clear_wait_bus(what);
        if (clear_first_edge[1] != clear_done_edge[0] + 1)
          report_error($sformatf("%s: second write presented at reg edge %0d, the first was acknowledged at %0d",
                                 what, clear_first_edge[1], clear_done_edge[0]));
        pair_rounds[{clear, second}]++;
        if (clear) begin
          bit between;
          between = 1'b0;
          for (int k = 0; k < 8; k++) begin
            event_bounds(k, copy_from(1), copy_to(0), low, high);
            if (low > high)
              between = 1'b1;
          end
          if (between)
            pair_between[{clear, second}]++;
          for (int k = 0; k < 8; k++)
            account_unread(k, copy_from(0), copy_to(0));
        end
        for (int k = 0; k < 8; k++)
          account_read(k, second, clear_reads[k], copy_from(1), copy_to(1), what);
        check_valid(32'h1, what);
      end

      ROUND_REGISTER_HELD: begin
        what = $sformatf("%s, request held, reset %0d cycles after it", what, offset);
        sweep_reg_reset_edge = e + offset;
        sweep_reg_reset_length = REG_RESET_MIN;
        queue_write(JOB_CLEAR_WRITE, 1'b1, 0);
        clear_wait_bus(what);
        if (clear_first_edge[0] != reg_release_edge || clear_done_edge[0] <= reg_release_edge)
          report_error($sformatf("%s: the held write was acknowledged at reg edge %0d, not served as a new transfer from the release at %0d",
                                 what, clear_done_edge[0], reg_release_edge));
        queue_reads(1'b1);
        clear_wait_bus(what);
        register_outcome(core_cycle_at(reg_edge_time(e)) + 2, core_cycle_at(reg_edge_time(e + offset + REG_RESET_MIN)),
                         0, 1'b1, what);
        check_valid(32'h1, what);
      end

      ROUND_REGISTER_DROPPED: begin
        what = $sformatf("%s, request dropped, reset %0d cycles after it", what, offset);
        sweep_reg_reset_edge = e + offset;
        sweep_reg_reset_length = REG_RESET_MIN;
        queue_write(JOB_CLEAR_DROP, 1'b1, 0);
        clear_wait_bus(what);
        if (clear_acked[0])
          report_error($sformatf("%s: the write was acknowledged at reg edge %0d, before the register reset ended the transfer",
                                 what, clear_done_edge[0]));
        present_not_before = e + offset + REG_RESET_MIN;
        queue_write(JOB_CLEAR_WRITE, 1'b0, 1);
        queue_reads(1'b1);
        clear_wait_bus(what);
        if (clear_first_edge[1] != reg_release_edge)
          report_error($sformatf("%s: the write after the reset was first sampled at reg edge %0d, the reset ended at %0d",
                                 what, clear_first_edge[1], reg_release_edge));
        register_outcome(core_cycle_at(reg_edge_time(e)) + 2, core_cycle_at(reg_edge_time(e + offset + REG_RESET_MIN)),
                         1, 1'b0, what);
        check_valid(32'h1, what);
      end

      ROUND_REGISTER_IDLE: begin
        what = {what, ", bus idle"};
        sweep_reg_reset_edge = e;
        sweep_reg_reset_length = REG_RESET_MIN;
        present_not_before = e + REG_RESET_MIN;
        queue_write(JOB_CLEAR_WRITE, 1'b0, 0);
        queue_reads(1'b1);
        clear_wait_bus(what);
        if (clear_first_edge[0] != reg_release_edge)
          report_error($sformatf("%s: the write after the reset was first sampled at reg edge %0d, the reset ended at %0d",
                                 what, clear_first_edge[0], reg_release_edge));
        quiet_check(copy_from(0), copy_to(0), what);
        for (int k = 0; k < 8; k++)
          account_read(k, 1'b0, clear_reads[k], copy_from(0), copy_to(0), what);
        check_valid(32'h1, what);
      end

      ROUND_CORE: begin
        queue_write(JOB_CLEAR_WRITE, 1'b1, 0);
        reset_start = cycle;
        word = stim_at(reset_start);
        while (reset_start < stim_count && word[31]) begin
          reset_start++;
          word = stim_at(reset_start);
        end
        release_cycle = reset_start;
        while (release_cycle < stim_count && !word[31]) begin
          release_cycle++;
          word = stim_at(release_cycle);
        end
        e = edge_from(core_edge_time(release_cycle) + 0.001);

        // the next write waits in the queue, so it goes out in the first cycle after rst_n rises
        // even if the first is acknowledged only just before
        while (!bus_busy)
          @(negedge reg_clk);
        present_not_before = e;
        queue_write(JOB_CLEAR_WRITE, 1'b1, 1);
        queue_reads(1'b1);
        clear_wait_bus(what);
        $display("note: %s: rst_n low from cycle %0d, %0d cycles after the write's first edge, write acknowledged at cycle %0d",
                 what, reset_start, reset_start - core_cycle_at(clear_first[0]), core_cycle_at(clear_done[0]));
        if (clear_first_edge[1] != e)
          report_error($sformatf("%s: the write after the core reset was first sampled at reg edge %0d, not at %0d, the first after rst_n rose",
                                 what, clear_first_edge[1], e));
        for (int k = 0; k < 8; k++) begin
          section_reads[section]++;
          if (clear_reads[k] != 32'h0)
            clear_miss($sformatf("%s: %s read %0d after the core reset, expected 0", what, counter_name(k), clear_reads[k]));
          known_low[k] = 0;
          known_high[k] = 0;
          noclear_last[k] = -1;
        end
        check_valid(32'h0, what);
      end

      ROUND_PROBE: begin
        queue_write(JOB_CLEAR_WRITE, 1'b0, 0);
        queue_reads(1'b0);
        clear_wait_bus(what);
        for (int k = 0; k < 8; k++)
          account_read(k, 1'b0, clear_reads[k], copy_from(0), copy_to(0), what);
        narrow_offset(core_cycle_at(clear_first[0]), clear_reads[5], what);
      end

      // the copy edge falls on the LDPC increment of a codeword while the counter is at 0xFFFF, so
      // that increment must go into the cleared counter
      ROUND_ALIGNED: begin
        if (record < 0)
          report_error($sformatf("%s: %0d probes did not fix the LDPC increment edge, so the clear is not on it", what, probes));
        queue_write(JOB_CLEAR_WRITE, 1'b1, 0);
        queue_reads(1'b0);
        clear_wait_bus(what);
        if (record >= 0)
          $display("note: %s: copy on the LDPC increment of the codeword with its last beat at cycle %0d (%0d corrections)",
                   what, record_last(expect_main[record]), expect_main[record][459:448]);
        counted_before(core_cycle_at(clear_first[0]), low, exact);
        if (!exact)
          report_error($sformatf("%s: the probes leave open which LDPC increments came before the copy", what));
        if (saturate(low - known_high[5]) != SATURATED)
          report_error($sformatf("%s: LDPC_CORRECTED holds %0d, not 0xFFFF, at the clear", what, low - known_high[5]));
        for (int k = 0; k < 8; k++)
          if (k == 5)
            account_value(k, 1'b1, clear_reads[k], low, low, copy_from(0), copy_to(0), what);
          else
            account_read(k, 1'b1, clear_reads[k], copy_from(0), copy_to(0), what);
      end

      default:
        report_error($sformatf("regs.hex: counter clear round of cycle %0d has kind %0d", cycle, kind));
    endcase
    present_not_before = -1;
  endtask

  task automatic run_clear_plan();
    for (int k = 0; k < 8; k++) begin
      known_low[k] = 0;
      known_high[k] = 0;
      noclear_last[k] = -1;
    end
    for (int i = 0; i < regs_count; i++)
      if (regs[i][79:72] == OP_CLEAR)
        clear_round(longint'(regs[i][111:80]), regs[i][63:32]);
    clear_plan_done = 1'b1;
  endtask

  task automatic clear_final_checks();
    section = 0;
    for (int k = 0; k < 8; k++)
      account_read(k, 1'b0, final_reads[k], core_cycle_at(final_write_first) + 2,
                   core_cycle_at(final_write_done - reg_period), "final snapshot");

    for (int s = 0; s < SECTIONS; s++) begin
      if (section_reads[s] == 0)
        continue;
      $display("clear section %0d, %s: %0d counter reads, %0d outside the expected range", s, section_name(s),
               section_reads[s], section_wrong[s]);
      if (section_wrong[s] != 0)
        report_error($sformatf("%s: %0d of %0d counter reads outside the expected range, first: %s", section_name(s),
                               section_wrong[s], section_reads[s], section_first[s]));
    end

    // every phase of the frame had a copy with clear, so each counter's increment met a clear edge
    for (int s = 1; s <= 2; s++) begin
      string counts;
      counts = "";
      for (int k = 0; k < 8; k++)
        counts = {counts, $sformatf(" %0d", near_copy[s][k])};
      $display("clear section %0d: %0d copies with clear at %0d of %0d frame phases, copies with an event of each counter possible inside:%s",
               s, section_copies[s], section_phases[s], MIN_SPACING, counts);
      if (section_phases[s] != MIN_SPACING)
        report_error($sformatf("%s: copies with clear at only %0d of %0d frame phases", section_name(s), section_phases[s], MIN_SPACING));
    end

    // the clear bit of the second write shows only if an event falls between the two copies
    for (int order = 0; order < 4; order++) begin
      $display("clear pairs %s: %0d rounds, %0d with an event surely between the copies", pair_name(order),
               pair_rounds[order], pair_between[order]);
      if (pair_rounds[order] == 0 || (order >= 2 && pair_between[order] == 0))
        report_error($sformatf("pairs %s: %0d rounds, %0d with an event between the copies", pair_name(order),
                               pair_rounds[order], pair_between[order]));
    end
    $display("clear register resets: %0d without a copy before the core saw the reset, %0d with one",
             register_outcomes[0], register_outcomes[1]);
    $display("clear at saturation: %0d counter reads of 0xFFFF with clear, LDPC increment edge found by %0d probes", saturated_clears, probes);
    if (saturated_clears == 0)
      report_error("no counter was cleared at 0xFFFF");
  endtask

  // main
  initial begin
    int wait_limit;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    case_dir = {source_root(), "/tests/cases/", test_name};
    protocol_exercise = (test_name == "registers");
    if (test_name == "counter_clear")
      own_traffic = 1'b0;

    // reset_both starts from whatever state random traffic leaves; 1000 cycles keep the reg_clk phase
    if (test_name == "reset_both")
      case_origin = 1000;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      variant_seen[i] = -1;
      record_transfer[i] = -1;
    end
    for (int i = 0; i < 8; i++)
      final_reads[i] = -1;

    load_case();
    core_step();
    reg_step();

    fork
      begin
        #((case_origin + end_cycle + 200000) * clk_period);
        report_error($sformatf("watchdog: run not finished by case cycle %0d", case_cycle()));
        finish_run();
      end
    join_none
    if (test_name == "counter_clear")
      fork
        run_clear_plan();
      join_none

    // a polled loop, because Verilator splits a wait on this function's value into code it cannot compile
    while (case_cycle() < end_cycle || (test_name == "counter_clear" && !clear_plan_done))
      @(negedge clk);

    // wait for the case operations, then read the final counters
    wait_limit = 0;
    while ((op_next < regs_count || case_jobs.size() != 0 || bus_busy) && wait_limit < 2000) begin
      @(negedge reg_clk);
      wait_limit++;
    end
    if (wait_limit >= 2000)
      report_error("register operations still pending at the end of the run");
    own_jobs.delete();
    final_requested = 1'b1;
    case_jobs.push_back(make_job(JOB_FINAL_WRITE, 1'b1, 6'h04, snapshot_data(1'b0), 0));
    for (int i = 0; i < 8; i++)
      case_jobs.push_back(make_job(JOB_FINAL_READ, 1'b0, 6'(8 + i), $urandom, i));
    case_jobs.push_back(make_job(JOB_CHECK_READ, 1'b0, 6'h04, $urandom, 0));
    wait_limit = 0;
    while ((case_jobs.size() != 0 || bus_busy) && wait_limit < 2000) begin
      @(negedge reg_clk);
      wait_limit++;
    end
    if (final_reads_done != 8)
      report_error("final counter reads did not complete");

    final_checks();
    final_requested = 1'b0;
    if (test_name == "reset_core" || test_name == "reset_reg" || test_name == "reset_both")
      run_sweep();
    $display("summary: %0d frames sent, %0d dropped, %0d with checked latency (worst %0d), %0d register requests (worst %0d cycles, threshold writes %0d, %0d counter reads in core reset), %0d sweep steps with %0d codewords",
             frames_sent, frames_dropped, latency_frames, latency_worst, jobs_done, request_worst, write_worst,
             reads_in_core_reset, sweep_iterations, sweep_frames_checked);
    if (test_name == "workload") begin
      if (frame_ends >= 2) begin
        real mean;
        mean = real'(last_frame_end - first_frame_end) / real'(frame_ends - 1);
        if (mean == $floor(mean))
          $display("FIGURE frame_cycles %0d", longint'(mean));
        else
          $display("FIGURE frame_cycles %0.2f", mean);
      end else
        report_error("workload: fewer than two frames left the port");
      if (latency_frames > 0)
        $display("FIGURE latency_cycles %0d", latency_worst);
      else
        report_error("workload: no frame with checked latency");
    end
    finish_run();
  end

endmodule
