//==============================================================================
// rfu_addr_gen.v : reference positions, footprints and read requests
//==============================================================================
`default_nettype none

module rfu_addr_gen (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // context stream
    input  wire         ctx_valid,
    output reg          ctx_ready,
    input  wire [10:0]  ctx_org_x,
    input  wire [10:0]  ctx_org_y,
    input  wire [3:0]   ctx_blk_x,
    input  wire [3:0]   ctx_blk_y,
    input  wire [17:0]  ctx_mv_x,
    input  wire [17:0]  ctx_mv_y,
    input  wire         ctx_hpel,
    input  wire         ctx_tag,
    input  wire [27:0]  ctx_tile_base,
    input  wire [31:0]  ctx_hdr_base,
    input  wire [15:0]  ctx_width,
    input  wire [15:0]  ctx_height,
    input  wire [15:0]  ctx_ratio_x,
    input  wire [15:0]  ctx_ratio_y,
    input  wire [15:0]  ctx_ref_win_left,
    input  wire [15:0]  ctx_ref_win_top,
    input  wire [15:0]  ctx_cur_win_left,
    input  wire [15:0]  ctx_cur_win_top,

    // read items to rfu_axi_rd
    output wire         req_valid,
    input  wire         req_ready,
    output wire         req_hdr,
    output wire         req_fill,
    output wire [27:0]  req_addr,
    output wire [1:0]   req_beats,
    output wire [1:0]   req_slot,
    output wire [1:0]   req_col,
    output wire [2:0]   req_row,
    output wire         req_last,

    // header beats from rfu_axi_rd
    input  wire         hdr_valid,
    input  wire [127:0] hdr_data,
    input  wire         hdr_err,

    // window buffer slots
    input  wire [3:0]   slot_free,
    output reg          slot_take,
    output reg  [1:0]   slot_take_idx,

    // job stream
    output reg          job_valid,
    input  wire         job_ready,
    output reg  [1:0]   job_slot,
    output reg          job_tag,
    output reg          job_hpel,
    output reg  [31:0]  job_ax,
    output reg  [11:0]  job_sx,
    output reg  [31:0]  job_ay,
    output reg  [11:0]  job_sy,
    output reg  [1:0]   job_set_x,
    output reg  [1:0]   job_set_y,
    output reg  [15:0]  job_xmax,
    output reg  [15:0]  job_ymax,
    output reg  [15:0]  job_x0,
    output reg  [15:0]  job_y0,

    // status events
    output reg          evt_hdr_bad,
    output reg          evt_hdr_resp_err,
    output reg          evt_hdr_empty
);

    //==========================================================================
    // Sizes and encodings
    //==========================================================================
    localparam       CMD_DEPTH = 5;
    localparam [2:0] CMD_LAST  = 3'd4;
    localparam       CMD_CODES = 8;
    localparam       HDR_ROWS  = 16;
    localparam       JOB_W     = 134;
    localparam       FOOT_W    = 92;

    // entry states, in the order a command passes through them
    localparam [1:0] ST_FREE    = 2'd0;
    localparam [1:0] ST_PLACED  = 2'd1;
    localparam [1:0] ST_HEADERS = 2'd2;
    localparam [1:0] ST_TILES   = 2'd3;

    // position steps
    localparam [3:0] P_IDLE   = 4'd0;
    localparam [3:0] P_TRIPLE = 4'd1;
    localparam [3:0] P_MUL    = 4'd2;
    localparam [3:0] P_ROUND  = 4'd3;
    localparam [3:0] P_END    = 4'd4;
    localparam [3:0] P_EDGE   = 4'd5;
    localparam [3:0] P_IMUL   = 4'd6;
    localparam [3:0] P_INDEX  = 4'd7;
    localparam [3:0] P_ADDR   = 4'd8;

    function automatic [2:0] ring_next;
        input [2:0] ptr;
        begin
            ring_next = (ptr == CMD_LAST) ? 3'd0 : ptr + 3'd1;
        end
    endfunction

    //==========================================================================
    // Command queue
    //==========================================================================
    // Each entry holds one command from its positions to its job. The job
    // record is written at P_ROUND, the footprint record at P_ADDR.
    reg  [2:0]                alloc_ptr;
    reg  [2:0]                hdr_ptr;
    reg  [2:0]                hw_ptr;
    reg  [2:0]                gen_ptr;
    reg  [2:0]                tile_ptr;
    reg  [2:0]                job_ptr;

    // read ports see all eight pointer codes, unused ones as zero
    wire [JOB_W*CMD_CODES-1:0]  job_flat;
    wire [FOOT_W*CMD_CODES-1:0] foot_flat;
    wire [2*CMD_CODES-1:0]      state_flat;
    wire [2*CMD_CODES-1:0]      slot_flat;

    wire [JOB_W-1:0]          job_rec_in;
    wire [FOOT_W-1:0]         foot_rec_in;
    wire                      job_rec_we;
    wire                      foot_rec_we;

    wire                      place_done;
    wire                      hdr_done;
    wire                      gen_start;
    wire [1:0]                slot_pick;
    wire                      tiles_done;
    wire                      job_load;

    genvar e;
    generate
        for (e = 0; e < CMD_DEPTH; e = e + 1) begin : g_entry
            localparam [2:0] IDX = e;

            reg  [JOB_W-1:0]  job_rec;
            reg  [FOOT_W-1:0] foot_rec;
            reg  [1:0]        state;
            reg  [1:0]        slot;
            wire              clk_job;
            wire              clk_foot;

            rfu_clk_gate u_gate_job (
                .clk       (clk),
                .enable    ((job_rec_we & (alloc_ptr == IDX)) | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (clk_job)
            );

            rfu_clk_gate u_gate_foot (
                .clk       (clk),
                .enable    ((foot_rec_we & (alloc_ptr == IDX)) | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (clk_foot)
            );

            always @(posedge clk_job) begin
                job_rec <= job_rec_in;
            end

            always @(posedge clk_foot) begin
                foot_rec <= foot_rec_in;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    state <= ST_FREE;
                end else if (place_done & (alloc_ptr == IDX)) begin
                    state <= ST_PLACED;
                end else if (hdr_done & (hdr_ptr == IDX)) begin
                    state <= ST_HEADERS;
                end else if (tiles_done & (tile_ptr == IDX)) begin
                    state <= ST_TILES;
                end else if (job_load & (job_ptr == IDX)) begin
                    state <= ST_FREE;
                end
            end

            always @(posedge clk) begin
                if (gen_start & (gen_ptr == IDX)) begin
                    slot <= slot_pick;
                end
            end

            assign job_flat[JOB_W*e +: JOB_W]    = job_rec;
            assign foot_flat[FOOT_W*e +: FOOT_W] = foot_rec;
            assign state_flat[2*e +: 2]          = state;
            assign slot_flat[2*e +: 2]           = slot;
        end

        for (e = CMD_DEPTH; e < CMD_CODES; e = e + 1) begin : g_unused
            assign job_flat[JOB_W*e +: JOB_W]    = {JOB_W{1'b0}};
            assign foot_flat[FOOT_W*e +: FOOT_W] = {FOOT_W{1'b0}};
            assign state_flat[2*e +: 2]          = ST_FREE;
            assign slot_flat[2*e +: 2]           = 2'd0;
        end
    endgenerate

    // job record: ax, ay, sx, sy, set_x, set_y, tag, hpel, xmax, ymax, T
    // footprint record: tx0, nx-1, ty0, ny-1, header address, tile address
    wire [1:0]  alloc_state = state_flat[2*alloc_ptr +: 2];
    wire [1:0]  hdr_state   = state_flat[2*hdr_ptr +: 2];
    wire [1:0]  gen_state   = state_flat[2*gen_ptr +: 2];
    wire [1:0]  job_state   = state_flat[2*job_ptr +: 2];

    wire [13:0] hdr_span_in   = job_flat[JOB_W*hdr_ptr + 120 +: 14];
    wire [1:0]  hdr_nxm1_in   = foot_flat[FOOT_W*hdr_ptr + 13 +: 2];
    wire [2:0]  hdr_nym1_in   = foot_flat[FOOT_W*hdr_ptr + 29 +: 3];
    wire [31:0] hdr_addr_in   = foot_flat[FOOT_W*hdr_ptr + 32 +: 32];

    wire [3:0]  hw_span       = job_flat[JOB_W*hw_ptr + 120 +: 4];
    wire [1:0]  hw_nxm1       = foot_flat[FOOT_W*hw_ptr + 13 +: 2];
    wire [2:0]  hw_nym1       = foot_flat[FOOT_W*hw_ptr + 29 +: 3];
    wire [3:0]  hw_base       = foot_flat[FOOT_W*hw_ptr + 32 +: 4];

    wire [13:0] gen_span_in   = job_flat[JOB_W*gen_ptr + 120 +: 14];
    wire [1:0]  gen_nxm1_in   = foot_flat[FOOT_W*gen_ptr + 13 +: 2];
    wire [2:0]  gen_nym1_in   = foot_flat[FOOT_W*gen_ptr + 29 +: 3];
    wire [27:0] gen_addr_in   = foot_flat[FOOT_W*gen_ptr + 64 +: 28];

    wire [119:0] job_fields   = job_flat[JOB_W*job_ptr +: 120];
    wire [12:0]  job_tx0      = foot_flat[FOOT_W*job_ptr +: 13];
    wire [13:0]  job_ty0      = foot_flat[FOOT_W*job_ptr + 15 +: 14];
    wire [1:0]   job_slot_in  = slot_flat[2*job_ptr +: 2];

    //==========================================================================
    // Positions
    //==========================================================================
    reg  [3:0]  pos_step;
    reg  [2:0]  pos_digit;
    reg  [20:0] mult_x;
    reg  [20:0] mult_y;
    reg  [13:0] span;
    reg  [11:0] step_x;
    reg  [11:0] step_y;
    reg  [3:0]  block_x;
    reg  [3:0]  block_y;
    reg  [22:0] triple_x;
    reg  [22:0] triple_y;
    reg  [15:0] span3;
    reg  [14:0] step7_x;
    reg  [14:0] step7_y;
    reg  [25:0] round_high_x;
    reg  [25:0] round_high_y;
    reg  [36:0] acc_x;
    reg  [36:0] acc_y;
    reg  [18:0] end_x;
    reg  [18:0] end_y;
    reg  [19:0] low_x;
    reg  [19:0] low_y;
    reg  [19:0] high_x;
    reg  [19:0] high_y;
    reg  [12:0] tile_x0;
    reg  [13:0] tile_y0;

    wire pos_start = (pos_step == P_IDLE) & ctx_valid & (alloc_state == ST_FREE);

    // prediction block origin in 1/16 samples relative to the scaling window
    wire [16:0] offset_x = {4'b0000, ctx_org_x, 2'b00} - {ctx_cur_win_left[15], ctx_cur_win_left};
    wire [16:0] offset_y = {4'b0000, ctx_org_y, 2'b00} - {ctx_cur_win_top[15], ctx_cur_win_top};
    wire [20:0] origin_x = {offset_x, 4'b0000} + {{3{ctx_mv_x[17]}}, ctx_mv_x};
    wire [20:0] origin_y = {offset_y, 4'b0000} + {{3{ctx_mv_y[17]}}, ctx_mv_y};

    wire [13:0] span_in  = {1'b0, ctx_width[15:3]} + {13'd0, |ctx_width[2:0]};
    wire [15:0] x_max    = ctx_width - 16'd1;
    wire [15:0] y_max    = ctx_height - 16'd1;

    // S = (R + 8) >> 4 and 7S
    wire [11:0] step_x_in = ctx_ratio_x[15:4] + {11'd0, ctx_ratio_x[3]};
    wire [11:0] step_y_in = ctx_ratio_y[15:4] + {11'd0, ctx_ratio_y[3]};

    // Set 3 is the regular table in an unscaled direction, the only one in
    // which hpel_if takes the alternative half-sample row.
    wire [1:0]  set_x    = (ctx_ratio_x > 16'd28672)  ? 2'd2 :
                           (ctx_ratio_x > 16'd20480)  ? 2'd1 :
                           (ctx_ratio_x == 16'd16384) ? 2'd3 : 2'd0;
    wire [1:0]  set_y    = (ctx_ratio_y > 16'd28672)  ? 2'd2 :
                           (ctx_ratio_y > 16'd20480)  ? 2'd1 :
                           (ctx_ratio_y == 16'd16384) ? 2'd3 : 2'd0;

    // position input bank
    wire clk_pos_in;
    wire clk_pos_triple;

    rfu_clk_gate u_gate_pos_in (
        .clk       (clk),
        .enable    (pos_start | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (clk_pos_in)
    );

    rfu_clk_gate u_gate_pos_triple (
        .clk       (clk),
        .enable    ((pos_step == P_TRIPLE) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (clk_pos_triple)
    );

    always @(posedge clk_pos_in) begin
        mult_x  <= origin_x;
        mult_y  <= origin_y;
        span    <= span_in;
        step_x  <= step_x_in;
        step_y  <= step_y_in;
        block_x <= ctx_blk_x;
        block_y <= ctx_blk_y;
    end

    always @(posedge clk_pos_triple) begin
        triple_x <= {mult_x[20], mult_x, 1'b0} + {{2{mult_x[20]}}, mult_x};
        triple_y <= {mult_y[20], mult_y, 1'b0} + {{2{mult_y[20]}}, mult_y};
        span3    <= {1'b0, span, 1'b0} + {2'b00, span};
        step7_x  <= {step_x, 3'b000} - {3'b000, step_x};
        step7_y  <= {step_y, 3'b000} - {3'b000, step_y};
    end

    // radix-4 digits, most significant first
    wire [1:0]  digit_x      = ctx_ratio_x[2*pos_digit +: 2];
    wire [1:0]  digit_y      = ctx_ratio_y[2*pos_digit +: 2];
    wire [15:0] index_digits = {2'b00, tile_y0};
    wire [1:0]  digit_i      = index_digits[2*pos_digit +: 2];

    reg  [36:0] addend_x;
    reg  [36:0] addend_y;
    reg  [36:0] addend_i;

    always @(*) begin
        case (digit_x)
            2'd1:    addend_x = {{16{mult_x[20]}}, mult_x};
            2'd2:    addend_x = {{15{mult_x[20]}}, mult_x, 1'b0};
            2'd3:    addend_x = {{14{triple_x[22]}}, triple_x};
            default: addend_x = 37'd0;
        endcase
        case (digit_y)
            2'd1:    addend_y = {{16{mult_y[20]}}, mult_y};
            2'd2:    addend_y = {{15{mult_y[20]}}, mult_y, 1'b0};
            2'd3:    addend_y = {{14{triple_y[22]}}, triple_y};
            default: addend_y = 37'd0;
        endcase
        case (digit_i)
            2'd1:    addend_i = {23'd0, span};
            2'd2:    addend_i = {22'd0, span, 1'b0};
            2'd3:    addend_i = {21'd0, span3};
            default: addend_i = 37'd0;
        endcase
    end

    // Rounding, the window offset and the block's offset B inside the
    // prediction block fold into one constant before the shift by 8:
    // (p + 128 - (p < 0) + (L << 18) + (8 B S << 8) + 8192) >> 8.
    // B S builds up over the last four multiply steps, one bit of B a step.
    // It joins after the rounding because the standard rounds only the
    // scaled origin.
    wire [1:0]  block_bit   = pos_digit[1:0];
    wire [15:0] block_add_x = (~pos_digit[2] & block_x[block_bit]) ? ({4'd0, step_x} << block_bit) : 16'd0;
    wire [15:0] block_add_y = (~pos_digit[2] & block_y[block_bit]) ? ({4'd0, step_y} << block_bit) : 16'd0;

    wire [36:0] round_x = {round_high_x, (mult_x[20] ? 11'd127 : 11'd128)};
    wire [36:0] round_y = {round_high_y, (mult_y[20] ? 11'd127 : 11'd128)};

    wire        step_round = (pos_step == P_ROUND);
    wire        step_index = (pos_step == P_INDEX);

    wire [36:0] lhs_x = step_round ? acc_x : {acc_x[34:0], 2'b00};
    wire [36:0] rhs_x = step_round ? round_x : addend_x;
    wire [36:0] sum_x = lhs_x + rhs_x;

    wire [36:0] lhs_y = (step_round | step_index) ? acc_y : {acc_y[34:0], 2'b00};
    reg  [36:0] rhs_y;

    always @(*) begin
        case (pos_step)
            P_ROUND: rhs_y = round_y;
            P_INDEX: rhs_y = {24'd0, tile_x0};
            P_IMUL:  rhs_y = addend_i;
            default: rhs_y = addend_y;
        endcase
    end

    wire [36:0] sum_y = lhs_y + rhs_y;

    // xInt(7) = (A + 7S) >> 10, with A = acc[36:8] after rounding
    wire carry_x = ({1'b0, acc_x[17:8]} + {1'b0, step7_x[9:0]}) > 11'd1023;
    wire carry_y = ({1'b0, acc_y[17:8]} + {1'b0, step7_y[9:0]}) > 11'd1023;

    // footprint edges clipped to the picture
    wire        low_x_under  = low_x[19];
    wire        low_x_over   = ~low_x[19] & (low_x[18:0] > {3'b000, x_max});
    wire        low_y_under  = low_y[19];
    wire        low_y_over   = ~low_y[19] & (low_y[18:0] > {3'b000, y_max});
    wire        high_x_under = high_x[19];
    wire        high_x_over  = ~high_x[19] & (high_x[18:0] > {3'b000, x_max});
    wire        high_y_under = high_y[19];
    wire        high_y_over  = ~high_y[19] & (high_y[18:0] > {3'b000, y_max});

    wire [12:0] col_low  = low_x_under ? 13'd0 : (low_x_over ? x_max[15:3] : low_x[15:3]);
    wire [13:0] row_low  = low_y_under ? 14'd0 : (low_y_over ? y_max[15:2] : low_y[15:2]);
    wire [1:0]  col_high = high_x_under ? 2'd0 : (high_x_over ? x_max[4:3] : high_x[4:3]);
    wire [2:0]  row_high = high_y_under ? 3'd0 : (high_y_over ? y_max[4:2] : high_y[4:2]);

    wire [1:0]  cols_m1  = col_high - tile_x0[1:0];
    wire [2:0]  rows_m1  = row_high - tile_y0[2:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            pos_step  <= P_IDLE;
            pos_digit <= 3'd0;
            ctx_ready <= 1'b0;
        end else begin
            ctx_ready <= (pos_step == P_INDEX);
            case (pos_step)
                P_IDLE: begin
                    if (pos_start) begin
                        pos_step <= P_TRIPLE;
                    end
                end
                P_TRIPLE: begin
                    pos_step  <= P_MUL;
                    pos_digit <= 3'd7;
                end
                P_MUL: begin
                    pos_digit <= pos_digit - 3'd1;
                    if (pos_digit == 3'd0) begin
                        pos_step <= P_ROUND;
                    end
                end
                P_ROUND: begin
                    pos_step <= P_END;
                end
                P_END: begin
                    pos_step <= P_EDGE;
                end
                P_EDGE: begin
                    pos_step  <= P_IMUL;
                    pos_digit <= 3'd6;
                end
                P_IMUL: begin
                    pos_digit <= pos_digit - 3'd1;
                    if (pos_digit == 3'd0) begin
                        pos_step <= P_INDEX;
                    end
                end
                P_INDEX: begin
                    pos_step <= P_ADDR;
                end
                default: begin
                    pos_step <= P_IDLE;
                end
            endcase
        end
    end

    // Position datapath, one gate for each set of steps that loads a group.
    // These registers have no reset value, so their gates have no reset term.
    wire step_triple = (pos_step == P_TRIPLE);
    wire step_mul    = (pos_step == P_MUL);
    wire step_end    = (pos_step == P_END);
    wire step_edge   = (pos_step == P_EDGE);
    wire step_imul   = (pos_step == P_IMUL);

    wire clk_acc_x;
    wire clk_acc_y;
    wire clk_round;
    wire clk_pos_end;
    wire clk_pos_edge;

    rfu_clk_gate u_gate_acc_x (
        .clk       (clk),
        .enable    (step_triple | step_mul | step_round),
        .scan_en   (scan_en),
        .gated_clk (clk_acc_x)
    );

    rfu_clk_gate u_gate_acc_y (
        .clk       (clk),
        .enable    (step_triple | step_mul | step_round | step_edge | step_imul | step_index),
        .scan_en   (scan_en),
        .gated_clk (clk_acc_y)
    );

    rfu_clk_gate u_gate_round (
        .clk       (clk),
        .enable    (step_triple | step_mul),
        .scan_en   (scan_en),
        .gated_clk (clk_round)
    );

    rfu_clk_gate u_gate_pos_end (
        .clk       (clk),
        .enable    (step_end),
        .scan_en   (scan_en),
        .gated_clk (clk_pos_end)
    );

    rfu_clk_gate u_gate_pos_edge (
        .clk       (clk),
        .enable    (step_edge),
        .scan_en   (scan_en),
        .gated_clk (clk_pos_edge)
    );

    always @(posedge clk_acc_x) begin
        if (step_triple) begin
            acc_x <= 37'd0;
        end else begin
            acc_x <= sum_x;
        end
    end

    always @(posedge clk_acc_y) begin
        if (step_triple | step_edge) begin
            acc_y <= 37'd0;
        end else begin
            acc_y <= sum_y;
        end
    end

    always @(posedge clk_round) begin
        if (step_triple) begin
            round_high_x <= {{3{ctx_ref_win_left[15]}}, ctx_ref_win_left, 7'd4};
            round_high_y <= {{3{ctx_ref_win_top[15]}}, ctx_ref_win_top, 7'd4};
        end else begin
            round_high_x <= round_high_x + {10'd0, block_add_x};
            round_high_y <= round_high_y + {10'd0, block_add_y};
        end
    end

    always @(posedge clk_pos_end) begin
        end_x <= acc_x[36:18] + {14'd0, step7_x[14:10]} + {18'd0, carry_x};
        end_y <= acc_y[36:18] + {14'd0, step7_y[14:10]} + {18'd0, carry_y};
        low_x <= {acc_x[36], acc_x[36:18]} - 20'd3;
        low_y <= {acc_y[36], acc_y[36:18]} - 20'd3;
    end

    always @(posedge clk_pos_edge) begin
        high_x  <= {end_x[18], end_x} + 20'd4;
        high_y  <= {end_y[18], end_y} + 20'd4;
        tile_x0 <= col_low;
        tile_y0 <= row_low;
    end

    assign job_rec_we  = step_round;
    assign job_rec_in  = {span, y_max, x_max, ctx_hpel, ctx_tag, set_y, set_x,
                          step_y, step_x, sum_y[36:8], sum_x[36:8]};

    // tile index ty0 * T + tx0 is in acc_y at P_ADDR
    assign foot_rec_we = (pos_step == P_ADDR);
    assign foot_rec_in = {ctx_tile_base + acc_y[27:0] + {acc_y[26:0], 1'b0},
                          ctx_hdr_base + {4'd0, acc_y[27:0]},
                          rows_m1, tile_y0, cols_m1, tile_x0};

    assign place_done  = (pos_step == P_ADDR);

    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_ptr <= 3'd0;
        end else if (place_done) begin
            alloc_ptr <= ring_next(alloc_ptr);
        end
    end

    //==========================================================================
    // Header store
    //==========================================================================
    // Rows of four tiles, each a three-bit code: {1, units} for a header of
    // 1 to 3 in an OKAY beat, 3'b100 for a header of 4 to 255 in an OKAY
    // beat, 3'b000 for a header of 0 in an OKAY beat (an empty tile) and
    // 3'b011 for any header of a beat with an error response. Pointers carry
    // one wrap bit.
    reg  [4:0]  store_res;
    reg  [4:0]  store_wr;
    reg  [4:0]  store_rd;

    wire [4:0]  store_used   = store_res - store_rd;
    wire [4:0]  store_filled = store_wr - store_rd;

    wire [12*HDR_ROWS-1:0] store_flat;
    wire [11:0]            store_row_in;
    wire                   store_row_we;

    genvar r;
    generate
        for (r = 0; r < HDR_ROWS; r = r + 1) begin : g_store
            localparam [3:0] ROW = r;

            reg  [11:0] tiles;
            wire        clk_row;

            rfu_clk_gate u_gate_row (
                .clk       (clk),
                .enable    ((store_row_we & (store_wr[3:0] == ROW)) | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (clk_row)
            );

            always @(posedge clk_row) begin
                tiles <= store_row_in;
            end

            assign store_flat[12*r +: 12] = tiles;
        end
    endgenerate

    //==========================================================================
    // Header requests
    //==========================================================================
    reg         hdr_busy;
    reg  [2:0]  hdr_left;
    reg  [31:0] hdr_addr;
    reg  [13:0] hdr_span;
    reg  [1:0]  hdr_nxm1;

    wire [5:0]  store_need = {1'b0, store_used} + {3'b000, hdr_nym1_in};
    wire        hdr_start  = ~hdr_busy & (hdr_state == ST_PLACED) & (store_need < 6'd16);
    wire        hdr_two    = ({1'b0, hdr_addr[3:0]} + {3'b000, hdr_nxm1}) > 5'd15;
    wire        hdr_issue  = hdr_busy & req_ready;

    assign hdr_done = hdr_issue & (hdr_left == 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            hdr_busy  <= 1'b0;
            hdr_ptr   <= 3'd0;
            store_res <= 5'd0;
        end else begin
            if (hdr_start) begin
                hdr_busy  <= 1'b1;
                store_res <= store_res + {2'b00, hdr_nym1_in} + 5'd1;
            end else if (hdr_done) begin
                hdr_busy <= 1'b0;
                hdr_ptr  <= ring_next(hdr_ptr);
            end
        end
    end

    // While a header read is issued its entry is still placed, so the placed
    // state alone covers both the start and every issue.
    wire clk_hdr_req;

    rfu_clk_gate u_gate_hdr_req (
        .clk       (clk),
        .enable    (hdr_state == ST_PLACED),
        .scan_en   (scan_en),
        .gated_clk (clk_hdr_req)
    );

    always @(posedge clk_hdr_req) begin
        if (hdr_start) begin
            hdr_left <= hdr_nym1_in;
            hdr_addr <= hdr_addr_in;
            hdr_span <= hdr_span_in;
            hdr_nxm1 <= hdr_nxm1_in;
        end else if (hdr_issue) begin
            hdr_left <= hdr_left - 3'd1;
            hdr_addr <= hdr_addr + {18'd0, hdr_span};
        end
    end

    //==========================================================================
    // Header beats into the store
    //==========================================================================
    reg  [2:0]  hw_row;
    reg         hw_second;
    reg  [3:0]  hw_offset;
    reg  [11:0] hw_stage;

    wire [3:0]  hw_first = (hw_row == 3'd0) ? hw_base : hw_offset;
    wire        hw_two   = ({1'b0, hw_first} + {3'b000, hw_nxm1}) > 5'd15;

    // per byte lane: units of a well-formed header, else 0, and a header
    // of 0
    reg  [31:0] lane_units;
    reg  [15:0] lane_empty;
    integer     l;

    always @(*) begin
        for (l = 0; l < 16; l = l + 1) begin
            lane_units[2*l +: 2] = (hdr_data[8*l+2 +: 6] == 6'd0) ? hdr_data[8*l +: 2] : 2'd0;
            lane_empty[l]        = (hdr_data[8*l +: 8] == 8'd0);
        end
    end

    reg  [11:0] beat_tiles;
    reg  [11:0] merged_tiles;
    reg  [4:0]  tile_lane;
    integer     t;

    always @(*) begin
        for (t = 0; t < 4; t = t + 1) begin
            tile_lane                = {1'b0, hw_first} + t[4:0];
            beat_tiles[3*t +: 3]     = {~hdr_err & ~lane_empty[tile_lane[3:0]],
                                        lane_units[2*tile_lane[3:0] +: 2] | {2{hdr_err}}};
            merged_tiles[3*t +: 3]   = (~hw_two | tile_lane[4]) ? beat_tiles[3*t +: 3] : hw_stage[3*t +: 3];
        end
    end

    wire hw_stage_we = hdr_valid & hw_two & ~hw_second;

    assign store_row_we = hdr_valid & (~hw_two | hw_second);
    assign store_row_in = merged_tiles;

    // Every header beat either stages its tiles or writes a row
    wire clk_hw_data;
    wire clk_hw_row;

    rfu_clk_gate u_gate_hw_data (
        .clk       (clk),
        .enable    (hdr_valid),
        .scan_en   (scan_en),
        .gated_clk (clk_hw_data)
    );

    rfu_clk_gate u_gate_hw_row (
        .clk       (clk),
        .enable    (hdr_valid | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (clk_hw_row)
    );

    always @(posedge clk_hw_data) begin
        if (hw_stage_we) begin
            hw_stage <= beat_tiles;
        end
        if (store_row_we) begin
            hw_offset <= hw_first + hw_span;
        end
    end

    always @(posedge clk_hw_row) begin
        if (!rst_n) begin
            hw_ptr    <= 3'd0;
            hw_row    <= 3'd0;
            hw_second <= 1'b0;
            store_wr  <= 5'd0;
        end else begin
            if (hw_stage_we) begin
                hw_second <= 1'b1;
            end
            if (store_row_we) begin
                hw_second <= 1'b0;
                store_wr  <= store_wr + 5'd1;
                if (hw_row == hw_nym1) begin
                    hw_row <= 3'd0;
                    hw_ptr <= ring_next(hw_ptr);
                end else begin
                    hw_row <= hw_row + 3'd1;
                end
            end
        end
    end

    //==========================================================================
    // Tile generator
    //==========================================================================
    reg         gen_busy;
    reg  [2:0]  gen_row;
    reg  [1:0]  gen_col;
    reg  [1:0]  gen_nxm1;
    reg  [2:0]  gen_nym1;
    reg  [27:0] gen_addr;
    reg  [27:0] gen_row_addr;
    reg  [15:0] gen_step;
    reg  [1:0]  gen_slot;
    reg         gen_first;
    reg  [3:0]  slot_claimed;

    // stage register in front of the item port
    reg         item_valid;
    reg         item_fill;
    reg         item_resp_err;
    reg         item_empty;
    reg  [1:0]  item_units;
    reg  [27:0] item_addr;
    reg  [1:0]  item_slot;
    reg  [1:0]  item_col;
    reg  [2:0]  item_row;
    reg         item_first;
    reg         item_last;

    wire [3:0]  slot_open = slot_free & ~slot_claimed;

    assign slot_pick = slot_open[0] ? 2'd0 : (slot_open[1] ? 2'd1 : (slot_open[2] ? 2'd2 : 2'd3));

    assign gen_start = ~gen_busy & (gen_state == ST_HEADERS) & (store_filled > {2'b00, gen_nym1_in}) & (|slot_open);

    wire        item_emit   = item_valid & ~hdr_busy & req_ready;
    wire        gen_advance = gen_busy & (~item_valid | item_emit);

    wire [11:0] gen_tiles   = store_flat[12*store_rd[3:0] +: 12];
    wire [2:0]  gen_header  = gen_tiles[3*gen_col +: 3];
    wire        gen_row_end = (gen_col == gen_nxm1);
    wire        gen_last    = gen_row_end & (gen_row == gen_nym1);
    wire [27:0] gen_next_row = gen_row_addr + {12'd0, gen_step};

    always @(posedge clk) begin
        if (!rst_n) begin
            gen_busy     <= 1'b0;
            gen_ptr      <= 3'd0;
            store_rd     <= 5'd0;
            slot_claimed <= 4'd0;
        end else begin
            slot_claimed <= (slot_claimed & slot_free) | ({3'b000, gen_start} << slot_pick);
            if (gen_start) begin
                gen_busy <= 1'b1;
                gen_ptr  <= ring_next(gen_ptr);
            end else if (gen_advance & gen_last) begin
                gen_busy <= 1'b0;
            end
            if (gen_advance & gen_row_end) begin
                store_rd <= store_rd + 5'd1;
            end
        end
    end

    // gen_start and gen_advance pass through the store and slot arithmetic
    // and the read port's ready, too deep for a gate enable, so these gates
    // open on registered supersets and the registers keep their conditions.
    wire gen_may_start   = ~gen_busy & (gen_state == ST_HEADERS);
    wire gen_may_advance = gen_busy & (~item_valid | ~hdr_busy);

    wire clk_gen_walk;
    wire clk_gen_row;
    wire clk_gen_start;
    wire clk_item;

    rfu_clk_gate u_gate_gen_walk (
        .clk       (clk),
        .enable    (gen_may_start | gen_may_advance),
        .scan_en   (scan_en),
        .gated_clk (clk_gen_walk)
    );

    rfu_clk_gate u_gate_gen_row (
        .clk       (clk),
        .enable    (gen_may_start | (gen_may_advance & gen_row_end)),
        .scan_en   (scan_en),
        .gated_clk (clk_gen_row)
    );

    rfu_clk_gate u_gate_gen_start (
        .clk       (clk),
        .enable    (gen_may_start),
        .scan_en   (scan_en),
        .gated_clk (clk_gen_start)
    );

    rfu_clk_gate u_gate_item (
        .clk       (clk),
        .enable    (gen_may_advance),
        .scan_en   (scan_en),
        .gated_clk (clk_item)
    );

    always @(posedge clk_gen_walk) begin
        if (gen_start) begin
            gen_row   <= 3'd0;
            gen_col   <= 2'd0;
            gen_addr  <= gen_addr_in;
            gen_first <= 1'b1;
        end else if (gen_advance) begin
            gen_first <= 1'b0;
            if (gen_row_end) begin
                gen_col  <= 2'd0;
                gen_row  <= gen_row + 3'd1;
                gen_addr <= gen_next_row;
            end else begin
                gen_col  <= gen_col + 2'd1;
                gen_addr <= gen_addr + 28'd3;
            end
        end
    end

    always @(posedge clk_gen_row) begin
        if (gen_start) begin
            gen_row_addr <= gen_addr_in;
        end else if (gen_advance & gen_row_end) begin
            gen_row_addr <= gen_next_row;
        end
    end

    always @(posedge clk_gen_start) begin
        if (gen_start) begin
            gen_nxm1 <= gen_nxm1_in;
            gen_nym1 <= gen_nym1_in;
            gen_step <= {1'b0, gen_span_in, 1'b0} + {2'b00, gen_span_in};
            gen_slot <= slot_pick;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            item_valid <= 1'b0;
        end else if (gen_advance) begin
            item_valid <= 1'b1;
        end else if (item_emit) begin
            item_valid <= 1'b0;
        end
    end

    always @(posedge clk_item) begin
        if (gen_advance) begin
            item_fill     <= ~gen_header[2] | (gen_header[1:0] == 2'd0);
            item_resp_err <= ~gen_header[2] & gen_header[0];
            item_empty    <= ~gen_header[2] & ~gen_header[0];
            item_units    <= gen_header[1:0];
            item_addr     <= gen_addr;
            item_slot     <= gen_slot;
            item_col      <= gen_col;
            item_row      <= gen_row;
            item_first    <= gen_first;
            item_last     <= gen_last;
        end
    end

    assign tiles_done = item_emit & item_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            tile_ptr <= 3'd0;
        end else if (tiles_done) begin
            tile_ptr <= ring_next(tile_ptr);
        end
    end

    //==========================================================================
    // Item port, header rows first
    //==========================================================================
    assign req_valid = hdr_busy | item_valid;
    assign req_hdr   = hdr_busy;
    assign req_fill  = ~hdr_busy & item_fill;
    assign req_addr  = hdr_busy ? hdr_addr[31:4] : item_addr;
    assign req_beats = hdr_busy ? (hdr_two ? 2'd2 : 2'd1) : item_units;
    assign req_slot  = item_slot;
    assign req_col   = item_col;
    assign req_row   = item_row;
    assign req_last  = item_last;

    //==========================================================================
    // Slot take and events
    //==========================================================================
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_take        <= 1'b0;
            evt_hdr_bad      <= 1'b0;
            evt_hdr_resp_err <= 1'b0;
            evt_hdr_empty    <= 1'b0;
        end else begin
            slot_take        <= item_emit & item_first;
            evt_hdr_bad      <= item_emit & item_fill & ~item_resp_err & ~item_empty;
            evt_hdr_resp_err <= item_emit & item_resp_err;
            evt_hdr_empty    <= item_emit & item_empty;
        end
    end

    always @(posedge clk) begin
        if (item_emit & item_first) begin
            slot_take_idx <= item_slot;
        end
    end

    //==========================================================================
    // Job output
    //==========================================================================
    assign job_load = (job_state == ST_TILES) & (~job_valid | job_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            job_valid <= 1'b0;
            job_ptr   <= 3'd0;
        end else begin
            if (job_load) begin
                job_valid <= 1'b1;
                job_ptr   <= ring_next(job_ptr);
            end else if (job_ready) begin
                job_valid <= 1'b0;
            end
        end
    end

    wire clk_job_out;

    rfu_clk_gate u_gate_job_out (
        .clk       (clk),
        .enable    (job_load | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (clk_job_out)
    );

    always @(posedge clk_job_out) begin
        job_slot  <= job_slot_in;
        job_ax    <= {{3{job_fields[28]}}, job_fields[28:0]};
        job_ay    <= {{3{job_fields[57]}}, job_fields[57:29]};
        job_sx    <= job_fields[69:58];
        job_sy    <= job_fields[81:70];
        job_set_x <= job_fields[83:82];
        job_set_y <= job_fields[85:84];
        job_tag   <= job_fields[86];
        job_hpel  <= job_fields[87];
        job_xmax  <= job_fields[103:88];
        job_ymax  <= job_fields[119:104];
        job_x0    <= {job_tx0, 3'b000};
        job_y0    <= {job_ty0, 2'b00};
    end

endmodule

`default_nettype wire
