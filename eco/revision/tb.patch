--- a/tb/reims_tts_tb_pkg.sv
+++ b/tb/reims_tts_tb_pkg.sv
@@ -24,6 +24,9 @@
   localparam logic [47:0] REQUEST_SA = 48'h02_00_00_00_EE_0F;
   localparam int REPLY_ID = 15;
 
+  // design revision in bits 31:24 of reply word 4, major number in the high nibble
+  localparam logic [7:0] DESIGN_REVISION = 8'h@REVISION@;
+
   // data frames carry this byte after the EtherType, then source and serial
   localparam logic [7:0] TAG_MARK = 8'hA5;
 
@@ -166,6 +169,7 @@
   class status_t;
     bit run = 1'b0;
     logic [8:0] alarm = 9'h000;
+    logic [7:0] revision = 8'h00;
     logic [31:0] local_time = 32'h0;
     logic [31:0] cycle_length = 32'h0;
     int vote_repairs = 0;
@@ -181,6 +185,7 @@
       word = frame_tools::word_at(data, 4);
       run = word[0];
       alarm = word[16:8];
+      revision = word[31:24];
       local_time = frame_tools::word_at(data, 5);
       cycle_length = frame_tools::word_at(data, 6);
       word = frame_tools::word_at(data, 7);
@@ -221,8 +226,8 @@
 
     function string_list_t summary();
       string_list_t lines;
-      lines.push_back($sformatf("run %0d alarm %03h time %0d length %0d repairs %0d test %02h", run, alarm,
-                                local_time, cycle_length, vote_repairs, port_test));
+      lines.push_back($sformatf("revision %02h run %0d alarm %03h time %0d length %0d repairs %0d test %02h",
+                                revision, run, alarm, local_time, cycle_length, vote_repairs, port_test));
       for (int p = 0; p < 8; p++) begin
         lines.push_back($sformatf("  port %0d: rx %0d errors %0d drops %0d tx %0d aborts %0d", p, rx_frames[p],
                                   rx_errors[p], rx_drops[p], tx_frames[p], tx_aborts[p]));
--- a/tb/reims_tts_tb.sv
+++ b/tb/reims_tts_tb.sv
@@ -365,7 +365,10 @@
     end
     status = new();
     status.parse(data);
-    if (frame_tools::word_at(data, 4) & ~32'h0001_FF01) begin
+    if (status.revision != DESIGN_REVISION) begin
+      fail($sformatf("reply word 4: design revision 0x%02h, expected 0x%02h", status.revision, DESIGN_REVISION));
+    end
+    if (frame_tools::word_at(data, 4) & ~32'hFF01_FF01) begin
       fail("reply word 4 has unused bits set");
     end
     if (frame_tools::word_at(data, 7) & 32'hFF00_0000) begin
