//==============================================================================
// tukuche_rfu_bench.svh : testbench body shared by both tops
//==============================================================================

//------------------------------------------------------------------------------
// Sizes and fixed values
//------------------------------------------------------------------------------
localparam int MEMORY_WORDS       = 65536;
localparam int MAX_COMMANDS       = 4096;
localparam int MAX_BEATS          = 16 * MAX_COMMANDS;
localparam int MAX_REGISTERS      = 4096;
localparam int MAX_READS          = 65536;
localparam int MAX_RESPONSES      = 4096;
localparam int FIRST_BEAT_LATENCY = 48;
localparam int MAX_OUTSTANDING    = 32;
localparam int STALL_LIMIT        = 6000;
localparam int LITE_TIMEOUT       = 2000;
localparam int ERRORS_TO_STOP     = 200;

localparam logic [11:0] ADDRESS_ID      = 12'h000;
localparam logic [11:0] ADDRESS_CTRL    = 12'h004;
localparam logic [11:0] ADDRESS_STATUS  = 12'h008;
localparam logic [11:0] ADDRESS_CUR_WIN = 12'h00C;
localparam logic [31:0] ID_VALUE        = 32'h5246_0101;

localparam int STATUS_HDR_RESP_ERR   = 3;
localparam int STATUS_TILE_RESP_ERR  = 4;
localparam int STATUS_HDR_EMPTY      = 6;
localparam logic [31:0] STATUS_FLAGS = 32'h7f;

localparam int INJECT_NONE   = 0;
localparam int INJECT_HEADER = 1;
localparam int INJECT_TILE   = 2;
localparam int INJECT_EMPTY  = 3;

//------------------------------------------------------------------------------
// Ports of the design
//------------------------------------------------------------------------------
logic          clk_core;
logic          clk_cfg;
logic          rst_core_n;
logic          rst_cfg_n;
logic          scan_en;
logic [7:0]    scan_in;
wire  [7:0]    scan_out;

wire           m_axi_arvalid;
logic          m_axi_arready;
wire  [31:0]   m_axi_araddr;
wire  [7:0]    m_axi_arlen;
wire  [2:0]    m_axi_arsize;
wire  [1:0]    m_axi_arburst;
wire  [3:0]    m_axi_arcache;
wire  [2:0]    m_axi_arprot;
logic          m_axi_rvalid;
wire           m_axi_rready;
logic [127:0]  m_axi_rdata;
logic [1:0]    m_axi_rresp;
logic          m_axi_rlast;

logic          cmd_valid;
wire           cmd_ready;
logic [71:0]   cmd_data;

wire           pred_valid;
logic          pred_ready;
wire  [63:0]   pred_data;
wire           pred_last;
wire           pred_tag;

logic          s_axil_awvalid;
wire           s_axil_awready;
logic [11:0]   s_axil_awaddr;
logic          s_axil_wvalid;
wire           s_axil_wready;
logic [31:0]   s_axil_wdata;
logic [3:0]    s_axil_wstrb;
wire           s_axil_bvalid;
logic          s_axil_bready;
wire  [1:0]    s_axil_bresp;
logic          s_axil_arvalid;
wire           s_axil_arready;
logic [11:0]   s_axil_araddr;
wire           s_axil_rvalid;
logic          s_axil_rready;
wire  [31:0]   s_axil_rdata;
wire  [1:0]    s_axil_rresp;

//------------------------------------------------------------------------------
// Clocks
//------------------------------------------------------------------------------
real period_ns = 0.943;
real high_ns   = 0.472;
real low_ns    = 0.471;
int  core_cycle = 0;
real drive_skew = 0.1;

// clk_cfg toggles on every clk_core rising edge in the same time step, so
// both domains see one edge and no delta race at the crossing.
initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
        $display("clk_core period %0.3f ns", period_ns);
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    drive_skew = $floor(high_ns * 250.0) / 1000.0;
    clk_core = 1'b0;
    clk_cfg  = 1'b0;
    forever begin
        #(low_ns);
        core_cycle = core_cycle + 1;
        clk_cfg  = ~clk_cfg;
        clk_core = 1'b1;
        #(high_ns);
        clk_core = 1'b0;
    end
end

// Sequences sample at the edge and drive a skew after it.  Verilator lets
// the flops of an edge see a value that a resumed task assigned at that
// edge, so nothing is driven from a task in the edge's own time step.
task automatic settle();
    #(drive_skew);
endtask

// Odd core edges are clk_cfg rising edges
function automatic bit cfg_edge(int cycle);
    return cycle[0];
endfunction

//------------------------------------------------------------------------------
// Run state and error reporting
//------------------------------------------------------------------------------
string test_name    = "basic";
string case_root    = "tests/cases";
string case_name    = "none";
int    error_count  = 0;
int    errors_shown = 12;
string first_error  = "";
bit    monitors_on  = 1'b0;

string error_messages [$];
bit    error_fatal    [$];
int    errors_posted  = 0;

bit    finished       = 1'b0;

function automatic void finish_run();
    if (finished)
        return;
    finished = 1'b1;
    if (first_error != "")
        $display("FIRST ERROR %s", first_error);
    if (error_count == 0)
        $display("BENCH PASS");
    else
        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
endfunction

// Errors are printed by one process, in the time step that raised them,
// which keeps every call site small.
function automatic void report_error(string message);
    error_messages.push_back(message);
    error_fatal.push_back(1'b0);
    errors_posted++;
endfunction

function automatic void report_fatal(string message);
    error_messages.push_back(message);
    error_fatal.push_back(1'b1);
    errors_posted++;
endfunction

initial begin : error_printer
    string line;
    bit    fatal;
    forever begin
        wait (errors_posted > error_count);
        line  = $sformatf("%0.3f ns, cycle %0d, case %s: %s", $realtime, core_cycle, case_name, error_messages.pop_front());
        fatal = error_fatal.pop_front();
        error_count++;
        if (first_error == "")
            first_error = line;
        if (error_count <= errors_shown)
            $display("ERROR %s", line);
        else if (error_count == errors_shown + 1)
            $display("ERROR further errors are counted but not shown");
        if (fatal || error_count >= ERRORS_TO_STOP)
            finish_run();
    end
end

//------------------------------------------------------------------------------
// Pseudo-random numbers
//------------------------------------------------------------------------------
int unsigned random_state = 32'h2545_f491;

function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
endfunction

function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
endfunction

function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
endfunction

//------------------------------------------------------------------------------
// Case data
//------------------------------------------------------------------------------
logic [71:0]  case_commands  [0:MAX_COMMANDS];
logic [63:0]  case_expect    [0:MAX_BEATS];
logic [43:0]  case_registers [0:MAX_REGISTERS];
logic [43:0]  case_reads     [0:MAX_READS];
logic [31:0]  case_responses [0:MAX_RESPONSES];
logic [31:0]  case_status    [0:1];
logic [31:0]  case_flags     [0:MAX_COMMANDS];
logic [127:0] memory         [0:MEMORY_WORDS-1];

int command_count  = 0;
int register_count = 0;
int read_count     = 0;
int response_count = 0;
bit unchecked_command [0:MAX_COMMANDS-1];
logic [1:0] response_of [int unsigned];

function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
        return 1'b0;
    $fclose(handle);
    return 1'b1;
endfunction

function automatic int load_count(string path, logic [71:0] first);
    if (^first === 1'bx || first > 72'd65536)
        report_fatal($sformatf("%s could not be read", path));
    return int'(first);
endfunction

task automatic load_case(string name);
    string folder;
    string files [8];
    folder = {case_root, "/", name};
    files = '{"cmds.hex", "expect.hex", "regs.hex", "reads.hex", "resp.hex", "status.hex", "mem.hex", "flags.hex"};
    case_name = name;
    foreach (files[i])
        if (!file_present({folder, "/", files[i]})) begin
            report_fatal($sformatf("missing case file %s/%s", folder, files[i]));
            return;
        end

    for (int i = 0; i < MEMORY_WORDS; i++)
        memory[i] = '0;
    case_commands[0]  = '1;
    case_expect[0]    = '1;
    case_registers[0] = '1;
    case_reads[0]     = '1;
    case_responses[0] = '1;
    case_status[0]    = '1;
    case_flags[0]     = '1;
    $readmemh({folder, "/cmds.hex"},   case_commands);
    $readmemh({folder, "/expect.hex"}, case_expect);
    $readmemh({folder, "/regs.hex"},   case_registers);
    $readmemh({folder, "/reads.hex"},  case_reads);
    $readmemh({folder, "/resp.hex"},   case_responses);
    $readmemh({folder, "/status.hex"}, case_status);
    $readmemh({folder, "/flags.hex"},  case_flags);
    $readmemh({folder, "/mem.hex"},    memory);

    command_count  = load_count({folder, "/cmds.hex"},   case_commands[0]);
    register_count = load_count({folder, "/regs.hex"},   {28'd0, case_registers[0]});
    read_count     = load_count({folder, "/reads.hex"},  {28'd0, case_reads[0]});
    response_count = load_count({folder, "/resp.hex"},   {40'd0, case_responses[0]});
    if (load_count({folder, "/expect.hex"}, {8'd0, case_expect[0]}) != 16 * command_count)
        report_fatal($sformatf("%s: expect.hex holds %0d beats for %0d commands", name, case_expect[0], command_count));
    if (case_status[0] != 32'd1)
        report_fatal($sformatf("%s: status.hex must hold one entry", name));
    if (case_flags[0] !== 32'(command_count))
        report_fatal($sformatf("%s: flags.hex holds %0d entries for %0d commands", name, case_flags[0], command_count));

    response_of.delete();
    for (int i = 1; i <= response_count; i++)
        response_of[{2'b00, case_responses[i][29:0]}] = case_responses[i][31:30];
    for (int i = 0; i < MAX_COMMANDS; i++)
        unchecked_command[i] = 1'b0;

    // A case in another command layout fails here, ahead of any traffic
    for (int i = 0; i < command_count; i++)
        if (command_tag(i) !== 1'(i)) begin
            report_fatal($sformatf("%s: command %0d has tag %b, expected %0d", name, i, command_tag(i), i % 2));
            break;
        end
    $display("case %s: %0d commands, %0d register writes, %0d bursts, %0d error beats",
             name, command_count, register_count, read_count, response_count);
endtask

function automatic logic [31:0] case_status_value();
    return case_status[1];
endfunction

// Command word fields used by the testbench
localparam int COMMAND_REFERENCE = 66;
localparam int COMMAND_TAG       = 71;

function automatic logic command_tag(int index);
    return case_commands[index + 1][COMMAND_TAG];
endfunction

function automatic logic [3:0] command_reference(int index);
    return case_commands[index + 1][COMMAND_REFERENCE +: 4];
endfunction

//------------------------------------------------------------------------------
// Register model
//------------------------------------------------------------------------------
logic [31:0] register_shadow [0:1023];

// Shadow word of field 0 to 4 of reference r
function automatic int reference_word(int reference, int field);
    return 64 + 8 * reference + field;
endfunction

function automatic bit register_mapped(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word <= ADDRESS_CUR_WIN)
        return 1'b1;
    if (word >= 12'h100 && word < 12'h300 && word[4:0] <= 5'h10)
        return 1'b1;
    return 1'b0;
endfunction

function automatic void reset_shadow();
    for (int i = 0; i < 1024; i++)
        register_shadow[i] = '0;
    register_shadow[0] = ID_VALUE;
    for (int r = 0; r < 16; r++) begin
        register_shadow[reference_word(r, 2)] = 32'h0008_0008;
        register_shadow[reference_word(r, 3)] = 32'h4000_4000;
    end
endfunction

function automatic logic [15:0] ratio_in_range(logic [15:0] value);
    if (value < 16'd2048)
        return 16'd2048;
    if (value > 16'd32768)
        return 16'd32768;
    return value;
endfunction

function automatic logic [15:0] size_in_range(logic [15:0] value);
    return (value < 16'd8) ? 16'd8 : value;
endfunction

// Stored value after a write, or the old value where the write has no effect
function automatic logic [31:0] written_value(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    logic [9:0]  index;
    index = address[11:2];
    for (int b = 0; b < 4; b++)
        merged[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : register_shadow[index][8 * b +: 8];
    if (!register_mapped(address) || address[11:2] == ADDRESS_ID[11:2] || address[11:2] == ADDRESS_STATUS[11:2])
        return register_shadow[index];
    if (address[11:2] == ADDRESS_CTRL[11:2])
        return {31'd0, merged[0]};
    if (address[11:2] == ADDRESS_CUR_WIN[11:2])
        return merged;
    case (address[4:2])
        3'd0: return {merged[31:4], 4'd0};
        3'd2: return {size_in_range(merged[31:16]), size_in_range(merged[15:0])};
        3'd3: return {ratio_in_range(merged[31:16]), ratio_in_range(merged[15:0])};
        default: return merged;
    endcase
endfunction

function automatic void shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    register_shadow[address[11:2]] = written_value(address, data, strobe);
endfunction

function automatic logic [31:0] expected_read(logic [11:0] address);
    return register_mapped(address) ? register_shadow[address[11:2]] : 32'd0;
endfunction

//------------------------------------------------------------------------------
// AXI4-Lite master
//------------------------------------------------------------------------------
// One process serves the writes and one the reads, so that a sequence only
// queues a request and waits for its ticket.  Verilator inlines every task
// call, and a bus handshake at each call site made the bench take minutes to
// compile.
bit          lite_random       = 1'b0;
bit          write_active      = 1'b0;
int          address_taken_cycle = 0;
int          data_taken_cycle  = 0;
int          read_taken_cycle  = 0;
logic [11:0] write_address     = '0;
logic [31:0] write_result      = '0;

logic [48:0] write_requests [$];
int          writes_asked      = 0;
int          writes_started    = 0;
int          writes_done       = 0;
logic [11:0] read_requests  [$];
logic [31:0] read_results   [int];
int          reads_asked       = 0;
int          reads_started     = 0;
int          reads_done        = 0;

task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    int ticket;
    write_requests.push_back({1'b0, strobe, address, data});
    writes_asked++;
    ticket = writes_asked;
    wait (writes_done >= ticket);
endtask

// Address channel only, so that the holding register is left full
task automatic lite_address_only(input logic [11:0] address);
    int ticket;
    write_requests.push_back({1'b1, 4'h0, address, 32'd0});
    writes_asked++;
    ticket = writes_asked;
    wait (writes_done >= ticket);
endtask

task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
    int ticket;
    read_requests.push_back(address);
    reads_asked++;
    ticket = reads_asked;
    wait (reads_done >= ticket);
    data = read_results[ticket];
    read_results.delete(ticket);
endtask

function automatic string flag_names(logic [31:0] flags);
    string names;
    names = "";
    for (int b = 0; b < 32; b++)
        if (flags[b] !== 1'b0)
            case (b)
                0:       names = {names, " RATIO_CLAMPED"};
                1:       names = {names, " SIZE_RAISED"};
                2:       names = {names, " HDR_BAD"};
                3:       names = {names, " HDR_RESP_ERR"};
                4:       names = {names, " TILE_RESP_ERR"};
                5:       names = {names, " WIDTH_OVERFLOW"};
                6:       names = {names, " HDR_EMPTY"};
                default: names = {names, $sformatf(" bit%0d", b)};
            endcase
    return names;
endfunction

task automatic lite_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    lite_read(address, value);
    if (value !== expected && address[11:2] == ADDRESS_STATUS[11:2])
        report_error($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h, flags differing:%s",
                               what, address, value, expected, flag_names(value ^ expected)));
    else if (value !== expected)
        report_error($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", what, address, value, expected));
endtask

initial begin : write_server
    logic [48:0] request;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_delay;
    int          data_delay;
    int          waited;
    bit          handshake;
    logic [1:0]  response;

    forever begin
        wait (writes_asked > writes_started);
        writes_started++;
        request = write_requests.pop_front();
        strobe  = request[47:44];
        address = request[43:32];
        data    = request[31:0];
        settle();

        // Address and data, in either order
        address_delay = lite_random ? random_range(0, 3) : 0;
        data_delay    = lite_random ? random_range(0, 3) : 0;
        if (request[48])
            data_delay = -1;
        write_result  = written_value(address, data, strobe);
        write_address = address;
        write_active  = !request[48];
        s_axil_bready = lite_random ? chance(50) : 1'b1;
        fork
            begin
                if (address_delay > 0) begin
                    repeat (address_delay) @(posedge clk_cfg);
                    settle();
                end
                s_axil_awvalid = 1'b1;
                s_axil_awaddr  = address;
                waited = 0;
                do begin
                    @(posedge clk_cfg);
                    waited++;
                    if (waited > LITE_TIMEOUT)
                        report_fatal($sformatf("AXI4-Lite write address 0x%03h never accepted", address));
                end while (!s_axil_awready);
                address_taken_cycle = core_cycle;
                settle();
                s_axil_awvalid = 1'b0;
            end
            begin
                if (data_delay > 0) begin
                    repeat (data_delay) @(posedge clk_cfg);
                    settle();
                end
                if (data_delay >= 0) begin
                    s_axil_wvalid = 1'b1;
                    s_axil_wdata  = data;
                    s_axil_wstrb  = strobe;
                    do @(posedge clk_cfg); while (!s_axil_wready);
                    data_taken_cycle = core_cycle;
                    settle();
                    s_axil_wvalid = 1'b0;
                end
            end
        join

        // Response
        if (!request[48]) begin
            waited = 0;
            do begin
                @(posedge clk_cfg);
                handshake = s_axil_bvalid && s_axil_bready;
                response  = s_axil_bresp;
                settle();
                if (!handshake && lite_random)
                    s_axil_bready = chance(50);
                waited++;
                if (waited > LITE_TIMEOUT)
                    report_fatal($sformatf("AXI4-Lite write to 0x%03h got no response", address));
            end while (!handshake);
            if (response !== 2'b00)
                report_error($sformatf("write to 0x%03h answered with BRESP %b", address, response));
            shadow_write(address, data, strobe);
        end
        s_axil_bready = 1'b0;
        write_active  = 1'b0;
        writes_done++;
    end
end

initial begin : read_server
    logic [11:0] address;
    logic [31:0] data;
    int          waited;
    bit          handshake;
    logic [1:0]  response;

    forever begin
        wait (reads_asked > reads_started);
        reads_started++;
        address = read_requests.pop_front();
        settle();
        if (lite_random) begin
            repeat (random_range(0, 2)) @(posedge clk_cfg);
            settle();
        end

        // Address
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = address;
        s_axil_rready  = lite_random ? chance(50) : 1'b1;
        waited = 0;
        do begin
            @(posedge clk_cfg);
            waited++;
            if (waited > LITE_TIMEOUT)
                report_fatal($sformatf("AXI4-Lite read address 0x%03h never accepted", address));
        end while (!s_axil_arready);
        read_taken_cycle = core_cycle;
        settle();
        s_axil_arvalid = 1'b0;

        // Data
        waited = 0;
        do begin
            @(posedge clk_cfg);
            handshake = s_axil_rvalid && s_axil_rready;
            data      = s_axil_rdata;
            response  = s_axil_rresp;
            settle();
            if (!handshake && lite_random)
                s_axil_rready = chance(50);
            waited++;
            if (waited > LITE_TIMEOUT)
                report_fatal($sformatf("AXI4-Lite read of 0x%03h got no data", address));
        end while (!handshake);
        s_axil_rready = 1'b0;
        if (response !== 2'b00)
            report_error($sformatf("read of 0x%03h answered with RRESP %b", address, response));
        read_results[reads_started] = data;
        reads_done++;
    end
end

// Loop bounds are variables so that Verilator keeps the loops
int reference_count = 16;
int field_count     = 5;
int group_size      = 4;
int reset_count     = 8;
int attempt_count   = 6;
int delay_count     = 6;
int kind_count      = 3;
int phase_count     = 2;

task automatic readback_registers(input string what);
    logic [11:0] addresses [$];
    addresses = '{ADDRESS_ID, ADDRESS_CTRL, ADDRESS_CUR_WIN, 12'h010, 12'h114, 12'h300, 12'hffc};
    for (int r = 0; r < reference_count; r++)
        for (int field = 0; field < field_count; field++)
            addresses.push_back(12'h100 + 12'(32 * r) + 12'(4 * field));
    foreach (addresses[i])
        lite_expect(addresses[i], expected_read(addresses[i]), what);
endtask

task automatic configure_case(input bit readback);
    for (int i = 1; i <= register_count; i++)
        lite_write(case_registers[i][43:32], case_registers[i][31:0]);
    if (readback)
        readback_registers("register read-back after configuration");
    if (register_shadow[1][0] == 1'b0)
        lite_write(ADDRESS_CTRL, 32'd1);
endtask

//------------------------------------------------------------------------------
// AXI4 read slave with the memory image
//------------------------------------------------------------------------------
int          arready_percent = 100;
int          rvalid_gap_percent = 0;
bit          reads_check     = 1'b0;
bit          reads_failed    = 1'b0;
logic [39:0] expected_header_reads [$];
logic [39:0] expected_tile_reads   [$];
int          headers_before_tile   [$];
int          headers_issued        = 0;

logic [31:0] burst_address  [$];
logic [7:0]  burst_length   [$];
int          burst_due      [$];
int          burst_injected [$];
int          beat_number    = 0;
int          bursts_total   = 0;
int          beats_total    = 0;

int          inject_kind      = INJECT_NONE;
int          inject_alignment = 0;
bit          inject_returned  = 1'b0;
bit          inject_seen_alignment = 1'b0;

// Cycle of the next read address taken once armed
bit          address_capture  = 1'b0;
int          captured_address_cycle = 0;

function automatic void arm_read_check();
    expected_header_reads.delete();
    expected_tile_reads.delete();
    headers_before_tile.delete();
    headers_issued = 0;
    for (int i = 1; i <= read_count; i++)
        if (case_reads[i][43:40] == 4'd0)
            expected_header_reads.push_back(case_reads[i][39:0]);
        else begin
            expected_tile_reads.push_back(case_reads[i][39:0]);
            headers_before_tile.push_back(expected_header_reads.size());
        end
    reads_check  = 1'b1;
    reads_failed = 1'b0;
endfunction

function automatic string burst_text(logic [39:0] entry);
    return $sformatf("0x%08h len %0d", entry[31:0], entry[39:32]);
endfunction

function automatic void check_read_order(logic [31:0] address, logic [7:0] length);
    logic [39:0] seen;
    string next_header;
    string next_tile;
    seen = {length, address};
    if (!reads_check || reads_failed)
        return;
    if (expected_header_reads.size() > 0 && expected_header_reads[0] == seen) begin
        void'(expected_header_reads.pop_front());
        headers_issued++;
    end
    else if (expected_tile_reads.size() > 0 && expected_tile_reads[0] == seen) begin
        if (headers_issued < headers_before_tile[0])
            report_error($sformatf("tile burst %s issued before header burst %0d of its command",
                                   burst_text(seen), headers_before_tile[0]));
        void'(expected_tile_reads.pop_front());
        void'(headers_before_tile.pop_front());
    end
    else begin
        next_header = expected_header_reads.size() > 0 ? burst_text(expected_header_reads[0]) : "none";
        next_tile   = expected_tile_reads.size() > 0 ? burst_text(expected_tile_reads[0]) : "none";
        report_error($sformatf("burst %0d %s matches neither the next header burst (%s) nor the next tile burst (%s); burst order check stops",
                               bursts_total, burst_text(seen), next_header, next_tile));
        reads_failed = 1'b1;
    end
endfunction

// Header bursts fall inside a reference's header bytes
function automatic bit header_burst(logic [31:0] address);
    logic [31:0] base;
    logic [31:0] bytes;
    logic [15:0] width;
    logic [15:0] height;
    for (int r = 0; r < 16; r++) begin
        base   = register_shadow[reference_word(r, 1)];
        width  = register_shadow[reference_word(r, 2)][15:0];
        height = register_shadow[reference_word(r, 2)][31:16];
        bytes  = ((32'(width) + 7) >> 3) * ((32'(height) + 3) >> 2);
        if (address >= {base[31:4], 4'd0} && address < base + bytes)
            return 1'b1;
    end
    return 1'b0;
endfunction

function automatic logic [1:0] beat_response(logic [31:0] address, int beat);
    int unsigned word;
    word = {4'd0, address[31:4]} + beat;
    if (response_of.exists(word))
        return response_of[word];
    return 2'b00;
endfunction

function automatic void accept_burst();
    int  due;
    int  injected;
    bit  is_header;
    if (m_axi_arsize !== 3'd4)
        report_error($sformatf("ARSIZE %0d, expected 4", m_axi_arsize));
    if (m_axi_arburst !== 2'd1)
        report_error($sformatf("ARBURST %0d, expected INCR", m_axi_arburst));
    if (m_axi_arlen > 8'd2)
        report_error($sformatf("ARLEN %0d above 2", m_axi_arlen));
    if (m_axi_arcache !== 4'b0011 || m_axi_arprot !== 3'b000)
        report_error($sformatf("ARCACHE %b ARPROT %b", m_axi_arcache, m_axi_arprot));
    if (m_axi_araddr[3:0] !== 4'd0)
        report_error($sformatf("ARADDR 0x%08h not a multiple of 16", m_axi_araddr));
    if (32'(m_axi_araddr[11:4]) + 32'(m_axi_arlen) > 32'd255)
        report_error($sformatf("burst at 0x%08h len %0d crosses a 4 KB boundary", m_axi_araddr, m_axi_arlen));
    check_read_order(m_axi_araddr, m_axi_arlen);

    if (address_capture) begin
        address_capture = 1'b0;
        captured_address_cycle = core_cycle;
    end

    due = core_cycle + FIRST_BEAT_LATENCY;
    injected = INJECT_NONE;
    if (inject_kind != INJECT_NONE) begin
        is_header = header_burst(m_axi_araddr);
        if ((inject_kind != INJECT_TILE) == is_header) begin
            injected = inject_kind;
            inject_kind = INJECT_NONE;
            if (cfg_edge(due) != inject_alignment[0])
                due++;
        end
    end
    burst_address.push_back(m_axi_araddr);
    burst_length.push_back(m_axi_arlen);
    burst_due.push_back(due);
    burst_injected.push_back(injected);
    bursts_total++;
    if (burst_address.size() > MAX_OUTSTANDING)
        report_error($sformatf("%0d bursts outstanding", burst_address.size()));
endfunction

always @(posedge clk_core) begin : read_slave
    logic [31:0] address;
    if (!rst_core_n) begin
        burst_address.delete();
        burst_length.delete();
        burst_due.delete();
        burst_injected.delete();
        beat_number = 0;
        m_axi_rvalid <= 1'b0;
    end
    else begin
        if (m_axi_rvalid && m_axi_rready) begin
            beats_total++;
            if (burst_injected[0] != INJECT_NONE && beat_number == 0) begin
                inject_returned = 1'b1;
                inject_seen_alignment = cfg_edge(core_cycle);
            end
            if (beat_number == int'(burst_length[0])) begin
                void'(burst_address.pop_front());
                void'(burst_length.pop_front());
                void'(burst_due.pop_front());
                void'(burst_injected.pop_front());
                beat_number = 0;
            end
            else
                beat_number++;
        end
        if (m_axi_arvalid && m_axi_arready)
            accept_burst();

        if (!m_axi_rvalid || m_axi_rready) begin
            if (burst_address.size() > 0 && burst_due[0] <= core_cycle + 1 && !chance(rvalid_gap_percent)) begin
                address = burst_address[0] + 32'(16 * beat_number);
                m_axi_rvalid <= 1'b1;
                m_axi_rdata  <= (burst_injected[0] == INJECT_EMPTY && beat_number == 0) ? '0 : memory[address[19:4]];
                m_axi_rresp  <= ((burst_injected[0] == INJECT_HEADER || burst_injected[0] == INJECT_TILE) && beat_number == 0)
                                ? 2'b10 : beat_response(burst_address[0], beat_number);
                m_axi_rlast  <= beat_number == int'(burst_length[0]);
            end
            else begin
                m_axi_rvalid <= 1'b0;
                m_axi_rdata  <= '0;
                m_axi_rresp  <= 2'b00;
                m_axi_rlast  <= 1'b0;
            end
        end
    end
    m_axi_arready <= chance(arready_percent);
end

//------------------------------------------------------------------------------
// Command driver and block checker
//------------------------------------------------------------------------------
int driver_queue [$];

// Register slot rotation: command n, counted from rotation_base, is sent with
// reference index n mod 16, and is offered only once the testbench has
// written its reference into that slot.
bit slot_rotation    = 1'b0;
int rotation_base    = 0;
int slot_prepared    = -1;

int reference_map [16];
bit driver_hold      = 1'b1;
bit driver_gaps      = 1'b0;
int driver_alignment = -1;

int accepted_index [$];
int accepted_at    [$];
int accepted_total   = 0;
int accepted_cycle   = 0;
int lost_total       = 0;
int in_flight_peak   = 0;
bit ready_check_due  = 1'b0;
bit full_after_acceptance [int];
int acceptance_cycle_of   [int];
int output_beat      = 0;
int blocks_total     = 0;
int block_done_cycle [$];

function automatic string samples_text(logic [63:0] beat);
    return $sformatf("%0d %0d %0d %0d", $signed(beat[15:0]), $signed(beat[31:16]), $signed(beat[47:32]), $signed(beat[63:48]));
endfunction

function automatic void check_beat();
    int          index;
    logic [63:0] expected;
    if (accepted_index.size() == 0) begin
        report_error($sformatf("beat with no outstanding command: data 0x%016h tag %0d last %b", pred_data, pred_tag, pred_last));
        return;
    end
    index = accepted_index[0];
    expected = case_expect[16 * index + output_beat + 1];
    if (!unchecked_command[index] && pred_data !== expected)
        report_error($sformatf("block %0d (command %0d, tag %0d) beat %0d: expected 0x%016h (%s), received 0x%016h (%s)",
                               blocks_total, index, command_tag(index), output_beat,
                               expected, samples_text(expected), pred_data, samples_text(pred_data)));
    if (pred_tag !== command_tag(index))
        report_error($sformatf("block %0d (command %0d) beat %0d: pred_tag %0d, expected %0d",
                               blocks_total, index, output_beat, pred_tag, command_tag(index)));
    if (pred_last !== (output_beat == 15))
        report_error($sformatf("block %0d (command %0d) beat %0d: pred_last %b",
                               blocks_total, index, output_beat, pred_last));
    output_beat++;
    if (output_beat == 16) begin
        void'(accepted_index.pop_front());
        void'(accepted_at.pop_front());
        block_done_cycle.push_back(core_cycle);
        blocks_total++;
        output_beat = 0;
    end
endfunction

always @(posedge clk_core) begin : command_driver
    bit accepted;
    accepted = 1'b0;
    if (!rst_core_n) begin
        lost_total = lost_total + accepted_index.size();
        accepted_index.delete();
        accepted_at.delete();
        output_beat = 0;
    end
    else begin
        if (ready_check_due)
            full_after_acceptance[accepted_total - 1] = cmd_valid && !cmd_ready;
        if (pred_valid && pred_ready)
            check_beat();
        if (cmd_valid && cmd_ready) begin
            accepted = 1'b1;
            accepted_index.push_back(driver_queue[0]);
            accepted_at.push_back(core_cycle);
            acceptance_cycle_of[accepted_total] = core_cycle;
            accepted_total++;
            accepted_cycle = core_cycle;
            void'(driver_queue.pop_front());
            if (accepted_index.size() > in_flight_peak)
                in_flight_peak = accepted_index.size();
        end
    end
    ready_check_due = accepted;
    if (!cmd_valid || accepted) begin
        if (!driver_hold && driver_queue.size() > 0 && !(driver_gaps && chance(30))
            && (driver_alignment < 0 || cfg_edge(core_cycle) == driver_alignment[0])
            && (!slot_rotation || accepted_total - rotation_base <= slot_prepared)) begin
            cmd_valid <= 1'b1;
            cmd_data  <= case_commands[driver_queue[0] + 1];
            if (slot_rotation)
                cmd_data[COMMAND_REFERENCE +: 4] <= 4'((accepted_total - rotation_base) % 16);
            else
                cmd_data[COMMAND_REFERENCE +: 4] <= 4'(reference_map[command_reference(driver_queue[0])]);
        end
        else begin
            cmd_valid <= 1'b0;
        end
    end
end

//------------------------------------------------------------------------------
// Prediction ready patterns
//------------------------------------------------------------------------------
int pred_ready_percent = 100;
int pred_stall_period  = 0;
int pred_stall_length  = 0;
int pred_stall_spread  = 0;
int pred_stall_count   = 0;
int pred_stall_now     = 0;
int pred_release_beats = -1;

// Every low stretch lasts the stall length plus a random part of the spread.
// A release count of 0 or more overrides the pattern and lets exactly that
// many beats through.
always @(posedge clk_core) begin : prediction_ready
    if (pred_valid && pred_ready && pred_release_beats > 0)
        pred_release_beats--;
    if (pred_release_beats >= 0)
        pred_ready <= pred_release_beats > 0;
    else if (pred_stall_period > 0) begin
        pred_stall_count = (pred_stall_count + 1) % pred_stall_period;
        if (pred_stall_count == 0 || pred_stall_spread == 0)
            pred_stall_now = pred_stall_length + (pred_stall_spread > 0 ? random_range(0, pred_stall_spread) : 0);
        if (pred_stall_count < pred_stall_now)
            pred_ready <= 1'b0;
        else
            pred_ready <= chance(pred_ready_percent);
    end
    else
        pred_ready <= chance(pred_ready_percent);
end

//------------------------------------------------------------------------------
// Port rules on clk_core
//------------------------------------------------------------------------------
bit          enable_needed   = 1'b1;
logic        core_reset_seen = 1'b0;
logic        cfg_reset_seen_core = 1'b0;
bit          address_held    = 1'b0;
logic [51:0] address_saved   = '0;
bit          beat_held       = 1'b0;
logic [65:0] beat_saved      = '0;

always @(posedge clk_core) begin : core_port_rules
    // A write that sets ENABLE allows a command from the first core edge
    // after the applying edge; one that clears it forbids them from the next.
    if (s_axil_bvalid && write_active && write_address[11:2] == ADDRESS_CTRL[11:2] && write_result[0])
        enable_needed = 1'b0;
    if (monitors_on) begin
        if (!core_reset_seen && (cmd_ready || m_axi_rready || m_axi_arvalid || pred_valid))
            report_error($sformatf("clk_core port active in rst_core_n: cmd_ready %b m_axi_rready %b m_axi_arvalid %b pred_valid %b",
                                   cmd_ready, m_axi_rready, m_axi_arvalid, pred_valid));
        if (core_reset_seen && enable_needed && cmd_ready === 1'b1)
            report_error("cmd_ready high while CTRL.ENABLE is clear since rst_cfg_n or a write of 0");
        if ({m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot} !== {3'd4, 2'd1, 4'b0011, 3'b000})
            report_error($sformatf("fixed read attributes ARSIZE %0d ARBURST %0d ARCACHE %b ARPROT %b",
                                   m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot));
        if ($isunknown({cmd_ready, m_axi_rready, m_axi_arvalid, pred_valid}))
            report_error("unknown value on cmd_ready, m_axi_rready, m_axi_arvalid or pred_valid");
        if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_araddr, m_axi_arlen}))
            report_error("unknown read address while m_axi_arvalid");
        if (address_held && rst_core_n
            && (m_axi_arvalid !== 1'b1 || {m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot, m_axi_araddr} !== address_saved))
            report_error("read address changed or withdrawn before m_axi_arready");
        if (beat_held && rst_core_n && (pred_valid !== 1'b1 || {pred_last, pred_tag, pred_data} !== beat_saved))
            report_error("prediction beat changed or withdrawn before pred_ready");
        if (cmd_valid && cmd_ready && rst_core_n && enable_needed)
            report_error("command accepted while CTRL.ENABLE is clear");
    end
    if (!rst_cfg_n && !cfg_reset_seen_core)
        enable_needed = 1'b1;
    if (s_axil_bvalid && write_active && write_address[11:2] == ADDRESS_CTRL[11:2] && !write_result[0])
        enable_needed = 1'b1;
    address_held  = rst_core_n && m_axi_arvalid && !m_axi_arready;
    address_saved = {m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot, m_axi_araddr};
    beat_held     = rst_core_n && pred_valid && !pred_ready;
    beat_saved    = {pred_last, pred_tag, pred_data};
    core_reset_seen     = rst_core_n;
    cfg_reset_seen_core = rst_cfg_n;
end

//------------------------------------------------------------------------------
// Port rules on clk_cfg
//------------------------------------------------------------------------------
logic        cfg_reset_seen  = 1'b0;
bit          address_full    = 1'b0;
bit          data_full       = 1'b0;
bit          response_due    = 1'b0;
bit          read_due        = 1'b0;
bit          response_held   = 1'b0;
bit          data_held       = 1'b0;
logic [33:0] data_saved      = '0;

always @(posedge clk_cfg) begin : cfg_port_rules
    if (monitors_on) begin
        if (!cfg_reset_seen && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
            report_error("AXI4-Lite ready or valid high in rst_cfg_n");
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
            report_error("unknown value on an AXI4-Lite ready or valid");
        if (response_held && rst_cfg_n && s_axil_bvalid !== 1'b1)
            report_error("s_axil_bvalid withdrawn before s_axil_bready");
        if (s_axil_bresp !== 2'b00 || s_axil_rresp !== 2'b00)
            report_error($sformatf("BRESP %b RRESP %b, both are always OKAY", s_axil_bresp, s_axil_rresp));
        if (cfg_reset_seen && s_axil_awready !== !address_full)
            report_error($sformatf("s_axil_awready %b with the address holding register %s", s_axil_awready, address_full ? "full" : "empty"));
        if (cfg_reset_seen && s_axil_wready !== !data_full)
            report_error($sformatf("s_axil_wready %b with the data holding register %s", s_axil_wready, data_full ? "full" : "empty"));
        if (cfg_reset_seen && s_axil_bvalid !== response_due)
            report_error($sformatf("s_axil_bvalid %b, expected %b from the write timing", s_axil_bvalid, response_due));
        if (read_due && s_axil_rvalid !== 1'b1)
            report_error("s_axil_rvalid not raised at the edge that accepted the read");
        if (data_held && rst_cfg_n && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== data_saved))
            report_error("read data changed or withdrawn before s_axil_rready");
    end
    // Holding registers and response as the write timing rules give them
    read_due = rst_cfg_n && s_axil_arvalid && s_axil_arready;
    if (!rst_cfg_n) begin
        address_full = 1'b0;
        data_full    = 1'b0;
        response_due = 1'b0;
    end
    else begin
        if (address_full && data_full && !s_axil_bvalid) begin
            address_full = 1'b0;
            data_full    = 1'b0;
            response_due = 1'b1;
        end
        else if (s_axil_bvalid && s_axil_bready)
            response_due = 1'b0;
        if (s_axil_awvalid && s_axil_awready)
            address_full = 1'b1;
        if (s_axil_wvalid && s_axil_wready)
            data_full = 1'b1;
    end
    response_held  = rst_cfg_n && s_axil_bvalid && !s_axil_bready;
    data_held      = rst_cfg_n && s_axil_rvalid && !s_axil_rready;
    data_saved     = {s_axil_rresp, s_axil_rdata};
    cfg_reset_seen = rst_cfg_n;
end

`ifdef RTL_HIERARCHY
//------------------------------------------------------------------------------
// Macro clock gates in rst_core_n
//------------------------------------------------------------------------------
// These checks name instances inside the RTL, so they are built only where
// RTL_HIERARCHY is defined. Netlists are flat and their names differ.
localparam int MACRO_GATES = 20;

wire [MACRO_GATES-1:0] macro_gate_clocks;
int  macro_gate_edge   [MACRO_GATES];
bit  macro_gate_missed [MACRO_GATES];
bit  gate_edge_due = 1'b0;

// Read and write gate of each even and odd macro
for (genvar slice = 0; slice < 5; slice++) begin : g_macro_gate
    assign macro_gate_clocks[4 * slice]     = dut.u_win_buf.g_slice[slice].u_sram_even.u_read_gate.gated_clk;
    assign macro_gate_clocks[4 * slice + 1] = dut.u_win_buf.g_slice[slice].u_sram_even.u_write_gate.gated_clk;
    assign macro_gate_clocks[4 * slice + 2] = dut.u_win_buf.g_slice[slice].u_sram_odd.u_read_gate.gated_clk;
    assign macro_gate_clocks[4 * slice + 3] = dut.u_win_buf.g_slice[slice].u_sram_odd.u_write_gate.gated_clk;
end

for (genvar gate = 0; gate < MACRO_GATES; gate++) begin : g_macro_gate_edge
    always @(posedge macro_gate_clocks[gate])
        macro_gate_edge[gate] = core_cycle;
end

function automatic string macro_gate_name(int gate);
    string bank;
    string port;
    bank = gate[1] ? "odd" : "even";
    port = gate[0] ? "write" : "read";
    return $sformatf("u_win_buf.g_slice[%0d].u_sram_%s.u_%s_gate", gate / 4, bank, port);
endfunction

// Every edge that samples rst_core_n low must pass, whatever the enables. The
// run's first edge is left out, because no gate's latch has been open before it.
always @(posedge clk_core) begin : macro_gate_due
    gate_edge_due = !rst_core_n && core_cycle > 1;
end

always @(negedge clk_core) begin : macro_gate_rule
    for (int gate = 0; gate < MACRO_GATES; gate++) begin
        if (!gate_edge_due)
            macro_gate_missed[gate] = 1'b0;
        else if (macro_gate_edge[gate] != core_cycle && !macro_gate_missed[gate]) begin
            report_error($sformatf("%s passed no clk_core edge while rst_core_n was held low", macro_gate_name(gate)));
            macro_gate_missed[gate] = 1'b1;
        end
    end
end
`endif

//------------------------------------------------------------------------------
// Watchdog
//------------------------------------------------------------------------------
int cycle_limit = 400000;
int stall_count = 0;

// A stall is a cycle in which blocks are owed, or a command is offered to an
// enabled unit, and neither a beat is offered nor a command taken.
always @(posedge clk_core) begin : watchdog
    bit owed;
    if (core_cycle > cycle_limit)
        report_fatal($sformatf("watchdog: run passed %0d cycles", cycle_limit));
    owed = accepted_index.size() > 0 || (cmd_valid && !enable_needed);
    if (!owed || pred_valid || (cmd_valid && cmd_ready) || !rst_core_n)
        stall_count = 0;
    else
        stall_count++;
    if (stall_count > STALL_LIMIT) begin
        if (accepted_index.size() > 0)
            report_fatal($sformatf("watchdog: no beat and no command taken for %0d cycles with %0d blocks outstanding, the oldest command %0d accepted at cycle %0d (bursts outstanding %0d, commands waiting %0d)",
                                   STALL_LIMIT, accepted_index.size(), accepted_index[0], accepted_at[0], burst_address.size(), driver_queue.size()));
        else
            report_fatal($sformatf("watchdog: command %0d offered for %0d cycles with no block outstanding and cmd_ready low (bursts outstanding %0d)",
                                   driver_queue[0], STALL_LIMIT, burst_address.size()));
    end
end

//------------------------------------------------------------------------------
// Sequences
//------------------------------------------------------------------------------
task automatic set_quiet_ports();
    arready_percent    = 100;
    rvalid_gap_percent = 0;
    pred_ready_percent = 100;
    pred_stall_period  = 0;
    pred_stall_length  = 0;
    pred_stall_spread  = 0;
    driver_gaps        = 1'b0;
    driver_alignment   = -1;
    lite_random        = 1'b0;
    pred_release_beats = -1;
    slot_rotation      = 1'b0;
endtask

task automatic full_reset();
    @(posedge clk_cfg);
    settle();
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    repeat (4) @(posedge clk_cfg);
    monitors_on = 1'b1;
    settle();
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    reset_shadow();
    @(posedge clk_cfg);
    settle();
endtask

task automatic core_reset(input int cycles);
    @(posedge clk_core);
    settle();
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    settle();
    rst_core_n = 1'b1;
endtask

task automatic cfg_reset(input int cycles);
    @(posedge clk_cfg);
    settle();
    rst_cfg_n = 1'b0;
    repeat (cycles) @(posedge clk_cfg);
    settle();
    rst_cfg_n = 1'b1;
    reset_shadow();
endtask

task automatic send_commands(input int first, input int last);
    for (int i = first; i <= last; i++)
        driver_queue.push_back(i);
    driver_hold = 1'b0;
endtask

task automatic wait_accepted(input int count, input int limit = 20000);
    int waited;
    waited = 0;
    while (accepted_total < count) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit)
            report_fatal($sformatf("only %0d of %0d commands accepted after %0d cycles", accepted_total, count, limit));
    end
endtask

task automatic wait_blocks_done(input int limit = 100000);
    int waited;
    waited = 0;
    while (accepted_index.size() > 0) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit)
            report_fatal($sformatf("%0d blocks still outstanding after %0d cycles", accepted_index.size(), limit));
    end
endtask

task automatic wait_idle(input int limit = 200000);
    int waited;
    waited = 0;
    while (driver_queue.size() > 0 || cmd_valid || accepted_index.size() > 0 || burst_address.size() > 0) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit)
            report_fatal($sformatf("not idle after %0d cycles: %0d commands waiting, %0d blocks and %0d bursts outstanding",
                                   limit, driver_queue.size(), accepted_index.size(), burst_address.size()));
    end
    repeat (32) @(posedge clk_core);
endtask

// Stop offering new commands once the one on the link is taken
task automatic pause_driver();
    driver_hold = 1'b1;
    while (cmd_valid)
        @(posedge clk_core);
endtask

task automatic check_reads_complete();
    if (reads_check && !reads_failed && (expected_header_reads.size() > 0 || expected_tile_reads.size() > 0))
        report_error($sformatf("%0d header bursts and %0d tile bursts of the case were never issued, next header %s, next tile %s",
                               expected_header_reads.size(), expected_tile_reads.size(),
                               expected_header_reads.size() > 0 ? burst_text(expected_header_reads[0]) : "none",
                               expected_tile_reads.size() > 0 ? burst_text(expected_tile_reads[0]) : "none"));
    reads_check = 1'b0;
endtask

task automatic check_final_status();
    lite_expect(ADDRESS_STATUS, case_status_value(), "STATUS after the case");
endtask

// Whole case: reset, registers, every command in order, outputs, bursts and STATUS
int case_blocks_before = 0;
int case_cycle_before  = 0;

task automatic start_case(input string name, input bit readback);
    if (cmd_valid || driver_queue.size() > 0)
        report_fatal("bench: a command is still waiting at the start of a case");
    full_reset();
    load_case(name);
    configure_case(readback);
    arm_read_check();
    case_blocks_before = blocks_total;
    case_cycle_before  = core_cycle;
    send_commands(0, command_count - 1);
endtask

task automatic finish_case();
    wait_idle();
    check_reads_complete();
    check_final_status();
    if (blocks_total - case_blocks_before != command_count)
        report_error($sformatf("%0d blocks returned for %0d commands", blocks_total - case_blocks_before, command_count));
    $display("case %s: %0d blocks in %0d cycles", case_name, blocks_total - case_blocks_before, core_cycle - case_cycle_before);
endtask

task automatic run_case(input string name, input bit readback);
    start_case(name, readback);
    finish_case();
endtask

// Every command alone, with STATUS cleared before it and its own flags
// expected after it
task automatic run_case_stepped(input string name);
    full_reset();
    load_case(name);
    configure_case(1'b0);
    arm_read_check();
    case_blocks_before = blocks_total;
    case_cycle_before  = core_cycle;
    for (int i = 0; i < command_count; i++) begin
        lite_write(ADDRESS_STATUS, STATUS_FLAGS);
        send_commands(i, i);
        wait_idle();
        lite_expect(ADDRESS_STATUS, case_flags[i + 1], $sformatf("STATUS after command %0d alone", i));
    end
    check_reads_complete();
    if (blocks_total - case_blocks_before != command_count)
        report_error($sformatf("%0d blocks returned for %0d commands", blocks_total - case_blocks_before, command_count));
    $display("case %s: %0d commands one at a time in %0d cycles", case_name, command_count, core_cycle - case_cycle_before);
endtask

//------------------------------------------------------------------------------
// Tests
//------------------------------------------------------------------------------
task automatic test_backpressure();
    string names [$];
    lite_random        = 1'b1;
    arready_percent    = 60;
    rvalid_gap_percent = 30;
    pred_ready_percent = 50;
    pred_stall_period  = 3000;
    pred_stall_length  = 800;
    driver_gaps        = 1'b1;
    start_case("random", 1'b1);
    fork
        finish_case();
        begin
            logic [31:0] value;
            int          quiet;
            quiet = 0;
            while (driver_queue.size() > 0 || accepted_index.size() > 0) begin
                @(posedge clk_core);
                quiet++;
                if (quiet == 500) begin
                    quiet = 0;
                    lite_read(ADDRESS_STATUS, value);
                    if ((value & ~case_status_value()) != 32'd0)
                        report_error($sformatf("STATUS 0x%08h during traffic, the case ends with 0x%08h", value, case_status_value()));
                end
            end
        end
    join

    // Long pred_ready stretches on the sustained streams
    set_quiet_ports();
    pred_stall_period = 2400;
    pred_stall_length = 1600;
    names = '{"workload_1to1", "workload_2to1"};
    foreach (names[i])
        run_case(names[i], 1'b0);

    // Long stretches hold the tile phase for want of a free slot while the
    // header reads run ahead, so the header store fills to its limit
    pred_stall_period  = random_range(560, 760);
    pred_stall_length  = random_range(380, 460);
    pred_ready_percent = 70;
    run_case("store", 1'b0);
endtask

task automatic test_resets();
    full_reset();
    load_case("random");
    configure_case(1'b0);
    send_commands(0, command_count - 1);
    wait_accepted(12);

    // rst_cfg_n alone, with a write address left in its holding register
    // and cmd_valid held high across the reset
    lite_address_only(12'h1f0);
    $display("resets: rst_cfg_n with %0d blocks in flight", accepted_index.size());
    cfg_reset(3);
    fork
        lite_write(12'h080, 32'hdead_beef);
        lite_expect(ADDRESS_ID, ID_VALUE, "ID in the first cycle after rst_cfg_n");
    join
    if (!cmd_valid)
        report_error("bench: no command offered across rst_cfg_n");
    wait_blocks_done();
    readback_registers("register read-back after rst_cfg_n");
    lite_expect(ADDRESS_STATUS, 32'd0, "STATUS after rst_cfg_n");
    configure_case(1'b0);

    // rst_core_n alone, eight times in mid-traffic at varied offsets
    for (int pulse = 0; pulse < reset_count; pulse++) begin
        wait_accepted(accepted_total + 3);
        repeat (random_range(0, 63)) @(posedge clk_core);
        $display("resets: rst_core_n with %0d blocks in flight", accepted_index.size());
        fork
            core_reset(5 + pulse % 4);
            begin
                @(posedge clk_cfg);
                lite_expect(ADDRESS_ID, ID_VALUE, "ID during rst_core_n");
            end
        join
        if (!cmd_valid && driver_queue.size() > 0)
            report_error("bench: no command offered in the first cycle after rst_core_n");
    end
    readback_registers("register read-back after rst_core_n");
    $display("resets: %0d blocks lost to rst_core_n", lost_total);

    // Full traffic again
    pause_driver();
    driver_queue.delete();
    wait_idle();
    arm_read_check();
    send_commands(0, command_count - 1);
    wait_idle();
    check_reads_complete();
    check_final_status();

    test_reset_sweep();
    test_empty_cfg_reset();
    test_empty_core_reset();
endtask

// rst_cfg_n alone with blocks in flight, at a range of offsets from the
// header beat of command 0 of case empty, whose only tile is empty. Offsets
// count from the cycle in which the beat is due. An event that reaches STATUS
// after the reset sets HDR_EMPTY, and one taken before or during it is
// cleared, so the flag goes from set to clear as the reset moves later and
// never back. STATUS is read, and the registers written, from the first
// cycle after the reset, and that read can show only an event that the later
// one shows too.
int empty_cfg_first = 40;
int empty_cfg_count = 12;

task automatic test_empty_cfg_reset();
    logic [31:0] first;
    logic [31:0] value;
    int          kept_last;
    int          cleared_first;
    int          offset;
    kept_last     = -1000;
    cleared_first = 1000;
    load_case("empty");
    for (int trial = 0; trial < empty_cfg_count; trial++) begin
        full_reset();
        configure_case(1'b0);
        address_capture = 1'b1;
        send_commands(0, 4);
        wait (!address_capture);
        repeat (empty_cfg_first + 2 * trial) @(posedge clk_core);
        cfg_reset(2);
        offset = core_cycle + 2 - (captured_address_cycle + FIRST_BEAT_LATENCY);
        fork
            lite_read(ADDRESS_STATUS, first);
            configure_case(1'b0);
        join
        wait_idle();
        lite_read(ADDRESS_STATUS, value);
        if (((first | value) & ~(32'd1 << STATUS_HDR_EMPTY)) != 0)
            report_error($sformatf("STATUS after rst_cfg_n and commands 0 to 4 of case empty: register 0x008 read 0x%08h, then 0x%08h, expected 0x00000000 or 0x00000040, flags differing:%s",
                                   first, value, flag_names((first | value) & ~(32'd1 << STATUS_HDR_EMPTY))));
        else if (first[STATUS_HDR_EMPTY] && !value[STATUS_HDR_EMPTY])
            report_error($sformatf("HDR_EMPTY read set in the first cycle after a rst_cfg_n ending %0d cycles after the empty header beat and clear later",
                                   offset));
        if (value[STATUS_HDR_EMPTY])
            kept_last = offset;
        else if (cleared_first > offset)
            cleared_first = offset;
    end
    if (kept_last > cleared_first)
        report_error($sformatf("HDR_EMPTY kept by a rst_cfg_n ending %0d cycles after the empty header beat, lost by one ending %0d cycles after it",
                               kept_last, cleared_first));
    else if (kept_last < -999)
        report_error("HDR_EMPTY clear after every rst_cfg_n of the sweep, which must cover both outcomes");
    else if (cleared_first > 999)
        report_error("HDR_EMPTY set after every rst_cfg_n of the sweep, which must cover both outcomes");
    else
        $display("resets: HDR_EMPTY kept by rst_cfg_n ending up to %0d cycles after the empty header beat, cleared from %0d",
                 kept_last, cleared_first);
endtask

// rst_core_n alone at each cycle offset around the event of command 0 of case
// empty. While the reset is held STATUS is read, HDR_EMPTY is cleared and
// STATUS read again, and command 1 waits on the link to be taken in the
// first cycle after the reset. Once the reset has emptied the unit no event
// is raised, so the flag must stay clear. Over the sweep the first read
// goes from clear to set, never back.
localparam int EMPTY_CORE_HOLD = 48;
int empty_core_first = 44;
int empty_core_count = 20;

task automatic test_empty_core_reset();
    logic [31:0] held;
    logic [31:0] value;
    int          clear_last;
    int          set_first;
    int          offset;
    bit          reads_done;
    clear_last = -1000;
    set_first  = 1000;
    load_case("empty");
    for (int trial = 0; trial < empty_core_count; trial++) begin
        full_reset();
        configure_case(1'b0);
        address_capture = 1'b1;
        send_commands(0, 0);
        wait (!address_capture);
        repeat (empty_core_first + trial) @(posedge clk_core);
        offset = core_cycle + 2 - (captured_address_cycle + FIRST_BEAT_LATENCY);
        reads_done = 1'b0;
        fork
            core_reset(EMPTY_CORE_HOLD);
            begin
                repeat (2) @(posedge clk_core);
                driver_queue.push_back(1);
            end
            begin
                repeat (4) @(posedge clk_core);
                lite_read(ADDRESS_STATUS, held);
                lite_write(ADDRESS_STATUS, 32'd1 << STATUS_HDR_EMPTY);
                lite_expect(ADDRESS_STATUS, 32'd0, "STATUS after a write of 1 to HDR_EMPTY in rst_core_n");
                reads_done = !rst_core_n;
            end
        join
        if (!reads_done)
            report_error("bench: STATUS reads and write outlasted rst_core_n");
        if (!cmd_valid)
            report_error("bench: no command offered in the first cycle after rst_core_n");
        wait_idle();
        lite_expect(ADDRESS_STATUS, 32'd0, "STATUS after rst_core_n and command 1");
        if ((held & ~(32'd1 << STATUS_HDR_EMPTY)) != 0)
            report_error($sformatf("STATUS in rst_core_n after command 0 of case empty: register 0x008 read 0x%08h, expected 0x00000000 or 0x00000040, flags differing:%s",
                                   held, flag_names(held & ~(32'd1 << STATUS_HDR_EMPTY))));
        if (held[STATUS_HDR_EMPTY])
            set_first = offset < set_first ? offset : set_first;
        else
            clear_last = offset;
    end
    if (clear_last > set_first)
        report_error($sformatf("HDR_EMPTY set before a rst_core_n starting %0d cycles after the empty header beat, clear before one starting %0d cycles after it",
                               set_first, clear_last));
    else if (clear_last < -999)
        report_error("HDR_EMPTY set in every rst_core_n of the sweep, which must cover both outcomes");
    else if (set_first > 999)
        report_error("HDR_EMPTY clear in every rst_core_n of the sweep, which must cover both outcomes");
    else
        $display("resets: HDR_EMPTY clear in rst_core_n starting up to %0d cycles after the empty header beat, set from %0d",
                 clear_last, set_first);
endtask

// rst_core_n at every cycle offset across one block's horizontal pass, each
// followed by a block that must come out whole.  Commands 1 and 2 of case
// store are 2:1 blocks of seven tile rows, whose pass of 22 rows ends about
// ten cycles before the last beat.
int sweep_first = 56;
int sweep_last  = 8;

task automatic test_reset_sweep();
    int victim;
    int follower;
    int span;
    full_reset();
    load_case("store");
    configure_case(1'b0);
    victim   = 1;
    follower = 2;

    // Victim alone, from acceptance to its last beat
    driver_queue.push_back(victim);
    send_commands(0, -1);
    wait_idle();
    span = block_done_cycle[$] - accepted_cycle;
    $display("resets: command %0d takes %0d cycles from acceptance to its last beat", victim, span);

    for (int offset = span - sweep_first; offset < span - sweep_last; offset++) begin
        driver_queue.push_back(victim);
        wait_accepted(accepted_total + 1);
        repeat (offset - (core_cycle - accepted_cycle)) @(posedge clk_core);
        fork
            core_reset(2);
            begin
                repeat (2) @(posedge clk_core);
                driver_queue.push_back(follower);
            end
        join
        wait_idle();
    end
    $display("resets: %0d offsets swept, %0d blocks lost to rst_core_n", sweep_first - sweep_last, lost_total);
    check_final_status();
endtask

task automatic test_register_rules();
    logic [31:0] patterns [$];
    logic [3:0]  strobes  [$];
    int          sources  [$];
    logic [11:0] address;
    logic [31:0] value;
    full_reset();
    case_name = "registers";
    lite_expect(ADDRESS_ID, ID_VALUE, "ID");
    lite_write(ADDRESS_ID, 32'h1234_5678);
    lite_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    lite_write(12'h010, 32'hffff_ffff);
    lite_write(12'h2f4, 32'hffff_ffff);
    lite_write(12'h800, 32'hffff_ffff);
    readback_registers("reset values");

    lite_write(ADDRESS_CTRL, 32'hffff_fffe);
    lite_expect(ADDRESS_CTRL, 32'd0, "CTRL");
    lite_write(12'h2e0, 32'hffff_ffff);
    lite_expect(12'h2e0, 32'hffff_fff0, "REF_TILE low bits");
    lite_write(12'h2f0, 32'h1122_3344);
    lite_write(12'h2f0, 32'haabb_ccdd, 4'b0101);
    lite_expect(12'h2f0, 32'h11bb_33dd, "byte strobes");
    lite_expect(ADDRESS_STATUS, 32'd0, "STATUS before any clamp");

    lite_write(12'h2ec, 32'h0000_0000, 4'b0001);
    lite_expect(12'h2ec, 32'h4000_4000, "ratio byte write in range");
    lite_expect(ADDRESS_STATUS, 32'd0, "STATUS after an in-range ratio");
    lite_write(12'h2ec, 32'h0000_0000, 4'b0010);
    lite_expect(12'h2ec, 32'h4000_0800, "ratio raised to 2048");
    lite_expect(ADDRESS_STATUS, 32'h1, "STATUS.RATIO_CLAMPED");
    lite_write(12'h2ec, 32'hffff_8001);
    lite_expect(12'h2ec, 32'h8000_8000, "ratio lowered to 32768");
    lite_write(12'h2e8, 32'h0007_0000);
    lite_expect(12'h2e8, 32'h0008_0008, "size raised to 8");
    lite_expect(ADDRESS_STATUS, 32'h3, "STATUS.SIZE_RAISED");
    lite_write(ADDRESS_STATUS, 32'h0);
    lite_expect(ADDRESS_STATUS, 32'h3, "STATUS after writing 0");
    lite_write(ADDRESS_STATUS, 32'h1);
    lite_expect(ADDRESS_STATUS, 32'h2, "STATUS after clearing bit 0");
    lite_write(ADDRESS_STATUS, 32'hffff_ffff);
    lite_expect(ADDRESS_STATUS, 32'h0, "STATUS after clearing all");
    lite_write(ADDRESS_CUR_WIN, 32'hfff8_0010);
    lite_expect(ADDRESS_CUR_WIN, 32'hfff8_0010, "CUR_WIN");

    // A read accepted at the edge that applies a write returns the old value
    lite_write(12'h2d0, 32'h0000_1111);
    fork
        lite_write(12'h2d0, 32'h0000_2222);
        begin
            logic [31:0] value;
            @(posedge clk_cfg);
            lite_read(12'h2d0, value);
            if (value !== 32'h0000_1111)
                report_error($sformatf("read at the applying edge returned 0x%08h, expected the old value 0x00001111", value));
        end
    join
    lite_expect(12'h2d0, 32'h0000_2222, "value after the write");
    readback_registers("read-back after register writes");

    // Every bit of every reference field at both values
    patterns = '{32'h5555_5555, 32'haaaa_aaaa};
    foreach (patterns[p])
        for (int r = 0; r < reference_count; r++)
            for (int field = 0; field < field_count; field++) begin
                address = 12'h100 + 12'(32 * r) + 12'(4 * field);
                value   = (field == 3) ? (patterns[p] & 32'h7fff_7fff) : patterns[p];
                lite_write(address, value);
                lite_expect(address, expected_read(address), "reference field pattern");
            end

    // Unstrobed bytes keep either old value, and every bit falls once more
    strobes = '{4'h0, 4'hf, 4'h0};
    sources = '{0, 0, 1};
    foreach (strobes[s])
        for (int r = 0; r < reference_count; r++)
            for (int field = 0; field < field_count; field++) begin
                address = 12'h100 + 12'(32 * r) + 12'(4 * field);
                value   = (field == 3) ? (patterns[sources[s]] & 32'h7fff_7fff) : patterns[sources[s]];
                lite_write(address, value, strobes[s]);
                lite_expect(address, expected_read(address), "reference field under byte strobes");
            end
    lite_expect(ADDRESS_STATUS, 32'd0, "STATUS after in-range patterns");
endtask

// Commands already accepted keep the configuration that they copied
task automatic test_configuration_change();
    int          index;
    int          reference;
    logic [11:0] base;
    logic [31:0] saved [5];
    logic [31:0] saved_window;

    full_reset();
    load_case("basic");
    configure_case(1'b0);
    send_commands(0, command_count / 2);
    wait_accepted(command_count / 2 + 1);
    pause_driver();
    index = accepted_total - 1;
    reference = command_reference(index);
    base = 12'h100 + 12'(32 * reference);
    for (int field = 0; field < field_count; field++)
        saved[field] = register_shadow[reference_word(reference, field)];
    saved_window = register_shadow[3];
    lite_write(base,                32'h000f_0000);
    lite_write(base + 12'h004,      32'h000e_0000);
    lite_write(base + 12'h008,      32'h0100_0100);
    lite_write(base + 12'h00c,      32'h2000_6000);
    lite_write(base + 12'h010,      32'h0010_0010);
    lite_write(ADDRESS_CUR_WIN,     32'h0020_0020);
    $display("cfgphase: configuration changed with %0d blocks in flight", accepted_index.size());
    wait_blocks_done();
    for (int field = 0; field < field_count; field++)
        lite_write(base + 12'(4 * field), saved[field]);
    lite_write(ADDRESS_CUR_WIN, saved_window);
    send_commands(command_count / 2 + 1, command_count - 1);
    wait_idle();
    lite_expect(ADDRESS_STATUS, case_status_value(), "STATUS after the configuration change");
endtask

// An error or empty header event reaches STATUS whichever clk_core edge of a
// clk_cfg cycle raises it
task automatic test_event_alignment();
    int    bit_number;
    bit    covered [2];
    string kind_name;
    string article;
    string edge_name;
    for (int kind = INJECT_HEADER; kind < INJECT_HEADER + kind_count; kind++) begin
        bit_number = STATUS_TILE_RESP_ERR;
        kind_name  = "tile error";
        article    = "a";
        if (kind == INJECT_HEADER) begin
            bit_number = STATUS_HDR_RESP_ERR;
            kind_name  = "header error";
        end
        if (kind == INJECT_EMPTY) begin
            bit_number = STATUS_HDR_EMPTY;
            kind_name  = "empty header";
            article    = "an";
        end
        covered = '{1'b0, 1'b0};
        for (int attempt = 0; attempt < attempt_count && !(covered[0] && covered[1]); attempt++) begin
            lite_write(ADDRESS_STATUS, STATUS_FLAGS);
            inject_alignment = covered[0] ? 1 : 0;
            inject_returned  = 1'b0;
            inject_kind      = kind;
            unchecked_command[0] = 1'b1;
            send_commands(0, 0);
            wait_idle();
            if (!inject_returned) begin
                report_error($sformatf("no burst to answer with %s %s beat", article, kind_name));
                break;
            end
            covered[inject_seen_alignment] = 1'b1;
            edge_name = "mid-cycle clk_core";
            if (inject_seen_alignment)
                edge_name = "clk_cfg";
            lite_expect(ADDRESS_STATUS, 32'd1 << bit_number,
                        $sformatf("STATUS after %s %s beat on a %s edge", article, kind_name, edge_name));
            $display("cfgphase: %s beat taken on a %s edge", kind_name, edge_name);
            if (kind == INJECT_EMPTY) begin
                lite_write(ADDRESS_STATUS, STATUS_FLAGS & ~(32'd1 << bit_number));
                lite_expect(ADDRESS_STATUS, 32'd1 << bit_number, "STATUS after a write of 1 to every other flag");
            end
            lite_write(ADDRESS_STATUS, 32'd1 << bit_number);
            lite_expect(ADDRESS_STATUS, 32'd0, "STATUS after clearing the event");
        end
        if (!(covered[0] && covered[1]))
            report_error($sformatf("%s beats reached only one clk_core phase", kind_name));
    end
    unchecked_command[0] = 1'b0;
    inject_kind = INJECT_NONE;
endtask

// Clearing and setting CTRL.ENABLE with commands raised on either core edge
task automatic test_control_alignment();
    int next;
    next = 0;
    for (int delay = 0; delay < delay_count; delay++) begin
        pause_driver();
        for (int i = 0; i < group_size; i++)
            driver_queue.push_back((next + i) % command_count);
        next = (next + 4) % command_count;
        fork
            lite_write(ADDRESS_CTRL, 32'd0);
            begin
                repeat (delay) @(posedge clk_core);
                driver_hold = 1'b0;
            end
        join
        repeat (40) @(posedge clk_core);
        lite_write(ADDRESS_CTRL, 32'd1);
        wait_idle();
    end

    // A command waiting while ENABLE is clear is taken once
    for (int alignment = 0; alignment < phase_count; alignment++) begin
        lite_write(ADDRESS_CTRL, 32'd0);
        driver_alignment = alignment;
        send_commands(alignment, alignment);
        repeat (12) @(posedge clk_core);
        lite_write(ADDRESS_CTRL, 32'd1);
        wait_idle();
        driver_alignment = -1;
    end
endtask

// One reference copied into each register slot in turn, with its commands
// remapped, so that every slot's copy path carries the case's values
task automatic test_reference_slots();
    int          source;
    int          best;
    int          ones;
    int          sent;
    int          index;
    logic [31:0] saved [5];

    source = 0;
    best   = -1;
    for (int r = 0; r < reference_count; r++) begin
        ones = $countones(register_shadow[reference_word(r, 2)]) + $countones(register_shadow[reference_word(r, 3)]);
        for (int i = 0; i < command_count; i++)
            if (command_reference(i) == r[3:0] && ones > best) begin
                best   = ones;
                source = r;
            end
    end
    $display("%s: reference %0d copied into every slot", case_name, source);

    for (int slot = 0; slot < reference_count; slot++) begin
        for (int field = 0; field < field_count; field++) begin
            saved[field] = register_shadow[reference_word(slot, field)];
            lite_write(12'h100 + 12'(32 * slot) + 12'(4 * field), register_shadow[reference_word(source, field)]);
        end
        pause_driver();
        reference_map[source] = slot;
        sent = 0;
        for (int n = 0; n < command_count && sent < group_size; n++) begin
            index = (n + 3 * slot) % command_count;
            if (command_reference(index) == source[3:0]) begin
                driver_queue.push_back(index);
                sent++;
            end
        end
        send_commands(0, -1);
        wait_idle();
        reference_map[source] = source;
        for (int field = 0; field < field_count; field++)
            lite_write(12'h100 + 12'(32 * slot) + 12'(4 * field), saved[field]);
    end
endtask

// The case's commands again, last first, so that rows meet other buffer entries
task automatic test_reversed_order();
    pause_driver();
    for (int i = command_count - 1; i >= 0; i--)
        driver_queue.push_back(i);
    send_commands(0, -1);
    wait_idle();
    $display("%s: %0d commands again in reverse order", case_name, command_count);
endtask

// Short pred_ready stretches, each long enough to queue rows in front of
// the vertical filter, over the cases with the largest horizontal values
task automatic test_short_stalls();
    string names [$];
    pred_stall_period  = 80;
    pred_stall_length  = 16;
    pred_stall_spread  = 40;
    pred_ready_percent = 80;
    names = '{"checker", "store"};
    foreach (names[i])
        run_case(names[i], 1'b0);
    set_quiet_ports();
endtask

// A write of 1 to HDR_EMPTY at a range of clk_cfg edges around the one that
// sets the flag, for command 0 of case empty, whose only tile is empty. A
// read accepted at the edge that applies the write returns the flag as it
// stood before that edge, so exactly one of that read and a later one must
// show it. The edge that sets the flag is the last one whose read found it
// clear, and there the flag must stay set. Offsets count from the cycle in
// which the header beat is due.
int clear_first = 36;
int clear_count = 12;

task automatic test_empty_clear();
    int          applied;
    int          read_edge;
    int          offset;
    int          last_clear;
    int          first_set;
    logic [31:0] at_edge;
    logic [31:0] later;
    last_clear = -1000;
    first_set  = 1000;
    load_case("empty");
    for (int trial = 0; trial < clear_count; trial++) begin
        full_reset();
        configure_case(1'b0);
        address_capture = 1'b1;
        send_commands(0, 0);
        wait (!address_capture);
        repeat (clear_first + 2 * trial) @(posedge clk_core);
        fork
            lite_write(ADDRESS_STATUS, 32'd1 << STATUS_HDR_EMPTY);
            begin
                @(posedge clk_cfg);
                lite_read(ADDRESS_STATUS, at_edge);
            end
        join
        applied   = (address_taken_cycle > data_taken_cycle ? address_taken_cycle : data_taken_cycle) + 2;
        read_edge = read_taken_cycle;
        wait_idle();
        lite_read(ADDRESS_STATUS, later);
        if (read_edge != applied) begin
            report_error($sformatf("bench: HDR_EMPTY cleared at cycle %0d, read accepted at cycle %0d", applied, read_edge));
            continue;
        end
        offset = applied - (captured_address_cycle + FIRST_BEAT_LATENCY);
        if (((at_edge | later) & ~(32'd1 << STATUS_HDR_EMPTY)) != 0 || at_edge[STATUS_HDR_EMPTY] === later[STATUS_HDR_EMPTY])
            report_error($sformatf("HDR_EMPTY cleared %0d cycles after the empty header beat: STATUS 0x%08h before the clearing edge and 0x%08h after it, expected HDR_EMPTY in exactly one",
                                   offset, at_edge, later));
        if (at_edge[STATUS_HDR_EMPTY])
            first_set = offset < first_set ? offset : first_set;
        else
            last_clear = offset > last_clear ? offset : last_clear;
    end
    if (last_clear + 2 != first_set)
        report_error($sformatf("HDR_EMPTY clears did not straddle the setting edge: last found clear %0d cycles after the header beat, first found set %0d",
                               last_clear, first_set));
    else
        $display("cfgphase: HDR_EMPTY set %0d cycles after the empty header beat and written 1 at that edge", last_clear);
endtask

task automatic test_cfgphase();
    test_register_rules();
    test_configuration_change();
    test_event_alignment();
    test_control_alignment();
    lite_expect(ADDRESS_STATUS, case_status_value(), "STATUS at the end");
    test_empty_clear();
endtask

//------------------------------------------------------------------------------
// Acceptance with every context occupied
//------------------------------------------------------------------------------
// pred_ready is held low so that the unit fills, and blocks are then let out
// one at a time, so that each command is taken when a context frees while
// the next one waits on the link. Every command has a register slot of its
// own, and right after its acceptance that slot is overwritten with wrong
// values, or rst_cfg_n is asserted alone. Every block must still match the
// configuration that stood at its acceptance.
localparam int ACCEPT_STEPS      = 24;
localparam int ACCEPT_RESETS     = 4;
localparam int ACCEPT_RESETS_MAX = 8;
localparam int ACCEPT_QUIET      = 160;
localparam int ACCEPT_WAIT       = 400;
localparam int ACCEPT_RELEASES   = 12;
localparam int ACCEPT_LOOKAHEAD  = 2;

logic [31:0] case_reference [16][5];
logic [31:0] case_window         = '0;
int          accept_handled      = 0;
bit          accept_reset_next   = 1'b0;
bit          accept_reset_done   = 1'b0;
int          accept_reset_index  = 0;
bit          early_write [int];

function automatic logic [11:0] slot_address(int slot, int field);
    return 12'h100 + 12'(32 * slot) + 12'(4 * field);
endfunction

// Every wrong value is in range, so that no write sets a STATUS flag
function automatic logic [31:0] wrong_value(int reference, int field);
    logic [31:0] value;
    value = case_reference[reference][field];
    case (field)
        0:       return value ^ 32'h0008_0000;
        1:       return value ^ 32'h0004_0000;
        2:       return {value[31:16] + 16'd64, value[15:0] + 16'd64};
        3:       return {(value[31:16] == 16'h4000) ? 16'h8000 : 16'h4000, (value[15:0] == 16'h4000) ? 16'h8000 : 16'h4000};
        default: return {value[31:16] + 16'd37, value[15:0] - 16'd29};
    endcase
endfunction

task automatic prepare_slot(input int serial);
    int reference;
    reference = command_reference(serial);
    for (int field = 0; field < field_count; field++)
        lite_write(slot_address(serial % 16, field), case_reference[reference][field]);
    if (serial > slot_prepared)
        slot_prepared = serial;
endtask

// The first write starts at the edge after the acceptance, with a different
// field first each time
task automatic corrupt_slot(input int serial);
    int reference;
    int field;
    int accepted_edge;
    int first_cfg_edge;
    reference = command_reference(serial);
    accepted_edge = acceptance_cycle_of[rotation_base + serial];
    first_cfg_edge = accepted_edge + (cfg_edge(accepted_edge + 1) ? 1 : 2);
    for (int k = 0; k < field_count; k++) begin
        field = (serial + k) % field_count;
        lite_write(slot_address(serial % 16, field), wrong_value(reference, field));
        if (k == 0)
            early_write[serial] = address_taken_cycle == first_cfg_edge;
    end
endtask

// Serves every acceptance in order: wrong values into its slot and the slot
// of a later command prepared, or rst_cfg_n when one is asked for
task automatic serve_acceptances(input int total);
    int serial;
    while (accept_handled < total) begin
        wait (accepted_total - rotation_base > accept_handled);
        serial = accept_handled;
        accept_handled++;
        if (accept_reset_next && accepted_total - rotation_base == accept_handled) begin
            accept_reset_next = 1'b0;
            settle();
            rst_cfg_n = 1'b0;
            repeat (2) @(posedge clk_cfg);
            settle();
            rst_cfg_n = 1'b1;
            reset_shadow();
            accept_reset_index = serial;
            accept_reset_done  = 1'b1;
        end
        else begin
            corrupt_slot(serial);
            if (serial + ACCEPT_LOOKAHEAD < total)
                prepare_slot(serial + ACCEPT_LOOKAHEAD);
        end
    end
endtask

// The unit counts as full once a command has waited on the link for a
// while, with every acceptance served
task automatic wait_full();
    int quiet;
    int count;
    quiet = 0;
    count = accepted_total;
    while (quiet < ACCEPT_QUIET && driver_queue.size() > 0) begin
        @(posedge clk_core);
        if (accepted_total != count || !cmd_valid || writes_done != writes_asked
            || accept_handled != accepted_total - rotation_base) begin
            quiet = 0;
            count = accepted_total;
        end
        else
            quiet++;
    end
endtask

// Blocks are let out one at a time until a command is taken
task automatic step_one(input int step, input bit with_reset);
    int taken_before;
    int releases;
    int waited;
    taken_before = accepted_total;

    // Alternate the edge that lets the block out, so that acceptances fall
    // on both clk_core edges of a clk_cfg cycle
    @(posedge clk_core);
    if (cfg_edge(core_cycle) != step[0])
        @(posedge clk_core);
    settle();
    accept_reset_done = 1'b0;
    accept_reset_next = with_reset;
    releases = 0;
    while (with_reset ? !accept_reset_done : accepted_total == taken_before) begin
        if (releases == ACCEPT_RELEASES) begin
            report_fatal($sformatf("acceptance: no command taken after %0d blocks were let out one at a time", releases));
            return;
        end
        pred_release_beats = 16;
        releases++;
        waited = 0;
        while ((with_reset ? !accept_reset_done : accepted_total == taken_before) && waited < ACCEPT_WAIT) begin
            @(posedge clk_core);
            waited++;
        end
    end
endtask

task automatic test_acceptance();
    int  total;
    int  first_block;
    int  stepped;
    int  full;
    int  early;
    int  resets;
    int  serial;
    bit  aligned [2];
    bit  was_full;
    string edge_name;

    full_reset();
    load_case("random");
    total = command_count;
    for (int i = 1; i <= register_count; i++)
        if (case_registers[i][43:34] != ADDRESS_CTRL[11:2])
            lite_write(case_registers[i][43:32], case_registers[i][31:0]);
    for (int r = 0; r < reference_count; r++)
        for (int field = 0; field < field_count; field++)
            case_reference[r][field] = register_shadow[reference_word(r, field)];
    case_window = register_shadow[3];

    rotation_base  = accepted_total;
    accept_handled = 0;
    slot_prepared  = -1;
    slot_rotation  = 1'b1;
    early_write.delete();
    for (int n = 0; n < ACCEPT_LOOKAHEAD; n++)
        prepare_slot(n);
    arm_read_check();
    first_block = blocks_total;
    in_flight_peak = 0;
    pred_release_beats = 0;
    send_commands(0, total - 1);
    lite_write(ADDRESS_CTRL, 32'd1);

    stepped = 0;
    full    = 0;
    early   = 0;
    resets  = 0;
    aligned = '{1'b0, 1'b0};
    fork
        serve_acceptances(total);
        begin
            // Register writes right after each acceptance
            wait_full();
            for (int step = 0; step < ACCEPT_STEPS; step++) begin
                step_one(step, 1'b0);
                serial = accepted_total - rotation_base - 1;
                wait_full();
                was_full = full_after_acceptance[rotation_base + serial];
                stepped++;
                full += was_full;
                early += was_full && early_write[serial];
            end
            $display("acceptance: %0d commands taken one at a time, %0d of them with the next one waiting and cmd_ready low, %0d of those with the first wrong write at the next clk_cfg edge",
                     stepped, full, early);

            // rst_cfg_n alone right after an acceptance, on both alignments
            while ((resets < ACCEPT_RESETS || !(aligned[0] && aligned[1])) && resets < ACCEPT_RESETS_MAX) begin
                step_one(resets, 1'b1);
                serial = accept_reset_index;
                aligned[cfg_edge(acceptance_cycle_of[rotation_base + serial])] = 1'b1;
                resets++;
                edge_name = "mid-cycle clk_core";
                if (cfg_edge(acceptance_cycle_of[rotation_base + serial]))
                    edge_name = "clk_cfg";
                $display("acceptance: rst_cfg_n after command %0d, accepted on a %s edge, with %0d blocks in flight",
                         serial, edge_name, accepted_index.size());
                lite_expect(ADDRESS_CTRL, 32'd0, "CTRL after rst_cfg_n");
                lite_expect(slot_address(serial % 16, 0), 32'd0, "REF_TILE after rst_cfg_n");
                lite_expect(slot_address(serial % 16, 3), 32'h4000_4000, "REF_RATIO after rst_cfg_n");

                // Three blocks finish while the registers hold their reset values
                pred_release_beats = 48;
                wait (pred_release_beats == 0);
                lite_write(ADDRESS_CUR_WIN, case_window);
                for (int n = 1; n <= ACCEPT_LOOKAHEAD; n++)
                    if (serial + n < total)
                        prepare_slot(serial + n);
                lite_write(ADDRESS_CTRL, 32'd1);
                wait_full();
            end
            if (!(aligned[0] && aligned[1]))
                report_error($sformatf("acceptance: rst_cfg_n followed acceptances on one clk_core edge alignment only in %0d resets", resets));
            pred_release_beats = -1;
        end
    join

    wait_idle();
    slot_rotation = 1'b0;
    check_reads_complete();
    check_final_status();
    if (full < ACCEPT_STEPS / 2 || early < full)
        report_error($sformatf("acceptance: of %0d stepped commands only %0d found the unit full and %0d of those met a write at the next clk_cfg edge",
                               stepped, full, early));
    $display("acceptance: %0d blocks, at most %0d in flight", blocks_total - first_block, in_flight_peak);
endtask

task automatic measure_workload(input string name, input string figure);
    int first_block;
    int last_block;
    int cycles;
    int blocks;
    block_done_cycle.delete();
    run_case(name, 1'b0);
    blocks = block_done_cycle.size();
    if (blocks < 16) begin
        report_error($sformatf("%s: only %0d blocks, too few to measure", name, blocks));
        return;
    end
    first_block = 8;
    last_block  = blocks - 5;
    cycles = block_done_cycle[last_block] - block_done_cycle[first_block];
    blocks = last_block - first_block;
    $display("%s: blocks %0d to %0d completed in %0d cycles", name, first_block, last_block, cycles);
    $display("FIGURE %s %0d", figure, (cycles + blocks - 1) / blocks);
endtask

task automatic test_workload();
    string names [$];
    names = '{"1to1", "2to1"};
    foreach (names[i])
        measure_workload({"workload_", names[i]}, {"cycles_per_block_", names[i]});
endtask

//------------------------------------------------------------------------------
// Main
//------------------------------------------------------------------------------
initial begin
    int unsigned seed;
    string       cases [$];
    string       stepped_cases [$];
    rst_core_n     = 1'b0;
    rst_cfg_n      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    m_axi_arready  = 1'b0;
    m_axi_rvalid   = 1'b0;
    m_axi_rdata    = '0;
    m_axi_rresp    = 2'b00;
    m_axi_rlast    = 1'b0;
    cmd_valid      = 1'b0;
    cmd_data       = '0;
    pred_ready     = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;
    reset_shadow();
    foreach (reference_map[r])
        reference_map[r] = r;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    if ($value$plusargs("seed=%d", seed))
        random_state = (seed * 32'h9e37_79b9) | 32'h1;
    $display("test %s", test_name);

    set_quiet_ports();
    stepped_cases = '{"empty", "emptymix", "emptyerr"};
    case (test_name)
        "basic":        cases = '{"basic"};
        "random":       cases = '{"random"};
        "ratios":       cases = '{"ratios", "pblock"};
        "edges":        cases = '{"edges"};
        "malformed":    cases = '{"malformed", "clamp", "badfoot", "emptyfoot"};
        "checker":      cases = '{"checker"};
        "backpressure": test_backpressure();
        "resets":       test_resets();
        "cfgphase":     test_cfgphase();
        "workload":     test_workload();
        "acceptance":   test_acceptance();
        default:        report_fatal($sformatf("unknown test %s", test_name));
    endcase
    driver_gaps = test_name == "random";
    foreach (cases[i]) begin
        run_case(cases[i], cases[i] == "basic" || cases[i] == "clamp");
        if (test_name == "checker" || test_name == "ratios" || test_name == "edges") begin
            test_reversed_order();
            check_final_status();
        end
    end
    if (test_name == "random") begin
        test_reference_slots();
        check_final_status();
    end
    if (test_name == "checker")
        test_short_stalls();
    if (test_name == "malformed")
        foreach (stepped_cases[i])
            run_case_stepped(stepped_cases[i]);
    $display("test %s: %0d blocks checked, %0d bursts, %0d read beats, %0d cycles",
             test_name, blocks_total, bursts_total, beats_total, core_cycle);
    wait (error_count == errors_posted);
    finish_run();
end
