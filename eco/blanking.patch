diff -ruN a/rtl/vdu.sv b/rtl/vdu.sv
--- a/rtl/vdu.sv
+++ b/rtl/vdu.sv
@@ -99,11 +99,12 @@
     .rdata_hold(rdata_hold)
   );
 
-  logic [1:0] nd_code;
-  logic       drop_event;
-  logic       early_event;
-  logic [8:0] occupancy;
-  logic [2:0] egress_count;
+  logic [1:0]  nd_code;
+  logic [11:0] blank_mask;
+  logic        drop_event;
+  logic        early_event;
+  logic [8:0]  occupancy;
+  logic [2:0]  egress_count;
 
   vdu_regs #(
     .LANES(LANES)
@@ -119,6 +120,7 @@
     .ack_level   (ack_level),
     .rdata_hold  (rdata_hold),
     .nd_code     (nd_code),
+    .blank_mask  (blank_mask),
     .drop_event  (drop_event),
     .early_event (early_event),
     .occupancy   (occupancy),
@@ -195,6 +197,7 @@
   logic [1:0]  slot_nd_code;
   logic        slot_pass;
   logic        slot_last;
+  logic [11:0] slot_blank;
 
   vdu_read_sequencer #(
     .LANES(LANES)
@@ -211,6 +214,7 @@
     .header_data    (header_read_data),
     .egress_count   (egress_count),
     .result_push    (result_push),
+    .blank_mask     (blank_mask),
     .read_active    (read_active),
     .read_pos       (read_pos),
     .read_select    (read_select),
@@ -218,7 +222,8 @@
     .slot_k         (slot_k),
     .slot_nd_code   (slot_nd_code),
     .slot_pass      (slot_pass),
-    .slot_last      (slot_last)
+    .slot_last      (slot_last),
+    .slot_blank     (slot_blank)
   );
 
 `ifdef VDU_HQ_MACRO
@@ -256,6 +261,7 @@
     .slot_nd_code (slot_nd_code),
     .slot_pass    (slot_pass),
     .slot_last    (slot_last),
+    .slot_blank   (slot_blank),
     .s_valid      (s_valid),
     .s_pos        (s_pos),
     .s_re         (s_re),
diff -ruN a/rtl/vdu_channel_store.sv b/rtl/vdu_channel_store.sv
--- a/rtl/vdu_channel_store.sv
+++ b/rtl/vdu_channel_store.sv
@@ -22,6 +22,7 @@
   input  logic [1:0]         slot_nd_code,
   input  logic               slot_pass,
   input  logic               slot_last,
+  input  logic [11:0]        slot_blank,
 
   // LANE INPUT REGISTER
   output logic               s_valid,
@@ -156,6 +157,8 @@
   end
 
   // STREAM TAGS
+  // A blanked channel loses its select one register ahead of the merge, which
+  // keeps the gate off the merge's own short path. The mask holds for the slot.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tag_a_valid  <= 1'b0;
@@ -180,7 +183,7 @@
     tag_b_pos    <= tag_a_pos;
     tag_b_select <= tag_a_select;
     tag_c_pos    <= tag_b_pos;
-    tag_c_select <= tag_b_select;
+    tag_c_select <= tag_b_select & ~slot_blank;
   end
 
   // MERGED READ STREAM
diff -ruN a/rtl/vdu_read_sequencer.sv b/rtl/vdu_read_sequencer.sv
--- a/rtl/vdu_read_sequencer.sv
+++ b/rtl/vdu_read_sequencer.sv
@@ -21,6 +21,9 @@
   input  logic [2:0]  egress_count,
   input  logic        result_push,
 
+  // CHANNEL BLANK
+  input  logic [11:0] blank_mask,
+
   // READ REQUEST
   output logic        read_active,
   output logic [4:0]  read_pos,
@@ -31,7 +34,8 @@
   output logic [7:0]  slot_k,
   output logic [1:0]  slot_nd_code,
   output logic        slot_pass,
-  output logic        slot_last
+  output logic        slot_last,
+  output logic [11:0] slot_blank
 );
 
   localparam int PASSES = 4 / LANES;
@@ -82,6 +86,8 @@
   assign slot_last = (PASSES == 1) | slot_pass;
 
   // SLOT HEADER
+  // The blank mask is taken once per detection, so every pass of a detection
+  // sees the same mask whatever the register does meanwhile.
   vdu_clock_gate u_info_gate (
     .clk    (clk),
     .enable (start & ~next_pass),
@@ -93,6 +99,7 @@
     slot_range   <= header_data[9:0];
     slot_k       <= header_data[17:10];
     slot_nd_code <= header_data[19:18];
+    slot_blank   <= blank_mask;
   end
 
   // QUEUE POINTERS
diff -ruN a/rtl/vdu_regs.sv b/rtl/vdu_regs.sv
--- a/rtl/vdu_regs.sv
+++ b/rtl/vdu_regs.sv
@@ -17,6 +17,7 @@
 
   // UNIT STATE
   output logic [1:0]  nd_code,
+  output logic [11:0] blank_mask,
   input  logic        drop_event,
   input  logic        early_event,
   input  logic [8:0]  occupancy,
@@ -28,7 +29,8 @@
   localparam logic [15:0] ADDR_STATUS        = 16'h0008;
   localparam logic [15:0] ADDR_DROPPED_BEATS = 16'h000C;
   localparam logic [15:0] ADDR_EARLY_HEADERS = 16'h0010;
-  localparam logic [31:0] VERSION            = {16'h5644, 8'h01, 8'(LANES)};
+  localparam logic [15:0] ADDR_CHANNEL_BLANK = 16'h0014;
+  localparam logic [31:0] VERSION            = {16'h5644, 8'h02, 8'(LANES)};
 
   logic        req_sync;
   logic        serve;
@@ -74,6 +76,7 @@
       ADDR_STATUS:        read_value = {13'd0, egress_count, 7'd0, occupancy};
       ADDR_DROPPED_BEATS: read_value = {16'd0, dropped_beats};
       ADDR_EARLY_HEADERS: read_value = {16'd0, early_headers};
+      ADDR_CHANNEL_BLANK: read_value = {20'd0, blank_mask};
       default:            read_value = 32'd0;
     endcase
   end
@@ -90,6 +93,17 @@
     rdata_hold <= hold_we ? 32'd0 : read_value;
   end
 
+  // CHANNEL BLANK
+  // The field loads on the read data clock, which runs only at an edge that
+  // serves an access, so it needs no clock gate of its own.
+  always_ff @(posedge rdata_gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      blank_mask <= 12'd0;
+    end else if (hold_we && hold_addr == ADDR_CHANNEL_BLANK) begin
+      blank_mask <= hold_wdata[11:0];
+    end
+  end
+
   // CONFIG
   assign write_config  = serve & hold_we & (hold_addr == ADDR_CONFIG);
   assign clear_dropped = serve & hold_we & (hold_addr == ADDR_DROPPED_BEATS);
