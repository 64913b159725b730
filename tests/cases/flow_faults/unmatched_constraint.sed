$a set_input_delay -clock core_clk 1.0 [get_ports no_such_port]
