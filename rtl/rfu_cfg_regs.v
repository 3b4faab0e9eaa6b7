//==============================================================================
// rfu_cfg_regs.v : AXI4-Lite configuration and status registers
//==============================================================================
`default_nettype none

module rfu_cfg_regs (
    input  wire           clk_cfg,
    input  wire           rst_cfg_n,
    input  wire           clk_core,
    input  wire           rst_core_n,
    input  wire           scan_en,

    // AXI4-Lite slave
    input  wire           s_axil_awvalid,
    output reg            s_axil_awready,
    input  wire [11:0]    s_axil_awaddr,
    input  wire           s_axil_wvalid,
    output reg            s_axil_wready,
    input  wire [31:0]    s_axil_wdata,
    input  wire [3:0]     s_axil_wstrb,
    output reg            s_axil_bvalid,
    input  wire           s_axil_bready,
    output wire [1:0]     s_axil_bresp,
    input  wire           s_axil_arvalid,
    output reg            s_axil_arready,
    input  wire [11:0]    s_axil_araddr,
    output reg            s_axil_rvalid,
    input  wire           s_axil_rready,
    output reg  [31:0]    s_axil_rdata,
    output wire [1:0]     s_axil_rresp,

    // status events, clk_core pulses
    input  wire           evt_hdr_bad,
    input  wire           evt_hdr_resp_err,
    input  wire           evt_hdr_empty,
    input  wire           evt_tile_resp_err,
    input  wire           evt_width_overflow,

    // configuration
    output reg            ctrl_enable,
    output wire [15:0]    cur_win_left,
    output wire [15:0]    cur_win_top,
    output wire [16*28-1:0] ref_tile_base,
    output wire [16*32-1:0] ref_hdr_base,
    output wire [16*16-1:0] ref_width,
    output wire [16*16-1:0] ref_height,
    output wire [16*16-1:0] ref_ratio_x,
    output wire [16*16-1:0] ref_ratio_y,
    output wire [16*16-1:0] ref_win_left,
    output wire [16*16-1:0] ref_win_top
);

    //==========================================================================
    // Map
    //==========================================================================
    localparam [31:0] ID_VALUE     = 32'h5246_0101;

    localparam [1:0]  WORD_ID      = 2'd0;
    localparam [1:0]  WORD_CTRL    = 2'd1;
    localparam [1:0]  WORD_STATUS  = 2'd2;
    localparam [1:0]  WORD_CUR_WIN = 2'd3;

    localparam [2:0]  WORD_TILE    = 3'd0;
    localparam [2:0]  WORD_HDR     = 3'd1;
    localparam [2:0]  WORD_SIZE    = 3'd2;
    localparam [2:0]  WORD_RATIO   = 3'd3;
    localparam [2:0]  WORD_WIN     = 3'd4;

    localparam [15:0] SIZE_MIN     = 16'd8;
    localparam [15:0] RATIO_MIN    = 16'd2048;
    localparam [15:0] RATIO_MAX    = 16'd32768;
    localparam [15:0] RATIO_RESET  = 16'd16384;

    integer write_index;
    integer read_index;

    function [15:0] select_field;
        input [16*16-1:0] fields;
        input [15:0]      ref_onehot;
        integer           k;
        begin
            select_field = 16'd0;
            for (k = 0; k < 16; k = k + 1) begin
                select_field = select_field | (fields[16*k +: 16] & {16{ref_onehot[k]}});
            end
        end
    endfunction

    function [15:0] clamp_ratio;
        input [15:0] value;
        begin
            if (value[15:11] == 5'd0) begin
                clamp_ratio = RATIO_MIN;
            end else if (value[15] && (value[14:0] != 15'd0)) begin
                clamp_ratio = RATIO_MAX;
            end else begin
                clamp_ratio = value;
            end
        end
    endfunction

    function [15:0] raise_size;
        input [15:0] value;
        begin
            if (value[15:3] == 13'd0) begin
                raise_size = SIZE_MIN;
            end else begin
                raise_size = value;
            end
        end
    endfunction

    assign s_axil_bresp = 2'b00;
    assign s_axil_rresp = 2'b00;

    wire reset_active = ~rst_cfg_n;

    // Byte offsets within a word are ignored
    wire unused_offsets = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

    //==========================================================================
    // Write channels
    //==========================================================================
    reg        address_full;
    reg        data_full;
    reg [9:0]  write_address;
    reg [31:0] write_data;
    reg [3:0]  write_strobe;

    wire address_accept = s_axil_awvalid & s_axil_awready;
    wire data_accept    = s_axil_wvalid & s_axil_wready;
    wire write_apply    = address_full & data_full & ~s_axil_bvalid;

    wire address_full_next = address_accept | (address_full & ~write_apply);
    wire data_full_next    = data_accept | (data_full & ~write_apply);

    always @(posedge clk_cfg) begin
        if (!rst_cfg_n) begin
            address_full   <= 1'b0;
            data_full      <= 1'b0;
            s_axil_awready <= 1'b0;
            s_axil_wready  <= 1'b0;
            s_axil_bvalid  <= 1'b0;
        end else begin
            address_full   <= address_full_next;
            data_full      <= data_full_next;
            s_axil_awready <= ~address_full_next;
            s_axil_wready  <= ~data_full_next;
            s_axil_bvalid  <= write_apply | (s_axil_bvalid & ~s_axil_bready);
        end
    end

    // Holding registers
    wire address_clk;
    wire data_clk;

    rfu_clk_gate u_gate_address (
        .clk       (clk_cfg),
        .enable    (address_accept | reset_active),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
    );

    rfu_clk_gate u_gate_data (
        .clk       (clk_cfg),
        .enable    (data_accept | reset_active),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge address_clk) begin
        write_address <= s_axil_awaddr[11:2];
    end

    always @(posedge data_clk) begin
        write_data   <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
    end

    //==========================================================================
    // Write decode
    //==========================================================================
    // References fill byte offsets 0x100 to 0x2FF. Byte address bit 9 is the
    // top bit of the index, and bit 8 must differ from it.
    wire       write_global   = (write_address[9:2] == 8'd0);
    wire       write_refs     = (write_address[9:8] == 2'd0) & (write_address[7] ^ write_address[6]);
    wire [3:0] write_ref      = {write_address[7], write_address[5:3]};
    wire [2:0] write_ref_word = write_address[2:0];

    reg [15:0] write_ref_onehot;

    always @(*) begin
        for (write_index = 0; write_index < 16; write_index = write_index + 1) begin
            write_ref_onehot[write_index] = write_refs & (write_ref == write_index[3:0]);
        end
    end

    wire write_ctrl    = write_apply & write_global & (write_address[1:0] == WORD_CTRL);
    wire write_status  = write_apply & write_global & (write_address[1:0] == WORD_STATUS);
    wire write_cur_win = write_apply & write_global & (write_address[1:0] == WORD_CUR_WIN);

    wire write_tile    = write_apply & (write_ref_word == WORD_TILE);
    wire write_hdr     = write_apply & (write_ref_word == WORD_HDR);
    wire write_size    = write_apply & (write_ref_word == WORD_SIZE);
    wire write_ratio   = write_apply & (write_ref_word == WORD_RATIO);
    wire write_win     = write_apply & (write_ref_word == WORD_WIN);

    //==========================================================================
    // Written values
    //==========================================================================
    // Strobes merge into the stored field before the range check, so the
    // clamped fields need the old value of the addressed reference.
    wire [15:0] old_width   = select_field(ref_width, write_ref_onehot);
    wire [15:0] old_height  = select_field(ref_height, write_ref_onehot);
    wire [15:0] old_ratio_x = select_field(ref_ratio_x, write_ref_onehot);
    wire [15:0] old_ratio_y = select_field(ref_ratio_y, write_ref_onehot);

    wire [31:0] strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

    wire [31:0] merged_size  = (write_data & strobe_mask) | ({old_height, old_width} & ~strobe_mask);
    wire [31:0] merged_ratio = (write_data & strobe_mask) | ({old_ratio_y, old_ratio_x} & ~strobe_mask);

    wire [15:0] width_value   = raise_size(merged_size[15:0]);
    wire [15:0] height_value  = raise_size(merged_size[31:16]);
    wire [15:0] ratio_x_value = clamp_ratio(merged_ratio[15:0]);
    wire [15:0] ratio_y_value = clamp_ratio(merged_ratio[31:16]);

    wire size_raised   = (width_value != merged_size[15:0]) | (height_value != merged_size[31:16]);
    wire ratio_clamped = (ratio_x_value != merged_ratio[15:0]) | (ratio_y_value != merged_ratio[31:16]);

    // Shared next values, reset values folded in
    wire [31:0] data_next    = write_data & {32{rst_cfg_n}};
    wire [15:0] width_next   = rst_cfg_n ? width_value : SIZE_MIN;
    wire [15:0] height_next  = rst_cfg_n ? height_value : SIZE_MIN;
    wire [15:0] ratio_x_next = rst_cfg_n ? ratio_x_value : RATIO_RESET;
    wire [15:0] ratio_y_next = rst_cfg_n ? ratio_y_value : RATIO_RESET;

    //==========================================================================
    // Control and status
    //==========================================================================
    reg [6:0] status;

    reg [4:0] event_held;

    wire [6:0] status_set   = {event_held, write_size & write_refs & size_raised, write_ratio & write_refs & ratio_clamped};
    wire [6:0] status_clear = write_data[6:0] & {7{write_status & write_strobe[0]}};

    always @(posedge clk_cfg) begin
        if (!rst_cfg_n) begin
            ctrl_enable <= 1'b0;
            status      <= 7'd0;
        end else begin
            if (write_ctrl & write_strobe[0]) begin
                ctrl_enable <= write_data[0];
            end
            status <= (status & ~status_clear) | status_set;
        end
    end

    //==========================================================================
    // Current picture window
    //==========================================================================
    wire [31:0] cur_win;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : g_cur_win
            wire      byte_clk;
            reg [7:0] byte_q;

            rfu_clk_gate u_gate (
                .clk       (clk_cfg),
                .enable    ((write_cur_win & write_strobe[byte_index]) | reset_active),
                .scan_en   (scan_en),
                .gated_clk (byte_clk)
            );

            always @(posedge byte_clk) begin
                byte_q <= data_next[8*byte_index +: 8];
            end

            assign cur_win[8*byte_index +: 8] = byte_q;
        end
    endgenerate

    assign cur_win_left = cur_win[15:0];
    assign cur_win_top  = cur_win[31:16];

    //==========================================================================
    // Reference registers
    //==========================================================================
    // One gate per byte of the unclamped words and one per clamped field, so
    // that no stored bit needs a hold mux and every reference shares one set
    // of next values.
    genvar ref_index;
    generate
        for (ref_index = 0; ref_index < 16; ref_index = ref_index + 1) begin : g_ref
            wire        select = write_ref_onehot[ref_index];
            wire [31:0] win_word;

            // Tile base, address bits 31:4
            wire      tile_low_clk;
            reg [3:0] tile_low_q;

            rfu_clk_gate u_gate_tile_low (
                .clk       (clk_cfg),
                .enable    ((write_tile & select & write_strobe[0]) | reset_active),
                .scan_en   (scan_en),
                .gated_clk (tile_low_clk)
            );

            always @(posedge tile_low_clk) begin
                tile_low_q <= data_next[7:4];
            end

            assign ref_tile_base[28*ref_index +: 4] = tile_low_q;

            for (byte_index = 1; byte_index < 4; byte_index = byte_index + 1) begin : g_tile
                wire      byte_clk;
                reg [7:0] byte_q;

                rfu_clk_gate u_gate (
                    .clk       (clk_cfg),
                    .enable    ((write_tile & select & write_strobe[byte_index]) | reset_active),
                    .scan_en   (scan_en),
                    .gated_clk (byte_clk)
                );

                always @(posedge byte_clk) begin
                    byte_q <= data_next[8*byte_index +: 8];
                end

                assign ref_tile_base[28*ref_index + 8*byte_index - 4 +: 8] = byte_q;
            end

            // Header base and window offsets
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : g_byte
                wire      hdr_clk;
                wire      win_clk;
                reg [7:0] hdr_q;
                reg [7:0] win_q;

                rfu_clk_gate u_gate_hdr (
                    .clk       (clk_cfg),
                    .enable    ((write_hdr & select & write_strobe[byte_index]) | reset_active),
                    .scan_en   (scan_en),
                    .gated_clk (hdr_clk)
                );

                rfu_clk_gate u_gate_win (
                    .clk       (clk_cfg),
                    .enable    ((write_win & select & write_strobe[byte_index]) | reset_active),
                    .scan_en   (scan_en),
                    .gated_clk (win_clk)
                );

                always @(posedge hdr_clk) begin
                    hdr_q <= data_next[8*byte_index +: 8];
                end

                always @(posedge win_clk) begin
                    win_q <= data_next[8*byte_index +: 8];
                end

                assign ref_hdr_base[32*ref_index + 8*byte_index +: 8] = hdr_q;
                assign win_word[8*byte_index +: 8]                    = win_q;
            end

            assign ref_win_left[16*ref_index +: 16] = win_word[15:0];
            assign ref_win_top[16*ref_index +: 16]  = win_word[31:16];

            // Size and ratio, one gate per word
            wire       size_clk;
            wire       ratio_clk;
            reg [15:0] width_q;
            reg [15:0] height_q;
            reg [15:0] ratio_x_q;
            reg [15:0] ratio_y_q;

            rfu_clk_gate u_gate_size (
                .clk       (clk_cfg),
                .enable    ((write_size & select) | reset_active),
                .scan_en   (scan_en),
                .gated_clk (size_clk)
            );

            rfu_clk_gate u_gate_ratio (
                .clk       (clk_cfg),
                .enable    ((write_ratio & select) | reset_active),
                .scan_en   (scan_en),
                .gated_clk (ratio_clk)
            );

            always @(posedge size_clk) begin
                width_q  <= width_next;
                height_q <= height_next;
            end

            always @(posedge ratio_clk) begin
                ratio_x_q <= ratio_x_next;
                ratio_y_q <= ratio_y_next;
            end

            assign ref_width[16*ref_index +: 16]   = width_q;
            assign ref_height[16*ref_index +: 16]  = height_q;
            assign ref_ratio_x[16*ref_index +: 16] = ratio_x_q;
            assign ref_ratio_y[16*ref_index +: 16] = ratio_y_q;
        end
    endgenerate

    //==========================================================================
    // Read channel
    //==========================================================================
    wire read_accept = s_axil_arvalid & s_axil_arready;
    wire rvalid_next = read_accept | (s_axil_rvalid & ~s_axil_rready);

    always @(posedge clk_cfg) begin
        if (!rst_cfg_n) begin
            s_axil_arready <= 1'b0;
            s_axil_rvalid  <= 1'b0;
        end else begin
            s_axil_arready <= ~rvalid_next;
            s_axil_rvalid  <= rvalid_next;
        end
    end

    // Read decode
    wire       read_global   = (s_axil_araddr[11:4] == 8'd0);
    wire       read_refs     = (s_axil_araddr[11:10] == 2'd0) & (s_axil_araddr[9] ^ s_axil_araddr[8]);
    wire [3:0] read_ref      = {s_axil_araddr[9], s_axil_araddr[7:5]};
    wire [2:0] read_ref_word = s_axil_araddr[4:2];

    reg [15:0] read_ref_onehot;
    reg [27:0] read_tile;
    reg [31:0] read_hdr;

    always @(*) begin
        read_tile = 28'd0;
        read_hdr  = 32'd0;
        for (read_index = 0; read_index < 16; read_index = read_index + 1) begin
            read_ref_onehot[read_index] = read_refs & (read_ref == read_index[3:0]);
            read_tile = read_tile | (ref_tile_base[28*read_index +: 28] & {28{read_ref_onehot[read_index]}});
            read_hdr  = read_hdr | (ref_hdr_base[32*read_index +: 32] & {32{read_ref_onehot[read_index]}});
        end
    end

    wire [31:0] read_size  = {select_field(ref_height, read_ref_onehot), select_field(ref_width, read_ref_onehot)};
    wire [31:0] read_ratio = {select_field(ref_ratio_y, read_ref_onehot), select_field(ref_ratio_x, read_ref_onehot)};
    wire [31:0] read_win   = {select_field(ref_win_top, read_ref_onehot), select_field(ref_win_left, read_ref_onehot)};

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (read_global) begin
            case (s_axil_araddr[3:2])
                WORD_ID:     read_value = ID_VALUE;
                WORD_CTRL:   read_value = {31'd0, ctrl_enable};
                WORD_STATUS: read_value = {25'd0, status};
                default:     read_value = cur_win;
            endcase
        end else begin
            case (read_ref_word)
                WORD_TILE:  read_value = {read_tile, 4'd0};
                WORD_HDR:   read_value = read_hdr;
                WORD_SIZE:  read_value = read_size;
                WORD_RATIO: read_value = read_ratio;
                WORD_WIN:   read_value = read_win;
                default:    read_value = 32'd0;
            endcase
        end
    end

    // Read data register
    wire read_clk;

    rfu_clk_gate u_gate_read (
        .clk       (clk_cfg),
        .enable    (read_accept | reset_active),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        s_axil_rdata <= read_value;
    end

    //==========================================================================
    // Event stretch, clk_core
    //==========================================================================
    // Each pulse is held for two core cycles, so exactly one clk_cfg edge
    // takes it whichever core edge it was raised on.
    reg [4:0] event_delayed;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            event_delayed <= 5'd0;
            event_held    <= 5'd0;
        end else begin
            event_delayed <= {evt_hdr_empty, evt_width_overflow, evt_tile_resp_err, evt_hdr_resp_err, evt_hdr_bad};
            event_held    <= {evt_hdr_empty, evt_width_overflow, evt_tile_resp_err, evt_hdr_resp_err, evt_hdr_bad} | event_delayed;
        end
    end

endmodule

`default_nettype wire
