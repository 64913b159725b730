# Reims-TTS scan capture mode

# mode
# test_mode high and scan_en low: every flop of both domains runs on
# core_clk through its group mux, so all paths are single-clock paths, and
# the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# clocks
create_clock -name core_clk -period 8.70 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# board and tester
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# RMII pads, driven and read by the tester
# The tester changes inputs half a core period after the core_clk edge at
# its pad.
set tester_inputs [get_ports {rmii*_rxd* rmii*_crs_dv rmii*_rx_er}]
set_input_delay -clock core_clk -max 4.35 $tester_inputs
set_input_delay -clock core_clk -min 4.35 $tester_inputs

set tester_outputs [get_ports {rmii*_txd* rmii*_tx_en}]
set_output_delay -clock core_clk -max 0.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
# The tester reads the pads before the capture pulse and again in shift,
# never in the cycle after it (interface, Test procedures), so what the
# capture edge launches to a pad gets a second core period. The capture
# procedure simulation asserts that ordering (compare_before_capture).
set_multicycle_path 2 -setup -to $tester_outputs
set_multicycle_path 1 -hold -to $tester_outputs

# resets
# The reset pads stay asynchronous. With the synchronizers bypassed they
# reach every clear pin straight, so those paths keep the functional bound
# of one core period without insertion and have no removal check.
set reset_inputs [get_ports {core_rst_n ref_rst_n}]
set clear_pins [all_registers -async_pins]
set_max_delay 8.70 -ignore_clock_latency -from $reset_inputs -to $clear_pins
set_false_path -hold -from $reset_inputs -to $clear_pins

# The bypass also takes both pads through logic such as the FIFO hold logic
# to D pins and clock gate enables. Both pads stay high from shift through
# the capture pulse (interface, Test procedures), so these paths carry no
# change in test and keep only the same bound, without a hold check.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
set d_pins [get_pins -of_objects [all_registers] -filter "name == D"]
set hold_logic_pins [concat $d_pins $gate_enables]
set_max_delay 8.70 -ignore_clock_latency -from $reset_inputs -to $hold_logic_pins
set_false_path -hold -from $reset_inputs -to $hold_logic_pins

# alarm
# As in functional mode, the sticky alarm level is bounded from its flop's
# clock pin, because the board reads it with its own clock.
set_output_delay -clock core_clk 0.0 [get_ports alarm]
set_max_delay 8.70 -ignore_clock_latency -to [get_ports alarm]

# scan path
# With scan_en low every scan flop captures D, so the SCD check is disabled
# in this mode. Shift mode times the scan path. Before scan insertion there
# is no scan flop and nothing to disable.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
if {[llength $scan_flops]} {
  set_disable_timing -from CLK -to SCD $scan_flops
}
