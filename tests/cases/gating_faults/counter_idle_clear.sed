s/end else if (clear) begin/end else if (clear \&\& step != '0) begin/
