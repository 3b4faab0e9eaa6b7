//==============================================================================
// scan_shift_tb.sv : pattern shifted through every scan chain
//==============================================================================
`timescale 1ns/1ps
`default_nettype none

module scan_shift_tb;

    localparam int  CHAINS    = 8;
    localparam int  TAIL      = 256;
    localparam real PERIOD_NS = 10.0;

    //--------------------------------------------------------------------------
    // Ports of the design
    //--------------------------------------------------------------------------
    logic          clk_core = 1'b0;
    logic          clk_cfg = 1'b0;
    logic          rst_core_n = 1'b1;
    logic          rst_cfg_n = 1'b1;
    logic          scan_en = 1'b1;
    logic [7:0]    scan_in = '0;
    wire  [7:0]    scan_out;

    wire           m_axi_arvalid;
    wire  [31:0]   m_axi_araddr;
    wire  [7:0]    m_axi_arlen;
    wire  [2:0]    m_axi_arsize;
    wire  [1:0]    m_axi_arburst;
    wire  [3:0]    m_axi_arcache;
    wire  [2:0]    m_axi_arprot;
    wire           m_axi_rready;
    wire           cmd_ready;
    wire           pred_valid;
    wire  [63:0]   pred_data;
    wire           pred_last;
    wire           pred_tag;
    wire           s_axil_awready;
    wire           s_axil_wready;
    wire           s_axil_bvalid;
    wire  [1:0]    s_axil_bresp;
    wire           s_axil_arready;
    wire           s_axil_rvalid;
    wire  [31:0]   s_axil_rdata;
    wire  [1:0]    s_axil_rresp;

    tukuche_rfu dut (
        .clk_core       (clk_core),
        .clk_cfg        (clk_cfg),
        .rst_core_n     (rst_core_n),
        .rst_cfg_n      (rst_cfg_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (1'b0),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arsize   (m_axi_arsize),
        .m_axi_arburst  (m_axi_arburst),
        .m_axi_arcache  (m_axi_arcache),
        .m_axi_arprot   (m_axi_arprot),
        .m_axi_rvalid   (1'b0),
        .m_axi_rready   (m_axi_rready),
        .m_axi_rdata    (128'd0),
        .m_axi_rresp    (2'd0),
        .m_axi_rlast    (1'b0),
        .cmd_valid      (1'b0),
        .cmd_ready      (cmd_ready),
        .cmd_data       (72'd0),
        .pred_valid     (pred_valid),
        .pred_ready     (1'b0),
        .pred_data      (pred_data),
        .pred_last      (pred_last),
        .pred_tag       (pred_tag),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (12'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (12'd0),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp)
    );

    // Both clocks at 100 MHz and in phase in mode shift
    always #(PERIOD_NS / 2.0) begin
        clk_core = ~clk_core;
        clk_cfg  = ~clk_cfg;
    end

    //--------------------------------------------------------------------------
    // Chains
    //--------------------------------------------------------------------------
    int length [CHAINS];
    bit parity [CHAINS];
    int longest = 0;

    // Failures print the verdict line, so that a broken run never passes
    function automatic void give_up(string reason);
        $display("error: %s", reason);
        $display("CHECK scan_shift none 0 FAIL");
        $fatal(1, "scan shift failed");
    endfunction

    task automatic read_chains();
        string path;
        string word;
        int    channel;
        int    count;
        int    index;
        int    chain_length;
        int    chain_parity;
        if (!$value$plusargs("chains=%s", path))
            give_up("no +chains=FILE");
        channel = $fopen(path, "r");
        if (channel == 0)
            give_up($sformatf("cannot open %s", path));
        if ($fscanf(channel, "%s %d", word, count) != 2 || word != "chains" || count != CHAINS)
            give_up($sformatf("%s does not list %0d chains", path, CHAINS));
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($fscanf(channel, "%s %d %d %d", word, index, chain_length, chain_parity) != 4 ||
                word != "chain" || index != chain || chain_length < 1 || chain_parity > 1)
                give_up($sformatf("%s: line of chain %0d is not understood", path, chain));
            length[chain] = chain_length;
            parity[chain] = chain_parity[0];
            if (chain_length > longest)
                longest = chain_length;
        end
        $fclose(channel);
    endtask

    // Pattern bit k of a chain, a hash, so that no stored pattern is needed
    function automatic bit pattern(int chain, int k);
        int unsigned value;
        value = k * 32'h9e37_79b1 + chain * 32'h85eb_ca6b + 32'h1234_5677;
        value = value ^ (value >> 15);
        value = value * 32'h2c1b_3c6d;
        value = value ^ (value >> 12);
        return value[9];
    endfunction

    //--------------------------------------------------------------------------
    // Shift
    //--------------------------------------------------------------------------
    // scan_in is driven and scan_out sampled on the falling edge, half a
    // period away from the shifting edge.
    int compared [CHAINS];
    int mismatches [CHAINS];
    int total_mismatches = 0;

    initial begin
        bit expected;

        read_chains();
        for (int chain = 0; chain < CHAINS; chain++) begin
            compared[chain] = 0;
            mismatches[chain] = 0;
        end

        @(negedge clk_core);
        for (int chain = 0; chain < CHAINS; chain++)
            scan_in[chain] = pattern(chain, 0);

        for (int cycle = 1; cycle <= longest + TAIL; cycle++) begin
            @(negedge clk_core);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    expected = pattern(chain, cycle - length[chain]) ^ parity[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] == 1)
                            $display("chain %0d: first mismatch at shift %0d, scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain], expected);
                    end
                end
                scan_in[chain] = pattern(chain, cycle);
            end
        end

        //----------------------------------------------------------------------
        // Verdict
        //----------------------------------------------------------------------
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: length %0d, parity %0d, %0d bits compared, %0d mismatches",
                     chain, length[chain], parity[chain], compared[chain], mismatches[chain]);
            total_mismatches += mismatches[chain];
            if (compared[chain] < TAIL)
                give_up($sformatf("chain %0d compared only %0d bits", chain, compared[chain]));
        end
        $display("CHECK scan_shift %0d 0 %s", total_mismatches, total_mismatches == 0 ? "PASS" : "FAIL");
        if (total_mismatches != 0)
            $fatal(1, "scan shift failed");
        $finish;
    end

endmodule

`default_nettype wire
