diff -ru a/rtl/rfu_addr_gen.v b/rtl/rfu_addr_gen.v
--- a/rtl/rfu_addr_gen.v
+++ b/rtl/rfu_addr_gen.v
@@ -71,7 +71,8 @@
 
     // status events
     output reg          evt_hdr_bad,
-    output reg          evt_hdr_resp_err
+    output reg          evt_hdr_resp_err,
+    output reg          evt_hdr_empty
 );
 
     //==========================================================================
@@ -517,8 +518,11 @@
     //==========================================================================
     // Header store
     //==========================================================================
-    // Rows of four tiles, each {OKAY, units}, with units 0 for a header
-    // value outside 1 to 3. Pointers carry one wrap bit.
+    // Rows of four tiles, each a three-bit code: {1, units} for a header of
+    // 1 to 3 in an OKAY beat, 3'b100 for a header of 4 to 255 in an OKAY
+    // beat, 3'b000 for a header of 0 in an OKAY beat (an empty tile) and
+    // 3'b011 for any header of a beat with an error response. Pointers carry
+    // one wrap bit.
     reg  [4:0]  store_res;
     reg  [4:0]  store_wr;
     reg  [4:0]  store_rd;
@@ -608,13 +612,16 @@
     wire [3:0]  hw_first = (hw_row == 3'd0) ? hw_base : hw_offset;
     wire        hw_two   = ({1'b0, hw_first} + {3'b000, hw_nxm1}) > 5'd15;
 
-    // per byte lane: units of a well-formed header, else 0
+    // per byte lane: units of a well-formed header, else 0, and a header
+    // of 0
     reg  [31:0] lane_units;
+    reg  [15:0] lane_empty;
     integer     l;
 
     always @(*) begin
         for (l = 0; l < 16; l = l + 1) begin
             lane_units[2*l +: 2] = (hdr_data[8*l+2 +: 6] == 6'd0) ? hdr_data[8*l +: 2] : 2'd0;
+            lane_empty[l]        = (hdr_data[8*l +: 8] == 8'd0);
         end
     end
 
@@ -626,7 +633,8 @@
     always @(*) begin
         for (t = 0; t < 4; t = t + 1) begin
             tile_lane                = {1'b0, hw_first} + t[4:0];
-            beat_tiles[3*t +: 3]     = {~hdr_err, lane_units[2*tile_lane[3:0] +: 2]};
+            beat_tiles[3*t +: 3]     = {~hdr_err & ~lane_empty[tile_lane[3:0]],
+                                        lane_units[2*tile_lane[3:0] +: 2] | {2{hdr_err}}};
             merged_tiles[3*t +: 3]   = (~hw_two | tile_lane[4]) ? beat_tiles[3*t +: 3] : hw_stage[3*t +: 3];
         end
     end
@@ -687,6 +695,7 @@
     reg         item_valid;
     reg         item_fill;
     reg         item_resp_err;
+    reg         item_empty;
     reg  [1:0]  item_units;
     reg  [27:0] item_addr;
     reg  [1:0]  item_slot;
@@ -768,7 +777,8 @@
     always @(posedge clk) begin
         if (gen_advance) begin
             item_fill     <= ~gen_header[2] | (gen_header[1:0] == 2'd0);
-            item_resp_err <= ~gen_header[2];
+            item_resp_err <= ~gen_header[2] & gen_header[0];
+            item_empty    <= ~gen_header[2] & ~gen_header[0];
             item_units    <= gen_header[1:0];
             item_addr     <= gen_addr;
             item_slot     <= gen_slot;
@@ -810,10 +820,12 @@
             slot_take        <= 1'b0;
             evt_hdr_bad      <= 1'b0;
             evt_hdr_resp_err <= 1'b0;
+            evt_hdr_empty    <= 1'b0;
         end else begin
             slot_take        <= item_emit & item_first;
-            evt_hdr_bad      <= item_emit & item_fill & ~item_resp_err;
+            evt_hdr_bad      <= item_emit & item_fill & ~item_resp_err & ~item_empty;
             evt_hdr_resp_err <= item_emit & item_resp_err;
+            evt_hdr_empty    <= item_emit & item_empty;
         end
     end
 
diff -ru a/rtl/rfu_cfg_regs.v b/rtl/rfu_cfg_regs.v
--- a/rtl/rfu_cfg_regs.v
+++ b/rtl/rfu_cfg_regs.v
@@ -32,6 +32,7 @@
     // status events, clk_core pulses
     input  wire           evt_hdr_bad,
     input  wire           evt_hdr_resp_err,
+    input  wire           evt_hdr_empty,
     input  wire           evt_tile_resp_err,
     input  wire           evt_width_overflow,
 
@@ -52,7 +53,7 @@
     //==========================================================================
     // Map
     //==========================================================================
-    localparam [31:0] ID_VALUE     = 32'h5246_0100;
+    localparam [31:0] ID_VALUE     = 32'h5246_0101;
 
     localparam [1:0]  WORD_ID      = 2'd0;
     localparam [1:0]  WORD_CTRL    = 2'd1;
@@ -237,17 +238,17 @@
     //==========================================================================
     // Control and status
     //==========================================================================
-    reg [5:0] status;
+    reg [6:0] status;
 
-    reg [3:0] event_held;
+    reg [4:0] event_held;
 
-    wire [5:0] status_set   = {event_held, write_size & write_refs & size_raised, write_ratio & write_refs & ratio_clamped};
-    wire [5:0] status_clear = write_data[5:0] & {6{write_status & write_strobe[0]}};
+    wire [6:0] status_set   = {event_held, write_size & write_refs & size_raised, write_ratio & write_refs & ratio_clamped};
+    wire [6:0] status_clear = write_data[6:0] & {7{write_status & write_strobe[0]}};
 
     always @(posedge clk_cfg) begin
         if (!rst_cfg_n) begin
             ctrl_enable <= 1'b0;
-            status      <= 6'd0;
+            status      <= 7'd0;
         end else begin
             if (write_ctrl & write_strobe[0]) begin
                 ctrl_enable <= write_data[0];
@@ -455,7 +456,7 @@
             case (s_axil_araddr[3:2])
                 WORD_ID:     read_value = ID_VALUE;
                 WORD_CTRL:   read_value = {31'd0, ctrl_enable};
-                WORD_STATUS: read_value = {26'd0, status};
+                WORD_STATUS: read_value = {25'd0, status};
                 default:     read_value = cur_win;
             endcase
         end else begin
@@ -489,15 +490,15 @@
     //==========================================================================
     // Each pulse is held for two core cycles, so exactly one clk_cfg edge
     // takes it whichever core edge it was raised on.
-    reg [3:0] event_delayed;
+    reg [4:0] event_delayed;
 
     always @(posedge clk_core) begin
         if (!rst_core_n) begin
-            event_delayed <= 4'd0;
-            event_held    <= 4'd0;
+            event_delayed <= 5'd0;
+            event_held    <= 5'd0;
         end else begin
-            event_delayed <= {evt_width_overflow, evt_tile_resp_err, evt_hdr_resp_err, evt_hdr_bad};
-            event_held    <= {evt_width_overflow, evt_tile_resp_err, evt_hdr_resp_err, evt_hdr_bad} | event_delayed;
+            event_delayed <= {evt_hdr_empty, evt_width_overflow, evt_tile_resp_err, evt_hdr_resp_err, evt_hdr_bad};
+            event_held    <= {evt_hdr_empty, evt_width_overflow, evt_tile_resp_err, evt_hdr_resp_err, evt_hdr_bad} | event_delayed;
         end
     end
 
diff -ru a/rtl/tukuche_rfu.v b/rtl/tukuche_rfu.v
--- a/rtl/tukuche_rfu.v
+++ b/rtl/tukuche_rfu.v
@@ -86,6 +86,7 @@
 
     wire           evt_hdr_bad;
     wire           evt_hdr_resp_err;
+    wire           evt_hdr_empty;
     wire           evt_tile_resp_err;
     wire           evt_width_overflow;
 
@@ -114,6 +115,7 @@
         .s_axil_rresp       (s_axil_rresp),
         .evt_hdr_bad        (evt_hdr_bad),
         .evt_hdr_resp_err   (evt_hdr_resp_err),
+        .evt_hdr_empty      (evt_hdr_empty),
         .evt_tile_resp_err  (evt_tile_resp_err),
         .evt_width_overflow (evt_width_overflow),
         .ctrl_enable        (ctrl_enable),
@@ -305,7 +307,8 @@
         .hdr_data         (hdr_data),
         .hdr_err          (hdr_err),
         .evt_hdr_bad      (evt_hdr_bad),
-        .evt_hdr_resp_err (evt_hdr_resp_err)
+        .evt_hdr_resp_err (evt_hdr_resp_err),
+        .evt_hdr_empty    (evt_hdr_empty)
     );
 
     rfu_axi_rd u_axi_rd (
