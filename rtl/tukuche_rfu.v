//==============================================================================
// tukuche_rfu.v : luma reference fetch and resampling unit, top level
//==============================================================================
`default_nettype none

module tukuche_rfu #(
    parameter FILTER_LANES = 4
) (
    // clocks, resets and scan
    input  wire         clk_core,
    input  wire         clk_cfg,
    input  wire         rst_core_n,
    input  wire         rst_cfg_n,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    // AXI4 read master
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    output wire [31:0]  m_axi_araddr,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    output wire [3:0]   m_axi_arcache,
    output wire [2:0]   m_axi_arprot,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,
    input  wire [127:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,

    // command link
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [71:0]  cmd_data,

    // prediction samples
    output wire         pred_valid,
    input  wire         pred_ready,
    output wire [63:0]  pred_data,
    output wire         pred_last,
    output wire         pred_tag,

    // AXI4-Lite configuration slave
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    output wire [1:0]   s_axil_bresp,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    input  wire [11:0]  s_axil_araddr,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp
);

    //--------------------------------------------------------------------------
    // Scan chains are stitched after placement
    //--------------------------------------------------------------------------
    wire [7:0] scan_in_unused = scan_in;

    assign scan_out = 8'b0;

    //--------------------------------------------------------------------------
    // Configuration
    //--------------------------------------------------------------------------
    wire           ctrl_enable;
    wire [15:0]    cur_win_left;
    wire [15:0]    cur_win_top;
    wire [16*28-1:0] ref_tile_base;
    wire [16*32-1:0] ref_hdr_base;
    wire [16*16-1:0] ref_width;
    wire [16*16-1:0] ref_height;
    wire [16*16-1:0] ref_ratio_x;
    wire [16*16-1:0] ref_ratio_y;
    wire [16*16-1:0] ref_win_left;
    wire [16*16-1:0] ref_win_top;

    wire           evt_hdr_bad;
    wire           evt_hdr_resp_err;
    wire           evt_hdr_empty;
    wire           evt_tile_resp_err;
    wire           evt_width_overflow;

    rfu_cfg_regs u_cfg_regs (
        .clk_cfg            (clk_cfg),
        .rst_cfg_n          (rst_cfg_n),
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .scan_en            (scan_en),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (s_axil_awready),
        .s_axil_awaddr      (s_axil_awaddr),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (s_axil_wready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (s_axil_arready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (s_axil_rready),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .evt_hdr_bad        (evt_hdr_bad),
        .evt_hdr_resp_err   (evt_hdr_resp_err),
        .evt_hdr_empty      (evt_hdr_empty),
        .evt_tile_resp_err  (evt_tile_resp_err),
        .evt_width_overflow (evt_width_overflow),
        .ctrl_enable        (ctrl_enable),
        .cur_win_left       (cur_win_left),
        .cur_win_top        (cur_win_top),
        .ref_tile_base      (ref_tile_base),
        .ref_hdr_base       (ref_hdr_base),
        .ref_width          (ref_width),
        .ref_height         (ref_height),
        .ref_ratio_x        (ref_ratio_x),
        .ref_ratio_y        (ref_ratio_y),
        .ref_win_left       (ref_win_left),
        .ref_win_top        (ref_win_top)
    );

    //--------------------------------------------------------------------------
    // Command contexts
    //--------------------------------------------------------------------------
    wire           ctx_valid;
    wire           ctx_ready;
    wire [10:0]    ctx_org_x;
    wire [10:0]    ctx_org_y;
    wire [3:0]     ctx_blk_x;
    wire [3:0]     ctx_blk_y;
    wire [17:0]    ctx_mv_x;
    wire [17:0]    ctx_mv_y;
    wire           ctx_hpel;
    wire           ctx_tag;
    wire [27:0]    ctx_tile_base;
    wire [31:0]    ctx_hdr_base;
    wire [15:0]    ctx_width;
    wire [15:0]    ctx_height;
    wire [15:0]    ctx_ratio_x;
    wire [15:0]    ctx_ratio_y;
    wire [15:0]    ctx_ref_win_left;
    wire [15:0]    ctx_ref_win_top;
    wire [15:0]    ctx_cur_win_left;
    wire [15:0]    ctx_cur_win_top;

    rfu_cmd_if u_cmd_if (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .rst_cfg_n        (rst_cfg_n),
        .scan_en          (scan_en),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_data         (cmd_data),
        .ctrl_enable      (ctrl_enable),
        .cur_win_left     (cur_win_left),
        .cur_win_top      (cur_win_top),
        .ref_tile_base    (ref_tile_base),
        .ref_hdr_base     (ref_hdr_base),
        .ref_width        (ref_width),
        .ref_height       (ref_height),
        .ref_ratio_x      (ref_ratio_x),
        .ref_ratio_y      (ref_ratio_y),
        .ref_win_left     (ref_win_left),
        .ref_win_top      (ref_win_top),
        .ctx_valid        (ctx_valid),
        .ctx_ready        (ctx_ready),
        .ctx_org_x        (ctx_org_x),
        .ctx_org_y        (ctx_org_y),
        .ctx_blk_x        (ctx_blk_x),
        .ctx_blk_y        (ctx_blk_y),
        .ctx_mv_x         (ctx_mv_x),
        .ctx_mv_y         (ctx_mv_y),
        .ctx_hpel         (ctx_hpel),
        .ctx_tag          (ctx_tag),
        .ctx_tile_base    (ctx_tile_base),
        .ctx_hdr_base     (ctx_hdr_base),
        .ctx_width        (ctx_width),
        .ctx_height       (ctx_height),
        .ctx_ratio_x      (ctx_ratio_x),
        .ctx_ratio_y      (ctx_ratio_y),
        .ctx_ref_win_left (ctx_ref_win_left),
        .ctx_ref_win_top  (ctx_ref_win_top),
        .ctx_cur_win_left (ctx_cur_win_left),
        .ctx_cur_win_top  (ctx_cur_win_top)
    );

    //--------------------------------------------------------------------------
    // Address generator and read master
    //--------------------------------------------------------------------------
    wire [3:0]     slot_free;
    wire           slot_take;
    wire [1:0]     slot_take_idx;
    wire [3:0]     slot_ready;
    wire           slot_release;
    wire [1:0]     slot_release_idx;

    wire           tdesc_valid;
    wire           tdesc_ready;
    wire           tdesc_fill;
    wire [1:0]     tdesc_units;
    wire [1:0]     tdesc_slot;
    wire [1:0]     tdesc_col;
    wire [2:0]     tdesc_row;
    wire           tdesc_last;

    wire           beat_valid;
    wire           beat_ready;
    wire [127:0]   beat_data;
    wire           beat_err;

    wire           job_valid;
    wire           job_ready;
    wire [1:0]     job_slot;
    wire           job_tag;
    wire           job_hpel;
    wire [31:0]    job_ax;
    wire [11:0]    job_sx;
    wire [31:0]    job_ay;
    wire [11:0]    job_sy;
    wire [1:0]     job_set_x;
    wire [1:0]     job_set_y;
    wire [15:0]    job_xmax;
    wire [15:0]    job_ymax;
    wire [15:0]    job_x0;
    wire [15:0]    job_y0;

    wire           req_valid;
    wire           req_ready;
    wire           req_hdr;
    wire           req_fill;
    wire [27:0]    req_addr;
    wire [1:0]     req_beats;
    wire [1:0]     req_slot;
    wire [1:0]     req_col;
    wire [2:0]     req_row;
    wire           req_last;
    wire           hdr_valid;
    wire [127:0]   hdr_data;
    wire           hdr_err;

    // address generator and read master share request streams
    rfu_addr_gen u_addr_gen (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .scan_en          (scan_en),
        .ctx_valid        (ctx_valid),
        .ctx_ready        (ctx_ready),
        .ctx_org_x        (ctx_org_x),
        .ctx_org_y        (ctx_org_y),
        .ctx_blk_x        (ctx_blk_x),
        .ctx_blk_y        (ctx_blk_y),
        .ctx_mv_x         (ctx_mv_x),
        .ctx_mv_y         (ctx_mv_y),
        .ctx_hpel         (ctx_hpel),
        .ctx_tag          (ctx_tag),
        .ctx_tile_base    (ctx_tile_base),
        .ctx_hdr_base     (ctx_hdr_base),
        .ctx_width        (ctx_width),
        .ctx_height       (ctx_height),
        .ctx_ratio_x      (ctx_ratio_x),
        .ctx_ratio_y      (ctx_ratio_y),
        .ctx_ref_win_left (ctx_ref_win_left),
        .ctx_ref_win_top  (ctx_ref_win_top),
        .ctx_cur_win_left (ctx_cur_win_left),
        .ctx_cur_win_top  (ctx_cur_win_top),
        .slot_free        (slot_free),
        .slot_take        (slot_take),
        .slot_take_idx    (slot_take_idx),
        .job_valid        (job_valid),
        .job_ready        (job_ready),
        .job_slot         (job_slot),
        .job_tag          (job_tag),
        .job_hpel         (job_hpel),
        .job_ax           (job_ax),
        .job_sx           (job_sx),
        .job_ay           (job_ay),
        .job_sy           (job_sy),
        .job_set_x        (job_set_x),
        .job_set_y        (job_set_y),
        .job_xmax         (job_xmax),
        .job_ymax         (job_ymax),
        .job_x0           (job_x0),
        .job_y0           (job_y0),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_hdr          (req_hdr),
        .req_fill         (req_fill),
        .req_addr         (req_addr),
        .req_beats        (req_beats),
        .req_slot         (req_slot),
        .req_col          (req_col),
        .req_row          (req_row),
        .req_last         (req_last),
        .hdr_valid        (hdr_valid),
        .hdr_data         (hdr_data),
        .hdr_err          (hdr_err),
        .evt_hdr_bad      (evt_hdr_bad),
        .evt_hdr_resp_err (evt_hdr_resp_err),
        .evt_hdr_empty    (evt_hdr_empty)
    );

    rfu_axi_rd u_axi_rd (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .scan_en          (scan_en),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_hdr          (req_hdr),
        .req_fill         (req_fill),
        .req_addr         (req_addr),
        .req_beats        (req_beats),
        .req_slot         (req_slot),
        .req_col          (req_col),
        .req_row          (req_row),
        .req_last         (req_last),
        .hdr_valid        (hdr_valid),
        .hdr_data         (hdr_data),
        .hdr_err          (hdr_err),
        .m_axi_arvalid    (m_axi_arvalid),
        .m_axi_arready    (m_axi_arready),
        .m_axi_araddr     (m_axi_araddr),
        .m_axi_arlen      (m_axi_arlen),
        .m_axi_arsize     (m_axi_arsize),
        .m_axi_arburst    (m_axi_arburst),
        .m_axi_arcache    (m_axi_arcache),
        .m_axi_arprot     (m_axi_arprot),
        .m_axi_rvalid     (m_axi_rvalid),
        .m_axi_rready     (m_axi_rready),
        .m_axi_rdata      (m_axi_rdata),
        .m_axi_rresp      (m_axi_rresp),
        .m_axi_rlast      (m_axi_rlast),
        .tdesc_valid      (tdesc_valid),
        .tdesc_ready      (tdesc_ready),
        .tdesc_fill       (tdesc_fill),
        .tdesc_units      (tdesc_units),
        .tdesc_slot       (tdesc_slot),
        .tdesc_col        (tdesc_col),
        .tdesc_row        (tdesc_row),
        .tdesc_last       (tdesc_last),
        .beat_valid       (beat_valid),
        .beat_ready       (beat_ready),
        .beat_data        (beat_data),
        .beat_err         (beat_err)
    );

    //--------------------------------------------------------------------------
    // Tile decoder and window buffer
    //--------------------------------------------------------------------------
    wire           wr_valid;
    wire [5:0]     wr_word;
    wire [1:0]     wr_col;
    wire [79:0]    wr_even;
    wire [79:0]    wr_odd;
    wire           wr_done;
    wire [1:0]     wr_done_slot;

    wire           rd_en;
    wire           rd_bank;
    wire [5:0]     rd_word;
    wire [319:0]   rd_data;

    rfu_tile_dec u_tile_dec (
        .clk                (clk_core),
        .rst_n              (rst_core_n),
        .scan_en            (scan_en),
        .tdesc_valid        (tdesc_valid),
        .tdesc_ready        (tdesc_ready),
        .tdesc_fill         (tdesc_fill),
        .tdesc_units        (tdesc_units),
        .tdesc_slot         (tdesc_slot),
        .tdesc_col          (tdesc_col),
        .tdesc_row          (tdesc_row),
        .tdesc_last         (tdesc_last),
        .beat_valid         (beat_valid),
        .beat_ready         (beat_ready),
        .beat_data          (beat_data),
        .beat_err           (beat_err),
        .wr_valid           (wr_valid),
        .wr_word            (wr_word),
        .wr_col             (wr_col),
        .wr_even            (wr_even),
        .wr_odd             (wr_odd),
        .wr_done            (wr_done),
        .wr_done_slot       (wr_done_slot),
        .evt_tile_resp_err  (evt_tile_resp_err),
        .evt_width_overflow (evt_width_overflow)
    );

    rfu_win_buf u_win_buf (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .scan_en          (scan_en),
        .wr_valid         (wr_valid),
        .wr_word          (wr_word),
        .wr_col           (wr_col),
        .wr_even          (wr_even),
        .wr_odd           (wr_odd),
        .wr_done          (wr_done),
        .wr_done_slot     (wr_done_slot),
        .rd_en            (rd_en),
        .rd_bank          (rd_bank),
        .rd_word          (rd_word),
        .rd_data          (rd_data),
        .slot_free        (slot_free),
        .slot_take        (slot_take),
        .slot_take_idx    (slot_take_idx),
        .slot_ready       (slot_ready),
        .slot_release     (slot_release),
        .slot_release_idx (slot_release_idx)
    );

    //--------------------------------------------------------------------------
    // Horizontal pass
    //--------------------------------------------------------------------------
    localparam GROUP_BITS   = (FILTER_LANES < 4) ? 2 : 1;
    localparam HROW_CREDITS = 6;

    wire                          vjob_valid;
    wire                          vjob_ready;
    wire [8*4-1:0]                vjob_rel;
    wire [8*4-1:0]                vjob_frac;
    wire [1:0]                    vjob_set;
    wire                          vjob_hpel;
    wire                          vjob_tag;
    wire                          hrow_free;
    wire                          hrow_valid;
    wire [8*16-1:0]               hrow_data;

    wire                          win_valid;
    wire [GROUP_BITS-1:0]         win_group;
    wire [FILTER_LANES*8*5-1:0]   win_col;
    wire [FILTER_LANES*4-1:0]     win_phase;
    wire [1:0]                    win_set;
    wire                          win_hpel;
    wire [FILTER_LANES*8*10-1:0]  tap_data;

    rfu_rd_sched #(
        .FILTER_LANES (FILTER_LANES),
        .HROW_CREDITS (HROW_CREDITS)
    ) u_rd_sched (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .scan_en          (scan_en),
        .job_valid        (job_valid),
        .job_ready        (job_ready),
        .job_slot         (job_slot),
        .job_tag          (job_tag),
        .job_hpel         (job_hpel),
        .job_ax           (job_ax),
        .job_sx           (job_sx),
        .job_ay           (job_ay),
        .job_sy           (job_sy),
        .job_set_x        (job_set_x),
        .job_set_y        (job_set_y),
        .job_xmax         (job_xmax),
        .job_ymax         (job_ymax),
        .job_x0           (job_x0),
        .job_y0           (job_y0),
        .slot_ready       (slot_ready),
        .slot_release     (slot_release),
        .slot_release_idx (slot_release_idx),
        .rd_en            (rd_en),
        .rd_bank          (rd_bank),
        .rd_word          (rd_word),
        .vjob_valid       (vjob_valid),
        .vjob_ready       (vjob_ready),
        .vjob_rel         (vjob_rel),
        .vjob_frac        (vjob_frac),
        .vjob_set         (vjob_set),
        .vjob_hpel        (vjob_hpel),
        .vjob_tag         (vjob_tag),
        .hrow_free        (hrow_free),
        .win_valid        (win_valid),
        .win_group        (win_group),
        .win_col          (win_col),
        .win_phase        (win_phase),
        .win_set          (win_set),
        .win_hpel         (win_hpel)
    );

    rfu_align #(
        .FILTER_LANES (FILTER_LANES)
    ) u_align (
        .clk      (clk_core),
        .rd_data  (rd_data),
        .win_col  (win_col),
        .tap_data (tap_data)
    );

    rfu_hfilt #(
        .FILTER_LANES (FILTER_LANES)
    ) u_hfilt (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .scan_en    (scan_en),
        .win_valid  (win_valid),
        .win_group  (win_group),
        .win_phase  (win_phase),
        .win_set    (win_set),
        .win_hpel   (win_hpel),
        .tap_data   (tap_data),
        .hrow_valid (hrow_valid),
        .hrow_data  (hrow_data)
    );

    //--------------------------------------------------------------------------
    // Vertical pass and output
    //--------------------------------------------------------------------------
    wire                          tap_valid;
    wire                          tap_ready;
    wire [1023:0]                 tap_rows;
    wire [1:0]                    tap_group;
    wire [2:0]                    tap_row;
    wire [3:0]                    tap_frac;
    wire [1:0]                    tap_set;
    wire                          tap_hpel;
    wire                          tap_tag;

    wire                          res_valid;
    wire                          res_ready;
    wire [16*FILTER_LANES-1:0]    res_data;
    wire [1:0]                    res_group;
    wire [2:0]                    res_row;
    wire                          res_tag;

    rfu_vbuf #(
        .FILTER_LANES (FILTER_LANES),
        .HROW_CREDITS (HROW_CREDITS)
    ) u_vbuf (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .scan_en    (scan_en),
        .vjob_valid (vjob_valid),
        .vjob_ready (vjob_ready),
        .vjob_rel   (vjob_rel),
        .vjob_frac  (vjob_frac),
        .vjob_set   (vjob_set),
        .vjob_hpel  (vjob_hpel),
        .vjob_tag   (vjob_tag),
        .hrow_valid (hrow_valid),
        .hrow_data  (hrow_data),
        .hrow_free  (hrow_free),
        .tap_valid  (tap_valid),
        .tap_ready  (tap_ready),
        .tap_rows   (tap_rows),
        .tap_group  (tap_group),
        .tap_row    (tap_row),
        .tap_frac   (tap_frac),
        .tap_set    (tap_set),
        .tap_hpel   (tap_hpel),
        .tap_tag    (tap_tag)
    );

    rfu_vfilt #(
        .FILTER_LANES (FILTER_LANES)
    ) u_vfilt (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .scan_en    (scan_en),
        .tap_valid  (tap_valid),
        .tap_ready  (tap_ready),
        .tap_rows   (tap_rows),
        .tap_group  (tap_group),
        .tap_row    (tap_row),
        .tap_frac   (tap_frac),
        .tap_set    (tap_set),
        .tap_hpel   (tap_hpel),
        .tap_tag    (tap_tag),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .res_data   (res_data),
        .res_group  (res_group),
        .res_row    (res_row),
        .res_tag    (res_tag)
    );

    rfu_out #(
        .FILTER_LANES (FILTER_LANES)
    ) u_out (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .scan_en    (scan_en),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .res_data   (res_data),
        .res_group  (res_group),
        .res_row    (res_row),
        .res_tag    (res_tag),
        .pred_valid (pred_valid),
        .pred_ready (pred_ready),
        .pred_data  (pred_data),
        .pred_last  (pred_last),
        .pred_tag   (pred_tag)
    );

endmodule

`default_nettype wire
