--- a/constraints/capture.sdc
+++ b/constraints/capture.sdc
@@ -42,11 +42,22 @@
 
 # resets
 # The reset pads stay asynchronous. With the synchronizers bypassed they
-# reach every clear pin straight, so they keep the functional bound of one
-# core period without insertion and have no hold check.
+# reach every clear pin straight, so those paths keep the functional bound
+# of one core period without insertion and have no removal check.
 set reset_inputs [get_ports {core_rst_n ref_rst_n}]
-set_max_delay 8.70 -ignore_clock_latency -from $reset_inputs
-set_false_path -hold -from $reset_inputs
+set clear_pins [all_registers -async_pins]
+set_max_delay 8.70 -ignore_clock_latency -from $reset_inputs -to $clear_pins
+set_false_path -hold -from $reset_inputs -to $clear_pins
+
+# The bypass also takes both pads into the FIFO hold logic, to D pins and
+# clock gate enables. Both pads stay high from shift through the capture
+# pulse (interface, Test procedures), so these paths carry no change in test
+# and keep only the same bound, without a hold check.
+set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
+set d_pins [get_pins -of_objects [all_registers] -filter "name == D"]
+set hold_logic_pins [concat $d_pins $gate_enables]
+set_max_delay 8.70 -ignore_clock_latency -from $reset_inputs -to $hold_logic_pins
+set_false_path -hold -from $reset_inputs -to $hold_logic_pins
 
 # alarm
 # As in functional mode, the sticky alarm level is bounded from its flop's
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -63,6 +63,8 @@
 # whatever the scan enable holds. A high scan_en selects SCD and forces
 # every gate open, so in this mode only those checks are disabled. The
 # shift simulation asserts that every scan enable pin stays high. SCD, SCE,
-# the reset pins and the pads stay timed.
+# the reset pins and the pads stay timed. The SRAM clock gates keep their
+# check, because their test enable is tied low and scan_en does not open
+# them.
 set_disable_timing -from CLK -to D [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
-set_disable_timing -from CLK -to GATE [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
+set_disable_timing -from CLK -to GATE [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 && full_name !~ *u_sram_gate*"]
