# The shift constraints name the group clocks in reverse order, so group 0
# is called scan_clk_g3. The traced trees must disagree with every register.
s/create_generated_clock -name scan_clk_g$group /create_generated_clock -name scan_clk_g[expr {3 - $group}] /
