# bicm sign-off, repair revision of the phase-hopping drop
# The RTL and testbench are those of ph-lp with the patch of the repairs and its tests applied in the build. The layout
# is new, in the outline of the routed base layout, which the ph layout keeps.
design = "$build/rtl-ph-fix/design.json"

[files]
synth = "$build/synth-ph-fix/bicm.v"

# frozen outline of the routed ph layout
[frozen]
start = "$build/layout/results/asap7/bicm/ph/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the repair revision is laid out afresh in the outline of the routed ph layout, which is that of the base layout, so the die, the core, the ports and every pin's shape, layer and place on its edge must stay as there; the cells and wiring are new, and the macros, which [frozen] would only hold with every cell, are compared by make check-macros"

# size of the drop
# The plan puts the drop at about 50,000 placed cells and 52% of the core. The cell count may lie within 5% of that.
# Sign-off's utilization counts the taps (0.5 points), which the plan leaves out, and repair may add up to 1.5 points.
# The repair revision, like the power revision, also carries the spare clusters of ECO 2, some 1,900 to 2,100 cells
# and one point of the core, and the logic of ECO 1 and ECO 3 with its 25 clock gates and their buffers, so both bars
# of the ph revision are raised by that much. The specification's cell ceiling and the utilization of the
# scan-inserted netlist, which the project's own check reads before the spares, are unchanged.
[[goal]]
figure = "placed_cells"
min = 47500
max = 55500

[[goal]]
figure = "utilisation_pct"
max = 55.5

# power at the workload
# With every SRAM port gated, the 3 mW per SRAM of the specification and the logic remain, and the SRAMs' own power falls
# to their enabled cycles. A build that left one store on the free-running clock would stay above this goal.
[[goal]]
figure = "power_mw"
max = 70

# hand-off views, written by make views from the routed database
[[rebuilt]]
committed = "views/ph-fix/bicm.lef"
built = "$build/views/ph-fix/bicm.lef"

[[rebuilt]]
committed = "views/ph-fix/bicm_*.lib"
built = "$build/views/ph-fix/bicm_*.lib"

[[rebuilt]]
committed = "views/ph-fix/bicm_*.sdc"
built = "$build/views/ph-fix/bicm_*.sdc"
