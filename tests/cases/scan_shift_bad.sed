# Scan enable of the first scan flop in the netlist tied low
0,/^ *SDFH/b
0,/\.SE([^)]*)/s/\.SE([^)]*)/.SE(1'b0)/
