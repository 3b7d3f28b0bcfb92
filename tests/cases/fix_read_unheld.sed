# Reads of bicm_cfg.sv fetched again after a core reset that the ring node has not yet seen
s/^  assign read_held = request_cut || reset_unseen;$/  assign read_held = 1'b0;/
