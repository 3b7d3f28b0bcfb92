# Timing classes of the speed grade

# Setup slack of every failing endpoint of a stage at the slow corner, with the layout tool's split of each path
# ENDPOINTS_STAGE is placed, cts, globalroute or routed. ENDPOINTS_DB and ENDPOINTS_SDC may name another layout and
# constraints, as in the trial of an earlier revision's layout at the grade's period.
.PHONY: endpoints timing-classes
ENDPOINTS_STAGE ?= routed
endpoints_db.placed = $(RESULTS)/3_place.odb
endpoints_db.cts = $(RESULTS)/4_cts.odb
endpoints_db.globalroute = $(RESULTS)/5_1_grt.odb
endpoints_db.routed = $(RESULTS)/6_final.odb
ENDPOINTS_DB ?= $(endpoints_db.$(ENDPOINTS_STAGE))
ENDPOINTS_SDC ?= $(FUNC_SDC)
ENDPOINTS_PREFIX ?= $(REPORTS)/endpoints_$(ENDPOINTS_STAGE)_ss
ENDPOINTS_SLACK_MAX ?= 0
endpoints: $(ENDPOINTS_SDC)
	@mkdir -p $(dir $(ENDPOINTS_PREFIX))
	@ENDPOINTS_DB=$(ENDPOINTS_DB) ENDPOINTS_STAGE=$(ENDPOINTS_STAGE) ENDPOINTS_SDC=$(ENDPOINTS_SDC) \
		ENDPOINTS_LIBS="$(call corner_libs,SS)" ENDPOINTS_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		ENDPOINTS_REPORT=$(ENDPOINTS_PREFIX).tsv ENDPOINTS_CORNER=ss ENDPOINTS_SLACK_MAX=$(ENDPOINTS_SLACK_MAX) \
		ENDPOINTS_PATHS=40 ENDPOINTS_PARTS_TCL=$(ENDPOINTS_PARTS_TCL) FLOW_HOME=$(FLOW_HOME) \
		$(LAYOUT_SCRIPT) flow/endpoint_slack.tcl > $(ENDPOINTS_PREFIX).log 2>&1 \
		|| { tail -20 $(ENDPOINTS_PREFIX).log; exit 1; }
	@grep -E "^endpoints: " $(ENDPOINTS_PREFIX).log

# Classes of the failing endpoints, beside those of an earlier list (CLASSES_BEFORE, a prefix) if given
CLASSES_BEFORE ?=
timing-classes: endpoints
	python3 scripts/timing_classes.py --endpoints $(ENDPOINTS_PREFIX) --output $(ENDPOINTS_PREFIX).classes.tsv \
		--label $(REV) $(if $(CLASSES_BEFORE),--before $(CLASSES_BEFORE) --before-label before)

# Switchover at the grade's period
# The testbench's switchover run issues its second COMMIT 215 core cycles before a block starts, so that the status
# byte, which the ring carries at its own clock, leaves within 40 ns before that block: 22.8 ns before it at 943 ps. At
# 833 ps the 215 cycles are 24 ns shorter, the byte leaves after the block has started, and the run stops on its own
# test that the packet timing hit the edge, before it checks a configuration version. The testbench is held fixed, so
# that run stays a listed miss of the grade. This stand-in runs a copy of the testbench in which only that count is
# scaled to the revision's period (the same 202.7 ns before the block), and must pass; the unchanged run must fail
# with the edge message, which shows that the stand-in changes no more than the timing of that one write.
.PHONY: bench-switchover-grade check-switchover-grade-bad
SWITCHOVER_LEAD_CYCLES = 215
SWITCHOVER_GRADE_CYCLES = $(shell awk 'BEGIN { printf "%d", $(SWITCHOVER_LEAD_CYCLES) * $(RELEASED_CORE_PERIOD) / $(CORE_PERIOD.$(REV)) + 0.5 }')
SWITCHOVER_DIR = $(BUILD)/bench-switchover-$(REV)
bench-switchover-grade: rtl-$(REV)
	@test -n "$(CORE_PERIOD.$(REV))" || { echo "bench-switchover-grade: $(REV) has no period of its own"; exit 1; }
	@mkdir -p $(SWITCHOVER_DIR)
	sed 's/wait_cycles(predicted - cycle - $(SWITCHOVER_LEAD_CYCLES));/wait_cycles(predicted - cycle - $(SWITCHOVER_GRADE_CYCLES));/' \
		$(call rev_dir,$(REV))/tb/bicm_tb.sv > $(SWITCHOVER_DIR)/bicm_tb.sv
	@test "$$(diff $(call rev_dir,$(REV))/tb/bicm_tb.sv $(SWITCHOVER_DIR)/bicm_tb.sv | grep -c '^>')" = 1 \
		|| { echo "bench-switchover-grade: the count of $(SWITCHOVER_LEAD_CYCLES) cycles is not found once"; exit 1; }
	@$(MAKE) --no-print-directory -f scripts/bench.mk bench-switchover BENCH_DIR=$(SWITCHOVER_DIR) \
		BENCH_PERIOD=$(call period_ns,$(CORE_PERIOD.$(REV))) RTL_FILES="$(call rev_rtl_files,$(REV))" \
		BENCH_SOURCES="$(filter-out %/tb/bicm_tb.sv,$(call rev_bench_files,$(REV))) $(SWITCHOVER_DIR)/bicm_tb.sv"
	@grep -E "switchover: status byte of COMMIT [0-9]+ left [0-9.]+ ns before block" $(SWITCHOVER_DIR)/switchover.log
	@echo "bench-switchover-grade: switchover passes at $(CORE_PERIOD.$(REV)) ps with the second COMMIT $(SWITCHOVER_GRADE_CYCLES) cycles before the block"

check-switchover-grade-bad: rtl-$(REV)
	@$(MAKE) --no-print-directory -f scripts/bench.mk bench-build BENCH_DIR=$(BUILD)/bench-$(REV) \
		RTL_FILES="$(call rev_rtl_files,$(REV))" BENCH_SOURCES="$(call rev_bench_files,$(REV))"
	@if $(BUILD)/bench-$(REV)/obj/Vbicm_tb +test=switchover +period_ns=$(call period_ns,$(CORE_PERIOD.$(REV))) \
		> $(BUILD)/switchover_bad_$(REV).log 2>&1 && [ "$$(grep -v '^- ' $(BUILD)/switchover_bad_$(REV).log | tail -1)" = "BENCH PASS" ]; then \
		echo "check-switchover-grade-bad: the unchanged switchover run passed at $(CORE_PERIOD.$(REV)) ps"; exit 1; fi
	grep -E "switchover: status byte of the second COMMIT -?[0-9.]+ ns before block" $(BUILD)/switchover_bad_$(REV).log
	@echo "check-switchover-grade-bad: the unchanged switchover run stops on its edge test at $(CORE_PERIOD.$(REV)) ps, as it must"

# Picture of a grade revision with its SLVT cells highlighted
.PHONY: picture-slvt
picture-slvt: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=doc/$(REV)_slvt.png \
		PICTURE_WIDTH=900 PICTURE_MASTERS='*_ASAP7_75t_SL' FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -exit flow/eco_picture.tcl
