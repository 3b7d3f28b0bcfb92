# bicm sign-off, ECO 2 on the routed base-eco1 layout
# The RTL and testbench are those of ECO 1. The layout is the routed base-eco1 database with spare cells added by
# script, so the resynthesised ECO 1 netlist is the reference of equivalence.
design = "$build/rtl-base-eco2/design.json"

[files]
synth = "$build/synth-base-eco2/bicm.v"

# the routed base-eco1 layout is the start of the ECO
[frozen]
start = "$build/layout/results/asap7/bicm/base-eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_c*_sdfhx1_0", "spare_c*_icgx1_0"]
reason = "the ECO adds unconnected spare cells only: the ports, pins, outline, the placement of every start cell, the clock tree and the logic stay those of the routed base-eco1 layout. The clock tree and logic checks count each cluster's spare flop and spare clock gate as added, so those two cells are excepted by name: their clock pins are tied low and their outputs are open, so no clock reaches them and nothing reads them"

# size of the change
# The ECO adds 56 clusters of 25 spares and 7 tie cells each, 1792 cells, and routes one tie net for each tie cell,
# 392 nets. Spares take sites freed from fill, so no start cell is moved, removed or resized, and the stage is repeated
# until the router has moved no wire of the start layout, so the tie nets are all the rerouted nets.
[[goal]]
figure = "cells_added"
max = 1792

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 392

# hand-off views, written by make views from the routed database
[[rebuilt]]
committed = "views/base-eco2/bicm.lef"
built = "$build/views/base-eco2/bicm.lef"

[[rebuilt]]
committed = "views/base-eco2/bicm_*.lib"
built = "$build/views/base-eco2/bicm_*.lib"

[[rebuilt]]
committed = "views/base-eco2/bicm_*.sdc"
built = "$build/views/base-eco2/bicm_*.sdc"
