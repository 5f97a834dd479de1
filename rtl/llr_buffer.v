module llr_buffer (
  input             clk,
  input             rst_n,

  input             write_en,
  input      [5:0]  write_addr,
  input      [63:0] write_mask,
  input      [63:0] write_data,

  output reg        llr_word_ready,
  output reg [5:0]  llr_word_addr,

  input             llr_read_en,
  input      [5:0]  llr_read_addr,
  output     [63:0] llr_read_data
);

  ram_1r1w_64x64 memory (
    .clk        (clk),
    .read_en    (llr_read_en),
    .read_addr  (llr_read_addr),
    .read_data  (llr_read_data),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_mask (write_mask),
    .write_data (write_data)
  );

  // the word is complete once its last quarter is written
  always @(posedge clk) begin
    if (!rst_n)
      llr_word_ready <= 1'b0;
    else
      llr_word_ready <= write_en & write_mask[48];
  end

  always @(posedge clk) begin
    llr_word_addr <= write_addr;
  end

endmodule
