/^set_input_delay -clock \(core\|ref\)_clk 0.0 \[get_ports \(core\|ref\)_rst_n\]/d
