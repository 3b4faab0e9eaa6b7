//==============================================================================
// rfu_axi_rd.v : AXI4 read master, return buffer and beat routing
//==============================================================================
`default_nettype none

module rfu_axi_rd (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // read items from rfu_addr_gen
    input  wire         req_valid,
    output wire         req_ready,
    input  wire         req_hdr,
    input  wire         req_fill,
    input  wire [27:0]  req_addr,
    input  wire [1:0]   req_beats,
    input  wire [1:0]   req_slot,
    input  wire [1:0]   req_col,
    input  wire [2:0]   req_row,
    input  wire         req_last,

    // AXI4 read address
    output reg          m_axi_arvalid,
    input  wire         m_axi_arready,
    output wire [31:0]  m_axi_araddr,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    output wire [3:0]   m_axi_arcache,
    output wire [2:0]   m_axi_arprot,

    // AXI4 read data
    input  wire         m_axi_rvalid,
    output reg          m_axi_rready,
    input  wire [127:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,

    // tile descriptors
    output reg          tdesc_valid,
    input  wire         tdesc_ready,
    output reg          tdesc_fill,
    output reg  [1:0]   tdesc_units,
    output reg  [1:0]   tdesc_slot,
    output reg  [1:0]   tdesc_col,
    output reg  [2:0]   tdesc_row,
    output reg          tdesc_last,

    // tile beats
    output reg          beat_valid,
    input  wire         beat_ready,
    output wire [127:0] beat_data,
    output wire         beat_err,

    // header beats
    output reg          hdr_valid,
    output wire [127:0] hdr_data,
    output wire         hdr_err
);

    //==========================================================================
    // Sizes
    //==========================================================================
    localparam DESC_DEPTH = 32;
    localparam TAG_DEPTH  = 32;
    localparam RET_DEPTH  = 4;

    assign m_axi_arsize  = 3'd4;
    assign m_axi_arburst = 2'd1;
    assign m_axi_arcache = 4'b0011;
    assign m_axi_arprot  = 3'b000;

    //==========================================================================
    // Item acceptance
    //==========================================================================
    // Every item waits for both the split stage and the descriptor queue, so
    // that ready never looks at the item itself.
    reg         split_valid;
    reg         split_hdr;
    reg  [27:0] split_addr;
    reg  [1:0]  split_beats;

    reg  [5:0]  desc_wr;
    reg  [5:0]  desc_rd;

    reg         ar_room;
    reg  [5:0]  tag_count;

    wire        desc_full  = (desc_wr[5] != desc_rd[5]) & (desc_wr[4:0] == desc_rd[4:0]);
    wire        tag_room   = ~tag_count[5];
    wire        split_go   = split_valid & ar_room & tag_room;

    // a burst that runs past a 4 KB page is cut at the page end
    wire        split_cross = (split_addr[7:1] == 7'h7f) & (split_addr[0] ? (split_beats != 2'd1) : (split_beats == 2'd3));
    wire [1:0]  split_first = split_addr[0] ? 2'd1 : 2'd2;
    wire [1:0]  burst_beats = split_cross ? split_first : split_beats;
    wire        split_free  = ~split_valid | (split_go & ~split_cross);

    assign req_ready = split_free & ~desc_full;

    wire        req_take   = req_valid & req_ready;
    wire        split_load = req_take & ~req_fill;
    wire        desc_push  = req_take & ~req_hdr;

    always @(posedge clk) begin
        if (!rst_n) begin
            split_valid <= 1'b0;
        end else if (split_load) begin
            split_valid <= 1'b1;
        end else if (split_go & ~split_cross) begin
            split_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (split_load) begin
            split_hdr   <= req_hdr;
            split_addr  <= req_addr;
            split_beats <= req_beats;
        end else if (split_go) begin
            split_addr  <= {split_addr[27:8] + 20'd1, 8'h00};
            split_beats <= split_beats - split_first;
        end
    end

    //==========================================================================
    // Descriptor queue
    //==========================================================================
    wire [10:0] desc_in = {req_fill, req_beats, req_slot, req_col, req_row, req_last};
    wire [11*DESC_DEPTH-1:0] desc_flat;

    genvar d;
    generate
        for (d = 0; d < DESC_DEPTH; d = d + 1) begin : g_desc
            localparam [4:0] IDX = d;

            reg  [10:0] entry;
            wire        clk_entry;

            rfu_clk_gate u_gate (
                .clk       (clk),
                .enable    ((desc_push & (desc_wr[4:0] == IDX)) | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (clk_entry)
            );

            always @(posedge clk_entry) begin
                entry <= desc_in;
            end

            assign desc_flat[11*d +: 11] = entry;
        end
    endgenerate

    wire        desc_pending = (desc_wr != desc_rd);
    wire        desc_pop     = desc_pending & (~tdesc_valid | tdesc_ready);
    wire [10:0] desc_head    = desc_flat[11*desc_rd[4:0] +: 11];

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_wr     <= 6'd0;
            desc_rd     <= 6'd0;
            tdesc_valid <= 1'b0;
        end else begin
            if (desc_push) begin
                desc_wr <= desc_wr + 6'd1;
            end
            if (desc_pop) begin
                desc_rd     <= desc_rd + 6'd1;
                tdesc_valid <= 1'b1;
            end else if (tdesc_ready) begin
                tdesc_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (desc_pop) begin
            tdesc_fill  <= desc_head[10];
            tdesc_units <= desc_head[9:8];
            tdesc_slot  <= desc_head[7:6];
            tdesc_col   <= desc_head[5:4];
            tdesc_row   <= desc_head[3:1];
            tdesc_last  <= desc_head[0];
        end
    end

    //==========================================================================
    // Read address register and skid buffer
    //==========================================================================
    // arready holds the output register directly. Two skid entries take the
    // bursts launched while ar_room, a register, still showed space.
    reg  [29:0] ar_word;
    reg  [29:0] skid0;
    reg  [29:0] skid1;
    reg  [1:0]  skid_count;

    wire [29:0] burst_word = {split_addr, burst_beats - 2'd1};
    wire        ar_free    = ~m_axi_arvalid | m_axi_arready;
    wire        skid_pop   = ar_free & (skid_count != 2'd0);
    wire        ar_load    = ar_free & ((skid_count != 2'd0) | split_go);
    wire        skid_push  = split_go & ~(ar_free & (skid_count == 2'd0));
    wire [1:0]  skid_kept  = skid_count - {1'b0, skid_pop};
    wire [1:0]  skid_next  = skid_kept + {1'b0, skid_push};
    wire        skid0_we   = skid_pop | (skid_push & (skid_kept == 2'd0));
    wire        skid1_we   = skid_push & (skid_kept == 2'd1);

    wire clk_ar;
    wire clk_skid0;
    wire clk_skid1;

    rfu_clk_gate u_gate_ar (
        .clk       (clk),
        .enable    (ar_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (clk_ar)
    );

    rfu_clk_gate u_gate_skid0 (
        .clk       (clk),
        .enable    (skid0_we | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (clk_skid0)
    );

    rfu_clk_gate u_gate_skid1 (
        .clk       (clk),
        .enable    (skid1_we | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (clk_skid1)
    );

    always @(posedge clk_ar) begin
        ar_word <= (skid_count != 2'd0) ? skid0 : burst_word;
    end

    always @(posedge clk_skid0) begin
        skid0 <= (skid_pop & (skid_count == 2'd2)) ? skid1 : burst_word;
    end

    always @(posedge clk_skid1) begin
        skid1 <= burst_word;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axi_arvalid <= 1'b0;
            skid_count    <= 2'd0;
            ar_room       <= 1'b0;
        end else begin
            m_axi_arvalid <= ar_load | (m_axi_arvalid & ~m_axi_arready);
            skid_count    <= skid_next;
            ar_room       <= (skid_next != 2'd2);
        end
    end

    assign m_axi_araddr = {ar_word[29:2], 4'h0};
    assign m_axi_arlen  = {6'd0, ar_word[1:0]};

    //==========================================================================
    // Burst tags
    //==========================================================================
    // One bit per burst in flight (1: header), pushed when the burst leaves
    // the split stage and popped with its last beat.
    reg  [TAG_DEPTH-1:0] tag_bits;
    reg  [4:0]           tag_wr;
    reg  [4:0]           tag_rd;

    wire r_take   = m_axi_rvalid & m_axi_rready;
    wire tag_pop  = r_take & m_axi_rlast;
    wire tag_head = tag_bits[tag_rd];

    wire clk_tag;

    rfu_clk_gate u_gate_tag (
        .clk       (clk),
        .enable    (split_go),
        .scan_en   (scan_en),
        .gated_clk (clk_tag)
    );

    always @(posedge clk_tag) begin
        if (split_go) begin
            tag_bits[tag_wr] <= split_hdr;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_wr    <= 5'd0;
            tag_rd    <= 5'd0;
            tag_count <= 6'd0;
        end else begin
            if (split_go) begin
                tag_wr <= tag_wr + 5'd1;
            end
            if (tag_pop) begin
                tag_rd <= tag_rd + 5'd1;
            end
            tag_count <= tag_count + {5'd0, split_go} - {5'd0, tag_pop};
        end
    end

    //==========================================================================
    // Return buffer
    //==========================================================================
    reg  [1:0] ret_wr;
    reg  [1:0] ret_rd;
    reg  [2:0] ret_count;

    wire [130*RET_DEPTH-1:0] ret_flat;
    wire [129:0]             ret_in = {tag_head, (m_axi_rresp != 2'b00), m_axi_rdata};

    genvar b;
    generate
        for (b = 0; b < RET_DEPTH; b = b + 1) begin : g_ret
            localparam [1:0] IDX = b;

            reg  [129:0] entry;
            wire         clk_entry;

            rfu_clk_gate u_gate (
                .clk       (clk),
                .enable    ((r_take & (ret_wr == IDX)) | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (clk_entry)
            );

            always @(posedge clk_entry) begin
                entry <= ret_in;
            end

            assign ret_flat[130*b +: 130] = entry;
        end
    endgenerate

    wire [129:0] ret_head = ret_flat[130*ret_rd +: 130];
    wire         ret_pop  = (ret_count != 3'd0) & (~beat_valid | beat_ready);
    wire [2:0]   ret_next = ret_count + {2'd0, r_take} - {2'd0, ret_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            ret_wr       <= 2'd0;
            ret_rd       <= 2'd0;
            ret_count    <= 3'd0;
            m_axi_rready <= 1'b0;
        end else begin
            if (r_take) begin
                ret_wr <= ret_wr + 2'd1;
            end
            if (ret_pop) begin
                ret_rd <= ret_rd + 2'd1;
            end
            ret_count    <= ret_next;
            m_axi_rready <= (ret_next != 3'd4);
        end
    end

    //==========================================================================
    // Beat routing
    //==========================================================================
    // One output register serves both streams. A header beat is always
    // taken in its cycle because its store space was reserved.
    reg  [128:0] out_word;
    wire         clk_out;

    rfu_clk_gate u_gate_out (
        .clk       (clk),
        .enable    (ret_pop | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (clk_out)
    );

    always @(posedge clk_out) begin
        out_word <= ret_head[128:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            hdr_valid  <= 1'b0;
        end else begin
            hdr_valid <= ret_pop & ret_head[129];
            if (ret_pop) begin
                beat_valid <= ~ret_head[129];
            end else if (beat_ready) begin
                beat_valid <= 1'b0;
            end
        end
    end

    assign beat_data = out_word[127:0];
    assign beat_err  = out_word[128];
    assign hdr_data  = out_word[127:0];
    assign hdr_err   = out_word[128];

endmodule

`default_nettype wire
