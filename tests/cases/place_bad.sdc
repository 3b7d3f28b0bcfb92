# Damaged constraints for the placement check
# Appended to the functional constraints: one leaves cl_up untimed, and one names a port that does not exist.
unset_output_delay -clock clk_core [get_ports cl_up]
set_input_delay 100 -clock clk_core [get_ports bb_tstrb]
