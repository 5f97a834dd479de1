module fec_slice (
  input         clk,
  input         rst_n,

  input  [27:0] sym_data,
  input         sym_valid,
  input         sym_sof,

  output [15:0] pay_data,
  output        pay_valid,
  output        pay_last,
  output [7:0]  pay_status,
  input         pay_ready,

  input         reg_clk,
  input         reg_rst_n,
  input         reg_req,
  input         reg_we,
  input  [5:0]  reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,

  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  // core reset tree
  // the pin register and four stages: a sym_sof sampled on the fourth edge after the first edge
  // that samples rst_n high reaches sym_input in the cycle its reset leaf goes high
  (* keep = "true" *) reg       core_reset_pin;
  (* keep = "true" *) reg       core_reset_trunk;
  (* keep = "true" *) reg [1:0] core_reset_branch;
  (* keep = "true" *) reg [3:0] core_reset_region;

  (* keep = "true" *) reg input_reset_n;
  (* keep = "true" *) reg deinterleaver_reset_n;
  (* keep = "true" *) reg symbol_buffer_reset_n;
  (* keep = "true" *) reg syndrome_reset_n;
  (* keep = "true" *) reg solver_reset_n;
  (* keep = "true" *) reg chien_reset_n;
  (* keep = "true" *) reg reslicer_reset_n;
  (* keep = "true" *) reg llr_buffer_reset_n;
  (* keep = "true" *) reg ldpc_reset_n;
  (* keep = "true" *) reg payload_reset_n;
  (* keep = "true" *) reg counters_reset_n;
  (* keep = "true" *) reg sync_core_reset_n;

  always @(posedge clk) begin
    core_reset_pin <= rst_n;
    core_reset_trunk <= core_reset_pin;
    core_reset_branch <= {2{core_reset_trunk}};
    core_reset_region <= {{2{core_reset_branch[1]}}, {2{core_reset_branch[0]}}};

    input_reset_n <= core_reset_region[0];
    deinterleaver_reset_n <= core_reset_region[0];
    symbol_buffer_reset_n <= core_reset_region[1];
    syndrome_reset_n <= core_reset_region[1];
    solver_reset_n <= core_reset_region[1];
    chien_reset_n <= core_reset_region[1];
    reslicer_reset_n <= core_reset_region[1];
    llr_buffer_reset_n <= core_reset_region[1];
    ldpc_reset_n <= core_reset_region[2];
    payload_reset_n <= core_reset_region[3];
    counters_reset_n <= core_reset_region[3];
    sync_core_reset_n <= core_reset_region[3];
  end

  // register reset tree
  // one stage after the pin register keeps reg_ack low from the third reg_clk edge of a reset
  (* keep = "true" *) reg register_reset_pin;
  (* keep = "true" *) reg block_reset_n;
  (* keep = "true" *) reg sync_register_reset_n;

  always @(posedge reg_clk) begin
    register_reset_pin <= reg_rst_n;
    block_reset_n <= register_reset_pin;
    sync_register_reset_n <= register_reset_pin;
  end

  // input pin registers
  reg [27:0] sym_data_pin;
  reg        sym_valid_pin;
  reg        sym_sof_pin;
  reg        reg_req_pin;
  reg        reg_we_pin;
  reg [5:0]  reg_addr_pin;
  reg [31:0] reg_wdata_pin;

  always @(posedge clk) begin
    sym_data_pin <= sym_data;
    sym_valid_pin <= sym_valid;
    sym_sof_pin <= sym_sof;
  end

  always @(posedge reg_clk) begin
    reg_req_pin <= reg_req;
    reg_we_pin <= reg_we;
    reg_addr_pin <= reg_addr;
    reg_wdata_pin <= reg_wdata;
  end

  // symbol input
  wire        beat_valid;
  wire [5:0]  beat_index;
  wire [27:0] beat_data;
  wire        beat_erased;
  wire        frame_done;
  wire        count_accepted;
  wire        count_cut;
  wire        count_ignored;

  sym_input symbol_input (
    .clk            (clk),
    .rst_n          (input_reset_n),
    .in_data        (sym_data_pin),
    .in_valid       (sym_valid_pin),
    .in_sof         (sym_sof_pin),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .beat_erased    (beat_erased),
    .frame_done     (frame_done),
    .count_accepted (count_accepted),
    .count_cut      (count_cut),
    .count_ignored  (count_ignored)
  );

  // deinterleaver
  wire        codeword_valid;
  wire [5:0]  codeword_index;
  wire [27:0] codeword_data;
  wire        codeword_startup;
  wire        codeword_input_error;

  deinterleaver deinterleave (
    .clk             (clk),
    .rst_n           (deinterleaver_reset_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .beat_erased     (beat_erased),
    .out_valid       (codeword_valid),
    .out_index       (codeword_index),
    .out_data        (codeword_data),
    .out_startup     (codeword_startup),
    .out_input_error (codeword_input_error)
  );

  // symbol-metric buffer and threshold sets
  wire [5:0]  threshold_slice;
  wire [17:0] threshold_inner;
  wire [17:0] threshold_outer;
  wire [5:0]  front_slice;
  wire        locator_valid;
  wire [27:0] buffered_symbols;
  wire [5:0]  buffered_slice;
  wire [17:0] buffered_inner;
  wire [17:0] buffered_outer;
  wire        buffered_startup;
  wire        buffered_input_error;

  symbol_buffer symbols (
    .clk              (clk),
    .rst_n            (symbol_buffer_reset_n),
    .in_valid         (codeword_valid),
    .in_index         (codeword_index),
    .in_data          (codeword_data),
    .in_startup       (codeword_startup),
    .in_input_error   (codeword_input_error),
    .threshold_slice  (threshold_slice),
    .threshold_inner  (threshold_inner),
    .threshold_outer  (threshold_outer),
    .front_slice      (front_slice),
    .read_start       (locator_valid),
    .read_data        (buffered_symbols),
    .read_slice       (buffered_slice),
    .read_inner       (buffered_inner),
    .read_outer       (buffered_outer),
    .read_startup     (buffered_startup),
    .read_input_error (buffered_input_error)
  );

  // bch decoder
  wire       syndrome_valid;
  wire [8:0] syndrome_1;
  wire [8:0] syndrome_3;
  wire [8:0] syndrome_5;

  bch_syndrome syndromes (
    .clk            (clk),
    .rst_n          (syndrome_reset_n),
    .beat_valid     (codeword_valid),
    .beat_index     (codeword_index),
    .beat_data      (codeword_data),
    .threshold      (front_slice),
    .syndrome_valid (syndrome_valid),
    .syndrome_1     (syndrome_1),
    .syndrome_3     (syndrome_3),
    .syndrome_5     (syndrome_5)
  );

  wire [8:0] locator_0;
  wire [8:0] locator_1;
  wire [8:0] locator_2;
  wire [8:0] locator_3;
  wire [1:0] locator_degree;
  wire       locator_fail;

  bch_solver solver (
    .clk            (clk),
    .rst_n          (solver_reset_n),
    .scan_en        (scan_en),
    .syndrome_valid (syndrome_valid),
    .syndrome_1     (syndrome_1),
    .syndrome_3     (syndrome_3),
    .syndrome_5     (syndrome_5),
    .locator_valid  (locator_valid),
    .locator_0      (locator_0),
    .locator_1      (locator_1),
    .locator_2      (locator_2),
    .locator_3      (locator_3),
    .locator_degree (locator_degree),
    .locator_fail   (locator_fail)
  );

  wire       flip_valid;
  wire [5:0] flip_index;
  wire [3:0] flip;
  wire       search_done;
  wire       search_fail;
  wire [1:0] search_count;

  bch_chien chien (
    .clk            (clk),
    .rst_n          (chien_reset_n),
    .scan_en        (scan_en),
    .locator_valid  (locator_valid),
    .locator_0      (locator_0),
    .locator_1      (locator_1),
    .locator_2      (locator_2),
    .locator_3      (locator_3),
    .locator_degree (locator_degree),
    .locator_fail   (locator_fail),
    .flip_valid     (flip_valid),
    .flip_index     (flip_index),
    .flip           (flip),
    .search_done    (search_done),
    .search_fail    (search_fail),
    .search_count   (search_count)
  );

  // reslicer
  wire        lsb_valid;
  wire [5:0]  lsb_index;
  wire [3:0]  lsb_corrected;
  wire [3:0]  lsb_flip;
  wire        bch_done;
  wire        bch_fail;
  wire [1:0]  bch_count;
  wire        status_input_error;
  wire        status_startup;
  wire        llr_write_en;
  wire [5:0]  llr_write_addr;
  wire [63:0] llr_write_mask;
  wire [63:0] llr_write_data;

  reslicer reslice (
    .clk                 (clk),
    .rst_n               (reslicer_reset_n),
    .flip_valid          (flip_valid),
    .flip_index          (flip_index),
    .flip                (flip),
    .symbols             (buffered_symbols),
    .threshold_slice     (buffered_slice),
    .threshold_inner     (buffered_inner),
    .threshold_outer     (buffered_outer),
    .search_done         (search_done),
    .search_fail         (search_fail),
    .search_count        (search_count),
    .context_startup     (buffered_startup),
    .context_input_error (buffered_input_error),
    .lsb_valid           (lsb_valid),
    .lsb_index           (lsb_index),
    .lsb_corrected       (lsb_corrected),
    .lsb_flip            (lsb_flip),
    .bch_done            (bch_done),
    .bch_fail            (bch_fail),
    .bch_count           (bch_count),
    .status_input_error  (status_input_error),
    .status_startup      (status_startup),
    .llr_write_en        (llr_write_en),
    .llr_write_addr      (llr_write_addr),
    .llr_write_mask      (llr_write_mask),
    .llr_write_data      (llr_write_data)
  );

  // channel-llr buffer
  wire        llr_word_ready;
  wire [5:0]  llr_word_addr;
  wire        llr_read_en;
  wire [5:0]  llr_read_addr;
  wire [63:0] llr_read_data;

  llr_buffer llr_store (
    .clk            (clk),
    .rst_n          (llr_buffer_reset_n),
    .write_en       (llr_write_en),
    .write_addr     (llr_write_addr),
    .write_mask     (llr_write_mask),
    .write_data     (llr_write_data),
    .llr_word_ready (llr_word_ready),
    .llr_word_addr  (llr_word_addr),
    .llr_read_en    (llr_read_en),
    .llr_read_addr  (llr_read_addr),
    .llr_read_data  (llr_read_data)
  );

  // ldpc decoder
  wire         ldpc_done;
  wire [191:0] ldpc_decision;
  wire [8:0]   ldpc_corrected;

  ldpc_decoder ldpc (
    .clk            (clk),
    .rst_n          (ldpc_reset_n),
    .scan_en        (scan_en),
    .llr_word_ready (llr_word_ready),
    .llr_word_addr  (llr_word_addr),
    .llr_read_en    (llr_read_en),
    .llr_read_addr  (llr_read_addr),
    .llr_read_data  (llr_read_data),
    .ldpc_done      (ldpc_done),
    .ldpc_decision  (ldpc_decision),
    .ldpc_corrected (ldpc_corrected)
  );

  // payload output, its skid registers drive the pay_* pins
  wire count_dropped;
  wire count_sent;

  payload_out payload (
    .clk                (clk),
    .rst_n              (payload_reset_n),
    .scan_en            (scan_en),
    .frame_done         (frame_done),
    .lsb_valid          (lsb_valid),
    .lsb_index          (lsb_index),
    .lsb_corrected      (lsb_corrected),
    .lsb_flip           (lsb_flip),
    .bch_done           (bch_done),
    .bch_fail           (bch_fail),
    .status_input_error (status_input_error),
    .status_startup     (status_startup),
    .ldpc_done          (ldpc_done),
    .ldpc_decision      (ldpc_decision),
    .pay_ready          (pay_ready),
    .pay_data           (pay_data),
    .pay_valid          (pay_valid),
    .pay_last           (pay_last),
    .pay_status         (pay_status),
    .count_dropped      (count_dropped),
    .count_sent         (count_sent)
  );

  // error counters
  wire         snapshot_copy;
  wire         counter_clear;
  wire [127:0] snapshot;

  error_counters counters (
    .clk            (clk),
    .rst_n          (counters_reset_n),
    .scan_en        (scan_en),
    .count_accepted (count_accepted),
    .count_cut      (count_cut),
    .count_ignored  (count_ignored),
    .bch_done       (bch_done),
    .bch_fail       (bch_fail),
    .bch_count      (bch_count),
    .ldpc_done      (ldpc_done),
    .ldpc_corrected (ldpc_corrected),
    .count_dropped  (count_dropped),
    .count_sent     (count_sent),
    .snapshot_copy  (snapshot_copy),
    .counter_clear  (counter_clear),
    .snapshot       (snapshot)
  );

  // register port, its ack and read data registers drive the reg_* outputs
  wire [5:0]  register_slice;
  wire [17:0] register_inner;
  wire [17:0] register_outer;
  wire        threshold_write;
  wire        threshold_busy;
  wire        threshold_done;
  wire        snapshot_write;
  wire        snapshot_busy;
  wire        snapshot_done;
  wire        snapshot_valid;
  wire [2:0]  counter_index;
  wire [15:0] counter_data;

  reg_block registers (
    .reg_clk         (reg_clk),
    .reg_rst_n       (block_reset_n),
    .request         (reg_req_pin),
    .write           (reg_we_pin),
    .address         (reg_addr_pin),
    .write_data      (reg_wdata_pin),
    .acknowledge     (reg_ack),
    .read_data       (reg_rdata),
    .register_slice  (register_slice),
    .register_inner  (register_inner),
    .register_outer  (register_outer),
    .threshold_write (threshold_write),
    .threshold_busy  (threshold_busy),
    .threshold_done  (threshold_done),
    .snapshot_write  (snapshot_write),
    .snapshot_busy   (snapshot_busy),
    .snapshot_done   (snapshot_done),
    .snapshot_valid  (snapshot_valid),
    .counter_index   (counter_index),
    .counter_data    (counter_data)
  );

  reg_sync crossing (
    .clk             (clk),
    .rst_n           (sync_core_reset_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (sync_register_reset_n),
    .register_slice  (register_slice),
    .register_inner  (register_inner),
    .register_outer  (register_outer),
    .threshold_write (threshold_write),
    .threshold_busy  (threshold_busy),
    .threshold_done  (threshold_done),
    .snapshot_write  (snapshot_write),
    .snapshot_clear_data (reg_wdata_pin[0]),
    .snapshot_busy   (snapshot_busy),
    .snapshot_done   (snapshot_done),
    .snapshot_valid  (snapshot_valid),
    .counter_index   (counter_index),
    .counter_data    (counter_data),
    .threshold_slice (threshold_slice),
    .threshold_inner (threshold_inner),
    .threshold_outer (threshold_outer),
    .snapshot_copy   (snapshot_copy),
    .counter_clear   (counter_clear),
    .snapshot        (snapshot)
  );

  // scan chains are stitched by the flow
  assign scan_out = 16'd0;

endmodule
