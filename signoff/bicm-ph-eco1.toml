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
reason = "the ECO changes logic only: the ports, pins, outline, the placement of every start cell and the clock tree stay those of the routed ph layout"

# size of the change
# The change is 37 cells (the specification lists them by function). The start layout meets every limit on the
# changed paths with margin, so repair is expected to add nothing, and 3 cells are allowed for it. The new cells sit
# in sites freed from fill, so no start cell is moved, removed or resized. The nets that the change touches are the
# 37 new ones, the 19 that lose a register or clock gate pin to a new cell, and the 33 register outputs that feed a
# new cell: 89 in all (the ECO report counts them), which bounds the rerouted nets.
[[goal]]
figure = "cells_added"
max = 40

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
max = 89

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
