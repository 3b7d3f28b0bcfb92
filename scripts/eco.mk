# Revisions built from patches

# The frozen RTL and testbench stay as they are. Every later revision is a copy of them under the build folder, with
# its patches of eco/ applied in order. The copy holds the sources, the testbench, the model's self-test and a
# design.json that names them.
PATCHES.ph = eco/ph.patch
PATCHES.base-eco1 = eco/eco1.patch eco/eco1_bench.patch
PATCHES.ph-eco1 = eco/ph.patch eco/eco1.patch eco/eco1_bench.patch
PATCHES.base-eco2 = $(PATCHES.base-eco1)
PATCHES.ph-eco2 = $(PATCHES.ph-eco1)
PATCHES.base-eco3 = $(PATCHES.base-eco1) eco/eco3.patch eco/eco3_bench.patch
PATCHES.ph-eco3 = $(PATCHES.ph-eco1) eco/eco3.patch eco/eco3_bench.patch
PATCHES.base-lp = $(PATCHES.base-eco3) eco/lp.patch
PATCHES.ph-lp = $(PATCHES.ph-eco3) eco/lp.patch
PATCHES.base-fast = $(PATCHES.base-lp)
PATCHES.ph-fast = $(PATCHES.ph-lp)
PATCHES.base-fix = $(PATCHES.base-lp) eco/fix.patch eco/fix_bench.patch
PATCHES.ph-fix = $(PATCHES.ph-lp) eco/fix.patch eco/fix_bench.patch
PATCHED_REVS = ph base-eco1 ph-eco1 base-eco2 ph-eco2 base-eco3 ph-eco3 base-lp ph-lp base-fast ph-fast base-fix ph-fix

# Power revisions: ECO 3's function with the SRAM clocks gated, each a fresh layout in the outline of its release 1.0
# revision, whose routed layout is the start of its frozen check
POWER_REVS = base-lp ph-lp base-fix ph-fix $(GRADE_REVS)
POWER_START.base-lp = base
POWER_START.ph-lp = ph

# Repair revisions: the function of the power revisions with the mends of release 2.1, laid out afresh like them
FIX_REVS = base-fix ph-fix
POWER_START.base-fix = base
POWER_START.ph-fix = ph

# Speed grade: the function of the power revisions laid out afresh at a core period of its own, in the same outline
# The period of a revision is chosen here and nowhere else. Its constraints are the released ones with that period
# (scripts/period_sdc.py), and its copy's design.json, its testbench runs, its layout, views and reports take it from
# there. A revision without a period of its own keeps the released constraints as they are.
GRADE_REVS = base-fast ph-fast
POWER_START.base-fast = base
POWER_START.ph-fast = ph
CORE_PERIOD.base-fast = 833
CORE_PERIOD.ph-fast = 833
RELEASED_CORE_PERIOD = 943
# The grade's sign-off configuration is named after its limits, which hold the core clock at its period. The repair
# revisions have one of their own for their crossings.
signoff_config = signoff/bicm$(if $(filter $(1),$(GRADE_REVS)),-fast)$(if $(filter $(1),$(FIX_REVS)),-fix).toml
period_ns = $(shell awk 'BEGIN { print $(1) / 1000 }')

# ECO revisions
# The ECO 1, 2 and 3 revisions were made on the routed layouts of their start revisions. Their sources are still
# patched here, because the later revisions build on their patches, but their layout stages are no longer part of the
# build: flow/eco1.tcl, flow/eco3.tcl, flow/eco_paths.tcl and scripts/masks.mk run at commit 6427563.
ECO_REVS = base-eco1 ph-eco1 base-eco2 ph-eco2 base-eco3 ph-eco3
ifneq ($(filter $(REV),$(ECO_REVS)),)
ifneq ($(filter-out rtl-% bench-% ci-% check-model-% check-byte4-bad check-wait-reset-bad check-overflow-bad bad-%,$(or $(MAKECMDGOALS),all)),)
$(error $(REV) is an ECO on a routed layout, whose stages are built at commit 6427563)
endif
endif

FROZEN_RTL_FILES := $(RTL_FILES)
FROZEN_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MODEL_SELFTEST = tb/model/model_selftest.sv
rev_dir = $(BUILD)/rtl-$(1)
rev_rtl_files = $(addprefix $(call rev_dir,$(1))/,$(FROZEN_RTL_FILES))
rev_bench_files = $(addprefix $(call rev_dir,$(1))/,$(FROZEN_BENCH_FILES))

# Copy, patch and list the sources of one revision
# $(1) revision. The stamp hashes the frozen sources and the patches, so the copy is made again only when one of them
# changes. The patches may also add testbench runs to the copy's design.json.
define patched_revision
.PHONY: rtl-$(1) bench-$(1)
rtl-$(1): $(call rev_dir,$(1))/design.json

$(BUILD)/stamps/rtl-$(1): FORCE
	$$(call stamp,design.json $(FROZEN_RTL_FILES) $(FROZEN_BENCH_FILES) $(MODEL_SELFTEST) $(PATCHES.$(1)) \
		$(if $(CORE_PERIOD.$(1)),scripts/design_period.py),$(if $(CORE_PERIOD.$(1)),echo $(CORE_PERIOD.$(1)),true))

$(call rev_dir,$(1))/design.json: $(BUILD)/stamps/rtl-$(1)
	rm -rf $(call rev_dir,$(1))
	mkdir -p $(call rev_dir,$(1))
	cp --parents design.json $(FROZEN_RTL_FILES) $(FROZEN_BENCH_FILES) $(MODEL_SELFTEST) $(call rev_dir,$(1))
	$(foreach patch,$(PATCHES.$(1)),patch -p1 -F 0 -s --no-backup-if-mismatch -d $(call rev_dir,$(1)) -i $(abspath $(patch))
	)
	python3 -c 'import json, sys; folder = sys.argv[1]; design = json.load(open(folder + "/design.json")); \
		design["files"] = [folder + "/" + name for name in design["files"]]; \
		design["bench"]["files"] = [folder + "/" + name for name in design["bench"]["files"]]; \
		json.dump(design, open(folder + "/design.json", "w"), indent=1)' $(call rev_dir,$(1))
	$(if $(CORE_PERIOD.$(1)),python3 scripts/design_period.py $(call rev_dir,$(1))/design.json $(call period_ns,$(CORE_PERIOD.$(1))))
	@echo "rtl-$(1): $(words $(FROZEN_RTL_FILES)) sources and $(words $(FROZEN_BENCH_FILES)) testbench files patched into $(call rev_dir,$(1))"

# Run every testbench run that the copy's design.json lists
bench-$(1): $(call rev_dir,$(1))/design.json
	@echo "bench-$(1): testbench on the sources in $(call rev_dir,$(1))"
	@$$(MAKE) --no-print-directory -f scripts/bench.mk bench BENCH_DIR=$(BUILD)/bench-$(1) \
		$(if $(CORE_PERIOD.$(1)),BENCH_PERIOD=$(call period_ns,$(CORE_PERIOD.$(1)))) \
		RTL_FILES="$(call rev_rtl_files,$(1))" BENCH_SOURCES="$(call rev_bench_files,$(1))" \
		BENCH_TESTS="$$$$(python3 -c 'import json, sys; print(" ".join(arg.split("=")[1] for arg in \
			json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(call rev_dir,$(1))/design.json)"
endef
$(foreach rev,$(PATCHED_REVS),$(eval $(call patched_revision,$(rev))))

# Names kept for the phase-hopping revision
PH_RTL_DIR = $(call rev_dir,ph)
PH_RTL_FILES = $(call rev_rtl_files,ph)

# Build a patched revision from its copy
ifneq ($(filter $(REV),$(PATCHED_REVS)),)
RTL_FILES := $(call rev_rtl_files,$(REV))
$(STAMPS)/synth: $(call rev_dir,$(REV))/design.json
endif

# Run an ECO script on a routed database until it needs no other attempt
# $(1) routed database. The script writes the fill stage of the revision, from which the flow's final report writes DEF,
# netlist and GDS.
define eco_stage
	@mkdir -p $(RESULTS) $(REPORTS) $(dir $(ECO_LOG))
	@rm -f $(RESULTS)/6_1_fill.odb
	@echo "eco: $(ECO_SCRIPT) on $(1)"
	@rm -f $(ECO_AVOID)
	@for attempt in 1 2 3 4 5 6 7 8; do \
		ECO_START_DB=$(abspath $(1)) ROUTE_CHECK_TCL=$(ROUTE_CHECK_TCL) SPARE_KEEP_WIRING=$(SPARE_KEEP_WIRING) \
			ECO_AVOID=$(abspath $(ECO_AVOID)) ECO_AVOID_OUT=$(abspath $(ECO_AVOID)) \
			$(LAYOUT) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco > /dev/null; \
		grep -E "^$(ECO_NAME): retry" $(ECO_LOG) || break; \
	done
	@grep -q "^$(ECO_NAME): wrote " $(ECO_LOG) || { tail -30 $(ECO_LOG); echo "eco: $(ECO_SCRIPT) failed"; exit 1; }
	@grep -E "^$(ECO_NAME): " $(ECO_LOG)
endef
ECO_LOG = $(LAYOUT_DIR)/logs/asap7/bicm/$(REV)/6_0_eco.log
ECO_AVOID = $(RESULTS)/6_0_eco_avoid.txt
SPARE_KEEP_WIRING = $(if $(filter $(REV),$(POWER_REVS)),0,1)

# Repair on the routed layout
# A revision listed here has its setup repaired once more on extracted wires after detailed routing, by a scripted
# stage that routes its own changes, and its spare stage starts from that layout.
ROUTED_REPAIR_REVS = ph-fast
REPAIRED_DB = $(if $(filter $(REV),$(ROUTED_REPAIR_REVS)),$(RESULTS)/5_4_repair.odb,$(RESULTS)/5_route.odb)
$(STAMPS)/routed_repair: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(RESULTS)/5_route.odb flow/routed_repair.tcl $(ROUTED_REPAIR_TCL),true)
$(RESULTS)/5_4_repair.odb: $(STAMPS)/routed_repair
	ROUTED_REPAIR_TCL=$(ROUTED_REPAIR_TCL) $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/routed_repair.tcl \
		RUN_LOG_NAME_STEM=5_4_repair > /dev/null
	@grep -q "^routed_repair: wrote " $(LAYOUT_DIR)/logs/asap7/bicm/$(REV)/5_4_repair.log \
		|| { tail -30 $(LAYOUT_DIR)/logs/asap7/bicm/$(REV)/5_4_repair.log; exit 1; }
	@grep -E "^routed_repair: " $(LAYOUT_DIR)/logs/asap7/bicm/$(REV)/5_4_repair.log

# SRAM clock leads trimmed on the routed layout
# A grade revision has each gated SRAM clock pin measured again on extracted wires after routing and brought to its
# chosen lead, by a scripted stage that routes its own changes. Where the tree chose the leads (SRAM_CLOCK_LEADS), the
# stage reads that choice. Where the tree gave every pin the common lead, the stage chooses on the routed layout and
# writes the choice where the tree would have.
SRAM_LEADS_TRIM_REVS = base-fast ph-fast
SRAM_CLOCK_LEADS_OF_REV = $(shell sed -n 's/^SRAM_CLOCK_LEADS\.$(REV) *= *//p' flow/config.mk)
TREE_CHOSEN = $(if $(filter 1,$(SRAM_CLOCK_LEADS_OF_REV)),$(REPORTS)/sram_clock_leads.txt)
ROUTED_DB = $(if $(filter $(REV),$(SRAM_LEADS_TRIM_REVS)),$(RESULTS)/5_5_leads.odb,$(REPAIRED_DB))
LEADS_LOG = $(LAYOUT_DIR)/logs/asap7/bicm/$(REV)/5_5_leads.log
$(STAMPS)/leads_trim: $(REPAIRED_DB) FORCE
	$(call stamp,$(REPAIRED_DB) $(TREE_CHOSEN) flow/sram_leads_trim.tcl flow/sram_leads_common.tcl $(ROUTE_CHECK_TCL), \
		grep -E '^export (SRAM_CLOCK_[A-Z_]+|ROW_FILL_CELLS) ' flow/config.mk)
$(RESULTS)/5_5_leads.odb: $(STAMPS)/leads_trim
	LEADS_START=$(basename $(notdir $(REPAIRED_DB))) SRAM_CLOCK_CHOSEN=$(if $(TREE_CHOSEN),$(abspath $(TREE_CHOSEN))) \
		ROUTE_CHECK_TCL=$(ROUTE_CHECK_TCL) $(LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/sram_leads_trim.tcl \
		RUN_LOG_NAME_STEM=5_5_leads > /dev/null
	@grep -q "^leads: wrote " $(LEADS_LOG) || { tail -30 $(LEADS_LOG); exit 1; }
	@grep -E "^leads: (round [0-9]+,|[0-9]+ pins|.* reaches )" $(LEADS_LOG)

# Spare stage of a power revision
# A power revision is a fresh layout, and the spare stage of ECO 2 adds its clusters to the routed layout, with the same
# lattice, mix and ties, before the final report.
ifneq ($(filter $(REV),$(POWER_REVS)),)
ECO_SCRIPT = flow/eco2.tcl
ECO_NAME = eco2
$(STAMPS)/final: $(ROUTED_DB) FORCE
	$(call stamp,$(ROUTED_DB) $(ECO_SCRIPT) flow/final_pre.tcl,$(call settings,Final,End))

$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(call eco_stage,$(ROUTED_DB))
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(LAYOUT) do-6_final.sdc do-6_report do-gds
	@ls -l $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.gds
endif

# Spare cells of a revision that adds or uses them
# The report lists every cluster and fails when a placed cell lies further than the radius from the nearest cluster.
# It gives the reach of each kind of spare, lists the free spares of each cluster and the nets of the used ones, and
# fails on a spare input that is on no net or a tie net with another driver.
SPARE_REVS = $(POWER_REVS)
SPARE_RADIUS = 20
SPARE_CHECK = python3 scripts/spare_report.py $(addprefix --lef ,$(CHECK_LEFS)) --radius $(SPARE_RADIUS)
.PHONY: spares check-spares-bad check-spares-used-bad
spares: $(REPORTS)/spares.ok
$(REPORTS)/spares.ok: $(RESULTS)/6_final.def scripts/spare_report.py
	$(SPARE_CHECK) --def $< --report $(REPORTS)/spares.rpt
	@touch $@

# The check must fail on the layout with the cluster taken out whose loss leaves a cell furthest from the others
check-spares-bad: $(REPORTS)/spares.ok
	python3 tests/cases/spares_remove_cluster.py $(RESULTS)/6_final.def $(BUILD)/spares_bad.def
	@if $(SPARE_CHECK) --def $(BUILD)/spares_bad.def --report $(BUILD)/spares_bad.rpt > $(BUILD)/spares_bad.log 2>&1; then \
		cat $(BUILD)/spares_bad.log; echo "check-spares-bad: the check passed a layout with a cluster missing"; exit 1; fi
	grep -E "^spares: FAIL .* um from the nearest cluster, over $(SPARE_RADIUS) um" $(BUILD)/spares_bad.log
	@echo "check-spares-bad: the reach check fails on a layout with a cluster taken out, as it must"

# The check must list the spares of a wrong metal change as used and fail on its open input and shorted tie net
check-spares-used-bad: $(REPORTS)/spares.ok
	python3 tests/cases/spares_use_bad.py $(RESULTS)/6_final.def $(BUILD)/spares_used_bad.def
	@if $(SPARE_CHECK) --def $(BUILD)/spares_used_bad.def --report $(BUILD)/spares_used_bad.rpt \
		> $(BUILD)/spares_used_bad.log 2>&1; then \
		cat $(BUILD)/spares_used_bad.log; echo "check-spares-used-bad: the check passed a wrong use of the spares"; exit 1; fi
	grep -E "^spares: used spare_c[0-9]+_nand2x1_[0-9]+ A=[^ ]+ B=open Y=bad_spare_y$$" $(BUILD)/spares_used_bad.log
	grep -E "^spares: FAIL spare_c[0-9]+_nand2x1_[0-9]+ input B is on no net$$" $(BUILD)/spares_used_bad.log
	grep -E "^spares: FAIL tie net spare_c[0-9]+_tie_[0-9]+ is driven by spare_c[0-9]+_nor2x1_[0-9]+/Y, " $(BUILD)/spares_used_bad.log
	@echo "check-spares-used-bad: the check finds the used spares and fails on the open input and the shorted tie net, as it must"
