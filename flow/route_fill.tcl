# bicm row fill before detailed routing

# Fill every row ahead of the router
# Decap cells placed after routing can sit too close to its wires, so the rows are filled first and routed around.
filler_placement $::env(ROW_FILL_CELLS)
check_placement
global_connect
