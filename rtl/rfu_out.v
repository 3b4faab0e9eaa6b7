//==============================================================================
// rfu_out.v : prediction beat staging and output register
//==============================================================================
`default_nettype none

module rfu_out #(
    parameter FILTER_LANES = 4
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,

    // filtered column groups
    input  wire                       res_valid,
    output reg                        res_ready,
    input  wire [16*FILTER_LANES-1:0] res_data,
    input  wire [1:0]                 res_group,
    input  wire [2:0]                 res_row,
    input  wire                       res_tag,

    // prediction samples
    output reg                        pred_valid,
    input  wire                       pred_ready,
    output reg  [63:0]                pred_data,
    output reg                        pred_last,
    output reg                        pred_tag
);

    // group that completes columns 0 to 3, and the one that completes 4 to 7
    localparam [31:0] LOW_GROUP  = 3 / FILTER_LANES;
    localparam [31:0] HIGH_GROUP = 7 / FILTER_LANES;

    // a column is held when its beat completes in a later group
    function held;
        input integer col;
        begin
            held = (col / FILTER_LANES) != ((col / 4) * 4 + 3) / FILTER_LANES;
        end
    endfunction

    //--------------------------------------------------------------------------
    // Row assembly
    //--------------------------------------------------------------------------
    wire         in_fire   = res_valid & res_ready;
    wire         beat_high = res_group == HIGH_GROUP[1:0];
    wire         beat_in   = in_fire & (beat_high | (res_group == LOW_GROUP[1:0]));
    wire [127:0] row_cols;

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_col
            if (held(c)) begin : g_held
                localparam [31:0] GROUP = c / FILTER_LANES;

                reg  [15:0] sample;
                wire        hold_clk;

                rfu_clk_gate u_gate (
                    .clk       (clk),
                    .enable    ((in_fire & (res_group == GROUP[1:0])) | ~rst_n),
                    .scan_en   (scan_en),
                    .gated_clk (hold_clk)
                );

                always @(posedge hold_clk) begin
                    sample <= res_data[16*(c % FILTER_LANES) +: 16];
                end

                assign row_cols[16*c +: 16] = sample;
            end else begin : g_direct
                assign row_cols[16*c +: 16] = res_data[16*(c % FILTER_LANES) +: 16];
            end
        end
    endgenerate

    wire [65:0] beat = {res_tag,
                        beat_high & (res_row == 3'd7),
                        beat_high ? row_cols[127:64] : row_cols[63:0]};

    //--------------------------------------------------------------------------
    // Skid buffer
    //--------------------------------------------------------------------------
    wire [131:0] skid;
    reg  [1:0]  skid_count;
    reg         skid_wr;
    reg         skid_rd;

    wire out_free   = ~pred_valid | pred_ready;
    wire skid_empty = skid_count == 2'd0;
    wire load_skid  = out_free & ~skid_empty;
    wire load_beat  = out_free & skid_empty & beat_in;
    wire skid_push  = beat_in & ~(out_free & skid_empty);

    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_skid
            reg  [65:0] entry;
            wire        skid_clk;

            rfu_clk_gate u_gate (
                .clk       (clk),
                .enable    ((skid_push & (skid_wr == e)) | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (skid_clk)
            );

            always @(posedge skid_clk) begin
                entry <= beat;
            end

            assign skid[66*e +: 66] = entry;
        end
    endgenerate

    wire [1:0] skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, load_skid};

    // Ready is registered, so it must promise room for one more beat.
    always @(posedge clk) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
            skid_wr    <= 1'b0;
            skid_rd    <= 1'b0;
            res_ready  <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            skid_wr    <= skid_wr ^ skid_push;
            skid_rd    <= skid_rd ^ load_skid;
            res_ready  <= skid_count_next != 2'd2;
        end
    end

    //--------------------------------------------------------------------------
    // Output register
    //--------------------------------------------------------------------------
    // pred_ready drives the load enable directly, without a register.
    wire [65:0] out_next = skid_empty ? beat : skid[66*skid_rd +: 66];
    wire        out_load = load_skid | load_beat;
    wire        out_clk;

    rfu_clk_gate u_out_gate (
        .clk       (clk),
        .enable    (out_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always @(posedge out_clk) begin
        pred_tag  <= out_next[65];
        pred_data <= out_next[63:0];
    end

    always @(posedge out_clk) begin
        if (!rst_n)
            pred_last <= 1'b0;
        else
            pred_last <= out_next[64];
    end

    always @(posedge clk) begin
        if (!rst_n)
            pred_valid <= 1'b0;
        else if (out_free)
            pred_valid <= out_load;
    end

endmodule

`default_nettype wire
