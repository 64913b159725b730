s/if (start_stream \&\& check_stage_mask\[d\]) begin/if (start_stream \&\& check_stage_mask[d] \&\& busy[d] != 17'd0) begin/
