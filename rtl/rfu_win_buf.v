//==============================================================================
// rfu_win_buf.v : footprint window buffer and slot states
//==============================================================================
`default_nettype none

module rfu_win_buf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         wr_valid,
    input  wire [5:0]   wr_word,
    input  wire [1:0]   wr_col,
    input  wire [79:0]  wr_even,
    input  wire [79:0]  wr_odd,
    input  wire         wr_done,
    input  wire [1:0]   wr_done_slot,

    input  wire         rd_en,
    input  wire         rd_bank,
    input  wire [5:0]   rd_word,
    output reg  [319:0] rd_data,

    output wire [3:0]   slot_free,
    input  wire         slot_take,
    input  wire [1:0]   slot_take_idx,
    output wire [3:0]   slot_ready,
    input  wire         slot_release,
    input  wire [1:0]   slot_release_idx
);

    genvar i;

    //==========================================================================
    // Write register
    //==========================================================================

    // The write port is registered here, one wire length back from the macro
    // pins, so that the wire gives the macros their hold time.
    wire        write_clk;
    reg         write_valid;
    reg  [5:0]  write_word;
    reg  [3:0]  write_column;
    reg  [79:0] write_even;
    reg  [79:0] write_odd;

    rfu_clk_gate u_write_gate (
        .clk       (clk),
        .enable    (wr_valid | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk) begin
        write_word <= wr_word;
        write_column <= 4'd1 << wr_col;
        write_even <= wr_even;
        write_odd <= wr_odd;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= wr_valid;
        end
    end

    // One tile row per bank, placed at its column by the mask
    wire [319:0] write_mask = {{80{write_column[3]}}, {80{write_column[2]}},
                               {80{write_column[1]}}, {80{write_column[0]}}};
    wire [319:0] write_even_word = {4{write_even}};
    wire [319:0] write_odd_word = {4{write_odd}};

    // A row covers two of a bank's five macros. The others would take a write
    // with no mask bit set, which changes nothing, so their write clocks stay
    // off. Macro i holds row bits 64i to 64i+63.
    wire [4:0] write_macro = {write_column[3],
                              write_column[3] | write_column[2],
                              write_column[2] | write_column[1],
                              write_column[1] | write_column[0],
                              write_column[0]};
    wire [4:0] write_enable = {5{write_valid}} & write_macro;

    //==========================================================================
    // Macros
    //==========================================================================

    wire         read_even = rd_en & ~rd_bank;
    wire         read_odd = rd_en & rd_bank;
    wire [319:0] even_data;
    wire [319:0] odd_data;

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_slice
            rfu_sram_64x64 u_sram_even (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .ren     (read_even),
                .raddr   (rd_word),
                .rdata   (even_data[64*i +: 64]),
                .wen     (write_enable[i]),
                .waddr   (write_word),
                .wdata   (write_even_word[64*i +: 64]),
                .wmask   (write_mask[64*i +: 64])
            );

            rfu_sram_64x64 u_sram_odd (
                .clk     (clk),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .ren     (read_odd),
                .raddr   (rd_word),
                .rdata   (odd_data[64*i +: 64]),
                .wen     (write_enable[i]),
                .waddr   (write_word),
                .wdata   (write_odd_word[64*i +: 64]),
                .wmask   (write_mask[64*i +: 64])
            );
        end
    endgenerate

    //==========================================================================
    // Read register
    //==========================================================================

    // The macros hold their output between reads, so the bank select is
    // taken every cycle and the read register loads only after a read.
    wire read_clk;
    reg  read_pending;
    reg  read_bank;

    rfu_clk_gate u_read_gate (
        .clk       (clk),
        .enable    (read_pending | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge clk) begin
        read_bank <= rd_bank;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= rd_en;
        end
    end

    always @(posedge read_clk) begin
        rd_data <= read_bank ? odd_data : even_data;
    end

    //==========================================================================
    // Slot states
    //==========================================================================

    // A slot turns ready at the edge that registers its last write, so the
    // earliest read, issued from a register after slot_ready is seen, reaches
    // the macros one edge after that write.
    localparam [1:0] SLOT_FREE = 2'd0;
    localparam [1:0] SLOT_TAKEN = 2'd1;
    localparam [1:0] SLOT_READY = 2'd2;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_slot
            reg [1:0] state;

            always @(posedge clk) begin
                if (!rst_n) begin
                    state <= SLOT_FREE;
                end else begin
                    case (state)
                        SLOT_FREE: begin
                            if (slot_take & (slot_take_idx == i)) begin
                                state <= SLOT_TAKEN;
                            end
                        end
                        SLOT_TAKEN: begin
                            if (wr_done & (wr_done_slot == i)) begin
                                state <= SLOT_READY;
                            end
                        end
                        default: begin
                            if (slot_release & (slot_release_idx == i)) begin
                                state <= SLOT_FREE;
                            end
                        end
                    endcase
                end
            end

            assign slot_free[i] = (state == SLOT_FREE);
            assign slot_ready[i] = (state == SLOT_READY);
        end
    endgenerate

endmodule

`default_nettype wire
