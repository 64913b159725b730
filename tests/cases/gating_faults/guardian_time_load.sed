s/end else if (close_all || time_load_valid) begin/end else if (close_all) begin/
/The time load takes the place of this cycle start/,/close_all <= 1'b1;/s/close_all <= 1'b1;/close_all <= 1'b0;/
