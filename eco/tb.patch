diff -ruN a/tb/tukuche_rfu_bench.svh b/tb/tukuche_rfu_bench.svh
--- a/tb/tukuche_rfu_bench.svh
+++ b/tb/tukuche_rfu_bench.svh
@@ -15,21 +15,23 @@
 localparam int MAX_OUTSTANDING    = 32;
 localparam int STALL_LIMIT        = 6000;
 localparam int LITE_TIMEOUT       = 2000;
-localparam int ERRORS_SHOWN       = 12;
 localparam int ERRORS_TO_STOP     = 200;
 
 localparam logic [11:0] ADDRESS_ID      = 12'h000;
 localparam logic [11:0] ADDRESS_CTRL    = 12'h004;
 localparam logic [11:0] ADDRESS_STATUS  = 12'h008;
 localparam logic [11:0] ADDRESS_CUR_WIN = 12'h00C;
-localparam logic [31:0] ID_VALUE        = 32'h5246_0100;
+localparam logic [31:0] ID_VALUE        = 32'h5246_0101;
 
 localparam int STATUS_HDR_RESP_ERR   = 3;
 localparam int STATUS_TILE_RESP_ERR  = 4;
+localparam int STATUS_HDR_EMPTY      = 6;
+localparam logic [31:0] STATUS_FLAGS = 32'h7f;
 
 localparam int INJECT_NONE   = 0;
 localparam int INJECT_HEADER = 1;
 localparam int INJECT_TILE   = 2;
+localparam int INJECT_EMPTY  = 3;
 
 //------------------------------------------------------------------------------
 // Ports of the design
@@ -132,6 +134,7 @@
 string case_root    = "tests/cases";
 string case_name    = "none";
 int    error_count  = 0;
+int    errors_shown = 12;
 string first_error  = "";
 bit    monitors_on  = 1'b0;
 
@@ -178,9 +181,9 @@
         error_count++;
         if (first_error == "")
             first_error = line;
-        if (error_count <= ERRORS_SHOWN)
+        if (error_count <= errors_shown)
             $display("ERROR %s", line);
-        else if (error_count == ERRORS_SHOWN + 1)
+        else if (error_count == errors_shown + 1)
             $display("ERROR further errors are counted but not shown");
         if (fatal || error_count >= ERRORS_TO_STOP)
             finish_run();
@@ -216,6 +219,7 @@
 logic [43:0]  case_reads     [0:MAX_READS];
 logic [31:0]  case_responses [0:MAX_RESPONSES];
 logic [31:0]  case_status    [0:1];
+logic [31:0]  case_flags     [0:MAX_COMMANDS];
 logic [127:0] memory         [0:MEMORY_WORDS-1];
 
 int command_count  = 0;
@@ -242,9 +246,9 @@
 
 task automatic load_case(string name);
     string folder;
-    string files [7];
+    string files [8];
     folder = {case_root, "/", name};
-    files = '{"cmds.hex", "expect.hex", "regs.hex", "reads.hex", "resp.hex", "status.hex", "mem.hex"};
+    files = '{"cmds.hex", "expect.hex", "regs.hex", "reads.hex", "resp.hex", "status.hex", "mem.hex", "flags.hex"};
     case_name = name;
     foreach (files[i])
         if (!file_present({folder, "/", files[i]})) begin
@@ -260,12 +264,14 @@
     case_reads[0]     = '1;
     case_responses[0] = '1;
     case_status[0]    = '1;
+    case_flags[0]     = '1;
     $readmemh({folder, "/cmds.hex"},   case_commands);
     $readmemh({folder, "/expect.hex"}, case_expect);
     $readmemh({folder, "/regs.hex"},   case_registers);
     $readmemh({folder, "/reads.hex"},  case_reads);
     $readmemh({folder, "/resp.hex"},   case_responses);
     $readmemh({folder, "/status.hex"}, case_status);
+    $readmemh({folder, "/flags.hex"},  case_flags);
     $readmemh({folder, "/mem.hex"},    memory);
 
     command_count  = load_count({folder, "/cmds.hex"},   case_commands[0]);
@@ -276,6 +282,8 @@
         report_fatal($sformatf("%s: expect.hex holds %0d beats for %0d commands", name, case_expect[0], command_count));
     if (case_status[0] != 32'd1)
         report_fatal($sformatf("%s: status.hex must hold one entry", name));
+    if (case_flags[0] !== 32'(command_count))
+        report_fatal($sformatf("%s: flags.hex holds %0d entries for %0d commands", name, case_flags[0], command_count));
 
     response_of.delete();
     for (int i = 1; i <= response_count; i++)
@@ -390,6 +398,8 @@
 bit          lite_random       = 1'b0;
 bit          write_active      = 1'b0;
 int          address_taken_cycle = 0;
+int          data_taken_cycle  = 0;
+int          read_taken_cycle  = 0;
 logic [11:0] write_address     = '0;
 logic [31:0] write_result      = '0;
 
@@ -430,10 +440,31 @@
     read_results.delete(ticket);
 endtask
 
+function automatic string flag_names(logic [31:0] flags);
+    string names;
+    names = "";
+    for (int b = 0; b < 32; b++)
+        if (flags[b] !== 1'b0)
+            case (b)
+                0:       names = {names, " RATIO_CLAMPED"};
+                1:       names = {names, " SIZE_RAISED"};
+                2:       names = {names, " HDR_BAD"};
+                3:       names = {names, " HDR_RESP_ERR"};
+                4:       names = {names, " TILE_RESP_ERR"};
+                5:       names = {names, " WIDTH_OVERFLOW"};
+                6:       names = {names, " HDR_EMPTY"};
+                default: names = {names, $sformatf(" bit%0d", b)};
+            endcase
+    return names;
+endfunction
+
 task automatic lite_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
     logic [31:0] value;
     lite_read(address, value);
-    if (value !== expected)
+    if (value !== expected && address[11:2] == ADDRESS_STATUS[11:2])
+        report_error($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h, flags differing:%s",
+                               what, address, value, expected, flag_names(value ^ expected)));
+    else if (value !== expected)
         report_error($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", what, address, value, expected));
 endtask
 
@@ -495,6 +526,7 @@
                     s_axil_wdata  = data;
                     s_axil_wstrb  = strobe;
                     do @(posedge clk_cfg); while (!s_axil_wready);
+                    data_taken_cycle = core_cycle;
                     settle();
                     s_axil_wvalid = 1'b0;
                 end
@@ -553,6 +585,7 @@
             if (waited > LITE_TIMEOUT)
                 report_fatal($sformatf("AXI4-Lite read address 0x%03h never accepted", address));
         end while (!s_axil_arready);
+        read_taken_cycle = core_cycle;
         settle();
         s_axil_arvalid = 1'b0;
 
@@ -585,7 +618,7 @@
 int reset_count     = 8;
 int attempt_count   = 6;
 int delay_count     = 6;
-int kind_count      = 2;
+int kind_count      = 3;
 int phase_count     = 2;
 
 task automatic readback_registers(input string what);
@@ -622,7 +655,7 @@
 logic [31:0] burst_address  [$];
 logic [7:0]  burst_length   [$];
 int          burst_due      [$];
-bit          burst_injected [$];
+int          burst_injected [$];
 int          beat_number    = 0;
 int          bursts_total   = 0;
 int          beats_total    = 0;
@@ -632,6 +665,10 @@
 bit          inject_returned  = 1'b0;
 bit          inject_seen_alignment = 1'b0;
 
+// Cycle of the next read address taken once armed
+bit          address_capture  = 1'b0;
+int          captured_address_cycle = 0;
+
 function automatic void arm_read_check();
     expected_header_reads.delete();
     expected_tile_reads.delete();
@@ -706,7 +743,7 @@
 
 function automatic void accept_burst();
     int  due;
-    bit  injected;
+    int  injected;
     bit  is_header;
     if (m_axi_arsize !== 3'd4)
         report_error($sformatf("ARSIZE %0d, expected 4", m_axi_arsize));
@@ -722,12 +759,17 @@
         report_error($sformatf("burst at 0x%08h len %0d crosses a 4 KB boundary", m_axi_araddr, m_axi_arlen));
     check_read_order(m_axi_araddr, m_axi_arlen);
 
+    if (address_capture) begin
+        address_capture = 1'b0;
+        captured_address_cycle = core_cycle;
+    end
+
     due = core_cycle + FIRST_BEAT_LATENCY;
-    injected = 1'b0;
+    injected = INJECT_NONE;
     if (inject_kind != INJECT_NONE) begin
         is_header = header_burst(m_axi_araddr);
-        if ((inject_kind == INJECT_HEADER) == is_header) begin
-            injected = 1'b1;
+        if ((inject_kind != INJECT_TILE) == is_header) begin
+            injected = inject_kind;
             inject_kind = INJECT_NONE;
             if (cfg_edge(due) != inject_alignment[0])
                 due++;
@@ -755,7 +797,7 @@
     else begin
         if (m_axi_rvalid && m_axi_rready) begin
             beats_total++;
-            if (burst_injected[0] && beat_number == 0) begin
+            if (burst_injected[0] != INJECT_NONE && beat_number == 0) begin
                 inject_returned = 1'b1;
                 inject_seen_alignment = cfg_edge(core_cycle);
             end
@@ -776,8 +818,9 @@
             if (burst_address.size() > 0 && burst_due[0] <= core_cycle + 1 && !chance(rvalid_gap_percent)) begin
                 address = burst_address[0] + 32'(16 * beat_number);
                 m_axi_rvalid <= 1'b1;
-                m_axi_rdata  <= memory[address[19:4]];
-                m_axi_rresp  <= (burst_injected[0] && beat_number == 0) ? 2'b10 : beat_response(burst_address[0], beat_number);
+                m_axi_rdata  <= (burst_injected[0] == INJECT_EMPTY && beat_number == 0) ? '0 : memory[address[19:4]];
+                m_axi_rresp  <= ((burst_injected[0] == INJECT_HEADER || burst_injected[0] == INJECT_TILE) && beat_number == 0)
+                                ? 2'b10 : beat_response(burst_address[0], beat_number);
                 m_axi_rlast  <= beat_number == int'(burst_length[0]);
             end
             else begin
@@ -1259,6 +1302,27 @@
     finish_case();
 endtask
 
+// Every command alone, with STATUS cleared before it and its own flags
+// expected after it
+task automatic run_case_stepped(input string name);
+    full_reset();
+    load_case(name);
+    configure_case(1'b0);
+    arm_read_check();
+    case_blocks_before = blocks_total;
+    case_cycle_before  = core_cycle;
+    for (int i = 0; i < command_count; i++) begin
+        lite_write(ADDRESS_STATUS, STATUS_FLAGS);
+        send_commands(i, i);
+        wait_idle();
+        lite_expect(ADDRESS_STATUS, case_flags[i + 1], $sformatf("STATUS after command %0d alone", i));
+    end
+    check_reads_complete();
+    if (blocks_total - case_blocks_before != command_count)
+        report_error($sformatf("%0d blocks returned for %0d commands", blocks_total - case_blocks_before, command_count));
+    $display("case %s: %0d commands one at a time in %0d cycles", case_name, command_count, core_cycle - case_cycle_before);
+endtask
+
 //------------------------------------------------------------------------------
 // Tests
 //------------------------------------------------------------------------------
@@ -1359,6 +1423,135 @@
     check_final_status();
 
     test_reset_sweep();
+    test_empty_cfg_reset();
+    test_empty_core_reset();
+endtask
+
+// rst_cfg_n alone with blocks in flight, at a range of offsets from the
+// header beat of command 0 of case empty, whose only tile is empty. Offsets
+// count from the cycle in which the beat is due. An event that reaches STATUS
+// after the reset sets HDR_EMPTY, and one taken before or during it is
+// cleared, so the flag goes from set to clear as the reset moves later and
+// never back. STATUS is read, and the registers written, from the first
+// cycle after the reset, and that read can show only an event that the later
+// one shows too.
+int empty_cfg_first = 40;
+int empty_cfg_count = 12;
+
+task automatic test_empty_cfg_reset();
+    logic [31:0] first;
+    logic [31:0] value;
+    int          kept_last;
+    int          cleared_first;
+    int          offset;
+    kept_last     = -1000;
+    cleared_first = 1000;
+    load_case("empty");
+    for (int trial = 0; trial < empty_cfg_count; trial++) begin
+        full_reset();
+        configure_case(1'b0);
+        address_capture = 1'b1;
+        send_commands(0, 4);
+        wait (!address_capture);
+        repeat (empty_cfg_first + 2 * trial) @(posedge clk_core);
+        cfg_reset(2);
+        offset = core_cycle + 2 - (captured_address_cycle + FIRST_BEAT_LATENCY);
+        fork
+            lite_read(ADDRESS_STATUS, first);
+            configure_case(1'b0);
+        join
+        wait_idle();
+        lite_read(ADDRESS_STATUS, value);
+        if (((first | value) & ~(32'd1 << STATUS_HDR_EMPTY)) != 0)
+            report_error($sformatf("STATUS after rst_cfg_n and commands 0 to 4 of case empty: register 0x008 read 0x%08h, then 0x%08h, expected 0x00000000 or 0x00000040, flags differing:%s",
+                                   first, value, flag_names((first | value) & ~(32'd1 << STATUS_HDR_EMPTY))));
+        else if (first[STATUS_HDR_EMPTY] && !value[STATUS_HDR_EMPTY])
+            report_error($sformatf("HDR_EMPTY read set in the first cycle after a rst_cfg_n ending %0d cycles after the empty header beat and clear later",
+                                   offset));
+        if (value[STATUS_HDR_EMPTY])
+            kept_last = offset;
+        else if (cleared_first > offset)
+            cleared_first = offset;
+    end
+    if (kept_last > cleared_first)
+        report_error($sformatf("HDR_EMPTY kept by a rst_cfg_n ending %0d cycles after the empty header beat, lost by one ending %0d cycles after it",
+                               kept_last, cleared_first));
+    else if (kept_last < -999)
+        report_error("HDR_EMPTY clear after every rst_cfg_n of the sweep, which must cover both outcomes");
+    else if (cleared_first > 999)
+        report_error("HDR_EMPTY set after every rst_cfg_n of the sweep, which must cover both outcomes");
+    else
+        $display("resets: HDR_EMPTY kept by rst_cfg_n ending up to %0d cycles after the empty header beat, cleared from %0d",
+                 kept_last, cleared_first);
+endtask
+
+// rst_core_n alone at each cycle offset around the event of command 0 of case
+// empty. While the reset is held STATUS is read, HDR_EMPTY is cleared and
+// STATUS read again, and command 1 waits on the link to be taken in the
+// first cycle after the reset. Once the reset has emptied the unit no event
+// is raised, so the flag must stay clear. Over the sweep the first read
+// goes from clear to set, never back.
+localparam int EMPTY_CORE_HOLD = 48;
+int empty_core_first = 44;
+int empty_core_count = 20;
+
+task automatic test_empty_core_reset();
+    logic [31:0] held;
+    logic [31:0] value;
+    int          clear_last;
+    int          set_first;
+    int          offset;
+    bit          reads_done;
+    clear_last = -1000;
+    set_first  = 1000;
+    load_case("empty");
+    for (int trial = 0; trial < empty_core_count; trial++) begin
+        full_reset();
+        configure_case(1'b0);
+        address_capture = 1'b1;
+        send_commands(0, 0);
+        wait (!address_capture);
+        repeat (empty_core_first + trial) @(posedge clk_core);
+        offset = core_cycle + 2 - (captured_address_cycle + FIRST_BEAT_LATENCY);
+        reads_done = 1'b0;
+        fork
+            core_reset(EMPTY_CORE_HOLD);
+            begin
+                repeat (2) @(posedge clk_core);
+                driver_queue.push_back(1);
+            end
+            begin
+                repeat (4) @(posedge clk_core);
+                lite_read(ADDRESS_STATUS, held);
+                lite_write(ADDRESS_STATUS, 32'd1 << STATUS_HDR_EMPTY);
+                lite_expect(ADDRESS_STATUS, 32'd0, "STATUS after a write of 1 to HDR_EMPTY in rst_core_n");
+                reads_done = !rst_core_n;
+            end
+        join
+        if (!reads_done)
+            report_error("bench: STATUS reads and write outlasted rst_core_n");
+        if (!cmd_valid)
+            report_error("bench: no command offered in the first cycle after rst_core_n");
+        wait_idle();
+        lite_expect(ADDRESS_STATUS, 32'd0, "STATUS after rst_core_n and command 1");
+        if ((held & ~(32'd1 << STATUS_HDR_EMPTY)) != 0)
+            report_error($sformatf("STATUS in rst_core_n after command 0 of case empty: register 0x008 read 0x%08h, expected 0x00000000 or 0x00000040, flags differing:%s",
+                                   held, flag_names(held & ~(32'd1 << STATUS_HDR_EMPTY))));
+        if (held[STATUS_HDR_EMPTY])
+            set_first = offset < set_first ? offset : set_first;
+        else
+            clear_last = offset;
+    end
+    if (clear_last > set_first)
+        report_error($sformatf("HDR_EMPTY set before a rst_core_n starting %0d cycles after the empty header beat, clear before one starting %0d cycles after it",
+                               set_first, clear_last));
+    else if (clear_last < -999)
+        report_error("HDR_EMPTY set in every rst_core_n of the sweep, which must cover both outcomes");
+    else if (set_first > 999)
+        report_error("HDR_EMPTY clear in every rst_core_n of the sweep, which must cover both outcomes");
+    else
+        $display("resets: HDR_EMPTY clear in rst_core_n starting up to %0d cycles after the empty header beat, set from %0d",
+                 clear_last, set_first);
 endtask
 
 // rst_core_n at every cycle offset across one block's horizontal pass, each
@@ -1523,20 +1716,30 @@
     lite_expect(ADDRESS_STATUS, case_status_value(), "STATUS after the configuration change");
 endtask
 
-// An error event reaches STATUS whichever clk_core edge of a clk_cfg cycle raises it
+// An error or empty header event reaches STATUS whichever clk_core edge of a
+// clk_cfg cycle raises it
 task automatic test_event_alignment();
     int    bit_number;
     bit    covered [2];
     string kind_name;
+    string article;
     string edge_name;
     for (int kind = INJECT_HEADER; kind < INJECT_HEADER + kind_count; kind++) begin
-        bit_number = (kind == INJECT_HEADER) ? STATUS_HDR_RESP_ERR : STATUS_TILE_RESP_ERR;
-        kind_name  = "tile";
-        if (kind == INJECT_HEADER)
-            kind_name = "header";
+        bit_number = STATUS_TILE_RESP_ERR;
+        kind_name  = "tile error";
+        article    = "a";
+        if (kind == INJECT_HEADER) begin
+            bit_number = STATUS_HDR_RESP_ERR;
+            kind_name  = "header error";
+        end
+        if (kind == INJECT_EMPTY) begin
+            bit_number = STATUS_HDR_EMPTY;
+            kind_name  = "empty header";
+            article    = "an";
+        end
         covered = '{1'b0, 1'b0};
         for (int attempt = 0; attempt < attempt_count && !(covered[0] && covered[1]); attempt++) begin
-            lite_write(ADDRESS_STATUS, 32'h3f);
+            lite_write(ADDRESS_STATUS, STATUS_FLAGS);
             inject_alignment = covered[0] ? 1 : 0;
             inject_returned  = 1'b0;
             inject_kind      = kind;
@@ -1544,7 +1747,7 @@
             send_commands(0, 0);
             wait_idle();
             if (!inject_returned) begin
-                report_error($sformatf("no %s burst to answer with an error", kind_name));
+                report_error($sformatf("no burst to answer with %s %s beat", article, kind_name));
                 break;
             end
             covered[inject_seen_alignment] = 1'b1;
@@ -1552,13 +1755,17 @@
             if (inject_seen_alignment)
                 edge_name = "clk_cfg";
             lite_expect(ADDRESS_STATUS, 32'd1 << bit_number,
-                        $sformatf("STATUS after a %s error beat on a %s edge", kind_name, edge_name));
-            $display("cfgphase: %s error beat taken on a %s edge", kind_name, edge_name);
+                        $sformatf("STATUS after %s %s beat on a %s edge", article, kind_name, edge_name));
+            $display("cfgphase: %s beat taken on a %s edge", kind_name, edge_name);
+            if (kind == INJECT_EMPTY) begin
+                lite_write(ADDRESS_STATUS, STATUS_FLAGS & ~(32'd1 << bit_number));
+                lite_expect(ADDRESS_STATUS, 32'd1 << bit_number, "STATUS after a write of 1 to every other flag");
+            end
             lite_write(ADDRESS_STATUS, 32'd1 << bit_number);
             lite_expect(ADDRESS_STATUS, 32'd0, "STATUS after clearing the event");
         end
         if (!(covered[0] && covered[1]))
-            report_error($sformatf("%s error beats reached only one clk_core phase", kind_name));
+            report_error($sformatf("%s beats reached only one clk_core phase", kind_name));
     end
     unchecked_command[0] = 1'b0;
     inject_kind = INJECT_NONE;
@@ -1666,12 +1873,72 @@
     set_quiet_ports();
 endtask
 
+// A write of 1 to HDR_EMPTY at a range of clk_cfg edges around the one that
+// sets the flag, for command 0 of case empty, whose only tile is empty. A
+// read accepted at the edge that applies the write returns the flag as it
+// stood before that edge, so exactly one of that read and a later one must
+// show it. The edge that sets the flag is the last one whose read found it
+// clear, and there the flag must stay set. Offsets count from the cycle in
+// which the header beat is due.
+int clear_first = 36;
+int clear_count = 12;
+
+task automatic test_empty_clear();
+    int          applied;
+    int          read_edge;
+    int          offset;
+    int          last_clear;
+    int          first_set;
+    logic [31:0] at_edge;
+    logic [31:0] later;
+    last_clear = -1000;
+    first_set  = 1000;
+    load_case("empty");
+    for (int trial = 0; trial < clear_count; trial++) begin
+        full_reset();
+        configure_case(1'b0);
+        address_capture = 1'b1;
+        send_commands(0, 0);
+        wait (!address_capture);
+        repeat (clear_first + 2 * trial) @(posedge clk_core);
+        fork
+            lite_write(ADDRESS_STATUS, 32'd1 << STATUS_HDR_EMPTY);
+            begin
+                @(posedge clk_cfg);
+                lite_read(ADDRESS_STATUS, at_edge);
+            end
+        join
+        applied   = (address_taken_cycle > data_taken_cycle ? address_taken_cycle : data_taken_cycle) + 2;
+        read_edge = read_taken_cycle;
+        wait_idle();
+        lite_read(ADDRESS_STATUS, later);
+        if (read_edge != applied) begin
+            report_error($sformatf("bench: HDR_EMPTY cleared at cycle %0d, read accepted at cycle %0d", applied, read_edge));
+            continue;
+        end
+        offset = applied - (captured_address_cycle + FIRST_BEAT_LATENCY);
+        if (((at_edge | later) & ~(32'd1 << STATUS_HDR_EMPTY)) != 0 || at_edge[STATUS_HDR_EMPTY] === later[STATUS_HDR_EMPTY])
+            report_error($sformatf("HDR_EMPTY cleared %0d cycles after the empty header beat: STATUS 0x%08h before the clearing edge and 0x%08h after it, expected HDR_EMPTY in exactly one",
+                                   offset, at_edge, later));
+        if (at_edge[STATUS_HDR_EMPTY])
+            first_set = offset < first_set ? offset : first_set;
+        else
+            last_clear = offset > last_clear ? offset : last_clear;
+    end
+    if (last_clear + 2 != first_set)
+        report_error($sformatf("HDR_EMPTY clears did not straddle the setting edge: last found clear %0d cycles after the header beat, first found set %0d",
+                               last_clear, first_set));
+    else
+        $display("cfgphase: HDR_EMPTY set %0d cycles after the empty header beat and written 1 at that edge", last_clear);
+endtask
+
 task automatic test_cfgphase();
     test_register_rules();
     test_configuration_change();
     test_event_alignment();
     test_control_alignment();
     lite_expect(ADDRESS_STATUS, case_status_value(), "STATUS at the end");
+    test_empty_clear();
 endtask
 
 //------------------------------------------------------------------------------
@@ -1953,6 +2220,7 @@
 initial begin
     int unsigned seed;
     string       cases [$];
+    string       stepped_cases [$];
     rst_core_n     = 1'b0;
     rst_cfg_n      = 1'b0;
     scan_en        = 1'b0;
@@ -1981,17 +2249,19 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("cycles=%d", cycle_limit));
+    void'($value$plusargs("errors_shown=%d", errors_shown));
     if ($value$plusargs("seed=%d", seed))
         random_state = (seed * 32'h9e37_79b9) | 32'h1;
     $display("test %s", test_name);
 
     set_quiet_ports();
+    stepped_cases = '{"empty", "emptymix", "emptyerr"};
     case (test_name)
         "basic":        cases = '{"basic"};
         "random":       cases = '{"random"};
         "ratios":       cases = '{"ratios", "pblock"};
         "edges":        cases = '{"edges"};
-        "malformed":    cases = '{"malformed", "clamp", "badfoot"};
+        "malformed":    cases = '{"malformed", "clamp", "badfoot", "emptyfoot"};
         "checker":      cases = '{"checker"};
         "backpressure": test_backpressure();
         "resets":       test_resets();
@@ -2014,6 +2284,9 @@
     end
     if (test_name == "checker")
         test_short_stalls();
+    if (test_name == "malformed")
+        foreach (stepped_cases[i])
+            run_case_stepped(stepped_cases[i]);
     $display("test %s: %0d blocks checked, %0d bursts, %0d read beats, %0d cycles",
              test_name, blocks_total, bursts_total, beats_total, core_cycle);
     wait (error_count == errors_posted);
