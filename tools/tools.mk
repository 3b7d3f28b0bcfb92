# Tools of the bicm build

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
SYNTHESIS_TOOL = gatesyn
LAYOUT_TOOL = /usr/local/bin/laypnr
EQUIVALENCE_TOOL = eqcheck

# Synthesis: netlist and reports into $(SYNTH_DIR)
define synthesize
	@SYNTH_TOP=bicm SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_FILES="$(RTL_FILES)" SYNTH_LIKE=$(if $(SYNTH_GUIDE),$(SYNTH_GUIDE)/choices.txt) \
	SYNTH_TRIES=$(or $(SYNTH_DRAWS.$(REV)),1) \
	$(SYNTHESIS_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|^synth:" $(SYNTH_DIR)/synth.log
endef

# Layout: the open flow, with the layout tool in place of OpenROAD
# The flow's own synthesis is skipped by handing it the netlist, and each step is called by its do- target, so that make
# here decides what is out of date.
# The tree builder's skew bound and inverter ban are options of this layout tool alone, so they are given here. A
# revision may have options of its own (LAYOUT_CTS_ARGS.rev). A revision with a core period of its own gives the flow
# its constraints at that period, which the tree hook reads again once the tree stands.
LAYOUT_CTS_ARGS = $(or $(LAYOUT_CTS_ARGS.$(REV)),-max_skew 30 -no_inverters)
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(LAYOUT_DIR)) FLOW_VARIANT=$(REV) \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/bicm.v) \
	CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
	$(if $(CORE_PERIOD.$(REV)),SDC_FILE=$(abspath $(FUNC_SDC)) CLOCK_TREE_SDC=$(abspath $(FUNC_SDC)))

# Repair on the routed layout by the layout tool's own command, which the tool-neutral stage script sources
ROUTED_REPAIR_TCL = $(CURDIR)/tools/routed_repair.tcl

# Wiring check of an ECO after its incremental route
# The layout tool checks the routed wiring for opens by its own command, which the tool-neutral ECO scripts source.
ROUTE_CHECK_TCL = $(CURDIR)/tools/route_check.tcl

# Split of each failing path into clock skew, setup, launch, logic and wire, by the layout tool's own report, which the
# tool-neutral endpoint script sources
ENDPOINTS_PARTS_TCL = $(CURDIR)/tools/failing_paths.tcl

# Layout tool on one script, for the checks, the netlist writer and the hand-off views
LAYOUT_SCRIPT = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Equivalence reference of the RTL
# $(1) RTL files, $(2) folder. The proof takes the RTL as fully defined, so the reference must hold no x, undriven net,
# full case or parallel case.
define equivalence_reference
	@mkdir -p $(2)
	@$(SYNTHESIS_TOOL) ref --top bicm $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
		--remove-port scan_out \
		-o $(2)/bicm.v --findings $(2)/findings.txt $(1) \
		> $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	@! grep -E '^(x|undriven|full_case|parallel_case) ' $(2)/findings.txt \
		|| { echo "reference: FAIL, the RTL leaves values unknown, as listed above"; exit 1; }
	@echo "reference: no unknown values in the RTL"
endef

# Header of a hand-off view
# The layout tool stamps its name and version on the first line of every file that it writes, and its SDC writer adds
# a line with the names of the libraries. Both are replaced by the project's header line, so that a view does not
# change with the tool's version.
# $(1) file, $(2) header line
view_header = sed -i -e '1i\$(2)' -e '1{/generated-by: /d}' -e '/^\# libraries: /d' $(1)

# Equivalence of a layout netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs one
# level below. Scan outputs are taken off both sides and scan_en is held low, as scan is compared in shift simulation.
EQUIVALENCE_DIR = $(realpath $(BUILD))/eqcheck
define equivalence
	@echo "eqcheck: $(1) against the RTL"
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/candidate
	@cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/stages
	$(call equivalence_reference,$(RTL_FILES),$(EQUIVALENCE_DIR)/golden)
	@perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out,\s*//; s/^(\s*)output (\[15:0\] )?scan_out;/$$1wire $$2scan_out;/m' \
		$(1) > $(EQUIVALENCE_DIR)/candidate/bicm.v
	@printf '%s\n' \
		"input_paths:" \
		"  - ['golden/bicm.v', 'golden/bicm.v.boxes']" \
		"  - ['candidate/bicm.v', 'golden/bicm.v.boxes']" \
		"verilog_design1_top: 'bicm'" \
		"verilog_design2_top: 'bicm'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk_core', 'clk_ring']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 1800" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_TOOL) --config job.yaml
endef
EQUIVALENCE_LIBS = $(wildcard $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
space := $(subst ,, )
comma := ,
