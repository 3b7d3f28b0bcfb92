# Revisions built from patches

# The frozen RTL and testbench stay as they are. Every later revision is a copy of them under the build folder, with
# its patches of eco/ applied in order. The copy holds the sources, the testbench and a design.json that names them.
PATCHES.ph = eco/ph.patch
PATCHES.base-eco1 = eco/eco1.patch
PATCHES.ph-eco1 = eco/ph.patch eco/eco1.patch
PATCHED_REVS = ph base-eco1 ph-eco1

# A revision whose layout is an ECO on the routed database of an earlier one
ECO_START.base-eco1 = base
ECO_START.ph-eco1 = ph
ECO_REVS = base-eco1 ph-eco1

FROZEN_RTL_FILES := $(RTL_FILES)
FROZEN_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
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
	$$(call stamp,design.json $(FROZEN_RTL_FILES) $(FROZEN_BENCH_FILES) $(PATCHES.$(1)),true)

$(call rev_dir,$(1))/design.json: $(BUILD)/stamps/rtl-$(1)
	rm -rf $(call rev_dir,$(1))
	mkdir -p $(call rev_dir,$(1))
	cp --parents design.json $(FROZEN_RTL_FILES) $(FROZEN_BENCH_FILES) $(call rev_dir,$(1))
	$(foreach patch,$(PATCHES.$(1)),patch -p1 -F 0 -s --no-backup-if-mismatch -d $(call rev_dir,$(1)) -i $(abspath $(patch))
	)
	python3 -c 'import json, sys; folder = sys.argv[1]; design = json.load(open(folder + "/design.json")); \
		design["files"] = [folder + "/" + name for name in design["files"]]; \
		design["bench"]["files"] = [folder + "/" + name for name in design["bench"]["files"]]; \
		json.dump(design, open(folder + "/design.json", "w"), indent=1)' $(call rev_dir,$(1))
	@echo "rtl-$(1): $(words $(FROZEN_RTL_FILES)) sources and $(words $(FROZEN_BENCH_FILES)) testbench files patched into $(call rev_dir,$(1))"

# Run every testbench run that the copy's design.json lists
bench-$(1): $(call rev_dir,$(1))/design.json
	@echo "bench-$(1): testbench on the sources in $(call rev_dir,$(1))"
	@$$(MAKE) --no-print-directory -f scripts/bench.mk bench BENCH_DIR=$(BUILD)/bench-$(1) \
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
