# bicm sign-off, ECO 3 in metal on the routed ph-eco2 layout
# The RTL and testbench are those of ECO 1 with the ECO 3 patches applied in the build. The layout is the routed
# ph-eco2 database with the change made from its spares, so the resynthesised netlist is the reference of equivalence.
design = "$build/rtl-ph-eco3/design.json"

# The proof of the phase-hopping products against the layout took 5 min 20 s of the equivalence check's time-out
# on an idle machine, so every time-out is doubled to leave room for a loaded one.
patience = 2

[files]
synth = "$build/synth-ph-eco3/bicm.v"

# the routed ph-eco2 layout is the start of the ECO
[frozen]
start = "$build/layout/results/asap7/bicm/ph-eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_c57_sdfhx1_0"]
reason = "the change is made in metal from spare cells: the ports, pins, outline, every cell and its place, fill included, and the clock tree stay those of the routed ph-eco2 layout. The one exception is the spare flop that holds the overflow flag: its clock pin moves from its tie cell to a free-running leaf of clk_core, so the clock tree gains that sink and nothing else"

# size of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change touches 31 nets: the 10 nets of the gates' outputs, the 7 tie nets whose pins are lifted, and 14 start
# nets that gain a spare's input. Those are 9 nets that the logic reads, the two read-data nets and the scan net that
# each lose a register pin to a new net, the clock leaf of the flag and the branch of scan_en. The stage's report
# lists them.
[[goal]]
figure = "nets_rerouted"
max = 31

# hand-off views, written by make views from the routed database
[[rebuilt]]
committed = "views/ph-eco3/bicm.lef"
built = "$build/views/ph-eco3/bicm.lef"

[[rebuilt]]
committed = "views/ph-eco3/bicm_*.lib"
built = "$build/views/ph-eco3/bicm_*.lib"

[[rebuilt]]
committed = "views/ph-eco3/bicm_*.sdc"
built = "$build/views/ph-eco3/bicm_*.sdc"
