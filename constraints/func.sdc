# Reims-TTS functional mode

# mode
# Test pins are held low: every group mux passes its functional clock, the
# SRAM clock gates stay open and the scan-out muxes pass functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# clocks
create_clock -name core_clk -period 8.70 [get_ports core_clk]
create_clock -name ref_clk -period 20.0 [get_ports ref_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# RMII receive, against ref_clk at its pad
set rmii_inputs [get_ports {rmii*_rxd* rmii*_crs_dv rmii*_rx_er}]
set_input_delay -clock ref_clk -max 10.0 $rmii_inputs
set_input_delay -clock ref_clk -min 2.0 $rmii_inputs

# RMII transmit, valid 12 ns after the ref_clk edge at its pad
set rmii_outputs [get_ports {rmii*_txd* rmii*_tx_en}]
set_output_delay -clock ref_clk -max 8.0 $rmii_outputs
set_output_delay -clock ref_clk -min 0.0 $rmii_outputs

# resets
# Both reset pads are asynchronous. Each one reaches only the clear pins of
# its own synchronizer and the first stage of its copy in the other domain,
# so it is bounded to one core period without insertion and has no hold check.
set reset_inputs [get_ports {core_rst_n ref_rst_n}]
set_max_delay 8.70 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
# Each pad also gets its own clock as reference, so the first stage of its
# synchronizer has a clocked arrival; the bound above still decides the check.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock ref_clk 0.0 [get_ports ref_rst_n]

# alarm
# The alarm pad is a sticky level that the board reads with its own clock.
# Its flop may launch at the end of the core tree, so the bound of one core
# period counts from the flop's clock pin instead of the pad.
set_output_delay -clock core_clk 0.0 [get_ports alarm]
set_max_delay 8.70 -ignore_clock_latency -to [get_ports alarm]

# crossings
# core_clk and ref_clk are asynchronous. Every path between them ends on a
# synchronizer's first stage, a Gray-coded FIFO pointer, a FIFO word that
# the synchronized pointer qualifies, or a quasi-static configuration bit.
# Each is bounded to one core period, counted without insertion delay, and
# has no hold check.
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ref_clk]
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]

# scan path
# With scan_en low every scan flop takes D, so the SCD check is disabled in
# this mode. Shift mode times the scan path. Before scan insertion there is
# no scan flop and nothing to disable.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
if {[llength $scan_flops]} {
  set_disable_timing -from CLK -to SCD $scan_flops
}
