//==============================================================================
// rfu_rd_sched.v : window row schedule and read sideband
//==============================================================================
`default_nettype none

module rfu_rd_sched #(
  parameter FILTER_LANES = 4,
  parameter HROW_CREDITS = 4,
  parameter GROUP_BITS   = (FILTER_LANES < 4) ? 2 : 1
) (
  input  wire                         clk,
  input  wire                         rst_n,
  input  wire                         scan_en,

  input  wire                         job_valid,
  output wire                         job_ready,
  input  wire [1:0]                   job_slot,
  input  wire                         job_tag,
  input  wire                         job_hpel,
  input  wire [31:0]                  job_ax,
  input  wire [11:0]                  job_sx,
  input  wire [31:0]                  job_ay,
  input  wire [11:0]                  job_sy,
  input  wire [1:0]                   job_set_x,
  input  wire [1:0]                   job_set_y,
  input  wire [15:0]                  job_xmax,
  input  wire [15:0]                  job_ymax,
  input  wire [15:0]                  job_x0,
  input  wire [15:0]                  job_y0,

  input  wire [3:0]                   slot_ready,
  output reg                          slot_release,
  output reg  [1:0]                   slot_release_idx,

  output reg                          rd_en,
  output reg                          rd_bank,
  output reg  [5:0]                   rd_word,

  output reg                          vjob_valid,
  input  wire                         vjob_ready,
  output wire [8*4-1:0]               vjob_rel,
  output reg  [8*4-1:0]               vjob_frac,
  output reg  [1:0]                   vjob_set,
  output reg                          vjob_hpel,
  output reg                          vjob_tag,
  input  wire                         hrow_free,

  output reg                          win_valid,
  output reg  [GROUP_BITS-1:0]        win_group,
  output reg  [FILTER_LANES*8*5-1:0]  win_col,
  output reg  [FILTER_LANES*4-1:0]    win_phase,
  output reg  [1:0]                   win_set,
  output reg                          win_hpel
);

  //============================================================================
  // Sizes
  //============================================================================

  function integer bits_for;
    input integer count;
    integer rest;
    begin
      bits_for = 1;
      for (rest = count; rest > 1; rest = rest >> 1)
        bits_for = bits_for + 1;
    end
  endfunction

  localparam GROUPS      = (8 + FILTER_LANES - 1) / FILTER_LANES;
  localparam LAST_GROUP  = GROUPS - 1;
  localparam CREDIT_BITS = bits_for(HROW_CREDITS);

  // Position relative to the footprint, saturated to -32..31. Anything
  // outside that range clips to the same buffer column or row.
  function [5:0] saturate;
    input [21:0] position;
    begin
      if (position[21] & ~(&position[20:5]))
        saturate = 6'b100000;
      else if (~position[21] & (|position[20:5]))
        saturate = 6'b011111;
      else
        saturate = position[5:0];
    end
  endfunction

  function [4:0] tap_column;
    input [5:0] position;
    input [2:0] tap;
    input [4:0] limit;
    reg   [6:0] column;
    begin
      column = {position[5], position} + {4'd0, tap};
      if (column[6])
        tap_column = 5'd0;
      else if (column[5:0] > {1'b0, limit})
        tap_column = limit;
      else
        tap_column = column[4:0];
    end
  endfunction

  //============================================================================
  // Job intake and position setup
  //============================================================================

  reg        setup_busy;
  reg        setup_full;
  reg  [2:0] setup_step;
  wire       transfer;

  assign job_ready = ~setup_busy & ~setup_full;

  wire job_take = job_valid & job_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      setup_busy <= 1'b0;
      setup_full <= 1'b0;
      setup_step <= 3'd0;
    end else begin
      setup_busy <= job_take | (setup_busy & (setup_step != 3'd7));
      setup_full <= (setup_busy & (setup_step == 3'd7)) | (setup_full & ~transfer);
      if (setup_busy)
        setup_step <= setup_step + 3'd1;
    end
  end

  // Job fields
  wire job_clk;

  rfu_clk_gate u_gate_job (
    .clk       (clk),
    .enable    (job_take | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  wire [15:0] span_x = job_xmax - job_x0;
  wire [15:0] span_y = job_ymax - job_y0;

  reg  [11:0] step_x;
  reg  [11:0] step_y;
  reg  [1:0]  setup_slot;
  reg         setup_tag;
  reg         setup_hpel;
  reg  [1:0]  setup_set_x;
  reg  [1:0]  setup_set_y;
  reg  [4:0]  setup_limit_x;
  reg  [4:0]  setup_limit_y;

  always @(posedge job_clk) begin
    step_x        <= job_sx;
    step_y        <= job_sy;
    setup_slot    <= job_slot;
    setup_tag     <= job_tag;
    setup_hpel    <= job_hpel;
    setup_set_x   <= job_set_x;
    setup_set_y   <= job_set_y;
    setup_limit_x <= (|span_x[15:5]) ? 5'd31 : span_x[4:0];
    setup_limit_y <= (|span_y[15:5]) ? 5'd31 : span_y[4:0];
  end

  // Accumulated positions, offset so that bits 31:10 give xInt - 3 - x0
  wire position_clk;

  rfu_clk_gate u_gate_position (
    .clk       (clk),
    .enable    (job_take | setup_busy | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  reg [31:0] position_x;
  reg [31:0] position_y;

  always @(posedge position_clk) begin
    if (job_take) begin
      position_x <= {job_ax[31:10] - {6'd0, job_x0} - 22'd3, job_ax[9:0]};
      position_y <= {job_ay[31:10] - {6'd0, job_y0} - 22'd3, job_ay[9:0]};
    end else begin
      position_x <= position_x + {20'd0, step_x};
      position_y <= position_y + {20'd0, step_y};
    end
  end

  // Column and row entries, shifted in from column 7 down to column 0
  wire setup_clk;

  rfu_clk_gate u_gate_setup (
    .clk       (clk),
    .enable    (setup_busy | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (setup_clk)
  );

  reg [8*6-1:0] setup_base;
  reg [8*4-1:0] setup_phase_x;
  reg [8*4-1:0] setup_line;
  reg [8*4-1:0] setup_phase_y;
  reg [5:0]     setup_first_row;

  always @(posedge setup_clk) begin
    setup_base    <= {saturate(position_x[31:10]), setup_base[8*6-1:6]};
    setup_phase_x <= {position_x[9:6], setup_phase_x[8*4-1:4]};
    setup_line    <= {position_y[13:10], setup_line[8*4-1:4]};
    setup_phase_y <= {position_y[9:6], setup_phase_y[8*4-1:4]};
    if (setup_step == 3'd0)
      setup_first_row <= saturate(position_y[31:10]);
  end

  // yInt(7) - yInt(0), from the low bits because the true span is 0 to 15
  wire [3:0] span_rows = setup_line[8*4-1:7*4] - setup_line[3:0];

  //============================================================================
  // Active job and row issue
  //============================================================================

  reg                   active_valid;
  reg [4:0]             rows_left;
  reg [GROUP_BITS-1:0]  group;
  reg [CREDIT_BITS-1:0] credits;

  wire credit_ok = (credits != {CREDIT_BITS{1'b0}}) | hrow_free;
  wire issue     = active_valid & ((group != {GROUP_BITS{1'b0}}) | credit_ok);
  wire row_start = issue & (group == {GROUP_BITS{1'b0}});
  wire row_end   = issue & (group == LAST_GROUP[GROUP_BITS-1:0]);
  wire job_end   = row_end & (rows_left == 5'd0);

  assign transfer = setup_full & (~active_valid | job_end) & slot_ready[setup_slot] & (~vjob_valid | vjob_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      rows_left    <= 5'd0;
      group        <= {GROUP_BITS{1'b0}};
      credits      <= HROW_CREDITS[CREDIT_BITS-1:0];
    end else begin
      active_valid <= transfer | (active_valid & ~job_end);

      if (transfer)
        rows_left <= {1'b0, span_rows} + 5'd7;
      else if (row_end)
        rows_left <= rows_left - 5'd1;

      if (row_end)
        group <= {GROUP_BITS{1'b0}};
      else if (issue)
        group <= group + {{(GROUP_BITS-1){1'b0}}, 1'b1};

      credits <= credits + {{(CREDIT_BITS-1){1'b0}}, hrow_free} - {{(CREDIT_BITS-1){1'b0}}, row_start};
    end
  end

  // Job context of the rows being read
  wire active_clk;

  rfu_clk_gate u_gate_active (
    .clk       (clk),
    .enable    (transfer | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  reg [8*6-1:0] active_base;
  reg [8*4-1:0] active_phase;
  reg [4:0]     active_limit_x;
  reg [4:0]     active_limit_y;
  reg [1:0]     active_slot;
  reg [1:0]     active_set;
  reg           active_hpel;

  always @(posedge active_clk) begin
    active_base    <= setup_base;
    active_phase   <= setup_phase_x;
    active_limit_x <= setup_limit_x;
    active_limit_y <= setup_limit_y;
    active_slot    <= setup_slot;
    active_set     <= setup_set_x;
    active_hpel    <= setup_hpel;
  end

  // Logical row k sits at buffer row clip(row_position, 0, limit)
  reg [6:0] row_position;

  always @(posedge clk) begin
    if (transfer)
      row_position <= {setup_first_row[5], setup_first_row};
    else if (row_end)
      row_position <= row_position + 7'd1;
  end

  wire       row_below = row_position[6];
  wire       row_above = ~row_position[6] & (row_position[5:0] > {1'b0, active_limit_y});
  wire [4:0] row_index = row_below ? 5'd0 : (row_above ? active_limit_y : row_position[4:0]);

  //============================================================================
  // Read address stage
  //============================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_en        <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      rd_en        <= row_start;
      slot_release <= row_start & (rows_left == 5'd0);
    end
  end

  // The address follows the row state every cycle and only counts with rd_en
  always @(posedge clk) begin
    rd_bank          <= row_index[0];
    rd_word          <= {active_slot, row_index[4:1]};
    slot_release_idx <= active_slot;
  end

  // Column positions and phases of the lanes in this column group
  reg [FILTER_LANES*6-1:0] lane_base;
  reg [FILTER_LANES*4-1:0] lane_phase;
  integer lane;
  integer select;

  always @* begin
    lane_base  = {FILTER_LANES*6{1'b0}};
    lane_phase = {FILTER_LANES*4{1'b0}};
    for (lane = 0; lane < FILTER_LANES; lane = lane + 1) begin
      for (select = 0; select < GROUPS; select = select + 1) begin
        if ((select*FILTER_LANES + lane < 8) && (group == select[GROUP_BITS-1:0])) begin
          lane_base[6*lane +: 6]  = active_base[6*(select*FILTER_LANES+lane) +: 6];
          lane_phase[4*lane +: 4] = active_phase[4*(select*FILTER_LANES+lane) +: 4];
        end
      end
    end
  end

  reg                      address_valid;
  reg [GROUP_BITS-1:0]     address_group;
  reg [FILTER_LANES*6-1:0] address_base;
  reg [FILTER_LANES*4-1:0] address_phase;
  reg [4:0]                address_limit;
  reg [1:0]                address_set;
  reg                      address_hpel;

  always @(posedge clk) begin
    if (!rst_n)
      address_valid <= 1'b0;
    else
      address_valid <= issue;
  end

  always @(posedge clk) begin
    address_group <= group;
    address_base  <= lane_base;
    address_phase <= lane_phase;
  end

  //============================================================================
  // Macro read stage
  //============================================================================

  reg                      macro_valid;
  reg [GROUP_BITS-1:0]     macro_group;
  reg [FILTER_LANES*6-1:0] macro_base;
  reg [FILTER_LANES*4-1:0] macro_phase;
  reg [4:0]                macro_limit;
  reg [1:0]                macro_set;
  reg                      macro_hpel;

  always @(posedge clk) begin
    if (!rst_n)
      macro_valid <= 1'b0;
    else
      macro_valid <= address_valid;
  end

  always @(posedge clk) begin
    macro_group <= address_group;
    macro_base  <= address_base;
    macro_phase <= address_phase;
  end

  //============================================================================
  // Read register stage
  //============================================================================

  integer window_lane;
  integer tap;

  always @(posedge clk) begin
    if (!rst_n)
      win_valid <= 1'b0;
    else
      win_valid <= macro_valid;
  end

  // Tap columns are resolved here so that the alignment network is a plain mux
  always @(posedge clk) begin
    win_group <= macro_group;
    win_phase <= macro_phase;
    for (window_lane = 0; window_lane < FILTER_LANES; window_lane = window_lane + 1) begin
      for (tap = 0; tap < 8; tap = tap + 1)
        win_col[5*(8*window_lane+tap) +: 5] <= tap_column(macro_base[6*window_lane +: 6], tap[2:0], macro_limit);
    end
  end

  // Job fields of the three stages
  // These copies change only in the three cycles after a transfer or a reset,
  // and setup_full stays low for at least nine cycles after either.
  wire job_copy_clk;

  rfu_clk_gate u_gate_job_copy (
    .clk       (clk),
    .enable    (~setup_full),
    .scan_en   (scan_en),
    .gated_clk (job_copy_clk)
  );

  always @(posedge job_copy_clk) begin
    address_limit <= active_limit_x;
    address_set   <= active_set;
    address_hpel  <= active_hpel;
    macro_limit   <= address_limit;
    macro_set     <= address_set;
    macro_hpel    <= address_hpel;
    win_set       <= macro_set;
    win_hpel      <= macro_hpel;
  end

  //============================================================================
  // Vertical job
  //============================================================================

  always @(posedge clk) begin
    if (!rst_n)
      vjob_valid <= 1'b0;
    else
      vjob_valid <= transfer | (vjob_valid & ~vjob_ready);
  end

  wire vjob_clk;

  rfu_clk_gate u_gate_vjob (
    .clk       (clk),
    .enable    (transfer | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (vjob_clk)
  );

  // Output row 0 is the reference row, so its offset is always zero
  reg [7*4-1:0] row_offset;
  integer       row;

  assign vjob_rel = {row_offset, 4'd0};

  always @(posedge vjob_clk) begin
    for (row = 1; row < 8; row = row + 1)
      row_offset[4*(row-1) +: 4] <= setup_line[4*row +: 4] - setup_line[3:0];
    vjob_frac <= setup_phase_y;
    vjob_set  <= setup_set_y;
    vjob_hpel <= setup_hpel;
    vjob_tag  <= setup_tag;
  end

endmodule

`default_nettype wire
