//==============================================================================
// rfu_hfilt.v : horizontal 8-tap luma filter
//==============================================================================
`default_nettype none

module rfu_hfilt #(
  parameter FILTER_LANES = 4,
  parameter GROUP_BITS   = (FILTER_LANES < 4) ? 2 : 1
) (
  input  wire                         clk,
  input  wire                         rst_n,
  input  wire                         scan_en,

  input  wire                         win_valid,
  input  wire [GROUP_BITS-1:0]        win_group,
  input  wire [FILTER_LANES*4-1:0]    win_phase,
  input  wire [1:0]                   win_set,
  input  wire                         win_hpel,
  input  wire [FILTER_LANES*8*10-1:0] tap_data,

  output reg                          hrow_valid,
  output wire [8*16-1:0]              hrow_data
);

  localparam GROUPS     = (8 + FILTER_LANES - 1) / FILTER_LANES;
  localparam LAST_GROUP = GROUPS - 1;

  // Carry-save adder, three rows in and two out
  function [17:0] csa_sum;
    input [17:0] a;
    input [17:0] b;
    input [17:0] c;
    begin
      csa_sum = a ^ b ^ c;
    end
  endfunction

  function [17:0] csa_carry;
    input [16:0] a;
    input [16:0] b;
    input [16:0] c;
    begin
      csa_carry = {(a & b) | (a & c) | (b & c), 1'b0};
    end
  endfunction

  //============================================================================
  // Coefficients, beside the tap windows
  //============================================================================

  reg                         tap_valid;
  reg [GROUP_BITS-1:0]        tap_group;
  reg [FILTER_LANES*8*8-1:0]  coef;

  wire [FILTER_LANES*8*8-1:0] lane_coef;

  genvar lane;

  generate
    for (lane = 0; lane < FILTER_LANES; lane = lane + 1) begin : g_lane
      rfu_coef u_coef_h (
        .set   (win_set),
        .hpel  (win_hpel),
        .phase (win_phase[4*lane +: 4]),
        .taps  (lane_coef[64*lane +: 64])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      tap_valid <= 1'b0;
    else
      tap_valid <= win_valid;
  end

  always @(posedge clk) begin
    tap_group <= win_group;
    coef      <= lane_coef;
  end

  //============================================================================
  // Products
  //============================================================================

  // Sample times coefficient fits 18 bits signed, and so does the lane sum
  // before its shift, so the sum is kept modulo 2^18.
  reg                          product_valid;
  reg [GROUP_BITS-1:0]         product_group;
  reg [FILTER_LANES*8*18-1:0]  product;
  integer                      term;

  always @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= tap_valid;
  end

  always @(posedge clk) begin
    product_group <= tap_group;
    for (term = 0; term < FILTER_LANES*8; term = term + 1)
      product[18*term +: 18] <= {8'd0, tap_data[10*term +: 10]} * {{10{coef[8*term+7]}}, coef[8*term +: 8]};
  end

  //============================================================================
  // Lane sums and row assembly
  //============================================================================

  wire [FILTER_LANES*16-1:0] lane_result;

  generate
    for (lane = 0; lane < FILTER_LANES; lane = lane + 1) begin : g_sum
      wire [17:0] p0 = product[18*(8*lane+0) +: 18];
      wire [17:0] p1 = product[18*(8*lane+1) +: 18];
      wire [17:0] p2 = product[18*(8*lane+2) +: 18];
      wire [17:0] p3 = product[18*(8*lane+3) +: 18];
      wire [17:0] p4 = product[18*(8*lane+4) +: 18];
      wire [17:0] p5 = product[18*(8*lane+5) +: 18];
      wire [17:0] p6 = product[18*(8*lane+6) +: 18];
      wire [17:0] p7 = product[18*(8*lane+7) +: 18];

      // Eight rows reduced to two
      wire [17:0] s1 = csa_sum(p0, p1, p2);
      wire [17:0] c1 = csa_carry(p0[16:0], p1[16:0], p2[16:0]);
      wire [17:0] s2 = csa_sum(p3, p4, p5);
      wire [17:0] c2 = csa_carry(p3[16:0], p4[16:0], p5[16:0]);
      wire [17:0] s3 = csa_sum(s1, c1, s2);
      wire [17:0] c3 = csa_carry(s1[16:0], c1[16:0], s2[16:0]);
      wire [17:0] s4 = csa_sum(c2, p6, p7);
      wire [17:0] c4 = csa_carry(c2[16:0], p6[16:0], p7[16:0]);
      wire [17:0] s5 = csa_sum(s3, c3, s4);
      wire [17:0] c5 = csa_carry(s3[16:0], c3[16:0], s4[16:0]);
      wire [17:0] s6 = csa_sum(s5, c5, c4);
      wire [17:0] c6 = csa_carry(s5[16:0], c5[16:0], c4[16:0]);

      // The two low bits only give the carry into the floor of sum / 4
      wire low_carry = (s6[1] & c6[1]) | ((s6[1] | c6[1]) & s6[0] & c6[0]);

      assign lane_result[16*lane +: 16] = s6[17:2] + c6[17:2] + {15'd0, low_carry};
    end
  endgenerate

  // One register bank per column group
  genvar group;

  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : g_group
      localparam [GROUP_BITS-1:0] INDEX = group;

      wire group_clk;

      rfu_clk_gate u_gate_group (
        .clk       (clk),
        .enable    ((product_valid & (product_group == INDEX)) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      for (lane = 0; lane < FILTER_LANES; lane = lane + 1) begin : g_column
        if (group*FILTER_LANES + lane < 8) begin : g_store
          reg [15:0] column;

          always @(posedge group_clk)
            column <= lane_result[16*lane +: 16];

          assign hrow_data[16*(group*FILTER_LANES+lane) +: 16] = column;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      hrow_valid <= 1'b0;
    end else begin
      hrow_valid <= product_valid & (product_group == LAST_GROUP[GROUP_BITS-1:0]);
    end
  end

endmodule

`default_nettype wire
