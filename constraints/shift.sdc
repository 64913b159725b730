# Reims-TTS scan shift mode

# mode
# test_mode and scan_en high: every flop runs on scan_clk through the
# stagger tap of its group, and the SRAM clock gates are held shut. The
# tester changes both pins only while scan_clk and core_clk are parked low
# and every tap has fallen (interface, section Test), so no mux switches
# under a live clock and both may be held here.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# clocks
# One shift clock, propagated through the stagger line, so that each tap
# step is clock latency and every group boundary carries its real delay.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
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

# scan pads, against scan_clk at its pad
# Chain c enters on rmii<c>_rxd[0] into an entry register of group 0 and
# leaves on rmii<c>_txd[0] from a scan-out register of group 0.
set scan_inputs [get_ports {rmii*_rxd[0]}]
set_input_delay -clock scan_clk -max 16.0 $scan_inputs
set_input_delay -clock scan_clk -min 16.0 $scan_inputs
set scan_outputs [get_ports {rmii*_txd[0]}]
set_output_delay -clock scan_clk -max 16.0 $scan_outputs
set_output_delay -clock scan_clk -min 0.0 $scan_outputs

# other pads
# The other inputs reach only functional D pins and clock gate enables,
# whose checks are disabled below. The tester drives them on the same
# cycle as the scan-in pads.
set other_inputs [get_ports {rmii*_rxd[1] rmii*_crs_dv rmii*_rx_er}]
set_input_delay -clock scan_clk -max 16.0 $other_inputs
set_input_delay -clock scan_clk -min 16.0 $other_inputs

# The other outputs are held low while scan_en is high, so the case
# analysis leaves no path to them. Their budget is that of the scan-outs.
set other_outputs [get_ports {rmii*_txd[1] rmii*_tx_en alarm}]
set_output_delay -clock scan_clk -max 16.0 $other_outputs
set_output_delay -clock scan_clk -min 0.0 $other_outputs

# resets
# The reset pads stay asynchronous and reach every clear pin straight, with
# the same bound as in the other modes and no hold check.
set reset_inputs [get_ports {core_rst_n ref_rst_n}]
set_max_delay 8.70 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# functional checks
# The kit's scan flops check D, and its clock gates check their enable,
# whatever the scan enable holds. A high scan_en selects SCD and forces
# every gate open, so in this mode only those checks are disabled. The
# shift simulation asserts that every scan enable pin stays high. SCD, SCE,
# the reset pins and the pads stay timed. The SRAM clock gates keep their
# check, because their test enable is tied low and scan_en does not open
# them.
set_disable_timing -from CLK -to D [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
set_disable_timing -from CLK -to GATE [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 && full_name !~ *u_sram_gate*"]
