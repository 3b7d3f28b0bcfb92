# bicm repair on the routed layout

# Load the routed layout with both corners, as the flow's stages do
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Repair setup on extracted wires, keeping hold at the flow's margin, and route the changes
# The tool layer holds the command; it routes, extracts again and takes back a round that made timing worse.
puts "routed_repair: start from 5_route.odb, [llength [[ord::get_db_block] getInsts]] instances"
source $::env(ROUTED_REPAIR_TCL)

# Write the repaired layout as the routed stage that the final stage starts from
write_db $::env(RESULTS_DIR)/5_4_repair.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_repair.sdc
puts "routed_repair: wrote $::env(RESULTS_DIR)/5_4_repair.odb"
