//==============================================================================
// rfu_cmd_if.v : command acceptance and configuration snapshot contexts
//==============================================================================
`default_nettype none

module rfu_cmd_if (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           rst_cfg_n,
    input  wire           scan_en,

    // command link
    input  wire           cmd_valid,
    output reg            cmd_ready,
    input  wire [71:0]    cmd_data,

    // configuration registers, clk_cfg
    input  wire           ctrl_enable,
    input  wire [15:0]    cur_win_left,
    input  wire [15:0]    cur_win_top,
    input  wire [16*28-1:0] ref_tile_base,
    input  wire [16*32-1:0] ref_hdr_base,
    input  wire [16*16-1:0] ref_width,
    input  wire [16*16-1:0] ref_height,
    input  wire [16*16-1:0] ref_ratio_x,
    input  wire [16*16-1:0] ref_ratio_y,
    input  wire [16*16-1:0] ref_win_left,
    input  wire [16*16-1:0] ref_win_top,

    // context stream
    output reg            ctx_valid,
    input  wire           ctx_ready,
    output wire [10:0]    ctx_org_x,
    output wire [10:0]    ctx_org_y,
    output wire [3:0]     ctx_blk_x,
    output wire [3:0]     ctx_blk_y,
    output wire [17:0]    ctx_mv_x,
    output wire [17:0]    ctx_mv_y,
    output wire           ctx_hpel,
    output wire           ctx_tag,
    output wire [27:0]    ctx_tile_base,
    output wire [31:0]    ctx_hdr_base,
    output wire [15:0]    ctx_width,
    output wire [15:0]    ctx_height,
    output wire [15:0]    ctx_ratio_x,
    output wire [15:0]    ctx_ratio_y,
    output wire [15:0]    ctx_ref_win_left,
    output wire [15:0]    ctx_ref_win_top,
    output wire [15:0]    ctx_cur_win_left,
    output wire [15:0]    ctx_cur_win_top
);

    localparam       CONTEXTS   = 6;
    localparam [2:0] FULL       = 3'd6;
    localparam       ENTRY_BITS = 256;

    //==========================================================================
    // Occupancy
    //==========================================================================
    reg [2:0]          count;
    reg [CONTEXTS-1:0] write_pointer;
    reg [CONTEXTS-1:0] read_pointer;

    wire accept = cmd_valid & cmd_ready;
    wire retire = ctx_valid & ctx_ready;

    reg [2:0] count_next;

    always @(*) begin
        case ({accept, retire})
            2'b10:   count_next = count + 3'd1;
            2'b01:   count_next = count - 3'd1;
            default: count_next = count;
        endcase
    end

    // cmd_ready is registered, so it looks one edge ahead and counts this
    // edge's acceptance and retirement.
    always @(posedge clk) begin
        if (!rst_n) begin
            count         <= 3'd0;
            write_pointer <= {{(CONTEXTS-1){1'b0}}, 1'b1};
            read_pointer  <= {{(CONTEXTS-1){1'b0}}, 1'b1};
            cmd_ready     <= 1'b0;
            ctx_valid     <= 1'b0;
        end else begin
            count     <= count_next;
            cmd_ready <= rst_cfg_n & ctrl_enable & (count_next != FULL);
            ctx_valid <= (count_next != 3'd0);
            if (accept) begin
                write_pointer <= {write_pointer[CONTEXTS-2:0], write_pointer[CONTEXTS-1]};
            end
            if (retire) begin
                read_pointer <= {read_pointer[CONTEXTS-2:0], read_pointer[CONTEXTS-1]};
            end
        end
    end

    //==========================================================================
    // Configuration snapshot
    //==========================================================================
    // The command input arrives late in the cycle, so the reference index is
    // decoded to one-hot and every field is a flat AND-OR of 16 terms.
    wire [3:0] ref_index = cmd_data[69:66];

    reg [15:0] ref_onehot;
    reg [27:0] snapshot_tile_base;
    reg [31:0] snapshot_hdr_base;
    reg [15:0] snapshot_width;
    reg [15:0] snapshot_height;
    reg [15:0] snapshot_ratio_x;
    reg [15:0] snapshot_ratio_y;
    reg [15:0] snapshot_win_left;
    reg [15:0] snapshot_win_top;

    integer r;

    always @(*) begin
        snapshot_tile_base = 28'd0;
        snapshot_hdr_base  = 32'd0;
        snapshot_width     = 16'd0;
        snapshot_height    = 16'd0;
        snapshot_ratio_x   = 16'd0;
        snapshot_ratio_y   = 16'd0;
        snapshot_win_left  = 16'd0;
        snapshot_win_top   = 16'd0;
        for (r = 0; r < 16; r = r + 1) begin
            ref_onehot[r]      = (ref_index == r[3:0]);
            snapshot_tile_base = snapshot_tile_base | (ref_tile_base[28*r +: 28] & {28{ref_onehot[r]}});
            snapshot_hdr_base  = snapshot_hdr_base | (ref_hdr_base[32*r +: 32] & {32{ref_onehot[r]}});
            snapshot_width     = snapshot_width | (ref_width[16*r +: 16] & {16{ref_onehot[r]}});
            snapshot_height    = snapshot_height | (ref_height[16*r +: 16] & {16{ref_onehot[r]}});
            snapshot_ratio_x   = snapshot_ratio_x | (ref_ratio_x[16*r +: 16] & {16{ref_onehot[r]}});
            snapshot_ratio_y   = snapshot_ratio_y | (ref_ratio_y[16*r +: 16] & {16{ref_onehot[r]}});
            snapshot_win_left  = snapshot_win_left | (ref_win_left[16*r +: 16] & {16{ref_onehot[r]}});
            snapshot_win_top   = snapshot_win_top | (ref_win_top[16*r +: 16] & {16{ref_onehot[r]}});
        end
    end

    wire [ENTRY_BITS-1:0] entry_next = {
        cur_win_top,
        cur_win_left,
        snapshot_win_top,
        snapshot_win_left,
        snapshot_ratio_y,
        snapshot_ratio_x,
        snapshot_height,
        snapshot_width,
        snapshot_hdr_base,
        snapshot_tile_base,
        cmd_data[71:70],
        cmd_data[65:0]
    };

    //==========================================================================
    // Contexts
    //==========================================================================
    wire [CONTEXTS*ENTRY_BITS-1:0] entries;

    genvar e;
    generate
        for (e = 0; e < CONTEXTS; e = e + 1) begin : g_entry
            wire                  entry_clk;
            reg  [ENTRY_BITS-1:0] entry_q;

            rfu_clk_gate u_gate (
                .clk       (clk),
                .enable    ((accept & write_pointer[e]) | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q <= entry_next;
            end

            assign entries[ENTRY_BITS*e +: ENTRY_BITS] = entry_q;
        end
    endgenerate

    // Head of the queue
    reg [ENTRY_BITS-1:0] head;

    integer h;

    always @(*) begin
        head = {ENTRY_BITS{1'b0}};
        for (h = 0; h < CONTEXTS; h = h + 1) begin
            head = head | (entries[ENTRY_BITS*h +: ENTRY_BITS] & {ENTRY_BITS{read_pointer[h]}});
        end
    end

    assign ctx_org_x        = head[10:0];
    assign ctx_org_y        = head[21:11];
    assign ctx_blk_x        = head[25:22];
    assign ctx_blk_y        = head[29:26];
    assign ctx_mv_x         = head[47:30];
    assign ctx_mv_y         = head[65:48];
    assign ctx_hpel         = head[66];
    assign ctx_tag          = head[67];
    assign ctx_tile_base    = head[95:68];
    assign ctx_hdr_base     = head[127:96];
    assign ctx_width        = head[143:128];
    assign ctx_height       = head[159:144];
    assign ctx_ratio_x      = head[175:160];
    assign ctx_ratio_y      = head[191:176];
    assign ctx_ref_win_left = head[207:192];
    assign ctx_ref_win_top  = head[223:208];
    assign ctx_cur_win_left = head[239:224];
    assign ctx_cur_win_top  = head[255:240];

endmodule

`default_nettype wire
