# Simulator of the project checks

SIMULATOR = poppy
SIMULATOR_FLAGS = --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)

# Netlists run without the cells' specify blocks, so zero-delay shifts are not reported as hold violations
SIMULATOR_NETLIST_FLAGS = -nospecify

# Four-state simulation of a file list, as one shell command
# $(1) file list, $(2) top module, $(3) log, $(4) more options, $(5) the line that the testbench prints on success.
# The command succeeds only with exit status 0 and that line in the log.
simulate = ( $(SIMULATOR) sim -f $(1) --top $(2) $(SIMULATOR_FLAGS) $(4); echo "simulation exit $$?" ) 2>&1 | tee $(3); \
	grep -qx 'simulation exit 0' $(3) && grep -qx '$(5)' $(3)
