s/end else if (load) begin/end else if (load \&\& left != 16'd0) begin/
