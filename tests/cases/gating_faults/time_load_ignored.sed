s/end else if (time_load_valid) begin/end else if (1'b0 \&\& time_load_valid) begin/
