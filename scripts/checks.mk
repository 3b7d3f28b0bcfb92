# Project checks of the netlist and layout

CHECK_STAGE ?= 3_place
CHECK_DEF ?= $(RESULTS)/$(CHECK_STAGE).def
CHECK_NETLIST ?= $(RESULTS)/$(CHECK_STAGE).v
SCAN_REPORT ?= $(REPORTS)/scan_chains.txt
CHECK_DIR = $(BUILD)/checks/$(REV)
SCAN_CHAIN_COUNT = 16
SLVT_LIMIT ?= 32
UTILIZATION_LIMIT ?= 52
UTILIZATION_PLAN = $(if $(filter base base-lp base-fix base-fast,$(REV)),48,52)
CLOCK_STAGE ?= 4_cts
CLOCK_DB ?= $(RESULTS)/$(CLOCK_STAGE).odb
CLOCK_SPEF ?= $(wildcard $(RESULTS)/$(CLOCK_STAGE).spef)

include tools/checks.mk

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS = $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_LEF)/$(macro).lef)
CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
MACRO_MODELS = $(sort $(wildcard models/*.v))

.PHONY: checks checks-bad check-scan check-scan-bad check-xstate check-xstate-bad \
	check-slvt check-slvt-bad check-utilization check-utilization-bad port-clock port-clock-bad

checks: check-scan check-xstate check-slvt check-utilization port-clock
checks-bad: check-scan-bad check-xstate-bad check-slvt-bad check-utilization-bad port-clock-bad

# Netlist for simulation
# The kit has cell models for RVT only. LVT and SLVT cells are renamed to their RVT twins, which have the same function.
$(CHECK_DIR)/netlist.v: $(CHECK_NETLIST)
	@mkdir -p $(dir $@)
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)S?L /\1R /' $< > $@

# Scan shift through every chain
# $(1) netlist, $(2) folder of the run
scan_trace = python3 scripts/scan_chains.py --netlist $(1) --models $(CELL_MODELS) $(MACRO_MODELS) \
	--chains $(SCAN_CHAIN_COUNT) --report $(SCAN_REPORT) --include $(2)/scan_chains.svh --spare-prefix spare_ \
	--joined $(SCAN_JOINED)
scan_files = printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(1) scripts/scan_shift_tb.sv +incdir+$(2) > $(2)/files.f
scan_run = $(call simulate,$(1)/files.f,scan_shift_tb,$(1)/scan.log,$(SIMULATOR_NETLIST_FLAGS),SCAN SHIFT PASS)

check-scan: $(CHECK_DIR)/netlist.v
	@mkdir -p $(CHECK_DIR)/scan
	$(call scan_trace,$<,$(CHECK_DIR)/scan)
	@$(call scan_files,$<,$(CHECK_DIR)/scan)
	@$(call scan_run,$(CHECK_DIR)/scan) || { echo "check-scan: FAIL, see $(CHECK_DIR)/scan/scan.log"; exit 1; }
	@echo "check-scan: all $(SCAN_CHAIN_COUNT) chains shift"

check-scan-bad: $(CHECK_DIR)/netlist.v
	@mkdir -p $(CHECK_DIR)/scan-bad
	sed -f tests/cases/scan_shift_bad.sed $< > $(CHECK_DIR)/scan-bad/netlist.v
	@! cmp -s $< $(CHECK_DIR)/scan-bad/netlist.v || { echo "check-scan-bad: the damage matched nothing"; exit 1; }
	$(call scan_trace,$(CHECK_DIR)/scan-bad/netlist.v,$(CHECK_DIR)/scan-bad)
	@$(call scan_files,$(CHECK_DIR)/scan-bad/netlist.v,$(CHECK_DIR)/scan-bad)
	@if $(call scan_run,$(CHECK_DIR)/scan-bad); then echo "check-scan-bad: the check passed a damaged netlist"; exit 1; fi
	grep -E "^scan_shift: chain +[0-9]+ .* [1-9][0-9]* wrong$$" $(CHECK_DIR)/scan-bad/scan.log
	@echo "check-scan-bad: the scan shift fails on a flop with its scan enable tied low, as it must"

# The trace must fail when the spare flop on a chain is not the one that the change joined
.PHONY: check-scan-joined-bad
check-scan-joined-bad: $(CHECK_DIR)/netlist.v
	@test -n "$(SCAN_JOINED)" || { echo "$@: no joined spare flop in $(REV)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/scan-joined-bad
	@other=$$(grep -o 'spare_c[0-9]*_sdfhx1_0' $< | grep -v -x '$(SCAN_JOINED)' | head -1); \
	if python3 scripts/scan_chains.py --netlist $< --models $(CELL_MODELS) $(MACRO_MODELS) --chains $(SCAN_CHAIN_COUNT) \
		--report $(SCAN_REPORT) --include $(CHECK_DIR)/scan-joined-bad/scan_chains.svh --spare-prefix spare_ \
		--joined $$other > $(CHECK_DIR)/scan-joined-bad/trace.log 2>&1; then \
		echo "$@: the trace passed $(SCAN_JOINED) on a chain with $$other named as joined"; exit 1; fi
	grep -E "^scan_chains: FAIL chain +[0-9]+ holds the spare flop $(SCAN_JOINED)$$" $(CHECK_DIR)/scan-joined-bad/trace.log
	@echo "$@: the trace fails on a spare flop on a chain that the change did not name, as it must"

# Control outputs known after reset, from an unknown start, on the RTL and on the netlist
XSTATE_RTL = $(MACRO_MODELS) $(RTL_FILES)
xstate_run = $(call simulate,$(1),xstate_tb,$(2),$(3),XSTATE PASS)

check-xstate: $(CHECK_DIR)/netlist.v
	@mkdir -p $(CHECK_DIR)/xstate
	@printf '%s\n' $(CELL_MODELS) $(XSTATE_RTL) scripts/xstate_tb.sv > $(CHECK_DIR)/xstate/rtl.f
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $< scripts/xstate_tb.sv > $(CHECK_DIR)/xstate/netlist.f
	@echo "check-xstate: RTL"
	@$(call xstate_run,$(CHECK_DIR)/xstate/rtl.f,$(CHECK_DIR)/xstate/rtl.log,) \
		|| { echo "check-xstate: FAIL on the RTL, see $(CHECK_DIR)/xstate/rtl.log"; exit 1; }
	@echo "check-xstate: netlist $(CHECK_NETLIST)"
	@$(call xstate_run,$(CHECK_DIR)/xstate/netlist.f,$(CHECK_DIR)/xstate/netlist.log,$(SIMULATOR_NETLIST_FLAGS)) \
		|| { echo "check-xstate: FAIL on the netlist, see $(CHECK_DIR)/xstate/netlist.log"; exit 1; }
	@echo "check-xstate: no control output is unknown after reset"

check-xstate-bad:
	@mkdir -p $(CHECK_DIR)/xstate-bad/rtl
	cp $(RTL_FILES) $(CHECK_DIR)/xstate-bad/rtl/
	sed -f tests/cases/xstate_bad.sed rtl/bicm_intake.sv > $(CHECK_DIR)/xstate-bad/rtl/bicm_intake.sv
	@! cmp -s rtl/bicm_intake.sv $(CHECK_DIR)/xstate-bad/rtl/bicm_intake.sv || { echo "check-xstate-bad: the damage matched nothing"; exit 1; }
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(addprefix $(CHECK_DIR)/xstate-bad/rtl/,$(notdir $(RTL_FILES))) \
		scripts/xstate_tb.sv > $(CHECK_DIR)/xstate-bad/rtl.f
	@if $(call xstate_run,$(CHECK_DIR)/xstate-bad/rtl.f,$(CHECK_DIR)/xstate-bad/rtl.log,); then \
		echo "check-xstate-bad: the check passed RTL with a lost reset"; exit 1; fi
	grep -E "^xstate: bb_tready is x at" $(CHECK_DIR)/xstate-bad/rtl.log
	@echo "check-xstate-bad: the four-state run fails on a lost reset of bb_tready, as it must"

# SLVT share of the standard cells
check-slvt: $(CHECK_DEF)
	python3 scripts/check_vt_share.py --def $< $(addprefix --lef ,$(CHECK_LEFS)) --limit $(SLVT_LIMIT)

check-slvt-bad:
	@mkdir -p $(CHECK_DIR)
	@if python3 scripts/check_vt_share.py --def tests/cases/vt_share_bad.def $(addprefix --lef ,$(CHECK_LEFS)) \
		--limit $(SLVT_LIMIT) > $(CHECK_DIR)/slvt-bad.log; then \
		cat $(CHECK_DIR)/slvt-bad.log; echo "check-slvt-bad: the check passed too many SLVT cells"; exit 1; fi
	@cat $(CHECK_DIR)/slvt-bad.log
	grep -E "left out 8 fill, 6 taps" $(CHECK_DIR)/slvt-bad.log
	grep -E "FAIL 4 of 10 cells are SLVT" $(CHECK_DIR)/slvt-bad.log
	@echo "check-slvt-bad: the check fails on 40% SLVT with taps and fill counted out, as it must"

# Utilization of the core by cells and macros
# The outline's target is stated for the scan-inserted netlist, so the check reads the first placement, before the clock
# tree and repair add their buffers, whatever stage the other checks read.
UTILIZATION_STAGE ?= 3_3_place_gp
UTILIZATION_DEF ?= $(RESULTS)/$(UTILIZATION_STAGE).def
check-utilization: $(UTILIZATION_DEF)
	python3 scripts/check_utilization.py --def $< $(addprefix --lef ,$(CHECK_LEFS)) \
		--limit $(UTILIZATION_LIMIT) --plan $(UTILIZATION_PLAN)

check-utilization-bad:
	@mkdir -p $(CHECK_DIR)
	@if python3 scripts/check_utilization.py --def tests/cases/utilization_bad.def $(addprefix --lef ,$(CHECK_LEFS)) \
		--limit $(UTILIZATION_LIMIT) --plan $(UTILIZATION_PLAN) > $(CHECK_DIR)/utilization-bad.log; then \
		cat $(CHECK_DIR)/utilization-bad.log; echo "check-utilization-bad: the check passed an overfull core"; exit 1; fi
	@cat $(CHECK_DIR)/utilization-bad.log
	grep -E "FAIL 62.5% is over the limit" $(CHECK_DIR)/utilization-bad.log
	@echo "check-utilization-bad: the check fails on a core filled to 62.5%, as it must"

# Clock arrival at the port registers and insertion delay, at the slow and fast corners
# $(1) database, $(2) log
port_clock_run = CLOCK_DB=$(1) CLOCK_SDC=$(FUNC_SDC) CLOCK_SPEF="$(CLOCK_SPEF)" FLOW_HOME=$(FLOW_HOME) \
	$(LAYOUT_SCRIPT) scripts/port_clock_report.tcl > $(2) 2>&1

port-clock: $(CLOCK_DB) $(FUNC_SDC)
	@mkdir -p $(CHECK_DIR)
	@$(call port_clock_run,$<,$(CHECK_DIR)/port_clock.log); status=$$?; \
		grep '^port_clock:' $(CHECK_DIR)/port_clock.log; \
		[ $$status -eq 0 ] && grep -qx 'port_clock: done' $(CHECK_DIR)/port_clock.log \
		|| { echo "port-clock: FAIL, see $(CHECK_DIR)/port_clock.log"; exit 1; }

port-clock-bad: $(CLOCK_DB)
	@mkdir -p $(CHECK_DIR)
	GOOD_DB=$< BAD_DB=$(CHECK_DIR)/port_clock_bad.odb $(LAYOUT_SCRIPT) tests/cases/port_clock_bad.tcl \
		> $(CHECK_DIR)/port_clock_bad_make.log 2>&1 || { tail -5 $(CHECK_DIR)/port_clock_bad_make.log; exit 1; }
	@grep '^port_clock_bad:' $(CHECK_DIR)/port_clock_bad_make.log
	@if $(call port_clock_run,$(CHECK_DIR)/port_clock_bad.odb,$(CHECK_DIR)/port_clock_bad.log); then \
		echo "port-clock-bad: the report ran on a layout without a clock tree"; exit 1; fi
	grep -E "FAIL clk_core drives [0-9]+ pins straight from its port" $(CHECK_DIR)/port_clock_bad.log
	@echo "port-clock-bad: the report refuses a layout without a clock tree, as it must"
