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
