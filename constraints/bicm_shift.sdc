# bicm scan shift mode

# Core clock
# Times are in ps and loads in fF, the units of the ASAP7 cell libraries.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Ring clock
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# The tester holds scan enable high, so every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 5 [all_outputs]
set_load -pin_load 10 [get_ports {cl_valid cl_data[*] cl_addr[*] cl_chan[*] cl_up}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# Tester timing on every port
# rst_core_n has no tester delay here. The tester holds it while it shifts, and its bound to the synchronizer below
# would otherwise start 3 ns late against a bound of one core period.
set core_inputs [get_ports {
    bb_tdata[*] bb_tvalid bb_tlast bb_tuser[*] pt_in_data[*] pt_in_valid cl_credit scan_en
}]
set core_outputs [get_ports {bb_tready pt_out_data[*] pt_out_valid cl_valid cl_data[*] cl_addr[*] cl_chan[*] cl_up}]
set ring_inputs [get_ports {ring_rx_data[*] ring_rx_valid ring_rx_start rst_ring_n}]
set ring_outputs [get_ports {ring_tx_data[*] ring_tx_valid ring_tx_start}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan chains 0 to 14 shift on the core clock and chain 15 on the ring clock
set core_scan_inputs [get_ports {
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
    scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set core_scan_outputs [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# Core reset
# rst_core_n is asynchronous at the pin and enters a two-flop synchronizer, so its path is bounded to one core period.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_core_n]
# The synchronizer takes the reset at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_core_n]

# Clock domain crossings
# The tester drives the two clock ports apart, so they stay asynchronous. The ring's request, acknowledge and held
# registers reach the core within one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The same bound holds for the acknowledge and read data that return to the ring.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold has no meaning between asynchronous clocks, so it is cut for the crossings bounded above.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Likewise for the crossings back to the ring.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
