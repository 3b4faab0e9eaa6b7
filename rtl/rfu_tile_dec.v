//==============================================================================
// rfu_tile_dec.v : reference tile decoder, two rows per cycle
//==============================================================================
`default_nettype none

module rfu_tile_dec (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         tdesc_valid,
    output wire         tdesc_ready,
    input  wire         tdesc_fill,
    input  wire [1:0]   tdesc_units,
    input  wire [1:0]   tdesc_slot,
    input  wire [1:0]   tdesc_col,
    input  wire [2:0]   tdesc_row,
    input  wire         tdesc_last,

    input  wire         beat_valid,
    output wire         beat_ready,
    input  wire [127:0] beat_data,
    input  wire         beat_err,

    output reg          evt_tile_resp_err,
    output reg          evt_width_overflow,

    output reg          wr_valid,
    output reg  [5:0]   wr_word,
    output reg  [1:0]   wr_col,
    output reg  [79:0]  wr_even,
    output reg  [79:0]  wr_odd,
    output reg          wr_done,
    output reg  [1:0]   wr_done_slot
);

    genvar lane;
    genvar k;
    genvar v;
    genvar x;

    //==========================================================================
    // Descriptor queue
    //==========================================================================

    reg  [10:0] desc_entry0;
    reg  [10:0] desc_entry1;
    reg         desc_wr_ptr;
    reg         desc_rd_ptr;
    reg  [1:0]  desc_count;

    wire        desc_push = tdesc_valid & tdesc_ready;
    wire        desc_pop;
    wire [10:0] desc_head = desc_rd_ptr ? desc_entry1 : desc_entry0;
    wire        head_valid = (desc_count != 2'd0);
    wire        head_fill = desc_head[10];
    wire [1:0]  head_units = desc_head[9:8];
    wire [1:0]  head_slot = desc_head[7:6];
    wire [1:0]  head_col = desc_head[5:4];
    wire [2:0]  head_row = desc_head[3:1];
    wire        head_last = desc_head[0];

    assign tdesc_ready = ~desc_count[1];

    always @(posedge clk) begin
        if (desc_push & ~desc_wr_ptr) begin
            desc_entry0 <= {tdesc_fill, tdesc_units, tdesc_slot, tdesc_col, tdesc_row, tdesc_last};
        end
        if (desc_push & desc_wr_ptr) begin
            desc_entry1 <= {tdesc_fill, tdesc_units, tdesc_slot, tdesc_col, tdesc_row, tdesc_last};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_wr_ptr <= 1'b0;
            desc_rd_ptr <= 1'b0;
            desc_count <= 2'd0;
        end else begin
            if (desc_push) begin
                desc_wr_ptr <= ~desc_wr_ptr;
            end
            if (desc_pop) begin
                desc_rd_ptr <= ~desc_rd_ptr;
            end
            if (desc_push & ~desc_pop) begin
                desc_count <= desc_count + 2'd1;
            end else if (desc_pop & ~desc_push) begin
                desc_count <= desc_count - 2'd1;
            end
        end
    end

    //==========================================================================
    // Beat collection
    //==========================================================================

    reg  [1:0]  beat_index;
    reg         beat_err_seen;
    reg         tile_valid;
    reg         tile_half;

    wire        tile_can_load = ~tile_valid | tile_half;
    wire        last_beat = (beat_index == head_units - 2'd1);
    wire        beat_take = beat_valid & beat_ready;
    wire        tile_error = beat_err_seen | beat_err;
    wire        tile_load = head_valid & tile_can_load & (head_fill | (beat_valid & last_beat));

    assign beat_ready = head_valid & ~head_fill & (~last_beat | tile_can_load);
    assign desc_pop = tile_load;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_index <= 2'd0;
            beat_err_seen <= 1'b0;
        end else if (beat_take) begin
            if (last_beat) begin
                beat_index <= 2'd0;
                beat_err_seen <= 1'b0;
            end else begin
                beat_index <= beat_index + 2'd1;
                beat_err_seen <= tile_error;
            end
        end
    end

    // Early beats of multi-beat tiles
    wire         early_clk0;
    wire         early_clk1;
    reg  [127:0] early_beat0;
    reg  [127:0] early_beat1;

    rfu_clk_gate u_early_gate0 (
        .clk       (clk),
        .enable    ((beat_take & (beat_index == 2'd0) & ~last_beat) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (early_clk0)
    );

    rfu_clk_gate u_early_gate1 (
        .clk       (clk),
        .enable    ((beat_take & (beat_index == 2'd1) & ~last_beat) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (early_clk1)
    );

    always @(posedge early_clk0) begin
        early_beat0 <= beat_data;
    end

    always @(posedge early_clk1) begin
        early_beat1 <= beat_data;
    end

    //==========================================================================
    // Tile register
    //==========================================================================

    // Stream bits past the tile's units are loaded as zero, which is how the
    // decoder reads bits at or past 128 h.
    wire         tile_clk;
    reg  [319:0] tile_data;
    reg  [27:0]  tile_offset_high;
    reg  [27:0]  lane_shift;
    reg          tile_raw;
    reg          tile_overflow;
    reg  [1:0]   tile_slot;
    reg  [1:0]   tile_col;
    reg  [2:0]   tile_row;
    reg          tile_last;

    wire [127:0] first_beat = (head_units == 2'd1) ? beat_data : early_beat0;
    wire         load_fill = head_fill | tile_error;
    wire         load_raw = (head_units == 2'd3) & ~load_fill;

    // Group offsets
    // Group g starts at nibble 8 + S(g) of the stream, S(g) being the sum of
    // the widths before it. The offsets are found as the tile is loaded so
    // that alignment is a plain shift. A raw tile is read as groups of width
    // 10 at nibble 10 g, and a fill tile is shifted past the stream so that
    // every residual is 0.
    wire [3:0] width0 = first_beat[3:0];
    wire [3:0] width1 = first_beat[7:4];
    wire [3:0] width2 = first_beat[11:8];
    wire [3:0] width3 = first_beat[15:12];
    wire [3:0] width4 = first_beat[19:16];
    wire [3:0] width5 = first_beat[23:20];
    wire [3:0] width6 = first_beat[27:24];
    wire [3:0] width7 = first_beat[31:28];

    wire [4:0] sum01 = {1'b0, width0} + {1'b0, width1};
    wire [4:0] sum23 = {1'b0, width2} + {1'b0, width3};
    wire [4:0] sum45 = {1'b0, width4} + {1'b0, width5};
    wire [4:0] sum67 = {1'b0, width6} + {1'b0, width7};
    wire [5:0] sum0123 = {1'b0, sum01} + {1'b0, sum23};
    wire [5:0] sum4567 = {1'b0, sum45} + {1'b0, sum67};

    wire [6:0] offset1 = 7'd8 + {3'd0, width0};
    wire [6:0] offset2 = 7'd8 + {2'd0, sum01};
    wire [6:0] offset3 = 7'd8 + {2'd0, sum01} + {3'd0, width2};
    wire [6:0] offset4 = 7'd8 + {1'd0, sum0123};
    wire [6:0] offset5 = 7'd8 + {1'd0, sum0123} + {3'd0, width4};
    wire [6:0] offset6 = 7'd8 + {1'd0, sum0123} + {2'd0, sum45};
    wire [6:0] offset7 = 7'd8 + {1'd0, sum0123} + {2'd0, sum45} + {3'd0, width6};
    wire [6:0] total_width = {1'd0, sum0123} + {1'd0, sum4567};

    // Width overflow when 32 + 4 * total exceeds 128 h
    wire       load_overflow = (head_units == 2'd1) ? (total_width > 7'd24) : (total_width > 7'd56);

    rfu_clk_gate u_tile_gate (
        .clk       (clk),
        .enable    (tile_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (tile_clk)
    );

    always @(posedge tile_clk) begin
        tile_data[127:0] <= first_beat;
        if (head_units == 2'd2) begin
            tile_data[255:128] <= beat_data;
        end else if (head_units == 2'd3) begin
            tile_data[255:128] <= early_beat1;
        end else begin
            tile_data[255:128] <= 128'd0;
        end
        tile_data[319:256] <= (head_units == 2'd3) ? beat_data[63:0] : 64'd0;
        if (load_fill) begin
            tile_offset_high <= {4{7'd127}};
        end else if (load_raw) begin
            tile_offset_high <= {7'd70, 7'd60, 7'd50, 7'd40};
        end else begin
            tile_offset_high <= {offset7, offset6, offset5, offset4};
        end
        tile_raw <= load_raw;
        tile_overflow <= ~load_fill & (head_units != 2'd3) & load_overflow;
        tile_slot <= head_slot;
        tile_col <= head_col;
        tile_row <= head_row;
        tile_last <= head_last;
    end

    // Alignment shifts of the half in progress, so that the shifters start
    // from flip-flops. The second half's shifts are taken in the first half.
    always @(posedge clk) begin
        if (!tile_load) begin
            lane_shift <= tile_offset_high;
        end else if (load_fill) begin
            lane_shift <= {4{7'd127}};
        end else if (load_raw) begin
            lane_shift <= {7'd30, 7'd20, 7'd10, 7'd0};
        end else begin
            lane_shift <= {offset3, offset2, offset1, 7'd8};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_valid <= 1'b0;
            tile_half <= 1'b0;
            evt_tile_resp_err <= 1'b0;
            evt_width_overflow <= 1'b0;
        end else begin
            tile_valid <= tile_load | (tile_valid & ~tile_half);
            tile_half <= ~tile_load & tile_valid & ~tile_half;
            evt_tile_resp_err <= tile_load & ~head_fill & tile_error;
            evt_width_overflow <= tile_valid & ~tile_half & tile_overflow;
        end
    end

    //==========================================================================
    // Stage 1: group alignment
    //==========================================================================

    wire [575:0] stream = {256'd0, tile_data};

    reg  [4*55-1:0] s1_window;
    reg  [4*16-1:0] s1_width;
    reg             s1_valid;
    reg             s1_half;
    reg             s1_raw;
    reg  [1:0]      s1_slot;
    reg  [1:0]      s1_col;
    reg  [2:0]      s1_row;
    reg             s1_last;

    // Widths are kept one-hot for the residual multiplexers
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_align
            wire [6:0]  shift = lane_shift[7*lane +: 7];
            wire [54:0] aligned = stream[{1'b0, shift, 2'b00} +: 55];
            wire [3:0]  width = tile_raw ? 4'd10 : (tile_half ? tile_data[16 + 4*lane +: 4] : tile_data[4*lane +: 4]);

            always @(posedge clk) begin
                s1_window[55*lane +: 55] <= aligned;
                s1_width[16*lane +: 16] <= 16'd1 << width;
            end
        end
    endgenerate

    always @(posedge clk) begin
        s1_half <= tile_half;
        s1_raw <= tile_raw;
        s1_slot <= tile_slot;
        s1_col <= tile_col;
        s1_row <= tile_row;
        s1_last <= tile_last;
    end

    //==========================================================================
    // Stage 2: residual split
    //==========================================================================

    // Lane l holds group 4 half + l, that is row 2 half + l / 2, columns
    // 4 (l mod 2) to 4 (l mod 2) + 3.
    reg  [4*40-1:0] s2_residual;
    reg             s2_valid;
    reg             s2_half;
    reg             s2_raw;
    reg  [1:0]      s2_slot;
    reg  [1:0]      s2_col;
    reg  [2:0]      s2_row;
    reg             s2_last;

    function automatic [9:0] pick_width;
        input [159:0] candidates;
        input [15:0]  select;
        integer       i;
        begin
            pick_width = 10'd0;
            for (i = 0; i < 16; i = i + 1) begin
                pick_width = pick_width | (candidates[10*i +: 10] & {10{select[i]}});
            end
        end
    endfunction

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_split
            for (k = 0; k < 4; k = k + 1) begin : g_residual
                wire [159:0] candidate;

                for (v = 0; v < 16; v = v + 1) begin : g_width
                    if (v == 0) begin : g_zero
                        assign candidate[9:0] = 10'd0;
                    end else if (v < 10) begin : g_narrow
                        assign candidate[10*v +: 10] = {{(10 - v){s1_window[55*lane + k*v + v - 1]}},
                                                        s1_window[55*lane + k*v +: v]};
                    end else begin : g_wide
                        assign candidate[10*v +: 10] = s1_window[55*lane + k*v +: 10];
                    end
                end

                wire [9:0] residual = pick_width(candidate, s1_width[16*lane +: 16]);

                always @(posedge clk) begin
                    s2_residual[40*lane + 10*k +: 10] <= residual;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        s2_half <= s1_half;
        s2_raw <= s1_raw;
        s2_slot <= s1_slot;
        s2_col <= s1_col;
        s2_row <= s1_row;
        s2_last <= s1_last;
    end

    //==========================================================================
    // Stage 3: prefix within each group
    //==========================================================================

    reg  [4*40-1:0] s3_prefix;
    reg             s3_valid;
    reg             s3_half;
    reg             s3_raw;
    reg  [1:0]      s3_slot;
    reg  [1:0]      s3_col;
    reg  [2:0]      s3_row;
    reg             s3_last;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_prefix
            wire [9:0] r0 = s2_residual[40*lane +: 10];
            wire [9:0] r1 = s2_residual[40*lane + 10 +: 10];
            wire [9:0] r2 = s2_residual[40*lane + 20 +: 10];
            wire [9:0] r3 = s2_residual[40*lane + 30 +: 10];
            wire [9:0] p1 = r0 + r1;
            wire [9:0] p2 = p1 + r2;
            wire [9:0] p3 = p1 + (r2 + r3);

            always @(posedge clk) begin
                if (s2_raw) begin
                    s3_prefix[40*lane +: 40] <= {r3, r2, r1, r0};
                end else begin
                    s3_prefix[40*lane +: 40] <= {p3, p2, p1, r0};
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        s3_half <= s2_half;
        s3_raw <= s2_raw;
        s3_slot <= s2_slot;
        s3_col <= s2_col;
        s3_row <= s2_row;
        s3_last <= s2_last;
    end

    //==========================================================================
    // Stage 4: rows and write interface
    //==========================================================================

    // The upper rows of a tile continue from column 0 of row 1, which is
    // still in wr_odd because the two halves follow each other directly.
    wire [9:0] row_base = s3_raw ? 10'd0 : (s3_half ? wr_odd[9:0] : 10'd512);
    wire [9:0] even_carry = s3_raw ? 10'd0 : s3_prefix[30 +: 10];
    wire [9:0] odd_lead = s3_raw ? 10'd0 : s3_prefix[0 +: 10];
    wire [9:0] odd_carry = s3_raw ? 10'd0 : s3_prefix[80 + 30 +: 10];

    wire [79:0] even_row;
    wire [79:0] odd_row;

    generate
        for (x = 0; x < 4; x = x + 1) begin : g_row
            assign even_row[10*x +: 10] = row_base + s3_prefix[10*x +: 10];
            assign even_row[40 + 10*x +: 10] = row_base + even_carry + s3_prefix[40 + 10*x +: 10];
            assign odd_row[10*x +: 10] = row_base + odd_lead + s3_prefix[80 + 10*x +: 10];
            assign odd_row[40 + 10*x +: 10] = row_base + odd_lead + odd_carry + s3_prefix[120 + 10*x +: 10];
        end
    endgenerate

    always @(posedge clk) begin
        wr_even <= even_row;
        wr_odd <= odd_row;
        wr_word <= {s3_slot, s3_row, s3_half};
        wr_col <= s3_col;
        wr_done_slot <= s3_slot;
    end

    //==========================================================================
    // Valid pipeline
    //==========================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            wr_valid <= 1'b0;
            wr_done <= 1'b0;
        end else begin
            s1_valid <= tile_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            wr_valid <= s3_valid;
            wr_done <= s3_valid & s3_half & s3_last;
        end
    end

endmodule

`default_nettype wire
