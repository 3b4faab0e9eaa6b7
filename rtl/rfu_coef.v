//==============================================================================
// rfu_coef.v : luma 8-tap interpolation coefficients
//==============================================================================
`default_nettype none

// Figures typed in from ITU-T H.266, clause 8.5.6.3.2, the table of luma
// interpolation filter coefficients fL[p] for 1/16 sample positions p: the
// regular filter, the 1.5x and 2x downsampling filters of reference picture
// resampling, and the alternative half-sample filter for hpelIfIdx 1, which
// replaces phase 8 only in a direction whose scaling ratio is 16,384.
// Tap i weights the sample at xInt - 3 + i.
module rfu_coef (
  input  wire [1:0]  set,
  input  wire        hpel,
  input  wire [3:0]  phase,
  output wire [63:0] taps
);

  function [63:0] row;
    input signed [7:0] c0;
    input signed [7:0] c1;
    input signed [7:0] c2;
    input signed [7:0] c3;
    input signed [7:0] c4;
    input signed [7:0] c5;
    input signed [7:0] c6;
    input signed [7:0] c7;
    begin
      row = {c7, c6, c5, c4, c3, c2, c1, c0};
    end
  endfunction

  // Regular table
  reg [63:0] regular;

  always @* begin
    case (phase)
      4'd0:    regular = row( 0, 0,   0, 64,  0,   0, 0,  0);
      4'd1:    regular = row( 0, 1,  -3, 63,  4,  -2, 1,  0);
      4'd2:    regular = row(-1, 2,  -5, 62,  8,  -3, 1,  0);
      4'd3:    regular = row(-1, 3,  -8, 60, 13,  -4, 1,  0);
      4'd4:    regular = row(-1, 4, -10, 58, 17,  -5, 1,  0);
      4'd5:    regular = row(-1, 4, -11, 52, 26,  -8, 3, -1);
      4'd6:    regular = row(-1, 3,  -9, 47, 31, -10, 4, -1);
      4'd7:    regular = row(-1, 4, -11, 45, 34, -10, 4, -1);
      4'd8:    regular = row(-1, 4, -11, 40, 40, -11, 4, -1);
      4'd9:    regular = row(-1, 4, -10, 34, 45, -11, 4, -1);
      4'd10:   regular = row(-1, 4, -10, 31, 47,  -9, 3, -1);
      4'd11:   regular = row(-1, 3,  -8, 26, 52, -11, 4, -1);
      4'd12:   regular = row( 0, 1,  -5, 17, 58, -10, 4, -1);
      4'd13:   regular = row( 0, 1,  -4, 13, 60,  -8, 3, -1);
      4'd14:   regular = row( 0, 1,  -3,  8, 62,  -5, 2, -1);
      default: regular = row( 0, 1,  -2,  4, 63,  -3, 1,  0);
    endcase
  end

  // 1.5x downsampling table
  reg [63:0] down_1p5;

  always @* begin
    case (phase)
      4'd0:    down_1p5 = row(-1, -5, 17, 42, 17, -5, -1, 0);
      4'd1:    down_1p5 = row( 0, -5, 15, 41, 19, -5, -1, 0);
      4'd2:    down_1p5 = row( 0, -5, 13, 40, 21, -4, -1, 0);
      4'd3:    down_1p5 = row( 0, -5, 11, 39, 24, -4, -2, 1);
      4'd4:    down_1p5 = row( 0, -5,  9, 38, 26, -3, -2, 1);
      4'd5:    down_1p5 = row( 0, -5,  7, 38, 28, -2, -3, 1);
      4'd6:    down_1p5 = row( 1, -5,  5, 36, 30, -1, -3, 1);
      4'd7:    down_1p5 = row( 1, -4,  3, 35, 32,  0, -4, 1);
      4'd8:    down_1p5 = row( 1, -4,  2, 33, 33,  2, -4, 1);
      4'd9:    down_1p5 = row( 1, -4,  0, 32, 35,  3, -4, 1);
      4'd10:   down_1p5 = row( 1, -3, -1, 30, 36,  5, -5, 1);
      4'd11:   down_1p5 = row( 1, -3, -2, 28, 38,  7, -5, 0);
      4'd12:   down_1p5 = row( 1, -2, -3, 26, 38,  9, -5, 0);
      4'd13:   down_1p5 = row( 1, -2, -4, 24, 39, 11, -5, 0);
      4'd14:   down_1p5 = row( 0, -1, -4, 21, 40, 13, -5, 0);
      default: down_1p5 = row( 0, -1, -5, 19, 41, 15, -5, 0);
    endcase
  end

  // 2x downsampling table
  reg [63:0] down_2;

  always @* begin
    case (phase)
      4'd0:    down_2 = row(-4,  2, 20, 28, 20,  2, -4,  0);
      4'd1:    down_2 = row(-4,  0, 19, 29, 21,  5, -4, -2);
      4'd2:    down_2 = row(-4, -1, 18, 29, 22,  6, -4, -2);
      4'd3:    down_2 = row(-4, -1, 16, 29, 23,  7, -4, -2);
      4'd4:    down_2 = row(-4, -1, 16, 28, 24,  7, -4, -2);
      4'd5:    down_2 = row(-4, -1, 14, 28, 25,  8, -4, -2);
      4'd6:    down_2 = row(-3, -3, 14, 27, 26,  9, -3, -3);
      4'd7:    down_2 = row(-3, -1, 12, 28, 25, 10, -4, -3);
      4'd8:    down_2 = row(-3, -3, 11, 27, 27, 11, -3, -3);
      4'd9:    down_2 = row(-3, -4, 10, 25, 28, 12, -1, -3);
      4'd10:   down_2 = row(-3, -3,  9, 26, 27, 14, -3, -3);
      4'd11:   down_2 = row(-2, -4,  8, 25, 28, 14, -1, -4);
      4'd12:   down_2 = row(-2, -4,  7, 24, 28, 16, -1, -4);
      4'd13:   down_2 = row(-2, -4,  7, 23, 29, 16, -1, -4);
      4'd14:   down_2 = row(-2, -4,  6, 22, 29, 18, -1, -4);
      default: down_2 = row(-2, -4,  5, 21, 29, 19,  0, -4);
    endcase
  end

  // Set and half-sample selection. Sets 0 and 3 are both the regular table,
  // set 3 in an unscaled direction.
  wire alt_hpel = hpel & (set == 2'd3) & (phase == 4'd8);

  wire [63:0] alt_row = row(0, 3, 9, 20, 20, 9, 3, 0);

  assign taps = (set == 2'd2) ? down_2   :
                (set == 2'd1) ? down_1p5 :
                alt_hpel      ? alt_row  :
                                regular;

endmodule

`default_nettype wire
