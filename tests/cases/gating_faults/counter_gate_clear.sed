s/\.enable      (clear_or_reset | rx_frame_event\[p\]),/.enable      (!rst_n | rx_frame_event[p]),/
