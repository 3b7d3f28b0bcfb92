# Write gate of bicm_rf128x64.sv opened a cycle after the write, by the write enable delayed one register
/^  bicm_clock_gate u_write_gate (/i\
  logic write_late;\
\
  always_ff @(posedge clk) write_late <= write_enable;\

s/\.enable    (write_enable),/.enable    (write_late),/
