# Checks of every landing that read the sources alone

CI_SIGNOFF_DIR ?= $(BUILD)/signoff-ci
MODEL_DIR ?= $(BUILD)/model

.PHONY: ci-sources ci-sources-ph ci-sources-base-lp ci-sources-ph-lp ci-sources-base-fast ci-sources-ph-fast \
	ci-sources-base-fix ci-sources-ph-fix ci-tables ci-generated ci-model ci-model-eco1 check-model-eco1-bad ci-model-eco3 \
	check-model-eco3-bad

# Sign-off's source checks: lock, design, bench, coverage and mutants
ci-sources:
	signoff run signoff/bicm.toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_DIR)

# The same checks of each patched revision, on its copy of the sources
# The repair revisions run their testbench here, and their coverage and mutants in the whole sign-off, so that CI
# stays near 20 minutes. The power and grade revisions, whose testbench the repair revisions extend, are checked for
# their design description alone.
CI_SOURCE_CHECKS = lock,design,bench,coverage,mutants
$(foreach rev,$(POWER_REVS),ci-sources-$(rev)): CI_SOURCE_CHECKS = lock,design
$(foreach rev,$(FIX_REVS),ci-sources-$(rev)): CI_SOURCE_CHECKS = lock,design,bench
$(foreach rev,$(PATCHED_REVS),ci-sources-$(rev)): ci-sources-%: $(BUILD)/rtl-%/design.json
	signoff run $(call signoff_config,$*) -D rev=$* -D build=$(BUILD) --only $(CI_SOURCE_CHECKS) --out $(CI_SIGNOFF_DIR)-$*

# Check the LDPC tables, and show the check failing on the damaged table
ci-tables:
	@mkdir -p $(BUILD)
	python3 scripts/check_ldpc_tables.py
	@if python3 scripts/check_ldpc_tables.py tests/cases/ldpc_table_bad > $(BUILD)/ldpc_table_bad.log 2>&1; then \
		echo "ci-tables: the table check passed a damaged table"; exit 1; fi
	grep -q "receive" $(BUILD)/ldpc_table_bad.log
	@echo "ci-tables: the table check fails on the damaged table, as it must"

# Hold the generated RTL to its generators
ci-generated:
	python3 scripts/gen_bch.py --check
	python3 scripts/gen_ldpc_rom.py --stdout | cmp -s - rtl/bicm_ldpc_rom.sv \
		|| { echo "ci-generated: rtl/bicm_ldpc_rom.sv differs from its generator"; exit 1; }
	@echo "ci-generated: generated RTL matches its generators"

# Self-test of the reference model
# $(1) folder of the sources, $(2) build folder
define model_selftest
	@mkdir -p $(2)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir $(2)/obj \
		$(1)rtl/bicm_pkg.sv $(1)tb/model/bicm_model_pkg.sv $(1)tb/model/model_selftest.sv --top-module model_selftest \
		> $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	$(2)/obj/Vmodel_selftest | tee $(2)/selftest.log | tail -3
	grep -q "MODEL SELFTEST PASS" $(2)/selftest.log
endef

ci-model:
	$(call model_selftest,,$(MODEL_DIR))

# The same on the copy of ECO 1, whose model and self-test add the rule of reading DROPPED
MODEL_ECO1_SOURCES ?= $(BUILD)/rtl-base-eco1/
ci-model-eco1: $(BUILD)/rtl-base-eco1/design.json
	$(call model_selftest,$(MODEL_ECO1_SOURCES),$(MODEL_DIR)-base-eco1)
	grep -q "model_selftest: DROPPED since the last read" $(MODEL_DIR)-base-eco1/selftest.log

# Show the ECO 1 self-test failing on a model whose reads keep the count
MODEL_BAD = $(BUILD)/model-eco1-bad
check-model-eco1-bad: $(BUILD)/rtl-base-eco1/design.json
	rm -rf $(MODEL_BAD) && mkdir -p $(MODEL_BAD)/src/rtl $(MODEL_BAD)/src/tb/model
	cp $(BUILD)/rtl-base-eco1/rtl/bicm_pkg.sv $(MODEL_BAD)/src/rtl/
	cp $(BUILD)/rtl-base-eco1/tb/model/model_selftest.sv $(MODEL_BAD)/src/tb/model/
	sed -f tests/cases/model_dropped_kept.sed $(BUILD)/rtl-base-eco1/tb/model/bicm_model_pkg.sv \
		> $(MODEL_BAD)/src/tb/model/bicm_model_pkg.sv
	@! cmp -s $(BUILD)/rtl-base-eco1/tb/model/bicm_model_pkg.sv $(MODEL_BAD)/src/tb/model/bicm_model_pkg.sv \
		|| { echo "$@: model_dropped_kept.sed matched nothing"; exit 1; }
	@if $(MAKE) --no-print-directory ci-model-eco1 MODEL_ECO1_SOURCES=$(MODEL_BAD)/src/ MODEL_DIR=$(MODEL_BAD) \
		> $(MODEL_BAD)/make.log 2>&1; then echo "$@: the self-test passed a model whose reads keep the count"; exit 1; fi
	grep -E "^model_selftest: FAIL second read returns the 8 frames since the first" $(MODEL_BAD)-base-eco1/selftest.log
	@echo "$@: the self-test fails on a model whose reads keep the count, as it must"

# The same on the copy of ECO 3, whose model and self-test add the overflow flag
MODEL_ECO3_SOURCES ?= $(BUILD)/rtl-base-eco3/
ci-model-eco3: $(BUILD)/rtl-base-eco3/design.json
	$(call model_selftest,$(MODEL_ECO3_SOURCES),$(MODEL_DIR)-base-eco3)
	grep -q "model_selftest: DROPPED with the overflow flag" $(MODEL_DIR)-base-eco3/selftest.log

# Show the ECO 3 self-test failing on a model whose reads keep the flag
MODEL_BAD_ECO3 = $(BUILD)/model-eco3-bad
check-model-eco3-bad: $(BUILD)/rtl-base-eco3/design.json
	rm -rf $(MODEL_BAD_ECO3) && mkdir -p $(MODEL_BAD_ECO3)/src/rtl $(MODEL_BAD_ECO3)/src/tb/model
	cp $(BUILD)/rtl-base-eco3/rtl/bicm_pkg.sv $(MODEL_BAD_ECO3)/src/rtl/
	cp $(BUILD)/rtl-base-eco3/tb/model/model_selftest.sv $(MODEL_BAD_ECO3)/src/tb/model/
	sed -f tests/cases/model_overflow_kept.sed $(BUILD)/rtl-base-eco3/tb/model/bicm_model_pkg.sv \
		> $(MODEL_BAD_ECO3)/src/tb/model/bicm_model_pkg.sv
	@! cmp -s $(BUILD)/rtl-base-eco3/tb/model/bicm_model_pkg.sv $(MODEL_BAD_ECO3)/src/tb/model/bicm_model_pkg.sv \
		|| { echo "$@: model_overflow_kept.sed matched nothing"; exit 1; }
	@if $(MAKE) --no-print-directory ci-model-eco3 MODEL_ECO3_SOURCES=$(MODEL_BAD_ECO3)/src/ MODEL_DIR=$(MODEL_BAD_ECO3) \
		> $(MODEL_BAD_ECO3)/make.log 2>&1; then echo "$@: the self-test passed a model whose reads keep the flag"; exit 1; fi
	grep -E "^model_selftest: FAIL the read after a flagged one starts again without the flag" \
		$(MODEL_BAD_ECO3)-base-eco3/selftest.log
	@echo "$@: the self-test fails on a model whose reads keep the flag, as it must"
