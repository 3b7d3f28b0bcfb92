# bicm build
# Each stage keeps its database under build/ and runs again only when the content of its inputs changes.

REV ?= base
BUILD ?= build/bicm
SYNTH_DIR = $(BUILD)/synth$(if $(filter-out base,$(REV)),-$(REV))
LAYOUT_DIR = $(BUILD)/layout
RESULTS = $(LAYOUT_DIR)/results/asap7/bicm/$(REV)
REPORTS = $(LAYOUT_DIR)/reports/asap7/bicm/$(REV)
STAMPS = $(BUILD)/stamps/$(REV)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Constraints of the revision: the released ones, or for a revision with a core period of its own (scripts/eco.mk) a
# copy at that period under the build folder
CONSTRAINTS_DIR = $(if $(CORE_PERIOD.$(REV)),$(BUILD)/constraints-$(REV),constraints)
FUNC_SDC = $(CONSTRAINTS_DIR)/bicm_func.sdc
SHIFT_SDC = $(CONSTRAINTS_DIR)/bicm_shift.sdc

include tools/tools.mk
include scripts/eco.mk

.PHONY: all synth floorplan globalplace place cts globalroute route final views views-commit signoff timing equivalence \
	reference check-reference-bad check-place-bad check-floorplan check-floorplan-bad check-macros check-macros-bad pin-table \
	early picture picture-routed picture-eco check-release check-release-bad eco-paths ci ci-signoff ci-layout clean
.DELETE_ON_ERROR:
all: place

# Stamp of a stage: hashes of its inputs, rewritten only when they change
# $(1) input files, $(2) a command that prints the settings that the stage reads
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); $(2) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $(notdir $@) changed"; fi
endef

# Settings of one layout stage: the common head of flow/config.mk and the part under the stage's heading
# A setting kept for one revision (NAME.rev = value) counts only for that revision, so a change to the ph settings
# leaves the base layout as it is.
settings = { awk '/^\# Floorplan$$/ { exit } { print }' flow/config.mk; \
	awk -v from='\# $(1)' -v to='\# $(2)' '$$0 == from { on = 1 } $$0 == to { on = 0 } on' flow/config.mk; } \
	| awk '!/^[A-Z0-9_]+\.[a-z0-9-]+ *=/ || /^[A-Z0-9_]+\.$(REV) *=/'
FORCE:

# Constraints at the revision's own core period
# The core clock and each bound of one core cycle take the period; everything else is the released constraints'.
ifneq ($(CORE_PERIOD.$(REV)),)
$(STAMPS)/period: FORCE
	$(call stamp,scripts/period_sdc.py,echo $(CORE_PERIOD.$(REV)))
$(FUNC_SDC): constraints/bicm_func.sdc $(STAMPS)/period
	@mkdir -p $(dir $@)
	python3 scripts/period_sdc.py --source $< --output $@ --revision $(REV) --released $(RELEASED_CORE_PERIOD) \
		--period $(CORE_PERIOD.$(REV)) --clocks 1 --bounds 3
$(SHIFT_SDC): constraints/bicm_shift.sdc $(STAMPS)/period
	@mkdir -p $(dir $@)
	python3 scripts/period_sdc.py --source $< --output $@ --revision $(REV) --released $(RELEASED_CORE_PERIOD) \
		--period $(CORE_PERIOD.$(REV)) --clocks 0 --bounds 3
$(STAMPS)/synth $(STAMPS)/floorplan $(STAMPS)/globalplace $(STAMPS)/cts: $(FUNC_SDC) $(SHIFT_SDC)
endif
.PHONY: constraints check-period-bad
constraints: $(FUNC_SDC) $(SHIFT_SDC)

# The copy must fail on released constraints that bound a crossing at another time than the period
check-period-bad:
	@mkdir -p $(BUILD)
	sed -f tests/cases/period_bound_bad.sed constraints/bicm_func.sdc > $(BUILD)/period_bad.sdc
	@! cmp -s constraints/bicm_func.sdc $(BUILD)/period_bad.sdc || { echo "$@: the damage matched nothing"; exit 1; }
	@if python3 scripts/period_sdc.py --source $(BUILD)/period_bad.sdc --output $(BUILD)/period_bad_out.sdc \
		--revision bad --released $(RELEASED_CORE_PERIOD) --period 833 --clocks 1 --bounds 3 > $(BUILD)/period_bad.log 2>&1; \
		then echo "$@: the copy passed a bound that is not one core period"; exit 1; fi
	grep -E "^period_sdc: FAIL .*period_bad.sdc:[0-9]+ bounds a path at 900, not at the released period of 943 ps" \
		$(BUILD)/period_bad.log
	@echo "$@: the copy fails on a bound at another time than the core period, as it must"

# Synthesis
# The netlist hangs on the order in which synthesis meets the gates, by about 2% of the cells either way, and a small
# change of the RTL draws it anew. The size goal of ph-fix lies within that spread, so its synthesis builds four draws
# and keeps the one that its own estimate of timing and area rates best.
SYNTH_DRAWS.ph-fix = 4
synth: $(SYNTH_DIR)/bicm.v
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) $(if $(SYNTH_GUIDE),$(SYNTH_GUIDE)/bicm.v),$(if $(SYNTH_DRAWS.$(REV)),echo draws $(SYNTH_DRAWS.$(REV)),true))
$(SYNTH_DIR)/bicm.v: $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(words $(RTL_FILES)) source files"
	$(synthesize)

# Floorplan: pins, scan flops, macros, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb
FLOORPLAN_SCRIPTS = flow/pins.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/place_regions.tcl flow/pdn.tcl
$(STAMPS)/floorplan: $(SYNTH_DIR)/bicm.v FORCE
	$(call stamp,$(SYNTH_DIR)/bicm.v $(FUNC_SDC) $(FLOORPLAN_SCRIPTS),$(call settings,Floorplan,Global placement))
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/bicm.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth do-floorplan

# Global placement with scan stitched, and the checks that CI holds it to
globalplace: $(RESULTS)/3_3_place_gp.odb
$(STAMPS)/globalplace: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb $(SHIFT_SDC) flow/scan_stitch.tcl flow/global_place_post.tcl flow/check_place.tcl,$(call settings,Global placement,Detailed placement))
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/globalplace
	$(LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	CHECK_DB=$@ CHECK_SDC="$(FUNC_SDC) $(SHIFT_SDC)" CHECK_REPORTS=$(REPORTS) \
		$(LAYOUT_SCRIPT) flow/check_place.tcl

# Repair and detailed placement
place: $(RESULTS)/3_place.odb
$(STAMPS)/place: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call stamp,$(RESULTS)/3_3_place_gp.odb,$(call settings,Detailed placement,Clock tree))
$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, with the SRAMs hung on the register tree and timing repaired at both corners
cts: $(RESULTS)/4_cts.odb
CTS_SCRIPTS = flow/clock_tree_pre.tcl flow/clock_tree_post.tcl flow/clock_tree_sram.tcl flow/clock_tree_gates.tcl \
	flow/clock_tree_leads.tcl flow/sram_leads_common.tcl $(FUNC_SDC)
$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(RESULTS)/3_place.odb $(CTS_SCRIPTS),$(if $(LAYOUT_CTS_ARGS.$(REV)),{ $(call settings,Clock tree,Global route); echo '$(LAYOUT_CTS_ARGS)'; },$(call settings,Clock tree,Global route)))
$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(LAYOUT) do-4_1_cts do-4_cts
	@grep -E "^clock:" $(LAYOUT_DIR)/logs/asap7/bicm/$(REV)/4_1_cts.log

# Global route with repair on its wires, judged before detailed routing
globalroute: $(RESULTS)/5_1_grt.odb
$(STAMPS)/globalroute: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(RESULTS)/4_cts.odb,$(call settings,Global route,Detailed route))
$(RESULTS)/5_1_grt.odb: $(STAMPS)/globalroute
	$(LAYOUT) do-5_1_grt
	@grep -E "GRT-0096|GRT-0018|^(setup|hold)|overflow" $(LAYOUT_DIR)/logs/asap7/bicm/$(REV)/5_1_grt.log | tail -8 || true

# Row fill and detailed route
route: $(RESULTS)/5_route.odb
$(STAMPS)/route: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(RESULTS)/5_1_grt.odb flow/route_fill.tcl,$(call settings,Detailed route,Final))
$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist and GDS for sign-off
# An ECO revision has its own final stage, on the routed database of its start revision, and a power revision adds its
# spares to its own routed database.
final: $(RESULTS)/6_final.gds
ifeq ($(filter $(REV),$(POWER_REVS)),)
$(STAMPS)/final: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(RESULTS)/5_route.odb flow/final_pre.tcl,$(call settings,Final,End))
$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@ls -l $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.gds
endif

# Hand-off views from the routed database
# Each timing corner is written in a session of its own from constraints without driving cells. The mode constraints
# are written as they resolve on the routed layout, so they need no helper from the sign-off tools. The GDS is copied
# with its dates cleared, so that its checksum changes only with the layout.
VIEWS_DIR = $(BUILD)/views/$(REV)
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
COMMITTED_VIEWS = bicm.lef $(foreach corner,$(VIEW_CORNERS),bicm_$(corner).lib) $(foreach mode,$(VIEW_MODES),bicm_$(mode).sdc)
BUILT_VIEWS = $(COMMITTED_VIEWS) bicm.v bicm_pg.v bicm.def bicm.gds $(foreach corner,$(VIEW_CORNERS),bicm_$(corner).spef)
PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
	$(firstword $(wildcard $(PLATFORM_LIB)/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*)))) \
	$(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_LIB)/$(macro).lib)
corner_name.ss = slow corner (SS, 0.63 V, 100 C)
corner_name.tt = typical corner (TT, 0.70 V, 25 C)
corner_name.ff = fast corner (FF, 0.77 V, 0 C)
views_run = VIEWS_DB=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT_SCRIPT) flow/views.tcl > $(1) 2>&1 \
	|| { tail -20 $(1); exit 1; }
views_note = Generated by flow/views.tcl (make views REV=$(REV)) from the routed $(REV) layout

views: $(VIEWS_DIR)/MANIFEST.sha256

$(VIEWS_DIR)/bicm.lef $(VIEWS_DIR)/bicm.v $(VIEWS_DIR)/bicm_pg.v $(VIEWS_DIR)/bicm.def $(VIEWS_DIR)/bicm.gds &: \
		$(RESULTS)/6_final.gds flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	@echo "views: abstract, netlists and DEF of $(REV)"
	@VIEWS_STEP=abstract $(call views_run,$(VIEWS_DIR)/abstract.log)
	@$(call view_header,$(VIEWS_DIR)/bicm.lef,# $(views_note).)
	@python3 scripts/gds_clear_dates.py $(RESULTS)/6_final.gds $(VIEWS_DIR)/bicm.gds

# Constraints of the timing models
$(VIEWS_DIR)/timing_model.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS_DIR)
	sed '/^set_driving_cell /d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "views: $@ still sets a driving cell"; exit 1; }

$(VIEWS_DIR)/bicm_%.lib $(VIEWS_DIR)/bicm_%.spef: $(RESULTS)/6_final.gds $(VIEWS_DIR)/timing_model.sdc flow/views.tcl
	@echo "views: parasitics and timing model of $(REV), $(corner_name.$*)"
	@VIEWS_STEP=corner VIEWS_CORNER=$* VIEWS_LIBS="$(call corner_libs,$(shell echo $* | tr a-z A-Z))" \
		VIEWS_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules VIEWS_SDC=$(VIEWS_DIR)/timing_model.sdc \
		$(call views_run,$(VIEWS_DIR)/$*.log)
	@$(call view_header,$(VIEWS_DIR)/bicm_$*.lib,/* $(views_note)$(comma) $(corner_name.$*). */)

$(VIEWS_DIR)/bicm_%.sdc: $(CONSTRAINTS_DIR)/bicm_%.sdc $(VIEWS_DIR)/bicm_ss.spef flow/views.tcl
	@echo "views: constraints of $(REV), mode $*"
	@VIEWS_STEP=sdc VIEWS_MODE=$* VIEWS_LIBS="$(call corner_libs,SS)" VIEWS_SPEF=$(VIEWS_DIR)/bicm_ss.spef VIEWS_SDC=$< \
		$(call views_run,$(VIEWS_DIR)/sdc_$*.log)
	@$(call view_header,$@,# $(views_note)$(comma) mode $*$(comma) from $<.)

# Checksums of the views, for the release note
$(VIEWS_DIR)/MANIFEST.sha256: $(addprefix $(VIEWS_DIR)/,$(BUILT_VIEWS))
	@cd $(VIEWS_DIR) && sha256sum $(BUILT_VIEWS) > MANIFEST.sha256
	@echo "views: checksums in $@"
	@cat $@

# Copy the views that the repository keeps, which sign-off compares with a fresh build, and the checksums of all
# built views, which check-release compares with a fresh build
views-commit: $(VIEWS_DIR)/MANIFEST.sha256
	@mkdir -p views/$(REV)
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/$(REV)/
	{ echo "# Generated by make views-commit REV=$(REV): checksums of the views built from the routed $(REV) layout"; \
		cat $<; } > views/$(REV)/MANIFEST.sha256

# Whole sign-off on a layout built from a clean tree, then the project's own checks
# The build is removed first, so every stage runs again from synthesis. The ph revision is built in the frozen outline,
# so the routed base layout is built first as the start of its frozen check and macro comparison. A power or repair
# revision is a fresh layout: its 1.0 start layouts are built first and compared with their release, and its macro
# placement is compared with the routed base layout.
SIGNOFF_VARS = -D rev=$(REV) -D build=$(BUILD)
SIGNOFF_CONFIG = $(call signoff_config,$(REV))
SIGNOFF_ARGS ?=
SIGNOFF_BEFORE = $(if $(filter ph,$(REV) $(POWER_START.$(REV))),base) $(POWER_START.$(REV))
signoff:
	$(MAKE) --no-print-directory clean BUILD=$(BUILD)
	for rev in $(SIGNOFF_BEFORE); do $(MAKE) --no-print-directory final BUILD=$(BUILD) REV=$$rev THREADS=$(THREADS) || exit 1; done
	$(MAKE) --no-print-directory final views BUILD=$(BUILD) REV=$(REV) THREADS=$(THREADS)
	status=0; \
	$(if $(POWER_START.$(REV)),$(foreach rev,$(SIGNOFF_BEFORE),$(MAKE) --no-print-directory check-release BUILD=$(BUILD) REV=$(rev) THREADS=$(THREADS) || status=1;)) \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan BUILD=$(BUILD) REV=$(REV) THREADS=$(THREADS) || status=1; \
	$(if $(filter ph $(POWER_REVS),$(REV)),$(MAKE) --no-print-directory check-macros BUILD=$(BUILD) REV=$(REV) || status=1;) \
	$(MAKE) --no-print-directory checks BUILD=$(BUILD) REV=$(REV) THREADS=$(THREADS) \
		CHECK_STAGE=6_final CLOCK_STAGE=6_final || status=1; \
	$(if $(filter $(REV),$(SPARE_REVS)),$(MAKE) --no-print-directory spares check-spares-bad check-spares-used-bad BUILD=$(BUILD) REV=$(REV) THREADS=$(THREADS) || status=1;) \
	$(if $(filter $(REV),$(POWER_REVS)),$(MAKE) --no-print-directory check-gated-clocks check-gated-clocks-bad \
		check-gating-bad BUILD=$(BUILD) REV=$(REV) THREADS=$(THREADS) || status=1;) \
	$(if $(filter $(REV),$(POWER_REVS)),$(MAKE) --no-print-directory sram-clock BUILD=$(BUILD) REV=$(REV) THREADS=$(THREADS) || status=1;) \
	$(if $(filter $(REV),$(GRADE_REVS)),$(MAKE) --no-print-directory $(if $(SRAM_CLOCK_CHOSEN),check-leads-bad) bench-switchover-grade \
		check-switchover-grade-bad BUILD=$(BUILD) REV=$(REV) THREADS=$(THREADS) || status=1;) \
	$(if $(filter $(REV),$(FIX_REVS)),$(MAKE) --no-print-directory check-fix-bad BUILD=$(BUILD) REV=$(REV) || status=1;) \
	exit $$status

# Released views of a revision
# A clean build must give the views, netlists, DEF, GDS and parasitics whose checksums the release lists.
RELEASE_MANIFEST ?= views/$(REV)/MANIFEST.sha256
check-release: $(VIEWS_DIR)/MANIFEST.sha256
	@test -s $(RELEASE_MANIFEST) || { echo "check-release: FAIL, no released checksums in $(RELEASE_MANIFEST)"; exit 1; }
	@grep -v '^#' $(RELEASE_MANIFEST) | cmp -s - $< || { grep -v '^#' $(RELEASE_MANIFEST) | diff - $<; \
		echo "check-release: FAIL, the $(REV) build differs from its release"; exit 1; }
	@echo "check-release: the $(REV) build equals its release in all $$(wc -l < $<) files"
check-release-bad: $(VIEWS_DIR)/MANIFEST.sha256
	sed '/^[0-9a-f]/{s/^./x/;:done;n;b done}' views/$(REV)/MANIFEST.sha256 > $(BUILD)/release_bad.sha256
	@if $(MAKE) --no-print-directory check-release BUILD=$(BUILD) REV=$(REV) RELEASE_MANIFEST=$(BUILD)/release_bad.sha256 \
		> $(BUILD)/release_bad.log 2>&1; then echo "check-release-bad: the check passed a changed checksum"; exit 1; fi
	grep -E "^check-release: FAIL" $(BUILD)/release_bad.log
	@echo "check-release-bad: the check fails on a changed checksum, as it must"

# Placed timing at the slow corner
timing: $(REPORTS)/placed_timing.rpt
$(REPORTS)/placed_timing.rpt: $(RESULTS)/3_place.odb flow/report_timing.tcl $(FUNC_SDC)
	TIMING_DB=$< TIMING_SDC=$(FUNC_SDC) TIMING_REPORT=$@ FLOW_HOME=$(FLOW_HOME) \
		$(LAYOUT_SCRIPT) flow/report_timing.tcl

# Layout and netlist for the tools that cannot read the database
%.def: %.odb
	EXPORT_DB=$< EXPORT_DEF=$@ $(LAYOUT_SCRIPT) flow/export.tcl
%.v: %.odb
	EXPORT_DB=$< EXPORT_VERILOG=$@ $(LAYOUT_SCRIPT) flow/export.tcl

# The placement checks must fail on damaged constraints and a damaged placement
check-place-bad: $(RESULTS)/3_3_place_gp.odb
	cat constraints/bicm_func.sdc tests/cases/place_bad.sdc > $(BUILD)/place_bad.sdc
	GOOD_DB=$< BAD_DB=$(BUILD)/place_bad.odb $(LAYOUT_SCRIPT) tests/cases/place_bad.tcl
	CHECK_DB=$(BUILD)/place_bad.odb CHECK_SDC="$(BUILD)/place_bad.sdc constraints/bicm_shift.sdc" CHECK_REPORTS=$(BUILD) \
		$(LAYOUT_SCRIPT) flow/check_place.tcl > $(BUILD)/place_bad.log 2>&1 \
		&& { echo "check-place-bad: the checks passed a damaged placement"; exit 1; } || true
	grep -E "FAIL get_ports bb_tstrb matches nothing" $(BUILD)/place_bad.log
	grep -E "FAIL .*check_setup gives" $(BUILD)/place_bad.log
	grep -E "FAIL .* overlaps " $(BUILD)/place_bad.log
	grep -E "FAIL (VSS grid|.*/VSS is not on a GROUND net)" $(BUILD)/place_bad.log
	@echo "check-place-bad: the placement checks fail on the damaged inputs, as they must"

# Floorplan and scan check on the placed design, and its failure on a damaged copy
UTILIZATION_LIMIT = 52
FLOORPLAN_CHECK = FLOW_CONFIG=flow/config.mk FLOW_VARIANT=$(REV) FLOW_HOME=$(FLOW_HOME) UTILIZATION_LIMIT=$(UTILIZATION_LIMIT) \
	$(LAYOUT_SCRIPT) scripts/check_floorplan.tcl
check-floorplan: $(RESULTS)/3_place.def
	FLOORPLAN_DEF=$< $(FLOORPLAN_CHECK)
check-floorplan-bad: $(RESULTS)/3_place.def
	GOOD_DEF=$< BAD_DEF=$(BUILD)/floorplan_bad.def FLOW_HOME=$(FLOW_HOME) $(LAYOUT_SCRIPT) tests/cases/floorplan_bad.tcl
	FLOORPLAN_DEF=$(BUILD)/floorplan_bad.def $(FLOORPLAN_CHECK) > $(BUILD)/floorplan_bad.log 2>&1 \
		&& { echo "check-floorplan-bad: the check passed a damaged floorplan"; exit 1; } || true
	grep -E "FAIL .*turned to R90" $(BUILD)/floorplan_bad.log
	grep -E "FAIL bb_tvalid is not on the north edge" $(BUILD)/floorplan_bad.log
	grep -E "FAIL chain [0-9]+ does not run" $(BUILD)/floorplan_bad.log
	@echo "check-floorplan-bad: the check fails on the damaged floorplan, as it must"

# Macro placement of a revision against the routed base layout, and the comparison's failure on a damaged copy
FROZEN_DEF = $(LAYOUT_DIR)/results/asap7/bicm/base/6_final.def
MACRO_CHECK = python3 scripts/check_macros.py --frozen $(FROZEN_DEF) $(addprefix --lef ,$(CHECK_LEFS))
check-macros: $(RESULTS)/6_final.def
	$(MACRO_CHECK) --def $<
check-macros-bad: $(RESULTS)/6_final.def
	sed -f tests/cases/macro_moved.sed $< > $(BUILD)/macro_moved.def
	@! cmp -s $< $(BUILD)/macro_moved.def || { echo "check-macros-bad: the damage matched nothing"; exit 1; }
	$(MACRO_CHECK) --def $(BUILD)/macro_moved.def > $(BUILD)/macro_moved.log 2>&1 \
		&& { echo "check-macros-bad: the comparison passed a moved macro"; exit 1; } || true
	grep -E "FAIL u_ti_addr.u_state.u_ram stands at \([0-9.]+, 2.208\)" $(BUILD)/macro_moved.log
	grep -E "FAIL u_ldpc.g_macro.*1.*u_parity.u_macro is turned FN, not N" $(BUILD)/macro_moved.log
	@echo "check-macros-bad: the comparison fails on a moved and a mirrored macro, as it must"

# Pin table of the integration notes, from the routed layout
pin-table: $(RESULTS)/6_final.def
	python3 scripts/pin_table.py --def $< --output doc/pins.rst

# Equivalence of the netlist after global placement with the RTL
equivalence: $(RESULTS)/3_3_place_gp.v
	$(call equivalence,$<)

# Equivalence reference alone, and its failure on RTL that leaves a value unknown
REFERENCE_DIR = $(BUILD)/reference
REFERENCE_BAD = $(BUILD)/reference-bad
reference:
	$(call equivalence_reference,$(RTL_FILES),$(REFERENCE_DIR))
check-reference-bad: reference
	@rm -rf $(REFERENCE_BAD) && mkdir -p $(REFERENCE_BAD)/rtl
	cp $(RTL_FILES) $(REFERENCE_BAD)/rtl/
	sed -f tests/cases/reference_bad.sed rtl/bicm_cfg.sv > $(REFERENCE_BAD)/rtl/bicm_cfg.sv
	@! cmp -s rtl/bicm_cfg.sv $(REFERENCE_BAD)/rtl/bicm_cfg.sv || { echo "check-reference-bad: the damage matched nothing"; exit 1; }
	@if $(MAKE) --no-print-directory reference BUILD=$(BUILD) REFERENCE_DIR=$(REFERENCE_BAD)/reference \
		RTL_FILES="$(addprefix $(REFERENCE_BAD)/,$(RTL_FILES))" > $(REFERENCE_BAD)/reference.log 2>&1; then \
		cat $(REFERENCE_BAD)/reference.log; echo "check-reference-bad: the check passed RTL with an unknown value"; exit 1; fi
	grep -E "^x Index in bicm$$" $(REFERENCE_BAD)/reference.log
	grep -E "^reference: FAIL" $(REFERENCE_BAD)/reference.log
	@echo "check-reference-bad: the reference check fails on an index past the end of an array, as it must"

# Sign-off's early run on the placed layout
early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --early $<

# Layout picture for the documents
PICTURE = doc/layout.png
picture: $(RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(PICTURE) PICTURE_WIDTH=640 FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -exit flow/picture.tcl

# Picture of the routed layout
picture-routed: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=$(PICTURE) PICTURE_WIDTH=640 \
		PICTURE_ROUTING=1 FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit flow/picture.tcl

# Picture of a revision with its spare cells highlighted
ECO_CELLS = spare_*
ECO_NETS =
picture-eco: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=doc/$(lastword $(subst -, ,$(REV))).png \
		PICTURE_WIDTH=640 PICTURE_CELLS="$(ECO_CELLS)" PICTURE_NETS='$(ECO_NETS)' FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -exit flow/eco_picture.tcl

# Checks of every landing
# The sign-off part reads the sources alone. The layout part runs the flow through global placement with its checks,
# proves that netlist equal to the RTL, places in detail for the floorplan check and sign-off's early run, and shows that
# both own checks fail on damaged inputs.
include scripts/ci.mk
include scripts/checks.mk
include scripts/eco_bad.mk
include scripts/power.mk
include scripts/grade.mk
ci: ci-tables ci-generated ci-model ci-model-eco1 ci-model-eco3 ci-sources ci-sources-ph ci-sources-base-lp ci-sources-ph-lp ci-sources-base-fast ci-sources-ph-fast ci-sources-base-fix ci-sources-ph-fix check-period-bad ci-layout
ci-layout: globalplace check-place-bad equivalence check-reference-bad check-floorplan check-floorplan-bad early

clean:
	rm -rf $(BUILD)
