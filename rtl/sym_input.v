module sym_input (
  input             clk,
  input             rst_n,

  input      [27:0] in_data,
  input             in_valid,
  input             in_sof,

  output            beat_valid,
  output     [5:0]  beat_index,
  output     [27:0] beat_data,
  output            beat_erased,

  output reg        frame_done,
  output reg        count_accepted,
  output reg        count_cut,
  output reg        count_ignored
);

  localparam [6:0] MIN_SPACING = 7'd67;

  reg       active;
  reg [5:0] index;
  reg       cut;
  reg [6:0] spacing;

  // acceptance
  wire spacing_met = (spacing == MIN_SPACING);
  wire sof_outside = rst_n & ~active & in_valid & in_sof;
  wire start = sof_outside & spacing_met;
  wire reject = sof_outside & ~spacing_met;
  wire breaks = active & (~in_valid | in_sof);

  // current beat, erasures after a cut
  assign beat_valid = start | active;
  assign beat_index = index;
  assign beat_erased = active & (cut | ~in_valid | in_sof);
  assign beat_data = beat_erased ? 28'd0 : in_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      index <= 6'd0;
      cut <= 1'b0;
      spacing <= MIN_SPACING;
      frame_done <= 1'b0;
      count_accepted <= 1'b0;
      count_cut <= 1'b0;
      count_ignored <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        index <= 6'd1;
        cut <= 1'b0;
      end else if (active) begin
        index <= index + 6'd1;
        if (index == 6'd63)
          active <= 1'b0;
        if (breaks)
          cut <= 1'b1;
      end

      if (start)
        spacing <= 7'd1;
      else if (!spacing_met)
        spacing <= spacing + 7'd1;

      frame_done <= active & (index == 6'd62);
      count_accepted <= start;
      count_cut <= breaks & ~cut;
      count_ignored <= reject;
    end
  end

endmodule
