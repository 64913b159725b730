s/-max 16.0 $scan_inputs/-max 15.0 $scan_inputs/
s/-clock scan_clk -min 0.0 $scan_outputs/-clock scan_clk_g0 -min 0.0 $scan_outputs/
