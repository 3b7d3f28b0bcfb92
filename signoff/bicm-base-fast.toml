# bicm sign-off, speed grade of the base drop at 1.2 GHz
# The RTL and testbench are those of the power revision base-lp, ECO 3 with the SRAM clocks gated, applied in the build;
# the copy's design.json gives the core clock at 833 ps. The layout is new, made at that period in the outline of the
# routed base layout.
design = "$build/rtl-base-fast/design.json"

[files]
synth = "$build/synth-base-fast/bicm.v"

# frozen outline of the routed base layout
[frozen]
start = "$build/layout/results/asap7/bicm/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade is laid out afresh in the outline fixed at RTL freeze, so the die, the core, the ports and every pin's shape, layer and place on its edge must stay those of the routed base layout; the cells and wiring are new, and the macros, which [frozen] would only hold with every cell, are compared by make check-macros"

# power at the workload, run at 833 ps
# The grade keeps the power recovery of release 2.0: with every SRAM port gated, the 3 mW per SRAM of the specification
# and the logic remain, and the logic's power grows with the clock. A build that left one store on the free-running
# clock would stay above this goal.
[[goal]]
figure = "power_mw"
max = 70

# hand-off views, written by make views from the routed database
[[rebuilt]]
committed = "views/base-fast/bicm.lef"
built = "$build/views/base-fast/bicm.lef"

[[rebuilt]]
committed = "views/base-fast/bicm_*.lib"
built = "$build/views/base-fast/bicm_*.lib"

[[rebuilt]]
committed = "views/base-fast/bicm_*.sdc"
built = "$build/views/base-fast/bicm_*.sdc"
