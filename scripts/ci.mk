# Checks of every landing that read the sources alone

CI_SIGNOFF_DIR ?= $(BUILD)/signoff-ci
MODEL_DIR ?= $(BUILD)/model

.PHONY: ci-sources ci-sources-ph ci-sources-base-eco1 ci-sources-ph-eco1 ci-sources-base-eco2 ci-sources-ph-eco2 ci-tables ci-generated ci-model

# Sign-off's source checks: lock, design, bench, coverage and mutants
ci-sources:
	signoff run signoff/bicm.toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_DIR)

# The same checks of each patched revision, on its copy of the sources
# The ECO revisions run their testbench here, and their coverage and mutants in the whole sign-off, so that CI stays
# near 20 minutes. The revisions with spare cells have the sources and testbench of ECO 1, which CI has run already.
CI_SOURCE_CHECKS = lock,design,bench,coverage,mutants
$(foreach rev,$(ECO_REVS),ci-sources-$(rev)): CI_SOURCE_CHECKS = lock,design,bench
$(foreach rev,$(SPARE_REVS),ci-sources-$(rev)): CI_SOURCE_CHECKS = lock,design
$(foreach rev,$(PATCHED_REVS),ci-sources-$(rev)): ci-sources-%: $(BUILD)/rtl-%/design.json
	signoff run signoff/bicm.toml -D rev=$* -D build=$(BUILD) --only $(CI_SOURCE_CHECKS) --out $(CI_SIGNOFF_DIR)-$*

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
ci-model:
	@mkdir -p $(MODEL_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir $(MODEL_DIR)/obj \
		rtl/bicm_pkg.sv tb/model/bicm_model_pkg.sv tb/model/model_selftest.sv --top-module model_selftest \
		> $(MODEL_DIR)/build.log 2>&1 || { tail -20 $(MODEL_DIR)/build.log; exit 1; }
	$(MODEL_DIR)/obj/Vmodel_selftest | tee $(MODEL_DIR)/selftest.log | tail -3
	grep -q "MODEL SELFTEST PASS" $(MODEL_DIR)/selftest.log
