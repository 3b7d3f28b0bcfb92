# Overflow flag of bicm_cfg.sv set at the 65,535th rejected frame, one frame early
s/end else if (drop && dropped_count == 16'hffff) begin/end else if (drop \&\& dropped_count == 16'hfffe) begin/
