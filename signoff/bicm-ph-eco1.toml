# bicm sign-off, ECO 1 on the routed ph layout
# The RTL is the frozen RTL with the patches of the revision applied in the build. The layout is the routed ph
# database with the ECO applied by script, so the resynthesised netlist serves only as the reference of equivalence.
design = "$build/rtl-ph-eco1/design.json"

[files]
synth = "$build/synth-ph-eco1/bicm.v"

# the routed ph layout is the start of the ECO
[frozen]
start = "$build/layout/results/asap7/bicm/ph/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER*"]
reason = "the ECO changes logic only: the ports, pins, outline, the placement of every start cell and the clock tree stay those of the routed ph layout; fill cells around the new cells are taken out to free their sites, and the sites left over are filled again under new names"

# size of the change
# The edit adds about 35 cells (flow/eco1.tcl gives the count by function). Repair of the touched nets may add a few
# buffers or resize the new cells. Fill cells are removed only where the new cells go, and refilled around them.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 400

# hand-off views, written by make views from the routed database
[[rebuilt]]
committed = "views/ph-eco1/bicm.lef"
built = "$build/views/ph-eco1/bicm.lef"

[[rebuilt]]
committed = "views/ph-eco1/bicm_*.lib"
built = "$build/views/ph-eco1/bicm_*.lib"

[[rebuilt]]
committed = "views/ph-eco1/bicm_*.sdc"
built = "$build/views/ph-eco1/bicm_*.sdc"
