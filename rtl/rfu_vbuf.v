//==============================================================================
// rfu_vbuf.v : row window for the vertical filter
//==============================================================================
`default_nettype none

module rfu_vbuf #(
    parameter FILTER_LANES = 4,
    parameter HROW_CREDITS = 4
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // vertical jobs
    input  wire          vjob_valid,
    output reg           vjob_ready,
    input  wire [31:0]   vjob_rel,
    input  wire [31:0]   vjob_frac,
    input  wire [1:0]    vjob_set,
    input  wire          vjob_hpel,
    input  wire          vjob_tag,

    // horizontal rows and credit return
    input  wire          hrow_valid,
    input  wire [127:0]  hrow_data,
    output reg           hrow_free,

    // tap window towards the vertical filter
    output reg           tap_valid,
    input  wire          tap_ready,
    output reg  [1023:0] tap_rows,
    output reg  [1:0]    tap_group,
    output reg  [2:0]    tap_row,
    output wire [3:0]    tap_frac,
    output wire [1:0]    tap_set,
    output wire          tap_hpel,
    output wire          tap_tag
);

    localparam        GROUPS     = (8 + FILTER_LANES - 1) / FILTER_LANES;
    localparam [31:0] LAST_GROUP = GROUPS - 1;
    localparam [31:0] LAST_ENTRY = HROW_CREDITS - 1;

    //--------------------------------------------------------------------------
    // Job queue
    //--------------------------------------------------------------------------
    reg  [1:0]   job_count;
    reg          job_wr;
    reg          job_rd;
    wire [135:0] job_entries;

    wire job_push = vjob_valid & vjob_ready;
    wire job_pop;

    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_job
            reg  [67:0] entry;
            wire        job_clk;

            rfu_clk_gate u_gate (
                .clk       (clk),
                .enable    ((job_push & (job_wr == e)) | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (job_clk)
            );

            always @(posedge job_clk) begin
                entry <= {vjob_tag, vjob_hpel, vjob_set, vjob_frac, vjob_rel};
            end

            assign job_entries[68*e +: 68] = entry;
        end
    endgenerate

    wire [1:0] job_count_next = job_count + {1'b0, job_push} - {1'b0, job_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            job_count  <= 2'd0;
            job_wr     <= 1'b0;
            job_rd     <= 1'b0;
            vjob_ready <= 1'b0;
        end else begin
            job_count  <= job_count_next;
            job_wr     <= job_wr ^ job_push;
            job_rd     <= job_rd ^ job_pop;
            vjob_ready <= job_count_next != 2'd2;
        end
    end

    wire        job_present = job_count != 2'd0;
    wire [67:0] head        = job_rd ? job_entries[135:68] : job_entries[67:0];
    wire [31:0] head_rel    = head[31:0];
    wire [31:0] head_frac   = head[63:32];

    //--------------------------------------------------------------------------
    // Incoming row queue
    //--------------------------------------------------------------------------
    // One entry for each credit of the sender (4 to 8). Every arriving row
    // is written, also one that passes straight into the window, so the
    // entry enables wait for no schedule decision.
    wire [128*HROW_CREDITS-1:0] row_queue;
    reg  [3:0]                  row_count;
    reg  [2:0]                  row_wr;
    reg  [2:0]                  row_rd;

    wire row_empty = row_count == 4'd0;
    wire shift;

    wire [2:0] row_wr_next = (row_wr == LAST_ENTRY[2:0]) ? 3'd0 : row_wr + 3'd1;
    wire [2:0] row_rd_next = (row_rd == LAST_ENTRY[2:0]) ? 3'd0 : row_rd + 3'd1;

    generate
        for (e = 0; e < HROW_CREDITS; e = e + 1) begin : g_row
            reg  [127:0] entry;
            wire         row_clk;

            rfu_clk_gate u_gate (
                .clk       (clk),
                .enable    ((hrow_valid & (row_wr == e)) | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (row_clk)
            );

            always @(posedge row_clk) begin
                entry <= hrow_data;
            end

            assign row_queue[128*e +: 128] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            row_count <= 4'd0;
            row_wr    <= 3'd0;
            row_rd    <= 3'd0;
            hrow_free <= 1'b0;
        end else begin
            row_count <= row_count + {3'd0, hrow_valid} - {3'd0, shift};
            hrow_free <= shift;
            if (hrow_valid)
                row_wr <= row_wr_next;
            if (shift)
                row_rd <= row_rd_next;
        end
    end

    wire [127:0] row_in = row_empty ? hrow_data : row_queue[128*row_rd +: 128];

    //--------------------------------------------------------------------------
    // Output row schedule
    //--------------------------------------------------------------------------
    reg  [4:0] rows_in;

    wire consume     = tap_valid & tap_ready;
    wire row_end     = consume & (tap_group == LAST_GROUP[1:0]);
    wire block_end   = row_end & (tap_row == 3'd7);
    wire window_free = ~tap_valid | row_end;

    assign job_pop = block_end;

    wire [2:0] row_inc = tap_row + 3'd1;
    wire [2:0] row_next = row_end ? row_inc : tap_row;

    // Output row j needs rows rel(j) to rel(j) + 7 of its block in the
    // window. Both candidate rows are compared ahead of the late select by
    // row_end, which depends on tap_ready.
    wire [4:0] need_cur = {1'b0, head_rel[4*tap_row +: 4]} + 5'd8;
    wire [4:0] need_inc = {1'b0, head_rel[4*row_inc +: 4]} + 5'd8;
    wire [4:0] rows_one = rows_in + 5'd1;

    wire short_cur = rows_in < need_cur;
    wire short_inc = rows_in < need_inc;
    wire full_cur  = rows_in == need_cur;
    wire full_inc  = rows_in == need_inc;
    wire last_cur  = rows_one == need_cur;
    wire last_inc  = rows_one == need_inc;

    wire more_rows = block_end | (job_present & (row_end ? short_inc : short_cur));
    wire row_avail = ~row_empty | hrow_valid;

    assign shift = window_free & more_rows & row_avail;

    wire row_start = window_free & ~block_end & job_present &
                     (row_end ? (shift ? last_inc : full_inc) :
                                (shift ? last_cur : full_cur));

    wire [4:0] rows_in_next = (block_end ? 5'd0 : rows_in) + {4'd0, shift};

    always @(posedge clk) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
            tap_group <= 2'd0;
            tap_row   <= 3'd0;
            rows_in   <= 5'd0;
        end else begin
            tap_valid <= (tap_valid & ~row_end) | row_start;
            tap_row   <= row_next;
            rows_in   <= rows_in_next;
            if (window_free)
                tap_group <= 2'd0;
            else if (consume)
                tap_group <= tap_group + 2'd1;
        end
    end

    //--------------------------------------------------------------------------
    // Row window
    //--------------------------------------------------------------------------
    wire window_clk;

    rfu_clk_gate u_window_gate (
        .clk       (clk),
        .enable    (shift | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    // oldest row at the bottom, the new row enters at the top
    always @(posedge window_clk) begin
        tap_rows <= {row_in, tap_rows[1023:128]};
    end

    //--------------------------------------------------------------------------
    // Job fields for the filter
    //--------------------------------------------------------------------------
    // The phase runs one row ahead while a row is presented, because the
    // filter registers its coefficients in the cycle before a row starts.
    // Across a block boundary the look-ahead phase is wrong, but at least
    // seven idle cycles follow, in which the filter reloads it.
    wire [2:0] phase_row = tap_valid ? row_inc : tap_row;

    assign tap_frac = head_frac[4*phase_row +: 4];
    assign tap_set  = head[65:64];
    assign tap_hpel = head[66];
    assign tap_tag  = head[67];

endmodule

`default_nettype wire
