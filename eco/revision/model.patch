--- a/model/constants.py
+++ b/model/constants.py
@@ -55,6 +55,9 @@
 ETHERTYPE = 0x88B5
 REPLY_LENGTH = 132
 
+# Design revision in bits 31:24 of reply word 4, major number in the high nibble
+DESIGN_REVISION = 0x@REVISION@
+
 # Register addresses
 CONTROL = 0x0000
 CYCLE_LENGTH = 0x0001
--- a/model/frames.py
+++ b/model/frames.py
@@ -167,6 +167,7 @@
         "da": frame[0:6],
         "run": words[4] & 1,
         "alarm": (words[4] >> 8) & 0x1FF,
+        "revision": words[4] >> 24,
         "local_time": words[5],
         "cycle_length": words[6],
         "vote_repairs": words[7] & 0xFFFF,
--- a/model/switch.py
+++ b/model/switch.py
@@ -465,7 +465,7 @@
 
     def build_reply(self, at, request_sa):
         words = [
-            (1 if self.running else 0) | (self.alarm << 8),
+            (1 if self.running else 0) | (self.alarm << 8) | (c.DESIGN_REVISION << 24),
             self.local_time(at),
             self.cycle_length,
             self.counters.vote_repairs | (self.port_test << 16),
--- a/model/tests/test_frames.py
+++ b/model/tests/test_frames.py
@@ -81,7 +81,7 @@
 
 def test_reply_layout_and_fcs():
     words = [0] * 28
-    words[0] = 1 | (0x105 << 8)
+    words[0] = 1 | (0x105 << 8) | (0x@REVISION@ << 24)
     words[1] = 0xDEADBEEF
     words[2] = 115000
     words[3] = 7 | (0xA5 << 16)
@@ -97,7 +97,7 @@
     assert reply[128:] == struct.pack("<I", zlib.crc32(reply[:128]))
     assert struct.unpack("<I", reply[20:24])[0] == 0xDEADBEEF
     status = parse_reply(reply)
-    assert status["run"] == 1 and status["alarm"] == 0x105
+    assert status["run"] == 1 and status["alarm"] == 0x105 and status["revision"] == 0x@REVISION@
     assert status["vote_repairs"] == 7 and status["port_test"] == 0xA5
     assert status["ports"][6] == {"rx_frames": 0xFFFF, "rx_errors": 3, "rx_drops": 2,
                                   "tx_frames": 0xFFFF, "tx_aborts": 4}
--- a/model/tests/test_status.py
+++ b/model/tests/test_status.py
@@ -46,6 +46,20 @@
     assert switch.counters.ports[6]["tx_frames"] == 1
 
 
+def test_reply_word_4_carries_the_design_revision():
+    switch = Switch()
+    start_schedule(switch, [(20000, 3000, 1, [6], 5)], 40000)
+    configure(switch, [], port=1, reply=True, reply_id=5)
+    switch.run(switch.cycle_of_local(30000))
+
+    (record,) = sent(switch, 6)
+    reply = record.frame
+    assert struct.unpack("<I", reply[16:20])[0] == 0x@REVISION@00_0001
+    assert reply[19] == 0x@REVISION@
+    assert parse_reply(reply)["revision"] == c.DESIGN_REVISION
+    assert fcs_ok(reply)
+
+
 def test_reply_requested_while_stopped_is_dropped():
     switch = Switch()
     configure(switch, [register_record(c.PORT_TEST, 1)], port=3, reply=True)
