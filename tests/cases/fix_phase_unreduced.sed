# First phase of a block in bicm_ti_addr.sv taken without reducing it by the new branch count
s/start_phase = 4'(32'(left_phase) % depth);/start_phase = left_phase;/
