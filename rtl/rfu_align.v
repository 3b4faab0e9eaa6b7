//==============================================================================
// rfu_align.v : tap window selection with edge replication
//==============================================================================
`default_nettype none

module rfu_align #(
  parameter FILTER_LANES = 4
) (
  input  wire                         clk,
  input  wire [319:0]                 rd_data,
  input  wire [FILTER_LANES*8*5-1:0]  win_col,
  output reg  [FILTER_LANES*8*10-1:0] tap_data
);

  // Row samples
  wire [9:0] sample [0:31];

  genvar column;

  generate
    for (column = 0; column < 32; column = column + 1) begin : g_sample
      assign sample[column] = rd_data[10*column +: 10];
    end
  endgenerate

  // Clipped columns arrive resolved, so repeated indices replicate the edge
  integer tap;

  always @(posedge clk) begin
    for (tap = 0; tap < FILTER_LANES*8; tap = tap + 1)
      tap_data[10*tap +: 10] <= sample[win_col[5*tap +: 5]];
  end

endmodule

`default_nettype wire
