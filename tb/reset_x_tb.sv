//==============================================================================
// reset_x_tb.sv : four-state reset from an unknown start
//==============================================================================
`timescale 1ns/1ps
`default_nettype none

module reset_x_tb;

    localparam real PERIOD_NS     = 10.0;
    localparam int  UNKNOWN_START = 4;
    localparam int  RESET_CYCLES  = 8;
    localparam int  RESET_TAKEN   = 4;
    localparam int  COMMANDS      = 2;
    localparam int  READ_LATENCY  = 4;
    localparam int  TRAFFIC_LIMIT = 6000;
    localparam int  LITE_LIMIT    = 200;

    localparam logic [31:0] TILE_BASE   = 32'h0010_0000;
    localparam logic [31:0] HEADER_BASE = 32'h0001_0000;

    //--------------------------------------------------------------------------
    // Ports of the design
    //--------------------------------------------------------------------------
    logic          clk_core = 1'b0;
    logic          clk_cfg = 1'b0;
    logic          rst_core_n = 1'bx;
    logic          rst_cfg_n = 1'bx;
    logic          scan_en = 1'bx;
    logic [7:0]    scan_in = 'x;
    wire  [7:0]    scan_out;

    wire           m_axi_arvalid;
    logic          m_axi_arready = 1'bx;
    wire  [31:0]   m_axi_araddr;
    wire  [7:0]    m_axi_arlen;
    wire  [2:0]    m_axi_arsize;
    wire  [1:0]    m_axi_arburst;
    wire  [3:0]    m_axi_arcache;
    wire  [2:0]    m_axi_arprot;
    logic          m_axi_rvalid = 1'bx;
    wire           m_axi_rready;
    logic [127:0]  m_axi_rdata = 'x;
    logic [1:0]    m_axi_rresp = 'x;
    logic          m_axi_rlast = 1'bx;

    logic          cmd_valid = 1'bx;
    wire           cmd_ready;
    logic [71:0]   cmd_data = 'x;

    wire           pred_valid;
    logic          pred_ready = 1'bx;
    wire  [63:0]   pred_data;
    wire           pred_last;
    wire           pred_tag;

    logic          s_axil_awvalid = 1'bx;
    wire           s_axil_awready;
    logic [11:0]   s_axil_awaddr = 'x;
    logic          s_axil_wvalid = 1'bx;
    wire           s_axil_wready;
    logic [31:0]   s_axil_wdata = 'x;
    logic [3:0]    s_axil_wstrb = 'x;
    wire           s_axil_bvalid;
    logic          s_axil_bready = 1'bx;
    wire  [1:0]    s_axil_bresp;
    logic          s_axil_arvalid = 1'bx;
    wire           s_axil_arready;
    logic [11:0]   s_axil_araddr = 'x;
    wire           s_axil_rvalid;
    logic          s_axil_rready = 1'bx;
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

    //--------------------------------------------------------------------------
    // Clocks
    //--------------------------------------------------------------------------
    // clk_cfg toggles at every rising edge of clk_core. Inputs are driven and
    // outputs sampled at the falling edge of clk_core, where neither clock
    // has an edge. Where clk_cfg is low there, the next rising edge is also
    // a clk_cfg edge.
    always #(PERIOD_NS / 2.0) begin
        clk_core = ~clk_core;
        if (clk_core)
            clk_cfg = ~clk_cfg;
    end

    int cycle = 0;

    always @(negedge clk_core)
        cycle++;

    task automatic next_cfg_edge();
        do
            @(negedge clk_core);
        while (clk_cfg !== 1'b0);
    endtask

    //--------------------------------------------------------------------------
    // Outputs and verdict
    //--------------------------------------------------------------------------
    string check_name = "reset_x";
    int    unknown_after_reset = 0;
    int    unknown_after_traffic = 0;
    bit    watching = 1'b0;

    wire [9:0] control = {m_axi_arvalid, m_axi_rready, cmd_ready, pred_valid, pred_last,
                          s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};

    localparam string CONTROL_NAMES [10] = '{"m_axi_arvalid", "m_axi_rready", "cmd_ready", "pred_valid",
                                             "pred_last", "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                                             "s_axil_arready", "s_axil_rvalid"};

    // Once the reset has been taken, every control output is checked at
    // every falling edge to the end of the run.
    always @(negedge clk_core) begin
        if (watching && $isunknown(control)) begin
            unknown_after_reset++;
            for (int bit_index = 0; bit_index < 10; bit_index++)
                if ($isunknown(control[9 - bit_index]) && unknown_after_reset <= 3)
                    $display("cycle %0d: %s is %b", cycle, CONTROL_NAMES[bit_index], control[9 - bit_index]);
        end
    end

    function automatic int unknown_bits(string name, logic [127:0] value);
        int count;
        count = $countbits(value, 'x, 'z);
        if (count != 0)
            $display("unknown after traffic: %s, %0d bits", name, count);
        return count;
    endfunction

    function automatic int unknown_outputs();
        return unknown_bits("m_axi_arvalid", m_axi_arvalid) + unknown_bits("m_axi_araddr", m_axi_araddr) +
               unknown_bits("m_axi_arlen", m_axi_arlen) + unknown_bits("m_axi_arsize", m_axi_arsize) +
               unknown_bits("m_axi_arburst", m_axi_arburst) + unknown_bits("m_axi_arcache", m_axi_arcache) +
               unknown_bits("m_axi_arprot", m_axi_arprot) + unknown_bits("m_axi_rready", m_axi_rready) +
               unknown_bits("cmd_ready", cmd_ready) + unknown_bits("pred_valid", pred_valid) +
               unknown_bits("pred_data", pred_data) + unknown_bits("pred_last", pred_last) +
               unknown_bits("pred_tag", pred_tag) + unknown_bits("s_axil_awready", s_axil_awready) +
               unknown_bits("s_axil_wready", s_axil_wready) + unknown_bits("s_axil_bvalid", s_axil_bvalid) +
               unknown_bits("s_axil_bresp", s_axil_bresp) + unknown_bits("s_axil_arready", s_axil_arready) +
               unknown_bits("s_axil_rvalid", s_axil_rvalid) + unknown_bits("s_axil_rdata", s_axil_rdata) +
               unknown_bits("s_axil_rresp", s_axil_rresp) + unknown_bits("scan_out", scan_out);
    endfunction

    // A run cut short still reports the unknown outputs that it has seen
    function automatic void finish_run(string failure);
        int unknown;
        unknown = unknown_after_reset + unknown_after_traffic;
        if (failure != "")
            $display("error: %s", failure);
        $display("control outputs unknown after reset: %0d samples", unknown_after_reset);
        $display("output bits unknown after traffic: %0d", unknown_after_traffic);
        if (failure != "" && unknown == 0)
            $display("CHECK %s none 0 FAIL", check_name);
        else
            $display("CHECK %s %0d 0 %s", check_name, unknown, unknown == 0 ? "PASS" : "FAIL");
        if (failure != "" || unknown != 0)
            $fatal(1, "%s failed", check_name);
        $finish;
    endfunction

    //--------------------------------------------------------------------------
    // AXI4-Lite master
    //--------------------------------------------------------------------------
    task automatic lite_write(logic [11:0] address, logic [31:0] data);
        bit address_taken = 1'b0;
        bit data_taken = 1'b0;
        bit answered = 1'b0;
        int waited = 0;

        next_cfg_edge();
        s_axil_awvalid = 1'b1;
        s_axil_awaddr  = address;
        s_axil_wvalid  = 1'b1;
        s_axil_wdata   = data;
        s_axil_wstrb   = 4'hf;
        s_axil_bready  = 1'b1;
        while (!answered) begin
            if (s_axil_awvalid && s_axil_awready === 1'b1)
                address_taken = 1'b1;
            if (s_axil_wvalid && s_axil_wready === 1'b1)
                data_taken = 1'b1;
            if (s_axil_bvalid === 1'b1)
                answered = 1'b1;
            next_cfg_edge();
            if (address_taken)
                s_axil_awvalid = 1'b0;
            if (data_taken)
                s_axil_wvalid = 1'b0;
            if (++waited > LITE_LIMIT)
                finish_run($sformatf("no write response for address %h", address));
        end
    endtask

    task automatic lite_read(logic [11:0] address);
        int waited = 0;

        next_cfg_edge();
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = address;
        s_axil_rready  = 1'b1;
        while (s_axil_arready !== 1'b1) begin
            next_cfg_edge();
            if (++waited > LITE_LIMIT)
                finish_run($sformatf("read of address %h not accepted", address));
        end
        next_cfg_edge();
        s_axil_arvalid = 1'b0;
        while (s_axil_rvalid !== 1'b1) begin
            next_cfg_edge();
            if (++waited > LITE_LIMIT)
                finish_run($sformatf("no read data for address %h", address));
        end
    endtask

    //--------------------------------------------------------------------------
    // AXI4 read slave
    //--------------------------------------------------------------------------
    // Every header byte is 1, so each tile is one compressed unit, and tile
    // data is a hash of its address.
    logic [31:0] request_address [$];
    int          request_beats [$];
    int          request_time [$];
    int          beat = 0;
    int          read_count = 0;
    bit          memory_on = 1'b0;

    function automatic logic [127:0] memory_beat(logic [31:0] address);
        logic [127:0] value;
        if (address < TILE_BASE)
            return {16{8'h01}};
        for (int word = 0; word < 4; word++)
            value[32*word +: 32] = (address + word) * 32'h9e37_79b1 ^ 32'h5bd1_e995;
        return value;
    endfunction

    // At each falling edge the transfer that the last rising edge made is
    // booked, the inputs are driven, and the transfer that the next rising
    // edge will make is noted. Outputs come from registers, so they hold
    // from here to that edge.
    bit read_taken = 1'b0;

    always @(negedge clk_core) begin
        if (memory_on) begin
            if (read_taken) begin
                beat++;
                if (m_axi_rlast) begin
                    void'(request_address.pop_front());
                    void'(request_beats.pop_front());
                    void'(request_time.pop_front());
                    beat = 0;
                end
            end

            m_axi_rvalid = 1'b0;
            m_axi_rlast  = 1'b0;
            m_axi_rdata  = '0;
            if (request_address.size() != 0 && cycle >= request_time[0] + READ_LATENCY) begin
                m_axi_rvalid = 1'b1;
                m_axi_rdata  = memory_beat(request_address[0] + 16 * beat);
                m_axi_rlast  = (beat == request_beats[0] - 1);
            end

            read_taken = m_axi_rvalid && m_axi_rready === 1'b1;
            if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
                request_address.push_back(m_axi_araddr);
                request_beats.push_back(int'(m_axi_arlen) + 1);
                request_time.push_back(cycle);
                read_count++;
            end
        end
    end

    //--------------------------------------------------------------------------
    // Commands and samples
    //--------------------------------------------------------------------------
    int commands_sent = 0;
    int beats_received = 0;
    bit commands_on = 1'b0;

    // Block n of a prediction block at (16, 16): column offset n, zero
    // motion vector, reference 0, tag n mod 2
    function automatic logic [71:0] command_word(int index);
        logic [3:0] block_x = 4'(index);
        return {1'(index), 1'b0, 4'd0, 18'd0, 18'd0, 4'd0, block_x, 11'd4, 11'd4};
    endfunction

    bit command_taken = 1'b0;

    always @(negedge clk_core) begin
        if (commands_on) begin
            if (command_taken)
                commands_sent++;
            cmd_valid = (commands_sent < COMMANDS);
            cmd_data  = command_word(commands_sent);
            command_taken = cmd_valid && cmd_ready === 1'b1;
            if (pred_valid === 1'b1 && pred_ready)
                beats_received++;
        end
    end

    //--------------------------------------------------------------------------
    // Sequence
    //--------------------------------------------------------------------------
    initial begin
        void'($value$plusargs("check=%s", check_name));

        // Unknown start: every register and input is X
        repeat (UNKNOWN_START) @(negedge clk_core);

        // Both resets, with every valid and ready input low
        rst_core_n     = 1'b0;
        rst_cfg_n      = 1'b0;
        scan_en        = 1'b0;
        m_axi_arready  = 1'b0;
        m_axi_rvalid   = 1'b0;
        m_axi_rlast    = 1'b0;
        cmd_valid      = 1'b0;
        pred_ready     = 1'b0;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_bready  = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b0;
        repeat (RESET_TAKEN) @(negedge clk_core);
        watching = 1'b1;
        repeat (RESET_CYCLES - RESET_TAKEN) @(negedge clk_core);
        next_cfg_edge();
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;

        // Data inputs become known with the first traffic
        scan_in       = '0;
        m_axi_rdata   = '0;
        m_axi_rresp   = 2'b00;
        cmd_data      = '0;
        s_axil_awaddr = '0;
        s_axil_wdata  = '0;
        s_axil_wstrb  = '0;
        s_axil_araddr = '0;

        // Reference 0 and the enable bit
        lite_write(12'h100, TILE_BASE);
        lite_write(12'h104, HEADER_BASE);
        lite_write(12'h108, 32'h0040_0040);
        lite_write(12'h004, 32'h0000_0001);

        // A short run of traffic
        m_axi_arready = 1'b1;
        pred_ready    = 1'b1;
        memory_on     = 1'b1;
        commands_on   = 1'b1;
        while (beats_received < 16 * COMMANDS) begin
            @(negedge clk_core);
            if (cycle > TRAFFIC_LIMIT)
                finish_run($sformatf("%0d of %0d beats after %0d cycles", beats_received,
                                     16 * COMMANDS, cycle));
        end
        $display("traffic: %0d commands, %0d beats, %0d reads, by cycle %0d", commands_sent,
                 beats_received, read_count, cycle);
        lite_read(12'h000);
        repeat (4) @(negedge clk_core);

        unknown_after_traffic = unknown_outputs();
        finish_run("");
    end

endmodule

`default_nettype wire
