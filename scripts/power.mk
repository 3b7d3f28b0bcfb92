# SRAM clock gating of the power revisions

.PHONY: check-gated-clocks check-gated-clocks-bad sram-clock

# Gate of every macro clock pin on the routed layout
GATED_CLOCK_CHECK = python3 scripts/check_gated_clocks.py $(addprefix --lef ,$(CHECK_LEFS)) --clock clk_core
check-gated-clocks: $(RESULTS)/6_final.def
	$(GATED_CLOCK_CHECK) --def $<

# The check must fail on a layout whose macro clocks come from the tree without a gate
# The base layout has ungated macro clocks. It is built first, or found up to date.
GATED_CLOCK_BAD_REV = base
GATED_CLOCK_BAD_DEF = $(LAYOUT_DIR)/results/asap7/bicm/$(GATED_CLOCK_BAD_REV)/6_final.def
GATED_CLOCK_BAD_LOG = $(BUILD)/gated_clocks_bad.log
check-gated-clocks-bad:
	$(MAKE) --no-print-directory final REV=$(GATED_CLOCK_BAD_REV) BUILD=$(BUILD) THREADS=$(THREADS)
	@if $(GATED_CLOCK_CHECK) --def $(GATED_CLOCK_BAD_DEF) > $(GATED_CLOCK_BAD_LOG) 2>&1; then \
		cat $(GATED_CLOCK_BAD_LOG); echo "check-gated-clocks-bad: the check passed the ungated clocks of $(GATED_CLOCK_BAD_REV)"; exit 1; fi
	grep -E "^gated_clocks: FAIL u_ti_addr.u_state.u_ram/clk is not gated: it is driven by port clk_core through sram_clkbuf_" \
		$(GATED_CLOCK_BAD_LOG)
	grep -E "^gated_clocks: FAIL 25 of 25 clock pins of 13 macros$$" $(GATED_CLOCK_BAD_LOG)
	@echo "check-gated-clocks-bad: the check fails on the ungated macro clocks of $(GATED_CLOCK_BAD_REV), as it must"

# SRAM clock arrival, lead, gate and buffer delay and slack on the routed layout
# Each corner is read in a session of its own, on wires extracted at that corner.
SRAM_CLOCK_CORNERS = ss ff
sram-clock: $(foreach corner,$(SRAM_CLOCK_CORNERS),$(REPORTS)/sram_clock_routed_$(corner).rpt)
	@for report in $^; do echo "sram-clock: $$report"; cat $$report; done

# A revision with a lead chosen for each gated pin is held to it within SRAM_CLOCK_LEAD_LIMIT ps at the slow corner.
SRAM_CLOCK_LEAD_LIMIT = 5
# The choice is the tree's or that of the trim on the routed layout (scripts/eco.mk).
SRAM_CLOCK_CHOSEN = $(if $(filter $(REV),$(SRAM_LEADS_TRIM_REVS)),$(REPORTS)/sram_clock_leads_routed.txt)
$(REPORTS)/sram_clock_routed_%.rpt: $(RESULTS)/6_final.gds flow/sram_clock_report.tcl $(FUNC_SDC)
	@mkdir -p $(REPORTS)
	@SRAM_CLOCK_DB=$(RESULTS)/6_final.odb SRAM_CLOCK_CORNER=$* SRAM_CLOCK_REPORT=$@ \
		SRAM_CLOCK_CHOSEN=$(SRAM_CLOCK_CHOSEN) SRAM_CLOCK_LEAD_LIMIT=$(SRAM_CLOCK_LEAD_LIMIT) \
		SRAM_CLOCK_LIBS="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" SRAM_CLOCK_SDC=$(FUNC_SDC) \
		SRAM_CLOCK_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules FLOW_HOME=$(FLOW_HOME) \
		$(LAYOUT_SCRIPT) flow/sram_clock_report.tcl > $(REPORTS)/sram_clock_routed_$*.log 2>&1 \
		|| { tail -20 $(REPORTS)/sram_clock_routed_$*.log; exit 1; }
	@grep -E "^sram_clock: [0-9]+ (clock pins|gated pins within)" $(REPORTS)/sram_clock_routed_$*.log

# The lead check must read the chosen leads: with the first one 30 ps longer in a copy of the list, it must name that
# pin with its new choice as over the limit, and fail
.PHONY: check-leads-bad
check-leads-bad: $(RESULTS)/6_final.gds flow/sram_clock_report.tcl $(FUNC_SDC)
	@test -n "$(SRAM_CLOCK_CHOSEN)" || { echo "check-leads-bad: $(REV) chooses no leads"; exit 1; }
	awk '!done && $$1 !~ /^#/ && $$1 != "macro" { $$3 = sprintf("%.1f", $$3 + 30); done = 1 } { print }' \
		$(SRAM_CLOCK_CHOSEN) > $(BUILD)/sram_leads_bad.txt
	@if SRAM_CLOCK_DB=$(RESULTS)/6_final.odb SRAM_CLOCK_CORNER=ss SRAM_CLOCK_REPORT=$(BUILD)/sram_leads_bad.rpt \
		SRAM_CLOCK_CHOSEN=$(BUILD)/sram_leads_bad.txt SRAM_CLOCK_LEAD_LIMIT=$(SRAM_CLOCK_LEAD_LIMIT) \
		SRAM_CLOCK_LIBS="$(call corner_libs,SS)" SRAM_CLOCK_SDC=$(FUNC_SDC) \
		SRAM_CLOCK_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules FLOW_HOME=$(FLOW_HOME) \
		$(LAYOUT_SCRIPT) flow/sram_clock_report.tcl > $(BUILD)/sram_leads_bad.log 2>&1; then \
		tail -5 $(BUILD)/sram_leads_bad.log; echo "check-leads-bad: the lead check passed a lead 30 ps off"; exit 1; fi
	@awk '$$1 !~ /^#/ && $$1 != "macro" { gsub(/\\/, "", $$1); print "sram_clock: lead " $$1 "/" $$2 " " ; print "chosen " $$3 " ps"; exit }' \
		$(BUILD)/sram_leads_bad.txt > $(BUILD)/sram_leads_bad.pin
	grep -F "$$(sed -n 1p $(BUILD)/sram_leads_bad.pin)" $(BUILD)/sram_leads_bad.log | grep -F "$$(sed -n 2p $(BUILD)/sram_leads_bad.pin)" \
		| grep -E "\(over 5 ps\)$$"
	grep -E "^sram_clock: FAIL [0-9]+ gated pins more than 5 ps from their chosen leads$$" $(BUILD)/sram_leads_bad.log
	@echo "check-leads-bad: the lead check fails on a chosen lead 30 ps off the layout's, as it must"

# SRAM port duty in the workload run
# The probe is bound into the three macro wrappers of a revision's patched copy, whose design.json names the sources.
# Its counts are printed at the end of the simulation, after BENCH PASS, so the run is judged on the lines before them.
DUTY_REV ?= base-eco3
DUTY_DIR = $(BUILD)/duty-$(DUTY_REV)
DUTY_DESIGN = $(call rev_dir,$(DUTY_REV))/design.json
DUTY_LIST = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(1)))' $(DUTY_DESIGN)
.PHONY: duty
duty: $(DUTY_DESIGN) scripts/duty_probe.sv
	@$(MAKE) --no-print-directory -f scripts/bench.mk bench-build BENCH_DIR=$(DUTY_DIR) BENCH_THREADS=$(THREADS) \
		RTL_FILES="$$($(call DUTY_LIST,["files"]))" \
		BENCH_SOURCES="$$($(call DUTY_LIST,["bench"]["files"])) scripts/duty_probe.sv"
	@echo "duty: $(DUTY_REV) workload running"
	@$(DUTY_DIR)/obj/Vbicm_tb +test=workload +period_ns=$(call period_ns,$(or $(CORE_PERIOD.$(DUTY_REV)),$(RELEASED_CORE_PERIOD))) > $(DUTY_DIR)/workload.log 2>&1; \
		status=$$?; \
		last=$$(grep -v -e '^- ' -e '^duty: ' $(DUTY_DIR)/workload.log | tail -1); \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
			tail -30 $(DUTY_DIR)/workload.log; echo "duty: $(DUTY_REV) workload FAILED"; exit 1; fi
	@grep '^duty: ' $(DUTY_DIR)/workload.log > $(DUTY_DIR)/duty.txt
	@test $$(wc -l < $(DUTY_DIR)/duty.txt) -eq 13 || { echo "duty: expected 13 macros in $(DUTY_DIR)/duty.txt"; exit 1; }
	@awk '{ line = $$1 " " $$2; for (field = 3; field < NF - 3; field += 2) \
		line = line sprintf(" %s %.2f%%", $$field, 100 * $$(field + 1) / $$(NF - 1)); print line " of " $$(NF - 1) " cycles" }' \
		$(DUTY_DIR)/duty.txt

# Picture of a power revision with its SRAM clock gates and buffers highlighted, and the gated clock nets from each
# buffer to its macro
GATE_CELLS = *u_read_gate.u_icg *u_write_gate.u_icg *u_state.u_gate.u_icg sram_clkbuf_*
.PHONY: picture-gates
picture-gates: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=doc/$(lastword $(subst -, ,$(REV))).png \
		PICTURE_WIDTH=900 PICTURE_CELLS="$(GATE_CELLS)" PICTURE_NETS='sram_clknet_*' FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -exit flow/eco_picture.tcl
