--- a/rtl/cfg_engine.sv
+++ b/rtl/cfg_engine.sv
@@ -70,6 +70,9 @@
   localparam logic [5:0] ReplyEndWord = 6'd33;
   localparam logic [31:0] ReplyEndStatus = 32'h0001_0084;
 
+  // Design revision in reply word 4, major in 7:4 and minor in 3:0
+  localparam logic [7:0] DesignRevision = 8'h@REVISION@;
+
   state_t      state;
   logic [2:0]  round_robin;
   logic [1:0]  settle;
@@ -275,7 +278,7 @@
       6'd1: built_word = {8'h52, 8'h02, source_high[31:16]};
       6'd2: built_word = 32'h0053_5454;
       6'd3: built_word = 32'h8000_B588;
-      6'd4: built_word = {15'd0, alarm_status, 7'd0, run};
+      6'd4: built_word = {DesignRevision, 7'd0, alarm_status, 7'd0, run};
       6'd5: built_word = local_time;
       6'd6: built_word = cycle_length;
       6'd7: built_word = {8'd0, port_test, vote_repairs};
