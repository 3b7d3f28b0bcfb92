# bicm sign-off, repair revision of the base drop
# The RTL and testbench are those of base-lp with the patch of the repairs and its tests applied in the build. The
# layout is new, in the outline of the routed base layout.
design = "$build/rtl-base-fix/design.json"

[files]
synth = "$build/synth-base-fix/bicm.v"

# frozen outline of the routed base layout
[frozen]
start = "$build/layout/results/asap7/bicm/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the repair revision is laid out afresh in the outline fixed at RTL freeze, so the die, the core, the ports and every pin's shape, layer and place on its edge must stay those of the routed base layout; the cells and wiring are new, and the macros, which [frozen] would only hold with every cell, are compared by make check-macros"

# power at the workload
# With every SRAM port gated, the 3 mW per SRAM of the specification and the logic remain, and the SRAMs' own power falls
# to their enabled cycles. A build that left one store on the free-running clock would stay above this goal.
[[goal]]
figure = "power_mw"
max = 70

# hand-off views, written by make views from the routed database
[[rebuilt]]
committed = "views/base-fix/bicm.lef"
built = "$build/views/base-fix/bicm.lef"

[[rebuilt]]
committed = "views/base-fix/bicm_*.lib"
built = "$build/views/base-fix/bicm_*.lib"

[[rebuilt]]
committed = "views/base-fix/bicm_*.sdc"
built = "$build/views/base-fix/bicm_*.sdc"
