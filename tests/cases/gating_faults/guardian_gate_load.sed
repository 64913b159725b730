s/assign flag_enable = !rst_n || close_all || time_load_valid || load$/assign flag_enable = !rst_n || close_all || time_load_valid/
