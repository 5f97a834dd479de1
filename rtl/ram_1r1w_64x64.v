module ram_1r1w_64x64 (
  input         clk,
  input         read_en,
  input  [5:0]  read_addr,
  output [63:0] read_data,
  input         write_en,
  input  [5:0]  write_addr,
  input  [63:0] write_mask,
  input  [63:0] write_data
);

  fakeregfile_64x64 macro (
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wmask_in  (write_mask),
    .wdata_in  (write_data)
  );

endmodule
