module llr_pair (
  input         clk,
  input         rst_n,
  input         write_en,
  input  [5:0]  write_addr,
  input  [63:0] write_mask,
  input  [63:0] write_data,
  input  [63:0] idle_data,
  input         read_en,
  input  [5:0]  read_addr
);

  // the second copy sees other write data whenever write_en is low
  wire [63:0] data [2];

  assign data[0] = write_data;
  assign data[1] = write_en ? write_data : idle_data;

  wire        word_ready [2];
  wire [5:0]  word_addr [2];
  wire [63:0] read_data [2];

  for (genvar copy = 0; copy < 2; copy++) begin : buffer
    llr_buffer store (
      .clk            (clk),
      .rst_n          (rst_n),
      .write_en       (write_en),
      .write_addr     (write_addr),
      .write_mask     (write_mask),
      .write_data     (data[copy]),
      .llr_word_ready (word_ready[copy]),
      .llr_word_addr  (word_addr[copy]),
      .llr_read_en    (read_en),
      .llr_read_addr  (read_addr),
      .llr_read_data  (read_data[copy])
    );
  end

  always_comb begin
    assert (word_ready[0] == word_ready[1]);
    assert (word_addr[0] == word_addr[1]);
    assert (read_data[0] == read_data[1]);
  end

`ifndef OUTPUTS_ONLY
  // induction invariant: every word of the two register files is the same
  for (genvar word = 0; word < 64; word++) begin : word_check
    always_comb
      assert (buffer[0].store.memory.macro.memory[word] == buffer[1].store.memory.macro.memory[word]);
  end
`endif

endmodule
