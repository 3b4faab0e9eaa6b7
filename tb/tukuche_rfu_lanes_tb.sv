//==============================================================================
// tukuche_rfu_lanes_tb.sv : testbench top at other filter lane counts
//==============================================================================
`timescale 1ns/1ps
`default_nettype none

module tukuche_rfu_lanes_tb #(
    parameter int LANES = 2
);

`include "tukuche_rfu_bench.svh"

    initial
        $display("FILTER_LANES %0d", LANES);

    tukuche_rfu #(
        .FILTER_LANES (LANES)
    ) dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_cfg        (clk_cfg),
        .rst_cfg_n      (rst_cfg_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (m_axi_arready),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arsize   (m_axi_arsize),
        .m_axi_arburst  (m_axi_arburst),
        .m_axi_arcache  (m_axi_arcache),
        .m_axi_arprot   (m_axi_arprot),
        .m_axi_rvalid   (m_axi_rvalid),
        .m_axi_rready   (m_axi_rready),
        .m_axi_rdata    (m_axi_rdata),
        .m_axi_rresp    (m_axi_rresp),
        .m_axi_rlast    (m_axi_rlast),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .cmd_data       (cmd_data),
        .pred_valid     (pred_valid),
        .pred_ready     (pred_ready),
        .pred_data      (pred_data),
        .pred_last      (pred_last),
        .pred_tag       (pred_tag),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp)
    );

endmodule

`default_nettype wire
